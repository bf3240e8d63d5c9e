# ==============================================================
# tools.mk   synthesis and layout tool commands
# ==============================================================

SYNTHESIS_TOOL ?= gatesyn
LAYOUT_TOOL    ?= /usr/local/bin/laypnr
TOOL_THREADS   ?= 8

# --------------------------------------------------------------
# Synthesis
# --------------------------------------------------------------

# $(call synthesize,TOP,OUT_DIR,SDC,LIBRARIES,SOURCES)
synthesize = $(SYNTHESIS_TOOL) tools/synth.tcl $(1) $(2) $(3) $(KIT_TECH_LEF) $(4) -- $(5) > $(2)/synth.log 2>&1 \
             || { tail -20 $(2)/synth.log; exit 1; }

# --------------------------------------------------------------
# Layout
# --------------------------------------------------------------

# The stock flow takes this in place of openroad.
FLOW_LAYOUT_EXE = $(LAYOUT_TOOL)

# $(call layout_script,SCRIPT,LOG)
layout_script = $(LAYOUT_TOOL) -no_init -threads $(TOOL_THREADS) -exit $(1) > $(2) 2>&1 \
                || { tail -30 $(2); exit 1; }

# --------------------------------------------------------------
# Hand-off read-back
# --------------------------------------------------------------

# laypnr warns (LPN-0068) that a netlist read without LEF is linked
# from Liberty alone, which the timing read-back does on purpose.
LAYOUT_EXPECTED_WARNINGS := LPN-0068
