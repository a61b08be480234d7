# Common set-up of every tpc stage

set flow_dir [file normalize [file dirname [info script]]/..]
set build $::env(BUILD)
file mkdir $build/reports

source $::env(KIT_DIR)/kit.tcl
foreach library [glob $flow_dir/lib/*.tcl] {
    source $library
}
source $flow_dir/tpc/margins.tcl
source $flow_dir/tpc/scan.tcl

set threads $::env(THREADS)
set_thread_count $threads

set flow_sdc $::env(FLOW_SDC)
set routing_layers {M2 M7}
set clock_routing_layers {M4 M7}

# interfaces of the port path reports
set port_groups {
    bs_in     {bs_valid bs_data[*] bs_last}
    bs_out    {bs_ready}
    smp_in    {smp_ready}
    smp_out   {smp_valid smp_data[*] smp_last smp_tag[*]}
    ring_in   {ring_in_valid ring_in_data[*]}
    ring_out  {ring_out_valid ring_out_data[*]}
    scan_in   {scan_in[*]}
    scan_out  {scan_out[*]}
}

# read by the shift constraints
if {[info exists ::env(FLOW_SCAN_ENABLE_FREE)]} {
    set flow_scan_enable_free 1
}

# A session can load the fast corner alone (FLOW_CORNERS), as sign-off
# times each corner, so that the port delays take sign-off's reference
# register.
if {[info exists ::env(FLOW_CORNERS)]} {
    read_kit $::env(FLOW_CORNERS)
} else {
    read_kit
}
