Integration notes
=================

The tpc block is one flat hard macro with an L-shaped outline. It sits between the rate matcher, which feeds its bit stream from the south, and the IFFT, which stands in the north-east notch and takes the samples from the notch's north-facing edge. Everything a chip integrator connects is listed here. Behaviour at the ports is specified in the interface document.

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

Both clocks must run while a reset is low. After ``rst_ring_n`` rises the ring must be quiet through this node for 4 ``ring_clk`` cycles.

Port timing
-----------

Budgets count from the mean clock arrival at the block's port registers. Every data port has a register next to its pin, and ``bs_ready``, ``smp_valid`` and ``ring_out_valid`` leave that register through one AND gate with the reset synchronizer.

=============================== ========== ================== ============================
Interface                       Clock      Budget (each way)  Side
=============================== ========== ================== ============================
``bs_*``                        clk_core   455 ps             south edge, west part
``smp_*``                       clk_core   364 ps             notch, north-facing edge
``ring_in_*``, ``ring_out_*``   ring_clk   4.0 ns             south edge
``scan_*``, ``test_mode``       clk_core   4.0 ns in shift    south edge
=============================== ========== ================== ============================

Inputs are characterized with a BUFx2_ASAP7_75t_L driver and outputs with a 5 fF load, and every port has a buffer next to its pin. In functional mode ``test_mode`` and ``scan_en`` must be tied low. The scan ports are then idle and are timed like the bit stream (455 ps), and ``scan_out`` shows the last flip-flop of each chain.

Test
----

Scan has eight chains, balanced to within one flip-flop, from ``scan_in[k]`` to ``scan_out[k]``. In shift mode ``test_mode`` and ``scan_en`` are 1 and ``clk_core`` runs at 100 MHz, and the ring domain is clocked from ``clk_core``. The chains invert, because ASAP7's scan flip-flops have only an inverted output. The chain order of a build is written to its scan report.

Power
-----

VDD and VSS enter on M9 bumps, each rail on a 50 um grid with the two rails offset by 25 um. Signals use M1 to M7, and M8 and M9 carry only the grid. The static drop budget of the block is 3% per rail. A parent that adds its own drop must share that budget with the block, since the drops add.

Hand-off views
--------------

``make views`` writes the hand-off views of the final layout into build/tpc/views: the GDS, an abstract LEF, the final netlist, a SPEF and a Liberty timing model for each of the slow, typical and fast corners, and the SDC of both modes. Each corner's model is written in a session of its own and from the functional constraints without their driving cells, because with several corners loaded a fast model takes the slow clock-to-output, and a driving cell on the clock port adds its delay to every arc. The SRAMs have only a typical Liberty view, so the fast model derates the same view. The SDC sources the sign-off tool's helper for port budgets (/opt/signoff/sdc.tcl), which the parent's flow must provide or replace by fixed reference pins.

The views of run R10 were written by flow/tpc/views.tcl, one session for each corner, on R10's final database. The block is not signed off: see the README for its open items.
