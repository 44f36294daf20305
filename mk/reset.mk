# RESET REPORT
# Tree depth and recovery (slow) or removal (fast) slack of every reset net,
# one session a mode and a corner. From the final layout with the sign-off's
# parasitics once there is one, else from the detailed placement with
# estimated parasitics (RESET_SPEF_DIR= empty).
RESET_DB ?= $(if $(wildcard $(FINAL_DB)),$(FINAL_DB),$(DB)/3_2_detail_place.odb)
RESET_SPEF_DIR ?= $(if $(wildcard $(FINAL_DB)),$(SIGNOFF_OUT)/parasitics,)
RESET_MODES ?= func shift capture
RESET_CORNERS ?= slow fast
RESET_DIR := $(FLOW_ABS)/reports/reset

.PHONY: reset-report
reset-report:
	@mkdir -p $(RESET_DIR)
	@test -f "$(RESET_DB)" || { echo "reset_report FAIL no database $(RESET_DB)"; exit 1; }
	@status=0; stem=$$(basename $(RESET_DB) .odb); \
	for mode in $(RESET_MODES); do \
	  for corner in $(RESET_CORNERS); do \
	    out=$(RESET_DIR)/$${stem}_$${mode}_$${corner}; spef=""; \
	    if [ -n "$(RESET_SPEF_DIR)" ]; then \
	      spef=$$(ls $(RESET_SPEF_DIR)/$${corner}*.spef 2>/dev/null | head -1); \
	      [ -n "$$spef" ] || { echo "reset_report FAIL no $$corner parasitics in $(RESET_SPEF_DIR)"; status=1; continue; }; \
	    fi; \
	    RESET_DB=$(abspath $(RESET_DB)) RESET_MODE=$$mode RESET_CORNER=$$corner RESET_REPORT=$$out.txt RESET_SPEF=$$spef \
	      openroad -exit -no_init -threads $(NUM_CORES) scripts/reset_report.tcl > $$out.log 2>&1 || status=1; \
	    if grep -q "^reset_report \(PASS\|FAIL\) " $$out.txt 2>/dev/null; then \
	      grep -h "^MISS" $$out.txt | head -20; grep "^reset_report" $$out.txt; \
	      grep -q "^reset_report FAIL" $$out.txt && status=1; \
	    else \
	      echo "reset report $$mode $$corner did not finish, see $$out.log"; status=1; \
	    fi; \
	  done; \
	done; \
	if [ $$status -eq 0 ]; then echo "reset_report PASS $$stem: every mode and corner"; \
	else echo "reset_report FAIL $$stem: see $(RESET_DIR)"; fi; \
	exit $$status
