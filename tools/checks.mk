# Simulation checks: four-state reset and scan shift

CHECK_THREADS := 4
CHECK_DIR := build/checks
CHECK_FLOW := build/flow

# Simulator: four states, netlists from X with the cell models' timing off.
# The file list comes last.
CHECK_SIM = poppy sim --threads $(CHECK_THREADS) --seed 1 -nospecify --top tb -f

# Netlist of a placed checkpoint, physical-only cells left out
CHECK_NETLIST_RUN = laypnr -threads $(CHECK_THREADS) -no_splash -exit

# The kit's functional models, read in place
CELL_MODELS = $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*.v)

# Stitched checkpoints and chain orders
SCAN_TILE_ODB ?= $(CHECK_FLOW)/tile/detail_place.odb
SCAN_TILE_CHAINS ?= $(CHECK_FLOW)/tile/scan_chains.txt
SCAN_ENGINE_ODB ?= $(CHECK_FLOW)/engine/detail_place.odb
SCAN_ENGINE_CHAINS ?= $(CHECK_FLOW)/engine/scan_chains.txt

CHECK_ENV = SIM_RUN="$(CHECK_SIM)" CELL_MODELS="$(CELL_MODELS)"

# Stop on a missing input: FILES
define check_inputs
	@for file in $(1); do test -s $$file || { echo "missing $$file"; exit 2; }; done
endef

# Stop on a chain order written after the checkpoint, which then comes from
# an older run: CHAINS, CHECKPOINT
define check_order
	@if [ $(1) -nt $(2) ]; then echo "$(1) is newer than $(2); finish the layout run first"; exit 2; fi
endef

# Write a netlist: CHECKPOINT, NETLIST
define check_netlist
	@mkdir -p $(dir $(2))
	@echo "netlist $(2) from $(1)"
	@NETLIST_INPUT=$(1) NETLIST_OUTPUT=$(2) $(CHECK_NETLIST_RUN) -log $(2).log flow/netlist/write_netlist.tcl > /dev/null \
	  || { tail -n 20 $(2).log; exit 2; }
endef

# Pass only when a check fails on its bad input (exit 1), not when it cannot run
expect_failure = status=$$?; if [ $$status -eq 1 ]; then echo "fault found as expected"; \
	else echo "fault not found (exit $$status)"; exit 1; fi

.PHONY: check-xstate check-xstate-fault check-scan-tile check-scan-tile-fault check-scan-engine check-scan-engine-fault
.PHONY: check-bench-cols6 check-bench-cols6-fault check-bench-fault

# No control output unknown after reset
check-xstate:
	@$(CHECK_ENV) bash tests/xcheck/run_xcheck.sh $(CHECK_DIR)/xcheck

check-xstate-fault:
	@$(CHECK_ENV) bash tests/xcheck/run_xcheck.sh $(CHECK_DIR)/xcheck_fault \
	  tests/cases/xcheck/act_ingress_no_reset.patch; $(expect_failure)

# Bench runs on a variant of the RTL, in the simulator, four-state. The
# runs that need no case file, at COLS = 6, the smallest value that the
# specification allows, where a weight row takes one beat of the stream;
# the case files of the other five runs are made for 20 columns.
BENCH_SIM = poppy sim --threads $(CHECK_THREADS) --seed 1 --timescale 1ns/1ps --top conv_engine_tb
BENCH_VARIANT = BENCH_SIM_RUN="$(BENCH_SIM)" bash tests/variants/run_variant.sh
COLS6_RUNS := workload back_to_back core_reset axi_reset credits registers test_mode

check-bench-cols6:
	@$(BENCH_VARIANT) $(CHECK_DIR)/bench_cols6 6 - $(COLS6_RUNS)

check-bench-cols6-fault:
	@$(BENCH_VARIANT) $(CHECK_DIR)/bench_cols6_fault 6 tests/cases/bench/part_last_low.patch workload; \
	  $(expect_failure)

# The registers run on a read response that does not wait for axi_rready
check-bench-fault:
	@$(BENCH_VARIANT) $(CHECK_DIR)/bench_fault - tests/cases/bench/rvalid_dropped.patch registers; \
	  $(expect_failure)

# Every chain of the tile, and one shift-capture-shift
check-scan-tile:
	$(call check_inputs,$(SCAN_TILE_ODB) $(SCAN_TILE_CHAINS))
	$(call check_order,$(SCAN_TILE_CHAINS),$(SCAN_TILE_ODB))
	$(call check_netlist,$(SCAN_TILE_ODB),$(CHECK_DIR)/netlist/tile/conv_tile.v)
	@$(CHECK_ENV) bash tests/scan/run_scan.sh tile $(CHECK_DIR)/scan/tile \
	  $(CHECK_DIR)/netlist/tile/conv_tile.v $(SCAN_TILE_CHAINS)

check-scan-tile-fault:
	$(call check_inputs,$(SCAN_TILE_ODB) $(SCAN_TILE_CHAINS))
	$(call check_order,$(SCAN_TILE_CHAINS),$(SCAN_TILE_ODB))
	$(call check_netlist,$(SCAN_TILE_ODB),$(CHECK_DIR)/netlist/tile_fault/conv_tile.v)
	python3 tests/cases/scan/break_chain.py $(CHECK_DIR)/netlist/tile_fault/conv_tile.v $(SCAN_TILE_CHAINS) \
	  $(CHECK_DIR)/netlist/tile_fault/conv_tile_broken.v
	@$(CHECK_ENV) bash tests/scan/run_scan.sh tile $(CHECK_DIR)/scan/tile_fault \
	  $(CHECK_DIR)/netlist/tile_fault/conv_tile_broken.v $(SCAN_TILE_CHAINS); $(expect_failure)

# Every chain of the engine and its eight tiles, with one shift-capture-shift across both levels
check-scan-engine:
	$(call check_inputs,$(SCAN_TILE_ODB) $(SCAN_TILE_CHAINS) $(SCAN_ENGINE_ODB) $(SCAN_ENGINE_CHAINS))
	$(call check_order,$(SCAN_TILE_CHAINS),$(SCAN_TILE_ODB))
	$(call check_order,$(SCAN_ENGINE_CHAINS),$(SCAN_ENGINE_ODB))
	$(call check_netlist,$(SCAN_TILE_ODB),$(CHECK_DIR)/netlist/engine/conv_tile.v)
	$(call check_netlist,$(SCAN_ENGINE_ODB),$(CHECK_DIR)/netlist/engine/conv_engine.v)
	@$(CHECK_ENV) bash tests/scan/run_scan.sh engine $(CHECK_DIR)/scan/engine \
	  $(CHECK_DIR)/netlist/engine/conv_tile.v $(SCAN_TILE_CHAINS) \
	  $(CHECK_DIR)/netlist/engine/conv_engine.v $(SCAN_ENGINE_CHAINS)

check-scan-engine-fault:
	$(call check_inputs,$(SCAN_TILE_ODB) $(SCAN_TILE_CHAINS) $(SCAN_ENGINE_ODB) $(SCAN_ENGINE_CHAINS))
	$(call check_order,$(SCAN_TILE_CHAINS),$(SCAN_TILE_ODB))
	$(call check_order,$(SCAN_ENGINE_CHAINS),$(SCAN_ENGINE_ODB))
	$(call check_netlist,$(SCAN_TILE_ODB),$(CHECK_DIR)/netlist/engine_fault/conv_tile.v)
	$(call check_netlist,$(SCAN_ENGINE_ODB),$(CHECK_DIR)/netlist/engine_fault/conv_engine.v)
	python3 tests/cases/scan/register_scan_enable.py $(CHECK_DIR)/netlist/engine_fault/conv_engine.v \
	  $(CHECK_DIR)/netlist/engine_fault/conv_engine_late.v
	@$(CHECK_ENV) bash tests/scan/run_scan.sh engine $(CHECK_DIR)/scan/engine_fault \
	  $(CHECK_DIR)/netlist/engine_fault/conv_tile.v $(SCAN_TILE_CHAINS) \
	  $(CHECK_DIR)/netlist/engine_fault/conv_engine_late.v $(SCAN_ENGINE_CHAINS); $(expect_failure)
