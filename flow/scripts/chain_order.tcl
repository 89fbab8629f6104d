# Scan chains ordered by clock leaf after the tree

proc path_cell {master} {
    return [regexp {^(BUF|HB|INV|CKINV)} $master]
}

proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc pin_xy {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        lassign [[$iterm getInst] getLocation] x y
    }
    return [list $x $y]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Port buffers of one chain
# The placement stage buffers every port, so scan_in[i] must feed exactly one buffer and
# scan_out[i] must be driven by one. Both stay, and the chain is traced between them.
proc chain_port_buffers {index} {
    set block [ord::get_db_block]
    set scan_in [$block findBTerm "scan_in\[$index\]"]
    set scan_out [$block findBTerm "scan_out\[$index\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL" || [$scan_in getNet] eq "NULL" || [$scan_out getNet] eq "NULL"} {
        utl::error FLW 132 "chain $index has no connected scan_in or scan_out port"
    }
    set loads {}
    foreach iterm [[$scan_in getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    set driver [[$scan_out getNet] getFirstOutput]
    if {[llength $loads] != 1 || ![string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]] ||
        $driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        utl::error FLW 133 "scan_in\[$index\] or scan_out\[$index\] has no port buffer of its own"
    }
    return [list [[lindex $loads 0] getInst] [$driver getInst]]
}

# Scan inputs reached from a net
# Returns the reached flops (or the scan_out port buffer) with the input pins on the way,
# through buffers, hold cells and inverters. Functional loads are passed over.
proc scan_loads {net out_buffer} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {$inst eq $out_buffer || ([string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI")} {
            lappend found [list $inst [list $iterm]]
        } elseif {[path_cell $master]} {
            set output [output_iterm $inst]
            if {$output eq "NULL" || [$output getNet] eq "NULL"} {
                continue
            }
            foreach reached [scan_loads [$output getNet] $out_buffer] {
                lassign $reached end pins
                lappend found [list $end [linsert $pins 0 $iterm]]
            }
        }
    }
    return $found
}

# First stages and reset synchronizers are kept as plain flops by the scan swap, so none can be
# on a chain. A chain that held one would make its asynchronous input a scan path.
proc synchronizer_prefixes {} {
    set file $::flow_dir/synchronizers.txt
    if {![file readable $file]} {
        utl::error FLW 134 "no synchronizer list $file"
    }
    set handle [open $file]
    set prefixes {}
    foreach line [split [string trim [read $handle]] \n] {
        lassign $line kind path
        lappend prefixes [expr {$kind eq "sync_2ff" ? "$path.stage1" : "$path."}]
    }
    close $handle
    return $prefixes
}

# Every chain from scan_in to scan_out
# Each link is its source pin (the scan_in port buffer's output or a flop's QN), the flop or
# port buffer it reaches, and the input pins on the way. A chain must reach every scan flop of
# its share exactly once, as the scan swap and the placement stage cut them.
proc trace_chains {} {
    lassign [scan_domains] core fabric
    set core_chains $::env(SCAN_CORE_CHAINS)
    set prefixes [synchronizer_prefixes]
    set seen [dict create]
    set chains [dict create]
    for {set index 0} {$index <= $core_chains} {incr index} {
        if {$index < $core_chains} {
            set count [llength $core]
            set expected [expr {($index + 1) * $count / $core_chains - $index * $count / $core_chains}]
        } else {
            set expected [llength $fabric]
        }
        lassign [chain_port_buffers $index] in_buffer out_buffer
        set source [output_iterm $in_buffer]
        set flops {}
        set links {}
        while {1} {
            set reached [scan_loads [$source getNet] $out_buffer]
            if {[llength $reached] != 1} {
                utl::error FLW 135 "chain $index reaches [llength $reached] scan inputs after [llength $flops] flops"
            }
            lassign [lindex $reached 0] end pins
            lappend links [list $source $end $pins]
            if {$end eq $out_buffer} {
                break
            }
            if {[dict exists $seen $end]} {
                utl::error FLW 136 "chain $index meets [$end getName], already on chain [dict get $seen $end]"
            }
            set name [string map {\\ ""} [$end getName]]
            foreach prefix $prefixes {
                if {[string first $prefix $name] == 0} {
                    utl::error FLW 137 "chain $index holds synchronizer flop [$end getName]"
                }
            }
            dict set seen $end $index
            lappend flops $end
            set source [$end findITerm QN]
            if {[$source getNet] eq "NULL"} {
                utl::error FLW 150 "chain $index ends at [$end getName], whose QN is not connected"
            }
        }
        if {[llength $flops] != $expected} {
            utl::error FLW 138 "chain $index has [llength $flops] flops, expected $expected"
        }
        dict set chains $index [dict create flops $flops links $links in_buffer $in_buffer out_buffer $out_buffer]
    }
    set total [expr {[llength $core] + [llength $fabric]}]
    if {[dict size $seen] != $total} {
        utl::error FLW 151 "chains hold [dict size $seen] of $total scan flops"
    }
    return $chains
}

# Scan wire and clock leaves
# The wire is the half perimeter of each two-pin hop from a source through the cells on the
# way to the next scan input, functional loads left out. A link counts as crossing leaves
# when its two flops hang on different clock nets.
proc chain_figures {chains} {
    set wire 0
    set crossing 0
    dict for {index chain} $chains {
        foreach link [dict get $chain links] {
            lassign $link source end pins
            set from [pin_xy $source]
            foreach pin $pins {
                set wire [expr {$wire + [distance $from [pin_xy $pin]]}]
                set output [output_iterm [$pin getInst]]
                if {$output ne "NULL"} {
                    set from [pin_xy $output]
                }
            }
            set start [$source getInst]
            if {$start ne [dict get $chain in_buffer] && $end ne [dict get $chain out_buffer] &&
                [[$start findITerm CLK] getNet] ne [[$end findITerm CLK] getNet]} {
                incr crossing
            }
        }
    }
    return [list [ord::dbu_to_microns $wire] $crossing]
}

# Clock arrivals
# The early arrival at every scan flop's clock pin and at the driver of every clock net above
# it, up to the root, in ps. The caller lets the clock through the clock gates first, and the
# arrivals of the clock nets are kept for the ordering.
proc clock_arrivals {} {
    set arrivals [dict create]
    foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*" *] -filter "lib_pin_name == CLK"] {
        set arrival [get_property $pin arrival_min_rise]
        if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
            utl::error FLW 154 "no clock arrival at [get_full_name $pin]"
        }
        set inst [[sta::sta_to_db_pin $pin] getInst]
        dict set arrivals $inst $arrival
        clock_ancestors [[$inst findITerm CLK] getNet]
    }
    return $arrivals
}

# Clock nets from a leaf up to the root, each with the arrival at its driver
proc clock_ancestors {net} {
    set name [$net getName]
    if {[info exists ::clock_ancestors($name)]} {
        return $::clock_ancestors($name)
    }
    set arrival 0.0
    set parent ""
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        set pin [get_pins "[$inst getName]/[[$driver getMTerm] getName]"]
        set arrival [get_property $pin arrival_min_rise]
        if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
            set arrival 0.0
        }
        if {[string match ICG* $master]} {
            set parent [[$inst findITerm CLK] getNet]
        } elseif {[path_cell $master]} {
            set parent [[$inst findITerm A] getNet]
        }
    }
    set ancestors [list $name $arrival]
    if {$parent ne "" && $parent ne "NULL"} {
        lappend ancestors {*}[clock_ancestors $parent]
    }
    set ::clock_ancestors($name) $ancestors
    return $ancestors
}

# Order within a chain
# Flops are grouped by clock leaf net. The walk starts at the flop nearest the scan_out port
# buffer and takes the nearest flop of the same leaf until the leaf is used up. It then goes on
# to the leaf whose nearest flop costs least, counting its distance and a penalty for the hold
# slack that the hop would lose to clock skew. The order is then reversed, so the chain ends
# beside scan_out and the one long hop of each chain is the scan_in port buffer's own net, not a
# functional QN net.
#
# In the reversed order the flop reached next drives the current one's scan input. The slack
# that the hop loses to clock skew is taken from the early arrivals below the two leaves' common
# clock net, with the capture side raised by the ratio of the late to the early derate
# (1.05 / 0.95), since the pessimism removal credits only the common part. Each ps lost costs as
# much as 5 um of wire. On run route10's tree that left 236 scan inputs under 5 ps of hold slack
# at the fast corner, against 1,103 in the order cut at placement and 865 for distance alone.
proc leaf_order {flops out_buffer arrivals} {
    set late_ratio [expr {1.05 / 0.95}]
    set um_per_ps 5.0
    set leaves [dict create]
    foreach flop $flops {
        set leaf [[$flop findITerm CLK] getNet]
        dict set place $flop [pin_xy [$flop findITerm CLK]]
        dict set leaf_of $flop $leaf
        dict lappend leaves $leaf $flop
    }
    set here [pin_xy [$out_buffer findITerm A]]
    set current ""
    set left $flops
    set order {}
    while {[llength $left]} {
        set nearest [dict create]
        foreach flop $left {
            set d [distance $here [dict get $place $flop]]
            set leaf [dict get $leaf_of $flop]
            if {![dict exists $nearest $leaf] || $d < [lindex [dict get $nearest $leaf] 1]} {
                dict set nearest $leaf [list $flop $d]
            }
        }
        if {$current ne ""} {
            set above [dict create {*}[clock_ancestors [dict get $leaf_of $current]]]
            set capture [dict get $arrivals $current]
        }
        set best ""
        dict for {leaf candidate} $nearest {
            lassign $candidate flop d
            set cost [ord::dbu_to_microns $d]
            if {$current ne ""} {
                set common 0.0
                foreach {net arrival} [clock_ancestors $leaf] {
                    if {[dict exists $above $net]} {
                        set common [dict get $above $net]
                        break
                    }
                }
                set lost [expr {$late_ratio * ($capture - $common) - ([dict get $arrivals $flop] - $common)}]
                set cost [expr {$cost + $um_per_ps * max(0.0, $lost)}]
            }
            if {$best eq "" || $cost < $best} {
                set best $cost
                set next $flop
            }
        }
        set leaf [dict get $leaf_of $next]
        set members [dict get $leaves $leaf]
        while {1} {
            lappend order $next
            set current $next
            set here [dict get $place $next]
            set members [lsearch -all -inline -not -exact $members $next]
            set left [lsearch -all -inline -not -exact $left $next]
            if {![llength $members]} {
                break
            }
            set best ""
            foreach flop $members {
                set d [distance $here [dict get $place $flop]]
                if {$best eq "" || $d < $best} {
                    set best $d
                    set next $flop
                }
            }
        }
        dict set leaves $leaf {}
    }
    return [lreverse $order]
}

# Cells left on an old scan path
# A buffer, hold cell or inverter whose output net has no load and no port any more is removed
# with that net, and its input net is looked at in turn. Cells shared with functional loads
# keep them and stay.
proc remove_unloaded {nets keep} {
    set removed 0
    set gone [dict create]
    while {[llength $nets]} {
        set net [lindex $nets end]
        set nets [lrange $nets 0 end-1]
        if {[dict exists $gone $net] || [llength [$net getBTerms]]} {
            continue
        }
        set loaded 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                set loaded 1
                break
            }
        }
        set driver [$net getFirstOutput]
        if {$loaded || $driver eq "NULL"} {
            continue
        }
        set inst [$driver getInst]
        if {$inst in $keep || ![path_cell [[$inst getMaster] getName]] || [$inst isDoNotTouch]} {
            continue
        }
        set inputs {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend inputs [$iterm getNet]
            }
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        dict set gone $net 1
        incr removed
        lappend nets {*}$inputs
    }
    return $removed
}

# Rewiring
# A flop whose predecessor stays the same keeps its scan input as it is, with any hold cells
# on it. Every other scan input, and scan_out's port buffer when the last flop changes, moves
# onto its new source's net. Then the old paths are cleared of the cells that only served
# them, and the chains are traced again and must come out in the new order.
#
# A QN also drives functional logic, and SDFHx1 is weak. A hop of more than 10 um from a QN
# gets a BUFx2 beside the flop that drives the scan input alone. Left on the QN, the hops of a
# trial on run route10's tree took functional setup at SS from -11.1 to -68.9 ps (432 ps of slew
# on one QN), and with a 25 um limit still to -26.1 ps. The old order had the tree stage's hold
# cells beside the QNs for the same purpose.
proc order_chains {chains arrivals} {
    set block [ord::get_db_block]
    set hop_limit [ord::microns_to_dbu 10.0]
    set hop_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
    if {$hop_master eq "NULL"} {
        utl::error FLW 155 "no BUFx2_ASAP7_75t_R master for the scan hop buffers"
    }
    set hop_buffers 0
    set hop_index 0
    set relinked 0
    set old_nets {}
    set keep {}
    set orders [dict create]
    dict for {index chain} $chains {
        set in_buffer [dict get $chain in_buffer]
        set out_buffer [dict get $chain out_buffer]
        lappend keep $in_buffer $out_buffer
        set before [dict create]
        foreach link [dict get $chain links] {
            lassign $link source end pins
            dict set before $end [$source getInst]
            foreach pin $pins {
                lappend old_nets [$pin getNet]
            }
        }
        set order [leaf_order [dict get $chain flops] $out_buffer $arrivals]
        dict set orders $index $order
        set previous $in_buffer
        foreach end [concat $order [list $out_buffer]] {
            if {[dict get $before $end] ne $previous} {
                set pin [expr {$end eq $out_buffer ? [$end findITerm A] : [$end findITerm SI]}]
                set source [expr {$previous eq $in_buffer ? [output_iterm $in_buffer] : [$previous findITerm QN]}]
                $pin disconnect
                if {$previous ne $in_buffer && [distance [pin_xy $source] [pin_xy $pin]] > $hop_limit} {
                    while {[$block findInst "scan_hop_$hop_index"] ne "NULL" ||
                           [$block findNet "scan_hop_net_$hop_index"] ne "NULL"} {
                        incr hop_index
                    }
                    set buffer [odb::dbInst_create $block $hop_master "scan_hop_$hop_index"]
                    set hop_net [odb::dbNet_create $block "scan_hop_net_$hop_index"]
                    [$buffer findITerm A] connect [$source getNet]
                    [$buffer findITerm Y] connect $hop_net
                    $buffer setLocation {*}[pin_xy $source]
                    $buffer setPlacementStatus PLACED
                    $pin connect $hop_net
                    incr hop_buffers
                } else {
                    $pin connect [$source getNet]
                }
                incr relinked
            }
            set previous $end
        }
    }
    set removed [remove_unloaded [lsort -unique $old_nets] $keep]

    set traced [trace_chains]
    dict for {index order} $orders {
        if {[dict get $traced $index flops] ne $order} {
            utl::error FLW 139 "chain $index does not follow its new order after the rewiring"
        }
    }
    return [list $traced $relinked $removed $hop_buffers]
}
