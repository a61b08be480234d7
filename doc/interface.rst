Interface of the transform precoder
===================================

The tpc block takes rate-matched PUSCH bits of one carrier at a time on a 32-bit stream, scrambles and maps them, runs the DFT of transform precoding on each OFDM symbol and sends the precoded samples of two or four antenna ports on a 256-bit stream. Settings and status travel over the chip's register ring. Everything here is seen at the ports, and the testbench is written from this page and the reference model (model/tpc_model.py).

Ports
-----

============================ ====== ========== ======================================================
Port                         Dir    Clock      Function
============================ ====== ========== ======================================================
``clk_core``                 in                1.1 GHz core clock
``rst_core_n``               in     async      core reset, active low
``bs_valid``                 in     clk_core   bit stream word valid
``bs_ready``                 out    clk_core   bit stream word accepted when both are high
``bs_data[31:0]``            in     clk_core   descriptor or payload word
``bs_last``                  in     clk_core   last payload word of a symbol
``smp_valid``                out    clk_core   sample beat valid
``smp_ready``                in     clk_core   sample beat taken when both are high
``smp_data[255:0]``          out    clk_core   two samples of each of four ports
``smp_last``                 out    clk_core   last beat of a symbol
``smp_tag[7:0]``             out    clk_core   the symbol's tag, on every beat
``ring_clk``                 in                100 MHz ring clock, asynchronous to ``clk_core``
``rst_ring_n``               in     async      ring reset, active low
``ring_in_valid``            in     ring_clk   ring byte valid
``ring_in_data[7:0]``        in     ring_clk   ring byte
``ring_out_valid``           out    ring_clk   forwarded ring byte valid
``ring_out_data[7:0]``       out    ring_clk   forwarded ring byte
``test_mode``                in     static     1 in scan test
``scan_en``                  in     clk_core   scan shift enable
``scan_in[7:0]``             in     clk_core   scan chain inputs
``scan_out[7:0]``            out    clk_core   scan chain outputs
============================ ====== ========== ======================================================

Both streams follow the usual valid/ready rules. A source that raises valid keeps it and its data unchanged until the transfer. Every data port is registered next to its pin. In functional operation ``test_mode`` and ``scan_en`` are held at 0, and ``scan_out`` shows the last flip-flop of each chain, which has no meaning there.

Bit stream
----------

Each symbol starts with three descriptor words, followed by its payload. ``bs_last`` marks the final payload word and must be 0 on descriptor words.

========= ======== ==========================================================================
Word      Bits     Field
========= ======== ==========================================================================
0         11:0     DFT size M, one of the 53 sizes 12 x 2^a 3^b 5^c up to 3,240
0         14:12    modulation: 0 pi/2-BPSK, 1 QPSK, 2 16QAM, 3 64QAM, 4 256QAM
0         15       placeholder flag
0         18:16    port count, 2 or 4
0         23:19    precoding matrix index (TPMI)
0         31:24    tag, returned on ``smp_tag``; bits 1:0 select the carrier's gain
1         30:0     scrambler initial value c_init (bit 31 is ignored)
2         19:0     bit offset of the symbol within its codeword (bits 31:20 are ignored)
========= ======== ==========================================================================

The payload holds M x Qm coded bits, where Qm is 1, 2, 4, 6 or 8 for the five modulations. Bits are packed from bit 0 of the first payload word upward, and the unused top bits of the final word are ignored. With the placeholder flag set, every coded bit takes two stream bits, so the payload is twice as long. The lower bit carries the value and the upper bit marks a placeholder.

========== ===================================================================
Code       Coded bit
========== ===================================================================
00, 01     data bit 0 or 1
10         x placeholder, sent as 1
11         y placeholder, sent as the previous scrambled bit
========== ===================================================================

This carries the 1-bit and 2-bit HARQ-ACK placeholders of TS 38.212 section 5.3.3.1, which only the scrambler can resolve (TS 38.211 section 6.3.1.1). A y placeholder as the first coded bit of a symbol has no previous bit and is sent as 1. The payload length in words is ceil(M x Qm x F / 32), with F = 2 when the placeholder flag is set and 1 otherwise.

Scrambling uses the Gold sequence of TS 38.211 section 5.2.1 started at c_init, with coded bit i of the symbol taking c(offset + i). Mapping follows TS 38.211 section 5.1, where pi/2-BPSK symbol i of the codeword is counted from offset / Qm. Offsets up to 2^20 - 1 are accepted, so symbols of different carriers can interleave freely.

Descriptor errors
~~~~~~~~~~~~~~~~~

A symbol is dropped when its size is not a legal size, its modulation is above 4, its port count is not 2 or 4, its TPMI is above 5 (two ports) or above 27 (four ports), or ``bs_last`` is missing on the final payload word or arrives earlier, including on a descriptor word. A dropped symbol produces no output, sets the sticky ``desc_error`` status bit and counts in ``DROP_COUNT``. A drop counts when the word that decides it leaves the input buffer, which can be later than its transfer while the block is full. After an illegal field the block discards the symbol's payload up to and including its word with ``bs_last``, because the length it would check is not known. After an early ``bs_last``, on a payload word or on a descriptor word, the next word starts a new descriptor. When ``bs_last`` is missing on the final payload word, the block discards words up to and including the next word with ``bs_last``, and the word after it starts a descriptor. A symbol swallowed by that discard is not counted again, so each such case counts one drop. Symbols before and after a dropped one are unaffected.

Samples
-------

A symbol of M points leaves as M / 2 beats. Beat b carries frequency samples k = 2b and k + 1 for each of four ports, each sample 16-bit I and 16-bit Q in two's complement.

================== ==========================================
Bits of smp_data   Content
================== ==========================================
64p + 15 : 64p     port p, sample k, I
64p + 31 : 64p+16  port p, sample k, Q
64p + 47 : 64p+32  port p, sample k + 1, I
64p + 63 : 64p+48  port p, sample k + 1, Q
================== ==========================================

Ports 2 and 3 are zero when the symbol uses two ports. Symbols leave in the order in which they were accepted. ``smp_last`` is 1 on beat M / 2 - 1, and ``smp_tag`` carries the descriptor's tag on every beat of the symbol.

The sample of port p is w_p x y_k, where y_k is the DFT of TS 38.211 section 6.3.1.4 with its 1/sqrt(M), times the carrier's gain, and w_p is the weight of TS 38.211 section 6.3.1.5 for single-layer transmission with transform precoding enabled (Tables 6.3.1.5-1 and 6.3.1.5-2). The exact arithmetic, including rounding and saturation to +-32767, is that of the reference model. A saturated I or Q part counts once per sample in ``SAT_COUNT`` and sets ``saturation``. A saturated part counts when its beat is taken.

The gain of a symbol is the ``GAIN`` register of carrier tag[1:0] as applied in the core in the cycle in which the symbol's first descriptor word is accepted at the port. A later change, even one that reaches the core while the symbol is still being transformed, applies only from the next accepted descriptor.

Throughput
~~~~~~~~~~

A 3,240-point symbol takes at most 12,000 cycles of ``clk_core`` in steady state, with back-to-back symbols offered and ``smp_ready`` held high. The loading of the next symbol and the draining of the previous one overlap the transform. The block maps one constellation point per cycle, so it takes payload words at up to one per cycle into a short buffer and on average at the rate of the mapper (one word per 16 cycles at QPSK, one per 4 at 256QAM). On an idle block the scrambler first jumps to the symbol's offset, so the last payload word of a symbol is accepted at most 49 cycles later than one point per cycle from its first descriptor word would give.

Register ring
-------------

The ring carries frames of four bytes, one byte per ``ring_clk`` cycle with ``ring_in_valid`` high. Frames are separated by at least one cycle with ``ring_in_valid`` low.

====== ========================================================================
Byte   Content
====== ========================================================================
0      node address, 0x5A for this block
1      bit 7: 1 write, 0 read; bits 6:0 register address
2      data bits 15:8
3      data bits 7:0
====== ========================================================================

A byte sampled at a ``ring_clk`` edge leaves on ``ring_out_*`` after that edge, so the next node takes it at the following edge. A read frame addressed to this node leaves with bytes 2 and 3 replaced by the register's value, and a write frame addressed to it is forwarded unchanged and acts when byte 3 arrives. A frame cut short (``ring_in_valid`` low before byte 3) keeps its length and does nothing, although a read frame cut after byte 2 has already left with that byte replaced. Bytes past the fourth are forwarded and ignored. A read of an unused address returns 0, and a write to a read-only or unused address is ignored.

Registers
~~~~~~~~~

======= ============== ====== ======== ===================================================
Address Name           Access Reset    Content
======= ============== ====== ======== ===================================================
0x00    ID             RO     0x7C01   block identifier
0x01    STATUS         RO/W1C 0x0000   bit 0 desc_error, bit 1 parity_error, bit 2 saturation (sticky, write 1 to clear with its counter), bit 8 tables_ready, bit 9 settings_applied (the core has taken a settings transfer since its reset), other bits read 0
0x02    DROP_COUNT     RO     0x0000   dropped symbols, saturating
0x03    PARITY_COUNT   RO     0x0000   sample-store reads with a parity error, saturating
0x04    SAT_COUNT      RO     0x0000   saturated output samples, saturating
0x05    SYMBOL_COUNT   RO     0x0000   symbols sent, wrapping, counted when a symbol's last beat is taken
0x08    GAIN0          RW     0x2000   gain of carrier 0, unsigned, 0x10000 would be 1.0
0x09    GAIN1          RW     0x2000   gain of carrier 1
0x0A    GAIN2          RW     0x2000   gain of carrier 2
0x0B    GAIN3          RW     0x2000   gain of carrier 3
======= ============== ====== ======== ===================================================

Status and counters live in the core and are copied to the ring side continuously. An event in the cycle in which its counter is cleared is counted after the clear. Parity errors of more than two reads in one cycle are counted within the next few cycles. A read returns the copy held at the ``ring_clk`` edge that takes its byte 2, in which every field was taken in the same ``clk_core`` cycle. The copy lags the core by at most 1 us. While the core is in reset, a read returns the last copy taken before the reset (or the reset values, when a ring reset came after that copy), and the cleared values follow within 1 us of its end. The counters and bits 2:0 are reset by ``rst_core_n``, and the copy on the ring side by ``rst_ring_n``.

Settings crossing
~~~~~~~~~~~~~~~~~

Every write to a ``GAIN`` register or to ``STATUS`` sends all four gains and the clear bits to the core in one transfer. The transfer is a four-phase request and acknowledge from a holding register that changes only while no request is raised. Writes that arrive during a transfer are merged, and one more transfer follows with the newest values. The clear bits of merged writes are ORed. The core applies a transfer between two descriptors, as described under Samples, and applies clear bits at once. A write to the same register while the core is taking an earlier transfer is never lost: the core ends with the newest value after at most two transfers. A write reaches the core within 200 ns, from the ``ring_clk`` edge that takes its byte 3 to the first ``clk_core`` edge at which a descriptor takes the new value. A descriptor accepted in the cycle in which a transfer arrives takes the earlier settings.

A ring reset returns the four ``GAIN`` registers to 0x2000 and, once it has ended, sends them to the core in one transfer with no clear bits. A core reset makes the core ask for a transfer of the registers as they are. So from 200 ns after the later of the two resets has ended, the core applies to each carrier the gain that its ``GAIN`` register reads, whatever the order of the resets and however they overlap. A ring reset cuts a transfer that the core has not taken by the time the reset acts, so the clear bits of a write whose byte 3 came less than 200 ns before ``rst_ring_n`` falls may be lost. A write whose byte 3 is sampled on the first two edges after ``rst_ring_n`` falls updates its register until the reset acts, but never reaches the core, and its clear bits are not applied.

Resets
------

Both resets are asynchronous inputs. Each is synchronized to its own clock in both directions (assertion and release take two edges of that clock), and the logic behind it is reset synchronously, so both clocks must run while a reset is asserted.

=============== ================================= ==================================================
Reset           Minimum length                    Action
=============== ================================= ==================================================
``rst_core_n``  16 ``clk_core`` cycles            clears the core: symbols in flight are lost, status and counters are cleared, the twiddle tables are refilled, the core takes the ring-side registers again
``rst_ring_n``  4 ``ring_clk`` cycles             clears the ring node and returns the ring-side registers to their reset values and sends them to the core, status and counters are kept
=============== ================================= ==================================================

``bs_ready``, ``smp_valid`` and ``ring_out_valid`` are low from the second edge of their clock after their reset falls until the reset has been released, so no port accepts or offers a transfer while the logic behind it is in reset. A transfer can still complete on the first two edges after the reset falls and belongs to normal operation. From the third edge on none completes, and that edge is the first at which the logic is reset.

After ``rst_core_n`` rises the core asks the ring side for its settings and raises ``bs_ready`` once a full transfer has arrived and both twiddle tables are filled, at most 6,200 ``clk_core`` cycles after ``rst_core_n`` rises (256 table words of 24 CORDIC steps) or 50 ns after ``rst_ring_n`` rises, whichever is later. A ring reset alone leaves the core's status and traffic alone, and the core applies the reset gains from the next descriptor after their transfer. A reset ends for the logic behind it on the second edge of its clock after the pin rises. A byte that arrives on the first edge after ``rst_ring_n`` falls is still forwarded, and later bytes are not forwarded until the reset has ended, so the ring must send nothing through this node until 4 ``ring_clk`` cycles after ``rst_ring_n`` rises (the ring quiet time). The first byte may arrive in the fifth cycle. The two resets may come in either order and may overlap, and together they act as each does alone. After power-up both must be applied.

Scan test
---------

With ``test_mode`` = 1 the reset synchronizers are bypassed, so the reset pins act directly, and the ring domain is clocked from ``clk_core``. With ``scan_en`` = 1 the eight chains shift from ``scan_in[k]`` to ``scan_out[k]`` at up to 100 MHz. Every scan flip-flop inverts (it has only an inverted output), so a chain of even length passes its data unchanged and one of odd length inverts it. The chain order and lengths are written by the flow.
