# Engine hand-off views

# Every session of the hand-off runs on four threads. Set per target, so that
# no stage upstream sees another setting and builds again.
VIEWS_THREADS := 4
VIEWS_DIR := $(BUILD)/views/engine
HANDOFF := $(VIEWS_DIR)/handoff
VIEWS_MODE_DIR := $(VIEWS_DIR)/modes
VIEWS_COMPARE_DIR := $(VIEWS_DIR)/compare
VIEWS_CASES := tests/cases/views
VIEWS_SCRATCH := $(VIEWS_DIR)/faults
$(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(ENGINE_TOP)_$(corner).lib): private THREADS := $(VIEWS_THREADS)

# Each view session also writes the SPEF that it timed from
VIEWS_SPEFS := $(foreach corner,$(VIEW_CORNERS),$(BUILD)/views/tile/$(TILE_TOP)_$(corner).spef $(VIEWS_DIR)/$(ENGINE_TOP)_$(corner).spef)
$(VIEWS_SPEFS): %.spef: %.lib
	@test -s $@ || { echo "the view session did not write $@"; exit 1; }

# Abstract: the tool's abstract with the supply straps on M8 and M9 as pins,
# obstructions on M1 to M7 only, and the monitor keep-outs open on M1 to M4,
# and on M5 to M7 wherever no wire of the engine or the tile crosses them
$(HANDOFF)/$(ENGINE_TOP).lef: $(VIEWS_DIR)/$(ENGINE_TOP).lef $(BUILD)/engine/final.def $(BUILD)/tile/final.def $(TILE_LEF) flow/views/abstract.py
	@mkdir -p $(@D) $(VIEWS_DIR)/logs
	@echo "== engine abstract for the chip, log in $(VIEWS_DIR)/logs/abstract.log"
	@$(PYTHON_EXE) -B flow/views/abstract.py --lef $< --def $(BUILD)/engine/final.def --tile-def $(BUILD)/tile/final.def \
	  --lefs $(LEF_FILES) --tile-lef $(TILE_LEF) \
	  --tile-master $(TILE_TOP) --out $@ > $(VIEWS_DIR)/logs/abstract.log 2>&1 \
	|| { tail -n 20 $(VIEWS_DIR)/logs/abstract.log; exit 1; }
	@tail -n 1 $(VIEWS_DIR)/logs/abstract.log

# The abstract over the keep-out that takes the monitor
doc/engine_keepout_access.png: $(HANDOFF)/$(ENGINE_TOP).lef flow/views/access_picture.py
	$(PYTHON_EXE) -B flow/views/access_picture.py --lef $< --log $(VIEWS_DIR)/logs/abstract.log \
	  --instance u_tile_2_0 --out $@

# Read the abstract back: pins, supply pins and the keep-out openings
ABSTRACT_TEST = $(PYTHON_EXE) -B tests/views/test_abstract.py --netlist $(BUILD)/engine/final.v \
  --def $(BUILD)/engine/final.def --tile-settings $(BUILD)/tile/reports/floorplan.rpt \
  --tile-def $(BUILD)/tile/final.def --lefs $(LEF_FILES) --tile-lef $(TILE_LEF) \
  --top $(ENGINE_TOP) --tile-master $(TILE_TOP)

$(VIEWS_DIR)/abstract_test.ok: $(HANDOFF)/$(ENGINE_TOP).lef $(TILE_LEF) tests/views/test_abstract.py
	@echo "== engine abstract read back"
	@$(ABSTRACT_TEST) --lef $< | tee $(VIEWS_DIR)/logs/abstract_test.log; test $${PIPESTATUS[0]} -eq 0
	@touch $@

# Timing views, netlists, parasitics and the layout as written
$(foreach corner,$(VIEW_CORNERS),$(HANDOFF)/$(ENGINE_TOP)_$(corner).lib): $(HANDOFF)/%: $(VIEWS_DIR)/%
	@mkdir -p $(@D)
	cp $< $@
$(foreach corner,$(VIEW_CORNERS),$(HANDOFF)/$(ENGINE_TOP)_$(corner).spef): $(HANDOFF)/%: $(VIEWS_DIR)/%
	@mkdir -p $(@D)
	cp $< $@
$(foreach corner,$(VIEW_CORNERS),$(HANDOFF)/$(TILE_TOP)_$(corner).spef): $(HANDOFF)/%: $(BUILD)/views/tile/%
	@mkdir -p $(@D)
	cp $< $@
$(HANDOFF)/$(ENGINE_TOP).v: $(BUILD)/engine/final.odb
	@mkdir -p $(@D)
	cp $(BUILD)/engine/final.v $@
$(HANDOFF)/$(TILE_TOP).v: $(BUILD)/tile/final.v
	@mkdir -p $(@D)
	cp $< $@
$(HANDOFF)/$(ENGINE_TOP).gds: $(BUILD)/engine/final.gds
	@mkdir -p $(@D)
	cp $< $@

# Constraints of each mode at each corner, flattened into one file with the
# port budgets' mean clock arrival (or any reference register's arrival) as
# numbers, then read back in a session of their own to show that no port is
# timed looser: MODE, CORNER
VIEWS_MODES := func shift capture
VIEWS_MODE_FILES = flow/views/mode_sdc.tcl flow/common/setup.tcl $(CONSTRAINTS_engine)
define mode_sdc
$(VIEWS_MODE_DIR)/$(1)_$(2).sha: FORCE
	$$(call stamp,$(VIEWS_MODE_FILES),$$(SETTINGS) corner_libs=$$(call corner_libs,$(2)))

$(HANDOFF)/$(ENGINE_TOP)_$(1)_$(2).sdc: $(VIEWS_MODE_DIR)/$(1)_$(2).sha $(BUILD)/engine/final.odb $(VIEWS_DIR)/$(ENGINE_TOP)_$(2).spef $(BUILD)/views/tile/$(TILE_TOP)_$(2).lib
	@mkdir -p $(HANDOFF) $(VIEWS_MODE_DIR)/logs
	@echo "== engine constraints of mode $(1) at $(2), log in $(VIEWS_MODE_DIR)/logs/$(1)_$(2).log"
	@FLOW_LEVEL=engine FLOW_STAGE=$(1)_$(2) FLOW_DIR=$(VIEWS_MODE_DIR) FLOW_INPUT=$(BUILD)/engine/final.odb \
	FLOW_SPEF=$(VIEWS_DIR)/$(ENGINE_TOP)_$(2).spef FLOW_SDC=constraints/engine_$(1).sdc FLOW_MODE=$(1) FLOW_CORNER=$(2) \
	FLOW_FLAT_SDC=$(VIEWS_MODE_DIR)/$(ENGINE_TOP)_$(1)_$(2).sdc FLOW_SLACKS=$(VIEWS_MODE_DIR)/$(1)_$(2).slacks.tsv \
	LEF_FILES="$$(ENGINE_LEFS)" LIB_FILES="$$(call corner_libs,$(2)) $(BUILD)/views/tile/$(TILE_TOP)_$(2).lib" \
	$$(PNR_RUN) -log $(VIEWS_MODE_DIR)/logs/$(1)_$(2).log flow/views/mode_sdc.tcl > /dev/null \
	|| { tail -n 20 $(VIEWS_MODE_DIR)/logs/$(1)_$(2).log; exit 1; }
	@FLOW_LEVEL=engine FLOW_STAGE=$(1)_$(2)_check FLOW_DIR=$(VIEWS_MODE_DIR) FLOW_INPUT=$(BUILD)/engine/final.odb \
	FLOW_SPEF=$(VIEWS_DIR)/$(ENGINE_TOP)_$(2).spef FLOW_SDC=$(VIEWS_MODE_DIR)/$(ENGINE_TOP)_$(1)_$(2).sdc FLOW_MODE=$(1) FLOW_CORNER=$(2) \
	FLOW_SLACKS=$(VIEWS_MODE_DIR)/$(1)_$(2).slacks.tsv \
	LEF_FILES="$$(ENGINE_LEFS)" LIB_FILES="$$(call corner_libs,$(2)) $(BUILD)/views/tile/$(TILE_TOP)_$(2).lib" \
	$$(PNR_RUN) -log $(VIEWS_MODE_DIR)/logs/$(1)_$(2)_check.log flow/views/mode_sdc.tcl > /dev/null \
	|| { tail -n 20 $(VIEWS_MODE_DIR)/logs/$(1)_$(2)_check.log; exit 1; }
	@grep "^mode constraints .*tighter" $(VIEWS_MODE_DIR)/logs/$(1)_$(2)_check.log
	@cp $(VIEWS_MODE_DIR)/$(ENGINE_TOP)_$(1)_$(2).sdc $$@
endef
$(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call mode_sdc,$(mode),$(corner)))))
$(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEW_CORNERS),$(HANDOFF)/$(ENGINE_TOP)_$(mode)_$(corner).sdc)): private THREADS := $(VIEWS_THREADS)

# Port slack of the engine at a corner, flat over the tile's netlist and by
# the engine's view, from the same constraints: SESSION, CORNER
VIEWS_COMPARE_CORNERS := SS FF
VIEWS_TOLERANCE_PS := 1
define port_slack
$(VIEWS_COMPARE_DIR)/$(1)_$(2).tsv: flow/views/port_slack.tcl $(PNR_TIMING_HOOK) $(ENGINE_VIEW_SDC) $(CONSTRAINTS_engine) $(BUILD)/engine/final.odb \
    $(BUILD)/tile/final.v $(VIEWS_DIR)/$(ENGINE_TOP)_$(2).lib $(VIEWS_DIR)/$(ENGINE_TOP)_$(2).spef $(BUILD)/views/tile/$(TILE_TOP)_$(2).spef
	@mkdir -p $(VIEWS_COMPARE_DIR)
	@echo "== engine port slack, $(1) at $(2), log in $(VIEWS_COMPARE_DIR)/$(1)_$(2).log"
	@PORT_SESSION=$(1) PORT_CORNER=$(2) PORT_OUT=$$@ PORT_THREADS=$(VIEWS_THREADS) PORT_SDC=$(ENGINE_VIEW_SDC) \
	PORT_LIBS="$$(call corner_libs,$(2)) $(if $(filter view,$(1)),$(VIEWS_DIR)/$(ENGINE_TOP)_$(2).lib)" \
	PORT_ENGINE_NETLIST=$(BUILD)/engine/final.v PORT_TILE_NETLIST=$(BUILD)/tile/final.v \
	PORT_ENGINE_SPEF=$(VIEWS_DIR)/$(ENGINE_TOP)_$(2).spef PORT_TILE_SPEF=$(BUILD)/views/tile/$(TILE_TOP)_$(2).spef \
	$$(PNR_RUN) -log $(VIEWS_COMPARE_DIR)/$(1)_$(2).log flow/views/port_slack.tcl > /dev/null \
	|| { rm -f $$@; tail -n 20 $(VIEWS_COMPARE_DIR)/$(1)_$(2).log; exit 1; }
endef
$(foreach session,flat view,$(foreach corner,$(VIEWS_COMPARE_CORNERS),$(eval $(call port_slack,$(session),$(corner)))))
$(foreach session,flat view,$(foreach corner,$(VIEWS_COMPARE_CORNERS),$(VIEWS_COMPARE_DIR)/$(session)_$(corner).tsv)): private THREADS := $(VIEWS_THREADS)

VIEWS_COMPARE_SLACKS := $(foreach corner,$(VIEWS_COMPARE_CORNERS),$(VIEWS_COMPARE_DIR)/view_$(corner).tsv $(VIEWS_COMPARE_DIR)/flat_$(corner).tsv)
VIEWS_COMPARE = python3 -B flow/views/compare_ports.py --skip clk axi_aclk --tolerance-ps $(VIEWS_TOLERANCE_PS)
VIEWS_RUN_NAME ?= make views-engine at $(shell git describe --always --dirty 2>/dev/null)

# The views against flat timing. An optimistic view fails the check.
$(VIEWS_COMPARE_DIR)/verdict.ok: $(VIEWS_COMPARE_SLACKS) flow/views/compare_ports.py
	@echo "== engine views against flat timing"
	@$(VIEWS_COMPARE) $(foreach corner,$(VIEWS_COMPARE_CORNERS),--corner $(corner) $(VIEWS_COMPARE_DIR)/view_$(corner).tsv $(VIEWS_COMPARE_DIR)/flat_$(corner).tsv) \
	  --ports $(VIEWS_COMPARE_DIR)/ports.tsv --table $(VIEWS_COMPARE_DIR)/table.rst --run "$(VIEWS_RUN_NAME)" \
	  | tee $(VIEWS_COMPARE_DIR)/verdict.txt; test $${PIPESTATUS[0]} -eq 0
	@touch $@

# Every view with the target that writes it, for the index
HANDOFF_VIEWS := \
  "$(ENGINE_TOP).lef|abstract: outline, pins, supply straps on M8 and M9, obstructions on M1 to M7 open over the eight monitor keep-outs on M1 to M4 and on M5 to M7 around the wires that cross them" \
  $(foreach corner,$(VIEW_CORNERS),"$(ENGINE_TOP)_$(corner).lib|timing view at $(corner), from the func constraints without port drivers") \
  "$(ENGINE_TOP).v|netlist of the engine, tiles as instances of $(TILE_TOP), without fillers and taps" \
  "$(TILE_TOP).v|netlist of the tile, without fillers and taps" \
  $(foreach corner,$(VIEW_CORNERS),"$(ENGINE_TOP)_$(corner).spef|parasitics of the engine, from the $(corner) view session") \
  $(foreach corner,$(VIEW_CORNERS),"$(TILE_TOP)_$(corner).spef|parasitics of the tile, from its $(corner) view session") \
  $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEW_CORNERS),"$(ENGINE_TOP)_$(mode)_$(corner).sdc|constraints of mode $(mode) with the port budgets' mean clock arrival at $(corner) as numbers")) \
  "$(ENGINE_TOP).gds|layout of the engine with its eight tiles merged"
HANDOFF_FILES := $(addprefix $(HANDOFF)/,$(ENGINE_TOP).lef $(ENGINE_TOP).v $(TILE_TOP).v $(ENGINE_TOP).gds \
  $(foreach corner,$(VIEW_CORNERS),$(ENGINE_TOP)_$(corner).lib $(ENGINE_TOP)_$(corner).spef $(TILE_TOP)_$(corner).spef) \
  $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEW_CORNERS),$(ENGINE_TOP)_$(mode)_$(corner).sdc)))

$(HANDOFF)/index.txt: $(HANDOFF_FILES) flow/views/index.py
	@echo "== index of the hand-off views"
	@python3 -B flow/views/index.py --folder $(HANDOFF) --out $@ \
	  --same-extraction $(foreach corner,$(VIEW_CORNERS),$(ENGINE_TOP)_$(corner).spef) \
	  --same-extraction $(foreach corner,$(VIEW_CORNERS),$(TILE_TOP)_$(corner).spef) \
	  --views $(HANDOFF_VIEWS)

views-engine: $(HANDOFF)/index.txt $(VIEWS_DIR)/abstract_test.ok $(VIEWS_COMPARE_DIR)/verdict.ok

# Faults: the abstract with one keep-out opening closed, the abstract with
# one wire over a keep-out left open, a mode's flat copy with one output
# budget loosened, and a view port made 5 ps faster. Each check must fail at
# its fault.
.PHONY: views-engine-faults
views-engine-faults: private THREADS := $(VIEWS_THREADS)
views-engine-faults: $(HANDOFF)/$(ENGINE_TOP).lef $(HANDOFF)/$(ENGINE_TOP)_func_SS.sdc \
    $(VIEWS_COMPARE_DIR)/view_SS.tsv $(VIEWS_COMPARE_DIR)/flat_SS.tsv
	@mkdir -p $(VIEWS_SCRATCH)
	@echo "== engine abstract with one opening closed"
	@python3 -B $(VIEWS_CASES)/close_opening.py $(HANDOFF)/$(ENGINE_TOP).lef $(VIEWS_SCRATCH)/closed_opening.lef
	@$(ABSTRACT_TEST) --lef $(VIEWS_SCRATCH)/closed_opening.lef | tee $(VIEWS_SCRATCH)/closed_opening.log; \
	status=$${PIPESTATUS[0]}; \
	if [ $$status -eq 1 ] && grep -q "^MISS M2 is obstructed over the keep-out of" $(VIEWS_SCRATCH)/closed_opening.log; \
	then echo "fault found as expected"; else echo "fault not found (exit $$status)"; exit 1; fi
	@echo "== engine abstract with one wire over a keep-out left open on M5"
	@python3 -B $(VIEWS_CASES)/open_wire.py $(HANDOFF)/$(ENGINE_TOP).lef $(VIEWS_SCRATCH)/open_wire.lef
	@$(ABSTRACT_TEST) --lef $(VIEWS_SCRATCH)/open_wire.lef | tee $(VIEWS_SCRATCH)/open_wire.log; \
	status=$${PIPESTATUS[0]}; \
	if [ $$status -eq 1 ] && grep -q "^MISS M5 leaves .* of metal open over the keep-out of" $(VIEWS_SCRATCH)/open_wire.log; \
	then echo "fault found as expected"; else echo "fault not found (exit $$status)"; exit 1; fi
	@echo "== engine func constraints with act_ready's budget loosened"
	@sed -f $(VIEWS_CASES)/loose_budget.sed $(HANDOFF)/$(ENGINE_TOP)_func_SS.sdc > $(VIEWS_SCRATCH)/loose_budget.sdc
	@FLOW_LEVEL=engine FLOW_STAGE=loose_budget FLOW_DIR=$(VIEWS_SCRATCH) FLOW_INPUT=$(BUILD)/engine/final.odb \
	FLOW_SPEF=$(VIEWS_DIR)/$(ENGINE_TOP)_SS.spef FLOW_SDC=$(VIEWS_SCRATCH)/loose_budget.sdc FLOW_MODE=func FLOW_CORNER=SS \
	FLOW_SLACKS=$(VIEWS_MODE_DIR)/func_SS.slacks.tsv \
	LEF_FILES="$(ENGINE_LEFS)" LIB_FILES="$(call corner_libs,SS) $(BUILD)/views/tile/$(TILE_TOP)_SS.lib" \
	$(PNR_RUN) -log $(VIEWS_SCRATCH)/loose_budget.log flow/views/mode_sdc.tcl > /dev/null; \
	status=$$?; grep "^mode constraints" $(VIEWS_SCRATCH)/loose_budget.log; \
	if [ $$status -ne 0 ] && grep -q "^mode constraints func SS: act_ready setup slack .* looser" $(VIEWS_SCRATCH)/loose_budget.log; \
	then echo "fault found as expected"; else echo "fault not found (exit $$status)"; exit 1; fi
	@echo "== engine views against flat timing with one view port made faster"
	@python3 -B $(VIEWS_CASES)/optimistic_port.py $(VIEWS_COMPARE_DIR)/view_SS.tsv $(VIEWS_SCRATCH)/view_SS.tsv
	@$(VIEWS_COMPARE) --corner SS $(VIEWS_SCRATCH)/view_SS.tsv $(VIEWS_COMPARE_DIR)/flat_SS.tsv \
	  --ports $(VIEWS_SCRATCH)/ports.tsv --table $(VIEWS_SCRATCH)/table.rst | tee $(VIEWS_SCRATCH)/optimistic.log; \
	status=$${PIPESTATUS[0]}; \
	if [ $$status -eq 1 ] && grep -q "^MISS SS psum_data\[0\] clock to output, late: the view is optimistic" $(VIEWS_SCRATCH)/optimistic.log; \
	then echo "fault found as expected"; else echo "fault not found (exit $$status)"; exit 1; fi
