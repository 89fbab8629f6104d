# tcp_splice, timing model for the top (ps)

# Mode pins
# Scan is off. flow/scripts/views_lib.tcl sets test_pll_bypass to 0 for the arcs to pll_ref_clk
# and to 1 for those to test_clk, and the model carries both.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Core clock through the PLL
# The PLL view gives clk_out a fixed delay after each ref_clk edge, so the core clock is put on
# the reference port at the core period. The arcs of the model relate to pll_ref_clk, and the
# top must run a 1 ns clock there to time them in functional mode.
create_clock -name core_clk -period 1000 [get_ports pll_ref_clk]

# Core clock through the bypass
create_clock -name core_clk_bypass -period 1000 [get_ports test_clk]

# Fabric clock
create_clock -name fabric_clk -period 2000 [get_ports fabric_clk]

set_propagated_clock [all_clocks]

# The two legs of the mux never run together.
set_clock_groups -physically_exclusive -group {core_clk} -group {core_clk_bypass}
set_clock_groups -asynchronous -allow_paths -group {core_clk core_clk_bypass} -group {fabric_clk}

# Scan ports
set_false_path -from [get_ports {scan_in[*]}] ;# scan data is captured only in shift mode, which the model leaves out
set_false_path -to [get_ports {scan_out[*]}] ;# scan data is observed only in shift mode, which the model leaves out

# Asynchronous resets
set_false_path -hold -from [get_ports {core_rst_n fabric_rst_n}] ;# asynchronous assertion has no hold relation
