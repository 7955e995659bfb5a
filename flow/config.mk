export DESIGN_NAME = atemoya_sfa
export PLATFORM = sky130hd
export PLATFORM_DIR = $(FLOW_HOME)/platforms/sky130hd
# The placement differs with the thread count, and the floorplan was judged at four.
export THREADS = 4

# kit views
export TECH_LEF = $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef
export SC_LEF = $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef
CELL_LIB_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
export SLOW_LIB = $(CELL_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib
export FAST_LIB = $(CELL_LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib
export TYPICAL_LIB = $(CELL_LIB_DIR)/sky130_fd_sc_hd__tt_025C_1v80.lib
SRAM_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
export BANK_MACRO = sky130_sram_2kbyte_1rw1r_32x512_8
export TABLE_MACRO = sky130_sram_1kbyte_1rw1r_32x256_8
KIT_MACRO_LIB_FILES = $(SRAM_DIR)/lib/$(BANK_MACRO)_TT_1p8V_25C.lib $(SRAM_DIR)/lib/$(TABLE_MACRO)_TT_1p8V_25C.lib
KIT_MACRO_LEF_FILES = $(SRAM_DIR)/lef/$(BANK_MACRO).lef $(SRAM_DIR)/lef/$(TABLE_MACRO).lef
export DONT_USE_CELLS = sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_*

# synthesis
export SDC_FILE = flow/atemoya_sfa.sdc
export SHIFT_SDC_FILE = flow/atemoya_sfa_shift.sdc

# floorplan
export FLOORPLAN_OUTLINE ?= area
export CORE_ASPECT_RATIO = 1.6
export CORE_WIDTH = 3300
export FIRST_UTILIZATION = 55
export PLANNED_CELL_AREA = 1000000
export CORE_MARGIN_SITES = 22
export CORE_MARGIN_ROWS = 4
export WEST_STRIP = 90
# the gap between the queue table and the field; empty gives it the width of a column gap
export WEST_GAP ?=
# the gap between the two stacked queue-table macros; empty gives it the height of their write pins
export TABLE_GAP ?=
# empty takes the column gap from the pin map
export COLUMN_GAP ?=
export MACRO_HALO = 5
export CHANNEL_MOUTH = 20
export CHANNEL_MOUTH_BLOCKAGES = 0
export CHANNEL_BLOCKAGE ?= density
export CHANNEL_DENSITY ?= 20
export TAP_CELL_NAME = sky130_fd_sc_hd__tapvpwrvgnd_1
export TAP_DISTANCE = 14

# The limit outline takes the whole die area that the specification allows. The bank field sets
# the height, so the aspect is taken near the low end of its range.
ifeq ($(FLOORPLAN_OUTLINE),limit)
export DIE_AREA_LIMIT = 5742000
export CORE_ASPECT_RATIO = 1.587
export QUEUE_TABLE ?= corners
export CHANNEL_WIDTHS ?= 28 45 62 45 28
export MACRO_TOP_GRID ?= 6.9 1.1
endif
# The release outline: the smallest die whose global route came near closing (runs/08_outline.rst,
# attempt k1). The queue tables stand in the west corners, so the west logic lies whole between
# them, and the channels keep rows only along the bank pin edges.
ifeq ($(FLOORPLAN_OUTLINE),area)
export DIE_AREA = 6500000
export CORE_ASPECT_RATIO = 1.587
export QUEUE_TABLE ?= corners
export REGISTER_ROWS ?= 3
export WEST_GAP = 40
export CHANNEL_WIDTHS ?= 40 95 125 80 40
endif
export QUEUE_TABLE ?= stacked
export CHANNEL_WIDTHS ?= 40 80 145 80 40
export REGISTER_ROWS ?=
export MACRO_TOP_GRID ?=

# power grid
export PDN_MET4_WIDTH = 1.6
export PDN_MET4_PITCH = 27.14
export PDN_MET4_OFFSET = 13.57
export PDN_MET5_WIDTH = 1.6
export PDN_MET5_PITCH = 27.2
export PDN_MET5_OFFSET = 13.6
export PDN_PIN_LENGTH = 2.0

# routing layers
export MIN_ROUTING_LAYER = met1
export MIN_CLK_ROUTING_LAYER = met3
export MAX_ROUTING_LAYER = met4
export MACRO_EXTENSION = 0
# The router keeps a fifth of met1 and met3 in reserve, where the cells' pins and the channels' rails
# need it, and a tenth of the upright met2 and met4, which carry no pin access.
export ROUTING_LAYER_ADJUSTMENT ?= met1 0.2 met2 0.1 met3 0.2 met4 0.1

# placement
export PLACE_DENSITY = 0.60
# These abut o21ai cells with an npc.2 spacing fault, so they keep a site free on each side.
export PADDED_CELLS = sky130_fd_sc_hd__conb_1 sky130_fd_sc_hd__and2_0
export PLACE_SEED ?= 1
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 0
export SLEW_MARGIN = 10
export CAP_MARGIN = 10
export SETUP_SLACK_MARGIN = 0.0

# spare cells, added after global placement
# A tile whose logic covers SPARE_DENSITY percent of it gets a cluster. Every cluster also has two
# tie cells, one for its flops and one for its gates.
export SPARE_TILE = 170
export SPARE_DENSITY = 5
# The west clusters serve the ingress and the register file, where the changes most often land,
# so they hold more flops, selects and drives.
export SPARE_WEST = 8 dfrtp_1 4 mux2_1 2 a22oi_1 4 nand2_1 2 nand2_2 5 nor2_1 2 xor2_1 2 xnor2_1 \
	2 a21oi_1 2 o21ai_1 3 inv_2 1 buf_4 1 dlygate4sd3_1 2 diode_2
export SPARE_EAST = 3 dfrtp_1 2 mux2_1 1 a22oi_1 3 nand2_1 2 nor2_1 1 xor2_1 2 xnor2_1 1 a21oi_1 1 o21ai_1 \
	1 inv_2 1 buf_4 1 dlygate4sd3_1 1 diode_2
# A net across the field finds a buf_4 in each of these, about 700 um apart.
export SPARE_FIELD = $(SPARE_EAST) 1 buf_4

# clock tree and post-tree repair
export CTS_MAX_SKEW = 0
# Sign-off holds register clock pins to 0.15 ns at tt, and tt slews at the clock pins run at 1/1.5
# to 1/1.8 of those at ss, so the leaves aim at 0.20 ns at ss. The tree builder keeps a tenth of
# that for routing.
export CTS_MAX_SINK_SLEW = 0.20
# Double spacing on the upper levels keeps their coupling, and with it the spread that routing
# adds to the sinks, down.
export CTS_NDR = half
# The region and gated groups sit in open rows, so their leaf clusters may span 50 um. At 30 um the
# lanes' gated trees differed by about 0.6 ns from one lane to the next.
export CTS_CLUSTER_DIAMETER = 50
export CTS_INSERTION_TARGET = 3.70
export CTS_ROOT_DELAY_CELL = sky130_fd_sc_hd__clkdlybuf4s25_2
export CTS_ROOT_TRIM_CELL = sky130_fd_sc_hd__clkbuf_8

# trunk of clk_sym: one inverter at each node, the longest wire between two inverters, one level of
# north and south taps, and double spacing on met3 and met4
export CLOCK_TRUNK_CELL = sky130_fd_sc_hd__clkinv_16
export CLOCK_TRUNK_STAGE = 1600
export CLOCK_ROOT_OFFSET = 20
export CLOCK_TAP_LEVELS = 1
export CLOCK_TRUNK_SPACING = met3:met4 *2

# groups below the trunk: the most sinks in a region group and in a gated group, and the fewest in
# a field group
# A gate driver drives one clock gate, so a clkinv_4 serves, and its light input kept the east
# node's load and the lanes' insertion down (0.1 ns against clkinv_16).
export CLOCK_GROUP_CELL = sky130_fd_sc_hd__clkbuf_16
export CLOCK_GATE_DRIVER = sky130_fd_sc_hd__clkinv_4
# A gate farther than this from its node gets a stronger driver for the long wire. Four lanes'
# gates sit 530 to 700 um from the east node, where a clkinv_4 gave up to 0.53 ns of slew, and
# their groups were the latest, which the trim aims every other group at.
export CLOCK_GATE_DRIVER_REACH = 500
export CLOCK_FAR_GATE_DRIVER = sky130_fd_sc_hd__clkinv_8
export CLOCK_GROUP_SIZE = 1200
export CLOCK_GATED_GROUP_SIZE = 500
export CLOCK_GROUP_MIN_SINKS = 12
# The bank field's groups keep release 1.1's 30 um clusters and plain spacing in the channels, whose
# overflow grew with the doubled one. clk_fab keeps the small clusters too, since its hold fell by
# 0.04 ns with the larger ones. Routed, the field's trees came out up to 0.23 ns later than the
# regions' against the estimate, the more the further they run north or south, so the trim aims
# them early by the allowance below and a further share for each mm of that run.
export CLOCK_SMALL_CLUSTER_DIAMETER = 30
export CLOCK_FIELD_NDR = none
export CLOCK_FIELD_ALLOWANCE = 0.04
export CLOCK_FIELD_ALLOWANCE_MM = 0.16
# On the sign-off's extraction the west groups came out 0.1 to 0.15 ns earlier than the east's
# against the estimate, so they are aimed late by as much.
export CLOCK_WEST_ALLOWANCE = -0.10

# group trim: delay cells of CTS_ROOT_DELAY_CELL and CTS_ROOT_TRIM_CELL with their slow-corner delay
# as they are used here, then a choice of cell for each group buffer and gate driver
export CLOCK_TRIM_DELAY_STEP = 0.5
export CLOCK_TRIM_STEP = 0.2
export CLOCK_TRIM_ROUNDS = 8
export CLOCK_GROUP_SIZES = $(addprefix sky130_fd_sc_hd__,clkbuf_16 clkbuf_8 clkbuf_4 clkbuf_2 buf_16 buf_12 buf_8 buf_6 buf_4 \
	clkdlybuf4s15_2 clkdlybuf4s18_2)
export CLOCK_GATE_DRIVER_SIZES = $(addprefix sky130_fd_sc_hd__,clkinv_16 clkinv_8 clkinv_4 clkinv_2 inv_16 inv_12 inv_8 inv_6 inv_4 inv_2)
export HOLD_SLACK_MARGIN = 0.08

# routing and antennas
export GRT_ALLOW_CONGESTION ?= 0
# The last overflow still falls after 30 rerouting passes, so the router gets 100.
export GRT_CONGESTION_ITERATIONS = 100
export GRT_SLEW_MARGIN = 25
export ANTENNA_RATIO_MARGIN = 30
export DETAILED_ROUTE_TIME_LIMIT = 5400
# The sign-off's extraction read up to 14% more slew than the router's on run 18 (1.537 against
# the 1.5 ns limit), so the repair on the routed wires keeps slews 20% under the limits.
export ROUTED_SLEW_MARGIN = 20
# On the release outline the sign-off read setup 0.065 ns worse than the router's extraction
# (-0.041 against +0.024 ns at ss), so the repair on the routed wires keeps 0.1 ns in hand.
export ROUTED_SETUP_MARGIN = 0.1

# fill and extraction
export FILL_CELLS = sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8
RCX_DIR = $(PDK_ROOT)/sky130A/libs.tech/openlane
export RCX_RULES_MAX = $(RCX_DIR)/rules.openrcx.sky130A.max.calibre
export RCX_RULES_NOM = $(RCX_DIR)/rules.openrcx.sky130A.nom.calibre
export RCX_RULES_MIN = $(RCX_DIR)/rules.openrcx.sky130A.min.calibre

# project targets measured by the flow's own scripts
export CLOCK_SLEW_LIMIT ?= 1.0
export INSERTION_MIN = 3.5
export INSERTION_MAX = 4.0
export SKEW_MAX = 0.6
HOLD_AREA_LIMIT = 2.0

# layout picture, in um a pixel; 4.5 keeps the README's picture under 300 KB
export IMAGE_RESOLUTION = 4.5
