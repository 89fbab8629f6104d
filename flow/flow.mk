# Implementation flow of tcp_splice, synthesis to placement

TOP          ?= tcp_splice
FLOW_DIR     ?= build/flow
RTL_FILES    ?= $(sort $(wildcard rtl/*.v))
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
KIT_LIB_DIR  := $(PLATFORM_DIR)/lib/NLDM
SCRIPTS      := flow/scripts
SDC_FILES    := $(sort $(wildcard flow/sdc/*.sdc))

# Views
# The kit ships most Liberty files compressed, and Yosys and ABC read them only unpacked, so
# they are unpacked into the build folder.
kit_libs = $(foreach vt,LVT RVT SLVT,\
    $(FLOW_DIR)/lib/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib \
    $(FLOW_DIR)/lib/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib \
    $(FLOW_DIR)/lib/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib \
    $(FLOW_DIR)/lib/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib \
    $(KIT_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)

PLL_VIEWS ?= views/pll_core
SRAM_LIBS := $(KIT_LIB_DIR)/fakeram_256x128.lib $(KIT_LIB_DIR)/fakeram7_256x32.lib
export SS_LIBS := $(call kit_libs,SS) $(SRAM_LIBS) $(PLL_VIEWS)/pll_core_ss.lib
export FF_LIBS := $(call kit_libs,FF) $(SRAM_LIBS) $(PLL_VIEWS)/pll_core_ff.lib
export DFF_LIB := $(KIT_LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
export TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export LEFS := $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
    $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram7_256x32.lef \
    $(PLL_VIEWS)/pll_core.lef
export PLATFORM_DIR TOP FLOW_DIR THREADS MODES

$(FLOW_DIR)/lib/%.lib: $(KIT_LIB_DIR)/%.lib.gz
	@mkdir -p $(@D)
	gunzip -c $< > $@

# Cells barred everywhere
# DFFHQx4 has no scan twin. The platform bars the x1p and xp sizes to ease routing.
export DONT_USE := DFFHQx4* *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*

# Synthesis
export SYNTH_PARAMS ?= STAT_COUNTERS=8
# ABC maps for 650 ps. At 850 ps it left ripple carries in the cycle-7 SACK subtractors, which
# missed by 107 ps once placed (run flow2).
export SYNTH_PERIOD_PS ?= 650
export SYNTH_UNITS := header_aligner option_locator rewrite_adders checksum_patcher delay_line \
    header_merge pair_table bank_read_mux state_update register_port statistics clock_reset
export RTL_FILES

# Scan
export SCAN_FLOP := SDFHx1_ASAP7_75t_L
export SCAN_CORE_CHAINS := 16

# Floorplan
# The outline fixed at RTL freeze (doc/plan.rst, Floorplan).
export DIE_WIDTH ?= 330.912
export DIE_HEIGHT ?= 206.820
export CORE_MARGIN ?= 2.16

# Macro placement
export CHANNEL_WIDTH ?= 10.0
export PLL_HALO ?= 5.0
export WEST_SHARE ?= 0.4

# Placement
# A density of 0.62 packed the middle band to 54% of its free area, and global routing then
# overflowed (211). At 0.45 the band holds 39%, nearer the third of the plan, and the ends of
# the core take their share.
export PLACE_DENSITY ?= 0.45
# Share of the sites left to global placement at the north tier's channel mouths, in percent
# (flow/scripts/place_global.tcl). At 50% setup after placement lost 29 ps (run mouthtrial).
export MOUTH_DENSITY ?= 70

# Content stamps
# A stage reruns when the content of its inputs or its settings change, never for a date
# alone, because every checkout lays the files down anew. The stamp is rewritten only when
# its text differs.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(sort $(filter-out FORCE,$^)); echo '$(strip $(1))'; } > $@.new
	@cmp -s $@.new $@ || mv $@.new $@
	@rm -f $@.new
endef

# The log keeps the whole output, and a failing stage shows its last lines.
openroad_stage = @mkdir -p $(FLOW_DIR)/logs $(FLOW_DIR)/reports && echo "openroad $(1)" && \
    openroad -exit -no_init -threads $(THREADS) -log $(FLOW_DIR)/logs/$(1).log $(SCRIPTS)/$(1).tcl > /dev/null \
    || { tail -n 20 $(FLOW_DIR)/logs/$(1).log; exit 1; }

# Global route of the clock nets alone: log name, database, guide file
clock_route = @mkdir -p $(FLOW_DIR)/logs && echo "openroad $(1)" && \
    CLOCK_ROUTE_DB=$(2) CLOCK_GUIDE=$(3) openroad -exit -no_init -threads $(THREADS) \
        -log $(FLOW_DIR)/logs/$(1).log $(SCRIPTS)/clock_route.tcl > /dev/null \
    || { tail -n 20 $(FLOW_DIR)/logs/$(1).log; exit 1; }

FORCE:
.PHONY: FORCE synth scan constraints floorplan macros pdn place flow clean-flow

$(FLOW_DIR)/stamps/synth: $(SCRIPTS)/synth.tcl $(RTL_FILES) $(PLL_VIEWS)/pll_core_ss.lib FORCE
	$(call stamp,$(TOP) $(SYNTH_PARAMS) $(SYNTH_PERIOD_PS) $(SYNTH_UNITS) $(DONT_USE))

$(FLOW_DIR)/1_synth.v: $(FLOW_DIR)/stamps/synth $(call kit_libs,SS)
	@mkdir -p $(FLOW_DIR)/logs $(FLOW_DIR)/reports
	@echo "yosys synth"
	@TMPDIR=/tmp yosys -q -l $(FLOW_DIR)/logs/synth.log -c $(SCRIPTS)/synth.tcl > /dev/null \
	    || { tail -n 20 $(FLOW_DIR)/logs/synth.log; exit 1; }

$(FLOW_DIR)/stamps/scan: $(SCRIPTS)/scan_swap.tcl $(SCRIPTS)/open.tcl $(PLL_VIEWS)/pll_core.lef FORCE
	$(call stamp,$(SCAN_FLOP) $(SCAN_CORE_CHAINS))

$(FLOW_DIR)/2_1_scan.odb: $(FLOW_DIR)/stamps/scan $(FLOW_DIR)/1_synth.v $(call kit_libs,FF)
	$(call openroad_stage,scan_swap)

# Constraints
# Each mode is read in a session of its own, since OpenSTA cannot drop an SDC once read. The
# three run side by side, one thread each.
MODES := func bypass shift

$(FLOW_DIR)/stamps/constraints: $(SCRIPTS)/constraints.tcl $(SCRIPTS)/open.tcl $(SDC_FILES) FORCE
	$(call stamp,$(MODES))

$(FLOW_DIR)/reports/constraints.done: $(FLOW_DIR)/stamps/constraints $(FLOW_DIR)/2_1_scan.odb
	@mkdir -p $(FLOW_DIR)/logs $(FLOW_DIR)/reports
	@echo "openroad constraints $(MODES)"
	@jobs=""; for mode in $(MODES); do \
	    MODE=$$mode openroad -exit -no_init -threads 1 -log $(FLOW_DIR)/logs/constraints_$$mode.log \
	        $(SCRIPTS)/constraints.tcl > /dev/null & jobs="$$jobs $$!"; \
	done; \
	status=0; for job in $$jobs; do wait $$job || status=1; done; \
	for mode in $(MODES); do \
	    grep -q "FLW-0006" $(FLOW_DIR)/logs/constraints_$$mode.log || { tail -n 20 $(FLOW_DIR)/logs/constraints_$$mode.log; status=1; }; \
	done; \
	test $$status -eq 0
	@touch $@

$(FLOW_DIR)/stamps/floorplan: $(SCRIPTS)/floorplan.tcl $(SCRIPTS)/open.tcl $(SDC_FILES) FORCE
	$(call stamp,$(DIE_WIDTH) $(DIE_HEIGHT) $(CORE_MARGIN) $(MODES))

$(FLOW_DIR)/2_2_floorplan.odb: $(FLOW_DIR)/stamps/floorplan $(FLOW_DIR)/2_1_scan.odb $(FLOW_DIR)/reports/constraints.done
	$(call openroad_stage,floorplan)

$(FLOW_DIR)/stamps/macro_place: $(SCRIPTS)/macro_place.tcl $(SCRIPTS)/open.tcl FORCE
	$(call stamp,$(CHANNEL_WIDTH) $(PLL_HALO) $(WEST_SHARE))

$(FLOW_DIR)/2_3_macro.odb: $(FLOW_DIR)/stamps/macro_place $(FLOW_DIR)/2_2_floorplan.odb
	$(call openroad_stage,macro_place)

# M5 straps keep PIN_EDGE_CLEAR_UM from every SRAM signal pin edge (flow/scripts/pdn.tcl).
export PIN_EDGE_CLEAR_UM ?= 1.0
$(FLOW_DIR)/stamps/pdn: $(SCRIPTS)/pdn.tcl $(SCRIPTS)/open.tcl FORCE
	$(call stamp,$(PIN_EDGE_CLEAR_UM))

$(FLOW_DIR)/2_4_pdn.odb: $(FLOW_DIR)/stamps/pdn $(FLOW_DIR)/2_3_macro.odb
	$(call openroad_stage,pdn)

$(FLOW_DIR)/stamps/place_global: $(SCRIPTS)/place_global.tcl $(SCRIPTS)/open.tcl $(SDC_FILES) FORCE
	$(call stamp,$(PLACE_DENSITY) $(MOUTH_DENSITY))

$(FLOW_DIR)/3_1_place_gp.odb: $(FLOW_DIR)/stamps/place_global $(FLOW_DIR)/2_4_pdn.odb
	$(call openroad_stage,place_global)

$(FLOW_DIR)/stamps/place: $(SCRIPTS)/place.tcl $(SCRIPTS)/open.tcl $(SCRIPTS)/port_nets.tcl $(SDC_FILES) FORCE
	$(call stamp)

$(FLOW_DIR)/3_place.odb: $(FLOW_DIR)/stamps/place $(FLOW_DIR)/3_1_place_gp.odb
	$(call openroad_stage,place)

synth: $(FLOW_DIR)/1_synth.v
scan: $(FLOW_DIR)/2_1_scan.odb
constraints: $(FLOW_DIR)/reports/constraints.done
floorplan: $(FLOW_DIR)/2_2_floorplan.odb
macros: $(FLOW_DIR)/2_3_macro.odb
pdn: $(FLOW_DIR)/2_4_pdn.odb
place: $(FLOW_DIR)/3_place.odb
flow: place

clean-flow:
	rm -rf $(FLOW_DIR)

# Clock tree, routing and final views

# SRAM clock lead (DR-9)
# The tree builder clocks a macro early by the insertion delay that its Liberty view gives the
# clock pin, and the kit's SRAM views give none. The clock tree stage alone reads run-time copies
# with SRAM_CTS_DELAY_NS on the clock pin. In trial cts6 a delay of 0.120 ns moved the SRAM leads
# at the fast corner from -48.1..+24.7 ps to +19.3..+91.6 ps. On run route18's placement, 0.120 ns
# left bank 5's and bank 4's macros with leads of 0.9 to 13.3 ps after the corrections below, and
# 0.160 ns gave +74.3 to +131.4 ps with no SRAM pin moved.
export SRAM_CTS_DELAY_NS ?= 0.160
# Clock tree corrections: a gate moves up the tree only to a driver within ADVANCE_REACH_UM, and
# a late port register or SRAM clock pin is retapped only to a buffer within RETAP_REACH_UM.
export ADVANCE_REACH_UM ?= 60
export RETAP_REACH_UM ?= 80
# The core clock's port registers are corrected to within PORT_LIMIT_PS of the clock's mean, and
# the fabric clock's leaves to within FABRIC_LEAF_TOLERANCE_PS of the latest leaf.
export PORT_LIMIT_PS ?= 20
export FABRIC_LEAF_TOLERANCE_PS ?= 10
SRAM_CTS_LIBS := $(FLOW_DIR)/lib/fakeram_256x128_cts.lib $(FLOW_DIR)/lib/fakeram7_256x32_cts.lib
CTS_SS_LIBS := $(call kit_libs,SS) $(SRAM_CTS_LIBS) $(PLL_VIEWS)/pll_core_ss.lib
CTS_FF_LIBS := $(call kit_libs,FF) $(SRAM_CTS_LIBS) $(PLL_VIEWS)/pll_core_ff.lib

$(FLOW_DIR)/lib/%_cts.lib: $(KIT_LIB_DIR)/%.lib $(SCRIPTS)/sram_clock_lib.py $(FLOW_DIR)/stamps/cts
	@mkdir -p $(@D)
	python3 $(SCRIPTS)/sram_clock_lib.py $< $@ $(SRAM_CTS_DELAY_NS)

$(FLOW_DIR)/stamps/cts: $(SCRIPTS)/cts.tcl $(SCRIPTS)/clock_leaves.tcl $(SCRIPTS)/open.tcl $(SCRIPTS)/port_nets.tcl $(SCRIPTS)/sram_clock_lib.py \
    $(SDC_FILES) FORCE
	$(call stamp,$(SRAM_CTS_DELAY_NS) $(ADVANCE_REACH_UM) $(RETAP_REACH_UM) $(PORT_LIMIT_PS) $(FABRIC_LEAF_TOLERANCE_PS))

$(FLOW_DIR)/4_cts.odb: $(FLOW_DIR)/stamps/cts $(FLOW_DIR)/3_place.odb $(SRAM_CTS_LIBS)
	@mkdir -p $(FLOW_DIR)/logs $(FLOW_DIR)/reports && echo "openroad cts"
	@SS_LIBS="$(CTS_SS_LIBS)" FF_LIBS="$(CTS_FF_LIBS)" openroad -exit -no_init -threads $(THREADS) \
	    -log $(FLOW_DIR)/logs/cts.log $(SCRIPTS)/cts.tcl > /dev/null \
	    || { tail -n 20 $(FLOW_DIR)/logs/cts.log; exit 1; }

# Hold repair in shift mode
# With SCAN_REORDER at 0 the chains keep the order cut at global placement.
export SCAN_REORDER ?= 1
# Hold margin in ps kept at the first flops of the scan ports (flow/scripts/shift_hold.tcl).
export SCAN_PORT_HOLD_MARGIN ?= 80

$(FLOW_DIR)/stamps/shift_hold: $(SCRIPTS)/shift_hold.tcl $(SCRIPTS)/chain_order.tcl $(SCRIPTS)/open.tcl $(SCRIPTS)/port_nets.tcl \
    $(SDC_FILES) FORCE
	$(call stamp,$(SCAN_REORDER) $(SCAN_PORT_HOLD_MARGIN))

$(FLOW_DIR)/4_2_shift.odb: $(FLOW_DIR)/stamps/shift_hold $(FLOW_DIR)/4_cts.odb
	$(call openroad_stage,shift_hold)

# Global route
# Each rip-up round of the router takes about a minute at this size.
export GRT_ITERATIONS ?= 10
# Repair on the global route's parasitics runs only below this overflow (flow/scripts/grt.tcl).
export GRT_REPAIR_OVERFLOW ?= 200
# Fanout bound and setup margin of that repair, in loads and ps (flow/scripts/grt.tcl).
export GRT_MAX_FANOUT ?= 24
export GRT_SETUP_MARGIN ?= 50

# The stage runs three sessions: the clock nets routed alone (clock_route.tcl), the first route
# of the whole design with the clock nets' guides replaced by those of the first session
# (grt_route.tcl), and the repair on the global route (grt.tcl).
$(FLOW_DIR)/stamps/grt: $(SCRIPTS)/grt.tcl $(SCRIPTS)/grt_route.tcl $(SCRIPTS)/clock_route.tcl \
    $(SCRIPTS)/rc_calibration.tcl $(SCRIPTS)/clock_guides.tcl $(SCRIPTS)/route_settings.tcl $(SCRIPTS)/clock_detours.tcl \
    $(SCRIPTS)/open.tcl $(SCRIPTS)/port_nets.tcl $(SDC_FILES) FORCE
	$(call stamp,$(GRT_ITERATIONS) $(GRT_REPAIR_OVERFLOW) $(GRT_MAX_FANOUT) $(GRT_SETUP_MARGIN))

$(FLOW_DIR)/5_1_grt.odb: $(FLOW_DIR)/stamps/grt $(FLOW_DIR)/4_2_shift.odb
	$(call clock_route,grt_clock,$(FLOW_DIR)/4_2_shift.odb,$(FLOW_DIR)/5_0_clock.guide)
	$(call openroad_stage,grt_route)
	$(call openroad_stage,grt)

# Overflowing gcells of the last global route over the macros
GRT_PICTURE ?= $(FLOW_DIR)/reports/5_1_grt_congestion.png

.PHONY: grt-picture
grt-picture: $(FLOW_DIR)/5_1_grt.odb
	ODB=$< PICTURE=$(abspath $(GRT_PICTURE)) QT_QPA_PLATFORM=offscreen \
	    openroad -gui -exit -no_init $(SCRIPTS)/congestion_picture.tcl

# Detailed route
# The router's iterations are capped so that the stage ends in bounded time on a global route
# that still overflows. The violations left are counted in the stage report and judged by
# sign-off. Run route14 still converged at its cap of 15 (145, 85, 76 after the last three
# iterations, about 3 minutes each), so the cap is 24: at most about half an hour more, and
# nothing more where the route ends clean sooner.
export DRT_END_ITER ?= 24

$(FLOW_DIR)/stamps/drt: $(SCRIPTS)/drt.tcl $(SCRIPTS)/open.tcl FORCE
	$(call stamp,$(DRT_END_ITER))

$(FLOW_DIR)/5_2_route.odb: $(FLOW_DIR)/stamps/drt $(FLOW_DIR)/5_1_grt.odb
	$(call openroad_stage,drt)

# ECO on the routed database
# With ECO_REPAIR at 0 the stage only strips the nets at the detailed route's violations, for the
# ECO route to lay them again.
export ECO_REPAIR ?= 1

$(FLOW_DIR)/stamps/eco: $(SCRIPTS)/eco.tcl $(SCRIPTS)/eco_repair.tcl $(SCRIPTS)/eco_figures.tcl $(SCRIPTS)/clock_leaves.tcl \
    $(SCRIPTS)/port_clocks.tcl $(SCRIPTS)/route_settings.tcl $(SCRIPTS)/open.tcl $(SCRIPTS)/port_nets.tcl $(SDC_FILES) FORCE
	$(call stamp,$(ECO_REPAIR))

$(FLOW_DIR)/5_3_eco_placed.odb: $(FLOW_DIR)/stamps/eco $(FLOW_DIR)/5_2_route.odb
	$(call openroad_stage,eco)

# ECO route
# At all the ECO route lays the whole design again, at changed only the nets whose wires the
# repair session destroyed, over the kept wires of the rest (flow/scripts/eco_route.tcl).
export ECO_ROUTE ?= all

$(FLOW_DIR)/stamps/eco_route: $(SCRIPTS)/eco_route.tcl $(SCRIPTS)/eco_figures.tcl $(SCRIPTS)/open.tcl \
    $(SCRIPTS)/port_nets.tcl $(SCRIPTS)/clock_route.tcl $(SCRIPTS)/clock_guides.tcl $(SCRIPTS)/route_settings.tcl \
    $(SDC_FILES) FORCE
	$(call stamp,$(DRT_END_ITER) $(GRT_ITERATIONS) $(ECO_ROUTE))

# A route that stops on pins without access point writes 5_3_eco_access.odb with those nets'
# wires gone, and the next session starts from it (flow/scripts/eco_route.tcl).
$(FLOW_DIR)/5_3_eco.odb: $(FLOW_DIR)/stamps/eco_route $(FLOW_DIR)/5_3_eco_placed.odb
	$(call clock_route,eco_clock,$(FLOW_DIR)/5_3_eco_placed.odb,$(FLOW_DIR)/5_3_eco_clock.guide)
	@rm -f $(FLOW_DIR)/5_3_eco_access.odb
	@for session in 1 2 3; do \
	    db=$(FLOW_DIR)/5_3_eco_placed.odb; test -f $(FLOW_DIR)/5_3_eco_access.odb && db=$(FLOW_DIR)/5_3_eco_access.odb; \
	    echo "openroad eco_route, session $$session"; \
	    ECO_ROUTE_DB=$$db ECO_ROUTE_SESSION=$$session openroad -exit -no_init -threads $(THREADS) \
	        -log $(FLOW_DIR)/logs/eco_route_$$session.log $(SCRIPTS)/eco_route.tcl > /dev/null && exit 0; \
	    grep -q 'FLW-0215' $(FLOW_DIR)/logs/eco_route_$$session.log || { tail -n 20 $(FLOW_DIR)/logs/eco_route_$$session.log; exit 1; }; \
	done; echo "eco_route: pins without access point after three sessions"; exit 1

# Fill and final views
# With ECO at 0 the finish stage takes the detailed route as it stands, with ECO at 1 the ECO
# stage's route. The default is 0 until the ECO route converges: run route13's ECO route left 15
# routing violations with 4 LVS shorts and setup -196.9 ps at SS against -111.7 ps before it.
export ECO ?= 0
export FINISH_DB := $(if $(filter 0,$(ECO)),5_2_route.odb,5_3_eco.odb)

$(FLOW_DIR)/stamps/finish: $(SCRIPTS)/finish.tcl $(SCRIPTS)/open.tcl $(SDC_FILES) FORCE
	$(call stamp,$(FINISH_DB))

# The database, netlist, DEF and GDS are written together by one session.
$(FLOW_DIR)/6_final.odb: $(FLOW_DIR)/stamps/finish $(FLOW_DIR)/$(FINISH_DB)
	$(call openroad_stage,finish)

$(FLOW_DIR)/6_final.gds $(FLOW_DIR)/6_final.v $(FLOW_DIR)/6_final.def: $(FLOW_DIR)/6_final.odb

# Sign-off
# It reads the committed configuration from the checkout's root and always runs anew.
SIGNOFF_DIR ?= build/signoff/full

.PHONY: cts shift-hold grt route eco finish signoff
cts: $(FLOW_DIR)/4_cts.odb
shift-hold: $(FLOW_DIR)/4_2_shift.odb
grt: $(FLOW_DIR)/5_1_grt.odb
route: $(FLOW_DIR)/5_2_route.odb
eco: $(FLOW_DIR)/5_3_eco.odb
finish: $(FLOW_DIR)/6_final.odb

# SIGNOFF_ARGS passes more options, such as --record to renew runs/signoff.csv.
SIGNOFF_ARGS ?=

# The sign-off compares the committed hand-off views with those built from the run.
signoff: $(FLOW_DIR)/6_final.odb
	$(MAKE) --no-print-directory views FLOW_DIR=$(FLOW_DIR)
	signoff run signoff/tcp_splice.toml -D flow_dir=$(FLOW_DIR) --out $(SIGNOFF_DIR) $(SIGNOFF_ARGS)
