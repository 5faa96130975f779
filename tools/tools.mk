# Tool commands

# Synthesis runs tools/synth.tcl, which reads its settings from the environment
SYNTH_VERSION := $(shell gatesyn --version 2>/dev/null)
SYNTH_RUN = gatesyn tools/synth.tcl

# Place and route takes OpenROAD's Tcl, one stage script a run
PNR_VERSION := $(shell laypnr --version 2>/dev/null | head -n 1)
PNR_RUN = laypnr -threads $(THREADS) -no_splash -exit

# The layout tool's timing setting for the sessions that only report
export PNR_TIMING_HOOK := tools/pnr_timing.tcl

# Stamp of the tool versions, hashed into every stage
TOOL_VERSIONS = $(SYNTH_VERSION) / $(PNR_VERSION)

# Synthesis settings by level. The tile aims at 85% of the period: scan flops,
# which synthesis does not see, and placement took 70 to 120 ps from the
# multiplier and partial-sum paths that synthesis had met.
SYNTH_FIGURES_tile := aim 0.85
SYNTH_EFFORT_tile := medium

# Clock tree options by level. The bound keeps the tile's port registers near
# their mean arrival; unbounded, the tree spent 22.8 ps of skew on timing.
CTS_OPTIONS_tile := -max_skew 15
# The engine's tree waits 300 ps for its inputs, so that the AXI tree does not
# end about 190 ps before the core tree and cost the scan outputs 118 ps. It
# has no skew on purpose (-max_skew 0), which also keeps repair off the tree:
# bounded at 20 ps, the tree builder put its root in the south or west band,
# 225 to 275 um from the clock pin, and clocked the north band up to 60 ps
# after the others. The tree stage aligns the tiles afterwards.
CTS_OPTIONS_engine := -max_skew 0 -latency_for_inputs 300
