# Release 2.0, the 1.0 GHz grade: settings that differ from flow/config.mk. The grade is built
# from release 1.1's patched sources in a folder of its own, with release 1.0's floorplan.

BUILD = build/grade1g
SAMPLE_PERIOD = 1000

# Sources
DESIGN_JSON = $(BUILD)/design.json
R11_SOURCE_DIR = build/release11/src
RTL_DIR = $(R11_SOURCE_DIR)/rtl
# The outer make exports release 1.0's netlist, which the grade's own make must not take
NETLIST = $(BUILD)/synth/$(DESIGN).v

# Checks
# Both handshakes are watched in the scan shift, as on release 1.1.
SCAN_PLUSARGS = +handshakes
