# Release 2.0, the 1.0 GHz grade: settings that differ from flow/config.mk. The grade is built
# from release 1.1's patched sources in a folder of its own, with release 1.0's floorplan.

BUILD = build/grade1g
SETTINGS_FILES = flow/config.mk grade1g/config.mk
SAMPLE_PERIOD = 1000

# Folders and sources
include flow/release_folders.mk
RTL_DIR = $(R11_SOURCE_DIR)/rtl

# Floorplan
# The slot's pins and pin order are release 1.0's, copied from its floorplan
PIN_DEF = build/floorplan/$(DESIGN).def

# Checks
README_PICTURE = runs/layout_1g.png
# Both handshakes are watched in the scan shift, as on release 1.1.
SCAN_PLUSARGS = +handshakes

# ECO
# On R12's layout sign-off read one pin at 323.2 ps of slew at SS against the library's 320 ps,
# where our extraction read it under the limit. The grade's ECO holds every pin to 300 ps.
ECO_MAX_TRANSITION = 300
