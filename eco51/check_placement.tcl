# Placement check of release 5.1's ECO layout, in a fresh session from its DEF
source [file join [file dirname [info script]] .. flow setup.tcl]

set out_dir $::env(R51_LAYOUT_DIR)
read_def $out_dir/$design.def

file delete $out_dir/check_placement.txt
check_placement -verbose -report_file_name $out_dir/check_placement.txt
if {[file exists $out_dir/check_placement.txt] && [file size $out_dir/check_placement.txt] > 0} {
  stage_fail "placement is not legal after the ECO, see $out_dir/check_placement.txt"
}
note "Placement check: legal"
