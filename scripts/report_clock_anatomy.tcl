# Core clock tree of one database at SS (env ODB, optional SPEF, LAUNCH, CAPTURE)

source flow/scripts/open.tcl

read_db $::env(ODB)
set ::clock_tree_built 1
read_mode func
# Only the slow corner is measured, so only it gets the extracted parasitics.
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    read_spef -corner ss $::env(SPEF)
    set parasitics "SPEF $::env(SPEF) at ss"
} else {
    set_parasitics
    estimate_parasitics -placement
    set parasitics "placement estimate"
}
sta::worst_slack_cmd max
set block [ord::get_db_block]
puts "database $::env(ODB), parasitics: $parasitics"
puts "times in ps at ss, midway between early and late as the flow's clock figures count them"

proc add {name key value} {
    upvar $name table
    dict set table $key [expr {([dict exists $table $key] ? [dict get $table $key] : 0.0) + $value}]
}

proc um {dbu} {
    return [ord::dbu_to_microns $dbu]
}

# Arrival and slew of one pin
proc arrival {pin} {
    if {[info exists ::arrivals($pin)]} {
        return $::arrivals($pin)
    }
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    set ::arrivals($pin) [expr {[dict exists $times core_clk ss] ? 1e12 * [dict get $times core_clk ss] : "nan"}]
    return $::arrivals($pin)
}

proc sta_pin {iterm} {
    return [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc db_arrival {iterm} {
    return [arrival [sta_pin $iterm]]
}

proc db_slew {iterm} {
    return [get_property [sta_pin $iterm] slew_max]
}

# Net length, load and fanout
proc net_figures {net} {
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] ok x y
        lappend xs $x
        lappend ys $y
    }
    set hpwl [um [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
    set sta_net [sta::find_net [$net getName]]
    set cap [expr {1e15 * [$sta_net capacitance [sta::cmd_scene] max]}]
    set wire_cap [expr {1e15 * [$sta_net wire_capacitance [sta::cmd_scene] max]}]
    return [list $hpwl $wire_cap $cap [expr {[llength [$net getITerms]] - 1}]]
}

# Clock root, the bypass mux
set pll_net [get_nets -of_objects [get_property [get_clocks core_clk] sources]]
foreach pin [get_pins -of_objects $pll_net -filter "direction == input"] {
    if {[string match AO22* [get_property [get_cells -of_objects $pin] ref_name]]} {
        set root_pin [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == output"]
    }
}
set root_iterm [sta::sta_to_db_pin $root_pin]
set root_inst [$root_iterm getInst]
set root [arrival $root_pin]
puts [format "root %s, arrival %.1f" [get_full_name $root_pin] $root]

# Stages from the root to one clock pin: {input output} per cell, root first
proc stages {iterm} {
    set found {}
    while {1} {
        set driver [[$iterm getNet] getFirstOutput]
        if {$driver eq "NULL" || [$driver getInst] eq $::root_inst} {
            break
        }
        set inst [$driver getInst]
        set input [$inst findITerm A]
        if {$input eq "NULL"} {
            set input [$inst findITerm CLK]
        }
        set found [linsert $found 0 [list $input $driver]]
        set iterm $input
    }
    return $found
}

proc stage_kind {inst} {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    foreach {pattern kind} {clkbuf_leaf* leaf clkbuf_regs* "register root" clkbuf* trunk delaybuf* "delay chain"
                            clock_delay* "gate delay" clock_split* "leaf split" wire* "repair buffer"
                            load_slew* "repair buffer" place* "repair buffer"} {
        if {[string match $pattern $name]} {
            return $kind
        }
    }
    return [expr {[string match ICG* $master] ? "clock gate" : "other"}]
}

proc print_path {title iterm} {
    puts "\n$title: [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    puts [format "  %-44s %-22s %-13s %7s %6s %6s %6s %7s %7s %5s %6s" \
        cell master kind arrival cell wire slew hpwl wire_cap fanout cap]
    set previous $::root
    set previous_output $::root_iterm
    foreach stage [concat [stages $iterm] [list [list $iterm ""]]] {
        lassign $stage input output
        set at_input [db_arrival $input]
        set wire [expr {$at_input - $previous}]
        lassign [net_figures [$input getNet]] hpwl wire_cap cap fanout
        if {$output eq ""} {
            puts [format "  %-44s %-22s %-13s %7.1f %6s %6.1f %6.1f %6.1f %7.1f %5d %6.1f" \
                "sink" "" "" [expr {$at_input - $::root}] "" $wire [db_slew $input] $hpwl $wire_cap $fanout $cap]
            break
        }
        set inst [$output getInst]
        set at_output [db_arrival $output]
        puts [format "  %-44s %-22s %-13s %7.1f %6.1f %6.1f %6.1f %6.1f %7.1f %5d %6.1f" \
            [$inst getName] [[$inst getMaster] getName] [stage_kind $inst] [expr {$at_input - $::root}] \
            [expr {$at_output - $at_input}] $wire [db_slew $output] $hpwl $wire_cap $fanout $cap]
        set previous $at_output
    }
    puts "  (wire: delay of the net into the cell; hpwl, wire_cap, fanout, cap: that net, in um and fF; slew at the cell's output)"
}

proc summary {label values} {
    set sorted [lsort -real $values]
    set count [llength $sorted]
    set mean [expr {[tcl::mathop::+ 0.0 {*}$sorted] / $count}]
    puts [format "%-28s %6d mean %6.1f min %6.1f max %6.1f spread %6.1f median %6.1f" $label $count \
        $mean [lindex $sorted 0] [lindex $sorted end] [expr {[lindex $sorted end] - [lindex $sorted 0]}] \
        [lindex $sorted [expr {$count / 2}]]]
}

# Register and SRAM clock pins
set registers {}
dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] core_clk] {
    dict set registers [sta::sta_to_db_pin $pin] [expr {1e12 * [dict get $corners ss] - $root}]
}
set srams {}
foreach inst [$block getInsts] {
    if {[string match fakeram* [[$inst getMaster] getName]]} {
        set clock [$inst findITerm clk]
        dict set srams $clock [expr {[db_arrival $clock] - $root}]
    }
}

puts "\nInsertion delay from the root"
summary registers [dict values $registers]
summary "SRAM clock pins" [dict values $srams]
set mean [expr {[tcl::mathop::+ 0.0 {*}[dict values $registers]] / [dict size $registers]}]
set bins {}
foreach value [dict values $registers] {
    dict incr bins [expr {int(floor($value / 20.0)) * 20}]
}
foreach bin [lsort -integer [dict keys $bins]] {
    puts [format "  registers %4d to %4d ps: %5d" $bin [expr {$bin + 20}] [dict get $bins $bin]]
}
dict for {pin value} $srams {
    puts [format "  %-30s %6.1f" [[$pin getInst] getName] $value]
}

# Where the insertion delay goes
# Each register's path is cut into its cells and the wires into them, and both are averaged over
# the registers by the kind of cell.
set shares {}
set typical ""
set latest ""
set earliest ""
dict for {iterm value} $registers {
    set previous $root
    foreach stage [concat [stages $iterm] [list [list $iterm ""]]] {
        lassign $stage input output
        set at_input [db_arrival $input]
        add shares wires [expr {$at_input - $previous}]
        if {$output ne ""} {
            set at_output [db_arrival $output]
            add shares [stage_kind [$output getInst]] [expr {$at_output - $at_input}]
            set previous $at_output
        }
    }
    if {$typical eq "" || abs($value - $mean) < abs([dict get $registers $typical] - $mean)} {
        set typical $iterm
    }
    if {$latest eq "" || $value > [dict get $registers $latest]} {
        set latest $iterm
    }
    if {$earliest eq "" || $value < [dict get $registers $earliest]} {
        set earliest $iterm
    }
}
puts "\nMean insertion delay per register by stage kind"
dict for {kind total} $shares {
    puts [format "  %-16s %6.1f" $kind [expr {$total / [dict size $registers]}]]
}

print_path "Typical register (nearest the mean)" $typical
print_path "Latest register" $latest
print_path "Earliest register" $earliest
set latest_sram ""
dict for {pin value} $srams {
    if {$latest_sram eq "" || $value > [dict get $srams $latest_sram]} {
        set latest_sram $pin
    }
}
print_path "Latest SRAM" $latest_sram

# Clock gates
# A register belongs to the nearest gate above it.
set gates {}
dict for {iterm value} $registers {
    set gate ungated
    foreach stage [lreverse [stages $iterm]] {
        set inst [[lindex $stage 1] getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            set gate [$inst getName]
            break
        }
    }
    lassign [$iterm getAvgXY] ok x y
    dict lappend gates $gate [list $value $x $y $iterm]
}
puts [format "\nClock gates, by mean sink arrival (all registers: %.1f from the root)" $mean]
puts [format "  %-52s %5s %7s %7s %7s %7s %7s %7s %6s" gate sinks span_x span_y at_clk to_sinks mean min max]
set rows {}
dict for {gate sinks} $gates {
    set values [lmap s $sinks {lindex $s 0}]
    set xs [lmap s $sinks {lindex $s 1}]
    set ys [lmap s $sinks {lindex $s 2}]
    set gate_mean [expr {[tcl::mathop::+ 0.0 {*}$values] / [llength $values]}]
    set at_clock 0.0
    if {$gate ne "ungated"} {
        set at_clock [expr {[db_arrival [[$block findInst $gate] findITerm CLK]] - $root}]
    }
    lappend rows [list $gate [llength $sinks] [um [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]] \
        [um [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]] $at_clock \
        [expr {$gate_mean - $at_clock}] $gate_mean [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}
foreach row [lsort -real -decreasing -index 6 $rows] {
    puts [format "  %-52s %5d %7.1f %7.1f %7.1f %7.1f %7.1f %7.1f %6.1f" {*}$row]
}
puts "  (span: bounding box of the sinks in um; at_clk: arrival at the gate's CLK, 0 for the ungated registers;\n   to_sinks: mean sink less at_clk)"
set ranked [lsort -real -decreasing -index 6 [lmap row $rows {expr {[lindex $row 0] eq "ungated" ? [continue] : $row}}]]
set latest_gate [lindex $ranked 0 0]
set earliest_gate [lindex $ranked end 0]
print_path "Latest sink of the latest gate" [lindex [lsort -real -decreasing -index 0 [dict get $gates $latest_gate]] 0 3]
print_path "Earliest sink of the earliest gate" [lindex [lsort -real -index 0 [dict get $gates $earliest_gate]] 0 3]

# Leaf nets, by the worst slew at their register clock pins
set leaves {}
dict for {iterm value} $registers {
    set net [$iterm getNet]
    set slew [db_slew $iterm]
    if {![dict exists $leaves $net] || [dict get $leaves $net] < $slew} {
        dict set leaves $net $slew
    }
}
puts "\nLeaf nets, [dict size $leaves] in all, the 30 with the worst sink slew"
puts [format "  %-48s %-22s %6s %6s %7s %6s %6s" net driver fanout hpwl wire_cap cap slew]
set rows {}
dict for {net slew} $leaves {
    lappend rows [list $net $slew]
}
foreach row [lrange [lsort -real -decreasing -index 1 $rows] 0 29] {
    lassign $row net slew
    lassign [net_figures $net] hpwl wire_cap cap fanout
    puts [format "  %-48s %-22s %6d %6.1f %7.1f %6.1f %6.1f" [$net getName] \
        [[[[$net getFirstOutput] getInst] getMaster] getName] $fanout $hpwl $wire_cap $cap $slew]
}
set slews [dict values $leaves]
puts [format "  leaf nets with a sink slew over 60 ps: %d, over 80 ps: %d" \
    [llength [lmap s $slews {expr {$s > 60 ? $s : [continue]}}]] [llength [lmap s $slews {expr {$s > 80 ? $s : [continue]}}]]]

# Worst setup path
set launch [expr {[info exists ::env(LAUNCH)] ? $::env(LAUNCH) : {u_state_update.header6_seq_q\[21\]$_DFF_P_}}]
set capture [expr {[info exists ::env(CAPTURE)] ? $::env(CAPTURE) : {u_pair_table.data_b_n_q\[51\]$_DFF_P_}}]
set launch_clock [[$block findInst $launch] findITerm CLK]
set capture_clock [[$block findInst $capture] findITerm CLK]
puts "\nSetup path $launch to $capture"
report_checks -from [get_cells $launch] -to [get_cells $capture] -path_delay max -corner ss \
    -format full_clock_expanded -fields {slew cap fanout} -digits 1
print_path "Launch clock" $launch_clock
print_path "Capture clock" $capture_clock
set shared ""
foreach a [stages $launch_clock] b [stages $capture_clock] {
    if {$a ne $b} {
        break
    }
    set shared [lindex $a 1]
}
if {$shared ne ""} {
    set at_branch [db_arrival $shared]
    puts [format "  branches part at %s (%.1f): launch %.1f and capture %.1f after it" \
        [[$shared getInst] getName] [expr {$at_branch - $root}] \
        [expr {[db_arrival $launch_clock] - $at_branch}] [expr {[db_arrival $capture_clock] - $at_branch}]]
}

# Reset output registers
foreach port {out_core_reset in_core_reset} {
    foreach cell [get_fanin -to [get_ports $port] -startpoints_only -only_cells -flat] {
        set inst [sta::sta_to_db_inst $cell]
        set clock [$inst findITerm CLK]
        if {$clock eq "NULL"} {
            continue
        }
        lassign [$inst getLocation] x y
        set pin_box [[$block findBTerm $port] getBBox]
        puts [format "\n%s: register %s at (%.1f, %.1f) um, port at (%.1f, %.1f) um, clock %.1f from the root (mean %.1f)" \
            $port [$inst getName] [um $x] [um $y] [um [$pin_box xMin]] [um [$pin_box yMin]] \
            [expr {[db_arrival $clock] - $root}] $mean]
        print_path "Clock of $port" $clock
    }
}
