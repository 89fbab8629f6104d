# Fill, final views and reports
source flow/scripts/open.tcl

read_db $flow_dir/$::env(FINISH_DB)

# Filler
# Plain filler only, because decap cells placed after routing can break spacing to the wires.
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect

# Supplies of dont_touch cells
# odb refuses to connect a dont_touch cell's pins (ODB-0369), so global_connect leaves them on no
# net: run route17's 18 delay cells of the shift hold stage, which the sign-off's ir item could
# not count. Each such cell is released, connected by hand and held again.
set block [ord::get_db_block]
set unpowered 0
foreach inst [$block getInsts] {
    foreach {pin net} {VDD VDD VSS VSS} {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] ne "NULL"} {
            continue
        }
        incr unpowered
        set held [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        $iterm connect [$block findNet $net]
        $inst setDoNotTouch $held
    }
}
utl::info FLW 198 "$unpowered supply pins connected by hand"
foreach inst [$block getInsts] {
    foreach pin {VDD VSS} {
        set iterm [$inst findITerm $pin]
        if {$iterm ne "NULL" && [$iterm getNet] eq "NULL"} {
            utl::error FLW 199 "[$inst getName]/$pin is on no supply net"
        }
    }
}
tee -variable ::placement_messages -quiet {check_placement -verbose}
if {[regexp -nocase {violation|error|fail} $::placement_messages]} {
    utl::error FLW 120 "check_placement failed after fill:\n$::placement_messages"
}

# Net names
# A Verilog module holds nets and instances in one name space, and OpenROAD names them from
# separate counters: the clock tree stage's delay buffers (buffer and net prefix clock_delay)
# gave an instance and a net the same name, and Yosys refused the netlist in run route5b. A net
# that shares its name with an instance takes the suffix _net.
set renamed 0
foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] ne "NULL"} {
        set new_name ${name}_net
        if {[$block findNet $new_name] ne "NULL"} {
            utl::error FLW 122 "cannot rename net $name: $new_name exists"
        }
        $net rename $new_name
        incr renamed
    }
}
utl::info FLW 123 "renamed $renamed nets that shared an instance's name"

# Database, netlist and DEF
# They are written before extraction, which drops the router's patches.
write_db $flow_dir/6_final.odb
write_def $flow_dir/6_final.def
write_verilog $flow_dir/6_final.v

# GDS
# KLayout merges the kit's cell layouts into the DEF. The SRAMs and the PLL have no layout and
# stay empty cells. The technology file names its LEFs by absolute path, so the DEF may be read
# from any folder.
set util_dir [file normalize $::env(PLATFORM_DIR)/../../util]
set layout_tech $flow_dir/objects/klayout.lyt
file mkdir $flow_dir/objects
exec python3 $util_dir/generate_klayout_tech.py --template $::env(PLATFORM_DIR)/KLayout/asap7.lyt \
    --output $layout_tech --lef-files $::env(TECH_LEF) {*}$::env(LEFS) --reference-dir $flow_dir
set cell_layouts [glob $::env(PLATFORM_DIR)/gds/asap7sc7p5t_28_*_220121a.gds]
set ::env(GDS_ALLOW_EMPTY) {fakeram.*|pll_core}
exec klayout -zz -rd design_name=$top -rd in_def=$flow_dir/6_final.def -rd in_files=[join $cell_layouts] \
    -rd seal_file= -rd out_file=$flow_dir/6_final.gds -rd tech_file=$layout_tech -rd layer_map= \
    -r $util_dir/def2stream.py > $flow_dir/logs/finish_gds.log 2>@1
if {![file exists $flow_dir/6_final.gds]} {
    utl::error FLW 121 "KLayout wrote no GDS (see $flow_dir/logs/finish_gds.log)"
}

# Timing on extracted parasitics
set ::clock_tree_built 1
read_mode func
# extract_parasitics fills the database only, and the timer reads the parasitics from SPEF. Up
# to run route8 the SPEF was not read, so the stage timed pin loads alone: WNS -5.3 ps on its
# database, against -319.1 ps at sign-off, and its SRAM input hold figures were wrong too.
# The cut layers get the via resistance of the platform's RC settings (V9 as V8), which the
# technology LEF leaves out.
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $flow_dir/6_final.spef
read_spef -corner ss $flow_dir/6_final.spef
read_spef -corner ff $flow_dir/6_final.spef
report_stage 6_final
set handle [open $report_dir/6_final.txt a]
puts $handle [format "hold_wns_ff_ps %.1f" [sta::worst_slack -min -corner ff]]
close $handle
report_checks -path_delay min -corner ff -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $report_dir/6_final_hold.txt
# Hold at the SRAM inputs (DR-9)
# The worst hold slack over each SRAM's inputs, over both corners.
set handle [open $report_dir/6_final_sram_hold.txt w]
puts $handle "# SRAM worst input hold slack (ps), over corners ss and ff"
foreach cell [get_cells -hierarchical *] {
    if {![string match fakeram* [get_property $cell ref_name]]} {
        continue
    }
    set worst ""
    set worst_pin ""
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
        set slack [get_property $pin slack_min]
        if {$slack eq "" || $slack eq "INF"} {
            continue
        }
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
            set worst_pin [get_full_name $pin]
        }
    }
    puts $handle [format "%s %s %s" [get_full_name $cell] $worst $worst_pin]
}
close $handle
report_clock_skew -setup > $report_dir/6_final_skew.txt
report_clock_skew -hold >> $report_dir/6_final_skew.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/6_final_electrical.txt
