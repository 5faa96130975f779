# Timing setting of the layout tool for the sessions that only report: the
# final timing of each sign-off mode, the views of both levels, the engine's
# port slack flat and by its views, flat timing and timing by the views. Each
# sources this file, named by PNR_TIMING_HOOK (exported by tools.mk), right
# after its thread count.
#
# Inputs of one cell that carry one signal are timed one by one, as OpenSTA,
# and so sign-off, times them. The tool's default times them as switching
# together, which read the engine's worst setup path 5.8 ps slower than
# sign-off at one OA332 cell in release build 9 (run record "Flow extraction
# as in sign-off"). The stages that build the layouts keep the default: with
# this setting in every stage the engine's detailed routing did not close
# (run record "Inputs that carry one signal").
set_joint_inputs 0
