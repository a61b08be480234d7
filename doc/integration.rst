Integration notes
=================

The tpc block is one flat hard macro with an L-shaped outline of 314.442 by 243.000 um, whose north-east notch starts at x = 205.902 um and y = 147.420 um. It sits between the rate matcher, which feeds its bit stream from the south, and the IFFT, which stands in the notch and takes the samples from the notch's north-facing edge. Everything a chip integrator connects is listed here. Behaviour at the ports is given in the interface specification and is not repeated. Figures without another run named come from run R25, a clean ``make signoff`` of commit e4ffaf6 and ``make views`` of the same commit on the same build. Commit e4ffaf6 is the block to integrate. Its RTL is frozen at commit ec14f01. Each SRAM is clocked through a clock gate of its own, which the SRAM's access enable opens. The clock tree has none of the tree builder's dummy loads and no buffers ahead of the lanes' clock gates. The outline, the pins and the bump grid are the same as on run R18.

Pins
----

Every signal pin is a 0.024 by 0.192 um rectangle on M5, placed by flow/tpc/floorplan.tcl half a pin inside the edge. Pins are placed only on the south edge (y = 0) and on the notch's north-facing edge (y = 147.420 um). The x values are the pin centres in the final layout of R25.

==================================================================================== ===== ===== ================== ==========
Pins, in order from west to east                                                     Count Edge  x (um)             Pitch (um)
==================================================================================== ===== ===== ================== ==========
``bs_valid``, ``bs_ready``, ``bs_last``, ``bs_data[0:31]``                           35    south 20.000 to 36.320   0.48
``ring_in_valid``, ``ring_in_data[0:7]``, ``ring_out_valid``, ``ring_out_data[0:7]`` 18    south 41.800 to 49.960   0.48
``scan_in[0:7]``, ``scan_out[0:7]``                                                  16    south 55.440 to 62.640   0.48
``rst_ring_n``, ``ring_clk``                                                         2     south 199.902, 201.902   2.0
``clk_core``, ``rst_core_n``, ``test_mode``, ``scan_en``                             4     south 205.902 to 211.902 2.0
``smp_valid``, ``smp_ready``, ``smp_last``, ``smp_tag[0:7]``, ``smp_data[0:255]``    267   notch 210.902 to 300.278 0.336
==================================================================================== ===== ===== ================== ==========

Buses are placed from bit 0 upward. ``clk_core`` sits exactly below the L's inner corner. The supply pins are described under Power.

Clocks and resets
-----------------

============== ============ =====================================================================
Pin            Frequency    Notes
============== ============ =====================================================================
``clk_core``   1.1 GHz      root of the block's tree, on the south edge below the L's inner corner
``ring_clk``   100 MHz      asynchronous to ``clk_core``
``rst_core_n`` async        synchronized inside, both edges, at least 16 ``clk_core`` cycles low
``rst_ring_n`` async        synchronized inside, both edges, at least 4 ``ring_clk`` cycles low
============== ============ =====================================================================

Both clocks must run while a reset is low. After ``rst_ring_n`` rises the ring must be quiet through this node for 4 ``ring_clk`` cycles. The interface specification (Resets) gives the rest. After either reset, or both in either order, the core applies the values of the ``GAIN`` registers within 200 ns of the end of the later reset, as the interface specification (Settings crossing) states. On R25 the four-state reset simulation of the final netlist (``make reset-sim``) held both resets low together for 32.1 ns, until 0.1 ns after the fourth ``ring_clk`` edge (four ``ring_clk`` edges and 36 ``clk_core`` edges), and found ``bs_ready``, ``smp_valid`` and ``ring_out_valid`` known at all 420 samples.

Clock tree
----------

Sign-off takes a register's latency midway between its early and late clock arrival and averages it over every register of the clock, with the SRAMs left out. On R25 that covers 8,914 ``clk_core`` and 270 ``ring_clk`` registers in functional mode. Latencies are in ps.

====== ============= ================== ===== ============= ================== =====
Corner ``clk_core``  Range              Skew  ``ring_clk``  Range              Skew
       mean                                   mean
====== ============= ================== ===== ============= ================== =====
SS     374.7         341.1 to 416.0     74.9  182.6         177.5 to 193.3     15.8
TT     276.5         255.2 to 309.4     54.1  136.9         130.7 to 146.0     15.3
FF     221.2         205.1 to 249.5     44.4  110.6         103.3 to 118.3     15.0
====== ============= ================== ===== ============= ================== =====

The clock report gives the late arrival with the SDC's derates instead, with the SRAM clock pins on a line of their own. On R25's layout and sign-off's extraction the 8,914 ``clk_core`` registers run from 362.7 to 445.0 ps at the slow corner (mean 400.0, skew 82.4) and from 217.9 to 266.4 ps at the fast corner (mean 235.7, skew 48.5). The report fails above 90 ps of register skew at the slow corner. The eight SRAM clock pins run from 325.8 to 391.6 ps at the slow corner and lead the registers' mean by 43.6 ps on average, and from 188.9 to 214.7 ps at the fast corner with a mean lead of 29.7 ps. The two banks of each set lie within 1.5 ps of each other. Over the 270 ``ring_clk`` registers the late arrival runs from 190.8 to 206.9 ps (skew 16.1) at the slow corner and from 110.5 to 125.8 ps (skew 15.3) at the fast corner. The worst clock slew is 25.8 ps at TT, against sign-off's limit of 60 ps.

The lanes are no longer delayed on purpose. Up to run R18 three buffers stood ahead of each lane's clock gate, because the tree alone had clocked the lanes about 40 ps ahead of the store and the address generator, and the paths into the lanes failed (run R10). On R25 no buffer stands ahead of a lane gate. The tree stage feeds every unit's gate from the nearby trunk net that brings the mean of its branch onto the mean of all registers. The mean latency at SS is 360.1 ps for lane 0 and 367.8 ps for lane 1, against 377.9 ps for the store, 359.7 ps for the address generator and 374.7 ps for all registers. The store is therefore 10 to 18 ps after the lanes (26 to 30 ps on R18), and the address generator is now level with lane 0 and 8 ps ahead of lane 1.

The SRAMs are clocked ahead of the registers that write them, because an SRAM clocked after its writers needs hold buffers on every address, data and enable pin. Each SRAM's clock gate is left off the tree and fed once the tree is built. The two banks of a set share one feed, taken through BUFx12 repeaters at most 100 um apart from the net that clocks the macros closest to 40 ps ahead of the set's writers' mean at the fast corner. A twiddle table's gate is fed only from its own generator's branch, because the RTL clocks it from there. On R25 the tree stage placed sets A, B and C within 4, 3 and 1 ps of that aim, as it measured them. No net of a generator's branch comes close, since the table's own gate adds its delay, so both tables were fed from the branch's root and came 33 ps (lane 0) and 32 ps (lane 1) short of the aim. On sign-off's extraction at the fast corner the sets lead their writers by 35.1, 30.9 and 36.7 ps, and the tables by 10.7 ps (lane 0) and 10.0 ps (lane 1). At the slow corner table 0 is level with its writers and table 1 comes 0.5 ps after them.

In shift mode the ring registers take ``clk_core`` through ``tpc_clock_mux``. The mux's ``clk_core`` input is fed like an SRAM gate, from the net whose arrival through its repeaters, plus the ring tree's own delay, comes closest to the core registers' mean at SS. On R25 the feed has one repeater and lands 1 ps from that target, as the tree stage measured it. The mean over all 9,184 registers is then 374.7 ps at SS, 276.6 ps at TT and 221.4 ps at FF.

Port timing
-----------

Every budget counts from the mean clock latency of all registers of the port's clock (``clk_core`` or ``ring_clk``) at the corner being timed, as defined under Clock tree. Every data port has a register next to its pin, and ``bs_ready``, ``smp_valid`` and ``ring_out_valid`` leave that register through one AND gate with the reset synchronizer.

=============================== ========== ================== ============================
Interface                       Clock      Budget (each way)  Side
=============================== ========== ================== ============================
``bs_*``                        clk_core   455 ps             south edge, west part
``smp_*``                       clk_core   364 ps             notch, north-facing edge
``ring_in_*``, ``ring_out_*``   ring_clk   4.0 ns             south edge
``scan_*``, ``test_mode``       clk_core   4.0 ns in shift    south edge
=============================== ========== ================== ============================

Inputs are characterized with a BUFx2_ASAP7_75t_L driver and outputs with a 5 fF load, and every port has a buffer next to its pin. In functional mode ``test_mode`` and ``scan_en`` must be tied low. The scan ports are then idle and are timed like the bit stream (455 ps), ``scan_in`` is ignored while ``scan_en`` is 0, and ``scan_out`` shows the last flip-flop of each chain.

The committed SDC finds the mean with sign-off's helper, which names the register whose latency lies nearest to it as the ``-reference_pin`` of every port delay. The reference therefore changes with the corner and the mode. The standalone SDC views of ``make views`` carry the resolved numbers, so a parent needs neither the helper nor the reference register (see Timing views). Sign-off chose these references on R25 (latency in ps):

===== ====== ================================================ ======= ====================================== =======
Mode  Corner ``clk_core`` reference                           Latency ``ring_clk`` reference                 Latency
===== ====== ================================================ ======= ====================================== =======
func  SS     ``u_store/set_peak[0][10]_reg``                  374.7   ``u_regs/settings_hold[19]_reg``       182.6
func  TT     ``g_lane[1].u_lane/acc_i[1][3]_reg``             276.5   ``u_ring_node/ring_out_data[4]_reg``   136.9
func  FF     ``g_lane[1].u_lane/acc_q[4][16]_reg``            221.2   ``u_regs/status_copy[62]_reg``         110.3
shift SS     ``u_addr_gen/u_twiddle_counter/index0[1]_reg``   374.7
shift TT     ``u_output/smp_data[63]_reg``                    276.6
shift FF     ``u_input/skid_word[72]_reg``                    221.4
===== ====== ================================================ ======= ====================================== =======

The specification also holds the port registers near the mean, within 5% of the period (45.45 ps) for ``clk_core`` in functional mode. The clock tree stage now balances them against sign-off's mean of all registers. On R25 the worst of the 406 port registers is ``u_addr_gen/write_increment[76]_reg``, the last flip-flop of scan chain 2, at 25.7 ps before the mean at SS and 18.2 ps before it at TT. At FF the worst is ``u_input/pin_data[23]_reg``, a ``bs_data`` register, at 15.6 ps after the mean. The 55 ``ring_clk`` port registers are within 10.7 ps, and in shift mode the 459 port registers are within 25.7 ps, both against a limit of 500 ps.

The tightest port setup on R25 is the ``smp_ready`` input, with +18.3 ps at SS into ``u_output/head[66]_reg``. The block's worst setup slack is inside the mapper (+13.6 ps at SS, ``u_mapper/pointer[0]_reg`` to ``u_mapper/ld_sample[2]_reg``). The worst output setup is ``bs_ready`` at +79.9 ps (SS). The worst output hold is ``ring_out_data[1]`` at +41.8 ps in functional mode and ``smp_data[224]`` at +41.6 ps in shift, both at FF. The worst input hold in functional mode is +10.1 ps at FF, from ``scan_in[4]`` into ``g_lane[1].u_lane/x_q[3]_reg``, and the bit stream's is +12.8 ps, from ``bs_last``.

Test
----

Scan has eight chains from ``scan_in[k]`` to ``scan_out[k]``, balanced to within one flip-flop. In shift mode ``test_mode`` and ``scan_en`` are 1 and ``clk_core`` runs at 100 MHz, and the ring domain is clocked from ``clk_core``. The four flip-flops of the two reset synchronizers are on no chain. ASAP7's scan flip-flops have only an inverted output, so each flip-flop on a chain inverts the data it passes on. The chain order of a build is written to its scan report (reports/scan_chains.txt). On R25:

====== ========== ============ ===================
Chains Flip-flops Polarity     ``make scan-shift``
====== ========== ============ ===================
0 to 3 1,148 each not inverted passed
4 to 7 1,147 each inverted     passed
====== ========== ============ ===================

That is 9,180 flip-flops in all. The scan shift check simulates the final netlist in Icarus at 100 MHz and requires each chain to pass random bits after exactly its length. Sign-off timed shift at all three corners with every port at 4.0 ns from the mean. On R25 the worst setup is +1.26 ns (SS) and the worst hold +6.5 ps (FF), from ``ring_in_data[3]`` into the ring node (``u_ring_node/data_high[3]_reg``). The worst scan hop in shift is +7.1 ps at FF, from ``u_addr_gen/drain_previous[7]_reg`` into ``u_store/bank_rword[187]_reg``, and that hop is also the block's worst hold in functional mode. The shift stage after the tree and the ECO on the routed database both time shift as sign-off does, with the scan enable free. The ECO mends shift hold at the fast corner with buffers and an incremental route of the nets they touch, and keeps a buffer only where the functional setup through it keeps the ECO's margin.

Power
-----

VDD and VSS enter on M9 bumps, each rail on a 50 um grid with VSS offset from VDD by 25 um in x and in y (flow/tpc/pdn.tcl). A bump sits where a rail's own M8 and M9 straps cross. VDD bumps are centred at (37.16 + 50i, 37.16 + 50j) um and VSS bumps at (12.16 + 50i, 12.16 + 50j) um, wherever the crossing lies inside the L, which gives 26 VDD and 29 VSS bumps. Each bump's pin is its M9 strap, 1.6 um wide, over 16 um, or less where the strap ends. Signals are routed on M2 to M7, and M8 and M9 carry only the grid.

Sign-off computes the static drop at 0.7 V with ideal supplies at five points along each bump pin (signoff/tpc.power.toml, 130 points on VDD and 145 on VSS) and the power of the sustained workload below.

==== =============== ======= ======================================================= ===== ===================
Rail Worst drop, R25 Mean    Where (um)                                              Limit Left for the parent
==== =============== ======= ======================================================= ===== ===================
VDD  14.2 mV, 2.03%  6.87 mV ``g_lane[1].u_lane/place14571`` (118.935, 4.590)        3%    0.97%, 6.8 mV
VSS  11.9 mV, 1.70%  6.06 mV ``clkbuf_leaf_355_clk_core_regs`` (221.022, 142.560)    3%    1.30%, 9.1 mV
==== =============== ======= ======================================================= ===== ===================

The specification's limit is 3% per rail, from the supply to the cells. In a hierarchy that limit is shared between the levels, because the block's drop adds to whatever the parent drops ahead of the bumps. The parent must therefore keep its own drop within what is left, which on R25 is 0.97% on VDD and 1.30% on VSS. The worst VDD drop is at a BUFx2 of lane 1 near the south edge, and the worst VSS drop at a ``clk_core`` leaf buffer just below the notch's north-facing edge. At the SRAMs the drop reaches 12.2 mV on VDD and 10.8 mV on VSS, at lane 0's twiddle table on the east edge. Those values rest on the estimated SRAM power and are estimates.

Power at TT was computed on the sustained workload (``test=workload``, back-to-back 3,240-point symbols for 53,457 ns, functional mode at 1.1 GHz and 100 MHz). On R25 the activity covers all 328,848 pins but comes from a simulation without cell delays, so glitch power is left out.

=============================== ====== ===============================================================
Part, R25                       mW     Source
=============================== ====== ===============================================================
Internal                        41.1   Liberty, SRAMs included
Switching                       16.1   Liberty and extracted parasitics
Leakage                         1.2    Liberty
SRAM allowance                  24.0   3.5 per bank and 1.5 per twiddle table (signoff/tpc.limits.toml)
Total                           82.3   4,401 nJ over the workload, estimate
of which clock network          9.8
of which registers              13.7
of which combinational logic    18.7
of which SRAM macros            40.1   16.1 from the typical Liberty view and 24.0 allowance, estimate
=============================== ====== ===============================================================

The SRAM figure and therefore the total are estimates, because the SRAMs have only a typical Liberty view and the allowance is a fixed figure, not a characterization.

Hand-off views
--------------

``make views`` writes the hand-off views of the final layout into build/tpc/views. The views described here are those that ``make views`` of commit e4ffaf6 wrote from R25's layout, on the same build as its sign-off. Commit e4ffaf6 is the block to integrate, and its RTL is frozen at commit ec14f01. Each corner and mode is written in an OpenROAD session of its own with only that corner's libraries loaded, because with several corners loaded a fast model takes the slow clock-to-output and would hide hold misses above the block. CORNER below is slow, typical or fast.

=========================================== ==========================================================================
File                                        Contents
=========================================== ==========================================================================
``tpc.gds``                                 layout
``tpc.lef``                                 abstract: signal pins on M5, VDD and VSS on M9, obstructions over the L
``tpc.v``                                   final netlist
``tpc_CORNER.spef``                         parasitics from the kit's extraction rules
``tpc_CORNER.lib``, ``tpc_CORNER_min.lib``  functional timing model, with the latest and the earliest clock-to-output
``tpc_shift_CORNER.lib``, ``..._min.lib``   the same for scan shift
``tpc_func_CORNER.sdc``                     functional constraints of that corner, standalone
``tpc_shift_CORNER.sdc``                    shift constraints of that corner, standalone
=========================================== ==========================================================================

The abstract's obstructions cover the L outline on every layer from the wells to M9 and leave the notch free, so that the IFFT can stand in the notch and reach the sample pins from it. write_abstract_lef draws one rectangle over the bounding box, notch included, so the flow redraws each obstruction layer as the two rectangles of the L. The SIZE statement is still the bounding box (314.442 by 243 um on R25), as LEF requires.

The SRAMs have only a typical Liberty view, so the fast views derate the same view.

Timing views
------------

The committed SDC counts every port budget from the mean clock arrival at the registers, which the sign-off tool's helper resolves on the layout to the clock pin of one reference register per corner. The SDC views carry that result as plain numbers and need no helper. The reference register's clock arrival, late for ``-max`` and early for ``-min``, is added to each input delay and taken from each output delay, so a port path is timed exactly as sign-off times it. Because the reference moves with the corner, there is one SDC view per corner, and its header line says so. At the slow corner of R25, for example, ``clk_core`` counts from ``u_store/set_peak[0][10]_reg/CLK`` at 399.6 ps late and 349.8 ps early, which gives the bit-stream inputs ``-max 854.6`` and ``-min 349.8`` and ``bs_ready`` ``-max 55.4`` and ``-min -349.8``. The rest of each view is the committed SDC as it stands. Its crossing exceptions name register pins that ``all_registers`` finds inside the block, and in a parent they match nothing, so OpenSTA drops them with a warning (STA-0473). That is correct, because every crossing lies inside the block.

The models are written by ``write_timing_model`` from the constraints without their driving cells and port delays. That command times the block without its derates and keeps only the latest clock-to-output delay of each output, for hold as well. So the flow measures the setup and hold margins of the inputs again with the derates, and writes the earliest clock-to-output delays into the ``_min`` library. On run R13 at the slow corner the uncorrected model was about 25 ps optimistic on every input, and 118 ps optimistic for hold on ``smp_valid``, which is reached by a long path from the reset synchronizer and a short one from its own register. The setup and hold arcs therefore hold the block's derates, and the delay arcs are left for the parent's derates, as the flat launch path is. A parent reads the views like this, together with the library of its own cells, which must include the SDC's ``BUFx2_ASAP7_75t_L``::

    read_lef tpc.lef
    read_liberty -max tpc_slow.lib
    read_liberty -min tpc_slow_min.lib
    source tpc_func_slow.sdc
    set_propagated_clock [all_clocks]

``make views-check`` reads the views in exactly that way. It builds a parent netlist that wires every port of tpc to a parent port and times every port path, from input to register and from register to output, at the slow and fast corners in both modes. The reference is the flat final layout with sign-off's SPEF of the same corner and the libraries that sign-off read, timed in a session of the check's own. That session must first agree within 0.5 ps with every port path in sign-off's timing tables. The check fails if a port is missing or timed on one side only, or if any port's setup or hold slack differs from the flat one by more than 10 ps. The remaining difference comes from the clock root. The parent drives the model's clock pin from the SDC's buffer into a lumped 10.0 fF, where the flat layout drives the routed clock net. The views are written with the clock ports driven as in the SDC, and the ports' own arrival is taken out of the models' clock arcs, so that the parent adds it once.

The reset inputs are not compared, and neither are the scan ports in functional mode. Their bounds are ``set_max_delay -ignore_clock_latency`` exceptions, and in functional mode the ring-domain chains are bounded to the SI pin of their first flip-flop. A model carries neither, so the parent must bound those ports itself.

The table gives the worst slack of each port group, in the view and flat, from R25's views. The last column is the largest difference of any single port of the group.

===== ====== ========== ===== ========== ========== =========== ========= ========= ==========
Mode  Corner Ports      Count Setup view Setup flat Setup worst Hold view Hold flat Hold worst
===== ====== ========== ===== ========== ========== =========== ========= ========= ==========
func  slow   ``bs_*``   35    83.40      79.91      +3.49       50.79     49.45     -1.73
func  slow   ``ring_*`` 18    5510.52    5512.55    +6.27       59.54     55.56     -5.26
func  slow   ``smp_*``  267   20.03      18.28      +3.63       66.11     64.84     -1.82
func  fast   ``bs_*``   35    229.14     225.88     +3.26       14.69     12.80     -2.27
func  fast   ``ring_*`` 18    5729.07    5732.59    +5.88       30.33     25.78     -5.13
func  fast   ``smp_*``  267   210.72     211.51     +3.40       26.33     24.39     -2.35
shift slow   ``bs_*``   35    5742.84    5741.48    +3.47       51.19     49.91     -1.66
shift slow   ``ring_*`` 19    5493.27    5491.90    +3.52       34.51     33.27     -1.88
shift slow   ``scan_*`` 17    5667.78    5664.22    +3.56       13.24     11.92     -1.73
shift slow   ``smp_*``  267   5475.43    5473.69    +3.64       66.51     65.31     -1.76
shift fast   ``bs_*``   35    5851.41    5848.20    +3.21       15.09     13.15     -2.32
shift fast   ``ring_*`` 19    5723.37    5724.14    +3.24       8.42      6.50      -2.40
shift fast   ``scan_*`` 17    5778.22    5774.90    +3.32       12.35     10.41     -2.42
shift fast   ``smp_*``  267   5665.72    5666.48    +3.37       26.73     24.74     -2.41
===== ====== ========== ===== ========== ========== =========== ========= ========= ==========

Slacks are in ps. "Worst" is the largest difference of one port of the group, view less flat. Every flat session first agreed with sign-off's tables (666 port slacks in functional mode, 667 in shift). Every port is within 10 ps in both modes at both corners. The ports furthest from the flat timing are the functional ring outputs (``ring_out_data[6]`` +6.27 ps for setup and ``ring_out_data[0]`` -5.26 ps for hold, both at the slow corner). In shift mode every port is within 3.64 ps (``smp_data[23]``, setup, slow corner).

Release 1.0's views were written from an ideal clock edge, from which the first tree buffers ran 3 to 9 ps fast, the most on the buffer ahead of the ring clock mux and the clock gates. With those views the ring and scan ports in shift mode at the slow corner were 10.9 to 13.3 ps off the flat timing on 42 comparisons. A parent that still holds release 1.0's views must allow 14 ps on those ports in shift mode, or take release 1.0.1's.

The abstract check of ``make views-check`` reads the abstract with the kit's technology LEF and holds every pin of the netlist view to the edge and layer that the floorplan gives it, and every obstruction layer to the die outline of the final layout. On R25's views every check passed:

=================================== ================================================================
Check                               R25
=================================== ================================================================
Netlist ports with a pin            342 of 342, all on M5
South edge                          75 pins: ``bs_*``, ``ring_*``, ``scan_*``, clocks, resets, test
Notch's north-facing edge           267 pins: ``smp_*``
Power pins                          VDD 26 and VSS 29 shapes, all on M9
Obstructions, M1 to M9              cover the L outline exactly, nothing in the notch
=================================== ================================================================

``make views-check-bad`` shows that both checks fail on a bad view. The timing check is given the fast corner's models at the slow corner, and on R25 it failed 640 port comparisons. The abstract check is given an abstract with ``smp_valid`` moved to the south edge, and on R25 it failed on that pin alone.

What was run
------------

Sign-off ran on R25 in the functional and shift modes at SS, TT and FF and gave ``SIGNOFF PASS``. All 29 checks that apply passed. The five checks frozen, antenna, levels, faults and record did not apply, and record wrote its 14 figures to runs/signoff.csv without comparing them. ``signoff run --release`` on the same build then gave ``SIGNOFF PASS`` with 30 checks, the record check among them (16 of 16 figures as recorded). The project's own checks that follow sign-off in the same ``make`` passed (scan shift, reset simulation, floorplan, clock report, the port paths of the flow stages against sign-off, and the power by group). ``make signoff`` itself ended failed on the flow figures alone, where 85.1% of the global-route capacitances fall within 10% of extraction against the flow's target of 90% (84.6% on R23). That target compares the flow's own estimates and does not check the layout. The table gives the limits of what was checked.

============================ =======================================================================================================
Item                         On R25
============================ =======================================================================================================
SRAM timing                  The SRAMs have only a typical Liberty view, derated by 10% in timing. Every path to or from an SRAM is
                             an estimate, at every corner.
Parasitics                   One set of RC rules of the kit serves the slow and the fast corner (78.34 pF of wire at both).
Power and IR drop            Static only, with zero-delay activity. The SRAM power, and with it the total and the drop near the
                             SRAMs, are estimates.
DRC                          The kit's deck ran 258 rules on 160 of the die's 800 windows and found no violation. 68,745 markers in
                             17 rules that stock blocks break too were not judged. The layout is therefore not verified for DRC in
                             full.
LVS                          The kit has no LVS deck. Sign-off traced the GDS's metal and vias to the cells' pins (no open in
                             100,491 nets, no short, every one of the 344 ports labelled), but extracted no device. The SRAMs are
                             black boxes taken as their LEF pins.
Antenna                      Not checked, because the kit has no antenna rules.
Equivalence                  The final netlist was proved equal to the synthesized one with ``scan_en`` and ``test_mode`` at 0. The
                             ``scan_out`` pins were not compared. Against the RTL, 319 of 29,650 compare points rest on 20,000
                             random cycles instead of a proof.
Hand-off views               ``make signoff`` does not write them. ``make views`` of commit e4ffaf6 wrote them from R25's layout,
                             and ``make views-check`` passed the abstract and every port of both modes at both corners.
============================ =======================================================================================================

