# Clock net guides from a global route of the clock nets alone
# The global router rips up and reroutes clock nets around overflow like any other net, and a
# detoured clock moves every register behind it. On run route12's shift database the full route
# gave 29 clock nets more than 20 um of detour and read setup -479.6 ps, TNS -81,173.6 ps and
# hold -79.3 ps at FF on its own parasitics. With every clock net's guides taken from a route of
# the clock nets alone, the same database read -72.6 ps, -1,519.2 ps and -49.9 ps, no clock net
# detoured (runs/route13-closure.rst, Clock nets routed alone).
#
# The router routes only the nets it is given once any net is given, for the rest of the
# session, so the clock route runs in a session of its own (clock_route.tcl) and writes a guide
# file. The full route's session then replaces each clock net's guides by those of the file.

# Global route of the clock nets alone, guides written to a file
proc route_clock_nets_alone {guide_file} {
    set block [ord::get_db_block]
    set count 0
    foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getSigType] eq "CLOCK"} {
            grt::add_net_to_route $net
            incr count
        }
    }
    if {$count == 0} {
        utl::error FLW 170 "no clock net to route"
    }
    global_route -congestion_iterations $::env(GRT_ITERATIONS) -critical_nets_percentage 0 -allow_congestion
    write_guides $guide_file
    return $count
}

# Replace the guides of every clock net of the file
# Each net block of the file is its name, a line "(", one line "x0 y0 x1 y1 layer" for each
# guide, and a line ")". Any other line, a net missing from the design, a net that is not a
# clock net or a clock net left without guides stops the session. With unrouted_only set, a
# net that still has its wires keeps its guides.
proc replace_clock_guides {guide_file {unrouted_only 0}} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set handle [open $guide_file]
    set guides {}
    set net ""
    set inside 0
    set number 0
    while {[gets $handle line] >= 0} {
        incr number
        set line [string trim $line]
        if {$line eq ""} {
            continue
        } elseif {$line eq "("} {
            set inside 1
        } elseif {$line eq ")"} {
            set inside 0
            set net ""
        } elseif {!$inside && $net eq ""} {
            set net $line
            dict set guides $net {}
        } elseif {$inside && [regexp {^(-?\d+) (-?\d+) (-?\d+) (-?\d+) (\S+)$} $line -> x0 y0 x1 y1 layer]} {
            dict lappend guides $net [list $x0 $y0 $x1 $y1 $layer]
        } else {
            close $handle
            utl::error FLW 171 "$guide_file line $number: cannot read '$line'"
        }
    }
    close $handle
    set replaced 0
    dict for {name boxes} $guides {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            utl::error FLW 172 "$guide_file: no net $name in the design"
        }
        if {[$net getSigType] ne "CLOCK"} {
            utl::error FLW 182 "$guide_file: net $name is not a clock net"
        }
        if {![llength $boxes]} {
            utl::error FLW 173 "$guide_file: net $name has no guides"
        }
        if {$unrouted_only && [$net getWire] ne "NULL"} {
            continue
        }
        foreach guide [$net getGuides] {
            odb::dbGuide_destroy $guide
        }
        # Vias
        # The file holds a via as one gcell box on each of its two layers. A guide in the
        # database names its via by its second layer, and a guide whose two layers are the same
        # is a wire, so a box read as a wire on each layer leaves the route unconnected from
        # its pins to its wires: run route13's global route stage read every clock net with a
        # wire capacitance of 0.00 fF (clknet_1_0_1_core_clk_regs: 40.0 fF on the placement
        # estimate, 55.7 fF extracted after the detailed route), and timed its repairs on that.
        # A box that lies inside a box of the same net one layer up is therefore a via to that
        # layer. Adjacent layers run across each other, so a wire of more than one gcell never
        # lies inside a box of the next layer.
        set by_level {}
        foreach box $boxes {
            lassign $box x0 y0 x1 y1 layer_name
            set layer [$tech findLayer $layer_name]
            if {$layer eq "NULL"} {
                utl::error FLW 174 "$guide_file: no layer $layer_name"
            }
            dict lappend by_level [$layer getRoutingLevel] [list $x0 $y0 $x1 $y1]
        }
        set made {}
        foreach box $boxes {
            lassign $box x0 y0 x1 y1 layer_name
            set layer [$tech findLayer $layer_name]
            set level [$layer getRoutingLevel]
            set via_layer $layer
            if {[dict exists $by_level [expr {$level + 1}]]} {
                foreach upper [dict get $by_level [expr {$level + 1}]] {
                    lassign $upper u0 v0 u1 v1
                    if {$u0 <= $x0 && $v0 <= $y0 && $u1 >= $x1 && $v1 >= $y1} {
                        set via_layer [$tech findRoutingLayer [expr {$level + 1}]]
                        break
                    }
                }
            }
            set key [list $x0 $y0 $x1 $y1 $level [$via_layer getName]]
            if {[dict exists $made $key]} {
                continue
            }
            dict set made $key 1
            odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x0 $y0 $x1 $y1] 0
        }
        incr replaced
    }
    foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getSigType] eq "CLOCK" && ![llength [$net getGuides]] \
                && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            utl::error FLW 175 "clock net [$net getName] has no guides after the replacement"
        }
    }
    return $replaced
}
