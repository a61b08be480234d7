Runs
====

Every run of the whole design that decided something, failed ones too. Timing is at the slow corner (SS, 5% OCV, 10% on the SRAMs, 27 ps setup uncertainty), with ideal clocks before the tree and estimated parasitics before detailed routing, and hold at the fast corner. Cells and area are after the stage named, with the macros counted in cells but not in the cell area. Overflow and DRC count only once the design is routed.

===== ======== ================= =========== ========== ========== ========= ===== ======== ============= ==============================================
Run   RTL      Stage reached     WNS (ps)    TNS (ns)   Hold (ps)  Overflow  DRC   Cells    Area (um2)    Change against the run before
===== ======== ================= =========== ========== ========== ========= ===== ======== ============= ==============================================
R01   cd8ff8d  global placement  -643        -421.6     -13.6      n/a       n/a   98,364   12,938        first synthesis of the whole RTL, stock ABC
R02   1b714d8  global placement  -479        -163.7     -13.1      n/a       n/a   81,400   10,906        output stage reworked, full adders extracted
R02   1b714d8  detailed place    -387        -135.8     -12.9      n/a       n/a   81,423   10,912        setup repair with Vt swap, 2.2% SLVT
R02   1b714d8  clock tree        -384        -163.6     +7.9       n/a       n/a   89,793   11,720        first tree, hold repaired at FF
R03   54a3b5d  global placement  -524        -253.4     -13.4      n/a       n/a   87,236   11,111        ABC mapped for 700 ps without area recovery
R04   54a3b5d  global placement  -277        -107.3     -13.2      n/a       n/a   92,458   11,621        carries as Kogge-Stone trees before full adders
R05   c5e2cde  detailed place    -229        -54.2      -12.9      n/a       n/a   92,330   11,653        RTL paths cut, ABC at 700 ps, 2.7% SLVT
R06   c5e2cde  detailed place    -58         -9.1       -12.9      n/a       n/a   91,817   11,628        as R05 with ABC at 450 ps, 3.8% SLVT
R07   fcf4a67  detailed place    -70         -13.9      -12.9      n/a       n/a   92,157   11,645        output stage paths cut, chains end by their ports
R08   fcf4a67  detailed place    -56         -0.2       -12.9      n/a       n/a   92,157   11,650        R07's placement with setup repair over every endpoint, 4.6% SLVT
R09   fcf4a67  clock tree        -113        -1.85      +7.4       n/a       n/a   99,985   12,427        R08's placement, first tree, 5,415 hold buffers
R09   fcf4a67  global route      -105        -1.52      +5.1       0         n/a   99,761   12,420        repair at global route, 7.0% SLVT
R09   fcf4a67  detailed route    -47         -0.09      -3.8       0         0     99,761   12,420        extracted parasitics (kit rules)
R09   fcf4a67  timing ECO        -13         -0.01      -3.8       0         0     99,761   12,420        92 cells swapped to SLVT on the routed database
R10   b544ec8  detailed place    +20         0          -13.0      n/a       n/a   91,042   11,751        lane multiplier and twiddle carry split, chains by clock branch
R10   b544ec8  clock tree        -33         -0.06      +8.9       n/a       n/a   97,256   12,408        macro clock buffers, useful skew for the lanes, 3,722 hold buffers
R10   b544ec8  global route      -17         -0.02      +1.3       0         n/a   97,351   12,416        5.9% SLVT
R10   b544ec8  sign-off          +4.5        0          -296       0         0     97,351   12,426        both modes at every corner, extracted; shift hold fails
R11   b544ec8  clock tree        -9          -0.02      +7.1       n/a       n/a   95,874   12,288        ring clock mux fed from higher in the tree, 2,612 hold buffers
R11   b544ec8  global route      +10.6       0          +4.3       0         n/a   96,022   12,299        fitted layer capacitance, 4.1% SLVT
R12   b544ec8  detailed place    +15         0          -12.9      n/a       n/a   91,172   11,773        arrays mapped before the memory passes, flops named without purge
R12   b544ec8  clock tree        -22         -0.08      +8.0       n/a       n/a   96,478   12,345        port registers within 20 ps of their mean, 3,095 hold buffers
R12   b544ec8  shift hold        n/a         n/a        +20.0      n/a       n/a   96,891   12,375        hold repair in scan shift, 413 buffers (hold in shift)
R12   b544ec8  global route      -67         -0.07      +14.9      0         n/a   99,160   12,540        scan_in[0] into the ring domain over its crossing bound
R12   b544ec8  sign-off          -51         -0.05      -8.7       0         0     99,160   12,551        netlist unreadable (name clash), 31 slew misses; shift hold at FF
R13   b544ec8  detailed place    +24         0          -13.2      n/a       n/a   91,244   11,769        flops start at 0 for synthesis, 84,702 cells
R13   b544ec8  clock tree        +4          0          +7.8       n/a       n/a   97,131   12,386        port registers 26 ps off their mean, 3,682 hold buffers
R13   b544ec8  shift hold        n/a         n/a        +19.9      n/a       n/a   97,694   12,427        563 buffers (hold in shift)
R13   b544ec8  global route      +10.2       0          +14.4      0         n/a   100,029  12,597        slew to 80% of its limit, 1,885 hold buffers
R13   b544ec8  sign-off          -2.4        -0.004     -1.1       0         0     100,032  12,608        first pass: slack alone fails (3 setup, 5 hold endpoints)
R13   b544ec8  sign-off          +7.0        0          +2.7       0         0     100,032  12,608        ECO to 25 ps with SLVT leaf buffers for hold: SIGNOFF PASS
R14   b544ec8  global route      +10.2       0          +14.4      0         n/a   100,029  12,597        clean run of commit da23c4f, every stage as R13
R14   b544ec8  sign-off          +7.0        0          +2.7       0         0     100,032  12,608        SIGNOFF PASS in one run; capacitance 72.8% (flow figures fail)
R15   b544ec8  clock tree        -10.4       -0.05      +8.1       n/a       n/a   94,923   12,225        port reference after parasitics, SRAMs 40 ps ahead, 1,398 hold buffers
R15   b544ec8  global route      -11.3       -0.03      +2.6       0         n/a   97,670   12,425        density-scaled estimate (repair read +10.2 on the layer RC)
R15   b544ec8  sign-off          +10.1       0          -6.9       0         0     97,670   12,435        hold fails (func FF -3.8, shift FF -6.9); port registers 27.7 ps
R16   b544ec8  clock tree        n/a         n/a        n/a        n/a       n/a   n/a      n/a           shift stage with the scan enable free did not end; stopped
R17   b544ec8  global route      -11.3       -0.03      +2.6       0         n/a   97,670   12,425        clean run of commit 54229f1, every stage as R15
R17   b544ec8  timing ECO        +10.1       0          +6.1       0         0     97,692   12,427        hold buffers with incremental route, shift hold +4.4 ps
R17   b544ec8  sign-off          +10.1       0          +4.4       0         0     97,692   12,437        SIGNOFF PASS in one clean run; release 1.0
R18   b544ec8  sign-off          +10.1       0          +4.4       0         0     97,692   12,437        clean run of commit 4254215, every stage as R17; views pass; release 1.0.1
R19   b544ec8  final             +10.1       0          +6.1       0         0     97,692   12,427        clean run of commit 29439c2 to the final stage; 6_final.odb byte for byte R18's
R20   8d5c151  clock tree        -35.1       -0.04      +5.4       n/a       n/a   93,380   12,074        SRAM clock gates; tree trial D: no dummy loads, repeated SRAM feeds, 718 hold buffers
R20   8d5c151  global route      -10.0       -0.01      +8.8       0         n/a   94,635   12,166        trial D through the shift stage (64 buffers) and global route (1,191), 3.5% SLVT
R21   bf9401f  clock tree        -28.0       -0.04      +5.4       n/a       n/a   94,425   12,146        clean run of commit 4895fee; 1,053 leaf delay buffers, spread 113.8 ps, 774 hold buffers
R21   bf9401f  global route      -10.0       -0.02      +1.6       0         n/a   95,670   12,237        shift stage 158 hold buffers, global route 1,084 in two passes, 3.5% SLVT
R21   bf9401f  timing ECO        +14.4       0          +7.0       0         0     95,696   12,239        26 shift hold buffers, all kept by the setup check; no functional hold buffer
R21   bf9401f  sign-off          +14.3       0          +7.0       0         0     95,936   12,250        SIGNOFF FAIL: equiv and rtl (table gates on the trunk), one clock pin at 88 ps slew; 83.5 mW
R22   bf9401f  clock tree        +1.3        0          +5.4       n/a       n/a   93,345   12,068        clean run of commit a226953; registers off leaf-buffer nets, 83 leaf delay buffers, spread 68.1 ps, 794 hold buffers
R22   bf9401f  global route      -15.1       -0.04      +4.3       0         n/a   94,665   12,164        shift stage 214 hold buffers, global route 1,103 in two passes, register spread 82.3 ps on the estimate
R22   bf9401f  timing ECO        +14.4       0          +7.1       0         0     94,677   12,165        11 shift hold buffers, all kept, one functional, 5 SLVT leaf buffers
R22   bf9401f  sign-off          +14.7       0          +7.1       0         0     94,917   12,175        SIGNOFF FAIL on three stale pending rows alone; every release 1.1 target met, 82.1 mW, skew 84.6 ps
R23   bf9401f  sign-off          +14.7       0          +7.1       0         0     94,917   12,175        clean run of commit 698c844, every stage and figure as R22: SIGNOFF PASS; release 1.1
R24   ec14f01  clock tree        -10.0       -0.02      +4.1       n/a       n/a   93,296   12,068        clean run of commit ec14f01, the settings-crossing repair; spread 78.2 ps on the estimate, 703 hold buffers
R24   ec14f01  global route      -4.7        -0.01      +6.8       0         n/a   94,504   12,157        shift stage 114 hold buffers, global route 1,091 in two passes, 3.8% SLVT
R24   ec14f01  sign-off          +15.6       0          +6.8       0         0     94,758   12,168        SIGNOFF FAIL on the die area alone (76,423 against 76,410 um2): the floorplan sized the die one site wider
R25   ec14f01  clock tree        -18.9       -0.03      +5.8       n/a       n/a   93,501   12,082        clean run of commit e4ffaf6, the released outline kept; spread 72.3 ps on the estimate, 897 hold buffers
R25   ec14f01  global route      -6.2        -0.02      +7.6       0         n/a   94,918   12,186        shift stage 174 hold buffers, global route 1,239 in two passes, 3.8% SLVT
R25   ec14f01  timing ECO        +13.6       0          +7.1       0         0     94,923   12,187        7 threshold swaps, 2 SLVT leaf buffers, 5 shift hold buffers
R25   ec14f01  sign-off          +13.6       0          +6.5       0         0     95,163   12,197        SIGNOFF PASS; skew 82.4 ps, 82.3 mW, capacitance 85.1% (flow figures fail)
===== ======== ================= =========== ========== ========== ========= ===== ======== ============= ==============================================

The records, by title:

* "R01 to R03: ripple carries after synthesis"
* "R04: prefix carries"
* "R05 and R06: shorter RTL paths and the ABC delay target"
* "R07 and R08: the placed netlist of the current RTL"
* "R09: the first clock tree and route"
* "R10: the first whole sign-off run"
* "R11: the ring domain's clock in shift and the fitted layer capacitance"
* "R12: hold repair in shift, port registers and register names"
* "R13: the whole level to sign-off with R12's fixes"
* "R13 capacitance: where the global-route estimate misses extraction"
* "R13 hold buffers: where they come from"
* "R14: R13's flow again, from a clean checkout in one run"
* "R15: port reference, SRAM lead, port balance and the density-scaled estimate"
* "R16 and R17: hold buffers on the routed database, and scan shift timed as sign-off times it"
* "R18: release 1.0.1, the views of release 1.0 rebuilt with the clock root fixed"
* "R18 diagnosis: hold buffers, clock tree, lane placement and the shift stage's search"
* "R18 bank clocks: global-route estimate against extraction"
* "R18 hold margins: stage timing against sign-off by kind of path, and the scan hop buffer"
* "SRAM clock gates: why the RTL was reopened"
* "R20: tree stage trials on the gated-SRAM netlist"
* "R21: first clean build of the release 1.1 flow"
* "R22: release 1.1 candidate"
* "R23: release 1.1"
* "R24: the settings-crossing repair, one site too wide"
* "R25: the settings-crossing repair on the released outline"

Trials on R18's databases, not runs of the whole design:

* "Shift stage with the scan enable free" (a trial on R18's databases)
* "Lane regions in global placement" (two forms on R18's floorplan, both worse than R18 and not kept)
