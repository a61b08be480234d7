R16 and R17: hold buffers on the routed database, and scan shift timed as sign-off times it
===========================================================================================

R15 missed hold by a few ps in both modes (r15_closure.rst). The fix that followed is a hold ECO on the routed database, with an incremental route of the nets it touches, and a timing of scan shift inside the ECO. It was tried on R15's routed database first, in sessions of its own, before the clean run R17.

Trial on R15's routed database
------------------------------

**Functional hold.** With the kit's extraction, the ECO read the same three scan hops as sign-off (``u_addr_gen/xf_size_q[5]_reg/SI`` at -6.7 ps before the threshold swaps). The edit step made the 86 threshold swaps and 3 SLVT leaf buffers of R15 again, and ``repair_timing -hold`` then added 7 hold buffers. The existing cells stayed locked, and only the 38 nets on the new cells lost their wires. The detailed route of those nets took 18 minutes and ended with no violation. The extraction after it read setup +10.1 ps at SS and hold +5.2 ps at FF.

**Scan shift.** A first shift session found only the two functional hops under 5 ps, and not the ring inputs that sign-off had at -6.9 ps. The cause was the clock gates. With ``scan_en`` held at 1, OpenROAD passes no clock edge through an ICG whose test enable is 1, so the gated registers had no clock. The SDC helper then took the mean arrival over 4,305 registers instead of 9,184, and the reference register of the port delays came 17 ps late:

::

   scan enable held:  means fast 245.6 ps over 4,305 registers, reference u_addr_gen/write_increment[1]_reg, ring_in_data[1] hold +10.2 ps
   scan enable free:  means fast 227.0 ps over 9,184 registers, reference u_store/skid[218]_reg,         ring_in_data[1] hold -6.9 ps
   sign-off (R15):    reference u_store/skid[204]_reg, ring_in_data[1] hold -6.9 ps

The shift SDC now applies its case analysis on ``scan_en`` only where the flow has not asked for the enable to stay free, and the flow then cuts the enable's own paths instead. The ECO's shift checks load the fast corner alone with the enable free, and agree with sign-off to 0.02 ps on that path. The same reading reaches the shift stage only in part (see R16).

**Three faults that the trial found.** The hold limit of the endpoint search was passed in seconds, where ``find_timing_paths -slack_max`` takes the session's unit (ps), so the search returned only the 14 failing endpoints and not the 22 under 5 ps. The leaf swaps since R13 had the same fault and worked on failing endpoints alone. Then the gain of the functional buffers was taken from every pin, also from pins that the functional repair did not touch. Together they left ``u_ring_node/reg_address[0]_reg/D`` (+0.3 ps before) without a buffer, and a move of the reference register by 1.1 ps after the leaf swaps took it to -0.8 ps, which sign-off confirmed (-0.78 ps, shift, FF). Last, ``insert_buffer`` gave each buffer and its new net the same name, and a SPEF node such as ``eco_shift_hold23764:8`` read as a pin of the instance. Sign-off's parasitics check found those five nets without parasitics. All three are fixed: the limits are in ps, the gain counts only on pins that the functional repair worked on, and the nets have names of their own.

**Trial with the fixes.** On R15's routed database the final ECO made 7 functional hold buffers and 22 shift hold buffers (21 endpoints), rerouted 51 nets in 17 minutes with no violation, and read setup +10.1 ps, functional hold +6.1 ps and shift hold +4.4 ps at FF. Sign-off's parasitics and slack checks alone (``--only parasitics,slack``) then passed in both modes at every corner:

::

   PASS  parasitics   3 of 3 items passed, 921 s
   PASS  slack        36 of 36 items passed, 922 s
   figures: period_ns=0.909 setup_slack_ns=0.010106 hold_slack_ns=0.004358

The worst hold in sign-off, 4.36 ps on ``u_ring_node/reg_write_data[0]_reg/D`` in shift at FF, is the ECO's own last reading to 0.01 ps. The other checks were not run on this trial database.

R16: shift stage stopped
------------------------

R16 was ``make signoff THREADS=8 CPUS=7-14`` of commit 24d20f4, with the shift stage also at the fast corner alone and the scan enable free. That stage's search of the paths from the 270 ring registers (``find_timing_paths -from`` their outputs) had not ended after 35 minutes and 195 CPU minutes, where R15's took seconds, and the run was stopped there. The shift stage reads the SDC as before again (both corners, enable held), so its repair still counts the port delays from a reference that can be 17 ps off, and the ECO's shift check mends what is left. Its database was not kept.

R17: the clean run
------------------

R17 is ``make signoff THREADS=8 CPUS=0-7 SIGNOFF_ARGS=--record`` in a clean clone of commit 54229f1, run once and uninterrupted on the frozen RTL (b544ec8). Two earlier starts of R17, of commits 7db533c and 68dba07, were stopped within their first 30 minutes, before the clock tree stage, when the trial above found the name and unit faults. Every stage up to detailed routing gave R15's figures exactly, so the ECO worked on the same routed database as the trial, now with its final script.

============= ========== ========= ========= ======== ========== =========================================
Stage         WNS (ps)   TNS (ns)  Hold (ps) Cells    Area (um2) Note
============= ========== ========= ========= ======== ========== =========================================
clock tree    -10.4      -0.05     +8.1      94,923   12,225     1,398 hold buffers, as R15
shift hold    n/a        n/a       +19.9     95,435   12,262     512 buffers, as R15
global route  -11.3      -0.03     +2.6      97,670   12,425     2,235 buffers, as R15
ECO, before   -15.7      -0.03     -6.7      97,670   12,425     kit extraction of the routed database
ECO, after    +10.1      0         +6.1      97,692   12,427     shift hold +4.4 ps at FF
============= ========== ========= ========= ======== ========== =========================================

The ECO made 86 threshold swaps for setup and 5 SLVT leaf buffers, and added 5 functional hold buffers and 17 shift hold buffers on 14 endpoints. Its detailed route of the 41 changed nets ended with no violation. The six ECO sessions took 31 minutes.

Sign-off
--------

::

   PASS  slack        36 of 36 items passed, 1118 s
   PASS  clocks       13 of 13 items passed, 1415 s
   PASS  routing      6 of 6 items passed, 1978 s
   SIGNOFF PASS tpc: 29 passed; not applicable: frozen, antenna, levels, faults, record

=============================== ===================== =====================
Item                            R15                   R17
=============================== ===================== =====================
setup, worst (func, SS)         +10.1 ps              +10.1 ps
hold, worst (func, FF)          -3.8 ps               +6.1 ps
hold, worst (shift, FF)         -6.9 ps               +4.4 ps
port registers from the mean    27.7 ps (FF)          27.8 ps (FF), 27.1 (SS)
placed cells                    97,902                97,924
cell area                       12,435 um2            12,437 um2
clock skew (sign-off)           124.6 ps              123.5 ps
IR drop, VDD / VSS              2.14% / 2.16%         2.14% / 2.16%
power at TT                     92.5 mW               92.5 mW
=============================== ===================== =====================

The worst hold in scan shift is the ECO's last reading to 0.01 ps (``ring_in_data[0]`` to ``u_ring_node/reg_write_data[0]_reg/D``, +4.36 ps), and the worst functional hold at FF is a bank's chip enable (``u_store/bank_ce[2]_reg`` to ``u_store/u_bank_b0/u_macro/ce_in``, +6.1 ps), which rests on the SRAMs' typical-only model and is an estimate.

Flow figures and project checks
-------------------------------

``make signoff`` took 167 minutes and ended failed on ``flow-figures`` alone, because of the capacitance figure. The scan shift (8 chains), the reset simulation (420 samples known), the floorplan check (SLVT 3,678 of 97,692 cells, 3.8%) and the clock report passed. No endpoint that met its global-route margin failed sign-off (0 of 19,077), and 85.1% of the 10,426 nets over 10 um had their global-route capacitance within 10% of extraction, against 90%. The route is R15's, so its tables by length and region are R15's (r15_closure.rst), except for one net that the ECO moved from the "other" region to the notch.

The port paths of the flow's stages against sign-off (worst slack per interface in ps, setup at SS and hold at FF). The ECO is within 3.4 ps of sign-off on every interface:

========= ====== ====== ====== ======== ====== ====== ====== ========
Group     Setup                         Hold
--------- ----------------------------- -----------------------------
\         Tree   GR     ECO    Sign-off Tree   GR     ECO    Sign-off
========= ====== ====== ====== ======== ====== ====== ====== ========
bs_in     191.2  161.9  162.6  159.3    11.5   13.5   17.1   15.4
bs_out    47.1   98.6   103.0  106.3    122.5  117.1  113.4  115.1
smp_in    35.9   15.5   16.4   13.1     18.6   18.5   14.7   13.0
smp_out   168.4  199.4  197.1  200.4    35.1   36.6   38.4   40.1
ring_in   5511.4 5496.5 5509.4 5508.3   8.2    20.5   33.7   32.7
ring_out  5624.7 5686.0 5685.5 5686.5   49.2   48.5   44.8   45.8
scan_in   109.2  156.5  155.2  151.9    11.9   2.6    8.2    6.5
scan_out  76.2   125.8  125.9  129.3    69.4   60.8   60.6   62.3
========= ====== ====== ====== ======== ====== ====== ====== ========

The clock report at SS reads clk_core arrivals from 294.4 to 469.9 ps over 8,922 clock pins (175.5 ps), and the 406 port registers within 36.9 ps of each other. Sign-off's own skew of clk_core is 123.5 ps.

Views
-----

``make views THREADS=7 CPUS=8-14`` ran in the same clone while sign-off was running, from the same commit, and ended without error in 33 minutes. ``make views-check`` then passed the abstract check and the port timing of the functional mode at both corners and of shift at the fast corner, and failed shift at the slow corner on 42 ring and scan ports, 10.9 to 13.3 ps from the flat timing against 10 ps:

::

   parent timing of func at slow: every compared port within 10.0 ps of the flat timing
   parent timing of func at fast: every compared port within 10.0 ps of the flat timing
   FAIL parent timing of shift at slow: 42 failures
   parent timing of shift at fast: every compared port within 10.0 ps of the flat timing

The cause was found on R15's layout while R17 ran. The models were written from an ideal clock edge, and the first buffer of the tree branch that feeds the ring clock mux and the clock gates ran 9.4 ps fast without the port's slew, against 3.1 ps on the other branch. Commit b111c96 drives the clock ports as in the SDC and takes their arrival out of the clock arcs, and on R15's layout the shift slow comparison went from 42 failing ports to none. R17's views were built before it and keep the miss, which stands in signoff/pending.

What is left
------------

The capacitance figure stays a listed miss in signoff/pending. The flow's shift stage still counts the port delays from a reference that can be 17 ps off, because the search that would clock the gated registers there did not end (R16), and the ECO mends the rest. An ECO shift buffer is placed whatever it costs the functional setup of its pin. It cost at most 23 ps here, on paths with 200 ps or more to spare, but the script does not guard it. The worst shift endpoint ended at +4.4 ps, under the ECO's 5 ps aim, because each BUFx2 is counted as 8 ps and gave less on that pin. Two things were seen in R17's figures and not analysed: the store's mean clock latency at SS is 407.0 ps against 377.5 and 381.1 ps for the lanes (within 5 ps of them on R14), and the worst VSS drop (15.1 mV, 2.16%) now sits on ``clkbuf_3_2_0_clk_core_regs``, the net that the tree stage moved bank b0's clock onto.
