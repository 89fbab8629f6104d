# Scan flops in place of the plain flops
source flow/scripts/open.tcl

read_lef $::env(TECH_LEF)
foreach lef $::env(LEFS) {
    read_lef $lef
}
read_verilog $flow_dir/1_synth.v
link_design $top
set block [ord::get_db_block]

# Synchronizer flops
# Synchronizer first stages and reset synchronizers clear asynchronously and are bypassed in
# test mode. No scan flop has an asynchronous clear, so they stay as they are.
set kept_prefixes {}
set handle [open $flow_dir/synchronizers.txt]
foreach line [split [string trim [read $handle]] \n] {
    lassign $line kind path
    if {$kind eq "sync_2ff"} {
        lappend kept_prefixes "$path.stage1"
    } else {
        lappend kept_prefixes "$path."
    }
}
close $handle

proc kept {name} {
    foreach prefix $::kept_prefixes {
        if {[string first $prefix $name] == 0} {
            return 1
        }
    }
    return 0
}

# Swap
# SDFH has only QN, like the DFFHQN cells that synthesis maps to, so the swap keeps every
# polarity. Any other flop is an error, since it has no scan twin with the same outputs.
set scan_master [[ord::get_db] findMaster $::env(SCAN_FLOP)]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
set unchanged {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^(DFF|SDF)} [$master getName]]} {
        continue
    }
    set name [$inst getName]
    set type [$master getName]
    if {[kept $name]} {
        if {![string match DFFASRHQN* $type]} {
            utl::error FLW 20 "$name is a synchronizer flop but maps to $type"
        }
        lappend unchanged "$name $type"
        continue
    }
    if {![string match DFFHQN* $type]} {
        utl::error FLW 21 "$name ($type) has no scan twin"
    }
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$flop findITerm $pin] connect $net
        }
    }
    [$flop findITerm SE] connect $scan_enable
    incr swapped
}

# Chains in name order
# The placement stage orders them again by location.
lassign [scan_domains] core fabric
set core [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $core]
set fabric [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $fabric]
stitch_chains $core $fabric

set handle [open $report_dir/scan.txt w]
puts $handle "scan_flops $swapped"
puts $handle "core_flops [llength $core]"
puts $handle "fabric_flops [llength $fabric]"
puts $handle "kept_flops [llength $unchanged]"
puts $handle [join $unchanged \n]
close $handle
utl::info FLW 22 "swapped $swapped flops, kept [llength $unchanged] synchronizer flops"

report_stage 2_1_scan
write_db $flow_dir/2_1_scan.odb
