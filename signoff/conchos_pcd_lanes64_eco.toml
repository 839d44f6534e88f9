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
# 105 registers added to the clock tree, 228 cells removed by the sweep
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
  "_066063_",
  "_083471_",
  "_083487_",
  "_083740_",
  "_083791_",
  "_083853_",
  "_083854_",
  "_084063_",
  "_084768_",
  "_084832_",
  "_084833_",
  "_088640_",
  "_088641_",
  "_088642_",
  "_088691_",
  "_088692_",
  "_091366_",
  "_091368_",
  "_091371_",
  "_091372_",
  "_091437_",
  "_091438_",
  "_091445_",
  "_091446_",
  "_091447_",
  "_092361_",
  "_092362_",
  "_092363_",
  "_092364_",
  "_092365_",
  "_092366_",
  "_092367_",
  "_092368_",
  "_092369_",
  "_092370_",
  "_092371_",
  "_092372_",
  "_092373_",
  "_092374_",
  "_092375_",
  "_092376_",
  "_092377_",
  "_092378_",
  "_092379_",
  "_092380_",
  "_092381_",
  "_092382_",
  "_092383_",
  "_092384_",
  "_092385_",
  "_092386_",
  "_092387_",
  "_092388_",
  "_092389_",
  "_092390_",
  "_092391_",
  "_095143_",
  "_097375_",
  "_097376_",
  "_097387_",
  "_097392_",
  "_097393_",
  "_097394_",
  "_097395_",
  "_097396_",
  "_097397_",
  "_097398_",
  "_097399_",
  "_097400_",
  "_097401_",
  "_097402_",
  "_097403_",
  "_097404_",
  "_097405_",
  "_097406_",
  "_097468_",
  "_097513_",
  "_097514_",
  "_097821_",
  "_098320_",
  "_098372_",
  "_101659_",
  "_101660_",
  "_101877_",
  "_101878_",
  "_101879_",
  "_101969_",
  "_101970_",
  "_101971_",
  "_101972_",
  "_101973_",
  "_101974_",
  "_101975_",
  "_101976_",
  "_102650_",
  "_102651_",
  "_102730_",
  "_102731_",
  "_102732_",
  "_102733_",
  "_102847_",
  "_102848_",
  "_102963_",
  "_102964_",
  "_102965_",
  "_102966_",
  "_102967_",
  "_102968_",
  "_104538_",
  "_104539_",
  "_104540_",
  "_104559_",
  "_104560_",
  "_104920_",
  "hold7668",
  "hold7695",
  "hold7997",
  "hold8000",
  "hold8018",
  "hold8025",
  "hold8031",
  "hold8369",
  "hold8372",
  "hold8405",
  "hold8461",
  "hold8502",
  "hold8513",
  "hold8531",
  "hold8589",
  "hold8594",
  "hold8639",
  "hold8660",
  "hold8667",
  "hold9030",
  "hold9045",
  "hold9071",
  "hold9135",
  "hold9202",
  "hold9212",
  "hold9353",
  "hold9377",
  "hold9426",
  "hold9484",
  "hold9507",
  "hold9565",
  "hold9567",
  "hold9586",
  "load_slew6500",
  "load_slew6784",
  "load_slew6788",
  "load_slew6789",
  "load_slew6790",
  "load_slew6792",
  "load_slew6793",
  "load_slew6794",
  "load_slew9826",
  "load_slew9841",
  "load_slew9843",
  "load_slew9844",
  "load_slew9845",
  "load_slew9846",
  "load_slew9933",
  "load_slew9938",
  "load_slew9941",
  "load_slew9942",
  "rebuffer3201",
  "rebuffer3456",
  "rebuffer3457",
  "rebuffer3458",
  "rebuffer3459",
  "rebuffer3507",
  "rebuffer3511",
  "rebuffer3512",
  "rebuffer3513",
  "rebuffer3514",
  "rebuffer3515",
  "rebuffer3516",
  "rebuffer3517",
  "rebuffer3518",
  "rebuffer3519",
  "rebuffer3520",
  "rebuffer3523",
  "rebuffer3524",
  "rebuffer3525",
  "rebuffer3526",
  "rebuffer3527",
  "rebuffer3593",
  "rebuffer3594",
  "rebuffer3595",
  "rebuffer3596",
  "rebuffer3598",
  "rebuffer3601",
  "rebuffer3602",
  "rebuffer3603",
  "rebuffer3605",
  "rebuffer3610",
  "rebuffer3611",
  "rebuffer3612",
  "rebuffer3615",
  "rebuffer3616",
  "rebuffer3617",
  "rebuffer3618",
  "rebuffer3619",
  "rebuffer3621",
  "rebuffer3622",
  "rebuffer3623",
  "rebuffer3625",
  "rebuffer3638",
  "rebuffer3639",
  "rebuffer3654",
  "rebuffer3656",
  "rebuffer3668",
  "rebuffer3669",
  "rebuffer5359",
  "rebuffer5762",
  "rebuffer5952",
  "rebuffer5971",
  "rebuffer5972",
  "rebuffer5973",
  "rebuffer5986",
  "rebuffer5987",
  "rebuffer5988",
  "rebuffer6001",
  "rebuffer6002",
  "rebuffer6008",
  "rebuffer6009",
  "rebuffer6018",
  "rebuffer834",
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
