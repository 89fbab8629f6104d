# Short checks of the project's own: reset and scan shift simulation

FLOW_DIR      ?= build/flow
CHECKS_DIR    ?= build/checks
RESET_NETLIST ?= $(FLOW_DIR)/1_synth.v
SCAN_NETLIST  ?= $(CHECKS_DIR)/netlist/3_place.v

.PHONY: reset-sim scan-sim checks-always

# The netlists are read as the flow left them. A missing one stops the check rather than
# starting a flow stage from here.
reset-sim:
	@test -f $(RESET_NETLIST) || { echo "reset-sim: no netlist $(RESET_NETLIST), run the flow to synthesis first"; exit 1; }
	python3 scripts/reset_sim.py --netlist $(RESET_NETLIST) --work $(CHECKS_DIR)/reset_sim

scan-sim: $(filter $(CHECKS_DIR)/netlist/%,$(SCAN_NETLIST))
	@test -f $(SCAN_NETLIST) || { echo "scan-sim: no stitched netlist $(SCAN_NETLIST), run the flow to placement first"; exit 1; }
	python3 scripts/scan_shift_sim.py --netlist $(SCAN_NETLIST) --work $(CHECKS_DIR)/scan_shift_sim

# Netlist of a flow database, for a check on a stage that writes no Verilog
# (make scan-sim SCAN_NETLIST=build/checks/netlist/2_1_scan.v)
# The database is not a prerequisite, because make would then run the flow stages behind it.
# The netlist is written again on every call instead.
$(CHECKS_DIR)/netlist/%.v: checks-always
	@test -f $(FLOW_DIR)/$*.odb || { echo "no database $(FLOW_DIR)/$*.odb to write $@ from"; exit 1; }
	@mkdir -p $(@D)
	@printf 'read_db %s\nwrite_verilog %s\n' $(FLOW_DIR)/$*.odb $@ > $(@D)/$*.tcl
	openroad -exit -no_init -threads 1 -log $(@D)/$*.log $(@D)/$*.tcl > /dev/null \
	    || { tail -n 20 $(@D)/$*.log; rm -f $@; exit 1; }

checks-always:

# Floorplan, scan and layer targets on the placed database
.PHONY: check-floorplan

check-floorplan:
	@test -f $(FLOW_DIR)/3_place.odb || { echo "check-floorplan: no database $(FLOW_DIR)/3_place.odb, run the flow to placement first"; exit 1; }
	ODB=$(FLOW_DIR)/3_place.odb openroad -exit -no_init -threads 1 scripts/check_floorplan.tcl

# SLVT share, PLL keep-out, routing blockage and supplies, and the drop on VDDPLL
# Each check reads the placed or the routed database. The scripts fail by themselves on a
# database that is missing or cannot be judged.
PLACED_ODB ?= $(FLOW_DIR)/3_place.odb
ROUTED_ODB ?= $(FLOW_DIR)/6_final.odb

.PHONY: check-slvt check-slvt-routed check-pll-placed check-pll-routed check-vddpll-drop check-vddpll-drop-placed

check-slvt:
	ODB=$(PLACED_ODB) openroad -exit -no_init -threads 1 scripts/check_slvt.tcl

check-slvt-routed:
	ODB=$(ROUTED_ODB) openroad -exit -no_init -threads 1 scripts/check_slvt.tcl

check-pll-placed:
	ODB=$(PLACED_ODB) STAGE=placed openroad -exit -no_init -threads 1 scripts/check_pll_routed.tcl

check-pll-routed:
	ODB=$(ROUTED_ODB) STAGE=routed openroad -exit -no_init -threads 1 scripts/check_pll_routed.tcl

check-vddpll-drop:
	ODB=$(ROUTED_ODB) OUT_DIR=$(CHECKS_DIR)/vddpll_drop/routed openroad -exit -no_init -threads 1 scripts/check_vddpll_drop.tcl

check-vddpll-drop-placed:
	ODB=$(PLACED_ODB) OUT_DIR=$(CHECKS_DIR)/vddpll_drop/placed openroad -exit -no_init -threads 1 scripts/check_vddpll_drop.tcl

# Faulty copies of the placed database, on which the checks above must fail
# (make check-pll-routed ROUTED_ODB=build/checks/bad/pll_faults.odb)
.PHONY: bad-layouts

bad-layouts:
	@mkdir -p $(CHECKS_DIR)/bad
	ODB=$(PLACED_ODB) OUT_DIR=$(CHECKS_DIR)/bad openroad -exit -no_init -threads 1 \
	    -log $(CHECKS_DIR)/bad/bad_layouts.log scripts/bad_layouts.tcl > /dev/null \
	    || { tail -n 20 $(CHECKS_DIR)/bad/bad_layouts.log; exit 1; }

# Layout picture of the placed database for the README
.PHONY: picture

picture:
	@test -f $(FLOW_DIR)/3_place.odb || { echo "picture: no database $(FLOW_DIR)/3_place.odb"; exit 1; }
	ODB=$(FLOW_DIR)/3_place.odb PICTURE=$(abspath runs/flow4-place.png) QT_QPA_PLATFORM=offscreen \
	    openroad -gui -exit -no_init flow/scripts/picture.tcl

# Fanout of the PLL lock, the proof behind its hold false paths
.PHONY: check-lock

check-lock:
	@test -f $(FLOW_DIR)/3_place.odb || { echo "check-lock: no database $(FLOW_DIR)/3_place.odb, run the flow to placement first"; exit 1; }
	ODB=$(FLOW_DIR)/3_place.odb openroad -exit -no_init -threads 1 scripts/check_lock_fanout.tcl

# Clock tree targets on a database with the tree
# (make check-clock-tree CLOCK_TREE_ODB=build/flow/3_place.odb must fail: it has no tree)
CLOCK_TREE_ODB ?= $(FLOW_DIR)/4_cts.odb
# On a routed database, CLOCK_TREE_SPEF gives its extraction in place of the placement estimate
# (make check-clock-tree CLOCK_TREE_ODB=build/r18e/6_final.odb CLOCK_TREE_SPEF=build/r18e/6_final.spef)
CLOCK_TREE_SPEF ?=
.PHONY: check-clock-tree

check-clock-tree:
	@test -f $(CLOCK_TREE_ODB) || { echo "check-clock-tree: no database $(CLOCK_TREE_ODB), run the flow to the clock tree first"; exit 1; }
	ODB=$(CLOCK_TREE_ODB) SPEF=$(CLOCK_TREE_SPEF) openroad -exit -no_init -threads 1 scripts/check_clock_tree.tcl

# Layout picture of the routed database
ROUTED_PICTURE ?= build/routed.png
.PHONY: routed-picture

routed-picture:
	@test -f $(ROUTED_ODB) || { echo "routed-picture: no database $(ROUTED_ODB)"; exit 1; }
	ODB=$(ROUTED_ODB) PICTURE=$(abspath $(ROUTED_PICTURE)) QT_QPA_PLATFORM=offscreen \
	    openroad -gui -exit -no_init flow/scripts/picture_routed.tcl

# Clock arrivals and port slacks of a routed run, as the integration notes give them
# (make port-clock-report FLOW_DIR=build/r9)
REPORT_MODES ?= func bypass
REPORT_CORNERS ?= ss ff

.PHONY: port-clock-report

port-clock-report:
	@test -f $(FLOW_DIR)/6_final.odb -a -f $(FLOW_DIR)/6_final.spef || { echo "port-clock-report: no 6_final.odb and 6_final.spef in $(FLOW_DIR)"; exit 1; }
	@mkdir -p $(CHECKS_DIR)/port_clock_report
	@for mode in $(REPORT_MODES); do for corner in $(REPORT_CORNERS); do \
	    log=$(CHECKS_DIR)/port_clock_report/$$mode.$$corner.log; \
	    MODE=$$mode CORNER=$$corner openroad -exit -no_init -threads 1 -log $$log scripts/port_clock_report.tcl > /dev/null \
	        || { tail -n 20 $$log; exit 1; }; \
	    grep -E '^(clock|regs|slack) ' $$log; \
	done; done
