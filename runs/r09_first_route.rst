R09: the first clock tree and route
===================================

R09 took the placed database of R08 (RTL of commit fcf4a67) through the clock tree, global route, detailed route and the timing ECO at 8 threads, to try the stages from the tree on before the full run R10. The stage scripts were those of commit cd6039d, with the fixes listed below made on the way. The netlist is older than the RTL that R10 uses, so R09 was signed off for timing, layout and the decks only.

Clock tree
----------

The tree builder made one tree for the free branch and one for each gated branch and balanced them with 41 delay buffers. At the slow corner the registers were clocked as follows (ps, from the clock pin, estimated parasitics).

==================== ====== ====== ======
Unit                 Min    Mean   Max
==================== ====== ====== ======
lane 0               340    379    391
lane 1               348    386    394
twiddle generator 0  390    397    423
twiddle generator 1  415    425    465
address generator    407    417    455
output stage         403    421    474
store with banks     407    430    602
==================== ====== ====== ======

Two faults showed. The banks had been hung on the nearest leaf, and their 25 fF clock pins slowed those leaves: bank a0 was clocked at 602 ps and its address registers at up to 499 ps, against a mean of about 420. The lanes came out 40 ps earlier than the twiddle generators and the store that feed them, so the worst path after the tree was the twiddle output into the lane multiplier:

::

   g_lane[1].u_twiddle/tw_i[12]_reg -> g_lane[1].u_lane/m_sum[0][17]_reg/D
   depth 23, slack -113 ps (placement: -56 ps with ideal clocks)

Hold repair inserted 5,415 buffers. Of the 2,520 named hold buffers, 1,075 drive scan inputs, because the chains had been stitched by location across clock branches. Built again with -balance_levels, the tree gave the same mean arrivals within 4 ps. On this placement a BUFx12 beside each bank's clock pin, fed from the net above the leaf of its input registers, brought the banks to 492 to 528 ps. These three findings became the stitching by clock branch, the macro clock buffers and the useful skew for the lanes in R10.

Global and detailed route
-------------------------

Global routing needed no overflow iteration and used 13% of the capacity (M2 32%, M3 21%, M4 17%, M5 3%, M6 8%, M7 0%). Before repair it read -143 ps and -12.2 ns, 30 ps worse than the tree stage. Repair with threshold swaps and sizing took it to -105 ps and -1.5 ns over 226 endpoints, with 2,770 cells swapped to SLVT (7.0%).

Detailed routing took 27 minutes on 8 threads and ended clean:

::

   [INFO DRT-0199]   Number of violations = 24665.   (iteration 0)
   [INFO DRT-0199]   Number of violations = 3574.
   [INFO DRT-0199]   Number of violations = 2625.
   [INFO DRT-0199]   Number of violations = 97.
   ...
   [INFO DRT-0199]   Number of violations = 0.

Extraction and ECO
------------------

The kit's extraction rules gave 16% less wire capacitance than the global-route estimate at the median. Short nets differ most (0.57 for nets under 1 fF); for nets over 3 fF the ratio was 0.88 at the median, 0.64 at the tenth percentile and 1.03 at the ninetieth. Only 62% of the nets had their total capacitance within 10%. With the extracted parasitics setup improved from -105 to -47 ps, and hold became -2.9 ps at the slow corner and -3.8 ps at the fast one (+5.1 ps with the estimate).

The ECO swapped 92 cells to SLVT and left one endpoint at -12.7 ps, the same twiddle-to-multiplier path, which the RTL of R10 has since shortened.

============================ =========== ========== ========== ========
Stage                        WNS (ps)    TNS (ns)   Hold (ps)  SLVT
============================ =========== ========== ========== ========
clock tree                   -113        -1.85      +7.4       4.2%
global route, before repair  -143        -12.2      +0.5       4.2%
global route                 -105        -1.52      +5.1       7.0%
detailed route, extracted    -47         -0.09      -3.8       7.0%
ECO                          -13         -0.01      -3.8       7.0%
============================ =========== ========== ========== ========

Faults in the new stage scripts, each fixed before R10 reached the stage: detailed_route no longer takes -bottom_routing_layer (DRT-0509); filler placement needs fillers of each threshold flavour (DPL-0050); extract_parasitics alone leaves the timer without wire load, so the ECO read +95 ps of setup until the SPEF was read back for each corner; a threshold swap crashed in the router's database callback until an incremental route was opened; and dbWire getLength gives a pointer in Tcl, so the net lengths are read through Python.

Not checked on R09: function, equivalence and crossings on this netlist (its RTL is older), and the own scripts.
