top_dir := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
project_dir := $(abspath $(top_dir)/../..)

export DESIGN_NAME = olivenite_lut
export DESIGN_NICKNAME = olivenite_lut
export PLATFORM = ihp-sg13g2
export PLATFORM_DIR = $(KIT_DIR)/platform

# design
# the clock tree step reads the constraints again, after SDC_FILE is unset
export SDC_FILE = $(project_dir)/constraints/olivenite_lut_160.sdc
export CONSTRAINTS_SDC = $(SDC_FILE)

# macros
sram = RM_IHPSG13_1P_64x64_c2_bm_bist
SLICE_VIEWS ?= $(project_dir)/build/lut_slice/views
export ADDITIONAL_LEFS = $(KIT_DIR)/sram/lef/$(sram).lef $(SLICE_VIEWS)/lut_slice.lef
export ADDITIONAL_GDS = $(KIT_DIR)/sram/gds/$(sram).gds $(project_dir)/build/lut_slice/final.gds
export ADDITIONAL_SLOW_LIBS = $(KIT_DIR)/sram/lib/$(sram)_slow_1p08V_125C.lib $(SLICE_VIEWS)/lut_slice_slow.lib
export ADDITIONAL_TYP_LIBS = $(KIT_DIR)/sram/lib/$(sram)_typ_1p20V_25C.lib
export ADDITIONAL_FAST_LIBS = $(KIT_DIR)/sram/lib/$(sram)_fast_1p32V_m55C.lib $(SLICE_VIEWS)/lut_slice_fast.lib

# corners
export CORNERS = slow fast
# The slice's estimates, with the technology LEF's cut resistances, so that repair
# sees the vias of the reset tree as sign-off extracts them. With the platform's
# values the top's reset recovery read 0.2 ns better in the flow than at sign-off.
export LAYER_PARASITICS_FILE = $(project_dir)/flow/lut_slice/layer_rc.tcl

# floorplan
# set at RTL freeze from 62% utilization, 6878 sites between the margins
DIE_WIDTH ?= 3321.52
DIE_HEIGHT ?= 2090
core_space = 10
export DIE_AREA = 0 0 $(DIE_WIDTH) $(DIE_HEIGHT)
export CORE_AREA = $(core_space) $(core_space) \
  $(shell awk 'BEGIN { print $(DIE_WIDTH) - $(core_space), $(DIE_HEIGHT) - $(core_space) }')
export MAKE_TRACKS = $(top_dir)/tracks.tcl
export FASTROUTE_TCL = $(top_dir)/fastroute.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal2
export REMOVE_ABC_BUFFERS = 1
export POST_FLOORPLAN_TCL = $(project_dir)/flow/lut_slice/scan_replace.tcl
export MACRO_PLACEMENT_TCL = $(top_dir)/floorplan.tcl
export POST_MACRO_PLACE_TCL = $(top_dir)/pins.tcl
export TAPCELL_TCL = $(top_dir)/rows.tcl
export PDN_TCL = $(top_dir)/pdn.tcl

# placement
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 0
export POST_GLOBAL_PLACE_TCL = $(top_dir)/scan_stitch.tcl
export SCAN_CHAINS = $(project_dir)/build/olivenite_lut/scan_chains.txt
export POST_RESIZE_TCL = $(top_dir)/place_repair.tcl
export PRE_DETAIL_PLACE_TCL = $(top_dir)/place_repair.tcl
export POST_DETAIL_PLACE_TCL = $(top_dir)/place_reports.tcl

# spares, topped up from a 280 x 512 um lattice so that every row, the channels'
# two rows included, lies within 150 um of a group
export PRE_CTS_TCL = $(project_dir)/flow/spares.tcl
export SPARE_CELLS = sg13g2_inv_2 sg13g2_inv_8 sg13g2_buf_2 sg13g2_buf_8 sg13g2_nand2_1 sg13g2_nor2_1 \
  sg13g2_a21o_1 sg13g2_o21ai_1 sg13g2_mux2_1
# scan flops with reset, clocked by the tree with the reset held off
export SPARE_FLOPS = sg13g2_sdfrbpq_1
export SPARE_CLOCK = clk
export SPARE_CLOCK_PIN = CLK
export SPARE_TIE_HIGH = RESET_B
export SPARE_TIE_FANOUT = 6
export SPARE_PITCH = 280 512
export SPARE_REACH = 150
export SPARE_MARGIN = 3

# clock tree and repair
export CTS_CLUSTER_SIZE = 8
# The tree is held to 0.2 ns of skew. Left free, it spread the top's registers
# over 1 ns at slow once the spare flops joined it, and the port registers then
# missed hold in the flat timing of the whole block.
export CTS_ARGS = -sink_clustering_size 8 -sink_clustering_enable -repair_clock_nets -max_skew 0.2
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(top_dir)/cts_repair.tcl
# The port budgets count from the mean clock arrival of the top's own registers
# here, and from that of every register of the block in the flat timing, which
# lies up to about 0.1 ns away. Hold is therefore repaired 0.25 ns past zero.
export HOLD_SLACK_MARGIN = 0.25
# Repair aims 0.2 ns past zero. Without the margin, the fan-out of a slice's
# prod_valid (57 register enables) was left as a chain of 15 sg13g2_buf_1 and
# met by 28 ps at global route.
export SETUP_SLACK_MARGIN = 0.2

# routing
export PRE_GLOBAL_ROUTE_TCL = $(top_dir)/slice_diodes.tcl

# finishing
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
