# ==============================================================
# decks.mk   extra DRC rules and the strict antenna deck
# ==============================================================

.PHONY: decks-extra antenna-strict antenna-strict-slice antenna-strict-top antenna-strict-fails

KLAYOUT ?= klayout

# --------------------------------------------------------------
# Kit's extra DRC rules on both levels
# --------------------------------------------------------------

EXTRA_RUNS     := build/signoff/extra_slice build/signoff/extra_top
EXTRA_VERDICT  := '"\(input_filename): \(.verdict), drc \(.checks.drc.status) in \(.checks.drc.seconds) s,\
                   \(.checks.drc.figures.drc_violations.value) markers,\
                   \(.checks.drc.items[] | select(.name == "deck") | .text)"'
EXTRA_LEFT_OUT := 'any(.checks.drc.notes[]; test("extra rules were not run")) | not'

# Both runs go to their end before either is judged. A top run that
# still notes the extra rules as not run must fail, because it has then
# checked no more than a release run does.
decks-extra:
	status=0; \
	$(SIGNOFF) run signoff/nbldpc_slice.toml --only drc --out build/signoff/extra_slice || status=1; \
	$(SIGNOFF) run signoff/nbldpc_top.extra.toml --only drc --out build/signoff/extra_top || status=1; \
	for run in $(EXTRA_RUNS); do \
	    jq -r $(EXTRA_VERDICT) $$run/report.json || status=1; \
	    jq -e $(EXTRA_LEFT_OUT) $$run/report.json > /dev/null \
	        || { echo "FAIL decks-extra: $$run/report.json does not show the extra rules run"; status=1; }; \
	done; \
	exit $$status

# --------------------------------------------------------------
# Strict antenna deck on both levels
# --------------------------------------------------------------

ANTENNA_DIR  := $(BUILD)/decks/antenna_strict
ANTENNA_DECK := $(ANTENNA_DIR)/antenna_strict.drc
ANTENNA_KIT  := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc
ANTENNA_BAD  := tests/cases/antenna_strict_over

$(ANTENNA_DECK): scripts/antenna_strict.py $(ANTENNA_KIT)
	$(PYTHON) scripts/antenna_strict.py deck --out $@

# Each level records its exit status and run time beside its report,
# and the summary judges them. Run with -j2 to check both at once.
ANTENNA_GDS_slice := $(SLICE_FINAL_GDS)
ANTENNA_GDS_top   := $(TOP_FINAL_GDS)

antenna-strict-slice antenna-strict-top: antenna-strict-%: $(ANTENNA_DECK)
	rm -f $(ANTENNA_DIR)/$*.lyrdb $(ANTENNA_DIR)/$*.log $(ANTENNA_DIR)/$*.run
	start=$$(date +%s); status=0; \
	$(KLAYOUT) -b -r $(ANTENNA_DECK) -rd input=$(ANTENNA_GDS_$*) -rd topcell=nbldpc_$* \
	    -rd report=$(ANTENNA_DIR)/$*.lyrdb > $(ANTENNA_DIR)/$*.log 2>&1 || status=$$?; \
	echo "status=$$status seconds=$$(( $$(date +%s) - start ))" > $(ANTENNA_DIR)/$*.run

antenna-strict: antenna-strict-slice antenna-strict-top
	$(PYTHON) scripts/antenna_strict.py summary \
	    --level nbldpc_slice=$(ANTENNA_DIR)/slice.lyrdb --level nbldpc_top=$(ANTENNA_DIR)/top.lyrdb

# One net at 95% of the Ant.b limit (190), which the kit's deck passes,
# must fail the summary.
antenna-strict-fails: scripts/antenna_strict.py $(ANTENNA_BAD)/top.lyrdb
	mkdir -p $(ANTENNA_DIR)
	if $(PYTHON) scripts/antenna_strict.py summary --level antenna_strict_over=$(ANTENNA_BAD)/top.lyrdb \
	    > $(ANTENNA_DIR)/fails.log 2>&1; then \
	    cat $(ANTENNA_DIR)/fails.log; echo "FAIL antenna-strict-fails: a net at 95% of the limit passed"; exit 1; \
	fi
	cat $(ANTENNA_DIR)/fails.log
	grep -q '^  1 markers at or above 90% of the Ant.b limit (180)$$' $(ANTENNA_DIR)/fails.log
	grep -q '^FAIL antenna strict antenna_strict_over$$' $(ANTENNA_DIR)/fails.log
	@echo "PASS antenna-strict-fails: the net at 95% of the limit was found"
