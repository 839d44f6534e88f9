# Conchos-PCD wide-memory derivative: sign-off limits
# Release 3.0's function, clock, outline and pins with three 256x256 SRAMs in place of the ten
# narrower ones: one per pulse buffer slot and one for the code library.
kind = "block"
kit = "asap7"
cells = 100000                 # ceiling: twice the planned 50,000 placed cells

[[corner]]
name = "SS"                    # 0.63 V, 100 C: setup and hold
role = "slow"

[[corner]]
name = "TT"                    # power and clock slew
role = "typical"

[[corner]]
name = "FF"                    # hold
role = "fast"

[limits]
ir_drop_pct = 3                # static drop per rail

[routing]
top_layer = "M7"               # signal layers M1 to M7

[power]
macro_mw.fakeram7_256x256 = 6.4 # the bits of four 256x64 (1.6 mW) or two 256x128 (3.2 mW) at 1.0 GHz

# Clocks: the first entry that matches binds, so each names its modes
[[timing.clock]]
name = ["clk_smp"]
modes = ["func"]
period_ns = 1.0                # 1.0 GHz
uncertainty_ns = [0.008, 0.032]

[[timing.clock]]
name = ["scan_clk"]
modes = ["func", "shift"]
period_ns = 10.0               # 100 MHz, shift only

[[timing.clock]]
name = ["clk_reg"]
modes = ["func", "shift"]
period_ns = 8.0                # 125 MHz

[[timing.clock]]
name = ["*"]
modes = ["func", "shift"]
uncertainty_ns = [0.008, 0.032]

# Ports: named budgets first, the catch-all last
[[timing.port]]
name = ["s_axis_*", "pulse_present", "rpt_ready"]
modes = ["func"]
input_ns = [0.0, 0.427]

[[timing.port]]
name = ["rpt_valid", "rpt_data"]
modes = ["func"]
output_ns = [0.0, 0.480]

[[timing.port]]
name = ["reg_*"]
modes = ["func", "shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[goal]]
figure = "bench_id_latency_cycles"
max = 850

[[goal]]
figure = "bench_report_interval_cycles"
max = 937.5

# Release 3.0's strip: die 292.032 x 88.560 um, core 287.712 x 84.240 um (2.16 um margins,
# 312 rows), so that the derivative drops into the same place with the same pins
[[goal]]
figure = "die_area_um2"
min = 25862
max = 25863
