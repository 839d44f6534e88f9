# Conchos-PCD release 4.0: the wide-memory derivative, release 3.0's function, clock and strip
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
# are its own.
[frozen]
start = "build/compact/final/conchos_pcd.def"
keep = ["pin_order", "pins", "outline"]
reason = "the derivative drops into release 3.0's place: pin_order because the neighbours' buses keep their edge and order, pins because the abutting pins of the channelizer, the pulse descriptor processor and the east neighbour stay where release 3.0 put them, and outline because the strip between the two neighbours is release 3.0's die and core"

# Static IR drop at TT, fed only where the chip's M8 straps cross the block's M7 supply pins, as
# the Conchos-PCD integration notes give them (Power grid and feed). The sources are written by
# scripts/power_sources.py from the derivative's final DEF (make wide-power-sources), which must
# run before the derivative's first whole sign-off. Until then both lists are empty.
[power]
corner = "TT"
sources.VDD = []
sources.VSS = []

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
