# Sign-off configuration of the flat block
include = "signoff/tcp_splice.limits.toml"
design = "design.json"

# The flow's build folder, which make passes on
[vars]
flow_dir = "build/flow"

[files]
synth = "$flow_dir/1_synth.v"
odb = "$flow_dir/6_final.odb"
gds = "$flow_dir/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/sdc/func.sdc"]

[[mode]]
name = "bypass"
sdc = ["flow/sdc/bypass.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["views/sram/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["views/sram/fakeram7_256x32.v"]

[[macro]]
name = "pll_core"
lef = "views/pll_core/pll_core.lef"
lib = { slow = "views/pll_core/pll_core_ss.lib", typical = "views/pll_core/pll_core_tt.lib", fast = "views/pll_core/pll_core_ff.lib" }
model = ["views/pll_core/pll_core.v"]

# Unread inputs
[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "an AHB-Lite slave with zero-wait OKAY for IDLE and BUSY needs only HTRANS[1] (interface, AHB-Lite port)"

# Clock-domain crossings
# The fabric and core domains meet only in the register port, by request and acknowledge
# handshakes through two-flop synchronisers; the data of each handshake is held while its
# request or acknowledge is high (interface, register port and clocks, resets and modes).
[[crossing]]
scheme = "synchroniser"
from = ["u_pll.lock"]
to = ["u_clock_reset.u_lock_sync.stage1"]
reason = "PLL lock into the core domain's two-flop synchroniser"

[[crossing]]
scheme = "synchroniser"
from = ["u_pair_table.clear_done_q", "u_register_port.command_ack", "u_register_port.command_busy", "u_register_port.command_request", "u_register_port.snapshot_ack", "u_register_port.snapshot_request"]
reason = "handshake levels and the table-clear flag, each through a two-flop synchroniser"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "fabric_rst_n"]
reason = "asynchronous resets, asserted at once and released through reset synchronisers"

[[crossing]]
scheme = "reset"
from = ["u_pll.lock"]
to = ["u_clock_reset.u_core_reset_sync.stage1", "u_clock_reset.u_core_reset_sync.stage2"]
reason = "in func, loss of lock resets the core domain at once; release goes through its reset synchroniser"

[[crossing]]
scheme = "qualified"
from = ["u_register_port.staging", "u_register_port.command_op", "u_register_port.command_pair_fabric"]
to = ["u_register_port.command_record", "u_register_port.command_readback", "u_register_port.command_pair"]
reason = "install and read-back command, held in the fabric domain while the synchronised request is high"

[[crossing]]
scheme = "qualified"
from = ["u_register_port.snapshot_index"]
to = ["u_register_port.stat_select"]
reason = "counter index, held in the fabric domain while the synchronised snapshot request is high"

[[crossing]]
scheme = "qualified"
from = ["u_register_port.command_record", "u_register_port.snapshot_value"]
to = ["u_register_port.readback", "u_register_port.ahb_hrdata", "u_register_port.snapshot_high"]
reason = "read-back record and counter snapshot, held in the core domain while the synchronised acknowledge is high"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added after synthesis"

# Supply bumps
# VDD and VSS bumps stand on a 50 um pitch per rail over the whole die, in alternate rows 25 um
# apart: VDD rows at y 29.5 + 50k and VSS rows at y 4.5 + 50k, with each bump centred on an M9
# strap of its rail (VDD columns at x 6.16 + 50k, VSS at x 9.36 + 50k). Each is fed at three
# points along that strap, 6 um apart, under its 16 um pad; points beyond the core edge are left
# out. The VSS bump of the south row at x 159.36 is left out, since the VDDPLL bump stands above
# the PLL 18 um west of it. VDDPLL has no sources, because its block pins are the M9 straps
# right above the PLL, all under its one bump.
[power]
sources.VDD = [
    ["M9", 6.16, 23.5], ["M9", 6.16, 29.5], ["M9", 6.16, 35.5], ["M9", 56.16, 23.5], ["M9", 56.16, 29.5], ["M9", 56.16, 35.5],
    ["M9", 106.16, 23.5], ["M9", 106.16, 29.5], ["M9", 106.16, 35.5], ["M9", 156.16, 23.5], ["M9", 156.16, 29.5], ["M9", 156.16, 35.5],
    ["M9", 206.16, 23.5], ["M9", 206.16, 29.5], ["M9", 206.16, 35.5], ["M9", 256.16, 23.5], ["M9", 256.16, 29.5], ["M9", 256.16, 35.5],
    ["M9", 306.16, 23.5], ["M9", 306.16, 29.5], ["M9", 306.16, 35.5], ["M9", 6.16, 73.5], ["M9", 6.16, 79.5], ["M9", 6.16, 85.5],
    ["M9", 56.16, 73.5], ["M9", 56.16, 79.5], ["M9", 56.16, 85.5], ["M9", 106.16, 73.5], ["M9", 106.16, 79.5], ["M9", 106.16, 85.5],
    ["M9", 156.16, 73.5], ["M9", 156.16, 79.5], ["M9", 156.16, 85.5], ["M9", 206.16, 73.5], ["M9", 206.16, 79.5], ["M9", 206.16, 85.5],
    ["M9", 256.16, 73.5], ["M9", 256.16, 79.5], ["M9", 256.16, 85.5], ["M9", 306.16, 73.5], ["M9", 306.16, 79.5], ["M9", 306.16, 85.5],
    ["M9", 6.16, 123.5], ["M9", 6.16, 129.5], ["M9", 6.16, 135.5], ["M9", 56.16, 123.5], ["M9", 56.16, 129.5], ["M9", 56.16, 135.5],
    ["M9", 106.16, 123.5], ["M9", 106.16, 129.5], ["M9", 106.16, 135.5], ["M9", 156.16, 123.5], ["M9", 156.16, 129.5], ["M9", 156.16, 135.5],
    ["M9", 206.16, 123.5], ["M9", 206.16, 129.5], ["M9", 206.16, 135.5], ["M9", 256.16, 123.5], ["M9", 256.16, 129.5], ["M9", 256.16, 135.5],
    ["M9", 306.16, 123.5], ["M9", 306.16, 129.5], ["M9", 306.16, 135.5], ["M9", 6.16, 173.5], ["M9", 6.16, 179.5], ["M9", 6.16, 185.5],
    ["M9", 56.16, 173.5], ["M9", 56.16, 179.5], ["M9", 56.16, 185.5], ["M9", 106.16, 173.5], ["M9", 106.16, 179.5], ["M9", 106.16, 185.5],
    ["M9", 156.16, 173.5], ["M9", 156.16, 179.5], ["M9", 156.16, 185.5], ["M9", 206.16, 173.5], ["M9", 206.16, 179.5], ["M9", 206.16, 185.5],
    ["M9", 256.16, 173.5], ["M9", 256.16, 179.5], ["M9", 256.16, 185.5], ["M9", 306.16, 173.5], ["M9", 306.16, 179.5], ["M9", 306.16, 185.5],
]
sources.VSS = [
    ["M9", 9.36, 4.5], ["M9", 9.36, 10.5], ["M9", 59.36, 4.5], ["M9", 59.36, 10.5], ["M9", 109.36, 4.5], ["M9", 109.36, 10.5],
    ["M9", 209.36, 4.5], ["M9", 209.36, 10.5], ["M9", 259.36, 4.5], ["M9", 259.36, 10.5], ["M9", 309.36, 4.5], ["M9", 309.36, 10.5],
    ["M9", 9.36, 48.5], ["M9", 9.36, 54.5], ["M9", 9.36, 60.5], ["M9", 59.36, 48.5], ["M9", 59.36, 54.5], ["M9", 59.36, 60.5],
    ["M9", 109.36, 48.5], ["M9", 109.36, 54.5], ["M9", 109.36, 60.5], ["M9", 159.36, 48.5], ["M9", 159.36, 54.5], ["M9", 159.36, 60.5],
    ["M9", 209.36, 48.5], ["M9", 209.36, 54.5], ["M9", 209.36, 60.5], ["M9", 259.36, 48.5], ["M9", 259.36, 54.5], ["M9", 259.36, 60.5],
    ["M9", 309.36, 48.5], ["M9", 309.36, 54.5], ["M9", 309.36, 60.5], ["M9", 9.36, 98.5], ["M9", 9.36, 104.5], ["M9", 9.36, 110.5],
    ["M9", 59.36, 98.5], ["M9", 59.36, 104.5], ["M9", 59.36, 110.5], ["M9", 109.36, 98.5], ["M9", 109.36, 104.5], ["M9", 109.36, 110.5],
    ["M9", 159.36, 98.5], ["M9", 159.36, 104.5], ["M9", 159.36, 110.5], ["M9", 209.36, 98.5], ["M9", 209.36, 104.5], ["M9", 209.36, 110.5],
    ["M9", 259.36, 98.5], ["M9", 259.36, 104.5], ["M9", 259.36, 110.5], ["M9", 309.36, 98.5], ["M9", 309.36, 104.5], ["M9", 309.36, 110.5],
    ["M9", 9.36, 148.5], ["M9", 9.36, 154.5], ["M9", 9.36, 160.5], ["M9", 59.36, 148.5], ["M9", 59.36, 154.5], ["M9", 59.36, 160.5],
    ["M9", 109.36, 148.5], ["M9", 109.36, 154.5], ["M9", 109.36, 160.5], ["M9", 159.36, 148.5], ["M9", 159.36, 154.5], ["M9", 159.36, 160.5],
    ["M9", 209.36, 148.5], ["M9", 209.36, 154.5], ["M9", 209.36, 160.5], ["M9", 259.36, 148.5], ["M9", 259.36, 154.5], ["M9", 259.36, 160.5],
    ["M9", 309.36, 148.5], ["M9", 309.36, 154.5], ["M9", 309.36, 160.5], ["M9", 9.36, 198.5], ["M9", 9.36, 204.5], ["M9", 59.36, 198.5],
    ["M9", 59.36, 204.5], ["M9", 109.36, 198.5], ["M9", 109.36, 204.5], ["M9", 159.36, 198.5], ["M9", 159.36, 204.5], ["M9", 209.36, 198.5],
    ["M9", 209.36, 204.5], ["M9", 259.36, 198.5], ["M9", 259.36, 204.5], ["M9", 309.36, 198.5], ["M9", 309.36, 204.5],
]

# Faults of the own checks
# Each build writes its faulty file under a new name and moves it over the copy's, so that a
# database shared with the real build folder is never written in place.
# check-clock-tree has none, since it fails on every tree built so far (insertion delay against
# the plan's 300 ps), and a fault must turn a passing command into a failing one.
[[fault]]
name = "macro_turned"
needs = ["$flow_dir/3_place.odb"]
build = '''
ODB=$flow_dir/3_place.odb openroad -exit -no_init -threads 1 /dev/stdin <<'TCL'
read_db $::env(ODB)
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match fakeram* [[$inst getMaster] getName]]} {
        set x [[$inst getBBox] xMin]
        set y [[$inst getBBox] yMin]
        $inst setPlacementStatus PLACED
        $inst setOrient [expr {[$inst getOrient] in {R0 MY} ? "MX" : "R0"}]
        lassign [$inst getLocation] origin_x origin_y
        $inst setLocation [expr {$origin_x + $x - [[$inst getBBox] xMin]}] [expr {$origin_y + $y - [[$inst getBBox] yMin]}]
        $inst setPlacementStatus FIRM
        break
    }
}
write_db $::env(ODB).fault
TCL
mv $flow_dir/3_place.odb.fault $flow_dir/3_place.odb
'''
command = "make --no-print-directory check-floorplan FLOW_DIR=$flow_dir"
says = "FAIL  macro_orientation"

[[fault]]
name = "lock_to_flop"
needs = ["$flow_dir/3_place.odb"]
build = '''
ODB=$flow_dir/3_place.odb openroad -exit -no_init -threads 1 /dev/stdin <<'TCL'
read_db $::env(ODB)
set block [ord::get_db_block]
set lock [[[$block findInst u_pll] findITerm lock] getNet]
foreach inst [$block getInsts] {
    if {[regexp {^(DFF|SDF)} [[$inst getMaster] getName]] && ![string match *sync* [$inst getName]]} {
        set pin [$inst findITerm D]
        $pin disconnect
        $pin connect $lock
        break
    }
}
write_db $::env(ODB).fault
TCL
mv $flow_dir/3_place.odb.fault $flow_dir/3_place.odb
'''
command = "make --no-print-directory check-lock FLOW_DIR=$flow_dir"
says = "is neither a synchronizer input nor a reset synchronizer clear"

[[fault]]
name = "pll_faults_placed"
needs = ["$flow_dir/3_place.odb"]
build = "make --no-print-directory bad-layouts FLOW_DIR=$flow_dir && mv build/checks/bad/pll_faults.odb $flow_dir/3_place.odb"
command = "make --no-print-directory check-pll-placed FLOW_DIR=$flow_dir"
says = "FAIL  vdd_cutout"

[[fault]]
name = "pll_faults_routed"
needs = ["$flow_dir/3_place.odb", "$flow_dir/6_final.odb"]
build = "make --no-print-directory bad-layouts FLOW_DIR=$flow_dir && mv build/checks/bad/pll_faults.odb $flow_dir/6_final.odb"
command = "make --no-print-directory check-pll-routed FLOW_DIR=$flow_dir"
says = "FAIL  pll_signal_wires"
release = true

# The bump is moved to the far end of the VDDPLL strap that the faulty database carries 100 um
# north, where bad_layouts.tcl prints it.
[[fault]]
name = "vddpll_far_bump"
needs = ["$flow_dir/3_place.odb", "$flow_dir/6_final.odb"]
build = '''
make --no-print-directory bad-layouts FLOW_DIR=$flow_dir
mv build/checks/bad/pll_faults.odb $flow_dir/6_final.odb
echo "export BUMP = $(sed -n 's/^far VDDPLL bump at //p' build/checks/bad/bad_layouts.log)" >> scripts/checks.mk
'''
command = "make --no-print-directory check-vddpll-drop FLOW_DIR=$flow_dir"
says = "FAIL  vddpll_drop"
release = true

[[fault]]
name = "slvt_everywhere"
needs = ["$flow_dir/3_place.odb"]
build = "make --no-print-directory bad-layouts FLOW_DIR=$flow_dir && mv build/checks/bad/slvt_swapped.odb $flow_dir/3_place.odb"
command = "make --no-print-directory check-slvt FLOW_DIR=$flow_dir"
says = "FAIL  slvt_share"

# The core reset synchroniser loses its asynchronous clear in the synthesized netlist.
[[fault]]
name = "core_reset_sync_unclear"
needs = ["$flow_dir/1_synth.v"]
build = '''sed -i "/^ *DFF.*u_core_reset_sync\.stage[12]/,/);/ s/\.RESETN([^)]*)/.RESETN(1'b1)/" $flow_dir/1_synth.v'''
command = "make --no-print-directory reset-sim FLOW_DIR=$flow_dir"
says = "FAIL  netlist_bypass_held_core"

# One flop of the delay line is clocked by fabric_clk, so its chain does not shift in the core phase.
[[fault]]
name = "scan_flop_wrong_clock"
needs = ["$flow_dir/3_place.odb"]
build = '''
ODB=$flow_dir/3_place.odb openroad -exit -no_init -threads 1 /dev/stdin <<'TCL'
read_db $::env(ODB)
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[string match {u_delay_line.g_stage[[]0].g_group[[]0].data_q[[]61]*} [string map {\\ ""} [$inst getName]]]} {
        set pin [$inst findITerm CLK]
        $pin disconnect
        $pin connect [[$block findBTerm fabric_clk] getNet]
        break
    }
}
write_db $::env(ODB).fault
TCL
mv $flow_dir/3_place.odb.fault $flow_dir/3_place.odb
'''
command = "make --no-print-directory scan-sim FLOW_DIR=$flow_dir"
says = "FAIL  chain_"

# The early clock-to-output arcs of out_tdata[0] in the SS views are the late ones, so the
# two-instance top times that output's hold on the late arrival.
[[fault]]
name = "views_late_early"
needs = ["$flow_dir/6_final.odb", "$flow_dir/6_final.spef", "$flow_dir/1_synth.v"]
build = '''
make --no-print-directory views FLOW_DIR=$flow_dir
make --no-print-directory bad-views FLOW_DIR=$flow_dir
cp build/checks/bad_views/late_early/tcp_splice_ss_early.lib $flow_dir/views/tcp_splice_ss_early.lib.fault
mv $flow_dir/views/tcp_splice_ss_early.lib.fault $flow_dir/views/tcp_splice_ss_early.lib
'''
command = "make --no-print-directory check-views FLOW_DIR=$flow_dir VIEWS_CHECK_CORNERS=ss"
says = "FAIL output_hold_ss"
release = true

# Hand-off views
# make views writes them into $flow_dir/views, and make views-commit copies the small ones here.
[[rebuilt]]
committed = "views/tcp_splice/tcp_splice_*.lib"
built = "$flow_dir/views/tcp_splice_*.lib"

[[rebuilt]]
committed = "views/tcp_splice/tcp_splice.lef"
built = "$flow_dir/views/tcp_splice.lef"

[[rebuilt]]
committed = "views/tcp_splice/pins.rst"
built = "$flow_dir/views/pins.rst"

[[rebuilt]]
committed = "views/tcp_splice/MANIFEST"
built = "$flow_dir/views/MANIFEST"

[[rebuilt]]
committed = "views/tcp_splice/sdc/*.sdc"
built = "$flow_dir/views/sdc/*.sdc"
