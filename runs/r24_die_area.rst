R24: the settings-crossing repair, one site too wide
====================================================

R24 is the first layout of the RTL with the settings-crossing repair (commit ec14f01): a ring reset now leaves a settings transfer pending, so the core ends with the gains that ``GAIN0..3`` hold after any reset. Every sign-off check passed except the die-area goal, because the floorplan sized the die again from the new netlist and came out one placement site wider than the outline of release 1.1.

What was run
------------

One clean checkout of commit ec14f01 ran ``make gds THREADS=8 CPUS=0-7`` from 13:18 to 15:07 UTC (109 minutes). The testbench, its vectors and the documents were still being finished then, so the checkout was fast-forwarded to commit ad0c9de before sign-off. Between the two commits only doc/, model/gen_vectors.py, tb/, tests/cases/ and the text of one coverage exclusion's reason in signoff/tpc.toml changed, and no stage input did. ``make signoff THREADS=8 CPUS=0-7 SIGNOFF_ARGS=--record`` then found every stage up to date by its checksums and ran sign-off from 15:07 to 15:33. We stopped the run during the scan shift simulation, once the cause below was known, so the project's own checks and the views did not run on R24.

Sign-off
--------

::

   PASS  bench        16 of 16 items passed, 68 s
   PASS  mutants      2 of 2 items passed, 237 s
   PASS  gatesim      24 of 24 items passed, 298 s
   PASS  slack        36 of 36 items passed, 879 s
   PASS  clocks       13 of 13 items passed, 1069 s
   FAIL  goals        2 of 3 items passed, 0 s
           fail die_area_um2: 76423 (at most 76410)
   SIGNOFF FAIL tpc (not signed off): 28 passed; failed: goals; not applicable: frozen, antenna, levels, faults, record

Setup was +15.6 ps at SS and hold +6.8 ps at FF, and the power on the sustained workload 82.29 mW at TT.

Cause and fix
-------------

The floorplan stage sizes the L from the synthesized cell area, swapped to scan, at 52% starting utilization. The repaired netlist has 84,733 cells against R23's 84,726, and its area rounded the core width up by one site (0.054 um). R23's die was 314.442 by 243.000 um with the notch at (205.902, 147.420) um and a core of 63,646 um2 at 52.01%. R24's floorplan log gives:

::

   floorplan: die 314.50 x 243.00 um, notch at (205.96, 147.42), core 63659 um2, cells 11143 um2, taps 222 um2, macros 21726 um2, utilization 51.98%

The die area goal of 76,410 um2 is release 1.1's outline as a bounding box, and integration has that L. A wider die would also have moved the notch and every sample pin on its north-facing edge by 0.054 um. Commit e4ffaf6 makes the floorplan keep the core of the outline handed to integration (310.122 by 238.680 um) and lets the starting utilization move instead, which check-floorplan still holds to 52% +- 1. Run R25 builds that commit.

Stages
------

============= ========= ========= ========== ======== =================================================
Stage         WNS (ps)  TNS (ns)  Hold (ps)  Cells    Note
============= ========= ========= ========== ======== =================================================
placement     +26.2     0         -13.0      91,108   3.4% SLVT
clock tree    -10.0     -0.02     +4.1       93,296   register spread 78.2 ps at SS on the estimate, 703 hold buffers
shift stage   n/a       n/a       +11.0      93,410   114 hold buffers
global route  -4.7      -0.01     +6.8       94,504   no overflow, 1,091 hold buffers
detailed      +7.9      0         +10.9      94,504   no router violation
ECO           +15.6     0         +7.3       94,518   17 threshold swaps, 2 SLVT leaf buffers, 1 functional and 13 shift hold buffers
============= ========= ========= ========== ======== =================================================

Not checked
-----------

scan-shift, reset-sim, check-floorplan, the clock report, the flow figures, the port correlation, power-groups and the views were not run on R24.
