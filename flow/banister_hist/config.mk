# Chip top flow settings

export DESIGN_NAME     = banister_hist
export DESIGN_NICKNAME = banister_hist
export PLATFORM        = ihp-sg13g2

TOP_FLOW    := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(TOP_FLOW)/../..)
COMMON_FLOW := $(PROJECT_DIR)/flow/common

# Sources and constraints
# hist_partition is not read as RTL: its Liberty view stands in the design as a black box.
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES ?= $(sort $(wildcard $(PROJECT_DIR)/rtl/lib/*.sv)) \
                        $(sort $(wildcard $(PROJECT_DIR)/rtl/top/*.sv))
export SDC_FILE = $(PROJECT_DIR)/constraints/banister_hist.sdc
export FLOW_SDC = $(SDC_FILE)

# Partition abstract, a Liberty view for each corner
PARTITION_VIEWS    ?= $(PROJECT_DIR)/build/hist_partition/results
PARTITION_LEF      ?= $(PARTITION_VIEWS)/hist_partition.lef
PARTITION_GDS      ?= $(PARTITION_VIEWS)/6_final.gds
PARTITION_LIB_SLOW ?= $(PARTITION_VIEWS)/hist_partition_slow.lib
PARTITION_LIB_FAST ?= $(PARTITION_VIEWS)/hist_partition_fast.lib
PARTITION_LIB_TYP  ?= $(PARTITION_VIEWS)/hist_partition_typ.lib

# Readout FIFO memories, from the kit's SRAM folder
export SRAM_NAME = RM_IHPSG13_2P_512x32_c2_bm_bist
SRAM_VIEWS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

export ADDITIONAL_LEFS      = $(SRAM_VIEWS)/lef/$(SRAM_NAME).lef $(PARTITION_LEF)
export ADDITIONAL_GDS       = $(SRAM_VIEWS)/gds/$(SRAM_NAME).gds $(PARTITION_GDS)
export ADDITIONAL_SLOW_LIBS = $(SRAM_VIEWS)/lib/$(SRAM_NAME)_slow_1p08V_125C.lib $(PARTITION_LIB_SLOW)
export ADDITIONAL_FAST_LIBS = $(SRAM_VIEWS)/lib/$(SRAM_NAME)_fast_1p32V_m55C.lib $(PARTITION_LIB_FAST)
export ADDITIONAL_TYP_LIBS  = $(SRAM_VIEWS)/lib/$(SRAM_NAME)_typ_1p20V_25C.lib $(PARTITION_LIB_TYP)
export ADDITIONAL_LIBS      = $(ADDITIONAL_SLOW_LIBS)

# Corners: map and repair for the slow one, repair hold at the fast one too
export CORNERS   = slow fast
export LIB_FILES = $(SLOW_LIB_FILES)

# Synthesis with clock gates; the SPI port and the register file keep their modules for the floorplan
export SYNTH_SCRIPT = $(COMMON_FLOW)/synth.tcl
export SYNTH_KEEP_MODULES = spi_slave reg_file
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 8695
export CLOCK_GATE_CELL = sg13g2_slgcp_1
export CLOCK_GATE_MIN_FLOPS = 4
export REMOVE_ABC_BUFFERS = 1
export POST_SYNTH_TCL = $(TOP_FLOW)/pad_nets.tcl

# ABC must not take input pads for buffers
export DONT_USE_CELLS = sg13g2_IOPad*

# Die and pad ring
# The north and east edges carry 46 pads of 80 um with a 1 um filler between neighbours,
# between 180 um corners and 140 um of bond pad and seal ring at each end.
export DIE_AREA  = 0 0 4365 4365
# 60 um inside the pads for the TopMetal1/TopMetal2 core ring
export CORE_AREA = 380 380 3985 3985
export FOOTPRINT_TCL     = $(TOP_FLOW)/floorplan.tcl
export PAD_RING_RTL      = $(PROJECT_DIR)/rtl/top/pad_ring.sv
export IO_FILLER_CELLS   = sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 \
                           sg13g2_Filler400 sg13g2_Filler200
export DONT_BUFFER_PORTS = 1

# Floorplan: tracks, partitions, pads, SRAMs, scan flops, grid
export MAKE_TRACKS   = $(COMMON_FLOW)/tracks.tcl
export FASTROUTE_TCL = $(COMMON_FLOW)/fastroute.tcl
export PDN_TCL       = $(TOP_FLOW)/pdn.tcl
export POST_PDN_TCL  = $(TOP_FLOW)/pad_straps.tcl
export POST_FLOORPLAN_TCL = $(TOP_FLOW)/scan.tcl
export POST_MACRO_PLACE_TCL = $(TOP_FLOW)/pad_repeaters.tcl
export PAD_REPEATER_CELL = sg13g2_buf_8
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1

# Placement: the top's own logic is 1% of the core, so the placer needs no routability passes.
# Global placement holds the top's cells in the top_logic region of the floorplan, released before any
# new cell is made. Four chains through the top's flops into the partitions, and setup repair before the tree.
export SCAN_LOCKUP_CELL = sg13g2_dllrq_1
export SCAN_LOCKUP_TIE = sg13g2_tiehi
export SCAN_AVOID_LAST = *stage1*
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW)/post_global_place.tcl
export PLACE_DENSITY = 0.60
# Timing-driven placement aborted in the timer (an assertion in RequiredCmp::requiredsSave, during
# its rebuffering pass) in the run with 50 um channels and the readout clock pulse in reset. The
# setup repair after placement and after the tree does that work here.
export GPL_TIMING_DRIVEN = 0
export GPL_ROUTABILITY_DRIVEN = 0
export POST_RESIZE_TCL = $(TOP_FLOW)/place_repair.tcl
export POST_DETAIL_PLACE_TCL = $(COMMON_FLOW)/check_place.tcl

# Clock tree: a hand-built trunk of sg13g2_buf_16 to the regional gates, which its 360 um segments and
# 0.8 mm final runs need, and below the gates trees as the specification's clock section plans them
# (flow/common/clock_tree.tcl): sg13g2_buf_16 at the root and branch levels of the readout region, whose
# nets run up to 2 mm and whose latest sink sets the insertion of the whole domain, sg13g2_buf_4 in the
# sink clusters of at most 8 registers (the Liberty fanout limit) within 100 um, repeaters of sg13g2_buf_8
# or sg13g2_buf_16 every 200 um, and no dummy loads. The last level keeps the root master: given the leaf
# master, the region's latest sink came 0.17 ns later at the tree (runs/clock-tree-trials.rst), more than
# the lockup latches' 0.143 ns below the insertion limit. Timing is repaired after the port budgets follow
# the tree.
export PRE_CTS_TCL = $(TOP_FLOW)/clock_trunk.tcl
export CTS_ROOT_BUFFER = sg13g2_buf_16
export CTS_LEAF_BUFFER = sg13g2_buf_4
export CTS_LEAF_MAX_LOAD = 40
export CTS_LEAF_SIZING = 0
export CTS_BUF_LIST = sg13g2_buf_8 sg13g2_buf_16
export CTS_CLUSTER_SIZE = 8
export CTS_CLUSTER_DIAMETER = 100
export CTS_BUF_DISTANCE = 200
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TOP_FLOW)/post_cts.tcl
export SETUP_SLACK_MARGIN = 0.2
export HOLD_SLACK_MARGIN = 0.1

# Routing up to TopMetal1, TopMetal2 for power only, diodes at the partitions' edges. The flow's
# repair at global routing is left out: its legalizer keeps the default reach, which cannot bring
# a buffer out of a channel. Slew and load are repaired at placement with margins instead.
export SKIP_INCREMENTAL_REPAIR = 1
export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW)/route_setup.tcl
export SLEW_MARGIN = 20
export CAP_MARGIN = 20
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
