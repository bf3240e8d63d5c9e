# ==============================================================
# checks.mk   equivalence, reset and scan checks of the project
# ==============================================================

.PHONY: slice-equivalence equivalence-fails xcheck xcheck-fails slice-scan-sim scan-sim-fails top-scan-sim checks

CHECKS         := build/checks
CHECK_THREADS  := 4
CELL_MODELS    := $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
EDGE_MODELS    := $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
                  $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v
CHANNEL_MODELS := $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                  $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v

checks: slice-equivalence equivalence-fails xcheck xcheck-fails slice-scan-sim scan-sim-fails

# $(call simulate,TOP,LOG,FILES AND OPTIONS)
# Passes only on the bench's own PASS line, so that a run which ends
# early without a verdict fails as well.
simulate = status=0; \
           timeout 600 poppy sim -nospecify --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS) \
               --top $(1) --seed 1 $(3) > $(2) 2>&1 || status=$$?; \
           grep -h -o -E '(PASS|FAIL) .*' $(2) || tail -5 $(2); \
           [ $$status -eq 0 ] && grep -q '^PASS ' $(2)

# $(call write_netlist,DATABASE,NETLIST)
write_netlist = mkdir -p $(dir $(2)); \
                LAYOUT_DB=$(1) NETLIST=$(2).part \
                $(LAYOUT_TOOL) -no_init -threads $(CHECK_THREADS) -exit scripts/write_netlist.tcl \
                > $(2).log 2>&1 || { tail -20 $(2).log; exit 1; }; \
                mv $(2).part $(2)

# --------------------------------------------------------------
# Placed slice netlist
# --------------------------------------------------------------

SLICE_PLACED_DB      := $(SLICE_RESULTS)/3_place.odb
SLICE_PLACED_NETLIST := $(CHECKS)/nbldpc_slice/placed.v

$(SLICE_PLACED_NETLIST): $(SLICE_PLACED) $(call content,$(SLICE_STAMPS),scripts/write_netlist.tcl)
	test -f $(SLICE_PLACED_DB) || { echo "FAIL placed netlist: $(SLICE_PLACED_DB) is missing"; exit 1; }
	$(call write_netlist,$(SLICE_PLACED_DB),$@)

# --------------------------------------------------------------
# Equivalence of the placed slice
# --------------------------------------------------------------

EQCHECK_SLICE = SLICE_RTL="$(SLICE_RTL)" AGED_CELLS=$(AGED_CELLS) AGED_EDGE_SRAM=$(AGED_EDGE_SRAM) \
                SLICE_STAGES=$(SLICE_BUILD)/synth/stages tools/eqcheck_slice.sh

slice-equivalence: $(SLICE_PLACED_NETLIST) $(SLICE_NETLIST) tools/eqcheck_slice.sh tools/eqcheck_slice.yaml
	$(EQCHECK_SLICE) $(CHECKS)/slice_eqcheck $(SLICE_PLACED_NETLIST)

# One XOR of the placed netlist is turned into an XNOR. Only a verdict
# of not equivalent (exit 1) passes, since a refused or undecided run
# shows nothing about the proof.
equivalence-fails: $(SLICE_PLACED_NETLIST) $(SLICE_NETLIST) tools/eqcheck_slice.sh tools/eqcheck_slice.yaml
	mkdir -p $(CHECKS)/eqcheck_fails
	awk -f tests/cases/eqcheck_inverted_input/invert_input.awk $(SLICE_PLACED_NETLIST) \
	    > $(CHECKS)/eqcheck_fails/inverted.v
	status=0; \
	$(EQCHECK_SLICE) $(CHECKS)/eqcheck_fails/run $(CHECKS)/eqcheck_fails/inverted.v "inverted input" || status=$$?; \
	if [ $$status -eq 1 ]; then \
	    echo "PASS equivalence-fails: the inverted input was found"; \
	else \
	    echo "FAIL equivalence-fails: exit $$status where 1 was expected"; exit 1; \
	fi

# --------------------------------------------------------------
# Four-state reset check of the top RTL
# --------------------------------------------------------------

TOP_DESIGN_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
X_BENCH        := tb/nbldpc_x_tb.sv
X_CASES        := tests/cases/clean.frames.hex tests/cases/clean.expect.hex
X_MODELS       := $(CELL_MODELS) $(EDGE_MODELS) $(CHANNEL_MODELS)

xcheck: $(TOP_DESIGN_RTL) $(X_BENCH) $(X_CASES)
	mkdir -p $(CHECKS)/xcheck
	$(call simulate,nbldpc_x_tb,$(CHECKS)/xcheck/sim.log,$(X_MODELS) $(TOP_DESIGN_RTL) $(X_BENCH))

# The patch takes the reset off out_valid in a copy of the RTL.
X_PATCH := tests/cases/xcheck_unreset_valid/output_valid_reset.patch

xcheck-fails: $(TOP_DESIGN_RTL) $(X_BENCH) $(X_CASES) $(X_PATCH)
	rm -rf $(CHECKS)/xcheck_fails
	mkdir -p $(CHECKS)/xcheck_fails
	cp -r rtl $(CHECKS)/xcheck_fails/
	patch -s -p1 -d $(CHECKS)/xcheck_fails < $(X_PATCH)
	if $(call simulate,nbldpc_x_tb,$(CHECKS)/xcheck_fails/sim.log,\
	        $(X_MODELS) $(addprefix $(CHECKS)/xcheck_fails/,$(TOP_DESIGN_RTL)) $(X_BENCH)); then \
	    echo "FAIL xcheck-fails: the unreset out_valid passed"; exit 1; \
	fi
	grep -q 'FAIL x check: [0-9]* unknown output' $(CHECKS)/xcheck_fails/sim.log
	@echo "PASS xcheck-fails: the unreset out_valid was found"

# --------------------------------------------------------------
# Scan shift simulation of the placed slice
# --------------------------------------------------------------

SCAN_BENCH := tb/nbldpc_scan_tb.sv

slice-scan-sim: $(SLICE_PLACED_NETLIST) $(SCAN_BENCH) scripts/scan_chains.py
	mkdir -p $(CHECKS)/slice_scan
	python3 scripts/scan_chains.py --top nbldpc_slice --plusargs $(CHECKS)/slice_scan/chains.f \
	    $(SLICE_PLACED_NETLIST)
	$(call simulate,nbldpc_scan_tb,$(CHECKS)/slice_scan/sim.log,\
	    $(CELL_MODELS) $(EDGE_MODELS) $(SLICE_PLACED_NETLIST) $(SCAN_BENCH) -f $(CHECKS)/slice_scan/chains.f)

# Chain 2 is cut at its input and simulated with the lengths traced on
# the intact netlist.
scan-sim-fails: slice-scan-sim
	mkdir -p $(CHECKS)/scan_fails
	sed -f tests/cases/scan_chain_cut/cut_chain.sed $(SLICE_PLACED_NETLIST) > $(CHECKS)/scan_fails/cut.v
	test $$(diff $(SLICE_PLACED_NETLIST) $(CHECKS)/scan_fails/cut.v | grep -c '^>') -eq 1
	if $(call simulate,nbldpc_scan_tb,$(CHECKS)/scan_fails/sim.log,\
	        $(CELL_MODELS) $(EDGE_MODELS) $(CHECKS)/scan_fails/cut.v $(SCAN_BENCH) -f $(CHECKS)/slice_scan/chains.f); then \
	    echo "FAIL scan-sim-fails: the cut chain passed"; exit 1; \
	fi
	grep -q 'FAIL scan shift: [0-9]* bits wrong in 1 of' $(CHECKS)/scan_fails/sim.log
	@echo "PASS scan-sim-fails: the cut chain was found"

# --------------------------------------------------------------
# Scan shift simulation of the placed top
# --------------------------------------------------------------

# The top's netlist holds the slices as blocks, so the slice netlist
# goes with it and each slice chain counts into the top chain that
# passes through it.
TOP_PLACED_NETLIST := $(CHECKS)/nbldpc_top/placed.v

$(TOP_PLACED_NETLIST): $(TOP_PLACED) $(call content,$(TOP_STAMPS),scripts/write_netlist.tcl)
	test -f $(TOP_PLACED_DB) || { echo "FAIL placed netlist: $(TOP_PLACED_DB) is missing"; exit 1; }
	$(call write_netlist,$(TOP_PLACED_DB),$@)

top-scan-sim: $(TOP_PLACED_NETLIST) $(SLICE_PLACED_NETLIST) $(SCAN_BENCH) scripts/scan_chains.py
	mkdir -p $(CHECKS)/top_scan
	python3 scripts/scan_chains.py --top nbldpc_top --plusargs $(CHECKS)/top_scan/chains.f \
	    $(TOP_PLACED_NETLIST) $(SLICE_PLACED_NETLIST)
	$(call simulate,nbldpc_scan_tb,$(CHECKS)/top_scan/sim.log,+define+SCAN_TOP \
	    $(CELL_MODELS) $(EDGE_MODELS) $(CHANNEL_MODELS) $(TOP_PLACED_NETLIST) $(SLICE_PLACED_NETLIST) \
	    $(SCAN_BENCH) -f $(CHECKS)/top_scan/chains.f)
