R23: release 1.1
================

R23 is the build of release 1.1, one clean checkout of commit 698c844 built without a stop at 8 threads. Commit 698c844 has the build inputs of commit a226953, which run R22 built (record "R22: release 1.1 candidate"). The commits in between changed only documents, run records and the pending list, from which they took the three rows that R22 had made stale. R23 repeats R22's layout and gives SIGNOFF PASS in both modes at every corner.

What was run
------------

One script ran the steps in a clean checkout with its build folder under /var/cache, on cores 0 to 7:

::

   make signoff THREADS=8 CPUS=0-7 SIGNOFF_ARGS=--record        23:56 to 02:45 UTC, 169 minutes
   make views THREADS=8 CPUS=0-7                                 02:45 to 03:13, 28 minutes
   make views-check THREADS=8 CPUS=0-7                           03:13 to 03:20, 7 minutes
   make views-check-bad THREADS=8 CPUS=0-7                       03:20, 4 seconds
   signoff run signoff/tpc.toml --release --out build/signoff_release   03:20 to 03:48, 28 minutes

Other work on cores 8 to 14 only read R23's build: the byte comparisons below and the layout picture. CI of the commit that records R23 ran after the last step.

The same layout as R22
----------------------

We compared each stage's output with R22's as it was written. The synthesized netlist and the floorplan, power grid, placement, clock tree, shift stage, detailed route, ECO and final databases are identical byte for byte, and so are the final netlist and every report of the final layout (clock report at both corners, flow figures, port correlation, power groups, scan chains). Two files differ. The global-route database differs in 6 bytes, which we did not decode, while its timing reports, slack and capacitance tables and SPEF are identical and the detailed route written from it is too. The GDS differs in the date fields of its library and structure records alone. Every figure of sign-off's report is R22's, except the RTL simulation time. Of the hand-off views, the Liberty models, SDC, netlist and abstract are identical, the SPEF files differ in their date line alone and the GDS view in its date fields alone. The figures of R22's record therefore describe R23 too, and those below are read from R23's own reports.

Sign-off
--------

``make signoff`` ended failed on the flow figures alone. Sign-off itself passed:

::

   PASS  equiv        6 of 6 items passed, 167 s
   PASS  rtl          7 of 7 items passed, 1025 s
   PASS  clocks       13 of 13 items passed, 1339 s
   PASS  slack        36 of 36 items passed, 1049 s
   SIGNOFF PASS tpc: 29 passed; not applicable: frozen, antenna, levels, faults, record
   FLOW FAIL capacitance 84.6% within 10%
   make signoff: failed: flow-figures

scan-shift (8 chains), reset-sim (420 samples known), check-floorplan (SLVT 3,549 of 94,677 cells), the clock report, the port correlation (ECO within 2.8 ps of sign-off on every port group) and power-groups passed. ``--record`` wrote the 14 figures of runs/signoff.csv, and they are R22's.

``signoff run --release`` on the same build also passed, and with it the record check, which compared the 14 figures with the runs/signoff.csv that ``--record`` had written:

::

   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS tpc: 30 passed; not applicable: frozen, antenna, levels, faults

``signoff lock`` passed on R23's checkout (0 of 40 locked files missing or changed).

Targets
-------

=============================================== ============ ============ ==================
Figure                                          R18          R23          release 1.1 target
=============================================== ============ ============ ==================
power at TT, sustained workload (sign-off)      92.46 mW     82.13 mW     at most 88.0 mW
clock network (sign-off group)                  12.23 mW     9.65 mW
hold buffers, all stages                        4,167        2,123        at most 2,500
register skew at SS, clock report               131.4 ps     84.6 ps      at most 90 ps
setup, worst, SS                                +10.1 ps     +14.7 ps     at least +10 ps
hold, worst, FF, func and shift                 +6.1, +4.4   +7.1, +7.1   at least +5 ps each
port registers from the mean                    27.8 ps      27.5 ps      at most 30 ps
static IR drop, VDD and VSS                     2.14, 2.16%  2.06, 1.69%  at most 2.2%
SLVT share (check-floorplan)                    3.8%         3.7%         at most 5%
worst clock pin slew at TT                      36.5 ps      19.0 ps      60 ps (sign-off)
global-route capacitance within 10%             85.1%        84.6%        90%
endpoints meeting the global-route margin       0 of 19,077  0 of 19,085  0
that fail sign-off
=============================================== ============ ============ ==================

Every target of the release is met except the capacitance figure, which stays in the pending list (row flow_capacitance) with its cause. The hold buffers count as in R22's record (tree 794, shift 214, global route 1,103, ECO 12), because the stage databases are the same. ``make hold-margins`` ran on R22's databases, which are R23's byte for byte (R22's record, Stage margins against R22). Each stage's margin in flow/tpc/margins.tcl against the measured difference, for endpoints within 30 ps of the hold limit:

================================= ============ ============== ============== ===========
Stage and kind                    Percentile   R18 difference R23 difference Margin (ps)
================================= ============ ============== ============== ===========
tree, all endpoints               90th         1.7            1.5            7
global route, scan hops           99th         5.1            2.9            11
global route, register paths      99th         10.3           9.1            16
global route, SRAM inputs         99th         16.5           8.0            22
shift stage, ring domain          99th         5.5            3.2            11
ECO, hold, both modes             largest      1.7            0.4            7
ECO, setup, input ports           largest      3.4            2.8            14
================================= ============ ============== ============== ===========

Every measured difference plus the target (+5 ps for hold, +10 ps for setup) is within its margin.

The clock report, slow corner:

::

   clk_core   registers          8914     366.2     403.5     450.7      84.6
   clk_core   ports               406     393.7     409.7     432.8      39.1
   clk_core   sram                  8     329.8     355.8     387.3      57.5      47.7
   ring_clk   registers           270     181.4     195.6     207.3      25.8

Views
-----

``make views`` wrote every view, and ``make views-check`` passed in both modes at both corners with every port within 6.58 ps of the flat timing in functional mode (``ring_out_data[3]``, setup, slow corner) and 3.38 ps in shift. The abstract check passed. ``make views-check-bad`` failed as it must, on 637 port comparisons with the fast models at the slow corner and on ``smp_valid`` moved to the south edge.

Open
----

The block is not signed off by the requirements, because the global-route capacitance figure misses (84.6% of 10,331 nets within 10% of extraction, against 90%). The twiddle tables are clocked 10.8 and 15.2 ps after their writers at SS instead of leading them by the planned 40 ps, so table 1 takes 300 hold buffers. The global-route SRAM hold margin of 22 ps is about 9 ps more than R22's measured difference needs. The tree stage reports no clock slew of its own, and its register move has no distance limit (design review, row C6). None of these was changed for the release, so that R23 repeats R22.
