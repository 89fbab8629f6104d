# Cells of one database or netlist by kind (env DESIGN, STAGE, LIST, optional PREVIOUS)

set design $::env(DESIGN)
if {[file extension $design] eq ".v"} {
    read_lef $::env(TECH_LEF)
    foreach lef $::env(LEFS) {
        read_lef $lef
    }
    read_verilog $design
    link_design $::env(TOP)
} else {
    read_db $design
}
set block [ord::get_db_block]

# Scan-enable buffers
# repair_design builds the scan_en tree under the resizer's usual names, so its buffers are found
# from the port through buffers.
set scan_buffers {}
set nets [list [[$block findBTerm scan_en] getNet]]
while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
            dict set scan_buffers [$inst getName] 1
            lappend nets [[$inst findITerm Y] getNet]
        }
    }
}

# Kinds by instance name, then by master
proc kind {name master scan_buffers} {
    if {[string match TAPCELL* $master]} {
        return [expr {[string match PHY_EDGE* $name] ? "end caps" : "taps"}]
    }
    if {[string match FILLER* $master] || [string match DECAP* $master]} {
        return fillers
    }
    if {[string match fakeram* $master] || $master eq "pll_core"} {
        return "SRAMs and PLL"
    }
    if {[dict exists $scan_buffers $name]} {
        return "scan-enable buffers"
    }
    foreach {pattern kind} {
        input* "port buffers" output* "port buffers"
        clkbuf* "clock buffers" delaybuf* "clock buffers" clkload* "clock load cells"
        clock_split* "clock leaf buffers" clock_delay* "clock gate delay buffers"
        hold* "hold cells"
        place* "repair buffers, placement" wire* "repair buffers, long wires" load_slew* "repair buffers, slew and fanout"
        rebuffer* "repair buffers, setup" split* "repair buffers, setup"
    } {
        if {[string match $pattern $name]} {
            return $kind
        }
    }
    foreach {pattern kind} {
        ICG* "clock gates" TIE* "tie cells" HB* "hold cells"
        DFF* registers SDF* registers
    } {
        if {[string match $pattern $master]} {
            return $kind
        }
    }
    return "synthesized logic"
}

set previous {}
if {[info exists ::env(PREVIOUS)] && $::env(PREVIOUS) ne ""} {
    set handle [open $::env(PREVIOUS)]
    foreach {name master} [read $handle] {
        dict set previous $name $master
    }
    close $handle
}

set counts {}
set list [open $::env(LIST) w]
set total 0
set resized 0
set vt_swapped 0
set removed [dict size $previous]
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    puts $list [list $name $master]
    dict incr counts [kind $name $master $scan_buffers]
    if {![[$inst getMaster] isBlock] && [[$inst getMaster] getType] ne "CORE_SPACER"} {
        incr total
    }
    if {[dict exists $previous $name]} {
        incr removed -1
        set before [dict get $previous $name]
        if {$before ne $master} {
            incr resized
            # same function and drive, another threshold voltage
            if {[regsub {_ASAP7_75t_\w+$} $before ""] eq [regsub {_ASAP7_75t_\w+$} $master ""]} {
                incr vt_swapped
            }
        }
    }
}
close $list

# Hold chains
# A chain starts at a hold cell whose input is not driven by another hold cell.
set chains 0
foreach inst [$block getInsts] {
    if {[string match hold* [$inst getName]]} {
        set driver [[[$inst findITerm A] getNet] getFirstOutput]
        if {$driver eq "NULL" || ![string match hold* [[$driver getInst] getName]]} {
            incr chains
        }
    }
}

set stage $::env(STAGE)
puts [format "%-10s %-34s %7d" $stage "hold chains" $chains]
foreach kind [lsort [dict keys $counts]] {
    puts [format "%-10s %-34s %7d" $stage $kind [dict get $counts $kind]]
}
puts [format "%-10s %-34s %7d" $stage "cells, as the stage reports count" $total]
if {[dict size $previous]} {
    puts [format "%-10s %-34s %7d" $stage "master changed" $resized]
    puts [format "%-10s %-34s %7d" $stage "of which threshold voltage only" $vt_swapped]
    puts [format "%-10s %-34s %7d" $stage "removed since the previous" $removed]
}
