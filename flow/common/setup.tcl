# Stage setup

set flow_dir $::env(FLOW_DIR)
set stage $::env(FLOW_STAGE)
set reports $flow_dir/reports
file mkdir $reports
set_thread_count $::env(THREADS)

# Read the kit views. A stage that sets fast_libs before this file times
# the slow and the fast corner together.
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
if {[info exists fast_libs]} {
  define_corners slow fast
  foreach lib $::env(LIB_FILES) {
    read_liberty -corner slow $lib
  }
  foreach lib $fast_libs {
    read_liberty -corner fast $lib
  }
} else {
  foreach lib $::env(LIB_FILES) {
    read_liberty $lib
  }
}

# Load the previous stage
proc load_design {top} {
  set input $::env(FLOW_INPUT)
  if {[file extension $input] eq ".odb"} {
    read_db $input
  } else {
    read_verilog $input
    link_design $top
  }
}

# Read the constraints, keeping what the reader says for the checks
proc load_constraints {} {
  tee -file $::reports/$::stage.sdc.log [list read_sdc $::env(FLOW_SDC)]
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_dont_use $::env(DONT_USE)
}

# Write the checkpoint of this stage, database and DEF
proc save_stage {} {
  write_db $::flow_dir/$::stage.odb
  write_def $::flow_dir/$::stage.def
}

# Mark a stage that only reports as done
proc finish_stage {} {
  set done [open $::flow_dir/$::stage.ok w]
  puts $done "$::stage done"
  close $done
}
