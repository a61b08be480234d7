Transform precoder: design plan
===============================

The tpc block is the DFT-spread transform precoder of a handset modem's uplink. It takes one carrier's rate-matched PUSCH bits, scrambles them with the Gold sequence, maps them to constellation points, runs the DFT of transform precoding over each OFDM symbol and precodes the result onto two or four antenna ports. The modem has one tpc, and its uplink carriers take turns on it symbol by symbol, so every symbol brings its own descriptor. It is one flat ASAP7 block of about 50,000 cells and eight SRAM macros, closed at 1.1 GHz. The ports, the descriptor, the registers and the resets are specified in the interface document. The arithmetic is given exactly by the reference model (model/tpc_model.py), which this page explains.

Data flow
---------

=================== ========================================= ==========================================================
Unit                Module                                    Job
=================== ========================================= ==========================================================
input               ``tpc_input``                             pin registers, skid buffer, descriptor parser, length check
scrambler           ``tpc_scrambler``                         Gold sequence with jump-ahead, 32 bits per step, placeholders
mapper              ``tpc_mapper``                            gearbox from 32-bit words to Qm bits, one point per cycle
sample store        ``tpc_store``, ``tpc_sram_2048x39``       six banks in three sets, set roles, bank crossbars, parity
address generator   ``tpc_addr_gen``                          pass schedule, mixed-radix counters for read, write, twiddle, drain and load
butterfly lanes     ``tpc_lane`` (two)                        block-scale shift, radix-2/3/4/5 DFT, twiddle multiplier, peak
twiddle generator   ``tpc_twiddle`` (2), ``tpc_sram_256x64``   index times reciprocal, octant fold, table read, correction
table loader        ``tpc_twiddle_init``                      fills both tables after reset by CORDIC
output              ``tpc_precoder``, ``tpc_output``          exponent, gain, rounding, saturation, weights, beats, skid buffer
register ring       ``tpc_ring_node``, ``tpc_regs``           frames, registers, settings and status crossings
wrappers            ``tpc_clock_gate``, ``tpc_clock_mux``,    the only places where kit cells or synchronizer flip-flops appear
                    ``tpc_sync``, ``tpc_reset_sync``
=================== ========================================= ==========================================================

``LANES`` in ``tpc_pkg`` sets the number of butterfly lanes and twiddle generators. It is 2. With 1 the block still builds and runs at half the transform rate, which serves a single carrier.

Scrambler
---------

The scrambler needs the Gold sequence from step n = 1600 + offset, where the offset reaches 2^20. For each of the two length-31 sequences we compute r(x) = x^n mod p(x) by square and multiply, most significant bit of n first, one bit per cycle. The register state after n steps is then the sum of r_k times the state after k steps, which a 31-cycle serial pass accumulates while the sequence register steps from its initial value. The jump takes about 55 cycles and runs while the previous symbol's payload is still mapped, so it costs no throughput wherever that payload takes longer to map than the jump takes. Only 12-point symbols are shorter (see Throughput). After the jump, 32 sequence bits are produced per step.

A placeholder x gives 1 and a placeholder y repeats the previous scrambled bit. The y rule makes bit i depend on bit i - 1 inside one 32-bit step, which is a short chain of muxes.

Sample store and the bank rule
------------------------------

The store has six single-port banks of 2,048 x 39 bits, grouped as three sets (A, B, C) of two banks. A word holds 19-bit I in bits 18:0, 19-bit Q in bits 37:19 and an even parity bit in bit 38. Every read is checked, and a parity error sets ``parity_error`` and counts.

Each set holds one symbol at a time and is in one of these roles: free, loading, loaded, transforming (source or destination of a pass), done, draining. The transform of one symbol uses two sets, which swap source and destination after every pass. The third set drains the previous result and loads the next symbol. Load and drain are chosen separately, so a finished symbol drains at once even while the next one is only partly loaded (for example when the rate matcher pauses), and a loaded symbol starts its passes as soon as a free partner set exists. Symbols always leave in the order in which they were accepted.

The per-set descriptors (``set_symbol``, ``set_peak`` and ``set_exponent``) are arrays of three entries behind 2-bit set indices. Synthesis builds their read muxes over four entries and warns 201 times that the leg of index 3 has no driver. No read whose value is used can select index 3, because ``first_of`` returns only 0, 1 or 2 and a queue entry counts only once a done set has been written into it. The netlist reads entry 2 at index 3. The trace is in the run record R18 diagnosis (Synthesis warnings on the store's read muxes).

The storage index n of a sample has mixed-radix digits d_0 .. d_(P-1) for the radices r_0 .. r_(P-1) of the size's P passes, with d_0 the most significant. The weight of digit i is w_i, the product of the radices after it. A sample's bank within its set is the parity of its digit sum, and its word address is floor(n / 2). Pass p combines the r_p samples that differ only in digit p.

Two samples that share a word address differ only in the last digit, which is unique per bank if the last radix is even. The drain reads outputs k and k + 1 (k even), which differ only in digit 0, together from the two banks if the first radix is even. So every schedule starts and ends with a radix of 2 or 4. Every legal size has a factor of 4, so this always works.

Each lane computes one butterfly group per r_p cycles, one sample per cycle. Lane 1 takes the group whose index is lane 0's plus w_q, where q is the last digit (or digit 0 in the last pass). Digit q has an even radix and lane 0 takes only its even values. So in every cycle the two lanes' samples have opposite digit-sum parity and sit in opposite banks, and every bank sees one access per cycle. The crossbar swaps lanes and banks by that parity.

Address counters
~~~~~~~~~~~~~~~~

The counters step every cycle. Each keeps the full storage index n, its digits and the bank parity. For every digit it has a precomputed increment of n and parity flip for a carry that stops at that digit, and a priority select picks the one to add. The word address is n >> 1. An increment of the word address itself would not be constant, because floor(n / 2) is not linear in the digits when the last radix is 4 (size 48 with radices 4, 3, 4 steps the word by -4 and then by -3 for the same stop digit). No multiply or wide carry chain sits in the loop. The per-pass increments are computed while the previous pass runs.

Pass schedule
-------------

Sizes are M = 12 x 2^a 3^b 5^c up to 3,240, which gives 53 sizes. The radices are chosen by this rule: the first radix is 2 when the power of two is odd or exactly 4, and 4 otherwise; then all radices of 3; then all of 5; then the remaining fours, with the last radix 4, or 2 when no four is left. For example 12 = 2 x 3 x 2, 48 = 4 x 3 x 4, 2,916 = 2 x 3^6 x 2 and 3,240 = 2 x 3^4 x 5 x 4. ``radices()`` in the model is the rule.

Throughput
~~~~~~~~~~

A pass of an M-point symbol reads and writes two samples per cycle, so it takes M / 2 cycles. A pass must wait for the previous pass's last write, which leaves r + 6 idle cycles after a pass of radix r (see the pipeline below).

============================================ ================
Item                                         Cycles
============================================ ================
seven passes of 3,240 points, 1,620 each     11,340
gaps after radices 2, 3, 3, 3, 3 and 5       8 + 4 x 9 + 11 = 55
start of the first pass                      at most 20
steady-state symbol interval                 at most 11,415 of 12,000
============================================ ================

The largest pass count is eight, at 2,916 points, which takes 8 x 1,458 + 62 + 20 = 11,746 cycles at most. With two lanes every other size meets the same arithmetic, except 12 points. There the pass arithmetic gives 3 x 6 + 17 + 20 = 55 cycles, but the scrambler's jump for the next symbol outlasts the mapping of 12 points, and back-to-back 12-point symbols take up to 61 cycles each. Draining (1,620 cycles) and loading (3,240) overlap the passes in the third set. The testbench measures the interval of back-to-back 3,240-point symbols and prints it as ``FIGURE symbol_cycles N``.

Butterfly pipeline
~~~~~~~~~~~~~~~~~~

A bank read must reach write-back within 16 cycles, because each pass waits on the previous pass's final write. Cycles are counted from the cycle that loads the read address into the address register next to the bank.

=========================================================== ============= ===========
Stage                                                       Cycles        Radix 5
=========================================================== ============= ===========
address register at the bank to the macro's read edge       1             1
macro output into the read register at the bank             1             1
transport, set and bank select, block-scale shift           1             1
collection of the group                                     r - 1         4
last add of the small DFT, accumulated as samples come       1            1
output serialization                                        r - 1         4
twiddle multiply                                            2             2
transport back into the write register at the bank          1             1
macro write edge                                            1             1
total from read address to write edge                       2r + 6        16
=========================================================== ============= ===========

So output k of a group, whose inputs were read in cycles 0 .. r - 1, is loaded into the write register in cycle r + 6 + k and written at the end of cycle r + 7 + k. The write stream is the read stream delayed by exactly r + 6 cycles. Radix 5 uses all 16 cycles, with no spare stage. The testbench asserts the worst read-to-write distance of every pass.

Within a lane, with sample j of a group in the lane's input register at the end of cycle 3 + j, the accumulators hold the group's sums at the end of cycle 3 + r. Output k is multiplied in cycles 4 + r + k and 5 + r + k, and the twiddle for it must be in the twiddle generator's output register by the end of cycle 3 + r + k.

Pass set-up
~~~~~~~~~~~

The address generator looks the size up once, when a transform starts, and sets up each pass while the previous one runs. The weights of pass p are products of radices, which it forms by shift and add, one radix per cycle, and the counter configuration takes one more cycle. Pass 0 needs no loop, because its weights are M / r_0 and M.

The read counter's fastest digit is the pass digit p. The other digits follow from the least significant up, with digit q stepping by two. In that order the increment of n takes only a few values, which the generator computes per pass.

======================================= =================== ===================
Carry stops at                          Pass p < P - 1      Last pass
======================================= =================== ===================
digit p                                 w_p                 1
a digit after p (q and the others)      2 - (r_p - 1) w_p   none
a digit before p                        2                   1
digit 0 in the last pass (q)                                w_0 + 1
======================================= =================== ===================

The twiddle counter runs the same digits r - 2 cycles behind the reads. It holds u = (n mod w_p) x R_p instead of n, which steps by 2 R_p and returns to its start when a digit before p steps, and t = k u steps by u within a group. Since k u < M, no reduction mod M is needed. The drain counter steps digit 0 by two (2 w_0), and a carry that stops at digit i >= 1 adds w_i + w_(i-1) + w_0 - M. The load counter adds 1 and only tracks the digits for the parity. With one lane every digit steps by one, so the 2s above become 1s.

Counting from cycle 0 of a pass's first group, the pass runs as follows.

=========================================================== ================================
Event                                                       Cycle
=========================================================== ================================
``radix``, ``use_mantissa`` (and ``recip``, ``mantissa``)   change at the end of cycle -1
first twiddle index in the generator's input register       end of cycle r - 2
block shift from the peaks, and the exponent                end of cycle 2
``peak_clear``                                              cycle 3
first write address                                         cycle r + 6
next pass's configuration                                   after the last twiddle index
next pass's cycle 0                                         r + 7 after the last read
=========================================================== ================================

A symbol's first pass follows the same rule after the previous symbol's last pass, because the lanes must finish it before ``radix`` changes. Its set-up runs during that gap. The bench measures 11,405 cycles for back-to-back 3,240-point symbols, that is 11,340 + 55 + 10.

The store holds the first sample of a symbol for one extra cycle, with ``ld_ready`` low, while the size table sets up the load counter. It frees the source set of a last pass at its last read and marks the result set done at its last write. A set that holds a loaded symbol, or is receiving its last sample, keeps one free set back as its partner, so there is never more than one loaded set waiting and the symbols keep their order. A drain starts only when the skid buffer behind the banks is empty, so the drain port's symbol and exponent change once per symbol. The skid buffer has five entries, which covers the five cycles from a read to the free entry it reserves, so the drain runs at one beat per cycle when ``dr_ready`` stays high.

A pass and a drain can read four banks in one cycle, but ``ev_parity_error`` reports at most two failures per cycle. The others wait in a backlog of up to 11 and follow in the next cycles, so none is lost unless failures keep coming faster than two a cycle.

Small DFT
~~~~~~~~~

Output k of a radix-r group is the sum over j of x_j W_r^(jk), where W_r = exp(-j 2 pi / r). The constants are cos and -sin of 2 pi m / r in Q17 (131,072 is 1.0), so radices 2 and 4 have only 0 and +-1. Products are kept at full width, the sum starts at 2^16 and the result is the sum shifted right by 17. Only radices 3 and 5 need constant multipliers, four of them for radix 5 (cos 72, sin 72, cos 144 and sin 144 degrees).

Block scaling
~~~~~~~~~~~~~

Stored values are 19-bit signed. The load tracks the peak of the magnitudes of I and Q of the mapped samples, and every pass tracks the peak of its outputs. Pass p shifts its inputs right, with rounding, by s = max(0, bits(peak) - (18 - g)), where bits(peak) is the bit length of the previous peak and g is 2 for radix 2 and 3 for radices 3, 4 and 5. A complex sample of components within 2^(18 - g) grows by at most r sqrt(2) in a radix-r group, so nothing overflows 19 bits (at radix 5 the bound is 231,706 of 262,143). The shifts add up to the symbol's exponent.

Twiddle generator
-----------------

The address generator gives each output its twiddle index t = (n mod w_p) x k x R_p mod M, with R_p the product of the radices before pass p. The generator forms t x round(2^34 / M) mod 2^34, an angle in units of 2^-34 turn. Its top three bits choose the octant, the next eight (truncated) address the table, and the rest give a correction angle.

The table holds 256 words of 32-bit cosine (bits 31:0) and sine (bits 63:32) in Q30 at the half-step angles (i + 1/2) / 2,048 turn. The correction angle is then within half a step either way, and the first-order result is cos - delta x sin and sin + delta x cos. In odd octants the index is complemented and delta negated. A table at whole steps would need a 257th word for 1/8 turn, which 41 of the 53 sizes use. The result is rounded to 18 bits (Q17) and held within +-131,071, and the error stays within one LSB for every t of every size, which the model check shows for all 53 sizes.

The pass schedule is decimation in frequency, so the last pass has no twiddles. Its multiplier applies 1/sqrt(M) instead as a Q17 mantissa between 0.5 and 1, and the power of two goes into the exponent.

The generator's latency is five cycles: an index loaded into its input register at the end of cycle c gives a twiddle in its output register at the end of cycle c + 5. The two macro cycles (address register to read edge, then macro output into a register) are two of the five. ``tpc_twiddle_init`` fills both tables after every core reset with a 24-step CORDIC, one step per cycle, so software loads nothing. It takes 256 x 24 = 6,144 cycles and a few more, and its clock is gated off once the tables are full.

Output stage
------------

The final value v of a sample is scaled by 2^X, where X is the sum of the block shifts less the exponent of 1/sqrt(M). When a symbol starts, the output stage forms its scale S = round(G x K / 2^16), with G the symbol's 16-bit gain and K = round(2^17 / sqrt(2)) for two ports or 2^16 for four (the codebook's common factor), so S has 17 bits. Each I and Q part is then v x S shifted right by 17 - X with rounding, held within +-32,767 and counted when it saturates. The precoder applies each port's weight of 0, +-1 or +-j by sign and swap. X lies between -2 (every point at the smallest 256QAM level) and 6 (constant input) in the model over all 53 sizes, so the shift is 11 to 19, and the product v x S has at most 36 bits. The exponent is carried as 6 bits, and the stage is exact for any X up to 17. A larger X, which no input can produce, is treated as 17.

Clocks and resets
-----------------

``clk_core`` (909 ps) clocks everything except the ring node and the ring-side registers, which run on ``ring_clk`` (10 ns). The two are asynchronous. Settings cross to the core as held data behind a four-phase request and acknowledge, and status crosses back the same way. The holding register on each side changes only while its request is low, so the receiver always captures stable data. Every crossing goes through ``tpc_sync`` (two flip-flops) and is bounded in the constraints by ``set_max_delay -ignore_clock_latency`` with the hold check cut. There are no blanket false paths.

A reset of either side alone must not look like a transfer, and after any reset the core must end up with what the ring-side registers hold. A ring reset clears the ring's request, returns the gains to their reset values and leaves a transfer pending, which the ring starts once the core's acknowledge has returned to 0. A core reset clears the acknowledge and raises a settings-wanted level, which the ring answers with a full transfer of its current settings. ``bs_ready`` waits for that transfer and for the twiddle tables.

The pending transfer is what makes the order of the two resets free. Both synchronizers take two edges, so the logic behind the faster reset leaves it while the other side still runs. With both pins low together at their minimum lengths, the core is out of reset about 17 ns after the fall, but the ring side is reset only at its third ``ring_clk`` edge, 20 to 30 ns after the fall. In that window the ring side still runs from its power-up state and can hand the core random gains. Likewise a system that releases ``rst_core_n`` first lets the core fetch the ring side's power-up state, or gains written before a later ring reset. In each case the transfer left pending by the ring reset replaces what the core took, once the core's acknowledge has fallen.

On the ring side a write updates its register at the edge after the one that samples byte 3. The holding register is loaded one edge later at the earliest, and the request rises one edge after that. A write whose byte 3 is sampled on the first or second edge after ``rst_ring_n`` falls therefore never raises a request before the ring side's reset acts on the third edge. The status crossing has the opposite hazard. A core reset can cut the status request while the ring side's synchronizer still passes it on, for up to three ``ring_clk`` cycles. So after a core reset the core waits 64 ``clk_core`` cycles (58 ns) before it loads the status holding register again.

``tpc_reset_sync`` synchronizes both the assertion and the release of each reset with two flip-flops and no asynchronous clear. An asynchronous assertion would reach ``bs_ready``, ``smp_valid`` and ``ring_out_valid`` and the clock-gate enables at any time, where it could split a transfer between the neighbour's flip-flops or cut a clock pulse short. The synchronizer's flip-flops are non-scan kit cells inside the wrapper, and test mode bypasses them. Its output gates the three port signals, and every other flip-flop takes it as a synchronous reset, because ASAP7's scan flip-flops have no asynchronous reset. Only control state is reset.

Clock gating uses ``tpc_clock_gate`` (the kit's ICG, with its test enable on ``scan_en``) on each unit, each lane and the table loader. Each gate's enable is ORed with its unit's reset, so a synchronous reset reaches registers whose gate was closed, as it will be after power-up from any state or after a scan load. Each SRAM wrapper also clocks its macro through a gate of its own, opened by the macro's access enable (``ce``). The macros' Liberty charges 1.345 pJ on both edges of every clock cycle whatever ``ce_in`` does, 2.96 mW per macro at 1.1 GHz, and on the sustained workload the banks are accessed in 44 to 66% of the cycles and the twiddle tables in 78%. The eight SRAMs drew 23.8 mW of the 68.5 mW of cell power in run R18, and gated by access they are expected to draw about 7 mW less. This rests on the macros' typical-only view, so it is an estimate. The bank enables are registers and the table enable is an OR of registers, so the gate's enable settles early in the cycle. The SRAM gates take no reset term, unlike the unit gates, because nothing behind them must see a reset. With the term, the reset tree reached the gate enables against the macros' early clock and missed setup by 35 ps after the tree (run R20). The generators' gates are open while the loader writes, because their enable includes its write enable. In scan shift ``test_mode`` = 1, ``scan_en`` = 1, ``clk_core`` runs at 100 MHz and ``tpc_clock_mux`` clocks the ring domain from ``clk_core``, so each chain has one clock and needs no lockup latch.

Floorplan
---------

The outline is an L: a bounding box 1.3 times as wide as it is tall with its north-east corner cut out, 35% of the width by 40% of the height. Its size follows from 52% starting utilization, which counts the cells after the scan swap, the taps and the macros over the L's core area. The flow sized it from the synthesized netlist while the RTL was open. The outline of release 1.0 (die 314.442 by 243.000 um) has since been handed to integration, so the floorplan now keeps that core and lets the utilization move with the netlist instead, within the 52% +- 1 that check-floorplan holds it to. For the netlist of the current RTL the numbers are these.

=================================== ====================
Item                                Value
=================================== ====================
standard cells after the scan swap  11,143 um2
taps                                222 um2
macros (six banks, two tables)      21,726 um2
core area of the L                  63,646 um2
starting utilization                51.99%
die bounding box                    314.442 x 243.000 um
notch, from its south-west corner   (205.902, 147.420) um
=================================== ====================

The six banks stand in the west leg, top-aligned, in three facing pairs with their pins toward a channel between them, the left bank of each pair mirrored. Each channel holds its set's address, write and read registers. A placement blockage separates back-to-back banks of neighbouring sets. The strip under the banks takes the input path, the load and drain logic and the ring node, over the bit stream and ring pins on the south edge. The lanes, twiddle generators and output stage take the region under the notch, with the two twiddle tables on its east edge facing west and the sample pins on the notch's north-facing edge. Signals use M1 to M7. The grid has M1 and M2 rails, M5 and M7 vertical straps, M6 and M8 horizontal straps and M9 vertical straps, all trimmed to the L, and it is fed at M9 bumps on a 50 um grid per rail with VDD and VSS 25 um apart.

Placement repairs setup to a margin of 60 ps, the clock tree stage to 30 ps and global routing to 10 ps, because the tree adds skew and the route adds detours over the west leg. In run R10 the worst endpoint went from +20 ps after placement to -33 ps after the tree, and the global route before repair cost another 13 ps, while extraction then read 37 ps better than the global-route estimate. Hold is repaired after the tree to 10 ps and at global routing to 15 ps, because run R11 lost 9 ps of hold at the slow corner between the global-route estimate and extraction. The margins are kept in the flow library (flow/tpc/margins.tcl). After detailed routing the flow extracts the layout with the kit's rules, exactly as sign-off does, and swaps cells on the paths inside 10 ps to SLVT. A swap keeps the cell's footprint and pins, so the routing does not change.

Clock tree and scan
-------------------

The ``clk_core`` tree starts at its pin on the south edge, below the inner corner of the L. The tree builder makes its trunk and branches with BUFx4 to BUFx12 and clusters the sinks, estimated on M5 and routed on M4 to M7. Each unit's clock gate drives a subtree of its own. The builder puts in no dummy loads, which drew 1.71 mW of run R18's 12.19 mW of tree power, because the balance steps below even out the leaves. Two kinds of clock pin wait until the tree is built, because the builder would give them trees of their own or pad them with delay buffers. These are the clock inputs of the eight SRAM gates and the ``clk_core`` input of ``tpc_clock_mux``. On the tree, that mux input got a chain of 14 BUFx12 in R18, and the chain clocked nothing once the mux had been moved up the tree. The ``ring_clk`` tree starts behind the mux.

Every ``clk_core`` register must be clocked within 90 ps of every other at SS, as the clock report measures it on the extracted layout (late arrival, SRAM pins on their own line). Run R18 spread its registers over 131.4 ps, mostly because the store's read registers in the bank channels came last and the twiddle generators' branches first. The tree stage works on placement estimates and keeps every leaf within 35 ps of the register mean at SS, which leaves 20 ps for routing and extraction. Before these steps, a register that the builder has hung on a net of leaf buffers is moved to the nearest leaf of its branch. In run R21 one bank read register sat at the far end of such a net, 111 um from its buffer, with 88 ps of clock slew at TT against sign-off's 60 ps. The balance then takes three steps. First, each unit gate is moved to the trunk net nearby whose arrival brings the mean of its branch onto the mean of all registers. Second, each leaf with a register more than 35 ps from the mean is moved the same way, for up to four rounds, and a round that widens the spread is taken back. A late leaf that finds no earlier net near it moves with its parent buffer. The nets taken in these two steps must lie within 50 um of the pin that they drive, so that no long unbuffered clock wire is made, and must clock no register themselves. A leaf or parent takes only nets below its own branch's root, and a unit gate only nets of the ungated trunk, so that every register keeps the gate that the RTL gives it. In R21 leaves were hung on other leaves, up to three deep behind BUFx2 cells, and the output stage's settings branch came out 80 to 100 ps later in extraction than on the placement estimate, while every other register lay within 49.7 ps. Third, every leaf more than 70 ps before the latest registers gets a BUFx2 ahead of its buffer, for up to three rounds. The latest registers are taken at the 99.5th percentile, because in R21 one late group made the step delay 1,053 leaves. Fourth, the port registers are balanced as described below. In R18 a bank's clock buffer was fed from the tree's second level over about 260 um, and the global-route estimate clocked that bank 53 ps later than extraction did.

The offsets in the table are deliberate. Everything else is planned to sit on the register mean. The lanes, which up to R18 were delayed by three BUFx2 ahead of their gates, now sit on the mean like the other gated branches.

============================== =================================== ====================================================================
Offset                         Planned value                       Reason
============================== =================================== ====================================================================
SRAM lead                      40 ps at FF ahead of the mean of    The macros' hold time is about 50 ps, and their input paths have
                               the set's writers                   over 200 ps of setup to spare (R18).
Bank partners                  0 ps (b0 with b1, and so on)        A set's two banks are read and written in the same cycles.
Port registers                 within 20 ps of the mean at the     Sign-off allows 45.45 ps at every corner. The rest is kept for hold
                               tree                                buffers, routing and extraction.
Ring domain in scan shift      ring tree mean on the core mean     The chains cross between the two domains in shift.
============================== =================================== ====================================================================

Each set's two banks share one feed, and the feed is the net whose arrival, through BUFx12 repeaters at most 100 um apart, clocks the macros the planned lead ahead of the mean of the set's writers at FF. The nets near the top of the west leg arrive as late as the writers themselves, so the feeds come from the tree's first levels, two or three repeaters away. The writers of set C launch about 20 ps before those of set A at FF (266.4 against 286.0 ps in R18), so the sets are not all given one arrival. A twiddle table's gate is fed the same way, at the planned lead on the mean of every register that drives the table, but only from the nets of its own generator's branch, because the RTL clocks the table from that branch. A leaf of the branch cannot give the lead, since the table's own gate adds its delay, so the feed comes from the branch's upper nets. Even the branch's root gives table 0 only about 2 ps of lead on R21's placement, so the tables' pins take hold buffers for the rest. In run R21 the tables were fed from the ungated trunk instead, and sign-off's equivalence check found their gates clocked differently from the RTL. Clocking the tables' gates from the ungated clock in the RTL would give them their lead, and is left for a reviewed change of the RTL. A bank's clock pin has 25 fF, as much as 40 flip-flops, and hung on a leaf directly it was clocked 100 ps after its own registers in run R09.

In scan shift the ring domain takes ``clk_core`` through ``tpc_clock_mux``. The mux's ``clk_core`` input is fed the same way as the SRAM gates, from the net whose arrival through its repeaters, plus the ring tree's own insertion delay, comes closest to the mean of the core registers at SS.

Sign-off holds every register on a ``clk_core`` port path within 5% of the period (45.45 ps) of the mean clock arrival of all ``clk_core`` registers, taken midway between early and late arrival, at every corner. The flow measures it the same way, with the sign-off helper that the constraints source. In the functional mode the first and last flop of each chain count as port registers too, and they can sit in a lane or twiddle branch. A leaf that clocks a port register more than 20 ps late is fed from one level higher in the tree, and a port register more than 20 ps early gets a BUFx2 ahead of its clock pin, for up to four rounds, and a round that leaves the worst register further from the mean is taken back. Moving single late flops up instead loaded the upper nets and made their neighbours late in turn. Up to run R14 the rounds measured against the port registers' own mean, which lay about 20 ps above the mean of all registers, and kept the last round rather than the best, so the bs_ready register ended 44.9 ps off in sign-off.

The clock report prints the register spread and, on lines of their own, each set's lead and partner difference and each gated branch's distance from the mean, against the values planned here. It fails when the register spread at SS is over 90 ps.

The port delays count from the register nearest the mean arrival, which the constraints pick from the clock arrivals of the moment they are read. Every stage therefore reads its constraints again once its parasitics are in place and before it repairs (``update_parasitics`` in flow/lib/stage.tcl), and the ECO reads them after its extraction. The tree stage's balance rounds measure the arrivals directly and need no constraints. Read before the extraction, as up to run R14, the ECO picked a register 23 ps ahead of the mean and timed the smp_ready paths 22 ps better than sign-off, which its setup margin of 25 ps had to cover. Read after it, the ECO and sign-off agree within 0.2 ps on those paths (R13's layout), and the ECO's margin is 10 ps.

Scan flip-flops are swapped in before placement and stitched after global placement. The flops are ordered by clock branch, each branch walked in vertical bands of 10 um (up one band and down the next) and the branches west to east, and the order is cut into eight chains of equal length. Neighbours in a chain then share a clock gate, so the scan inputs need no hold buffers for the skew between branches. Stitched by location alone, 1,075 scan inputs needed hold buffers after the tree. No chain ends on a synchronizer's first stage.

The flow times the functional mode, where the ring domain runs on ``ring_clk`` and its paths to and from the core are bounded crossings without a hold check. In shift the same paths have one clock. A separate stage after the tree (flow/tpc/shift.tcl) reads the shift constraints and repairs hold only on the ring registers' pins and on what the ring registers drive, because every other path has the same clock and the same hold check in both modes and is repaired by the functional stages. Its margin is 20 ps. On R11's tree 308 endpoints were inside that margin, the worst at -20 ps at the fast corner (scan input 0 into a ring register), and 362 buffers brought them to +20 ps.

The stage leaves the scan enable free, because OpenROAD passes no edge through a clock gate whose test enable is held at 1, and with the enable held the registers behind the gates had no clock and the port delays counted from a mean arrival that was 18 ps late on R15. It reads the shift constraints once, after its placement estimate (Flow library, Stages). Routing takes part of the stage's margin, so the ECO on the routed database times shift once more, at the fast corner alone, as sign-off times it. It mends every endpoint of either mode under 5 ps of hold with buffers and an incremental route of the nets they touch (runs/r16_r17_hold_eco.rst), and keeps a shift buffer only where the functional setup through it keeps the ECO's margin.

Memories
--------

============================ ======= ============== =============================================
Macro                        Count   Size (um)      Use
============================ ======= ============== =============================================
fakeram7_2048x39             6       20.33 x 166.6  sample banks, one read or one write per cycle
fakeram_256x64               2       16.72 x 42.0   eighth-wave twiddle table, one per lane
============================ ======= ============== =============================================

Both have only a typical Liberty view, so timing derates them by 10%. Clock to output is 218 ps, or 240 ps derated. Read data is registered next to each macro and never used in the cycle it leaves the macro. ``rd_out`` is unknown after a cycle without ``ce_in``, so every read data register loads only under a registered read enable. The kit's behavioural model ORs write data into the old word, so the wrappers are simulated with a model that writes plainly.
