# Clock tree and timing repair
source flow/scripts/open.tcl

read_db $flow_dir/3_place.odb
read_mode func
set_parasitics
foreach pattern $::env(DONT_USE) {
    set_dont_use [get_lib_cells -quiet */$pattern]
}
set block [ord::get_db_block]

# Clock root
# The tree starts at the bypass mux, which the core clock reaches from the PLL. The mux output
# also drives core_clk_out through its own buffer, which must stay on the root net.
set pll_net [get_nets -of_objects [get_property [get_clocks core_clk] sources]]
set root_pin ""
foreach pin [get_pins -of_objects $pll_net -filter "direction == input"] {
    set cell [get_cells -of_objects $pin]
    if {[string match AO22* [get_property $cell ref_name]]} {
        set root_pin [get_pins -of_objects $cell -filter "direction == output"]
    }
}
if {$root_pin eq ""} {
    utl::error FLW 80 "no clock mux on the core clock's source net [get_full_name $pll_net]"
}
set root_net [$block findNet [get_full_name [get_nets -of_objects $root_pin]]]
set forward_inst [[[[$block findBTerm core_clk_out] getNet] getFirstOutput] getInst]
utl::info FLW 81 "clock root [get_full_name $root_pin], forwarded clock buffer [$forward_inst getName]"

# SRAM clock pins
# The SRAMs come off the tree and are hung on it again after it is built, higher than their
# channel registers, so that they are clocked early enough for the SRAMs' 50 ps hold.
set sram_pins {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || [$inst getName] eq "u_pll"} {
        continue
    }
    set clock [$inst findITerm clk]
    if {$clock eq "NULL" || [$clock getNet] ne $root_net} {
        utl::error FLW 82 "SRAM [$inst getName] is not clocked from [$root_net getName]"
    }
    $clock disconnect
    lappend sram_pins $clock
}
utl::info FLW 83 "[llength $sram_pins] SRAM clock pins taken off the tree"

# Tree
# The tree builder cannot start at the PLL, a block whose output it does not take for a driver,
# and crashes while balancing latencies. For the build alone the core clock is defined at the
# mux output, and the SDC is read again once the tree stands.
create_generated_clock -name core_clk -source [get_ports pll_ref_clk] -multiply_by 10 $root_pin

# Clock wires are estimated on M5, where the tree is routed, rather than at the platform's
# average of the lower layers.
set_wire_rc -clock -layer M5
repair_clock_inverters
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
    -sink_clustering_enable -repair_clock_nets
