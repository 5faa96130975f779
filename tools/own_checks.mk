# Checks across the levels

OWN_THREADS := 4
OWN_DIR := build/checks_own
OWN_PYTHON := python3 -B

# Timing sessions and the placed engine's netlist run in the layout tool, one
# corner a session
OWN_PNR_RUN = laypnr -threads $(OWN_THREADS) -no_splash -exit

# Final views of both levels, and their sign-off reports
OWN_TILE_FLOW := build/flow/tile
OWN_ENGINE_FLOW := build/flow/engine
OWN_TILE_SIGNOFF := build/signoff/tile
OWN_ENGINE_SIGNOFF := build/signoff/engine
OWN_ENGINE_PLACED := $(OWN_ENGINE_FLOW)/detail_place

# Limits of the specification: SLVT share, and the drop of each instance at
# 1.25 times the workload's power, analysed at the typical corner's supply
OWN_SLVT_LIMIT_PCT := 32
OWN_DROP_LIMIT_PCT := 3
OWN_DROP_POWER_SCALE := 1.25
OWN_SUPPLY_V := 0.7

# Thermal estimate: a 1 um grid, 2-D Gaussians of 25, 50 and 100 um for the
# lateral spreading, and the nearest keep-out's edge at most 20 um from the
# hottest spot at each. The search for the best place keeps the keep-out 5 um
# inside the tile's edges, clear of the pins.
OWN_THERMAL_GRID_UM := 1
OWN_THERMAL_SPREAD_UM := 25 50 100
OWN_THERMAL_TOLERANCE_UM := 20
OWN_THERMAL_CLEARANCE_UM := 5

# Stop on a missing input: FILES
define own_inputs
	@for file in $(1); do test -s $$file || { echo "missing $$file"; echo "FAIL: an input is missing"; exit 2; }; done
endef

# Pass only when a check fails on its bad input (exit 1), not when it cannot
# run, and only at the fault: LOG, then a pattern that the log must hold. It
# follows the check's pipe into tee on the same line.
own_expect_failure = status=$${PIPESTATUS[0]}; \
	if [ $$status -ne 1 ]; then echo "fault not found (exit $$status)"; exit 1; fi; \
	if ! grep -Eq '$(2)' $(1); then echo "failed, but not at the fault ($(2))"; exit 1; fi; \
	echo "fault found as expected"

define own_newline


endef

# Placed engine for development: its netlist and estimated parasitics,
# written again when the placement is newer. The placement is not a
# prerequisite, so these targets never start the engine's flow.
OWN_PLACED_NETLIST := $(OWN_DIR)/engine_placed/conv_engine.v
OWN_PLACED_SPEF := $(OWN_DIR)/engine_placed/conv_engine.spef
define own_placed_engine
	$(call own_inputs,$(OWN_ENGINE_PLACED).odb)
	@mkdir -p $(dir $(OWN_PLACED_NETLIST))
	@if [ ! -s $(OWN_PLACED_NETLIST) ] || [ $(OWN_ENGINE_PLACED).odb -nt $(OWN_PLACED_NETLIST) ] \
	  || [ checks/placed_engine.tcl -nt $(OWN_PLACED_NETLIST) ]; then \
	  PLACED_INPUT=$(OWN_ENGINE_PLACED).odb PLACED_NETLIST=$(OWN_PLACED_NETLIST) PLACED_SPEF=$(OWN_PLACED_SPEF) \
	  PLACED_LIBS="$(call corner_libs,SS)" \
	  $(OWN_PNR_RUN) -log $(dir $(OWN_PLACED_NETLIST))placed_engine.log checks/placed_engine.tcl > /dev/null \
	  || { tail -n 20 $(dir $(OWN_PLACED_NETLIST))placed_engine.log; exit 2; }; \
	  echo "placed engine netlist and estimated parasitics from $(OWN_ENGINE_PLACED).odb"; fi
endef

# Flat timing
FLAT_MODES := func shift capture
FLAT_CORNERS := SS FF

# One session: MODE, CORNER, ENGINE NETLIST, ENGINE SPEF, CLOCKS, FOLDER, OVERRIDES
define flat_session
	@FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_THREADS=$(OWN_THREADS) FLAT_LIBS="$(call corner_libs,$(2))" \
	FLAT_TILE_NETLIST=$(OWN_TILE_FLOW)/final.v FLAT_TILE_SPEF=$(OWN_TILE_FLOW)/final.spef \
	FLAT_ENGINE_NETLIST=$(3) FLAT_ENGINE_SPEF=$(4) FLAT_CLOCKS=$(5) FLAT_OUT=$(6) FLAT_SPEF_OVERRIDES="$(7)" \
	FLAT_SDC=constraints/engine_$(1).sdc \
	$(OWN_PNR_RUN) -log $(6)/$(1).$(2).log checks/flat_timing.tcl | grep --line-buffered '^flat timing'; \
	test $${PIPESTATUS[0]} -eq 0 || { tail -n 20 $(6)/$(1).$(2).log; echo "FAIL flat_timing: session $(1) $(2) could not run"; exit 2; }
endef

# Every session, then the verdict: ENGINE NETLIST, ENGINE SPEF, CLOCKS, FOLDER, MODES, CORNERS, OVERRIDES
define flat_timing
	@rm -rf $(4) && mkdir -p $(4)
	$(foreach corner,$(6),$(foreach mode,$(5),$(call flat_session,$(mode),$(corner),$(1),$(2),$(3),$(4),$(7))$(own_newline)))
	@$(OWN_PYTHON) checks/flat_budgets.py --tile-config signoff/tile.toml \
	  --sessions $(foreach corner,$(6),$(foreach mode,$(5),$(4)/$(mode).$(corner).tsv)) | tee $(4)/verdict.txt
endef

.PHONY: flat-timing flat-timing-placed flat-timing-fault

flat-timing:
	$(call own_inputs,$(OWN_ENGINE_FLOW)/final.v $(OWN_ENGINE_FLOW)/final.spef $(OWN_TILE_FLOW)/final.v $(OWN_TILE_FLOW)/final.spef)
	$(call flat_timing,$(OWN_ENGINE_FLOW)/final.v,$(OWN_ENGINE_FLOW)/final.spef,propagated,$(OWN_DIR)/flat,$(FLAT_MODES),$(FLAT_CORNERS),); \
	exit $${PIPESTATUS[0]}

# Development: the placed engine, its wires estimated and its clocks ideal
flat-timing-placed:
	$(call own_inputs,$(OWN_TILE_FLOW)/final.v $(OWN_TILE_FLOW)/final.spef)
	$(own_placed_engine)
	$(call flat_timing,$(OWN_PLACED_NETLIST),$(OWN_PLACED_SPEF),ideal,$(OWN_DIR)/flat_placed,$(FLAT_MODES),$(FLAT_CORNERS),); \
	exit $${PIPESTATUS[0]}

# Fault: u_tile_1_0 read with 0.3 pF more on its psum_in_data[0] net
flat-timing-fault:
	$(call own_inputs,$(OWN_TILE_FLOW)/final.v $(OWN_TILE_FLOW)/final.spef)
	$(own_placed_engine)
	@mkdir -p $(OWN_DIR)/flat_fault_input
	@$(OWN_PYTHON) tests/cases/own_checks/heavy_port_net.py $(OWN_TILE_FLOW)/final.spef $(OWN_DIR)/flat_fault_input/conv_tile.spef
	$(call flat_timing,$(OWN_PLACED_NETLIST),$(OWN_PLACED_SPEF),ideal,$(OWN_DIR)/flat_fault,func,SS,u_tile_1_0 $(OWN_DIR)/flat_fault_input/conv_tile.spef); \
	$(call own_expect_failure,$(OWN_DIR)/flat_fault/verdict.txt,^u_tile_1_0 +psum_in .*FAIL$$)

# The engine's timing with its tiles by their views on the listed paths,
# against flat timing's of the same paths. flat-timing writes the flat side.
VIEW_TOLERANCE_PS := 5
OWN_TILE_VIEWS := build/flow/views/tile

# One session: MODE, CORNER, FOLDER
define view_session
	@VIEW_MODE=$(1) VIEW_CORNER=$(2) VIEW_THREADS=$(OWN_THREADS) VIEW_OUT=$(3) \
	VIEW_LEFS="$(LEF_FILES) $(OWN_TILE_VIEWS)/conv_tile.lef" \
	VIEW_LIBS="$(call corner_libs,$(2)) $(OWN_TILE_VIEWS)/conv_tile_$(2).lib" \
	VIEW_ENGINE_DB=$(OWN_ENGINE_FLOW)/final.odb VIEW_ENGINE_SPEF=$(OWN_ENGINE_FLOW)/final.spef \
	VIEW_SDC=constraints/engine_$(1).sdc \
	$(OWN_PNR_RUN) -log $(3)/$(1).$(2).log checks/view_timing.tcl | grep --line-buffered '^view timing'; \
	test $${PIPESTATUS[0]} -eq 0 || { tail -n 20 $(3)/$(1).$(2).log; echo "FAIL view_agreement: session $(1) $(2) could not run"; exit 2; }
endef

VIEW_AGREEMENT = $(OWN_PYTHON) checks/view_agreement.py --tolerance-ps $(VIEW_TOLERANCE_PS)
VIEW_SESSIONS = $(foreach corner,$(FLAT_CORNERS),$(foreach mode,$(FLAT_MODES),$(mode).$(corner)))

.PHONY: view-agreement view-agreement-fault

view-agreement:
	$(call own_inputs,$(OWN_ENGINE_FLOW)/final.odb $(OWN_ENGINE_FLOW)/final.spef $(OWN_TILE_VIEWS)/conv_tile.lef \
	  $(foreach corner,$(FLAT_CORNERS),$(OWN_TILE_VIEWS)/conv_tile_$(corner).lib) \
	  $(foreach session,$(VIEW_SESSIONS),$(OWN_DIR)/flat/$(session).paths.tsv))
	@rm -rf $(OWN_DIR)/views && mkdir -p $(OWN_DIR)/views
	$(foreach corner,$(FLAT_CORNERS),$(foreach mode,$(FLAT_MODES),$(call view_session,$(mode),$(corner),$(OWN_DIR)/views)$(own_newline)))
	@$(VIEW_AGREEMENT) --views $(foreach session,$(VIEW_SESSIONS),$(OWN_DIR)/views/$(session).paths.tsv) \
	  --flat $(foreach session,$(VIEW_SESSIONS),$(OWN_DIR)/flat/$(session).paths.tsv) | tee $(OWN_DIR)/views/verdict.txt; \
	exit $${PIPESTATUS[0]}

# Fault: a flat setup slack 20 ps below the view-based one
view-agreement-fault:
	@mkdir -p $(OWN_DIR)/views_fault
	@$(VIEW_AGREEMENT) --views tests/cases/own_checks/view_paths/views.tsv --flat tests/cases/own_checks/view_paths/flat.tsv \
	  | tee $(OWN_DIR)/views_fault/verdict.txt; \
	$(call own_expect_failure,$(OWN_DIR)/views_fault/verdict.txt,^scan_out_ports +func +SS .*FAIL$$)

# Drop of each tile instance
INSTANCE_DROP = $(OWN_PYTHON) checks/instance_drop.py --tile-def $(OWN_TILE_FLOW)/final.def \
  --supply-v $(OWN_SUPPLY_V) --scale $(OWN_DROP_POWER_SCALE) --limit-pct $(OWN_DROP_LIMIT_PCT)

.PHONY: instance-drop instance-drop-placed instance-drop-fault

instance-drop:
	$(call own_inputs,$(OWN_ENGINE_SIGNOFF)/ir/VDD.voltage.csv $(OWN_ENGINE_SIGNOFF)/ir/VSS.voltage.csv \
	  $(OWN_ENGINE_FLOW)/final.def $(OWN_TILE_SIGNOFF)/report.json $(OWN_TILE_FLOW)/final.def)
	@$(INSTANCE_DROP) --engine-ir $(OWN_ENGINE_SIGNOFF)/ir --engine-def $(OWN_ENGINE_FLOW)/final.def \
	  --tile-report $(OWN_TILE_SIGNOFF)/report.json

# Development: the synthetic engine solution (a test input) over the placed
# engine, and the tile's own voltage files
instance-drop-placed:
	$(call own_inputs,$(OWN_TILE_SIGNOFF)/ir/VDD.voltage.csv $(OWN_TILE_SIGNOFF)/ir/VSS.voltage.csv \
	  $(OWN_ENGINE_PLACED).def $(OWN_TILE_FLOW)/final.def)
	@$(INSTANCE_DROP) --engine-ir tests/cases/own_checks/engine_ir --engine-def $(OWN_ENGINE_PLACED).def \
	  --tile-ir $(OWN_TILE_SIGNOFF)/ir

# Fault: the engine's VSS node of u_tile_1_1 at 2.4% of the supply, with the
# synthetic tile report, so that it runs without either level's sign-off
instance-drop-fault:
	$(call own_inputs,$(OWN_ENGINE_PLACED).def $(OWN_TILE_FLOW)/final.def)
	@mkdir -p $(OWN_DIR)/drop_fault
	@$(INSTANCE_DROP) --engine-ir tests/cases/own_checks/engine_ir_doctored --engine-def $(OWN_ENGINE_PLACED).def \
	  --tile-report tests/cases/own_checks/tile_report.json | tee $(OWN_DIR)/drop_fault/verdict.txt; \
	$(call own_expect_failure,$(OWN_DIR)/drop_fault/verdict.txt,^u_tile_1_1 +VSS .*FAIL$$)

# SLVT share of each level
SLVT_SHARE = $(OWN_PYTHON) checks/slvt_share.py --lef $(LEF_FILES) --limit-pct $(OWN_SLVT_LIMIT_PCT) --instances tile 8

.PHONY: slvt-share slvt-share-placed slvt-share-fault

slvt-share:
	$(call own_inputs,$(OWN_TILE_FLOW)/final.v $(OWN_TILE_FLOW)/synth.v $(OWN_ENGINE_FLOW)/final.v $(OWN_ENGINE_FLOW)/synth.v)
	@$(SLVT_SHARE) --level tile conv_tile $(OWN_TILE_FLOW)/final.v $(OWN_TILE_FLOW)/synth.v \
	  --level engine conv_engine $(OWN_ENGINE_FLOW)/final.v $(OWN_ENGINE_FLOW)/synth.v

# Development: the placed engine's netlist in place of its final one
slvt-share-placed:
	$(call own_inputs,$(OWN_TILE_FLOW)/final.v $(OWN_TILE_FLOW)/synth.v $(OWN_ENGINE_FLOW)/synth.v)
	$(own_placed_engine)
	@$(SLVT_SHARE) --level tile conv_tile $(OWN_TILE_FLOW)/final.v $(OWN_TILE_FLOW)/synth.v \
	  --level engine conv_engine $(OWN_PLACED_NETLIST) $(OWN_ENGINE_FLOW)/synth.v

# Fault: every second cell of the tile's final netlist made SLVT
slvt-share-fault:
	$(call own_inputs,$(OWN_TILE_FLOW)/final.v $(OWN_TILE_FLOW)/synth.v)
	@mkdir -p $(OWN_DIR)/slvt_fault
	@$(OWN_PYTHON) tests/cases/own_checks/slvt_heavy.py $(OWN_TILE_FLOW)/final.v $(OWN_DIR)/slvt_fault/conv_tile.v
	@$(SLVT_SHARE) --level tile conv_tile $(OWN_DIR)/slvt_fault/conv_tile.v $(OWN_TILE_FLOW)/synth.v \
	  | tee $(OWN_DIR)/slvt_fault/verdict.txt; \
	$(call own_expect_failure,$(OWN_DIR)/slvt_fault/verdict.txt,^tile +final .*FAIL$$)

# Thermal estimate
THERMAL = $(OWN_PYTHON) checks/thermal.py --tile-def $(OWN_TILE_FLOW)/final.def --lef $(LEF_FILES) \
  --grid-um $(OWN_THERMAL_GRID_UM) --spreading-um $(OWN_THERMAL_SPREAD_UM) --tolerance-um $(OWN_THERMAL_TOLERANCE_UM) \
  --clearance-um $(OWN_THERMAL_CLEARANCE_UM)
THERMAL_FINAL_INPUTS = $(OWN_ENGINE_FLOW)/final.def $(OWN_ENGINE_SIGNOFF)/power/instances.tsv \
  $(OWN_TILE_FLOW)/final.def $(OWN_TILE_SIGNOFF)/power/instances.tsv
THERMAL_FINAL = $(THERMAL) --engine-def $(OWN_ENGINE_FLOW)/final.def --engine-power $(OWN_ENGINE_SIGNOFF)/power/instances.tsv \
  --tile-power $(OWN_TILE_SIGNOFF)/power/instances.tsv

.PHONY: thermal thermal-placed thermal-fault thermal-fault-keepout

thermal:
	$(call own_inputs,$(THERMAL_FINAL_INPUTS))
	@$(THERMAL_FINAL) --search --png $(OWN_DIR)/thermal/engine_power.png

# Development: the tiles alone over the placed engine
thermal-placed:
	$(call own_inputs,$(OWN_ENGINE_PLACED).def $(OWN_TILE_FLOW)/final.def $(OWN_TILE_SIGNOFF)/power/instances.tsv)
	@$(THERMAL) --engine-def $(OWN_ENGINE_PLACED).def --tiles-only \
	  --tile-power $(OWN_TILE_SIGNOFF)/power/instances.tsv --png $(OWN_DIR)/thermal_placed/engine_power.png

# Fault: a doctored engine power file whose north band draws 0.1 mW a cell at
# its western end, over a stand-in tile power map in proportion to cell area,
# so that it runs without either level's sign-off
thermal-fault:
	$(call own_inputs,$(OWN_ENGINE_PLACED).def $(OWN_TILE_FLOW)/final.def)
	@mkdir -p $(OWN_DIR)/thermal_fault
	@$(OWN_PYTHON) tests/cases/own_checks/hot_band.py $(OWN_ENGINE_PLACED).def $(OWN_DIR)/thermal_fault/engine_instances.tsv
	@$(OWN_PYTHON) tests/cases/own_checks/area_power.py $(OWN_TILE_FLOW)/final.def $(OWN_DIR)/thermal_fault/tile_instances.tsv \
	  --lef $(LEF_FILES)
	@$(THERMAL) --engine-def $(OWN_ENGINE_PLACED).def --engine-power $(OWN_DIR)/thermal_fault/engine_instances.tsv \
	  --tile-power $(OWN_DIR)/thermal_fault/tile_instances.tsv --png $(OWN_DIR)/thermal_fault/engine_power.png \
	  | tee $(OWN_DIR)/thermal_fault/verdict.txt; \
	$(call own_expect_failure,$(OWN_DIR)/thermal_fault/verdict.txt,^FAIL thermal: the nearest keep-out)

# Fault: the final inputs with the tile's keep-out moved back to the place it
# had before the estimate, which misses at the shortest length only
thermal-fault-keepout:
	$(call own_inputs,$(THERMAL_FINAL_INPUTS))
	@mkdir -p $(OWN_DIR)/thermal_fault_keepout
	@sed -f tests/cases/own_checks/former_keepout.sed $(OWN_TILE_FLOW)/final.def > $(OWN_DIR)/thermal_fault_keepout/tile.def
	@$(THERMAL_FINAL) --tile-def $(OWN_DIR)/thermal_fault_keepout/tile.def \
	  --png $(OWN_DIR)/thermal_fault_keepout/engine_power.png | tee $(OWN_DIR)/thermal_fault_keepout/verdict.txt; \
	$(call own_expect_failure,$(OWN_DIR)/thermal_fault_keepout/verdict.txt,^MISS 25 um: the nearest keep-out)

# Pictures for the documents: the heat map at each length with the eight
# keep-outs, drawn whether the check passes or not, and the routed tile with
# its keep-out marked
doc/engine_heat_map.png: FORCE
	$(call own_inputs,$(THERMAL_FINAL_INPUTS))
	@mkdir -p $(OWN_DIR)
	@$(THERMAL_FINAL) --png $@ > $(OWN_DIR)/engine_heat_map.log; status=$$?; tail -n 6 $(OWN_DIR)/engine_heat_map.log; \
	test $$status -le 1

doc/tile_layout_keepout.png: FORCE
	$(call own_inputs,$(OWN_TILE_FLOW)/final.def)
	@mkdir -p $(OWN_DIR)
	@PICTURE_DEF=$(OWN_TILE_FLOW)/final.def PICTURE_IMAGE=$@ PICTURE_WIDTH=900 LEF_FILES="$(LEF_FILES)" \
	QT_QPA_PLATFORM=offscreen $(VIEW_RUN) checks/keepout_picture.tcl > $(OWN_DIR)/tile_layout_keepout.log 2>&1 \
	|| { tail -n 20 $(OWN_DIR)/tile_layout_keepout.log; exit 1; }
	@grep -E '^(keep-out|picture) ' $(OWN_DIR)/tile_layout_keepout.log
