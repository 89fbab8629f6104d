# Faulty copies of a placed database, to see the layout checks fail (env ODB, OUT_DIR)

proc open_copy {path} {
    set db [odb::dbDatabase_create]
    odb::read_db $db $path
    return $db
}

proc microns {value} {
    global dbu
    return [expr {round($value * $dbu)}]
}

set source $::env(ODB)
set out_dir $::env(OUT_DIR)
file mkdir $out_dir

# PLL faults
# One cell moved into the keep-out, a signal wire over the PLL on M5, M3 and M4, a VDD strap on M9
# over the PLL, and the middle VDDPLL strap carried 100 um north on M9 to a far bump.
set db [open_copy $source]
set block [[$db getChip] getBlock]
set tech [$db getTech]
set pll [$block findInst u_pll]
set pll_box [$pll getBBox]
set dbu [$block getDbUnitsPerMicron]

set victim ""
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && [[$inst getMaster] getType] eq "CORE" && [$inst getPlacementStatus] eq "PLACED"} {
        set victim $inst
        break
    }
}
$victim setLocation [expr {[$pll_box xMax] + [microns 1.0]}] [expr {[$pll_box yMin] + [microns 2.16]}]
puts "moved [$victim getName] into the keep-out"

set net [[$pll findITerm lock] getNet]
set wire [odb::dbWire_create $net]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath [$tech findLayer M5] ROUTED
$encoder addPoint [expr {[$pll_box xMin] + [microns 4.0]}] [expr {[$pll_box yMax] + [microns 3.0]}]
$encoder addPoint [expr {[$pll_box xMin] + [microns 4.0]}] [expr {[$pll_box yMin] + [microns 6.0]}]
$encoder newPath [$tech findLayer M3] ROUTED
$encoder addPoint [expr {[$pll_box xMin] + [microns 6.0]}] [expr {[$pll_box yMin] + [microns 2.0]}]
$encoder addPoint [expr {[$pll_box xMin] + [microns 6.0]}] [expr {[$pll_box yMin] + [microns 9.0]}]
$encoder addTechVia [$tech findVia VIA34]
$encoder addPoint [expr {[$pll_box xMin] + [microns 9.0]}] [expr {[$pll_box yMin] + [microns 9.0]}]
$encoder end
puts "routed [$net getName] over the PLL on M5, M3 and M4"

set m9 [$tech findLayer M9]
set vdd_wire [lindex [[$block findNet VDD] getSWires] 0]
odb::dbSBox_create $vdd_wire $m9 [expr {[$pll_box xMin] + [microns 6.4]}] [$pll_box yMin] \
    [expr {[$pll_box xMin] + [microns 7.2]}] [$pll_box yMax] STRIPE

set vddpll [$block findNet VDDPLL]
set far_strap ""
set centre [expr {([$pll_box xMin] + [$pll_box xMax]) / 2}]
foreach swire [$vddpll getSWires] {
    foreach box [$swire getWires] {
        if {![$box isVia] && [$box getTechLayer] eq $m9 && [$box xMin] < $centre && [$box xMax] > $centre} {
            set far_strap [list $swire [$box xMin] [$box yMax] [$box xMax]]
        }
    }
}
lassign $far_strap swire x0 y0 x1
odb::dbSBox_create $swire $m9 $x0 $y0 $x1 [expr {$y0 + [microns 100.0]}] STRIPE
puts [format "far VDDPLL bump at %.3f %.3f" [expr {($x0 + $x1) / 2.0 / $dbu}] [expr {($y0 + [microns 99.0]) / double($dbu)}]]
odb::write_db $db $out_dir/pll_faults.odb

# SLVT everywhere
# Every logic cell with an SLVT twin is swapped to it, which breaks the SLVT share. The spare
# cells are dont_touch, and odb refuses to swap them (ODB-0368).
set db [open_copy $source]
set block [[$db getChip] getBlock]
set swapped 0
foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch]} {
        continue
    }
    set name [[$inst getMaster] getName]
    if {[regsub {_ASAP7_75t_[LR]$} $name {_ASAP7_75t_SL} twin_name]} {
        set twin [$db findMaster $twin_name]
        if {$twin ne "NULL" && ![regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
            $inst swapMaster $twin
            incr swapped
        }
    }
}
puts "swapped $swapped cells to SLVT"
odb::write_db $db $out_dir/slvt_swapped.odb
