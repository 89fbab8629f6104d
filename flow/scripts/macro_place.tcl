# SRAM tiers, PLL and taps
source flow/scripts/open.tcl

read_db $flow_dir/2_2_floorplan.odb
set block [ord::get_db_block]
set db [ord::get_db]
set core [$block getCoreArea]

proc snap {microns grid origin} {
    return [expr {$origin + round(($microns - $origin) / $grid) * $grid}]
}

proc place_macro {inst x y orient} {
    $inst setOrient $orient
    $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $inst setPlacementStatus FIRM
}

# SRAMs by bank
# Each bank's A, B and C macros are found by their instance path (g_bank[i] and u_a, u_b or u_c).
set banks {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ni {fakeram_256x128 fakeram7_256x32}} {
        continue
    }
    set name [string map {\\ ""} [$inst getName]]
    if {![regexp {g_bank\[(\d+)\]\.u_bank\.u_([abc])\.} $name -> bank letter]} {
        utl::error FLW 50 "[$inst getName] ($master) is an SRAM outside the bank structure"
    }
    dict set banks $bank $letter $inst
}
if {[dict size $banks] != 8} {
    utl::error FLW 51 "found [dict size $banks] banks, the tiers hold 8"
}

set columns [macro_columns]
set wide [dict get $columns wide]
set narrow [dict get $columns narrow]
set tall [ord::dbu_to_microns [[$db findMaster fakeram_256x128] getHeight]]
set short [ord::dbu_to_microns [[$db findMaster fakeram7_256x32] getHeight]]
set channel [dict get $columns channel]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_y0 [ord::dbu_to_microns [$core yMin]]
set core_y1 [ord::dbu_to_microns [$core yMax]]
set site 0.054
set row 0.270

# Tiers
# Banks 0 to 3 stand flush with the north core edge and banks 4 to 7 with the south edge. A and B
# face each other across their channel, so A is mirrored. The south tier is flipped top to
# bottom as well, which keeps the read-data pins at the lower end of the pin edge next to the
# middle band in both tiers.
set north_y [snap [expr {$core_y1 - $tall}] $row $core_y0]
if {$north_y + $tall > $core_y1} {
    set north_y [expr {$north_y - $row}]
}
set south_y $core_y0
dict set tier north y $north_y
dict set tier north facing_east MY
dict set tier north facing_west R0
dict set tier south y $south_y
dict set tier south facing_east R180
dict set tier south facing_west MX

dict for {bank letters} $banks {
    set side [expr {$bank < 4 ? "north" : "south"}]
    set y [dict get $tier $side y]
    set x [snap [dict get $columns bank[expr {$bank % 4}]] $site $core_x0]
    place_macro [dict get $letters a] $x $y [dict get $tier $side facing_east]
    place_macro [dict get $letters b] [snap [expr {$x + $wide + $channel}] $site $core_x0] $y \
        [dict get $tier $side facing_west]
}

# C stacks
# The C macros of the two western banks of a tier stack in the west column of the C group, those
# of the two eastern banks in the east column, with their pins facing across the channel. The
# lower-numbered bank of each pair sits nearer the middle band.
set c_west [snap [dict get $columns c] $site $core_x0]
set c_east [snap [expr {[dict get $columns c] + $narrow + $channel}] $site $core_x0]
# The C macros' first and last pins lie 48 nm from their ends, so where two of them abutted, the
# wire to one pin broke the M4 spacing to the other macro's obstruction (4 markers in run
# route9). The near macro of each stack is moved toward the middle band by ten M4 tracks, which
# keeps its pins on the tracks.
set stack_gap 0.480
dict for {bank letters} $banks {
    set side [expr {$bank < 4 ? "north" : "south"}]
    set pair_index [expr {$bank % 4}]
    set x [expr {$pair_index < 2 ? $c_west : $c_east}]
    set orient [dict get $tier $side [expr {$pair_index < 2 ? "facing_east" : "facing_west"}]]
    set near [expr {$pair_index % 2 == 0}]
    if {$side eq "north"} {
        set y [expr {$near ? $north_y - $stack_gap : $north_y + $short}]
    } else {
        set y [expr {$near ? $south_y + $short + $stack_gap : $south_y}]
    }
    place_macro [dict get $letters c] $x $y $orient
}

# SRAM pins on their tracks
# The SRAMs' signal pins are M4 squares one track wide at their pin edge, inside the macro's M4
# obstruction, and the tier rows put them 24 or 36 nm off the M4 tracks. The detailed router then
# reaches them only through off-track shapes, and in run route4 it could not route 43 of them
# (DRT-0255) where a worker boundary or an M5 track fell on the pin edge. Each tier is moved
# toward the middle band by the smallest step that puts every SRAM pin on an M4 track: all SRAM
# masters hold their pins on one 48 nm pattern and have heights that are whole tracks, so one step
# serves a whole tier and keeps the gap in the C stacks.
set m4_grid [$block findTrackGrid [[$db getTech] findLayer M4]]
lassign [$m4_grid getGridPatternY 0] m4_origin m4_count m4_step
foreach side {north south} {
    set shifts {}
    dict for {bank letters} $banks {
        if {($bank < 4) != ($side eq "north")} {
            continue
        }
        dict for {letter inst} $letters {
            foreach iterm [$inst getITerms] {
                if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
                    continue
                }
                set box [$iterm getBBox]
                set offset [expr {(([$box yMin] + [$box yMax]) / 2 - $m4_origin) % $m4_step}]
                lappend shifts [expr {$side eq "north" ? -$offset : ($m4_step - $offset) % $m4_step}]
            }
        }
    }
    set shifts [lsort -unique -integer $shifts]
    if {[llength $shifts] != 1} {
        utl::error FLW 58 "SRAM pins of the $side tier need different steps onto the M4 tracks: $shifts"
    }
    dict for {bank letters} $banks {
        if {($bank < 4) != ($side eq "north")} {
            continue
        }
        dict for {letter inst} $letters {
            lassign [$inst getLocation] x y
            $inst setPlacementStatus PLACED
            $inst setLocation $x [expr {$y + $shifts}]
            $inst setPlacementStatus FIRM
        }
    }
    utl::info FLW 59 "$side tier moved [ord::dbu_to_microns $shifts] um to put its SRAM pins on the M4 tracks"
}

# PLL
# The PLL abuts the south core edge in the gap of the south tier, pins to the north.
set pll {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "pll_core"} {
        lappend pll $inst
    }
}
if {[llength $pll] != 1} {
    utl::error FLW 52 "found [llength $pll] PLL instances, expected one"
}
# Every routing layer is RIGHTWAYONGRIDONLY and RECTONLY, so the PLL's one-track-wide M5 pins
# are reached only from their own tracks. The PLL is moved east from its site-aligned column to
# the first position that puts its first signal pin on an M5 track.
set pll_x [snap [dict get $columns pll] $site $core_x0]
set m5_grid [$block findTrackGrid [[$db getTech] findLayer M5]]
lassign [$m5_grid getGridPatternX 0] track_origin track_count track_step
set pin_offset ""
foreach mterm [[$pll getMaster] getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
        set shape [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
        set pin_offset [expr {([$shape xMin] + [$shape xMax]) / 2}]
        break
    }
}
if {$pin_offset eq ""} {
    utl::error FLW 56 "no signal pin on the PLL master"
}
set pll_dbu [ord::microns_to_dbu $pll_x]
set shift [expr {($track_origin - $pll_dbu - $pin_offset) % $track_step}]
set pll_x [ord::dbu_to_microns [expr {$pll_dbu + $shift}]]
utl::info FLW 57 "PLL moved [ord::dbu_to_microns $shift] um east onto the M5 tracks"
place_macro $pll $pll_x $core_y0 R0
set halo [ord::microns_to_dbu $::env(PLL_HALO)]
odb::dbBox_create $pll $halo $halo $halo $halo

# PLL keep-out
# A hard placement blockage keeps cells out of the halo. Signal routing is barred over the PLL
# and its halo from M1 to M7, except above M3 on the north strip of the halo, because the PLL's
# pins lie on M5 along its north edge and must stay reachable.
set box [$pll getBBox]
set x0 [expr {[$box xMin] - $halo}]
set x1 [expr {[$box xMax] + $halo}]
set y0 [expr {max([$box yMin] - $halo, [$core yMin])}]
set y1 [expr {[$box yMax] + $halo}]
odb::dbBlockage_create $block $x0 $y0 $x1 $y1
set tech [$db getTech]
foreach layer_name {M1 M2 M3 M4 M5 M6 M7} {
    set layer [$tech findLayer $layer_name]
    set top [expr {$layer_name in {M1 M2 M3} ? $y1 : [$box yMax]}]
    odb::dbObstruction_create $block $layer $x0 $y0 $x1 $top
}

# Macro legality
# Every macro must lie inside the core, on the manufacturing grid, and clear of every other macro
# and of the PLL's halo.
set grid [$tech getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
set problems {}
foreach inst $macros {
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend problems "[$inst getName] leaves the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        lappend problems "[$inst getName] is off the manufacturing grid"
    }
    if {![$inst isPlaced]} {
        lappend problems "[$inst getName] is not placed"
    }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
    set a [lindex $macros $i]
    set abox [$a getBBox]
    if {$a eq $pll} {
        set ax0 $x0; set ay0 $y0; set ax1 $x1; set ay1 $y1
    } else {
        set ax0 [$abox xMin]; set ay0 [$abox yMin]; set ax1 [$abox xMax]; set ay1 [$abox yMax]
    }
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
        set b [lindex $macros $j]
        set bbox [$b getBBox]
        if {$b eq $pll} {
            set bx0 $x0; set by0 $y0; set bx1 $x1; set by1 $y1
        } else {
            set bx0 [$bbox xMin]; set by0 [$bbox yMin]; set bx1 [$bbox xMax]; set by1 [$bbox yMax]
        }
        if {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1} {
            lappend problems "[$a getName] overlaps [$b getName]"
        }
    }
}
if {[llength $problems]} {
    utl::error FLW 53 "illegal macro placement:\n[join $problems \n]"
}
utl::info FLW 54 "placed [llength $macros] macros legally"

# Rows and taps
# Rows are cut around every macro with a one-micron halo, and around the PLL with its own
# halo, so no cell and no tap lands in the keep-out.
tapcell -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_L \
    -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x 1.0 -halo_width_y 1.0

set intruders {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_WELLTAP" && ![string match TAPCELL* [[$inst getMaster] getName]]} {
        continue
    }
    set tbox [$inst getBBox]
    if {[$tbox xMin] < $x1 && $x0 < [$tbox xMax] && [$tbox yMin] < $y1 && $y0 < [$tbox yMax]} {
        lappend intruders $inst
    }
}
foreach inst $intruders {
    odb::dbInst_destroy $inst
}
utl::info FLW 55 "removed [llength $intruders] taps from the PLL keep-out"

report_stage 2_3_macro
write_db $flow_dir/2_3_macro.odb
