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
