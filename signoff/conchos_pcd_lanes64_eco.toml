# Conchos-PCD release 5.1: release 5.0 with the MIN_PEAK register, an ECO on release 5.0's final
# database under release 5.0's limits
include = "signoff/conchos_pcd_lanes64.limits.toml"
name = "conchos_pcd_lanes64_eco"
design = "build/release51/design.json"
patience = 3

[files]
synth = "build/release51/synth/conchos_pcd.v"
def = "build/release51/final/conchos_pcd.def"
gds = "build/release51/final/conchos_pcd.gds"

# Every cell of release 5.0 keeps its place, and its clock tree, pins and outline stay. The ECO adds
# the new registers and their cones, removes the gates that the changed registers no longer use,
# and replaces the fill under the new cells.
[frozen]
start = "build/lanes64/final/conchos_pcd.def"
keep = ["placement", "clock_tree", "pins", "pin_order", "outline"]
reason = "release 5.1 is a functional ECO on release 5.0's routed database: no existing cell moves, the clock tree gains the new registers, and the gates that only the replaced cones used are removed"
# Exceptions, written by scripts/frozen_except.py from the ECO's change list
# 105 registers added to the clock tree, 206 cells removed by the sweep
except = [
  "u_cap.record_config_q[0][414]$_DFFE_PP_",
  "u_cap.record_config_q[0][415]$_DFFE_PP_",
  "u_cap.record_config_q[0][416]$_DFFE_PP_",
  "u_cap.record_config_q[0][417]$_DFFE_PP_",
  "u_cap.record_config_q[0][418]$_DFFE_PP_",
  "u_cap.record_config_q[0][419]$_DFFE_PP_",
  "u_cap.record_config_q[0][420]$_DFFE_PP_",
  "u_cap.record_config_q[0][421]$_DFFE_PP_",
  "u_cap.record_config_q[0][422]$_DFFE_PP_",
  "u_cap.record_config_q[0][423]$_DFFE_PP_",
  "u_cap.record_config_q[0][424]$_DFFE_PP_",
  "u_cap.record_config_q[0][425]$_DFFE_PP_",
  "u_cap.record_config_q[0][426]$_DFFE_PP_",
  "u_cap.record_config_q[0][427]$_DFFE_PP_",
  "u_cap.record_config_q[0][428]$_DFFE_PP_",
  "u_cap.record_config_q[1][414]$_DFFE_PP_",
  "u_cap.record_config_q[1][415]$_DFFE_PP_",
  "u_cap.record_config_q[1][416]$_DFFE_PP_",
  "u_cap.record_config_q[1][417]$_DFFE_PP_",
  "u_cap.record_config_q[1][418]$_DFFE_PP_",
  "u_cap.record_config_q[1][419]$_DFFE_PP_",
  "u_cap.record_config_q[1][420]$_DFFE_PP_",
  "u_cap.record_config_q[1][421]$_DFFE_PP_",
  "u_cap.record_config_q[1][422]$_DFFE_PP_",
  "u_cap.record_config_q[1][423]$_DFFE_PP_",
  "u_cap.record_config_q[1][424]$_DFFE_PP_",
  "u_cap.record_config_q[1][425]$_DFFE_PP_",
  "u_cap.record_config_q[1][426]$_DFFE_PP_",
  "u_cap.record_config_q[1][427]$_DFFE_PP_",
  "u_cap.record_config_q[1][428]$_DFFE_PP_",
  "u_cap.shadow_q[414]$_DFFE_PP_",
  "u_cap.shadow_q[415]$_DFFE_PP_",
  "u_cap.shadow_q[416]$_DFFE_PP_",
  "u_cap.shadow_q[417]$_DFFE_PP_",
  "u_cap.shadow_q[418]$_DFFE_PP_",
  "u_cap.shadow_q[419]$_DFFE_PP_",
  "u_cap.shadow_q[420]$_DFFE_PP_",
  "u_cap.shadow_q[421]$_DFFE_PP_",
  "u_cap.shadow_q[422]$_DFFE_PP_",
  "u_cap.shadow_q[423]$_DFFE_PP_",
  "u_cap.shadow_q[424]$_DFFE_PP_",
  "u_cap.shadow_q[425]$_DFFE_PP_",
  "u_cap.shadow_q[426]$_DFFE_PP_",
  "u_cap.shadow_q[427]$_DFFE_PP_",
  "u_cap.shadow_q[428]$_DFFE_PP_",
  "u_cor.min_peak_q[0]$_DFFE_PP_",
  "u_cor.min_peak_q[10]$_DFFE_PP_",
  "u_cor.min_peak_q[11]$_DFFE_PP_",
  "u_cor.min_peak_q[12]$_DFFE_PP_",
  "u_cor.min_peak_q[13]$_DFFE_PP_",
  "u_cor.min_peak_q[14]$_DFFE_PP_",
  "u_cor.min_peak_q[1]$_DFFE_PP_",
  "u_cor.min_peak_q[2]$_DFFE_PP_",
  "u_cor.min_peak_q[3]$_DFFE_PP_",
  "u_cor.min_peak_q[4]$_DFFE_PP_",
  "u_cor.min_peak_q[5]$_DFFE_PP_",
  "u_cor.min_peak_q[6]$_DFFE_PP_",
  "u_cor.min_peak_q[7]$_DFFE_PP_",
  "u_cor.min_peak_q[8]$_DFFE_PP_",
  "u_cor.min_peak_q[9]$_DFFE_PP_",
  "u_ctl.min_peak_q[0]$_DFFE_PP_",
  "u_ctl.min_peak_q[10]$_DFFE_PP_",
  "u_ctl.min_peak_q[11]$_DFFE_PP_",
  "u_ctl.min_peak_q[12]$_DFFE_PP_",
  "u_ctl.min_peak_q[13]$_DFFE_PP_",
  "u_ctl.min_peak_q[14]$_DFFE_PP_",
  "u_ctl.min_peak_q[1]$_DFFE_PP_",
  "u_ctl.min_peak_q[2]$_DFFE_PP_",
  "u_ctl.min_peak_q[3]$_DFFE_PP_",
  "u_ctl.min_peak_q[4]$_DFFE_PP_",
  "u_ctl.min_peak_q[5]$_DFFE_PP_",
  "u_ctl.min_peak_q[6]$_DFFE_PP_",
  "u_ctl.min_peak_q[7]$_DFFE_PP_",
  "u_ctl.min_peak_q[8]$_DFFE_PP_",
  "u_ctl.min_peak_q[9]$_DFFE_PP_",
  "u_slc.g_buffer[0].u_chipbuf.min_peak[0]$_DFFE_PP_",
  "u_slc.g_buffer[0].u_chipbuf.min_peak[10]$_DFFE_PP_",
  "u_slc.g_buffer[0].u_chipbuf.min_peak[11]$_DFFE_PP_",
  "u_slc.g_buffer[0].u_chipbuf.min_peak[12]$_DFFE_PP_",
  "u_slc.g_buffer[0].u_chipbuf.min_peak[13]$_DFFE_PP_",
  "u_slc.g_buffer[0].u_chipbuf.min_peak[14]$_DFFE_PP_",
  "u_slc.g_buffer[0].u_chipbuf.min_peak[1]$_DFFE_PP_",
  "u_slc.g_buffer[0].u_chipbuf.min_peak[2]$_DFFE_PP_",
  "u_slc.g_buffer[0].u_chipbuf.min_peak[3]$_DFFE_PP_",
  "u_slc.g_buffer[0].u_chipbuf.min_peak[4]$_DFFE_PP_",
  "u_slc.g_buffer[0].u_chipbuf.min_peak[5]$_DFFE_PP_",
  "u_slc.g_buffer[0].u_chipbuf.min_peak[6]$_DFFE_PP_",
  "u_slc.g_buffer[0].u_chipbuf.min_peak[7]$_DFFE_PP_",
  "u_slc.g_buffer[0].u_chipbuf.min_peak[8]$_DFFE_PP_",
  "u_slc.g_buffer[0].u_chipbuf.min_peak[9]$_DFFE_PP_",
  "u_slc.g_buffer[1].u_chipbuf.min_peak[0]$_DFFE_PP_",
  "u_slc.g_buffer[1].u_chipbuf.min_peak[10]$_DFFE_PP_",
  "u_slc.g_buffer[1].u_chipbuf.min_peak[11]$_DFFE_PP_",
  "u_slc.g_buffer[1].u_chipbuf.min_peak[12]$_DFFE_PP_",
  "u_slc.g_buffer[1].u_chipbuf.min_peak[13]$_DFFE_PP_",
  "u_slc.g_buffer[1].u_chipbuf.min_peak[14]$_DFFE_PP_",
  "u_slc.g_buffer[1].u_chipbuf.min_peak[1]$_DFFE_PP_",
  "u_slc.g_buffer[1].u_chipbuf.min_peak[2]$_DFFE_PP_",
  "u_slc.g_buffer[1].u_chipbuf.min_peak[3]$_DFFE_PP_",
  "u_slc.g_buffer[1].u_chipbuf.min_peak[4]$_DFFE_PP_",
  "u_slc.g_buffer[1].u_chipbuf.min_peak[5]$_DFFE_PP_",
  "u_slc.g_buffer[1].u_chipbuf.min_peak[6]$_DFFE_PP_",
  "u_slc.g_buffer[1].u_chipbuf.min_peak[7]$_DFFE_PP_",
  "u_slc.g_buffer[1].u_chipbuf.min_peak[8]$_DFFE_PP_",
  "u_slc.g_buffer[1].u_chipbuf.min_peak[9]$_DFFE_PP_",
  "_068346_",
  "_072694_",
  "_072695_",
  "_072696_",
  "_081207_",
  "_081208_",
  "_081209_",
  "_081210_",
  "_081211_",
  "_084988_",
  "_084989_",
  "_084990_",
  "_084991_",
  "_084992_",
  "_085724_",
  "_085726_",
  "_085892_",
  "_086533_",
  "_088469_",
  "_088470_",
  "_088471_",
  "_088472_",
  "_088473_",
  "_088474_",
  "_088475_",
  "_088476_",
  "_088477_",
  "_088478_",
  "_088479_",
  "_088480_",
  "_089018_",
  "_089081_",
  "_092610_",
  "_092636_",
  "_093552_",
  "_094214_",
  "_094215_",
  "_094216_",
  "_096960_",
  "_096961_",
  "_096962_",
  "_096975_",
  "_096976_",
  "_096977_",
  "_096978_",
  "_096979_",
  "_096980_",
  "_096981_",
  "_096982_",
  "_096983_",
  "_096984_",
  "_096985_",
  "_096986_",
  "_096987_",
  "_096988_",
  "_096989_",
  "_096990_",
  "_096991_",
  "_098138_",
  "_098139_",
  "_098674_",
  "_099976_",
  "_100019_",
  "_100020_",
  "_100471_",
  "_100472_",
  "_100473_",
  "_100506_",
  "_100507_",
  "_100825_",
  "_100826_",
  "_100828_",
  "_100848_",
  "_100849_",
  "_100859_",
  "_100921_",
  "_100922_",
  "_100923_",
  "_100924_",
  "_102694_",
  "_102695_",
  "_102696_",
  "_102697_",
  "_102698_",
  "_102699_",
  "_102797_",
  "_102888_",
  "_102889_",
  "_102890_",
  "_102891_",
  "_102892_",
  "_102893_",
  "_102894_",
  "_102897_",
  "_102898_",
  "_102899_",
  "_102900_",
  "_102901_",
  "_102902_",
  "_102903_",
  "_102941_",
  "_102942_",
  "_102943_",
  "_104873_",
  "_104874_",
  "_104875_",
  "_105583_",
  "_105584_",
  "_105650_",
  "_105655_",
  "_105656_",
  "_105657_",
  "_105778_",
  "_106544_",
  "_106576_",
  "hold10313",
  "hold10321",
  "hold10446",
  "hold8643",
  "hold8646",
  "hold8647",
  "hold8773",
  "hold8801",
  "hold9355",
  "hold9368",
  "hold9409",
  "hold9412",
  "hold9425",
  "hold9430",
  "hold9445",
  "hold9446",
  "hold9467",
  "hold9511",
  "load_slew6329",
  "load_slew6617",
  "load_slew6622",
  "load_slew6627",
  "load_slew6628",
  "load_slew6629",
  "load_slew6639",
  "load_slew7160",
  "load_slew9752",
  "load_slew9756",
  "load_slew9779",
  "load_slew9780",
  "load_slew9782",
  "load_slew9788",
  "load_slew9873",
  "load_slew9876",
  "load_slew9880",
  "rebuffer3356",
  "rebuffer3357",
  "rebuffer3465",
  "rebuffer3526",
  "rebuffer3534",
  "rebuffer3612",
  "rebuffer3613",
  "rebuffer3614",
  "rebuffer3615",
  "rebuffer3616",
  "rebuffer3617",
  "rebuffer3618",
  "rebuffer3619",
  "rebuffer3620",
  "rebuffer3621",
  "rebuffer3622",
  "rebuffer3623",
  "rebuffer3627",
  "rebuffer3629",
  "rebuffer3630",
  "rebuffer3631",
  "rebuffer3632",
  "rebuffer3637",
  "rebuffer3638",
  "rebuffer3639",
  "rebuffer3640",
  "rebuffer3641",
  "rebuffer3642",
  "rebuffer3643",
  "rebuffer3644",
  "rebuffer3645",
  "rebuffer3646",
  "rebuffer3647",
  "rebuffer3666",
  "rebuffer3667",
  "rebuffer3689",
  "rebuffer3690",
  "rebuffer3691",
  "rebuffer3699",
  "rebuffer3714",
  "rebuffer5666",
  "rebuffer5694",
  "rebuffer5702",
  "rebuffer5704",
  "rebuffer5705",
  "rebuffer5738",
  "rebuffer5739",
  "rebuffer5764",
  "rebuffer5767",
  "rebuffer5768",
  "rebuffer5769",
  "rebuffer5770",
  "rebuffer5787",
  "rebuffer5796",
  "rebuffer5797",
  "rebuffer986",
]
# End of the exceptions

[[goal]]
figure = "cells_moved"
max = 0

# Mutants of the new logic, each planted in a copy of the project and its build. The bench, on
# both case folders, must fail on each.
[[fault]]
name = "min_peak_reversed"
build = "python3 tests/eco51/plant_fault.py min_peak_reversed"
fails = "bench"

[[fault]]
name = "min_peak_equal_below"
build = "python3 tests/eco51/plant_fault.py min_peak_equal_below"
fails = "bench"

[[fault]]
name = "min_peak_unsigned"
build = "python3 tests/eco51/plant_fault.py min_peak_unsigned"
fails = "bench"

[[fault]]
name = "min_peak_record_live"
build = "python3 tests/eco51/plant_fault.py min_peak_record_live"
fails = "bench"

[[fault]]
name = "min_peak_reset_zero"
build = "python3 tests/eco51/plant_fault.py min_peak_reset_zero"
fails = "bench"

[[fault]]
name = "min_peak_clears_match"
build = "python3 tests/eco51/plant_fault.py min_peak_clears_match"
fails = "bench"

[[fault]]
name = "min_peak_correlator_live"
build = "python3 tests/eco51/plant_fault.py min_peak_correlator_live"
fails = "bench"

[[fault]]
name = "release50_rtl"
build = "python3 tests/eco51/plant_fault.py release50_rtl"
fails = "bench"

# Static IR drop at TT, fed only where the chip's M8 straps cross the block's M7 supply pins, as
# the Conchos-PCD integration notes give them (Power grid and feed). The sources are written by
# scripts/power_sources.py from release 5.0's final DEF, whose grid the ECO keeps.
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
from = ["u_ctl.period_q", "u_ctl.alphabet_q", "u_ctl.kp_shift_q", "u_ctl.ki_shift_q", "u_ctl.threshold_q", "u_ctl.cosine_q", "u_ctl.min_peak_q"]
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
