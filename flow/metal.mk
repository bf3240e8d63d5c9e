# ==============================================================
# metal.mk   metal-only change of the top on its base
# ==============================================================

# Included after flow/top.mk, whose base layout, flow command and
# checks it takes.

.PHONY: base-check base-check-fails top-changed-synth

# --------------------------------------------------------------
# Base of record
# --------------------------------------------------------------

# The rebuilt final DEFs of both levels must be those of the base
# release, byte for byte.
TOP_BASE_DIGESTS := $(TOP_BASE_DIR)/final_def.md5
TOP_BASE_CHECK   := $(TOP_METAL_DIR)/base_check.log
TOP_METAL_FLOW    = $(subst FLOW_VARIANT=base,FLOW_VARIANT=metal,$(TOP_FLOW))

base-check: $(TOP_BASE_CHECK)

$(TOP_BASE_CHECK): $(SLICE_FINAL_DEF) $(TOP_FINAL_DEF) $(TOP_BASE_DIGESTS) scripts/base_check.py
	mkdir -p $(@D)
	python3 scripts/base_check.py --digests $(TOP_BASE_DIGESTS) --build $(BUILD) > $@.part || { cat $@.part; exit 1; }
	cat $@.part
	mv $@.part $@

# A copy of the top's DEF with one spare flop moved by a site must fail.
base-check-fails: scripts/base_check.py tests/cases/base_cell_moved/move_cell.awk
	rm -rf $(BUILD)/tests/base_fails
	mkdir -p $(BUILD)/tests/base_fails
	awk -v cell=spare_00_dff0 -f tests/cases/base_cell_moved/move_cell.awk $(TOP_FINAL_DEF) \
	    > $(BUILD)/tests/base_fails/moved.def
	if python3 scripts/base_check.py --digests $(TOP_BASE_DIGESTS) --build $(BUILD) \
	    --replace nbldpc_top/final.def=$(BUILD)/tests/base_fails/moved.def > $(BUILD)/tests/base_fails/run.log; then \
	    echo "FAIL base-check-fails: the moved cell passed"; exit 1; \
	fi
	grep -h '^fault: nbldpc_top/final.def differs from the base' $(BUILD)/tests/base_fails/run.log
	@echo "PASS base-check-fails: the moved cell was found"

# --------------------------------------------------------------
# Changed netlist
# --------------------------------------------------------------

# The RTL as it stands, synthesized as the base was. Sign-off proves the
# changed layout against it.
top-changed-synth: $(TOP_CHANGED_NETLIST)

$(TOP_CHANGED_NETLIST): $(call content,$(TOP_STAMPS),$(TOP_RTL) $(TOP_FUNC_SDC) tools/synth.tcl $(AGED_CELLS) \
                                                     $(AGED_CHANNEL_SRAM) $(SLICE_LIB))
	mkdir -p $(@D)
	$(call synthesize,nbldpc_top,$(@D),$(TOP_FUNC_SDC),$(TOP_LIBS),$(TOP_RTL))

# --------------------------------------------------------------
# Edit stage
# --------------------------------------------------------------

# One scripted stage on the base's final DEF: the patch rewires spares
# and existing cells, a scratch session holds every other net as special
# wiring and routes the touched nets alone, and their wiring is spliced
# into the patched DEF. No cell moves, and no repair, landing move,
# buffer, diode or fill is added. Routing repeats exactly at 8 threads.
TOP_PATCH      := eco/frame_lost/patch.tcl
TOP_EDIT_FILES := $(TOP_PATCH) flow/eco_steps.tcl flow/metal_route.tcl flow/metal_edit.tcl scripts/def_splice.py
TOP_EDIT_LEFS   = LAYOUT_LEFS="$(TOP_CELL_LEFS)"

.PHONY: top-metal top-metal-gds top-metal-check

top-metal: $(TOP_METAL_DEF)

$(TOP_METAL_DB): $(TOP_BASE_CHECK) $(call content,$(TOP_STAMPS),$(TOP_EDIT_FILES)) \
                 $(call stage_settings,$(TOP_STAMPS),metal,TOOL_THREADS=$(TOOL_THREADS))
	rm -rf $(TOP_METAL_REPORTS) $(TOP_METAL_RESULTS)
	mkdir -p $(TOP_METAL_REPORTS) $(TOP_METAL_RESULTS)
	$(TOP_EDIT_LEFS) LAYOUT_DEF=$(TOP_FINAL_DEF) ECO_PATCH=$(TOP_PATCH) \
	    ECO_PATCHED_DEF=$(TOP_METAL_DIR)/patched.def ECO_SCRATCH_DEF=$(TOP_METAL_DIR)/scratch.def \
	    REPORT_DIR=$(TOP_METAL_REPORTS) \
	    $(call layout_script,flow/metal_route.tcl,$(TOP_METAL_DIR)/route.log)
	python3 scripts/def_splice.py --base $(TOP_FINAL_DEF) --patched $(TOP_METAL_DIR)/patched.def \
	    --scratch $(TOP_METAL_DIR)/scratch.def --nets $(TOP_METAL_REPORTS)/touched_nets.txt \
	    --out $(TOP_METAL_DIR)/edited.def > $(TOP_METAL_DIR)/splice.log 2>&1 || { cat $(TOP_METAL_DIR)/splice.log; exit 1; }
	grep -h '^PASS splice' $(TOP_METAL_DIR)/splice.log
	$(TOP_EDIT_LEFS) LAYOUT_DEF=$(TOP_METAL_DIR)/edited.def ECO_DB=$@.part REPORT_DIR=$(TOP_METAL_REPORTS) \
	    $(call layout_script,flow/metal_edit.tcl,$(TOP_METAL_DIR)/edit.log)
	grep -h '^Metal edit: PASS' $(TOP_METAL_DIR)/edit.log
	cp $(TOP_ECO_RESULTS)/6_final.sdc $(TOP_METAL_RESULTS)/6_1_fill.sdc
	cp $(TOP_ECO_RESULTS)/6_final.sdc $(TOP_METAL_RESULTS)/6_final.sdc
	mv $@.part $@

$(TOP_SPARE_USED): $(TOP_METAL_DB) ;

$(TOP_METAL_FINAL_DB): $(TOP_METAL_DB)
	$(TOP_METAL_FLOW) do-6_report

# The clock-layer report and the trunk check run as checks only.
$(TOP_METAL_DEF): $(TOP_METAL_FINAL_DB) $(call content,$(TOP_STAMPS),flow/top_clock_check.tcl flow/top_report.tcl)
	LAYOUT_DB=$< LAYOUT_DEF=$@.part $(call layout_script,flow/write_def.tcl,$(TOP_METAL_DIR)/write_final_def.log)
	$(call top_report,$<,metal_final)
	LAYOUT_DB=$< REPORT_DIR=$(TOP_BUILD)/reports/metal_final \
	    $(call layout_script,flow/top_clock_check.tcl,$(TOP_METAL_DIR)/clock_check.log)
	grep -E '^PASS:' $(TOP_METAL_DIR)/clock_check.log
	mv $@.part $@

top-metal-gds: $(TOP_METAL_GDS)

$(TOP_METAL_GDS): $(TOP_METAL_DEF) $(call content,$(TOP_STAMPS),$(SLICE_FINAL_GDS))
	$(TOP_METAL_FLOW) do-gds
	cp $(TOP_METAL_RESULTS)/6_final.gds $@

# The floorplan check of the changed layout, whose chains hold the used
# spare flops.
top-metal-check: $(TOP_METAL_DEF)
	LAYOUT_LEFS="$(TOP_CELL_LEFS)" LAYOUT_DEF=$(TOP_METAL_DEF) FLOW_SETTINGS=flow/nbldpc_top.mk \
	    TOP_PIN_ORDER=flow/top_pins.order \
	    $(call layout_script,flow/top_check_floorplan.tcl,$(TOP_METAL_DIR)/check_floorplan.log)
	grep -E '^(PASS|FAIL|floorplan)' $(TOP_METAL_DIR)/check_floorplan.log
