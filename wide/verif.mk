# Release 4.1's capture unit bench, the case folder controls and the traffic data check, and the
# full-scale control of both loops

# Unit bench and its control, from the outer make
ifeq ($(GRADE),)
CAP_WIDE_RTL = build/wide/src/rtl
CAP_WIDE_REFERENCE = $(R11_SRC)/rtl

.PHONY: units-cap-wide units-cap-wide-control

units-cap-wide: wide-design units-tools
	$(unit_environment) BUILD=$(UNITS_DIR)/cap_wide sh tests/units/run_cap_wide.sh $(CAP_WIDE_RTL) $(CAP_WIDE_REFERENCE)

# Passes only when the bench fails on every mutant copy of the derivative's pcd_cap
units-cap-wide-control: wide-design units-tools
	$(unit_environment) BUILD=$(UNITS_DIR)/cap_wide_control sh tests/units/run_cap_wide_control.sh $(CAP_WIDE_RTL) \
	  $(CAP_WIDE_REFERENCE)

# Full-scale control
# The loop repair reversed on copies of both loops. The fullscale run must fail examples 1 and 2 on
# the ten-update loop of every release but 4.1, and example 3 on release 4.1's five-update loop.
FULLSCALE_CONTROL_DIR ?= $(BUILD)/fullscale_control
FULLSCALE_PATCH = tests/fullscale/broken_loop.patch
FULLSCALE_WIDE_SRC = build/wide/src

# $(1) name, $(2) bench run, $(3) examples that must fail
define fullscale_control_run
	log=$(FULLSCALE_CONTROL_DIR)/$(1)/sim.log; \
	if $(2) BENCH_DIR=$(FULLSCALE_CONTROL_DIR)/$(1) BENCH_PLUSARGS=+test=fullscale > $(FULLSCALE_CONTROL_DIR)/$(1).log 2>&1; then \
	  echo "fullscale-control: $(1) passed, log $$log"; status=1; \
	else \
	  grep -E 'fullscale: example [0-9]+, ' $$log | sed 's/^\[[0-9]*\] fullscale:/fullscale-control: $(1)/'; \
	  for example in $(3); do \
	    grep -qE "fullscale: example $$example, .*, FAIL$$" $$log \
	      || { echo "fullscale-control: $(1) example $$example did not fail, log $$log"; status=1; }; \
	  done; \
	fi
endef

.PHONY: fullscale-control
fullscale-control: wide-design
	@rm -rf $(FULLSCALE_CONTROL_DIR) && mkdir -p $(FULLSCALE_CONTROL_DIR)/wide
	@cp -r rtl $(FULLSCALE_CONTROL_DIR)/rtl && cp -r $(FULLSCALE_WIDE_SRC)/rtl $(FULLSCALE_CONTROL_DIR)/wide/rtl
	@patch -p1 --forward --batch --silent -d $(FULLSCALE_CONTROL_DIR) -i $(abspath $(FULLSCALE_PATCH)) \
	  || { echo "fullscale-control: FAIL, $(FULLSCALE_PATCH) does not apply"; exit 1; }
	@status=0; \
	$(call fullscale_control_run,loop10,$(MAKE) --no-print-directory bench-run BENCH_RTL_DIR=$(FULLSCALE_CONTROL_DIR)/rtl BENCH_TB_DIR=tb,1 2); \
	$(call fullscale_control_run,loop5,$(MAKE) --no-print-directory GRADE=wide bench-run \
	  RTL_FILES="$$(echo $(FULLSCALE_CONTROL_DIR)/wide/rtl/*.sv)" BENCH_TB_DIR=$(FULLSCALE_WIDE_SRC)/tb,3); \
	if [ $$status -eq 0 ]; then echo "fullscale-control: PASS, the fullscale run fails on both reversed loops"; \
	else echo "fullscale-control: FAIL"; exit 1; fi
endif

# Case folder controls
# The derivative reads tests/cases/wide and releases 1.0 to 3.0 read tests/cases. Each control runs
# one release's RTL on the other's folder. Every run must fail, with at least one error of the kind
# that it is there to show and no error outside the kinds allowed. make wide-case-control and make
# compact-case-control run them. Release 5.0's controls in lanes64/verif.mk use the same macro.
ifneq ($(filter wide compact lanes64,$(GRADE)),)
include tools/wide_sim.mk

CASE_CONTROL_DIR = $(BUILD)/case_control
REPORT_WORD_ERRORS = tag [0-9]+ \(case pulse [0-9]+\): got
REPORT_EDGE_ERRORS = scheduled pulse [0-9]+ \(tag [0-9]+\): report shown at edge
DROP_ERRORS = should have been dropped, but was reported|was dropped although|was never reported|reports still missing|pulses unreported|drops (expected|predicted)|DROP_COUNT

# $(1) case folder, $(2) test, $(3) errors that the run must show, $(4) errors allowed, $(5) more
# variables for the bench run, if any
define case_control_run
	log=$(CASE_CONTROL_DIR)/$(2)/sim.log; errors=$(CASE_CONTROL_DIR)/$(2).errors; \
	if $(MAKE) --no-print-directory case-bench-run CASE_BENCH_DIR=$(CASE_CONTROL_DIR)/$(2) CASE_BENCH_CASES=tests/cases \
	  CASE_BENCH_PLUSARGS="+test=$(2) +cases=$(1)" $(5) > $(CASE_CONTROL_DIR)/$(2).log 2>&1; then \
	  echo "case-control: $(2) passed on $(1)"; status=1; \
	else \
	  grep -E '^ERROR' $$log > $$errors; \
	  if ! grep -qE '^BENCH FAIL: [0-9]+ errors in test' $$log || ! grep -qE '$(3)' $$errors \
	    || grep -vqE '$(4)' $$errors; then \
	    grep -vE '$(4)' $$errors | head -5; \
	    echo "case-control: $(2) failed on $(1) without the expected errors, log $$log"; status=1; \
	  else \
	    echo "case-control: $(2) fails on $(1) as expected, $$(grep -cE '$(REPORT_WORD_ERRORS)' $$errors) report words," \
	      "$$(grep -cE '$(REPORT_EDGE_ERRORS)' $$errors) report edges, $$(grep -cE '$(DROP_ERRORS)' $$errors) drops," \
	      "$$(grep -c . $$errors) errors in all"; \
	  fi; \
	fi
endef

.PHONY: case-control
endif

# The derivative on release 3.0's schedules. Its reports on these runs are release 3.0's words,
# but they come later and its slots free later, so only report edges and the drops that follow
# may differ.
ifeq ($(GRADE),wide)
CASE_CONTROL_FOLDER = tests/cases/

case-control: $(DESIGN_JSON)
	@rm -rf $(CASE_CONTROL_DIR) && mkdir -p $(CASE_CONTROL_DIR)
	@status=0; \
	$(call case_control_run,$(CASE_CONTROL_FOLDER),backpressure,$(REPORT_EDGE_ERRORS),$(REPORT_EDGE_ERRORS)|$(DROP_ERRORS)); \
	$(call case_control_run,$(CASE_CONTROL_FOLDER),random,$(REPORT_EDGE_ERRORS),$(REPORT_EDGE_ERRORS)|$(DROP_ERRORS)); \
	if [ $$status -eq 0 ]; then echo "case-control: PASS"; else echo "case-control: FAIL"; exit 1; fi

# The traffic bench reads committed data, which must still be what the model gives.
.PHONY: traffic-check
traffic-check:
	python3 tests/wide/gen_traffic.py --check

# Loop-latency control: the workload run must fail on loop_latency when the loop has one more stage
.PHONY: loop-control
loop-control: $(DESIGN_JSON)
	BUILD=$(BUILD)/loop_control sh tests/wide/run_loop_control.sh $(RTL_DIR) $(WIDE_SOURCE_DIR)/tb $(WIDE_CASE_FOLDER)
endif

# Release 3.0 on the derivative's case sets. The workload must show the derivative's loop in its
# report words and the backpressure run its replay timing in report edges.
ifeq ($(GRADE),compact)
CASE_CONTROL_FOLDER = tests/cases/wide/

case-control: $(DESIGN_JSON)
	@rm -rf $(CASE_CONTROL_DIR) && mkdir -p $(CASE_CONTROL_DIR)
	@status=0; \
	$(call case_control_run,$(CASE_CONTROL_FOLDER),workload,$(REPORT_WORD_ERRORS),$(REPORT_WORD_ERRORS)|$(REPORT_EDGE_ERRORS)|$(DROP_ERRORS)); \
	$(call case_control_run,$(CASE_CONTROL_FOLDER),backpressure,$(REPORT_EDGE_ERRORS),$(REPORT_WORD_ERRORS)|$(REPORT_EDGE_ERRORS)|$(DROP_ERRORS)); \
	if [ $$status -eq 0 ]; then echo "case-control: PASS"; else echo "case-control: FAIL"; exit 1; fi
endif
