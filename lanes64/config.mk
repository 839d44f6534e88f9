# Release 5.0, the 64-lane derivative: release 1.1's function with the correlator at 64 lanes, at
# 937.5 MHz in release 1.0's slot with its pins and ten SRAMs. Settings that differ from
# flow/config.mk.

BUILD = build/lanes64
SETTINGS_FILES = flow/config.mk lanes64/config.mk
LANES = 64

# Folders and sources
include flow/release_folders.mk
LANES_SOURCE_DIR = $(BUILD)/src
LANES_CASE_FOLDER = tests/cases/lanes64
RTL_DIR = $(LANES_SOURCE_DIR)/rtl
SYNTH_DIR = $(BUILD)/synth

# Floorplan
# The slot's pins and pin order are release 1.0's, copied from its floorplan
PIN_DEF = build/floorplan/$(DESIGN).def
STRIP = slot64
# The outline is the slot's, held by DIE_HEIGHT and CORE_MARGIN, and the 64-lane netlist fills
# 57.7% of its core with the macros. The floorplan check holds the placed design to this figure.
CORE_UTILIZATION = 58
# Region edges (um) on the 351 um scale of flow/config.mk. Capture ends at its SRAM columns and the
# report region keeps release 1.0's edge at the report pins. Timing recovery, slicer and
# correlator share the rows between them at one density, after the library pair's keep-out, by
# the cell area of each unit's label at the first placement (973, 1,358 and 4,471 um2). With the
# 2.16 um halo east of the capture columns counted, that density is 52.7%, and the edges below
# stand 1.9 and 1.5 um west of the edges it gives. They were kept, since the fences guide only the
# first placement.
REGION_EDGES = 0 120 147.1 180.8 330 351

# Checks
SIGNOFF_CONFIG = signoff/conchos_pcd_lanes64.toml
README_PICTURE = runs/layout_lanes64.png
# Both handshakes are watched in the scan shift, as on release 1.1.
SCAN_PLUSARGS = +handshakes

# Placement
PLACE_FENCES = trec slc
PORT_BUFFER_REACH = 10
