# Sources of release 4.1: release 1.1's patched copy with the derivative's modules in place

ifeq ($(GRADE),)
.PHONY: wide-source
wide-source: wide-design
else ifeq ($(GRADE),wide)

# Sources and design file
# The two narrow SRAM wrappers leave the copy, and every module of wide/rtl goes over it.
WIDE_DROPPED = pcd_sram_256x64.sv pcd_sram_256x128.sv
WIDE_CASE_FOLDER = tests/cases/wide
WIDE_SOURCE_INPUTS = scripts/wide_source.py scripts/derived_source.py $(R11_SOURCE_DIR)/../design.json \
  $(sort $(wildcard $(R11_SOURCE_DIR)/rtl/*.sv $(R11_SOURCE_DIR)/tb/*.sv wide/rtl/*.sv))

.PHONY: wide-source
wide-source: $(DESIGN_JSON)

$(BUILD)/source.sha: FORCE
	$(call content_stamp,$(WIDE_SOURCE_INPUTS),SAMPLE_PERIOD SRAM_MACROS WIDE_DROPPED WIDE_CASE_FOLDER)

$(DESIGN_JSON): $(BUILD)/source.sha
	python3 scripts/wide_source.py --base $(R11_SOURCE_DIR) --base-design $(R11_SOURCE_DIR)/../design.json \
	  --overlay wide/rtl $(addprefix --drop ,$(WIDE_DROPPED)) --period-ps $(SAMPLE_PERIOD) \
	  $(addprefix --macro ,$(SRAM_MACROS)) --cases $(WIDE_CASE_FOLDER) --out $(WIDE_SOURCE_DIR) --design $@ \
	  || { rm -f $@; exit 1; }

# Testbench runs
# Every run of the design file, each in its own folder with the bench-run rule of release 1.1: bench
# on the derivative's RTL and gate-bench on its synthesized netlist. All runs go ahead whatever the
# others give, and the target fails if any does.
include tools/eco_sim.mk

BENCH_PERIOD_NS = $(shell python3 -c 'import json; print(next(c["period_ns"] for c in json.load(open("$(DESIGN_JSON)"))["clocks"] if c["port"] == "clk_smp"))')
WIDE_BENCH_RUNS = $(shell python3 -c 'import json; print("\n".join(json.load(open("$(DESIGN_JSON)"))["bench"]["plusargs"]))' | tr ' ' ',')
GATE_BENCH_NETLIST ?= $(SYNTH_DIR)/$(DESIGN).v

# $(1) target name, $(2) folder, $(3) make variables of each run
define wide_bench_runs
	@status=0; runs=0; failed=""; \
	for run in $(WIDE_BENCH_RUNS); do \
	  runs=$$((runs + 1)); \
	  name=$$(echo $$run | tr -d '+' | tr '=,' '_-'); \
	  $(MAKE) --no-print-directory bench-run $(3) BENCH_TB_DIR=$(WIDE_SOURCE_DIR)/tb BENCH_DIR=$(2)/$$name \
	    BENCH_PLUSARGS="$$(echo $$run | tr ',' ' ')" || { status=1; failed="$$failed $$run"; }; \
	done; \
	[ $$runs -gt 0 ] || { echo "$(1): no runs in $(DESIGN_JSON)"; status=1; }; \
	if [ $$status -eq 0 ]; then echo "$(1): PASS, $$runs runs"; else echo "$(1): FAIL,$$failed"; exit 1; fi
endef

.PHONY: bench gate-bench
bench: $(DESIGN_JSON)
	$(call wide_bench_runs,bench,$(BUILD)/bench,BENCH_RTL_DIR=$(RTL_DIR))

gate-bench: $(DESIGN_JSON) $(GATE_BENCH_NETLIST)
	$(call wide_bench_runs,gate-bench,$(BUILD)/gate_bench,RTL_FILES=$(GATE_BENCH_NETLIST))
endif
