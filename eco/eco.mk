# Release 1.2: result stall as a metal-only change on the frozen routed database

ECO = build/eco
ECO_SRC = $(ECO)/src
ECO_PATCHES = eco/scan_unit.patch $(wildcard eco/model.patch eco/bench.patch eco/design.patch)
ECO_CONFIG = signoff/hist_engine_eco.toml
ECO_FROZEN = build/flow

.PHONY: eco eco-src eco-synth eco-bench

eco: $(ECO)/final.gds eco-paths $(ECO)/synth/1_synth.v
eco-src: $(ECO_SRC)/design.json
eco-synth: $(ECO)/synth/1_synth.v

# The change's bench on the patched copy, for CI
eco-bench: $(ECO_SRC)/design.json
	signoff run $(ECO_CONFIG) --only lock,design,bench -j $(SIGNOFF_JOBS) --out build/signoff/eco-bench

# The change's bench on the frozen RTL: exactly the runs with a trailer that
# must carry the flag, stall and reset_rd, have to fail
ECO_FROZEN_SRC = $(ECO)/src-frozen
.PHONY: eco-bench-frozen
eco-bench-frozen:
	eco/source_copy.sh $(ECO_FROZEN_SRC) $(filter-out eco/scan_unit.patch,$(ECO_PATCHES))
	signoff run $(ECO_CONFIG) -D src=$(ECO_FROZEN_SRC) --only design,bench -j $(SIGNOFF_JOBS) \
		--out build/signoff/eco-bench-frozen > $(ECO)/bench_frozen.log 2>&1 || true
	python3 eco/expect_bench.py build/signoff/eco-bench-frozen/report.json run/test=stall run/test=reset_rd

# Patched copy of the RTL, bench, model and cases
$(ECO)/src.key: FORCE
	@flow/scripts/stamp.sh $@ "" $(ECO_PATCHES) design.json $(wildcard rtl/*.v tb/* model/*.py) \
		$(shell find tests/cases -type f | sort) eco/source_copy.sh

$(ECO_SRC)/design.json: $(ECO)/src.key
	eco/source_copy.sh $(ECO_SRC) $(ECO_PATCHES)

# Reference netlist: the patched RTL through the frozen design's synthesis settings
$(ECO)/synth.key: $(ECO_SRC)/design.json FORCE
	@flow/scripts/stamp.sh $@ "" flow/config.mk $(sort $(wildcard $(ECO_SRC)/rtl/*.v))

ECO_SYNTH_WORK = $(CURDIR)/$(ECO)/synth/orfs
ECO_SYNTH_RESULTS = $(ECO_SYNTH_WORK)/results/ihp-sg13g2/hist_engine/base

$(ECO)/synth/1_synth.v: $(ECO)/synth.key
	@mkdir -p $(ECO)/synth/logs
	rm -rf $(ECO_SYNTH_WORK)
	env -i PATH="$$PATH" HOME="$$HOME" PDK_ROOT="$(PDK_ROOT)" FLOW_HOME="$(FLOW_HOME)" \
		$(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(ECO_SYNTH_WORK) \
		NUM_CORES=$(NUM_CORES) VERILOG_FILES="$(sort $(abspath $(wildcard $(ECO_SRC)/rtl/*.v)))" \
		synth > $(ECO)/synth/logs/1_synth.log 2>&1 \
		|| { tail -20 $(ECO)/synth/logs/1_synth.log; exit 1; }
	cp $(ECO_SYNTH_RESULTS)/1_2_yosys.v $@

# The change stage on the frozen final database: spare cells rewired, then the
# changed nets routed in a scratch session from the DEF, and their wires copied
# back into the edited database
ECO_FLOW = $(MAKE) --no-print-directory -f flow/flow.mk BUILD=$(ECO) NUM_CORES=$(NUM_CORES)
NUM_CORES ?= 8

$(ECO)/change.key: FORCE | finish
	@flow/scripts/stamp.sh $@ "" $(ECO_FROZEN)/final.odb eco/change.tcl flow/scripts/load.tcl

$(ECO)/1_edit.odb: $(ECO)/change.key
	@mkdir -p $(ECO)/logs
	FLOW_IN=$(ECO_FROZEN)/final.odb FLOW_OUT=$@ ECO_OUT=$(ECO) $(ECO_FLOW) run-script SCRIPT=eco/change.tcl \
		> $(ECO)/logs/1_edit.log 2>&1 || { tail -20 $(ECO)/logs/1_edit.log; exit 1; }
	@grep "^eco: [a-z]* in\|nets to route" $(ECO)/logs/1_edit.log

$(ECO)/route.key: $(ECO)/1_edit.odb FORCE
	@flow/scripts/stamp.sh $@ "" $(ECO)/1_edit.def $(ECO)/change.txt eco/scratch_route.tcl flow/scripts/load.tcl

# A run that leaves violations lists the held nets beside them, and the next
# run, at most five more, routes those with the change
$(ECO)/2_route.def: $(ECO)/route.key
	@rm -f $(ECO)/released.txt
	@touch $(ECO)/released.txt
	@for attempt in 1 2 3 4 5 6; do \
		log=$(ECO)/logs/2_route_$$attempt.log; \
		echo "eco route: run $$attempt, $$(grep -c . $(ECO)/released.txt) held nets released"; \
		FLOW_IN=$(ECO)/1_edit.def FLOW_OUT=$@ ECO_OUT=$(ECO) ECO_CHANGE=$(ECO)/change.txt,$(ECO)/released.txt \
			$(ECO_FLOW) run-script SCRIPT=eco/scratch_route.tcl > $$log 2>&1 && break; \
		if [ $$attempt -eq 6 ] || ! grep -q "held nets by them listed" $$log; then tail -20 $$log; exit 1; fi; \
	done

$(ECO)/finish.key: $(ECO)/2_route.def FORCE
	@flow/scripts/stamp.sh $@ "" $(ECO)/1_edit.odb $< $(ECO)/change.txt $(ECO)/released.txt eco/finish.tcl \
		flow/scripts/load.tcl flow/hist_engine.func.sdc

$(ECO)/final.odb: $(ECO)/finish.key
	FLOW_IN=$(ECO)/1_edit.odb FLOW_OUT=$@ ECO_ROUTED=$(ECO)/2_route.def \
		ECO_LISTS=$(ECO)/change.txt,$(ECO)/released.txt \
		$(ECO_FLOW) run-script SCRIPT=eco/finish.tcl > $(ECO)/logs/final.log 2>&1 \
		|| { tail -20 $(ECO)/logs/final.log; exit 1; }
	@grep "^eco:\|^stage\|^hold buffers\|^wire length" $(ECO)/logs/final.log

# Worst paths through the change in each mode
.PHONY: eco-paths
eco-paths: $(ECO)/reports/eco_paths_func.txt $(ECO)/reports/eco_paths_shift.txt

$(ECO)/reports/eco_paths_%.txt: $(ECO)/final.odb eco/paths.tcl flow/hist_engine.%.sdc
	FLOW_IN=$(ECO)/final.odb FLOW_OUT=$@ ECO_SDC=$(CURDIR)/flow/hist_engine.$*.sdc \
		ECO_FLAG=$$(awk '$$1 == "flag_flop" {print $$2}' $(ECO)/change.txt) \
		$(ECO_FLOW) run-script SCRIPT=eco/paths.tcl > $(ECO)/logs/paths_$*.log 2>&1 \
		|| { tail -20 $(ECO)/logs/paths_$*.log; exit 1; }

# The flow's rules make the GDS, views and picture from the changed database.
# Its own rule for final.odb would rebuild the frozen design's, so that file
# is given as old (-o), and each output made from it is removed first.
$(ECO)/final.gds: $(ECO)/final.odb
	rm -f $@
	$(ECO_FLOW) -o $(ECO)/final.odb $@

# Hand-off views of the changed block, apart from the frozen design's
.PHONY: eco-views eco-views-update
eco-views: $(ECO)/views/done

$(ECO)/views/done: $(ECO)/final.gds
	rm -rf $(ECO)/views $(ECO)/views-work
	$(ECO_FLOW) -o $(ECO)/final.odb -o $(ECO)/final.gds views VIEW_FROM=$(ECO) VIEWS=$(ECO)/views
	touch $@

eco-views-update: eco-views
	mkdir -p views/eco
	cp $(ECO)/views/hist_engine.lef $(ECO)/views/hist_engine_*.lib $(ECO)/views/hist_engine.*.sdc \
		$(ECO)/views/hist_engine_pins.rst views/eco/

FORCE:

# Own checks on the changed database: clocks, hold-fix and scan shift on its
# files, the four-state reset run on the patched RTL, the chains against the
# frozen netlist's, and its SDC views. The floorplan rules hold a placed
# database to its targets; the change has no placement of its own, so they run
# on the frozen one, which sign-off's [frozen] base_layers ties to it.
ECO_CHECKS = build/checks-eco

.PHONY: eco-checks eco-spare-table
eco-checks: $(ECO)/final.gds
	@status=0; \
	$(MAKE) --no-print-directory -k check-clocks check-holdfix check-scan-shift CHECKS_OUT=$(ECO_CHECKS) \
		CLOCKS_DB=$(ECO)/final.odb HOLDFIX_DB=$(ECO)/final.odb SCAN_NETLIST=$(ECO)/final.v || status=1; \
	$(RUN_CHECK) xstate $(ECO_CHECKS)/xstate.log env CHECKS_OUT=$(ECO_CHECKS) \
		checks/xstate.sh $(ECO_SRC)/rtl/scan_unit.v || status=1; \
	$(MAKE) --no-print-directory check-floorplan || status=1; \
	$(RUN_CHECK) scan_chains $(ECO_CHECKS)/scan_chains.log eco/same_chains.sh \
		$(ECO_FROZEN)/final.v build/checks/scan_shift_frozen $(ECO_CHECKS)/scan_shift || status=1; \
	$(MAKE) --no-print-directory check-views CHECKS_OUT=$(ECO_CHECKS) VIEWS_SDC_DIR=views/eco \
		VIEWS_NETLIST=$(ECO)/views/hist_engine.v VIEWS_SPEF=$(ECO)/views/hist_engine_%.spef || status=1; \
	exit $$status

# Spare-cell table of the integration notes, from the changed database
eco-spare-table: $(ECO)/final.gds
	$(ECO_FLOW) spare-table BUILD=$(ECO)

# Each of the change's scripts on a bad input, where it must stop
ECO_BAD = $(ECO)/bad
.PHONY: eco-bad
eco-bad: $(ECO)/final.gds
	@mkdir -p $(ECO_BAD)
	@status=0; \
	if eco/source_copy.sh $(ECO_BAD)/src tests/cases/eco/stale.patch > $(ECO_BAD)/source_copy.log 2>&1; then \
		echo "eco-bad: source_copy.sh took a patch that does not apply"; status=1; fi; \
	if FLOW_IN=$(ECO)/1_edit.odb FLOW_OUT=$(ECO_BAD)/final.odb ECO_ROUTED=$(ECO)/2_route.def \
		ECO_LISTS=tests/cases/eco/missing_net.txt $(ECO_FLOW) run-script SCRIPT=eco/finish.tcl \
		> $(ECO_BAD)/finish.log 2>&1 || ! grep -q "no net eco_no_such_net" $(ECO_BAD)/finish.log; then \
		echo "eco-bad: finish.tcl took a net that the scratch route lacks"; status=1; fi; \
	FLOW_IN=$(ECO_FROZEN)/final.odb FLOW_OUT=$(ECO_BAD)/renamed.odb \
		$(ECO_FLOW) run-script SCRIPT=tests/cases/eco/rename_register.tcl > $(ECO_BAD)/rename.log 2>&1 || status=1; \
	if FLOW_IN=$(ECO_BAD)/renamed.odb FLOW_OUT=$(ECO_BAD)/1_edit.odb ECO_OUT=$(ECO_BAD) \
		$(ECO_FLOW) run-script SCRIPT=eco/change.tcl > $(ECO_BAD)/change.log 2>&1 \
		|| ! grep -q "no register scan/trailer_wait" $(ECO_BAD)/change.log; then \
		echo "eco-bad: change.tcl ran without trailer_wait"; status=1; fi; \
	if eco/same_chains.sh tests/cases/checks/scan_broken.v $(ECO_BAD)/scan_broken $(ECO_CHECKS)/scan_shift \
		> $(ECO_BAD)/same_chains.log 2>&1; then \
		echo "eco-bad: same_chains.sh passed a broken netlist"; status=1; fi; \
	[ $$status -eq 0 ] && echo "eco-bad: every script stopped on its bad input"; exit $$status

# Pictures of the changed block: the whole routed block, and the change's
# cells and wires over the scan unit
GUI_RUN = $(if $(shell command -v xvfb-run),xvfb-run -a,env QT_QPA_PLATFORM=offscreen)
ECO_PICTURE_AREA = 770 140 1250 560

.PHONY: eco-images
eco-images: $(ECO)/final.gds
	rm -f $(ECO)/reports/routed.png
	$(ECO_FLOW) -o $(ECO)/final.odb $(ECO)/reports/routed.png
	FLOW_IN=$(ECO)/final.odb FLOW_OUT=$(CURDIR)/$(ECO)/reports/change.png ECO_AREA="$(ECO_PICTURE_AREA)" \
		ECO_LISTS=$(ECO)/change.txt,$(ECO)/released.txt $(GUI_RUN) openroad -exit -no_init eco/image.tcl \
		> $(ECO)/logs/change_image.log 2>&1 || { tail -5 $(ECO)/logs/change_image.log; exit 1; }
	@test -s $(ECO)/reports/change.png
