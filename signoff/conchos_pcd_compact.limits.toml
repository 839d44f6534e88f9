# Conchos-PCD compact derivative: sign-off limits
# The 1.0 GHz grade's function, clock and targets in a shorter strip: same height and
# neighbours, die length cut so that cells and macros start at 65% of the core.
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
macro_mw.fakeram_256x64 = 1.6  # 1.5 mW at 937.5 MHz, scaled to 1.0 GHz
macro_mw.fakeram_256x128 = 3.2 # 3.0 mW at 937.5 MHz, scaled to 1.0 GHz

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

# Compact strip: die 292.032 x 88.560 um, core 287.712 x 84.240 um (2.16 um margins, 312 rows),
# 17.6% less area than the 354.24 x 88.56 um slot
[[goal]]
figure = "die_area_um2"
min = 25862
max = 25863
