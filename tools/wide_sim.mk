# Top testbench run in a folder of its own, whose tests/cases holds other case sets

CASE_BENCH_DIR ?= $(BUILD)/case_bench
CASE_BENCH_CASES ?= $(BUILD)/cases
CASE_BENCH_PLUSARGS ?= +test=random
CASE_BENCH_WALL_SECONDS = 300

case_bench_json = python3 -c 'import json; d = json.load(open("$(DESIGN_JSON)")); print($(1))'
CASE_BENCH_TB = $(shell $(call case_bench_json,*d["bench"]["files"]))
CASE_BENCH_TOP = $(shell $(call case_bench_json,d["bench"]["top"]))
CASE_BENCH_PERIOD_NS = $(shell $(call case_bench_json,d["clocks"][0]["period_ns"]))

# Every source goes in by absolute path, since the simulator runs in the run folder, where the
# bench finds tests/cases.
case_bench_sources = $(abspath $(CASE_BENCH_DIR)/cells.v $(SIM_MACROS) $(RTL_FILES) $(CASE_BENCH_TB))
CASE_BENCH_SIM = timeout $(CASE_BENCH_WALL_SECONDS) $(POPPY) sim --top $(CASE_BENCH_TOP) --timescale 1ns/1ps \
  -nospecify --threads 1 --build-threads 1 --seed 1

.PHONY: case-bench-run

# A run passes only on exit 0 with BENCH PASS as its last line, as bench-run does.
case-bench-run:
	@rm -rf $(CASE_BENCH_DIR) && mkdir -p $(CASE_BENCH_DIR)/tests
	@missing=0; for file in $(RTL_FILES) $(CASE_BENCH_TB) $(SIM_MACROS); do \
	  [ -f "$$file" ] || { echo "case-bench-run: missing $$file"; missing=1; }; done; \
	[ -d "$(CASE_BENCH_CASES)" ] || { echo "case-bench-run: missing $(CASE_BENCH_CASES)"; missing=1; }; \
	[ -d "$(KIT_MODELS)" ] || { echo "case-bench-run: missing $(KIT_MODELS)"; missing=1; }; \
	command -v $(POPPY) > /dev/null || { echo "case-bench-run: missing $(POPPY)"; missing=1; }; \
	[ -n "$(CASE_BENCH_TB)" ] && [ -n "$(CASE_BENCH_TOP)" ] && [ -n "$(CASE_BENCH_PERIOD_NS)" ] \
	  || { echo "case-bench-run: no bench files, top or clock period in $(DESIGN_JSON)"; missing=1; }; \
	if [ $$missing -ne 0 ]; then echo "case-bench-run: FAIL"; exit 1; fi
	@ln -s $(abspath $(CASE_BENCH_CASES)) $(CASE_BENCH_DIR)/tests/cases
	@python3 scripts/asap7_cell_models.py --kit $(KIT_MODELS) --out $(CASE_BENCH_DIR)/cells.v $(RTL_FILES) > /dev/null \
	  || { echo "case-bench-run: FAIL"; exit 1; }
	@start=$$(date +%s); \
	( cd $(CASE_BENCH_DIR) && $(CASE_BENCH_SIM) $(case_bench_sources) $(CASE_BENCH_PLUSARGS) \
	  +period_ns=$(CASE_BENCH_PERIOD_NS) > sim.log 2>&1 ); \
	status=$$?; seconds=$$(( $$(date +%s) - start )); \
	if [ $$status -eq 0 ] && [ "$$(tail -n 1 $(CASE_BENCH_DIR)/sim.log)" = "BENCH PASS" ] \
	  && ! grep -q 'BENCH FAIL' $(CASE_BENCH_DIR)/sim.log; then \
	  echo "case-bench-run $(CASE_BENCH_PLUSARGS) with $(CASE_BENCH_CASES): PASS in $$seconds s, log $(CASE_BENCH_DIR)/sim.log"; \
	else \
	  grep -m 10 -E 'ERROR|error|BENCH FAIL' $(CASE_BENCH_DIR)/sim.log; tail -n 3 $(CASE_BENCH_DIR)/sim.log; \
	  echo "case-bench-run $(CASE_BENCH_PLUSARGS) with $(CASE_BENCH_CASES): FAIL (exit $$status after $$seconds s), log $(CASE_BENCH_DIR)/sim.log"; \
	  exit 1; \
	fi
