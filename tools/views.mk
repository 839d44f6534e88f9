# View trial: the hand-off views of every release, used as a chip team would use them

VIEW_TRIAL_MK := $(abspath $(lastword $(MAKEFILE_LIST)))
VIEW_TRIAL_ROOT := $(abspath $(dir $(VIEW_TRIAL_MK))..)
VIEW_TRIAL_DIR := $(VIEW_TRIAL_ROOT)/tests/views
VIEW_TRIAL_OUT := $(VIEW_TRIAL_ROOT)/build/view_trial
VIEW_TRIAL_RELEASES := 1.0 1.1 2.0 3.0 4.1 5.0 5.1
VIEW_TRIAL_CHECKS := read pins top timing gds
VIEW_TRIAL_RUNS := func_SS func_TT func_FF shift_SS shift_TT shift_FF

# Tools
VIEW_TRIAL_LAYOUT_TOOL := laypnr -threads 4 -no_splash -exit
VIEW_TRIAL_SECOND_LAYOUT_TOOL := openroad -threads 4 -no_splash -exit
VIEW_TRIAL_TIMER := laypnr -threads 4 -no_splash -exit
VIEW_TRIAL_SECOND_TIMER := sta -threads 4 -no_splash -exit
VIEW_TRIAL_GDS_READER := klayout.db
VIEW_TRIAL_PYTHON := python3
VIEW_TRIAL_TIME_LIMIT := timeout 900

# Warnings of these tools that the check expects
export TRIAL_ALLOWED_WARNINGS := $(VIEW_TRIAL_ROOT)/tools/views_warnings.txt

# Kit
VIEW_TRIAL_KIT ?= $(or $(PLATFORM_DIR),$(FLOW_HOME)/platforms/asap7)
view_trial_env = TRIAL_DIR=$(VIEW_TRIAL_DIR) TRIAL_SETTINGS=$(call view_trial_settings,$(1)) \
  TRIAL_KIT_LIB=$(VIEW_TRIAL_KIT)/lib TRIAL_TECH_LEF=$(VIEW_TRIAL_KIT)/lef/asap7_tech_1x_201209.lef \
  TRIAL_CELL_LEF=$(VIEW_TRIAL_KIT)/lef/asap7sc7p5t_28_R_1x_220121a.lef

view_trial_run_env = TRIAL_MODE=$(word 1,$(subst _, ,$(1))) TRIAL_CORNER=$(word 2,$(subst _, ,$(1)))

# The planted fault's settings are written into its own output folder.
view_trial_settings = $(if $(filter bad,$(1)),$(VIEW_TRIAL_OUT)/bad/bad.cfg,$(VIEW_TRIAL_DIR)/release$(1).cfg)

# One session: tool, script, log, release, environment. The log ends with the exit status, which
# check_log.py requires to be 0.
view_trial_session = (cd $(dir $(3)) && env $(call view_trial_env,$(4)) $(5) $(VIEW_TRIAL_TIME_LIMIT) $(1) \
  $(VIEW_TRIAL_DIR)/$(2) > $(3) 2>&1; echo "session exit $$?" >> $(3))

# One check's output: kept in the release's folder, printed without its DIFF lines, and its exit
# status passed on
view_trial_result = $(2) > $(VIEW_TRIAL_OUT)/$(1)/$(3).txt 2>&1; status=$$?; \
  grep -v '^DIFF ' $(VIEW_TRIAL_OUT)/$(1)/$(3).txt; \
  diffs=$$(grep -c '^DIFF ' $(VIEW_TRIAL_OUT)/$(1)/$(3).txt); \
  [ $$diffs = 0 ] || echo "$$diffs DIFF lines in $(VIEW_TRIAL_OUT)/$(1)/$(3).txt"; \
  exit $$status

.PHONY: view-trial view-trial-bad $(addprefix view-trial-,$(VIEW_TRIAL_RELEASES))
.PHONY: $(foreach check,$(VIEW_TRIAL_CHECKS),$(foreach name,$(VIEW_TRIAL_RELEASES) bad,view-trial-$(name)-$(check)))

# Every release, and every check of a release, runs to its end, so that one fault does not hide
# the next. The summary lists each check and the target fails if any did.
view-trial:
	@status=0; for release in $(VIEW_TRIAL_RELEASES); do \
	  $(MAKE) --no-print-directory -f $(VIEW_TRIAL_MK) VIEW_TRIAL_KIT=$(VIEW_TRIAL_KIT) view-trial-$$release \
	    || status=1; \
	done; \
	echo "view trial summary"; cat $(foreach release,$(VIEW_TRIAL_RELEASES),$(VIEW_TRIAL_OUT)/$(release)/summary.txt); \
	exit $$status

$(addprefix view-trial-,$(VIEW_TRIAL_RELEASES)): view-trial-%:
	@mkdir -p $(VIEW_TRIAL_OUT)/$*; : > $(VIEW_TRIAL_OUT)/$*/summary.txt; status=0; \
	for check in $(VIEW_TRIAL_CHECKS); do \
	  if $(MAKE) --no-print-directory -f $(VIEW_TRIAL_MK) VIEW_TRIAL_KIT=$(VIEW_TRIAL_KIT) view-trial-$*-$$check; \
	  then result=PASS; else result=FAIL; status=1; fi; \
	  echo "$$result release $* $$check" >> $(VIEW_TRIAL_OUT)/$*/summary.txt; \
	done; \
	cat $(VIEW_TRIAL_OUT)/$*/summary.txt; exit $$status

# LEF with the technology LEF and each Liberty model, in both layout tools
$(addsuffix -read,$(addprefix view-trial-,$(VIEW_TRIAL_RELEASES) bad)): view-trial-%-read:
	@rm -rf $(VIEW_TRIAL_OUT)/$*/read; mkdir -p $(VIEW_TRIAL_OUT)/$*/read
	@$(foreach run,$(VIEW_TRIAL_RUNS),\
	  $(call view_trial_session,$(VIEW_TRIAL_LAYOUT_TOOL),read_views.tcl,$(VIEW_TRIAL_OUT)/$*/read/$(run).log,$*,\
	    $(call view_trial_run_env,$(run))); \
	  $(call view_trial_session,$(VIEW_TRIAL_SECOND_LAYOUT_TOOL),read_views.tcl,$(VIEW_TRIAL_OUT)/$*/read/$(run).second.log,$*,\
	    $(call view_trial_run_env,$(run)));)
	@$(call view_trial_result,$*,$(VIEW_TRIAL_PYTHON) $(VIEW_TRIAL_DIR)/check_log.py $(call view_trial_settings,$*) "READ PASS" \
	  $(foreach run,$(VIEW_TRIAL_RUNS),$(VIEW_TRIAL_OUT)/$*/read/$(run).log $(VIEW_TRIAL_OUT)/$*/read/$(run).second.log),read)

# Pin places, supply straps and feed points, and the ports of every view
$(addsuffix -pins,$(addprefix view-trial-,$(VIEW_TRIAL_RELEASES) bad)): view-trial-%-pins:
	@mkdir -p $(VIEW_TRIAL_OUT)/$*
	@$(call view_trial_result,$*,$(VIEW_TRIAL_PYTHON) $(VIEW_TRIAL_DIR)/pins_power.py $(call view_trial_settings,$*),pins)

# The block abutted to its neighbours' placeholders, in both layout tools
$(addsuffix -top,$(addprefix view-trial-,$(VIEW_TRIAL_RELEASES) bad)): view-trial-%-top:
	@rm -rf $(VIEW_TRIAL_OUT)/$*/top; mkdir -p $(VIEW_TRIAL_OUT)/$*/top
	$(VIEW_TRIAL_PYTHON) $(VIEW_TRIAL_DIR)/test_top.py $(call view_trial_settings,$*) $(VIEW_TRIAL_OUT)/$*/top
	@$(call view_trial_session,$(VIEW_TRIAL_LAYOUT_TOOL),test_top.tcl,$(VIEW_TRIAL_OUT)/$*/top/top.log,$*,\
	  TRIAL_TOP=$(VIEW_TRIAL_OUT)/$*/top)
	@$(call view_trial_session,$(VIEW_TRIAL_SECOND_LAYOUT_TOOL),test_top.tcl,$(VIEW_TRIAL_OUT)/$*/top/top.second.log,$*,\
	  TRIAL_TOP=$(VIEW_TRIAL_OUT)/$*/top)
	@$(call view_trial_result,$*,$(VIEW_TRIAL_PYTHON) $(VIEW_TRIAL_DIR)/check_log.py $(call view_trial_settings,$*) \
	  "TEST TOP PASS" $(VIEW_TRIAL_OUT)/$*/top/top.log $(VIEW_TRIAL_OUT)/$*/top/top.second.log,top)

# Netlist with its SPEF and SDC view against each Liberty model, and the model in both timers.
# The second timer crashes when asked for the clock arrival at a pin of the model, so only the
# timer's model sessions record it (TRIAL_CLOCK_PINS).
view_trial_timing = $(VIEW_TRIAL_OUT)/$(1)/timing

$(addsuffix -timing,$(addprefix view-trial-,$(VIEW_TRIAL_RELEASES) bad)): view-trial-%-timing:
	@rm -rf $(call view_trial_timing,$*); mkdir -p $(call view_trial_timing,$*)
	$(VIEW_TRIAL_PYTHON) $(VIEW_TRIAL_DIR)/test_top.py $(call view_trial_settings,$*) $(call view_trial_timing,$*)
	@$(foreach run,$(VIEW_TRIAL_RUNS),\
	  $(call view_trial_session,$(VIEW_TRIAL_TIMER),netlist_timing.tcl,$(call view_trial_timing,$*)/netlist_$(run).log,$*,\
	    $(call view_trial_run_env,$(run)) TRIAL_RECORD=$(call view_trial_timing,$*)/netlist_$(run).txt); \
	  $(call view_trial_session,$(VIEW_TRIAL_TIMER),model_timing.tcl,$(call view_trial_timing,$*)/model_$(run).log,$*,\
	    $(call view_trial_run_env,$(run)) TRIAL_TOP=$(call view_trial_timing,$*) TRIAL_CLOCK_PINS=1 \
	    TRIAL_RECORD=$(call view_trial_timing,$*)/model_$(run).txt); \
	  $(call view_trial_session,$(VIEW_TRIAL_SECOND_TIMER),model_timing.tcl,$(call view_trial_timing,$*)/model_$(run).second.log,$*,\
	    $(call view_trial_run_env,$(run)) TRIAL_TOP=$(call view_trial_timing,$*) \
	    TRIAL_RECORD=$(call view_trial_timing,$*)/model_$(run).second.txt);)
	@$(call view_trial_result,$*,{ \
	  $(VIEW_TRIAL_PYTHON) $(VIEW_TRIAL_DIR)/check_log.py $(call view_trial_settings,$*) "netlist timing:" \
	    $(foreach run,$(VIEW_TRIAL_RUNS),$(call view_trial_timing,$*)/netlist_$(run).log); logs=$$?; \
	  $(VIEW_TRIAL_PYTHON) $(VIEW_TRIAL_DIR)/check_log.py $(call view_trial_settings,$*) "model timing:" \
	    $(foreach run,$(VIEW_TRIAL_RUNS),$(call view_trial_timing,$*)/model_$(run).log \
	      $(call view_trial_timing,$*)/model_$(run).second.log) || logs=1; \
	  $(VIEW_TRIAL_PYTHON) $(VIEW_TRIAL_DIR)/compare_timing.py $(call view_trial_settings,$*) \
	    $(call view_trial_timing,$*) && test $$logs = 0; },timing)

# Merged GDS with the kit's cell layouts
$(addsuffix -gds,$(addprefix view-trial-,$(VIEW_TRIAL_RELEASES) bad)): view-trial-%-gds:
	@mkdir -p $(VIEW_TRIAL_OUT)/$*
	@$(call view_trial_result,$*,TRIAL_GDS_READER=$(VIEW_TRIAL_GDS_READER) \
	  $(VIEW_TRIAL_PYTHON) $(VIEW_TRIAL_DIR)/check_gds.py $(call view_trial_settings,$*) $(VIEW_TRIAL_KIT)/gds,gds)

# Release 3.0's views with rpt_valid moved to the east edge in the LEF. The pins and test-top
# checks must both fail on that pin, and this target passes only then.
view-trial-bad:
	@rm -rf $(VIEW_TRIAL_OUT)/bad; mkdir -p $(VIEW_TRIAL_OUT)/bad
	$(VIEW_TRIAL_PYTHON) $(VIEW_TRIAL_DIR)/bad_view.py plant $(VIEW_TRIAL_DIR)/release3.0.cfg $(VIEW_TRIAL_OUT)/bad
	@for check in pins top; do \
	  $(MAKE) --no-print-directory -f $(VIEW_TRIAL_MK) VIEW_TRIAL_KIT=$(VIEW_TRIAL_KIT) view-trial-bad-$$check; \
	  echo $$? > $(VIEW_TRIAL_OUT)/bad/$$check.status; \
	done
	@$(VIEW_TRIAL_PYTHON) $(VIEW_TRIAL_DIR)/bad_view.py judge $(VIEW_TRIAL_OUT)/bad
