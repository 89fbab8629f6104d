# Hold repair in shift mode
source flow/scripts/open.tcl
source flow/scripts/port_nets.tcl
source flow/scripts/chain_order.tcl

# Functional sessions cut the scan ports by false paths and never see test_clk, so the scan
# inputs reach their first flops with no hold repair: -149.8 ps at SS in shift from scan_in[13]
# in run route9, against a clock that reaches the flops some 550 ps after the port. This session
# reads the shift constraints alone and repairs hold there, before the global route.
read_db $flow_dir/4_cts.odb
set ::clock_tree_built 1
read_mode shift
set_parasitics
foreach pattern $::env(DONT_USE) {
    set_dont_use [get_lib_cells -quiet */$pattern]
}
unset_dont_use [get_lib_cells -quiet */HB*xp67_ASAP7_75t_*]
estimate_parasitics -placement
set block [ord::get_db_block]
set handle [open $report_dir/4_2_shift.txt w]

# Clock gates in shift
# A clock gate whose SE is held at 1 passes no rising edge in OpenSTA, so with scan_en held at
# its port the registers behind the gates are untimed here (12,796 of 14,196 scan inputs on run
# route10's tree), while the sign-off times them. Their scan inputs are repaired in the
# functional sessions, which free scan_en, on the same tree. For the clock arrivals and the
# scan input figures, scan_en is held at the flops' SE pins alone for a while, which lets the
# clock through the gates and keeps the flops' D inputs out of the shift timing.
set flop_enables [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*" *] -filter "lib_pin_name == SE"]
proc hold_scan_enable_at {where} {
    if {$where eq "flops"} {
        unset_case_analysis [get_ports scan_en]
        set_case_analysis 1 $::flop_enables
    } else {
        unset_case_analysis $::flop_enables
        set_case_analysis 1 [get_ports scan_en]
    }
}

proc scan_input_hold {} {
    hold_scan_enable_at flops
    set worst ""
    set under 0
    foreach pin [get_pins */SI] {
        set slack [get_property $pin slack_min]
        if {![string is double -strict $slack] || abs($slack) > 1e6} {
            utl::error FLW 153 "scan input [get_full_name $pin] is not timed with the clock gates open"
        }
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
        if {$slack < 5.0} {
            incr under
        }
    }
    hold_scan_enable_at port
    return [format "scan_input_hold_wns_ps %.1f scan_inputs_under_5ps %d" $worst $under]
}

# Scan chains by clock leaf
# The chains were cut by location at global placement, before the tree, so neighbours on a
# chain often hang on leaves far apart in the tree (10,791 of 14,179 hops in run route10). Each
# chain is ordered again by clock leaf and skew, with its flops, ports and port buffers kept.
set chains [trace_chains]
lassign [chain_figures $chains] wire crossing
puts $handle [format "chains as placed scan_wire_um %.1f hops_across_leaves %d" $wire $crossing]
if {$::env(SCAN_REORDER)} {
    hold_scan_enable_at flops
    set arrivals [clock_arrivals]
    hold_scan_enable_at port
    lassign [order_chains $chains $arrivals] chains relinked removed hop_buffers
    lassign [chain_figures $chains] wire crossing
    puts $handle [format "chains ordered scan_wire_um %.1f hops_across_leaves %d relinked %d cells_removed %d hop_buffers %d" \
        $wire $crossing $relinked $removed $hop_buffers]
    utl::info FLW 152 "[dict size $chains] chains ordered by clock leaf: $relinked scan inputs relinked, $removed cells removed, $hop_buffers hop buffers"
    estimate_parasitics -placement
}

# Hold repair
puts $handle [format "before hold_wns_ss_ps %.1f hold_wns_ff_ps %.1f %s" \
    [sta::worst_slack -min -corner ss] [sta::worst_slack -min -corner ff] [scan_input_hold]]
# The repair runs with scan_en held at the flops' SE pins, so that the scan inputs behind the
# clock gates are timed too: with scan_en held at its port the ports' first flops behind a gate
# were never repaired, in this session or in the functional ones, which cut the scan ports (run
# route11: -119.5 ps at SS in shift from scan_in[2] at sign-off). So timed, 14,578 endpoints of
# route11's tree were under the margin and the 2% buffer cap stopped the repair at -44.8 ps on
# the scan inputs (trial on route11's tree), so the cap was raised to 4%. Run route13 hit that
# cap too (RSZ-0060 after 3,460 buffers, 14,578 endpoints under the margin) with the scan
# inputs at -47.5 ps, but run route14 with an 8% cap inserted 6,919 buffers and left the same
# worst slack and TNS (-47.5 ps, -112.6 ps): the repair never takes those few scan inputs,
# so the cap stays at 4% and they get delay cells of their own below.
set cells [llength [$block getInsts]]
hold_scan_enable_at flops
if {[catch {repair_timing -hold -hold_margin 20 -max_buffer_percent 4} message]} {
    utl::warn FLW 130 "hold repair in shift mode stopped: $message"
}
hold_scan_enable_at port
puts $handle "hold_buffers [expr {[llength [$block getInsts]] - $cells}]"

# Scan inputs left by the repair
# Each scan input still under 5 ps of hold slack gets an HB4 delay cell before its pin, one a
# pass, for at most four passes, and the cells are dont_touch. Shift has the 10 ns shift period
# of setup to spare, and func cuts the scan ports. Run route13 signed off -55.2 ps at SS in
# shift on 12 such endpoints, the first flops of scan ports whose port buffer drives SI directly.
# The first flops of the scan ports keep SCAN_PORT_HOLD_MARGIN instead: their input delay refers
# to another register's clock, and the estimate misses the clock skew between the two. In run
# route14 scan_in[7]'s first flop read at least 5 ps here and -64.7 ps at SS at sign-off, its
# clock 111 ps after the reference register's on the extraction.
set port_inputs {}
foreach bterm [$block getBTerms] {
    if {![string match scan_in* [$bterm getName]] || [$bterm getNet] eq "NULL"} {
        continue
    }
    foreach iterm [[$bterm getNet] getITerms] {
        set followers [list $iterm]
        foreach out [[$iterm getInst] getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                lappend followers {*}[[$out getNet] getITerms]
            }
        }
        foreach follower $followers {
            if {[[$follower getMTerm] getName] eq "SI"} {
                dict set port_inputs $follower 1
            }
        }
    }
}
if {[dict size $port_inputs] == 0} {
    utl::error FLW 186 "no scan input found behind the scan ports"
}
set scan_delay_cells 0
hold_scan_enable_at flops
for {set pass 0} {$pass < 4} {incr pass} {
    set late {}
    foreach pin [get_pins */SI] {
        set slack [get_property $pin slack_min]
        set margin 5.0
        if {[dict exists $port_inputs [sta::sta_to_db_pin $pin]]} {
            set margin $::env(SCAN_PORT_HOLD_MARGIN)
        }
        if {[string is double -strict $slack] && abs($slack) < 1e6 && $slack < $margin} {
            lappend late $pin
        }
    }
    if {![llength $late]} {
        break
    }
    foreach pin $late {
        lassign [[sta::sta_to_db_pin $pin] getAvgXY] ok x y
        insert_buffer -buffer_cell HB4xp67_ASAP7_75t_L -load_pins $pin \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
            -buffer_name scan_delay -net_name scan_delay
        set delay_cell [[[sta::sta_to_db_pin $pin] getNet] getFirstOutput]
        [$delay_cell getInst] setDoNotTouch 1
        incr scan_delay_cells
    }
    estimate_parasitics -placement
}
hold_scan_enable_at port
puts $handle "scan_input_delay_cells $scan_delay_cells scan_port_inputs [dict size $port_inputs]"
utl::info FLW 183 "$scan_delay_cells delay cells before scan inputs under their hold margin"

# Reset synchronizer removal
# In shift the core reset port reaches the synchronizers' reset pins with no synchronizer in
# between, and the hold repair above leaves removal checks alone: run route11 signed off with
# removal -15.8 ps at SS and -21.5 ps at FF in shift from core_rst_n to the core reset
# synchronizer. Each reset pin of the synchronizers with less than 150 ps of removal slack
# gets an HB4 delay cell before it, one a pass, for at most six passes, and the cells are
# dont_touch. The margin is wide because the stage's estimate runs far ahead of the routed
# figure: in run route12 this session read +77.8 ps at SS on the core reset synchronizer with
# the placement's wires, and the sign-off -37.9 ps on the routed extraction, with the external
# reset at the mean clock arrival and the synchronizer's clock 170 ps later at the end of the
# tree builder's delay chain. Recovery in shift has the 10 ns shift period to spare, and the
# functional reset paths a 1,000 ps maximum delay. On route12's tree: 10 cells, worst removal
# +161.5 ps at the stage.
set reset_pins [get_pins -quiet -filter "lib_pin_name == RESETN || lib_pin_name == SETN" u_clock_reset.*/*]
if {![llength $reset_pins]} {
    utl::error FLW 159 "no reset pins of the reset synchronizers found"
}
set delay_cells 0
hold_scan_enable_at flops
for {set pass 0} {$pass < 6} {incr pass} {
    set late {}
    foreach pin $reset_pins {
        set slack [get_property $pin slack_min]
        if {[string is double -strict $slack] && abs($slack) < 1e6 && $slack < 150.0} {
            dict lappend late [get_full_name [get_nets -of_objects $pin]] $pin
        }
    }
    if {![dict size $late]} {
        break
    }
    dict for {net pins} $late {
        lassign [[sta::sta_to_db_pin [lindex $pins 0]] getAvgXY] ok x y
        insert_buffer -buffer_cell HB4xp67_ASAP7_75t_L -load_pins $pins \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
            -buffer_name removal_delay -net_name removal_delay
        set delay_cell [[[sta::sta_to_db_pin [lindex $pins 0]] getNet] getFirstOutput]
        [$delay_cell getInst] setDoNotTouch 1
        incr delay_cells
    }
    estimate_parasitics -placement
}
set worst_removal ""
foreach pin $reset_pins {
    set slack [get_property $pin slack_min]
    if {[string is double -strict $slack] && abs($slack) < 1e6 && ($worst_removal eq "" || $slack < $worst_removal)} {
        set worst_removal $slack
    }
}
hold_scan_enable_at port
if {$worst_removal eq ""} {
    utl::error FLW 160 "no reset pin of the reset synchronizers is timed in shift"
}
puts $handle [format "removal_delay_cells %d removal_wns_ps %.1f" $delay_cells $worst_removal]
utl::info FLW 161 [format "reset synchronizers: %d delay cells, worst removal slack %.1f ps in shift" $delay_cells $worst_removal]

# Legal placement
detailed_placement
tee -variable ::placement_messages -quiet {check_placement -verbose}
if {[regexp -nocase {violation|error|fail} $::placement_messages]} {
    utl::error FLW 131 "check_placement failed:\n$::placement_messages"
}
estimate_parasitics -placement
puts $handle [format "after hold_wns_ss_ps %.1f hold_wns_ff_ps %.1f %s" \
    [sta::worst_slack -min -corner ss] [sta::worst_slack -min -corner ff] [scan_input_hold]]
close $handle
report_checks -path_delay min -corner ss -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $report_dir/4_2_shift_hold.txt
name_port_nets
write_db $flow_dir/4_2_shift.odb
