# ==============================================================
# nbldpc_top.mk   layout settings of the decoder top
# ==============================================================

# The including make file sets PROJECT_ROOT, TOP_NETLIST, GRADE_DIR,
# SLICE_LEF, SLICE_LIB, SLICE_FAST_LIB, SLICE_GDS and LAYOUT_PERIOD.

export DESIGN_NAME     = nbldpc_top
export DESIGN_NICKNAME = nbldpc_top
export PLATFORM        = ihp-sg13g2

export SYNTH_NETLIST_FILES = $(TOP_NETLIST)
export SDC_FILE            = $(PROJECT_ROOT)/constraints/nbldpc_top.func.sdc
export NBLDPC_CORE_PERIOD  = $(LAYOUT_PERIOD)

KIT_SRAM = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM     = RM_IHPSG13_1P_256x48_c2_bm_bist

export ADDITIONAL_LEFS = $(KIT_SRAM)/lef/$(SRAM).lef $(SLICE_LEF)
export ADDITIONAL_GDS  = $(KIT_SRAM)/gds/$(SRAM).gds $(SLICE_GDS)

# --------------------------------------------------------------
# Corners
# --------------------------------------------------------------

export CORNERS        = slow fast
export SLOW_LIB_FILES = $(GRADE_DIR)/sg13g2_stdcell_aged_slow_1p08V_125C.lib \
                        $(GRADE_DIR)/$(SRAM)_aged_slow_1p08V_125C.lib \
                        $(SLICE_LIB)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(KIT_SRAM)/lib/$(SRAM)_fast_1p32V_m55C.lib \
                        $(SLICE_FAST_LIB)
export LIB_FILES      = $(SLOW_LIB_FILES)

# --------------------------------------------------------------
# Floorplan
# --------------------------------------------------------------

export TOP_ASPECT         = 2.0
export TOP_EDGE_MARGIN    = 20.16
export TOP_SLICE_CHANNEL  = 40.0
export TOP_PIN_ROW        = 100.0
export TOP_SRAM_GAP       = 30.0
export PRE_FLOORPLAN_TCL  = $(PROJECT_ROOT)/flow/top_outline.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/scan_swap.tcl
export MAKE_TRACKS        = $(PROJECT_ROOT)/flow/top_tracks.tcl

export MACRO_PLACE_HALO     = 10 10
export MACRO_PLACEMENT_TCL  = $(PROJECT_ROOT)/flow/top_macros.tcl
export TAPCELL_TCL          = $(PROJECT_ROOT)/flow/rows.tcl
export PDN_TCL              = $(PROJECT_ROOT)/flow/top_pdn.tcl
export POST_PDN_TCL         = $(PROJECT_ROOT)/flow/check_supplies.tcl

export MIN_ROUTING_LAYER = Metal1
export MAX_ROUTING_LAYER = Metal5

# --------------------------------------------------------------
# Pins
# --------------------------------------------------------------

export TOP_PIN_ORDER        = $(PROJECT_ROOT)/flow/top_pins.order
export PRE_IO_PLACEMENT_TCL = $(PROJECT_ROOT)/flow/top_pins.tcl

# --------------------------------------------------------------
# Placement
# --------------------------------------------------------------

export REMOVE_ABC_BUFFERS               = 1
export PLACE_DENSITY                    = 0.55
export PRE_GLOBAL_PLACE_SKIP_IO_TCL     = $(PROJECT_ROOT)/flow/top_stage_region.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL    = $(PROJECT_ROOT)/flow/top_scan_stitch.tcl
export PRE_GLOBAL_PLACE_TCL             = $(PROJECT_ROOT)/flow/top_free_test_pins.tcl
export PRE_RESIZE_TCL                   = $(PROJECT_ROOT)/flow/top_free_test_pins.tcl
export PRE_REPAIR_TIMING_POST_PLACE_TCL = $(PROJECT_ROOT)/flow/top_free_test_pins.tcl

export SCAN_CHAINS    = 6
export SCAN_CHAIN_MAX = 1000

# --------------------------------------------------------------
# Spare cells
# --------------------------------------------------------------

# Clusters stand in the north band only, never in the channels between
# the slices: two lines below the channel SRAMs, and one line above them
# and on each side. The boxes follow the placed slices and SRAMs, and
# each gets the columns that keep it within the grid reach of a grid
# point. The reach is 10 um short of the spare check's 200 um, for
# clusters moved off their points by keep-outs. Two clusters on the
# framer clock stand among the output unit's registers.
export POST_GLOBAL_PLACE_TCL      = $(PROJECT_ROOT)/flow/top_spare_areas.tcl
export TOP_SPARE_GRID_REACH       = 190
export SPARE_CLOCK_NET            = clk_core
export TOP_SPARE_FRAMER_CLOCK     = clk_framer
export TOP_SPARE_FRAMER_CLUSTERS  = 2
export SPARE_RECORD               = $(WORK_HOME)/spare_places.txt

# --------------------------------------------------------------
# Clock tree and repair
# --------------------------------------------------------------

# Leaves of at most 8 sinks keep the kit's fanout limit. The tree builder
# reads each slice's clock insertion from its timing view, so the slice
# clock pins are tapped that much earlier than the top's registers. The
# slew aim of 0.22 ns at the aged corner keeps the register clock pins
# within the typical corner's 150 ps.
export CTS_ARGS               = -sink_clustering_size 8 -max_slew 0.22 -max_skew 0.15 -apply_ndr none
export SKIP_CTS_REPAIR_TIMING = 1

# The delay cell at each chain input adds about 0.3 ns at the fast
# corner, which keeps hold at the port when the port has no driver.
export PRE_CTS_TCL            = $(PROJECT_ROOT)/flow/top_scan_in_delay.tcl
export TOP_SCAN_IN_DELAY_CELL = sg13g2_dlygate4sd3_1

export POST_CTS_TCL           = $(PROJECT_ROOT)/flow/top_cts_repair.tcl
export TOP_SLICE_CLOCK_DELAY_CELL = sg13g2_dlygate4sd1_1
export TOP_TIMING_SDC         = $(PROJECT_ROOT)/constraints/nbldpc_top.flow.sdc
export TOP_SHIFT_SDC          = $(PROJECT_ROOT)/constraints/nbldpc_top.shift.sdc

# Each channel-store SRAM is hung on the tree about 0.5 ns ahead of its
# capture registers. Its one port also takes the input unit's writes,
# whose address and enables keep over 3.6 ns of setup slack for it.
export MACRO_CLOCK_PINS         = u_channel_store.u_channel_ram*.u_sram/A_CLK
export MACRO_CLOCK_ADVANCE      = 0.5
export MACRO_CLOCK_BUFFER       = sg13g2_buf_8
export MACRO_CLOCK_BUFFER_DELAY = 0.15

# The channel-store SRAMs' slow views ask about 1 ns of hold at their
# inputs.
export HOLD_SLACK_MARGIN      = 0.1
export SETUP_SLACK_MARGIN     = 0.05

# --------------------------------------------------------------
# Routing
# --------------------------------------------------------------

export PRE_GLOBAL_ROUTE_TCL         = $(PROJECT_ROOT)/tools/top_route_clock_layers.tcl
export TOP_CLOCK_RULE               = $(GRADE_DIR)/nbldpc_top.clock_ndr.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 3
export ANTENNA_RATIO_MARGIN         = 15

# Trunk tapers and jogs at the pins are drawn again at the rule's width
# after detailed routing, and clock cells at faults that stay are moved
# to free landings, as in the slice.
export POST_DETAIL_ROUTE_TCL        = $(PROJECT_ROOT)/flow/route_closure.tcl
export CLOCK_LANDING_CHECK_TCL      = $(PROJECT_ROOT)/tools/clock_landing_check.tcl
export CLOCK_LANDING_PORTS          = clk_core clk_framer
export CLOCK_LANDING_LAYERS         = Metal4 Metal5
export CLOCK_LANDING_ROUNDS         = 20
export CLOCK_LANDING_FREEZE         = 20
export CLOCK_LANDING_MOVE_FROM      = 5
export CLOCK_LANDING_MOVE_LIMIT     = 4
export CLOCK_LANDING_PAD            = 2
export CLOCK_LANDING_MACRO_GAP      = 2
export CLOCK_LANDING_MACRO_CLEAR    = 1.5
export CLOCK_LANDING_REACH          = 20
export CLOCK_LANDING_DIR            = $(WORK_HOME)/clock_landing

# Each pass then extracts the layout with the kit's rules and repairs
# setup and hold that fall short of these margins.
export ROUTE_CLOSURE_PASSES         = 3
export ROUTE_SETUP_MARGIN           = 0.05
export ROUTE_HOLD_MARGIN            = 0.05

# Decap cells break the kit's rule M1.b, so only plain fill is used.
export FILL_CELLS                   = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8

export SKIP_REPORT_METRICS          = 1
