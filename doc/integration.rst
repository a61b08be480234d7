Integration notes
=================

The tpc block is one flat hard macro with an L-shaped outline of 314.442 by 243.000 um, whose north-east notch starts at x = 205.902 um and y = 147.420 um. It sits between the rate matcher, which feeds its bit stream from the south, and the IFFT, which stands in the notch and takes the samples from the notch's north-facing edge. Everything a chip integrator connects is listed here. Behaviour at the ports is given in the interface specification (doc/interface.rst) and is not repeated. Figures without another run named come from run R18, the build of release 1.0.1: a clean ``make signoff`` of commit 4254215 on the frozen RTL (b544ec8), followed by ``make views`` from the same commit on the same build. R18's layout and every figure of its sign-off are those of R18 (release 1.0, commit 54229f1). Only the hand-off views differ.

Pins
----

Every signal pin is a 0.024 by 0.192 um rectangle on M5, placed by flow/tpc/floorplan.tcl half a pin inside the edge. Pins are placed only on the south edge (y = 0) and on the notch's north-facing edge (y = 147.420 um). The x values are the pin centres in the final layout of R18.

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

Both clocks must run while a reset is low. After ``rst_ring_n`` rises the ring must be quiet through this node for 4 ``ring_clk`` cycles. The interface specification (Resets) gives the rest. On R18 the four-state reset simulation of the final netlist (``make reset-sim``) held both resets for exactly these lengths and found ``bs_ready``, ``smp_valid`` and ``ring_out_valid`` known at all 420 samples.

Clock tree
----------

Sign-off takes a register's latency midway between its early and late clock arrival and averages it over every register of the clock, with the SRAMs left out. On R18 that covers 8,914 ``clk_core`` and 270 ``ring_clk`` registers in functional mode. Latencies are in ps.

====== ============= ================== ===== ============= ================== =====
Corner ``clk_core``  Range              Skew  ``ring_clk``  Range              Skew
       mean                                   mean
====== ============= ================== ===== ============= ================== =====
SS     375.4         317.2 to 440.6     123.5 182.5         171.9 to 188.9     17.0
TT     280.6         232.9 to 341.0     108.1 137.8         126.4 to 142.5     16.1
FF     226.5         184.6 to 284.5     99.9  112.0         100.2 to 116.0     15.8
====== ============= ================== ===== ============= ================== =====

The clock report gives the late arrival with the SDC's derates instead, with the SRAM clock pins on a line of their own. Read by the report of commit 3f79706 on R18's layout and sign-off's extraction, the 8,914 ``clk_core`` registers run from 338.5 to 469.9 ps at the slow corner (mean 401.1, skew 131.4) and from 196.6 to 303.2 ps at the fast corner (mean 241.6, skew 106.6). The eight SRAM clock pins run from 294.4 to 417.2 ps at the slow corner and lead the registers' mean by 52.3 ps on average, and from 170.7 to 269.6 ps at the fast corner with a mean lead of 19.1 ps. Bank b0 is the latest SRAM, 43 ps after its partner b1 at the slow corner. The clock report that ``make signoff`` of commit 4254215 ran counted the SRAMs among the registers and gave 294.4 to 469.9 ps (skew 175.5) over 8,922 pins. Over the 270 ``ring_clk`` registers the late arrival runs from 185.0 to 203.9 ps (skew 18.9) and from 107.3 to 124.8 ps (skew 17.5). The worst clock slew is 36.5 ps at TT, against sign-off's limit of 60 ps.

The two lanes are clocked late on purpose. Three buffers stand ahead of each lane's clock gate (``g_lane[k].u_lane_gate/u_icg_skew_0`` to ``_2``), because the tree alone clocked the lanes about 40 ps ahead of the store and the address generator, and the paths into the lanes failed (run R10). On R18 the mean latency at SS is 377.5 ps for lane 0 and 381.1 ps for lane 1, against 407.0 ps for the store, 386.4 ps for the address generator and 375.4 ps for all registers. The store is therefore 26 to 30 ps after the lanes, where on R14 it was within 5 ps of them, but the paths from the store into the lanes keep +46.9 ps of setup at SS (+27.4 ps on R14).

The SRAMs are clocked ahead of the registers that write them, because an SRAM clocked after its writers needs hold buffers on every address, data and enable pin. The tree stage takes each SRAM's clock buffer up its own tree to the net that comes closest to 40 ps ahead of the writers' mean at the fast corner. On R18 it placed the six store banks within 4 to 10 ps of that aim, and the twiddle tables within 5 ps (lane 1) and 29 ps (lane 0), as the tree stage measured them.

In shift mode the ring registers take ``clk_core`` through ``tpc_clock_mux``, whose input is taken from the point of the ``clk_core`` tree that brings them closest to the core registers' mean. On R18 the mean over all 9,184 registers is then 375.8 ps at SS, 281.0 ps at TT and 226.9 ps at FF.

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

Inputs are characterized with a BUFx2_ASAP7_75t_L driver and outputs with a 5 fF load, and every port has a buffer next to its pin. In functional mode ``test_mode`` and ``scan_en`` must be tied low. The scan ports are then idle and are timed like the bit stream (455 ps), and ``scan_out`` shows the last flip-flop of each chain.

The committed SDC finds the mean with sign-off's helper, which names the register whose latency lies nearest to it as the ``-reference_pin`` of every port delay. The reference therefore changes with the corner and the mode. The standalone SDC views of ``make views`` carry the resolved numbers, so a parent needs neither the helper nor the reference register (see Timing views). Sign-off chose these references on R18 (latency in ps):

===== ====== ========================================== ======= =================================== =======
Mode  Corner ``clk_core`` reference                     Latency ``ring_clk`` reference              Latency
===== ====== ========================================== ======= =================================== =======
func  SS     ``g_lane[0].u_lane/acc0_i[13]_reg``        375.4   ``u_regs/settings_hold[38]_reg``    182.5
func  TT     ``g_lane[1].u_lane/magnitude_i[7]_reg``    280.6   ``u_regs/settings_hold[61]_reg``    137.7
func  FF     ``g_lane[0].u_lane/imag_product[192]_reg`` 226.5   ``u_regs/settings_hold[24]_reg``    112.0
shift SS     ``g_lane[0].u_lane/acc_q[1][31]_reg``      375.8
shift TT     ``u_store/dr_symbol[27]_reg``              281.0
shift FF     ``g_lane[1].u_lane/x_i[5]_reg``            226.9
===== ====== ========================================== ======= =================================== =======

The specification also holds the port registers near the mean, within 5% of the period (45.45 ps) for ``clk_core`` in functional mode. The clock tree stage now balances them against sign-off's mean of all registers. On R18 the worst of the 406 port registers is still ``u_input/ready_reg``, the ``bs_ready`` register, at 27.1 ps after the mean at SS, 27.2 ps at TT and 27.8 ps at FF, where R14 left it at 44.9 ps. The 55 ``ring_clk`` port registers are within 6.0 ps, and in shift mode the 459 port registers are within 27.4 ps, both against a limit of 500 ps.

The tightest port path on R18 is the ``smp_ready`` input, with +13.1 ps of setup at SS into ``u_output/smp_data[152]_reg``. The block's worst setup slack is now inside the output stage (+10.1 ps at SS, ``u_output/booth_negative[6]_reg`` to ``u_output/b_sum[58]_reg``). The worst output setup is ``bs_ready`` at +106.3 ps (SS), and the worst output hold is ``smp_data[12]`` at +40.1 ps (FF, +39.7 ps in shift). The worst input hold in functional mode is +6.5 ps at FF, from ``scan_in[2]`` into ``u_store/skid[181]_reg``.

Test
----

Scan has eight chains from ``scan_in[k]`` to ``scan_out[k]``, balanced to within one flip-flop. In shift mode ``test_mode`` and ``scan_en`` are 1 and ``clk_core`` runs at 100 MHz, and the ring domain is clocked from ``clk_core``. The four flip-flops of the two reset synchronizers are on no chain. ASAP7's scan flip-flops have only an inverted output, so each flip-flop on a chain inverts the data it passes on. The chain order of a build is written to its scan report (reports/scan_chains.txt). On R18:

====== ========== ============ ===================
Chains Flip-flops Polarity     ``make scan-shift``
====== ========== ============ ===================
0 to 3 1,148 each not inverted passed
4 to 7 1,147 each inverted     passed
====== ========== ============ ===================

That is 9,180 flip-flops in all. The scan shift check simulates the final netlist in Icarus at 100 MHz and requires each chain to pass random bits after exactly its length. Sign-off timed shift at all three corners with every port at 4.0 ns from the mean. On R18 the worst setup is +1.31 ns (SS) and the worst hold +4.4 ps (FF), from ``ring_in_data[0]`` into ``u_ring_node/reg_write_data[0]_reg``, which is also the block's worst hold. The ECO on the routed database now times shift as sign-off does, at the fast corner with the scan enable free, and mends shift hold with buffers and an incremental route of the nets they touch.

Power
-----

VDD and VSS enter on M9 bumps, each rail on a 50 um grid with VSS offset from VDD by 25 um in x and in y (flow/tpc/pdn.tcl). A bump sits where a rail's own M8 and M9 straps cross. VDD bumps are centred at (37.16 + 50i, 37.16 + 50j) um and VSS bumps at (12.16 + 50i, 12.16 + 50j) um, wherever the crossing lies inside the L, which gives 26 VDD and 29 VSS bumps. Each bump's pin is its M9 strap, 1.6 um wide, over 16 um, or less where the strap ends. Signals are routed on M2 to M7, and M8 and M9 carry only the grid.

Sign-off computes the static drop at 0.7 V with ideal supplies at five points along each bump pin (signoff/tpc.power.toml, 130 points on VDD and 145 on VSS) and the power of the sustained workload below.

==== =============== ======= ======================================================= ===== ===================
Rail Worst drop, R18 Mean    Where (um)                                              Limit Left for the parent
==== =============== ======= ======================================================= ===== ===================
VDD  15.0 mV, 2.14%  7.44 mV ``clkbuf_leaf_112_g_lane[1].lane_clk`` (123.768, 6.750) 3%    0.86%, 6.0 mV
VSS  15.1 mV, 2.16%  6.60 mV ``clkbuf_3_2_0_clk_core_regs`` (144.396, 135.540)       3%    0.84%, 5.9 mV
==== =============== ======= ======================================================= ===== ===================

The specification's limit is 3% per rail, from the supply to the cells. In a hierarchy that limit is shared between the levels, because the block's drop adds to whatever the parent drops ahead of the bumps. The parent must therefore keep its own drop within what is left, which on R18 is 0.86% on VDD and 0.84% on VSS. The worst VSS drop has moved from a clock load near the notch (13.1 mV on R14) to a ``clk_core`` tree buffer in the middle of the block. Near the SRAMs the drop reaches 12.6 mV on VDD and 11.3 mV on VSS on R18, at the twiddle tables on the east edge. Those values rest on the estimated SRAM power and are estimates.

Power at TT was computed on the sustained workload (``test=workload``, back-to-back 3,240-point symbols for 53,457 ns, functional mode at 1.1 GHz and 100 MHz). On R18 the activity covers all 333,446 pins but comes from a simulation without cell delays, so glitch power is left out.

=============================== ====== ===============================================================
Part, R18                       mW     Source
=============================== ====== ===============================================================
Internal                        50.6   Liberty, SRAMs included
Switching                       16.7   Liberty and extracted parasitics
Leakage                         1.2    Liberty
SRAM allowance                  24.0   3.5 per bank and 1.5 per twiddle table (signoff/tpc.limits.toml)
Total                           92.5   4,943 nJ over the workload, estimate
of which clock network          12.2
of which registers              13.7
of which combinational logic    18.8
of which SRAM macros            47.8   23.8 from the typical Liberty view and 24.0 allowance, estimate
=============================== ====== ===============================================================

The SRAM figure and therefore the total are estimates, because the SRAMs have only a typical Liberty view and the allowance is a fixed figure, not a characterization.

Hand-off views
--------------

``make views`` writes the hand-off views of the final layout into build/tpc/views. The released views are those written from R18's layout by ``make views`` of commit 4254215 (release 1.0.1). They replace the views of release 1.0, which were written from the same layout without the clock port fix described under Timing views. Each corner and mode is written in an OpenROAD session of its own with only that corner's libraries loaded, because with several corners loaded a fast model takes the slow clock-to-output and would hide hold misses above the block. CORNER below is slow, typical or fast.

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

The abstract's obstructions cover the L outline on every layer from the wells to M9 and leave the notch free, so that the IFFT can stand in the notch and reach the sample pins from it. write_abstract_lef draws one rectangle over the bounding box, notch included, so the flow redraws each obstruction layer as the two rectangles of the L. The SIZE statement is still the bounding box (314.442 by 243 um on R18), as LEF requires.

The SRAMs have only a typical Liberty view, so the fast views derate the same view.

Timing views
------------

The committed SDC counts every port budget from the mean clock arrival at the registers, which the sign-off tool's helper resolves on the layout to the clock pin of one reference register per corner. The SDC views carry that result as plain numbers and need no helper. The reference register's clock arrival, late for ``-max`` and early for ``-min``, is added to each input delay and taken from each output delay, so a port path is timed exactly as sign-off times it. Because the reference moves with the corner, there is one SDC view per corner, and its header line says so. At the slow corner of R18, for example, ``clk_core`` counts from ``g_lane[0].u_lane/acc0_i[13]_reg/CLK`` at 402.1 ps late and 348.7 ps early, which gives the bit-stream inputs ``-max 857.1`` and ``-min 348.7`` and ``bs_ready`` ``-max 52.9`` and ``-min -348.7``. The rest of each view is the committed SDC as it stands. Its crossing exceptions name register pins that ``all_registers`` finds inside the block, and in a parent they match nothing, so OpenSTA drops them with a warning (STA-0473). That is correct, because every crossing lies inside the block.

The models are written by ``write_timing_model`` from the constraints without their driving cells and port delays. That command times the block without its derates and keeps only the latest clock-to-output delay of each output, for hold as well. So the flow measures the setup and hold margins of the inputs again with the derates, and writes the earliest clock-to-output delays into the ``_min`` library. On run R13 at the slow corner the uncorrected model was about 25 ps optimistic on every input, and 118 ps optimistic for hold on ``smp_valid``, which is reached by a long path from the reset synchronizer and a short one from its own register. The setup and hold arcs therefore hold the block's derates, and the delay arcs are left for the parent's derates, as the flat launch path is. A parent reads the views like this, together with the library of its own cells, which must include the SDC's ``BUFx2_ASAP7_75t_L``::

    read_lef tpc.lef
    read_liberty -max tpc_slow.lib
    read_liberty -min tpc_slow_min.lib
    source tpc_func_slow.sdc
    set_propagated_clock [all_clocks]

``make views-check`` reads the views in exactly that way. It builds a parent netlist that wires every port of tpc to a parent port and times every port path, from input to register and from register to output, at the slow and fast corners in both modes. The reference is the flat final layout with sign-off's SPEF of the same corner and the libraries that sign-off read, timed in a session of the check's own. That session must first agree within 0.5 ps with every port path in sign-off's timing tables. The check fails if a port is missing or timed on one side only, or if any port's setup or hold slack differs from the flat one by more than 10 ps. The remaining difference comes from the clock root. The parent drives the model's clock pin from the SDC's buffer into a lumped 10.0 fF, where the flat layout drives the routed clock net. The views are written with the clock ports driven as in the SDC, and the ports' own arrival is taken out of the models' clock arcs, so that the parent adds it once.

The reset inputs are not compared, and neither are the scan ports in functional mode. Their bounds are ``set_max_delay -ignore_clock_latency`` exceptions, and in functional mode the ring-domain chains are bounded to the SI pin of their first flip-flop. A model carries neither, so the parent must bound those ports itself.

The table gives the worst slack of each port group, in the view and flat, from R18's views. The last column is the largest difference of any single port of the group.

===== ====== ========== ===== ========== ========== =========== ========= ========= ==========
Mode  Corner Ports      Count Setup view Setup flat Setup worst Hold view Hold flat Hold worst
===== ====== ========== ===== ========== ========== =========== ========= ========= ==========
func  slow   ``bs_*``   35    109.34     106.30     +3.04       60.55     59.68     -1.35
func  slow   ``ring_*`` 18    5506.46    5508.30    +6.07       82.03     78.22     -5.12
func  slow   ``smp_*``  267   14.77      13.08      +3.13       36.46     35.62     -1.40
func  fast   ``bs_*``   35    213.35     210.47     +2.88       16.85     15.40     -1.92
func  fast   ``ring_*`` 18    5726.13    5729.62    +5.84       37.11     32.72     -4.99
func  fast   ``smp_*``  267   187.06     187.30     +2.97       14.41     12.98     -1.96
shift slow   ``bs_*``   35    5706.57    5704.79    +3.01       60.85     60.04     -1.29
shift slow   ``ring_*`` 19    5498.78    5497.15    +3.03       39.11     38.35     -1.64
shift slow   ``scan_*`` 17    5678.82    5675.79    +3.07       22.52     21.77     -1.30
shift slow   ``smp_*``  267   5469.27    5467.57    +3.13       36.76     35.98     -1.33
shift fast   ``bs_*``   35    5826.06    5823.21    +2.85       17.25     15.76     -1.96
shift fast   ``ring_*`` 19    5726.31    5726.75    +2.86       5.83      4.36      -2.01
shift fast   ``scan_*`` 17    5787.27    5784.41    +2.89       7.50      6.03      -2.00
shift fast   ``smp_*``  267   5641.66    5641.90    +2.96       14.81     13.34     -2.00
===== ====== ========== ===== ========== ========== =========== ========= ========= ==========

Slacks are in ps. "Worst" is the largest difference of one port of the group, view less flat. Every flat session first agreed with sign-off's tables (666 port slacks in functional mode, 667 in shift). Every port is within 10 ps in both modes at both corners. The ports furthest from the flat timing are the functional ring outputs (``ring_out_data[3]`` +6.07 ps for setup and -5.12 ps for hold at the slow corner). In shift mode every port is within 3.13 ps (``smp_data[188]``, setup, slow corner).

Release 1.0's views were written from an ideal clock edge, from which the first tree buffers ran 3 to 9 ps fast, the most on the buffer ahead of the ring clock mux and the clock gates. With those views the ring and scan ports in shift mode at the slow corner were 10.9 to 13.3 ps off the flat timing on 42 comparisons. A parent that still holds release 1.0's views must allow 14 ps on those ports in shift mode, or take release 1.0.1's.

The abstract check of ``make views-check`` reads the abstract with the kit's technology LEF and holds every pin of the netlist view to the edge and layer that the floorplan gives it, and every obstruction layer to the die outline of the final layout. On R18's views every check passed:

=================================== ================================================================
Check                               R18
=================================== ================================================================
Netlist ports with a pin            342 of 342, all on M5
South edge                          75 pins: ``bs_*``, ``ring_*``, ``scan_*``, clocks, resets, test
Notch's north-facing edge           267 pins: ``smp_*``
Power pins                          VDD 26 and VSS 29 shapes, all on M9
Obstructions, M1 to M9              cover the L outline exactly, nothing in the notch
=================================== ================================================================

``make views-check-bad`` shows that both checks fail on a bad view. The timing check is given the fast corner's models at the slow corner, and on R18 it failed 638 port comparisons. The abstract check is given an abstract with ``smp_valid`` moved to the south edge, and on R18 it failed on that pin.

What was run
------------

Sign-off ran on R18 in the functional and shift modes at SS, TT and FF and passed all 29 checks that apply. The five checks frozen, antenna, levels, faults and record did not apply, and record wrote its 14 figures without comparing them. The project's own checks that follow sign-off in the same ``make`` passed (scan shift, reset simulation, floorplan, clock report, and the port paths of the flow stages against sign-off). ``make signoff`` itself ended failed on the flow figures alone, where 85.1% of the global-route capacitances fall within 10% of extraction against the flow's target of 90% (72.8% on R14). That target compares the flow's own estimates and does not check the layout. The table gives the limits of what was checked.

============================ =======================================================================================================
Item                         On R18
============================ =======================================================================================================
SRAM timing                  The SRAMs have only a typical Liberty view, derated by 10% in timing. Every path to or from an SRAM is
                             an estimate, at every corner.
Parasitics                   One set of RC rules of the kit serves the slow and the fast corner (78.25 pF of wire at both).
Power and IR drop            Static only, with zero-delay activity. The SRAM power, and with it the total and the drop near the
                             SRAMs, are estimates.
DRC                          The kit's deck ran 258 rules on 160 of the die's 800 windows and found no violation. 69,074 markers in
                             18 rules that stock blocks break too were not judged. The layout is therefore not verified for DRC in
                             full.
LVS                          The kit has no LVS deck. Sign-off traced the GDS's metal and vias to the cells' pins (no open in
                             102,353 nets, no short, every one of the 344 ports labelled), but extracted no device. The SRAMs are
                             black boxes taken as their LEF pins.
Antenna                      Not checked, because the kit has no antenna rules.
Equivalence                  The final netlist was proved equal to the synthesized one with ``scan_en`` and ``test_mode`` at 0. The
                             ``scan_out`` pins were not compared. Against the RTL, 330 of 29,642 compare points rest on 20,000
                             random cycles instead of a proof.
Hand-off views               ``make signoff`` does not write them. ``make views`` of commit 4254215 wrote them from R18's layout,
                             and ``make views-check`` passed the abstract and every port of both modes at both corners.
============================ =======================================================================================================

