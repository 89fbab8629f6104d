# Routing layers, capacity adjustments and clock rules of every global route

proc set_route_settings {} {
    # Clock rules
    # The tree builder gives the root net of every tree a double-spacing rule, the trees below
    # the clock gates included (233 nets in run flow4). Where a rule's net crosses an
    # overflowing gcell, the router drops that one rule and runs all its rip-up rounds again
    # (GRT-0273), so the route of run flow4 had not ended after 108 minutes. Without the rules it
    # ended in 2 min 22 s with 3 rounds. The clock nets keep default width and spacing.
    set ndr_nets 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getNonDefaultRule] ne "NULL"} {
            $net setNonDefaultRule NULL
            incr ndr_nets
        }
    }
    utl::info FLW 107 "non-default rules taken off $ndr_nets clock nets"

    # Routing layers
    # Signals route on M2 to M7 and reach their M1 pins through vias. The clock keeps to M4 and
    # above, as its tree was estimated. M8 and M9 carry only power.
    set_routing_layers -signal M2-M7 -clock M4-M7

    # Layer adjustments
    # They derate the router's capacity only, and the placer never sees them. The overflow of
    # the first trials was horizontal, on M4 and M6 over the C macros and the north tier, where
    # M6 is the only horizontal layer left above the SRAMs, so M4 and M6 keep most of their
    # tracks. M2 carries the pin access of every cell and keeps the largest reserve.
    set_global_routing_layer_adjustment M2 0.25
    set_global_routing_layer_adjustment M3 0.15
    set_global_routing_layer_adjustment M4 0.10
    set_global_routing_layer_adjustment M5 0.15
    set_global_routing_layer_adjustment M6 0.05
    set_global_routing_layer_adjustment M7 0.15
}

# Overflow of the last global route
# The router prints its congestion table only in verbose mode, and an incremental route writes
# no congestion report, so the overflow is summed from the markers that the router leaves in the
# database, one for each overflowing gcell. Where it reports congestion (GRT-0115) but leaves no
# markers, the overflow is unknown and is reported so. The router keeps at most 10,000 markers, so
# a larger count is a lower bound.
proc route_overflow {command} {
    set block [ord::get_db_block]
    set category [$block findMarkerCategory "Global route"]
    if {$category ne "NULL"} {
        odb::dbMarkerCategory_destroy $category
    }
    tee -variable ::route_messages -quiet $command
    puts $::route_messages
    set congested [regexp {GRT-0115} $::route_messages]
    set overflow 0
    set category [$block findMarkerCategory "Global route"]
    if {$category ne "NULL"} {
        foreach kind [$category getMarkerCategories] {
            foreach marker [$kind getMarkers] {
                if {[regexp {overflow:(\d+)} [$marker getComment] -> count]} {
                    incr overflow $count
                }
            }
        }
    }
    if {$category ne "NULL" && [$category getMarkerCount] >= [$category getMaxMarkers]} {
        utl::warn FLW 108 "the router kept only [$category getMaxMarkers] congestion markers, so the overflow is at least $overflow"
    }
    if {$congested && $overflow == 0} {
        utl::warn FLW 100 "the router reports congestion but left no overflow markers, so the overflow is unknown"
        return unknown
    }
    return $overflow
}
