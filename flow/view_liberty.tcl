set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
set timing_corners [list $corner]
source [file join [file dirname [info script]] setup.tcl]

set out_dir $::env(VIEWS_DIR)
read_db $::env(FINAL_DIR)/$design.odb
read_spef $::env(FINAL_DIR)/$design.spef

# Constraints without input drivers
# The model writer counts the clock port's driving cell into every arc, so the model is made from
# a copy of the mode's constraints with the set_driving_cell lines taken out.
set copy_dir $out_dir/constraints_${mode}_$corner
file mkdir $copy_dir
set dropped 0
foreach name [list $mode.sdc common.sdc] {
  set channel [open constraints/$name]
  set lines [split [read $channel] \n]
  close $channel
  set kept {}
  foreach line $lines {
    if {[string match "set_driving_cell *" [string trimleft $line]]} {
      incr dropped
      continue
    }
    lappend kept [string map [list constraints/common.sdc $copy_dir/common.sdc] $line]
  }
  set channel [open $copy_dir/$name w]
  puts $channel [join $kept \n]
  close $channel
}
if {$dropped == 0} {
  stage_fail "no set_driving_cell line found in the $mode constraints"
}

set ::clock_tree_built 1
read_constraints $copy_dir/$mode.sdc
set_propagated_clock [all_clocks]

# The chip adds its own clock uncertainty, so the model holds none. With it left in, the least
# period of each clock grew by the setup uncertainty while the port checks stayed the same.
set_clock_uncertainty 0 [all_clocks]

file mkdir $out_dir/models
write_timing_model -library_name ${design}_${mode}_$corner $out_dir/models/${design}_${mode}_${corner}_written.lib
