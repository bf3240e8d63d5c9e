# ==============================================================
# top.mk   synthesis, placement and early checks of the top
# ==============================================================

# Included after tools/tools.mk and flow/flow.mk, whose grade files,
# kit paths and tool macros it uses.

.PHONY: top-standin top-synth top-place top-check top-check-final top-check-floorplan-fails top-report top-early top-layout \
        top-cts top-grt top-eco top-route top-gds top-picture top-signoff-layout top-clock-slew \
        top-views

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

# The top reads the grade files and the slice's views and GDS by their
# stamps, so a slice rebuilt to the same views leaves the top as it is.
# The slice's Liberty views come from the rule of its LEF, so their
# stamps are checked after that rule.
SLICE_TIMING_VIEWS := $(foreach corner,$(SLICE_CORNERS),$(SLICE_VIEWS)/nbldpc_slice_$(corner).lib)

$(call product_stamps,$(TOP_STAMPS),$(GRADE_FILES) $(SLICE_FINAL_GDS) $(SLICE_STANDIN_LEF) $(SLICE_STANDIN_LIB))
$(call product_stamps,$(TOP_STAMPS),$(SLICE_VIEW_LEF) $(SLICE_TIMING_VIEWS),$(SLICE_VIEW_LEF))

top-standin: $(SLICE_STANDIN_LEF)

$(SLICE_STANDIN_LEF) $(SLICE_STANDIN_LIB) &: $(call content,$(TOP_STAMPS),flow/top_slice_standin.tcl rtl/nbldpc_slice.sv)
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

# The file list is a setting of the stage, so that a changed list redoes
# the synthesis even where the stamp of every listed file is current.
$(TOP_NETLIST): $(call content,$(TOP_STAMPS),$(TOP_RTL) $(TOP_FUNC_SDC) tools/synth.tcl $(AGED_CELLS) $(AGED_CHANNEL_SRAM) \
                                             $(SLICE_LIB)) \
                $(call stage_settings,$(TOP_STAMPS),synth,$(TOP_RTL) LAYOUT_PERIOD=$(LAYOUT_PERIOD))
	mkdir -p $(@D)
	NBLDPC_CORE_PERIOD=$(LAYOUT_PERIOD) $(call synthesize,nbldpc_top,$(@D),$(TOP_FUNC_SDC),$(TOP_LIBS),$(TOP_RTL))

# --------------------------------------------------------------
# Top layout through placement
# --------------------------------------------------------------

TOP_LAYOUT    := $(TOP_BUILD)/layout
TOP_RESULTS   := $(TOP_LAYOUT)/results/ihp-sg13g2/nbldpc_top/base
TOP_PLACED    := $(TOP_BUILD)/placed.def
TOP_PLACED_DB := $(TOP_RESULTS)/3_6_place_repair_timing.odb
TOP_LATE      := flow/top_check_floorplan.tcl flow/top_cts_repair.tcl flow/top_report.tcl flow/top_route_global.tcl \
                 flow/top_slice_antennas.tcl flow/top_clock_check.tcl flow/top_clock_slew.tcl flow/top_picture.tcl \
                 flow/top_eco.tcl flow/top_scan_in_delay.tcl flow/top_slice_clock_delay.tcl flow/cts_macro_clocks.tcl
TOP_HOOKS     := $(filter-out $(TOP_LATE),$(wildcard flow/top_*.tcl)) flow/top_pins.order \
                 flow/scan_swap.tcl flow/scan_cells.tcl flow/rows.tcl flow/check_supplies.tcl \
                 flow/spare_cells.tcl flow/spare_members.tcl

TOP_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
           DESIGN_CONFIG=$(PROJECT_ROOT)/flow/nbldpc_top.mk \
           WORK_HOME=$(TOP_LAYOUT) FLOW_VARIANT=base \
           OPENROAD_EXE=$(FLOW_LAYOUT_EXE) NUM_CORES=$(TOOL_THREADS) \
           PROJECT_ROOT=$(PROJECT_ROOT) TOP_NETLIST=$(TOP_NETLIST) GRADE_DIR=$(GRADE_DIR) \
           SLICE_LEF=$(abspath $(SLICE_LEF)) SLICE_LIB=$(abspath $(SLICE_LIB)) \
           SLICE_FAST_LIB=$(abspath $(SLICE_FAST_LIB)) SLICE_GDS=$(abspath $(SLICE_FINAL_GDS)) \
           LAYOUT_PERIOD=$(LAYOUT_PERIOD)

top-place: $(TOP_PLACED)

# The netlist comes from the project's own synthesis, so the stock flow
# starts at its step 1_synth, and the placement is taken after the
# flow's timing repair of the placed design.
$(TOP_PLACED): $(TOP_NETLIST) $(call content,$(TOP_STAMPS),$(GRADE_FILES) $(TOP_FUNC_SDC) $(TOP_SHIFT_SDC) $(SLICE_LEF) \
                                               $(SLICE_LIB) $(SLICE_FAST_LIB) flow/nbldpc_top.mk $(TOP_HOOKS)) \
               $(call stage_settings,$(TOP_STAMPS),layout,TOOL_THREADS=$(TOOL_THREADS) LAYOUT_PERIOD=$(LAYOUT_PERIOD))
	rm -rf $(TOP_LAYOUT)
	mkdir -p $(TOP_RESULTS)
	cp $(TOP_NETLIST) $(TOP_RESULTS)/1_2_yosys.v
	cp $(TOP_FUNC_SDC) $(TOP_RESULTS)/1_2_yosys.sdc
	$(TOP_FLOW) do-1_synth do-floorplan do-place do-3_6_place_repair_timing
	LAYOUT_DB=$(TOP_PLACED_DB) LAYOUT_DEF=$@.part \
	    $(call layout_script,flow/write_def.tcl,$(TOP_BUILD)/write_def.log)
	for mode in func shift; do \
	    NBLDPC_CORE_PERIOD=$(LAYOUT_PERIOD) LAYOUT_DB=$(TOP_PLACED_DB) LAYOUT_SDC=constraints/nbldpc_top.$$mode.sdc \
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

# A floorplan that breaks the targets must fail the check. The case is
# drawn for the slice stand-in, so it needs no slice or top layout.
TOP_FLOORPLAN_BAD := tests/cases/top_floorplan_bad
TOP_FLOORPLAN_LOG := $(BUILD)/tests/top_floorplan_bad.log

top-check-floorplan-fails: $(SLICE_STANDIN_LEF) $(TOP_FLOORPLAN_BAD)/bad.def $(TOP_FLOORPLAN_BAD)/settings.mk
	mkdir -p $(BUILD)/tests
	if LAYOUT_LEFS="$(filter-out $(SLICE_LEF),$(TOP_CELL_LEFS)) $(SLICE_STANDIN_LEF)" \
	    LAYOUT_DEF=$(TOP_FLOORPLAN_BAD)/bad.def FLOW_SETTINGS=$(TOP_FLOORPLAN_BAD)/settings.mk \
	    TOP_PIN_ORDER=flow/top_pins.order \
	    $(LAYOUT_TOOL) -no_init -exit flow/top_check_floorplan.tcl > $(TOP_FLOORPLAN_LOG) 2>&1; then \
	    echo "FAIL top-check-floorplan-fails: the bad floorplan passed"; exit 1; \
	fi
	grep -E '^floorplan check: [0-9]+ targets missed$$' $(TOP_FLOORPLAN_LOG)
	grep -E '^FAIL aspect +2\.421 ' $(TOP_FLOORPLAN_LOG)
	grep -E '^FAIL slice_row +3 of 4 on the core.s south edge' $(TOP_FLOORPLAN_LOG)
	grep -E '^FAIL channel_2 +80\.00 um, blocked, 0 cells inside' $(TOP_FLOORPLAN_LOG)
	grep -E '^FAIL sram_orientation ' $(TOP_FLOORPLAN_LOG)
	# Both spare flops, one of them on the framer clock, stay off the
	# chains, and the stray flop off every chain is found.
	grep -E '^FAIL chain_cover +0 of 1 scan flops in chains, 2 spare flops left out' $(TOP_FLOORPLAN_LOG)
	@echo "PASS top-check-floorplan-fails: the broken targets were found"

# --------------------------------------------------------------
# Placed timing and early sign-off
# --------------------------------------------------------------

top-report: $(TOP_PLACED)
	for mode in func shift; do \
	    NBLDPC_CORE_PERIOD=$(LAYOUT_PERIOD) LAYOUT_DB=$(TOP_PLACED_DB) LAYOUT_SDC=constraints/nbldpc_top.$$mode.sdc \
	    LAYOUT_LIBS="$(TOP_LIBS)" REPORT_DIR=$(TOP_BUILD)/reports/placed_$$mode \
	    $(call layout_script,flow/report_placed.tcl,$(TOP_BUILD)/report_placed.$$mode.log); \
	done

top-early: $(TOP_NETLIST)
	signoff run signoff/nbldpc_top.toml --early $(TOP_NETLIST)

top-layout: top-place top-check top-report top-early

# --------------------------------------------------------------
# Top clock tree, routing and final database
# --------------------------------------------------------------

TOP_CTS_DB    := $(TOP_RESULTS)/4_cts.odb
TOP_GRT_DB    := $(TOP_RESULTS)/5_1_grt.odb
TOP_ROUTE_DB  := $(TOP_RESULTS)/5_route.odb
TOP_FINAL_DB  := $(TOP_RESULTS)/6_final.odb
TOP_FINAL_DEF := $(TOP_BUILD)/final.def
TOP_FINAL_GDS := $(TOP_BUILD)/final.gds
TOP_FLOW_SDC  := constraints/nbldpc_top.flow.sdc
TOP_PICTURE   := doc/images/nbldpc_top.png

# $(call top_report,DATABASE,STAGE)
top_report = NBLDPC_CORE_PERIOD=$(LAYOUT_PERIOD) GRADE_DIR=$(GRADE_DIR) LAYOUT_DB=$(1) LAYOUT_SDC=$(TOP_FLOW_SDC) \
             SLICE_LIB=$(SLICE_LIB) SLICE_FAST_LIB=$(SLICE_FAST_LIB) REPORT_DIR=$(TOP_BUILD)/reports/$(2) \
             $(call layout_script,flow/top_report.tcl,$(TOP_BUILD)/report_$(2).log); \
             cat $(TOP_BUILD)/reports/$(2)/summary.txt

top-cts: $(TOP_CTS_DB)

$(TOP_CTS_DB): $(TOP_PLACED) $(call content,$(TOP_STAMPS),$(TOP_FLOW_SDC) $(TOP_SHIFT_SDC) flow/nbldpc_top.mk \
                                              flow/top_scan_in_delay.tcl flow/cts_macro_clocks.tcl \
                                              flow/top_slice_clock_delay.tcl flow/top_cts_repair.tcl \
                                              flow/top_report.tcl)
	$(TOP_FLOW) do-cts
	$(call top_report,$@,cts)

top-grt: $(TOP_GRT_DB)

$(TOP_GRT_DB): $(TOP_CTS_DB) $(call content,$(TOP_STAMPS),flow/top_route_global.tcl flow/top_slice_antennas.tcl \
                                              flow/slice_clock_trunks.tcl flow/top_slice_clock_entry.tcl \
                                              tools/top_route_clock_layers.tcl)
	$(TOP_FLOW) do-5_1_grt
	$(call top_report,$@,grt)

$(TOP_ROUTE_DB): $(TOP_GRT_DB) $(call content,$(TOP_STAMPS),flow/route_closure.tcl flow/route_timing.tcl \
                                                flow/clock_landing.tcl tools/clock_landing_check.tcl)
	$(TOP_FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

$(TOP_FINAL_DB): $(TOP_ROUTE_DB)
	$(TOP_FLOW) do-finish

# --------------------------------------------------------------
# ECO on the routed top
# --------------------------------------------------------------

# The ECO is a flow variant of its own. Its database stands in as the
# variant's 6_1_fill.odb, from which the stock report and GDS steps
# take it, so the merge finds its LEFs from the usual folder depth.
TOP_ECO_RESULTS   := $(TOP_LAYOUT)/results/ihp-sg13g2/nbldpc_top/eco
TOP_ECO_DB        := $(TOP_ECO_RESULTS)/6_1_fill.odb
TOP_ECO_FINAL_DB  := $(TOP_ECO_RESULTS)/6_final.odb
TOP_ECO_SPEF_DIR  := $(BUILD)/signoff/nbldpc_top/parasitics
TOP_ECO_FLOW       = $(subst FLOW_VARIANT=base,FLOW_VARIANT=eco,$(TOP_FLOW))

# Percent of the slew and load limits kept in hand, for the changes
# between the ECO's parasitics and sign-off's extraction of the result.
# Without sign-off's parasitics the ECO extracts with the kit's rules.
TOP_ECO_SLEW_MARGIN := 12

# The ECO routes nets again, so its trunk landing and timing repair
# passes use the base route's settings.
TOP_ECO_LANDING := CLOCK_LANDING_PORTS="clk_core clk_framer" CLOCK_LANDING_LAYERS="Metal4 Metal5" \
                   CLOCK_LANDING_ROUNDS=20 CLOCK_LANDING_FREEZE=20 CLOCK_LANDING_MOVE_FROM=5 \
                   CLOCK_LANDING_MOVE_LIMIT=4 CLOCK_LANDING_PAD=2 CLOCK_LANDING_MACRO_GAP=2 CLOCK_LANDING_MACRO_CLEAR=1.5 \
                   CLOCK_LANDING_REACH=20 \
                   ROUTE_CLOSURE_PASSES=3 ROUTE_SETUP_MARGIN=0.05 ROUTE_HOLD_MARGIN=0.05 ANTENNA_RATIO_MARGIN=15 \
                   FILL_CELLS="sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8"

top-eco: $(TOP_ECO_FINAL_DB)

# The clock check of the routed database lists the trunk nets off their
# rule, which the ECO routes again. Its verdict is read after the ECO.
$(TOP_ECO_DB): $(TOP_FINAL_DB) $(call content,$(TOP_STAMPS),flow/top_eco.tcl flow/top_slice_clock_entry.tcl \
                                                tools/top_eco_clock_layers.tcl \
                                                flow/top_clock_check.tcl flow/clock_landing.tcl \
                                                flow/route_closure.tcl flow/route_timing.tcl \
                                                tools/clock_landing_check.tcl) \
               $(call stage_settings,$(TOP_STAMPS),eco,ECO_SLEW_MARGIN=$(TOP_ECO_SLEW_MARGIN) $(TOP_ECO_LANDING))
	mkdir -p $(@D) $(TOP_BUILD)/reports/eco
	-LAYOUT_DB=$< REPORT_DIR=$(TOP_BUILD)/reports/routed \
	    $(call layout_script,flow/top_clock_check.tcl,$(TOP_BUILD)/clock_check_routed.log)
	NBLDPC_CORE_PERIOD=$(LAYOUT_PERIOD) GRADE_DIR=$(GRADE_DIR) SLICE_LIB=$(SLICE_LIB) SLICE_FAST_LIB=$(SLICE_FAST_LIB) \
	    LAYOUT_DB=$< LAYOUT_SDC=$(TOP_FLOW_SDC) ECO_DB=$@.part ECO_SPEF_DIR=$(TOP_ECO_SPEF_DIR) \
	    ECO_CLOCK_REPORT=$(TOP_BUILD)/reports/routed/clock_trunks.rpt ECO_SLEW_MARGIN=$(TOP_ECO_SLEW_MARGIN) \
	    ECO_ROUTE_TCL=tools/top_eco_clock_layers.tcl \
	    CLOCK_LANDING_CHECK_TCL=tools/clock_landing_check.tcl $(TOP_ECO_LANDING) \
	    CLOCK_LANDING_DIR=$(TOP_BUILD)/reports/eco/clock_landing \
	    REPORT_DIR=$(TOP_BUILD)/reports/eco \
	    $(call layout_script,flow/top_eco.tcl,$(TOP_BUILD)/eco.log)
	grep -h 'Clock landing: [0-9]\|Route closure' $(TOP_BUILD)/eco.log
	cp $(TOP_RESULTS)/6_final.sdc $(TOP_ECO_RESULTS)/6_1_fill.sdc
	cp $(TOP_RESULTS)/6_final.sdc $(TOP_ECO_RESULTS)/6_final.sdc
	mv $@.part $@

$(TOP_ECO_FINAL_DB): $(TOP_ECO_DB)
	$(TOP_ECO_FLOW) do-6_report

top-route: $(TOP_FINAL_DEF)

$(TOP_FINAL_DEF): $(TOP_ECO_FINAL_DB) $(call content,$(TOP_STAMPS),flow/top_clock_check.tcl flow/top_report.tcl)
	LAYOUT_DB=$< LAYOUT_DEF=$@.part $(call layout_script,flow/write_def.tcl,$(TOP_BUILD)/write_final_def.log)
	$(call top_report,$<,final)
	LAYOUT_DB=$< REPORT_DIR=$(TOP_BUILD)/reports/final \
	    $(call layout_script,flow/top_clock_check.tcl,$(TOP_BUILD)/clock_check.log)
	grep -E '^PASS:' $(TOP_BUILD)/clock_check.log
	mv $@.part $@

# The final database against the same targets, in make signoff.
top-check-final: $(TOP_FINAL_DEF)
	LAYOUT_LEFS="$(TOP_CELL_LEFS)" LAYOUT_DEF=$(TOP_FINAL_DEF) FLOW_SETTINGS=flow/nbldpc_top.mk \
	    TOP_PIN_ORDER=flow/top_pins.order \
	    $(call layout_script,flow/top_check_floorplan.tcl,$(TOP_BUILD)/check_floorplan_final.log)
	grep -E '^(PASS|FAIL|floorplan)' $(TOP_BUILD)/check_floorplan_final.log

top-gds: $(TOP_FINAL_GDS)

# The stock merge streams the final DEF from its own folder, where the
# technology file finds its LEFs. The slices' and SRAMs' GDS come in as
# additional GDS.
$(TOP_FINAL_GDS): $(TOP_FINAL_DEF) $(call content,$(TOP_STAMPS),$(SLICE_FINAL_GDS))
	$(TOP_ECO_FLOW) do-gds
	cp $(TOP_ECO_RESULTS)/6_final.gds $@

# The picture is generated and committed beside this rule.
top-picture: $(TOP_FINAL_DEF)
	mkdir -p $(dir $(TOP_PICTURE))
	LAYOUT_LEFS="$(TOP_CELL_LEFS)" LAYOUT_DEF=$(TOP_FINAL_DEF) PICTURE=$(BUILD)/nbldpc_top.png \
	    QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/top_picture.tcl > $(TOP_BUILD)/picture.log 2>&1
	cp $(BUILD)/nbldpc_top.png $(TOP_PICTURE)

# Layout checks of sign-off, for a run between layouts.
top-signoff-layout: $(TOP_FINAL_DEF) $(TOP_FINAL_GDS)
	$(SIGNOFF) run signoff/nbldpc_top.toml --only slack,electrical,clocks,placement,macros,grid,routing,antenna \
	    --out build/signoff/top_layout

# The clock tree's pin slews at each corner and mode, against the
# SDC's clock-path limit.
TOP_VIEW_LIBS_aged_slow_1p08V_125C := $(AGED_CELLS) $(AGED_CHANNEL_SRAM) $(SLICE_LIB)
TOP_VIEW_LIBS_typ_1p20V_25C        := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                                      $(KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_typ_1p20V_25C.lib \
                                      $(SLICE_VIEWS)/nbldpc_slice_typ_1p20V_25C.lib
TOP_VIEW_LIBS_fast_1p32V_m40C      := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                                      $(KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_fast_1p32V_m55C.lib \
                                      $(SLICE_FAST_LIB)

top-clock-slew: $(TOP_FINAL_DEF)
	for corner in $(SLICE_CORNERS); do \
	    case $$corner in \
	        aged_slow_1p08V_125C) libs="$(TOP_VIEW_LIBS_aged_slow_1p08V_125C)" ;; \
	        typ_1p20V_25C)        libs="$(TOP_VIEW_LIBS_typ_1p20V_25C)" ;; \
	        fast_1p32V_m40C)      libs="$(TOP_VIEW_LIBS_fast_1p32V_m40C)" ;; \
	    esac; \
	    for mode in func shift; do \
	        CLOCK_CORNER=$$corner CLOCK_MODE=$$mode CLOCK_SLEW_LIMIT=0.5 LAYOUT_LIBS="$$libs" \
	        LAYOUT_DB=$(TOP_ECO_FINAL_DB) LAYOUT_SDC=constraints/nbldpc_top.$$mode.sdc \
	        LAYOUT_SPEF=$(TOP_ECO_RESULTS)/6_final.spef \
	        $(call layout_script,flow/top_clock_slew.tcl,$(TOP_BUILD)/clock_slew_$${corner}_$$mode.log); \
	        tail -2 $(TOP_BUILD)/clock_slew_$${corner}_$$mode.log; \
	    done; \
	done

# --------------------------------------------------------------
# Top hand-off views
# --------------------------------------------------------------

TOP_VIEWS      := $(TOP_BUILD)/views
TOP_VIEW_LEF   := $(TOP_VIEWS)/nbldpc_top.lef
TOP_VIEW_FILES := $(TOP_VIEW_LEF) $(addprefix $(TOP_VIEWS)/nbldpc_top,.v .pg.v .spef .block $(HANDOFF_MODES:%=.%.sdc)) \
                  $(foreach corner,$(SLICE_CORNERS),$(TOP_VIEWS)/nbldpc_top_$(corner).lib)

top-views: $(TOP_VIEW_LEF)

# The views come from the database after the ECO, as at the slice: the
# netlists and parasitics from the database itself, each mode's
# stand-alone SDC resolved on it at the aged slow corner, and every
# corner's timing view from the mission's functional one.
$(TOP_VIEW_LEF): $(TOP_ECO_FINAL_DB) $(call content,$(TOP_STAMPS),$(TOP_FUNC_SDC) $(TOP_SHIFT_SDC) $(SLICE_VIEW_LEF) \
                                                    $(SLICE_TIMING_VIEWS) flow/handoff_netlist.tcl flow/handoff_sdc.tcl \
                                                    flow/views_top.tcl)
	rm -f $(TOP_VIEW_FILES) $@.part
	mkdir -p $(TOP_VIEWS)
	LAYOUT_DB=$(TOP_ECO_FINAL_DB) RCX_RULES=$(EXTRACTION_RULES) VIEW_DIR=$(TOP_VIEWS) \
	    $(call layout_script,flow/handoff_netlist.tcl,$(TOP_VIEWS)/netlist.log)
	for mode in $(HANDOFF_MODES); do \
	    $(call mode_sdc,nbldpc_top); \
	    env $$period HANDOFF_MODE=$$mode PROJECT_SDC=$$sdc \
	    HANDOFF_SDC=$(TOP_VIEWS)/nbldpc_top.$$mode.sdc VIEW_LIBS="$(TOP_VIEW_LIBS_aged_slow_1p08V_125C)" \
	    LAYOUT_DB=$(TOP_ECO_FINAL_DB) VIEW_SPEF=$(TOP_VIEWS)/nbldpc_top.spef \
	    $(call layout_script,flow/handoff_sdc.tcl,$(TOP_VIEWS)/sdc_$$mode.log); \
	done
	for corner in $(SLICE_CORNERS); do \
	    case $$corner in \
	        aged_slow_1p08V_125C) libs="$(TOP_VIEW_LIBS_aged_slow_1p08V_125C)"; lef=$@.part ;; \
	        typ_1p20V_25C)        libs="$(TOP_VIEW_LIBS_typ_1p20V_25C)"; lef= ;; \
	        fast_1p32V_m40C)      libs="$(TOP_VIEW_LIBS_fast_1p32V_m40C)"; lef= ;; \
	    esac; \
	    VIEW_CORNER=$$corner VIEW_LIBS="$$libs" LAYOUT_DB=$(TOP_ECO_FINAL_DB) \
	    VIEW_SDC=$(TOP_VIEWS)/nbldpc_top.func.sdc VIEW_SPEF=$(TOP_VIEWS)/nbldpc_top.spef VIEW_DIR=$(TOP_VIEWS) \
	    VIEW_LEF=$$lef \
	    $(call layout_script,flow/views_top.tcl,$(TOP_VIEWS)/views_$$corner.log); \
	done
	missing=; \
	for view in $(filter-out $@,$(TOP_VIEW_FILES)) $@.part; do \
	    test -s $$view || missing="$$missing $$view"; \
	done; \
	if [ -n "$$missing" ]; then echo "Views missing:$$missing"; exit 1; fi
	mv $@.part $@
