# Release 3.0, the compact derivative. The outer make prepares its design file as for release 2.0
# and runs its own make with GRADE=compact, which takes every stage and check under build/compact:
# make compact-place, compact-route, compact-clock-checks and so on.

ifeq ($(GRADE),)
COMPACT_MAKE = $(MAKE) --no-print-directory GRADE=compact

.PHONY: compact compact-design
compact: compact-design
	$(COMPACT_MAKE) gds

# Release 1.0's floorplan gives the derivative its pin order.
compact-design: release11-source floorplan
	$(COMPACT_MAKE) grade-design

compact-%: compact-design
	$(COMPACT_MAKE) $*

ifndef R11_VIEWS_INNER
views: compact-views
endif
endif
