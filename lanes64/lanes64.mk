# Release 5.0, the 64-lane derivative. The outer make prepares its sources and design file from
# release 1.1's patched sources and runs its own make with GRADE=lanes64, which takes every stage
# and check under build/lanes64: make lanes64-place, lanes64-route, lanes64-clock-checks and so on.

ifeq ($(GRADE),)
L64_MAKE = $(MAKE) --no-print-directory GRADE=lanes64

.PHONY: lanes64 lanes64-design
lanes64: lanes64-design
	$(L64_MAKE) gds

# Release 1.0's floorplan gives the derivative its pins.
lanes64-design: release11-source floorplan
	$(L64_MAKE) lanes64-source

lanes64-%: lanes64-design
	$(L64_MAKE) $*

else ifeq ($(GRADE),lanes64)

# Sources and design file
LANES_OVERLAY = $(wildcard lanes64/rtl)
LANES_SOURCE_INPUTS = scripts/lanes_source.py scripts/derived_source.py $(R11_SOURCE_DIR)/../design.json \
  $(sort $(wildcard $(R11_SOURCE_DIR)/rtl/*.sv $(R11_SOURCE_DIR)/tb/*.sv lanes64/rtl/*.sv))

.PHONY: lanes64-source
lanes64-source: $(DESIGN_JSON)

$(BUILD)/source.sha: FORCE
	$(call content_stamp,$(LANES_SOURCE_INPUTS),LANES LANES_CASE_FOLDER LANES_OVERLAY)

$(DESIGN_JSON): $(BUILD)/source.sha
	python3 scripts/lanes_source.py --base $(R11_SOURCE_DIR) --base-design $(R11_SOURCE_DIR)/../design.json \
	  --lanes $(LANES) $(addprefix --overlay ,$(LANES_OVERLAY)) --cases $(LANES_CASE_FOLDER) \
	  --out $(LANES_SOURCE_DIR) --design $@ || { rm -f $@; exit 1; }
endif

include lanes64/verif.mk
