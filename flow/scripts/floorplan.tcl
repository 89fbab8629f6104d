# Outline, rows, tracks and pins
source flow/scripts/open.tcl

read_db $flow_dir/2_1_scan.odb
read_mode func
check_modes $::env(MODES)
set block [ord::get_db_block]

# Outline
# The outline was fixed at RTL freeze at 330.912 x 206.820 um, which the netlist of that day gave
# at 53% starting utilization and 1.6:1. Later netlists keep it, and the utilization they reach
# is reported.
set die_width $::env(DIE_WIDTH)
set die_height $::env(DIE_HEIGHT)
set margin $::env(CORE_MARGIN)
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area [expr {($die_width - 2.0 * $margin) * ($die_height - 2.0 * $margin)}]
utl::info FLW 40 [format "cells %.1f um2, macros and PLL %.1f um2, core %.1f um2, utilization %.1f%%" \
    $cell_area $macro_area $core_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
utl::info FLW 41 [format "die %.3f x %.3f um" $die_width $die_height]

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# Routing layers
# M8 and M9 carry only power.
set_routing_layers -signal M2-M7 -clock M2-M7

# Pin regions
# Ingress and egress pins are spread in bit order on the west and east edges, centred on the
# middle band, which lies at the middle of the core. The AHB pins sit over the north-east region
# and the clock, reset, test and scan pins on the south edge next to the PLL gap.
proc ports {pattern} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[string match $pattern [$bterm getName]]} {
            lappend names [$bterm getName]
        }
    }
    return $names
}

proc bit_order {names} {
    return [lsort -command {apply {{a b} {
        regexp {^([^\[]*)(?:\[(\d+)\])?$} $a -> base_a bit_a
        regexp {^([^\[]*)(?:\[(\d+)\])?$} $b -> base_b bit_b
        if {$base_a ne $base_b} {
            return [string compare $base_a $base_b]
        }
        return [expr {($bit_a eq "" ? -1 : $bit_a) - ($bit_b eq "" ? -1 : $bit_b)}]
    }}} $names]
}

set core [$block getCoreArea]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_x1 [ord::dbu_to_microns [$core xMax]]
set middle [expr {$die_height / 2.0}]
set columns [macro_columns]

set ingress [bit_order [ports in_*]]
set egress [bit_order [ports out_*]]
set north [bit_order [concat [ports ahb_*] [ports fabric_*]]]
set south_clocks {pll_ref_clk test_clk core_clk_out}
set south_rest [bit_order [concat [ports core_rst_n] [ports test_mode] [ports test_pll_bypass] \
    [ports scan_en] [ports scan_in*] [ports scan_out*]]]

# Side pins
# Ingress and egress pins are placed one by one in bit order, 0.192 um apart and alternately on M4
# and M6, so each layer carries a pin every 0.384 um. Each pin sits on a track of its layer.
proc place_side {names edge middle} {
    set pitch 0.192
    set y [expr {$middle - [llength $names] * $pitch / 2.0}]
    set die [[ord::get_db_block] getDieArea]
    set x [expr {$edge eq "west" ? 0.1 : [ord::dbu_to_microns [$die xMax]] - 0.1}]
    set index 0
    foreach name $names {
        if {$index % 2 == 0} {
            set layer M4
            set track [expr {0.012 + round(($y - 0.012) / 0.048) * 0.048}]
            set width 0.024
        } else {
            set layer M6
            set track [expr {0.016 + round(($y - 0.016) / 0.064) * 0.064}]
            set width 0.032
        }
        place_pin -pin_name $name -layer $layer -location [list $x $track] -pin_size [list 0.2 $width] \
            -force_to_die_boundary
        set y [expr {$y + $pitch}]
        incr index
    }
}

place_side $ingress west $middle
place_side $egress east $middle

set east_start [dict get $columns east_start]
set_io_pin_constraint -pin_names $north -region [format "top:%.3f-%.3f" $east_start $core_x1]
set_io_pin_constraint -group -order -pin_names $north

# The clock pins sit just west of the PLL gap, and the other south pins follow to the west of them.
set pll_x [dict get $columns pll]
set_io_pin_constraint -pin_names $south_clocks -region [format "bottom:%.3f-%.3f" [expr {$pll_x - 10.0}] $pll_x]
set_io_pin_constraint -pin_names $south_rest -region [format "bottom:%.3f-%.3f" $core_x0 [expr {$pll_x - 10.0}]]
set_io_pin_constraint -group -order -pin_names $south_rest

place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} -min_distance 2 -min_distance_in_tracks \
    -exclude left:* -exclude right:*

report_stage 2_2_floorplan
write_db $flow_dir/2_2_floorplan.odb
