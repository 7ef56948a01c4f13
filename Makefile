# VDEC build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SECONDARY:
.SUFFIXES:
MAKEFLAGS += --no-builtin-rules

BUILD := build
DESIGN := design.json
LANES ?= 4
FUNC_SDC := constraints/vdec_func.sdc
SIGNOFF_CONFIG := signoff/vdec.toml
# Extended top-level bench, generated from the top-level bench and a patch
MORE_DIR := $(BUILD)/bench/more
MORE_SOURCE := $(MORE_DIR)/vdec_tb_more.sv
MORE_PATCH := tb/more/vdec_tb_more.patch
SIGNOFF_JOBS ?= 4
SIGNOFF_FLAGS ?=
RTL_FILES = $(shell scripts/design_info.py $(DESIGN) files)

SYNTH_DIR := $(BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/vdec.v
SYNTH_SDC := $(SYNTH_DIR)/vdec.sdc

include tools/tools.mk
include flow/layout.mk
include eco/eco.mk

PLACED_DB ?= $(BUILD)/layout/2_place.odb
PLACED_DEF ?= $(BUILD)/layout/2_place.def
PLACED_NETLIST ?= $(BUILD)/layout/placed.v
FINAL_DEF ?= $(BUILD)/layout/final.def
EQUIV_NETLIST ?= $(PLACED_NETLIST)

include scripts/checks.mk

.PHONY: all model cases bench bench-more-source dpcm-rate unit signoff-frozen dft-check-final slvt-final equiv-final unit-build unit-run-options synth sizing equiv equiv-selftest early check check-selftest \
  flow-check flow-check-selftest signoff-quick ci signoff clean FORCE

all: synth

# Reference model
model:
	python3 model/selfcheck.py
	python3 model/vdec_model.py tests/cases/*/

cases:
	python3 model/gen_cases.py --check

# Testbench on the RTL
BENCH_DIR := $(BUILD)/bench/rtl
BENCH_FILES = $(shell scripts/design_info.py $(DESIGN) bench_files)
BENCH_INC = $(shell scripts/design_info.py $(DESIGN) bench_inc)
BENCH_TOP = $(shell scripts/design_info.py $(DESIGN) bench_top)
BENCH_TIMESCALE = $(shell scripts/design_info.py $(DESIGN) timescale)
BENCH_MODELS := $(wildcard tb/models/*.sv)

$(BENCH_DIR)/inputs.hash: FORCE | $(DESIGN)
	@scripts/input_hash.sh $@ $(TOOL_VERSIONS) tools/tools.mk $(DESIGN) $(RTL_FILES) $(BENCH_MODELS) $(BENCH_FILES)

$(BENCH_DIR)/bench.bin: $(BENCH_DIR)/inputs.hash
	rm -rf $(BENCH_DIR)/obj
	mkdir -p $(BENCH_DIR)
	$(call bench_build,$(BENCH_DIR)/obj,$(BENCH_TOP),$(BENCH_MODELS) $(RTL_FILES) $(BENCH_FILES),$(BENCH_INC),$(BENCH_TIMESCALE))
	cp $(BENCH_DIR)/obj/$(BENCH_TOP) $@

bench: $(BENCH_DIR)/bench.bin
	scripts/run_bench.py $< --design $(DESIGN) --logs $(BENCH_DIR)/logs

# Extended top-level bench vdec_tb_more: the top-level bench with the patch in
# tb/more, which adds the enable-clear test and the +valid_percent option. The
# source is generated, not committed; the patch must apply exactly.

$(MORE_DIR)/source.hash: FORCE
	@scripts/input_hash.sh $@ tb/vdec_tb.sv $(MORE_PATCH)

$(MORE_SOURCE): $(MORE_DIR)/source.hash
	@mkdir -p $(@D)
	patch --fuzz=0 --reject-file=- -o - tb/vdec_tb.sv $(MORE_PATCH) > $@.tmp
	mv $@.tmp $@

$(MORE_DIR)/inputs.hash: FORCE | $(DESIGN)
	@scripts/input_hash.sh $@ $(TOOL_VERSIONS) tools/tools.mk $(DESIGN) $(RTL_FILES) $(BENCH_MODELS) tb/vdec_tb.sv $(MORE_PATCH)

$(MORE_DIR)/bench.bin: $(MORE_DIR)/inputs.hash $(MORE_SOURCE)
	rm -rf $(MORE_DIR)/obj
	$(call bench_build,$(MORE_DIR)/obj,vdec_tb_more,$(BENCH_MODELS) $(RTL_FILES) $(MORE_SOURCE),$(BENCH_INC),$(BENCH_TIMESCALE))
	cp $(MORE_DIR)/obj/vdec_tb_more $@

bench-more-source: $(MORE_SOURCE)

# Unit benches, each run.sh builds through unit-build
UNIT_BENCHES := $(sort $(wildcard tb/unit/*/run.sh))

unit:
	@passed=0; failed=0; \
	for bench in $(UNIT_BENCHES); do \
	  if sh $$bench; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "unit: $$bench failed"; fi; \
	done; \
	echo "unit: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

unit-build:
	@mkdir -p $(dir $(UNIT_OBJ))
	@$(call unit_build,$(UNIT_OBJ),$(UNIT_TOP),$(UNIT_SOURCES),$(UNIT_OPTIONS))

# One line per seed of UNIT_SEEDS: the seed and its run options
unit-run-options:
	@$(foreach seed,$(UNIT_SEEDS),echo '$(seed) $(call unit_run_options,$(seed))';)

# Rate of mixed and all-DPCM cases against the workload's goal
dpcm-rate: $(MORE_DIR)/bench.bin
	scripts/dpcm_rate.py $< --design $(DESIGN) --out $(BUILD)/dpcm_rate

# Synthesis at the slow corner
$(SYNTH_DIR)/inputs.hash: FORCE | $(DESIGN)
	@scripts/input_hash.sh $@ lanes=$(LANES) $(TOOL_VERSIONS) tools/tools.mk $(SYNTH_SCRIPTS) \
	  $(DESIGN) $(RTL_FILES) $(FUNC_SDC)

$(SYNTH_NETLIST) $(SYNTH_SDC) &: $(SYNTH_DIR)/inputs.hash
	$(call synthesize,$(SYNTH_DIR),$(LANES),$(FUNC_SDC))
	cp $(FUNC_SDC) $(SYNTH_SDC)
	scripts/slvt_share.py $(SYNTH_NETLIST) | tee $(SYNTH_DIR)/slvt.txt

synth: $(SYNTH_NETLIST) $(SYNTH_SDC)

# Lane count trial for the sizing record
SIZING_LANES := 3 4 5

$(BUILD)/sizing/lanes%/inputs.hash: FORCE | $(DESIGN)
	@scripts/input_hash.sh $@ lanes=$* $(TOOL_VERSIONS) tools/tools.mk $(SYNTH_SCRIPTS) \
	  $(DESIGN) $(RTL_FILES) $(FUNC_SDC)

$(BUILD)/sizing/lanes%/vdec.v: $(BUILD)/sizing/lanes%/inputs.hash
	$(call synthesize,$(@D),$*,$(FUNC_SDC))
	scripts/slvt_share.py $@ > $(@D)/slvt.txt

sizing: $(foreach lanes,$(SIZING_LANES),$(BUILD)/sizing/lanes$(lanes)/vdec.v)
	for lanes in $(SIZING_LANES); do \
	  $(call synth_summary,$(BUILD)/sizing/lanes$$lanes); \
	  grep FIGURE $(BUILD)/sizing/lanes$$lanes/slvt.txt; \
	done

# Equivalence of the last netlist with the RTL
EQUIV_DIR ?= $(BUILD)/equiv

$(EQUIV_DIR)/inputs.hash: FORCE $(EQUIV_NETLIST) | $(DESIGN)
	@scripts/input_hash.sh $@ lanes=$(LANES) $(TOOL_VERSIONS) tools/tools.mk $(EQUIV_SCRIPTS) \
	  $(DESIGN) $(RTL_FILES) $(EQUIV_NETLIST)

$(EQUIV_DIR)/proved: $(EQUIV_DIR)/inputs.hash $(SYNTH_NETLIST)
	$(call prove,$(EQUIV_NETLIST),$(EQUIV_DIR)/work,$(SYNTH_DIR))
	cp $< $@

equiv: $(EQUIV_DIR)/proved

# A netlist with one gate changed must fail the proof
equiv-selftest: $(SYNTH_NETLIST)
	$(call prove,$(SYNTH_NETLIST),$(EQUIV_DIR)/selftest,$(SYNTH_DIR),--break)

# Constraints and taps on the placed design
early: $(PLACED_DEF)
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --early $(PLACED_DEF)

# Own checks of the placed design and the netlist
FLOW_CHECK_LOG := $(BUILD)/check/flow_checks.log

$(BUILD)/check/inputs.hash: FORCE $(PLACED_DEF)
	@scripts/input_hash.sh $@ $(TOOL_VERSIONS) $(PLACED_DB) $(FUNC_SDC) scripts/flow_checks.tcl

$(FLOW_CHECK_LOG): $(BUILD)/check/inputs.hash
	CHECK_DATABASE=$(PLACED_DB) CHECK_SDC=$(FUNC_SDC) $(PNR) scripts/flow_checks.tcl > $@.part 2>&1; \
	  echo "CHECK-EXIT $$?" >> $@.part
	mv $@.part $@

flow-check: $(FLOW_CHECK_LOG)
	scripts/check_flow_log.py $<

# A constraint that names a missing port must fail the placed design checks
flow-check-selftest: $(PLACED_DEF)
	mkdir -p $(BUILD)/check/selftest
	sed 's/get_ports pix_ready]/get_ports pix_readyy]/' $(FUNC_SDC) > $(BUILD)/check/selftest/broken.sdc
	CHECK_DATABASE=$(PLACED_DB) CHECK_SDC=$(BUILD)/check/selftest/broken.sdc $(PNR) scripts/flow_checks.tcl \
	  > $(BUILD)/check/selftest/flow_checks.log 2>&1; echo "CHECK-EXIT $$?" >> $(BUILD)/check/selftest/flow_checks.log
	if scripts/check_flow_log.py $(BUILD)/check/selftest/flow_checks.log; then \
	  echo "flow-check-selftest: FAIL, the broken constraints passed"; exit 1; \
	else \
	  echo "flow-check-selftest: PASS, the broken constraints failed"; \
	fi

check: flow-check check-floorplan $(SYNTH_NETLIST) $(PLACED_NETLIST)
	scripts/slvt_share.py $(SYNTH_NETLIST)
	scripts/slvt_share.py $(PLACED_NETLIST)

check-selftest:
	scripts/slvt_share.py --selftest
	scripts/check_flow_log.py --selftest
	scripts/input_hash.sh --selftest
	$(TOOL_SELFTESTS)
	$(MAKE) flow-check-selftest
	$(MAKE) check-floorplan-selftest
	$(MAKE) equiv-selftest
	$(MAKE) dft-selftest

# Sign-off groups that need only the sources
CI_SIGNOFF_ONLY ?= lock,design,bench,coverage,mutants

signoff-quick: $(MORE_SOURCE)
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --only $(CI_SIGNOFF_ONLY) --out $(BUILD)/signoff/quick

# Continuous integration
ci:
	$(MAKE) model
	$(MAKE) cases
	$(MAKE) signoff-quick
	$(MAKE) synth
	$(MAKE) place
	$(MAKE) check
	$(MAKE) equiv
	$(MAKE) early
	@echo "ci: PASS"

# Full rebuild and sign-off. The unit benches and the rate script need only
# the RTL and run beside the layout, and the ECO database is built beside
# the frozen database's checks; the two sign-off runs go one after the other,
# because they do not fit the memory side by side. Each step writes its own
# log in SIGNOFF_STEPS.
SIGNOFF_STEPS := $(BUILD)/signoff-steps
FROZEN_STEPS := check equiv equiv-final check-feed-points check-feed-points-selftest signoff-frozen \
  dft-check-final slvt-final check-clock-tree exception-endpoints hold-buffers hold-selftest \
  power-split power-split-selftest check-store-gates check-boundary
ECO_STEPS := eco eco-check eco-equiv eco-gds eco-views eco-clock-check

signoff:
	rm -rf $(SYNTH_DIR) $(BUILD)/layout $(EQUIV_DIR) $(BUILD)/equiv-final $(BUILD)/check $(ECO_DIR) $(SIGNOFF_STEPS)
	mkdir -p $(SIGNOFF_STEPS)
	@run() { group=$$1; shift; for step in "$$@"; do \
	    echo "signoff: $$step started"; \
	    if $(MAKE) $$step > $(SIGNOFF_STEPS)/$$step.log 2>&1; then echo "signoff: $$step passed"; \
	    else echo "signoff: $$step FAILED, log $(SIGNOFF_STEPS)/$$step.log"; echo $$step >> $(SIGNOFF_STEPS)/$$group.failed; fi; \
	  done; }; \
	run rtl unit dpcm-rate & rtl=$$!; \
	if ! { $(MAKE) synth && $(MAKE) $(FINAL_DEF) gds views layout-picture; }; then \
	  wait $$rtl; echo "signoff: the frozen database was not built"; exit 1; fi; \
	run eco $(ECO_STEPS) & eco=$$!; \
	run frozen $(FROZEN_STEPS); \
	wait $$eco; \
	if grep -qx eco $(SIGNOFF_STEPS)/eco.failed 2>/dev/null; then echo eco-signoff >> $(SIGNOFF_STEPS)/eco.failed; \
	else run eco eco-signoff; fi; \
	wait $$rtl; \
	failed=""; for list in $(SIGNOFF_STEPS)/*.failed; do \
	  if [ -f "$$list" ]; then failed="$$failed $$(tr '\n' ' ' < $$list)"; fi; done; \
	if [ -n "$$failed" ]; then echo "signoff: failed: $$failed"; exit 1; fi; \
	echo "signoff: every step passed"

# The sign-off command on the frozen database
signoff-frozen: $(MORE_SOURCE)
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

# dft-check on the routed netlist
dft-check-final:
	$(MAKE) dft-check SCAN_NETLIST=$(BUILD)/layout/final.v

# Equivalence of the routed netlist, whose chains are ordered again after
# placement
equiv-final: $(BUILD)/layout/final.v
	$(MAKE) equiv EQUIV_NETLIST=$(BUILD)/layout/final.v EQUIV_DIR=$(BUILD)/equiv-final

# SLVT share of the routed netlist, after the flavour swap and the repairs
slvt-final: $(BUILD)/layout/final.v
	scripts/slvt_share.py $<

clean:
	rm -rf $(SYNTH_DIR) $(BUILD)/sizing $(BUILD)/layout $(EQUIV_DIR) $(BUILD)/check $(BUILD)/bench $(BUILD)/signoff

FORCE:
