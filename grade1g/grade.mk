# Release 2.0, the 1.0 GHz grade. The outer make prepares the grade's design file from release
# 1.1's patched sources and runs its own make with GRADE=1g, which takes every stage and check of
# release 1.0 under build/grade1g: make grade1g-place, grade1g-route, grade1g-clock-checks and so on.

ifeq ($(GRADE),)
G1_MAKE = $(MAKE) --no-print-directory GRADE=1g

.PHONY: grade1g grade1g-design
grade1g: grade1g-design
	$(G1_MAKE) gds

# Release 1.0's floorplan gives the grade its pins.
grade1g-design: release11-source floorplan
	$(G1_MAKE) grade-design

grade1g-%: grade1g-design
	$(G1_MAKE) $*

# make views writes the grade's views too, but not from inside release 1.1's views, whose
# folders would reach the grade's make on its command line
ifndef R11_VIEWS_INNER
views: grade1g-views
endif
else ifneq ($(filter 1g compact,$(GRADE)),)

# The grade's design file: release 1.1's, with the grade's clock
.PHONY: grade-design
grade-design: $(DESIGN_JSON)

$(DESIGN_JSON): $(R11_SOURCE_DIR)/../design.json scripts/grade_design.py $(BUILD)/period.sha
	python3 scripts/grade_design.py --base $< --period-ps $(SAMPLE_PERIOD) --out $@ || { rm -f $@; exit 1; }

$(BUILD)/period.sha: FORCE
	$(call content_stamp,scripts/grade_design.py,SAMPLE_PERIOD)
endif
