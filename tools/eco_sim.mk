# Top testbench on a copy of the sources, for the release 1.1 gating mutants. Included by
# eco/release11.mk and run from the project root, with POPPY, KIT_MODELS and SIM_MACROS from sim.mk.

BENCH_RTL_DIR ?= $(R11_SRC)/rtl
BENCH_TB_DIR ?= $(R11_SRC)/tb
BENCH_PLUSARGS ?= +test=scan
BENCH_DIR ?= $(R11_DIR)/bench
BENCH_WALL_SECONDS = 300

BENCH_RTL = $(patsubst rtl/%,$(BENCH_RTL_DIR)/%,$(RTL_FILES))
BENCH_TB = $(BENCH_TB_DIR)/pcd_tb_pkg.sv $(BENCH_TB_DIR)/conchos_pcd_tb.sv

# The sign-off command adds the first clock's period to every run, and so do we
BENCH_PERIOD_NS = $(shell python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')

# poppy builds and runs one bench run in four states in a second or two, on one thread, so every
# mutant gets its own build. The sign-off command runs the same bench in Verilator.
BENCH_SIM = timeout $(BENCH_WALL_SECONDS) $(POPPY) sim --top conchos_pcd_tb --timescale 1ns/1ps -nospecify \
  --threads 1 --build-threads 1 --seed 1

.PHONY: bench-run

# A run passes only on exit 0 with BENCH PASS as its last line, so a crash, a time-out or a bench
# that stops early fails.
bench-run:
	@rm -rf $(BENCH_DIR) && mkdir -p $(BENCH_DIR)
	@missing=0; for file in $(BENCH_RTL) $(BENCH_TB) $(SIM_MACROS); do \
	  [ -f "$$file" ] || { echo "bench-run: missing $$file"; missing=1; }; done; \
	[ -d "$(KIT_MODELS)" ] || { echo "bench-run: missing $(KIT_MODELS)"; missing=1; }; \
	command -v $(POPPY) > /dev/null || { echo "bench-run: missing $(POPPY)"; missing=1; }; \
	[ -n "$(BENCH_PERIOD_NS)" ] || { echo "bench-run: no clock period in design.json"; missing=1; }; \
	if [ $$missing -ne 0 ]; then echo "bench-run: FAIL"; exit 1; fi
	@python3 scripts/asap7_cell_models.py --kit $(KIT_MODELS) --out $(BENCH_DIR)/cells.v $(BENCH_RTL) > /dev/null \
	  || { echo "bench-run: FAIL"; exit 1; }
	@start=$$(date +%s); \
	$(BENCH_SIM) $(BENCH_DIR)/cells.v $(SIM_MACROS) $(BENCH_RTL) $(BENCH_TB) $(BENCH_PLUSARGS) \
	  +period_ns=$(BENCH_PERIOD_NS) > $(BENCH_DIR)/sim.log 2>&1; \
	status=$$?; seconds=$$(( $$(date +%s) - start )); \
	if [ $$status -eq 0 ] && [ "$$(tail -n 1 $(BENCH_DIR)/sim.log)" = "BENCH PASS" ] \
	  && ! grep -q 'BENCH FAIL' $(BENCH_DIR)/sim.log; then \
	  echo "bench-run $(BENCH_PLUSARGS): PASS in $$seconds s, log $(BENCH_DIR)/sim.log"; \
	else \
	  grep -m 10 -E 'ERROR|error|BENCH FAIL' $(BENCH_DIR)/sim.log; tail -n 3 $(BENCH_DIR)/sim.log; \
	  echo "bench-run $(BENCH_PLUSARGS): FAIL (exit $$status after $$seconds s), log $(BENCH_DIR)/sim.log"; exit 1; \
	fi
