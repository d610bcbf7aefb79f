# hist_engine

# Physical flow, in a make of its own so that its settings stay out of the other targets
FLOW_TARGETS = synth floorplan scan pdn global-place spares stitch place image cts route finish views spare-table \
	check-floorplan check-floorplan-bad check-flow ci-flow

.PHONY: $(FLOW_TARGETS)
$(FLOW_TARGETS):
	$(MAKE) -f flow/flow.mk $@

# The views are made from the finished build, under make -j too
views: finish

# Function: model, cases, bench and mutants through the sign-off command
SIGNOFF_CONFIG = signoff/hist_engine.toml
SIGNOFF_JOBS ?= 6

.PHONY: test model-test cases-check bench bench-latency mutants coverage ci-early

test: model-test cases-check bench bench-latency mutants coverage

model-test:
	python3 -m unittest discover -s model

cases-check:
	python3 model/gen_cases.py --check

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench -j $(SIGNOFF_JOBS) --out build/signoff/bench

# The bench with its RTL probes: bin latency of the uncontended runs, and a
# run with the bound set below the measured figure that must fail
bench-latency:
	tb/run_bench.sh

mutants:
	signoff run $(SIGNOFF_CONFIG) --only mutants -j $(SIGNOFF_JOBS) --out build/signoff/mutants

coverage:
	signoff run $(SIGNOFF_CONFIG) --only coverage -j $(SIGNOFF_JOBS) --out build/signoff/coverage

# Constraints and taps on the globally placed database, every mode and corner
ci-early: global-place
	signoff run $(SIGNOFF_CONFIG) --early build/flow/4_gpl.odb -j $(SIGNOFF_JOBS)

# Own checks of what the sign-off command does not measure
include checks/checks.mk
include checks/hold.mk
include formal/formal.mk

# Reference for the clock gates of release 1.3: the RTL with flow/ungated.patch
# taken back, through the flow's synthesis settings, and sign-off's equiv of
# that netlist against the final database, where the gates must prove to be
# enables
UNGATED = build/ungated
UNGATED_WORK = $(CURDIR)/$(UNGATED)/orfs
FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
NUM_CORES ?= 8

.PHONY: ungated-stamp
ungated-stamp:

$(UNGATED)/synth.key: ungated-stamp
	@mkdir -p $(UNGATED)
	@flow/scripts/stamp.sh $@ "" flow/ungated.patch flow/config.mk $(sort $(wildcard rtl/*.v))

$(UNGATED)/1_synth.v: $(UNGATED)/synth.key
	rm -rf $(UNGATED)/rtl $(UNGATED_WORK)
	mkdir -p $(UNGATED)/rtl
	cp rtl/*.v $(UNGATED)/rtl/
	patch -s -R -p1 -d $(UNGATED) < flow/ungated.patch
	env -i PATH="$$PATH" HOME="$$HOME" PDK_ROOT="$(PDK_ROOT)" FLOW_HOME="$(FLOW_HOME)" \
		$(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(UNGATED_WORK) \
		NUM_CORES=$(NUM_CORES) VERILOG_FILES="$(addprefix $(CURDIR)/$(UNGATED)/,$(sort $(wildcard rtl/*.v)))" \
		synth > $(UNGATED)/1_synth.log 2>&1 || { tail -20 $(UNGATED)/1_synth.log; exit 1; }
	cp $(UNGATED_WORK)/results/ihp-sg13g2/hist_engine/base/1_2_yosys.v $@

.PHONY: equiv-ungated
equiv-ungated: $(UNGATED)/1_synth.v finish
	signoff run $(SIGNOFF_CONFIG) --only equiv -D synth=$(UNGATED)/1_synth.v -j $(SIGNOFF_JOBS) \
		--out build/signoff/equiv_ungated

# Power over the whole workload run, held to route-13's by a goal of its own.
# Sign-off judges goals only in a whole run, since a goal whose figure was
# not measured fails.
WHOLE_CONFIG = signoff/hist_engine_whole.toml
.PHONY: power-whole
power-whole: finish views
	signoff run $(WHOLE_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)

# DRC with the kit's extra rules on the same GDS. A --release run leaves them
# out on a block of this size, so this configuration runs without it.
EXTRA_CONFIG = signoff/hist_engine_extra.toml
EXTRA_JOBS ?= 4
.PHONY: drc-extra
drc-extra: finish
	signoff run $(EXTRA_CONFIG) --only drc -j $(EXTRA_JOBS)

# Whole sign-off from a clean checkout: the design to GDS and its views, the
# command in every mode and corner, the whole-run power and the extra DRC
# rules side by side, then the own checks. Each runs even when another fails.
# SIGNOFF_ARGS=--record renews runs/signoff.csv from this run.
SIGNOFF_ARGS ?=
.PHONY: signoff
signoff: finish views
	status=0; \
	signoff run $(WHOLE_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) > build/signoff_whole.log 2>&1 & whole=$$!; \
	signoff run $(EXTRA_CONFIG) --only drc -j $(EXTRA_JOBS) > build/signoff_extra.log 2>&1 & extra=$$!; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) || status=1; \
	wait $$whole || status=1; \
	wait $$extra || status=1; \
	tail -n 4 build/signoff_whole.log; \
	tail -n 4 build/signoff_extra.log; \
	$(MAKE) -k checks || status=1; \
	exit $$status

.DEFAULT_GOAL := test
