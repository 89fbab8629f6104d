# Long clock leaves: a BUFx8 near each compact group of a leaf net's register clock pins
# Used by the clock tree stage (cts.tcl) and the ECO stage (eco.tcl).

proc sink_groups {sinks} {
    set xs [lmap s $sinks {lindex $s 1}]
    set ys [lmap s $sinks {lindex $s 2}]
    set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $sinks] <= 16 && $dx + $dy <= [ord::microns_to_dbu 30.0]} {
        return [list $sinks]
    }
    set axis [expr {$dx >= $dy ? 1 : 2}]
    set sorted [lsort -integer -index $axis $sinks]
    set half [expr {[llength $sorted] / 2}]
    return [concat [sink_groups [lrange $sorted 0 [expr {$half - 1}]]] [sink_groups [lrange $sorted $half end]]]
}

proc split_clock_leaves {limit_ps} {
    set block [ord::get_db_block]
    set nets {}
    foreach pin [get_pins -hierarchical */CLK] {
        set slew [get_property $pin slew_max]
        if {$slew eq "" || $slew <= $limit_ps} {
            continue
        }
        set net [[sta::sta_to_db_pin $pin] getNet]
        if {![dict exists $nets $net] || [dict get $nets $net] < $slew} {
            dict set nets $net $slew
        }
    }
    set split 0
    set added 0
    dict for {net worst} $nets {
        set sinks {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"} {
                lassign [$iterm getAvgXY] ok x y
                lappend sinks [list $iterm $x $y]
            }
        }
        set groups [sink_groups $sinks]
        if {[llength $groups] < 2} {
            lassign [[$net getFirstOutput] getAvgXY] ok dx dy
            set cx [expr {[tcl::mathop::+ {*}[lmap s $sinks {lindex $s 1}]] / [llength $sinks]}]
            set cy [expr {[tcl::mathop::+ {*}[lmap s $sinks {lindex $s 2}]] / [llength $sinks]}]
            if {abs($cx - $dx) + abs($cy - $dy) < [ord::microns_to_dbu 15.0]} {
                continue
            }
        }
        foreach group $groups {
            set pins [lmap s $group {get_pins [[[lindex $s 0] getInst] getName]/[[[lindex $s 0] getMTerm] getName]}]
            set cx [expr {[tcl::mathop::+ {*}[lmap s $group {lindex $s 1}]] / [llength $group]}]
            set cy [expr {[tcl::mathop::+ {*}[lmap s $group {lindex $s 2}]] / [llength $group]}]
            insert_buffer -buffer_cell BUFx8_ASAP7_75t_L -load_pins $pins \
                -location [list [ord::dbu_to_microns $cx] [ord::dbu_to_microns $cy]] \
                -buffer_name clock_split -net_name clock_split
            incr added
        }
        incr split
        utl::info FLW 93 [format "clock net %s: sink slew %.1f ps, %d sinks in %d groups" [$net getName] $worst [llength $sinks] [llength $groups]]
    }
    return [list [dict size $nets] $split $added]
}
