# Clock arrivals and port slacks of a routed run, for the integration notes
# One mode and one corner per session, because with two corners in one session OpenSTA gives
# the generated core clock the PLL's source latency of one corner only.
set flow_dir $::env(FLOW_DIR)
set mode $::env(MODE)
set corner $::env(CORNER)
suppress_message STA 1212

foreach lib $::env([string toupper $corner]_LIBS) {
    read_liberty $lib
}
read_db $flow_dir/6_final.odb
set ::clock_tree_built 1

# The SDC picks the register nearest the mean clock arrival as its port reference, so the
# parasitics are read before it and again after its port loads.
read_spef $flow_dir/6_final.spef
read_sdc flow/sdc/$mode.sdc
read_spef $flow_dir/6_final.spef
sta::worst_slack_cmd max

proc ps {seconds} {
    return [format %.1f [expr {$seconds * 1e12}]]
}

# Midway between early and late arrival of a rising clock edge
proc clock_at {label vertex} {
    set times {}
    foreach side {min max} {
        dict for {key time} [::clock_arrival::edges $vertex rise $side] {
            if {[lindex $key 2] eq "rise"} {
                dict lappend times [lindex $key 0] $time
            }
        }
    }
    dict for {clock values} $times {
        set middle [expr {([tcl::mathfunc::min {*}$values] + [tcl::mathfunc::max {*}$values]) / 2}]
        puts [format "clock  %-6s %-3s %-40s %-12s %8s ps" $::mode $::corner $label $clock [ps $middle]]
    }
}

# Register arrivals
foreach clock {core_clk fabric_clk} {
    lassign [::clock_arrival::measure $clock] name pins means
    set values {}
    dict for {pin corners} $pins {
        lappend values {*}[dict values $corners]
    }
    if {![llength $values]} {
        utl::error FLW 90 "$clock reaches no register"
    }
    set sorted [lsort -real $values]
    puts [format "regs   %-6s %-3s %-40s %-12s %8s ps mean, %s to %s ps, %d registers" $mode $corner $clock $clock \
        [ps [lindex [dict values $means] 0]] [ps [lindex $sorted 0]] [ps [lindex $sorted end]] [llength $values]]
}

# Clock ports and the clock root
foreach port {core_clk_out test_clk pll_ref_clk fabric_clk} {
    clock_at $port [lindex [[sta::get_port_pin_error port [get_ports $port]] vertices] 0]
}
foreach name {u_pll/ref_clk u_pll/clk_out u_clock_reset.u_clock_mux.u_mux/Y} {
    clock_at $name [lindex [[get_pins $name] vertices] 0]
}

# Worst slack of each interface
proc worst {label side args} {
    set paths [find_timing_paths {*}$args -path_delay $side -group_path_count 1 -sort_by_slack]
    if {![llength $paths]} {
        utl::error FLW 91 "no $side path for $label"
    }
    set path [lindex $paths 0]
    puts [format "slack  %-6s %-3s %-40s %-12s %8.1f ps at %s" $::mode $::corner $label $side \
        [get_property $path slack] [get_full_name [get_property $path endpoint]]]
}
set ingress_inputs [get_ports {in_tdata[*] in_tkeep[*] in_tuser[*] in_tvalid in_tlast}]
set ingress_outputs [get_ports {in_tready in_core_reset}]
set egress_outputs [get_ports {out_*}]
set ahb_inputs [get_ports {ahb_*}]
set ahb_outputs [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp}]
foreach side {max min} {
    worst ingress_inputs $side -from $ingress_inputs
    worst ingress_outputs $side -to $ingress_outputs
    worst egress_outputs $side -to $egress_outputs
    worst ahb_inputs $side -from $ahb_inputs
    worst ahb_outputs $side -to $ahb_outputs
}
