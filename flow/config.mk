# Layout settings by stage, read by make and passed to the layout scripts

# Settings files of this build, later ones overriding earlier ones, and the analyzer's strip that
# the outline must fill (slot or compact), for the floorplan check
SETTINGS_FILES = flow/config.mk
STRIP = slot

# Libraries
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
CORNER = SS
THREADS = 8

# Sample clock period of the speed grade (ps), read by the constraints of both modes
SAMPLE_PERIOD = 1066.67

# SRAM macros of the pulse buffer and code library, and how many of them the netlist holds
SRAM_MACROS = fakeram_256x64 fakeram_256x128
SRAM_COUNT = 10

# Synthesis
# Threshold flavours that synthesis maps to, the first of them for the flops
SYNTH_VT = LVT RVT

# Floorplan
CORE_UTILIZATION = 53
DIE_ASPECT = 4
CORE_HEIGHT_MIN = 84.24
CORE_MARGIN_MIN = 2.16
# Both set at RTL freeze to hold the outline; empty derives it from the netlist
DIE_HEIGHT = 88.56
CORE_MARGIN = 2.16
# A derivative's die width; empty takes DIE_ASPECT
DIE_WIDTH =
# Region edges (um) on a 351 um core: capture, timing recovery, slicer, correlator, report.
# The capture region's east edge comes from the SRAM columns instead.
REGION_EDGES = 0 120 180 205 330 351
# SRAM columns: pairs (four capture columns in two face-to-face pairs, the library pair back to
# back at the correlator's centre) or wide (one capture SRAM a slot around one pin channel, the
# library at the correlator's west end)
SRAM_PLAN = pairs
PIN_CHANNEL = 20
MACRO_HALO = 2.16
MACRO_STRIP_MIN = 14
MACRO_ABUT_MAX = 0.5
CAPTURE_STRIP = 15.68
TAP_DISTANCE = 25
# A pair of M5 straps at every rail end, each rail trimmed back to its own strap with the rows kept
# clear of the trim, and a grid that must make every via; empty leaves all of it out
RAIL_END_STRAPS =
# DEF whose signal pins the floorplan copies; empty places them from the plan's regions. Release
# 1.0 keeps the pins of its first signed-off layout, since the neighbours are placed to them, and
# the grade and the derivatives copy them from its floorplan.
PIN_DEF = flow/release10_pins.def

# Placement
PLACE_DENSITY = 0.60
# Repairs take no thin cells (the platform's list, for congestion) and no flop without scan.
# SLVT is left for the clock trunk and the repairs after the tree, since the specification
# allows it on at most 35% of the cells.
DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* DFF* DHL* DLL* *_ASAP7_75t_SL
# M1 holds the cell pins and rails, so signal routing starts on M2
MIN_ROUTING_LAYER = M2
MAX_ROUTING_LAYER = M7
# Spare cells for metal-only changes, in groups that each have a tie-low cell of their own. The
# kit has no mux cell, so AO22 serves as one, its select made by a spare inverter. No flops,
# because a kept flop would stop the tree builder. Group pitch and search reach are in um.
SPARE_CELLS = INVx2_ASAP7_75t_L INVx2_ASAP7_75t_L NAND2x2_ASAP7_75t_L NOR2x2_ASAP7_75t_L \
  AO22x2_ASAP7_75t_L BUFx4_ASAP7_75t_L
SPARE_TIE = TIELOx1_ASAP7_75t_L
SPARE_GROUP_PITCH = 25
SPARE_SEARCH = 6
# Units that global placement holds inside their regions; empty leaves placement free
PLACE_FENCES =
# Ports whose nearest cell stands further from the pin than this (um) get a buffer there; empty
# leaves them as buffer_ports does
PORT_BUFFER_REACH =
PORT_BUFFER = BUFx4_ASAP7_75t_L

# Clock tree
# The trunk, the gates and the root muxes are SLVT, and from here on so may be the repairs.
# Delay buffers go ahead of the gates until every region's latest sink is BALANCE_MARGIN short of
# the latest one, within a small step, and the first of them is then trimmed by Vt (times in ps).
CTS_CORNERS = SS FF
CLOCK_WIRE_LAYER = M5
PIN_BUFFER = BUFx6f_ASAP7_75t_SL
TRUNK_BUFFER = BUFx16f_ASAP7_75t_SL
TAP_BUFFER = BUFx12f_ASAP7_75t_SL
SRAM_BUFFER = BUFx12f_ASAP7_75t_SL
TRUNK_PITCH = 80
TRUNK_NDR = *2
TRUNK_LAYERS = M5-M7
CTS_BUFFERS = BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL
CTS_CLUSTER_SIZE = 30
CTS_CLUSTER_DIAMETER = 40
DELAY_BUFFER = BUFx2_ASAP7_75t_L
DELAY_BUFFER_FINE = BUFx2_ASAP7_75t_SL
DELAY_TRIM_CELLS = BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL
BALANCE_STEP = 20
BALANCE_TOLERANCE = 4
BALANCE_MARGIN = 8
BALANCE_ROUNDS = 40
CTS_DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* DFF* DHL* DLL*
# Hold repair may take the kit's delay cells, which the thin-cell rule above bars
HOLD_CELLS = HB*_ASAP7_75t_R HB*_ASAP7_75t_L
CTS_SETUP_MARGIN = 5
CTS_HOLD_MARGIN = 5
CTS_ROUTE_ADJUSTMENT = 0.2

# Scan
SCAN_CHAINS = 16
SYNC_MODULES = pcd_sync pcd_reset_sync
SYNC_STAGES = stage1_q stage2_q

FLOORPLAN_SETTINGS = PLATFORM_DIR CORNER CORE_UTILIZATION DIE_ASPECT CORE_HEIGHT_MIN \
  CORE_MARGIN_MIN DIE_HEIGHT CORE_MARGIN DIE_WIDTH REGION_EDGES PIN_CHANNEL MACRO_HALO MACRO_STRIP_MIN \
  MACRO_ABUT_MAX CAPTURE_STRIP TAP_DISTANCE PIN_DEF SRAM_MACROS SRAM_COUNT SRAM_PLAN \
  RAIL_END_STRAPS
PLACE_SETTINGS = SAMPLE_PERIOD PLACE_DENSITY DONT_USE_CELLS MIN_ROUTING_LAYER MAX_ROUTING_LAYER SCAN_CHAINS SYNC_MODULES \
  SYNC_STAGES SPARE_CELLS SPARE_TIE SPARE_GROUP_PITCH SPARE_SEARCH PLACE_FENCES PORT_BUFFER_REACH PORT_BUFFER

# Routing
# One session times both modes at both corners, so that no repair breaks another scene's paths.
# Repairs may take SLVT cells from the tree on, as at the clock stage.
ROUTE_CORNERS = SS FF
ROUTE_DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* DFF* DHL* DLL*
GLOBAL_ROUTE_ADJUSTMENT = 0.2
SETUP_MARGIN = 0
HOLD_MARGIN = 5
# Detailed routing starts only from a global route within these slacks (ps)
ROUTE_SETUP_FLOOR = -20
ROUTE_HOLD_FLOOR = 0
DETAIL_ROUTE_ITERATIONS = 64
DETAIL_ROUTE_TIME_LIMIT = 3600

# ECO
# On extracted wires, a scene whose worst slack is under its margin gets an incremental repair that
# aims at the margin (ps). The hold margin keeps the thinnest end at or above R6's +6.4 ps at
# sign-off. The delay cell goes in front of the few hold ends that the repair leaves.
ECO_SETUP_MARGIN = 0
ECO_HOLD_MARGIN = 7
ECO_DELAY_CELL = HB1xp67_ASAP7_75t_R
# Design-wide slew limit of the ECO (ps), tighter than the library's; empty leaves the library's
ECO_MAX_TRANSITION =

# Fill
# The platform's fillers, decap cells first, in every flavour, since each gap takes the threshold
# voltage of its neighbours
FILL_CELLS = $(foreach vt,R L SL,$(foreach cell,DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER \
  FILLERxp5,$(cell)_ASAP7_75t_$(vt)))

# GDS
KIT_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,$(SRAM_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
KIT_GDS = $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# Hand-off views
VIEW_CORNERS = SS TT FF
VIEW_MODES = func shift
VIEW_OPTIMISM = 1.0
VIEW_PESSIMISM = 0.5
VIEW_PULSE_SHARE = 0.0953
VIEW_DERATE_TOLERANCE = 0.005
VIEW_ALIGN_THRESHOLD = 0.25

# Power feed
# The chip's M8 straps are assumed horizontal, each net at a 40 um pitch from its first centre
# line above the die's south edge. The block is fed where they cross its M7 straps.
FEED_LAYER = M7
FEED_PITCH = 40
FEED_VDD_FIRST = 10
FEED_VSS_FIRST = 30

ROUTE_SETTINGS = SAMPLE_PERIOD ROUTE_CORNERS GLOBAL_ROUTE_ADJUSTMENT SETUP_MARGIN HOLD_MARGIN ROUTE_SETUP_FLOOR \
  ROUTE_HOLD_FLOOR DETAIL_ROUTE_ITERATIONS DETAIL_ROUTE_TIME_LIMIT ROUTE_DONT_USE_CELLS MIN_ROUTING_LAYER \
  MAX_ROUTING_LAYER
ECO_SETTINGS = SAMPLE_PERIOD ROUTE_CORNERS ROUTE_DONT_USE_CELLS HOLD_CELLS GLOBAL_ROUTE_ADJUSTMENT DETAIL_ROUTE_ITERATIONS \
  DETAIL_ROUTE_TIME_LIMIT MIN_ROUTING_LAYER MAX_ROUTING_LAYER ECO_SETUP_MARGIN ECO_HOLD_MARGIN ECO_DELAY_CELL ECO_MAX_TRANSITION
FINAL_SETTINGS = SAMPLE_PERIOD ROUTE_CORNERS FILL_CELLS
CTS_SETTINGS = SAMPLE_PERIOD CTS_CORNERS CLOCK_WIRE_LAYER PIN_BUFFER TRUNK_BUFFER TAP_BUFFER SRAM_BUFFER TRUNK_PITCH \
  TRUNK_NDR TRUNK_LAYERS CTS_BUFFERS CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER DELAY_BUFFER \
  DELAY_BUFFER_FINE DELAY_TRIM_CELLS BALANCE_STEP BALANCE_TOLERANCE BALANCE_MARGIN BALANCE_ROUNDS \
  CTS_DONT_USE_CELLS HOLD_CELLS CTS_SETUP_MARGIN CTS_HOLD_MARGIN CTS_ROUTE_ADJUSTMENT MIN_ROUTING_LAYER \
  MAX_ROUTING_LAYER
