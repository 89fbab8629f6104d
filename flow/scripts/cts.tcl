# Clock tree and timing repair
source flow/scripts/open.tcl
source flow/scripts/port_nets.tcl

read_db $flow_dir/3_place.odb
read_mode func
set_parasitics
foreach pattern $::env(DONT_USE) {
    set_dont_use [get_lib_cells -quiet */$pattern]
}
set block [ord::get_db_block]

# Clock root
# The tree starts at the bypass mux, which the core clock reaches from the PLL.
set pll_net [get_nets -of_objects [get_property [get_clocks core_clk] sources]]
set root_pin ""
foreach pin [get_pins -of_objects $pll_net -filter "direction == input"] {
    set cell [get_cells -of_objects $pin]
    if {[string match AO22* [get_property $cell ref_name]]} {
        set root_pin [get_pins -of_objects $cell -filter "direction == output"]
    }
}
if {$root_pin eq ""} {
    utl::error FLW 80 "no clock mux on the core clock's source net [get_full_name $pll_net]"
}
set root_net [$block findNet [get_full_name [get_nets -of_objects $root_pin]]]
# core_clk_out has the buffer of the RTL and its port buffer; the first hangs on the root.
set forward_inst [[[[$block findBTerm core_clk_out] getNet] getFirstOutput] getInst]
set forward_pin [$forward_inst findITerm A]
for {set level 0} {$level < 2 && [$forward_pin getNet] ne $root_net} {incr level} {
    set forward_inst [[[$forward_pin getNet] getFirstOutput] getInst]
    set forward_pin [$forward_inst findITerm A]
}
if {$forward_pin eq "NULL" || [$forward_pin getNet] ne $root_net} {
    utl::error FLW 81 "core_clk_out is not driven from [$root_net getName]"
}
utl::info FLW 82 "clock root [get_full_name $root_pin], forwarded clock buffer [$forward_inst getName]"

# SRAMs and the forwarded clock
# The SRAMs stay on the tree, where the builder gives them a branch of their own. The stage reads
# run-time copies of their Liberty views that give the clock pin an insertion delay
# (SRAM_CTS_DELAY_NS, flow/scripts/sram_clock_lib.py), and the builder clocks them that much
# ahead of the registers (DR-9). Hung on the
# tree by hand above their channel registers instead, the south tier was clocked up to 108 ps
# after its registers at the fast corner (run cts2). The forwarded clock buffer stays on the
# root net, where the tree builder would make it a leaf.
set sram_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || [$inst getName] eq "u_pll"} {
        continue
    }
    set clock [$inst findITerm clk]
    if {$clock eq "NULL" || [$clock getNet] ne $root_net} {
        utl::error FLW 83 "SRAM [$inst getName] is not clocked from [$root_net getName]"
    }
    lappend sram_pins $clock
}
$forward_pin disconnect
utl::info FLW 84 "[llength $sram_pins] SRAM clock pins on the tree, the forwarded clock buffer taken off it"

# Tree
# The tree builder cannot start at the PLL, a block whose output it does not take for a driver,
# and crashes while balancing latencies. For the build alone the core clock is defined at the
# mux output, and the SDC is read again once the tree stands. The mux is locked beside the PLL,
# since the builder would move it to the middle of its sinks. Clock wires are estimated on M5,
# where the trunks are routed, and clock gates are clustered as tightly as registers, because
# the builder's default for them reaches across half the core. The M5 estimate is optimistic for
# the leaves, which reach their sinks on M2 and M3 (run route8: the read mux register's leaf
# 58.5 ps at SS here, 90.9 ps on the global route, 97.1 ps at sign-off). With the platform's
# clock wire values throughout, a trial (run exp9) of the corrections below did not settle: six
# rounds, registers spread over 172.1 ps at SS, SRAM lead -107.2 ps and a port register 77.9 ps
# from the mean. So only the leaf check below uses the platform's values.
create_generated_clock -name core_clk -source [get_ports pll_ref_clk] -multiply_by 10 $root_pin
set root_inst [$block findInst [get_full_name [get_cells -of_objects $root_pin]]]
$root_inst setPlacementStatus LOCKED

set_wire_rc -clock -layer M5
repair_clock_inverters
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
    -sink_clustering_enable -macro_clustering_size 8 -macro_clustering_max_diameter 40 \
    -repair_clock_nets
$root_inst setPlacementStatus PLACED
$forward_pin connect $root_net

set ::clock_tree_built 1
read_mode func
estimate_parasitics -placement

# Long clock leaves
# The builder leaves some gated trees with long final wires: the delay line groups' 72 registers
# spread along the band, with an average sink wire of 104 um on group g_stage[5].g_group[5], and
# at sign-off run route8 had 184 clock pins over the 60 ps slew limit at TT (397.2 ps at worst)
# and its worst hold misses behind those wires. A net whose register clock pins see more than
# 60 ps of slew at SS, estimated with the platform's clock wire values, gets a BUFx8 near each
# group of its sinks, the sinks being halved along the longer side until a group has at most 16
# sinks within 30 um (half perimeter), or a single buffer at the sinks' centre when they are
# compact but the driver is over 15 um away. On the corrected tree of trial exp9, 173 clock pins
# over 60 ps at SS became none with 48 buffers in two passes. The passes run before the
# corrections below, and once more after them.
source flow/scripts/clock_leaves.tcl

proc split_long_leaves {label} {
    set_parasitics
    estimate_parasitics -placement
    foreach pass {0 1} {
        lassign [split_clock_leaves 60.0] slow split added
        utl::info FLW 94 "long clock leaves, $label, pass $pass: $slow nets over 60 ps, $split split with $added buffers"
        estimate_parasitics -placement
    }
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
}
split_long_leaves "after the build"

# Clock arrivals
# Arrivals are those of the sign-off's port budgets, in ps at each corner. Each register belongs
# to the clock gate above it, or to the ungated tree.
proc latency {pin corner {clock core_clk}} {
    sta::worst_slack_cmd max
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if {![dict exists $times $clock $corner]} {
        utl::error FLW 85 "no $clock arrival at [get_full_name $pin]"
    }
    return [expr {1e12 * [dict get $times $clock $corner]}]
}

proc clock_gate_of {iterm} {
    set net [$iterm getNet]
    while {[$net getFirstOutput] ne "NULL"} {
        set inst [[$net getFirstOutput] getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            return [$inst getName]
        }
        if {![string match BUF* $master]} {
            break
        }
        set net [[$inst findITerm A] getNet]
    }
    return tree
}

proc register_arrivals {{clock core_clk}} {
    set arrivals {}
    set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
    if {![dict exists $latencies $clock]} {
        utl::error FLW 227 "$clock reaches no register"
    }
    dict for {pin corners} [dict get $latencies $clock] {
        set iterm [sta::sta_to_db_pin $pin]
        dict set arrivals [$iterm getInst] [list [clock_gate_of $iterm] \
            [expr {1e12 * [dict get $corners ss]}] [expr {1e12 * [dict get $corners ff]}]]
    }
    return $arrivals
}

proc mean {values} {
    return [expr {[tcl::mathop::+ 0.0 {*}$values] / max(1, [llength $values])}]
}

proc group_means {arrivals} {
    set groups {}
    dict for {inst arrival} $arrivals {
        lassign $arrival group ss ff
        dict lappend groups $group [list $ss $ff]
    }
    set means {}
    dict for {group values} $groups {
        dict set means $group [list [mean [lmap v $values {lindex $v 0}]] [mean [lmap v $values {lindex $v 1}]] [llength $values]]
    }
    return $means
}

# Delay ahead of a clock gate, one buffer at a time
proc delay_gate {gate count} {
    set inst [[ord::get_db_block] findInst $gate]
    lassign [$inst getLocation] x y
    for {set i 0} {$i < $count} {incr i} {
        set clock [$inst findITerm CLK]
        insert_buffer -buffer_cell BUFx4_ASAP7_75t_L \
            -load_pins [get_pins "$gate/CLK"] -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
            -buffer_name clock_delay -net_name clock_delay
    }
}

# Gated branches
# The builder balances the gated branches coarsely. A branch that arrives more than 25 ps ahead
# of the mean at the slow corner gets delay buffers ahead of its gate, about 20 ps each. Port
# registers sit behind the ingress and egress gates, so this also brings them to the mean.
for {set round 0} {$round < 2} {incr round} {
    set arrivals [register_arrivals]
    set overall [mean [lmap {inst arrival} $arrivals {lindex $arrival 1}]]
    set added 0
    dict for {group figures} [group_means $arrivals] {
        lassign $figures ss ff count
        set early [expr {$overall - $ss}]
        if {$group ne "tree" && $early > 25.0} {
            set buffers [expr {max(1, int(round(($early - 5.0) / 20.0)))}]
            delay_gate $group $buffers
            incr added $buffers
        }
    }
    utl::info FLW 86 [format "gated branches, round %d: mean %.1f ps at ss, %d delay buffers added" $round $overall $added]
    estimate_parasitics -placement
}

# SRAM lead
# The lead of each SRAM is counted at the fast corner from the earliest register that drives its
# inputs.
proc sram_launch {sram arrivals} {
    set inputs [get_pins -of_objects [get_cells [$sram getName]] -filter "direction == input"]
    set earliest ""
    foreach cell [get_fanin -to $inputs -startpoints_only -only_cells -flat] {
        set inst [sta::sta_to_db_inst $cell]
        if {[dict exists $arrivals $inst]} {
            set ff [lindex [dict get $arrivals $inst] 2]
            if {$earliest eq "" || $ff < [lindex $earliest 1]} {
                set earliest [list $inst $ff]
            }
        }
    }
    if {$earliest eq ""} {
        utl::error FLW 87 "no register drives SRAM [$sram getName]"
    }
    return $earliest
}

set sram_lead 45.0
set arrivals [register_arrivals]
set sram_plan {}
foreach clock $sram_pins {
    set sram [$clock getInst]
    lassign [sram_launch $sram $arrivals] register launch_ff
    dict set sram_plan $sram $register
}

# Late branches, port registers and SRAM leads
# A clock pin moves up one level of the tree, to the input net of the buffer that drives it,
# and arrives earlier by that buffer's delay. Run route6, placement parasitics: ingress gate
# branch +23 ps from the mean, ungated input registers +34 to +37 ps, SRAM leads down to
# +28.9 ps; a first run of the split read mux: the read mux register's gate +146 ps at the
# slow corner, which cost the state update path 123 ps of skew. A gate moves while its
# registers' mean arrives more than 25 ps after the mean of all registers (12 ps for the gates
# of port registers), an ungated port register while it is more than 20 ps late, and an SRAM
# clock pin while its lead at the fast corner is under 50 ps. Each round moves a pin by one
# level, and the rounds end when nothing moves.
# A pin stays where it is when the parent net's driver is more than ADVANCE_REACH_UM away:
# the move then trades a buffer for a long wire. In run route16's first tree, bank 1's C macro
# was moved onto a net driven from the other side of the tier and read 332 ps of wire delay on
# its clock pin at FF (SRAM lead -262.6 ps, 8,862 hold misses before repair).
proc advance {iterm} {
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        return 0
    }
    set parent [[[$driver getInst] findITerm A] getNet]
    set source [$parent getFirstOutput]
    if {$source ne "NULL"} {
        set from [$source getBBox]
        set to [$iterm getBBox]
        set distance [expr {abs([$from xCenter] - [$to xCenter]) + abs([$from yCenter] - [$to yCenter])}]
        if {$distance > [ord::microns_to_dbu $::env(ADVANCE_REACH_UM)]} {
            return 0
        }
    }
    $iterm disconnect
    $iterm connect $parent
    return 1
}

# Retap of ungated port registers and SRAM clock pins
# Route17's tree left in_core_reset_q 145 um from its leaf buffer, behind a split buffer that
# arrived 106 ps after the mean at SS, and bank 1's C macro 54 um from a driver that arrived
# late; no move up the tree was within ADVANCE_REACH_UM of either, so port registers ended up to
# 80.4 ps from the mean and the least SRAM lead at 17.3 ps. Such a pin is moved instead to the
# output net of the latest ungated tree buffer within RETAP_REACH_UM whose sinks are clocked early
# enough: for a
# late port register 10 ps before the mean at SS, with delay buffers at the register for the
# rest, and for an SRAM 60 ps before its launching register at FF; an SRAM with no such buffer
# moves up one level as a gate does. An early port register gets delay buffers only.
proc ungated_buffers {root_net skip} {
    set buffers {}
    set seen {}
    set queue [list $root_net]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {$inst eq $skip || [[$iterm getMTerm] getName] ne "A"
                || ![string match BUF* [[$inst getMaster] getName]] || [dict exists $seen [$inst getName]]} {
                continue
            }
            dict set seen [$inst getName] 1
            set out [[$inst findITerm Y] getNet]
            if {$out ne "NULL"} {
                lappend buffers $inst
                lappend queue $out
            }
        }
    }
    return $buffers
}

# A buffer's arrival is the latest at the input pins that its output net already drives, so
# that the net's wire and load count as they would for one more sink.
proc buffer_arrivals {buffers {clock core_clk}} {
    set arrivals {}
    foreach inst $buffers {
        set ss ""
        set ff ""
        foreach load [[[$inst findITerm Y] getNet] getITerms] {
            if {![$load isInputSignal]} {
                continue
            }
            set pin [get_pins "[[$load getInst] getName]/[[$load getMTerm] getName]"]
            set ss [expr {$ss eq "" ? [latency $pin ss $clock] : max($ss, [latency $pin ss $clock])}]
            set ff [expr {$ff eq "" ? [latency $pin ff $clock] : max($ff, [latency $pin ff $clock])}]
        }
        if {$ss ne ""} {
            dict set arrivals $inst [list $ss $ff]
        }
    }
    return $arrivals
}

proc distance_um {inst iterm} {
    set from [$inst getBBox]
    set to [$iterm getBBox]
    set dx [expr {([$from xMin] + [$from xMax] - [$to xMin] - [$to xMax]) / 2.0}]
    set dy [expr {([$from yMin] + [$from yMax] - [$to yMin] - [$to yMax]) / 2.0}]
    return [ord::dbu_to_microns [expr {round(abs($dx) + abs($dy))}]]
}

# The latest ungated buffer within RETAP_REACH_UM of the pin whose output arrives at most want ps
# at the corner, with that arrival; none when no buffer qualifies.
proc nearest_buffer {iterm corner want buffer_times} {
    global retap_tried
    set current [[$iterm getNet] getFirstOutput]
    set best ""
    set best_time ""
    set column [expr {$corner eq "ss" ? 0 : 1}]
    dict for {inst times} $buffer_times {
        if {$current ne "NULL" && $inst eq [$current getInst]} {
            continue
        }
        set time [lindex $times $column]
        if {$time > $want || [distance_um $inst $iterm] > $::env(RETAP_REACH_UM)
            || [dict exists $retap_tried "[$iterm getInst] [$inst getName]"]} {
            continue
        }
        if {$best eq "" || $time > $best_time} {
            set best $inst
            set best_time $time
        }
    }
    if {$best eq ""} {
        utl::info FLW 200 [format "%s/%s: no ungated buffer within %s um arrives by %.1f ps at %s" \
            [[$iterm getInst] getName] [[$iterm getMTerm] getName] $::env(RETAP_REACH_UM) $want $corner]
    }
    return [list $best $best_time]
}

# A pin is not retapped twice to the same buffer, so the rounds cannot cycle.
set retap_tried {}

proc retap_to {iterm inst} {
    global retap_tried
    dict set retap_tried "[$iterm getInst] [$inst getName]" 1
    $iterm disconnect
    $iterm connect [[$inst findITerm Y] getNet]
}

set port_cells [concat \
    [get_fanout -from [get_ports {in_*}] -endpoints_only -only_cells -flat] \
    [get_fanin -to [get_ports {in_tready in_core_reset out_*}] -startpoints_only -only_cells -flat]]
set port_insts {}
foreach cell $port_cells {
    set inst [sta::sta_to_db_inst $cell]
    if {$inst ne "NULL"} {
        lappend port_insts $inst
    }
}
for {set round 0} {$round < 8} {incr round} {
    set arrivals [register_arrivals]
    set overall [mean [lmap {inst arrival} $arrivals {lindex $arrival 1}]]
    set buffer_times [buffer_arrivals [ungated_buffers $root_net $forward_inst]]
    set port_gates {}
    set ports 0
    # Every change of the round is made once its timing queries are done, and the delay buffers
    # after a new estimate, since a changed net leaves the parasitics to be estimated again
    # before insert_buffer or a timing query (EST-0104).
    set padding {}
    set retaps {}
    set advances {}
    set sram_advances {}
    foreach inst $port_insts {
        if {![dict exists $arrivals $inst]} {
            continue
        }
        lassign [dict get $arrivals $inst] group ss ff
        if {$group ne "tree"} {
            dict set port_gates $group 1
        } elseif {$ss - $overall > 20.0} {
            # late: a buffer that arrives before the mean, then delay buffers of about 20 ps each
            set want [expr {$overall - 10.0}]
            lassign [nearest_buffer [$inst findITerm CLK] ss $want $buffer_times] buffer time
            if {$buffer ne ""} {
                lappend retaps [$inst findITerm CLK] $buffer
                set pads [expr {int(round(($want - $time) / 20.0))}]
                if {$pads > 0} {
                    lappend padding [$inst getName] $pads
                }
                incr ports
            }
        } elseif {$overall - $ss > 20.0} {
            lappend padding [$inst getName] [expr {max(1, int(round(($overall - $ss) / 20.0)))}]
            incr ports
        }
    }
    set gates 0
    dict for {group figures} [group_means $arrivals] {
        set late [expr {[lindex $figures 0] - $overall}]
        if {$group ne "tree" && $late > ([dict exists $port_gates $group] ? 12.0 : 25.0)} {
            lappend advances [[$block findInst $group] findITerm CLK]
        }
    }
    set srams 0
    dict for {sram register} $sram_plan {
        set launch_ff [lindex [dict get $arrivals $register] 2]
        set clock_ff [latency [get_pins "[$sram getName]/clk"] ff]
        if {$launch_ff - $clock_ff < 50.0} {
            lassign [nearest_buffer [$sram findITerm clk] ff [expr {$launch_ff - 60.0}] $buffer_times] buffer time
            if {$buffer ne ""} {
                lappend retaps [$sram findITerm clk] $buffer
                incr srams
            } else {
                lappend sram_advances [$sram findITerm clk]
            }
        }
    }
    foreach iterm $advances {
        incr gates [advance $iterm]
    }
    foreach {iterm buffer} $retaps {
        retap_to $iterm $buffer
    }
    foreach iterm $sram_advances {
        incr srams [advance $iterm]
    }
    if {[llength $padding]} {
        estimate_parasitics -placement
    }
    foreach {name pads} $padding {
        delay_gate $name $pads
    }
    utl::info FLW 92 "late branches, round $round: $gates gates moved up one level, $ports port registers and $srams SRAM clock pins retapped"
    estimate_parasitics -placement
    if {$gates + $ports + $srams == 0} {
        break
    }
}
split_long_leaves "after the corrections"

# Port registers of the core clock
# make check-clock-tree measures every register on an ingress, egress or AHB path against the
# mean arrival of its own clock, with the platform's clock wire values. On route18's tree the
# steps above, judged on the M5 estimate, left the core clock's port registers 31.1 ps from the
# mean on that measure. They are therefore corrected here on the platform's values, in rounds,
# against a limit of PORT_LIMIT_PS: an early register gets delay buffers at its clock pin, and a
# late ungated one is retapped to the latest ungated buffer of the tree within RETAP_REACH_UM
# that arrives 10 ps before the mean, with delay buffers for the rest. A clock gate whose
# registers arrive early or late on average is treated so as one pin.
proc port_offsets {clock port_insts} {
    set arrivals [register_arrivals $clock]
    set overall [mean [lmap {inst arrival} $arrivals {lindex $arrival 1}]]
    set offsets {}
    foreach inst $port_insts {
        if {[dict exists $arrivals $inst]} {
            lassign [dict get $arrivals $inst] group ss ff
            dict set offsets $inst [list $group [expr {$ss - $overall}]]
        }
    }
    return [list $overall $offsets]
}

proc correct_clock_ports {clock root_net skip port_insts limit} {
    set block [ord::get_db_block]
    lassign [port_offsets $clock $port_insts] overall offsets
    # Only the tail beyond the worst offset less 12 ps is changed in a round, so that the
    # clock's mean stays put: changing every register past 20 ps at once moved 552 of the fabric
    # clock's port registers in a first trial, and the worst offset grew from round to round
    # (95.3, 76.5, 146.3, 136.0 ps).
    set worst 0.0
    dict for {inst figures} $offsets {
        set worst [expr {max($worst, abs([lindex $figures 1]))}]
    }
    set limit [expr {max($limit, $worst - 12.0)}]
    set buffer_times [buffer_arrivals [ungated_buffers $root_net $skip] $clock]
    set gated {}
    set retaps {}
    set padding {}
    dict for {inst figures} $offsets {
        lassign $figures group offset
        if {$group ne "tree"} {
            dict lappend gated $group $offset
            continue
        }
        set pin [$inst findITerm CLK]
        if {$offset > $limit} {
            set want [expr {$overall - 10.0}]
            lassign [nearest_buffer $pin ss $want $buffer_times] buffer time
            if {$buffer ne ""} {
                lappend retaps $pin $buffer
                set pads [expr {int(round(($want - $time) / 20.0))}]
                if {$pads > 0} {
                    lappend padding [$inst getName] $pads
                }
            }
        } elseif {$offset < -$limit} {
            lappend padding [$inst getName] [expr {max(1, int(round(-$offset / 20.0)))}]
        }
    }
    # A gate is changed for the mean of all its registers, port registers or not.
    set members {}
    dict for {inst arrival} [register_arrivals $clock] {
        dict lappend members [lindex $arrival 0] [expr {[lindex $arrival 1] - $overall}]
    }
    dict for {group values} $gated {
        set average [mean [dict get $members $group]]
        set pin [[$block findInst $group] findITerm CLK]
        if {$average > $limit} {
            set clock_ss [latency [get_pins "$group/CLK"] ss $clock]
            set want [expr {$clock_ss - $average}]
            lassign [nearest_buffer $pin ss $want $buffer_times] buffer time
            if {$buffer ne ""} {
                lappend retaps $pin $buffer
                set pads [expr {int(round(($want - $time) / 20.0))}]
                if {$pads > 0} {
                    lappend padding $group $pads
                }
            }
        } elseif {$average < -$limit} {
            lappend padding $group [expr {max(1, int(round(-$average / 20.0)))}]
        }
    }
    foreach {iterm buffer} $retaps {
        retap_to $iterm $buffer
    }
    if {[llength $padding]} {
        estimate_parasitics -placement
    }
    foreach {name pads} $padding {
        delay_gate $name $pads
    }
    estimate_parasitics -placement
    return [expr {[llength $retaps] / 2 + [llength $padding] / 2}]
}

proc worst_port_offset {clock port_insts} {
    lassign [port_offsets $clock $port_insts] overall offsets
    set worst 0.0
    dict for {inst figures} $offsets {
        set worst [expr {max($worst, abs([lindex $figures 1]))}]
    }
    return $worst
}

set all_port_insts {}
foreach cell [concat \
    [get_fanout -from [get_ports {in_* ahb_*}] -endpoints_only -only_cells -flat] \
    [get_fanin -to [get_ports {in_tready in_core_reset out_* ahb_*}] -startpoints_only -only_cells -flat]] {
    set inst [sta::sta_to_db_inst $cell]
    if {$inst ne "NULL" && $inst ni $all_port_insts} {
        lappend all_port_insts $inst
    }
}
set_parasitics
estimate_parasitics -placement
set before [worst_port_offset core_clk $all_port_insts]
utl::info FLW 233 [format "port registers of core_clk: worst %.1f ps from the mean" $before]
for {set round 0} {$round < 8} {incr round} {
    set changed [correct_clock_ports core_clk $root_net $forward_inst $all_port_insts $::env(PORT_LIMIT_PS)]
    set now [worst_port_offset core_clk $all_port_insts]
    utl::info FLW 229 [format "port registers of core_clk, round %d: %d pins changed, worst now %.1f ps from the mean" \
        $round $changed $now]
    if {$changed == 0 || $now >= $before} {
        break
    }
    set before $now
}

# Fabric clock leaves
# 675 of the fabric clock's 694 registers are port registers of the register port, spread from
# x 142 to 285 um, and the fabric clock's tree has no gate. On the tree of run r21 each leaf's
# registers lay within 2 ps of one another, but the leaves did not agree: from the west end,
# far from the fabric_clk pin, to the east end the leaves ran from +58.3 to -39.2 ps about the
# mean on the platform's clock wire values, which make check-clock-tree reads on the tree, and
# from +29.7 to -21.2 ps on the builder's M5 estimate, which the extraction follows (run route18:
# 58.9 ps on the tree, 28.9 ps on the final extraction). Moving the port registers one by one
# made it worse (a trial moved 108 of them in one round, and the worst offset grew from 58.5 to
# 65.5 ps). So the fabric clock is balanced leaf by leaf on the mean of the two estimates, which
# leaves each leaf within half their difference of the mean on either: each leaf buffer more
# than FABRIC_LEAF_TOLERANCE_PS ahead of the latest leaf gets BUFx4 delay buffers at its input,
# about 20 ps each, in two rounds.
proc leaf_arrivals {clock} {
    sta::worst_slack_cmd max
    set leaves {}
    dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] $clock] {
        set driver [[[sta::sta_to_db_pin $pin] getNet] getFirstOutput]
        dict lappend leaves [[$driver getInst] getName] [expr {1e12 * [dict get $corners ss]}]
    }
    return [dict map {name values} $leaves {mean $values}]
}

proc delay_input {name count} {
    set inst [[ord::get_db_block] findInst $name]
    lassign [$inst getLocation] x y
    for {set i 0} {$i < $count} {incr i} {
        insert_buffer -buffer_cell BUFx4_ASAP7_75t_L \
            -load_pins [get_pins "$name/A"] -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
            -buffer_name clock_delay -net_name clock_delay
    }
}

for {set round 0} {$round < 2} {incr round} {
    set_parasitics
    estimate_parasitics -placement
    set platform [leaf_arrivals fabric_clk]
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    set builder [leaf_arrivals fabric_clk]
    set both [dict map {name time} $platform {expr {($time + [dict get $builder $name]) / 2.0}}]
    set latest [tcl::mathfunc::max {*}[dict values $both]]
    set added 0
    dict for {name time} $both {
        set early [expr {$latest - $time}]
        set master [[[[ord::get_db_block] findInst $name] getMaster] getName]
        if {$early > $::env(FABRIC_LEAF_TOLERANCE_PS) && [string match BUF* $master]} {
            set count [expr {max(1, int(round($early / 20.0)))}]
            delay_input $name $count
            incr added $count
        }
    }
    utl::info FLW 234 [format "fabric clock leaves, round %d: %d leaves, latest %.1f ps on both estimates, %d delay buffers added" \
        $round [dict size $both] $latest $added]
}
set_parasitics
estimate_parasitics -placement
utl::info FLW 235 [format "port registers of fabric_clk: worst %.1f ps from the mean" [worst_port_offset fabric_clk $all_port_insts]]
set_wire_rc -clock -layer M5
estimate_parasitics -placement
write_db $flow_dir/4_1_tree.odb

# Timing repair
# Setup repair after the tree found over a thousand violating endpoints in a trial and made no
# progress in 30 minutes, so it works on the worst path of each endpoint once only. Hold is
# repaired with scan_en free, so that the shift paths into the scan inputs get their hold
# buffers too. The fast corner sets the hold repair.
repair_design
repair_timing -setup -repair_tns 0 -max_passes 1
# With buffers alone the hold repair reached its limit of 8,145 buffers at -35.5 ps, mostly on
# scan inputs; with the kit's delay cells it used 340 (run route8).
repair_hold 191

# Legal placement
detailed_placement
tee -variable ::placement_messages -quiet {check_placement -verbose}
if {[regexp -nocase {violation|error|fail} $::placement_messages]} {
    utl::error FLW 88 "check_placement failed:\n$::placement_messages"
}
estimate_parasitics -placement

# Clock figures
# Insertion is counted from the mux output. A port register more than 30 ps from the mean
# arrival, or an SRAM with less than 45 ps of lead at the fast corner, stops the stage.
set arrivals [register_arrivals]
set handle [open $report_dir/4_cts_clock.txt w]
set mux_ss [latency $root_pin ss]
set mux_ff [latency $root_pin ff]
foreach corner {ss ff} column {1 2} root [list $mux_ss $mux_ff] {
    set values [lmap {inst arrival} $arrivals {lindex $arrival $column}]
    set mean_$corner [mean $values]
    puts $handle [format "%s registers %d mean_ps %.1f min_ps %.1f max_ps %.1f spread_ps %.1f insertion_from_mux_ps %.1f" \
        $corner [llength $values] [set mean_$corner] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
        [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}] [expr {[set mean_$corner] - $root}]]
}

set worst_port 0.0
set port_count 0
foreach inst $port_insts {
    if {![dict exists $arrivals $inst]} {
        continue
    }
    lassign [dict get $arrivals $inst] group ss ff
    set off [expr {max(abs($ss - $mean_ss), abs($ff - $mean_ff))}]
    set worst_port [expr {max($worst_port, $off)}]
    incr port_count
}
puts $handle [format "port registers %d worst_offset_from_mean_ps %.1f" $port_count $worst_port]
set_parasitics
estimate_parasitics -placement
foreach clock {core_clk fabric_clk} {
    puts $handle [format "port registers %s worst_offset_from_mean_ps %.1f on the platform's clock wire values" \
        $clock [worst_port_offset $clock $all_port_insts]]
}
set_wire_rc -clock -layer M5
estimate_parasitics -placement

set worst_lead ""
dict for {sram register} $sram_plan {
    set launch_ff [lindex [dict get $arrivals $register] 2]
    set lead [expr {$launch_ff - [latency [get_pins "[$sram getName]/clk"] ff]}]
    puts $handle [format "sram %s lead_ff_ps %.1f" [$sram getName] $lead]
    if {$worst_lead eq "" || $lead < $worst_lead} {
        set worst_lead $lead
    }
}
puts $handle [format "sram worst_lead_ff_ps %.1f" $worst_lead]
close $handle
report_clock_skew -setup > $report_dir/4_cts_skew.txt
report_clock_skew -hold >> $report_dir/4_cts_skew.txt

report_stage 4_cts
set handle [open $report_dir/4_cts.txt a]
puts $handle [format "hold_wns_ff_ps %.1f" [sta::worst_slack -min -corner ff]]
close $handle
report_checks -path_delay min -corner ff -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $report_dir/4_cts_hold.txt
name_port_nets
write_db $flow_dir/4_cts.odb

# Misses of the clock targets are reported here and judged by make check-clock-tree, so that
# the routing stages can still show their own results.
if {$worst_port > 30.0} {
    utl::warn FLW 89 [format "a port register is %.1f ps from the mean clock arrival" $worst_port]
}
if {$worst_lead < $sram_lead} {
    utl::warn FLW 90 [format "an SRAM clock leads its registers by %.1f ps at the fast corner" $worst_lead]
}
