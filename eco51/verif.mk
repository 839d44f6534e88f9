# Release 5.1's case folder control, with the macro and error kinds of wide/verif.mk

ifeq ($(GRADE),lanes64)
comma := ,
R51_CONTROL_FOLDER = tests/cases/minpeak
R51_CONTROL_RTL_DIR ?= $(LANES_SOURCE_DIR)/rtl
R51_CONTROL_RTL = $(patsubst $(LANES_SOURCE_DIR)/rtl/%,$(R51_CONTROL_RTL_DIR)/%,$(RTL_FILES))

# Release 5.0 ignores MIN_PEAK, so it reports a match where the model flags a peak below it, with
# the same code and peak, and its register map has nothing at 0x001C.
MIN_PEAK_WORD_ERRORS = tag [0-9]+ \(case pulse [0-9]+\): got \{(tag [0-9]+ code [0-9]+ peak -?[0-9]+ period 0x[0-9a-f]+ chips [0-9]+ trunc [01]) nomatch 0\}$(comma) expected \{\1 nomatch 1\}
MIN_PEAK_FLAG_ERRORS = report \{[^}]* nomatch 0\} matched with a peak below MIN_PEAK -?[0-9]+
MIN_PEAK_REGISTER_ERRORS = : 0x001[c-f] reads 0x[0-9a-f]{8}$(comma) expected 0x[0-9a-f]{8}
MIN_PEAK_ERRORS = $(MIN_PEAK_WORD_ERRORS)|$(MIN_PEAK_FLAG_ERRORS)|$(MIN_PEAK_REGISTER_ERRORS)

# Release 5.0's RTL with release 5.1's bench on the MIN_PEAK sets. The report runs pass on
# release 5.0's own sets with this bench, so their errors come from the folder alone. The
# design file gives the bench, and the RTL goes in separately. R51_CONTROL_RTL_DIR points the
# control at other RTL, such as release 5.1's, on which it must fail.
.PHONY: release51-case-control
release51-case-control: CASE_CONTROL_DIR = $(R51_DIR)/case_control
release51-case-control: $(R51_DESIGN)
	@rm -rf $(CASE_CONTROL_DIR) && mkdir -p $(CASE_CONTROL_DIR)
	@[ -d $(R51_CONTROL_FOLDER) ] || { echo "release51-case-control: missing $(R51_CONTROL_FOLDER)"; \
	  echo "release51-case-control: FAIL"; exit 1; }
	@status=0; \
	$(call case_control_run,$(R51_CONTROL_FOLDER)/,workload,$(MIN_PEAK_WORD_ERRORS),$(MIN_PEAK_ERRORS),DESIGN_JSON=$(R51_DESIGN) RTL_FILES="$(R51_CONTROL_RTL)"); \
	$(call case_control_run,$(R51_CONTROL_FOLDER)/,codes,$(MIN_PEAK_WORD_ERRORS),$(MIN_PEAK_ERRORS),DESIGN_JSON=$(R51_DESIGN) RTL_FILES="$(R51_CONTROL_RTL)"); \
	$(call case_control_run,$(R51_CONTROL_FOLDER)/,capture,$(MIN_PEAK_WORD_ERRORS),$(MIN_PEAK_ERRORS),DESIGN_JSON=$(R51_DESIGN) RTL_FILES="$(R51_CONTROL_RTL)"); \
	$(call case_control_run,$(R51_CONTROL_FOLDER)/,random,$(MIN_PEAK_WORD_ERRORS),$(MIN_PEAK_ERRORS),DESIGN_JSON=$(R51_DESIGN) RTL_FILES="$(R51_CONTROL_RTL)"); \
	$(call case_control_run,$(R51_CONTROL_FOLDER)/,regs,$(MIN_PEAK_REGISTER_ERRORS),$(MIN_PEAK_ERRORS),DESIGN_JSON=$(R51_DESIGN) RTL_FILES="$(R51_CONTROL_RTL)"); \
	if [ $$status -eq 0 ]; then echo "release51-case-control: PASS"; else echo "release51-case-control: FAIL"; exit 1; fi
endif
