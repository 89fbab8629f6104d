# ECO on the routed database: timing repair and the nets at routing violations
source flow/scripts/open.tcl
source flow/scripts/port_nets.tcl
source flow/scripts/clock_leaves.tcl
source flow/scripts/port_clocks.tcl
source flow/scripts/eco_figures.tcl
source flow/scripts/route_settings.tcl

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
# The extractor rewrites every wire that it reads and drops the router's patches on the way
# (the min-area extensions), which a kept wire still needs. Each signal wire is copied first,
# and the copies take the wires' places after the extraction.
set copies {}
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        set copy [odb::dbWire_create $block]
        $copy append $wire
        lappend copies $net $copy
    }
}
extract $flow_dir/5_3_eco_before.spef
foreach {net copy} $copies {
    odb::dbWire_destroy [$net getWire]
    $copy attach $net
}
set handle [open $report_dir/5_3_eco.txt w]
puts $handle [timing_line before]
puts $handle [electrical_line before]
flush $handle

# Pins of a signal net, by instance and pin name
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
        lappend pins "PIN/[$bterm getName]"
    }
    return [lsort $pins]
}

# Cells and nets before the repair
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set before_pins {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        dict set before_pins [$net getName] [net_pins $net]
    }
}

# Repair
# Unchanged cells are locked through the legalisation, so that only new and resized cells move
# and the routing of the rest stands. The incremental global route gets the layers and capacity
# adjustments of the global route stage: without them, run route11's repair nets took detours
# of up to 730 um.
set_route_settings
global_route -start_incremental

# The legaliser's grid is set up by a placement check. Without it insert_buffer stopped with a
# floating point exception in the legaliser.
tee -variable ::placement_messages -quiet {check_placement -verbose}
if {[regexp -nocase {violation|error|fail} $::placement_messages]} {
    utl::error FLW 148 "check_placement failed on the routed database:\n$::placement_messages"
}

# Timing repair on the routed database
# Its steps stand in eco_repair.tcl. With ECO_REPAIR at 0 the stage repairs nothing and only the
# nets at the detailed route's violations are routed again.
set added 0
if {$::env(ECO_REPAIR)} {
    source flow/scripts/eco_repair.tcl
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
# Every net on a new, resized or moved cell loses its wires, and so does every net whose pins
# changed: a removed buffer leaves its surviving net with loads that its wires never reached,
# and a pin swap moves a net to another pin of an unchanged cell. The incremental global route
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
foreach net [$block getNets] {
    set name [$net getName]
    if {[$net getSigType] in {POWER GROUND} || [dict exists $nets $name]} {
        continue
    }
    if {![dict exists $before_pins $name] || [dict get $before_pins $name] ne [net_pins $net]} {
        dict set nets $name $net
    }
}

# Nets at the detailed route's violations
# Every net that the detailed route's report names at a violation loses its wires too, and is
# routed again with the changed nets. Run route18 ended with 28 violations, 27 of them in one
# window at bank 0's C macro pin edge (17 M6 shorts).
set drc_report $report_dir/5_2_route_drc.rpt
if {![file readable $drc_report]} {
    utl::error FLW 216 "no detailed route report $drc_report"
}
set drc_handle [open $drc_report]
set drc_text [read $drc_handle]
close $drc_handle
set drc_markers [regexp -all -line {^\s*violation type:} $drc_text]
set drc_nets 0
foreach {line sources} [regexp -all -inline -line {^\s*srcs:(.*)$} $drc_text] {
    foreach source [regexp -all -inline {\S+} $sources] {
        if {![string match net:* $source]} {
            continue
        }
        set name [string range $source 4 end]
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            set net [$block findNet [string map {\\ {}} $name]]
        }
        if {$net eq "NULL"} {
            utl::error FLW 217 "net $name of $drc_report is not in the database"
        }
        if {[$net getSigType] ni {POWER GROUND} && ![dict exists $nets [$net getName]]} {
            dict set nets [$net getName] $net
            incr drc_nets
        }
    }
}
utl::info FLW 218 "$drc_markers detailed route violations, $drc_nets more nets at them lose their wires"

foreach net [dict values $nets] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}

# Kept wires
# The incremental global route destroys the wires of every net that it routes again, and it
# routes again each net of a cell swapped to another threshold voltage. Every wire left is
# detached through the route and attached again after it.
set detached {}
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        $wire detach
        lappend detached $net $wire
    }
}
global_route -end_incremental -allow_congestion
foreach {net wire} $detached {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    $wire attach $net
}
utl::info FLW 143 "[llength $changed] cells changed, [dict size $nets] nets rerouted,\
    [expr {[llength $detached] / 2}] wires kept through the incremental global route"

name_port_nets
write_db $flow_dir/5_3_eco_placed.odb
puts $handle "clock_leaf_buffers $added"
puts $handle "cells_changed [llength $changed]"
puts $handle "nets_rerouted [dict size $nets]"
puts $handle "route_violation_nets $drc_nets markers $drc_markers"
close $handle
