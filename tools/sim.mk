# Simulation rules for the scan shift, the four-state reset check and the unit benches, run from
# the project root

POPPY ?= poppy
POPPY_OPTIONS = -nospecify --timescale 1ns/1ps --threads 4 --build-threads 4 --seed 1
SIM_WALL_SECONDS = 900

# Gate-level runs take the routed netlist once it exists, else the placed one
SIM_NETLIST ?= $(if $(wildcard $(BUILD)/final/$(DESIGN).v),$(BUILD)/final/$(DESIGN).v,$(PLACE_DIR)/$(DESIGN).v)
SCAN_CHAIN_LIST ?= $(PLACE_DIR)/scan_chains.txt
XCHECK_RTL_DIR ?= $(RTL_DIR)
XCHECK_RTL = $(patsubst rtl/%,$(XCHECK_RTL_DIR)/%,$(RTL_FILES))

KIT_MODELS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SIM_MACROS = $(foreach macro,$(SRAM_MACROS),tb/models/$(macro).sv)
SCAN_DIR ?= $(BUILD)/scan
SCAN_PLUSARGS ?=
XCHECK_DIR ?= $(BUILD)/xcheck

.PHONY: scan-shift xcheck xcheck-rtl xcheck-netlist

# One run: $(1) name, $(2) folder, $(3) top, $(4) sources, $(5) line of a passing run.
# A run passes only on exit 0 with that line in its log, so a crash, a time-out or a bench
# that stops early fails.
define poppy_run
	@start=$$(date +%s); \
	timeout $(SIM_WALL_SECONDS) $(POPPY) sim --top $(3) $(POPPY_OPTIONS) $(4) > $(2)/sim.log 2>&1; \
	status=$$?; seconds=$$(( $$(date +%s) - start )); \
	if [ $$status -eq 0 ] && grep -q '$(5)' $(2)/sim.log; then \
	  grep -E ' (edges|bits) checked' $(2)/sim.log; \
	  echo "$(1): PASS in $$seconds s, log $(2)/sim.log"; \
	else \
	  tail -40 $(2)/sim.log; \
	  echo "$(1): FAIL (exit $$status after $$seconds s), log $(2)/sim.log"; exit 1; \
	fi
endef

# Inputs that must exist: $(1) name, $(2) files
define sim_inputs
	@missing=0; for file in $(2); do \
	  [ -f "$$file" ] || { echo "$(1): missing $$file"; missing=1; }; done; \
	[ -d "$(KIT_MODELS)" ] || { echo "$(1): missing $(KIT_MODELS)"; missing=1; }; \
	command -v $(POPPY) > /dev/null || { echo "$(1): missing $(POPPY)"; missing=1; }; \
	if [ $$missing -ne 0 ]; then echo "$(1): FAIL"; exit 1; fi
endef

# Scan shift
# The netlist and chain list are copied first, so that a layout run that rewrites them in the
# meantime can't hand the bench one of each.
scan-shift:
	@rm -rf $(SCAN_DIR) && mkdir -p $(SCAN_DIR)
	$(call sim_inputs,scan-shift,$(SIM_NETLIST) $(SCAN_CHAIN_LIST) $(SIM_MACROS))
	@echo "scan-shift: $(SIM_NETLIST) with $(SCAN_CHAIN_LIST)$(if $(SCAN_PLUSARGS), and $(SCAN_PLUSARGS))"
	@cp $(SIM_NETLIST) $(SCAN_DIR)/netlist.v && cp $(SCAN_CHAIN_LIST) $(SCAN_DIR)/scan_chains.txt
	@python3 scripts/scan_chains_to_sv.py --chains $(SCAN_DIR)/scan_chains.txt \
	  --netlist $(SCAN_DIR)/netlist.v --out $(SCAN_DIR)/scan_chains.svh > $(SCAN_DIR)/chains.log 2>&1 \
	  || { cat $(SCAN_DIR)/chains.log; echo "scan-shift: FAIL"; exit 1; }
	@python3 scripts/asap7_cell_models.py --kit $(KIT_MODELS) --out $(SCAN_DIR)/cells.v \
	  $(SCAN_DIR)/netlist.v || { echo "scan-shift: FAIL"; exit 1; }
	$(call poppy_run,scan-shift,$(SCAN_DIR),scan_shift_tb,+incdir+$(SCAN_DIR) tests/scan/scan_shift_tb.sv \
	  $(SCAN_DIR)/netlist.v $(SCAN_DIR)/cells.v $(SIM_MACROS) $(SCAN_PLUSARGS),^scan shift: all)

# Four-state reset check
# Both runs go ahead whatever the other gives, and xcheck fails if either does.
xcheck:
	@status=0; \
	$(MAKE) --no-print-directory xcheck-rtl || status=1; \
	$(MAKE) --no-print-directory xcheck-netlist || status=1; \
	if [ $$status -eq 0 ]; then echo "xcheck: PASS"; else echo "xcheck: FAIL"; exit 1; fi

xcheck-rtl:
	@rm -rf $(XCHECK_DIR)/rtl && mkdir -p $(XCHECK_DIR)/rtl
	$(call sim_inputs,xcheck-rtl,$(XCHECK_RTL) $(SIM_MACROS))
	@echo "xcheck-rtl: $(XCHECK_RTL_DIR)"
	@python3 scripts/asap7_cell_models.py --kit $(KIT_MODELS) --out $(XCHECK_DIR)/rtl/cells.v \
	  $(XCHECK_RTL) || { echo "xcheck-rtl: FAIL"; exit 1; }
	$(call poppy_run,xcheck-rtl,$(XCHECK_DIR)/rtl,xcheck_tb,tests/xcheck/xcheck_tb.sv $(XCHECK_RTL) \
	  $(XCHECK_DIR)/rtl/cells.v $(SIM_MACROS) $(XCHECK_PLUSARGS),^xcheck: PASS)

xcheck-netlist:
	@rm -rf $(XCHECK_DIR)/netlist && mkdir -p $(XCHECK_DIR)/netlist
	$(call sim_inputs,xcheck-netlist,$(SIM_NETLIST) $(SIM_MACROS))
	@echo "xcheck-netlist: $(SIM_NETLIST)"
	@cp $(SIM_NETLIST) $(XCHECK_DIR)/netlist/netlist.v
	@python3 scripts/asap7_cell_models.py --kit $(KIT_MODELS) --out $(XCHECK_DIR)/netlist/cells.v \
	  $(XCHECK_DIR)/netlist/netlist.v || { echo "xcheck-netlist: FAIL"; exit 1; }
	$(call poppy_run,xcheck-netlist,$(XCHECK_DIR)/netlist,xcheck_tb,tests/xcheck/xcheck_tb.sv \
	  $(XCHECK_DIR)/netlist/netlist.v $(XCHECK_DIR)/netlist/cells.v $(SIM_MACROS) $(XCHECK_PLUSARGS),^xcheck: PASS)

# Unit benches
include tools/units.mk
