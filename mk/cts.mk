# CLOCK TREE AND REPAIR
# The tree starts from the scan-stitched placement unless CTS_INPUT names
# another database.
CTS_INPUT ?= $(DB)/3_3_scan_stitch.odb
export LUPINE_CTS_INPUT := $(abspath $(CTS_INPUT))
CTS_DB := $(DB)/4_2_cts_repair.odb

$(STAMPS)/cts.sum: $(CTS_INPUT) flow/cts.tcl flow/queries.tcl flow/reports.tcl $(STAGE_TCL) $(SDC_PATH) FORCE
	+@STAMP_SETTINGS="$(call stamp_path,$(LUPINE_CTS_INPUT))" flow/stamp.sh $@ $(filter-out FORCE,$^)

$(DB)/4_1_cts.odb: $(STAMPS)/cts.sum
	$(call OPENROAD_STAGE,cts)

$(STAMPS)/cts_repair.sum: $(DB)/4_1_cts.odb flow/cts_repair.tcl flow/mirror.tcl flow/reports.tcl $(STAGE_TCL) $(SDC_PATH) FORCE
	+@flow/stamp.sh $@ $(filter-out FORCE,$^)

$(CTS_DB): $(STAMPS)/cts_repair.sum
	$(call OPENROAD_STAGE,cts_repair)

# CLOCK REPORT
# One session for each mode and corner. The target fails where a session
# misses a limit or does not finish.
# From the final layout once there is one, with the sign-off's extracted
# parasitics of each corner where its run has written them.
CLOCK_DB ?= $(if $(wildcard $(FINAL_DB)),$(FINAL_DB),$(CTS_DB))
CLOCK_SPEF_DIR ?= $(SIGNOFF_OUT)/parasitics
CLOCK_MODES ?= func shift capture
CLOCK_CORNERS ?= slow typ fast
CLOCK_DIR := $(FLOW_ABS)/reports/clock

.PHONY: cts cts-repair clock-report check-clock-report
cts: $(DB)/4_1_cts.odb
cts-repair: $(CTS_DB)

clock-report: $(CLOCK_DB)
	@mkdir -p $(CLOCK_DIR)
	@status=0; missed=0; sessions=""; \
	for mode in $(CLOCK_MODES); do \
	  for corner in $(CLOCK_CORNERS); do \
	    out=$(CLOCK_DIR)/$${mode}_$${corner}; \
	    spef=$$(ls $(CLOCK_SPEF_DIR)/$${corner}*.spef 2>/dev/null | head -1); \
	    CLOCK_DB=$(abspath $(CLOCK_DB)) CLOCK_MODE=$$mode CLOCK_CORNER=$$corner CLOCK_REPORT=$$out.txt CLOCK_SPEF=$$spef \
	      openroad -exit -no_init -threads $(NUM_CORES) scripts/clock_report.tcl > $$out.log 2>&1 || status=1; \
	    if tail -n 1 $$out.txt 2>/dev/null | grep -q "limits missed"; then \
	      grep -h "^MISS" $$out.txt; tail -n 1 $$out.txt; \
	      count=$$(tail -n 1 $$out.txt | sed -n 's/.*: \([0-9][0-9]*\) limits missed.*/\1/p'); \
	      if [ "$${count:-x}" != 0 ]; then missed=$$((missed + $${count:-1})); sessions="$$sessions $$mode/$$corner"; fi; \
	    else \
	      echo "clock report $$mode $$corner did not finish, see $$out.log"; status=1; sessions="$$sessions $$mode/$$corner"; \
	    fi; \
	  done; \
	done; \
	if [ $$status -eq 0 ] && [ -z "$$sessions" ]; then echo "clock_report PASS 0 limits missed in every mode and corner"; \
	else echo "clock_report FAIL $$missed limits missed, in$$sessions"; fi; \
	exit $$status

check-clock-report: $(CLOCK_DB)
	tests/clock_report.sh $(CLOCK_DB)

# DATA CLOCK GATE ENABLES
# Setup at slow and hold at fast of every data clock gate's enable, on the
# repaired clock-tree database unless GATE_TIMING_DB names another.
GATE_TIMING_DB ?= $(CTS_DB)
GATE_TIMING_REPORT ?= $(FLOW_ABS)/reports/gate_timing.txt

.PHONY: gate-timing
gate-timing:
	@mkdir -p $(dir $(GATE_TIMING_REPORT))
	GATE_TIMING_DB=$(abspath $(GATE_TIMING_DB)) GATE_TIMING_REPORT=$(abspath $(GATE_TIMING_REPORT)) \
	  openroad -exit -no_init -threads $(NUM_CORES) scripts/gate_timing.tcl 2>&1 | tee $(basename $(GATE_TIMING_REPORT)).log
