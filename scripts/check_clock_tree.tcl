# Clock tree targets on a database with the tree (env ODB)

source scripts/check_result.tcl

proc ps {seconds} {
    return [expr {1e12 * $seconds}]
}

proc mean {values} {
    return [expr {[tcl::mathop::+ 0.0 {*}$values] / max(1, [llength $values])}]
}

# Arrival of a clock at one pin, midway between early and late, as the port budgets count it
proc arrival {pin clock} {
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if {![dict exists $times $clock]} {
        error "no $clock arrival at [get_full_name $pin]"
    }
    return [dict get $times $clock]
}

proc run_checks {} {
    if {![info exists ::env(ODB)] || ![file readable $::env(ODB)]} {
        error "no readable database in ODB"
    }
    read_db $::env(ODB)
    set ::clock_tree_built 1
    read_mode func
    set_parasitics
    if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
        if {![file readable $::env(SPEF)]} {
            error "no readable parasitics $::env(SPEF)"
        }
        read_spef $::env(SPEF)
        puts "INFO  parasitics         $::env(SPEF) at both corners"
    } else {
        estimate_parasitics -placement
        puts "INFO  parasitics         placement estimate"
    }
    sta::worst_slack_cmd max
    set block [ord::get_db_block]

    # Clock root
    # The root is the one cell on the PLL's clock net, the bypass mux.
    set source [get_property [get_clocks core_clk] sources]
    set source_net [get_nets -of_objects $source]
    set root_cells [get_cells -of_objects [get_pins -of_objects $source_net -filter "direction == input"]]
    if {[llength $root_cells] != 1} {
        error "the core clock source net [get_full_name $source_net] drives [llength $root_cells] cells, not the mux alone"
    }
    set root_pin [get_pins -of_objects $root_cells -filter "direction == output"]
    set root_inst [sta::sta_to_db_inst $root_cells]
    set root_net [[sta::sta_to_db_pin $root_pin] getNet]
    puts [format "INFO  clock root         %s (%s)" [get_full_name $root_pin] [[$root_inst getMaster] getName]]

    # Forwarded clock
    set forward_net [[$block findBTerm core_clk_out] getNet]
    set forward_driver [$forward_net getFirstOutput]
    set forward_ok 0
    set forward_text "core_clk_out has no driver"
    # the port buffer, then the buffer of the RTL on the root net
    for {set level 0} {$level < 2 && $forward_driver ne "NULL"} {incr level} {
        set forward_inst [$forward_driver getInst]
        set forward_input [$forward_inst findITerm A]
        if {$forward_input eq "NULL" || ![string match BUF* [[$forward_inst getMaster] getName]]} {
            set forward_text "[$forward_inst getName] ([[$forward_inst getMaster] getName]) is no buffer"
            break
        }
        set forward_text "[$forward_inst getName] ([[$forward_inst getMaster] getName]) from net [[$forward_input getNet] getName]"
        if {[$forward_input getNet] eq $root_net} {
            set forward_ok 1
            break
        }
        set forward_driver [[$forward_input getNet] getFirstOutput]
    }
    result $forward_ok core_clk_out $forward_text

    # Tree present
    # Without a tree the root net and the clock gates drive their registers directly.
    set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
    if {![dict exists $latencies core_clk]} {
        error "core_clk reaches no register"
    }
    set largest 0
    set largest_name ""
    set on_root 0
    dict for {pin corners} [dict get $latencies core_clk] {
        set net [[sta::sta_to_db_pin $pin] getNet]
        set sinks [llength [$net getITerms]]
        if {$sinks > $largest} {
            set largest $sinks
            set largest_name [$net getName]
        }
        if {$net eq $root_net} {
            incr on_root
        }
    }
    result [expr {$largest <= 64 && $on_root == 0}] tree_leaves \
        "largest leaf net $largest pins ($largest_name), at most 64; $on_root registers on the root net"

    # Insertion delay
    # Counted from the mux output, where the tree starts.
    set root_times [::clock_arrival::at_vertex [lindex [$root_pin vertices] 0] rise]
    foreach corner {ss ff} {
        set root_arrival [ps [dict get $root_times core_clk $corner]]
        set values {}
        dict for {pin corners} [dict get $latencies core_clk] {
            lappend values [expr {[ps [dict get $corners $corner]] - $root_arrival}]
        }
        set insertion_mean($corner) [mean $values]
        set clock_mean($corner) [expr {$insertion_mean($corner) + $root_arrival}]
        puts [format "INFO  insertion_%s       registers %d mean %.1f min %.1f max %.1f spread %.1f ps, mux output at %.1f ps" \
            $corner [llength $values] $insertion_mean($corner) [tcl::mathfunc::min {*}$values] \
            [tcl::mathfunc::max {*}$values] [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}] $root_arrival]
    }
    result [expr {$insertion_mean(ss) <= 300.0}] insertion_ss [format "mean %.1f ps from the mux, at most 300" $insertion_mean(ss)]

    # Port registers
    # Registers on the paths from ingress and AHB inputs and to egress and AHB outputs, each
    # against the mean arrival of its own clock at each corner.
    set port_cells [concat \
        [get_fanout -from [get_ports {in_* ahb_*}] -endpoints_only -only_cells -flat] \
        [get_fanin -to [get_ports {in_tready in_core_reset out_* ahb_*}] -startpoints_only -only_cells -flat]]
    set registers {}
    dict for {clock pins} $latencies {
        set sums {}
        dict for {pin corners} $pins {
            dict for {corner time} $corners {
                dict lappend sums $corner $time
            }
            dict set registers [get_full_name [get_cells -of_objects $pin]] [list $clock $corners]
        }
        dict for {corner values} $sums {
            dict set means $clock $corner [mean $values]
        }
    }
    set worst 0.0
    set worst_text "none"
    set counted {}
    set clock_worst {}
    foreach cell $port_cells {
        set name [get_full_name $cell]
        if {![dict exists $registers $name] || [dict exists $counted $name]} {
            continue
        }
        dict set counted $name 1
        lassign [dict get $registers $name] clock corners
        dict for {corner time} $corners {
            set offset [ps [expr {abs($time - [dict get $means $clock $corner])}]]
            if {![dict exists $clock_worst $clock] || $offset > [lindex [dict get $clock_worst $clock] 0]} {
                dict set clock_worst $clock [list $offset [format "%s (%s)" $name $corner]]
            }
            if {$offset > $worst} {
                set worst $offset
                set worst_text [format "%s (%s, %s)" $name $clock $corner]
            }
        }
    }
    dict for {clock figures} $clock_worst {
        puts [format "INFO  port_registers     %s: worst %.1f ps from the mean, %s" $clock {*}$figures]
    }
    if {[dict size $counted] == 0} {
        error "no port registers found"
    }
    result [expr {$worst <= 30.0}] port_registers \
        [format "%d registers, worst %.1f ps from the mean, at most 30: %s" [dict size $counted] $worst $worst_text]

    # SRAM clock lead
    # Each SRAM clock must arrive at least 45 ps ahead of the earliest register that drives its
    # inputs at the fast corner.
    set worst_lead ""
    set srams 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock] || [$inst findITerm clk] eq "NULL"} {
            continue
        }
        incr srams
        set cell [get_cells [$inst getName]]
        set clock_pin [get_pins -of_objects $cell -filter "name == clk"]
        set sram_time [ps [dict get [arrival $clock_pin core_clk] ff]]
        set inputs [get_pins -of_objects $cell -filter "direction == input && name != clk"]
        set earliest ""
        foreach launch [get_fanin -to $inputs -startpoints_only -only_cells -flat] {
            set name [get_full_name $launch]
            if {![dict exists $registers $name]} {
                continue
            }
            set time [ps [dict get [lindex [dict get $registers $name] 1] ff]]
            if {$earliest eq "" || $time < $earliest} {
                set earliest $time
            }
        }
        if {$earliest eq ""} {
            error "no register drives SRAM [$inst getName]"
        }
        set lead [expr {$earliest - $sram_time}]
        if {$worst_lead eq "" || $lead < $worst_lead} {
            set worst_lead $lead
            set worst_sram [$inst getName]
        }
    }
    if {$srams == 0} {
        error "no SRAM found"
    }
    result [expr {$worst_lead >= 45.0}] sram_lead_ff \
        [format "%d SRAMs, least lead %.1f ps (%s), at least 45" $srams $worst_lead $worst_sram]

    # Hold at the SRAM inputs
    set sram_hold ""
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock] || [$inst findITerm clk] eq "NULL"} {
            continue
        }
        foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input && name != clk"] {
            set slack [get_property $pin slack_min]
            if {$slack ne "INF" && ($sram_hold eq "" || $slack < $sram_hold)} {
                set sram_hold $slack
            }
        }
    }
    puts [format "INFO  sram_input_hold    worst slack %.1f ps over both corners" $sram_hold]
}

if {[catch {source flow/scripts/open.tcl; run_checks} message]} {
    puts "FAIL  clock_tree         the check could not run: $message"
    exit 1
}
puts "clock tree: $passes passed, $failures failed"
exit [expr {$failures > 0}]
