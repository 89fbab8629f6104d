# Power grid
source flow/scripts/open.tcl

read_db $flow_dir/2_3_macro.odb
set block [ord::get_db_block]

# Supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
add_global_connection -net VDDPLL -inst_pattern {^u_pll$} -pin_pattern {^VDDPLL$} -power
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS -secondary_power VDDPLL

# Core grid
# Rails on M1 and M2, straps on M5 and M6, and a mesh on M7, M8 and M9 up to the bumps. VDDPLL
# belongs to the domain only for the PLL grid, so the core straps name their nets.
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins -nets {VDD VSS}
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins -nets {VDD VSS}
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.300 -nets {VDD VSS}
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513 -nets {VDD VSS}
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.288 -pitch 10.8 -offset 1.0 -nets {VDD VSS}
# M8 and M9 stand at half the bump pitch of 25 um: at 25 um the drop between bumps was 2.86% on
# VDD and 3.01% on VSS (run route6), against 2.5%.
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 12.5 -offset 4.0 -nets {VDD VSS}
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 12.5 -offset 4.0 -nets {VDD VSS}

# C macro band
# The two stacks of 256x32 SRAMs (x 156.6 to 183.4 um) draw 3.4 mW each against 4.8 mW for a
# 256x128 on a quarter of its area, and the 10 um channel between them is dense with clock leaf
# buffers. The band held the worst VDD drop, 2.65% (run route9), so over it M5 and M7 get a
# second strap pair halfway between the regular ones.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 159.6 -number_of_straps 4 -nets {VDD VSS}
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.288 -pitch 10.8 -offset 157.6 -number_of_straps 3 -nets {VDD VSS}

# The deck's via spacing needs these cut pitches between M6 and M7 and between M8 and M9.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# SRAM grid
# The SRAMs' supply pins run on M4 and take vias from the M5 straps.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram_256x128 fakeram7_256x32} \
    -orient {R0 R180 MX MY} -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid sram -layers {M4 M5}

# PLL grid
# The core mesh is cut out over the PLL and its halo. Over the PLL, alternating M9 straps of
# VDDPLL and VSS take the PLL's own M8 pins up to its bump.
set halo $::env(PLL_HALO)
define_pdn_grid -name pll -voltage_domains CORE -macro -instances u_pll -halo [list $halo $halo $halo $halo]
add_pdn_stripe -grid pll -layer M9 -width 1.6 -spacing 1.6 -pitch 6.4 -offset 2.0 -nets {VDDPLL VSS}
add_pdn_connect -grid pll -layers {M8 M9} -cut_pitch {0.114 0.114}

pdngen

# PLL ground
# pdngen keeps the PLL's straps inside its grid, so its VSS straps end at the halo. Each is
# extended north on M9 to the first core M8 VSS strap beyond the halo and joined to it with a
# copy of the grid's own M8 to M9 via.
set vss [$block findNet VSS]
set pll_box [[$block findInst u_pll] getBBox]
set m8 [[[ord::get_db] getTech] findLayer M8]
set m9 [[[ord::get_db] getTech] findLayer M9]
set pll_straps {}
set extensions {}
set m8_straps {}
set via ""
foreach swire [$vss getSWires] {
    foreach box [$swire getWires] {
        if {[$box isVia]} {
            if {$via eq "" && [$box getBlockVia] ne "NULL" && [[$box getBlockVia] getBottomLayer] eq $m8} {
                set via [$box getBlockVia]
            }
            continue
        }
        if {[$box getTechLayer] eq $m9 && [$box xMin] >= [$pll_box xMin] && [$box xMax] <= [$pll_box xMax]} {
            lappend pll_straps [list $swire $box]
        } elseif {[$box getTechLayer] eq $m8 && [$box yMin] > [$pll_box yMax]} {
            lappend m8_straps $box
        }
    }
}
if {$via eq "" || ![llength $pll_straps]} {
    utl::error FLW 62 "no VSS straps over the PLL or no M8 to M9 via to join them to the core"
}
foreach strap $pll_straps {
    lassign $strap swire box
    set centre [expr {([$box xMin] + [$box xMax]) / 2}]
    set target ""
    foreach m8_box $m8_straps {
        if {[$m8_box xMin] <= [$box xMin] && [$m8_box xMax] >= [$box xMax] && ($target eq "" || [$m8_box yMin] < [$target yMin])} {
            set target $m8_box
        }
    }
    if {$target eq ""} {
        utl::error FLW 63 "no core M8 VSS strap north of the PLL strap at x [ord::dbu_to_microns $centre]"
    }
    odb::dbSBox_create $swire $m9 [$box xMin] [$box yMax] [$box xMax] [$target yMax] STRIPE
    odb::dbSBox_create $swire $via $centre [expr {([$target yMin] + [$target yMax]) / 2}] STRIPE
    lappend extensions [list [$box xMin] [$box xMax] [$target yMax]]
}
utl::info FLW 64 "joined [llength $pll_straps] PLL VSS straps to the core mesh"

# Core VDD straps beside the extensions
# pdngen ends the core M9 straps at the PLL grid's edge, and one VDD strap beside a PLL VSS strap
# overlapped its extension by 0.5 um from there to the joining M8 strap: sign-off found a VDD
# to VSS short on M9 at (144.2, 22.4) um in run route9. A VDD M9 wire that comes within the
# layer's spacing of an extension starts one spacing above the extension's end.
set m9_space [$m9 getSpacing]
set trimmed 0
foreach swire [[$block findNet VDD] getSWires] {
    foreach box [$swire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $m9} {
            continue
        }
        foreach extension $extensions {
            lassign $extension x0 x1 y1
            if {[$box xMax] + $m9_space <= $x0 || [$box xMin] - $m9_space >= $x1 \
                || [$box yMin] >= $y1 + $m9_space || [$box yMax] <= $y1} {
                continue
            }
            set new_y0 [expr {$y1 + $m9_space}]
            if {[$box yMin] < [$pll_box yMax]} {
                utl::error FLW 67 "a VDD M9 wire runs past the PLL beside a VSS strap extension"
            }
            odb::dbSBox_create $swire $m9 [$box xMin] $new_y0 [$box xMax] [$box yMax] STRIPE
            odb::dbSBox_destroy $box
            incr trimmed
            break
        }
    }
}
utl::info FLW 68 "$trimmed VDD M9 wires cut back from the PLL VSS strap extensions"

# VDD cut-out over the PLL halo
# pdngen cuts the core straps only where they cross the PLL itself. With M8 at 12.5 um a VDD M8
# strap runs over the halo north of the PLL, so every VDD wire that crosses the PLL and its halo
# is cut back to the halo's edges.
set halo_dbu [ord::microns_to_dbu $halo]
set cut_x0 [expr {[$pll_box xMin] - $halo_dbu}]
set cut_y0 [expr {[$pll_box yMin] - $halo_dbu}]
set cut_x1 [expr {[$pll_box xMax] + $halo_dbu}]
set cut_y1 [expr {[$pll_box yMax] + $halo_dbu}]
set cut 0
foreach swire [[$block findNet VDD] getSWires] {
    foreach box [$swire getWires] {
        if {[$box xMax] <= $cut_x0 || [$box xMin] >= $cut_x1 || [$box yMax] <= $cut_y0 || [$box yMin] >= $cut_y1} {
            continue
        }
        if {[$box isVia] || [$box getDX] < [$box getDY]} {
            utl::error FLW 65 "a VDD via or vertical wire crosses the PLL halo at\
                ([ord::dbu_to_microns [$box xMin]], [ord::dbu_to_microns [$box yMin]])"
        }
        set layer [$box getTechLayer]
        lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
        if {$x0 < $cut_x0} {
            odb::dbSBox_create $swire $layer $x0 $y0 $cut_x0 $y1 STRIPE
        }
        if {$x1 > $cut_x1} {
            odb::dbSBox_create $swire $layer $cut_x1 $y0 $x1 $y1 STRIPE
        }
        odb::dbSBox_destroy $box
        incr cut
    }
}
utl::info FLW 66 "$cut VDD wires cut back to the PLL halo"

# SRAM pin edges
# The M5 straps stand every 5.4 um (2.7 um over the C band), and 12 of the 24 SRAMs had a strap
# pair within 1 um of their signal pin edge: 0.25 um inside the west C macros' edge (x 164.96
# um), 0.19 um inside the east ones', and in the halo 0.31 and 0.64 um in front of the B macros
# of banks 0, 4 and of banks 1, 5. The pins are one-track M4 squares at
# the edge, so their way up to M5 and M6 had a few M5 tracks between the strap pair and the
# edge. Run route18's 17 M6 shorts and five M4 and M5 markers lay in x 163.3 to 165.2 um at bank
# 0's C macro, over that strap pair; route14's 68 markers gathered at the C macros' edges too.
# Each M5 strap within PIN_EDGE_CLEAR_UM of a pin edge is cut over the macro and its halo along
# the whole edge, with its vias there. The macro's M4 supply pins keep their vias to the other
# straps that cross the macro, and check_power_grid below stops the stage on a floating piece.
set m5 [[ord::get_db_tech] findLayer M5]
set clear [ord::microns_to_dbu $::env(PIN_EDGE_CLEAR_UM)]
set sram_halo [ord::microns_to_dbu 1.0]
set edges {}
foreach inst [$block getInsts] {
    if {![string match fakeram* [[$inst getMaster] getName]]} {
        continue
    }
    set box [$inst getBBox]
    set west 0
    set east 0
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
            continue
        }
        set pin [$iterm getBBox]
        if {[$pin xMin] - [$box xMin] < [$box xMax] - [$pin xMax]} {
            incr west
        } else {
            incr east
        }
    }
    if {$west > 0 && $east > 0} {
        utl::error FLW 230 "[$inst getName] has signal pins on both side edges"
    }
    lappend edges [list [expr {$west > 0 ? [$box xMin] : [$box xMax]}] \
        [expr {[$box yMin] - $sram_halo}] [expr {[$box yMax] + $sram_halo}]]
}
set cut_straps 0
set cut_vias 0
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        set cuts {}
        foreach box [$swire getWires] {
            if {[$box isVia] || [$box getTechLayer] ne $m5} {
                continue
            }
            foreach edge $edges {
                lassign $edge x y0 y1
                if {[$box xMax] > $x - $clear && [$box xMin] < $x + $clear && [$box yMax] > $y0 && [$box yMin] < $y1} {
                    lappend cuts [list $box $y0 $y1]
                }
            }
        }
        # Edges of one C stack abut through their halos, so the cuts of one strap merge.
        set by_box {}
        foreach cut $cuts {
            lassign $cut box y0 y1
            dict lappend by_box $box [list $y0 $y1]
        }
        dict for {box spans} $by_box {
            set spans [lsort -integer -index 0 $spans]
            set merged {}
            foreach span $spans {
                lassign $span y0 y1
                if {[llength $merged] && $y0 <= [lindex $merged end 1]} {
                    lset merged end 1 [expr {max([lindex $merged end 1], $y1)}]
                } else {
                    lappend merged $span
                }
            }
            lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] bx0 by0 bx1 by1
            foreach via_wire [[$block findNet $net_name] getSWires] {
                foreach via [$via_wire getWires] {
                    if {![$via isVia] || [$via xMax] <= $bx0 || [$via xMin] >= $bx1} {
                        continue
                    }
                    foreach span $merged {
                        lassign $span y0 y1
                        if {[$via yMax] > $y0 && [$via yMin] < $y1} {
                            odb::dbSBox_destroy $via
                            incr cut_vias
                            break
                        }
                    }
                }
            }
            set from $by0
            foreach span $merged {
                lassign $span y0 y1
                if {$y0 > $from} {
                    odb::dbSBox_create $swire $m5 $bx0 $from $bx1 [expr {min($y0, $by1)}] STRIPE
                }
                set from [expr {max($from, $y1)}]
            }
            if {$from < $by1} {
                odb::dbSBox_create $swire $m5 $bx0 $from $bx1 $by1 STRIPE
            }
            odb::dbSBox_destroy $box
            incr cut_straps
        }
    }
}
if {$cut_straps == 0} {
    utl::warn FLW 231 "no M5 strap lies within $::env(PIN_EDGE_CLEAR_UM) um of an SRAM pin edge"
}
utl::info FLW 232 "$cut_straps M5 straps cut along [llength $edges] SRAM pin edges, $cut_vias vias removed"

# Core supply pins on the cut-back wires
# pdngen makes each core M9 strap a pin as it draws it, so a wire cut back above kept the pin of
# its old length: in run route11 the VDD pin still overlapped a PLL VSS strap extension by 0.5 um
# (sign-off LVS: one VDD to VSS short at (144.2, 22.4) um). Each M9 pin is clipped to the wire
# at its place, and a pin that lies on no wire of its net stops the stage.
set clipped 0
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set wires {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [$box getTechLayer] eq $m9} {
                lappend wires [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            set boxes {}
            set changed 0
            foreach box [$bpin getBoxes] {
                set layer [$box getTechLayer]
                lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] px0 py0 px1 py1
                if {$layer ne $m9} {
                    lappend boxes [list $layer $px0 $py0 $px1 $py1]
                    continue
                }
                set inside 0
                set pieces {}
                foreach wire $wires {
                    lassign $wire wx0 wy0 wx1 wy1
                    if {$wx0 <= $px0 && $wx1 >= $px1 && $wy0 <= $py0 && $wy1 >= $py1} {
                        set inside 1
                        break
                    }
                    if {$wx0 <= $px0 && $wx1 >= $px1 && $wy0 < $py1 && $wy1 > $py0} {
                        lappend pieces [list $m9 $px0 [expr {max($wy0, $py0)}] $px1 [expr {min($wy1, $py1)}]]
                    }
                }
                if {$inside} {
                    lappend boxes [list $layer $px0 $py0 $px1 $py1]
                    continue
                }
                if {![llength $pieces]} {
                    utl::error FLW 156 "a $net_name pin at ([ord::dbu_to_microns $px0], [ord::dbu_to_microns $py0])\
                        um lies on no $net_name M9 wire"
                }
                lappend boxes {*}$pieces
                set changed 1
                incr clipped
            }
            if {$changed} {
                set status [$bpin getPlacementStatus]
                odb::dbBPin_destroy $bpin
                set new_pin [odb::dbBPin_create $bterm]
                foreach box $boxes {
                    odb::dbBox_create $new_pin {*}$box
                }
                $new_pin setPlacementStatus $status
            }
        }
    }
}
utl::info FLW 157 "$clipped core M9 pins clipped to their cut-back wires"

# PLL supply pin
# VDDPLL is fed from its own bump above the PLL, so each of its M9 straps becomes a pin of the
# block, as the core grid's M9 straps are for VDD and VSS.
set vddpll [$block findNet VDDPLL]
$vddpll setSpecial
set bterm [odb::dbBTerm_create $vddpll VDDPLL]
$bterm setSigType POWER
$bterm setIoType INOUT
foreach swire [$vddpll getSWires] {
    foreach box [$swire getWires] {
        if {![$box isVia] && [$box getTechLayer] eq $m9} {
            set bpin [odb::dbBPin_create $bterm]
            odb::dbBox_create $bpin $m9 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
            $bpin setPlacementStatus FIRM
        }
    }
}

# Supply connectivity
# Every supply pin must be on its net, and every net must reach its top-layer pins without
# floating pieces.
set unconnected {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
if {[llength $unconnected]} {
    utl::error FLW 60 "[llength $unconnected] supply pins on no net: [lrange $unconnected 0 9]"
}
foreach net {VDD VSS VDDPLL} {
    if {[$block findNet $net] eq "NULL"} {
        utl::error FLW 61 "no supply net $net"
    }
    check_power_grid -net $net -error_file $report_dir/2_4_pdn_$net.rpt
}

report_stage 2_4_pdn
write_db $flow_dir/2_4_pdn.odb
