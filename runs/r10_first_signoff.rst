R10: the first whole sign-off run
=================================

R10 is ``make signoff`` in a clean clone of the repository, on the RTL of commit b544ec8. The make command was started three times, and each time rebuilt only the stages whose inputs' checksums had changed: at cd6039d (synthesis, floorplan and power grid; stopped in global placement to add the port buffers), at 00a84b3 (placement at 4 threads; stopped in global routing to change the clock tree after the first tree) and at 342265c (the clock tree and everything after it at 7 threads). The checkout was fast-forwarded while the last make ran, so detailed routing used the filler list of 7c37c3f, and the ECO, the final stage, the bench and the sign-off configuration were those of a0c65e3. Of the files read by earlier stages, those commits changed only route.tcl, and there only the detailed-route branch that global routing does not run.

Flow
----

Synthesis gave 84,604 cells. The floorplan came out at 314.44 x 242.73 um with a core of 63,591 um2 and 52.02% starting utilization. Scan stitching by clock branch gave chains of 1,148 and 1,149 flops.

With two carry-save levels moved into the lanes' second multiplier stage and the twiddle generators' low carry moved to their final-add cycle (commit b544ec8), detailed placement met timing with ideal clocks:

::

   slow setup WNS 20.3 ps, TNS 0.0 ps     (R08, old RTL: -56.3 ps, -0.2 ns)

After the tree the lanes were clocked 40 to 55 ps before the store and the address generator, which feed them, so the first R10 tree missed by 68 ps on store to lane paths. Three buffers ahead of each lane's clock gate (useful skew) took those paths to -13 ps before repair, and the rebuilt tree ended at -33 ps with 57 ps of TNS. The worst path left was the scan input of chain 0 into a ring-domain flop, whose bound of one clk_core period counts from the mean clock arrival, so only 34 ps remain for the path. Hold repair after the tree inserted 3,722 buffers (5,415 in R09). Of the named hold buffers, 830 still drive scan inputs, now between leaves of one branch rather than between branches.

Global routing needed no overflow iteration and used 12% of the capacity. Repair took it from -46 ps to -17 ps. Detailed routing took 31 minutes at 7 threads and ended with no violation. With the extracted parasitics the ECO found no setup violation to repair:

::

   stage 5_eco_before
   slow setup WNS 20.5 ps, TNS 0.0 ps
   slow hold WNS -16.1 ps, TNS -16.1 ps
   fast hold WNS -9.1 ps, TNS -12.9 ps

=================== =========== ========== =========== ========= ========= ======== ========
Stage               WNS (ps)    TNS (ns)   Hold (ps)   Overflow  DRC       Cells    SLVT
=================== =========== ========== =========== ========= ========= ======== ========
global placement    -221        -18.5      -12.9       n/a       n/a       90,458   0.0%
detailed placement  +20.3       0          -13.0       n/a       n/a       91,042   3.8%
clock tree          -32.8       -0.06      +8.9        n/a       n/a       97,256   3.5%
global route        -16.7       -0.02      +1.3        0         n/a       97,351   5.9%
detailed route      +20.5       0          -9.1        0         0         97,351   5.9%
=================== =========== ========== =========== ========= ========= ======== ========

The detailed-route row is timed with the kit's extraction, the others with the flow's estimates.

Global routing left no overflow:

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              843136        255097           30.26%             0 /  0 /  0
   M3             1524614        313606           20.57%             0 /  0 /  0
   M4             1176220        178715           15.19%             0 /  0 /  0
   M5             1334621         38649            2.90%             0 /  0 /  0
   M6             1074592         81722            7.60%             0 /  0 /  0
   M7             1084063            35            0.00%             0 /  0 /  0

The worst setup paths after routing, extracted, all met (ps):

::

   slack  start -> end                                                     depth
    20.5  smp_ready -> u_output/head[63]_reg/D                                10
    23.0  g_lane[0].u_lane/g_sum[1].c[9]_reg -> hold_i[0][16]_reg/D           23
    24.9  u_mapper/pointer[1]_reg -> u_mapper/ld_sample[4]_reg/D              18
    29.8  scan_in[0] -> u_regs/settings_hold[39]_reg/SI                        1
    45.8  u_store/load_size[1]_reg -> u_addr_gen/.../at_limit[5]_reg/D        20

The layout picture in the README is of this run's final database. The lanes spread beyond the region under the notch into the strip under the banks, lane 1 furthest.
