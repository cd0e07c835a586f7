slice_dir := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
project_dir := $(abspath $(slice_dir)/../..)

export DESIGN_NAME = lut_slice
export DESIGN_NICKNAME = lut_slice
export PLATFORM = ihp-sg13g2
export PLATFORM_DIR = $(KIT_DIR)/platform

# design
export VERILOG_FILES = $(filter-out %/olivenite_lut.sv,$(sort $(wildcard $(project_dir)/rtl/*.sv)))
export SDC_FILE = $(project_dir)/constraints/lut_slice_160.sdc
# read again once the clock tree exists, when SDC_FILE is no longer set
export CONSTRAINTS_SDC = $(project_dir)/constraints/lut_slice_160.sdc

# macros
sram = RM_IHPSG13_1P_256x64_c2_bm_bist
export ADDITIONAL_LEFS = $(KIT_DIR)/sram/lef/$(sram).lef
export ADDITIONAL_GDS = $(KIT_DIR)/sram/gds/$(sram).gds
export ADDITIONAL_SLOW_LIBS = $(KIT_DIR)/sram/lib/$(sram)_slow_1p08V_125C.lib
export ADDITIONAL_TYP_LIBS = $(KIT_DIR)/sram/lib/$(sram)_typ_1p20V_25C.lib
export ADDITIONAL_FAST_LIBS = $(KIT_DIR)/sram/lib/$(sram)_fast_1p32V_m55C.lib

# corners
export CORNERS = slow fast
export LAYER_PARASITICS_FILE = $(slice_dir)/layer_rc.tcl

# floorplan
# the top's band at 62% utilization, 6316 sites across
export DIE_AREA = 0 0 3031.68 492.2
export CORE_AREA = 0.48 3.78 3031.2 491.4
export MAKE_TRACKS = $(slice_dir)/tracks.tcl
export FASTROUTE_TCL = $(slice_dir)/fastroute.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1
export REMOVE_ABC_BUFFERS = 1
export POST_FLOORPLAN_TCL = $(slice_dir)/scan_replace.tcl
# the keep-outs are the rows cut by tapcell.tcl
export MACRO_PLACE_HALO = 0 0
export MACRO_PLACEMENT_TCL = $(slice_dir)/floorplan.tcl
export POST_MACRO_PLACE_TCL = $(slice_dir)/pins.tcl
export TAPCELL_TCL = $(slice_dir)/tapcell.tcl
export POST_TAPCELL_TCL = $(slice_dir)/anchors.tcl
export PDN_TCL = $(slice_dir)/pdn.tcl

# Placement. Below 0.65 the cells spread into the bands between a column's macros and the strip
# above the columns, which carry every east-west route (review item DR-02).
export PLACE_DENSITY = 0.65
export GPL_TIMING_DRIVEN = 0
export POST_GLOBAL_PLACE_TCL = $(slice_dir)/scan_stitch.tcl
export SCAN_CHAINS_FILE = $(project_dir)/build/lut_slice/scan_chains.txt
export PRE_RESIZE_TCL = $(slice_dir)/fixed_buffers.tcl
export POST_RESIZE_TCL = $(slice_dir)/place_repair.tcl
export POST_DETAIL_PLACE_TCL = $(slice_dir)/place_reports.tcl

# clock tree and repair
export CTS_CLUSTER_SIZE = 8
# Left to itself the tree builder keeps to the buf_1 family, which added a
# quarter to the latency, and a distance between buffers made the tree deeper
# still. Strong buffers and inverters with no set distance take the slice's
# tree from 13 to 17 levels and 2.2 ns down to 9 to 13 levels and 1.5 ns.
export CTS_BUF_LIST = sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16 sg13g2_inv_4 sg13g2_inv_8 sg13g2_inv_16
export PRE_CTS_TCL = $(project_dir)/flow/pre_cts.tcl
export PRE_CTS_SCRIPTS = $(slice_dir)/macro_clocks.tcl $(project_dir)/flow/spares.tcl

# spares, one group on each 170 x 244 um of a lattice, topped up to reach every row within 150 um
export SPARE_CELLS = sg13g2_inv_2 sg13g2_inv_8 sg13g2_buf_2 sg13g2_buf_8 sg13g2_nand2_1 sg13g2_nor2_1 \
  sg13g2_a21o_1 sg13g2_o21ai_1 sg13g2_mux2_1
# scan flops with reset, clocked by the tree with the reset held off
export SPARE_FLOPS = sg13g2_sdfrbpq_1
export SPARE_CLOCK = clk
export SPARE_CLOCK_PIN = CLK
export SPARE_TIE_HIGH = RESET_B
export SPARE_TIE_FANOUT = 6
export SPARE_PITCH = 170 244
export SPARE_REACH = 150
export SPARE_MARGIN = 5
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(slice_dir)/cts_repair.tcl
# Clock advance of the macros against their select and vertex registers. Placement
# repair assumes it too (macro_latency.sdc), and the flow check holds the tree to it.
export MACRO_CLOCK_ADVANCE = 0.4
export HOLD_SLACK_MARGIN = 0.1
export SETUP_SLACK_MARGIN = 0.1

# routing and finish
export PRE_GLOBAL_ROUTE_TCL = $(slice_dir)/pre_global_route.tcl
export POST_DETAIL_ROUTE_TCL = $(slice_dir)/routed_repair.tcl
export ROUTED_SETUP_MARGIN = 0.1
export ROUTED_HOLD_MARGIN = 0.06
# plain fill only, because the platform's decap cells break rule M1.b
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
