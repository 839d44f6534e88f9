# Release 5.1, the MIN_PEAK ECO on release 5.0, for the make that writes its views: release 5.0's
# settings with release 5.1's folders. The ECO has no placement stage of its own, so the folder
# that the views take the scan chains from holds the ECO's chain list beside a link to release
# 5.0's placed DEF, which the SLVT check reads as the placement before the clock tree.

include lanes64/config.mk

BUILD = build/release51
override PLACE_DIR = $(BUILD)/chains
SIGNOFF_CONFIG = signoff/conchos_pcd_lanes64_eco.toml
README_PICTURE = runs/layout_release51.png
