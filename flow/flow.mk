# ==============================================================
# flow.mk   grade, synthesis and layout of the decoder levels
# ==============================================================

PROJECT_ROOT := $(CURDIR)
BUILD        := $(PROJECT_ROOT)/build
KIT          := $(PDK_ROOT)/ihp-sg13g2/libs.ref
KIT_TECH_LEF := $(KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2

.PHONY: grade slice-synth slice-place slice-check slice-check-final floorplan-bands-fails slice-route-probe slice-early slice-layout check-floorplan-fails slice-area \
        slice-cts slice-grt slice-route slice-gds slice-views slice-picture slice-signoff-layout \
        slice-clock-slew

# --------------------------------------------------------------
# Content stamps
# --------------------------------------------------------------

# Stages depend on stamps of their inputs, each holding a checksum and
# dated by the last change of content, so that a fresh checkout beside
# a kept build folder redoes nothing. Each level keeps its own stamps.
GRADE_STAMPS := $(BUILD)/grade/stamps
SLICE_STAMPS := $(BUILD)/nbldpc_slice/stamps
TOP_STAMPS   := $(BUILD)/nbldpc_top/stamps

DRY_RUN = $(findstring n,$(firstword -$(MAKEFLAGS)))

# $(call stale_sources,STAMPS,SOURCES)
# Prints the sources that differ from their stamps or are missing. A
# missing stamp is written at once. It is dated 1970 where git holds
# the source unchanged, so that a build folder from before the stamps
# is kept, and takes the source's own date otherwise.
stale_sources = for file in $(2); do \
                    stamp=$(1)/$$file.md5; \
                    if [ -f $$stamp ] || [ ! -f $$file ]; then \
                        md5sum < $$file | cmp -s - $$stamp 2> /dev/null || echo $$file; \
                    else \
                        mkdir -p $$(dirname $$stamp); \
                        md5sum < $$file > $$stamp; \
                        if git ls-files --error-unmatch -- $$file > /dev/null 2>&1 \
                           && git --no-optional-locks diff --quiet HEAD -- $$file 2> /dev/null; then \
                            touch -d @0 $$stamp; \
                        else \
                            touch -r $$file $$stamp; \
                        fi; \
                    fi; \
                done

# $(call content,STAMPS,FILES)
# Names the stamps of FILES, sources or build products, and hands each
# stale source stamp to the rule below.
content = $(foreach file,$(shell $(call stale_sources,$(1),$(filter-out $(BUILD)/%,$(2)))),$(eval $(1)/$(file).md5: FORCE)) \
          $(foreach file,$(2),$(1)/$(patsubst $(BUILD)/%,build/%,$(file)).md5)

# $(call stage_settings,STAMPS,STAGE,SETTINGS)
# Names a file that holds the make settings of a stage, written again
# only when they change, so that a new setting alone redoes the stage.
stage_settings = $(shell mkdir -p $(1)/settings; file=$(1)/settings/$(2).txt; \
                     printf '%s\n' '$(strip $(3))' > $$file.new; \
                     if cmp -s $$file.new $$file; then rm $$file.new; else mv $$file.new $$file; fi; echo $$file)

# Stale source stamps
$(BUILD)/%.md5:
	md5sum < $(lastword $(subst /stamps/, ,$*)) > $@

# $(call product_stamps,STAMPS,FILES,PRODUCER)
# The stamp of a build product is checked after the rule of PRODUCER,
# the product itself by default, and a file of its own marks the check,
# so that the stamp keeps the date of the last change. A stamp missing
# beside an existing product is written at once with the producer's
# date, as make alone would judge it.
product_stamps = $(foreach file,$(2),\
                     $(call product_stamp,$(1)/$(patsubst $(BUILD)/%,build/%,$(file)),$(file),$(or $(3),$(file))))

product_stamp = $(shell if [ -f $(2) ] && [ ! -f $(1).md5 ]; then \
                            mkdir -p $(dir $(1)); md5sum < $(2) > $(1).md5; touch -r $(3) $(1).md5; touch $(1).checked; \
                        fi)$(eval $(call product_stamp_rules,$(1),$(2),$(3)))

# The check starts with + so that make -n runs it as well, and the
# stamp's recipe is a bare + so that make reads the stamp's date again
# after it. Under make -n, a target whose recipe is not run counts as
# changed, and every stage after it would be listed.
define product_stamp_rules
$(1).md5: $(1).checked
	+
$(1).checked: $(3)
	+@$$(if $$(DRY_RUN),test -f $(2) || exit 0;) mkdir -p $$(@D); \
	md5sum < $(2) | cmp -s - $(1).md5 || md5sum < $(2) > $(1).md5; \
	touch $$@
endef

# --------------------------------------------------------------
# Grade
# --------------------------------------------------------------

GRADE_DIR         := $(BUILD)/grade
AGED_CELLS        := $(GRADE_DIR)/sg13g2_stdcell_aged_slow_1p08V_125C.lib
AGED_EDGE_SRAM    := $(GRADE_DIR)/RM_IHPSG13_2P_256x32_c2_bm_bist_aged_slow_1p08V_125C.lib
AGED_CHANNEL_SRAM := $(GRADE_DIR)/RM_IHPSG13_1P_256x48_c2_bm_bist_aged_slow_1p08V_125C.lib
CLOCK_RULES       := $(GRADE_DIR)/nbldpc_slice.clock_ndr.tcl $(GRADE_DIR)/nbldpc_top.clock_ndr.tcl
GRADE_FILES       := $(AGED_CELLS) $(AGED_EDGE_SRAM) $(AGED_CHANNEL_SRAM) $(CLOCK_RULES)

grade: $(GRADE_FILES)

# One layout of each level serves both grades, so it is synthesized,
# made and reported at the 150 MHz grade's period.
LAYOUT_PERIOD := 6.666

$(GRADE_FILES) &: $(call content,$(GRADE_STAMPS),grade/grade.py)
	python3 grade/grade.py --out $(GRADE_DIR)

# --------------------------------------------------------------
# Slice synthesis
# --------------------------------------------------------------

# The design description lists the RTL files in reading order.
SLICE_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/nbldpc_slice.json"))["files"]))')
SLICE_FUNC_SDC  := constraints/nbldpc_slice.func.sdc
SLICE_SHIFT_SDC := constraints/nbldpc_slice.shift.sdc

SLICE_BUILD   := $(BUILD)/nbldpc_slice
SLICE_NETLIST := $(SLICE_BUILD)/synth/synth.v

slice-synth: $(SLICE_NETLIST)

$(call product_stamps,$(SLICE_STAMPS),$(GRADE_FILES))

# The slice is built for area at the grade's period. The repairs after
# placement make up the rest of the faster paths.
SLICE_SYNTH_GOAL := area

$(SLICE_NETLIST): $(call content,$(SLICE_STAMPS),designs/nbldpc_slice.json $(SLICE_RTL) $(SLICE_FUNC_SDC) tools/synth.tcl \
                                                 $(AGED_CELLS) $(AGED_EDGE_SRAM)) \
                  $(call stage_settings,$(SLICE_STAMPS),synthesis,SYNTH_GOAL=$(SLICE_SYNTH_GOAL) LAYOUT_PERIOD=$(LAYOUT_PERIOD))
	mkdir -p $(@D)
	NBLDPC_CORE_PERIOD=$(LAYOUT_PERIOD) SYNTH_GOAL=$(SLICE_SYNTH_GOAL) $(call synthesize,nbldpc_slice,$(@D),$(SLICE_FUNC_SDC),$(AGED_CELLS) $(AGED_EDGE_SRAM),$(SLICE_RTL))

# --------------------------------------------------------------
# Slice layout through placement
# --------------------------------------------------------------

SLICE_LAYOUT  := $(SLICE_BUILD)/layout
SLICE_RESULTS := $(SLICE_LAYOUT)/results/ihp-sg13g2/nbldpc_slice/base
SLICE_PLACED  := $(SLICE_BUILD)/placed.def
SLICE_HOOKS   := flow/slice_outline.tcl flow/scan_cells.tcl flow/scan_swap.tcl flow/tracks.tcl \
                 flow/slice_macros.tcl flow/rows.tcl flow/slice_pdn.tcl flow/check_supplies.tcl \
                 flow/scan_stitch.tcl flow/slice_pins.tcl flow/write_def.tcl flow/check_layout.tcl \
                 flow/report_placed.tcl flow/spare_cells.tcl flow/spare_members.tcl \
                 flow/slice_spare_areas.tcl
SLICE_CELL_LEFS := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
                   $(KIT)/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
SLICE_FLOW_SDC  := constraints/nbldpc_slice.flow.sdc

SLICE_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
             DESIGN_CONFIG=$(PROJECT_ROOT)/flow/nbldpc_slice.mk \
             WORK_HOME=$(SLICE_LAYOUT) FLOW_VARIANT=base \
             OPENROAD_EXE=$(FLOW_LAYOUT_EXE) NUM_CORES=$(TOOL_THREADS) \
             PROJECT_ROOT=$(PROJECT_ROOT) SLICE_NETLIST=$(SLICE_NETLIST) GRADE_DIR=$(GRADE_DIR) \
             LAYOUT_PERIOD=$(LAYOUT_PERIOD)

slice-place: $(SLICE_PLACED)

# The netlist comes from the project's own synthesis, so the stock flow
# starts at its step 1_synth. Every layout step reads the layout
# constraints, so that placement already times the shift-mode reset.
$(SLICE_PLACED): $(SLICE_NETLIST) $(call content,$(SLICE_STAMPS),$(GRADE_FILES) $(SLICE_FUNC_SDC) $(SLICE_SHIFT_SDC) $(SLICE_FLOW_SDC) \
                                                   flow/nbldpc_slice.mk $(SLICE_HOOKS)) \
                 $(call stage_settings,$(SLICE_STAMPS),layout,TOOL_THREADS=$(TOOL_THREADS) LAYOUT_PERIOD=$(LAYOUT_PERIOD))
	rm -rf $(SLICE_LAYOUT)
	mkdir -p $(SLICE_RESULTS)
	cp $(SLICE_NETLIST) $(SLICE_RESULTS)/1_2_yosys.v
	echo "source $(PROJECT_ROOT)/$(SLICE_FLOW_SDC)" > $(SLICE_RESULTS)/1_2_yosys.sdc
	$(SLICE_FLOW) do-1_synth do-floorplan do-place
	LAYOUT_DB=$(SLICE_RESULTS)/3_place.odb LAYOUT_DEF=$@.part \
	    $(call layout_script,flow/write_def.tcl,$(SLICE_BUILD)/write_def.log)
	for mode in func shift; do \
	    NBLDPC_CORE_PERIOD=$(LAYOUT_PERIOD) LAYOUT_DB=$(SLICE_RESULTS)/3_place.odb LAYOUT_SDC=constraints/nbldpc_slice.$$mode.sdc \
	    LAYOUT_LIBS="$(AGED_CELLS) $(AGED_EDGE_SRAM)" REPORT_DIR=$(SLICE_BUILD)/reports/$$mode \
	    $(call layout_script,flow/check_layout.tcl,$(SLICE_BUILD)/check_layout.$$mode.log); \
	done
	NBLDPC_CORE_PERIOD=$(LAYOUT_PERIOD) LAYOUT_DB=$(SLICE_RESULTS)/3_place.odb LAYOUT_SDC=$(SLICE_FUNC_SDC) \
	    LAYOUT_LIBS="$(AGED_CELLS) $(AGED_EDGE_SRAM)" REPORT_DIR=$(SLICE_BUILD)/reports/placed \
	    $(call layout_script,flow/report_placed.tcl,$(SLICE_BUILD)/report_placed.log)
	cat $(SLICE_BUILD)/reports/placed/summary.txt
	mv $@.part $@

# --------------------------------------------------------------
# Checks of the placed slice
# --------------------------------------------------------------

slice-check: $(SLICE_PLACED)
	FLOORPLAN_STAGE=placed LAYOUT_LEFS="$(SLICE_CELL_LEFS)" LAYOUT_DEF=$(SLICE_PLACED) FLOW_SETTINGS=flow/nbldpc_slice.mk \
	    $(call layout_script,scripts/check_floorplan.tcl,$(SLICE_BUILD)/check_floorplan.log)
	cat $(SLICE_BUILD)/check_floorplan.log | grep -E '^(PASS|FAIL|floorplan)'

# Global routing of the placed slice, outside the flow, to judge the
# floorplan's congestion.
slice-route-probe: $(SLICE_PLACED)
	LAYOUT_DB=$(SLICE_RESULTS)/3_place.odb LAYOUT_SDC=$(SLICE_FUNC_SDC) SIGNAL_LAYERS=Metal2-Metal4 \
	    LAYOUT_LIBS="$(AGED_CELLS) $(AGED_EDGE_SRAM)" REPORT_DIR=$(SLICE_BUILD)/reports/route_probe \
	    $(call layout_script,flow/route_probe.tcl,$(SLICE_BUILD)/route_probe.log)
	grep -E '^(Layer|Metal|Total)' $(SLICE_BUILD)/route_probe.log

slice-early: $(SLICE_PLACED)
	signoff run signoff/nbldpc_slice.toml --early $(SLICE_PLACED)

slice-layout: slice-place slice-check slice-early

# A floorplan that breaks the targets must fail the check.
check-floorplan-fails:
	mkdir -p $(BUILD)/tests
	if FLOORPLAN_STAGE=placed LAYOUT_LEFS="$(SLICE_CELL_LEFS)" LAYOUT_DEF=tests/cases/floorplan_bad/bad.def \
	    FLOW_SETTINGS=tests/cases/floorplan_bad/settings.mk \
	    $(LAYOUT_TOOL) -no_init -exit scripts/check_floorplan.tcl > $(BUILD)/tests/floorplan_bad.log 2>&1; then \
	    echo "check_floorplan passed a floorplan that breaks the targets"; exit 1; \
	fi
	grep -c '^FAIL' $(BUILD)/tests/floorplan_bad.log
	# The spare flop is left out, and the stray flop off every chain is found.
	grep '^FAIL chain_cover .*0 of 1 scan flops in chains, 1 spare flops left out' $(BUILD)/tests/floorplan_bad.log

# --------------------------------------------------------------
# Slice clock tree, routing and final database
# --------------------------------------------------------------

SLICE_CTS_DB    := $(SLICE_RESULTS)/4_cts.odb
SLICE_GRT_DB    := $(SLICE_RESULTS)/5_1_grt.odb
SLICE_ROUTE_DB  := $(SLICE_RESULTS)/5_route.odb
SLICE_FINAL_DB  := $(SLICE_RESULTS)/6_final.odb
SLICE_FINAL_DEF := $(SLICE_BUILD)/final.def
SLICE_FINAL_GDS := $(SLICE_BUILD)/final.gds
SLICE_LIBS      := $(AGED_CELLS) $(AGED_EDGE_SRAM)

# $(call slice_report,DATABASE,STAGE)
slice_report = NBLDPC_CORE_PERIOD=$(LAYOUT_PERIOD) GRADE_DIR=$(GRADE_DIR) LAYOUT_DB=$(1) LAYOUT_SDC=$(SLICE_FLOW_SDC) LAYOUT_LIBS="$(SLICE_LIBS)" \
               REPORT_DIR=$(SLICE_BUILD)/reports/$(2) \
               $(call layout_script,flow/slice_report.tcl,$(SLICE_BUILD)/report_$(2).log); \
               cat $(SLICE_BUILD)/reports/$(2)/summary.txt

slice-cts: $(SLICE_CTS_DB)

$(SLICE_CTS_DB): $(SLICE_PLACED) $(call content,$(SLICE_STAMPS),$(SLICE_FLOW_SDC) flow/cts_macro_clocks.tcl flow/cts_repair.tcl \
                                                   tools/repair_settings.tcl \
                                                   flow/slice_report.tcl)
	$(SLICE_FLOW) do-cts
	$(call slice_report,$@,cts)

slice-grt: $(SLICE_GRT_DB)

$(SLICE_GRT_DB): $(SLICE_CTS_DB) $(call content,$(SLICE_STAMPS),flow/route_global.tcl flow/slice_clock_trunks.tcl \
                                                   tools/route_clock_layers.tcl)
	$(SLICE_FLOW) do-5_1_grt
	$(call slice_report,$@,grt)

$(SLICE_ROUTE_DB): $(SLICE_GRT_DB) $(call content,$(SLICE_STAMPS),flow/route_closure.tcl flow/route_timing.tcl \
                                                    flow/clock_landing.tcl tools/clock_landing_check.tcl)
	$(SLICE_FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

$(SLICE_FINAL_DB): $(SLICE_ROUTE_DB)
	$(SLICE_FLOW) do-finish

slice-route: $(SLICE_FINAL_DEF)

$(SLICE_FINAL_DEF): $(SLICE_FINAL_DB) $(call content,$(SLICE_STAMPS),flow/route_clock_check.tcl flow/slice_report.tcl)
	LAYOUT_DB=$< LAYOUT_DEF=$@.part $(call layout_script,flow/write_def.tcl,$(SLICE_BUILD)/write_final_def.log)
	$(call slice_report,$<,final)
	LAYOUT_DB=$< REPORT_DIR=$(SLICE_BUILD)/reports/final \
	    $(call layout_script,flow/route_clock_check.tcl,$(SLICE_BUILD)/route_clock_check.log)
	grep -E '^PASS:' $(SLICE_BUILD)/route_clock_check.log
	mv $@.part $@
# --------------------------------------------------------------
# Slice GDS, hand-off views and picture
# --------------------------------------------------------------

# Modes of the stand-alone SDCs. The func_150 one is the functional SDC
# at the 150 MHz grade's core period.
HANDOFF_MODES := func shift func_150

# $(call mode_sdc,DESIGN)
# Sets sdc to the project's SDC of the mode in $mode and period to the
# env arguments of its session. Every mode but func_150 unsets
# NBLDPC_CORE_PERIOD, so that a caller's shell that sets it can't move
# the mission's clock.
mode_sdc = case $$mode in \
               func_150) sdc=constraints/$(1).func.sdc; period="NBLDPC_CORE_PERIOD=$(GRADE_PERIOD)" ;; \
               *)        sdc=constraints/$(1).$$mode.sdc; period="-u NBLDPC_CORE_PERIOD" ;; \
           esac

SLICE_VIEWS     := $(SLICE_BUILD)/views
SLICE_VIEW_LEF  := $(SLICE_VIEWS)/nbldpc_slice.lef
SLICE_PICTURE   := doc/images/nbldpc_slice.png
SLICE_SRAM_LIB  := $(KIT)/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist
SLICE_VIEW_LIBS_aged_slow_1p08V_125C := $(AGED_CELLS) $(AGED_EDGE_SRAM)
SLICE_VIEW_LIBS_typ_1p20V_25C        := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(SLICE_SRAM_LIB)_typ_1p20V_25C.lib
SLICE_VIEW_LIBS_fast_1p32V_m40C      := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(SLICE_SRAM_LIB)_fast_1p32V_m55C.lib
SLICE_CORNERS   := aged_slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
SLICE_VIEW_FILES := $(SLICE_VIEW_LEF) $(addprefix $(SLICE_VIEWS)/nbldpc_slice,.v .pg.v .spef .block $(HANDOFF_MODES:%=.%.sdc)) \
                    $(foreach corner,$(SLICE_CORNERS),$(SLICE_VIEWS)/nbldpc_slice_$(corner).lib)
EXTRACTION_RULES := $(PLATFORM_DIR)/rcx_patterns.rules

slice-gds: $(SLICE_FINAL_GDS)

# The stock merge streams the final DEF from its own folder, where the
# technology file finds its LEFs.
$(SLICE_FINAL_GDS): $(SLICE_FINAL_DEF)
	$(SLICE_FLOW) do-gds
	cp $(SLICE_RESULTS)/6_final.gds $@

slice-views: $(SLICE_VIEW_LEF)

# The netlists and parasitics come from the final database. Each mode's
# stand-alone SDC is resolved on it at the aged slow corner, and every
# corner's timing view is written from the mission's functional one.
# The core period enters no arc of a timing view. Written from the
# grade's SDC instead, the slice's typical view differs by rounding
# alone, 0.00001 ns in one clk_core pulse width.
$(SLICE_VIEW_LEF): $(SLICE_FINAL_DB) $(call content,$(SLICE_STAMPS),$(SLICE_FUNC_SDC) $(SLICE_SHIFT_SDC) flow/handoff_netlist.tcl \
                                                     flow/handoff_sdc.tcl flow/views_slice.tcl)
	rm -f $(SLICE_VIEW_FILES) $@.part
	mkdir -p $(SLICE_VIEWS)
	LAYOUT_DB=$(SLICE_FINAL_DB) RCX_RULES=$(EXTRACTION_RULES) VIEW_DIR=$(SLICE_VIEWS) \
	    $(call layout_script,flow/handoff_netlist.tcl,$(SLICE_VIEWS)/netlist.log)
	for mode in $(HANDOFF_MODES); do \
	    $(call mode_sdc,nbldpc_slice); \
	    env $$period HANDOFF_MODE=$$mode PROJECT_SDC=$$sdc \
	    HANDOFF_SDC=$(SLICE_VIEWS)/nbldpc_slice.$$mode.sdc VIEW_LIBS="$(SLICE_VIEW_LIBS_aged_slow_1p08V_125C)" \
	    LAYOUT_DB=$(SLICE_FINAL_DB) VIEW_SPEF=$(SLICE_VIEWS)/nbldpc_slice.spef \
	    $(call layout_script,flow/handoff_sdc.tcl,$(SLICE_VIEWS)/sdc_$$mode.log); \
	done
	for corner in $(SLICE_CORNERS); do \
	    case $$corner in \
	        aged_slow_1p08V_125C) libs="$(SLICE_VIEW_LIBS_aged_slow_1p08V_125C)"; lef=$@.part ;; \
	        typ_1p20V_25C)        libs="$(SLICE_VIEW_LIBS_typ_1p20V_25C)"; lef= ;; \
	        fast_1p32V_m40C)      libs="$(SLICE_VIEW_LIBS_fast_1p32V_m40C)"; lef= ;; \
	    esac; \
	    VIEW_CORNER=$$corner VIEW_LIBS="$$libs" LAYOUT_DB=$(SLICE_FINAL_DB) VIEW_SDC=$(SLICE_VIEWS)/nbldpc_slice.func.sdc \
	    VIEW_SPEF=$(SLICE_VIEWS)/nbldpc_slice.spef VIEW_DIR=$(SLICE_VIEWS) \
	    VIEW_LEF=$$lef \
	    $(call layout_script,flow/views_slice.tcl,$(SLICE_VIEWS)/views_$$corner.log); \
	done
	missing=; \
	for view in $(filter-out $@,$(SLICE_VIEW_FILES)) $@.part; do \
	    test -s $$view || missing="$$missing $$view"; \
	done; \
	if [ -n "$$missing" ]; then echo "Views missing:$$missing"; exit 1; fi
	mv $@.part $@

# The picture is generated and committed beside this rule.
slice-picture: $(SLICE_FINAL_DEF)
	mkdir -p $(dir $(SLICE_PICTURE))
	LAYOUT_LEFS="$(SLICE_CELL_LEFS)" LAYOUT_DEF=$(SLICE_FINAL_DEF) PICTURE=$(BUILD)/nbldpc_slice.png \
	    QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/slice_picture.tcl > $(SLICE_BUILD)/picture.log 2>&1
	cp $(BUILD)/nbldpc_slice.png $(SLICE_PICTURE)

# The final database against the final band, in make signoff.
slice-check-final: $(SLICE_FINAL_DEF)
	FLOORPLAN_STAGE=final LAYOUT_LEFS="$(SLICE_CELL_LEFS)" LAYOUT_DEF=$(SLICE_FINAL_DEF) FLOW_SETTINGS=flow/nbldpc_slice.mk \
	    $(call layout_script,scripts/check_floorplan.tcl,$(SLICE_BUILD)/check_floorplan_final.log)
	cat $(SLICE_BUILD)/check_floorplan_final.log | grep -E '^(PASS|FAIL|floorplan)'

# Each band must fail on the other stage's layout: the placed DEF lies
# below the final band and the final DEF above the placed one.
floorplan-bands-fails: $(SLICE_PLACED) $(SLICE_FINAL_DEF)
	mkdir -p $(BUILD)/tests
	for case in "final $(SLICE_PLACED)" "placed $(SLICE_FINAL_DEF)"; do \
	    set -- $$case; \
	    if FLOORPLAN_STAGE=$$1 LAYOUT_LEFS="$(SLICE_CELL_LEFS)" LAYOUT_DEF=$$2 FLOW_SETTINGS=flow/nbldpc_slice.mk \
	        $(LAYOUT_TOOL) -no_init -exit scripts/check_floorplan.tcl > $(BUILD)/tests/floorplan_band_$$1.log 2>&1; then \
	        echo "FAIL floorplan-bands-fails: the $$1 band passed $$2"; exit 1; \
	    fi; \
	    grep "^FAIL utilization .* of the $$1 band" $(BUILD)/tests/floorplan_band_$$1.log; \
	done
	@echo "PASS floorplan-bands-fails: each band failed on the other stage's layout"

# Standard-cell area by kind and unit at synthesis, placement and the
# final database.
slice-area: $(SLICE_NETLIST) $(SLICE_PLACED) $(SLICE_FINAL_DEF) scripts/area_breakdown.py
	mkdir -p $(SLICE_BUILD)/area
	for netlist in $(SLICE_NETLIST) $(SLICE_PLACED) $(SLICE_FINAL_DEF); do \
	    python3 scripts/area_breakdown.py --lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	        --lef $(KIT)/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef $$netlist \
	        --tsv $(SLICE_BUILD)/area/$$(basename $$netlist).tsv | sed -n '3,16p'; \
	done

# Layout checks of sign-off, for a run between layouts.
slice-signoff-layout: $(SLICE_FINAL_DEF) $(SLICE_FINAL_GDS)
	$(SIGNOFF) run signoff/nbldpc_slice.toml --only slack,electrical,clocks,placement,macros,grid,routing,antenna \
	    --out build/signoff/slice_layout

# The clock tree's pin slews at each corner and mode, against the
# SDC's clock-path limit.
slice-clock-slew: $(SLICE_VIEW_LEF)
	for corner in $(SLICE_CORNERS); do \
	    case $$corner in \
	        aged_slow_1p08V_125C) libs="$(SLICE_VIEW_LIBS_aged_slow_1p08V_125C)" ;; \
	        typ_1p20V_25C)        libs="$(SLICE_VIEW_LIBS_typ_1p20V_25C)" ;; \
	        fast_1p32V_m40C)      libs="$(SLICE_VIEW_LIBS_fast_1p32V_m40C)" ;; \
	    esac; \
	    for mode in func shift; do \
	        CLOCK_CORNER=$$corner CLOCK_MODE=$$mode CLOCK_SLEW_LIMIT=0.5 LAYOUT_LIBS="$$libs" \
	        LAYOUT_DB=$(SLICE_FINAL_DB) LAYOUT_SDC=constraints/nbldpc_slice.$$mode.sdc \
	        LAYOUT_SPEF=$(SLICE_VIEWS)/nbldpc_slice.spef \
	        $(call layout_script,flow/route_clock_slew.tcl,$(SLICE_BUILD)/clock_slew_$${corner}_$$mode.log); \
	        tail -2 $(SLICE_BUILD)/clock_slew_$${corner}_$$mode.log; \
	    done; \
	done

# Stale source stamps depend on this.
FORCE:
