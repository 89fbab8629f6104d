# Short checks of the project's own: reset and scan shift simulation

FLOW_DIR      ?= build/flow
CHECKS_DIR    ?= build/checks
RESET_NETLIST ?= $(FLOW_DIR)/1_synth.v
SCAN_NETLIST  ?= $(FLOW_DIR)/3_place.v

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

# Floorplan, scan and layer targets on the placed database, and the SLVT share
.PHONY: check-floorplan check-slvt

check-floorplan:
	@test -f $(FLOW_DIR)/3_place.odb || { echo "check-floorplan: no database $(FLOW_DIR)/3_place.odb, run the flow to placement first"; exit 1; }
	ODB=$(FLOW_DIR)/3_place.odb openroad -exit -no_init -threads 1 scripts/check_floorplan.tcl

check-slvt:
	@test -f $(FLOW_DIR)/3_place.odb || { echo "check-slvt: no database $(FLOW_DIR)/3_place.odb, run the flow to placement first"; exit 1; }
	ODB=$(FLOW_DIR)/3_place.odb openroad -exit -no_init -threads 1 scripts/check_slvt.tcl

# Layout picture of the placed database for the README
.PHONY: picture

picture:
	@test -f $(FLOW_DIR)/3_place.odb || { echo "picture: no database $(FLOW_DIR)/3_place.odb"; exit 1; }
	ODB=$(FLOW_DIR)/3_place.odb PICTURE=$(abspath runs/flow3-place.png) QT_QPA_PLATFORM=offscreen \
	    openroad -gui -exit -no_init flow/scripts/picture.tcl

# Fanout of the PLL lock, the proof behind its hold false paths
.PHONY: check-lock

check-lock:
	@test -f $(FLOW_DIR)/3_place.odb || { echo "check-lock: no database $(FLOW_DIR)/3_place.odb, run the flow to placement first"; exit 1; }
	ODB=$(FLOW_DIR)/3_place.odb openroad -exit -no_init -threads 1 scripts/check_lock_fanout.tcl
