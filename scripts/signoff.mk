# ==============================================================
# signoff.mk   own cross-level checks and the full sign-off
# ==============================================================

# Included after flow/top.mk and tools/checks.mk, whose paths, corner
# libraries and tool macros it uses.

.PHONY: flat-timing flat-timing-fails flat-annotation-fails ir-sum ir-sum-fails clock-skew clock-skew-fails \
        slice-clock-layers top-clock-layers clock-layers-fails final-scan-sim readme-figures landing-crops signoff \
        slice-spares top-spares spares-fails spare-pictures slice-macro-clock top-macro-clock macro-clock-fails \
        top-power-sources-file top-power-sources power-sources-fails clock-slew-fails

OWN_CHECKS    := build/own_checks
MAIN_MAKEFILE := $(firstword $(MAKEFILE_LIST))
OWN_THREADS   := 2
SLICE_SIGNOFF := build/signoff/nbldpc_slice
TOP_SIGNOFF   := build/signoff/nbldpc_top

# The 150 MHz grade's whole runs of the same layouts
GRADE_PERIOD      := 6.666
SLICE_150_SIGNOFF := build/signoff/nbldpc_slice_150
TOP_150_SIGNOFF   := build/signoff/nbldpc_top_150

# $(call own_session,SCRIPT,LOG,ENVIRONMENT)
# Runs every session to its end and prints its verdict line, so that a
# loop can judge all of them before it fails.
own_session = $(3) $(LAYOUT_TOOL) -no_init -threads $(OWN_THREADS) -exit $(1) > $(2) 2>&1 || status=1; \
              grep -h -E '^(PASS|FAIL) ' $(2) || { tail -5 $(2); status=1; }

# --------------------------------------------------------------
# Flat timing of the top with its four slices
# --------------------------------------------------------------

FLAT_CORNERS := aged_slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
FLAT_MODES   := func shift
FLAT_DIR     := $(OWN_CHECKS)/flat

CHANNEL_SRAM_LIB := $(KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist
FLAT_LIBS_aged_slow_1p08V_125C := $(AGED_CELLS) $(AGED_CHANNEL_SRAM) $(AGED_EDGE_SRAM)
FLAT_LIBS_typ_1p20V_25C        := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                                  $(CHANNEL_SRAM_LIB)_typ_1p20V_25C.lib $(SLICE_SRAM_LIB)_typ_1p20V_25C.lib
FLAT_LIBS_fast_1p32V_m40C      := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                                  $(CHANNEL_SRAM_LIB)_fast_1p32V_m55C.lib $(SLICE_SRAM_LIB)_fast_1p32V_m55C.lib

# Netlists and parasitics are those of the whole sign-off runs, which
# extract each corner with its own RC.
FLAT_TOP_NETLIST   ?= $(TOP_SIGNOFF)/layout/final.v
FLAT_SLICE_NETLIST ?= $(SLICE_SIGNOFF)/layout/final.v
FLAT_TOP_SPEF      ?= $(TOP_SIGNOFF)/parasitics
FLAT_SLICE_SPEF    ?= $(SLICE_SIGNOFF)/parasitics
SLICE_INSTANCES    := u_slice0 u_slice1 u_slice2 u_slice3

# The grade changes the functional period alone, so its flat timing is
# the functional mode at every corner on its own whole runs.
FLAT_150_DIR           := $(OWN_CHECKS)/flat_150
FLAT_150_TOP_NETLIST   ?= $(TOP_150_SIGNOFF)/layout/final.v
FLAT_150_SLICE_NETLIST ?= $(SLICE_150_SIGNOFF)/layout/final.v
FLAT_150_TOP_SPEF      ?= $(TOP_150_SIGNOFF)/parasitics
FLAT_150_SLICE_SPEF    ?= $(SLICE_150_SIGNOFF)/parasitics

# $(call flat_environment,CORNER,MODE,SDC,REPORT_DIR[,GRADE])
# GRADE 150 takes the grade's runs and core period.
flat_environment = $(if $(5),NBLDPC_CORE_PERIOD=$(GRADE_PERIOD)) \
                   FLAT_CORNER=$(1) FLAT_MODE=$(2) FLAT_SDC=$(3) FLAT_LIBS="$(FLAT_LIBS_$(1))" \
                   TOP_NETLIST=$(FLAT$(5:%=_%)_TOP_NETLIST) TOP_SPEF=$(FLAT$(5:%=_%)_TOP_SPEF)/$(1).spef \
                   SLICE_NETLIST=$(FLAT$(5:%=_%)_SLICE_NETLIST) SLICE_SPEF=$(FLAT$(5:%=_%)_SLICE_SPEF)/$(1).spef \
                   SLICE_INSTANCES="$(SLICE_INSTANCES)" REPORT_DIR=$(4)

flat-timing: scripts/flat_timing.tcl
	rm -rf $(FLAT_DIR) $(FLAT_150_DIR)
	mkdir -p $(FLAT_DIR) $(FLAT_150_DIR)
	status=0; \
	$(foreach corner,$(FLAT_CORNERS),$(foreach mode,$(FLAT_MODES), \
	    $(call own_session,scripts/flat_timing.tcl,$(FLAT_DIR)/$(mode)_$(corner).log,\
	        $(call flat_environment,$(corner),$(mode),constraints/nbldpc_top.$(mode).sdc,$(FLAT_DIR)/$(mode)_$(corner))); )) \
	$(foreach corner,$(FLAT_CORNERS), \
	    $(call own_session,scripts/flat_timing.tcl,$(FLAT_150_DIR)/func_$(corner).log,\
	        $(call flat_environment,$(corner),func,constraints/nbldpc_top.func.sdc,$(FLAT_150_DIR)/func_$(corner),150)); ) \
	exit $$status

# The functional SDC with the core period cut to 4.0 ns must fail at the
# slow corner by more than a nanosecond of setup.
flat-timing-fails: scripts/flat_timing.tcl tests/cases/flat_timing_short_period/short_period.sed
	rm -rf $(OWN_CHECKS)/flat_fails
	mkdir -p $(OWN_CHECKS)/flat_fails
	sed -f tests/cases/flat_timing_short_period/short_period.sed constraints/nbldpc_top.func.sdc \
	    > $(OWN_CHECKS)/flat_fails/short_period.sdc
	! cmp -s constraints/nbldpc_top.func.sdc $(OWN_CHECKS)/flat_fails/short_period.sdc
	if $(call flat_environment,aged_slow_1p08V_125C,func,$(OWN_CHECKS)/flat_fails/short_period.sdc,$(OWN_CHECKS)/flat_fails) \
	    $(LAYOUT_TOOL) -no_init -threads $(OWN_THREADS) -exit scripts/flat_timing.tcl > $(OWN_CHECKS)/flat_fails/run.log 2>&1; then \
	    echo "FAIL flat-timing-fails: the cut period passed"; exit 1; \
	fi
	grep -h '^FAIL flat timing' $(OWN_CHECKS)/flat_fails/run.log
	awk '{ exit !($$2 < -1.0) }' $(OWN_CHECKS)/flat_fails/summary.txt
	@echo "PASS flat-timing-fails: the cut period was found"

# The slice SPEF at the slow corner with its chk_busy port net cut must
# leave that net unstitched in every slice and fail. The net is cut once
# by dropping it and once by renaming its port node, which keeps its
# wire and capacitance but parts it from the slice pin.
FLAT_CUT_DIR  := $(OWN_CHECKS)/flat_annotation_fails
FLAT_CUT_PINS := $(foreach slice,$(SLICE_INSTANCES),$(slice)/chk_busy)

# $(call flat_cut,CUT)
flat_cut = awk -v ports=chk_busy -v cut=$(1) -f tests/cases/flat_annotation_port_net/cut_port_net.awk \
               $(FLAT_SLICE_SPEF)/aged_slow_1p08V_125C.spef > $(FLAT_CUT_DIR)/$(1).spef || exit 1; \
           if $(call flat_environment,aged_slow_1p08V_125C,func,constraints/nbldpc_top.func.sdc,$(FLAT_CUT_DIR)/$(1)) \
               SLICE_SPEF=$(FLAT_CUT_DIR)/$(1).spef \
               $(LAYOUT_TOOL) -no_init -threads $(OWN_THREADS) -exit scripts/flat_timing.tcl > $(FLAT_CUT_DIR)/$(1).log 2>&1; then \
               echo "FAIL flat-annotation-fails: the $(1) cut passed"; exit 1; \
           fi; \
           grep -h '^FAIL flat timing.*, $(words $(SLICE_INSTANCES)) of [0-9]* boundary nets unstitched' $(FLAT_CUT_DIR)/$(1).log || exit 1; \
           test "$$(echo $$(awk -F '\t' '$$NF == "no" { print $$2 }' $(FLAT_CUT_DIR)/$(1)/boundary_nets.tsv | sort))" = "$(FLAT_CUT_PINS)" || exit 1

flat-annotation-fails: scripts/flat_timing.tcl tests/cases/flat_annotation_port_net/cut_port_net.awk
	rm -rf $(FLAT_CUT_DIR)
	mkdir -p $(FLAT_CUT_DIR)
	$(call flat_cut,net)
	$(call flat_cut,node)
	@echo "PASS flat-annotation-fails: the cut port net was found in every slice"

# --------------------------------------------------------------
# Clock latency and skew across the boundary
# --------------------------------------------------------------

# The bound is the port-register rule of sign-off with macros: 3% of
# the period or 500 ps from the mean, whichever is larger.
SKEW_SHARE := 0.03
SKEW_LEAST := 0.5

clock-skew: scripts/clock_skew.py
	python3 scripts/clock_skew.py --share $(SKEW_SHARE) --least $(SKEW_LEAST) \
	    $(foreach corner,$(FLAT_CORNERS),$(foreach mode,$(FLAT_MODES),$(FLAT_DIR)/$(mode)_$(corner)/latency.tsv)) \
	    $(foreach corner,$(FLAT_CORNERS),$(FLAT_150_DIR)/func_$(corner)/latency.tsv) \
	    | tee $(OWN_CHECKS)/clock_skew.rpt

clock-skew-fails: scripts/clock_skew.py tests/cases/clock_skew_late_register/latency.tsv
	mkdir -p $(OWN_CHECKS)
	if python3 scripts/clock_skew.py --share $(SKEW_SHARE) --least $(SKEW_LEAST) \
	    tests/cases/clock_skew_late_register/latency.tsv > $(OWN_CHECKS)/clock_skew_fails.log; then \
	    echo "FAIL clock-skew-fails: the late register passed"; exit 1; \
	fi
	grep -h '^FAIL clock skew: .*1 boundary registers beyond .* at u_crossbar.stage_late/CLK' $(OWN_CHECKS)/clock_skew_fails.log
	@echo "PASS clock-skew-fails: the late register was found"

# --------------------------------------------------------------
# IR drop over both levels
# --------------------------------------------------------------

IR_BUDGET_PCT := 2.5

# $(call ir_sum,SLICE_REPORT,TOP_REPORT[,GRADE])
# Each pair of runs is held to the shares of its own configuration.
ir_sum = python3 scripts/ir_sum.py --budget $(IR_BUDGET_PCT) \
             --slice-report $(1) --slice-limits signoff/nbldpc_slice$(3:%=_%).limits.toml \
             --top-report $(2) --top-limits signoff/nbldpc_top$(3:%=_%).limits.toml

# The grade's power, and so its drop, is that of the shorter period, so
# its pair of runs is summed as well.
ir-sum: scripts/ir_sum.py
	mkdir -p $(OWN_CHECKS)
	status=0; \
	$(call ir_sum,$(SLICE_SIGNOFF)/report.json,$(TOP_SIGNOFF)/report.json) | tee $(OWN_CHECKS)/ir_sum.rpt || status=1; \
	$(call ir_sum,$(SLICE_150_SIGNOFF)/report.json,$(TOP_150_SIGNOFF)/report.json,150) \
	    | tee $(OWN_CHECKS)/ir_sum_150.rpt || status=1; \
	exit $$status

ir-sum-fails: scripts/ir_sum.py
	mkdir -p $(OWN_CHECKS)
	if $(call ir_sum,tests/cases/ir_sum_over_budget/slice.report.json,tests/cases/ir_sum_over_budget/top.report.json) \
	    > $(OWN_CHECKS)/ir_sum_fails.log; then \
	    echo "FAIL ir-sum-fails: the drop over budget passed"; exit 1; \
	fi
	grep -h '^FAIL ir sum: VDD drops 1.200% in the top.*VDD drops 2.600% over both levels' $(OWN_CHECKS)/ir_sum_fails.log
	@echo "PASS ir-sum-fails: the drop over budget was found"

# --------------------------------------------------------------
# IR-drop feeds of the top
# --------------------------------------------------------------

# Sign-off feeds the top's grid at the points listed in the power
# sources file. Its generator reads them from the final DEF's supply
# pins, and the check holds the committed list to the DEF that is
# signed off, so that a new outline cannot leave a feed inside the die.
POWER_SOURCES     := signoff/nbldpc_top.power.toml
POWER_SOURCES_DIR := $(OWN_CHECKS)/power_sources

# $(call supply_pins,DEF,OUTPUT)
supply_pins = LAYOUT_LEFS="$(TOP_CELL_LEFS)" LAYOUT_DEF=$(1) SUPPLY_PINS=$(2) \
                  $(LAYOUT_TOOL) -no_init -threads $(OWN_THREADS) -exit scripts/supply_pins.tcl > $(2).log 2>&1 \
                  || { tail -5 $(2).log; exit 1; }; \
              test -s $(2) || { echo "FAIL power sources: no supply pins were written"; exit 1; }

top-power-sources-file: $(TOP_FINAL_DEF) scripts/supply_pins.tcl scripts/power_sources.py
	mkdir -p $(POWER_SOURCES_DIR)
	$(call supply_pins,$(TOP_FINAL_DEF),$(POWER_SOURCES_DIR)/pins.txt)
	python3 scripts/power_sources.py write --pins $(POWER_SOURCES_DIR)/pins.txt --sources $(POWER_SOURCES)

top-power-sources: scripts/supply_pins.tcl scripts/power_sources.py
	rm -rf $(POWER_SOURCES_DIR)
	mkdir -p $(POWER_SOURCES_DIR)
	$(call supply_pins,$(TOP_FINAL_DEF),$(POWER_SOURCES_DIR)/pins.txt)
	python3 scripts/power_sources.py check --pins $(POWER_SOURCES_DIR)/pins.txt --sources $(POWER_SOURCES) \
	    | tee $(POWER_SOURCES_DIR)/check.rpt

# The list with one east feed moved 29.8 um into the die, where release
# 2.0's edge stood, must fail.
POWER_SOURCES_CASE := tests/cases/power_sources_off_edge/move_feed.py

power-sources-fails: scripts/supply_pins.tcl scripts/power_sources.py $(POWER_SOURCES_CASE)
	rm -rf $(POWER_SOURCES_DIR)_fails
	mkdir -p $(POWER_SOURCES_DIR)_fails
	$(call supply_pins,$(TOP_FINAL_DEF),$(POWER_SOURCES_DIR)_fails/pins.txt)
	python3 $(POWER_SOURCES_CASE) $(POWER_SOURCES) $(POWER_SOURCES_DIR)_fails/moved.toml \
	    | tee $(POWER_SOURCES_DIR)_fails/move.log
	if python3 scripts/power_sources.py check --pins $(POWER_SOURCES_DIR)_fails/pins.txt \
	    --sources $(POWER_SOURCES_DIR)_fails/moved.toml > $(POWER_SOURCES_DIR)_fails/check.log; then \
	    echo "FAIL power-sources-fails: the feed inside the die passed"; exit 1; \
	fi
	feed=$$(sed -n 's/^moved VDD feed to //p' $(POWER_SOURCES_DIR)_fails/move.log); \
	grep -h -F "fault: VDD feed on TopMetal2 at $$feed lies on no strap end of VDD" $(POWER_SOURCES_DIR)_fails/check.log
	grep -h '^fault: VDD strap end on TopMetal2 at .* has no feed$$' $(POWER_SOURCES_DIR)_fails/check.log
	grep -h '^FAIL power sources: 2 faults' $(POWER_SOURCES_DIR)_fails/check.log
	@echo "PASS power-sources-fails: the feed inside the die and its unfed strap end were found"

# --------------------------------------------------------------
# SRAM clock offsets
# --------------------------------------------------------------

# Every read port is clocked ahead of the registers that capture its
# data, by an advance of about 0.5 ns. The reports are kept for the
# datasheet.
MACRO_CLOCK_DIR   := $(OWN_CHECKS)/macro_clock
MACRO_CLOCK_LEAST := 0.3
MACRO_CLOCK_MOST  := 0.8
MISSION_PERIOD    := 7.35
SLICE_MACROS      := 3
TOP_MACROS        := 4

# The layout tool does not read the databases that sign-off writes, so
# these sessions run in OpenROAD itself.
SIGNOFF_DB_READER := openroad

# $(call macro_clock,CONFIGURATION,RUN,SDC,LIBRARIES,MACROS[,PERIOD])
# Without PERIOD the session leaves NBLDPC_CORE_PERIOD unset, as the
# mission's configuration does, even where the caller's shell sets it.
macro_clock = rm -f $(MACRO_CLOCK_DIR)/$(1).*; \
              env $(if $(6),NBLDPC_CORE_PERIOD=$(6),-u NBLDPC_CORE_PERIOD) MC_LIBS="$(4)" \
                  MC_ODB=$(2)/layout/final.odb MC_SPEF=$(2)/parasitics/aged_slow_1p08V_125C.spef MC_SDC=$(3) \
                  MC_OUT=$(MACRO_CLOCK_DIR)/$(1).tsv \
                  $(SIGNOFF_DB_READER) -no_init -threads $(OWN_THREADS) -exit scripts/macro_clock.tcl \
                  > $(MACRO_CLOCK_DIR)/$(1).log 2>&1 || { tail -5 $(MACRO_CLOCK_DIR)/$(1).log; status=1; }; \
              python3 scripts/macro_clock.py --least $(MACRO_CLOCK_LEAST) --most $(MACRO_CLOCK_MOST) \
                  --period $(or $(6),$(MISSION_PERIOD)) --macros $(5) $(MACRO_CLOCK_DIR)/$(1).tsv \
                  | tee $(MACRO_CLOCK_DIR)/$(1).rpt || status=1

slice-macro-clock: scripts/macro_clock.tcl scripts/macro_clock.py
	mkdir -p $(MACRO_CLOCK_DIR)
	status=0; \
	$(call macro_clock,nbldpc_slice,$(SLICE_SIGNOFF),constraints/nbldpc_slice.func.sdc,\
	    $(AGED_CELLS) $(AGED_EDGE_SRAM),$(SLICE_MACROS)); \
	$(call macro_clock,nbldpc_slice_150,$(SLICE_150_SIGNOFF),constraints/nbldpc_slice.func.sdc,\
	    $(AGED_CELLS) $(AGED_EDGE_SRAM),$(SLICE_MACROS),$(GRADE_PERIOD)); \
	exit $$status

top-macro-clock: scripts/macro_clock.tcl scripts/macro_clock.py
	mkdir -p $(MACRO_CLOCK_DIR)
	status=0; \
	$(call macro_clock,nbldpc_top,$(TOP_SIGNOFF),constraints/nbldpc_top.func.sdc,\
	    $(AGED_CELLS) $(AGED_CHANNEL_SRAM) $(SLICE_LIB),$(TOP_MACROS)); \
	$(call macro_clock,nbldpc_top_150,$(TOP_150_SIGNOFF),constraints/nbldpc_top.func.sdc,\
	    $(AGED_CELLS) $(AGED_CHANNEL_SRAM) $(SLICE_LIB),$(TOP_MACROS),$(GRADE_PERIOD)); \
	exit $$status

# The slice's u_edge_ram1 is clocked 0.2 ns after its capture registers
# and u_edge_ram2 misses its read capture. The same table without its
# offset column must fail as well.
MACRO_CLOCK_CASE  := tests/cases/macro_clock_late_sram/macro_clock.tsv
MACRO_CLOCK_FAILS := $(OWN_CHECKS)/macro_clock_fails

# $(call macro_clock_case,TABLE,LOG)
macro_clock_case = python3 scripts/macro_clock.py --least $(MACRO_CLOCK_LEAST) --most $(MACRO_CLOCK_MOST) \
                       --period $(GRADE_PERIOD) --macros $(SLICE_MACROS) $(1) > $(2)

macro-clock-fails: scripts/macro_clock.py $(MACRO_CLOCK_CASE)
	rm -rf $(MACRO_CLOCK_FAILS)
	mkdir -p $(MACRO_CLOCK_FAILS)
	if $(call macro_clock_case,$(MACRO_CLOCK_CASE),$(MACRO_CLOCK_FAILS)/late_sram.log); then \
	    echo "FAIL macro-clock-fails: the late SRAM passed"; exit 1; \
	fi
	grep -h '^u_edge_store\.u_edge_ram0/A_CLK .* ok$$' $(MACRO_CLOCK_FAILS)/late_sram.log
	grep -h '^u_edge_store\.u_edge_ram1/A_CLK .* fault: offset -0\.200 ns outside 0\.300 to 0\.800 ns$$' \
	    $(MACRO_CLOCK_FAILS)/late_sram.log
	grep -h '^u_edge_store\.u_edge_ram2/A_CLK .* fault: read slack -0\.080 ns$$' $(MACRO_CLOCK_FAILS)/late_sram.log
	grep -h '^FAIL macro clock: 2 of 6 ports ' $(MACRO_CLOCK_FAILS)/late_sram.log
	cut -f 1-6,8- $(MACRO_CLOCK_CASE) > $(MACRO_CLOCK_FAILS)/no_offset.tsv
	if $(call macro_clock_case,$(MACRO_CLOCK_FAILS)/no_offset.tsv,$(MACRO_CLOCK_FAILS)/no_offset.log); then \
	    echo "FAIL macro-clock-fails: the table without offsets passed"; exit 1; \
	fi
	grep -h '^FAIL macro clock: .* no column offset_ns$$' $(MACRO_CLOCK_FAILS)/no_offset.log
	@echo "PASS macro-clock-fails: the late SRAM, the missed read capture and the missing column were found"

# --------------------------------------------------------------
# Clock layers of the routed databases
# --------------------------------------------------------------

# $(call clock_layers,LEVEL,DATABASE,LAYERS,PORTS)
clock_layers = mkdir -p $(OWN_CHECKS)/clock_layers_$(1); \
               status=0; \
               $(call own_session,scripts/clock_layers.tcl,$(OWN_CHECKS)/clock_layers_$(1)/run.log,\
                   CLOCK_LEVEL=$(1) LAYOUT_DB=$(2) CLOCK_LAYERS="$(3)" CLOCK_PORTS="$(4)" \
                   REPORT_DIR=$(OWN_CHECKS)/clock_layers_$(1)); \
               exit $$status

slice-clock-layers: scripts/clock_layers.tcl
	$(call clock_layers,slice,$(SLICE_FINAL_DB),Metal3 Metal4,clk_core)

top-clock-layers: scripts/clock_layers.tcl
	$(call clock_layers,top,$(TOP_ECO_FINAL_DB),Metal4 Metal5,clk_core clk_framer)

# Copies of the routed slice with one trunk net on a 20 um Metal2 wire,
# and on a 3 um taper on Metal3, and of the routed top with the net into
# a slice clock pin on a 20 um Metal2 wire.
clock-layers-fails: scripts/clock_layers.tcl tests/cases/clock_layers_metal2_trunk/metal2_trunk.tcl \
                    tests/cases/clock_layers_taper/taper.tcl flow/route_clock_check.tcl \
                    tests/cases/clock_layers_slice_entry/slice_entry_metal2.tcl flow/top_clock_check.tcl
	rm -rf $(OWN_CHECKS)/clock_layers_fails
	mkdir -p $(OWN_CHECKS)/clock_layers_fails
	LAYOUT_DB=$(SLICE_FINAL_DB) BAD_DB=$(OWN_CHECKS)/clock_layers_fails/metal2_trunk.odb \
	    $(call layout_script,tests/cases/clock_layers_metal2_trunk/metal2_trunk.tcl,$(OWN_CHECKS)/clock_layers_fails/build.log)
	if CLOCK_LEVEL=slice LAYOUT_DB=$(OWN_CHECKS)/clock_layers_fails/metal2_trunk.odb CLOCK_LAYERS="Metal3 Metal4" \
	    CLOCK_PORTS=clk_core REPORT_DIR=$(OWN_CHECKS)/clock_layers_fails \
	    $(LAYOUT_TOOL) -no_init -threads $(OWN_THREADS) -exit scripts/clock_layers.tcl \
	    > $(OWN_CHECKS)/clock_layers_fails/run.log 2>&1; then \
	    echo "FAIL clock-layers-fails: the Metal2 trunk passed"; exit 1; \
	fi
	net=$$(sed -n 's/^rerouted //p' $(OWN_CHECKS)/clock_layers_fails/build.log); \
	grep -h "^$$net off Metal2 20\.2" $(OWN_CHECKS)/clock_layers_fails/clock_layers.faults
	# The layout flow's own trunk check must stop on it as well.
	if LAYOUT_DB=$(OWN_CHECKS)/clock_layers_fails/metal2_trunk.odb REPORT_DIR=$(OWN_CHECKS)/clock_layers_fails/flow \
	    $(LAYOUT_TOOL) -no_init -threads $(OWN_THREADS) -exit flow/route_clock_check.tcl \
	    > $(OWN_CHECKS)/clock_layers_fails/flow.log 2>&1; then \
	    echo "FAIL clock-layers-fails: the flow's trunk check passed the Metal2 trunk"; exit 1; \
	fi
	net=$$(sed -n 's/^rerouted //p' $(OWN_CHECKS)/clock_layers_fails/build.log); \
	grep -h "^FAIL: 1 clock trunk nets" $(OWN_CHECKS)/clock_layers_fails/flow.log; \
	grep -h "^$$net .* OFF$$" $(OWN_CHECKS)/clock_layers_fails/flow/clock_trunks.rpt
	LAYOUT_DB=$(SLICE_FINAL_DB) BAD_DB=$(OWN_CHECKS)/clock_layers_fails/taper.odb \
	    $(call layout_script,tests/cases/clock_layers_taper/taper.tcl,$(OWN_CHECKS)/clock_layers_fails/taper_build.log)
	if LAYOUT_DB=$(OWN_CHECKS)/clock_layers_fails/taper.odb REPORT_DIR=$(OWN_CHECKS)/clock_layers_fails/taper \
	    $(LAYOUT_TOOL) -no_init -threads $(OWN_THREADS) -exit flow/route_clock_check.tcl \
	    > $(OWN_CHECKS)/clock_layers_fails/taper.log 2>&1; then \
	    echo "FAIL clock-layers-fails: the flow's trunk check passed the 3 um taper"; exit 1; \
	fi
	net=$$(sed -n 's/^rerouted //p' $(OWN_CHECKS)/clock_layers_fails/taper_build.log); \
	grep -h "^$$net .* 3\.[0-9]  OFF$$" $(OWN_CHECKS)/clock_layers_fails/taper/clock_trunks.rpt
	# The top's net into a slice clock pin lies behind a delay cell.
	LAYOUT_DB=$(TOP_ECO_FINAL_DB) BAD_DB=$(OWN_CHECKS)/clock_layers_fails/slice_entry.odb \
	    $(call layout_script,tests/cases/clock_layers_slice_entry/slice_entry_metal2.tcl,$(OWN_CHECKS)/clock_layers_fails/slice_entry_build.log)
	if CLOCK_LEVEL=top LAYOUT_DB=$(OWN_CHECKS)/clock_layers_fails/slice_entry.odb CLOCK_LAYERS="Metal4 Metal5" \
	    CLOCK_PORTS="clk_core clk_framer" REPORT_DIR=$(OWN_CHECKS)/clock_layers_fails/slice_entry \
	    $(LAYOUT_TOOL) -no_init -threads $(OWN_THREADS) -exit scripts/clock_layers.tcl \
	    > $(OWN_CHECKS)/clock_layers_fails/slice_entry.log 2>&1; then \
	    echo "FAIL clock-layers-fails: the Metal2 slice clock entry passed"; exit 1; \
	fi
	net=$$(sed -n 's/^rerouted \([^ ]*\) behind .*/\1/p' $(OWN_CHECKS)/clock_layers_fails/slice_entry_build.log); \
	grep -h "^$$net off Metal2 20\.[0-9]" $(OWN_CHECKS)/clock_layers_fails/slice_entry/clock_layers.faults
	if LAYOUT_DB=$(OWN_CHECKS)/clock_layers_fails/slice_entry.odb REPORT_DIR=$(OWN_CHECKS)/clock_layers_fails/slice_entry_flow \
	    $(LAYOUT_TOOL) -no_init -threads $(OWN_THREADS) -exit flow/top_clock_check.tcl \
	    > $(OWN_CHECKS)/clock_layers_fails/slice_entry_flow.log 2>&1; then \
	    echo "FAIL clock-layers-fails: the flow's trunk check passed the Metal2 slice clock entry"; exit 1; \
	fi
	net=$$(sed -n 's/^rerouted \([^ ]*\) behind .*/\1/p' $(OWN_CHECKS)/clock_layers_fails/slice_entry_build.log); \
	grep -h "^$$net .* OFF$$" $(OWN_CHECKS)/clock_layers_fails/slice_entry_flow/clock_trunks.rpt
	@echo "PASS clock-layers-fails: the Metal2 trunk, the taper and the Metal2 slice clock entry were found"

# --------------------------------------------------------------
# Clock slew of the routed databases
# --------------------------------------------------------------

# Parasitics with 2 pF more on the net into u_slice0's clock pin at the
# top, and on the net into one SRAM clock pin in the slice, must fail
# the clock slew checks of both levels and name the pin.
CLOCK_SLEW_CASE  := tests/cases/clock_slew_loaded_pin/load_pin.py
CLOCK_SLEW_FAILS := $(OWN_CHECKS)/clock_slew_fails
CLOCK_SLEW_SLICE_PIN := u_edge_store.u_edge_ram0/A_CLK

CLOCK_SLEW_SCRIPT_top   := flow/top_clock_slew.tcl
CLOCK_SLEW_SCRIPT_slice := flow/route_clock_slew.tcl

# $(call clock_slew_case,LEVEL,LIBRARIES,DATABASE)
# Reads LEVEL.spef and writes LEVEL.log in the case's folder.
clock_slew_case = CLOCK_CORNER=aged_slow_1p08V_125C CLOCK_MODE=func CLOCK_SLEW_LIMIT=0.5 LAYOUT_LIBS="$(2)" \
                  LAYOUT_DB=$(3) LAYOUT_SDC=constraints/nbldpc_$(1).func.sdc LAYOUT_SPEF=$(CLOCK_SLEW_FAILS)/$(1).spef \
                  $(LAYOUT_TOOL) -no_init -threads $(OWN_THREADS) -exit $(CLOCK_SLEW_SCRIPT_$(1)) \
                  > $(CLOCK_SLEW_FAILS)/$(1).log 2>&1

clock-slew-fails: flow/route_clock_slew.tcl flow/top_clock_slew.tcl flow/slice_clock_trunks.tcl $(CLOCK_SLEW_CASE)
	rm -rf $(CLOCK_SLEW_FAILS)
	mkdir -p $(CLOCK_SLEW_FAILS)
	python3 $(CLOCK_SLEW_CASE) $(TOP_ECO_RESULTS)/6_final.spef $(CLOCK_SLEW_FAILS)/top.spef u_slice0/clk_core 2.0
	if $(call clock_slew_case,top,$(TOP_VIEW_LIBS_aged_slow_1p08V_125C),$(TOP_ECO_FINAL_DB)); then \
	    echo "FAIL clock-slew-fails: the loaded slice clock pin passed the top's check"; exit 1; \
	fi
	grep -h '^over u_slice0/clk_core ' $(CLOCK_SLEW_FAILS)/top.log
	grep -h '^FAIL: [0-9]* clock pins over the limit' $(CLOCK_SLEW_FAILS)/top.log
	python3 $(CLOCK_SLEW_CASE) $(SLICE_VIEWS)/nbldpc_slice.spef $(CLOCK_SLEW_FAILS)/slice.spef $(CLOCK_SLEW_SLICE_PIN) 2.0
	if $(call clock_slew_case,slice,$(SLICE_VIEW_LIBS_aged_slow_1p08V_125C),$(SLICE_FINAL_DB)); then \
	    echo "FAIL clock-slew-fails: the loaded SRAM clock pin passed the slice's check"; exit 1; \
	fi
	grep -h -F 'over $(CLOCK_SLEW_SLICE_PIN) ' $(CLOCK_SLEW_FAILS)/slice.log
	grep -h '^FAIL: [0-9]* clock pins over the limit' $(CLOCK_SLEW_FAILS)/slice.log
	@echo "PASS clock-slew-fails: the loaded slice and SRAM clock pins were found"

# --------------------------------------------------------------
# Spare cells of the final databases
# --------------------------------------------------------------

# Reach from any row position to a full cluster, in um
SLICE_SPARE_REACH := 150
TOP_SPARE_REACH   := 200

# $(call spares,LEVEL,DATABASE,RECORD,REACH,USED)
# USED names the list of spares that a metal-only change wired in, and
# may be empty.
spares = mkdir -p $(OWN_CHECKS)/spares_$(1); \
         status=0; \
         $(call own_session,scripts/spare_check.tcl,$(OWN_CHECKS)/spares_$(1)/run.log,\
             LAYOUT_DB=$(2) SPARE_RECORD=$(3) SPARE_REACH=$(4) SPARE_USED=$(5) REPORT_DIR=$(OWN_CHECKS)/spares_$(1)); \
         exit $$status

SPARE_CHECK_SCRIPTS := scripts/spare_check.tcl flow/spare_members.tcl flow/spare_use.tcl

slice-spares: $(SPARE_CHECK_SCRIPTS) $(SLICE_SPARE_USED)
	$(call spares,slice,$(SLICE_FINAL_DB),$(SLICE_LAYOUT)/spare_places.txt,$(SLICE_SPARE_REACH),$(SLICE_SPARE_USED))

top-spares: $(SPARE_CHECK_SCRIPTS) $(TOP_SPARE_USED)
	$(call spares,top,$(TOP_ECO_FINAL_DB),$(TOP_LAYOUT)/spare_places.txt,$(TOP_SPARE_REACH),$(TOP_SPARE_USED))

# A copy of the final slice without the cluster spare_05 must fail.
spares-fails: $(SPARE_CHECK_SCRIPTS) tests/cases/spares_cluster_removed/remove_cluster.tcl
	rm -rf $(OWN_CHECKS)/spares_fails
	mkdir -p $(OWN_CHECKS)/spares_fails
	LAYOUT_DB=$(SLICE_FINAL_DB) BAD_DB=$(OWN_CHECKS)/spares_fails/cluster_removed.odb \
	    $(call layout_script,tests/cases/spares_cluster_removed/remove_cluster.tcl,$(OWN_CHECKS)/spares_fails/build.log)
	if LAYOUT_DB=$(OWN_CHECKS)/spares_fails/cluster_removed.odb SPARE_RECORD=$(SLICE_LAYOUT)/spare_places.txt \
	    SPARE_REACH=$(SLICE_SPARE_REACH) SPARE_USED= REPORT_DIR=$(OWN_CHECKS)/spares_fails \
	    $(LAYOUT_TOOL) -no_init -threads $(OWN_THREADS) -exit scripts/spare_check.tcl \
	    > $(OWN_CHECKS)/spares_fails/run.log 2>&1; then \
	    echo "FAIL spares-fails: the database without spare_05 passed"; exit 1; \
	fi
	grep -h '^fault: spare_05_dff0 was placed and is gone' $(OWN_CHECKS)/spares_fails/run.log
	grep -h '^FAIL spares: ' $(OWN_CHECKS)/spares_fails/run.log
	@echo "PASS spares-fails: the removed cluster was found"

# A copy of the final top whose spare_10_nand0 drives spare_10_inv0 must
# fail while no list names the pair, and pass once one does.
SPARES_USED_CASE := tests/cases/spares_unlisted_use

.PHONY: spares-used-fails
spares-used-fails: $(SPARE_CHECK_SCRIPTS) $(SPARES_USED_CASE)/use_pair.tcl $(SPARES_USED_CASE)/used_pair.tsv
	rm -rf $(OWN_CHECKS)/spares_used_fails
	mkdir -p $(OWN_CHECKS)/spares_used_fails
	LAYOUT_DB=$(TOP_ECO_FINAL_DB) BAD_DB=$(OWN_CHECKS)/spares_used_fails/pair_used.odb \
	    $(call layout_script,$(SPARES_USED_CASE)/use_pair.tcl,$(OWN_CHECKS)/spares_used_fails/build.log)
	if LAYOUT_DB=$(OWN_CHECKS)/spares_used_fails/pair_used.odb SPARE_RECORD=$(TOP_LAYOUT)/spare_places.txt \
	    SPARE_REACH=$(TOP_SPARE_REACH) SPARE_USED= REPORT_DIR=$(OWN_CHECKS)/spares_used_fails/unlisted \
	    $(LAYOUT_TOOL) -no_init -threads $(OWN_THREADS) -exit scripts/spare_check.tcl \
	    > $(OWN_CHECKS)/spares_used_fails/unlisted.log 2>&1; then \
	    echo "FAIL spares-used-fails: the unlisted use of spare_10_nand0 passed"; exit 1; \
	fi
	grep -h '^fault: spare_10_nand0 is in use and not listed as used: Y drives spare_10_inv0/A$$' \
	    $(OWN_CHECKS)/spares_used_fails/unlisted.log
	grep -h '^fault: spare_10_inv0 is in use and not listed as used: ' $(OWN_CHECKS)/spares_used_fails/unlisted.log
	grep -h '^FAIL spares: ' $(OWN_CHECKS)/spares_used_fails/unlisted.log
	LAYOUT_DB=$(OWN_CHECKS)/spares_used_fails/pair_used.odb SPARE_RECORD=$(TOP_LAYOUT)/spare_places.txt \
	    SPARE_REACH=$(TOP_SPARE_REACH) SPARE_USED=$(SPARES_USED_CASE)/used_pair.tsv \
	    REPORT_DIR=$(OWN_CHECKS)/spares_used_fails/listed \
	    $(LAYOUT_TOOL) -no_init -threads $(OWN_THREADS) -exit scripts/spare_check.tcl \
	    > $(OWN_CHECKS)/spares_used_fails/listed.log 2>&1 || { tail -5 $(OWN_CHECKS)/spares_used_fails/listed.log; exit 1; }
	grep -h '^PASS spares: .*, 2 used, ' $(OWN_CHECKS)/spares_used_fails/listed.log
	@echo "PASS spares-used-fails: the unlisted use was found and the listed one passed"

# A copy of the final top whose first framer spare flop hangs on the
# leaf of a core spare flop must fail on that flop alone.
SPARES_CLOCK_CASE := tests/cases/spares_wrong_clock

.PHONY: spares-clock-fails
spares-clock-fails: $(SPARE_CHECK_SCRIPTS) $(SPARES_CLOCK_CASE)/move_clock.tcl
	rm -rf $(OWN_CHECKS)/spares_clock_fails
	mkdir -p $(OWN_CHECKS)/spares_clock_fails
	LAYOUT_DB=$(TOP_ECO_FINAL_DB) SPARE_RECORD=$(TOP_LAYOUT)/spare_places.txt \
	    BAD_DB=$(OWN_CHECKS)/spares_clock_fails/wrong_clock.odb \
	    $(call layout_script,$(SPARES_CLOCK_CASE)/move_clock.tcl,$(OWN_CHECKS)/spares_clock_fails/build.log)
	if LAYOUT_DB=$(OWN_CHECKS)/spares_clock_fails/wrong_clock.odb SPARE_RECORD=$(TOP_LAYOUT)/spare_places.txt \
	    SPARE_REACH=$(TOP_SPARE_REACH) SPARE_USED= REPORT_DIR=$(OWN_CHECKS)/spares_clock_fails \
	    $(LAYOUT_TOOL) -no_init -threads $(OWN_THREADS) -exit scripts/spare_check.tcl \
	    > $(OWN_CHECKS)/spares_clock_fails/run.log 2>&1; then \
	    echo "FAIL spares-clock-fails: the framer spare flop on clk_core passed"; exit 1; \
	fi
	flop=$$(sed -n 's|^moved \([^ ]*\)/CLK .*|\1|p' $(OWN_CHECKS)/spares_clock_fails/build.log); \
	test -n "$$flop" && grep -h "^fault: $$flop/CLK is on clk_core, not on clk_framer as placed$$" \
	    $(OWN_CHECKS)/spares_clock_fails/run.log
	grep -h '^FAIL spares: 1 faults, ' $(OWN_CHECKS)/spares_clock_fails/run.log
	@echo "PASS spares-clock-fails: the framer spare flop on the core clock was found"

# The pictures are generated from the hand-off GDS and spare maps of a
# build folder and committed.
SPARE_PICTURE_BUILD ?= build

spare-pictures: scripts/spare_picture.py
	python3 scripts/spare_picture.py --gds $(SPARE_PICTURE_BUILD)/nbldpc_slice/handoff/nbldpc_slice.gds \
	    --spares $(SPARE_PICTURE_BUILD)/nbldpc_slice/handoff/nbldpc_slice.spares.tsv \
	    --out doc/images/spares_nbldpc_slice.png --width 600
	python3 scripts/spare_picture.py --gds $(SPARE_PICTURE_BUILD)/nbldpc_top/handoff/nbldpc_top.gds \
	    --spares $(SPARE_PICTURE_BUILD)/nbldpc_top/handoff/nbldpc_top.spares.tsv \
	    --out doc/images/spares_nbldpc_top.png --width 1000 --grow 15

# --------------------------------------------------------------
# Pictures of the clock landings
# --------------------------------------------------------------

# The pins where release 1.0 kept router metal, taken from the final
# layouts of a build folder. The pictures are generated and committed.
LANDING_BUILD ?= build
LANDING_TAG   ?= after
LANDING_DIR   := doc/images/landing
LANDING_SLICE := slice_from_log u_from_log.u_stage.u_clock_gate.u_gate CLK \
                 slice_to_linear u_to_linear.u_stage.u_clock_gate.u_gate CLK
LANDING_TOP   := top_leaf_47 clkbuf_leaf_47__00723_ A \
                 top_check_24 {u_syndrome.gen_bank\[3\].gen_check\[24\].u_gate.u_gate} CLK

landing-crops: scripts/landing_crops.tcl
	mkdir -p $(LANDING_DIR) $(OWN_CHECKS)
	LAYOUT_LEFS="$(SLICE_CELL_LEFS)" LAYOUT_DEF=$(LANDING_BUILD)/nbldpc_slice/final.def CROP_DIR=$(LANDING_DIR) \
	    CROP_PREFIX=$(LANDING_TAG)_ CROPS='$(LANDING_SLICE)' QT_QPA_PLATFORM=offscreen \
	    openroad -no_init -exit scripts/landing_crops.tcl > $(OWN_CHECKS)/landing_crops_slice.log 2>&1
	LAYOUT_LEFS="$(filter-out $(SLICE_LEF),$(TOP_CELL_LEFS)) $(LANDING_BUILD)/nbldpc_slice/views/nbldpc_slice.lef" \
	    LAYOUT_DEF=$(LANDING_BUILD)/nbldpc_top/final.def CROP_DIR=$(LANDING_DIR) \
	    CROP_PREFIX=$(LANDING_TAG)_ CROPS='$(LANDING_TOP)' QT_QPA_PLATFORM=offscreen \
	    openroad -no_init -exit scripts/landing_crops.tcl > $(OWN_CHECKS)/landing_crops_top.log 2>&1
	grep -h '^crop' $(OWN_CHECKS)/landing_crops_slice.log $(OWN_CHECKS)/landing_crops_top.log

# --------------------------------------------------------------
# Scan shift of the final netlists
# --------------------------------------------------------------

# The scan check of the top runs on copies of the final netlists in
# place of the placed ones. The placements are held as they are, so
# that a hook edited since cannot start a new placement here.
FINAL_NETLISTS := $(OWN_CHECKS)/final_netlists

final-scan-sim:
	mkdir -p $(FINAL_NETLISTS)
	cp $(TOP_SIGNOFF)/layout/final.v $(FINAL_NETLISTS)/nbldpc_top.v
	cp $(SLICE_SIGNOFF)/layout/final.v $(FINAL_NETLISTS)/nbldpc_slice.v
	$(MAKE) --no-print-directory -f $(MAIN_MAKEFILE) -o $(TOP_PLACED) -o $(SLICE_PLACED) top-scan-sim \
	    TOP_PLACED_NETLIST=$(FINAL_NETLISTS)/nbldpc_top.v SLICE_PLACED_NETLIST=$(FINAL_NETLISTS)/nbldpc_slice.v

# --------------------------------------------------------------
# Figures against the README
# --------------------------------------------------------------

readme-figures: scripts/readme_figures.py
	python3 scripts/readme_figures.py README.md $(SLICE_SIGNOFF)/report.json $(TOP_SIGNOFF)/report.json

# --------------------------------------------------------------
# Full sign-off
# --------------------------------------------------------------

SIGNOFF_DIR := $(OWN_CHECKS)/signoff
VERDICTS    := $(SIGNOFF_DIR)/verdicts.txt

# $(call verdict,NAME,COMMAND)
# Every step runs whatever came before it, and its verdict is kept.
verdict = if $(2) > $(SIGNOFF_DIR)/$(1).log 2>&1; then result=PASS; else result=FAIL; fi; \
          echo "$$result $(1)" | tee -a $(VERDICTS); \
          grep -h -E '^(PASS|FAIL|SIGNOFF) ' $(SIGNOFF_DIR)/$(1).log | sed 's/^/    /' || tail -5 $(SIGNOFF_DIR)/$(1).log

SIGNOFF_BUILD  := slice-views slice-gds top-gds
SIGNOFF_CHECKS := flat-timing clock-skew ir-sum slice-macro-clock top-macro-clock slice-clock-layers top-clock-layers \
                  slice-clock-slew top-clock-slew slice-check slice-check-final top-check top-check-final slice-spares \
                  top-spares top-power-sources final-scan-sim xcheck readme-figures

# Each check above that reads the layouts is shown failing on its bad
# input in the same run.
SIGNOFF_TESTS  := flat-timing-fails flat-annotation-fails clock-skew-fails ir-sum-fails macro-clock-fails \
                  clock-layers-fails clock-slew-fails power-sources-fails spares-fails spares-used-fails \
                  spares-clock-fails top-check-floorplan-fails check-floorplan-fails floorplan-bands-fails

signoff:
	rm -rf $(SIGNOFF_DIR)
	mkdir -p $(SIGNOFF_DIR)
	$(foreach target,$(SIGNOFF_BUILD),$(call verdict,$(target),$(MAKE) --no-print-directory -f $(MAIN_MAKEFILE) $(target)); )
	$(call verdict,signoff-slice,$(SIGNOFF) run signoff/nbldpc_slice.toml)
	$(call verdict,signoff-top,$(SIGNOFF) run signoff/nbldpc_top.toml)
	$(call verdict,signoff-slice-150,$(SIGNOFF) run signoff/nbldpc_slice_150.toml)
	$(call verdict,signoff-top-150,$(SIGNOFF) run signoff/nbldpc_top_150.toml)
	$(foreach target,$(SIGNOFF_CHECKS) $(SIGNOFF_TESTS),$(call verdict,$(target),$(MAKE) --no-print-directory -f $(MAIN_MAKEFILE) $(target)); )
	@echo "$$(grep -c '^PASS' $(VERDICTS)) passed, $$(grep -c '^FAIL' $(VERDICTS)) failed, listed in $(VERDICTS)"
	! grep -q '^FAIL' $(VERDICTS)
