# Release 4.0, the wide-memory derivative. The outer make prepares its sources and design file and
# runs its own make with GRADE=wide, which takes every stage and check under build/wide:
# make wide-place, wide-route, wide-clock-checks and so on.

ifeq ($(GRADE),)
WIDE_MAKE = $(MAKE) --no-print-directory GRADE=wide

.PHONY: wide wide-design
wide: wide-design
	$(WIDE_MAKE) gds

wide-design: release11-source
	$(WIDE_MAKE) wide-source

wide-%: wide-design
	$(WIDE_MAKE) $*
endif

include wide/source.mk
