R18: release 1.0.1, the views of release 1.0 rebuilt with the clock root fixed
==============================================================================

Release 1.0 (commit 54229f1, run R17) passes the sign-off command, but its hand-off views missed the project's parent-view check in scan shift at the slow corner, where 42 ring and scan port paths sat 10.9 to 13.3 ps from the flat timing against the check's 10 ps. Commit b111c96 fixed the cause in flow/tpc/views.tcl after that run. R18 builds commit 4254215, which holds that fix and otherwise the flow of release 1.0, on the frozen RTL (b544ec8). Nothing in it may move the layout, so the first question is whether R18 gives R17's layout, and the second whether its views pass.

What was run
------------

R18 is one clean checkout of commit 4254215 with its build folder under /var/cache, built without a stop at 8 threads on cores 0 to 7. The five steps ran one after another from one script, on the same build:

::

   make signoff THREADS=8 CPUS=0-7 SIGNOFF_ARGS=--record        07:14 to 09:38 UTC, 143 minutes
   make views THREADS=8 CPUS=0-7                                 09:38 to 10:02, 24 minutes
   make views-check THREADS=8 CPUS=0-7                           10:02 to 10:09, 7 minutes
   make views-check-bad THREADS=8 CPUS=0-7                       10:09, 4 seconds
   signoff run signoff/tpc.toml --release --out build/signoff_release   10:09 to 10:37, 28 minutes

Other work shared the machine on cores 8 to 14 while it ran, and none of it wrote into R18's build folder: two CI runs at 8 threads (commits 3f79706 and b1d4374, both passed) and the sessions of the R18 diagnosis record at one or two threads each.

The layout is R17's
-------------------

Every stage gave R17's figures exactly, and so did sign-off. R17's databases were not kept, so the layouts could not be compared file by file. The layout picture drawn from R18's final database (``make picture``) is byte for byte the one drawn from R17's and committed with release 1.0, and ``--record`` wrote runs/signoff.csv with no change from R17's.

============= ========== ========= ========= ======== ========== ===================
Stage         WNS (ps)   TNS (ns)  Hold (ps) Cells    Area (um2) R17
============= ========== ========= ========= ======== ========== ===================
clock tree    -10.4      -0.05     +8.1      94,923   12,225     same, 1,398 buffers
shift hold    n/a        n/a       +19.9     95,435   12,262     same, 512 buffers
global route  -11.3      -0.03     +2.6      97,670   12,425     same, 2,235 buffers
ECO, before   -15.7      -0.03     -6.7      97,670   12,425     same
ECO, after    +10.1      0         +6.1      97,692   12,427     same
============= ========== ========= ========= ======== ========== ===================

The ECO made the same 86 threshold swaps, 5 SLVT leaf buffers, 5 functional hold buffers and 17 shift hold buffers on 14 endpoints as in R17.

::

   figures: bench_symbol_cycles=11405 synth_cells=84702 die_area_um2=76409 core_area_um2=74020 cell_area_um2=12437
            wire_length_um=5.0222e+05 power_mw=92.458 period_ns=0.909 setup_slack_ns=0.010106 hold_slack_ns=0.004358
            timed_endpoints=38152 exceptions=15 excepted_endpoints=2113 max_delays_ns=10.909
   SIGNOFF PASS tpc: 29 passed; not applicable: frozen, antenna, levels, faults, record

=============================== ===================== =====================
Item                            R17                   R18
=============================== ===================== =====================
setup, worst (func, SS)         +10.1 ps              +10.106 ps
hold, worst (func, FF)          +6.1 ps               +6.083 ps
hold, worst (shift, FF)         +4.4 ps               +4.358 ps
port registers from the mean    27.8 ps (FF)          27.785 ps (FF), 27.105 (SS)
clock skew (sign-off)           123.5 ps              123.475 ps
IR drop, VDD / VSS              2.14% / 2.16%         2.14% / 2.159%
power at TT                     92.46 mW              92.458 mW
capacitance within 10%          85.1%                 85.1%
=============================== ===================== =====================

The project's own checks after sign-off gave R17's results too: scan shift through 8 chains, the reset simulation with 420 samples known, the floorplan check (SLVT 3,678 of 97,692 cells), the clock report and the port correlation (no interface more than 5 ps from sign-off). ``make signoff`` ended failed on ``flow-figures`` alone, with 85.1% of the nets over 10 um within 10% of extraction against 90%, as on R17.

Views
-----

``make views`` wrote the GDS, abstract, netlist, and the SPEF, timing models and standalone SDC of each corner and mode, each corner and mode in a session of its own, and ended without error. ``make views-check`` then passed everything it checks. Each flat session first agreed with sign-off's timing tables (666 port slacks in functional mode, 667 in shift), and the abstract check passed all its items (342 pins on M5 at their edges, VDD 26 and VSS 29 shapes on M9, every obstruction layer over the L outline and nothing outside it):

::

   abstract: every check passed
   parent timing of func at slow: every compared port within 10.0 ps of the flat timing
   parent timing of func at fast: every compared port within 10.0 ps of the flat timing
   parent timing of shift at slow: every compared port within 10.0 ps of the flat timing
   parent timing of shift at fast: every compared port within 10.0 ps of the flat timing

The largest difference of any one port, view less flat (ps), against R17's views:

===== ====== ==================================== ====== =================================== ======
Mode  Corner Worst port on R18                    R18    Worst group on R17                  R17
===== ====== ==================================== ====== =================================== ======
func  slow   ``ring_out_data[3]``, setup          +6.07  ``smp_*``, setup                    +8.74
func  fast   ``ring_out_data[5]``, setup          +5.84  ``ring_*``, setup                   +1.76
shift slow   ``smp_data[188]``, setup             +3.13  ``scan_*``, setup                   +13.30
shift fast   ``smp_data[188]``, setup             +2.96  ``scan_*``, setup                   +2.59
===== ====== ==================================== ====== =================================== ======

The 42 failures of shift at the slow corner are gone, and the ring and scan ports there are now within 3.1 ps. The fix moved every comparison by a few ps, in both directions. The functional ring outputs are now the ports furthest from the flat timing, 5.8 to 6.1 ps better for setup and up to 5.1 ps worse for hold, against 4.6 ps with R17's views. Why the fix moved these ports the other way was not analysed.

``make views-check-bad`` failed both checks as it must. The functional models of the fast corner timed at the slow corner gave 638 failing port comparisons (up to +259.6 ps on setup and -205.0 ps on hold), and the abstract with ``smp_valid`` moved to the south edge gave one:

::

   FAIL parent timing of func at slow: 638 failures
   views-check-bad: the timing check failed as it should
   FAIL smp_valid: on M5, south edge (210.890 0.000 210.914 0.192); the floorplan puts it on M5, notch edge
   views-check-bad: the abstract check failed as it should

For a later comparison of layouts, the SHA-1 of R18's final DEF is 0dc4d16b245e2ae8d210fd201ff3199247f04b4f, and those of the netlist and abstract views are a60597f275b903ab58b1af21cbd57ef3613df4a7 (tpc.v) and cd8e89d5ef9a36552a73ec4bca1657c865037ae7 (tpc.lef).

Release bars
------------

``signoff run signoff/tpc.toml --release`` ran once on R18's build, with its own output folder, after the views. It ran every check again and passed:

::

   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS tpc: 30 passed; not applicable: frozen, antenna, levels, faults

Nothing failed, so there was no item to match to signoff/pending. The four checks that did not apply are those of the sign-off run above: the configuration freezes nothing, the kit has no antenna rules, no macro is a hardened block, and no fault is listed. The record check, which ``--record`` leaves out, compared R18's measurements with the 14 figures in runs/signoff.csv and found every one within its tolerance. Of the 88 figures that the two runs' reports hold, only the RTL simulation's run time differs (15.5 s and 14.9 s). The run read the pending list of commit 4254215, which held the project's own rows flow_capacitance and views_check, and its verdict names neither of them.

Changes after the release commit
--------------------------------

Commit 3f79706 and the commits after it leave every stage's commands as they were. They were first tried on R18's databases, item by item:

* The port path report takes its interfaces from ``port_groups`` in flow/tpc/setup.tcl, so flow/lib names no tpc port, and it tells inputs from outputs by the port's direction. On R18's 4_cts.odb, read as the tree stage reads it, the new report was byte for byte the stage's own 4_cts.ports.rpt.
* The filler placement is one proc, ``place_fillers`` in flow/lib/kit.tcl, for the route and ECO stages. Run on R18's 5_2_route.odb it gave a DEF identical to that of R18's 5_route.odb.
* The clock report gives the registers, the port registers and the SRAM clock pins on lines of their own, with the SRAMs' mean lead on the registers. On R18's layout with sign-off's extraction the registers' skew is 131.4 ps at SS (338.5 to 469.9 ps) and the SRAMs lead by 52.3 ps on average, where the old report gave 175.5 ps over both.
* The comment on the clock layers in kit.tcl now gives the routed split that the R18 diagnosis measured, and tests/cases/README says which files are generated and which are written by hand.

The 201 "used but has no driver" warnings of synthesis were traced on R18's netlist (R18 diagnosis, Synthesis warnings on the store's read muxes). They mark the missing fourth entry of the store's three-entry set arrays, which no used read can select, and synthesis reads entry 2 there. The RTL stays as it is.

Run R19 then built commit 29439c2, which holds all of these, from a clean checkout through the final stage (``make finish THREADS=8 CPUS=0-7``, 10:48 to 12:45 UTC). Its 6_final.odb is byte for byte R18's, and so are 3_1_global, 3_place, 4_cts, 4_2_shift, 5_2_route, 5_route and 5_eco. Its final DEF has R18's SHA-1 (0dc4d16b245e2ae8d210fd201ff3199247f04b4f). Only 5_1_grt.odb differs, in 543 bytes, while every report of that stage is identical and the detailed route read from it is byte for byte R18's. R19 ran neither sign-off nor the views.
