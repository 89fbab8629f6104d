# Clock net detours of a global route
# The global router rips up and reroutes clock nets around overflow like any other net, and a
# detoured clock net moves every register behind it (run route12: the pair table's write-data
# leaf net had its pins within y 135 to 155 um and its guides down to y 54 um). Each clock net
# is measured by how far the box of its guides exceeds the box of its pins, half perimeter.
proc clock_detours {limit_um} {
    set limit [ord::microns_to_dbu $limit_um]
    set detours {}
    set nets 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        set guides [$net getGuides]
        if {![llength $guides]} {
            continue
        }
        incr nets
        set points {}
        foreach iterm [$net getITerms] {
            lassign [$iterm getAvgXY] ok x y
            if {$ok} {
                lappend points [list $x $y]
            }
        }
        foreach bterm [$net getBTerms] {
            set box [$bterm getBBox]
            lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
        set px0 {}
        foreach point $points {
            lassign $point x y
            if {$px0 eq ""} {
                lassign [list $x $y $x $y] px0 py0 px1 py1
            }
            set px0 [expr {min($px0, $x)}]
            set py0 [expr {min($py0, $y)}]
            set px1 [expr {max($px1, $x)}]
            set py1 [expr {max($py1, $y)}]
        }
        if {$px0 eq ""} {
            continue
        }
        set box [[lindex $guides 0] getBox]
        lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] gx0 gy0 gx1 gy1
        foreach guide $guides {
            set box [$guide getBox]
            set gx0 [expr {min($gx0, [$box xMin])}]
            set gy0 [expr {min($gy0, [$box yMin])}]
            set gx1 [expr {max($gx1, [$box xMax])}]
            set gy1 [expr {max($gy1, [$box yMax])}]
        }
        set excess [expr {($gx1 - $gx0 + $gy1 - $gy0) - ($px1 - $px0 + $py1 - $py0)}]
        if {$excess > $limit} {
            lappend detours [list [ord::dbu_to_microns $excess] [$net getName]]
        }
    }
    if {$nets == 0} {
        utl::error FLW 165 "no clock net has global route guides"
    }
    return [lsort -real -decreasing -index 0 $detours]
}
