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

# Release 1.0 to GDS, release 1.1 from its final database, release 2.0 (the 1.0 GHz grade) and
# release 3.0 (the compact derivative)
.DEFAULT_GOAL := all
.PHONY: all
all: gds release11 grade1g compact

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
include tools/flow.mk
include tools/synth.mk

export DESIGN NETLIST SDC RTL_DIR FLOORPLAN_DIR PLACE_DIR SAMPLE_PERIOD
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
PLACE_INPUTS = $(FLOORPLAN_DIR)/inputs.sha flow/setup.tcl flow/place.tcl flow/scan_stitch.tcl flow/spares.tcl \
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

# Hand-off views: GDS, LEF, netlist and scan chains, Liberty and SPEF for each corner, SDC for each
# mode, and the table of the Liberty model beside the block's own port timing
VIEW_FILES = $(addprefix $(VIEWS_DIR)/$(DESIGN),.gds .lef .v _scan_chains.txt _clock_report.txt \
  $(foreach corner,$(VIEW_CORNERS),_$(corner).lib _$(corner).spef) $(foreach mode,$(VIEW_MODES),_$(mode).sdc))
VIEW_TABLE = $(VIEWS_DIR)/liberty_vs_block.txt
TABLE_CORNERS = SS FF

.PHONY: view-table
views: $(VIEW_FILES) $(VIEW_TABLE)
lef: $(VIEWS_DIR)/$(DESIGN).lef
liberty: $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(DESIGN)_$(corner).lib)
sdc: $(foreach mode,$(VIEW_MODES),$(VIEWS_DIR)/$(DESIGN)_$(mode).sdc)
view-table: $(VIEW_TABLE)

# A view must hold something, and the logs of the run that wrote it must show no error. One that
# fails is removed, so that the next make writes it again.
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

$(VIEWS_DIR)/$(DESIGN)_%.lib: $(FINAL_DIR)/$(DESIGN).odb flow/setup.tcl flow/view_liberty.tcl constraints/func.sdc \
  constraints/common.sdc
	@mkdir -p $(@D)
	rm -f $@
	$(call view_liberty_command,$*) || { rm -f $@; exit 1; }
	$(call check_view,$@,$(call view_liberty_log,$*))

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

# Port timing of the block under the constraints that each corner's model was written from, and
# the table of both
$(VIEWS_DIR)/port_timing_%.txt: $(FINAL_DIR)/$(DESIGN).odb $(VIEWS_DIR)/$(DESIGN)_%.lib flow/setup.tcl \
  scripts/port_timing.tcl
	rm -f $@
	$(call port_timing_command,$*,$(VIEWS_DIR)/constraints_$*/func.sdc,$@) || { rm -f $@; exit 1; }
	$(call check_view,$@,$(call port_timing_log,$*))

$(VIEW_TABLE): scripts/liberty_vs_block.py $(foreach corner,$(TABLE_CORNERS),$(VIEWS_DIR)/$(DESIGN)_$(corner).lib \
  $(VIEWS_DIR)/port_timing_$(corner).txt)
	rm -f $@
	python3 scripts/liberty_vs_block.py --out $@ $(foreach corner,$(TABLE_CORNERS),--corner $(corner) \
	  $(VIEWS_DIR)/$(DESIGN)_$(corner).lib $(VIEWS_DIR)/port_timing_$(corner).txt) || { rm -f $@; exit 1; }
	$(call check_view,$@)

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
