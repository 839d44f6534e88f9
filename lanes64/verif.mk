# Release 5.0's case folder controls, with the macro and error kinds of wide/verif.mk

# Release 1.1's RTL needs its own design file, which release11-source keeps current.
ifeq ($(GRADE),)
.PHONY: release11-case-control
release11-case-control: lanes64-design
	$(L64_MAKE) release11-case-control
endif

ifeq ($(GRADE),lanes64)
SCHEDULE_ERRORS = $(REPORT_EDGE_ERRORS)|$(DROP_ERRORS)

# The derivative on release 1.1's sets. Its report words are release 1.1's, but a 64-chip pulse
# leaves the correlator 252 edges sooner, so only report edges and the drops that follow may differ.
case-control: $(DESIGN_JSON)
	@rm -rf $(CASE_CONTROL_DIR) && mkdir -p $(CASE_CONTROL_DIR)
	@status=0; \
	$(call case_control_run,tests/cases/,backpressure,$(REPORT_EDGE_ERRORS),$(SCHEDULE_ERRORS)); \
	$(call case_control_run,tests/cases/,random,$(REPORT_EDGE_ERRORS),$(SCHEDULE_ERRORS)); \
	if [ $$status -eq 0 ]; then echo "case-control: PASS"; else echo "case-control: FAIL"; exit 1; fi

# Release 1.1's RTL on the derivative's sets, with the same error kinds the other way round
R11_CASE_DESIGN = $(R11_SOURCE_DIR)/../design.json

.PHONY: release11-case-control
release11-case-control: CASE_CONTROL_DIR = $(BUILD)/release11_case_control
release11-case-control: $(R11_CASE_DESIGN)
	@rm -rf $(CASE_CONTROL_DIR) && mkdir -p $(CASE_CONTROL_DIR)
	@status=0; \
	$(call case_control_run,$(LANES_CASE_FOLDER)/,backpressure,$(REPORT_EDGE_ERRORS),$(SCHEDULE_ERRORS),DESIGN_JSON=$(R11_CASE_DESIGN)); \
	$(call case_control_run,$(LANES_CASE_FOLDER)/,random,$(REPORT_EDGE_ERRORS),$(SCHEDULE_ERRORS),DESIGN_JSON=$(R11_CASE_DESIGN)); \
	if [ $$status -eq 0 ]; then echo "release11-case-control: PASS"; else echo "release11-case-control: FAIL"; exit 1; fi
endif
