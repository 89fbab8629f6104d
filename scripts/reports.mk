# Measurements of a run's databases, printed and kept under REPORTS_DIR

REPORTS_DIR  ?= $(FLOW_DIR)/anatomy
GROWTH_STAGES ?= 1_synth.v 2_1_scan.odb 2_2_floorplan.odb 3_place.odb 4_cts.odb 5_1_grt.odb 5_2_route.odb 6_final.odb
SLEW_REPORT  ?= build/signoff/route9b/timing/func/SS/max_slew.rpt

.PHONY: report-cell-growth report-clock-anatomy report-slew-classes

# Each stage is compared by instance name with the one before it
report-cell-growth:
	@mkdir -p $(REPORTS_DIR)/cells
	@rm -f $(REPORTS_DIR)/cell_growth.txt
	@previous=; for design in $(GROWTH_STAGES); do \
	    stage=$${design%.*}; \
	    DESIGN=$(FLOW_DIR)/$$design STAGE=$$stage LIST=$(REPORTS_DIR)/cells/$$stage.txt PREVIOUS=$$previous \
	        openroad -exit -no_init -threads 1 -log $(REPORTS_DIR)/cells/$$stage.log scripts/report_cell_growth.tcl \
	        > /dev/null || { tail -n 20 $(REPORTS_DIR)/cells/$$stage.log; exit 1; }; \
	    grep -E "^$$stage " $(REPORTS_DIR)/cells/$$stage.log >> $(REPORTS_DIR)/cell_growth.txt; \
	    previous=$(REPORTS_DIR)/cells/$$stage.txt; \
	done
	@cat $(REPORTS_DIR)/cell_growth.txt

# The clock tree on the placement's estimate and on the final extraction
report-clock-anatomy:
	@mkdir -p $(REPORTS_DIR)
	ODB=$(FLOW_DIR)/4_cts.odb openroad -exit -no_init -threads 1 -log $(REPORTS_DIR)/clock_4_cts.log \
	    scripts/report_clock_anatomy.tcl > $(REPORTS_DIR)/clock_4_cts.txt
	ODB=$(FLOW_DIR)/6_final.odb SPEF=$(FLOW_DIR)/6_final.spef openroad -exit -no_init -threads 1 \
	    -log $(REPORTS_DIR)/clock_6_final.log scripts/report_clock_anatomy.tcl > $(REPORTS_DIR)/clock_6_final.txt

report-slew-classes:
	@mkdir -p $(REPORTS_DIR)
	ODB=$(FLOW_DIR)/6_final.odb SPEF=$(FLOW_DIR)/6_final.spef SLEW_REPORT=$(SLEW_REPORT) \
	    openroad -exit -no_init -threads 1 -log $(REPORTS_DIR)/slew_classes.log \
	    scripts/report_slew_classes.tcl > $(REPORTS_DIR)/slew_classes.txt

# Release analyses of a routed run and its sign-off, written to runs/RUN-analyses.rst
# (make release-analyses FLOW_DIR=build/r9 SIGNOFF_DIR=build/signoff/route9b RUN=route9)
# The cell growth file of REPORTS_DIR is reused when present. check_slvt.tcl exits 1 on a share
# over the limit, so its exit status is kept in its output for the generator to judge.
ANALYSES_DIR ?= build/analyses/$(RUN)
ANALYSES_RST ?= runs/$(RUN)-analyses.rst
ANALYSES_COMMAND = make release-analyses FLOW_DIR=$(FLOW_DIR) SIGNOFF_DIR=$(SIGNOFF_DIR) RUN=$(RUN)$(if \
    $(filter command line,$(origin REPORTS_DIR)), REPORTS_DIR=$(REPORTS_DIR))

.PHONY: release-analyses

release-analyses:
	@test -n "$(RUN)" || { echo "release-analyses: RUN, the run's name, is not set"; exit 1; }
	@test -f $(FLOW_DIR)/6_final.odb || { echo "release-analyses: no database $(FLOW_DIR)/6_final.odb"; exit 1; }
	@test -d $(SIGNOFF_DIR) || { echo "release-analyses: no sign-off folder $(SIGNOFF_DIR)"; exit 1; }
	@mkdir -p $(ANALYSES_DIR)
	@test -s $(REPORTS_DIR)/cell_growth.txt || $(MAKE) --no-print-directory report-cell-growth \
	    FLOW_DIR=$(FLOW_DIR) REPORTS_DIR=$(REPORTS_DIR)
	@ODB=$(FLOW_DIR)/6_final.odb openroad -exit -no_init -threads 1 -log $(ANALYSES_DIR)/slvt.log \
	    scripts/check_slvt.tcl > $(ANALYSES_DIR)/slvt.txt; echo "exit $$?" >> $(ANALYSES_DIR)/slvt.txt
	python3 scripts/release_analyses.py --flow-dir $(FLOW_DIR) --signoff-dir $(SIGNOFF_DIR) --run $(RUN) \
	    --slvt $(ANALYSES_DIR)/slvt.txt --growth $(REPORTS_DIR)/cell_growth.txt \
	    --limits signoff/tcp_splice.limits.toml --design design.json \
	    --command "$(ANALYSES_COMMAND)" --out $(ANALYSES_RST)
