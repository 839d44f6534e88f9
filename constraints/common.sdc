# Port environment, variation and reset bounds shared by func.sdc and shift.sdc

# Port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# On-chip variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# The SRAMs come with a typical view only, so their own delays get 10% each way instead of 5%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram*]

# Clock uncertainty
set_clock_uncertainty -setup 32 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Mean clock arrival
# Port delays count from the mean clock arrival at the registers. Before the tree, at_mean_arrival
# gives the clock alone. Once the flow sets clock_tree_built and sources the mode file again, it also
# names the register clock pin nearest the mean as reference pin.
source /opt/signoff/sdc.tcl

# Reset inputs
# rst_smp_n and rst_reg_n are asynchronous and each feeds only the first stage of its two-flop
# synchronizer. We bound that wire to one clk_smp period of the speed grade so it stays short, and
# leave hold to the synchronizer, which takes the port at any phase.
set_max_delay -ignore_clock_latency $::env(SAMPLE_PERIOD) -from [get_ports {rst_smp_n rst_reg_n}]
set_false_path -hold -from [get_ports {rst_smp_n rst_reg_n}]
