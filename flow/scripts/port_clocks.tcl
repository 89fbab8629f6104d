# Port register clocks
# Clock pins of the registers among a list of cells, the mean of their arrivals, and the late
# ones moved from behind a split buffer of the tree to the buffer's input net (ECO stage).
proc register_clock_pins {cells} {
    set pins {}
    foreach cell $cells {
        set pin [get_pins -quiet [get_full_name $cell]/CLK]
        if {$pin ne ""} {
            dict set pins [get_full_name $pin] $pin
        }
    }
    return [dict values $pins]
}
proc clock_pin_mean {pins} {
    set sum 0.0
    foreach pin $pins {
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
            utl::error FLW 162 "no clock arrival at [get_full_name $pin]"
        }
        set sum [expr {$sum + $arrival}]
    }
    return [expr {$sum / [llength $pins]}]
}
proc retap_late_port_registers {pins} {
    set mean [clock_pin_mean $pins]
    set late {}
    foreach pin $pins {
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival > $mean + 30.0} {
            lappend late [list $pin $arrival]
        }
    }
    set moved 0
    set removed 0
    foreach entry $late {
        lassign $entry pin arrival
        set iterm [sta::sta_to_db_pin $pin]
        set net [$iterm getNet]
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match clock_split* [[$driver getInst] getName]]} {
            utl::warn FLW 163 [format "port register clock %s is %.1f ps after the mean, behind no split buffer" \
                [get_full_name $pin] [expr {$arrival - $mean}]]
            continue
        }
        set buffer [$driver getInst]
        set input [[$buffer findITerm A] getNet]
        $iterm disconnect
        $iterm connect $input
        incr moved
        utl::info FLW 164 [format "port register clock %s was %.1f ps after the mean: moved before %s" \
            [get_full_name $pin] [expr {$arrival - $mean}] [$buffer getName]]
        if {[llength [$net getITerms]] == 1} {
            odb::dbInst_destroy $buffer
            odb::dbNet_destroy $net
            incr removed
        }
    }
    return [list $moved $removed]
}
