# ==============================================================
# handoff.mk   hand-off views of both levels, read back
# ==============================================================

# Included after flow/flow.mk and flow/top.mk, whose views, final
# databases and GDS it takes.

.PHONY: slice-handoff top-handoff handoff-fails

SLICE_HANDOFF       := $(SLICE_BUILD)/handoff
SLICE_HANDOFF_CHECK := $(SLICE_BUILD)/handoff_check
TOP_HANDOFF         := $(TOP_BUILD)/handoff
TOP_HANDOFF_CHECK   := $(TOP_BUILD)/handoff_check
HANDOFF_FAILS       := $(BUILD)/tests/handoff_fails
HANDOFF_TECH_LEF    := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
HANDOFF_SCRIPTS     := flow/handoff_common.tcl flow/handoff_check_lef.tcl flow/handoff_check_lib.tcl \
                       flow/handoff_check_netlist.tcl flow/handoff_check_sdc.tcl flow/handoff_check_gds.py \
                       flow/handoff_spare_map.tcl flow/handoff_check_spares.tcl flow/spare_members.tcl \
                       flow/spare_use.tcl

# Lists of the spares that a metal-only change wired in, one a level.
# An empty name means that the level uses none.
SLICE_SPARE_USED ?=
TOP_SPARE_USED   ?=

# Largest difference, in ns, between a time under the stand-alone SDC
# and under the project's, which write_sdc rounds to 1e-6 ns.
HANDOFF_TOLERANCE := 0.001

# --------------------------------------------------------------
# Read-back steps
# --------------------------------------------------------------

# $(call read_clean,LOG)
# The timing read-back links the netlist from Liberty alone, and the
# tool's warning of that is expected. Any other warning or error fails.
read_clean = if grep -E '^\[(WARNING|ERROR) ' $(1) | grep -v -E '$(or $(LAYOUT_EXPECTED_WARNINGS),^$$)'; then \
                 echo "FAIL $(notdir $(1)): the warnings above"; exit 1; \
             fi

# $(call check_gds,GDS,BLOCK,LOG)
check_gds = python3 flow/handoff_check_gds.py $(1) $(2) > $(3) 2>&1 || { cat $(3); exit 1; }; \
            tail -1 $(3)

# $(call check_lef,LEF,BLOCK,LOG)
check_lef = TECH_LEF=$(HANDOFF_TECH_LEF) CHECK_LEF=$(1) BLOCK_FILE=$(2) \
            $(call layout_script,flow/handoff_check_lef.tcl,$(3)); \
            tail -1 $(3); $(call read_clean,$(3))

# $(call check_netlist,NETLIST,LEFS,LIBRARIES,BLOCK,LOG)
check_netlist = CHECK_NETLIST=$(1) CHECK_LEFS="$(2)" CHECK_LIBS="$(3)" BLOCK_FILE=$(4) \
                $(call layout_script,flow/handoff_check_netlist.tcl,$(5)); \
                tail -1 $(5); $(call read_clean,$(5))

# $(call check_lib,LIBERTY,CORNER,BLOCK,FUNC_SDC,LOG)
check_lib = CHECK_LIB=$(1) CHECK_CORNER=$(2) BLOCK_FILE=$(3) CHECK_SDC=$(4) \
            $(call layout_script,flow/handoff_check_lib.tcl,$(5)); \
            tail -1 $(5); $(call read_clean,$(5))

# $(call check_spares,MAP,NETLIST,LEFS,LIBRARIES,BLOCK,LOG,USED)
check_spares = SPARE_MAP=$(1) CHECK_NETLIST=$(2) CHECK_LEFS="$(3)" CHECK_LIBS="$(4)" BLOCK_FILE=$(5) SPARE_USED=$(7) \
               $(call layout_script,flow/handoff_check_spares.tcl,$(6)); \
               tail -1 $(6); $(call read_clean,$(6))

# $(call check_sdc,ROLE,SDC,LIBRARIES,VIEWS_STEM,BLOCK,DIR,LOG[,PERIOD])
# The reference role times the project's SDC and keeps its measures in
# DIR, which the hand-off role then compares. PERIOD gives the env
# arguments for NBLDPC_CORE_PERIOD, which is unset without them. The
# hand-off role is run without it, so its SDC must carry the period.
check_sdc = env $(or $(8),-u NBLDPC_CORE_PERIOD) CHECK_ROLE=$(1) CHECK_SDC=$(2) CHECK_LIBS="$(3)" CHECK_NETLIST=$(4).v CHECK_SPEF=$(4).spef \
            BLOCK_FILE=$(5) CHECK_DIR=$(6) CHECK_TOLERANCE=$(HANDOFF_TOLERANCE) \
            $(call layout_script,flow/handoff_check_sdc.tcl,$(7)); \
            tail -1 $(7); $(call read_clean,$(7))

# --------------------------------------------------------------
# Hand-off of one level
# --------------------------------------------------------------

# $(call handoff,DESIGN,VIEWS,GDS,OUT,CHECK,SLOW_LIBRARIES,CORNERS,LEFS,FINAL_DB,USED)
# The views are copied beside the GDS with the spare map written from
# the final database and the used spare list, every file must be there,
# and each is read back by the tool that takes it in.
define handoff
rm -rf $(4) $(5)
mkdir -p $(4) $(addprefix $(5)/,$(HANDOFF_MODES))
cp $(foreach suffix,.lef .v .pg.v .spef $(HANDOFF_MODES:%=.%.sdc) $(foreach corner,$(7),_$(corner).lib),$(2)/$(1)$(suffix)) $(4)/
cp $(3) $(4)/$(1).gds
LAYOUT_DB=$(9) SPARE_MAP=$(4)/$(1).spares.tsv SPARE_USED=$(10) $(call layout_script,flow/handoff_spare_map.tcl,$(5)/spare_map.log)
missing=; \
for file in $(foreach suffix,.gds .lef .v .pg.v .spef $(HANDOFF_MODES:%=.%.sdc) .spares.tsv $(foreach corner,$(7),_$(corner).lib),$(4)/$(1)$(suffix)); do \
    test -s $$file || missing="$$missing $$file"; \
done; \
if [ -n "$$missing" ]; then echo "FAIL hand-off files missing:$$missing"; exit 1; fi
$(call check_gds,$(4)/$(1).gds,$(2)/$(1).block,$(5)/gds.log)
$(call check_lef,$(4)/$(1).lef,$(2)/$(1).block,$(5)/lef.log)
$(call check_netlist,$(4)/$(1).pg.v,$(8),$(6),$(2)/$(1).block,$(5)/netlist.log)
$(call check_spares,$(4)/$(1).spares.tsv,$(4)/$(1).v,$(8),$(6),$(2)/$(1).block,$(5)/spares.log,$(10))
for corner in $(7); do \
    $(call check_lib,$(4)/$(1)_$$corner.lib,$$corner,$(2)/$(1).block,$(4)/$(1).func.sdc,$(5)/lib_$$corner.log); \
done
for mode in $(HANDOFF_MODES); do \
    $(call mode_sdc,$(1)); \
    $(call check_sdc,reference,$$sdc,$(6),$(4)/$(1),$(2)/$(1).block,$(5)/$$mode,$(5)/$$mode/reference.log,$$period); \
    $(call check_sdc,handoff,$(4)/$(1).$$mode.sdc,$(6),$(4)/$(1),$(2)/$(1).block,$(5)/$$mode,$(5)/$$mode/handoff.log); \
done
grep -h -E '^(PASS|FAIL) ' $(5)/gds.log $(5)/lef.log $(5)/netlist.log $(5)/spares.log $(5)/lib_*.log $(5)/*/handoff.log > $(5)/summary.txt.part
mv $(5)/summary.txt.part $(5)/summary.txt
endef

slice-handoff: $(SLICE_HANDOFF_CHECK)/summary.txt

$(SLICE_HANDOFF_CHECK)/summary.txt: $(SLICE_VIEW_LEF) $(SLICE_FINAL_GDS) $(call content,$(SLICE_STAMPS),$(HANDOFF_SCRIPTS)) $(SLICE_SPARE_USED)
	$(call handoff,nbldpc_slice,$(SLICE_VIEWS),$(SLICE_FINAL_GDS),$(SLICE_HANDOFF),$(SLICE_HANDOFF_CHECK),$(SLICE_VIEW_LIBS_aged_slow_1p08V_125C),$(SLICE_CORNERS),$(SLICE_CELL_LEFS),$(SLICE_FINAL_DB),$(SLICE_SPARE_USED))

top-handoff: $(TOP_HANDOFF_CHECK)/summary.txt

$(TOP_HANDOFF_CHECK)/summary.txt: $(TOP_VIEW_LEF) $(TOP_FINAL_GDS) $(call content,$(TOP_STAMPS),$(HANDOFF_SCRIPTS)) $(TOP_SPARE_USED)
	$(call handoff,nbldpc_top,$(TOP_VIEWS),$(TOP_FINAL_GDS),$(TOP_HANDOFF),$(TOP_HANDOFF_CHECK),$(TOP_VIEW_LIBS_aged_slow_1p08V_125C),$(SLICE_CORNERS),$(TOP_CELL_LEFS),$(TOP_ECO_FINAL_DB),$(TOP_SPARE_USED))

# --------------------------------------------------------------
# Bad inputs
# --------------------------------------------------------------

# The slice's functional SDC as the views once carried it, still
# sourcing the sign-off helper, the mission's functional SDC in place of
# the grade's, a Liberty view cut short, a spare map that lacks one
# spare flop and one that marks an idle spare as used with no used list.
# Each read-back must fail, with its own reason.
HANDOFF_BAD_SDC := tests/cases/handoff_bad_sdc/nbldpc_slice.func.sdc
HANDOFF_BAD_LIB := tests/cases/handoff_bad_liberty/cut_short.awk

handoff-fails: $(SLICE_VIEW_LEF) $(HANDOFF_SCRIPTS) $(HANDOFF_BAD_SDC) $(HANDOFF_BAD_LIB)
	rm -rf $(HANDOFF_FAILS)
	mkdir -p $(HANDOFF_FAILS)/sdc
	$(call check_sdc,reference,$(SLICE_FUNC_SDC),$(SLICE_VIEW_LIBS_aged_slow_1p08V_125C),$(SLICE_VIEWS)/nbldpc_slice,$(SLICE_VIEWS)/nbldpc_slice.block,$(HANDOFF_FAILS)/sdc,$(HANDOFF_FAILS)/sdc/reference.log)
	if ( $(call check_sdc,handoff,$(HANDOFF_BAD_SDC),$(SLICE_VIEW_LIBS_aged_slow_1p08V_125C),$(SLICE_VIEWS)/nbldpc_slice,$(SLICE_VIEWS)/nbldpc_slice.block,$(HANDOFF_FAILS)/sdc,$(HANDOFF_FAILS)/sdc/handoff.log) ) > /dev/null; then \
	    echo "FAIL handoff-fails: the SDC that sources the helper was passed"; exit 1; \
	fi
	grep -E '^FAIL .*(stands alone|read, error)' $(HANDOFF_FAILS)/sdc/handoff.log
	mkdir -p $(HANDOFF_FAILS)/sdc_150
	$(call check_sdc,reference,$(SLICE_FUNC_SDC),$(SLICE_VIEW_LIBS_aged_slow_1p08V_125C),$(SLICE_VIEWS)/nbldpc_slice,$(SLICE_VIEWS)/nbldpc_slice.block,$(HANDOFF_FAILS)/sdc_150,$(HANDOFF_FAILS)/sdc_150/reference.log,NBLDPC_CORE_PERIOD=$(GRADE_PERIOD))
	if ( $(call check_sdc,handoff,$(SLICE_VIEWS)/nbldpc_slice.func.sdc,$(SLICE_VIEW_LIBS_aged_slow_1p08V_125C),$(SLICE_VIEWS)/nbldpc_slice,$(SLICE_VIEWS)/nbldpc_slice.block,$(HANDOFF_FAILS)/sdc_150,$(HANDOFF_FAILS)/sdc_150/handoff.log) ) > /dev/null; then \
	    echo "FAIL handoff-fails: the mission's functional SDC was passed as the grade's"; exit 1; \
	fi
	grep -E '^    clock clk_core: period 6\.666000 .* against period 7\.350000 ' $(HANDOFF_FAILS)/sdc_150/handoff.log
	awk -f $(HANDOFF_BAD_LIB) $(SLICE_VIEWS)/nbldpc_slice_typ_1p20V_25C.lib > $(HANDOFF_FAILS)/nbldpc_slice_typ_1p20V_25C.lib
	if ( $(call check_lib,$(HANDOFF_FAILS)/nbldpc_slice_typ_1p20V_25C.lib,typ_1p20V_25C,$(SLICE_VIEWS)/nbldpc_slice.block,$(SLICE_VIEWS)/nbldpc_slice.func.sdc,$(HANDOFF_FAILS)/lib.log) ) > /dev/null; then \
	    echo "FAIL handoff-fails: the Liberty view cut short was passed"; exit 1; \
	fi
	grep -E '^\[ERROR ' $(HANDOFF_FAILS)/lib.log
	LAYOUT_DB=$(SLICE_FINAL_DB) SPARE_MAP=$(HANDOFF_FAILS)/full.spares.tsv SPARE_USED= \
	    $(call layout_script,flow/handoff_spare_map.tcl,$(HANDOFF_FAILS)/spare_map.log)
	grep -v '^spare_00_dff0	' $(HANDOFF_FAILS)/full.spares.tsv > $(HANDOFF_FAILS)/nbldpc_slice.spares.tsv
	if ( $(call check_spares,$(HANDOFF_FAILS)/nbldpc_slice.spares.tsv,$(SLICE_VIEWS)/nbldpc_slice.v,$(SLICE_CELL_LEFS),$(SLICE_VIEW_LIBS_aged_slow_1p08V_125C),$(SLICE_VIEWS)/nbldpc_slice.block,$(HANDOFF_FAILS)/spares.log) ) > /dev/null; then \
	    echo "FAIL handoff-fails: the spare map without spare_00_dff0 was passed"; exit 1; \
	fi
	grep -E '^FAIL netlist spares in the map, missing: spare_00_dff0$$' $(HANDOFF_FAILS)/spares.log
	mkdir -p $(HANDOFF_FAILS)/marked
	sed 's/^\(spare_00_nand0	.*	\)free$$/\1used test role/' $(HANDOFF_FAILS)/full.spares.tsv > $(HANDOFF_FAILS)/marked/nbldpc_slice.spares.tsv
	if ( $(call check_spares,$(HANDOFF_FAILS)/marked/nbldpc_slice.spares.tsv,$(SLICE_VIEWS)/nbldpc_slice.v,$(SLICE_CELL_LEFS),$(SLICE_VIEW_LIBS_aged_slow_1p08V_125C),$(SLICE_VIEWS)/nbldpc_slice.block,$(HANDOFF_FAILS)/marked/spares.log) ) > /dev/null; then \
	    echo "FAIL handoff-fails: the spare map that marks spare_00_nand0 as used was passed"; exit 1; \
	fi
	grep -E '^FAIL spare use marks as in the used list of 0, differing: spare_00_nand0$$' $(HANDOFF_FAILS)/marked/spares.log
	grep -E '^FAIL spare use marks as in the netlist, differing: spare_00_nand0$$' $(HANDOFF_FAILS)/marked/spares.log
	echo "PASS handoff-fails: all five bad inputs were refused"
