# tcp_splice, functional mode (ps, fF)

# Mode pins
# Functional mode runs the core from the PLL with scan off, so the test pins are held at zero.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports test_pll_bypass]
set_case_analysis 0 [get_ports scan_en]

# PLL reference
create_clock -name pll_ref_clk -period 10000 [get_ports pll_ref_clk]
set_clock_uncertainty -setup 30 [get_clocks pll_ref_clk]
set_clock_uncertainty -hold 10 [get_clocks pll_ref_clk]

# Core clock
# The PLL multiplies its reference by the divider's reset value of 10. The clock is created on the
# PLL output pin so that it reaches the core through the bypass mux, whose test_clk leg the case
# analysis above closes.
create_generated_clock -name core_clk -source [get_ports pll_ref_clk] -multiply_by 10 [get_pins u_pll/clk_out]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# Forwarded core clock
# The classifier and deparser run on the core clock taken from the mux through one buffer.
create_generated_clock -name core_clk_out -source [get_pins u_clock_out_buffer.u_buffer/A] -divide_by 1 [get_ports core_clk_out]
set_clock_uncertainty -setup 30 [get_clocks core_clk_out]
set_clock_uncertainty -hold 10 [get_clocks core_clk_out]

# Fabric clock
create_clock -name fabric_clk -period 2000 [get_ports fabric_clk]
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

# Ingress, core clock
set ingress_inputs [get_ports {in_tdata[*] in_tkeep[*] in_tuser[*] in_tvalid in_tlast}]
set ingress_outputs [get_ports {in_tready in_core_reset}]
set_input_delay {*}$core_outside -max 500 $ingress_inputs
set_input_delay {*}$core_outside -min 0 $ingress_inputs
set_output_delay {*}$core_outside -max 500 $ingress_outputs
set_output_delay {*}$core_outside -min 0 $ingress_outputs

# Egress, core clock
set egress_outputs [get_ports {out_tdata[*] out_tkeep[*] out_tuser[*] out_tvalid out_tlast out_core_reset}]
set_output_delay {*}$core_outside -max 450 $egress_outputs
set_output_delay {*}$core_outside -min 0 $egress_outputs

# AHB-Lite, fabric clock
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp}]
set_input_delay {*}$fabric_outside -max 800 $ahb_inputs
set_input_delay {*}$fabric_outside -min 0 $ahb_inputs
set_output_delay {*}$fabric_outside -max 800 $ahb_outputs
set_output_delay {*}$fabric_outside -min 0 $ahb_outputs

# Scan ports
# The chains carry the tester's budget in every mode. Scan data moves only while scan_en is
# high, which the shift mode times, so these paths are cut here.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]
set_input_delay {*}$core_outside -max 2000 $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_output_delay {*}$core_outside -max 2000 $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out
set_input_delay {*}$fabric_outside -max 2000 [get_ports {scan_in[16]}]
set_input_delay {*}$fabric_outside -min 0 [get_ports {scan_in[16]}]
set_output_delay {*}$fabric_outside -max 2000 [get_ports {scan_out[16]}]
set_output_delay {*}$fabric_outside -min 0 [get_ports {scan_out[16]}]
set_false_path -from [get_ports {scan_in[*]}] ;# scan data is captured only in shift mode
set_false_path -to [get_ports {scan_out[*]}] ;# scan data is observed only in shift mode

# Asynchronous resets
# Both resets assert asynchronously and are released through reset_sync. The bound of one core
# period keeps the release at every synchronizer of a domain within one cycle of the others.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {core_rst_n fabric_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n fabric_rst_n}] ;# asynchronous assertion has no hold relation

# PLL lock
# Lock is asynchronous and goes through sync_2ff into the fabric domain and through the core
# reset_sync into the core domain. One core period bounds the wire to the first stages.
set_max_delay 1000 -ignore_clock_latency -from [get_pins u_pll/lock]
set_false_path -hold -from [get_pins u_pll/lock] ;# an asynchronous source has no hold relation, and it reaches only synchronizers (make check-lock)

# Core and fabric crossings
# The clocks are asynchronous. Single bits cross through sync_2ff, and the staging, read-back and
# snapshot data are held steady for the whole four-phase handshake. Each path is bounded by one
# period of the capturing clock, which keeps the data ahead of its synchronized request and leaves
# the first synchronizer stage most of a cycle to settle.
set_clock_groups -asynchronous -allow_paths -group {core_clk core_clk_out pll_ref_clk} -group {fabric_clk}
set_max_delay 1000 -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks core_clk]
set_max_delay 2000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fabric_clk]
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk] ;# asynchronous clocks have no hold relation
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk] ;# asynchronous clocks have no hold relation
