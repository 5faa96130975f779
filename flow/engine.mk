# Engine and views build

# Views of a hardened level: its abstract and one timing view a corner, each
# corner written in a session of its own, from constraints without port
# drivers
VIEW_CORNERS := SS TT FF
VIEW_LEF_CORNER := SS

# One corner's view: LEVEL, TOP, SOURCE CHECKPOINT, SDC, CORNER. A level
# that holds hardened blocks names their abstracts in VIEW_BLOCK_LEFS_LEVEL
# and their views of a corner in VIEW_BLOCK_LIBS_LEVEL_CORNER.
# VIEW_TIMING_LEVEL names the timing setting that the level's views are
# written with. Both levels' views time a cell's inputs that carry one signal
# one by one, as sign-off and flat timing do. With the layout stages' setting,
# the tile's views read the hold of psum_in of u_tile_0_0 7.5 ps tighter than
# flat timing on release build 11.
VIEW_TIMING_tile := $(PNR_TIMING_HOOK)
VIEW_TIMING_engine := $(PNR_TIMING_HOOK)
define level_view
$(BUILD)/views/$(1)/$(2)_$(5).sha: FORCE $(VIEW_BLOCK_LEFS_$(1)) $(VIEW_BLOCK_LIBS_$(1)_$(5))
	$$(call stamp,flow/views/views.tcl $(call stage_sources,flow/views/views.tcl) $(VIEW_TIMING_$(1)) $(CONSTRAINTS_$(1)) $(VIEW_BLOCK_LEFS_$(1)) $(VIEW_BLOCK_LIBS_$(1)_$(5)),$$(SETTINGS) corner=$(5) corner_libs=$$(call corner_libs,$(5)) source=$(3) sdc=$(4))

$(BUILD)/views/$(1)/$(2)_$(5).lib: $(BUILD)/views/$(1)/$(2)_$(5).sha $(3)
	@mkdir -p $(BUILD)/views/$(1)/logs $(BUILD)/views/$(1)/reports
	@echo "== $(1) views, corner $(5), log in $(BUILD)/views/$(1)/logs/views_$(5).log"
	@FLOW_LEVEL=$(1) FLOW_STAGE=views_$(5) FLOW_DIR=$(BUILD)/views/$(1) FLOW_INPUT=$(3) FLOW_SDC=$(4) \
	FLOW_VIEW_TIMING="$(VIEW_TIMING_$(1))" FLOW_CORNER=$(5) FLOW_LEF=$(if $(filter $(5),$(VIEW_LEF_CORNER)),$(BUILD)/views/$(1)/$(2).lef) \
	LEF_FILES="$$(LEF_FILES) $(VIEW_BLOCK_LEFS_$(1))" LIB_FILES="$$(call corner_libs,$(5)) $(VIEW_BLOCK_LIBS_$(1)_$(5))" \
	$$(PNR_RUN) -log $(BUILD)/views/$(1)/logs/views_$(5).log flow/views/views.tcl > /dev/null \
	|| { tail -n 20 $(BUILD)/views/$(1)/logs/views_$(5).log; exit 1; }
endef

# Every view of a level: LEVEL, TOP, SOURCE CHECKPOINT, SDC
define level_views
$(foreach corner,$(VIEW_CORNERS),$(eval $(call level_view,$(1),$(2),$(3),$(4),$(corner))))

$(BUILD)/views/$(1)/$(2).lef: $(BUILD)/views/$(1)/$(2)_$(VIEW_LEF_CORNER).lib

.PHONY: views-$(1)
views-$(1): $(BUILD)/views/$(1)/$(2).lef $(foreach corner,$(VIEW_CORNERS),$(BUILD)/views/$(1)/$(2)_$(corner).lib)
endef

# The tile's views come from the routed tile, timed from its extracted wires
# and its built clock tree
TILE_VIEW_SOURCE ?= $(BUILD)/tile/final.odb
TILE_VIEW_SDC := constraints/tile_views.sdc
$(eval $(call level_views,tile,$(TILE_TOP),$(TILE_VIEW_SOURCE),$(TILE_VIEW_SDC)))

TILE_LEF := $(BUILD)/views/tile/$(TILE_TOP).lef
TILE_SLOW_LIB := $(BUILD)/views/tile/$(TILE_TOP)_SS.lib
TILE_VIEWS := $(TILE_LEF) $(TILE_SLOW_LIB)

# Engine level
ENGINE_TOP := conv_engine
ENGINE_RTL := $(call design_files,designs/engine.json)
ENGINE_SDC := constraints/engine_flow.sdc
ENGINE_TIMING_SDC := constraints/engine_func.sdc
CONSTRAINTS_engine := $(wildcard constraints/common.sdc constraints/drivers.sdc constraints/budgets.sdc constraints/engine_*.sdc)

# Every engine step reads the tile's abstract and slow view after the kit's
ENGINE_LEFS = $(LEF_FILES) $(TILE_LEF)
ENGINE_LIBS = $(LIB_FILES) $(TILE_SLOW_LIB)

# Engine synthesis, with the tile as a black box timed by its slow view. The
# engine has its own script, because the tile's counts neither skip black
# boxes nor split flops by clock domain.
ENGINE_SYNTH_SCRIPT := tools/synth_engine.tcl
ENGINE_SYNTH_RUN = $(subst tools/synth.tcl,$(ENGINE_SYNTH_SCRIPT),$(SYNTH_RUN))

$(BUILD)/engine/synth.sha: FORCE $(TILE_SLOW_LIB)
	$(call stamp,$(ENGINE_RTL) $(CONSTRAINTS_engine) $(ENGINE_SYNTH_SCRIPT) $(TILE_SLOW_LIB),$(SETTINGS) top=$(ENGINE_TOP) sdc=$(ENGINE_SDC) boxes=$(TILE_TOP) $(SYNTH_FIGURES_engine) $(SYNTH_EFFORT_engine))

$(BUILD)/engine/synth.v: $(BUILD)/engine/synth.sha
	@mkdir -p $(BUILD)/engine/logs
	@echo "== synthesis of $(ENGINE_TOP), log in $(BUILD)/engine/logs/synth.log"
	@SYNTH_TOP=$(ENGINE_TOP) SYNTH_DIR=$(BUILD)/engine SYNTH_RTL="$(ENGINE_RTL)" SYNTH_SDC=$(ENGINE_SDC) \
	SYNTH_BLACKBOXES="$(TILE_TOP)" SYNTH_LIBS="$(ENGINE_LIBS)" SYNTH_LEFS="$(LEF_FILES)" \
	SYNTH_DONT_USE="$(DONT_USE)" SYNTH_FIGURES="$(SYNTH_FIGURES_engine)" SYNTH_EFFORT=$(SYNTH_EFFORT_engine) \
	$(ENGINE_SYNTH_RUN) > $(BUILD)/engine/logs/synth.log 2>&1 \
	|| { tail -n 20 $(BUILD)/engine/logs/synth.log; exit 1; }
	@cat $(BUILD)/engine/synth_counts.txt

.PHONY: synth-engine
synth-engine: $(BUILD)/engine/synth.v

# One engine stage: STAGE, PREVIOUS CHECKPOINT, SDC, RESULT and any further
# views it reads. Stamped like the tile's, with the region procedures, the
# package that gives the chain counts and the tile's views added.
ENGINE_FLOW_FILES = $(call stage_sources,flow/engine/$(1).tcl) rtl/conv_pkg.sv
define engine_stage
$(BUILD)/engine/$(1).sha: FORCE $(TILE_VIEWS) $(5)
	$$(call stamp,flow/engine/$(1).tcl $(ENGINE_FLOW_FILES) $(CONSTRAINTS_engine) $(TILE_VIEWS) $(5),$$(SETTINGS) sdc=$(3))

$(BUILD)/engine/$(1).$(4): $(BUILD)/engine/$(1).sha $(2)
	@mkdir -p $(BUILD)/engine/logs $(BUILD)/engine/reports
	@echo "== engine $(1), log in $(BUILD)/engine/logs/$(1).log"
	@FLOW_LEVEL=engine FLOW_STAGE=$(1) FLOW_DIR=$(BUILD)/engine FLOW_INPUT=$(2) FLOW_SDC=$(3) \
	LEF_FILES="$$(ENGINE_LEFS)" LIB_FILES="$$(ENGINE_LIBS)" \
	$$(PNR_RUN) -log $(BUILD)/engine/logs/$(1).log flow/engine/$(1).tcl > /dev/null \
	|| { tail -n 20 $(BUILD)/engine/logs/$(1).log; exit 1; }
endef

$(eval $(call engine_stage,floorplan,$(BUILD)/engine/synth.v,$(ENGINE_SDC),odb))
$(eval $(call engine_stage,pdn,$(BUILD)/engine/floorplan.odb,$(ENGINE_SDC),odb))
$(eval $(call engine_stage,scan_swap,$(BUILD)/engine/pdn.odb,$(ENGINE_SDC),odb))
$(eval $(call engine_stage,global_place,$(BUILD)/engine/scan_swap.odb,$(ENGINE_SDC),odb))
$(eval $(call engine_stage,scan_stitch,$(BUILD)/engine/global_place.odb,$(ENGINE_SDC),odb))
$(eval $(call engine_stage,detail_place,$(BUILD)/engine/scan_stitch.odb,$(ENGINE_SDC),odb))
$(eval $(call engine_stage,timing,$(BUILD)/engine/detail_place.odb,$(ENGINE_TIMING_SDC),ok))

# Clock trees, routing and the final views. These stages time the slow and
# the fast corner together, the tiles by their views of each, and repair with
# the flow SDC, whose scan enable is left free so that shift paths get hold
# repair too. The finish stage writes final.odb, final.def, final.v and
# final.spef. The tree builder's own options come from the tool include.
TILE_FAST_LIB := $(BUILD)/views/tile/$(TILE_TOP)_FF.lib
ENGINE_FAST_LIBS = $(call corner_libs,FF) $(TILE_FAST_LIB)
ENGINE_LATE_STAGES := cts route eco finish
$(foreach stage,$(ENGINE_LATE_STAGES),$(BUILD)/engine/$(stage).sha): private SETTINGS += fast_libs=$(ENGINE_FAST_LIBS) cts=$(CTS_OPTIONS_engine)
$(BUILD)/engine/cts.odb $(BUILD)/engine/route.odb $(BUILD)/engine/eco.odb $(BUILD)/engine/finish.ok: export FLOW_FAST_LIBS = $(ENGINE_FAST_LIBS)
$(BUILD)/engine/cts.odb: export FLOW_CTS_OPTIONS = $(CTS_OPTIONS_engine)

# The ECO stage repairs what the extracted wires of the routed engine miss
# in the functional mode as sign-off reads it
$(eval $(call engine_stage,cts,$(BUILD)/engine/detail_place.odb,$(ENGINE_SDC),odb,$(TILE_FAST_LIB)))
$(eval $(call engine_stage,route,$(BUILD)/engine/cts.odb,$(ENGINE_SDC),odb,$(TILE_FAST_LIB)))
$(eval $(call engine_stage,eco,$(BUILD)/engine/route.odb,$(ENGINE_TIMING_SDC),odb,$(TILE_FAST_LIB)))
$(eval $(call engine_stage,finish,$(BUILD)/engine/eco.odb,$(ENGINE_SDC),ok,$(TILE_FAST_LIB)))

# Final timing of each sign-off mode at each corner, the tiles by their views
# of that corner
$(foreach mode,$(MODE_NAMES),$(foreach corner,$(MODE_CORNERS),$(eval $(call mode_timing,engine,$(mode),$(corner),$(ENGINE_LEFS),$(call corner_libs,$(corner)) $(BUILD)/views/tile/$(TILE_TOP)_$(corner).lib))))
$(eval $(call mode_table,engine))

# Stream the final DEF with the kit's cell layouts and the tile's GDS. The
# tile's copy leaves out the kit's cells and the vias that the engine's DEF
# defines too, which the stream would otherwise take twice.
ENGINE_TILE_GDS := $(BUILD)/engine/tile_cells.gds
$(BUILD)/engine/gds.sha: FORCE
	$(call stamp,flow/common/stream_gds.py flow/engine/tile_gds.py $(BUILD)/tile/final.gds,$(TILE_GDS_LIBS) $(ENGINE_LEFS))

$(ENGINE_TILE_GDS): $(BUILD)/engine/gds.sha $(BUILD)/engine/finish.ok $(BUILD)/tile/final.gds
	@echo "== tile cells for the engine GDS, log in $(BUILD)/engine/logs/tile_gds.log"
	@$(PYTHON_EXE) flow/engine/tile_gds.py --gds $(BUILD)/tile/final.gds --top $(TILE_TOP) --kit $(TILE_GDS_LIBS) \
	  --def $(BUILD)/engine/final.def --layer-map $(PLATFORM_DIR)/KLayout/asap7.lyt --lef $(ENGINE_LEFS) \
	  --out $@ > $(BUILD)/engine/logs/tile_gds.log 2>&1 \
	|| { tail -n 20 $(BUILD)/engine/logs/tile_gds.log; exit 1; }

$(BUILD)/engine/final.gds: $(ENGINE_TILE_GDS)
	@echo "== engine GDS, log in $(BUILD)/engine/logs/gds.log"
	@$(PYTHON_EXE) flow/common/stream_gds.py --def $(BUILD)/engine/final.def --top $(ENGINE_TOP) \
	  --layer-map $(PLATFORM_DIR)/KLayout/asap7.lyt --lef $(ENGINE_LEFS) --gds $(TILE_GDS_LIBS) $(ENGINE_TILE_GDS) \
	  --out $@ > $(BUILD)/engine/logs/gds.log 2>&1 \
	|| { tail -n 20 $(BUILD)/engine/logs/gds.log; exit 1; }

.PHONY: cts-engine route-engine eco-engine finish-engine gds-engine
cts-engine: $(BUILD)/engine/cts.odb
route-engine: $(BUILD)/engine/route.odb
eco-engine: $(BUILD)/engine/eco.odb
finish-engine: $(BUILD)/engine/finish.ok
gds-engine: $(BUILD)/engine/final.gds

# The finish stage writes these beside its mark
$(BUILD)/engine/final.odb $(BUILD)/engine/final.def: $(BUILD)/engine/finish.ok ;

# The engine's own views for the level above, from the routed engine, with
# the tiles by their views of each corner
ENGINE_VIEW_SDC ?= constraints/engine_views.sdc
VIEW_BLOCK_LEFS_engine := $(TILE_LEF)
$(foreach corner,$(VIEW_CORNERS),$(eval VIEW_BLOCK_LIBS_engine_$(corner) := $(BUILD)/views/tile/$(TILE_TOP)_$(corner).lib))
$(eval $(call level_views,engine,$(ENGINE_TOP),$(BUILD)/engine/final.odb,$(ENGINE_VIEW_SDC)))

# Static drop from the bumps to the tile pins, at the typical corner that
# sign-off's power takes. Each tile draws 20 mW: 14 mW measured on the placed
# tile at TT with half its nets toggling, and 6 mW for its clock tree and
# repair, which the placed tile has not got yet.
ENGINE_IR_TILE_POWER_MW := 20
ENGINE_IR_SUPPLY_V := 0.7
ENGINE_IR_LIBS = $(call corner_libs,TT) $(BUILD)/views/tile/$(TILE_TOP)_TT.lib

$(BUILD)/engine/ir.sha: FORCE $(TILE_LEF) $(BUILD)/views/tile/$(TILE_TOP)_TT.lib
	$(call stamp,flow/engine/ir.tcl $(call stage_sources,flow/engine/ir.tcl) rtl/conv_pkg.sv $(CONSTRAINTS_engine) $(TILE_LEF) $(BUILD)/views/tile/$(TILE_TOP)_TT.lib,$(SETTINGS) sdc=$(ENGINE_TIMING_SDC) tile_mw=$(ENGINE_IR_TILE_POWER_MW) supply=$(ENGINE_IR_SUPPLY_V))

$(BUILD)/engine/ir.ok: $(BUILD)/engine/ir.sha $(BUILD)/engine/detail_place.odb
	@mkdir -p $(BUILD)/engine/logs $(BUILD)/engine/reports
	@echo "== engine ir, log in $(BUILD)/engine/logs/ir.log"
	@FLOW_LEVEL=engine FLOW_STAGE=ir FLOW_DIR=$(BUILD)/engine FLOW_INPUT=$(BUILD)/engine/detail_place.odb \
	FLOW_SDC=$(ENGINE_TIMING_SDC) LEF_FILES="$(ENGINE_LEFS)" LIB_FILES="$(ENGINE_IR_LIBS)" \
	FLOW_TILE_POWER_MW=$(ENGINE_IR_TILE_POWER_MW) FLOW_SUPPLY_V=$(ENGINE_IR_SUPPLY_V) \
	$(PNR_RUN) -log $(BUILD)/engine/logs/ir.log flow/engine/ir.tcl > /dev/null \
	|| { tail -n 20 $(BUILD)/engine/logs/ir.log; exit 1; }

.PHONY: floorplan-engine place-engine timing-engine ir-engine
floorplan-engine: $(BUILD)/engine/pdn.odb
place-engine: $(BUILD)/engine/detail_place.odb $(BUILD)/engine/timing.ok
timing-engine: $(BUILD)/engine/timing.ok
ir-engine: $(BUILD)/engine/ir.ok

# Floorplan and scan check of the placed levels: utilization, keep-out, pin
# sides and layers, routing layers, tile orientation, offsets to the bumps and
# the scan chains. Exit 1 is a miss, exit 2 a check that could not run.
FLOORPLAN_CHECK = python3 flow/check/check_floorplan.py --package rtl/conv_pkg.sv
FLOORPLAN_TILE_INPUTS = --def $(BUILD)/tile/detail_place.def --settings $(BUILD)/tile/reports/floorplan.rpt \
  --lef $(LEF_FILES)
FLOORPLAN_CASES := tests/cases/floorplan
FLOORPLAN_SCRATCH := build/checks/floorplan

.PHONY: check-floorplan check-floorplan-tile check-floorplan-engine check-floorplan-fault check-floorplan-engine-fault
check-floorplan: check-floorplan-tile check-floorplan-engine

check-floorplan-tile: $(BUILD)/tile/detail_place.odb
	@echo "== floorplan check of the tile"
	@$(FLOORPLAN_CHECK) --level tile $(FLOORPLAN_TILE_INPUTS) --chains $(BUILD)/tile/scan_chains.txt

check-floorplan-engine: $(BUILD)/engine/detail_place.odb $(BUILD)/tile/detail_place.odb
	@echo "== floorplan check of the engine"
	@$(FLOORPLAN_CHECK) --level engine --def $(BUILD)/engine/detail_place.def \
	  --settings $(BUILD)/engine/reports/floorplan.rpt --lef $(ENGINE_LEFS) \
	  --chains $(BUILD)/engine/scan_chains.txt --tile-chains $(BUILD)/tile/scan_chains.txt

# The check must find each planted fault, and for the reason planted
check-floorplan-fault: $(BUILD)/tile/detail_place.odb
	@mkdir -p $(FLOORPLAN_SCRATCH)
	@echo "== floorplan check of a tile with a moved pin"
	@sed -f $(FLOORPLAN_CASES)/tile_moved_pin.sed $(BUILD)/tile/detail_place.def > $(FLOORPLAN_SCRATCH)/moved_pin.def
	@$(FLOORPLAN_CHECK) --level tile $(FLOORPLAN_TILE_INPUTS) --def $(FLOORPLAN_SCRATCH)/moved_pin.def \
	  > $(FLOORPLAN_SCRATCH)/moved_pin.log; status=$$?; cat $(FLOORPLAN_SCRATCH)/moved_pin.log; \
	  if [ $$status -eq 1 ] && grep -q "^MISS each south pin at its north twin's x: psum_out_data\[5\]" $(FLOORPLAN_SCRATCH)/moved_pin.log; \
	  then echo "fault found as expected"; else echo "fault not found (exit $$status)"; exit 1; fi
	@echo "== floorplan check of a tile with a wrong keep-out setting"
	@$(FLOORPLAN_CHECK) --level tile $(FLOORPLAN_TILE_INPUTS) --settings $(FLOORPLAN_CASES)/tile_wrong_keepout.rpt \
	  > $(FLOORPLAN_SCRATCH)/wrong_keepout.log; status=$$?; cat $(FLOORPLAN_SCRATCH)/wrong_keepout.log; \
	  if [ $$status -eq 1 ] && grep -q "^MISS settings keep-out 8.000 x 8.000 um" $(FLOORPLAN_SCRATCH)/wrong_keepout.log; \
	  then echo "fault found as expected"; else echo "fault not found (exit $$status)"; exit 1; fi

# The engine check must find a channel wider than 10 um: the north tile row
# moved up by one 2.16 um step
check-floorplan-engine-fault: $(BUILD)/engine/detail_place.odb $(BUILD)/tile/detail_place.odb
	@mkdir -p $(FLOORPLAN_SCRATCH)
	@echo "== floorplan check of an engine with the north tiles moved up"
	@python3 $(FLOORPLAN_CASES)/move_tiles.py $(BUILD)/engine/detail_place.def 2.16 \
	  $(FLOORPLAN_SCRATCH)/wide_channel.def u_tile_0_0 u_tile_0_1
	@$(FLOORPLAN_CHECK) --level engine --def $(FLOORPLAN_SCRATCH)/wide_channel.def \
	  --settings $(BUILD)/engine/reports/floorplan.rpt --lef $(ENGINE_LEFS) \
	  --chains $(BUILD)/engine/scan_chains.txt --tile-chains $(BUILD)/tile/scan_chains.txt \
	  > $(FLOORPLAN_SCRATCH)/wide_channel.log; status=$$?; cat $(FLOORPLAN_SCRATCH)/wide_channel.log; \
	  if [ $$status -eq 1 ] && grep -q "^MISS 10 channels between tiles, each at most 10 um: u_tile_0_0 / u_tile_1_0 1[0-9.]* um" $(FLOORPLAN_SCRATCH)/wide_channel.log; \
	  then echo "fault found as expected"; else echo "fault not found (exit $$status)"; exit 1; fi

# Pictures of an engine stage, with the tile's abstract
# (make build/flow/engine/detail_place.png)
$(BUILD)/engine/%.png: $(BUILD)/engine/%.odb flow/common/picture.tcl
	@echo "== picture of engine $*"
	@FLOW_DEF=$(BUILD)/engine/$*.def FLOW_IMAGE=$@ LEF_FILES="$(ENGINE_LEFS)" QT_QPA_PLATFORM=offscreen \
	$(VIEW_RUN) flow/common/picture.tcl > $(BUILD)/engine/$*.png.log 2>&1

include flow/views.mk
