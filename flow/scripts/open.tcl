# Views, parasitics and checks shared by the OpenROAD stages

set flow_dir $::env(FLOW_DIR)
set report_dir $flow_dir/reports
set top $::env(TOP)
suppress_message STA 1212

# Corners
# The SRAMs have a typical view only, which both corners read. The SDC derates it.
define_corners ss ff
foreach lib $::env(SS_LIBS) {
    read_liberty -corner ss $lib
}
foreach lib $::env(FF_LIBS) {
    read_liberty -corner ff $lib
}

proc set_parasitics {} {
    source $::env(PLATFORM_DIR)/setRC.tcl
}

# Constraints of one mode
# OpenSTA only warns when a name matches nothing, so the warnings are caught here and stop
# the flow.
proc read_mode {mode} {
    tee -variable text -quiet {read_sdc flow/sdc/$mode.sdc}
    puts $text
    set unmatched {}
    foreach line [split $text \n] {
        if {[regexp -nocase {not found|no valid|ignored|unknown|matches no} $line]} {
            lappend unmatched $line
        }
    }
    if {[llength $unmatched]} {
        utl::error FLW 1 "$mode.sdc names objects that do not exist:\n[join $unmatched \n]"
    }
}

# Complete constraints
# check_setup lists unconstrained endpoints, unclocked registers, ports without delays,
# combinational loops and broken generated clocks. Any of them stops the flow.
proc check_constraints {mode stage} {
    set file $::report_dir/${stage}_check_setup_$mode.txt
    check_setup -verbose > $file
    set handle [open $file]
    set text [string trim [read $handle]]
    close $handle
    if {$text ne ""} {
        puts $text
        utl::error FLW 2 "the $mode constraints leave paths unconstrained (see $file)"
    }
}

# Stage figures
proc report_stage {stage} {
    set block [ord::get_db_block]
    set cells 0
    set cell_area 0.0
    set macro_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
        } elseif {[$master getType] ne "CORE_SPACER"} {
            incr cells
            set cell_area [expr {$cell_area + $area}]
        }
    }
    set core [$block getCoreArea]
    set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
    set handle [open $::report_dir/$stage.txt w]
    puts $handle "stage $stage"
    puts $handle [format "cells %d" $cells]
    puts $handle [format "cell_area_um2 %.1f" $cell_area]
    puts $handle [format "macro_area_um2 %.1f" $macro_area]
    if {$core_area > 0} {
        puts $handle [format "core_area_um2 %.1f" $core_area]
        puts $handle [format "utilization_pct %.1f" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
    }
    if {[llength [all_clocks]]} {
        puts $handle [format "wns_ss_ps %.1f" [sta::worst_slack -max -corner ss]]
        puts $handle [format "tns_ss_ps %.1f" [sta::total_negative_slack -max -corner ss]]
    }
    close $handle
    report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
        -fields {slew cap fanout} -digits 1 > $::report_dir/${stage}_setup.txt
}

# Scan chains
# The core domain has chains 0 to 15 and the fabric domain chain 16, so no chain crosses
# clocks. A flop's domain is found by tracing its clock pin back through clock gates and
# buffers to a port or to the core clock mux.
proc clock_root {net} {
    set name [$net getName]
    if {[info exists ::clock_roots($name)]} {
        return $::clock_roots($name)
    }
    set root ""
    foreach bterm [$net getBTerms] {
        set root [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$root eq "" && $driver ne "NULL"} {
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set root [clock_root [[$inst findITerm CLK] getNet]]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set root [clock_root [[$inst findITerm A] getNet]]
        } else {
            set root [$inst getName]
        }
    }
    set ::clock_roots($name) $root
    return $root
}

proc scan_flops {} {
    set flops {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            lappend flops $inst
        }
    }
    return $flops
}

# Connects each chain in the order given: scan_in[i], SI to QN flop by flop, scan_out[i]
proc stitch_chain {index flops} {
    set block [ord::get_db_block]
    set scan_in [$block findBTerm "scan_in\[$index\]"]
    set scan_out [$block findBTerm "scan_out\[$index\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
        utl::error FLW 10 "no scan_in\[$index\] or scan_out\[$index\] port"
    }
    set net [$scan_in getNet]
    foreach flop $flops {
        set si [$flop findITerm SI]
        if {[$si getNet] ne "NULL"} {
            $si disconnect
        }
        $si connect $net
        set qn [$flop findITerm QN]
        set net [$qn getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "[$flop getName]_qn"]
            $qn connect $net
        }
    }
    set old [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $net
    if {$old ne "NULL" && [llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
        odb::dbNet_destroy $old
    }
}

# Splits the flops of each domain into its chains. With ordered set, the flops arrive
# sorted already, and each chain takes the next equal share.
proc stitch_chains {core fabric} {
    set chains $::env(SCAN_CORE_CHAINS)
    set count [llength $core]
    for {set chain 0} {$chain < $chains} {incr chain} {
        set first [expr {$chain * $count / $chains}]
        set last [expr {($chain + 1) * $count / $chains - 1}]
        stitch_chain $chain [lrange $core $first $last]
    }
    stitch_chain $chains $fabric
    utl::info FLW 11 "stitched [llength $core] core flops into $chains chains and [llength $fabric] fabric flops into one"
}

proc scan_domains {} {
    set core {}
    set fabric {}
    foreach flop [scan_flops] {
        set root [clock_root [[$flop findITerm CLK] getNet]]
        if {$root eq "fabric_clk"} {
            lappend fabric $flop
        } elseif {$root eq ""} {
            utl::error FLW 12 "[$flop getName] has no clock"
        } else {
            lappend core $flop
        }
    }
    return [list $core $fabric]
}

# Macro columns
# From west to east each tier holds two banks, the PLL gap, the stacked C macros and two more
# banks. A bank is its A and B macros with their pin edges facing across a shared channel.
# The PLL gap is cut from the south tier only, and the north tier keeps the same columns so
# that the channels of both tiers line up. Returns the x of each column in microns.
proc macro_columns {} {
    set core [[ord::get_db_block] getCoreArea]
    set core_x [ord::dbu_to_microns [$core xMin]]
    set core_width [ord::dbu_to_microns [$core dx]]
    set wide [ord::dbu_to_microns [[[ord::get_db] findMaster fakeram_256x128] getWidth]]
    set narrow [ord::dbu_to_microns [[[ord::get_db] findMaster fakeram7_256x32] getWidth]]
    set pll [ord::dbu_to_microns [[[ord::get_db] findMaster pll_core] getWidth]]
    set channel $::env(CHANNEL_WIDTH)
    set bank_width [expr {2 * $wide + $channel}]
    set pll_gap [expr {$pll + 2 * $::env(PLL_HALO)}]
    set tier_width [expr {4 * $bank_width + $pll_gap + 2 * $narrow + $channel}]
    set spare [expr {$core_width - $tier_width}]
    if {$spare < 0} {
        utl::error FLW 30 "the core is [format %.1f $core_width] um wide and the tiers need [format %.1f $tier_width]"
    }
    set x [expr {$core_x + $::env(WEST_SHARE) * $spare}]
    dict set columns west_end $x
    foreach bank {0 1} {
        dict set columns bank$bank $x
        set x [expr {$x + $bank_width}]
    }
    dict set columns pll [expr {$x + $::env(PLL_HALO)}]
    set x [expr {$x + $pll_gap}]
    dict set columns c $x
    set x [expr {$x + 2 * $narrow + $channel}]
    foreach bank {2 3} {
        dict set columns bank$bank $x
        set x [expr {$x + $bank_width}]
    }
    dict set columns east_start $x
    return $columns
}
