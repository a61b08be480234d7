R22: release 1.1 candidate
==========================

Run R21 failed sign-off on two things that the tree stage had done. It hung both twiddle table gates on the ungated trunk, which changed the logic (fixed in commit c266acd), and it left ``u_store/bank_rword[55]_reg/CLK`` with 88 ps of clock slew at TT. Its register spread of 163.6 ps at SS also missed the 90 ps target. R22 builds commit a226953, which fixes the slew and the spread at their causes, from a clean checkout. It was meant as the release run of 1.1, and it meets every target of the release, but sign-off failed it on three pending rows that it had made stale (below).

Cause and fix
-------------

We timed R21's final layout with sign-off's extraction at SS and listed every register's late clock arrival with its leaf. Two groups explain the whole miss:

::

   356.4  u_store/bank_rword[55]_reg/CLK       clknet_6_29_0_clk_core_regs, driver at (145.6, 116.4) um, register at (34.0, 103.4) um
   497.2 to 520.1  215 registers behind u_output/u_settings_gate, on leaves hung on other leaves
   397.5 to 447.2  every other clk_core register (49.7 ps)

The tree builder had hung the bank read register on a level-6 net that also drove eight leaf buffers, 111 um from its buffer, so it had the worst slew and was the earliest register. The output stage's settings branch was late because the leaf rounds had moved leaf buffers onto other leaf nets and onto the outputs of the BUFx2 delay cells, up to three deep. On the tree stage's placement estimate that branch sat on the mean. Extraction put it 80 to 100 ps later, because a BUFx2 driving 40 um of wire is the case where the estimate is weakest. The global-route estimate of R21 saw it (357.7 to 517.6 ps, 159.9 ps), so the tree stage alone was wrong.

Commit a226953 moves a register off any net that also drives tree buffers, to the nearest leaf of its branch, before the balance steps (two registers on this placement, 5 and 9 um from their new leaf buffers), and lets no moved pin take a net that clocks registers. The change of the plan was reviewed (doc/design_review.rst, C4 to C6).

What was run
------------

R22 is one clean checkout of commit a226953 with its build folder under /var/cache, built without a stop at 8 threads on cores 0 to 7, from one script:

::

   make signoff THREADS=8 CPUS=0-7 SIGNOFF_ARGS=--record        19:18 to 22:19 UTC, 181 minutes
   make views THREADS=8 CPUS=0-7                                 22:19 to 22:45, 26 minutes
   make views-check THREADS=8 CPUS=0-7                           22:45 to 22:52, 7 minutes
   make views-check-bad THREADS=8 CPUS=0-7                       22:52, 4 seconds
   signoff run signoff/tpc.toml --release --out build/signoff_release   22:52 to 23:18, 26 minutes

Other work shared the machine on cores 8 to 14 and wrote nothing into R22's build: trial I (the same tree stage on R21's placement, through global route, 6 threads), one CI run of commit 11a67b4 (passed) and the hold buffer and clock arrival readings of this record.

Stages
------

R22 placed its cells exactly as R21 did (same netlist, scripts and thread count). Trial I ran R22's tree stage, the shift stage and global route on R21's placement at 6 threads, and every figure that it printed was R22's.

================= ========== ========= ========= ======== ========== ============================================
Stage             WNS (ps)   TNS (ns)  Hold (ps) Cells    Area (um2) R21
================= ========== ========= ========= ======== ========== ============================================
clock tree        +1.3       0         +5.4      93,345   12,068     -28.0 ps, +5.4 ps, 774 hold buffers
shift hold        n/a        n/a       +11.2     93,559   12,083     +11.2 ps, 158 buffers
global route      -15.1      -0.04     +4.3      94,665   12,164     -10.0 ps, +1.6 ps, 1,084 buffers
detailed route    +10.2      0         +11.0     94,665   12,164     +9.8 ps, +6.2 ps
ECO               +14.4      0         +7.1      94,677   12,165     +14.4 ps, +7.0 ps
================= ========== ========= ========= ======== ========== ============================================

The tree stage moved the two registers, took the spread from 92.2 to 88.3 ps in its first two leaf rounds (the third round's moves gave 115.0 ps and were taken back), delayed 83 leaves in two rounds (R21: 1,053), and ended at 68.1 ps at SS and 58.6 ps at FF on its estimate, with the port registers within 19.2 ps. The bank sets were fed 3 to 6 ps from their planned 40 ps lead, the tables from their generators' branch roots 38 ps short of it, and the ring clock mux 8 ps from its target. Global route had no overflow (664,059 um). On its estimate the registers spread over 82.3 ps at SS (361.9 to 444.2 ps, read on trial I's identical database), where R21's read 159.9 ps.

Hold buffers
------------

``scripts/hold_buffers.tcl`` on R22's 5_1_grt.odb with the functional constraints and the layer estimate gives the stages up to global route, and the ECO's log gives its own:

================ ======== ======== ========
Stage            R18      R21      R22
================ ======== ======== ========
tree             1,398    774      794
shift            512      158      214
global route     2,235    1,084    1,103
ECO              22       26       12
all stages       4,167    2,042    2,123
================ ======== ======== ========

============== ======== ======== ======= =====
Cause (R22)    Buffers  tree     shift   grt
============== ======== ======== ======= =====
register tree  866      318      77      471
SRAM leaf      844      305      0       539
I/O port       204      155      0       49
ring clock mux 83       12       62      9
port register  23       4        0       19
gate branch    3        0        0       3
============== ======== ======== ======= =====

The causes cover the 2,023 buffers that have a timed path at the fast corner. The SRAM pins take more than in R21 (844 against 550). Table 1 alone takes 300, because within its generator's branch its clock comes about 2 ps ahead of its writers instead of 40 (the plan, Clock tree and scan), and the banks take 544 at their 40 ps lead. Trial F on R21 showed a 60 ps lead cutting global route's first pass from 438 to 96 buffers. Clocking the table gates from the ungated clock (an RTL change) and a larger bank lead (a change of the plan) are left open as the cheapest remaining cuts of the hold buffers.

The ECO put 11 buffers on shift hold endpoints under its 7 ps margin and kept all 11 (each with over 200 ps of functional setup through it), one functional hold buffer, and swapped 5 clock leaf buffers to SLVT for hold.

Stage margins against R22
-------------------------

``make hold-margins`` on R22's databases (4 threads on cores 11 to 14, after sign-off) timed the final netlist the way each stage times it and compared every endpoint with sign-off's slack. The table gives, for endpoints within 30 ps of the hold limit, the difference at the percentile that each stage's margin is built on, against the margin in flow/tpc/margins.tcl, which is R18's figure plus the +5 ps target (+10 ps for setup).

================================= ============ ============== ============== ===========
Stage and kind                    Percentile   R18 difference R22 difference Margin (ps)
================================= ============ ============== ============== ===========
tree, all endpoints               90th         1.7            1.5            7
global route, scan hops           99th         5.1            2.9            11
global route, register paths      99th         10.3           9.1            16
global route, SRAM inputs         99th         16.5           8.0            22
shift stage, ring domain          99th         5.5            3.2            11
ECO, hold, both modes             largest      1.7            0.4            7
ECO, setup, input ports           largest      3.4            2.8            14
================================= ============ ============== ============== ===========

Every R22 difference is at or below R18's, so each margin still covers its measured difference plus the target. The SRAM inputs' difference fell from 16.5 to 8.0 ps, because their feeds are now short and repeated. Their margin of 22 ps is thus about 9 ps larger than it needs to be, which is part of their 544 hold buffers. The margins were not changed, since R22's build is the one that release 1.1 is to repeat.

Sign-off
--------

``signoff run signoff/tpc.toml`` gave SIGNOFF FAIL: 26 checks passed, and equiv, rtl and clocks failed, each on pending rows alone:

::

   FAIL  equiv        6 of 8 items passed, 111 s
           fail pending/registers: nothing fails under the pending row tpc:equiv:registers: remove the row
           fail pending/macros: nothing fails under the pending row tpc:equiv:macros: remove the row
   FAIL  rtl          7 of 9 items passed, 830 s
   FAIL  clocks       13 of 15 items passed, 1193 s
           fail pending/slew/func/TT: nothing fails under the pending row tpc:clocks:slew/func/TT: remove the row
           fail pending/slew/shift/TT: nothing fails under the pending row tpc:clocks:slew/shift/TT: remove the row

The rows listed R21's failures, and commit a226953 carried them while it fixed their causes. Every item that they covered passes on R22: the table gates and the tables' clock pins match the RTL and the synthesized netlist, and the worst clock pin has 19.0 ps of slew at TT (``u_output/booth_two[7]_reg/CLK``). Commit 8abf586 removes the rows and changes nothing else that the build reads.

To see that nothing else fails under them, a checkout of commit 8abf586 read R22's final files and ran ``signoff run signoff/tpc.toml --only equiv,rtl,clocks`` with its own output folder (cores 8 to 14). All three passed: equiv 6 of 6 items, rtl 7 of 7 and clocks 13 of 13. The other 26 checks had passed in R22, and no pending row concerned them.

=============================================== ============ ============ ============ ==================
Figure                                          R18          R21          R22          release 1.1 target
=============================================== ============ ============ ============ ==================
power at TT, sustained workload                 92.46 mW     83.53 mW     82.13 mW     at most 88.0 mW
clock network (sign-off group)                  12.23 mW     11.05 mW     9.65 mW
hold buffers, all stages                        4,167        2,042        2,123        at most 2,500
register skew at SS, clock report               131.4 ps     163.6 ps     84.6 ps      at most 90 ps
setup, worst, SS                                +10.1 ps     +14.3 ps     +14.7 ps     at least +10 ps
hold, worst, FF, func and shift                 +6.1, +4.4   +7.0, +7.0   +7.1, +7.1   at least +5 ps each
port registers from the mean                    27.8 ps      18.9 ps      27.5 ps      at most 30 ps
static IR drop, VDD and VSS                     2.14, 2.16%  2.09, 1.82%  2.06, 1.69%  at most 2.2%
SLVT share (check-floorplan)                    3.8%         3.5%         3.7%         at most 5%
worst clock pin slew at TT                      36.5 ps      88.0 ps      19.0 ps      60 ps (sign-off)
global-route capacitance within 10%             85.1%        85.0%        84.6%        90%
endpoints meeting the global-route margin       0 of 19,077  0 of 19,085  0 of 19,085  0
that fail sign-off
=============================================== ============ ============ ============ ==================

The clock report puts the 8,914 ``clk_core`` registers between 366.2 and 450.7 ps at SS (84.6 ps) and 210.1 and 270.9 ps at FF (60.8 ps), with the SRAM pins on their own line:

::

   clk_core   registers          8914     366.2     403.5     450.7      84.6
   clk_core   ports               406     393.7     409.7     432.8      39.1
   clk_core   sram                  8     329.8     355.8     387.3      57.5      47.7
   lead of table g_lane[0] on its writers              1           -       -10.8
   lead of table g_lane[1] on its writers              1           -       -15.2
   lead of set A on its writers                        2           -        73.3
   lead of set B on its writers                        2           -        41.0
   lead of set C on its writers                        2           -        62.5
   branch u_init_gate                                400         0.0       -27.1
   branch u_output/u_pipe_gate                       676         0.0       -24.7
   branch g_lane[1].u_twiddle_gate                   511         0.0        26.4

Every bank set leads its writers at SS and the partners of each set lie within 1.6 ps of each other. The twiddle tables do not lead: they are clocked 10.8 and 15.2 ps after their writers at SS, because the RTL clocks them from their generator's branch and that branch's root arrives no earlier than the table loader's registers. That is a planned offset that the tree does not make, and it costs table 1 its 300 hold buffers. The gated branches lie within 27.1 ps of the register mean, inside the 90 ps.

``make signoff`` failed on signoff (the stale rows above) and flow-figures (the capacitance figure). scan-shift (8 chains), reset-sim (420 samples known), check-floorplan (SLVT 3,549 of 94,677 cells), the clock report, the port correlation (ECO within 5 ps of sign-off on every port group) and power-groups passed.

Power by group at TT on the sustained workload (``make power-groups``), in mW:

=============================== ======== ======== ========
Group                           R18      R21      R22
=============================== ======== ======== ========
clock network                   12.2     11.05    9.65
registers                       13.7     13.69    13.70
combinational logic             18.8     18.66    18.64
SRAMs, Liberty part             23.8     16.14    16.14
SRAM allowance                  24.0     24.00    24.00
total                           92.46    83.53    82.13
=============================== ======== ======== ========

Views
-----

``make views`` wrote every view, and ``make views-check`` passed in both modes at both corners. Each flat session first agreed with sign-off's tables (666 port slacks in functional mode, 667 in shift). The largest difference of one port from the flat timing, in setup or hold, against the check's 10 ps:

===== ====== ========== ========== ==========
Mode  Corner bs_*       ring_*     smp_*
===== ====== ========== ========== ==========
func  slow   +3.36      +6.58      +3.45
func  fast   +3.01      +6.28      +3.08
shift slow   +3.28      +3.32      +3.38
shift fast   +3.06      +3.07      +3.13
===== ====== ========== ========== ==========

In shift the scan ports are within 3.38 ps too. The abstract check passed (342 ports on M5, 75 on the south edge and 267 on the notch, 26 VDD and 29 VSS shapes on M9, every obstruction layer on the outline). ``make views-check-bad`` failed as it must, on 637 port comparisons with the fast models at the slow corner and on ``smp_valid`` moved to the south edge.

``signoff run --release`` on the same build gave SIGNOFF FAIL: 27 checks passed, the record check among them (16 of 16 items against the runs/signoff.csv that ``--record`` had written in R22's checkout), and equiv, rtl and clocks failed on the same stale pending rows.

Not done on R22: the release itself. The release run is to be one clean checkout of commit 8abf586, or of a later commit with the same build inputs. Every stage repeats exactly at 8 threads, so it is expected to give R22's layout. runs/signoff.csv keeps R18's figures until then.
