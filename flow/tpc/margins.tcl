# Stage setup and hold margins in ps

# Placement repairs to 60 ps past zero because the tree adds skew and the
# global route adds detours over the west leg, which together cost about that.
set margin(place,setup) 60

# Hold is left to the tree stage, where the clock arrivals are real.
set margin(place,hold) 0

# The tree stage keeps 30 ps for routing detours on the long bank buses.
set margin(cts,setup) 30
set margin(cts,hold) 10

# Port registers are balanced to 20 ps of the mean arrival at the tree, so
# that 25 ps of the specification's 45.45 ps stay for the hold buffers,
# routing and extraction. In run R13 the worst one sat 25.9 ps from the port
# registers' own mean after the tree, about 46 ps from the mean of all
# registers, and 44.9 ps in sign-off, so routing moved it little.
set margin(cts,port_window) 20

# SRAMs are clocked 40 ps ahead of the mean arrival of their writers at the
# fast corner, which covers most of the macros' own 50 ps hold time. Their
# input paths had 235 ps of setup to spare in run R13, and their outputs
# 164 ps of hold, so this lead costs neither.
set margin(cts,macro_lead) 40

# Scan shift gets its own hold repair after the tree (flow/tpc/shift.tcl).
# That session clocks only the ungated registers (see the flow notes), so
# its reference for the port delays can be off by tens of ps, and the ECO
# mends what this margin does not cover.
set margin(shift,hold) 20

# Global route keeps 10 ps for the difference to extraction. Hold lost 9 ps
# from global route to extraction at the slow corner in run R11 (5 ps at
# global route, -4.1 ps extracted).
set margin(route,setup) 10
set margin(route,hold) 15

# The ECO times with the sign-off extraction itself, so it only keeps a
# small setup margin for the threshold swaps' effect on the reference
# register. With the constraints read after the extraction, the ECO and
# sign-off agreed within 0.2 ps on the smp_ready paths of run R13 (7.16
# against 6.97 ps). Hold at the fast corner is fixed to 5 ps.
set margin(eco,setup) 10
set margin(eco,hold) 5

# Setup repair works on this share of the failing endpoints (percent). A
# full pass took 17 minutes on 92,000 cells that missed by 70 ps (run R08).
# A design that misses by hundreds of ps needs an RTL fix, not this pass.
set repair_tns 100
