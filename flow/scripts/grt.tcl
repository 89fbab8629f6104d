# Global route and repair on its parasitics
source flow/scripts/open.tcl
source flow/scripts/port_nets.tcl
source flow/scripts/clock_detours.tcl

read_db $flow_dir/4_2_shift.odb
set ::clock_tree_built 1
read_mode func
set_parasitics
foreach pattern $::env(DONT_USE) {
    set_dont_use [get_lib_cells -quiet */$pattern]
}
set block [ord::get_db_block]

# PLL pins on their tracks
# Every routing layer of the kit is RIGHTWAYONGRIDONLY and RECTONLY, so a macro pin one wire
# wide can only be reached by a wire on its own track. The macro placement moves the PLL onto
# the M5 tracks. Off them the detailed router finds no access point for any of its pins and
# stops with DRT-0073 on the first, so the placement is checked here before any routing.
set pll [$block findInst u_pll]
set off_track {}
foreach iterm [$pll getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} {
        continue
    }
    set layer [[lindex [[lindex [$mterm getMPins] 0] getGeometry] 0] getTechLayer]
    set box [$iterm getBBox]
    set grid [$block findTrackGrid $layer]
    if {[$layer getDirection] eq "VERTICAL"} {
        set centre [expr {([$box xMin] + [$box xMax]) / 2}]
        set width [$box dx]
        lassign [$grid getGridPatternX 0] origin count step
    } else {
        set centre [expr {([$box yMin] + [$box yMax]) / 2}]
        set width [$box dy]
        lassign [$grid getGridPatternY 0] origin count step
    }
    set offset [expr {($centre - $origin) % $step}]
    if {$offset || $width != [$layer getWidth]} {
        lappend off_track "[$mterm getName] ([$layer getName], [ord::dbu_to_microns $offset] um off)"
    }
}
if {[llength $off_track]} {
    utl::error FLW 105 "[llength $off_track] PLL pins are off their routing tracks, so the router cannot reach them.\
        Move the PLL onto the M5 tracks: [join [lrange $off_track 0 3] {, }]"
}
utl::info FLW 106 "every PLL signal pin lies on a routing track"

# Clock rules
# The tree builder gives the root net of every tree a double-spacing rule, the trees below the
# clock gates included (233 nets in run flow4). Where a rule's net crosses an overflowing gcell,
# the router drops that one rule and runs all its rip-up rounds again (GRT-0273), so the route
# of run flow4 had not ended after 108 minutes. Without the rules it ended in 2 min 22 s with 3 rounds. The
# clock nets keep default width and spacing.
set ndr_nets 0
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
        incr ndr_nets
    }
}
utl::info FLW 107 "non-default rules taken off $ndr_nets clock nets"

# Routing layers
# Signals route on M2 to M7 and reach their M1 pins through vias. The clock keeps to M4 and
# above, as its tree was estimated. M8 and M9 carry only power.
set_routing_layers -signal M2-M7 -clock M4-M7

# Layer adjustments
# They derate the router's capacity only, and the placer never sees them. The overflow of the
# first trials was horizontal, on M4 and M6 over the C macros and the north tier, where M6 is the
# only horizontal layer left above the SRAMs, so M4 and M6 keep most of their tracks. M2 carries
# the pin access of every cell and keeps the largest reserve.
set_global_routing_layer_adjustment M2 0.25
set_global_routing_layer_adjustment M3 0.15
set_global_routing_layer_adjustment M4 0.10
set_global_routing_layer_adjustment M5 0.15
set_global_routing_layer_adjustment M6 0.05
set_global_routing_layer_adjustment M7 0.15

# Overflow of the last global route
# The router prints its congestion table only in verbose mode, and an incremental route writes
# no congestion report, so the overflow is summed from the markers that the router leaves in the
# database, one for each overflowing gcell. Where it reports congestion (GRT-0115) but leaves no
# markers, the overflow is unknown and is reported so. The router keeps at most 10,000 markers, so
# a larger count is a lower bound.
proc route_overflow {command} {
    set block [ord::get_db_block]
    set category [$block findMarkerCategory "Global route"]
    if {$category ne "NULL"} {
        odb::dbMarkerCategory_destroy $category
    }
    tee -variable ::route_messages -quiet $command
    puts $::route_messages
    set congested [regexp {GRT-0115} $::route_messages]
    set overflow 0
    set category [$block findMarkerCategory "Global route"]
    if {$category ne "NULL"} {
        foreach kind [$category getMarkerCategories] {
            foreach marker [$kind getMarkers] {
                if {[regexp {overflow:(\d+)} [$marker getComment] -> count]} {
                    incr overflow $count
                }
            }
        }
    }
    if {$category ne "NULL" && [$category getMarkerCount] >= [$category getMaxMarkers]} {
        utl::warn FLW 108 "the router kept only [$category getMaxMarkers] congestion markers, so the overflow is at least $overflow"
    }
    if {$congested && $overflow == 0} {
        utl::warn FLW 100 "the router reports congestion but left no overflow markers, so the overflow is unknown"
        return unknown
    }
    return $overflow
}

# Global route
# The router's own rip-up rounds cost about a minute each at this size and cannot remove an
# overflow that the placement leaves, so they are capped. What overflow remains is reported,
# and detailed routing and sign-off judge the result. Timing-driven routing is off: with it the
# first route of run route2 took about 20 minutes against 13 without, for the same rounds.
set iterations $::env(GRT_ITERATIONS)
set first_overflow [route_overflow [list global_route -congestion_report_file $report_dir/5_1_grt_congestion.rpt \
    -congestion_iterations $iterations -critical_nets_percentage 0 -allow_congestion]]
if {$first_overflow ne "0"} {
    utl::warn FLW 101 "global route leaves an overflow of $first_overflow (see $report_dir/5_1_grt_congestion.rpt)"
}

# Repair on global route parasitics
# Hold is repaired first, on the placement's estimate, with scan_en free as at the clock tree
# stage: on the global route's parasitics the resizer routes each new hold buffer's nets again
# at once (updateDirtyRoutes under makeHoldDelay in a debugger backtrace), and run route8's hold
# repair had not ended after 45 minutes for 2,370 endpoints. Hold paths are short, so the
# estimate serves. The repair keeps 100 ps of setup slack on the estimate: in run route8 it put
# two HB4xp67 delay cells (190 ps at sign-off) on the read mux register's path to the pair
# table's write data, where the estimate saw slack that the global route did not, after the
# setup repair had taken that path to -21.5 ps, and the stage ended at -247.5 ps. The kit's
# delay cells (HB*xp67), which the platform bars elsewhere, may serve. Slew and setup are then
# repaired on the global route's parasitics, and the incremental route routes every net that the
# repairs and the legalisation changed. With the global route of run route6 (overflow 639) the
# setup repair had not ended in 40 minutes (runs route2 and route3), so the repair runs only on a
# route that overflows little.
if {$first_overflow ne "unknown" && $first_overflow <= $::env(GRT_REPAIR_OVERFLOW)} {
    global_route -start_incremental
    estimate_parasitics -placement
    unset_case_analysis [get_ports scan_en]
    unset_dont_use [get_lib_cells -quiet */HB*xp67_ASAP7_75t_*]
    if {[catch {repair_timing -hold -hold_margin 5 -setup_margin 100 -max_buffer_percent 10} message]} {
        utl::warn FLW 109 "hold repair stopped: $message"
    }
    foreach pattern $::env(DONT_USE) {
        set_dont_use [get_lib_cells -quiet */$pattern]
    }
    set_case_analysis 0 [get_ports scan_en]
    detailed_placement
    set hold_overflow [route_overflow {global_route -end_incremental -allow_congestion}]
    utl::info FLW 113 "hold repair done, overflow $hold_overflow after the incremental route"
    estimate_parasitics -global_routing
    repair_design
    repair_timing -setup -repair_tns 0 -max_passes 2
    global_route -start_incremental
    detailed_placement
    set repaired_overflow [route_overflow {global_route -end_incremental -allow_congestion}]
    utl::info FLW 103 "repair on the global route done, overflow $repaired_overflow after the incremental route"
} else {
    set repaired_overflow "not repaired"
    utl::warn FLW 104 "global route overflow $first_overflow over $::env(GRT_REPAIR_OVERFLOW): no repair on its parasitics"
}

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
puts $handle "overflow $first_overflow"
puts $handle "overflow_after_repair $repaired_overflow"
set detours [concat [clock_detours 20.0] {{0.0 none}}]
puts $handle [format "clock_nets_detoured_over_20um %d worst_um %.1f %s" [expr {[llength $detours] - 1}] \
    [lindex $detours 0 0] [lindex $detours 0 1]]
close $handle
report_checks -path_delay min -corner ff -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $report_dir/5_1_grt_hold.txt
name_port_nets
write_db $flow_dir/5_1_grt.odb

