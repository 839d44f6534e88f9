# gatesyn tools/synth.tcl LANES OUTPUT_FOLDER RTL_FILES..., run from the project root

set rtl_files [lassign $argv lanes out]
if {$lanes eq ""} {
  set lanes 64
}
file mkdir $out

set_thread_count 8

# Libraries
# The first library sets the units (ps, fF), so the SRAM views, which count in ns and pF, come last.
# SYNTH_VT names the threshold flavours that synthesis may map to, the first of them for the flops,
# and SRAM_MACROS the release's SRAM macros.
set platform $env(FLOW_HOME)/platforms/asap7
foreach vt $env(SYNTH_VT) {
  foreach group {INVBUF SIMPLE AO OA SEQ} {
    read_liberty {*}[glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
  }
}
if {![info exists env(SRAM_MACROS)] || [llength $env(SRAM_MACROS)] == 0} {
  error "synth.tcl: SRAM_MACROS is not set"
}
foreach macro $env(SRAM_MACROS) {
  read_liberty $platform/lib/NLDM/$macro.lib
}

read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
read_lef -library $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
foreach macro $env(SRAM_MACROS) {
  read_lef -library $platform/lef/$macro.lef
}
flow_source $platform/setRC.tcl

# Cells kept out
# DFFHQx4 and DFFLQx4 have no scan twin, and scan insertion swaps every DFFHQN for an SDFH. The small
# xp and x1p sizes stay out as in the platform's own flow.
set_dont_use {DFFHQx4_* DFFLQx4_* DFFASRHQN* SDF* DHL* DLL* *x1p*_ASAP7_* *xp*_ASAP7_*}

# Registers
# Keep every register under its RTL name and polarity, so that equivalence and the RTL comparison at
# sign-off pair them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Design
read_rtl -top conchos_pcd -parameter LANES=$lanes {*}$rtl_files
set_tie_cells -per_port

# Constraints
read_sdc -read_dir /opt/signoff constraints/func.sdc

# Regional clock gates
set_dont_touch [get_cells -hierarchical *u_icg]

# Synthesis
synthesize -stages $out/stages

# Results
write_netlist $out/conchos_pcd.v
write_register_record $out/registers.tsv
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_design_area > $out/area.txt
report_checks -path_count 20 -group_path_count 5 > $out/paths.txt
report_estimate > $out/estimate.txt
