# Global placement and scan chains by location
source flow/scripts/open.tcl

read_db $flow_dir/2_4_pdn.odb
read_mode func
set_parasitics
foreach pattern $::env(DONT_USE) {
    set_dont_use [get_lib_cells -quiet */$pattern]
}

# Channel mouths
# The detailed routes of runs route13 to route15 left most of their violations where the bank 1,
# C and bank 2 channels of the north tier open into the middle band. Global placement sees a
# partial blockage over each of these mouths, 10 um into the band and 8 um into the channel, with
# MOUTH_DENSITY percent of its sites left free, so that the channel nets have room to turn into
# the band. At 70% the global route of the placed design overflowed 37 gcells against route15's
# 46, 7 of them at the mouths against 20, and setup after placement was +6.1 against +16.3 ps
# (run mouthtrial). create_blockage drops the soft flag when given a density (ODB-1016), so the
# blockages are made in odb, soft, and removed after global placement: detailed placement would
# treat a hard one as full and empty the mouth.
set block [ord::get_db_block]
set mouth_depth 10.0
set mouth_reach 8.0
set mouth_margin 4.0
set mouths {}
foreach {west east} {
    {u_pair_table.g_bank\[1\].u_bank.u_a.u_macro} {u_pair_table.g_bank\[1\].u_bank.u_b.u_macro}
    {u_pair_table.g_bank\[0\].u_bank.u_c.u_macro} {u_pair_table.g_bank\[2\].u_bank.u_c.u_macro}
    {u_pair_table.g_bank\[2\].u_bank.u_a.u_macro} {u_pair_table.g_bank\[2\].u_bank.u_b.u_macro}
} {
    foreach name [list $west $east] {
        if {[$block findInst $name] eq "NULL"} {
            utl::error FLW 43 "no SRAM $name beside a channel mouth"
        }
    }
    set west_box [[$block findInst $west] getBBox]
    set east_box [[$block findInst $east] getBBox]
    set edge [expr {min([$west_box yMin], [$east_box yMin])}]
    set x0 [expr {[$west_box xMax] - [ord::microns_to_dbu $mouth_margin]}]
    set x1 [expr {[$east_box xMin] + [ord::microns_to_dbu $mouth_margin]}]
    set y0 [expr {$edge - [ord::microns_to_dbu $mouth_depth]}]
    set y1 [expr {$edge + [ord::microns_to_dbu $mouth_reach]}]
    set blockage [odb::dbBlockage_create $block $x0 $y0 $x1 $y1]
    $blockage setSoft
    $blockage setMaxDensity $::env(MOUTH_DENSITY)
    lappend mouths $blockage
    utl::info FLW 42 [format "channel mouth x %.1f to %.1f um, y %.1f to %.1f um, %s%% of its sites free" \
        [ord::dbu_to_microns $x0] [ord::dbu_to_microns $x1] [ord::dbu_to_microns $y0] \
        [ord::dbu_to_microns $y1] $::env(MOUTH_DENSITY)]
}

# Global placement
global_placement -timing_driven -density $::env(PLACE_DENSITY)
foreach blockage $mouths {
    odb::dbBlockage_destroy $blockage
}

# Core reset output registers
# Both take the synchronized reset, whose net spans the die, and the placer put both on the
# west side, 400 um from the out_core_reset pin on the east edge (run route9: output setup
# -63.8 ps against its 450 ps budget). Each is moved next to its port, where the internal path
# from the reset keeps the whole cycle, and the legalisation later finds it a site. The
# inverter and buffers between its QN and the port go with it. Left behind in a first build
# (run route11), they made the repair string buffers across the die, and the output missed by
# 184.3 ps at placement.
proc follow_to_port {register x y} {
    set net [[$register findITerm QN] getNet]
    for {set step 0} {$step < 8 && $net ne "NULL" && [llength [$net getBTerms]] == 0} {incr step} {
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "SI"} {
                lappend loads $iterm
            }
        }
        if {[llength $loads] != 1} {
            utl::error FLW 37 "[$net getName] behind [$register getName] has [llength $loads] functional loads, not one"
        }
        set inst [[lindex $loads 0] getInst]
        if {![regexp {^(INV|BUF)} [[$inst getMaster] getName]]} {
            utl::error FLW 38 "[$inst getName] behind [$register getName] is no inverter or buffer"
        }
        $inst setLocation $x $y
        utl::info FLW 39 "[$inst getName] moved with [$register getName]"
        set net [[$inst findITerm Y] getNet]
    }
    if {$net eq "NULL" || [llength [$net getBTerms]] != 1} {
        utl::error FLW 40 "no port within eight cells of [$register getName]"
    }
}

set core [$block getCoreArea]
set inset [ord::microns_to_dbu 3.0]
foreach port {in_core_reset out_core_reset} {
    set register [$block findInst "${port}_q\$_DFF_P_"]
    if {$register eq "NULL"} {
        utl::error FLW 35 "no register ${port}_q behind port $port"
    }
    set pin [[$block findBTerm $port] getBBox]
    set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin] + $inset), [$core xMax] - $inset)}]
    set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin] + $inset), [$core yMax] - $inset)}]
    $register setLocation $x $y
    follow_to_port $register $x $y
    utl::info FLW 36 [format "%s moved to (%.1f, %.1f) um beside its port" [$register getName] \
        [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# Scan chains by location
# The chains were stitched in name order at the scan swap. They are cut again from the flops
# sorted by row and then by x, so each chain covers one horizontal band of the core.
proc by_location {a b} {
    lassign [$a getLocation] ax ay
    lassign [$b getLocation] bx by
    set band_a [expr {$ay / 10000}]
    set band_b [expr {$by / 10000}]
    if {$band_a != $band_b} {
        return [expr {$band_a - $band_b}]
    }
    return [expr {$band_a % 2 ? $bx - $ax : $ax - $bx}]
}
lassign [scan_domains] core fabric
stitch_chains [lsort -command by_location $core] [lsort -command by_location $fabric]

write_db $flow_dir/3_1_place_gp.odb
