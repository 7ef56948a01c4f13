# Kit-update ECO targets

ECO_DIR := $(BUILD)/eco
KIT_VIEWS := $(ECO_DIR)/platform
ECO_LAYOUT := $(ECO_DIR)/layout
FROZEN_LAYOUT := $(BUILD)/layout
KIT_PLATFORM := $(FLOW_HOME)/platforms/asap7
ECO_SIGNOFF_CONFIG := signoff/vdec_eco.toml
ECO_SIGNOFF_OUT ?= $(ECO_DIR)/signoff
ECO_STAGE_FILES := eco/kit_eco.tcl flow/settings.tcl flow/setup.tcl flow/report.tcl
ECO_MACRO_LEFS := $(KIT_PLATFORM)/lef/fakeram_256x128.lef $(KIT_PLATFORM)/lef/fakeram_256x64.lef

.PHONY: kit-views kit-views-selftest eco eco-equiv eco-views eco-gds eco-clock-check eco-check eco-check-selftest \
  eco-scan-flush eco-scan-flush-selftest eco-signoff handoff

# Changed kit views, generated from the installed kit
kit-views: $(KIT_VIEWS)/banned_cells.txt

$(KIT_VIEWS)/banned_cells.txt $(KIT_VIEWS)/replacements.tcl $(KIT_VIEWS)/replacements.json &: eco/kit_views.py
	python3 eco/kit_views.py --kit $(KIT_PLATFORM) --out $(KIT_VIEWS)

# Known cells must keep their class, and a wrong equivalent must fail the
# generator's proof
kit-views-selftest:
	python3 eco/kit_views.py --kit $(KIT_PLATFORM) --out $(ECO_DIR)/selftest/kit --selftest

# The synthesized netlist with the same replacements, the reference of the
# sign-off's netlist checks, because the updated Liberty lacks the banned cells
ECO_SYNTH_NETLIST := $(ECO_DIR)/synth/vdec.v

$(ECO_SYNTH_NETLIST): $(SYNTH_NETLIST) $(KIT_VIEWS)/replacements.json eco/patch_netlist.py
	@mkdir -p $(@D)
	python3 eco/patch_netlist.py $(SYNTH_NETLIST) --replacements $(KIT_VIEWS)/replacements.json --out $@

# ECO stages on the frozen database, functional mode first, then shift mode
ECO_ENV = KIT_VIEWS=$(KIT_VIEWS) ECO_DIR=$(ECO_LAYOUT) LAYOUT_DIR=$(ECO_LAYOUT) PLATFORM_DIR=$(KIT_PLATFORM)

define eco_stage
	@mkdir -p $(ECO_LAYOUT)
	@echo "eco: $(1) stage started, log in $(ECO_LAYOUT)/$(1).log"
	@$(ECO_ENV) ECO_MODE=$(1) ECO_INPUT=$(2) ECO_SDC=$(3) $(4) $(PNR) eco/kit_eco.tcl > $(ECO_LAYOUT)/$(1).log 2>&1 || \
	  { tail -n 30 $(ECO_LAYOUT)/$(1).log; echo "eco: $(1) stage failed"; exit 1; }
	@grep -h "^eco:" $(ECO_LAYOUT)/$(1).log
endef

$(ECO_LAYOUT)/func.def: $(FROZEN_LAYOUT)/5_final.def $(KIT_VIEWS)/banned_cells.txt $(ECO_STAGE_FILES) constraints/vdec_func.sdc
	$(call eco_stage,func,$(FROZEN_LAYOUT)/5_final.odb,constraints/vdec_func.sdc,)

$(ECO_LAYOUT)/5_final.def: $(ECO_LAYOUT)/func.def constraints/vdec_shift.sdc
	rm -rf $(ECO_LAYOUT)/final.gds $(ECO_LAYOUT)/views $(ECO_LAYOUT)/clock_check
	$(call eco_stage,shift,$(ECO_LAYOUT)/func.odb,constraints/vdec_shift.sdc,ECO_FINAL=1)

$(ECO_LAYOUT)/5_final.odb $(ECO_LAYOUT)/final.def $(ECO_LAYOUT)/final.v: $(ECO_LAYOUT)/5_final.def

# Feed points and the cells that the frozen-design check may find changed
$(ECO_LAYOUT)/ir_feed_points.log: $(ECO_LAYOUT)/5_final.def scripts/ir_feed_points.tcl
	CHECK_DEF=$(ECO_LAYOUT)/final.def $(VIEWER) -no_init -exit scripts/ir_feed_points.tcl > $@.part 2>&1 \
	  || { tail -20 $@.part; exit 1; }
	mv $@.part $@

$(ECO_LAYOUT)/signoff.toml: $(ECO_LAYOUT)/5_final.def $(ECO_LAYOUT)/ir_feed_points.log eco/frozen_except.py
	python3 eco/frozen_except.py --changes $(ECO_LAYOUT)/func_changes.txt $(ECO_LAYOUT)/shift_changes.txt \
	  --feed-points $(ECO_LAYOUT)/ir_feed_points.log --out $@

eco: $(ECO_LAYOUT)/5_final.def $(ECO_LAYOUT)/signoff.toml $(ECO_SYNTH_NETLIST)

# Equivalence of the ECO netlist with the RTL, by the project's own proof
eco-equiv: $(ECO_LAYOUT)/5_final.def
	$(MAKE) equiv EQUIV_NETLIST=$(ECO_LAYOUT)/final.v EQUIV_DIR=$(ECO_DIR)/equiv

# GDS, hand-off views and clock-tree checks of the ECO database, by the
# frozen design's own rules. The ECO database is marked old, so that make
# never tries to rebuild it from the earlier stages, and a new ECO run
# removes what was written from the last one. The platform path must be
# absolute, because the GDS merge finds the LEF files from the DEF's folder
# and only warns when it misses them.
ECO_REUSE = $(MAKE) --no-print-directory -o $(ECO_LAYOUT)/5_final.def LAYOUT_DIR=$(ECO_LAYOUT) \
  PLATFORM_DIR=$(abspath $(KIT_VIEWS))

eco-gds: $(ECO_LAYOUT)/5_final.def
	$(ECO_REUSE) gds
	@if grep -q "not found in LEF" $(ECO_LAYOUT)/gds.log; then \
	  rm -f $(ECO_LAYOUT)/final.gds; echo "eco-gds: FAIL, the GDS merge missed LEF cells, see $(ECO_LAYOUT)/gds.log"; exit 1; \
	fi

eco-views: $(ECO_LAYOUT)/5_final.def
	$(ECO_REUSE) views

eco-clock-check: $(ECO_LAYOUT)/5_final.def
	$(ECO_REUSE) check-clock-tree

# GDS and views of both databases
handoff: gds views eco-gds eco-views

# Own checks: no banned instance, macros, die, core rows and pins unchanged,
# and every scan chain still shifts
ECO_CHECK = python3 eco/check_eco.py --banned $(KIT_VIEWS)/banned_cells.txt --lef $(ECO_MACRO_LEFS)

eco-check: $(ECO_LAYOUT)/5_final.def $(FROZEN_LAYOUT)/5_final.def $(KIT_VIEWS)/banned_cells.txt
	$(ECO_CHECK) --frozen $(FROZEN_LAYOUT)/final.def --eco $(ECO_LAYOUT)/final.def
	$(MAKE) --no-print-directory eco-scan-flush

# Scan flush of the ECO netlist, by the frozen design's own check, because
# the ECO replaces and resizes cells and its shift-mode hold repair can
# buffer the chains
ECO_SCAN = $(MAKE) --no-print-directory -o $(ECO_LAYOUT)/5_final.def SCAN_NETLIST=$(ECO_LAYOUT)/final.v \
  DFT_DIR=$(ECO_DIR)/dft

eco-scan-flush: $(ECO_LAYOUT)/5_final.def
	$(ECO_SCAN) scan-flush

# A copy of the ECO netlist with one chain broken must fail the flush
eco-scan-flush-selftest: $(ECO_LAYOUT)/5_final.def
	$(ECO_SCAN) scan-flush-selftest

# The frozen database must fail the banned-cell check, and copies of the ECO
# database with a macro, a pin or the die moved must fail their checks
ECO_SELFTEST := $(ECO_DIR)/selftest

define eco_must_fail
	if $(ECO_CHECK) --frozen $(FROZEN_LAYOUT)/final.def --eco $(1) --only $(2) > $(ECO_SELFTEST)/$(2).log 2>&1; then \
	  cat $(ECO_SELFTEST)/$(2).log; echo "eco-check-selftest: FAIL, $(3) passed the $(2) check"; exit 1; \
	fi; \
	grep -m 3 "FAIL $(2):" $(ECO_SELFTEST)/$(2).log || { cat $(ECO_SELFTEST)/$(2).log; exit 1; }; \
	echo "eco-check-selftest: PASS, $(3) failed the $(2) check"
endef

eco-check-selftest: $(ECO_LAYOUT)/5_final.def $(FROZEN_LAYOUT)/5_final.def $(KIT_VIEWS)/banned_cells.txt
	@mkdir -p $(ECO_SELFTEST)
	@$(call eco_must_fail,$(FROZEN_LAYOUT)/final.def,banned,the frozen database)
	$(ECO_CHECK) --frozen $(FROZEN_LAYOUT)/final.def --eco $(ECO_LAYOUT)/final.def --plant macro --out $(ECO_SELFTEST)/macro.def
	@$(call eco_must_fail,$(ECO_SELFTEST)/macro.def,macros,a moved macro)
	$(ECO_CHECK) --frozen $(FROZEN_LAYOUT)/final.def --eco $(ECO_LAYOUT)/final.def --plant pin --out $(ECO_SELFTEST)/pin.def
	@$(call eco_must_fail,$(ECO_SELFTEST)/pin.def,outline,a moved pin)
	$(ECO_CHECK) --frozen $(FROZEN_LAYOUT)/final.def --eco $(ECO_LAYOUT)/final.def --plant die --out $(ECO_SELFTEST)/die.def
	@$(call eco_must_fail,$(ECO_SELFTEST)/die.def,outline,a wider die)
	rm -f $(ECO_SELFTEST)/*.def
	$(MAKE) --no-print-directory eco-scan-flush-selftest

# Whole sign-off of the ECO database
eco-signoff: eco eco-gds $(MORE_SOURCE)
	signoff run $(ECO_SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --out $(ECO_SIGNOFF_OUT) $(SIGNOFF_FLAGS)
