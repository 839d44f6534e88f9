# Release 3.0, the compact derivative: release 2.0's function and clock in the analyzer's shorter
# strip. It takes release 2.0's settings and changes only these.

include grade1g/config.mk

BUILD = build/compact
SETTINGS_FILES = flow/config.mk grade1g/config.mk compact/config.mk
STRIP = compact

# Floorplan
# Die 292.032 x 88.56 um, core 287.712 x 84.24 um (312 rows, 2.16 um margins)
DIE_WIDTH = 292.032
CORE_UTILIZATION = 65
# Region edges (um) on the 287.712 um core. The capture region's east edge comes from the SRAM
# columns as before. Timing recovery, slicer and correlator get release 2.0's cell area at one
# density, after the halo east of the capture columns and the library pair's keep-out. The report
# region starts at the report pins, which keep their distance from the east edge.
REGION_EDGES = 0 122.56 154.4 169.5 266.8 287.712

# Placement
PLACE_DENSITY = 0.70

# Checks
SIGNOFF_CONFIG = signoff/conchos_pcd_compact.toml
README_PICTURE = runs/layout_compact.png
