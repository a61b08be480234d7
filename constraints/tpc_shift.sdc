# tpc scan shift mode (ps, fF)

# clocks
# tpc_clock_mux clocks the ring domain from clk_core in test mode, so every
# chain shifts on this one clock.
create_clock -name clk_core -period 10000 [get_ports clk_core]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Test mode selects clk_core for the ring domain and bypasses the reset
# synchronizers, and the scan enable holds every chain in shift.
set_case_analysis 1 [get_ports test_mode]

# OpenROAD passes no clock edge through a clock gate whose test enable is
# held at 1, so in the flow's sessions the gated registers would have no
# clock, no hold repair and no part in the mean arrival of the port delays.
# The flow therefore leaves the scan enable free (flow_scan_enable_free)
# and cuts only its own paths, which sign-off holds constant.
if {![info exists ::flow_scan_enable_free]} {
    set_case_analysis 1 [get_ports scan_en]
} else {
    set_false_path -from [get_ports scan_en]
}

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

# every port at 4.0 ns from the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]
set inputs [lsearch -all -inline -not -exact [all_inputs] [get_ports clk_core]]
set_input_delay {*}$outside -max 4000 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 4000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]

# resets
# Both resets are held inactive while the chains shift, and test mode
# bypasses their synchronizers, so they are asynchronous inputs here as in
# the functional mode: bounded to one shift period, with no hold check.
set_max_delay -ignore_clock_latency 10000 -from [get_ports {rst_core_n rst_ring_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_ring_n}]
