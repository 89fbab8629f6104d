# Repair and detailed placement
source flow/scripts/open.tcl
source flow/scripts/port_nets.tcl

# The global placement and the chain stitching run in a session of their own, because the
# timer of a session that has rewired the chains crashed in repair_design.
read_db $flow_dir/3_1_place_gp.odb
set block [ord::get_db_block]
set db [ord::get_db]
read_mode func
set_parasitics
foreach pattern $::env(DONT_USE) {
    set_dont_use [get_lib_cells -quiet */$pattern]
}

# Port buffers
# The sign-off wants a buffer or pad at every switching port (run route6: 555 ports met logic
# directly). buffer_ports skips inputs under case analysis, so the cases of func are lifted
# while the ports are buffered and set again after the electrical repair.
set case_ports [get_ports {test_mode test_pll_bypass scan_en}]
unset_case_analysis $case_ports
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_L

# Electrical and setup repair
# Slew, capacitance and fanout first, so the setup repair starts from buffered nets.
# scan_en drives every scan flop, but func holds it at 0 by case analysis, and repair_design
# leaves constant nets alone, so scan_en gets its buffer tree while the case is lifted.
estimate_parasitics -placement
repair_design
set_case_analysis 0 $case_ports
repair_timing -setup -repair_tns 50 -max_passes 4

# Spare cells
# Metal-only changes after tape-out draw on small groups of tied-off gates, spread over the
# middle band, the channels and the end regions. Each group sits at the standard cell nearest
# to its point, so that it lands in placeable area. The gates are dont_touch, so that no repair
# removes them. The groups hold no flop: a spare flop with its clock tied off is a register that
# no mode clocks, which the sign-off's constrained item refuses.
set spare_masters {NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R INVx2_ASAP7_75t_R BUFx2_ASAP7_75t_R \
    AO22x1_ASAP7_75t_R}
set core [$block getCoreArea]
set spare_cells {}
set group 0
foreach y_share {0.12 0.5 0.88} {
    foreach x_share {0.06 0.28 0.5 0.72 0.94} {
        set x [expr {[$core xMin] + $x_share * [$core dx]}]
        set y [expr {[$core yMin] + $y_share * [$core dy]}]
        set nearest ""
        set best ""
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] isBlock] || [$inst isFixed]} {
                continue
            }
            lassign [$inst getLocation] inst_x inst_y
            set distance [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
            if {$best eq "" || $distance < $best} {
                set best $distance
                set nearest $inst
            }
        }
        lassign [$nearest getLocation] x y
        set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_R] spare_${group}_tie]
        set low [odb::dbNet_create $block spare_${group}_low]
        [$tie findITerm L] connect $low
        set cells [list $tie]
        foreach master_name $spare_masters {
            set master [$db findMaster $master_name]
            set inst [odb::dbInst_create $block $master spare_${group}_[string tolower [lindex [split $master_name _] 0]]]
            foreach mterm [$master getMTerms] {
                if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
                    [$inst findITerm [$mterm getName]] connect $low
                }
            }
            lappend cells $inst
        }
        # Supplies by hand, before dont_touch: odb refuses to connect a dont_touch cell's pins
        # (ODB-0369), and global_connect below left all 90 spare cells of run route11 on no
        # supply net (the sign-off's ir item).
        foreach inst $cells {
            foreach {pin net} {VDD VDD VSS VSS} {
                [$inst findITerm $pin] connect [$block findNet $net]
            }
        }
        foreach inst $cells {
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            lappend spare_cells $inst
            set_dont_touch [get_cells [$inst getName]]
        }
        incr group
    }
}
global_connect
set handle [open $report_dir/3_place_spares.txt w]
foreach inst $spare_cells {
    lassign [$inst getLocation] x y
    puts $handle [format "%s %s %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
        [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}
close $handle
utl::info FLW 71 "[llength $spare_cells] spare cells in $group groups"

# Detailed placement
detailed_placement
optimize_mirroring
tee -variable ::placement_messages -quiet {check_placement -verbose}
if {[regexp -nocase {violation|error|fail} $::placement_messages]} {
    utl::error FLW 70 "check_placement failed:\n$::placement_messages"
}

# Timing at the slow corner
estimate_parasitics -placement
name_port_nets
write_db $flow_dir/3_place.odb
report_stage 3_place
report_checks -path_delay max -corner ss -group_path_count 10 -format end > $report_dir/3_place_endpoints.txt
report_checks -path_delay max -corner ss -group_path_count 3 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $report_dir/3_place_paths.txt
