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
TOP_METAL_DIR    := $(TOP_BUILD)/metal
TOP_BASE_CHECK   := $(TOP_METAL_DIR)/base_check.log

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
TOP_CHANGED_NETLIST := $(TOP_METAL_DIR)/synth/synth.v

top-changed-synth: $(TOP_CHANGED_NETLIST)

$(TOP_CHANGED_NETLIST): $(call content,$(TOP_STAMPS),$(TOP_RTL) $(TOP_FUNC_SDC) tools/synth.tcl $(AGED_CELLS) \
                                                     $(AGED_CHANNEL_SRAM) $(SLICE_LIB))
	mkdir -p $(@D)
	$(call synthesize,nbldpc_top,$(@D),$(TOP_FUNC_SDC),$(TOP_LIBS),$(TOP_RTL))
