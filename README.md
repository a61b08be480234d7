# tpc: uplink DFT-spread transform precoder

The tpc block turns one carrier's rate-matched PUSCH bits into DFT-spread, precoded frequency-domain samples for a handset modem's uplink. It scrambles the bits with the Gold sequence, maps them to pi/2-BPSK up to 256QAM, runs the DFT of transform precoding over every OFDM symbol (53 sizes from 12 to 3,240 points) and precodes the result onto two or four antenna ports. It is one flat ASAP7 block with six 2048x39 sample banks and two 256x64 twiddle tables, built to run at 1.1 GHz.

![Routed tpc, cells coloured by unit](doc/images/tpc_layout.png)

The picture shows the routed L-shaped block of run R25: the six sample banks in the west leg (grey), the twiddle tables on the east edge, lane 0 and its twiddle generator in red, lane 1 and its twiddle generator in pink, the output stage in purple, the table loader in magenta, the store in blue, the address generator in light blue, the front end in green and cyan and the ring registers in brown. The black bars are the M9 bump pads of VDD and VSS.

## Targets and results

The block to integrate is commit e4ffaf6, built as run R25 from a clean checkout without a stop at 8 threads (`make signoff THREADS=8 CPUS=0-7 SIGNOFF_ARGS=--record`, then `make views`, `make views-check`, `make views-check-bad` and `signoff run signoff/tpc.toml --release` on the same build, run record "R25: the settings-crossing repair on the released outline"). It gave SIGNOFF PASS in both modes at every corner. Its RTL is frozen at commit ec14f01, where a ring reset leaves a settings transfer pending, so that after any reset, in either order, the core applies the gains that GAIN0..3 read (interface specification, Settings crossing). The outline, pins, power grid and flow are those of release 1.1. The releases built from earlier RTL can apply gains after a reset that no register shows: release 1.1 is commit 698c844 (run R23, RTL frozen at commit bf9401f), and releases 1.0.1 and 1.0 are commits 4254215 (run R18) and 54229f1 (run R17), both on the RTL frozen at commit b544ec8 and with one layout, where 1.0.1 changed only the hand-off views. No ECO script or patch of an earlier layout is kept, because every release was built from its own RTL by the flow.

| Target | Specification | R25 | Source |
| --- | --- | --- | --- |
| 3,240-point symbol interval | at most 12,000 cycles | 11,405 cycles | sign-off bench |
| Bench on RTL and netlists | all runs pass | 12 of 12 on RTL (parity flip in the errors run), gate simulation 24 of 24 | sign-off bench and gatesim |
| Coverage | 90% of lines and branches | 100% and 100% after the listed exclusions | sign-off coverage |
| Mutants | 26 of 30, 14 of 20 | 28 of 30, 17 of 20 | sign-off mutants |
| Setup, clk_core 1.1 GHz | no negative slack at SS, 5% OCV, 27 ps | met, worst +13.6 ps (func, SS) | sign-off slack |
| Hold | no negative slack, 8 ps | met, worst +7.1 ps (func, FF) and +6.5 ps (shift, FF) | sign-off slack |
| Port registers | within 5% of the period of the mean arrival | worst 25.7 ps against 45.45 ps | sign-off clocks |
| Port paths, flow against sign-off | recorded | ECO within 1.1 ps of sign-off on every interface | flow-figures |
| Clock skew | recorded | clk_core 74.9 ps in sign-off, 82.4 ps in the clock report (target 90 ps); ring_clk 16.1 ps in the clock report | sign-off clocks, clock-report |
| Cells | about 50,000 planned, limit 100,000 | 84,725 after synthesis, 95,163 placed | sign-off size |
| Hold buffers | recorded | 2,315 in all stages (tree 897, shift 174, global route 1,239, ECO 5) | hold_buffers.tcl, ECO log |
| Outline | L, 1.3:1, notch 35% by 40%, die area goal 76,410 um2 | 314.44 x 243.00 um, 76,409 um2, core 63,646 um2 at 52.01% | sign-off goals, check-floorplan |
| SLVT share | at most 25% | 3.9% (3,657 of 94,923 cells) | check-floorplan |
| Scan | eight chains within one flop | 8 chains of 1,147 or 1,148 | check-floorplan, scan-shift |
| Signals on M1 to M7, DRC, LVS | no signal above M7, no marker beyond a stock block's | pass, no router violation | sign-off routing, drc, lvs |
| Static IR drop | at most 3% per rail | VDD 2.03%, VSS 1.70% | sign-off ir |
| Power | recorded | 82.3 mW at TT on the sustained workload (estimate, typical-only SRAM model) | sign-off power |
| Global-route capacitance | within 10% of extracted for 90% of nets over 10 um | missed: 85.1% | flow-figures |
| Global-route margin | no endpoint that meets it fails sign-off | 0 of 19,085 | flow-figures |
| Hand-off views against the flat timing | every port within 10 ps, abstract pins and obstructions as drawn | met: every port within 6.27 ps in functional mode and 3.64 ps in shift, at both corners; abstract as drawn | views-check |

The project's scan shift, reset simulation, floorplan check, clock report, port correlation and power groups pass on R25's layout, and `signoff run --release` on the same build gave SIGNOFF PASS (30 checks passed, the record check among them). R25 is a new layout, because the changed netlist places differently everywhere, and every figure above is its own. One figure of the requirements is missed: 85.1% of the nets over 10 um have their global-route capacitance within 10% of extraction, against 90%. Four estimates were tried (run record "R13 capacitance: where the global-route estimate misses extraction"), and the misses left are nets over the macros and nets of 50 um and more, whose coupling to their neighbours the layer RC cannot know. `make signoff` therefore ends failed on `flow-figures` alone, and by the requirements, which ask both flow figures to hold on the signing run, the block is not signed off. The same holds for every release before it. The design is larger than planned: two lanes are needed for the throughput limit (one lane gives 22,745 cycles per 3,240-point symbol), and each came out at about 17,600 cells against the 12,000 planned.

What is open stands in signoff/pending, a row for each with its figure and cause.

| Row | Figure | Cause |
| --- | --- | --- |
| flow_capacitance | 85.1% of nets over 10 um within 10% on R25, 84.6% on R23, against 90% | coupling to neighbouring wires, which the layer RC cannot know, over the macros and on long nets |

### Release 1.1

Release 1.1 reworks the clock tree, the hold repair and the power of 1.0.1 on the same outline, pins and power grid. What changed:

- The RTL clocks each SRAM macro through a clock gate of its own, opened by the macro's access enable, because the macros' Liberty charges every clock edge and the SRAMs drew 23.8 of the 68.5 mW of cell power in R18 (record "SRAM clock gates: why the RTL was reopened"). The RTL is frozen again at commit bf9401f, and the bench, coverage, mutants, unit benches and proofs pass on it.
- The tree stage builds the clock plan of the specification (Transform precoder: design plan, Clock tree and scan): no dummy loads, the ring clock mux and the SRAM gates fed after the tree through repeaters at most 100 um apart, each bank pair on one feed 40 ps ahead of its writers at FF, and the gate branches and leaves balanced onto the register mean. A register that the tree builder hangs on a net of leaf buffers is moved to the nearest leaf of its branch. The chain of 14 BUFx12 ahead of the ring clock mux is gone at its cause. The 53 ps between the global-route estimate and extraction on the bank clocks came from one unbuffered 260 um feed per bank (record "R18 bank clocks: global-route estimate against extraction").
- The hold margins of every stage come from R18's final netlist timed the way each stage times it, against sign-off, by kind of path, and global route repairs the scan hops in a pass of their own (record "R18 hold margins"). The measured differences on R23's databases are within those margins (record "R23: release 1.1").
- The shift stage times scan shift with the scan enable free, as sign-off does, and the ECO keeps a shift hold buffer only where the functional setup through it keeps the ECO's margin (record "Shift stage with the scan enable free").
- Holding each lane in one region under the notch was tried at global placement and not kept, because it cost wire and routing overflow (record "Lane regions in global placement"). The lanes are still placed in two clusters.

| Figure | R18 (release 1.0.1) | Release 1.1 target | R23 (release 1.1) | R25 |
| --- | --- | --- | --- | --- |
| Power at TT, sustained workload (sign-off) | 92.46 mW | at most 88.0 mW | 82.13 mW | 82.33 mW |
| Hold buffers, all stages | 4,167 | at most 2,500 | 2,123 | 2,315 |
| Register skew at SS, clock report | 131.4 ps | at most 90 ps | 84.6 ps | 82.4 ps |
| Setup, worst, SS | +10.1 ps | at least +10 ps | +14.7 ps | +13.6 ps |
| Hold, worst, FF, functional and shift | +6.1 and +4.4 ps | at least +5 ps each | +7.1 and +7.1 ps | +7.1 and +6.5 ps |
| Port registers from the mean | 27.8 ps | at most 30 ps | 27.5 ps | 25.7 ps |
| Static IR drop, VDD and VSS | 2.14% and 2.16% | at most 2.2% | 2.06% and 1.69% | 2.03% and 1.70% |
| SLVT share | 3.8% | at most 5% | 3.7% | 3.9% |
| Global-route capacitance within 10% | 85.1% | 90% | missed: 84.6% | missed: 85.1% |
| Global-route margin | 0 of 19,077 | 0 | 0 of 19,085 | 0 of 19,085 |

Two things that the plan asks of the clock tree are not met in 1.1 or in R25. The twiddle tables are clocked level with their writers at SS on R25 (0.0 and -0.5 ps of lead, 10.8 and 15.2 ps after them on R23), where the plan asks for a 40 ps lead, because the RTL clocks them from their generator's branch, and table 1 takes 263 hold buffers for it (300 on R23). The tree stage also prints no clock slew of its own and moves a register to a leaf with no limit on the distance (design review, row C6), so a slew like R21's 88 ps is first seen by sign-off. On R25 the worst clock slew is 25.8 ps against sign-off's 60 ps.

## Layout of the repository

| Folder | Content |
| --- | --- |
| doc/ | the plan (the specification), the interface, the integration notes, the design review and the notes on the flow library and kit set-up (doc/flow.rst) |
| model/ | the bit-exact reference model, its checks and the vector generator |
| rtl/ | the RTL, one module per file |
| tb/ | the top-level testbench and the SRAM simulation models |
| tests/ | test vectors and bad-input scripts (tests/cases), the unit benches (tests/unit) and the SBY proofs (tests/formal) |
| constraints/ | the SDC of each mode |
| flow/ | the kit set-up, synthesis and the OpenROAD flow library with the block's stage scripts |
| scripts/ | the project's own checks, the layout picture and the diagnosis scripts that the run records use |
| signoff/ | the sign-off configuration, the locked limits and the pending list |
| runs/ | the run table and the records of deciding runs |

## Building and checking

`make ci` is the test command and runs what every landing runs: the model check, the bench, coverage and the mutants through sign-off, the flow through global placement with its checks, early sign-off on the placed database and the floorplan check (about 20 minutes on 8 cores). `make signoff` builds the level from the RTL to the GDS (synthesis, floorplan, power grid, placement with scan, clock tree, hold repair in scan shift, global and detailed routing, the timing ECO and the final stage), runs `signoff run signoff/tpc.toml` in both modes and every corner, and then the project's own checks of the final layout: `scan-shift`, `reset-sim` (a four-state Icarus simulation in which no handshake output is unknown after reset), `check-floorplan` (outline, utilization, macros, keep-outs, pin sides, routing layers, chains and the SLVT share), `clock-report` (insertion delay and skew of the registers and of the port registers, and the SRAM clock pins' spread and lead on a line of their own, per corner) and `flow-figures` (the two flow figures with their correlation tables, and the port paths of the flow's stages against sign-off). It takes about three hours on 8 cores. `make views` writes the hand-off views (GDS, abstract LEF, netlist, and the SPEF, Liberty models and standalone SDC of each corner and mode), `make views-check` reads them as a parent would and times every port path against the flat design, and `make picture` draws the layout. `make formal` runs the SBY proofs behind three of the mutant survivors, `make route-correlation` splits the global-route capacitance misses net by net, and `make clock-branches` splits the `clk_core` tree of the final layout by clock-gate branch (insertion delay at each corner, tree cells, routed wire by layer and clock power at TT) from sign-off's extraction and power table. `make power-groups` (part of `make signoff`) splits sign-off's power at TT by group and unit, `make power-estimate` estimates the same on the tree and global-route databases from a sign-off run's workload activity, and `make hold-margins` times the final database the way each stage times it against sign-off by kind of path, which is where the stage margins come from. Stages are rebuilt when the checksum of their inputs changes. `THREADS` and `CPUS` pin a run to a fixed thread count, and a run repeats exactly at the same count.

The project's own checks are each seen to fail on a bad input: `make check-floorplan-bad` (a bank turned the wrong way), `make scan-shift-bad` (a broken chain), `make reset-sim-bad` (the resets never asserted), `make port-correlation-bad` (an ECO report 20 ps better than sign-off), `make views-check-bad` (the fast models timed at the slow corner, and a pin moved to the wrong edge) `make eco-shift-setup-bad` (10 ns of functional setup asked through every shift hold buffer of the ECO) and `make hold-margins-bad` (a missing database and a missing sign-off table).

The project needs these tools on the path: `signoff` (the project's sign-off, version 1.6), OpenROAD with its Python interface, Yosys with read_slang, SymbiYosys with ABC (for `make formal`), Verilator, Icarus Verilog, KLayout, and Python 3 with NumPy. The ASAP7 kit is used as installed with OpenROAD flow scripts ($FLOW_HOME).

The block is one flat level, so the flat timing across a hierarchy that the requirements ask of hierarchical designs does not apply.
