# Abstract LEF and power-aware netlist of the final block
set flow_dir $::env(FLOW_DIR)
set views_dir $::env(VIEWS_DIR)
set top $::env(TOP)

read_db $flow_dir/6_final.odb

# Every layer the block uses is blocked whole. scripts/abstract_lef.py then moves the supply
# pins to the bumps.
write_abstract_lef -bloat_occupied_layers $views_dir/$top.raw.lef
write_verilog -include_pwr_gnd $views_dir/$top.v
