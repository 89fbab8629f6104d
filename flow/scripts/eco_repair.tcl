# Timing repair on the routed database, sourced by eco.tcl

# Clock leaves
# Leaf wires come out longer routed than estimated at the tree stage (run route9: 2 leaf nets
# over 60 ps of sink slew at SS at the tree stage, 14 on the final extraction, and 88 clock
# pins over the sign-off's 60 ps at TT). Each leaf net whose register clock pins see more than
# 60 ps at SS on the extraction is split as in the clock tree stage. SS slew is above TT's,
# so the threshold keeps a margin for the TT limit.
lassign [split_clock_leaves 60.0] slow split added
utl::info FLW 146 "long clock leaves on the extraction: $slow nets over 60 ps, $split split with $added buffers"

# Port register clocks
# On route18's extraction the core clock's port registers read up to 40.2 ps from the mean of
# all its registers at SS, where the clock tree stage's estimate had them within 18.8 ps: the
# ingress gate's registers 26 to 37 ps early, in_core_reset_q 40.2 ps early and out_tlast and
# out_tvalid 38.9 ps late, the last three behind the stage's delay buffers, whose count was set
# on the estimate. Run route12's ECO moved late port registers up to their split buffers' input
# nets and they came out later, since the lateness lay in the leaf above (runs/route12-closure.rst,
# Clocks after the ECO). Here each is corrected by delay buffers counted on the extraction,
# from 25 ps off, which leaves 5 ps of the plan's 30 ps to the sign-off's own extraction. On
# route18's extraction, tried before the run, that took the worst port register from 40.2 to
# 30.0 ps with a limit of 30 ps (second_due_q, 28.6 ps early before).
set core_port_registers [concat \
    [get_fanout -from [get_ports {in_*}] -endpoints_only -only_cells -flat] \
    [get_fanin -to [get_ports {in_tready in_core_reset out_*}] -startpoints_only -only_cells -flat]]
lassign [correct_port_registers core_clk $core_port_registers 25.0] gates registers
utl::info FLW 224 "port register clocks: $gates clock gates and $registers registers corrected"
puts $handle "port_register_clocks gates $gates registers $registers"
flush $handle

# Useful skew
# The worst setup misses end on registers whose two clock branches part right below the mux,
# where on-chip variation over some 550 ps of each branch costs about 80 ps that no data path
# repair can return (runs/route9-anatomy.rst, The worst setup path's clocks). A capture register
# whose own outgoing paths have setup slack to spare gets its clock later instead: its clock pin
# moves behind a string of BUFx4 on its leaf, one per 20 ps needed, as far as its outgoing slack
# allows with 20 ps kept. A later clock takes the same time from the hold slack at the
# register's own data pins, so the string is also bounded by that slack with 10 ps kept, at
# both corners and on the scan input too, which func times with scan_en held (run route13: a
# bound on D at FF alone left 598 hold misses after the skew, worst -86.4 ps at SS; with this
# bound, tried by hand on route13's routed database, 115 registers were skewed against 587).
# Without that bound, in run route12's ECO, the skew and the hold repair met on one path
# (record[139] to data_b_n_q[1]: two skew buffers on the launch clock, a 200 ps hold cell on
# the data), and setup at SS fell from -217.0 to -344.4 ps after the ECO route. Buffers are
# counted up to the need and down to the spare. Port registers keep their clocks for the port
# budgets.
set port_registers {}
foreach cell [concat \
    [get_fanout -from [get_ports {in_* ahb_*}] -endpoints_only -only_cells -flat] \
    [get_fanin -to [get_ports {in_tready in_core_reset out_* ahb_*}] -startpoints_only -only_cells -flat]] {
    dict set port_registers [get_full_name $cell] 1
}
set misses {}
foreach path_end [find_timing_paths -path_delay max -corner ss -slack_max 0 -group_path_count 5000 \
        -endpoint_path_count 1] {
    lappend misses [list [get_property $path_end endpoint] [get_property $path_end slack]]
}
set skew_groups {}
foreach miss $misses {
    lassign $miss pin slack
    set cell [get_cells -quiet -of_objects $pin]
    if {$cell eq ""} {
        continue
    }
    set name [get_full_name $cell]
    if {[dict exists $port_registers $name] || ![string match {*DF*} [get_property $cell ref_name]]} {
        continue
    }
    set clock_pin [get_pins -quiet $name/CLK]
    if {$clock_pin eq ""} {
        continue
    }
    # One path end for each path group the register starts
    set spare 100.0
    foreach outgoing [find_timing_paths -from $clock_pin -path_delay max -corner ss -group_path_count 1] {
        set spare [expr {min($spare, [get_property $outgoing slack] - 20.0)}]
    }
    set data_pins [get_pins -quiet [list $name/D $name/SI]]
    if {$data_pins eq ""} {
        continue
    }
    foreach corner {ff ss} {
        foreach incoming [find_timing_paths -to $data_pins -path_delay min -corner $corner -group_path_count 1] {
            set spare [expr {min($spare, [get_property $incoming slack] - 10.0)}]
        }
    }
    set needed [expr {5.0 - $slack}]
    set buffers [expr {int(floor(min($needed + 19.9, $spare) / 20.0))}]
    if {$buffers < 1} {
        continue
    }
    set leaf [get_full_name [get_nets -of_objects $clock_pin]]
    dict lappend skew_groups "$leaf $buffers" $clock_pin
}
set skewed 0
set skew_buffers 0
dict for {key pins} $skew_groups {
    lassign $key leaf buffers
    set net [get_nets $leaf]
    for {set i 0} {$i < $buffers} {incr i} {
        set first [sta::sta_to_db_pin [lindex $pins 0]]
        lassign [$first getAvgXY] ok x y
        insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $pins \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
            -buffer_name skew_delay -net_name skew_delay
        incr skew_buffers
    }
    incr skewed [llength $pins]
}
utl::info FLW 147 "useful skew: $skewed capture registers later by $skew_buffers buffers"
puts $handle "useful_skew_registers $skewed buffers $skew_buffers"
puts $handle [timing_line skewed]
flush $handle

# Electrical
# Run route9's 474 slew misses at SS, apart from one tie net, were small drivers on routed nets
# longer than the placement estimated: scan flop outputs, x1 gates and the placement repair's
# BUFx2 and BUFx3 on nets of 100 um or more (runs/route9-anatomy.rst, Slew misses). The repair
# runs on the extraction with 10% of margin, with scan_en free so that its buffer tree, which
# func still checks, is repaired too.
# Nets into the shift hold stage's delay cells
# The repairs cannot put a buffer ahead of a dont_touch load (RSZ-3006 on net20356 ahead of
# scan_delay32455 in route18's first ECO), so those nets are held through the repairs, as in the
# global route stage.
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
utl::info FLW 219 "[llength $held_nets] nets into delay cells held through the repairs"

unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 10 -cap_margin 10
puts $handle [electrical_line repaired]
flush $handle

# Hold first, with scan_en free as in the earlier stages, at both corners on the extracted
# parasitics, keeping 20 ps of setup slack. Setup is repaired after, on the worst path of each
# endpoint.
unset_dont_use [get_lib_cells -quiet */HB*xp67_ASAP7_75t_*]
if {[catch {repair_timing -hold -hold_margin 10 -setup_margin 20 -max_buffer_percent 5} message]} {
    utl::warn FLW 140 "hold repair stopped: $message"
}
foreach pattern $::env(DONT_USE) {
    set_dont_use [get_lib_cells -quiet */$pattern]
}
set_case_analysis 0 [get_ports scan_en]
if {[catch {repair_timing -setup -repair_tns 100 -max_passes 2} message]} {
    utl::warn FLW 141 "setup repair stopped: $message"
}
foreach net $held_nets {
    $net setDoNotTouch 0
}
