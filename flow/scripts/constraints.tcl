# Constraint check of one mode on the scan netlist
source flow/scripts/open.tcl

read_db $flow_dir/2_1_scan.odb

set mode $::env(MODE)
read_mode $mode
write_constraint_gaps $mode
utl::info FLW 6 "$mode constraints read and checked"
