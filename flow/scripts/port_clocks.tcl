# Port register clocks on the routed database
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

# Arrivals of a clock's registers in ps, by clock pin and corner, from the timer's clock arrivals
proc register_latencies {clock} {
    set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
    if {![dict exists $latencies $clock]} {
        utl::error FLW 220 "$clock reaches no register"
    }
    set times {}
    dict for {pin corners} [dict get $latencies $clock] {
        dict set times [get_full_name $pin] [list [expr {1e12 * [dict get $corners ss]}] \
            [expr {1e12 * [dict get $corners ff]}]]
    }
    return $times
}

# Clock gate above a register's clock pin, through the tree's buffers, or tree when none
proc clock_gate_of {iterm} {
    set net [$iterm getNet]
    while {[$net getFirstOutput] ne "NULL"} {
        set inst [[$net getFirstOutput] getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            return $inst
        }
        if {![string match BUF* $master]} {
            break
        }
        set net [[$inst findITerm A] getNet]
    }
    return tree
}

# Delay of one BUFx4 delay buffer of the clock tree stage, in ps at SS and FF on the extraction
proc delay_buffer_delay {clock} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match clock_delay* [$inst getName]] || [[$inst getMaster] getName] ne "BUFx4_ASAP7_75t_L"} {
            continue
        }
        set in [::clock_arrival::at_vertex [lindex [[get_pins "[$inst getName]/A"] vertices] 0] rise]
        set out [::clock_arrival::at_vertex [lindex [[get_pins "[$inst getName]/Y"] vertices] 0] rise]
        if {[dict exists $in $clock] && [dict exists $out $clock]} {
            return [list [expr {1e12 * ([dict get $out $clock ss] - [dict get $in $clock ss])}] \
                [expr {1e12 * ([dict get $out $clock ff] - [dict get $in $clock ff])}]]
        }
    }
    utl::error FLW 221 "no clock_delay buffer of $clock to measure"
}

# Port registers far from their clock's mean
# Offsets are taken against the mean of every register of the clock at SS, the corner with
# the larger offsets. A clock gate whose port registers arrive early on average gets delay
# buffers ahead of it, an early ungated port register gets them at its own clock pin, and a
# late one behind the tree stage's delay buffers skips some of them. Counts follow the
# measured delay of one buffer. Returns the gates and registers changed.
proc correct_port_registers {clock cells limit} {
    set times [register_latencies $clock]
    set mean [expr {[tcl::mathop::+ 0.0 {*}[lmap {pin t} $times {lindex $t 0}]] / [dict size $times]}]
    set step [lindex [delay_buffer_delay $clock] 0]
    set gated {}
    set early {}
    set late {}
    foreach pin [register_clock_pins $cells] {
        set name [get_full_name $pin]
        if {![dict exists $times $name]} {
            continue
        }
        set offset [expr {[lindex [dict get $times $name] 0] - $mean}]
        set iterm [sta::sta_to_db_pin $pin]
        set gate [clock_gate_of $iterm]
        if {$gate ne "tree"} {
            dict lappend gated $gate $offset
        } elseif {$offset < -$limit} {
            lappend early $name [expr {int(round(-$offset / $step))}]
        } elseif {$offset > $limit} {
            lappend late $iterm [expr {int(round($offset / $step))}]
        }
    }
    set gates 0
    dict for {gate offsets} $gated {
        set worst [tcl::mathfunc::min {*}$offsets]
        set average [expr {[tcl::mathop::+ 0.0 {*}$offsets] / [llength $offsets]}]
        if {$worst >= -$limit || $average >= 0.0} {
            continue
        }
        set count [expr {int(round(-$average / $step))}]
        utl::info FLW 222 [format "%s: %d port registers %.1f ps from the %s mean on average, at worst %.1f, %d delay buffers ahead" \
            [$gate getName] [llength $offsets] $average $clock $worst $count]
        lassign [$gate getLocation] x y
        for {set i 0} {$i < $count} {incr i} {
            insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [get_pins "[$gate getName]/CLK"] \
                -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
                -buffer_name clock_delay -net_name clock_delay
        }
        incr gates
    }
    set registers 0
    foreach {name count} $early {
        utl::info FLW 225 [format "%s: early, %d delay buffers" $name $count]
        set inst [[ord::get_db_block] findInst [string range $name 0 [expr {[string last / $name] - 1}]]]
        lassign [$inst getLocation] x y
        for {set i 0} {$i < $count} {incr i} {
            insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [get_pins $name] \
                -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
                -buffer_name clock_delay -net_name clock_delay
        }
        incr registers
    }
    foreach {iterm count} $late {
        set net [$iterm getNet]
        set skipped 0
        while {$skipped < $count} {
            set driver [[$iterm getNet] getFirstOutput]
            if {$driver eq "NULL" || ![string match clock_delay* [[$driver getInst] getName]]} {
                break
            }
            set input [[[$driver getInst] findITerm A] getNet]
            $iterm disconnect
            $iterm connect $input
            incr skipped
        }
        utl::info FLW 226 [format "%s/%s: late, %d of %d delay buffers skipped" \
            [[$iterm getInst] getName] [[$iterm getMTerm] getName] $skipped $count]
        if {$skipped > 0} {
            incr registers
        }
    }
    return [list $gates $registers]
}
