# Detailed route of the ECO
# The route runs in a session of its own: beside the repair session's extraction and timer it
# grew to 44.5 GB of the machine's 47 in a trial on run route10's database.
source flow/scripts/open.tcl
source flow/scripts/port_nets.tcl
source flow/scripts/eco_figures.tcl
source flow/scripts/route_settings.tcl
source flow/scripts/clock_guides.tcl

# A session after a stop on pins without access point starts from the database that the
# stopped session wrote (ECO_ROUTE_DB).
read_db $::env(ECO_ROUTE_DB)
if {![grt::have_routes]} {
    utl::error FLW 149 "5_3_eco_placed.odb holds no global route"
}

# Route
# ECO_ROUTE selects what is routed again. With "all", every signal wire goes and the whole
# design is routed globally and in detail again, as in the routing stages. With "changed", only
# the nets that the repair session stripped are routed, on the guides of its incremental global
# route and over the kept wires of every other net.
set eco_route $::env(ECO_ROUTE)
if {$eco_route ni {all changed}} {
    utl::error FLW 211 "ECO_ROUTE is '$eco_route', not all or changed"
}
set block [ord::get_db_block]

if {$eco_route eq "all"} {
    # Wires
    # Routed over the old wires of every other net, the router crashed in run route11 at the
    # machine's 47 GB while it set up the guides. Every signal wire goes, and the whole design is
    # routed again on its global route guides, as in the detailed route stage (36.4 GB).
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }

    # Global route again
    # The repair session's incremental global route gave its new nets detours of up to 730 um: run
    # route11 had 557 nets with more than 2.5 times their bounding box in wire, 107 mm of excess
    # wire, and read setup -1,102.9 ps at SS on the extraction after this route (net32686 of a
    # repair buffer: 738 um of wire for a span of 106 um, its guides reaching from y 1 to 184 um).
    # The whole design is routed again with the layers and capacity adjustments of the global route
    # stage, and its guides replace the old ones.
    set_route_settings
    global_route -congestion_report_file $report_dir/5_3_eco_congestion.rpt \
        -congestion_iterations $::env(GRT_ITERATIONS) -critical_nets_percentage 0 -allow_congestion

    # Clock nets
    # Each clock net takes the guides of the route of the clock nets alone (clock_guides.tcl).
    set replaced [replace_clock_guides $flow_dir/5_3_eco_clock.guide]
    utl::info FLW 180 "guides of $replaced clock nets replaced"
    set route_line "eco_route all"
} else {
    # Nets to route
    set unrouted 0
    set kept 0
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
            continue
        }
        if {[$net getWire] ne "NULL"} {
            incr kept
        } elseif {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            incr unrouted
        }
    }
    utl::info FLW 212 "$unrouted nets to route, $kept nets keep their wires"
    set route_line "eco_route changed nets_to_route $unrouted nets_kept $kept"

    # Clock nets
    # A clock net that the repair touched takes the guides of the route of the clock nets alone,
    # as in the global route stage (clock_guides.tcl). The others keep their wires and guides.
    set replaced [replace_clock_guides $flow_dir/5_3_eco_clock.guide 1]
    utl::info FLW 213 "guides of $replaced touched clock nets replaced"
    set_routing_layers -signal M2-M7 -clock M4-M7
}

# Detailed route
# Over kept wires the router can stop with DRT-1231 on a pin that it finds no access point for,
# on a net that the repair did not touch. That net loses its wires too, the database is written
# as 5_3_eco_access.odb, and the route starts again in a new session (flow.mk, at most three
# sessions). In route18's ECO a second detailed_route in the same session began with 19.5 GB of
# the first one's memory, against 2.7 GB for the first.
set route [list detailed_route -output_drc $report_dir/5_3_eco_drc.rpt -droute_end_iter $::env(DRT_END_ITER) -verbose 1]
set failed [catch {tee -variable ::detailed_route_messages $route} message]
if {$failed} {
    set destroyed 0
    set pattern {DRT-1231\] Pin (\S+) does not have access point}
    foreach {line pin} [regexp -all -inline $pattern $::detailed_route_messages] {
        if {[string match PIN/* $pin]} {
            set term [$block findBTerm [string range $pin 4 end]]
        } else {
            set split [string last / $pin]
            set term NULL
            set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
            if {$inst ne "NULL"} {
                set term [$inst findITerm [string range $pin [expr {$split + 1}] end]]
            }
        }
        if {$term eq "NULL" || [$term getNet] eq "NULL"} {
            continue
        }
        set net [$term getNet]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr destroyed
        }
        utl::info FLW 227 "pin $pin without access point, net [$net getName]"
    }
    if {$destroyed == 0} {
        utl::error FLW 214 "detailed route failed: $message"
    }
    write_db $flow_dir/5_3_eco_access.odb
    utl::error FLW 215 "detailed route stopped on pins without access point, $destroyed more nets lose their wires; 5_3_eco_access.odb written for the next session"
}
set violations 0
if {[file readable $report_dir/5_3_eco_drc.rpt]} {
    set drc [open $report_dir/5_3_eco_drc.rpt]
    set violations [regexp -all -line {^\s*violation type:} [read $drc]]
    close $drc
}
name_port_nets
write_db $flow_dir/5_3_eco.odb

# Figures on the new extraction
set ::clock_tree_built 1
read_mode func
set_parasitics
extract $flow_dir/5_3_eco.spef
set handle [open $report_dir/5_3_eco.txt a]
puts $handle [timing_line after]
puts $handle [electrical_line after]
puts $handle "$route_line sessions $::env(ECO_ROUTE_SESSION)"
puts $handle "drc_violations $violations"
close $handle
report_checks -path_delay min -corner ff -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $report_dir/5_3_eco_hold.txt
report_checks -path_delay max -corner ss -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $report_dir/5_3_eco_setup.txt
if {$violations > 0} {
    utl::warn FLW 144 "the ECO route leaves $violations violations (see $report_dir/5_3_eco_drc.rpt)"
}
