# Equivalence of the flow's netlists with the RTL

EQUIV_THREADS := 4
EQUIV_WALL_S := 1800
EQUIV_RSS_GB := 16
EQUIV_DIR := build/equiv
EQUIV_SCRIPT := tools/equiv/equiv.py
EQUIV_NETLIST_SCRIPT := flow/netlist/write_netlist.tcl
EQUIV_NETLIST_RUN = laypnr -threads $(EQUIV_THREADS) -no_splash -exit
EQUIV_REF_RUN = gatesyn ref --threads $(EQUIV_THREADS)

# Netlists under check: the last stitched checkpoint of each level. A later
# stage is checked by naming its checkpoint or netlist, for example
# make equiv-tile EQUIV_NETLIST_tile=build/flow/tile/route.odb
EQUIV_NETLIST_tile ?= $(BUILD)/tile/scan_stitch.odb
EQUIV_NETLIST_engine ?= $(BUILD)/engine/scan_stitch.odb

.PHONY: FORCE
FORCE:

# Levels
equiv_rtl = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))
EQUIV_TOP_tile := conv_tile
EQUIV_RTL_tile := $(call equiv_rtl,designs/tile.json)
EQUIV_CLOCKS_tile := clk
EQUIV_BOXES_tile :=
EQUIV_TOP_engine := conv_engine
EQUIV_RTL_engine := $(call equiv_rtl,designs/engine.json)
EQUIV_CLOCKS_engine := clk axi_aclk
EQUIV_BOXES_engine := conv_tile

# Scan shifts are held off, and the scan outputs, which the RTL ties low until
# the chains are stitched, leave both sides
EQUIV_CONSTANTS := scan_en=0
EQUIV_SCAN_OUTPUTS := scan_out

# Synthesis writes its inner stages, which guide the search
$(BUILD)/tile/synth.v $(BUILD)/engine/synth.v: export SYNTH_STAGES := 1

# Job of one level in a check folder: LEVEL, FOLDER, NETLIST
equiv_job = python3 $(EQUIV_SCRIPT) job $(2) --top $(EQUIV_TOP_$(1)) --netlist $(3) \
  --findings $(EQUIV_DIR)/$(1)/ref.findings --stages $(BUILD)/$(1)/stages \
  $(foreach lib,$(LIB_FILES),--lib $(lib)) $(foreach clock,$(EQUIV_CLOCKS_$(1)),--clock $(clock)) \
  $(foreach constant,$(EQUIV_CONSTANTS),--constant $(constant)) \
  --wall $(EQUIV_WALL_S) --rss $(EQUIV_RSS_GB) --threads $(EQUIV_THREADS)

# Reference, netlist copy and check of one level: LEVEL
define equiv_level
$(EQUIV_DIR)/$(1)/inputs/ref.v: $(EQUIV_RTL_$(1)) tools/equiv.mk
	@mkdir -p $$(@D)
	@echo "== reference of $(EQUIV_TOP_$(1)), log in $(EQUIV_DIR)/$(1)/ref.log"
	@$$(EQUIV_REF_RUN) --top $(EQUIV_TOP_$(1)) $$(foreach lib,$$(LIB_FILES),--lib $$(lib)) \
	  $(foreach box,$(EQUIV_BOXES_$(1)),--blackbox $(box)) $(foreach port,$(EQUIV_SCAN_OUTPUTS),--remove-port $(port)) \
	  --findings $(EQUIV_DIR)/$(1)/ref.findings -o $$@ $(EQUIV_RTL_$(1)) > $(EQUIV_DIR)/$(1)/ref.log 2>&1 \
	  || { tail -n 20 $(EQUIV_DIR)/$(1)/ref.log; exit 2; }

# Note which netlist the copy came from, so that naming another one renews it
$(EQUIV_DIR)/$(1)/netlist.source: FORCE
	@mkdir -p $$(@D)
	@echo '$(EQUIV_NETLIST_$(1))' | cmp -s - $$@ || echo '$(EQUIV_NETLIST_$(1))' > $$@

$(EQUIV_DIR)/$(1)/inputs/$(EQUIV_TOP_$(1)).v: $(EQUIV_NETLIST_$(1)) $(EQUIV_DIR)/$(1)/netlist.source $(EQUIV_SCRIPT) $(if $(filter %.odb,$(EQUIV_NETLIST_$(1))),$(EQUIV_NETLIST_SCRIPT))
	@mkdir -p $$(@D)
ifneq ($(filter %.odb,$(EQUIV_NETLIST_$(1))),)
	@echo "== netlist of $(EQUIV_NETLIST_$(1))"
	@NETLIST_INPUT=$(EQUIV_NETLIST_$(1)) NETLIST_OUTPUT=$(EQUIV_DIR)/$(1)/netlist.v \
	  $$(EQUIV_NETLIST_RUN) -log $(EQUIV_DIR)/$(1)/netlist.log $(EQUIV_NETLIST_SCRIPT) > /dev/null \
	  || { tail -n 20 $(EQUIV_DIR)/$(1)/netlist.log; exit 2; }
else
	@cp $(EQUIV_NETLIST_$(1)) $(EQUIV_DIR)/$(1)/netlist.v
endif
	@python3 $(EQUIV_SCRIPT) netlist $(EQUIV_DIR)/$(1)/netlist.v $$@ --top $(EQUIV_TOP_$(1)) \
	  $(foreach port,$(EQUIV_SCAN_OUTPUTS),--remove-port $(port))

.PHONY: equiv-$(1)
equiv-$(1): $(EQUIV_DIR)/$(1)/inputs/ref.v $(EQUIV_DIR)/$(1)/inputs/$(EQUIV_TOP_$(1)).v
	@echo "== equivalence of $(EQUIV_NETLIST_$(1)) with the RTL"
	@$$(call equiv_job,$(1),$(EQUIV_DIR)/$(1),inputs/$(EQUIV_TOP_$(1)).v)
	@python3 $(EQUIV_SCRIPT) run $(EQUIV_DIR)/$(1)
endef

$(eval $(call equiv_level,tile))
$(eval $(call equiv_level,engine))

# The tile with one gate changed must fail with a difference (exit 1)
.PHONY: equiv-tile-fault
equiv-tile-fault: $(EQUIV_DIR)/tile/inputs/ref.v $(EQUIV_DIR)/tile/inputs/conv_tile.v
	@echo "== equivalence of the tile with one gate changed"
	@mkdir -p $(EQUIV_DIR)/tile_fault/inputs
	@cp $(EQUIV_DIR)/tile/inputs/ref.v $(EQUIV_DIR)/tile/inputs/ref.v.boxes $(EQUIV_DIR)/tile_fault/inputs/
	@python3 tests/cases/equiv/change_gate.py $(EQUIV_DIR)/tile/inputs/conv_tile.v $(EQUIV_DIR)/tile_fault/inputs/conv_tile.v
	@$(call equiv_job,tile,$(EQUIV_DIR)/tile_fault,inputs/conv_tile.v)
	@python3 $(EQUIV_SCRIPT) run $(EQUIV_DIR)/tile_fault --expect 1
