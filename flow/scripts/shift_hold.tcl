# Hold repair in shift mode
source flow/scripts/open.tcl
source flow/scripts/port_nets.tcl

# Functional sessions cut the scan ports by false paths and never see test_clk, so the scan
# inputs reach their first flops with no hold repair: -149.8 ps at SS in shift from scan_in[13]
# in run route9, against a clock that reaches the flops some 550 ps after the port. This session
# reads the shift constraints alone and repairs hold there, before the global route.
read_db $flow_dir/4_cts.odb
set ::clock_tree_built 1
read_mode shift
set_parasitics
foreach pattern $::env(DONT_USE) {
    set_dont_use [get_lib_cells -quiet */$pattern]
}
unset_dont_use [get_lib_cells -quiet */HB*xp67_ASAP7_75t_*]
estimate_parasitics -placement
set handle [open $report_dir/4_2_shift.txt w]
puts $handle [format "before hold_wns_ss_ps %.1f hold_wns_ff_ps %.1f" \
    [sta::worst_slack -min -corner ss] [sta::worst_slack -min -corner ff]]
if {[catch {repair_timing -hold -hold_margin 20 -max_buffer_percent 2} message]} {
    utl::warn FLW 130 "hold repair in shift mode stopped: $message"
}

# Legal placement
detailed_placement
tee -variable ::placement_messages -quiet {check_placement -verbose}
if {[regexp -nocase {violation|error|fail} $::placement_messages]} {
    utl::error FLW 131 "check_placement failed:\n$::placement_messages"
}
estimate_parasitics -placement
puts $handle [format "after hold_wns_ss_ps %.1f hold_wns_ff_ps %.1f" \
    [sta::worst_slack -min -corner ss] [sta::worst_slack -min -corner ff]]
close $handle
report_checks -path_delay min -corner ss -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $report_dir/4_2_shift_hold.txt
name_port_nets
write_db $flow_dir/4_2_shift.odb
