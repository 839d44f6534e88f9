# Release 4.0, the wide-memory derivative: release 3.0 with three 256x256 SRAMs in place of the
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
SRAM_PLAN = wide
PIN_CHANNEL = 20
REGION_EDGES = 0 86.55 112.2 141.0 266.8 287.712
RAIL_END_STRAPS = 1

# Placement
PLACE_FENCES = trec slc
PORT_BUFFER_REACH = 10

# Checks
SIGNOFF_CONFIG = signoff/conchos_pcd_wide.toml
README_PICTURE = runs/layout_wide.png
