# Release 4.1, the wide-memory derivative: release 3.0 with three 256x256 SRAMs in place of the
# ten narrower ones. It takes release 3.0's settings and changes only these.

include compact/config.mk

BUILD = build/wide
SETTINGS_FILES = flow/config.mk grade1g/config.mk compact/config.mk wide/config.mk

# Sources
DESIGN_JSON = $(BUILD)/design.json
WIDE_SOURCE_DIR = $(BUILD)/src
RTL_DIR = $(WIDE_SOURCE_DIR)/rtl
SRAM_MACROS = fakeram7_256x256
SRAM_COUNT = 3

# Floorplan
# One SRAM a slot, face to face around the capture channel, and the library at the correlator's
# west end. The capture region ends at u_buf_s1's east edge, 86.548 um into the core. Timing
# recovery, the slicer and the correlator share the rows from there to the report region at one
# density (57.5%), after the halo east of u_buf_s1 and the library's keep-out. Timing recovery and
# the slicer take their cell area by unit at the floorplan with 3.5% for placement (1,152 and
# 1,410 um2), and the correlator the rest of the placed cells outside the channel and the report
# region (4,242 um2). The report region keeps release 3.0's edge at the report pins.
SRAM_PLAN = wide
# The channel's rows hold the capture data path (about 1,130 flops and 700 um2 with the hold
# buffers after the tree, 53% of them). At 24 um it drew in timing recovery cells, and the nets
# over u_buf_s1 grew by a third.
PIN_CHANNEL = 20
REGION_EDGES = 0 86.55 112.5 141.6 266.8 287.712
RAIL_END_STRAPS = 1

# Placement
PLACE_FENCES = trec slc
PORT_BUFFER_REACH = 10

# Checks
SIGNOFF_CONFIG = signoff/conchos_pcd_wide.toml
README_PICTURE = runs/layout_wide.png
