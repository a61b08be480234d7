# Synthesis of tpc into ASAP7 LVT cells
yosys -import

set build $::env(BUILD)
set reports $build/reports
file mkdir $reports
source $::env(KIT_DIR)/kit.tcl

# kit and macro cells as black boxes
set libs $kit(lib,SS,LVT)
foreach lib [concat $libs $kit(macro_libs)] {
    read_liberty -lib -ignore_miss_func $lib
}

# design
set slang_args [list --top tpc --keep-hierarchy]
foreach dir [split [string trim $::env(RTL_INCLUDES)]] {
    lappend slang_args -I $dir
}
read_slang {*}$slang_args {*}[split [string trim $::env(RTL_FILES)]]
hierarchy -check -top tpc

# RTL assertions are for simulation only
chformal -remove

# Arrays become flops here, one word per index as written. Left to the
# memory passes of synth, they were first narrowed and widened, and their
# flops were named after the reshaped words (hold_i[0][19] for hold_i[1][0]),
# so the proof against the RTL paired them wrongly.
yosys proc
memory_collect
memory_map

# Flops power up at 0 for the optimizer. Left at x, a flop that only ever
# loads a 1 (cfg_inc_top[0] of the address generator) was replaced by that
# constant, and the proof against the RTL, which starts such a flop at 0,
# found no partner for it or for the counters that read it.
zinit -all

# Hierarchy is kept so that every module keeps its name and the flow can find
# the reset synchronizers and the macro wrappers by instance path.
synth -top tpc -booth -noabc -run :fine
opt -fast -full
memory_map
opt -full

# Carries go through a Kogge-Stone prefix tree. The stock carry unit is a
# ripple chain, which extract_fa below would freeze into a row of full adders.
techmap -map +/techmap.v -map +/choices/kogge-stone.v
opt -fast

# The carry-save trees are written out as XOR and majority. One FAx1 with
# its two output inverters takes two thirds of the area of two XNOR2 and a
# MAJ, and ABC never finds it on its own.
extract_fa -fa
techmap -map flow/full_adder_map.v
techmap
opt -fast

# flops
# No purge runs before the flops are named after their output wires. A purge
# drops opt_clean's preference for the wire that a register drives, so a
# flop took the alphabetically first alias (digit_i for hold_i bits).
dfflegalize -cell {$_DFF_P_} 01
opt_clean
splitnets
yosys rename -wire -suffix _reg {t:$_DFF_P_}
set dont_use {}
foreach cell $kit(dont_use_synth) {
    lappend dont_use -dont_use $cell
}
set liberty {}
foreach lib $libs {
    lappend liberty -liberty $lib
}
dfflibmap {*}$liberty {*}$dont_use
setattr -unset init
opt -purge

# logic, mapped for delay
# ABC's default script recovers area until the prefix adders are ripple
# chains again (a 36-bit add came out at 37 levels), so a plain delay-driven
# mapping is used. The target is kept below the period to leave room for
# wires, derates and the scan mux.
set abc_delay $::env(ABC_DELAY_PS)
abc -D $abc_delay -script "+strash;dch,-f;map,-D,$abc_delay" {*}$liberty {*}$dont_use
opt_clean -purge

# ties, buffers and clean-up
hilomap -singleton -hicell {*}$kit(tie_hi) -locell {*}$kit(tie_lo)
setundef -zero
insbuf -buf {*}$kit(buffer)
opt_clean -purge
check -assert -mapped

tee -o $reports/synth_cells.txt stat {*}$liberty {*}[concat {*}[lmap lib $kit(macro_libs) {list -liberty $lib}]]
write_verilog -noexpr -noattr -nohex -nodec $build/1_synth.v
