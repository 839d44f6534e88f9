# Release 4.1, the wide-memory derivative. The outer make prepares its sources and design file and
# runs its own make with GRADE=wide, which takes every stage and check under build/wide:
# make wide-place, wide-route, wide-clock-checks and so on.

ifeq ($(GRADE),)
WIDE_MAKE = $(MAKE) --no-print-directory GRADE=wide

.PHONY: wide wide-design
wide: wide-design
	$(WIDE_MAKE) gds

wide-design: release11-source
	$(WIDE_MAKE) wide-source

# Reference of the sign-off's [frozen] table: release 3.0's final DEF without its ten SRAMs,
# whose views the derivative's sign-off does not load
WIDE_FROZEN_START = build/wide/frozen_start.def

.PHONY: wide-frozen-start
wide-frozen-start: compact
	@mkdir -p $(dir $(WIDE_FROZEN_START))
	python3 scripts/frozen_start.py --def build/compact/final/$(DESIGN).def --drop-master 'fakeram_.*' \
	  --out $(WIDE_FROZEN_START) || { rm -f $(WIDE_FROZEN_START); exit 1; }

wide-%: wide-design
	$(WIDE_MAKE) $*
endif

include wide/source.mk
