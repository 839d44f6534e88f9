# Conchos-PCD 64-lane derivative: sign-off limits
# Release 1.1's function at 937.5 MHz with the correlator at 64 lanes, in release 1.0's slot
# with its pins and ten SRAMs, so that it drops into the same place
kind = "block"
kit = "asap7"
cells = 130000                 # ceiling: twice the 65,000 placed cells estimated at 64 lanes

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
macro_mw.fakeram_256x64 = 1.5
macro_mw.fakeram_256x128 = 3.0

# Clocks: the first entry that matches binds, so each names its modes
[[timing.clock]]
name = ["clk_smp"]
modes = ["func"]
period_ns = 1.06667            # 937.5 MHz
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

# 850 cycles less the 256 that one doubling of the lanes saves
[[goal]]
figure = "bench_id_latency_cycles"
max = 594

[[goal]]
figure = "bench_report_interval_cycles"
max = 937.5

# Release 1.0's slot: die 354.24 x 88.56 um (4:1), core 349.92 x 84.24 um
[[goal]]
figure = "die_area_um2"
min = 31371
max = 31372
