R25: the settings-crossing repair on the released outline
=========================================================

R25 is a clean build of commit e4ffaf6: the RTL with the settings-crossing repair (frozen at commit ec14f01), its testbench, and the floorplan that keeps the outline handed to integration. Run R24 had built the same RTL and failed sign-off on the die area alone, because its floorplan sized the die one site wider (record "R24: the settings-crossing repair, one site too wide"). R25 gives SIGNOFF PASS in both modes at every corner, and every project check passes except the capacitance flow figure, as on every release before it.

What was run
------------

One clean checkout of commit e4ffaf6, with its build folder under /var/cache, ran these steps on cores 0 to 7:

::

   make signoff THREADS=8 CPUS=0-7 SIGNOFF_ARGS=--record        15:36 to 18:12 UTC, 156 minutes
   make views-check THREADS=8 CPUS=0-7                           18:12 to 18:19, 7 minutes
   make views-check-bad THREADS=8 CPUS=0-7                       18:19, 4 seconds
   signoff run signoff/tpc.toml --release --out build/signoff_release   18:19 to 18:48, 28 minutes

``make views`` ran beside sign-off on cores 8 to 14 at 7 threads, once the GDS was written. Other work on cores 8 to 14 only read R25's build or used folders of its own: a CI run of commit d266c14 (``make ci THREADS=7 CPUS=8-14`` on a clean checkout, 15 minutes, passed), R24's clock report, and ``scripts/hold_buffers.tcl`` on R25's global-route database.

The repair in the layout
------------------------

The repair sets one register's reset value (``settings_pending`` in ``tpc_regs``), which synthesis maps to 84,733 cells against R23's 84,726. The floorplan kept the released outline and started at 51.99% utilization:

::

   floorplan: die 314.44 x 243.00 um, notch at (205.90, 147.42), core 63646 um2, cells 11143 um2, taps 222 um2, macros 21726 um2, utilization 51.99%

Global placement of the changed netlist differs from R23's everywhere, so every figure below is R25's own. The tree stage took the register spread from 93.8 to 90.6 ps in its leaf rounds (the third round gave 100.5 ps and was taken back), delayed early leaves in two rounds, and ended at 72.3 ps at SS and 47.3 ps at FF on its estimate, with the port registers within 19.7 ps. The bank sets were fed 4, 3 and 1 ps from their planned 40 ps lead, the twiddle tables from their generators' branches 33 and 32 ps short of it, and the ring clock mux 1 ps from its target.

============= ========= ========= ========== ======== =================================================
Stage         WNS (ps)  TNS (ns)  Hold (ps)  Cells    Note
============= ========= ========= ========== ======== =================================================
placement     +18.2     0         -13.3      91,160   3.3% SLVT
clock tree    -18.9     -0.03     +5.8       93,501   897 hold buffers
shift stage   n/a       n/a       +11.1      93,675   174 hold buffers
global route  -6.2      -0.02     +7.6       94,918   no overflow, 1,239 hold buffers in two passes (760 and 479), 3.8% SLVT
detailed      +9.9      0         +11.0      94,918   no router violation
ECO           +13.6     0         +7.1       94,923   7 threshold swaps, 2 SLVT leaf buffers, 5 shift hold buffers
============= ========= ========= ========== ======== =================================================

Sign-off
--------

``make signoff`` ended failed on the flow figures alone. Sign-off itself passed:

::

   PASS  bench        16 of 16 items passed, 65 s
   PASS  mutants      2 of 2 items passed, 316 s
   PASS  gatesim      24 of 24 items passed, 316 s
   PASS  slack        36 of 36 items passed, 928 s
   PASS  rtl          7 of 7 items passed, 937 s
   PASS  clocks       13 of 13 items passed, 1101 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS tpc: 29 passed; not applicable: frozen, antenna, levels, faults, record
   FLOW FAIL capacitance 85.1% within 10%
   make signoff: failed: flow-figures

``signoff run --release`` on the same build also passed, and with it the record check against the runs/signoff.csv that ``--record`` had written:

::

   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS tpc: 30 passed; not applicable: frozen, antenna, levels, faults

scan-shift (8 chains), reset-sim (420 samples known), check-floorplan (52.01% of 63,646 um2, SLVT 3,657 of 94,923 cells), the clock report, the port correlation (ECO within 1.1 ps of sign-off on every port group) and power-groups passed. ``--record`` wrote the 14 figures of runs/signoff.csv.

============================================ ============ ============ ==================
Figure                                       R23          R25          release 1.1 target
============================================ ============ ============ ==================
power at TT, sustained workload (sign-off)   82.13 mW     82.33 mW     at most 88.0 mW
hold buffers, all stages                     2,123        2,315        at most 2,500
register skew at SS, clock report            84.6 ps      82.4 ps      at most 90 ps
setup, worst, SS                             +14.7 ps     +13.6 ps     at least +10 ps
hold, worst, FF, func and shift              +7.1, +7.1   +7.1, +6.5   at least +5 ps each
port registers from the mean                 27.5 ps      25.7 ps      at most 30 ps
static IR drop, VDD and VSS                  2.06, 1.69%  2.03, 1.70%  at most 2.2%
SLVT share (check-floorplan)                 3.7%         3.9%         at most 5%
worst clock pin slew (sign-off)              19.0 ps      25.8 ps      60 ps
global-route capacitance within 10%          84.6%        85.1%        90%
endpoints meeting the global-route margin    0 of 19,085  0 of 19,085  0
that fail sign-off
============================================ ============ ============ ==================

The hold buffers by stage are 897 (tree), 174 (shift stage), 1,239 (global route) and 5 (ECO), from ``scripts/hold_buffers.tcl`` on the global-route database and the ECO's log. The clock report, slow corner:

::

   clk_core   registers          8914     362.7     400.0     445.0      82.4
   clk_core   ports               406     371.5     393.5     421.0      49.5
   clk_core   sram                  8     325.8     356.4     391.6      65.8      43.6
   ring_clk   registers           270     190.8     197.0     206.9      16.1

At FF the bank sets lead their writers by 35.1, 30.9 and 36.7 ps and the twiddle tables by 10.7 and 10.0 ps, against the planned 40 ps. At SS the tables sit level with their writers (0.0 and -0.5 ps), and table 1 takes 263 hold buffers.

Views
-----

``make views`` (on cores 8 to 14, 7 threads) wrote every view, and ``make views-check`` passed in both modes at both corners with every port within 6.27 ps of the flat timing in functional mode (a ``ring_*`` port, setup, slow corner) and 3.64 ps in shift. The abstract check passed. ``make views-check-bad`` failed as it must, on 640 port comparisons with the fast models at the slow corner and on ``smp_valid`` moved to the south edge.

Open
----

The block is not signed off by the requirements, because the global-route capacitance figure misses (85.1% of 10,408 nets within 10% of extraction, against 90%, row flow_capacitance of the pending list). The twiddle tables still get no lead on their writers, and the tree stage still reports no clock slew of its own (design review, row C6). ``make hold-margins`` was not run on R25, so the stage margins were not measured against this layout's differences; the global-route margin figure (0 of 19,085) and the hold of +6.5 ps are the checks that ran.
