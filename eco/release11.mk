# Release 1.1: rpt_valid and reg_ack held low in scan mode, made as a metal-only ECO on release
# 1.0's final database. Release 1.0's sources, constraints and scripts are not touched: the RTL
# and testbench changes are patches that are applied to a copy under build/.

R11_DIR = $(BUILD)/release11
R11_SRC = $(R11_DIR)/src
R11_DESIGN = $(R11_DIR)/design.json
R11_PATCHES = eco/rtl.patch eco/tb.patch eco/design.patch
R11_SOURCE_INPUTS = $(R11_PATCHES) scripts/eco_source.py design.json $(wildcard rtl/*.sv tb/*.sv tb/models/*.sv)

.PHONY: release11-source release11-synth

release11-source: $(R11_DESIGN)

$(R11_DIR)/source.sha: FORCE
	$(call content_stamp,$(R11_SOURCE_INPUTS),R11_PATCHES)

$(R11_DESIGN): $(R11_DIR)/source.sha
	python3 scripts/eco_source.py --out $(R11_SRC) --design $@ $(addprefix --patch ,$(R11_PATCHES)) \
	  || { rm -f $@; exit 1; }

# Patched RTL, synthesized as release 1.0's was: the reference of the ECO's equivalence proofs
R11_RTL_FILES = $(patsubst rtl/%,$(R11_SRC)/rtl/%,$(RTL_FILES))
R11_SYNTH_DIR = $(R11_DIR)/synth

release11-synth: $(R11_DESIGN)
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(R11_SYNTH_DIR) RTL_FILES="$(R11_RTL_FILES)"

# Mutants of the two scan_mode gates, each through every run of the patched testbench. The target
# passes only when every mutant fails some run and the unchanged copy passes them all.
include tools/eco_sim.mk

GATING_MUTANTS_DIR ?= $(R11_DIR)/mutants

.PHONY: gating-mutants
gating-mutants: $(R11_DESIGN)
	python3 tests/eco/gating_mutants.py --source $(R11_SRC)/rtl --design $(R11_DESIGN) --work $(GATING_MUTANTS_DIR) \
	  --jobs 4 --run '$(MAKE) --no-print-directory bench-run BENCH_RTL_DIR={rtl} BENCH_DIR={dir} BENCH_PLUSARGS="{plusargs}"'

# Metal-only ECO
# The spare gates and wires go onto release 1.0's final database, which make builds first.
R11_LAYOUT_DIR = $(R11_DIR)/final
R11_BASE_DB = $(FINAL_DIR)/$(DESIGN).odb
SPARE_LIST = $(PLACE_DIR)/spares.txt
R11_LAYOUT_INPUTS = $(FINAL_DIR)/inputs.sha $(SPARE_LIST) eco/spare_eco.tcl flow/setup.tcl $(SDC) $(SHIFT_SDC) \
  constraints/common.sdc
R11_LAYOUT_SETTINGS = SAMPLE_PERIOD ROUTE_CORNERS MIN_ROUTING_LAYER MAX_ROUTING_LAYER DETAIL_ROUTE_ITERATIONS \
  DETAIL_ROUTE_TIME_LIMIT FILL_CELLS
export R11_LAYOUT_DIR R11_BASE_DB SPARE_LIST

.PHONY: release11 release11-layout

release11: $(R11_LAYOUT_DIR)/$(DESIGN).gds $(R11_LAYOUT_DIR)/layers.txt

release11-layout: $(R11_LAYOUT_DIR)/$(DESIGN).odb

# The inner make of release11-views takes these files as they are, under release 1.0's names
ifndef R11_VIEWS_INNER
$(R11_LAYOUT_DIR)/inputs.sha: $(R11_BASE_DB) $(R11_LAYOUT_INPUTS) FORCE
	$(call content_stamp,$(R11_LAYOUT_INPUTS),$(R11_LAYOUT_SETTINGS))

$(R11_LAYOUT_DIR)/$(DESIGN).odb: $(R11_LAYOUT_DIR)/inputs.sha
	rm -f $@ $(R11_LAYOUT_DIR)/$(DESIGN).def $(R11_LAYOUT_DIR)/$(DESIGN).v $(R11_LAYOUT_DIR)/$(DESIGN).spef
	$(spare_eco_command) || { rm -f $@; exit 1; }

$(R11_LAYOUT_DIR)/$(DESIGN).def $(R11_LAYOUT_DIR)/$(DESIGN).v $(R11_LAYOUT_DIR)/$(DESIGN).spef: \
  $(R11_LAYOUT_DIR)/$(DESIGN).odb

# GDS of the changed database, merged as release 1.0's
$(R11_LAYOUT_DIR)/$(DESIGN).gds: $(R11_LAYOUT_DIR)/$(DESIGN).odb flow/merge_gds.py
	rm -f $@
	python3 flow/merge_gds.py --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  $(addprefix --lef ,$(KIT_LEFS)) $(addprefix --gds ,$(KIT_GDS)) \
	  --def $(R11_LAYOUT_DIR)/$(DESIGN).def --top $(DESIGN) --out $@
endif

# Layers, cuts and sections that the ECO changed, against release 1.0's final DEF
$(R11_LAYOUT_DIR)/layers.txt: $(R11_LAYOUT_DIR)/$(DESIGN).odb scripts/def_route_diff.py
	python3 scripts/def_route_diff.py --before $(FINAL_DIR)/$(DESIGN).def --after $(R11_LAYOUT_DIR)/$(DESIGN).def \
	  --touched $(R11_LAYOUT_DIR)/eco_changes.txt --out $@ > /dev/null || { rm -f $@; exit 1; }
	cat $@

# Gate-level checks of the ECO netlist
# The ECO keeps release 1.0's chains, so the chain list is the placement's. Each run has its own
# folder, to leave release 1.0's runs in build/scan and build/xcheck alone.
R11_NETLIST = $(R11_LAYOUT_DIR)/$(DESIGN).v
R11_CHAIN_LIST = $(PLACE_DIR)/scan_chains.txt
R11_SCAN_DIR = $(R11_DIR)/scan
R11_CONTROL_DIR = $(R11_DIR)/scan_control
R11_CONTROL_LOG = $(R11_CONTROL_DIR)/sim.log
R11_XCHECK_DIR = $(R11_DIR)/xcheck

.PHONY: release11-scan-shift release11-scan-control release11-xcheck

release11-scan-shift:
	$(MAKE) --no-print-directory scan-shift SIM_NETLIST=$(R11_NETLIST) SCAN_CHAIN_LIST=$(R11_CHAIN_LIST) \
	  SCAN_DIR=$(R11_SCAN_DIR) SCAN_PLUSARGS=+handshakes

# Control of the exit procedure: the last load leaves 1 in u_rpt.filled_q[0], so rpt_valid must
# rise once scan_mode falls. The target passes only when the run fails in exactly that way, with
# every chain passing, no fault in scan mode and the exit procedure run to its end.
release11-scan-control:
	@mkdir -p $(dir $(R11_CONTROL_DIR))
	@if $(MAKE) --no-print-directory scan-shift SIM_NETLIST=$(R11_NETLIST) SCAN_CHAIN_LIST=$(R11_CHAIN_LIST) \
	  SCAN_DIR=$(R11_CONTROL_DIR) SCAN_PLUSARGS="+handshakes +exit_filled" > $(R11_CONTROL_DIR).log 2>&1; then \
	  echo "release11-scan-control: FAIL, the run passed (log $(R11_CONTROL_LOG))"; exit 1; fi
	@grep -q 'scan shift: 0 of [0-9]* chains FAIL, 1 of 4 handshake checks FAIL' $(R11_CONTROL_LOG) \
	  && grep -q '^handshakes: [0-9]* edges checked in scan mode, 0 faults' $(R11_CONTROL_LOG) \
	  && grep -q '^exit: last load [0-9]* flops checked, 0 wrong$$' $(R11_CONTROL_LOG) \
	  && grep -q 'faults, rpt_valid 1 at [0-9.]* ns after scan_mode fell, reg_ack low throughout$$' \
	     $(R11_CONTROL_LOG) \
	  && grep -q '^exit: ID read acknowledged at edge n+2, reg_rdata 50434431$$' $(R11_CONTROL_LOG) \
	  || { tail -30 $(R11_CONTROL_DIR).log; \
	       echo "release11-scan-control: FAIL, not the expected failure (log $(R11_CONTROL_LOG))"; exit 1; }
	@grep -E '^(handshakes|exit): [0-9]+ edges checked' $(R11_CONTROL_LOG)
	@echo "release11-scan-control: PASS, the run failed as expected (log $(R11_CONTROL_LOG))"

release11-xcheck: $(R11_DESIGN)
	$(MAKE) --no-print-directory xcheck SIM_NETLIST=$(R11_NETLIST) XCHECK_RTL_DIR=$(R11_SRC)/rtl \
	  XCHECK_DIR=$(R11_XCHECK_DIR)

# Hand-off views of release 1.1
# Release 1.0's view rules, run on the ECO's database. The layout files are named old, so that
# the inner make takes them as they are and never reaches release 1.0's final stage for them.
R11_VIEWS_DIR = $(R11_DIR)/views
R11_LAYOUT_FILES = $(addprefix $(R11_LAYOUT_DIR)/$(DESIGN),.odb .def .v .spef .gds)

.PHONY: release11-views
release11-views: release11
	$(MAKE) --no-print-directory views R11_VIEWS_INNER=1 FINAL_DIR=$(R11_LAYOUT_DIR) VIEWS_DIR=$(R11_VIEWS_DIR) \
	  $(addprefix -o ,$(R11_LAYOUT_FILES))

# make views writes the views of both releases
ifndef R11_VIEWS_INNER
views: release11-views
endif

# Checks of release 1.1: equivalence of the ECO netlist to the patched RTL, the scan shift with
# both handshakes watched, the four-state check on the patched RTL and the ECO netlist, and the
# clock checks on the ECO's layout
.PHONY: release11-equivalence release11-clock-checks
release11-equivalence: release11-layout release11-synth
	$(MAKE) --no-print-directory equivalence EQ_NETLIST=$(R11_LAYOUT_DIR)/$(DESIGN).v SYNTH_DIR=$(R11_SYNTH_DIR) \
	  RTL_FILES="$(R11_RTL_FILES)" EQ_DIR=$(R11_DIR)/eq

release11-clock-checks: release11-layout
	$(MAKE) --no-print-directory clock-checks CHECK_STAGE=release11/final

# The floorplan and scan targets, held against the ECO's final layout
.PHONY: release11-check-floorplan
release11-check-floorplan: release11-layout
	python3 scripts/check_floorplan.py --config flow/config.mk --platform $(PLATFORM_DIR) \
	  --floorplan $(FLOORPLAN_DIR)/$(DESIGN).def --placed $(R11_LAYOUT_DIR)/$(DESIGN).def \
	  --chains $(PLACE_DIR)/scan_chains.txt
