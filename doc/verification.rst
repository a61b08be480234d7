Verification
============

The block is checked against the bit-exact reference model (model/tpc_model.py) at three levels: the model against double precision, each unit against the model in its own bench (tests/unit), and the whole block against model vectors at its pins in the top-level testbench (tb/tpc_tb.sv). The top-level testbench was written from the interface document by an engineer who did not write the RTL.

Model check
-----------

``make model-check`` compares every twiddle of every size with double precision (57,144 twiddles, worst error 1.0 LSB at t = 0, where the cosine is held at 131,071) and the fixed-point transform of every size with a double-precision DFT (worst 73.2 dB at 2,592 points, 256QAM). It fails on a corrupted table word (``check_model.py --table-fault N``).

Top-level testbench
-------------------

================================ ============================================================================================================================================================================================
Run                              What it checks
================================ ============================================================================================================================================================================================
``test=sizes``                   36 sizes from 12 to 3,240, every modulation, every TPMI, four carriers with different gains, gaps and back-pressure
``test=workload``                back-to-back 3,240-point symbols, ``FIGURE symbol_cycles`` (11,405)
``test=placeholders``            1-bit and 2-bit HARQ-ACK placeholders at QPSK and 256QAM, pi/2-BPSK
``test=errors,parity_flip=1643`` every descriptor error, each followed by a good symbol, the drop count and its clear, one sample-store read with a bad parity bit, and a core reset that clears the status bits and counters
``test=offsets``                 offsets up to 2^20 - 1, interleaved codewords, pi/2-BPSK phase
``test=ring``                    every register, frames for other nodes, short and long frames, a gain change with a symbol in flight, saturation count
``test=reset_core``              core reset in mid-traffic after an even and an odd number of writes, at several transfer positions, and a descriptor in the first cycle after it
``test=reset_ring``              core reset first from power-up, ring reset in mid-traffic after writes of every gain and in each ring cycle of a gain transfer, each followed by symbols on all four carriers at the gains
                                 that GAIN0..3 read, a STATUS write and a single GAIN write after the ring reset, and STATUS clears cut by a ring reset on its first three edges
``test=resets``                  both resets at their minimum length from power-up and with a gain write's transfer in each of its cycles, the ring reset at lags from -30 to 216 cycles after the core reset, a 10 us core
                                 reset with reads during it and after a ring reset inside it, a late ring release against the bs_ready bound, and the reset pins in test mode
``test=drain_while_loading``     a finished symbol drains while the next one is paused in mid-payload
``test=stress`` (two seeds)      a random mix of the above
================================ ============================================================================================================================================================================================

Protocol assertions run in every run: valid held with stable data, no transfer from the third clock edge after a reset falls, ring forwarding one cycle later, and no unknown control output after reset. After every core reset ``bs_ready`` must rise within the bound of the interface specification (Resets). RTL assertions check the bank rule (one access per bank and cycle), the read-to-write distance of every pass (at most 16 cycles) and the order of passes. All twelve runs pass in sign-off's bench check, with 18.4 s of simulation in all on run R25. Sign-off allows twelve runs at most, so a new case joins an existing run rather than adding one.

The RTL runs start from zeros, and from zeros the ring side's own synchronizer resets it before the pins do. The power-up case in which the core takes a random ring-side state is therefore reached in RTL only through states driven from the pins (a gain write's transfer in each of its cycles when both resets fall), and from random states only in sign-off's gate simulation (three random starts and all ones). Two RTL assertions, in ``tpc_store`` and ``tpc_scrambler``, are not held off by reset, so an RTL run from a random start (``+verilator+rand+reset+2``) stops at once. ``test=resets`` takes 218,842 of the 250,000 cycles that the bench's watchdog allows.

No input at the pins can corrupt a stored word, so the parity error is raised in the SRAM simulation model instead (tb/models/fakeram7_2048x39.v), which the RTL and both netlists share. With ``+parity_flip=N`` the model of bank a0 inverts bit 38 of the first word it reads from its own clock edge N on. Bit 38 is the parity bit of the stored sample and the sample bits are left alone, so every beat still matches the reference model. In ``test=errors`` edge 1,643 falls while the first symbols are transformed, and word 17 of the bank is the one read, at 8,198.7 ns. The macro's clock is gated by its access enable, so the model counts only the bank's access cycles. Before the gate the same read was edge 9,020. From then on the run expects ``STATUS`` bit 1 and a ``PARITY_COUNT`` of 1, also after the descriptor error alone has been cleared, and both at 0 after the core reset at the end of the run. Run by hand on copies of the RTL, the case fails where ``parity_fail`` never rises and where the parity count and status bit have lost their reset.

Coverage and mutants
--------------------

Sign-off's coverage reaches all 1,710 lines and 763 branches that are left after the exclusions in signoff/tpc.toml. The mutant check passes both bars, with 28 of 30 mutants caught over all modules and 17 of 20 in control logic. These figures come from ``signoff run signoff/tpc.toml --only lock,design,bench,coverage,mutants`` on commit da23c4f, and the run with the parity case of ``test=errors`` added gives the same figures and the same five survivors. Run R13's sign-off had the same survivors. The release run R17 (commit 54229f1) gave the same coverage and mutant figures and passed the bench (12 runs) and the gate simulation (24 runs).

A survivor that no bench run can catch is taken to the engine proofs of tests/formal (``make formal``). The harness there holds ``tpc_store``, ``tpc_addr_gen``, both lanes and both twiddle generators, wired as in ``tpc``. The load and drain ports and the table loader's write port are free inputs, and the SRAM outputs are free as well. Three things are assumed: the core reset comes first and lasts at least two edges, every loaded size is one of the table's, and the table loader does not write once symbols are loaded. The lanes run on the ungated clock in the harness. A gate only removes edges, and where the window property below holds, the removed edges fall on idle control state. Each property has a variant that must fail.

============================== ============================================================== ==============================================================
Survivor                       Test or proof                                                  Outcome
============================== ============================================================== ==============================================================
read counter's ``first`` at 0  tpc_digit_counter.sv line 67. Task ``group_start``: a lane     stays, not proved. abc pdr ran for 50 minutes without a
                               takes ``in_first`` only with a valid sample and only at        verdict. The lane's own assertion checks the same fact and
                               position 0 of its own count, so the mutant leaves every lane   stops every bench run on this mutant (run by hand), but
                               as it is.                                                      sign-off simulates mutants without assertions.
``parity_fail`` without reset  tpc_store.sv line 537. ``test=errors,parity_flip=1643`` sees   stays, equivalent in every legal use (proved). The test passes
                               the error in ``STATUS`` and ``PARITY_COUNT`` and their clear   on the mutant (run by hand), because the mutant differs only
                               by the core reset. Task ``parity_reset`` proves the store's    after a core reset of one edge, below the specification's
                               parity events unchanged under resets of two edges or more, and minimum of 16 cycles.
                               ``parity_short_reset`` finds the difference after one edge.
``butterfly_hold[3]`` at 0     tpc.sv line 371. Task ``window`` proves the lanes and twiddle  stays, equivalent for the control state (proved). Registers
                               generators idle wherever the shortened window of 12 cycles is  with neither reset nor enable are loaded again before a valid
                               closed, and ``window_bad`` fails with a window of 8 cycles.    sample reaches them (reviewed, not proved).
lane gate without reset term   tpc_clock_gate.sv line 15, lane 1. Tasks ``window`` and        stays, equivalent (proved and reviewed as for
                               ``peak``: a reset edge with the gate shut finds the lane idle, ``butterfly_hold[3]``). A group position that the lane keeps
                               and the peak that the lane keeps is read only after a clear    is overridden by ``in_first`` at the next group.
                               since that reset. ``peak_bad`` fails without that clear.
``xf_ready`` at 1              tpc_addr_gen.sv line 254. Task ``xf_ready``: no set is ready   stays, not proved. abc pdr ran for 85 minutes without a
                               while another is free unless the address generator is idle.    verdict. The two sets of a running transform stay busy until
                                                                                              its release, which returns the address generator to idle in
                                                                                              the same cycle. The proof also needs the last write of a
                                                                                              transform to come after its last read, which relates two of
                                                                                              the digit counters.
============================== ============================================================== ==============================================================

Own checks
----------

``make scan-shift`` simulates shift through all eight chains of a netlist in Icarus and requires every chain to flush random bits after exactly its length. ``make scan-shift-bad`` shows it rejecting a netlist with one scan input tied low. ``make reset-sim`` starts the final netlist with every flip-flop and memory word unknown, holds both resets low together for 32.1 ns, until 0.1 ns after the fourth ``ring_clk`` edge (four ``ring_clk`` edges and 36 ``clk_core`` edges), and requires ``bs_ready``, ``smp_valid`` and ``ring_out_valid`` to be known at every edge from the third after release, and ``make reset-sim-bad`` shows it failing when the resets are never asserted. Only the handshake outputs are held to this, because the data outputs are qualified by them. ``make check-floorplan`` holds a placed or routed database to the floorplan, scan and SLVT targets, and ``make check-floorplan-bad`` shows it rejecting a database with one bank rotated. The ECO keeps a shift hold buffer only where the functional setup through it keeps the ECO's margin, and ``make eco-shift-setup-bad`` shows that check removing every buffer when each must keep 10 ns.

``make formal`` runs the engine proofs of tests/formal in SBY, in about a minute on three CPUs. Tasks ``window``, ``peak`` and ``parity_reset`` pass on abc pdr. The variants ``xf_ready_bad``, ``group_start_bad``, ``window_bad``, ``peak_bad`` and ``parity_short_reset`` must fail and do, each within 52 cycles on abc bmc3. They give no trace, because the witness conversion of abc fails on this harness. ``make formal-open`` runs ``xf_ready`` and ``group_start`` with an hour's limit each. Neither has given a verdict so far (see the table above).

Sign-off's gate simulation of the bench with the parity case (``signoff run signoff/tpc.toml --only gatesim``, with the build variable pointed at run R13's build, whose RTL is that of commit da23c4f) passed all 24 runs from three random starts and from all ones. In each of the eight netlist runs of ``test=errors`` the bank a0 model inverted word 17 at edge 9,020, as in the RTL run.

Run R10 is the first on which the whole set ran. Sign-off's gate simulation passed all twelve runs on the synthesized and the final netlist, from three random starts and from all ones; the equivalence of the final netlist with the synthesized one and the crossing check passed; the scan shift simulation and the four-state reset simulation passed on the final netlist. The proof of the final netlist against the RTL (sign-off's rtl check) failed on register pairing, which the README and signoff/pending describe.

On R10 the chain trace of ``check-floorplan`` first reported chains 1 and 2 broken, because it looked only one buffer ahead and followed the branch of a flop's output that leads to a bank. It now searches breadth first through buffers and inverters. The scan shift simulation of the same netlist passed.
