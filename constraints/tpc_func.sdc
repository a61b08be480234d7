# tpc functional mode (ps, fF)

# clocks
create_clock -name clk_core -period 909 [get_ports clk_core]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Scan is idle in this mode, so the scan enable and test mode are held low.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have only a typical view, so they are derated by 10%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L [all_inputs]
set_load 5 [all_outputs]

# port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set ring_outside [at_mean_arrival ring_clk]

# bit stream
set bs_inputs [get_ports {bs_valid bs_data[*] bs_last}]
set_input_delay {*}$core_outside -max 455 $bs_inputs
set_input_delay {*}$core_outside -min 0 $bs_inputs
set_output_delay {*}$core_outside -max 455 [get_ports bs_ready]
set_output_delay {*}$core_outside -min 0 [get_ports bs_ready]

# samples
set smp_outputs [get_ports {smp_valid smp_data[*] smp_last smp_tag[*]}]
set_input_delay {*}$core_outside -max 364 [get_ports smp_ready]
set_input_delay {*}$core_outside -min 0 [get_ports smp_ready]
set_output_delay {*}$core_outside -max 364 $smp_outputs
set_output_delay {*}$core_outside -min 0 $smp_outputs

# register ring
set ring_inputs [get_ports {ring_in_valid ring_in_data[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]
set_input_delay {*}$ring_outside -max 4000 $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs
set_output_delay {*}$ring_outside -max 4000 $ring_outputs
set_output_delay {*}$ring_outside -min 0 $ring_outputs

# scan
# The chains are idle in this mode. Their ports are timed like the bit
# stream beside them, which keeps the first and last flop of each chain
# constrained.
set scan_inputs [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_input_delay {*}$core_outside -max 455 $scan_inputs
set_input_delay {*}$core_outside -min 0 $scan_inputs
set_output_delay {*}$core_outside -max 455 $scan_outputs
set_output_delay {*}$core_outside -min 0 $scan_outputs

# resets
# Each reset is an asynchronous input into its own two-flop synchronizer.
# The bound keeps the raw reset within one cycle of its clock, and the hold
# check is cut because its arrival has no relation to that clock. The zero
# input delay only names the clock that the bound is taken against.
set_input_delay 0 -clock clk_core [get_ports rst_core_n]
set_input_delay 0 -clock ring_clk [get_ports rst_ring_n]
set_max_delay -ignore_clock_latency 909 -from [get_ports rst_core_n]
set_false_path -hold -from [get_ports rst_core_n]
set_max_delay -ignore_clock_latency 10000 -from [get_ports rst_ring_n]
set_false_path -hold -from [get_ports rst_ring_n]

# crossings
# Every path between the clocks ends on the first stage of a tpc_sync, on
# a register of tpc_regs that captures held data behind a synchronized
# request, or on the scan input of a flop whose chain neighbour sits in the
# other domain. The last kind is used only in shift, where both domains run
# on clk_core. Each is bounded to one clk_core period, so that the data
# settles well before the two-stage request arrives, and its hold check is
# cut. The capture pins are the data pins of each clock's registers under
# those instances and every scan input, and the -from clock leaves only the
# paths that cross. The ring registers also sit behind clk_core through
# tpc_clock_mux, so they are taken out of the clk_core list.
set crossing_patterns {u_regs/* *_sync/* */u_sync*/* */SI}
foreach clock {ring_clk clk_core} {
    set captures($clock) {}
    foreach pin [all_registers -clock $clock -data_pins] {
        set name [get_full_name $pin]
        if {$clock eq "clk_core" && $name in $captures(ring_clk)} continue
        foreach pattern $crossing_patterns {
            if {[string match $pattern $name]} {
                lappend captures($clock) $name
                break
            }
        }
    }
}

# ring_clk to clk_core
set_max_delay -ignore_clock_latency 909 -from [get_clocks ring_clk] -to [get_pins $captures(clk_core)]
set_false_path -hold -from [get_clocks ring_clk] -to [get_pins $captures(clk_core)]

# clk_core to ring_clk
set_max_delay -ignore_clock_latency 909 -from [get_clocks clk_core] -to [get_pins $captures(ring_clk)]
set_false_path -hold -from [get_clocks clk_core] -to [get_pins $captures(ring_clk)]

# scan inputs into the ring domain
# A chain that starts in the ring domain takes its scan input from a port
# whose input delay counts from the core registers' mean clock arrival, so
# the bound above leaves about 60 ps for that path, less than the hold
# buffers that shift needs there (run R12, -67 ps at global route). The scan
# enable holds every flop on its data input in this mode and shift times the
# path, so it is bounded by one ring_clk period instead. The synthesized
# netlist has no scan flops yet.
set ring_scan_inputs [lsearch -all -inline $captures(ring_clk) */SI]
if {[llength $ring_scan_inputs]} {
    set_max_delay -ignore_clock_latency 10000 -from $scan_inputs -to [get_pins $ring_scan_inputs]
}
