# Project checks of the targets that sign-off does not measure. Each check-NAME
# has a check-NAME-bad that runs it on a small bad case and expects it to fail.

FLOW_HOME ?= /opt/orfs/flow
# Exported, since the gate-level checks' scripts read it: run clean-6, from a
# shell without PDK_ROOT, failed check-xstate and check-scan-shift on it
export PDK_ROOT ?= /opt/pdk

CHECKS_OUT = build/checks
CHECKS_CASES = tests/cases/checks
CLOCKS_DB ?= build/flow/final.odb
HOLDFIX_DB ?= build/flow/final.odb
SCAN_NETLIST ?= build/flow/final.v

# The flow's libraries and LEFs, given to OpenROAD by environment as in the flow
CHECKS_PLATFORM = $(FLOW_HOME)/platforms/ihp-sg13g2
CHECKS_SRAM = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
CHECKS_SRAM_NAME = RM_IHPSG13_2P_256x32_c2_bm_bist
CHECKS_ENV = PLATFORM_DIR=$(CHECKS_PLATFORM) CHECK_OUT=$(CHECKS_OUT) \
	SLOW_LIB_FILES="$(CHECKS_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(CHECKS_SRAM)/lib/$(CHECKS_SRAM_NAME)_slow_1p08V_125C.lib" \
	FAST_LIB_FILES="$(CHECKS_PLATFORM)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(CHECKS_SRAM)/lib/$(CHECKS_SRAM_NAME)_fast_1p32V_m55C.lib" \
	TECH_LEF=$(CHECKS_PLATFORM)/lef/sg13g2_tech.lef SC_LEF=$(CHECKS_PLATFORM)/lef/sg13g2_stdcell.lef \
	ADDITIONAL_LEFS=$(CHECKS_SRAM)/lef/$(CHECKS_SRAM_NAME).lef
CHECKS_OPENROAD = openroad -exit -no_init -threads 4
RUN_CHECK = checks/run_check.sh

# Each item in the bad case's list must show as a failure: $(1) check, $(2) log, $(3) list
define expect_failures
	@status=0; while read -r item; do \
		grep -q "^check FAIL $$item " $(2) || { echo "check-$(1)-bad: no failure for $$item"; status=1; }; \
	done < $(3); \
	[ $$status -eq 0 ] && echo "check-$(1)-bad: failed as expected"; exit $$status
endef

# One bad abstract against abstract_small.lef: $(1) candidate, $(2) list, $(3) log name
define abstract_bad
	if $(RUN_CHECK) abstract $(CHECKS_OUT)/bad/$(3).log python3 checks/abstract.py \
		$(CHECKS_CASES)/abstract_small.lef $(CHECKS_CASES)/$(1) > /dev/null; then \
		echo "check-abstract-bad: $(1) passed"; exit 1; fi; \
	failed=$$(grep -c "^check FAIL " $(CHECKS_OUT)/bad/$(3).log); \
	listed=$$(wc -l < $(CHECKS_CASES)/$(2)); \
	if [ $$failed -ne $$listed ]; then \
		echo "check-abstract-bad: $(1) failed $$failed items where $(2) lists $$listed"; exit 1; fi; \
	status=0; while read -r item; do \
		grep -q "^check FAIL $$item " $(CHECKS_OUT)/bad/$(3).log || { echo "check-abstract-bad: no failure for $$item on $(1)"; status=1; }; \
	done < $(CHECKS_CASES)/$(2); \
	[ $$status -eq 0 ] && echo "check-abstract-bad: $(1) failed as expected"; exit $$status
endef

.PHONY: checks check-clocks check-holdfix check-xstate check-scan-shift check-views check-abstract \
	checks-bad check-clocks-bad check-holdfix-bad check-xstate-bad check-scan-shift-bad check-views-bad \
	check-abstract-bad check-antenna-strict check-antenna-strict-bad

checks: check-clocks check-holdfix check-xstate check-scan-shift check-views check-abstract check-antenna-strict
checks-bad: check-clocks-bad check-holdfix-bad check-xstate-bad check-scan-shift-bad check-views-bad power-table-bad \
	check-abstract-bad check-antenna-strict-bad

# Clock insertion and skew, one OpenROAD session for each corner
check-clocks:
	@status=0; for corner in slow fast; do \
		$(RUN_CHECK) clocks/$$corner $(CHECKS_OUT)/clocks_$$corner.log env $(CHECKS_ENV) \
			CHECK_CORNER=$$corner CHECK_DESIGN=$(CLOCKS_DB) CHECK_SDC=flow/hist_engine.func.sdc \
			$(CHECKS_OPENROAD) checks/clocks.tcl || status=1; \
	done; exit $$status

check-clocks-bad:
	@if $(RUN_CHECK) clocks/slow $(CHECKS_OUT)/bad/clocks.log env $(CHECKS_ENV) CHECK_OUT=$(CHECKS_OUT)/bad \
		CHECK_CORNER=slow CHECK_DESIGN=$(CHECKS_CASES)/timing_small.def CHECK_SDC=$(CHECKS_CASES)/timing_small.sdc \
		$(CHECKS_OPENROAD) checks/clocks.tcl > /dev/null; then \
		echo "check-clocks-bad: the bad case passed"; exit 1; fi
	$(call expect_failures,clocks,$(CHECKS_OUT)/bad/clocks.log,$(CHECKS_CASES)/clocks_expected.txt)

# Hold-fix area by class, timed at fast on the database's fast SPEF, with the
# scan hop isolation buffers as a class and spare cells skipped; tables in
# $(CHECKS_OUT)/holdfix.txt and holdfix_cells.txt
check-holdfix:
	@$(RUN_CHECK) holdfix $(CHECKS_OUT)/holdfix.log env $(CHECKS_ENV) CHECK_DESIGN=$(HOLDFIX_DB) \
		CHECK_SDC=flow/hist_engine.func.sdc CHECK_SPEF=$(HOLDFIX_DB:.odb=_fast.spef) \
		$(CHECKS_OPENROAD) checks/holdfix.tcl

check-holdfix-bad:
	@if $(RUN_CHECK) holdfix $(CHECKS_OUT)/bad/holdfix.log env $(CHECKS_ENV) CHECK_OUT=$(CHECKS_OUT)/bad \
		CHECK_DESIGN=$(CHECKS_CASES)/holdfix_small.def CHECK_SDC=$(CHECKS_CASES)/holdfix_small.sdc \
		$(CHECKS_OPENROAD) checks/holdfix.tcl > /dev/null; then \
		echo "check-holdfix-bad: the bad case passed"; exit 1; fi
	$(call expect_failures,holdfix,$(CHECKS_OUT)/bad/holdfix.log,$(CHECKS_CASES)/holdfix_expected.txt)

# Four-state reset simulation of the RTL; the bad case loses the reset of res_valid
check-xstate:
	@$(RUN_CHECK) xstate $(CHECKS_OUT)/xstate.log checks/xstate.sh

check-xstate-bad:
	@mkdir -p $(CHECKS_OUT)/bad
	@cp rtl/result_fifo.v $(CHECKS_OUT)/bad/result_fifo.v
	@patch -s $(CHECKS_OUT)/bad/result_fifo.v $(CHECKS_CASES)/xstate_res_valid.patch
	@if $(RUN_CHECK) xstate $(CHECKS_OUT)/bad/xstate.log env CHECKS_OUT=$(CHECKS_OUT)/bad \
		checks/xstate.sh $(CHECKS_OUT)/bad/result_fifo.v > /dev/null; then \
		echo "check-xstate-bad: the bad case passed"; exit 1; fi
	$(call expect_failures,xstate,$(CHECKS_OUT)/bad/xstate.log,$(CHECKS_CASES)/xstate_expected.txt)

# Scan chains of a netlist and a shift through all of them
check-scan-shift:
	@$(RUN_CHECK) scan_shift $(CHECKS_OUT)/scan_shift.log checks/scan_shift.sh $(SCAN_NETLIST) $(CHECKS_OUT)/scan_shift

check-scan-shift-bad:
	@if $(RUN_CHECK) scan_shift $(CHECKS_OUT)/bad/scan_shift.log checks/scan_shift.sh \
		$(CHECKS_CASES)/scan_broken.v $(CHECKS_OUT)/bad/scan_shift > /dev/null; then \
		echo "check-scan-shift-bad: the bad case passed"; exit 1; fi
	$(call expect_failures,scan-shift,$(CHECKS_OUT)/bad/scan_shift.log,$(CHECKS_CASES)/scan_shift_expected.txt)

# Committed SDC views, each read in a fresh sta at slow and fast and held to
# the flow SDC's port slacks, on the netlist and SPEF of make views
VIEWS_SDC_DIR ?= views
VIEWS_NETLIST ?= build/views/hist_engine.v
VIEWS_SPEF ?= build/views/hist_engine_%.spef

check-views:
	@status=0; for mode in func shift; do \
		env $(CHECKS_ENV) checks/views.sh $(CHECKS_OUT)/views $$mode flow/hist_engine.$$mode.sdc \
			$(VIEWS_SDC_DIR)/hist_engine.$$mode.sdc $(VIEWS_NETLIST) $(VIEWS_SPEF) slow fast || status=1; \
	done; exit $$status

# A view of the small scan netlist that still sources the helper and has a
# scan input budget 0.2 ns off; it needs no build
check-views-bad:
	@mkdir -p $(CHECKS_OUT)/bad
	@if env $(CHECKS_ENV) checks/views.sh $(CHECKS_OUT)/bad/views small $(CHECKS_CASES)/views_small.sdc \
		$(CHECKS_CASES)/views_bad.sdc $(CHECKS_CASES)/scan_small.v $(CHECKS_CASES)/views_small.spef slow fast \
		> $(CHECKS_OUT)/bad/views.log; then \
		echo "check-views-bad: the bad case passed"; exit 1; fi
	$(call expect_failures,views,$(CHECKS_OUT)/bad/views.log,$(CHECKS_CASES)/views_expected.txt)

# Power of a sign-off run by group, clock class and register, from its
# per-instance table and activity, written to $(CHECKS_OUT)/power_table.rst
POWER_DIR ?= build/signoff/hist_engine
POWER_NETLIST ?= build/flow/final.v

.PHONY: power-table power-table-bad

power-table:
	@mkdir -p $(CHECKS_OUT)
	@python3 checks/power_table.py --netlist $(POWER_NETLIST) --instances $(POWER_DIR)/power/instances.tsv \
		--activity $(POWER_DIR)/activity/activity.tcl --label $(POWER_DIR) > $(CHECKS_OUT)/power_table.rst

# A table with a malformed line and an instance that the small netlist lacks,
# read with activity for the clock port only
power-table-bad:
	@mkdir -p $(CHECKS_OUT)/bad
	@echo 'set "::so::activity(clk_core)" {2.88e+08 0.5}' > $(CHECKS_OUT)/bad/power_activity.tcl
	@if python3 checks/power_table.py --netlist $(CHECKS_CASES)/power_small.v --instances $(CHECKS_CASES)/power_bad.tsv \
		--activity $(CHECKS_OUT)/bad/power_activity.tcl --clocks clk_core > /dev/null 2> $(CHECKS_OUT)/bad/power_table.log; then \
		echo "power-table-bad: the bad case passed"; exit 1; fi
	@status=0; while read -r item; do \
		grep -qF "power_table FAIL $$item" $(CHECKS_OUT)/bad/power_table.log || { echo "power-table-bad: no failure for $$item"; status=1; }; \
	done < $(CHECKS_CASES)/power_table_expected.txt; \
	[ $$status -eq 0 ] && echo "power-table-bad: failed as expected"; exit $$status

# Abstract of make views against release 1.2's in outline, pins, pin order,
# port shapes and OBS. Antenna statements are counted per pin in a note only.
ABSTRACT_LEF ?= build/views/hist_engine.lef

check-abstract:
	@status=0; $(RUN_CHECK) abstract $(CHECKS_OUT)/abstract.log python3 checks/abstract.py \
		$(CHECKS_CASES)/abstract_release_1.3.lef $(ABSTRACT_LEF) || status=1; \
		grep "^note " $(CHECKS_OUT)/abstract.log; exit $$status

# A cut-down abstract with a wider SIZE, two pins swapped, one pin moved and the
# obstruction of its content, and then the cut-down reference itself, whose
# obstruction is also its content's. A failure beyond the listed items means the
# check has lost track of what changed.
check-abstract-bad:
	@$(call abstract_bad,abstract_bad.lef,abstract_expected.txt,abstract)
	@$(call abstract_bad,abstract_small.lef,abstract_content_expected.txt,abstract_content)

# The kit's antenna deck made stricter as sign-off's help gives it (section
# closing): a gate counts as protected only by a diode on its own net, never by
# one that a higher metal joins later. It runs on the released GDS, about ten
# minutes on one thread.
ANTENNA_GDS ?= build/flow/final.gds
ANTENNA_DECKS = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
ANTENNA_DECK = $(CHECKS_OUT)/antenna/strict.drc

$(ANTENNA_DECK): $(ANTENNA_DECKS)/antenna.drc
	@mkdir -p $(dir $@)
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
		-e "s|^ *script_dir = .*|script_dir = '$(ANTENNA_DECKS)'|" $< > $@
	@test $$(diff $< $@ | grep -c '^>') -eq 4 || { echo "strict antenna deck: the edits did not all apply"; rm -f $@; exit 1; }

# $(1) GDS, $(2) top cell, $(3) output folder
define antenna_strict
	rm -f $(3)/antenna.lyrdb; mkdir -p $(3); \
	start=$$(date +%s); klayout -b -r $(ANTENNA_DECK) -rd input=$(abspath $(1)) -rd topcell=$(2) \
		-rd report=$(abspath $(3))/antenna.lyrdb > $(3)/klayout.log 2>&1; code=$$?; \
	echo "antenna_strict: klayout exit $$code in $$(( $$(date +%s) - start )) s on $(1)" | tee $(3)/time.txt; \
	[ $$code -eq 0 ] || echo "check FAIL antenna_strict klayout stopped with status $$code, see $(3)/klayout.log" >> $(3)/verdict.log; \
	$(RUN_CHECK) antenna_strict $(3)/check.log python3 checks/antenna_strict.py $(3)/antenna.lyrdb $(2); status=$$?; \
	[ $$code -eq 0 ] || status=1
endef

check-antenna-strict: $(ANTENNA_DECK)
	@rm -f $(CHECKS_OUT)/antenna/verdict.log; $(call antenna_strict,$(ANTENNA_GDS),hist_engine,$(CHECKS_OUT)/antenna); \
		grep "^note " $(CHECKS_OUT)/antenna/check.log; \
		[ -f $(CHECKS_OUT)/antenna/verdict.log ] && cat $(CHECKS_OUT)/antenna/verdict.log; exit $$status

# One gate under a Metal1 plate, drawn by tests/cases/checks/antenna_bad.py
check-antenna-strict-bad: $(ANTENNA_DECK)
	@mkdir -p $(CHECKS_OUT)/bad/antenna
	@klayout -b -r $(CHECKS_CASES)/antenna_bad.py -rd out=$(CHECKS_OUT)/bad/antenna/antenna_bad.gds
	@rm -f $(CHECKS_OUT)/bad/antenna/verdict.log; $(call antenna_strict,$(CHECKS_OUT)/bad/antenna/antenna_bad.gds,antenna_bad,$(CHECKS_OUT)/bad/antenna) > /dev/null; \
		if [ $$status -eq 0 ]; then echo "check-antenna-strict-bad: the bad case passed"; exit 1; fi
	$(call expect_failures,antenna-strict,$(CHECKS_OUT)/bad/antenna/check.log,$(CHECKS_CASES)/antenna_strict_expected.txt)

# clk_core's tree on the global routes, after detailed routing and after each
# post-route round, at slow on each stage's own parasitics (ROUNDS_FROM=DIR
# reads another build). Each entry is name:database:parasitics, where
# "global" estimates from the global routes as the flow does, and the routed
# stage is also read at the nominal extraction to tell the wires from the
# corner's capacitance factor. Writes $(CHECKS_OUT)/clock_rounds/clock_rounds.rst.
ROUNDS_FROM ?= build/flow
ROUNDS_STAGES = grt:6_grt:global route_nominal_rc:6_route:6_route.spef route:6_route:6_route_slow.spef \
	eco_func1:6_eco_func1:6_eco_func1_slow.spef eco_func2:6_eco_func2:6_eco_func2_slow.spef \
	eco_shift:6_eco_shift:6_eco_shift_slow.spef final:final:final_slow.spef
ROUNDS_OUT = $(CHECKS_OUT)/clock_rounds

.PHONY: clock-rounds
clock-rounds:
	@mkdir -p $(ROUNDS_OUT)
	@pids=""; for entry in $(ROUNDS_STAGES); do \
		name=$${entry%%:*}; rest=$${entry#*:}; db=$${rest%%:*}; rc=$${rest#*:}; \
		[ "$$rc" = global ] || rc=$(ROUNDS_FROM)/$$rc; \
		$(RUN_CHECK) clock_rounds/$$name $(ROUNDS_OUT)/$$name.log env $(CHECKS_ENV) \
			CHECK_DESIGN=$(ROUNDS_FROM)/$$db.odb CHECK_SPEF=$$rc \
			CHECK_SDC=flow/hist_engine.func.sdc CHECK_TSV=$(ROUNDS_OUT)/$$name.tsv \
			$(CHECKS_OPENROAD) checks/clock_rounds.tcl & pids="$$pids $$!"; \
	done; status=0; for pid in $$pids; do wait $$pid || status=1; done; exit $$status
	python3 checks/clock_rounds.py $(foreach entry,$(ROUNDS_STAGES),$(ROUNDS_OUT)/$(firstword $(subst :, ,$(entry))).tsv) \
		> $(ROUNDS_OUT)/clock_rounds.rst
	@cat $(ROUNDS_OUT)/clock_rounds.rst
