# ==============================================================
# top.mk   synthesis, placement and early checks of the top
# ==============================================================

# Included after tools/tools.mk and flow/flow.mk, whose grade files,
# kit paths and tool macros it uses.

.PHONY: top-standin top-synth top-place top-check top-report top-early top-layout

TOP_BUILD := $(BUILD)/nbldpc_top

# --------------------------------------------------------------
# Slice abstract
# --------------------------------------------------------------

# The slice comes in by the views that the slice flow writes. The budget
# stand-in, at the size of the slice's first placed run, serves only
# while those are missing: make SLICE_VIEWS_AT=standin.
SLICE_STANDIN_SIZE := 1053.44 1474.64
SLICE_STANDIN_LEF  := $(TOP_BUILD)/standin/nbldpc_slice.lef
SLICE_STANDIN_LIB  := $(TOP_BUILD)/standin/nbldpc_slice.lib

ifeq ($(SLICE_VIEWS_AT),standin)
SLICE_LEF      := $(SLICE_STANDIN_LEF)
SLICE_LIB      := $(SLICE_STANDIN_LIB)
SLICE_FAST_LIB := $(SLICE_STANDIN_LIB)
else
SLICE_LEF      := $(SLICE_VIEW_LEF)
SLICE_LIB      := $(SLICE_VIEWS)/nbldpc_slice_aged_slow_1p08V_125C.lib
SLICE_FAST_LIB := $(SLICE_VIEWS)/nbldpc_slice_fast_1p32V_m40C.lib

$(SLICE_LIB) $(SLICE_FAST_LIB): $(SLICE_VIEW_LEF) ;
endif

top-standin: $(SLICE_STANDIN_LEF)

$(SLICE_STANDIN_LEF) $(SLICE_STANDIN_LIB) &: flow/top_slice_standin.tcl rtl/nbldpc_slice.sv
	mkdir -p $(@D)
	tclsh flow/top_slice_standin.tcl rtl/nbldpc_slice.sv $(SLICE_STANDIN_SIZE) 7.35 \
	    $(SLICE_STANDIN_LEF) $(SLICE_STANDIN_LIB)

# --------------------------------------------------------------
# Top synthesis
# --------------------------------------------------------------

# The slice is not in the list: synthesis takes it from its Liberty
# view as a hardened block.
TOP_RTL := rtl/nbldpc_code_pkg.sv rtl/nbldpc_gf16_pkg.sv rtl/nbldpc_schedule_pkg.sv \
           rtl/nbldpc_sync.sv rtl/nbldpc_reset_sync.sv rtl/nbldpc_clock_gate.sv \
           rtl/nbldpc_input.sv rtl/nbldpc_channel_ram.sv rtl/nbldpc_channel_store.sv \
           rtl/nbldpc_sequencer.sv rtl/nbldpc_crossbar.sv \
           rtl/nbldpc_vnu_minimum.sv rtl/nbldpc_vnu_decision.sv rtl/nbldpc_vnu_node.sv rtl/nbldpc_vnu.sv \
           rtl/nbldpc_syndrome.sv rtl/nbldpc_hd_buffer.sv rtl/nbldpc_output.sv rtl/nbldpc_top.sv
TOP_FUNC_SDC  := constraints/nbldpc_top.func.sdc
TOP_SHIFT_SDC := constraints/nbldpc_top.shift.sdc
TOP_LIBS      := $(AGED_CELLS) $(AGED_CHANNEL_SRAM) $(SLICE_LIB)

TOP_NETLIST := $(TOP_BUILD)/synth/synth.v

top-synth: $(TOP_NETLIST)

$(TOP_NETLIST): $(TOP_RTL) $(TOP_FUNC_SDC) tools/synth.tcl $(AGED_CELLS) $(AGED_CHANNEL_SRAM) $(SLICE_LIB)
	mkdir -p $(@D)
	$(call synthesize,nbldpc_top,$(@D),$(TOP_FUNC_SDC),$(TOP_LIBS),$(TOP_RTL))

# --------------------------------------------------------------
# Top layout through placement
# --------------------------------------------------------------

TOP_LAYOUT    := $(TOP_BUILD)/layout
TOP_RESULTS   := $(TOP_LAYOUT)/results/ihp-sg13g2/nbldpc_top/base
TOP_PLACED    := $(TOP_BUILD)/placed.def
TOP_PLACED_DB := $(TOP_RESULTS)/3_6_place_repair_timing.odb
TOP_HOOKS     := $(filter-out flow/top_check_floorplan.tcl,$(wildcard flow/top_*.tcl)) flow/top_pins.order \
                 flow/scan_swap.tcl flow/scan_cells.tcl flow/rows.tcl flow/check_supplies.tcl

TOP_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
           DESIGN_CONFIG=$(PROJECT_ROOT)/flow/nbldpc_top.mk \
           WORK_HOME=$(TOP_LAYOUT) FLOW_VARIANT=base \
           OPENROAD_EXE=$(FLOW_LAYOUT_EXE) NUM_CORES=$(TOOL_THREADS) \
           PROJECT_ROOT=$(PROJECT_ROOT) TOP_NETLIST=$(TOP_NETLIST) GRADE_DIR=$(GRADE_DIR) \
           SLICE_LEF=$(abspath $(SLICE_LEF)) SLICE_LIB=$(abspath $(SLICE_LIB)) \
           SLICE_FAST_LIB=$(abspath $(SLICE_FAST_LIB))

top-place: $(TOP_PLACED)

# The netlist comes from the project's own synthesis, so the stock flow
# starts at its step 1_synth, and the placement is taken after the
# flow's timing repair of the placed design.
$(TOP_PLACED): $(TOP_NETLIST) $(GRADE_FILES) $(TOP_FUNC_SDC) $(TOP_SHIFT_SDC) $(SLICE_LEF) $(SLICE_LIB) $(SLICE_FAST_LIB) \
               flow/nbldpc_top.mk $(TOP_HOOKS)
	rm -rf $(TOP_LAYOUT)
	mkdir -p $(TOP_RESULTS)
	cp $(TOP_NETLIST) $(TOP_RESULTS)/1_2_yosys.v
	cp $(TOP_FUNC_SDC) $(TOP_RESULTS)/1_2_yosys.sdc
	$(TOP_FLOW) do-1_synth do-floorplan do-place do-3_6_place_repair_timing
	LAYOUT_DB=$(TOP_PLACED_DB) LAYOUT_DEF=$@.part \
	    $(call layout_script,flow/write_def.tcl,$(TOP_BUILD)/write_def.log)
	for mode in func shift; do \
	    LAYOUT_DB=$(TOP_PLACED_DB) LAYOUT_SDC=constraints/nbldpc_top.$$mode.sdc \
	    LAYOUT_LIBS="$(TOP_LIBS)" REPORT_DIR=$(TOP_BUILD)/reports/$$mode \
	    $(call layout_script,flow/check_layout.tcl,$(TOP_BUILD)/check_layout.$$mode.log); \
	done
	mv $@.part $@

# --------------------------------------------------------------
# Checks of the placed top
# --------------------------------------------------------------

TOP_CELL_LEFS := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
                 $(KIT)/sg13g2_sram/lef/RM_IHPSG13_1P_256x48_c2_bm_bist.lef $(SLICE_LEF)

top-check: $(TOP_PLACED)
	LAYOUT_LEFS="$(TOP_CELL_LEFS)" LAYOUT_DEF=$(TOP_PLACED) FLOW_SETTINGS=flow/nbldpc_top.mk \
	    TOP_PIN_ORDER=flow/top_pins.order \
	    $(call layout_script,flow/top_check_floorplan.tcl,$(TOP_BUILD)/check_floorplan.log)
	grep -E '^(PASS|FAIL|floorplan)' $(TOP_BUILD)/check_floorplan.log

# --------------------------------------------------------------
# Placed timing and early sign-off
# --------------------------------------------------------------

top-report: $(TOP_PLACED)
	for mode in func shift; do \
	    LAYOUT_DB=$(TOP_PLACED_DB) LAYOUT_SDC=constraints/nbldpc_top.$$mode.sdc \
	    LAYOUT_LIBS="$(TOP_LIBS)" REPORT_DIR=$(TOP_BUILD)/reports/placed_$$mode \
	    $(call layout_script,flow/report_placed.tcl,$(TOP_BUILD)/report_placed.$$mode.log); \
	done

top-early: $(TOP_NETLIST)
	signoff run signoff/nbldpc_top.toml --early $(TOP_NETLIST)

top-layout: top-place top-check top-report top-early
