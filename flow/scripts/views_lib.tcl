# Liberty timing model of the final block at one corner
# Each corner runs in a session of its own. With several corners loaded, the model of one corner
# took the clock-to-output times of another.
set flow_dir $::env(FLOW_DIR)
set views_dir $::env(VIEWS_DIR)
set corner $::env(VIEW_CORNER)
set top $::env(TOP)
suppress_message STA 1212

read_db $flow_dir/6_final.odb

# Libraries
# OpenSTA carries a clock only through combinational arcs, and the PLL view has a rising_edge arc
# from ref_clk to clk_out. The session reads a copy in which that arc is combinational, so that
# core_clk on pll_ref_clk reaches the core with the PLL's delay.
foreach lib $::env(VIEW_LIBS) {
    if {[string match *pll_core_*.lib $lib]} {
        set handle [open $lib]
        set text [read $handle]
        close $handle
        set count [regsub -all {timing_type : rising_edge;} $text \
            "timing_type : combinational;\n        timing_sense : positive_unate;" text]
        if {$count != 1} {
            utl::error FLW 140 "$lib: expected one rising_edge arc on clk_out, found $count"
        }
        set lib $views_dir/lib/[file tail [file rootname $lib]]_model.lib
        file mkdir [file dirname $lib]
        set handle [open $lib w]
        puts -nonewline $handle $text
        close $handle
    }
    read_liberty $lib
}
read_spef $flow_dir/6_final.spef

# Constraints
# The model SDC has no set_driving_cell, since write_timing_model would add the clock port's
# driver to every arc. Any warning stops the session.
tee -variable sdc_messages -quiet {read_sdc flow/sdc/views/model.sdc}
if {[regexp -nocase {warning|error} $sdc_messages]} {
    utl::error FLW 141 "model.sdc:\n$sdc_messages"
}

# Models of the two legs of the core clock mux
# Each leg is modelled with the mode pin set to it, as on the chip, and the arcs to test_clk are
# then added to those of the PLL leg.
set lib_file $views_dir/${top}_$corner.lib
set_case_analysis 0 [get_ports test_pll_bypass]
write_timing_model -library_name ${top}_$corner -cell_name $top $lib_file.pll
set_case_analysis 1 [get_ports test_pll_bypass]
write_timing_model -library_name ${top}_${corner}_bypass -cell_name $top $lib_file.bypass

# Arcs of each pin: {pin {group ...}}, for the arcs from clock or those of the clock pin
proc pin_arcs {text clock} {
    set arcs {}
    set pin ""
    foreach line [split $text \n] {
        if {[regexp {^    pin\("([^"]+)"\) \{$} $line -> pin]} {
        } elseif {$line eq "      timing() \{"} {
            set group $line\n
        } elseif {[info exists group]} {
            append group $line\n
            if {$line eq "      \}"} {
                set related ""
                regexp {related_pin : "([^"]+)";} $group -> related
                if {$related eq $clock || ($related eq "" && $pin eq $clock)} {
                    dict lappend arcs $pin $group
                }
                unset group
            }
        }
    }
    return $arcs
}

proc read_text {file} {
    set handle [open $file]
    set text [read $handle]
    close $handle
    file delete $file
    return $text
}

set pll_text [read_text $lib_file.pll]
set bypass_arcs [pin_arcs [read_text $lib_file.bypass] test_clk]
if {[dict size [pin_arcs $pll_text test_clk]]} {
    utl::error FLW 147 "the PLL leg's model has arcs from test_clk"
}
set merged ""
set pin ""
set added 0
foreach line [split $pll_text \n] {
    regexp {^    pin\("([^"]+)"\) \{$} $line -> pin
    if {$line eq "    \}" && [dict exists $bypass_arcs $pin]} {
        foreach group [dict get $bypass_arcs $pin] {
            append merged $group
            incr added
        }
        dict unset bypass_arcs $pin
    }
    append merged $line\n
}
if {[dict size $bypass_arcs]} {
    utl::error FLW 148 "no pin for the bypass arcs of [dict keys $bypass_arcs]"
}
utl::info FLW 149 "added $added arcs of the bypass leg"
set handle [open $lib_file.raw w]
puts -nonewline $handle [string range $merged 0 end-1]
close $handle

# Forwarded clock
# write_timing_model gives core_clk_out a rising_edge and a falling_edge arc from each clock
# port, each with a made-up value for the output edge that the clock edge never causes (-504 ps
# at SS). Each pair becomes one combinational arc, so that the top's clock runs through the
# model to core_clk_out as it runs through the block.
proc forwarded_clock_arcs {text pin} {
    set start [string first "    pin(\"$pin\") \{\n" $text]
    set end [string first "\n    \}\n" $text $start]
    if {$start < 0 || $end < 0} {
        utl::error FLW 143 "no pin $pin in the model"
    }
    set head ""
    set clocks {}
    set arcs 0
    foreach line [split [string range $text $start [expr {$end - 1}]] \n] {
        if {$line eq "      timing() \{"} {
            set clock ""
            set type ""
            incr arcs
        } elseif {[regexp {^        related_pin : "([^"]+)";} $line -> clock]} {
            if {$clock ni $clocks} {
                lappend clocks $clock
            }
        } elseif {[regexp {^        timing_type : (\w+);} $line -> type]} {
        } elseif {[regexp {^        (\w+)\(\w+\) \{$} $line -> name]} {
            set group $line\n
        } elseif {[info exists group]} {
            append group $line\n
            if {$line eq "        \}"} {
                dict set groups $clock $type $name $group
                unset group
            }
        } elseif {!$arcs} {
            append head $line\n
        }
    }
    set block $head
    foreach clock $clocks {
        append block "      timing() \{\n        related_pin : \"$clock\";\n        timing_sense : positive_unate;\n        timing_type : combinational;\n"
        foreach {type name} {rising_edge cell_rise rising_edge rise_transition falling_edge cell_fall falling_edge fall_transition} {
            if {![dict exists $groups $clock $type $name]} {
                utl::error FLW 145 "$pin has no $type $name from $clock"
            }
            append block [dict get $groups $clock $type $name]
        }
        append block "      \}\n"
    }
    utl::info FLW 146 "$pin: $arcs edge arcs from [join $clocks {, }] made combinational"
    return [string range $text 0 [expr {$start - 1}]]$block[string range $text $end end]
}

# Header
set handle [open $lib_file.raw]
set text [forwarded_clock_arcs [read $handle] core_clk_out]
close $handle
set handle [open $lib_file w]
puts $handle "/* Generated by make views (flow/scripts/views_lib.tcl) from the final database, corner $corner */"
puts -nonewline $handle $text
close $handle
file delete $lib_file.raw
utl::info FLW 142 "wrote $lib_file"

# Early model
# write_timing_model writes every clock-to-output arc from the late arrival alone, and the top
# would take it for hold too. The kit gives each input pin a capacitance range, and the early
# analysis loads every net with its low end, so the early arrival at an output comes tens of
# picoseconds sooner. The early model is a copy of the late one in which each clock-to-output
# table is moved down by the block's own late minus early arrival at that pin, for each launch
# clock and output edge. Its tables keep the late load slope and output transitions. The top
# reads it with read_liberty -min beside the late model.
proc numbers {text} {
    return [regexp -all -inline {[-+0-9.eE]+} [string map {, " "} $text]]
}

# Linear in the load, and extrapolated beyond the ends as OpenSTA does
proc table_at {index values load} {
    set last [expr {[llength $index] - 1}]
    set upper 1
    while {$upper < $last && $load > [lindex $index $upper]} {
        incr upper
    }
    set x0 [lindex $index [expr {$upper - 1}]]
    set x1 [lindex $index $upper]
    set y0 [lindex $values [expr {$upper - 1}]]
    set y1 [lindex $values $upper]
    return [expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}]
}

# Clock-to-output tables of the late model: {pin related table} -> {type load index values}
set handle [open $lib_file]
set late_text [read $handle]
close $handle
set tables {}
set pin ""
foreach line [split $late_text \n] {
    if {[regexp {^    pin\("([^"]+)"\) \{$} $line -> pin]} {
        set load ""
    } elseif {[regexp {^      capacitance : ([-0-9.eE]+);$} $line -> load]} {
    } elseif {$line eq "      timing() \{"} {
        set related ""
        set type ""
    } elseif {[regexp {^        related_pin : "([^"]+)";$} $line -> related]} {
    } elseif {[regexp {^        timing_type : (\w+);$} $line -> type]} {
        if {$type eq "falling_edge" || ($type eq "combinational" && $pin ne "core_clk_out")} {
            utl::error FLW 150 "$pin has a $type arc from $related, which the early model does not cover"
        }
    } elseif {[regexp {^        (\w+)\(\w+\) \{$} $line -> table]} {
    } elseif {[regexp {^          index_1\("([^"]*)"\);$} $line -> index]} {
    } elseif {[regexp {^          values\("([^"]*)"\);$} $line -> values]} {
        if {$table in {cell_rise cell_fall} && $type in {rising_edge combinational}} {
            dict set tables [list $pin $related $table] [list $type $load [numbers $index] [numbers $values]]
        }
    }
}

# Latest or earliest arrival of one output edge after the launching clock edge (ps)
# The paths are read at the port as write_timing_model reads them, so the false path to
# scan_out of the model SDC does not hide them.
proc launch_delay {port edge delay clock clock_edge} {
    set launch [lindex [[get_clocks $clock] waveform] [expr {$clock_edge eq "fall"}]]
    set mark [expr {$clock_edge eq "rise" ? "^" : "v"}]
    set worst ""
    foreach vertex [[sta::get_port_pin [get_ports $port]] vertices] {
        set iterator [$vertex path_iterator $edge $delay]
        while {[$iterator has_next]} {
            set path [$iterator next]
            if {![regexp {^\S+ \S+ \S+ (\S+) ([\^v]) } [$path tag] -> name path_mark]
                || $name ne $clock || $path_mark ne $mark} {
                continue
            }
            set value [expr {([$path arrival] - $launch) * 1e12}]
            if {$worst eq "" || ($delay eq "max" ? $value > $worst : $value < $worst)} {
                set worst $value
            }
        }
        $iterator finish
    }
    return $worst
}

# Shifts, with the leg of the clock mux set as each arc was modelled
# The late table at the pin's own load must give the late arrival, or the arc is not the one
# timed here.
set shifts {}
set largest 0.0
foreach {bypass clocks} {0 {core_clk fabric_clk} 1 {core_clk_bypass}} {
    set_case_analysis $bypass [get_ports test_pll_bypass]
    sta::find_timing
    foreach clock $clocks {
        set port [get_name [get_property [get_clocks $clock] sources]]
        dict for {key table} $tables {
            lassign $key pin related name
            if {$related ne $port} {
                continue
            }
            lassign $table type load index values
            set edge [expr {$name eq "cell_rise" ? "rise" : "fall"}]
            # The forwarded clock falls after the falling clock edge.
            set clock_edge [expr {$type eq "combinational" ? $edge : "rise"}]
            set late [launch_delay $pin $edge max $clock $clock_edge]
            set early [launch_delay $pin $edge min $clock $clock_edge]
            if {$late eq "" || $early eq ""} {
                utl::error FLW 151 "$pin: no $edge path from $clock"
            }
            set modelled [table_at $index $values $load]
            if {abs($modelled - $late) > 0.1} {
                utl::error FLW 152 [format "%s %s from %s: late model %.2f ps at %.4f fF, block %.2f ps" \
                    $pin $edge $clock $modelled $load $late]
            }
            set shift [expr {$late - $early}]
            if {$shift < -0.01} {
                utl::error FLW 153 [format "%s %s from %s: early arrival %.2f ps after the late one" \
                    $pin $edge $clock [expr {-$shift}]]
            }
            dict set shifts $key [expr {max($shift, 0.0)}]
            set largest [expr {max($largest, $shift)}]
        }
    }
}
if {[dict size $shifts] != [dict size $tables]} {
    utl::error FLW 154 "[expr {[dict size $tables] - [dict size $shifts]}] clock-to-output tables have no launch clock"
}

# Early copy of the late text
set early_file $views_dir/${top}_${corner}_early.lib
set early_text ""
foreach line [split $late_text \n] {
    if {[regexp {^    pin\("([^"]+)"\) \{$} $line -> pin]} {
    } elseif {$line eq "      timing() \{"} {
        set related ""
    } elseif {[regexp {^        related_pin : "([^"]+)";$} $line -> related]} {
    } elseif {[regexp {^        (\w+)\(\w+\) \{$} $line -> table]} {
    } elseif {[regexp {^(          values\(")([^"]*)("\);)$} $line -> head values tail]
              && [dict exists $shifts [list $pin $related $table]]} {
        set shift [dict get $shifts [list $pin $related $table]]
        set moved {}
        foreach value [numbers $values] {
            lappend moved [format %.5f [expr {$value - $shift}]]
        }
        set line $head[join $moved ,]$tail
    } elseif {$line eq "library (${top}_$corner) \{"} {
        set line "library (${top}_${corner}_early) \{"
    } elseif {[string match "/\* Generated by *" $line]} {
        set line "/* Generated by make views (flow/scripts/views_lib.tcl) from the final database, corner $corner, early arcs */"
    }
    append early_text $line\n
}
if {![string match "*library (${top}_${corner}_early) \{*" $early_text]} {
    utl::error FLW 155 "no library group ${top}_$corner in $lib_file"
}
set handle [open $early_file w]
puts -nonewline $handle [string range $early_text 0 end-1]
close $handle
utl::info FLW 156 [format "wrote %s, %d clock-to-output tables moved by up to %.2f ps" \
    $early_file [dict size $shifts] $largest]
