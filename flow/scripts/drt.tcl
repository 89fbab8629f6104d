# Detailed route
source flow/scripts/open.tcl

read_db $flow_dir/5_1_grt.odb
if {![grt::have_routes]} {
    utl::error FLW 110 "5_1_grt.odb holds no global route"
}

# SRAM edge strips
# M2 is barred in a 0.5 um strip around every SRAM, inside the macros' one-micron row halo where
# no cell sits; the SRAM pins are on M4. Runs route10 to route13 each ended with one M2 marker
# where a passing net's M2 jog in the halo ended against a macro's M2 obstruction (route13:
# u_pair_table.bank_record[404] at (101.284, 77.832) um on the east edge of bank 5's A macro,
# a net between bank 1's A macro and a cell at (102.8, 53.3) um), which 16 iterations left.
set block [ord::get_db_block]
set m2 [[ord::get_db_tech] findLayer M2]
set die [$block getDieArea]
set strip [ord::microns_to_dbu 0.5]
set strips 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || ![string match fakeram* [[$inst getMaster] getName]]} {
        continue
    }
    set box [$inst getBBox]
    set x0 [expr {max([$box xMin] - $strip, [$die xMin])}]
    set y0 [expr {max([$box yMin] - $strip, [$die yMin])}]
    set x1 [expr {min([$box xMax] + $strip, [$die xMax])}]
    set y1 [expr {min([$box yMax] + $strip, [$die yMax])}]
    foreach {a b c d} [list $x0 $y0 [$box xMin] $y1  [$box xMax] $y0 $x1 $y1 \
            [$box xMin] $y0 [$box xMax] [$box yMin]  [$box xMin] [$box yMax] [$box xMax] $y1] {
        if {$c > $a && $d > $b} {
            odb::dbObstruction_create $block $m2 $a $b $c $d
            incr strips
        }
    }
}
if {$strips == 0} {
    utl::error FLW 184 "no SRAM found for the M2 edge strips"
}
utl::info FLW 185 "$strips M2 strips around the SRAMs"

# Route
# The same layers as the global route. M8 and M9 stay power only.
set_routing_layers -signal M2-M7 -clock M4-M7
detailed_route -output_drc $report_dir/5_2_route_drc.rpt -drc_report_iter_step 10 \
    -droute_end_iter $::env(DRT_END_ITER) -verbose 1

# Antennas
# The kit states no antenna rules, so a violation here means a changed technology file.
# tee runs its command as written, so the report path is substituted here.
tee -variable ::antenna_messages -quiet [list check_antennas -report_file $report_dir/5_2_route_antennas.txt]
puts $::antenna_messages
if {![regexp {Found (\d+) net violations} $::antenna_messages -> antenna_nets]} {
    utl::error FLW 195 "check_antennas printed no count of violating nets"
}

# Violations
# Each marker in the router's report starts with its type.
set violations 0
if {[file readable $report_dir/5_2_route_drc.rpt]} {
    set handle [open $report_dir/5_2_route_drc.rpt]
    set violations [regexp -all -line {^\s*violation type:} [read $handle]]
    close $handle
}

write_db $flow_dir/5_2_route.odb
report_stage 5_2_route
set handle [open $report_dir/5_2_route.txt a]
puts $handle "drc_violations $violations"
puts $handle "antenna_nets $antenna_nets"
close $handle

# A dirty route still goes on to the final views, so that sign-off can judge it. The counts
# stand in the stage report.
if {$violations > 0} {
    utl::warn FLW 111 "detailed route leaves $violations violations (see $report_dir/5_2_route_drc.rpt)"
}
if {$antenna_nets > 0} {
    utl::warn FLW 112 "$antenna_nets nets break antenna rules (see $report_dir/5_2_route_antennas.txt)"
}
