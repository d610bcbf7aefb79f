# hist_engine physical flow: ORFS synthesis, then own OpenROAD stages.
# Each stage is redone only when the digest of its inputs changes.

FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
export PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
include flow/config.mk
include $(PLATFORM_DIR)/config.mk

BUILD ?= build/flow
ORFS_WORK = $(CURDIR)/$(BUILD)/orfs
ORFS_RESULTS = $(ORFS_WORK)/results/$(PLATFORM)/$(DESIGN_NICKNAME)/base
ORFS_REPORTS = $(ORFS_WORK)/reports/$(PLATFORM)/$(DESIGN_NICKNAME)/base
LOGS = $(BUILD)/logs
REPORTS = $(BUILD)/reports

export FLOW_SCRIPTS = $(CURDIR)/flow/scripts
export FLOW_SDC = $(CURDIR)/flow/hist_engine.func.sdc
export FLOW_REPORTS = $(CURDIR)/$(REPORTS)

OPENROAD = openroad -exit -no_init -threads $(NUM_CORES)
STA = sta -no_init -exit -threads 1
STAMP = flow/scripts/stamp.sh
COMMON = flow/scripts/load.tcl flow/scripts/stamp.sh
settings = $(foreach name,$(1),$(name)=$($(name)))

# Runs one OpenROAD stage: $(1) script, $(2) input, $(3) log name
define run_stage
	@mkdir -p $(LOGS) $(REPORTS)
	FLOW_IN=$(2) FLOW_OUT=$@ $(OPENROAD) flow/scripts/$(1) > $(LOGS)/$(3).log 2>&1 \
		|| { tail -20 $(LOGS)/$(3).log; exit 1; }
	@grep "^stage .*done in" $(LOGS)/$(3).log
endef

.DELETE_ON_ERROR:

.PHONY: synth floorplan scan pdn global-place spares stitch place image cts route eco finish views check-floorplan \
	check-floorplan-bad check-flow ci-flow FORCE

synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_floorplan.odb
scan: $(BUILD)/3_scan.odb
pdn: $(BUILD)/3_pdn.odb
global-place: $(BUILD)/4_gpl.odb
spares: $(BUILD)/4_spare.odb
stitch: $(BUILD)/4_stitch.odb
place: $(BUILD)/4_place.odb
image: $(REPORTS)/placement.png
cts: $(BUILD)/5_cts.odb
route: $(BUILD)/6_route.odb
eco: $(BUILD)/6_eco_close.odb
finish: $(BUILD)/final.gds $(REPORTS)/routed.png

# Synthesis
SYNTH_SETTINGS = PLATFORM DESIGN_NAME SYNTH_HDL_FRONTEND LIB_FILES ADDITIONAL_LEFS \
	ABC_CLOCK_PERIOD_IN_PS ABC_AREA SYNTH_HIERARCHICAL SYNTH_MINIMUM_KEEP_SIZE DONT_USE_CELLS

# Passed on to ORFS, so that they can be set on make's command line too
SYNTH_TUNABLES = SYNTH_HDL_FRONTEND ABC_CLOCK_PERIOD_IN_PS ABC_AREA SYNTH_HIERARCHICAL

# The RTL's changes since release 1.4 touch assertions only, and any change to
# the elaborated RTL moves Yosys's results in unrelated modules. Synthesis
# therefore reads a copy of rtl/ with flow/release_rtl.patch taken back, which
# keeps the released netlist. Sign-off's rtl check proves the final database
# against the RTL as it stands.
RELEASE_RTL_PATCH = flow/release_rtl.patch
SYNTH_RTL = $(BUILD)/release_rtl

$(BUILD)/synth.key: FORCE
	@$(STAMP) $@ "$(call settings,$(SYNTH_SETTINGS))" $(VERILOG_FILES) $(RELEASE_RTL_PATCH)

$(BUILD)/1_synth.v: $(BUILD)/synth.key
	@mkdir -p $(LOGS) $(REPORTS)
	rm -rf $(ORFS_WORK) $(SYNTH_RTL)
	mkdir -p $(SYNTH_RTL)/rtl
	cp $(VERILOG_FILES) $(SYNTH_RTL)/rtl/
	patch -s -R -p1 -d $(SYNTH_RTL) < $(RELEASE_RTL_PATCH)
	start=$$(date +%s); \
	env -i PATH="$$PATH" HOME="$$HOME" PDK_ROOT="$(PDK_ROOT)" FLOW_HOME="$(FLOW_HOME)" \
		$(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(ORFS_WORK) \
		NUM_CORES=$(NUM_CORES) $(foreach name,$(SYNTH_TUNABLES),$(name)="$($(name))") \
		VERILOG_FILES="$(addprefix $(CURDIR)/$(SYNTH_RTL)/rtl/,$(notdir $(VERILOG_FILES)))" \
		synth > $(LOGS)/1_synth.log 2>&1 \
		|| { tail -20 $(LOGS)/1_synth.log; exit 1; }; \
	echo "stage synth: done in $$(( $$(date +%s) - start )) s"
	cp $(ORFS_REPORTS)/synth_stat.txt $(REPORTS)/synth_stat.txt
	cp $(ORFS_RESULTS)/1_2_yosys.v $@

# Floorplan
FLOORPLAN_SETTINGS = REMOVE_ABC_BUFFERS CORE_WIDTH CORE_HEIGHT CORE_MARGIN MACRO_HALO BANK_CHANNEL \
	PIN_THRU_SPLIT PIN_SCAN_SPAN PIN_CLOCK_GAP PIN_MIN_DISTANCE TIE_SEPARATION IO_PLACER_H IO_PLACER_V

$(BUILD)/floorplan.key: $(BUILD)/1_synth.v FORCE
	@$(STAMP) $@ "$(call settings,$(FLOORPLAN_SETTINGS))" $< \
		flow/scripts/floorplan.tcl flow/hist_engine.func.sdc $(COMMON)

$(BUILD)/2_floorplan.odb: $(BUILD)/floorplan.key
	$(call run_stage,floorplan.tcl,$(BUILD)/1_synth.v,2_floorplan)

# Scan flops, before the grid
$(BUILD)/scan.key: $(BUILD)/2_floorplan.odb FORCE
	@$(STAMP) $@ "" $< flow/scripts/scan_replace.tcl flow/hist_engine.func.sdc $(COMMON)

$(BUILD)/3_scan.odb: $(BUILD)/scan.key
	$(call run_stage,scan_replace.tcl,$(BUILD)/2_floorplan.odb,3_scan)

# Power grid
PDN_SETTINGS = MACRO_HALO PDN_RAIL_WIDTH PDN_M5_WIDTH PDN_M5_PITCH PDN_TM1_WIDTH PDN_TM1_PITCH \
	MAX_SUPPLY_LAYER

$(BUILD)/pdn.key: $(BUILD)/3_scan.odb FORCE
	@$(STAMP) $@ "$(call settings,$(PDN_SETTINGS))" $< \
		flow/scripts/pdn.tcl flow/hist_engine.func.sdc $(COMMON)

$(BUILD)/3_pdn.odb: $(BUILD)/pdn.key
	$(call run_stage,pdn.tcl,$(BUILD)/3_scan.odb,3_pdn)

# Global placement
$(BUILD)/gpl.key: $(BUILD)/3_pdn.odb FORCE
	@$(STAMP) $@ "$(call settings,PLACE_DENSITY MACRO_HALO SETTINGS_BUFFER_CELL)" $< \
		flow/scripts/global_place.tcl flow/hist_engine.func.sdc $(COMMON)

$(BUILD)/4_gpl.odb: $(BUILD)/gpl.key
	$(call run_stage,global_place.tcl,$(BUILD)/3_pdn.odb,4_gpl)

# Spare cells, before the chains take in their flops
SPARE_SETTINGS = SPARE_CELLS SPARE_AREA_SHARE SPARE_MAX_DISTANCE

$(BUILD)/spare.key: $(BUILD)/4_gpl.odb FORCE
	@$(STAMP) $@ "$(call settings,$(SPARE_SETTINGS))" $< \
		flow/scripts/spares.tcl flow/hist_engine.func.sdc $(COMMON)

$(BUILD)/4_spare.odb: $(BUILD)/spare.key
	$(call run_stage,spares.tcl,$(BUILD)/4_gpl.odb,4_spare)

# Scan chains by global placement
$(BUILD)/stitch.key: $(BUILD)/4_spare.odb FORCE
	@$(STAMP) $@ "$(call settings,SCAN_CHAINS)" $< \
		flow/scripts/stitch.tcl flow/hist_engine.func.sdc $(COMMON)

$(BUILD)/4_stitch.odb: $(BUILD)/stitch.key
	$(call run_stage,stitch.tcl,$(BUILD)/4_spare.odb,4_stitch)

# Repair, detailed placement, timing repair and reports
PLACE_SETTINGS = PLACE_SETUP_MARGIN DRV_MARGIN

$(BUILD)/place.key: $(BUILD)/4_stitch.odb FORCE
	@$(STAMP) $@ "$(call settings,$(PLACE_SETTINGS))" $< \
		flow/scripts/place.tcl flow/hist_engine.func.sdc $(COMMON)

$(BUILD)/4_place.odb: $(BUILD)/place.key
	$(call run_stage,place.tcl,$(BUILD)/4_stitch.odb,4_place)

# Clock trees, SRAM clock lead, clk_tdc root delay, setup and hold repair
CTS_SETTINGS = CTS_ROOT_BUF CTS_BUF_LIST CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER CTS_BUF_DISTANCE \
	CLOCK_GATE_MAX_SINKS CLOCK_TRUNK_CELL CLOCK_TRUNK_FANOUT SRAM_CLOCK_LEAD CLOCK_SKEW_LIMIT CLOCK_MATCH GATE_DELAY_CELL CLOCK_GATE_LOAD_CELL CLOCK_SLEW_SLOW CLOCK_SPLIT_CELL \
	FREE_GATE_CELL FREE_GATE_TIE_CELL CLOCK_SIZES CLOCK_SIZE_SLEW CLOCK_CHAIN_SIZES CLOCK_LATE_TAP_CELL CLOCK_LATE_TAP_GAP \
	CTS_SETUP_MARGIN RECOVER_SLACK HOLD_SLACK_MARGIN DRV_MARGIN SCAN_HOP_CELL

$(BUILD)/cts.key: $(BUILD)/4_place.odb FORCE
	@$(STAMP) $@ "$(call settings,$(CTS_SETTINGS))" $< \
		flow/scripts/cts.tcl flow/scripts/clocks.tcl flow/hist_engine.func.sdc $(COMMON)

$(BUILD)/5_cts.odb: $(BUILD)/cts.key
	$(call run_stage,cts.tcl,$(BUILD)/4_place.odb,5_cts)

# Global routing and antenna repair on its routes
GRT_SETTINGS = DIODE_CELL GRT_LAYER_ADJUSTMENTS MIN_ROUTING_LAYER MAX_ROUTING_LAYER CLOCK_MIN_ROUTING_LAYER \
	GRT_SETUP_MARGIN HOLD_SLACK_MARGIN GRT_DRV_MARGIN SCAN_HOP_CELL SRAM_CLOCK_LEAD_GRT CLOCK_SKEW_LIMIT CLOCK_MATCH \
	GATE_DELAY_CELL CLOCK_CHAIN_SIZES

$(BUILD)/grt.key: $(BUILD)/5_cts.odb FORCE
	@$(STAMP) $@ "$(call settings,$(GRT_SETTINGS))" $< \
		flow/scripts/global_route.tcl flow/scripts/clocks.tcl flow/hist_engine.func.sdc $(COMMON)

$(BUILD)/6_grt.odb: $(BUILD)/grt.key
	$(call run_stage,global_route.tcl,$(BUILD)/5_cts.odb,6_grt)

# Detailed routing
$(BUILD)/route.key: $(BUILD)/6_grt.odb FORCE
	@$(STAMP) $@ "$(call settings,MIN_ROUTING_LAYER MAX_ROUTING_LAYER CLOCK_MIN_ROUTING_LAYER)" $< \
		flow/scripts/detail_route.tcl flow/hist_engine.func.sdc $(COMMON)

$(BUILD)/6_route.odb: $(BUILD)/route.key
	$(call run_stage,detail_route.tcl,$(BUILD)/6_grt.odb,6_route)

# Post-route repair on extracted parasitics, in rounds: each reads the
# extraction of the round before, repairs and routes the changed nets again.
# Two functional rounds (slow clock leaves, slew and capacitance, setup and
# hold), since rerouted nets come out longer than estimated, then a round in
# shift mode for hold, which repairs slew and capacitance again first: in
# route-7 the shift round's hold cells left one net 0.9 fF over its limit.
# A last functional round only sizes up the drivers of nets near their slew
# limits (eco.tcl, Sizing alone): in route-10 the shift round's own
# repair_design left a new sg13g2_buf_1 beside its driver, 400 um from its
# load, at 1.50 ns of slew against the 0.69 ns limit, and a further
# repair_design round made the same buffer again.
ECO_SETTINGS = ECO_SETUP_MARGIN HOLD_SLACK_MARGIN SCAN_HOP_CELL ECO_DRV_MARGIN ECO_CAP_UPSIZE_MARGIN MACRO_PIN_BUFFER MACRO_OUTPUT_CAP CLOCK_SLEW_SLOW CLOCK_SPLIT_CELL CLOCK_SIZES \
	GRT_LAYER_ADJUSTMENTS MIN_ROUTING_LAYER MAX_ROUTING_LAYER CLOCK_MIN_ROUTING_LAYER DONT_USE_CELLS

# $(1) round, $(2) input database's stem, $(3) mode, $(4) repairs
define eco_round
$$(BUILD)/eco_$(1).key: $$(BUILD)/$(2).odb FORCE
	@$$(STAMP) $$@ "$$(call settings,$$(ECO_SETTINGS)) ECO_CHECKS=$(4)" $$< \
		flow/scripts/eco.tcl flow/scripts/extract.tcl flow/hist_engine.$(3).sdc $$(COMMON)

$$(BUILD)/6_eco_$(1).odb: export ECO_ROUND = $(1)
$$(BUILD)/6_eco_$(1).odb: export ECO_MODE = $(3)
$$(BUILD)/6_eco_$(1).odb: export ECO_CHECKS = $(4)
$$(BUILD)/6_eco_$(1).odb: export ECO_SPEF = $$(CURDIR)/$$(BUILD)/$(2)
$$(BUILD)/6_eco_$(1).odb: export FLOW_SDC = $$(CURDIR)/flow/hist_engine.$(3).sdc
$$(BUILD)/6_eco_$(1).odb: $$(BUILD)/eco_$(1).key
	@mkdir -p $$(LOGS)
	FLOW_IN=$$(BUILD)/$(2).odb FLOW_OUT=$$(BUILD)/$(2) $$(OPENROAD) flow/scripts/extract.tcl \
		> $$(LOGS)/$(2)_extract.log 2>&1 || { tail -20 $$(LOGS)/$(2)_extract.log; exit 1; }
	$$(call run_stage,eco.tcl,$$(BUILD)/$(2).odb,6_eco_$(1))
endef

$(eval $(call eco_round,func1,6_route,func,clock design skew setup hold))
$(eval $(call eco_round,func2,6_eco_func1,func,clock design skew setup hold))
$(eval $(call eco_round,shift,6_eco_func2,shift,design hold))
$(eval $(call eco_round,close,6_eco_shift,func,size))

# Antenna repair, fill, final database, DEF and netlist, routed reports
FINISH_SETTINGS = DIODE_CELL ANTENNA_ROUNDS FILL_CELLS MIN_ROUTING_LAYER MAX_ROUTING_LAYER CLOCK_MIN_ROUTING_LAYER

$(BUILD)/finish.key: $(BUILD)/6_eco_close.odb FORCE
	@$(STAMP) $@ "$(call settings,$(FINISH_SETTINGS))" $< \
		flow/scripts/finish.tcl flow/hist_engine.func.sdc $(COMMON)

$(BUILD)/final.odb: $(BUILD)/finish.key
	$(call run_stage,finish.tcl,$(BUILD)/6_eco_close.odb,final)

# GDS
# The layer file's LEF paths count from the DEF's real folder, so it is
# written there and the DEF is named by its real path; otherwise the stream
# loses the signal vias with only a warning. The design is the only top cell.
SRAM_GDS = $(SRAM_DIR)/gds/$(SRAM_NAME).gds

$(BUILD)/final.gds: $(BUILD)/final.odb flow/scripts/check_gds.py
	@mkdir -p $(LOGS)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KLAYOUT_TECH_FILE) \
		--output $(BUILD)/klayout.lyt --lef-files $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS) \
		--reference-dir $(BUILD) --map-files $(PLATFORM_DIR)/sg13g2.map
	GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' klayout -zz -rd design_name=$(DESIGN_NAME) \
		-rd in_def=$(realpath $(BUILD))/final.def -rd in_files="$(GDS_FILES) $(SRAM_GDS)" \
		-rd seal_file="" -rd out_file=$(BUILD)/final.tmp.gds -rd tech_file=$(BUILD)/klayout.lyt \
		-rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py > $(LOGS)/final_gds.log 2>&1 \
		|| { tail -20 $(LOGS)/final_gds.log; exit 1; }
	klayout -b -zz -rd gds=$(BUILD)/final.tmp.gds -rd top=$(DESIGN_NAME) -rd macro=$(SRAM_NAME) \
		-rd macros=8 -rd tech_lef=$(TECH_LEF) -rd allow_empty='$(GDS_ALLOW_EMPTY)' \
		-rd vias=$$(awk '$$1 == "vias" {print $$2}' $(REPORTS)/route_wires.txt) \
		-r flow/scripts/check_gds.py > $(LOGS)/check_gds.log 2>&1; \
		status=$$?; grep "^check" $(LOGS)/check_gds.log; exit $$status
	mv $(BUILD)/final.tmp.gds $@

# Hand-off views in build/views, from the routed build in VIEW_FROM: abstract
# LEF with antenna figures, a Liberty model for each corner of the functional
# mode and for slow and fast in shift mode (each in a session of its own), the
# netlist, GDS, SPEF for each corner, both SDC files and the pin table of the
# integration notes. VIEW_FROM=DIR makes them from another copy, and VIEW_RUN
# names the build in the SDC files.
VIEW_FROM ?= $(BUILD)
VIEWS ?= build/views
VIEW_WORK = $(VIEWS)-work
VIEW_RUN ?= $(VIEW_FROM)
VIEW_CORNERS = slow typ fast
VIEW_SHIFT_CORNERS = slow fast
view_spef = $(if $(filter typ,$(1)),$(VIEW_FROM)/final.spef,$(VIEW_FROM)/final_$(1).spef)

# The views that are also committed, in views/
VIEW_COMMITTED = hist_engine.lef $(foreach corner,$(VIEW_CORNERS),hist_engine_$(corner).lib) \
	$(foreach corner,$(VIEW_SHIFT_CORNERS),hist_engine_shift_$(corner).lib) \
	hist_engine.func.sdc hist_engine.shift.sdc hist_engine_pins.rst

# Writes a view behind a first line that marks it as generated: $(1) comment
# opener, $(2) closer, $(3) command that prints the view
view_header = { echo '$(1) Generated by make views (flow/flow.mk), not to be edited by hand$(2)'; $(3); } > $@

.PHONY: views-update

views: $(addprefix $(VIEWS)/,$(VIEW_COMMITTED)) $(VIEW_FROM)/final.gds
	cp $(VIEW_FROM)/final.v $(VIEWS)/hist_engine.v
	cp $(VIEW_FROM)/final.gds $(VIEWS)/hist_engine.gds
	$(foreach corner,$(VIEW_CORNERS),cp $(call view_spef,$(corner)) $(VIEWS)/hist_engine_$(corner).spef;)
	@ls -l $(VIEWS)

# After a build that changes them, the committed views are renewed from build/views
views-update: views
	cp $(addprefix $(VIEWS)/,$(VIEW_COMMITTED)) views/

# Abstract, then the antenna figures of each port's net, read back by OpenROAD
$(VIEW_WORK)/abstract.lef: $(VIEW_FROM)/final.odb flow/scripts/views_lef.tcl
	@mkdir -p $(VIEW_WORK)
	FLOW_IN=$< FLOW_OUT=$@ $(OPENROAD) flow/scripts/views_lef.tcl > $(VIEW_WORK)/views_lef.log 2>&1 \
		|| { tail -20 $(VIEW_WORK)/views_lef.log; exit 1; }

$(VIEW_WORK)/hist_engine.lef: $(VIEW_WORK)/abstract.lef flow/scripts/views_antenna.py
	FLOW_IN=$(VIEW_FROM)/final.odb VIEW_ABSTRACT=$< FLOW_OUT=$@ $(OPENROAD) -python \
		flow/scripts/views_antenna.py > $(VIEW_WORK)/views_antenna.log 2>&1 \
		|| { tail -20 $(VIEW_WORK)/views_antenna.log; exit 1; }
	@grep "^antenna:" $(VIEW_WORK)/views_antenna.log

$(VIEWS)/hist_engine.lef: $(VIEW_WORK)/hist_engine.lef
	@mkdir -p $(VIEWS)
	$(call view_header,#,,cat $<)

# Each mode's SDC without set_driving_cell, for the timing models only
$(VIEW_WORK)/ideal_drive.%.sdc: flow/hist_engine.%.sdc
	@mkdir -p $(VIEW_WORK)
	grep -v '^set_driving_cell' $< > $@

# One timing model: $(1) corner, $(2) mode, $(3) log
define view_lib
	FLOW_IN=$(VIEW_FROM)/final.odb FLOW_OUT=$@ VIEW_CORNER=$(1) VIEW_SPEF=$(call view_spef,$(1)) \
		VIEW_SDC=$(CURDIR)/$(VIEW_WORK)/ideal_drive.$(2).sdc $(OPENROAD) flow/scripts/views_lib.tcl \
		> $(3) 2>&1 || { tail -20 $(3); exit 1; }
endef

VIEW_FUNC_LIBS = $(foreach corner,$(VIEW_CORNERS),$(VIEW_WORK)/hist_engine_$(corner).lib)
VIEW_SHIFT_LIBS = $(foreach corner,$(VIEW_SHIFT_CORNERS),$(VIEW_WORK)/hist_engine_shift_$(corner).lib)

$(VIEW_FUNC_LIBS): $(VIEW_WORK)/hist_engine_%.lib: $(VIEW_FROM)/final.odb flow/scripts/views_lib.tcl \
		$(VIEW_WORK)/ideal_drive.func.sdc
	$(call view_lib,$*,func,$(VIEW_WORK)/views_$*.log)

$(VIEW_SHIFT_LIBS): $(VIEW_WORK)/hist_engine_shift_%.lib: $(VIEW_FROM)/final.odb flow/scripts/views_lib.tcl \
		$(VIEW_WORK)/ideal_drive.shift.sdc
	$(call view_lib,$*,shift,$(VIEW_WORK)/views_shift_$*.log)

$(VIEWS)/hist_engine_%.lib: $(VIEW_WORK)/hist_engine_%.lib
	@mkdir -p $(VIEWS)
	$(call view_header,/*, */,cat $<)

# Each SDC view is its flow SDC as plain SDC, written out in OpenSTA on the final netlist
# with slow and fast loaded. It names the build and the last commit of the flow
# SDC and its scripts, marked when any differs from that commit.
view_sdc_sources = flow/hist_engine.$(1).sdc flow/scripts/views_sdc.tcl flow/scripts/sdc_commands.tcl
view_commit = $(or $(shell git log -1 --format=%h -- $(1) 2>/dev/null),unknown)$(if \
	$(shell git status --porcelain -- $(1) 2>/dev/null), with local changes)

VIEW_SDCS = $(VIEW_WORK)/hist_engine.func.sdc $(VIEW_WORK)/hist_engine.shift.sdc

$(VIEW_SDCS): $(VIEW_WORK)/hist_engine.%.sdc: $(VIEW_FROM)/final.odb \
		flow/hist_engine.%.sdc flow/scripts/views_sdc.tcl flow/scripts/sdc_commands.tcl
	@mkdir -p $(VIEW_WORK)
	VIEW_NETLIST=$(VIEW_FROM)/final.v FLOW_OUT=$@ VIEW_SDC=flow/hist_engine.$*.sdc \
		VIEW_SPEF_SLOW=$(call view_spef,slow) VIEW_SPEF_FAST=$(call view_spef,fast) \
		VIEW_COMMIT="$(call view_commit,$(call view_sdc_sources,$*))" VIEW_RUN="$(VIEW_RUN)" \
		$(STA) flow/scripts/views_sdc.tcl > $(VIEW_WORK)/views_sdc_$*.log 2>&1 \
		|| { tail -20 $(VIEW_WORK)/views_sdc_$*.log; exit 1; }
	@grep "^reference" $(VIEW_WORK)/views_sdc_$*.log

$(VIEWS)/hist_engine.%.sdc: $(VIEW_WORK)/hist_engine.%.sdc
	@mkdir -p $(VIEWS)
	$(call view_header,#,,cat $<)

# Pin groups by edge, layer and span, from the finished abstract
$(VIEWS)/hist_engine_pins.rst: $(VIEWS)/hist_engine.lef flow/scripts/views_pins.py
	$(call view_header,..,,python3 flow/scripts/views_pins.py $<)

# Spare-cell table of the integration notes, from the finished database as it
# stands (make spare-table after make finish)
SPARE_TABLE = doc/spare_cells_table.rst

.PHONY: spare-table
spare-table:
	@test -f $(BUILD)/final.odb || { echo "spare-table: no $(BUILD)/final.odb"; exit 1; }
	FLOW_IN=$(BUILD)/final.odb FLOW_OUT=$(SPARE_TABLE) $(OPENROAD) flow/scripts/spares_table.tcl \
		> $(LOGS)/spare_table.log 2>&1 || { tail -20 $(LOGS)/spare_table.log; exit 1; }

# Routed picture
$(REPORTS)/routed.png: $(BUILD)/final.odb flow/scripts/route_image.tcl
	@mkdir -p $(LOGS) $(REPORTS)
	FLOW_IN=$(BUILD)/final.odb FLOW_OUT=$(CURDIR)/$@ $(GUI_RUN) $(OPENROAD) \
		flow/scripts/route_image.tcl > $(LOGS)/route_image.log 2>&1 || { tail -5 $(LOGS)/route_image.log; exit 1; }
	@test -s $@

# Placement picture
$(BUILD)/image.key: $(BUILD)/4_place.odb FORCE
	@$(STAMP) $@ "" $< flow/scripts/image.tcl

# Drawn without a window: under xvfb-run where it exists, else Qt's offscreen platform
GUI_RUN = $(if $(shell command -v xvfb-run),xvfb-run -a,env QT_QPA_PLATFORM=offscreen)

$(REPORTS)/placement.png: $(BUILD)/image.key
	@mkdir -p $(LOGS) $(REPORTS)
	FLOW_IN=$(BUILD)/4_place.odb FLOW_OUT=$(CURDIR)/$@ $(GUI_RUN) $(OPENROAD) \
		flow/scripts/image.tcl > $(LOGS)/image.log 2>&1 || { tail -5 $(LOGS)/image.log; exit 1; }
	@test -s $@

# Checks
# check-floorplan holds the placed design to the floorplan and scan targets,
# and shows on a small bad case that the same check fails.
FLOORPLAN_CHECK = flow/scripts/check_floorplan.tcl
BAD_CASE = tests/cases/floorplan_bad

check-floorplan: $(BUILD)/4_place.odb check-floorplan-bad
	@mkdir -p $(LOGS)
	@FLOW_IN=$(BUILD)/4_place.odb $(OPENROAD) $(FLOORPLAN_CHECK) > $(LOGS)/check_floorplan.log 2>&1; \
		status=$$?; grep "^check" $(LOGS)/check_floorplan.log; exit $$status

check-floorplan-bad:
	@mkdir -p $(LOGS)
	@if FLOW_IN=$(BAD_CASE)/placed.def CHECK_SETTINGS=$(BAD_CASE)/settings.tcl \
		$(OPENROAD) $(FLOORPLAN_CHECK) > $(LOGS)/check_floorplan_bad.log 2>&1; then \
		echo "check-floorplan-bad: the bad case passed the check"; exit 1; fi
	@status=0; while read -r item; do \
		if ! grep -q "^check FAIL $$item" $(LOGS)/check_floorplan_bad.log; then \
			echo "check-floorplan-bad: no failure for $$item"; status=1; fi; \
	done < $(BAD_CASE)/expected.txt; \
	[ $$status -eq 0 ] && echo "check-floorplan-bad: failed as expected"; exit $$status

# Constraints in both modes, macros and supplies after global placement
check-flow: $(BUILD)/4_gpl.odb
	@mkdir -p $(LOGS)
	@status=0; for mode in func shift; do \
		FLOW_IN=$(BUILD)/4_gpl.odb CHECK_SDC=$(CURDIR)/flow/hist_engine.$$mode.sdc \
			$(OPENROAD) flow/scripts/check_flow.tcl > $(LOGS)/check_flow_$$mode.log 2>&1 || status=1; \
		grep "^check" $(LOGS)/check_flow_$$mode.log | grep -v "^check PASS supply/.*/" ; \
	done; exit $$status

ci-flow: check-flow

# An OpenROAD script of one's own in the flow's environment, to look into a
# stage's database: make -f flow/flow.mk run-script SCRIPT=FILE
.PHONY: run-script
run-script:
	$(OPENROAD) $(SCRIPT)
