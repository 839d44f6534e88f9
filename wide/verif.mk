# Release 4.0's capture unit bench and the top testbench's scheduled runs on its own case sets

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

# Scheduled runs, from the derivative's own make (make wide-schedules, make wide-schedules-control)
else ifeq ($(GRADE),wide)
include tools/wide_sim.mk

# Case sets
# The same pulses as tests/cases, with schedules from the model's release 4.0 timing. They stay
# under build, since the committed sets keep release 3.0's schedules.
WIDE_CASES = $(BUILD)/cases
WIDE_CASE_INPUTS = model/pcd_model.py model/gen_cases.py

$(BUILD)/cases.sha: FORCE
	$(call content_stamp,$(WIDE_CASE_INPUTS),)

$(BUILD)/cases.done: $(BUILD)/cases.sha
	@rm -f $@
	python3 model/gen_cases.py --wide --out $(WIDE_CASES)
	@touch $@

# Scheduled runs
# Both runs go ahead whatever the other gives, and the target fails if either does.
SCHEDULE_TESTS = backpressure random

.PHONY: schedules schedules-control
schedules: $(DESIGN_JSON) $(BUILD)/cases.done
	@status=0; for test in $(SCHEDULE_TESTS); do \
	  $(MAKE) --no-print-directory case-bench-run CASE_BENCH_DIR=$(BUILD)/schedule_runs/$$test \
	    CASE_BENCH_CASES=$(WIDE_CASES) CASE_BENCH_PLUSARGS=+test=$$test || status=1; \
	done; \
	if [ $$status -eq 0 ]; then echo "schedules: PASS"; else echo "schedules: FAIL"; exit 1; fi

# Control: with the committed release 3.0 schedules both runs must fail, on at least one report
# edge each, and on nothing but report edges and the drops that follow from the later slot release.
SCHEDULE_CONTROL_DIR = $(BUILD)/schedule_control
SCHEDULE_ALLOWED = scheduled pulse [0-9]+ \(tag [0-9]+\): report shown at edge|should have been dropped, but was reported|was never reported|reports still missing|pulses unreported|DROP_COUNT

schedules-control: $(DESIGN_JSON)
	@mkdir -p $(SCHEDULE_CONTROL_DIR)
	@status=0; for test in $(SCHEDULE_TESTS); do \
	  log=$(SCHEDULE_CONTROL_DIR)/$$test/sim.log; \
	  if $(MAKE) --no-print-directory case-bench-run CASE_BENCH_DIR=$(SCHEDULE_CONTROL_DIR)/$$test \
	    CASE_BENCH_CASES=tests/cases CASE_BENCH_PLUSARGS=+test=$$test > $(SCHEDULE_CONTROL_DIR)/$$test.log 2>&1; then \
	    echo "schedules-control: $$test passed on release 3.0's schedules"; status=1; \
	  elif ! grep -qE '^BENCH FAIL: [0-9]+ errors in test' $$log \
	    || ! grep -qE 'scheduled pulse [0-9]+ \(tag [0-9]+\): report shown at edge' $$log \
	    || grep -E '^ERROR' $$log | grep -vqE '$(SCHEDULE_ALLOWED)'; then \
	    grep -E '^ERROR' $$log | grep -vE '$(SCHEDULE_ALLOWED)' | head -5; \
	    echo "schedules-control: $$test failed for another reason, log $$log"; status=1; \
	  else \
	    echo "schedules-control: $$test fails on release 3.0's schedules as expected," \
	      "$$(grep -cE 'report shown at edge' $$log) report edges and $$(grep -cE '^ERROR' $$log) errors in all"; \
	  fi; \
	done; \
	if [ $$status -eq 0 ]; then echo "schedules-control: PASS"; else echo "schedules-control: FAIL"; exit 1; fi
endif
