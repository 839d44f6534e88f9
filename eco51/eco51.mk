# Release 5.1: release 5.0 with the MIN_PEAK register, made as an ECO on release 5.0's final
# database. Release 5.0's sources, settings and scripts are not touched: the RTL and testbench
# changes are patches in eco51/ that are applied to a copy of release 5.0's sources under
# build/release51. The outer make runs each release51-TARGET in release 5.0's own make, whose
# settings the ECO keeps.

ifeq ($(GRADE),)
.PHONY: release51
release51: lanes64
	$(L64_MAKE) release51-gds

release51-%: lanes64-design
	$(L64_MAKE) release51-$*

# Hand-off views of release 5.1, by release 5.0's view rules with release 5.1's folders. The
# layout files are named old, so that the inner make takes them as they are and never reaches a
# stage of its own for them.
R51_VIEW_LAYOUT_FILES = $(addprefix build/release51/final/$(DESIGN),.odb .def .v .spef .gds) \
  $(addprefix build/release51/chains/,$(DESIGN).odb scan_chains.txt)

.PHONY: release51-views
release51-views: release51
	$(MAKE) --no-print-directory GRADE=release51 views $(addprefix -o ,$(R51_VIEW_LAYOUT_FILES))

ifndef R11_VIEWS_INNER
views: release51-views
endif

else ifeq ($(GRADE),lanes64)

R51_DIR = build/release51
R51_SRC = $(R51_DIR)/src
R51_DESIGN = $(R51_DIR)/design.json
R51_PATCHES = eco51/rtl.patch $(wildcard eco51/tb.patch)
# The sign-off's limits allow twelve bench runs, so the design file runs the bench on the MIN_PEAK
# sets, and release51-reset-value runs it on release 5.0's sets, at the reset value.
R51_CASES = tests/cases/minpeak
R51_SOURCE_INPUTS = $(R51_PATCHES) scripts/patched_source.py scripts/derived_source.py $(DESIGN_JSON) \
  $(sort $(wildcard $(LANES_SOURCE_DIR)/rtl/*.sv $(LANES_SOURCE_DIR)/tb/*.sv))

.PHONY: release51-source release51-synth

release51-source: $(R51_DESIGN)

$(R51_DIR)/source.sha: FORCE
	$(call content_stamp,$(R51_SOURCE_INPUTS),R51_PATCHES R51_CASES)

$(R51_DESIGN): $(R51_DIR)/source.sha
	python3 scripts/patched_source.py --base $(LANES_SOURCE_DIR) --base-design $(DESIGN_JSON) \
	  $(addprefix --patch ,$(R51_PATCHES)) $(addprefix --cases ,$(R51_CASES)) --out $(R51_SRC) --design $@ \
	  || { rm -f $@; exit 1; }

# Every bench run of the design file on release 5.0's case folder, where every report must be
# release 5.0's word
R51_BENCH_TESTS = $(shell python3 -c 'import json; print(" ".join(run.split()[0][6:] for run in json.load(open("$(R51_DESIGN)"))["bench"]["plusargs"]))' 2> /dev/null)

.PHONY: release51-reset-value
release51-reset-value: $(R51_DESIGN)
	@[ "$(words $(R51_BENCH_TESTS))" = 12 ] || { echo "release51-reset-value: $(words $(R51_BENCH_TESTS)) bench runs in $(R51_DESIGN), not 12"; exit 1; }
	@status=0; for test in $(R51_BENCH_TESTS); do \
	  $(MAKE) --no-print-directory -f Makefile bench-run GRADE= BENCH_RTL_DIR=$(R51_SRC)/rtl BENCH_TB_DIR=$(R51_SRC)/tb \
	    BENCH_DIR=$(R51_DIR)/reset_value/$$test \
	    BENCH_PLUSARGS="+test=$$test +cases=$(LANES_CASE_FOLDER)/" || status=1; \
	done; \
	if [ $$status -eq 0 ]; then echo "release51-reset-value: PASS, 12 runs on $(LANES_CASE_FOLDER)"; \
	else echo "release51-reset-value: FAIL"; exit 1; fi

# Patched RTL, synthesized as release 5.0's was: the source of the ECO's new logic and the reference
# of its equivalence proofs
R51_SYNTH_DIR = $(R51_DIR)/synth

R51_RTL_FILES = $(patsubst $(LANES_SOURCE_DIR)/%,$(R51_SRC)/%,$(RTL_FILES))

release51-synth: $(R51_DESIGN)
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(R51_SYNTH_DIR) RTL_FILES="$(R51_RTL_FILES)"

# Functional ECO
# The plan takes the cones of the changed registers from release 5.1's netlist and ties them to
# release 5.0's final netlist; the layout script applies it to release 5.0's final database.
R51_PLAN = $(R51_DIR)/eco_plan.txt
R51_LAYOUT_DIR = $(R51_DIR)/final
R51_BASE_DB = $(FINAL_DIR)/$(DESIGN).odb
R51_CHAIN_LIST = $(PLACE_DIR)/scan_chains.txt
R51_LEFS = $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,$(SRAM_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
R51_LIBERTY = $(foreach vt,RVT LVT SLVT,$(foreach group,INVBUF SIMPLE AO OA,\
  $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*)))
R51_LAYOUT_INPUTS = $(FINAL_DIR)/inputs.sha $(R51_SYNTH_DIR)/conchos_pcd.v eco51/changed_registers.txt \
  scripts/eco_cones.py eco51/function_eco.tcl eco51/check_placement.tcl eco51/placement_guides.txt flow/setup.tcl $(R51_CHAIN_LIST) $(SDC) $(SHIFT_SDC) constraints/common.sdc
R51_LAYOUT_SETTINGS = SAMPLE_PERIOD ROUTE_CORNERS MIN_ROUTING_LAYER MAX_ROUTING_LAYER DETAIL_ROUTE_ITERATIONS ROUTE_DONT_USE_CELLS \
  DETAIL_ROUTE_TIME_LIMIT FILL_CELLS HOLD_CELLS R51_HOLD_MARGIN R51_SETUP_MARGIN R51_REPAIR_OPTIONS
# Setup margin of the new logic's repair (ps), since routed wires read new paths about 35 ps
# slower than the placement estimates that the repair times
R51_SETUP_MARGIN = 40
# Hold margin (ps) that the repair adds at the SRAMs' inputs to the flow's 7 ps and the sign-off's
# SRAM terms, since routed wires read those paths about 5 ps faster than the estimates
R51_HOLD_MARGIN = 5
R51_GUIDES = eco51/placement_guides.txt
export R51_PLAN R51_LAYOUT_DIR R51_BASE_DB R51_CHAIN_LIST R51_SETUP_MARGIN R51_HOLD_MARGIN R51_GUIDES

.PHONY: release51-layout release51-gds
release51-layout: $(R51_LAYOUT_DIR)/$(DESIGN).odb
release51-gds: $(R51_LAYOUT_DIR)/$(DESIGN).gds

$(R51_LAYOUT_DIR)/inputs.sha: $(R51_BASE_DB) release51-synth FORCE
	$(call content_stamp,$(R51_LAYOUT_INPUTS),$(R51_LAYOUT_SETTINGS))

$(R51_LAYOUT_DIR)/$(DESIGN).odb: $(R51_LAYOUT_DIR)/inputs.sha
	rm -f $@ $(R51_LAYOUT_DIR)/$(DESIGN).def $(R51_LAYOUT_DIR)/$(DESIGN).v $(R51_LAYOUT_DIR)/$(DESIGN).spef
	python3 scripts/eco_cones.py --new $(R51_SYNTH_DIR)/conchos_pcd.v --old $(FINAL_DIR)/$(DESIGN).v \
	  --changed eco51/changed_registers.txt $(addprefix --lef ,$(R51_LEFS)) $(addprefix --liberty ,$(R51_LIBERTY)) \
	  --out $(R51_PLAN) || { rm -f $(R51_PLAN); exit 1; }
	$(function_eco_command) || { rm -f $@; exit 1; }
	$(function_eco_check_command) || { rm -f $@; exit 1; }
	mkdir -p $(R51_DIR)/chains
	cp $(R51_LAYOUT_DIR)/scan_chains.txt $(R51_DIR)/chains/scan_chains.txt
	ln -sf ../../lanes64/place/$(DESIGN).def $(R51_DIR)/chains/$(DESIGN).def

$(R51_LAYOUT_DIR)/$(DESIGN).def $(R51_LAYOUT_DIR)/$(DESIGN).v $(R51_LAYOUT_DIR)/$(DESIGN).spef \
  $(R51_LAYOUT_DIR)/scan_chains.txt: $(R51_LAYOUT_DIR)/$(DESIGN).odb

$(R51_LAYOUT_DIR)/$(DESIGN).gds: $(R51_LAYOUT_DIR)/$(DESIGN).odb flow/merge_gds.py
	rm -f $@
	python3 flow/merge_gds.py --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  $(addprefix --lef ,$(KIT_LEFS)) $(addprefix --gds ,$(KIT_GDS)) \
	  --def $(R51_LAYOUT_DIR)/$(DESIGN).def --top $(DESIGN) --out $@

# Checks of release 5.1, each in a folder of its own: the clock checks on the ECO's layout, the
# floorplan targets against release 5.0's floorplan, the scan shift through the new chain list
# with both handshakes watched, the four-state check, and the equivalence of the ECO netlist to
# release 5.1's RTL
.PHONY: release51-clock-checks release51-check-floorplan release51-scan-shift release51-xcheck release51-equivalence
release51-clock-checks: release51-layout
	$(MAKE) --no-print-directory clock-checks CHECK_DIR=$(R51_LAYOUT_DIR)

release51-check-floorplan: release51-layout
	python3 scripts/check_floorplan.py $(addprefix --config ,$(SETTINGS_FILES)) --strip $(STRIP) \
	  --platform $(PLATFORM_DIR) --floorplan $(FLOORPLAN_DIR)/$(DESIGN).def --placed $(R51_LAYOUT_DIR)/$(DESIGN).def \
	  --chains $(R51_LAYOUT_DIR)/scan_chains.txt

release51-scan-shift: release51-layout
	$(MAKE) --no-print-directory scan-shift SIM_NETLIST=$(R51_LAYOUT_DIR)/$(DESIGN).v \
	  SCAN_CHAIN_LIST=$(R51_LAYOUT_DIR)/scan_chains.txt SCAN_DIR=$(R51_DIR)/scan

release51-xcheck: release51-layout
	$(MAKE) --no-print-directory xcheck SIM_NETLIST=$(R51_LAYOUT_DIR)/$(DESIGN).v XCHECK_RTL_DIR=$(R51_SRC)/rtl \
	  XCHECK_DIR=$(R51_DIR)/xcheck

release51-equivalence: release51-layout
	$(MAKE) --no-print-directory equivalence EQ_NETLIST=$(R51_LAYOUT_DIR)/$(DESIGN).v SYNTH_DIR=$(R51_SYNTH_DIR) \
	  RTL_FILES="$(R51_RTL_FILES)" EQ_DIR=$(R51_DIR)/eq

# Exceptions of the sign-off's frozen table from the ECO's change list: run after the ECO changes
.PHONY: release51-frozen-except
release51-frozen-except: release51-layout
	python3 scripts/frozen_except.py --changes $(R51_LAYOUT_DIR)/eco_changes.txt --toml signoff/conchos_pcd_lanes64_eco.toml

# Layout picture for the README, with the cells that the ECO added marked
.PHONY: release51-readme-picture
release51-readme-picture: release51-layout
	python3 scripts/eco_picture.py $(R51_LAYOUT_DIR)/$(DESIGN).def $(R51_LAYOUT_DIR)/eco_changes.txt \
	  runs/layout_release51.png --platform $(PLATFORM_DIR)

endif

include eco51/verif.mk
