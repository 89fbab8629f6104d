# Timing repair on the routed database
source flow/scripts/open.tcl
source flow/scripts/port_nets.tcl

read_db $flow_dir/5_2_route.odb
set ::clock_tree_built 1
read_mode func
# The resizer sizes its buffers by the wire values of the platform, while the timer reads the
# extraction below.
set_parasitics
foreach pattern $::env(DONT_USE) {
    set_dont_use [get_lib_cells -quiet */$pattern]
}
set block [ord::get_db_block]

# Extraction
# The same rules and via resistance as the finish stage, whose figures match the sign-off's.
proc extract {spef} {
    foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
        [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    }
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $spef
    read_spef -corner ss $spef
    read_spef -corner ff $spef
}

proc timing_line {label} {
    format "%s setup_wns_ss_ps %.1f setup_tns_ss_ps %.1f hold_wns_ff_ps %.1f hold_wns_ss_ps %.1f" $label \
        [sta::worst_slack -max -corner ss] [sta::total_negative_slack -max -corner ss] \
        [sta::worst_slack -min -corner ff] [sta::worst_slack -min -corner ss]
}

extract $flow_dir/5_3_eco_before.spef
set handle [open $report_dir/5_3_eco.txt w]
puts $handle [timing_line before]
flush $handle

# Cells before the repair
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Repair
# Hold first, with scan_en free as in the earlier stages, at both corners on the extracted
# parasitics, keeping 20 ps of setup slack. Setup is repaired after, on the worst path of each
# endpoint. Unchanged cells are locked through the legalisation, so that only new and resized
# cells move and the routing of the rest stands.
global_route -start_incremental
unset_case_analysis [get_ports scan_en]
unset_dont_use [get_lib_cells -quiet */HB*xp67_ASAP7_75t_*]
if {[catch {repair_timing -hold -hold_margin 10 -setup_margin 20 -max_buffer_percent 5} message]} {
    utl::warn FLW 140 "hold repair stopped: $message"
}
foreach pattern $::env(DONT_USE) {
    set_dont_use [get_lib_cells -quiet */$pattern]
}
set_case_analysis 0 [get_ports scan_en]
if {[catch {repair_timing -setup -repair_tns 0 -max_passes 2} message]} {
    utl::warn FLW 141 "setup repair stopped: $message"
}

# A cell swapped to another threshold voltage keeps its footprint and pin shapes, so its
# wires stay.
set changed {}
set swapped 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    set location [$inst getLocation]
    set kept 0
    if {[dict exists $before $name]} {
        lassign [dict get $before $name] old_master old_location
        set family {_ASAP7_75t_(L|R|SL)$}
        if {$old_location eq $location && [regsub $family $old_master {}] eq [regsub $family $master {}]} {
            set kept 1
            if {$old_master ne $master} {
                incr swapped
            }
        }
    }
    if {$kept} {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    } else {
        lappend changed $inst
    }
}
utl::info FLW 145 "$swapped cells swapped to another threshold voltage in place"
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}
tee -variable ::placement_messages -quiet {check_placement -verbose}
if {[regexp -nocase {violation|error|fail} $::placement_messages]} {
    utl::error FLW 142 "check_placement failed:\n$::placement_messages"
}

# Wires of the changed nets
# Every net on a new, resized or moved cell loses its wires, and the incremental global route
# and the detailed route lay them again.
set nets {}
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set nets [$net getName] $net
        }
    }
}
foreach net [dict values $nets] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental -allow_congestion
utl::info FLW 143 "[llength $changed] cells changed, [dict size $nets] nets rerouted"

# Detailed route of the changed nets
set_routing_layers -signal M2-M7 -clock M4-M7
detailed_route -output_drc $report_dir/5_3_eco_drc.rpt -droute_end_iter $::env(DRT_END_ITER) -verbose 1
set violations 0
if {[file readable $report_dir/5_3_eco_drc.rpt]} {
    set drc [open $report_dir/5_3_eco_drc.rpt]
    set violations [regexp -all -line {^\s*violation type:} [read $drc]]
    close $drc
}
name_port_nets
write_db $flow_dir/5_3_eco.odb

# Figures on the new extraction
extract $flow_dir/5_3_eco.spef
puts $handle [timing_line after]
puts $handle "cells_changed [llength $changed]"
puts $handle "nets_rerouted [dict size $nets]"
puts $handle "drc_violations $violations"
close $handle
report_checks -path_delay min -corner ff -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $report_dir/5_3_eco_hold.txt
report_checks -path_delay max -corner ss -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $report_dir/5_3_eco_setup.txt
if {$violations > 0} {
    utl::warn FLW 144 "the ECO route leaves $violations violations (see $report_dir/5_3_eco_drc.rpt)"
}
