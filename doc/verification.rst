Verification
============

The block is checked against the bit-exact reference model (model/tpc_model.py) at three levels: the model against double precision, each unit against the model in its own bench (tests/unit), and the whole block against model vectors at its pins in the top-level testbench (tb/tpc_tb.sv). The top-level testbench was written from the interface document by an engineer who did not write the RTL.

Model check
-----------

``make model-check`` compares every twiddle of every size with double precision (57,144 twiddles, worst error 1.0 LSB at t = 0, where the cosine is held at 131,071) and the fixed-point transform of every size with a double-precision DFT (worst 73.2 dB at 2,592 points, 256QAM). It fails on a corrupted table word (``check_model.py --table-fault N``).

Top-level testbench
-------------------

============================ ================================================================
Run                          What it checks
============================ ================================================================
``test=sizes``               36 sizes from 12 to 3,240, every modulation, every TPMI, four carriers with different gains, gaps and back-pressure
``test=workload``            back-to-back 3,240-point symbols, ``FIGURE symbol_cycles`` (11,405)
``test=placeholders``        1-bit and 2-bit HARQ-ACK placeholders at QPSK and 256QAM, pi/2-BPSK
``test=errors``              every descriptor error, each followed by a good symbol, the drop count and its clear
``test=offsets``             offsets up to 2^20 - 1, interleaved codewords, pi/2-BPSK phase
``test=ring``                every register, frames for other nodes, short and long frames, a gain change with a symbol in flight, saturation count
``test=reset_core``          core reset in mid-traffic after an even and an odd number of writes, at several transfer positions, and a descriptor in the first cycle after it
``test=reset_ring``          ring reset in mid-traffic and in each ring cycle of a settings transfer, a frame in the first cycle after the quiet time
``test=resets``              both resets at their minimum length, alone and together, from the random start state, and the reset pins in test mode
``test=drain_while_loading`` a finished symbol drains while the next one is paused in mid-payload
``test=stress`` (two seeds)  a random mix of the above
============================ ================================================================

Protocol assertions run in every run: valid held with stable data, no transfer from the third clock edge after a reset falls, ring forwarding one cycle later, and no unknown control output after reset. RTL assertions check the bank rule (one access per bank and cycle), the read-to-write distance of every pass (at most 16 cycles) and the order of passes. All twelve runs pass in sign-off's bench check, in about 30 s.

Coverage and mutants
--------------------

Sign-off's coverage reaches 99.5% of lines and 98.7% of branches. The points left out are listed with their reasons in signoff/tpc.toml. The mutant check passes both bars (28 of 30 over all modules and 17 of 20 in control logic, run R10). These survivors remain, and no test at the pins can show them, for the reasons given:

=============================================== ==================================================================================
Survivor                                        Why the pins cannot show it
=============================================== ==================================================================================
read counter's ``first`` stuck at 0             it only feeds the lanes' group start, and the lane's own position counter is already 0 at every group start
``parity_fail`` without its reset               it only becomes 1 after a read with bad parity, and no input at the pins corrupts a stored word
``butterfly_hold[3]`` stuck at 0                the clock window shrinks from 20 to 12 cycles, which still covers the lanes' last outputs (not proved, every run passes with it)
lane clock gate without its reset term          the lane's state has drained by the time its reset would need the gate, and the peak is cleared before it is read
``xf_ready`` stuck at 1                         while a transform runs no set can be both ready and free, so the signal never gates anything
=============================================== ==================================================================================

Own checks
----------

``make scan-shift`` simulates shift through all eight chains of a netlist in Icarus and requires every chain to flush random bits after exactly its length. ``make scan-shift-bad`` shows it rejecting a netlist with one scan input tied low. ``make reset-sim`` starts the final netlist with every flip-flop and memory word unknown, holds both resets for their minimum lengths and requires ``bs_ready``, ``smp_valid`` and ``ring_out_valid`` to be known at every edge from the third after release, and ``make reset-sim-bad`` shows it failing when the resets are never asserted. Only the handshake outputs are held to this, because the data outputs are qualified by them. ``make check-floorplan`` holds a placed or routed database to the floorplan, scan and SLVT targets, and ``make check-floorplan-bad`` shows it rejecting a database with one bank rotated.

Run R10 is the first on which the whole set ran. Sign-off's gate simulation passed all twelve runs on the synthesized and the final netlist, from three random starts and from all ones; the equivalence of the final netlist with the synthesized one and the crossing check passed; the scan shift simulation and the four-state reset simulation passed on the final netlist. The proof of the final netlist against the RTL (sign-off's rtl check) failed on register pairing, which the README and signoff/pending describe.

On R10 the chain trace of ``check-floorplan`` first reported chains 1 and 2 broken, because it looked only one buffer ahead and followed the branch of a flop's output that leads to a bank. It now searches breadth first through buffers and inverters. The scan shift simulation of the same netlist passed.
