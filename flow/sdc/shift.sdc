# tcp_splice, scan shift mode (ps, fF)

# Mode pins
# Shift mode holds test_mode and scan_en high. test_mode alone selects test_clk and holds the PLL
# in reset, so test_pll_bypass has no effect and is left free.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# PLL reference
# The reference keeps running in every mode, although the mux does not select the PLL here.
create_clock -name pll_ref_clk -period 10000 [get_ports pll_ref_clk]
set_clock_uncertainty -setup 30 [get_clocks pll_ref_clk]
set_clock_uncertainty -hold 10 [get_clocks pll_ref_clk]

# Core clock
create_clock -name core_clk -period 10000 [get_ports test_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# Forwarded core clock
# The classifier and deparser run on the core clock taken from the mux through one buffer.
create_generated_clock -name core_clk_out -source [get_pins u_clock_out_buffer.u_buffer/A] -divide_by 1 [get_ports core_clk_out]
set_clock_uncertainty -setup 30 [get_clocks core_clk_out]
set_clock_uncertainty -hold 10 [get_clocks core_clk_out]

# Fabric clock
create_clock -name fabric_clk -period 10000 [get_ports fabric_clk]
set_clock_uncertainty -setup 60 [get_clocks fabric_clk]
set_clock_uncertainty -hold 10 [get_clocks fabric_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Derates
# The SRAMs have a typical view only, so they take 10% in place of the 5% of the other cells.
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram*]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram*]

# Port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set fabric_outside [at_mean_arrival fabric_clk]

# Tester ports, core clock
# Every port that is not a clock or a mode pin carries the tester's budget against the clock of
# the registers behind it.
set core_inputs [get_ports {in_tdata[*] in_tkeep[*] in_tuser[*] in_tvalid in_tlast core_rst_n test_pll_bypass}]
set core_outputs [get_ports {in_tready in_core_reset out_tdata[*] out_tkeep[*] out_tuser[*] out_tvalid out_tlast out_core_reset}]
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]
set_input_delay {*}$core_outside -max 2000 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_input_delay {*}$core_outside -max 2000 $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_output_delay {*}$core_outside -max 2000 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs
set_output_delay {*}$core_outside -max 2000 $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out

# Tester ports, fabric clock
set fabric_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready fabric_rst_n scan_in[16]}]
set fabric_outputs [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp scan_out[16]}]
set_input_delay {*}$fabric_outside -max 2000 $fabric_inputs
set_input_delay {*}$fabric_outside -min 0 $fabric_inputs
set_output_delay {*}$fabric_outside -max 2000 $fabric_outputs
set_output_delay {*}$fabric_outside -min 0 $fabric_outputs

# PLL lock
# The PLL is held in reset throughout test mode, but its lock output stays asynchronous to both
# clocks. One shift period bounds it.
set_max_delay 10000 -ignore_clock_latency -from [get_pins u_pll/lock]
set_false_path -hold -from [get_pins u_pll/lock] ;# an asynchronous source has no hold relation, and it reaches only synchronizers (make check-lock)

# Core and fabric crossings
# The tester drives test_clk and fabric_clk independently, so the domains stay asynchronous in
# shift. Scan chains never cross, and the functional crossings are bounded by one shift period.
set_clock_groups -asynchronous -allow_paths -group {core_clk core_clk_out} -group {fabric_clk}
set_max_delay 10000 -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks core_clk]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fabric_clk]
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk] ;# asynchronous clocks have no hold relation
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk] ;# asynchronous clocks have no hold relation
