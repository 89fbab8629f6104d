# PLL lock reaches only synchronizers and reset synchronizer clears (env ODB)
# The hold false paths from u_pll/lock in the SDCs rest on this: lock is sampled by nothing else.
# A sync_2ff second stage takes its input directly in test mode, where test_mode also holds the
# PLL in reset, so lock is then constant.

set failures 0
set passes 0

if {![info exists ::env(ODB)] || ![file readable $::env(ODB)]} {
    puts "FAIL  lock_fanout       no readable database in ODB"
    exit 1
}
read_db $::env(ODB)
set block [ord::get_db_block]

set pll [$block findInst u_pll]
if {$pll eq "NULL"} {
    puts "FAIL  lock_fanout       no instance u_pll"
    exit 1
}
set lock_net [[$pll findITerm lock] getNet]
if {$lock_net eq "NULL"} {
    puts "FAIL  lock_fanout       u_pll/lock drives no net"
    exit 1
}

# Walk forward through combinational cells to the first sequential pins.
set queue [list $lock_net]
set seen [dict create]
set endpoints {}
while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getName]]} {
        continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(DFF|SDF|DHL|DLL|ICG)} $master]} {
            lappend endpoints [list [$inst getName] [[$iterm getMTerm] getName] $master]
            continue
        }
        foreach pin [$inst getITerms] {
            if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
                lappend queue [$pin getNet]
            }
        }
    }
    if {[llength [$net getBTerms]] > 0} {
        lappend endpoints [list port [[lindex [$net getBTerms] 0] getName] port]
    }
}

foreach endpoint $endpoints {
    lassign $endpoint name pin master
    set name [string map {\\ ""} $name]
    set first_stage [expr {[regexp {_sync\.stage[12]} $name] && $pin eq "D"}]
    set reset_clear [expr {[string match *reset_sync.stage* $name] && $pin in {RESETN SETN}}]
    if {$first_stage || $reset_clear} {
        incr passes
    } else {
        incr failures
        puts "FAIL  lock_fanout       $name/$pin ($master) is neither a synchronizer input nor a reset synchronizer clear"
    }
}
if {[llength $endpoints] == 0} {
    incr failures
    puts "FAIL  lock_fanout       u_pll/lock reaches no sequential pin"
}
puts "check_lock_fanout: $passes endpoints passed, $failures failed"
exit [expr {$failures ? 1 : 0}]
