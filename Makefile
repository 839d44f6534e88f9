# Conchos-PCD build

DESIGN = conchos_pcd
BUILD = build
FLOORPLAN_DIR = $(BUILD)/floorplan
PLACE_DIR = $(BUILD)/place
CTS_DIR = $(BUILD)/cts
NETLIST ?= $(SYNTH_DIR)/$(DESIGN).v
SDC ?= constraints/func.sdc
SHIFT_SDC = constraints/shift.sdc
RTL_DIR = rtl

# Release 1.0 to GDS, release 1.1 from its final database, release 2.0 (the 1.0 GHz grade),
# release 3.0 (the compact derivative), release 4.1 (the wide-memory derivative) and release 5.0
# (the 64-lane derivative)
.DEFAULT_GOAL := all
.PHONY: all
all: gds release11 grade1g compact wide lanes64 release51

# GRADE=1g builds the 1.0 GHz grade under build/grade1g and GRADE=compact the derivative under
# build/compact, each with its own settings. Empty, it builds the 937.5 MHz releases.
GRADE ?=
include flow/config.mk
ifeq ($(GRADE),1g)
include grade1g/config.mk
endif
ifeq ($(GRADE),compact)
include compact/config.mk
endif
ifeq ($(GRADE),wide)
include wide/config.mk
endif
ifeq ($(GRADE),lanes64)
include lanes64/config.mk
endif
ifeq ($(GRADE),release51)
include eco51/config.mk
endif
include tools/flow.mk
include tools/synth.mk

export DESIGN NETLIST SDC RTL_DIR FLOORPLAN_DIR PLACE_DIR SAMPLE_PERIOD SRAM_MACROS
export $(FLOORPLAN_SETTINGS) $(PLACE_SETTINGS) THREADS
export CTS_DIR SHIFT_SDC $(CTS_SETTINGS)

.PHONY: floorplan place picture check-floorplan FORCE

floorplan: $(FLOORPLAN_DIR)/$(DESIGN).odb
place: $(PLACE_DIR)/$(DESIGN).odb
picture: $(PLACE_DIR)/$(DESIGN).png

# Content stamps
# A stamp holds one hash of a stage's input files and settings, and is rewritten only when
# that hash changes. A stage then reruns when the content of its inputs changes, whatever
# their dates.
define content_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1) | cut -d' ' -f1; $(foreach v,$(2),echo '$(v)=$($(v))';) } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$@: inputs changed"; fi
endef

# Floorplan, power grid, taps and scan flops
FLOORPLAN_INPUTS = $(NETLIST) flow/setup.tcl flow/floorplan.tcl flow/scan_swap.tcl flow/pdn.tcl $(PIN_DEF)

$(FLOORPLAN_DIR)/inputs.sha: $(FLOORPLAN_INPUTS) FORCE
	$(call content_stamp,$(FLOORPLAN_INPUTS),$(FLOORPLAN_SETTINGS))

$(FLOORPLAN_DIR)/$(DESIGN).odb: $(FLOORPLAN_DIR)/inputs.sha
	rm -f $@ $(FLOORPLAN_DIR)/$(DESIGN).def
	$(floorplan_command)

# Placement, scan stitching and repair
# The RTL counts too, since it names the synchronizers that the scan chains keep in pairs.
PLACE_INPUTS = $(FLOORPLAN_DIR)/inputs.sha flow/setup.tcl flow/place.tcl flow/fences.tcl flow/scan_stitch.tcl flow/spares.tcl \
  $(SDC) $(wildcard $(RTL_DIR)/*.sv)

$(PLACE_DIR)/inputs.sha: $(FLOORPLAN_DIR)/$(DESIGN).odb $(PLACE_INPUTS) FORCE
	$(call content_stamp,$(PLACE_INPUTS),$(PLACE_SETTINGS))

$(PLACE_DIR)/$(DESIGN).odb: $(PLACE_DIR)/inputs.sha
	rm -f $@ $(PLACE_DIR)/$(DESIGN).def $(PLACE_DIR)/$(DESIGN).v
	$(place_command)

$(PLACE_DIR)/$(DESIGN).def: $(PLACE_DIR)/$(DESIGN).odb

# Clock tree, balanced by region in the functional mode, the two trunks aligned for the shift mode,
# then repair in both modes at both corners
CTS_INPUTS = $(PLACE_DIR)/inputs.sha flow/setup.tcl flow/clock_balance.tcl flow/cts.tcl flow/cts_shift.tcl \
  flow/cts_repair.tcl $(SDC) $(SHIFT_SDC) constraints/common.sdc

.PHONY: cts clock-checks clock-picture
cts: $(CTS_DIR)/$(DESIGN).odb

$(CTS_DIR)/inputs.sha: $(PLACE_DIR)/$(DESIGN).odb $(CTS_INPUTS) FORCE
	$(call content_stamp,$(CTS_INPUTS) $(TRUNK_LAYER_HOOK),$(CTS_SETTINGS) CTS_TOOL_OPTIONS)

$(CTS_DIR)/$(DESIGN).odb: $(CTS_DIR)/inputs.sha
	rm -f $@ $(CTS_DIR)/$(DESIGN).def $(CTS_DIR)/$(DESIGN).v $(CTS_DIR)/$(DESIGN)_*.spef
	$(cts_command)

$(CTS_DIR)/$(DESIGN).def: $(CTS_DIR)/$(DESIGN).odb

# Clock checks of a stage's layout: insertion delay and skew by region in both modes, the share
# of gated flops and the SLVT share. CLOCK_SPEF_SS and CLOCK_SPEF_FF give the parasitics, by
# default those that the stage wrote beside its DEF (one file a corner, or one for both);
# without them they are estimated from the placement.
CHECK_STAGE ?= cts
CHECK_DIR = $(BUILD)/$(CHECK_STAGE)
CLOCK_SPEF_SS ?= $(firstword $(wildcard $(CHECK_DIR)/$(DESIGN)_SS.spef $(CHECK_DIR)/$(DESIGN).spef))
CLOCK_SPEF_FF ?= $(firstword $(wildcard $(CHECK_DIR)/$(DESIGN)_FF.spef $(CHECK_DIR)/$(DESIGN).spef))

clock-checks: $(CHECK_DIR)/$(DESIGN).def
	@status=0; \
	for mode in func shift; do \
	  rm -f $(CHECK_DIR)/clock_report_$$mode.txt; \
	  CLOCK_REPORT_MODE=$$mode CLOCK_REPORT_DEF=$< CLOCK_REPORT_OUT=$(CHECK_DIR)/clock_report_$$mode.txt \
	    CLOCK_REPORT_SPEF_SS=$(CLOCK_SPEF_SS) CLOCK_REPORT_SPEF_FF=$(CLOCK_SPEF_FF) \
	    openroad -no_splash -exit scripts/clock_report.tcl > $(CHECK_DIR)/clock_report_$$mode.log 2>&1 \
	    || status=1; \
	  [ -s $(CHECK_DIR)/clock_report_$$mode.txt ] || { echo "clock report $$mode: no report"; status=1; }; \
	done; \
	cat $(CHECK_DIR)/clock_report_func.txt $(CHECK_DIR)/clock_report_shift.txt > $(CHECK_DIR)/clock_report.txt \
	  2>/dev/null; \
	grep -h "^CLOCK REPORT\|^fault" $(CHECK_DIR)/clock_report.txt; \
	python3 scripts/gate_share.py $< --out $(CHECK_DIR)/gate_share.txt || status=1; \
	python3 scripts/vt_share.py $< --before-tree $(PLACE_DIR)/$(DESIGN).def --out $(CHECK_DIR)/vt_share.txt || status=1; \
	exit $$status

# Picture of the clk_smp network of a stage's layout: trunk, gates, and the sinks by region
clock-picture: $(CHECK_DIR)/$(DESIGN).def
	python3 scripts/clock_picture.py $< $(CHECK_DIR)/clock_tree.png

# Layout picture
PICTURE_INPUTS = $(PLACE_DIR)/$(DESIGN).def flow/picture.tcl

$(PLACE_DIR)/picture.sha: $(PLACE_DIR)/$(DESIGN).odb FORCE
	$(call content_stamp,$(PICTURE_INPUTS),PLATFORM_DIR)

$(PLACE_DIR)/$(DESIGN).png: $(PLACE_DIR)/picture.sha
	PICTURE_DEF=$(PLACE_DIR)/$(DESIGN).def PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit flow/picture.tcl

# Congestion map of the clock stage's layout, from the open global router with the flow's layers
# and adjustment, for the run records
.PHONY: congestion-map
congestion-map: $(CTS_DIR)/$(DESIGN).def flow/congestion_map.tcl
	PICTURE_DEF=$< PICTURE_PNG=$(CTS_DIR)/congestion_map.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit flow/congestion_map.tcl

# Floorplan and scan targets of the placed design
check-floorplan: $(PLACE_DIR)/$(DESIGN).odb
	python3 scripts/check_floorplan.py $(addprefix --config ,$(SETTINGS_FILES)) --strip $(STRIP) \
	  --platform $(PLATFORM_DIR) \
	  --floorplan $(FLOORPLAN_DIR)/$(DESIGN).def --placed $(PLACE_DIR)/$(DESIGN).def \
	  --chains $(PLACE_DIR)/scan_chains.txt

# Equivalence proofs of mutants that the sign-off command leaves as survivors, about 8 minutes
.PHONY: proofs
proofs:
	python3 tests/proofs/prove.py --out $(BUILD)/proofs

# Every check of a landing, as CI runs it
.PHONY: ci
ci:
	bash scripts/ci.sh

include tools/sim.mk

# Routing, fill and hand-off
ROUTE_DIR = $(BUILD)/route
ECO_DIR = $(BUILD)/eco
FINAL_DIR = $(BUILD)/final
VIEWS_DIR = $(BUILD)/views
export ROUTE_DIR ECO_DIR FINAL_DIR VIEWS_DIR
export $(ROUTE_SETTINGS) $(ECO_SETTINGS) $(FINAL_SETTINGS)

.PHONY: route eco final gds final-picture views lef liberty sdc power-sources

route: $(ROUTE_DIR)/$(DESIGN).odb
eco: $(ECO_DIR)/$(DESIGN).odb
final: $(FINAL_DIR)/$(DESIGN).odb
gds: $(FINAL_DIR)/$(DESIGN).gds
final-picture: $(FINAL_DIR)/$(DESIGN).png

# Global route, repair, detailed route and antenna check
# A failed run keeps its DEF and reports for a look, but not the database that make goes by.
ROUTE_INPUTS = $(CTS_DIR)/inputs.sha flow/setup.tcl flow/route.tcl $(SDC) $(SHIFT_SDC) constraints/common.sdc

$(ROUTE_DIR)/inputs.sha: $(CTS_DIR)/$(DESIGN).odb $(ROUTE_INPUTS) FORCE
	$(call content_stamp,$(ROUTE_INPUTS),$(ROUTE_SETTINGS))

$(ROUTE_DIR)/$(DESIGN).odb: $(ROUTE_DIR)/inputs.sha
	rm -f $@ $(ROUTE_DIR)/$(DESIGN).def
	$(route_command) || { rm -f $@; exit 1; }

# ECO on extracted wires in both modes at both corners: repair of what routing left under the
# margins, with incremental placement and routing, or the routed database copied through when
# nothing misses
ECO_INPUTS = $(ROUTE_DIR)/inputs.sha flow/setup.tcl flow/eco.tcl $(SDC) $(SHIFT_SDC) constraints/common.sdc

$(ECO_DIR)/inputs.sha: $(ROUTE_DIR)/$(DESIGN).odb $(ECO_INPUTS) FORCE
	$(call content_stamp,$(ECO_INPUTS),$(ECO_SETTINGS) ECO_HOLD_OPTIONS)

$(ECO_DIR)/$(DESIGN).odb: $(ECO_DIR)/inputs.sha
	rm -f $@ $(ECO_DIR)/$(DESIGN).def $(ECO_DIR)/$(DESIGN).spef
	$(eco_command) || { rm -f $@; exit 1; }

$(ECO_DIR)/$(DESIGN).def: $(ECO_DIR)/$(DESIGN).odb

# Fill, checks, final database, DEF, netlist and SPEF
FINAL_INPUTS = $(ECO_DIR)/inputs.sha flow/setup.tcl flow/final.tcl $(SDC) $(SHIFT_SDC) constraints/common.sdc

$(FINAL_DIR)/inputs.sha: $(ECO_DIR)/$(DESIGN).odb $(FINAL_INPUTS) FORCE
	$(call content_stamp,$(FINAL_INPUTS),$(FINAL_SETTINGS))

$(FINAL_DIR)/$(DESIGN).odb: $(FINAL_DIR)/inputs.sha
	rm -f $@ $(FINAL_DIR)/$(DESIGN).def $(FINAL_DIR)/$(DESIGN).v $(FINAL_DIR)/$(DESIGN).spef
	$(final_command) || { rm -f $@; exit 1; }

$(FINAL_DIR)/$(DESIGN).def $(FINAL_DIR)/$(DESIGN).v $(FINAL_DIR)/$(DESIGN).spef: $(FINAL_DIR)/$(DESIGN).odb

# GDS, merged from the final DEF and the kit's cell layouts by KLayout
GDS_INPUTS = $(FINAL_DIR)/$(DESIGN).def flow/merge_gds.py

$(FINAL_DIR)/gds.sha: $(FINAL_DIR)/$(DESIGN).odb FORCE
	$(call content_stamp,$(GDS_INPUTS),KIT_LEFS KIT_GDS)

$(FINAL_DIR)/$(DESIGN).gds: $(FINAL_DIR)/gds.sha
	rm -f $@
	python3 flow/merge_gds.py --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  $(addprefix --lef ,$(KIT_LEFS)) $(addprefix --gds ,$(KIT_GDS)) \
	  --def $(FINAL_DIR)/$(DESIGN).def --top $(DESIGN) --out $@

# Layout picture of the routed block
$(FINAL_DIR)/picture.sha: $(FINAL_DIR)/$(DESIGN).odb FORCE
	$(call content_stamp,$(FINAL_DIR)/$(DESIGN).def flow/picture.tcl,PLATFORM_DIR)

$(FINAL_DIR)/$(DESIGN).png: $(FINAL_DIR)/picture.sha
	PICTURE_DEF=$(FINAL_DIR)/$(DESIGN).def PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit flow/picture.tcl

# Hand-off views: GDS, LEF, netlist and scan chains, SPEF for each corner, SDC for each mode, a
# Liberty model for each mode and corner, and the check of each model against the block's own port
# timing
VIEW_FILES = $(addprefix $(VIEWS_DIR)/$(DESIGN),.gds .lef .v _scan_chains.txt _clock_report.txt \
  $(foreach corner,$(VIEW_CORNERS),_$(corner).spef) $(foreach mode,$(VIEW_MODES),_$(mode).sdc) \
  $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),_$(mode)_$(corner).lib)))
VIEW_TABLES = $(foreach mode,$(VIEW_MODES),$(VIEWS_DIR)/liberty_vs_block_$(mode).txt)
VIEW_STEPS = $(VIEWS_DIR)/models/$(DESIGN)_model_top.v $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),\
  $(addprefix $(VIEWS_DIR)/models/,$(DESIGN)_$(mode)_$(corner)_written.lib $(DESIGN)_$(mode)_$(corner)_derated.lib \
  slack_$(mode)_$(corner)_derated.txt slack_$(mode)_$(corner)_written.txt) \
  $(addprefix $(VIEWS_DIR)/,port_timing_$(mode)_$(corner).txt slack_block_$(mode)_$(corner).txt \
  slack_model_$(mode)_$(corner).txt)))
.SECONDARY: $(VIEW_STEPS)
view_mode = $(word 1,$(subst _, ,$(1)))
view_corner = $(word 2,$(subst _, ,$(1)))

.PHONY: view-table block-views
views: block-views
block-views: $(VIEW_FILES) $(VIEW_TABLES)
lef: $(VIEWS_DIR)/$(DESIGN).lef
liberty: $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(DESIGN)_$(mode)_$(corner).lib))
sdc: $(foreach mode,$(VIEW_MODES),$(VIEWS_DIR)/$(DESIGN)_$(mode).sdc)
view-table: $(VIEW_TABLES)

define check_view
	@test -s $(1) || { echo "$(1): missing or empty"; rm -f $(1); exit 1; }
	$(if $(2),@for log in $(2); do \
	  test -s $$log || { echo "$(1): no log $$log"; rm -f $(1); exit 1; }; \
	  if grep -E '$(VIEW_LOG_ERRORS)' $$log; then echo "$(1): errors in $$log"; rm -f $(1); exit 1; fi; \
	done)
endef

$(VIEWS_DIR)/$(DESIGN).gds: $(FINAL_DIR)/$(DESIGN).gds
	@mkdir -p $(@D)
	cp $< $@ || { rm -f $@; exit 1; }
	$(call check_view,$@)

$(VIEWS_DIR)/$(DESIGN).v: $(FINAL_DIR)/$(DESIGN).v
	@mkdir -p $(@D)
	cp $< $@ || { rm -f $@; exit 1; }
	$(call check_view,$@)

# One set of extraction rules serves every corner, so each corner's SPEF is the final stage's one.
$(VIEWS_DIR)/$(DESIGN)_%.spef: $(FINAL_DIR)/$(DESIGN).spef
	@mkdir -p $(@D)
	cp $< $@ || { rm -f $@; exit 1; }
	$(call check_view,$@)

$(VIEWS_DIR)/$(DESIGN).lef: $(FINAL_DIR)/$(DESIGN).odb flow/setup.tcl flow/view_lef.tcl
	@mkdir -p $(@D)
	rm -f $@
	$(view_lef_command) || { rm -f $@; exit 1; }
	$(call check_view,$@,$(view_lef_log))

# Liberty models
# Each mode and corner is written in a session of its own. Its clock-to-output and clock tree
# delays are then derated to the block's own figures, and every arc at which the model, with the
# mode's own drivers and loads, still gives a port other slack than the block is moved to it.
$(VIEWS_DIR)/models/$(DESIGN)_%_written.lib: $(FINAL_DIR)/$(DESIGN).odb flow/setup.tcl flow/view_liberty.tcl \
  constraints/func.sdc constraints/shift.sdc constraints/common.sdc
	@mkdir -p $(@D)
	rm -f $@
	$(call view_liberty_command,$*) || { rm -f $@; exit 1; }
	$(call check_view,$@,$(call view_liberty_log,$*))

$(VIEWS_DIR)/models/$(DESIGN)_%_derated.lib: $(VIEWS_DIR)/models/$(DESIGN)_%_written.lib $(VIEWS_DIR)/port_timing_%.txt \
  scripts/liberty_derate.py scripts/liberty_vs_block.py constraints/common.sdc
	rm -f $@
	python3 scripts/liberty_derate.py --model $< --timing $(VIEWS_DIR)/port_timing_$*.txt --sdc constraints/common.sdc \
	  --tolerance $(VIEW_DERATE_TOLERANCE) --early-marker "$(MODEL_EARLY_MARKER)" --out $@ || { rm -f $@; exit 1; }
	$(call check_view,$@)

$(VIEWS_DIR)/models/$(DESIGN)_model_top.v: $(VIEWS_DIR)/$(DESIGN).v scripts/model_wrapper.py
	@mkdir -p $(@D)
	python3 scripts/model_wrapper.py --netlist $< --out $@ || { rm -f $@; exit 1; }

SLACK_INPUTS = flow/setup.tcl scripts/port_slack.tcl constraints/func.sdc constraints/shift.sdc constraints/common.sdc

$(VIEWS_DIR)/slack_block_%.txt: $(FINAL_DIR)/$(DESIGN).odb $(SLACK_INPUTS) $(foreach mode,$(VIEW_MODES),$(VIEWS_DIR)/$(DESIGN)_$(mode).sdc)
	@mkdir -p $(@D)
	rm -f $@
	PORT_SLACK_REFERENCE_SDC=$(VIEWS_DIR)/$(DESIGN)_$(call view_mode,$*).sdc \
	  $(call port_slack_command,$*,block,,$@) || { rm -f $@; exit 1; }
	$(call check_view,$@,$(basename $@).log)

$(VIEWS_DIR)/models/slack_%.txt: $(VIEWS_DIR)/models/$(DESIGN)_%.lib $(VIEWS_DIR)/models/$(DESIGN)_model_top.v \
  $(VIEWS_DIR)/$(DESIGN).lef $(SLACK_INPUTS)
	rm -f $@
	$(call port_slack_command,$*,model,$<,$@) || { rm -f $@; exit 1; }
	$(call check_view,$@,$(basename $@).log)

$(VIEWS_DIR)/$(DESIGN)_%.lib: $(VIEWS_DIR)/models/$(DESIGN)_%_derated.lib $(VIEWS_DIR)/slack_block_%.txt \
  $(VIEWS_DIR)/models/slack_%_derated.txt $(FINAL_DIR)/$(DESIGN).def scripts/liberty_derate.py
	rm -f $@
	python3 scripts/liberty_derate.py align --model $< --block-slack $(VIEWS_DIR)/slack_block_$*.txt \
	  --model-slack $(VIEWS_DIR)/models/slack_$*_derated.txt --def $(FINAL_DIR)/$(DESIGN).def \
	  --threshold $(VIEW_ALIGN_THRESHOLD) --moves $(VIEWS_DIR)/models/moves_$*.txt --out $@ || { rm -f $@; exit 1; }
	$(call check_view,$@)

$(VIEWS_DIR)/slack_model_%.txt: $(VIEWS_DIR)/$(DESIGN)_%.lib $(VIEWS_DIR)/models/$(DESIGN)_model_top.v \
  $(VIEWS_DIR)/$(DESIGN).lef $(SLACK_INPUTS)
	rm -f $@
	$(call port_slack_command,$*,model,$<,$@) || { rm -f $@; exit 1; }
	$(call check_view,$@,$(basename $@).log)

# Each mode's SDC is written, then read back alone and timed against the mode's own constraints.
$(VIEWS_DIR)/$(DESIGN)_%.sdc: $(FINAL_DIR)/$(DESIGN).odb flow/setup.tcl flow/view_sdc.tcl constraints/%.sdc \
  constraints/common.sdc
	@mkdir -p $(@D)
	rm -f $@ $(VIEWS_DIR)/sdc_$*_slack.txt
	$(call view_sdc_command,$*) || { rm -f $@; exit 1; }
	$(call check_view,$@,$(call view_sdc_log,$*))

# Scan chains of the placement, traced in the hand-off netlist
$(PLACE_DIR)/scan_chains.txt: $(PLACE_DIR)/$(DESIGN).odb

$(VIEWS_DIR)/$(DESIGN)_scan_chains.txt: $(PLACE_DIR)/scan_chains.txt $(VIEWS_DIR)/$(DESIGN).v \
  scripts/scan_chain_view.py scripts/def_netlist.py
	@mkdir -p $(@D)
	rm -f $@
	python3 scripts/scan_chain_view.py --chains $(PLACE_DIR)/scan_chains.txt --netlist $(VIEWS_DIR)/$(DESIGN).v \
	  $(addprefix --lef ,$(KIT_LEFS)) --out $@ || { rm -f $@; exit 1; }
	$(call check_view,$@)

# Insertion delay and skew by region at SS and FF in both modes, from the final layout. The DEF is
# taken as it is, so that the inner make never rebuilds a layout for it.
$(VIEWS_DIR)/$(DESIGN)_clock_report.txt: $(FINAL_DIR)/$(DESIGN).def scripts/clock_report.tcl
	@mkdir -p $(@D)
	rm -f $@
	$(MAKE) --no-print-directory clock-checks CHECK_DIR=$(FINAL_DIR) -o $< > $(VIEWS_DIR)/clock_report.log 2>&1 \
	  || { tail -20 $(VIEWS_DIR)/clock_report.log; exit 1; }
	cp $(FINAL_DIR)/clock_report.txt $@
	$(call check_view,$@)

# Port timing of the block under the constraints that each model was written from, and the table
# of both for each mode. A model that is optimistic at any port by more than VIEW_OPTIMISM, or
# pessimistic by more than its bound, fails the views; the table is then kept as .failed.txt.
$(VIEWS_DIR)/port_timing_%.txt: $(VIEWS_DIR)/models/$(DESIGN)_%_written.lib flow/setup.tcl scripts/port_timing.tcl
	rm -f $@
	$(call port_timing_command,$*,$(VIEWS_DIR)/constraints_$*/$(call view_mode,$*).sdc,$@) || { rm -f $@; exit 1; }
	$(call check_view,$@,$(call port_timing_log,$*))

view_table_corners = $(foreach corner,$(VIEW_CORNERS),--corner $(corner) $(2)/$(DESIGN)_$(1)_$(corner)$(3).lib \
  $(VIEWS_DIR)/port_timing_$(1)_$(corner).txt $(VIEWS_DIR)/slack_block_$(1)_$(corner).txt $(4)_$(1)_$(corner)$(3).txt)
VIEW_LIMITS = --optimism $(VIEW_OPTIMISM) --pessimism $(VIEW_PESSIMISM) --pulse-share $(VIEW_PULSE_SHARE)

$(VIEWS_DIR)/liberty_vs_block_%.txt: scripts/liberty_vs_block.py $(foreach corner,$(VIEW_CORNERS),\
  $(addprefix $(VIEWS_DIR)/,$(DESIGN)_%_$(corner).lib port_timing_%_$(corner).txt slack_block_%_$(corner).txt \
  slack_model_%_$(corner).txt))
	rm -f $@ $(VIEWS_DIR)/liberty_vs_block_$*.failed.txt
	python3 scripts/liberty_vs_block.py --mode $* $(VIEW_LIMITS) --out $@.new --ports-out $(VIEWS_DIR)/ports_vs_block_$*.txt \
	  $(call view_table_corners,$*,$(VIEWS_DIR),,$(VIEWS_DIR)/slack_model) > /dev/null \
	  || { test ! -f $@.new || mv -f $@.new $(VIEWS_DIR)/liberty_vs_block_$*.failed.txt; exit 1; }
	mv $@.new $@
	$(call check_view,$@)

# The view check run on the functional models as the writer left them, without the derate and
# alignment steps. It must fail there on clock-to-output and insertion delays; this target passes
# only if it does.
VIEW_CONTROL = $(VIEWS_DIR)/liberty_vs_block_control.txt

.PHONY: view-table-control
view-table-control: scripts/liberty_vs_block.py $(foreach corner,$(VIEW_CORNERS),\
  $(addprefix $(VIEWS_DIR)/,models/$(DESIGN)_func_$(corner)_written.lib port_timing_func_$(corner).txt \
  slack_block_func_$(corner).txt models/slack_func_$(corner)_written.txt))
	rm -f $(VIEW_CONTROL)
	if python3 scripts/liberty_vs_block.py --mode func $(VIEW_LIMITS) --out $(VIEW_CONTROL) \
	  $(call view_table_corners,func,$(VIEWS_DIR)/models,_written,$(VIEWS_DIR)/models/slack) > /dev/null; \
	  then echo "view-table-control: FAIL, the check passed models without the derate step"; exit 1; fi
	@grep -E '^- func (SS|TT|FF) .*(setup slack|insertion max): the model is optimistic' $(VIEW_CONTROL) \
	  || { echo "view-table-control: FAIL, the check failed for another reason (see $(VIEW_CONTROL))"; exit 1; }
	@echo "view-table-control: PASS, the check failed on the models without the derate step ($(VIEW_CONTROL))"

# View trial: every release's views used as a chip team would use them (tests/views)
include tools/views.mk

# Feed points of the IR-drop check, written into the sign-off configuration
SIGNOFF_CONFIG ?= signoff/$(DESIGN).toml
power-sources: $(FINAL_DIR)/$(DESIGN).def
	python3 scripts/power_sources.py --def $< --layer $(FEED_LAYER) --pitch $(FEED_PITCH) \
	  --first VDD $(FEED_VDD_FIRST) --first VSS $(FEED_VSS_FIRST) --toml $(SIGNOFF_CONFIG)

# Sign-off: every stage to GDS and the views from this checkout, the sign-off command, and the
# project's own checks (clock insertion and skew, gated share, SLVT share, scan shift, unknowns)
.PHONY: signoff
signoff:
	SIGNOFF_ARGS="$(SIGNOFF_ARGS)" bash scripts/signoff.sh

# Small picture of the routed block for the README, committed under runs/
README_PICTURE ?= runs/layout.png
.PHONY: readme-picture
readme-picture: $(FINAL_DIR)/$(DESIGN).odb
	PICTURE_RESOLUTION=0.3 PICTURE_DEF=$(FINAL_DIR)/$(DESIGN).def PICTURE_PNG=$(README_PICTURE) \
	  QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/picture.tcl

# Release 1.1, the ECO on release 1.0's final database, release 2.0, the 1.0 GHz grade, and
# release 3.0, the compact derivative. The grade's and the derivative's own makes run the stages
# above with GRADE=1g and GRADE=compact.
ifeq ($(GRADE),)
include eco/release11.mk
endif
include grade1g/grade.mk
include compact/compact.mk
include wide/wide.mk
include wide/verif.mk
include lanes64/lanes64.mk
include eco51/eco51.mk
