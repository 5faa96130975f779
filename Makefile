# Grouped-convolution engine build

SHELL := /bin/bash
.DEFAULT_GOAL := place-tile
.DELETE_ON_ERROR:

THREADS := 8
PLACE_SEED := 1
BUILD := build/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7

include tools/tools.mk
include tools/checks.mk
include tools/equiv.mk
include tools/own_checks.mk

# Kit views
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR := $(PLATFORM_DIR)/lef
VTS := RVT LVT SLVT
corner_libs = $(foreach vt,$(VTS),\
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz)
SLOW_LIBS := $(call corner_libs,SS)
LEF_FILES := $(LEF_DIR)/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

# Cells kept out of synthesis and repair. DFFHQx4 has no scan twin, and the
# scan and clock-gate cells are placed by the flow and the RTL only.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN*

# Environment of every synthesis and layout run
export THREADS PLACE_SEED PLATFORM_DIR LEF_FILES DONT_USE
export LIB_FILES := $(SLOW_LIBS)

# Levels. The RTL of each comes from its design description.
design_files = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(1)"))["files"]))')

TILE_TOP := conv_tile
TILE_RTL := $(call design_files,designs/tile.json)
TILE_SDC := constraints/tile_flow.sdc
TILE_TIMING_SDC := constraints/tile_func.sdc
CONSTRAINTS_tile := $(wildcard constraints/common.sdc constraints/drivers.sdc constraints/budgets.sdc constraints/tile_*.sdc)

# The flow files that a stage script sources, so that a stage is stamped with
# the procedures it reads and no others
stage_sources = $(sort $(shell sed -n 's|^ *source \(flow/[A-Za-z0-9_/]*\.tcl\).*|\1|p' $(1)))
SETTINGS = $(TOOL_VERSIONS) threads=$(THREADS) seed=$(PLACE_SEED) libs=$(LIB_FILES) lefs=$(LEF_FILES) dont_use=$(DONT_USE)

# Content stamps. A stamp is rewritten only when the hash of its inputs
# changes, so a fresh checkout with new file dates rebuilds nothing.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs changed: $@"; fi
endef

.PHONY: FORCE
FORCE:

# Synthesis of one level: LEVEL, TOP, RTL, SDC, BLACKBOXES
define synth_level
$(BUILD)/$(1)/synth.sha: FORCE
	$$(call stamp,$(3) $(CONSTRAINTS_$(1)) tools/synth.tcl,$$(SETTINGS) top=$(2) sdc=$(4) boxes=$(5) $$(SYNTH_DONT_USE_$(1)) $$(SYNTH_FIGURES_$(1)) $$(SYNTH_EFFORT_$(1)))

$(BUILD)/$(1)/synth.v: $(BUILD)/$(1)/synth.sha
	@mkdir -p $(BUILD)/$(1)/logs
	@echo "== synthesis of $(2), log in $(BUILD)/$(1)/logs/synth.log"
	@SYNTH_TOP=$(2) SYNTH_DIR=$(BUILD)/$(1) SYNTH_RTL="$(3)" SYNTH_SDC=$(4) \
	SYNTH_BLACKBOXES="$(5)" SYNTH_LIBS="$$(LIB_FILES)" SYNTH_LEFS="$$(LEF_FILES)" \
	SYNTH_DONT_USE="$$(DONT_USE) $$(SYNTH_DONT_USE_$(1))" SYNTH_FIGURES="$$(SYNTH_FIGURES_$(1))" SYNTH_EFFORT=$$(SYNTH_EFFORT_$(1)) \
	$$(SYNTH_RUN) > $(BUILD)/$(1)/logs/synth.log 2>&1 \
	|| { tail -n 20 $(BUILD)/$(1)/logs/synth.log; exit 1; }
	@cat $(BUILD)/$(1)/synth_counts.txt

synth-$(1): $(BUILD)/$(1)/synth.v
.PHONY: synth-$(1)
endef

# One layout stage: LEVEL, STAGE, PREVIOUS CHECKPOINT, SDC, RESULT (odb for a
# checkpoint with its DEF, ok for a stage that only reports). The stage runs
# flow/LEVEL/STAGE.tcl, which finds its input and output in FLOW_* variables.
# A later level adds its stages with the same call.
define pnr_stage
$(BUILD)/$(1)/$(2).sha: FORCE
	$$(call stamp,flow/$(1)/$(2).tcl $(call stage_sources,flow/$(1)/$(2).tcl) $(CONSTRAINTS_$(1)),$$(SETTINGS) sdc=$(4))

$(BUILD)/$(1)/$(2).$(5): $(BUILD)/$(1)/$(2).sha $(3)
	@mkdir -p $(BUILD)/$(1)/logs $(BUILD)/$(1)/reports
	@echo "== $(1) $(2), log in $(BUILD)/$(1)/logs/$(2).log"
	@FLOW_LEVEL=$(1) FLOW_STAGE=$(2) FLOW_DIR=$(BUILD)/$(1) FLOW_INPUT=$(3) FLOW_SDC=$(4) \
	$$(PNR_RUN) -log $(BUILD)/$(1)/logs/$(2).log flow/$(1)/$(2).tcl > /dev/null \
	|| { tail -n 20 $(BUILD)/$(1)/logs/$(2).log; exit 1; }
endef

# Tile
$(eval $(call synth_level,tile,$(TILE_TOP),$(TILE_RTL),$(TILE_SDC),))

$(eval $(call pnr_stage,tile,floorplan,$(BUILD)/tile/synth.v,$(TILE_SDC),odb))
$(eval $(call pnr_stage,tile,pdn,$(BUILD)/tile/floorplan.odb,$(TILE_SDC),odb))
$(eval $(call pnr_stage,tile,scan_swap,$(BUILD)/tile/pdn.odb,$(TILE_SDC),odb))
$(eval $(call pnr_stage,tile,global_place,$(BUILD)/tile/scan_swap.odb,$(TILE_SDC),odb))
$(eval $(call pnr_stage,tile,scan_stitch,$(BUILD)/tile/global_place.odb,$(TILE_SDC),odb))
$(eval $(call pnr_stage,tile,detail_place,$(BUILD)/tile/scan_stitch.odb,$(TILE_SDC),odb))
$(eval $(call pnr_stage,tile,timing,$(BUILD)/tile/detail_place.odb,$(TILE_TIMING_SDC),ok))
# The checks judge the func SDC, which sign-off reads; the flow SDC puts two
# exclusive clocks on every register, which check_setup reports.
$(eval $(call pnr_stage,tile,checks,$(BUILD)/tile/scan_stitch.odb,$(TILE_TIMING_SDC),ok))

# Clock tree, routing and the final views. These stages time the slow and the
# fast corner together; the finish stage writes final.odb, final.def and
# final.v. The tree builder's own options come from the tool include.
TILE_FAST_LIBS := $(call corner_libs,FF)
TILE_LATE_STAGES := cts route eco finish
$(foreach stage,$(TILE_LATE_STAGES),$(BUILD)/tile/$(stage).sha): SETTINGS += fast_libs=$(TILE_FAST_LIBS) cts=$(CTS_OPTIONS_tile)
$(BUILD)/tile/cts.odb $(BUILD)/tile/route.odb $(BUILD)/tile/eco.odb $(BUILD)/tile/finish.ok: export FLOW_FAST_LIBS = $(TILE_FAST_LIBS)
$(BUILD)/tile/cts.odb: export FLOW_CTS_OPTIONS = $(CTS_OPTIONS_tile)

# The ECO stage repairs what the extracted wires of the routed tile miss in
# the functional mode as sign-off reads it. With scan_en held at 0, a
# partial-sum adder path read 30 ps slower than under the flow SDC, whose
# scan_en is free.
$(eval $(call pnr_stage,tile,cts,$(BUILD)/tile/detail_place.odb,$(TILE_SDC),odb))
$(eval $(call pnr_stage,tile,route,$(BUILD)/tile/cts.odb,$(TILE_SDC),odb))
$(eval $(call pnr_stage,tile,eco,$(BUILD)/tile/route.odb,$(TILE_TIMING_SDC),odb))
$(eval $(call pnr_stage,tile,finish,$(BUILD)/tile/eco.odb,$(TILE_SDC),ok))

# The finish stage writes these; the check fails if it did not
$(BUILD)/tile/final.odb $(BUILD)/tile/final.def $(BUILD)/tile/final.v $(BUILD)/tile/final.spef: $(BUILD)/tile/finish.ok
	@test -s $@ || { echo "the finish stage did not write $@"; exit 1; }

# Final timing of each sign-off mode at each corner, one session each, from
# the final database and its SPEF: LEVEL, MODE, CORNER, LEFS, LIBS
MODE_NAMES := func shift capture
MODE_CORNERS := SS FF
define mode_timing
$(BUILD)/$(1)/modes_$(2)_$(3).sha: FORCE
	$$(call stamp,flow/report/mode_timing.tcl flow/common/setup.tcl $(PNR_TIMING_HOOK) $(CONSTRAINTS_$(1)),$$(SETTINGS) libs=$(5) lefs=$(4))

$(BUILD)/$(1)/modes_$(2)_$(3).ok: $(BUILD)/$(1)/modes_$(2)_$(3).sha $(BUILD)/$(1)/finish.ok
	@echo "== $(1) timing of mode $(2) at $(3), log in $(BUILD)/$(1)/logs/modes_$(2)_$(3).log"
	@FLOW_LEVEL=$(1) FLOW_STAGE=modes_$(2)_$(3) FLOW_DIR=$(BUILD)/$(1) FLOW_INPUT=$(BUILD)/$(1)/final.odb \
	FLOW_SPEF=$(BUILD)/$(1)/final.spef FLOW_SDC=constraints/$(1)_$(2).sdc FLOW_MODE=$(2) FLOW_CORNER=$(3) \
	LEF_FILES="$(4)" LIB_FILES="$(5)" \
	$$(PNR_RUN) -log $(BUILD)/$(1)/logs/modes_$(2)_$(3).log flow/report/mode_timing.tcl > /dev/null \
	|| { tail -n 20 $(BUILD)/$(1)/logs/modes_$(2)_$(3).log; exit 1; }
endef

# Table of the final timing of every mode and corner of a level: LEVEL
define mode_table
.PHONY: modes-$(1)
modes-$(1): $(foreach mode,$(MODE_NAMES),$(foreach corner,$(MODE_CORNERS),$(BUILD)/$(1)/modes_$(mode)_$(corner).ok))
	@printf '%-8s %-6s %10s %10s %10s %10s\n' mode corner setup_wns setup_tns hold_wns hold_tns
	@for mode in $(MODE_NAMES); do for corner in $(MODE_CORNERS); do \
	  awk -v mode=$$$$mode -v corner=$$$$corner '{value[$$$$1] = $$$$2} \
	    END {printf "%-8s %-6s %10s %10s %10s %10s\n", mode, corner, value["setup_wns_ps"], value["setup_tns_ps"], value["hold_wns_ps"], value["hold_tns_ps"]}' \
	    $(BUILD)/$(1)/reports/modes_$$$${mode}_$$$${corner}.summary.rpt; done; done
endef

$(foreach mode,$(MODE_NAMES),$(foreach corner,$(MODE_CORNERS),$(eval $(call mode_timing,tile,$(mode),$(corner),$(LEF_FILES),$(call corner_libs,$(corner))))))
$(eval $(call mode_table,tile))

# Stream the final DEF with the kit's cell layouts
TILE_GDS_LIBS := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
$(BUILD)/tile/gds.sha: FORCE
	$(call stamp,flow/common/stream_gds.py,$(TILE_GDS_LIBS) $(LEF_FILES))

$(BUILD)/tile/final.gds: $(BUILD)/tile/gds.sha $(BUILD)/tile/finish.ok
	@echo "== tile GDS, log in $(BUILD)/tile/logs/gds.log"
	@$(PYTHON_EXE) flow/common/stream_gds.py --def $(BUILD)/tile/final.def --top $(TILE_TOP) \
	  --layer-map $(PLATFORM_DIR)/KLayout/asap7.lyt --lef $(LEF_FILES) --gds $(TILE_GDS_LIBS) \
	  --out $@ > $(BUILD)/tile/logs/gds.log 2>&1 \
	|| { tail -n 20 $(BUILD)/tile/logs/gds.log; exit 1; }

.PHONY: floorplan-tile place-tile timing-tile route-tile eco-tile gds-tile
floorplan-tile: $(BUILD)/tile/scan_swap.odb
place-tile: $(BUILD)/tile/detail_place.odb $(BUILD)/tile/timing.ok
timing-tile: $(BUILD)/tile/timing.ok
route-tile: $(BUILD)/tile/route.odb
eco-tile: $(BUILD)/tile/eco.odb
gds-tile: $(BUILD)/tile/final.gds

# Engine and the views of the tile
include flow/engine.mk

# Pictures of a stage, drawn by OpenROAD from its DEF
# (make build/flow/tile/detail_place.png)
VIEW_RUN = openroad -threads $(THREADS) -no_splash -exit
$(BUILD)/%.png: $(BUILD)/%.odb flow/common/picture.tcl
	@echo "== picture of $*"
	@FLOW_DEF=$(BUILD)/$*.def FLOW_IMAGE=$@ QT_QPA_PLATFORM=offscreen \
	$(VIEW_RUN) flow/common/picture.tcl > $(BUILD)/$*.png.log 2>&1

# Small pictures of the final layouts for the documents
doc/%_layout.png: $(BUILD)/%/final.odb flow/common/picture.tcl
	@echo "== small picture of $*"
	@FLOW_DEF=$(BUILD)/$*/final.def FLOW_IMAGE=$@ FLOW_IMAGE_WIDTH=700 QT_QPA_PLATFORM=offscreen \
	LEF_FILES="$(LEF_FILES) $(if $(filter engine,$*),$(TILE_LEF))" \
	$(VIEW_RUN) flow/common/picture.tcl > $(BUILD)/$*/small_picture.log 2>&1
	@convert $@ -colors 48 PNG8:$@

# Tile pin order for integration, from the final layout, checked against the
# tile's abstract
doc/conv_tile_pin_order.txt: $(BUILD)/tile/final.odb $(BUILD)/views/tile/$(TILE_TOP).lef flow/views/pin_order.py
	@python3 flow/views/pin_order.py --def $(BUILD)/tile/final.def --lef $(BUILD)/views/tile/$(TILE_TOP).lef --out $@

# The check must fail on an abstract with psum_in_data[5] moved by 0.5 um
.PHONY: pin-order-fault
pin-order-fault: $(BUILD)/tile/final.odb $(BUILD)/views/tile/$(TILE_TOP).lef
	@mkdir -p build/checks/pin_order
	@python3 tests/cases/views/move_lef_pin.py $(BUILD)/views/tile/$(TILE_TOP).lef 'psum_in_data[5]' 0.5 \
	  build/checks/pin_order/moved.lef
	@python3 flow/views/pin_order.py --def $(BUILD)/tile/final.def --lef build/checks/pin_order/moved.lef \
	  --out build/checks/pin_order/order.txt > build/checks/pin_order/fault.log; status=$$?; cat build/checks/pin_order/fault.log; \
	  if [ $$status -eq 1 ] && grep -q '^MISS psum_in_data\[5\]' build/checks/pin_order/fault.log; \
	  then echo "fault found as expected"; else echo "fault not found (exit $$status)"; exit 1; fi

# Checks
.PHONY: test ci ci-flow
test:
	bash tb/run_bench.sh

# Continuous integration: the README's test command
ci:
	bash tests/ci.sh

# Every level to GDS, the sign-off command and the project's own checks
.PHONY: signoff
signoff:
	bash tests/signoff.sh

ci-flow: $(BUILD)/tile/checks.ok
