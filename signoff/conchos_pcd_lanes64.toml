# Conchos-PCD release 5.0: the 64-lane derivative, built from release 1.1's sources in release 1.0's slot
include = "signoff/conchos_pcd_lanes64.limits.toml"
name = "conchos_pcd_lanes64"
design = "build/lanes64/design.json"
patience = 3

[files]
synth = "build/lanes64/synth/conchos_pcd.v"
def = "build/lanes64/final/conchos_pcd.def"
gds = "build/lanes64/final/conchos_pcd.gds"

# The derivative drops into release 1.0's slot, so the pins, their order and the outline are
# release 1.0's. Cells, placement and wires are its own.
[frozen]
start = "build/final/conchos_pcd.def"
keep = ["pins", "pin_order", "outline"]
reason = "the 64-lane derivative takes release 1.0's slot in the analyzer's floorplan: same outline, pins and pin order"

# Static IR drop at TT, fed only where the chip's M8 straps cross the block's M7 supply pins, as
# the Conchos-PCD integration notes give them (Power grid and feed). The sources are written by
# scripts/power_sources.py from the derivative's final DEF: run make lanes64-power-sources after
# the grid changes.
[power]
corner = "TT"
sources.VDD = [
  ["M7", 5.248, 10.000], ["M7", 16.048, 10.000], ["M7", 26.848, 10.000], ["M7", 37.648, 10.000],
  ["M7", 48.448, 10.000], ["M7", 59.248, 10.000], ["M7", 70.048, 10.000], ["M7", 80.848, 10.000],
  ["M7", 91.648, 10.000], ["M7", 102.448, 10.000], ["M7", 113.248, 10.000], ["M7", 124.048, 10.000],
  ["M7", 134.848, 10.000], ["M7", 145.648, 10.000], ["M7", 156.448, 10.000], ["M7", 167.248, 10.000],
  ["M7", 178.048, 10.000], ["M7", 188.848, 10.000], ["M7", 199.648, 10.000], ["M7", 210.448, 10.000],
  ["M7", 221.248, 10.000], ["M7", 232.048, 10.000], ["M7", 242.848, 10.000], ["M7", 253.648, 10.000],
  ["M7", 264.448, 10.000], ["M7", 275.248, 10.000], ["M7", 286.048, 10.000], ["M7", 296.848, 10.000],
  ["M7", 307.648, 10.000], ["M7", 318.448, 10.000], ["M7", 329.248, 10.000], ["M7", 340.048, 10.000],
  ["M7", 350.848, 10.000], ["M7", 5.248, 50.000], ["M7", 16.048, 50.000], ["M7", 26.848, 50.000],
  ["M7", 37.648, 50.000], ["M7", 48.448, 50.000], ["M7", 59.248, 50.000], ["M7", 70.048, 50.000],
  ["M7", 80.848, 50.000], ["M7", 91.648, 50.000], ["M7", 102.448, 50.000], ["M7", 113.248, 50.000],
  ["M7", 124.048, 50.000], ["M7", 134.848, 50.000], ["M7", 145.648, 50.000], ["M7", 156.448, 50.000],
  ["M7", 167.248, 50.000], ["M7", 178.048, 50.000], ["M7", 188.848, 50.000], ["M7", 199.648, 50.000],
  ["M7", 210.448, 50.000], ["M7", 221.248, 50.000], ["M7", 232.048, 50.000], ["M7", 242.848, 50.000],
  ["M7", 253.648, 50.000], ["M7", 264.448, 50.000], ["M7", 275.248, 50.000], ["M7", 286.048, 50.000],
  ["M7", 296.848, 50.000], ["M7", 307.648, 50.000], ["M7", 318.448, 50.000], ["M7", 329.248, 50.000],
  ["M7", 340.048, 50.000], ["M7", 350.848, 50.000],
]
sources.VSS = [
  ["M7", 4.160, 30.000], ["M7", 14.960, 30.000], ["M7", 25.760, 30.000], ["M7", 36.560, 30.000],
  ["M7", 47.360, 30.000], ["M7", 58.160, 30.000], ["M7", 68.960, 30.000], ["M7", 79.760, 30.000],
  ["M7", 90.560, 30.000], ["M7", 101.360, 30.000], ["M7", 112.160, 30.000], ["M7", 122.960, 30.000],
  ["M7", 133.760, 30.000], ["M7", 144.560, 30.000], ["M7", 155.360, 30.000], ["M7", 166.160, 30.000],
  ["M7", 176.960, 30.000], ["M7", 187.760, 30.000], ["M7", 198.560, 30.000], ["M7", 209.360, 30.000],
  ["M7", 220.160, 30.000], ["M7", 230.960, 30.000], ["M7", 241.760, 30.000], ["M7", 252.560, 30.000],
  ["M7", 263.360, 30.000], ["M7", 274.160, 30.000], ["M7", 284.960, 30.000], ["M7", 295.760, 30.000],
  ["M7", 306.560, 30.000], ["M7", 317.360, 30.000], ["M7", 328.160, 30.000], ["M7", 338.960, 30.000],
  ["M7", 349.760, 30.000], ["M7", 4.160, 70.000], ["M7", 14.960, 70.000], ["M7", 25.760, 70.000],
  ["M7", 36.560, 70.000], ["M7", 47.360, 70.000], ["M7", 58.160, 70.000], ["M7", 68.960, 70.000],
  ["M7", 79.760, 70.000], ["M7", 90.560, 70.000], ["M7", 101.360, 70.000], ["M7", 112.160, 70.000],
  ["M7", 122.960, 70.000], ["M7", 133.760, 70.000], ["M7", 144.560, 70.000], ["M7", 155.360, 70.000],
  ["M7", 166.160, 70.000], ["M7", 176.960, 70.000], ["M7", 187.760, 70.000], ["M7", 198.560, 70.000],
  ["M7", 209.360, 70.000], ["M7", 220.160, 70.000], ["M7", 230.960, 70.000], ["M7", 241.760, 70.000],
  ["M7", 252.560, 70.000], ["M7", 263.360, 70.000], ["M7", 274.160, 70.000], ["M7", 284.960, 70.000],
  ["M7", 295.760, 70.000], ["M7", 306.560, 70.000], ["M7", 317.360, 70.000], ["M7", 328.160, 70.000],
  ["M7", 338.960, 70.000], ["M7", 349.760, 70.000],
]

# The constraints take the speed grade's sample period (ps) from SAMPLE_PERIOD
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { SAMPLE_PERIOD = "1066.67" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { SAMPLE_PERIOD = "1066.67" }

# Own overwriting models, since the kit's OR a write into the old word
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after the first global placement"

# Clock-domain crossings
# Every transfer between clk_reg and clk_smp is a four-phase level handshake: xreq from the
# register side and xack from the sample side, each through a two-flop synchronizer.
[[crossing]]
scheme = "synchroniser"
from = ["u_ctl.xreq_q", "u_ctl.xack_q"]
reason = "request and acknowledge of the register-port handshake, one level each way"

[[crossing]]
scheme = "reset"
from = ["rst_smp_n", "rst_reg_n"]
modes = ["func"]
reason = "outside reset pins, each into its own two-flop synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_smp_n", "rst_reg_n"]
modes = ["shift"]
reason = "in shift mode scan_mode holds both synchronized resets inactive, so the synchronizer flops only shift"

[[crossing]]
scheme = "qualified"
from = ["u_ctl.period_q", "u_ctl.alphabet_q", "u_ctl.kp_shift_q", "u_ctl.ki_shift_q", "u_ctl.threshold_q", "u_ctl.cosine_q"]
to = ["u_cap.shadow_q"]
reason = "configuration source, held still while the commit request is up; the shadow loads only on the commit that the synchronized request starts"

[[crossing]]
scheme = "qualified"
from = ["u_ctl.hold_op_q", "u_ctl.hold_index_q", "u_ctl.hold_length_q"]
reason = "operation, index and length of an access, held still while the request is up; the sample side acts on them only while its synchronized request is high"

[[crossing]]
scheme = "qualified"
from = ["u_ctl.stage_q"]
to = ["u_cor.u_lib_lo.u_ram.wd_in", "u_cor.u_lib_hi.u_ram.wd_in"]
reason = "library staging row, held still while a row write is requested; the SRAM writes it only in the access that the synchronized request starts"

[[crossing]]
scheme = "qualified"
from = ["u_ctl.result_q", "u_cor.lib_row_q"]
to = ["u_ctl.rdata_q", "u_ctl.stage_q"]
reason = "read result and library row, held still while the acknowledge is up; the register side takes them only on its synchronized acknowledge"
