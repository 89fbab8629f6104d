# Slew misses of a sign-off max_slew report, classed by their nets (env ODB, SPEF, SLEW_REPORT)

source flow/scripts/open.tcl

read_db $::env(ODB)
set ::clock_tree_built 1
read_mode func
read_spef -corner ss $::env(SPEF)
sta::worst_slack_cmd max
set block [ord::get_db_block]
set long_um [expr {[info exists ::env(LONG_UM)] ? $::env(LONG_UM) : 100.0}]
set high_fanout [expr {[info exists ::env(HIGH_FANOUT)] ? $::env(HIGH_FANOUT) : 16}]

# Misses
# The report lists its worst pin once more above the full list, so pins are kept once.
set misses {}
set handle [open $::env(SLEW_REPORT)]
foreach line [split [read $handle] \n] {
    if {[regexp {^(\S+)\s+([\d.]+)\s+([\d.]+)\s+(-[\d.]+) \(VIOLATED\)} $line -> pin limit slew slack]} {
        dict set misses $pin [list $limit $slew]
    }
}
close $handle
puts "report $::env(SLEW_REPORT): [dict size $misses] pins over their limit"
puts "database $::env(ODB), SPEF $::env(SPEF) at ss"

proc um {dbu} {
    return [ord::dbu_to_microns $dbu]
}

# Instance names in the database escape their brackets, and the report's do not.
proc find_iterm {name} {
    set slash [string last / $name]
    set inst_name [string map {[ \\[ ] \\]} [string range $name 0 [expr {$slash - 1}]]]
    set inst [[ord::get_db_block] findInst $inst_name]
    if {$inst eq "NULL"} {
        error "no instance $inst_name"
    }
    return [$inst findITerm [string range $name [expr {$slash + 1}] end]]
}

proc drive {master} {
    if {[regexp {x(p?)(\d+)(?:p\d+)?[a-z]*_ASAP7} $master -> fraction strength]} {
        return [expr {$fraction eq "p" ? 0 : $strength}]
    }
    return 99
}

# Scan-enable nets, from the port through buffers
set scan_nets {}
set nets [list [[$block findBTerm scan_en] getNet]]
while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    dict set scan_nets $net 1
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            lappend nets [[[$iterm getInst] findITerm Y] getNet]
        }
    }
}

set classes {}
set rows {}
foreach {pin figures} $misses {
    lassign $figures limit slew
    set iterm [find_iterm $pin]
    set net [$iterm getNet]
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
        set driver_inst [$driver getInst]
        set driver_name "[$driver_inst getName]/[[$driver getMTerm] getName]"
        set driver_master [[$driver_inst getMaster] getName]
    } else {
        set driver_name [[lindex [$net getBTerms] 0] getName]
        set driver_master port
    }
    set xs {}
    set ys {}
    foreach other [$net getITerms] {
        lassign [$other getAvgXY] ok x y
        lappend xs $x
        lappend ys $y
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend xs [$box xMin]
        lappend ys [$box yMin]
    }
    set hpwl [um [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
    set fanout [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
    set sta_net [sta::find_net [$net getName]]
    set cap [expr {1e15 * [$sta_net capacitance [sta::cmd_scene] max]}]
    set wire_cap [expr {1e15 * [$sta_net wire_capacitance [sta::cmd_scene] max]}]
    set length $hpwl

    if {[string match TIE* $driver_master]} {
        set class "tie net"
    } elseif {[$net getSigType] eq "CLOCK" || [string match *CLK $pin] || [string match ICG* $driver_master]} {
        set class "clock net"
    } elseif {[dict exists $scan_nets $net]} {
        set class "scan enable"
    } elseif {$fanout >= $high_fanout} {
        set class "fanout $high_fanout or more"
    } elseif {$length >= $long_um} {
        set class "net over $long_um um"
    } elseif {[drive $driver_master] <= 1} {
        set class "x1 or smaller driver"
    } else {
        set class other
    }
    dict lappend classes $class [list $pin $slew $net]
    lappend rows [list $pin $slew $class $driver_name $driver_master $fanout $hpwl $wire_cap $cap [$net getName]]
}

puts "\nClasses, in the order tried (pins, nets, worst slew in ns)"
dict for {class members} $classes {
    set nets {}
    foreach member $members {
        dict set nets [lindex $member 2] 1
    }
    puts [format "  %-24s %5d pins %5d nets  worst %.3f" $class [llength $members] [dict size $nets] \
        [tcl::mathfunc::max {*}[lmap m $members {lindex $m 1}]]]
}

puts "\nDriver masters of the missing pins' nets"
set masters {}
foreach row $rows {
    dict incr masters [regsub {_ASAP7_75t_\w+$} [lindex $row 4] ""]
}
foreach {master count} [lsort -stride 2 -integer -index 1 -decreasing $masters] {
    puts [format "  %-20s %5d" $master $count]
}

# Worst of each class, one pin per net
puts "\nWorst nets of each class"
set format "  %-56s %6s %-34s %-22s %6s %7s %7s %6s"
puts [format $format pin slew driver master fanout hpwl wire_cap cap]
dict for {class members} $classes {
    puts "  $class"
    set seen {}
    set shown 0
    foreach row [lsort -real -decreasing -index 1 [lmap r $rows {expr {[lindex $r 2] eq $class ? $r : [continue]}}]] {
        lassign $row pin slew class driver master fanout hpwl wire_cap cap net
        if {[dict exists $seen $net] || $shown >= 6} {
            continue
        }
        dict set seen $net 1
        incr shown
        puts [format "  %-56s %6.3f %-34s %-22s %6d %7.1f %7.1f %6.1f" $pin $slew $driver $master $fanout $hpwl $wire_cap $cap]
    }
}

puts "\nAll pins"
foreach row [lsort -real -decreasing -index 1 $rows] {
    puts [join $row \t]
}
