R10: the first whole sign-off run
=================================

R10 is ``make signoff`` in a clean clone of the repository, on the RTL of commit b544ec8. The make command was started three times, and each time rebuilt only the stages whose inputs' checksums had changed: at cd6039d (synthesis, floorplan and power grid; stopped in global placement to add the port buffers), at 00a84b3 (placement at 4 threads; stopped in global routing to change the clock tree after the first tree) and at 342265c (the clock tree and everything after it at 7 threads). The checkout was fast-forwarded while the last make ran, so detailed routing used the filler list of 7c37c3f, and the ECO, the final stage, the bench and the sign-off configuration were those of a0c65e3. Of the files read by earlier stages, those commits changed only route.tcl, and there only the detailed-route branch that global routing does not run.

Flow
----

Synthesis gave 84,596 cells. The floorplan came out at 314.44 x 242.73 um with a core of 63,591 um2 and 52.02% starting utilization. Scan stitching by clock branch gave chains of 1,148 and 1,149 flops.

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

Sign-off
--------

The first sign-off pass (42 minutes) failed rtl, ir, slack, clocks and record, with 25 checks passed and four not applicable:

::

   FAIL  rtl          5 of 6 items passed
         fail registers: 290 of 10184 registers' next states differ from the RTL
   ERROR ir           0 of 2 items passed
         error drop/VDD: power.sources: ['M9', 287.16, 138.92] lies on no wire of VDD
   FAIL  slack        32 of 36 items passed
         fail hold/func/SS: -0.000917 ns, scan_in[5] to g_lane[0].u_lane/acc_i[0][116]_reg/SI
         fail hold/shift/SS: -0.48418 ns, rst_ring_n to u_ring_reset/u_stage1/D; 268 of 18807 endpoints miss
         fail hold/shift/FF: -0.29647 ns, rst_ring_n to u_ring_reset/u_stage1/D; 269 of 18807 endpoints miss
   FAIL  clocks       10 of 13 items passed
         fail port_skew/func/SS/clk_core: 0.046774 ns (at most 0.04545); 3 of 406 port registers over
   ERROR record       runs/signoff.csv has no row for tpc: run once with --record
   figures: die_area_um2=76325 core_area_um2=73936 cell_area_um2=12426 wire_length_um=5.0074e+05
            power_mw=93.302 setup_slack_ns=0.004484 hold_slack_ns=-0.48418

Setup is met in both modes at every corner. Gate simulation passed all twelve bench runs on the synthesized and the final netlist from three random starts and all ones, and equivalence, crossings, structure, placement, macros, grid, routing (no signal above M7), electrical, DRC (160 of 800 windows) and LVS passed. Power on the workload is 93.3 mW at TT.

The drop analysis stopped because two of the five feed points of each bump pad that the end of its strap cuts short lay beyond the strap. The power-grid stage now spreads the points about the pad's own centre (commit c0256c2), and the committed points were regenerated from R10's pads. The rtl check pairs registers by name, and synthesis had named some flops after another alias of their output net (digit_i for bits of hold_i), so 290 registers were compared with the wrong partners. The equivalence of the final and synthesized netlists passes, and gate simulation passes, so the netlist is not wrong, but the proof against the RTL is not complete.

A second pass with --record followed on the same layout with the corrected feed points; its results are below.

Own checks
----------

The make command that ran sign-off was stopped before its own checks, because its check of the final database depends on the whole chain of stages, and route.tcl had changed after R10's global route (in its detailed-route branch only). The checks were run directly on R10's files instead, each as its make target does. An earlier ``make views`` in the same clone had started global routing again for that reason and was stopped within a minute; it overwrote R10's global-route log, but not its database or reports, and the stage's checksum file was put back as it was.

======================= ======================================================================= ==========
Check                   Result                                                                  Verdict
======================= ======================================================================= ==========
scan shift              8 chains of 1,149 or 1,148 flops flush 65 or 66 random bits             pass
four-state reset        420 samples of bs_ready, smp_valid and ring_out_valid known             pass
floorplan and scan      outline 314.44 x 242.73 um, 52.04%, macros, keep-outs, pins, chains     pass
SLVT share              5,762 of 97,351 cells (5.9%)                                            pass
global-route margin     0 of 19,093 endpoints meet it at global route and fail sign-off        pass
capacitance             59.6% of 9,647 nets over 10 um within 10% of extraction                 fail
======================= ======================================================================= ==========

The floorplan check first reported chains 1 and 2 broken after 1,061 and 813 flops. It had followed a flop's output through a buffer towards a bank instead of the hold buffer towards the next scan input, and it now searches breadth first. The shift simulation of the same netlist passed.

Clock insertion delay and skew, from sign-off's extraction (ps):

======== ========== ========= ====== ====== ====== =====
Corner   Clock      Registers Min    Mean   Max    Skew
======== ========== ========= ====== ====== ====== =====
SS       clk_core   all 8,928 340.6  392.3  466.7  126.1
SS       clk_core   ports 406 341.8  383.5  442.8  101.0
SS       ring_clk   all 271   193.2  204.8  236.7  43.5
FF       clk_core   all 8,928 199.1  236.7  298.8  99.7
FF       clk_core   ports 406 200.0  235.4  290.0  90.0
FF       ring_clk   all 271   111.1  120.5  146.2  35.1
======== ========== ========= ====== ====== ====== =====

The clk_core spread includes the 50 ps of useful skew that the lanes were given.

Correlation of global-route capacitance with extraction, nets over 10 um (fF):

============ ====== ======== ======== ======== ==========
Length (um)  Nets   Estimate Extracted Ratio   Within 10%
============ ====== ======== ======== ======== ==========
10 to 20     4,099  5.54     5.12      1.103   60.3%
20 to 50     3,585  12.90    11.88     1.103   64.0%
50 to 100    1,777  22.45    20.29     1.152   50.0%
100 to 200   184    28.36    25.75     1.139   50.0%
over 200     2      72.40    64.49     1.113   50.0%
============ ====== ======== ======== ======== ==========

Correlation of global-route setup slack with sign-off, slow corner, functional mode (ps):

================== ========== ================ ================= ========
Slack at route     Endpoints  Mean at route    Mean at sign-off  Failing
================== ========== ================ ================= ========
below 0            2          -10.1            18.4              0
0 to 10            3          7.1              34.3              0
10 to 30           315        21.9             51.1              0
30 to 100          1,802      63.7             97.2              0
100 and above      16,971     853.6            867.7             0
================== ========== ================ ================= ========

The estimate is pessimistic for setup by about 30 ps at the critical endpoints and optimistic for hold by about 10 ps. A single factor on every layer's capacitance would have brought 72% of the nets within 10%, and a least-squares factor per layer 70.5%, both on R10's own nets. The per-layer factors are now in the flow library; the rest of the spread comes from global and detailed routes that differ net by net, which no layer factor removes.

Second sign-off pass
--------------------

The second pass ran on the same layout and recorded its figures in runs/signoff.csv. The checkout had been fast-forwarded to c0256c2 for the corrected feed points, which also brought the first attempt at cutting the resets' hold in shift (ea10bb3). The drop analysis passed:

::

   PASS  ir           2 of 2 items passed
         drop/VDD: 2.1286 % (at most 3), 14.9 mV at clkbuf_leaf_135_g_lane[1].lane_clk (121.824, 4.59)
         drop/VSS: 1.856 % (at most 3), 13 mV

With the reset pins out of the shift-mode hold check, 127 endpoints still failed hold in shift, worst -450 ps at SS and -271 ps at FF, all on the ring domain's clock. That SDC cut only the hold of the resets, so the constrained check failed on it (port_hold: rst_core_n, rst_ring_n). Commit 05beef1 bounds them with a set_max_delay as in the functional mode, and the early check then passes constrained on the placed database; it has not been through a full pass. The rebuilt check failed as expected, since R10's built feed points came from the stage before the fix.

==================== ================================ ================================
Check                First pass                       Second pass
==================== ================================ ================================
ir                   error (feed point off a strap)   pass, 2.13% VDD, 1.86% VSS
slack, shift hold    268 endpoints, -484 ps           127 endpoints, -450 ps
constrained          pass                             fail (reset bound in shift)
rebuilt              pass                             fail (feed points changed)
record               error (no runs/signoff.csv)      written
==================== ================================ ================================

Hand-off views were written from R10's final database with flow/tpc/views.tcl, one session for each of the slow, typical and fast corners.

Not run on R10: the fix for the ring domain's clock in shift (ea10bb3) and the fitted layer capacitance, which need a new run from the clock tree and from placement.
