# Synthesis of tcp_splice to ASAP7 cells
yosys -import

set top $::env(TOP)
set flow_dir $::env(FLOW_DIR)
set report_dir $flow_dir/reports
set dont_use {}
foreach pattern $::env(DONT_USE) {
    lappend dont_use -dont_use $pattern
}
set liberty {}
foreach lib $::env(SS_LIBS) {
    lappend liberty -liberty $lib
}

# Kit cells, SRAMs and the PLL as black boxes
read_liberty -lib -overwrite {*}$::env(SS_LIBS)

# Elaboration
set parameters {}
foreach setting $::env(SYNTH_PARAMS) {
    lappend parameters -G $setting
}
read_slang --keep-hierarchy --top $top {*}$parameters {*}$::env(RTL_FILES)
hierarchy -check -top $top

# Synchronizer wrappers
# Slang names each module copy after its instance path, so the scan swap can tell the
# synchronizer and reset synchronizer flops from the rest by their names.
set modules [tee -q -s result.string select -list-mod *]
set wrappers [open $flow_dir/synchronizers.txt w]
foreach module $modules {
    if {[regexp {^(sync_2ff|reset_sync)\$[^.]+\.(.+)$} $module -> kind path]} {
        puts $wrappers "$kind $path"
    }
}
close $wrappers

# Units keep their own modules
# The units are mapped one by one and reported, and the small wrappers dissolve into them.
foreach module $modules {
    set definition [lindex [split $module \$] 0]
    if {$definition in $::env(SYNTH_UNITS)} {
        setattr -mod -set keep_hierarchy 1 $module
    }
}
flatten

# Register arrays
# Every unpacked array of the RTL is a register array (the SRAMs are macros). The generic script's
# memory pass widens such arrays' words, so that a flop of ahead_b_exit_reg[4..9] or count_low
# came out named after a merged word, and the sign-off's RTL check, which pairs registers by
# name, found 450 of them differing (run route6). Mapped here without widening, each flop keeps
# the word and bit of its RTL element.
yosys proc
opt_clean
memory -nowiden

# Equal reset flops
# in_core_reset_q and out_core_reset_q have the same next state, and merged they left the output
# in_core_reset without a register of its own name (run route6). Both are kept.
select -set reset_flops w:in_core_reset_q w:out_core_reset_q %u %ci1 c:* %i
if {[llength [tee -q -s result.string select -list @reset_flops]] == 0} {
    error "no flops drive in_core_reset_q and out_core_reset_q"
}
setattr -set keep 1 @reset_flops

# Generic synthesis
synth -top $top -run :fine
synth -top $top -run fine: -noabc -extra-map $::env(PLATFORM_DIR)/../common/lcu_kogge_stone.v
chformal -remove
delete t:\$print

# Register names
# Every flop is named after its register bit, which keeps the equivalence proof short.
splitnets
yosys rename -wire t:\$_*DFF*
opt -purge

# Flops
# Flops take the LVT library alone. Only the synchronizers have an asynchronous clear.
dfflibmap -liberty $::env(DFF_LIB) {*}$dont_use
opt
setundef -zero

# Logic
# ABC maps for delay into all three flavours. The adder map of the platform is left out,
# since its full adders were slower than the mapped gates.
set constraints [open $flow_dir/abc.constr w]
puts $constraints "set_driving_cell BUFx2_ASAP7_75t_L"
puts $constraints "set_load 3.9"
close $constraints
abc -D $::env(SYNTH_PERIOD_PS) -constr $flow_dir/abc.constr {*}$liberty {*}$dont_use
opt_clean -purge

# Cells by unit
tee -q -o $report_dir/synth_units.txt stat {*}$liberty -top $top

# Flat netlist
setattr -mod -unset keep_hierarchy
flatten
opt_clean -purge
splitnets
# One tie cell for each constant input. A single tie-low cell drove 32 register inputs across
# the die in run route9, with 1.135 ns of slew at SS.
hilomap -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y
check -assert -mapped
tee -q -o $report_dir/synth_check.txt check
tee -q -o $report_dir/synth_area.txt stat {*}$liberty

write_verilog -noattr -noexpr -nohex -nodec $flow_dir/1_synth.v
