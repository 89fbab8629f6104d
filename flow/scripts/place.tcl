# Global and detailed placement
source flow/scripts/open.tcl

read_db $flow_dir/2_4_pdn.odb
read_mode func
set_parasitics
foreach pattern $::env(DONT_USE) {
    set_dont_use [get_lib_cells -quiet */$pattern]
}

# Global placement
global_placement -timing_driven -density $::env(PLACE_DENSITY)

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

# Electrical and setup repair
# Slew, capacitance and fanout first, so the setup repair starts from buffered nets.
estimate_parasitics -placement
repair_design
repair_timing -setup -repair_tns 20 -max_passes 4

# Detailed placement
detailed_placement
optimize_mirroring
tee -variable ::placement_messages -quiet {check_placement -verbose}
if {[regexp -nocase {violation|error|fail} $::placement_messages]} {
    utl::error FLW 70 "check_placement failed:\n$::placement_messages"
}

# Timing at the slow corner
estimate_parasitics -placement
write_db $flow_dir/3_place.odb
report_stage 3_place
report_checks -path_delay max -corner ss -group_path_count 10 -format end > $report_dir/3_place_endpoints.txt
report_checks -path_delay max -corner ss -group_path_count 3 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $report_dir/3_place_paths.txt
