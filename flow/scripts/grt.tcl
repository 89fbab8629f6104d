# Repair on the global route
source flow/scripts/open.tcl
source flow/scripts/port_nets.tcl
source flow/scripts/route_settings.tcl
source flow/scripts/clock_detours.tcl
source flow/scripts/rc_calibration.tcl

read_db $flow_dir/5_1_grt_route.odb
if {![grt::have_routes]} {
    utl::error FLW 178 "5_1_grt_route.odb holds no global route"
}
set ::clock_tree_built 1
read_mode func
set_parasitics
calibrate_parasitics
foreach pattern $::env(DONT_USE) {
    set_dont_use [get_lib_cells -quiet */$pattern]
}
set block [ord::get_db_block]
set_route_settings

# Overflow of the first route (grt_route.tcl)
set handle [open $report_dir/5_1_grt_route.txt]
if {![regexp -line {^overflow (\S+)$} [read $handle] -> first_overflow]} {
    utl::error FLW 179 "$report_dir/5_1_grt_route.txt has no overflow line"
}
close $handle

# Repair on global route parasitics
# Slew, fanout, setup and hold are repaired first, on the placement's estimate, hold with
# scan_en free as at the clock tree stage: on the global route's parasitics the resizer routes
# each new hold buffer's nets again at once (updateDirtyRoutes under makeHoldDelay in a debugger
# backtrace), and run route8's hold repair had not ended after 45 minutes for 2,370 endpoints.
# Hold paths are short, so the estimate serves. Both estimates take the wire capacitance
# calibrated to the extraction (rc_calibration.tcl). The repair keeps 100 ps of setup slack on the estimate: in run route8 it put
# two HB4xp67 delay cells (190 ps at sign-off) on the read mux register's path to the pair
# table's write data, where the estimate saw slack that the global route did not, after the
# setup repair had taken that path to -21.5 ps, and the stage ended at -247.5 ps. The kit's
# delay cells (HB*xp67), which the platform bars elsewhere, may serve. Slew and setup are then
# repaired on the global route's parasitics, and the incremental route routes every net that the
# repairs and the legalisation changed. With the global route of run route6 (overflow 639) the
# setup repair had not ended in 40 minutes (runs route2 and route3), so the repair runs only on a
# route that overflows little.
if {$first_overflow ne "unknown" && $first_overflow <= $::env(GRT_REPAIR_OVERFLOW)} {
    # Nets into the shift hold stage's delay cells
    # The repairs cannot put a buffer ahead of a dont_touch load, and the fanout repair stopped
    # on one (run route16: RSZ-3006 on net20723, a scan chain link with more than 24 loads
    # ahead of scan_delay33413). Those nets stay as they are until the repairs end.
    set held_nets {}
    foreach inst [$block getInsts] {
        if {![$inst isDoNotTouch] || ![string match HB4xp67* [[$inst getMaster] getName]]} {
            continue
        }
        set net [[$inst findITerm A] getNet]
        if {$net ne "NULL" && ![$net isDoNotTouch]} {
            $net setDoNotTouch 1
            lappend held_nets $net
        }
    }
    utl::info FLW 196 "[llength $held_nets] nets into delay cells held through the repairs"
    global_route -start_incremental
    estimate_parasitics -placement
    # Electrical repair on the placement's estimate
    # scan_en is freed as at placement, since repair_design leaves a net under case analysis
    # alone: run route13 signed off the scan enable tree at the clock gates' SE pins with
    # 0.86 ns of slew at SS, the gates having moved with the tree. The margins cover the
    # estimate's shortfall against the extraction (route13: signal nets 7 to 39% more
    # capacitance extracted than estimated on the worst setup path; 459 slew misses at SS at
    # sign-off after a stage that repaired to the limit). The fanout bound splits the select
    # nets of the read mux and the option shifters (route13: x5 and x10 buffers with 56 to 86
    # loads on the worst setup paths of the three largest classes, 560 of 672 endpoints). On the
    # global route's parasitics each fanout buffer routed its nets again at once
    # (updateDirtyRoutes under makeFanoutRepeater in a debugger backtrace), and run route14's
    # first start of this repair there had not ended after 26 minutes.
    unset_case_analysis [get_ports scan_en]
    set_max_fanout $::env(GRT_MAX_FANOUT) [current_design]
    repair_design -slew_margin 20 -cap_margin 10
    set_case_analysis 0 [get_ports scan_en]
    # Setup repair on the placement's estimate
    # Every violating endpoint, with a margin for the shortfall: route13's worst path read
    # -31.0 ps on the global route with the clock wires restored (clock_guides.tcl) and
    # -111.7 ps extracted, and the worst slack of its stage -51.6 ps against -111.7 ps.
    repair_timing -setup -setup_margin $::env(GRT_SETUP_MARGIN) -repair_tns 100 -max_passes 4
    # Hold repair on the placement's estimate
    unset_case_analysis [get_ports scan_en]
    unset_dont_use [get_lib_cells -quiet */HB*xp67_ASAP7_75t_*]
    if {[catch {repair_timing -hold -hold_margin 10 -setup_margin 100 -max_buffer_percent 10} message]} {
        utl::warn FLW 109 "hold repair stopped: $message"
    }
    # Second hold pass with 20 ps of setup kept
    # The 100 ps bound left the in_tvalid port's path to beat_error_q short at FF (run route14:
    # -16.1 ps at sign-off on 8 endpoints; run route15's stage: -11.0 ps).
    if {[catch {repair_timing -hold -hold_margin 10 -setup_margin 20 -max_buffer_percent 1} message]} {
        utl::warn FLW 114 "second hold repair stopped: $message"
    }
    foreach pattern $::env(DONT_USE) {
        set_dont_use [get_lib_cells -quiet */$pattern]
    }
    set_case_analysis 0 [get_ports scan_en]
    detailed_placement
    set hold_overflow [route_overflow {global_route -end_incremental -allow_congestion}]
    utl::info FLW 113 "repairs on the placement estimate done, overflow $hold_overflow after the incremental route"
    # Slew and the worst setup path on the global route's parasitics
    # The fanout bound is lifted and no margin is kept, so that few buffers are routed here: each
    # routes its nets again at once, and with the 20% slew margin run route14's repair had not
    # ended after 18 minutes.
    estimate_parasitics -global_routing
    set_max_fanout 100000 [current_design]
    unset_case_analysis [get_ports scan_en]
    repair_design
    set_case_analysis 0 [get_ports scan_en]
    repair_timing -setup -repair_tns 0 -max_passes 2
    global_route -start_incremental
    detailed_placement
    set repaired_overflow [route_overflow {global_route -end_incremental -allow_congestion}]
    utl::info FLW 103 "repair on the global route done, overflow $repaired_overflow after the incremental route"
    foreach net $held_nets {
        $net setDoNotTouch 0
    }
} else {
    set repaired_overflow "not repaired"
    utl::warn FLW 104 "global route overflow $first_overflow over $::env(GRT_REPAIR_OVERFLOW): no repair on its parasitics"
}

tee -variable ::placement_messages -quiet {check_placement -verbose}
if {[regexp -nocase {violation|error|fail} $::placement_messages]} {
    utl::error FLW 102 "check_placement failed:\n$::placement_messages"
}

# Antennas
# The kit states no antenna rules, so the check is expected to find nothing.
check_antennas -report_file $report_dir/5_1_grt_antennas.txt

# Figures
estimate_parasitics -global_routing
report_stage 5_1_grt
set handle [open $report_dir/5_1_grt.txt a]
puts $handle [format "hold_wns_ff_ps %.1f" [sta::worst_slack -min -corner ff]]
puts $handle "overflow $first_overflow"
puts $handle "overflow_after_repair $repaired_overflow"
set detours [concat [clock_detours 20.0] {{0.0 none}}]
puts $handle [format "clock_nets_detoured_over_20um %d worst_um %.1f %s" [expr {[llength $detours] - 1}] \
    [lindex $detours 0 0] [lindex $detours 0 1]]
close $handle
report_checks -path_delay min -corner ff -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $report_dir/5_1_grt_hold.txt
name_port_nets
write_db $flow_dir/5_1_grt.odb

