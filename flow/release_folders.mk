# Folders of a release that is built from release 1.1's patched sources in a folder of its own
# (BUILD), for the settings files of releases 2.0 and 5.0 and those that take them on.

# An outer make passes its own folders on the command line to every make below it, so the
# release's stage folders are held here against them.
override FLOORPLAN_DIR = $(BUILD)/floorplan
override PLACE_DIR = $(BUILD)/place
override CTS_DIR = $(BUILD)/cts
override ROUTE_DIR = $(BUILD)/route
override ECO_DIR = $(BUILD)/eco
override FINAL_DIR = $(BUILD)/final
override VIEWS_DIR = $(BUILD)/views

# Sources
DESIGN_JSON = $(BUILD)/design.json
R11_SOURCE_DIR = build/release11/src
# The outer make exports release 1.0's netlist, which the release's own make must not take
NETLIST = $(BUILD)/synth/$(DESIGN).v
