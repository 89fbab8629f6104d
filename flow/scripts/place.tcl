# Repair and detailed placement
source flow/scripts/open.tcl
source flow/scripts/port_nets.tcl

# The global placement and the chain stitching run in a session of their own, because the
# timer of a session that has rewired the chains crashed in repair_design.
read_db $flow_dir/3_1_place_gp.odb
read_mode func
set_parasitics
foreach pattern $::env(DONT_USE) {
    set_dont_use [get_lib_cells -quiet */$pattern]
}

# Port buffers
# The sign-off wants a buffer or pad at every switching port (run route6: 555 ports met logic
# directly). buffer_ports skips inputs under case analysis, so the cases of func are lifted
# while the ports are buffered and set again after the electrical repair.
set case_ports [get_ports {test_mode test_pll_bypass scan_en}]
unset_case_analysis $case_ports
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_L

# Electrical and setup repair
# Slew, capacitance and fanout first, so the setup repair starts from buffered nets.
# scan_en drives every scan flop, but func holds it at 0 by case analysis, and repair_design
# leaves constant nets alone, so scan_en gets its buffer tree while the case is lifted.
estimate_parasitics -placement
repair_design
set_case_analysis 0 $case_ports
repair_timing -setup -repair_tns 50 -max_passes 4

# Detailed placement
detailed_placement
optimize_mirroring
tee -variable ::placement_messages -quiet {check_placement -verbose}
if {[regexp -nocase {violation|error|fail} $::placement_messages]} {
    utl::error FLW 70 "check_placement failed:\n$::placement_messages"
}

# Timing at the slow corner
estimate_parasitics -placement
name_port_nets
write_db $flow_dir/3_place.odb
report_stage 3_place
report_checks -path_delay max -corner ss -group_path_count 10 -format end > $report_dir/3_place_endpoints.txt
report_checks -path_delay max -corner ss -group_path_count 3 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $report_dir/3_place_paths.txt
