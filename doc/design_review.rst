Design review
=============

The plan was reviewed before design work by reviewers who had only the requirements and the plan, and a second set of cases was raised later against the same plan. Each finding below was shown with a worked case. The table keeps the failing case, its severity, the fix that went into the plan and the test or run that covers it. Bench runs are named as the sign-off bench names them (``test=NAME``).

==== ======== ================================================================ ================================================================ ==============================================
Id   Severity Failing case                                                     Fix                                                              Covered by
==== ======== ================================================================ ================================================================ ==============================================
R1   high     A table at whole steps has no word for 1/8 turn. At M = 24,      Table at half steps (i + 1/2) / 2,048 turn, index truncated,     ``make model-check`` (every t of every size
              t = 3 the folded index rounds to 256, wraps to 0 and gives -j    odd octants fold by complement with delta negated.               within 1 LSB), ``test=sizes`` at 24 and 3,240
              for exp(-j pi/4). 41 of the 53 sizes reach that index.                                                                            points against the model
R2   high     With one stream bit per coded bit the rate matcher cannot mark   Placeholder flag in the descriptor, two stream bits per coded    ``test=placeholders`` (1-bit and 2-bit ACK at
              the x and y placeholders of 1-bit and 2-bit HARQ-ACK, and only   bit, scrambler rule for x and y.                                 QPSK and 256QAM)
              the block knows c(i), so ACK symbols leave the constellation.
R3   high     Toggle handshake under a reset of one side: a core reset after   Ring request reloads safely on ring reset, settings-wanted       ``test=reset_core``, ``test=reset_ring`` (after
              an even number of writes hides the next transfer, a ring reset   level after core reset, ``bs_ready`` waits for the transfer.     an even and an odd number of writes)
              after an odd number fakes one with the reset defaults.           Replaced by the four-phase handshake of S2.
R4   medium   A synchronous reset cannot pass a closed clock gate, so after    Every gate's enable is ORed with its unit's reset.               sign-off gatesim from all ones and random
              power-up or a scan load the table loader can read full with its                                                                   starts, ``test=resets``
              gate shut and the tables stay wrong.
R5   medium   With a plain two-flop reset, ``bs_ready``, ``smp_valid`` and     The reset synchronizer's output gates the three port signals,    bench assertion that no transfer completes
              ``ring_out_valid`` stay open for cycles after the reset pin      and the ring quiet time is specified.                            under reset, ``test=reset_core``,
              falls, so beats enter logic that is being reset.                                                                                  ``test=reset_ring``
R6   medium   An out-of-range TPMI or port count is transformed and sent with  Drop rule covers port count and TPMI (0 to 5 for two ports,      ``test=errors,parity_flip=1643``
              weights that have no codebook entry.                             0 to 27 for four).
R7   medium   floor(n / 2) is not linear in the digits when the last radix is  Counters keep the full index n with constant increments, and     ``test=sizes`` at 48 and 3,240 points, engine
              4 (M = 48, radices 4, 3, 4 steps the word by -4, then -3).       the word address is n >> 1.                                      unit test at every listed size
R8   medium   Jump-ahead by 24 constant 31 x 31 matrices per sequence costs    Square and multiply of x^n mod p(x), then one serial map onto    ``test=offsets`` (offsets near 2^20,
              about 8,000 cells, twice the input path.                         the state, about 55 cycles and under 2,500 cells.                consecutive symbols of one codeword), cell
                                                                                                                                                count per unit at synthesis
R9   medium   The twiddle macro's Liberty alone gives about 3 mW at 1.1 GHz,   No change of the requirement. Sign-off adds the stated macro     sign-off ir with the stated macro power
              twice the 1.5 mW stated for it.                                  power to the Liberty power, and the grid under the notch is
                                                                               sized for that density.
S1   high     An asynchronous reset assertion reaches ``bs_ready``,            Assertion is synchronized as well as release, with no            bench assertions on every port under reset,
              ``smp_valid``, ``ring_out_valid`` and the clock-gate enables at  asynchronous clear, and the minimum reset lengths count the      ``test=resets`` at the minimum lengths
              any time, so a neighbour's flip-flops can disagree on a          synchronizer's cycles.
              transfer and a gated clock pulse can be cut short.
S2   high     A ring reset during a settings transfer reloads the toggle from  Four-phase request and acknowledge. Ring reset clears the        ``test=reset_ring`` (reset in each cycle of a
              a stale acknowledge, the core copies the reset values, and the   request, the holding register keeps its value, and no new        transfer)
              acknowledge pulse keeps circulating while reset lasts.           transfer starts until the acknowledge has returned to 0.
S3   medium   A finished symbol waits for a partly loaded next symbol,         Load and drain sets are chosen separately, so a finished symbol  ``test=drain_while_loading``, engine unit test
              because one third set drains and then loads and all roles        drains at once while the next keeps loading.
              rotate together.
S4   medium   A gain change made while a symbol is being transformed changes   The gain is sampled with the descriptor and travels with the     ``test=ring`` (gain change with a symbol in
              that symbol's output power, because the output stage reads the   symbol. New settings apply from the next accepted descriptor.    flight)
              setting late.
==== ======== ================================================================ ================================================================ ==============================================

One reported fault did not hold: the claim that only ``FIGURE cycles`` becomes a sign-off figure. Sign-off reads any ``FIGURE name value`` line as a figure, so the throughput figure is ``FIGURE symbol_cycles N``.

Two budgets were recomputed and hold without margin. The radix-5 read-to-write latency is exactly 16 cycles with the macro's write edge, and a 3,240-point symbol takes at most 11,415 of the 12,000 cycles allowed.

Release 1.1 job
---------------

The job that reworked the clock tree, the hold repair and the power was reviewed before it started by one reviewer who had the requirements, the job and the records of run R18. The faults below were checked against R18's figures and fixed in the job. The release run that covers them is R23, the build of release 1.1, whose record holds each figure named.

==== ======== ================================================================ ================================================================ ==============================================
Id   Severity Failing case                                                     Fix                                                              Covered by
==== ======== ================================================================ ================================================================ ==============================================
J1   high     Stage margins equal to the measured stage-to-sign-off            Each stage's margin is its measured difference plus the +5 ps    hold of the release run in both modes, and the
              difference leave nothing for the +5 ps hold target. The ECO's    hold target (setup likewise against +10 ps), the ECO's margins   table of stage margins against measured
              hold margin was exactly 5 ps and R18 ended at +4.4 ps in         come from its measured gap to sign-off in each mode, and its     differences in the release record
              shift. The ECO's shift check read the shift constraints twice.   shift check reads the constraints once.
J2   high     A chain ordered from later to earlier clock arrival puts its     No ordering by arrival. A re-stitch keeps each chain's end       sign-off's port-register check and the 30 ps
              latest and earliest registers at its ends, which are port        registers inside the port-register window, and the port-         target on the release run
              registers in the functional mode: +68.8 and -62.6 ps from the    register rounds run again after it.
              mean at R18's arrivals, past sign-off's 45.45 ps. The skews
              along a chain add up to its first arrival less its last, so
              the gain is nil.
J3   medium   A skew target with the deliberate offsets left out is not        The target is the clock report's register spread at SS over      clock report of the release run
              measured like R18's 131.4 ps. Declaring the gated branches as    every register. SRAM pins stay on their own line. Every planned
              offsets alone brings R18 to 110.6 ps.                            offset must fit inside the target.
J4   medium   Release 1.0.1 was called signed off on SIGNOFF PASS alone,       Both flow figures are named in the done-when, the global-route   flow figures of the release run
              while the capacitance flow figure missed, and the margin and     margin figure must still pass, and the README says that the
              estimate changes can move the global-route margin figure.        block is not signed off while the capacitance figure is open.
J5   low      One arrival for all six banks fights the planned SRAM lead. At   Partners are balanced (b0 with b1), and each set is clocked at   clock report's SRAM lines and the hold buffers
              FF the writers of set C launch about 20 ps before those of set   its writers' arrival less the planned lead.                      on SRAM pins in the release run
              A (266.4 against 286.0 ps), so one shared arrival leaves set C
              about 20 ps of lead against the macros' 50 ps hold time.
==== ======== ================================================================ ================================================================ ==============================================

Clocking and gating change of release 1.1
-----------------------------------------

The changed clock plan (every SRAM clocked through its own gate, one register skew target, the planned offsets and the balance steps) was reviewed by one reviewer who had only the requirements and the changed plan.

==== ======== ================================================================ ================================================================ ==============================================
Id   Severity Failing case                                                     Fix                                                              Covered by
==== ======== ================================================================ ================================================================ ==============================================
C1   medium   A twiddle table fed from a leaf of its generator's branch        Each table's gate is fed like a bank's, from the upper nets of   clock report's table lines of the release run,
              cannot lead its writers by 40 ps: a leaf may sit 35 ps ahead of  its generator's branch through repeaters, at the planned lead on hold buffers on the table pins, sign-off
              the mean at most, and the table's own gate adds its delay.       the mean of every register that drives the table. Fed from the   equivalence
              Each table has 74 input pins to buffer for hold.                 ungated trunk instead (run R21), the gates no longer matched
                                                                               the RTL.
C2   low      The plan does not say which edges the macros' 1.345 pJ is        The plan states that the Liberty charges both edges, which       sign-off power of the release run
              charged on. On one edge the saving would be at most 5.6 mW.      matches R18's 23.8 mW for eight macros, and marks the saving as
                                                                               an estimate on the macros' typical-only view.
C3   low      "Each gate's enable is ORed with its unit's reset" now reads as  The SRAM gates take no reset term, because nothing behind them   sign-off gatesim and ``test=resets``
              covering the SRAM gates. In the first reset cycle ``ce``, the    must see a reset. The term also timed the reset tree into the
              write enable and the address hold power-up values, so a macro    macros' early clock, 35 ps short of setup after the tree (run
              can take one random write.                                       R20). The plan says so.
==== ======== ================================================================ ================================================================ ==============================================

Two reported faults did not hold. The first claimed that the tables get no clock during the fill, because the generator's gate is closed while no pass runs. The gate's enable includes the loader's write enable (``fill_we``), so the gate is open for every write of the fill, and the bench's reset runs (``test=resets``, ``test=reset_core``) check symbols transformed after a core reset with the tables filled again. The second claimed that a table accessed in 78% of the cycles draws 2.3 mW against 1.5 mW in the IR target. The analysis counts each macro's Liberty power plus the stated 1.5 mW (case R9), so gating lowers the Liberty part and the drop with it.

The reviewer recomputed and found to hold the port window (25.45 ps left after the tree's 20 ps), the register spread (70 ps at the tree plus 20 ps for routing and extraction), the gap between the writers of sets C and A (19.6 ps), the setup and hold of the SRAM gate enables, the bank input and output budgets with a 40 ps lead, the 16-cycle read-to-write budget, scan shift with the new gates, and the saving of 7.3 to 11.2 mW with both edges charged.

Balance steps after run R21
---------------------------

After run R21 the tree stage's balance steps changed: a register that the builder hangs on a net of leaf buffers moves to the nearest leaf of its branch, a late leaf with no earlier net nearby moves with its parent, moved pins take no net that clocks registers, and the delay step measures from the 99.5th percentile. The changed plan was reviewed by one reviewer who had only the requirements and the plan.

==== ======== ================================================================ ================================================================ ==============================================
Id   Severity Failing case                                                     Fix                                                              Covered by
==== ======== ================================================================ ================================================================ ==============================================
C4   high     The plan lets a late leaf, its parent or a unit gate take any    No change to the flow. The tree stage already takes candidates   sign-off equivalence and RTL checks of run R22
              nearby net that clocks no register. A lane leaf under the notch  for a leaf or parent only from the nets below its own branch's
              could take the ungated trunk, and its registers would no longer  root (the trunk stops at every gate), and a unit gate only from
              hold while the lane's gate is closed.                            the ungated trunk. The plan now says so.
C5   medium   Nothing fails the tree stage when a late group stays outside the No stage failure, because the tree's estimate is not sign-off's.  clock report of run R22
              window. A group under 0.5% of the registers falls above the      The stage prints the spread at both corners, and the clock
              99.5th percentile, so the delay step ignores it, and the spread  report fails the build over 90 ps.
              can reach 105 ps after routing.
C6   medium   The register move has no distance limit and the stage checks no  Not changed in run R22. On R21's placement the two registers     sign-off clocks check (every clock pin within
              clock slew, so a register far from every leaf of its branch      moved landed 5 and 9 um from their new leaf buffers. A slew      60 ps at TT) of run R22
              would keep a long wire and its slew.                             report on the tree stage's clock pins is left open.
==== ======== ================================================================ ================================================================ ==============================================

One reported fault did not hold: that a leaf round taken back repeats the same moves in every later round. The stage stops at the first round taken back.

The reviewer recomputed the port window (25.45 ps left after the tree's 20 ps) and the register budget (70 ps at the tree and 20 ps for routing and extraction) and found them to hold, provided the tree's arrivals are read as sign-off's clock report reads them. The tree stage takes each register midway between its early and late arrival, as sign-off's port check does, while the clock report takes the late arrival with the 5% derate, so a spread of 70 ps at the tree reads about 3.5 ps wider in the report.

Settings crossing after the ring-reset repair
---------------------------------------------

A ring reset now leaves a settings transfer pending, which sends the reset values once the core's acknowledge has fallen, so that after any reset, in either order, the core ends with the gains that the ``GAIN`` registers hold. This change of the plan and the specification was reviewed by one reviewer who had only the requirements, the plan and the interface specification.

==== ======== ================================================================ ================================================================ ==============================================
Id   Severity Failing case                                                     Fix                                                              Covered by
==== ======== ================================================================ ================================================================ ==============================================
X1   medium   The plan's status crossing says only that the holding register   No change to the design. The core already waits 64 clk_core      sign-off's crossing check (status_hold to
              changes while its request is low. A core reset can cut the       cycles (58 ns) after its reset before it loads the status        status_copy, qualified). A mixed copy cannot
              request after 2.7 ns while the ring side's synchronizer still    holding register. The plan now says so.                          show in zero-delay simulation, so no bench
              passes the pulse on and takes its copy up to three ring_clk                                                                       case covers it.
              cycles later. A core that loads the holding register again right
              after a 20 to 23 cycle reset changes it under that capture, and
              the copy mixes old and cleared fields.
X2   medium   "A write whose byte 3 arrives on the first two edges after       The plan states the latency: the register changes at the edge    ``test=reset_ring`` (a STATUS write with every
              rst_ring_n falls never reaches the core" rests on the latency    after byte 3, the holding register one edge later at the         clear bit, byte 3 on the first, second or
              from the write to the request, which no document fixed. With the earliest, and the request one edge after that, so the request    third edge after rst_ring_n falls) and
              request one edge after the register write, a write sampled on    cannot rise before the reset acts on the third edge.             ``test=resets`` (a GAIN write with byte 3 on
              the first edge would raise it at the second, and the core would                                                                   each edge from three before to nine after the
              take its clear bits and gain.                                                                                                     fall)
X3   low      "At most 6,200 cycles after rst_core_n rises, provided the ring  The bound is at most 6,200 clk_core cycles after rst_core_n      a bench check of the bound after every core
              side is out of reset" fails when rst_ring_n rises late. Released rises or 50 ns after rst_ring_n rises, whichever is later.       reset of every run, and ``test=resets`` with
              at cycle 6,190, the ring side runs again up to 30 ns later, and                                                                   rst_ring_n released 6,167 cycles after
              bs_ready rises near cycle 6,227.                                                                                                  rst_core_n
X4   low      A read during a long core reset is said to return the last copy  The specification adds that the read returns the reset values    ``test=resets`` (STATUS and the counters read
              taken before the reset. A ring reset inside the core reset       when a ring reset came after that copy.                          during a 10 us core reset, before and after a
              clears the ring side's copy, and the read returns 0.                                                                              ring reset inside it, and 1.2 us after it)
==== ======== ================================================================ ================================================================ ==============================================

The reviewer recomputed and found to hold the write latency (about 73 ns for a write merged behind a transfer that has just started, against 200 ns), the status copy's lag (about 100 ns against 1 us, and the cleared values about 70 ns after a core reset), the bound on ``bs_ready`` with the ring side already running (6,144 table steps and two release edges against 6,200), the window of the plan's power-up case (the core out of reset 15.5 to 16.4 ns after the pins fall, the ring side reset 20 to 30 ns after), the ring quiet time, and the time until every carrier's gain equals its register: at most 45 ns after a ring reset alone and about 105 ns after a core reset or both resets in either order. The cases worked without a fault were each reset alone in every phase of a transfer, with merged writes pending, both resets together, in either order and overlapping, a transfer taken before a core reset and again after it, and the settings-wanted level while the ring side is in reset.
