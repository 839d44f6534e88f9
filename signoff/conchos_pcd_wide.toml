# Conchos-PCD release 4.1: the wide-memory derivative, release 3.0's function, clock and strip
# with three 256x256 SRAMs in place of the ten narrower ones
include = "signoff/conchos_pcd_wide.limits.toml"
name = "conchos_pcd_wide"
design = "build/wide/design.json"
patience = 3

[files]
synth = "build/wide/synth/conchos_pcd.v"
def = "build/wide/final/conchos_pcd.def"
gds = "build/wide/final/conchos_pcd.gds"

# The derivative takes release 3.0's place between the same neighbours. Cells, wires and macros
# are its own. The start is release 3.0's final DEF without its ten SRAMs, whose views this
# configuration does not load (make wide-frozen-start). The die is held by the limits' die area
# and by the floorplan check, since the outline that this table compares also takes the rows,
# which the macros cut in other places.
[frozen]
start = "build/wide/frozen_start.def"
keep = ["pin_order", "pins"]
reason = "the derivative drops into release 3.0's place: pin_order because the neighbours' buses keep their edge and order, and pins because the abutting pins of the channelizer, the pulse descriptor processor and the east neighbour stay where release 3.0 put them"

# Static IR drop at TT, fed only where the chip's M8 straps cross the block's M7 supply pins, as
# the Conchos-PCD integration notes give them (Power grid and feed). The sources are written by
# scripts/power_sources.py from the derivative's final DEF (make wide-power-sources).
[power]
corner = "TT"
sources.VDD = [
  ["M7", 5.248, 10.000], ["M7", 16.048, 10.000], ["M7", 26.848, 10.000], ["M7", 37.648, 10.000],
  ["M7", 48.448, 10.000], ["M7", 59.248, 10.000], ["M7", 70.048, 10.000], ["M7", 80.848, 10.000],
  ["M7", 91.648, 10.000], ["M7", 102.448, 10.000], ["M7", 113.248, 10.000], ["M7", 124.048, 10.000],
  ["M7", 134.848, 10.000], ["M7", 145.648, 10.000], ["M7", 156.448, 10.000], ["M7", 167.248, 10.000],
  ["M7", 178.048, 10.000], ["M7", 188.848, 10.000], ["M7", 199.648, 10.000], ["M7", 210.448, 10.000],
  ["M7", 221.248, 10.000], ["M7", 232.048, 10.000], ["M7", 242.848, 10.000], ["M7", 253.648, 10.000],
  ["M7", 264.448, 10.000], ["M7", 275.248, 10.000], ["M7", 286.048, 10.000], ["M7", 5.248, 50.000],
  ["M7", 16.048, 50.000], ["M7", 26.848, 50.000], ["M7", 37.648, 50.000], ["M7", 48.448, 50.000],
  ["M7", 59.248, 50.000], ["M7", 70.048, 50.000], ["M7", 80.848, 50.000], ["M7", 91.648, 50.000],
  ["M7", 102.448, 50.000], ["M7", 113.248, 50.000], ["M7", 124.048, 50.000], ["M7", 134.848, 50.000],
  ["M7", 145.648, 50.000], ["M7", 156.448, 50.000], ["M7", 167.248, 50.000], ["M7", 178.048, 50.000],
  ["M7", 188.848, 50.000], ["M7", 199.648, 50.000], ["M7", 210.448, 50.000], ["M7", 221.248, 50.000],
  ["M7", 232.048, 50.000], ["M7", 242.848, 50.000], ["M7", 253.648, 50.000], ["M7", 264.448, 50.000],
  ["M7", 275.248, 50.000], ["M7", 286.048, 50.000],
]
sources.VSS = [
  ["M7", 4.160, 30.000], ["M7", 14.960, 30.000], ["M7", 25.760, 30.000], ["M7", 36.560, 30.000],
  ["M7", 47.360, 30.000], ["M7", 58.160, 30.000], ["M7", 68.960, 30.000], ["M7", 79.760, 30.000],
  ["M7", 90.560, 30.000], ["M7", 101.360, 30.000], ["M7", 112.160, 30.000], ["M7", 122.960, 30.000],
  ["M7", 133.760, 30.000], ["M7", 144.560, 30.000], ["M7", 155.360, 30.000], ["M7", 166.160, 30.000],
  ["M7", 176.960, 30.000], ["M7", 187.760, 30.000], ["M7", 198.560, 30.000], ["M7", 209.360, 30.000],
  ["M7", 220.160, 30.000], ["M7", 230.960, 30.000], ["M7", 241.760, 30.000], ["M7", 252.560, 30.000],
  ["M7", 263.360, 30.000], ["M7", 274.160, 30.000], ["M7", 284.960, 30.000], ["M7", 4.160, 70.000],
  ["M7", 14.960, 70.000], ["M7", 25.760, 70.000], ["M7", 36.560, 70.000], ["M7", 47.360, 70.000],
  ["M7", 58.160, 70.000], ["M7", 68.960, 70.000], ["M7", 79.760, 70.000], ["M7", 90.560, 70.000],
  ["M7", 101.360, 70.000], ["M7", 112.160, 70.000], ["M7", 122.960, 70.000], ["M7", 133.760, 70.000],
  ["M7", 144.560, 70.000], ["M7", 155.360, 70.000], ["M7", 166.160, 70.000], ["M7", 176.960, 70.000],
  ["M7", 187.760, 70.000], ["M7", 198.560, 70.000], ["M7", 209.360, 70.000], ["M7", 220.160, 70.000],
  ["M7", 230.960, 70.000], ["M7", 241.760, 70.000], ["M7", 252.560, 70.000], ["M7", 263.360, 70.000],
  ["M7", 274.160, 70.000], ["M7", 284.960, 70.000],
]

# The constraints take the speed grade's sample period (ps) from SAMPLE_PERIOD
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { SAMPLE_PERIOD = "1000" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { SAMPLE_PERIOD = "1000" }

# Own overwriting model, since the kit's ORs a write into the old word
[[macro]]
name = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.sv"]

# Scheduled traffic at the derivative's replay timing: report words, report edges and drops
# against the reference model (tests/wide/gen_traffic.py)
[[extra_bench]]
top = "pcd_traffic_tb"
files = ["tests/wide/pcd_traffic_tb.sv"]
plusargs = ["+seed=1", "+seed=2"]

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
to = ["u_cor.u_lib.u_ram.wd_in"]
reason = "library staging row, held still while a row write is requested; the SRAM writes it only in the access that the synchronized request starts"

[[crossing]]
scheme = "qualified"
from = ["u_ctl.result_q", "u_cor.lib_row_q"]
to = ["u_ctl.rdata_q", "u_ctl.stage_q"]
reason = "read result and library row, held still while the acknowledge is up; the register side takes them only on its synchronized acknowledge"
