# Conchos-PCD, functional mode

# Clocks
# The speed grade sets the sample period in ps: 1066.67 for 937.5 MHz, 1000 for 1.0 GHz.
set sample_period $::env(SAMPLE_PERIOD)
create_clock -name clk_smp -period $sample_period [get_ports clk_smp]

set register_period 8000
create_clock -name clk_reg -period $register_period [get_ports clk_reg]

# scan_clk is left undefined, since both root muxes pass the functional clocks in this mode.

# Test controls
# Functional operation: both root muxes pass the functional clocks, every scan flop loads its D
# input and the regional gates follow their enable registers.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

source constraints/common.sdc

# Sample stream and pulse-present (north)
set sample_arrival [at_mean_arrival clk_smp]
set north_inputs [get_ports {s_axis_tvalid s_axis_tlast s_axis_tdata* pulse_present}]
set_input_delay {*}$sample_arrival -max 427 $north_inputs
set_input_delay {*}$sample_arrival -min 0 $north_inputs

# Report (south)
set_input_delay {*}$sample_arrival -max 427 [get_ports rpt_ready]
set_input_delay {*}$sample_arrival -min 0 [get_ports rpt_ready]

set south_outputs [get_ports {rpt_valid rpt_data*}]
set_output_delay {*}$sample_arrival -max 480 $south_outputs
set_output_delay {*}$sample_arrival -min 0 $south_outputs

# Register port (east)
set register_arrival [at_mean_arrival clk_reg]
set register_inputs [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set_input_delay {*}$register_arrival -max 4000 $register_inputs
set_input_delay {*}$register_arrival -min 0 $register_inputs

set register_outputs [get_ports {reg_ack reg_rdata*}]
set_output_delay {*}$register_arrival -max 4000 $register_outputs
set_output_delay {*}$register_arrival -min 0 $register_outputs

# Scan ports (east)
# The library keeps the SI setup arcs with scan_en at 0, so scan_in still reaches the first flop of
# each chain, and the last flop of each chain drives scan_out. We time both ends against the trunk
# that the chain shifts on, clk_smp for chains 0 to 14 and clk_reg for chain 15, with 40% of its
# period as in shift mode. No path between unrelated clocks appears, and no exception is needed.
set sample_scan_inputs {}
set sample_scan_outputs {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend sample_scan_inputs "scan_in\[$chain\]"
  lappend sample_scan_outputs "scan_out\[$chain\]"
}
set sample_budget [expr {0.4 * $sample_period}]
set_input_delay {*}$sample_arrival -max $sample_budget [get_ports $sample_scan_inputs]
set_input_delay {*}$sample_arrival -min 0 [get_ports $sample_scan_inputs]
set_output_delay {*}$sample_arrival -max $sample_budget [get_ports $sample_scan_outputs]
set_output_delay {*}$sample_arrival -min 0 [get_ports $sample_scan_outputs]

set register_budget [expr {0.4 * $register_period}]
set_input_delay {*}$register_arrival -max $register_budget [get_ports {scan_in[15]}]
set_input_delay {*}$register_arrival -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$register_arrival -max $register_budget [get_ports {scan_out[15]}]
set_output_delay {*}$register_arrival -min 0 [get_ports {scan_out[15]}]

# Crossings from clk_reg to clk_smp
# The register side raises a request that the sample side takes through a two-flop synchronizer,
# and holds its registers (operation, address, data, staging row, configuration source) still while
# the request is up. One clk_smp period lets that data settle before the synchronized request can
# act on it. Hold needs no check, since the data stays still across the request's first edges.
set_max_delay -ignore_clock_latency $sample_period -from [get_clocks clk_reg] -to [get_clocks clk_smp]
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_smp]

# Crossings from clk_smp to clk_reg
# The sample side answers with an acknowledge that the register side takes through a two-flop
# synchronizer, and holds its result (read data, library row) still while the acknowledge is up.
# The same bound of one clk_smp period keeps that data ahead of the synchronized acknowledge, and
# hold again needs no check.
set_max_delay -ignore_clock_latency $sample_period -from [get_clocks clk_smp] -to [get_clocks clk_reg]
set_false_path -hold -from [get_clocks clk_smp] -to [get_clocks clk_reg]
