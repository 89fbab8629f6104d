# Timing repair on the routed database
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

# Clock leaves
# Leaf wires come out longer routed than estimated at the tree stage (run route9: 2 leaf nets
# over 60 ps of sink slew at SS at the tree stage, 14 on the final extraction, and 88 clock
# pins over the sign-off's 60 ps at TT). Each leaf net whose register clock pins see more than
# 60 ps at SS on the extraction is split as in the clock tree stage. SS slew is above TT's,
# so the threshold keeps a margin for the TT limit.
lassign [split_clock_leaves 60.0] slow split added
utl::info FLW 146 "long clock leaves on the extraction: $slow nets over 60 ps, $split split with $added buffers"

# Port register clocks
# On route18's extraction the core clock's port registers read up to 40.2 ps from the mean of
# all its registers at SS, where the clock tree stage's estimate had them within 18.8 ps: the
# ingress gate's registers 26 to 37 ps early, in_core_reset_q 40.2 ps early and out_tlast and
# out_tvalid 38.9 ps late, the last three behind the stage's delay buffers, whose count was set
# on the estimate. Run route12's ECO moved late port registers up to their split buffers' input
# nets and they came out later, since the lateness lay in the leaf above (runs/route12-closure.rst,
# Clocks after the ECO). Here each is corrected by delay buffers counted on the extraction,
# from 25 ps off, which leaves 5 ps of the plan's 30 ps to the sign-off's own extraction. On
# route18's extraction, tried before the run, that took the worst port register from 40.2 to
# 30.0 ps with a limit of 30 ps (second_due_q, 28.6 ps early before).
set core_port_registers [concat \
    [get_fanout -from [get_ports {in_*}] -endpoints_only -only_cells -flat] \
    [get_fanin -to [get_ports {in_tready in_core_reset out_*}] -startpoints_only -only_cells -flat]]
lassign [correct_port_registers core_clk $core_port_registers 25.0] gates registers
utl::info FLW 224 "port register clocks: $gates clock gates and $registers registers corrected"
puts $handle "port_register_clocks gates $gates registers $registers"
flush $handle

# Useful skew
# The worst setup misses end on registers whose two clock branches part right below the mux,
# where on-chip variation over some 550 ps of each branch costs about 80 ps that no data path
# repair can return (runs/route9-anatomy.rst, The worst setup path's clocks). A capture register
# whose own outgoing paths have setup slack to spare gets its clock later instead: its clock pin
# moves behind a string of BUFx4 on its leaf, one per 20 ps needed, as far as its outgoing slack
# allows with 20 ps kept. A later clock takes the same time from the hold slack at the
# register's own data pins, so the string is also bounded by that slack with 10 ps kept, at
# both corners and on the scan input too, which func times with scan_en held (run route13: a
# bound on D at FF alone left 598 hold misses after the skew, worst -86.4 ps at SS; with this
# bound, tried by hand on route13's routed database, 115 registers were skewed against 587).
# Without that bound, in run route12's ECO, the skew and the hold repair met on one path
# (record[139] to data_b_n_q[1]: two skew buffers on the launch clock, a 200 ps hold cell on
# the data), and setup at SS fell from -217.0 to -344.4 ps after the ECO route. Buffers are
# counted up to the need and down to the spare. Port registers keep their clocks for the port
# budgets.
set port_registers {}
foreach cell [concat \
    [get_fanout -from [get_ports {in_* ahb_*}] -endpoints_only -only_cells -flat] \
    [get_fanin -to [get_ports {in_tready in_core_reset out_* ahb_*}] -startpoints_only -only_cells -flat]] {
    dict set port_registers [get_full_name $cell] 1
}
set misses {}
foreach path_end [find_timing_paths -path_delay max -corner ss -slack_max 0 -group_path_count 5000 \
        -endpoint_path_count 1] {
    lappend misses [list [get_property $path_end endpoint] [get_property $path_end slack]]
}
set skew_groups {}
foreach miss $misses {
    lassign $miss pin slack
    set cell [get_cells -quiet -of_objects $pin]
    if {$cell eq ""} {
        continue
    }
    set name [get_full_name $cell]
    if {[dict exists $port_registers $name] || ![string match {*DF*} [get_property $cell ref_name]]} {
        continue
    }
    set clock_pin [get_pins -quiet $name/CLK]
    if {$clock_pin eq ""} {
        continue
    }
    # One path end for each path group the register starts
    set spare 100.0
    foreach outgoing [find_timing_paths -from $clock_pin -path_delay max -corner ss -group_path_count 1] {
        set spare [expr {min($spare, [get_property $outgoing slack] - 20.0)}]
    }
    set data_pins [get_pins -quiet [list $name/D $name/SI]]
    if {$data_pins eq ""} {
        continue
    }
    foreach corner {ff ss} {
        foreach incoming [find_timing_paths -to $data_pins -path_delay min -corner $corner -group_path_count 1] {
            set spare [expr {min($spare, [get_property $incoming slack] - 10.0)}]
        }
    }
    set needed [expr {5.0 - $slack}]
    set buffers [expr {int(floor(min($needed + 19.9, $spare) / 20.0))}]
    if {$buffers < 1} {
        continue
    }
    set leaf [get_full_name [get_nets -of_objects $clock_pin]]
    dict lappend skew_groups "$leaf $buffers" $clock_pin
}
set skewed 0
set skew_buffers 0
dict for {key pins} $skew_groups {
    lassign $key leaf buffers
    set net [get_nets $leaf]
    for {set i 0} {$i < $buffers} {incr i} {
        set first [sta::sta_to_db_pin [lindex $pins 0]]
        lassign [$first getAvgXY] ok x y
        insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $pins \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
            -buffer_name skew_delay -net_name skew_delay
        incr skew_buffers
    }
    incr skewed [llength $pins]
}
utl::info FLW 147 "useful skew: $skewed capture registers later by $skew_buffers buffers"
puts $handle "useful_skew_registers $skewed buffers $skew_buffers"
puts $handle [timing_line skewed]
flush $handle

# Electrical
# Run route9's 474 slew misses at SS, apart from one tie net, were small drivers on routed nets
# longer than the placement estimated: scan flop outputs, x1 gates and the placement repair's
# BUFx2 and BUFx3 on nets of 100 um or more (runs/route9-anatomy.rst, Slew misses). The repair
# runs on the extraction with 10% of margin, with scan_en free so that its buffer tree, which
# func still checks, is repaired too.
# Nets into the shift hold stage's delay cells
# The repairs cannot put a buffer ahead of a dont_touch load (RSZ-3006 on net20356 ahead of
# scan_delay32455 in route18's first ECO), so those nets are held through the repairs, as in the
# global route stage.
set held_nets {}
foreach inst [$block getInsts] {
    if {![$inst isDoNotTouch] || ![string match HB4xp67* [[$inst getMaster] getName]]} {
        continue
    }
    set net [[$inst findITerm A] getNet]
    if {$net ne "NULL" && ![$net isDoNotTouch]} {
        $net setDoNotTouch 1
        lappend held_nets $net
    }
}
utl::info FLW 219 "[llength $held_nets] nets into delay cells held through the repairs"

unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 10 -cap_margin 10
puts $handle [electrical_line repaired]
flush $handle

# Hold first, with scan_en free as in the earlier stages, at both corners on the extracted
# parasitics, keeping 20 ps of setup slack. Setup is repaired after, on the worst path of each
# endpoint.
unset_dont_use [get_lib_cells -quiet */HB*xp67_ASAP7_75t_*]
if {[catch {repair_timing -hold -hold_margin 10 -setup_margin 20 -max_buffer_percent 5} message]} {
    utl::warn FLW 140 "hold repair stopped: $message"
}
foreach pattern $::env(DONT_USE) {
    set_dont_use [get_lib_cells -quiet */$pattern]
}
set_case_analysis 0 [get_ports scan_en]
if {[catch {repair_timing -setup -repair_tns 100 -max_passes 2} message]} {
    utl::warn FLW 141 "setup repair stopped: $message"
}
foreach net $held_nets {
    $net setDoNotTouch 0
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
