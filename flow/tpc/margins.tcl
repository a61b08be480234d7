# Stage setup and hold margins in ps

# Placement repairs to 60 ps past zero because the tree adds skew and the
# global route adds detours over the west leg, which together cost about that.
set margin(place,setup) 60

# Hold is left to the tree stage, where the clock arrivals are real.
set margin(place,hold) 0

# The tree stage keeps 30 ps for routing detours on the long bank buses.
set margin(cts,setup) 30
set margin(cts,hold) 10

# Scan shift gets its own hold repair after the tree (flow/tpc/shift.tcl)
# and no later stage times that mode, so its margin also covers routing.
set margin(shift,hold) 20

# Global route keeps 10 ps for the difference to extraction. Hold lost 9 ps
# from global route to extraction at the slow corner in run R11 (5 ps at
# global route, -4.1 ps extracted).
set margin(route,setup) 10
set margin(route,hold) 15

# Setup repair works on this share of the failing endpoints (percent). A
# full pass took 17 minutes on 92,000 cells that missed by 70 ps (run R08).
# A design that misses by hundreds of ps needs an RTL fix, not this pass.
set repair_tns 100
