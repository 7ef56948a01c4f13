# Layout targets

LAYOUT_DIR ?= build/layout
SYNTH_DIR ?= build/synth
VIEWER ?= openroad
PICTURE_WIDTH ?= 800

LAYOUT_COMMON := flow/settings.tcl flow/setup.tcl
LAYOUT_ENV = LAYOUT_DIR=$(LAYOUT_DIR) NETLIST=$(SYNTH_DIR)/vdec.v SDC=$(SYNTH_DIR)/vdec.sdc SHIFT_SDC=$(SHIFT_SDC)

# Run a stage script, keep its log and show the end of it on failure
define run_stage
	@mkdir -p $(LAYOUT_DIR)
	@echo "layout: $(1) started, log in $(LAYOUT_DIR)/$(1).log"
	@$(LAYOUT_ENV) $(PNR) $(PNR_FLAGS) $(2) > $(LAYOUT_DIR)/$(1).log 2>&1 || \
	  { tail -n 30 $(LAYOUT_DIR)/$(1).log; echo "layout: $(1) failed"; exit 1; }
	@grep -h "^floorplan:\|^scan:\|^cts:\|^route:\|^eco:\|^worst slack\|^tns\|^Design area" $(LAYOUT_DIR)/$(1).log || true
	@echo "layout: $(1) done"
endef

.PHONY: floorplan place cts route final gds views layout-picture check-floorplan \
  check-floorplan-selftest check-clock-tree check-clock-tree-selftest ir-feed-points \
  check-feed-points check-feed-points-selftest ir-estimate \
  exception-endpoints exception-endpoints-selftest supply-pictures supply-pictures-selftest

floorplan: $(LAYOUT_DIR)/1_floorplan.def
place: $(LAYOUT_DIR)/2_place.def
cts: $(LAYOUT_DIR)/3_cts.def
route: $(LAYOUT_DIR)/4_route.def
final: $(LAYOUT_DIR)/5_final.def

# Redo a stage when the content of its scripts changes, not their dates. The
# stage before it is followed by its output, which is only rewritten when that
# stage runs again. The stages from placement on also time the shift mode.
SHIFT_SDC := constraints/vdec_shift.sdc
STAGE_SCRIPTS_1_floorplan := flow/floorplan.tcl flow/boundary.tcl flow/pdn.tcl flow/scan.tcl
STAGE_SCRIPTS_2_place := flow/place.tcl flow/scan.tcl $(SHIFT_SDC)
STAGE_SCRIPTS_3_cts := flow/cts.tcl flow/clock.tcl flow/scan.tcl flow/scan_order.tcl flow/report.tcl $(wildcard tools/layout_hooks.tcl) $(SHIFT_SDC)
STAGE_SCRIPTS_4_route := flow/route.tcl flow/report.tcl $(SHIFT_SDC)
STAGE_SCRIPTS_5_final := flow/eco.tcl flow/report.tcl $(SHIFT_SDC)

$(LAYOUT_DIR)/%.hash: FORCE
	@scripts/input_hash.sh $@ $(TOOL_VERSIONS) $(STAGE_SCRIPTS_$*) $(LAYOUT_COMMON)

$(LAYOUT_DIR)/1_floorplan.def: $(SYNTH_DIR)/vdec.v $(SYNTH_DIR)/vdec.sdc $(LAYOUT_DIR)/1_floorplan.hash
	$(call run_stage,1_floorplan,flow/floorplan.tcl)

$(LAYOUT_DIR)/2_place.def: $(LAYOUT_DIR)/1_floorplan.def $(LAYOUT_DIR)/2_place.hash
	$(call run_stage,2_place,flow/place.tcl)

$(LAYOUT_DIR)/3_cts.def: $(LAYOUT_DIR)/2_place.def $(LAYOUT_DIR)/3_cts.hash
	$(call run_stage,3_cts,flow/cts.tcl)

$(LAYOUT_DIR)/4_route.def: $(LAYOUT_DIR)/3_cts.def $(LAYOUT_DIR)/4_route.hash
	$(call run_stage,4_route,flow/route.tcl)

$(LAYOUT_DIR)/5_final.def: $(LAYOUT_DIR)/4_route.def $(LAYOUT_DIR)/5_final.hash
	$(call run_stage,5_final,flow/eco.tcl)

$(LAYOUT_DIR)/1_floorplan.odb: $(LAYOUT_DIR)/1_floorplan.def
$(LAYOUT_DIR)/2_place.odb $(LAYOUT_DIR)/placed.v: $(LAYOUT_DIR)/2_place.def
$(LAYOUT_DIR)/3_cts.odb: $(LAYOUT_DIR)/3_cts.def
$(LAYOUT_DIR)/4_route.odb $(LAYOUT_DIR)/4_route.spef: $(LAYOUT_DIR)/4_route.def
$(LAYOUT_DIR)/5_final.odb $(LAYOUT_DIR)/final.def $(LAYOUT_DIR)/final.v: $(LAYOUT_DIR)/5_final.def

# GDS merged from the routed DEF and the cells' layouts
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
KLAYOUT ?= klayout
GDS_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef
GDS_CELLS = $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

gds: $(LAYOUT_DIR)/final.gds

$(LAYOUT_DIR)/final.gds: $(LAYOUT_DIR)/5_final.def flow/gds.py
	$(KLAYOUT) -zz -r flow/gds.py -rd design_def=$(LAYOUT_DIR)/final.def -rd out=$@ -rd top=vdec \
	  -rd platform=$(PLATFORM_DIR) -rd lefs="$(GDS_LEFS)" -rd gds="$(GDS_CELLS)" \
	  -rd allow_empty='fakeram_.*' > $(LAYOUT_DIR)/gds.log 2>&1 || { tail -20 $(LAYOUT_DIR)/gds.log; exit 1; }
	@grep "^gds:" $(LAYOUT_DIR)/gds.log

# Hand-off views: LEF abstract, Liberty and SPEF at each corner, SDC of each
# mode. Each runs in a session of its own.
VIEWS_DIR := $(LAYOUT_DIR)/views
VIEW_CORNERS := slow typical fast
VIEW_MODES := func shift
VIEW_ENV = LAYOUT_DIR=$(LAYOUT_DIR) NETLIST=$(SYNTH_DIR)/vdec.v SDC=$(SYNTH_DIR)/vdec.sdc

views: $(VIEWS_DIR)/vdec.lef $(LAYOUT_DIR)/final.v \
  $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/vdec_$(corner).lib $(VIEWS_DIR)/vdec_$(corner).spef) \
  $(foreach mode,$(VIEW_MODES),$(VIEWS_DIR)/vdec_$(mode).sdc)

$(VIEWS_DIR)/vdec.lef: $(LAYOUT_DIR)/5_final.def flow/views.tcl
	@mkdir -p $(@D)
	$(VIEW_ENV) VIEW=abstract $(PNR) flow/views.tcl > $(VIEWS_DIR)/abstract.log 2>&1 \
	  || { tail -20 $(VIEWS_DIR)/abstract.log; exit 1; }

# Timing models take the constraints without driving cells, because a
# driving cell on the clock port would count into every arc.
$(VIEWS_DIR)/vdec_func_model.sdc: $(FUNC_SDC)
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@

$(VIEWS_DIR)/vdec_%.lib $(VIEWS_DIR)/vdec_%.spef &: $(LAYOUT_DIR)/5_final.def $(VIEWS_DIR)/vdec_func_model.sdc flow/views.tcl
	$(VIEW_ENV) VIEW=corner VIEW_CORNER=$* VIEW_SDC=$(VIEWS_DIR)/vdec_func_model.sdc \
	  $(PNR) flow/views.tcl > $(VIEWS_DIR)/corner_$*.log 2>&1 || { tail -20 $(VIEWS_DIR)/corner_$*.log; exit 1; }

$(VIEWS_DIR)/vdec_%.sdc: $(LAYOUT_DIR)/5_final.def constraints/vdec_%.sdc flow/views.tcl
	@mkdir -p $(@D)
	$(VIEW_ENV) VIEW=mode VIEW_MODE=$* VIEW_SDC=constraints/vdec_$*.sdc \
	  $(PNR) flow/views.tcl > $(VIEWS_DIR)/mode_$*.log 2>&1 || { tail -20 $(VIEWS_DIR)/mode_$*.log; exit 1; }

# Clock skew, insertion delay and clock-tree slew at each mode and corner
CLOCK_CHECK_DIR := $(LAYOUT_DIR)/clock_check
CLOCK_CHECKS := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(CLOCK_CHECK_DIR)/$(mode)_$(corner).log))

check-clock-tree: $(CLOCK_CHECKS)
	@grep -h "check_clock_tree" $^ | grep -v "FAIL.*slew.* at " || true
	@! grep -l "FAILED" $^

$(CLOCK_CHECK_DIR)/%.log: $(LAYOUT_DIR)/5_final.def $(VIEWS_DIR)/vdec_slow.spef $(VIEWS_DIR)/vdec_typical.spef \
    $(VIEWS_DIR)/vdec_fast.spef scripts/check_clock_tree.tcl flow/settings.tcl
	@mkdir -p $(@D)
	mode=$(word 1,$(subst _, ,$*)); corner=$(word 2,$(subst _, ,$*)); \
	  CHECK_MODE=$$mode CHECK_CORNER=$$corner CHECK_SDC=constraints/vdec_$$mode.sdc \
	  CHECK_DEF=$(LAYOUT_DIR)/final.def CHECK_SPEF=$(VIEWS_DIR)/vdec_$$corner.spef \
	  $(PNR) scripts/check_clock_tree.tcl > $@.part 2>&1; echo "check exit $$?" >> $@.part
	mv $@.part $@

check-clock-tree-selftest: $(LAYOUT_DIR)/5_final.def $(VIEWS_DIR)/vdec_slow.spef
	tclsh scripts/check_clock_tree_selftest.tcl "$(PNR)" $(LAYOUT_DIR)/final.def \
	  $(VIEWS_DIR)/vdec_slow.spef $(CLOCK_CHECK_DIR)/selftest

# Endpoints under each timing exception, by mode, on the routed layout at
# SS, summed over the modes and held to the sign-off run's figures
EXCEPTION_DIR := $(LAYOUT_DIR)/exceptions
EXCEPTION_SIGNOFF_REPORT ?= build/signoff/vdec/report.json
EXCEPTION_THREADS ?= 2

exception-endpoints: $(foreach mode,$(VIEW_MODES),$(EXCEPTION_DIR)/$(mode).tsv)
	scripts/exception_table.py $^ --signoff-report $(EXCEPTION_SIGNOFF_REPORT)

$(EXCEPTION_DIR)/%.tsv: $(LAYOUT_DIR)/5_final.def $(VIEWS_DIR)/vdec_slow.spef constraints/vdec_%.sdc \
    scripts/exception_endpoints.tcl flow/settings.tcl
	@mkdir -p $(@D)
	CHECK_MODE=$* CHECK_SDC=constraints/vdec_$*.sdc CHECK_DATABASE=$(LAYOUT_DIR)/5_final.odb \
	  CHECK_SPEF=$(VIEWS_DIR)/vdec_slow.spef CHECK_TABLE=$@.part CHECK_THREADS=$(EXCEPTION_THREADS) \
	  $(PNR) scripts/exception_endpoints.tcl > $(EXCEPTION_DIR)/$*.log 2>&1 \
	  || { grep "^exception_endpoints:" $(EXCEPTION_DIR)/$*.log | tail -20; exit 1; }
	@grep "^exception_endpoints: .*\(endpoints\|slack\|PASSED\)" $(EXCEPTION_DIR)/$*.log
	mv $@.part $@

exception-endpoints-selftest: $(LAYOUT_DIR)/5_final.def $(VIEWS_DIR)/vdec_slow.spef
	scripts/exception_table.py --selftest
	tclsh scripts/exception_endpoints_selftest.tcl "$(PNR)" $(LAYOUT_DIR)/5_final.odb \
	  $(VIEWS_DIR)/vdec_slow.spef $(EXCEPTION_DIR)/selftest

# IR-drop feed points at the SoC bump sites, for the sign-off configuration
ir-feed-points: $(LAYOUT_DIR)/5_final.def scripts/ir_feed_points.tcl
	CHECK_DEF=$(LAYOUT_DIR)/final.def $(VIEWER) -no_init -exit scripts/ir_feed_points.tcl > $(LAYOUT_DIR)/ir_feed_points.log 2>&1 \
	  || { tail -20 $(LAYOUT_DIR)/ir_feed_points.log; exit 1; }
	grep "^ir_feed_points:\|^feed_points:" $(LAYOUT_DIR)/ir_feed_points.log
	grep "^sources\." $(LAYOUT_DIR)/ir_feed_points.log > $(LAYOUT_DIR)/ir_feed_points.toml

# The layout tool's own IR-drop estimate at the bump feed points, with the
# instance powers of an earlier sign-off run if IR_POWER names its table
IR_POWER ?=
ir-estimate: $(LAYOUT_DIR)/5_final.def flow/ir_estimate.tcl flow/feed_points.tcl
	IR_DB=$(LAYOUT_DIR)/5_final.odb IR_DIR=$(LAYOUT_DIR)/ir_estimate IR_POWER=$(IR_POWER) \
	  SDC=$(SYNTH_DIR)/vdec.sdc $(PNR) flow/ir_estimate.tcl > $(LAYOUT_DIR)/ir_estimate.log 2>&1 \
	  || { tail -20 $(LAYOUT_DIR)/ir_estimate.log; exit 1; }
	grep "^ir_estimate:" $(LAYOUT_DIR)/ir_estimate.log

# The committed feed points must be those of the current layout
check-feed-points: ir-feed-points
	scripts/check_feed_points.py $(LAYOUT_DIR)/ir_feed_points.toml signoff/vdec.toml

check-feed-points-selftest: ir-feed-points
	@mkdir -p $(LAYOUT_DIR)/feed_points_selftest
	sed -E '0,/^sources\.VDD = \[\["M9", [0-9.]+/s//sources.VDD = [["M9", 1.000/' signoff/vdec.toml \
	  > $(LAYOUT_DIR)/feed_points_selftest/moved.toml
	grep -v "^sources\.VSS" signoff/vdec.toml > $(LAYOUT_DIR)/feed_points_selftest/missing.toml
	@for case in moved missing; do \
	  if scripts/check_feed_points.py $(LAYOUT_DIR)/ir_feed_points.toml $(LAYOUT_DIR)/feed_points_selftest/$$case.toml; then \
	    echo "check_feed_points selftest: FAIL the $$case case passed"; exit 1; \
	  fi; \
	  echo "check_feed_points selftest: the $$case case fails as it should"; \
	done

# Pictures of the placed and the routed design, and of the routed cells by
# unit group, which the documents show
UNITS_PICTURE_WIDTH ?= 1600
PICTURE_COMMIT = $(shell git describe --always --dirty 2>/dev/null || echo unknown)

layout-picture: $(LAYOUT_DIR)/placed.png $(LAYOUT_DIR)/routed.png doc/layout_units.png

doc/layout_units.png: $(LAYOUT_DIR)/units.png
	cp $< $@

$(LAYOUT_DIR)/units.png: $(LAYOUT_DIR)/5_final.def flow/picture_units.py flow/settings.tcl
	$(KLAYOUT) -zz -r flow/picture_units.py -rd design_def=$(LAYOUT_DIR)/final.def -rd out=$@ \
	  -rd width_px=$(UNITS_PICTURE_WIDTH) -rd settings=flow/settings.tcl -rd lefs="$(GDS_LEFS)" \
	  -rd caption="Drawn by make layout-picture at commit $(PICTURE_COMMIT)" \
	  > $(LAYOUT_DIR)/units_picture.log 2>&1 || { tail -20 $(LAYOUT_DIR)/units_picture.log; exit 1; }
	@grep "^picture:" $(LAYOUT_DIR)/units_picture.log

$(LAYOUT_DIR)/routed.png: $(LAYOUT_DIR)/5_final.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(LAYOUT_DIR)/final.def PICTURE_FILE=$@ PICTURE_WIDTH=$(PICTURE_WIDTH) \
	  PICTURE_ROUTED=1 $(VIEWER) -no_init -exit flow/picture.tcl > $(LAYOUT_DIR)/routed_picture.log 2>&1

$(LAYOUT_DIR)/placed.png: $(LAYOUT_DIR)/2_place.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_FILE=$@ PICTURE_WIDTH=$(PICTURE_WIDTH) \
	  $(VIEWER) -no_init -exit flow/picture.tcl > $(LAYOUT_DIR)/picture.log 2>&1
	@test -s $@ || { echo "layout: no picture written"; exit 1; }

# Floorplan and scan targets on the placed design
check-floorplan: $(LAYOUT_DIR)/2_place.def
	CHECK_DEF=$< $(VIEWER) -no_init -exit scripts/check_floorplan.tcl

check-floorplan-selftest: $(LAYOUT_DIR)/2_place.def
	tclsh scripts/check_floorplan_selftest.tcl $(VIEWER) $< $(LAYOUT_DIR)/selftest

# Pictures of the supply grid and of the static IR drop of a sign-off run.
# IR_MAP_DIR holds that run's voltage maps, and the run is named by the
# folder above it.
IR_MAP_DIR ?= build/signoff/vdec/ir
IR_RUN = $(notdir $(patsubst %/,%,$(dir $(abspath $(IR_MAP_DIR)))))
IR_SUPPLY_VOLTAGE ?= 0.7
IR_BIN ?= 2
SUPPLY_DETAIL ?= 50 50 12 4
SUPPLY_PICTURE_DIR := $(LAYOUT_DIR)/supply_pictures

# Take the commit once, before the first picture is copied into doc/ and
# would mark the tree as changed for the next caption
SUPPLY_PICTURE_COMMIT := $(PICTURE_COMMIT)
SUPPLY_PICTURE_ARGS = -rd design_def=$(LAYOUT_DIR)/final.def -rd lefs="$(GDS_LEFS)" -rd width_px=$(UNITS_PICTURE_WIDTH)

supply-pictures: doc/supply_grid.png doc/supply_grid_detail.png doc/ir_drop.png

doc/supply_grid.png doc/supply_grid_detail.png doc/ir_drop.png: doc/%: $(SUPPLY_PICTURE_DIR)/%
	cp $< $@

$(SUPPLY_PICTURE_DIR)/supply_grid.png $(SUPPLY_PICTURE_DIR)/supply_grid_detail.png &: $(LAYOUT_DIR)/5_final.def \
    $(SIGNOFF_CONFIG) flow/picture_grid.py flow/picture_common.py flow/settings.tcl
	@mkdir -p $(@D)
	$(KLAYOUT) -zz -r flow/picture_grid.py $(SUPPLY_PICTURE_ARGS) -rd settings=flow/settings.tcl \
	  -rd config=$(SIGNOFF_CONFIG) -rd detail="$(SUPPLY_DETAIL)" -rd out=$(@D)/supply_grid.png \
	  -rd detail_out=$(@D)/supply_grid_detail.png \
	  -rd caption="Drawn by make supply-pictures at commit $(SUPPLY_PICTURE_COMMIT)" \
	  > $(@D)/grid.log 2>&1 || { tail -20 $(@D)/grid.log; exit 1; }
	@grep "^picture_grid:" $(@D)/grid.log

# The map is redrawn on every call, so that a missing or broken voltage map
# in IR_MAP_DIR fails the script even where an older picture is newer
$(SUPPLY_PICTURE_DIR)/ir_drop.png: $(LAYOUT_DIR)/5_final.def flow/picture_ir.py flow/picture_common.py FORCE
	@mkdir -p $(@D)
	$(KLAYOUT) -zz -r flow/picture_ir.py $(SUPPLY_PICTURE_ARGS) -rd ir_dir=$(IR_MAP_DIR) \
	  -rd supply_voltage=$(IR_SUPPLY_VOLTAGE) -rd bin_um=$(IR_BIN) -rd out=$@ \
	  -rd caption="Static IR drop of sign-off run $(IR_RUN), drawn by make supply-pictures at commit $(SUPPLY_PICTURE_COMMIT)" \
	  > $(@D)/ir.log 2>&1 || { tail -20 $(@D)/ir.log; exit 1; }
	@grep "^picture_ir:" $(@D)/ir.log

# Each planted input must stop its picture with an error: a voltage line cut
# short, a point off the die, a missing map and a feed point off its pad
SUPPLY_SELFTEST_DIR := $(SUPPLY_PICTURE_DIR)/selftest

define expect_picture_error
	@if $(KLAYOUT) -zz -r $(2) $(SUPPLY_PICTURE_ARGS) $(3) -rd caption=selftest \
	    -rd out=$(SUPPLY_SELFTEST_DIR)/$(1).png > $(SUPPLY_SELFTEST_DIR)/$(1).log 2>&1; then \
	  echo "supply pictures selftest: FAIL the $(1) case drew a picture"; exit 1; \
	fi
	@grep -h "ERROR" $(SUPPLY_SELFTEST_DIR)/$(1).log || \
	  { echo "supply pictures selftest: FAIL the $(1) case stopped without a message"; exit 1; }
	@echo "supply pictures selftest: the $(1) case fails as it should"
endef

supply-pictures-selftest: $(LAYOUT_DIR)/5_final.def
	@rm -rf $(SUPPLY_SELFTEST_DIR)
	@mkdir -p $(SUPPLY_SELFTEST_DIR)/broken $(SUPPLY_SELFTEST_DIR)/outside $(SUPPLY_SELFTEST_DIR)/missing
	head -n 2000 $(IR_MAP_DIR)/VDD.voltage.csv > $(SUPPLY_SELFTEST_DIR)/broken/VDD.voltage.csv
	echo "FILLER_0_10,VDD,M1,7.0740" >> $(SUPPLY_SELFTEST_DIR)/broken/VDD.voltage.csv
	head -n 2000 $(IR_MAP_DIR)/VSS.voltage.csv > $(SUPPLY_SELFTEST_DIR)/broken/VSS.voltage.csv
	head -n 2000 $(IR_MAP_DIR)/VDD.voltage.csv > $(SUPPLY_SELFTEST_DIR)/outside/VDD.voltage.csv
	echo "FILLER_0_10,VDD,M1,900.0000,6.7500,0.699001" >> $(SUPPLY_SELFTEST_DIR)/outside/VDD.voltage.csv
	cp $(SUPPLY_SELFTEST_DIR)/broken/VSS.voltage.csv $(SUPPLY_SELFTEST_DIR)/outside/
	cp $(IR_MAP_DIR)/VDD.voltage.csv $(SUPPLY_SELFTEST_DIR)/missing/
	sed -E '0,/^sources\.VDD = \[\["M9", [0-9.]+/s//sources.VDD = [["M9", 1.000/' $(SIGNOFF_CONFIG) \
	  > $(SUPPLY_SELFTEST_DIR)/moved.toml
	$(call expect_picture_error,broken,flow/picture_ir.py,-rd ir_dir=$(SUPPLY_SELFTEST_DIR)/broken \
	  -rd supply_voltage=$(IR_SUPPLY_VOLTAGE) -rd bin_um=$(IR_BIN))
	$(call expect_picture_error,outside,flow/picture_ir.py,-rd ir_dir=$(SUPPLY_SELFTEST_DIR)/outside \
	  -rd supply_voltage=$(IR_SUPPLY_VOLTAGE) -rd bin_um=$(IR_BIN))
	$(call expect_picture_error,missing,flow/picture_ir.py,-rd ir_dir=$(SUPPLY_SELFTEST_DIR)/missing \
	  -rd supply_voltage=$(IR_SUPPLY_VOLTAGE) -rd bin_um=$(IR_BIN))
	$(call expect_picture_error,moved,flow/picture_grid.py,-rd settings=flow/settings.tcl \
	  -rd config=$(SUPPLY_SELFTEST_DIR)/moved.toml -rd detail="$(SUPPLY_DETAIL)" \
	  -rd detail_out=$(SUPPLY_SELFTEST_DIR)/moved_detail.png)

# Hold paths under the flow's margin on the clock tree before repair, and the
# hold buffers of a database (the final one unless HOLD_DATABASE names
# another), by place, endpoint pin and mode
HOLD_DIR ?= $(LAYOUT_DIR)/hold
HOLD_DATABASE ?= $(LAYOUT_DIR)/5_final.odb
HOLD_SCRIPTS := scripts/hold_common.tcl flow/settings.tcl
HOLD_ENV = LAYOUT_DIR=$(LAYOUT_DIR) NETLIST=$(SYNTH_DIR)/vdec.v SDC=$(SYNTH_DIR)/vdec.sdc SHIFT_SDC=$(SHIFT_SDC)

.PHONY: hold-paths hold-buffers hold-selftest
$(LAYOUT_DIR)/3_1_tree.odb: $(LAYOUT_DIR)/3_cts.def

hold-paths: $(HOLD_DIR)/paths.tsv

$(HOLD_DIR)/paths.tsv: $(LAYOUT_DIR)/3_1_tree.odb scripts/hold_paths.tcl $(HOLD_SCRIPTS) $(SHIFT_SDC)
	@mkdir -p $(@D)
	$(HOLD_ENV) CHECK_DATABASE=$< CHECK_TABLE=$@.part CHECK_REPORT=$(HOLD_DIR)/paths.rpt \
	  $(PNR) scripts/hold_paths.tcl > $(HOLD_DIR)/paths.log 2>&1 || { grep "^hold_paths:" $(HOLD_DIR)/paths.log; exit 1; }
	@grep "^hold_paths:" $(HOLD_DIR)/paths.log
	mv $@.part $@

hold-buffers: $(HOLD_DIR)/paths.tsv $(HOLD_DATABASE) scripts/hold_buffers.tcl $(HOLD_SCRIPTS)
	@mkdir -p $(HOLD_DIR)
	CHECK_DATABASE=$(HOLD_DATABASE) CHECK_PATHS=$< CHECK_TABLE=$(HOLD_DIR)/buffers_$(basename $(notdir $(HOLD_DATABASE))).tsv \
	  $(PNR) scripts/hold_buffers.tcl > $(HOLD_DIR)/buffers.log 2>&1 || { grep "^hold_buffers:" $(HOLD_DIR)/buffers.log; exit 1; }
	@grep "^hold_buffers:" $(HOLD_DIR)/buffers.log

# Each bad input must fail: a database with no hold buffer, a buffer cut off
# from its loads, a table line that does not parse and a missing database
define expect_hold_failure
	@if $(2) > $(HOLD_DIR)/selftest/$(1).log 2>&1; then \
	  echo "hold selftest: FAIL the $(1) case passed"; exit 1; fi
	@grep -q "FAILED" $(HOLD_DIR)/selftest/$(1).log || \
	  { echo "hold selftest: FAIL the $(1) case stopped without a verdict"; exit 1; }
	@echo "hold selftest: the $(1) case fails as it should: $$(grep -m1 ': FAIL ' $(HOLD_DIR)/selftest/$(1).log)"
endef

hold-selftest: $(HOLD_DIR)/paths.tsv $(HOLD_DATABASE) $(LAYOUT_DIR)/1_floorplan.odb
	@rm -rf $(HOLD_DIR)/selftest
	@mkdir -p $(HOLD_DIR)/selftest
	{ head -n 5 $<; echo "broken line"; } > $(HOLD_DIR)/selftest/unparsed.tsv
	$(call expect_hold_failure,no_buffer,CHECK_DATABASE=$(LAYOUT_DIR)/1_floorplan.odb CHECK_PATHS=$< \
	  CHECK_TABLE=$(HOLD_DIR)/selftest/no_buffer.tsv $(PNR) scripts/hold_buffers.tcl)
	$(call expect_hold_failure,cut_off,CHECK_DATABASE=$(HOLD_DATABASE) CHECK_PATHS=$< CHECK_BREAK=1 \
	  CHECK_TABLE=$(HOLD_DIR)/selftest/cut_off.tsv $(PNR) scripts/hold_buffers.tcl)
	$(call expect_hold_failure,unparsed,CHECK_DATABASE=$(HOLD_DATABASE) CHECK_PATHS=$(HOLD_DIR)/selftest/unparsed.tsv \
	  CHECK_TABLE=$(HOLD_DIR)/selftest/unparsed_out.tsv $(PNR) scripts/hold_buffers.tcl)
	$(call expect_hold_failure,no_database,$(HOLD_ENV) CHECK_DATABASE=$(HOLD_DIR)/selftest/none.odb \
	  CHECK_TABLE=$(HOLD_DIR)/selftest/none.tsv CHECK_REPORT=$(HOLD_DIR)/selftest/none.rpt $(PNR) scripts/hold_paths.tcl)

# Power at TT by part of the block on a workload's switching activity, as the
# sign-off run's activity step writes it
POWER_ACTIVITY ?= build/signoff/vdec/activity/activity.tcl
POWER_DIR ?= $(LAYOUT_DIR)/power
POWER_ENV = CHECK_DATABASE=$(LAYOUT_DIR)/5_final.odb CHECK_SPEF=$(VIEWS_DIR)/vdec_typical.spef \
  CHECK_SDC=constraints/vdec_func.sdc

.PHONY: power-split power-split-selftest
power-split: $(LAYOUT_DIR)/5_final.def $(VIEWS_DIR)/vdec_typical.spef scripts/power_split.tcl
	@mkdir -p $(POWER_DIR)
	$(POWER_ENV) CHECK_ACTIVITY=$(POWER_ACTIVITY) CHECK_TABLE=$(POWER_DIR)/split.tsv \
	  $(PNR) scripts/power_split.tcl > $(POWER_DIR)/split.log 2>&1 || { grep "^power_split:" $(POWER_DIR)/split.log; exit 1; }
	@grep "^power_split:" $(POWER_DIR)/split.log

# An activity file that misses a third of the pins must fail
power-split-selftest: $(LAYOUT_DIR)/5_final.def $(VIEWS_DIR)/vdec_typical.spef scripts/power_split.tcl
	@mkdir -p $(POWER_DIR)/selftest
	lines=$$(wc -l < $(POWER_ACTIVITY)); \
	  { head -n $$((lines * 2 / 3)) $(POWER_ACTIVITY); tail -n 6 $(POWER_ACTIVITY); } > $(POWER_DIR)/selftest/activity.tcl
	@if $(POWER_ENV) CHECK_ACTIVITY=$(POWER_DIR)/selftest/activity.tcl CHECK_TABLE=$(POWER_DIR)/selftest/split.tsv \
	    $(PNR) scripts/power_split.tcl > $(POWER_DIR)/selftest/split.log 2>&1; then \
	  echo "power split selftest: FAIL a third of the activity left out passed"; exit 1; fi
	@grep -q "FAILED" $(POWER_DIR)/selftest/split.log || { echo "power split selftest: FAIL no verdict"; exit 1; }
	@echo "power split selftest: a third of the activity left out fails as it should: $$(grep -m1 'FAIL [0-9]* pins' $(POWER_DIR)/selftest/split.log)"

# Each store clock gate clocks exactly its own bit's 16 stages, and a stage
# moved to the next gate must fail
.PHONY: check-store-gates
check-store-gates: $(LAYOUT_DIR)/5_final.def scripts/check_store_gates.tcl
	CHECK_DATABASE=$(LAYOUT_DIR)/5_final.odb $(PNR) scripts/check_store_gates.tcl > $(LAYOUT_DIR)/store_gates.log 2>&1 \
	  || { grep "^check_store_gates:" $(LAYOUT_DIR)/store_gates.log; exit 1; }
	@grep "^check_store_gates:" $(LAYOUT_DIR)/store_gates.log
	@if CHECK_BREAK=1 CHECK_DATABASE=$(LAYOUT_DIR)/5_final.odb $(PNR) scripts/check_store_gates.tcl \
	    > $(LAYOUT_DIR)/store_gates_selftest.log 2>&1; then \
	  echo "check_store_gates selftest: FAIL a stage moved to the next gate passed"; exit 1; fi
	@echo "check_store_gates selftest: a stage moved to the next gate fails as it should: $$(grep -m1 ': FAIL ' $(LAYOUT_DIR)/store_gates_selftest.log)"

# The released boundary (die, macros, signal pins) is kept to the database
# unit, and a pin moved by one track must fail
.PHONY: check-boundary
check-boundary: $(LAYOUT_DIR)/5_final.def flow/boundary.tcl scripts/boundary.py
	scripts/boundary.py $(LAYOUT_DIR)/final.def --check flow/boundary.tcl
	@if scripts/boundary.py $(LAYOUT_DIR)/final.def --check flow/boundary.tcl --move-pin 'hrdata[16]' \
	    > $(LAYOUT_DIR)/boundary_selftest.log 2>&1; then \
	  echo "boundary selftest: FAIL a moved pin passed"; exit 1; fi
	@echo "boundary selftest: a moved pin fails as it should: $$(grep -m1 'FAIL' $(LAYOUT_DIR)/boundary_selftest.log)"
