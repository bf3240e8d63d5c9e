# ==============================================================
# masks.mk   base and metal layers of a changed top GDS
# ==============================================================

.PHONY: masks masks-fails

OWN_CHECKS ?= build/own_checks

# --------------------------------------------------------------
# Layers of the changed top against the released base
# --------------------------------------------------------------

MASK_BASE_GDS ?= $(TOP_FINAL_GDS)
MASK_NEW_GDS  ?= $(TOP_METAL_GDS)
MASK_DIR      := $(OWN_CHECKS)/masks

masks: scripts/gds_layers.py $(MASK_BASE_GDS) $(MASK_NEW_GDS)
	mkdir -p $(MASK_DIR)
	status=0; \
	python3 scripts/gds_layers.py --base $(MASK_BASE_GDS) --new $(MASK_NEW_GDS) --list $(MASK_DIR)/mask_list.tsv \
	    > $(MASK_DIR)/run.log 2>&1 || status=1; \
	grep -h -E '^(PASS|FAIL) ' $(MASK_DIR)/run.log || { tail -5 $(MASK_DIR)/run.log; status=1; }; \
	exit $$status

# --------------------------------------------------------------
# Failing case
# --------------------------------------------------------------

# A copy of the base with one logic cell of the top moved 4.8 um must
# fail, naming that instance and its contacts.
MASK_FAIL_DIR := $(OWN_CHECKS)/masks_fails

masks-fails: scripts/gds_layers.py tests/cases/gds_cell_moved/move_cell.py $(MASK_BASE_GDS)
	mkdir -p $(MASK_FAIL_DIR)
	python3 tests/cases/gds_cell_moved/move_cell.py $(MASK_BASE_GDS) $(MASK_FAIL_DIR)/cell_moved.gds \
	    > $(MASK_FAIL_DIR)/build.log 2>&1
	if python3 scripts/gds_layers.py --base $(MASK_BASE_GDS) --new $(MASK_FAIL_DIR)/cell_moved.gds \
	    --list $(MASK_FAIL_DIR)/mask_list.tsv > $(MASK_FAIL_DIR)/run.log 2>&1; then \
	    echo "FAIL masks-fails: the moved cell passed"; exit 1; \
	fi
	moved=$$(sed -n 's/^moved \([^ ]*\) \([^ ]*\) in \([^ ]*\) \(from .*\)$$/instance \1 (\2) in \3 moved \4/p' \
	    $(MASK_FAIL_DIR)/build.log); \
	test -n "$$moved" && grep -h '^FAIL gds layers: .*Cont\.drawing' $(MASK_FAIL_DIR)/run.log | grep -F "by $$moved"
	awk -F '\t' '$$1 == "Cont.drawing" && $$4 == "changed" { found = 1 } END { exit !found }' \
	    $(MASK_FAIL_DIR)/mask_list.tsv
	@echo "PASS masks-fails: the moved cell was found"
