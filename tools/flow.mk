# Layout tool and its command lines

LAYPNR ?= laypnr
LAYPNR_OPTIONS = -threads $(THREADS) -no_splash -exit

floorplan_command = $(LAYPNR) $(LAYPNR_OPTIONS) -log $(FLOORPLAN_DIR)/floorplan.log flow/floorplan.tcl
place_command = $(LAYPNR) $(LAYPNR_OPTIONS) -log $(PLACE_DIR)/place.log flow/place.tcl
route_command = $(LAYPNR) $(LAYPNR_OPTIONS) -log $(ROUTE_DIR)/route.log flow/route.tcl
eco_command = ECO_HOLD_OPTIONS="$(ECO_HOLD_OPTIONS)" $(LAYPNR) $(LAYPNR_OPTIONS) -log $(ECO_DIR)/eco.log flow/eco.tcl
final_command = $(LAYPNR) $(LAYPNR_OPTIONS) -log $(FINAL_DIR)/final.log flow/final.tcl

# Hand-off views and the block's port timing, each with its log
view_lef_log = $(VIEWS_DIR)/lef.log
view_lef_command = $(LAYPNR) $(LAYPNR_OPTIONS) -log $(view_lef_log) flow/view_lef.tcl
view_liberty_log = $(VIEWS_DIR)/liberty_$(1).log
view_liberty_command = VIEW_MODE=$(call view_mode,$(1)) VIEW_CORNER=$(call view_corner,$(1)) \
  $(LAYPNR) $(LAYPNR_OPTIONS) -log $(call view_liberty_log,$(1)) flow/view_liberty.tcl
view_sdc_log = $(VIEWS_DIR)/sdc_$(1).log $(VIEWS_DIR)/sdc_$(1)_check.log
view_sdc_command = VIEW_MODE=$(1) $(LAYPNR) $(LAYPNR_OPTIONS) -log $(VIEWS_DIR)/sdc_$(1).log flow/view_sdc.tcl \
  && VIEW_MODE=$(1) VIEW_SDC_CHECK=1 $(LAYPNR) $(LAYPNR_OPTIONS) -log $(VIEWS_DIR)/sdc_$(1)_check.log \
  flow/view_sdc.tcl
port_timing_log = $(VIEWS_DIR)/port_timing_$(1).log
port_timing_command = PORT_TIMING_MODE=$(call view_mode,$(1)) PORT_TIMING_CORNER=$(call view_corner,$(1)) \
  PORT_TIMING_SDC=$(2) PORT_TIMING_OUT=$(3) \
  $(LAYPNR) $(LAYPNR_OPTIONS) -log $(call port_timing_log,$(1)) scripts/port_timing.tcl

# The model writer's line that puts each output's early arc in the group with an sdf_cond
MODEL_EARLY_MARKER = Early times stand in the groups with an sdf_cond.

port_slack_command = PORT_SLACK_MODE=$(call view_mode,$(1)) PORT_SLACK_CORNER=$(call view_corner,$(1)) \
  PORT_SLACK_SOURCE=$(2) PORT_SLACK_MODEL=$(3) PORT_SLACK_WRAPPER=$(VIEWS_DIR)/models/$(DESIGN)_model_top.v \
  PORT_SLACK_LEF=$(VIEWS_DIR)/$(DESIGN).lef PORT_SLACK_OUT=$(4) \
  $(LAYPNR) $(LAYPNR_OPTIONS) -log $(basename $(4)).log scripts/port_slack.tcl

# Lines of a log that mark a failed run: the tool's errors and the flow's own stage_fail
VIEW_LOG_ERRORS = \[ERROR|^Error|FLOW FAIL

# The tree builder would spend skew on timing and hold some trees back for hold of their own
# accord. flow/cts.tcl balances the regions itself, so both are turned off here; with no skew on
# purpose the repairs also keep the tree as built. The trunk's layer range is a command of the
# tool's own, so it stands here as a hook.
CTS_TOOL_OPTIONS = -max_skew 0 -no_tree_balance
TRUNK_LAYER_HOOK = tools/trunk_layers.tcl
cts_command = CTS_TOOL_OPTIONS="$(CTS_TOOL_OPTIONS)" TRUNK_LAYER_HOOK=$(TRUNK_LAYER_HOOK) \
  $(LAYPNR) $(LAYPNR_OPTIONS) -log $(CTS_DIR)/cts.log flow/cts.tcl \
  && $(LAYPNR) $(LAYPNR_OPTIONS) -log $(CTS_DIR)/cts_shift.log flow/cts_shift.tcl \
  && $(LAYPNR) $(LAYPNR_OPTIONS) -log $(CTS_DIR)/cts_repair.log flow/cts_repair.tcl

# The tool's hold repair also pads ends that already meet the margin. On the routed layout of R6
# at a margin of 0 it resized 494 cells and added 233 buffers for one end 1.3 ps short, against one
# resized cell with -hold_missed_only, which the ECO therefore passes.
ECO_HOLD_OPTIONS = -hold_missed_only

# Release 1.1, the metal-only ECO on release 1.0's final database
spare_eco_command = $(LAYPNR) $(LAYPNR_OPTIONS) -log $(R11_LAYOUT_DIR)/eco.log eco/spare_eco.tcl
# Release 5.1, the functional ECO on release 5.0's final database. Its repair may only size and
# buffer new cells: without these options the tool's setup repair rebuilt a cone of release 5.0
# and moved one of its cells, and it may remove buffers, clone gates and swap pins.
R51_REPAIR_OPTIONS = -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -skip_cell_moves -skip_remap
function_eco_command = R51_REPAIR_OPTIONS="$(R51_REPAIR_OPTIONS)" $(LAYPNR) $(LAYPNR_OPTIONS) -log $(R51_LAYOUT_DIR)/eco.log eco51/function_eco.tcl
function_eco_check_command = $(LAYPNR) $(LAYPNR_OPTIONS) -log $(R51_LAYOUT_DIR)/check_placement.log eco51/check_placement.tcl
