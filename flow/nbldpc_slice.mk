# ==============================================================
# nbldpc_slice.mk   layout settings of the check-node slice
# ==============================================================

# The including make file sets PROJECT_ROOT, SLICE_NETLIST, GRADE_DIR,
# and LAYOUT_PERIOD.

export DESIGN_NAME         = nbldpc_slice
export DESIGN_NICKNAME     = nbldpc_slice
export PLATFORM            = ihp-sg13g2

export SYNTH_NETLIST_FILES = $(SLICE_NETLIST)
export SDC_FILE            = $(PROJECT_ROOT)/constraints/nbldpc_slice.func.sdc
export NBLDPC_CORE_PERIOD  = $(LAYOUT_PERIOD)

KIT_SRAM = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM     = RM_IHPSG13_2P_256x32_c2_bm_bist

export ADDITIONAL_LEFS     = $(KIT_SRAM)/lef/$(SRAM).lef
export ADDITIONAL_GDS      = $(KIT_SRAM)/gds/$(SRAM).gds

# --------------------------------------------------------------
# Corners
# --------------------------------------------------------------

export CORNERS             = slow fast
export SLOW_LIB_FILES      = $(GRADE_DIR)/sg13g2_stdcell_aged_slow_1p08V_125C.lib \
                             $(GRADE_DIR)/$(SRAM)_aged_slow_1p08V_125C.lib
export FAST_LIB_FILES      = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                             $(KIT_SRAM)/lib/$(SRAM)_fast_1p32V_m55C.lib
export LIB_FILES           = $(SLOW_LIB_FILES)

# --------------------------------------------------------------
# Floorplan
# --------------------------------------------------------------

# The outline holds the final database's standard cells at 45.5 to
# 46.5% of the core less the macros, on a die of at most 1,546,700 um2.
# The tree and the repairs move the final area from outline to outline,
# so the area is that of a routed layout at 6.666 ns, and the layout
# routed on the outline that it gives must read inside the band in
# turn. 46.3% keeps the die under its bound; this one reads 46.19%.
export SLICE_ASPECT        = 1.4
export SLICE_UTILIZATION   = 0.463
export SLICE_FINAL_AREA    = 571520
export CORE_MARGIN         = 4.0

export PRE_FLOORPLAN_TCL   = $(PROJECT_ROOT)/flow/slice_outline.tcl
export POST_FLOORPLAN_TCL  = $(PROJECT_ROOT)/flow/scan_swap.tcl
export MAKE_TRACKS         = $(PROJECT_ROOT)/flow/tracks.tcl
export MACRO_PLACE_HALO    = 10 10
export MACRO_PLACEMENT_TCL = $(PROJECT_ROOT)/flow/slice_macros.tcl
export TAPCELL_TCL         = $(PROJECT_ROOT)/flow/rows.tcl

# Signals may use Metal1 to Metal4. Metal1 holds the rails and is
# reached at cell pins only, so the router's lowest layer is Metal2.
export MIN_ROUTING_LAYER   = Metal2
export MAX_ROUTING_LAYER   = Metal4

# --------------------------------------------------------------
# Power grid
# --------------------------------------------------------------

export PDN_TCL             = $(PROJECT_ROOT)/flow/slice_pdn.tcl
export POST_PDN_TCL        = $(PROJECT_ROOT)/flow/check_supplies.tcl

# --------------------------------------------------------------
# Placement and scan
# --------------------------------------------------------------

export PLACE_DENSITY                 = 0.60

# The repair that timing-driven placement makes is not kept, since the
# repair after placement buffers the same nets again. The seed is
# pinned, with the thread count of the make call, so that a build
# repeats the layout on which the outline was measured.
export GPL_KEEP_OVERFLOW             = 0
export GLOBAL_PLACEMENT_ARGS         = -random_seed 1
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_ROOT)/flow/scan_stitch.tcl
export PRE_IO_PLACEMENT_TCL          = $(PROJECT_ROOT)/flow/slice_pins.tcl

export SCAN_CHAINS                   = 6
export SCAN_CHAIN_MAX                = 1000

# --------------------------------------------------------------
# Spare cells
# --------------------------------------------------------------

# Clusters are placed after global placement, fixed, with their flops
# on the core clock ahead of the tree. The grid is derived from the core
# and the placed SRAMs. It covers the pipeline area (five by five), the
# south channel between SRAM 1 and SRAM 2 and the strips beside the
# SRAMs, so that every row position lies within 150 um of a cluster.
export POST_GLOBAL_PLACE_TCL         = $(PROJECT_ROOT)/flow/slice_spare_areas.tcl
export SPARE_CLOCK_NET               = clk_core
export SPARE_RECORD                  = $(WORK_HOME)/spare_places.txt

# --------------------------------------------------------------
# Clock tree and repair
# --------------------------------------------------------------

# The kit's fanout limit of 8 binds the leaves of the tree too. A skew
# limit made the tree builder fall back to a deep tree of drive-8 and
# drive-16 buffers (14,300 to 19,300 um2 against 8,400 to 10,500 um2)
# wherever its first tree missed the limit, which the period and the
# outline decide from one layout to the next. Without a limit the first
# tree stands, and the sharper slew aim of 0.20 ns keeps its skew down.
export CTS_ARGS               = -sink_clustering_size 8 -max_slew 0.20 -max_skew 0 -apply_ndr none
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(PROJECT_ROOT)/flow/cts_repair.tcl
export SLICE_TIMING_SDC       = $(PROJECT_ROOT)/constraints/nbldpc_slice.flow.sdc

# Each SRAM read port is hung on the tree about 0.5 ns ahead of its
# capture registers, through a buffer of its own.
export MACRO_CLOCK_PINS         = u_edge_store.u_edge_ram*/A_CLK
export MACRO_CLOCK_ADVANCE      = 0.5
export MACRO_CLOCK_BUFFER       = sg13g2_buf_8
export MACRO_CLOCK_BUFFER_DELAY = 0.15

# The repairs give slack beyond their margin back as area.
export REPAIR_SETTINGS_TCL    = $(PROJECT_ROOT)/tools/repair_settings.tcl

# The SRAMs' slow views ask about 1 ns of hold at their inputs.
export HOLD_SLACK_MARGIN      = 0.1
export SETUP_SLACK_MARGIN     = 0.05

# --------------------------------------------------------------
# Routing
# --------------------------------------------------------------

export PRE_GLOBAL_ROUTE_TCL          = $(PROJECT_ROOT)/tools/route_clock_layers.tcl
export SLICE_CLOCK_RULE              = $(GRADE_DIR)/nbldpc_slice.clock_ndr.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT  = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT  = 3
export ANTENNA_RATIO_MARGIN          = 15

# The router tapers each trunk beside its pins and jogs below the rule's
# layers into buffer inputs. Those pieces are drawn again at the rule's
# width, over via stacks on the pins, right after detailed routing. From
# the fifth round on, a clock cell at a fault that the rounds have not
# settled moves to the nearest position with two free sites either side
# and 2 um from any macro, up to four times. A trunk whose fault lies
# against a macro is routed again with the fault's place held clear by a
# temporary obstruction 1.5 um larger, since the router otherwise jogs
# round the macro's corner at minimum width each time.
export POST_DETAIL_ROUTE_TCL         = $(PROJECT_ROOT)/flow/route_closure.tcl
export CLOCK_LANDING_CHECK_TCL       = $(PROJECT_ROOT)/tools/clock_landing_check.tcl
export CLOCK_LANDING_PORTS           = clk_core
export CLOCK_LANDING_LAYERS          = Metal3 Metal4
export CLOCK_LANDING_ROUNDS          = 20
export CLOCK_LANDING_FREEZE          = 20
export CLOCK_LANDING_MOVE_FROM       = 5
export CLOCK_LANDING_MOVE_LIMIT      = 4
export CLOCK_LANDING_PAD             = 2
export CLOCK_LANDING_MACRO_GAP       = 2
export CLOCK_LANDING_MACRO_CLEAR     = 1.5
export CLOCK_LANDING_REACH           = 20
export CLOCK_LANDING_DIR             = $(WORK_HOME)/clock_landing

# Each pass then extracts the layout with the kit's rules and repairs
# setup and hold that fall short of these margins.
export ROUTE_CLOSURE_PASSES          = 3
export ROUTE_SETUP_MARGIN            = 0.05
export ROUTE_HOLD_MARGIN             = 0.05

# Decap cells break the kit's rule M1.b, so only plain fill is used.
export FILL_CELLS                    = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8

export SKIP_REPORT_METRICS           = 1
