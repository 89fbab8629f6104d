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

# Hold repair
# scan_en is lifted, so that the shift paths into the scan inputs get their hold buffers too,
# and the kit's delay cells (HB*xp67), which the platform bars elsewhere, may serve. The repair
# stops with RSZ-0060 at its buffer limit; the buffers it inserted stay, and the misses left
# are reported with the stage.
proc repair_hold {id} {
    unset_case_analysis [get_ports scan_en]
    unset_dont_use [get_lib_cells -quiet */HB*xp67_ASAP7_75t_*]
    if {[catch {repair_timing -hold -hold_margin 5 -max_buffer_percent 10} message]} {
        utl::warn FLW $id "hold repair stopped: $message"
    }
    foreach pattern $::env(DONT_USE) {
        set_dont_use [get_lib_cells -quiet */$pattern]
    }
    set_case_analysis 0 [get_ports scan_en]
}

# Constraints of one mode
# OpenSTA only warns when a name matches nothing, so every warning while the SDC is read stops
# the flow. The one exception is STA-1554 on the PLL's lock pin: it has no timing arc, so OpenSTA
# calls it no valid start point, yet the set_max_delay from it is applied and timed.
proc read_mode {mode} {
    tee -variable ::sdc_messages -quiet [list read_sdc flow/sdc/$mode.sdc]
    set text $::sdc_messages
    puts $text
    set unmatched {}
    foreach line [split $text \n] {
        if {[regexp {STA-1554.*'u_pll/lock'} $line]} {
            continue
        }
        if {[regexp -nocase {warning|error|not found|no valid|ignored|unknown|matches no} $line]} {
            lappend unmatched $line
        }
    }
    if {[llength $unmatched]} {
        utl::error FLW 1 "$mode.sdc names objects that do not exist or cannot start a path:\n[join $unmatched \n]"
    }
}

# Constraint gaps of one mode
# check_setup lists them by heading. Loops, broken generated clocks and registers with several
# clocks stop the flow at once. The other gaps are written out as kind and name, because a pin
# that one mode leaves untimed can be timed in another, and only gaps common to every mode
# count (check_modes). An endpoint that a set_max_delay times has a finite slack and is not a gap.
proc write_constraint_gaps {mode} {
    set file $::report_dir/check_setup_$mode.txt
    check_setup -verbose > $file
    set handle [open $file]
    set text [read $handle]
    close $handle
    set kinds {
        {input ports? missing} input
        {output ports? missing} output
        {unconstrained endpoints?} endpoint
        {unclocked register} unclocked
        {multiple clocks} fatal
        {combinational loops?} fatal
        {generated clocks?} fatal
    }
    set gaps {}
    set fatal {}
    set kind ""
    foreach line [split $text \n] {
        if {[regexp {^Warning: (.*)$} $line -> heading]} {
            set kind unknown
            foreach {pattern name} $kinds {
                if {[regexp -nocase $pattern $heading]} {
                    set kind $name
                    break
                }
            }
            if {$kind in {fatal unknown}} {
                lappend fatal $heading
            }
            continue
        }
        set name [string trim $line]
        if {$name eq "" || $kind in {"" fatal unknown}} {
            continue
        }
        if {$kind eq "endpoint"} {
            set pin [get_pins -quiet $name]
            if {[llength $pin] && [get_property $pin slack_max] ne "INF"} {
                continue
            }
        }
        lappend gaps "$kind $name"
    }
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend gaps "clock_source [get_full_name $source]"
        }
    }
    set handle [open $::report_dir/constraint_gaps_$mode.txt w]
    puts $handle [join $gaps \n]
    close $handle
    if {[llength $fatal]} {
        utl::error FLW 2 "$mode: [join $fatal {; }] (see $file)"
    }
}

# Gaps common to every mode
# Ports that are a clock source in some mode need no delay. Anything else left untimed in all
# modes stops the flow.
proc check_modes {modes} {
    set common {}
    set sources {}
    foreach mode $modes {
        set file $::report_dir/constraint_gaps_$mode.txt
        if {![file readable $file]} {
            utl::error FLW 3 "no constraint check for mode $mode ($file)"
        }
        set handle [open $file]
        set lines [split [string trim [read $handle]] \n]
        close $handle
        set gaps {}
        foreach line $lines {
            lassign $line kind name
            if {$kind eq "clock_source"} {
                lappend sources $name
            } elseif {$kind ne ""} {
                lappend gaps "$kind $name"
            }
        }
        if {$mode eq [lindex $modes 0]} {
            set common $gaps
        } else {
            set common [lmap gap $common {expr {$gap in $gaps ? $gap : [continue]}}]
        }
    }
    set common [lmap gap $common {expr {[lindex $gap 1] in $sources ? [continue] : $gap}}]
    if {[llength $common]} {
        utl::error FLW 4 "untimed in every mode ([llength $common]):\n[join [lrange $common 0 19] \n]"
    }
    utl::info FLW 5 "constraints of [join $modes {, }] leave nothing untimed in every mode"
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
    if {$old ne "NULL" && [string match "scan_out*" [$old getName]]} {
        remove_tie_off $old
    }
}

# The port net that synthesis tied low keeps its tie cell and buffer after the port moves to
# a chain. They would drive a net of the port's name, so they are removed with their nets.
proc remove_tie_off {net} {
    if {[llength [$net getBTerms]] > 0} {
        return
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return
        }
        if {![string match {TIE*} [[[$iterm getInst] getMaster] getName]] &&
            ![string match {BUF*} [[[$iterm getInst] getMaster] getName]]} {
            return
        }
    }
    set inputs {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        foreach pin [$inst getITerms] {
            if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
                lappend inputs [$pin getNet]
            }
        }
        odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
    foreach input $inputs {
        remove_tie_off $input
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
    set site 0.054
    set wide [on_sites [ord::dbu_to_microns [[[ord::get_db] findMaster fakeram_256x128] getWidth]] $site]
    set narrow [on_sites [ord::dbu_to_microns [[[ord::get_db] findMaster fakeram7_256x32] getWidth]] $site]
    set pll [on_sites [ord::dbu_to_microns [[[ord::get_db] findMaster pll_core] getWidth]] $site]
    set channel [on_sites $::env(CHANNEL_WIDTH) $site]
    set halo [on_sites $::env(PLL_HALO) $site]
    set bank_width [expr {2 * $wide + $channel}]
    # The gap has 8 sites (0.432 um, the common grid of sites and M5 tracks) to spare, so that
    # the PLL can be moved onto the M5 tracks without narrowing its halo.
    set pll_gap [expr {$pll + 2 * $halo + 8 * $site}]
    set tier_width [expr {4 * $bank_width + $pll_gap + 2 * $narrow + $channel}]
    set spare [expr {$core_width - $tier_width}]
    if {$spare < 0} {
        utl::error FLW 30 "the core is [format %.1f $core_width] um wide and the tiers need [format %.1f $tier_width]"
    }
    set x [expr {$core_x + [on_sites [expr {$::env(WEST_SHARE) * $spare}] $site]}]
    dict set columns wide $wide
    dict set columns narrow $narrow
    dict set columns channel $channel
    dict set columns west_end $x
    foreach bank {0 1} {
        dict set columns bank$bank $x
        set x [expr {$x + $bank_width}]
    }
    dict set columns pll [expr {$x + $halo}]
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

# A length rounded up to whole sites, so that every column starts on the placement grid
proc on_sites {microns site} {
    return [expr {ceil($microns / $site - 1e-6) * $site}]
}
