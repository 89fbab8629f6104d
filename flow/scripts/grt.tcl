# Global route and repair on its parasitics
source flow/scripts/open.tcl

read_db $flow_dir/4_cts.odb
set ::clock_tree_built 1
read_mode func
set_parasitics
foreach pattern $::env(DONT_USE) {
    set_dont_use [get_lib_cells -quiet */$pattern]
}

# Routing layers
# Signals route on M2 to M7 and reach their M1 pins through vias. The clock keeps to M4 and
# above, as its tree was estimated. M8 and M9 carry only power.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# PLL pin access
# The routing obstructions over the PLL end at its north edge on M4 to M7, which covers its M5
# pins, so the router finds no access point for them. They are cut back to the pins' lower
# edge, which opens a strip of 0.2 um over the PLL for the pin wires alone.
set block [ord::get_db_block]
set pll [$block findInst u_pll]
set pll_box [$pll getBBox]
set pin_bottom [$pll_box yMax]
foreach iterm [$pll getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        continue
    }
    foreach box [[$iterm getMTerm] getMPins] {
        foreach shape [$box getGeometry] {
            set pin_bottom [expr {min($pin_bottom, [$pll_box yMin] + [$shape yMin])}]
        }
    }
}
set trimmed 0
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box yMax] == [$pll_box yMax] && [$box xMin] <= [$pll_box xMin] && [$box xMax] >= [$pll_box xMax]} {
        set layer [$box getTechLayer]
        lassign [list [$box xMin] [$box yMin] [$box xMax]] x0 y0 x1
        odb::dbObstruction_destroy $obstruction
        odb::dbObstruction_create $block $layer $x0 $y0 $x1 $pin_bottom
        incr trimmed
    }
}
utl::info FLW 104 "$trimmed obstructions over the PLL cut back to [ord::dbu_to_microns $pin_bottom] um"

# Overflow of the last global route, from the router's congestion table
proc route_overflow {command} {
    tee -variable ::route_messages -quiet $command
    puts $::route_messages
    set overflow ""
    foreach line [split $::route_messages \n] {
        if {[regexp {^Total\s+(.*)$} $line -> columns]} {
            set overflow [lindex $columns end]
        }
    }
    if {![string is integer -strict $overflow]} {
        utl::error FLW 100 "no congestion table in the router's output"
    }
    return $overflow
}

# Global route
pin_access
set overflow [route_overflow {global_route -congestion_report_file $report_dir/5_1_grt_congestion.rpt \
    -congestion_iterations 50 -allow_congestion}]
if {$overflow > 0} {
    write_db $flow_dir/5_1_grt_failed.odb
    utl::error FLW 101 "global route leaves an overflow of $overflow (see $report_dir/5_1_grt_congestion.rpt)"
}

# Repair on global route parasitics
# Moved and new cells are routed again incrementally after each repair.
estimate_parasitics -global_routing
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/5_1_grt_congestion_design.rpt

estimate_parasitics -global_routing
repair_timing -setup -repair_tns 10 -max_passes 4
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 5
set_case_analysis 0 [get_ports scan_en]
global_route -start_incremental
detailed_placement
set overflow [route_overflow {global_route -end_incremental \
    -congestion_report_file $report_dir/5_1_grt_congestion_timing.rpt -allow_congestion}]

tee -variable ::placement_messages -quiet {check_placement -verbose}
if {[regexp -nocase {violation|error|fail} $::placement_messages]} {
    utl::error FLW 102 "check_placement failed:\n$::placement_messages"
}

# Antennas
# The kit states no antenna rules, so the check is expected to find nothing.
check_antennas -report_file $report_dir/5_1_grt_antennas.txt

# Figures
estimate_parasitics -global_routing
report_stage 5_1_grt
set handle [open $report_dir/5_1_grt.txt a]
puts $handle [format "hold_wns_ff_ps %.1f" [sta::worst_slack -min -corner ff]]
puts $handle "overflow $overflow"
close $handle
report_checks -path_delay min -corner ff -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $report_dir/5_1_grt_hold.txt
write_db $flow_dir/5_1_grt.odb

if {$overflow > 0} {
    utl::error FLW 103 "global route after repair leaves an overflow of $overflow"
}
