# Histogram partition flow settings

export DESIGN_NAME = hist_partition
export DESIGN_NICKNAME = hist_partition
export PLATFORM = ihp-sg13g2

PARTITION_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(PARTITION_FLOW)/../..)
COMMON_FLOW := $(PROJECT_DIR)/flow/common

# Sources and constraints
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES ?= $(sort $(wildcard $(PROJECT_DIR)/rtl/lib/*.sv)) \
                        $(sort $(wildcard $(PROJECT_DIR)/rtl/partition/*.sv))
export SDC_FILE = $(PROJECT_DIR)/constraints/hist_partition.sdc
export FLOW_SDC = $(SDC_FILE)
ifneq ($(DECODERS),)
export VERILOG_TOP_PARAMS = DECODERS $(DECODERS)
endif

# Counter bank memories, from the kit's SRAM folder
SRAM = RM_IHPSG13_2P_512x32_c2_bm_bist
SRAM_VIEWS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export ADDITIONAL_LEFS = $(SRAM_VIEWS)/lef/$(SRAM).lef
export ADDITIONAL_GDS = $(SRAM_VIEWS)/gds/$(SRAM).gds
export ADDITIONAL_SLOW_LIBS = $(SRAM_VIEWS)/lib/$(SRAM)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_VIEWS)/lib/$(SRAM)_fast_1p32V_m55C.lib
export ADDITIONAL_TYP_LIBS = $(SRAM_VIEWS)/lib/$(SRAM)_typ_1p20V_25C.lib
export ADDITIONAL_LIBS = $(ADDITIONAL_SLOW_LIBS)

# Corners: map and repair for the slow one, repair hold at the fast one too
export CORNERS = slow fast
export LIB_FILES = $(SLOW_LIB_FILES)

# Synthesis
export SYNTH_SCRIPT = $(COMMON_FLOW)/synth.tcl
export SYNTH_HIERARCHICAL = 1
export SYNTH_KEEP_MODULES = rx_port record_splitter tree_decoder hit_crossbar counter_bank readout_port region_gate
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 8695
export CLOCK_GATE_CELL = sg13g2_slgcp_1
export CLOCK_GATE_MIN_FLOPS = 4

# Floorplan: outline, scan flops, tracks, SRAMs in the corners, rows, grid
# The outline is fixed, since the top's floorplan is built around it. It holds the frozen RTL's cells
# and SRAMs at 52% of the core (the specification's floorplan section derives it), so a later change
# in the netlist shows as utilization.
export DIE_AREA = 0 0 1581.60 1115.10
export CORE_AREA = 5.28 7.56 1576.32 1107.54
export FLOORPLAN_UTILIZATION = 52
export PRE_FLOORPLAN_TCL = $(PARTITION_FLOW)/floorplan.tcl
export REMOVE_ABC_BUFFERS = 1
export MAKE_TRACKS = $(COMMON_FLOW)/tracks.tcl
export FASTROUTE_TCL = $(COMMON_FLOW)/fastroute.tcl
export MACRO_PLACEMENT_TCL = $(PARTITION_FLOW)/macros.tcl
export SRAM_KEEPOUT = 10
export MACRO_PLACE_HALO = $(SRAM_KEEPOUT) $(SRAM_KEEPOUT)
export TAPCELL_TCL = $(PARTITION_FLOW)/rows.tcl
export PDN_TCL = $(PARTITION_FLOW)/pdn.tcl

# Placement: chain the scan flops, pins in the edge gaps
export SCAN_LOCKUP_CELL = sg13g2_dllrq_1
export SCAN_LOCKUP_TIE = sg13g2_tiehi
export SCAN_AVOID_LAST = *stage1*
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(COMMON_FLOW)/scan_stitch.tcl
export PRE_IO_PLACEMENT_TCL = $(PARTITION_FLOW)/pins.tcl
# A density of 0.60 spread the record splitter over 900 x 400 um, and its worst path ran 1.8 mm
# through 45 cells: setup stood at -0.125 ns after repair at global routing and -0.26 ns once
# routed. At 0.70 the same repair ended at +0.263 ns with no overflow.
export PLACE_DENSITY = 0.70
export POST_RESIZE_TCL = $(COMMON_FLOW)/place_repair.tcl
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_DETAIL_PLACE_TCL = $(COMMON_FLOW)/check_place.tcl

# Repair margins: sign-off's extraction read the splitter loop 0.33 ns slower than the flow's,
# one SRAM data pin 3.5% over its slew limit and one SRAM read-data pin 0.1% over its load limit
export SETUP_SLACK_MARGIN = 0.35
export SLEW_MARGIN = 10
export CAP_MARGIN = 10

# Clock tree, as the specification's clock section plans it (flow/common/clock_tree.tcl): sg13g2_buf_8 at
# the root and branch levels of each net's tree, sg13g2_buf_4 at the leaves and on every tree buffer that
# drives clock pins alone, clusters of at most 8 registers (the Liberty fanout limit) within 100 um,
# repeaters every 200 um, no dummy loads. sg13g2_buf_4 at every level read 0.6 ns more insertion at the
# tree (runs/clock-tree-trials.rst). Timing is repaired after the port budgets follow the tree.
export PRE_CTS_TCL = $(COMMON_FLOW)/clock_tree.tcl
export CTS_ROOT_BUFFER = sg13g2_buf_8
export CTS_LEAF_BUFFER = sg13g2_buf_4
export CTS_LEAF_MAX_LOAD = 40
export CTS_LEAF_SIZING = 1
export CTS_BUF_LIST = sg13g2_buf_4 sg13g2_buf_8
export CTS_CLUSTER_SIZE = 8
export CTS_CLUSTER_DIAMETER = 100
export CTS_BUF_DISTANCE = 200
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PARTITION_FLOW)/post_cts.tcl
# A hold margin of 0.05 ns left an SRAM write-data pin 4 ps short at sign-off's fast corner
export HOLD_SLACK_MARGIN = 0.1

# Skip the flow's stage reports. The core inputs count from a sink at the mean clock arrival, which
# can lie behind a clock gate that an input enables, and the timer's filtered path search then never ends.
export SKIP_REPORT_METRICS = 1

# Routing on Metal2 to Metal5, fill without decap
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export PRE_GLOBAL_ROUTE_TCL = $(PARTITION_FLOW)/route_setup.tcl
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
export USE_FILL = 1
