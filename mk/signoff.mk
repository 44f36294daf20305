# SIGN-OFF
# make signoff builds every stage in order, runs the sign-off and our own
# checks, and ends with one table. A stage that fails, or has no target yet,
# stops the build, and every check that needs it is then failed as not run.
# The stages rebuild on the content of their inputs, so make clean-flow first
# forces a run from nothing.
SIGNOFF_STAGES ?= synth floorplan place scan-stitch cts route finish eco gds views
SIGNOFF_CORES ?= $(NUM_CORES)
SIGNOFF_OUT ?= build/signoff/lupine
CHECKS_DIR := build/checks
CHECK_THREADS ?= 2
PYTHON_EXE ?= python3

# Files that the sign-off judges, from the [files] section of its configuration
signoff_file = $(shell python3 -c 'import sys, tomllib; print(tomllib.load(open("signoff/lupine.toml", "rb")).get("files", {}).get(sys.argv[1], ""))' $(1))
FINAL_DB ?= $(call signoff_file,odb)
FINAL_GDS ?= $(call signoff_file,gds)
START_DB ?= $(DB)/2_1_floorplan.odb
IR_DB ?= $(FINAL_DB)
ACTIVITY ?= $(SIGNOFF_OUT)/activity/activity.tcl
SPEF ?= $(firstword $(wildcard $(SIGNOFF_OUT)/parasitics/typ*.spef))

CHECK_OPENROAD = openroad -exit -no_init -threads $(CHECK_THREADS)
need_file = test -f "$(1)" || { echo "$(2) FAIL no file '$(1)' (the final files are those of [files] in signoff/lupine.toml)"; exit 1; }

.PHONY: signoff signoff-run test-checks
.PHONY: check-hold-synth check-hold-final check-hold-fix-cts check-hold-fix-final check-utilization check-sources check-ir-shift check-ir-workload check-tm2 check-antenna-gds check-signal-layers check-scan-enable

signoff:
	MAKE="$(MAKE)" SIGNOFF_STAGES="$(SIGNOFF_STAGES)" SIGNOFF_OUT="$(SIGNOFF_OUT)" scripts/checks/signoff.sh

# SIGNOFF_ARGS=--record renews runs/signoff.csv from the run.
SIGNOFF_ARGS ?=
signoff-run:
	signoff run signoff/lupine.toml -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT) $(SIGNOFF_ARGS)

# OWN CHECKS
check-hold-synth:
	@mkdir -p $(CHECKS_DIR)
	@$(call need_file,$(SYNTH_DB),hold_share)
	$(CHECK_OPENROAD) -db $(SYNTH_DB) scripts/checks/hold_share.tcl 2>&1 | tee $(CHECKS_DIR)/hold_share_synth.log

check-hold-final:
	@mkdir -p $(CHECKS_DIR)
	@$(call need_file,$(FINAL_DB),hold_share)
	$(CHECK_OPENROAD) -db $(FINAL_DB) scripts/checks/hold_share.tcl 2>&1 | tee $(CHECKS_DIR)/hold_share_final.log

# Hold-fixing cells, by the lists that the hold repairs write: after the
# clock-tree repair on its database, and all of them on the final database
HOLD_CELL_DIR := $(FLOW_ABS)/reports
HOLD_LISTS_FINAL := $(foreach stage,cts_repair global_route eco,$(HOLD_CELL_DIR)/hold_cells_$(stage).txt)
check-hold-fix-cts:
	@mkdir -p $(CHECKS_DIR)
	@$(call need_file,$(CTS_DB),hold_fix_share)
	HOLD_LISTS="$(HOLD_CELL_DIR)/hold_cells_cts_repair.txt" \
	  $(CHECK_OPENROAD) -db $(CTS_DB) scripts/checks/hold_fix_share.tcl 2>&1 | tee $(CHECKS_DIR)/hold_fix_cts.log

check-hold-fix-final:
	@mkdir -p $(CHECKS_DIR)
	@$(call need_file,$(FINAL_DB),hold_fix_share)
	HOLD_LISTS="$(HOLD_LISTS_FINAL)" \
	  $(CHECK_OPENROAD) -db $(FINAL_DB) scripts/checks/hold_fix_share.tcl 2>&1 | tee $(CHECKS_DIR)/hold_fix_final.log

check-utilization:
	@mkdir -p $(CHECKS_DIR)
	@$(call need_file,$(FINAL_DB),utilization)
	@$(call need_file,$(START_DB),utilization)
	START_DB=$(START_DB) $(CHECK_OPENROAD) -db $(FINAL_DB) scripts/checks/utilization.tcl 2>&1 | tee $(CHECKS_DIR)/utilization.log

check-sources:
	@mkdir -p $(CHECKS_DIR)
	@$(call need_file,$(FINAL_DB),power_sources)
	$(CHECK_OPENROAD) -db $(FINAL_DB) scripts/checks/supply_sources.tcl > $(CHECKS_DIR)/supply_sources.txt 2>&1
	python3 scripts/checks/power_sources.py signoff/lupine.toml $(CHECKS_DIR)/supply_sources.txt 2>&1 | tee $(CHECKS_DIR)/power_sources.log

check-ir-shift:
	@mkdir -p $(CHECKS_DIR)/ir_shift
	@$(call need_file,$(IR_DB),ir_shift)
	IR_LOAD=shift IR_OUT=$(CHECKS_DIR)/ir_shift SPEF=$(SPEF) \
	  $(CHECK_OPENROAD) -db $(IR_DB) scripts/checks/ir_drop.tcl 2>&1 | tee $(CHECKS_DIR)/ir_shift.log

check-ir-workload:
	@mkdir -p $(CHECKS_DIR)/ir_workload
	@$(call need_file,$(IR_DB),ir_workload)
	@$(call need_file,$(ACTIVITY),ir_workload)
	IR_LOAD=workload IR_OUT=$(CHECKS_DIR)/ir_workload SPEF=$(SPEF) ACTIVITY=$(ACTIVITY) \
	  $(CHECK_OPENROAD) -db $(IR_DB) scripts/checks/ir_drop.tcl 2>&1 | tee $(CHECKS_DIR)/ir_workload.log

check-tm2:
	@mkdir -p $(CHECKS_DIR)
	@$(call need_file,$(FINAL_GDS),tm2_spacing)
	$(PYTHON_EXE) scripts/checks/tm2_spacing.py $(FINAL_GDS) $(DESIGN_NAME) 2>&1 | tee $(CHECKS_DIR)/tm2_spacing.log

# The kit's antenna rules on the GDS, macros' own wires and gates included,
# with diodes counted only from the metal that joins them: over half an hour
ANTENNA_THREADS ?= 8
check-antenna-gds:
	@mkdir -p $(CHECKS_DIR)
	@$(call need_file,$(FINAL_GDS),antenna_gds)
	CHECK_THREADS=$(ANTENNA_THREADS) scripts/checks/antenna_gds.sh $(FINAL_GDS) $(DESIGN_NAME) $(CHECKS_DIR)/antenna_gds 2>&1 | tee $(CHECKS_DIR)/antenna_gds.log

check-signal-layers:
	@mkdir -p $(CHECKS_DIR)
	@$(call need_file,$(FINAL_DB),signal_layers)
	SIGNAL_LAYERS_DB=$(FINAL_DB) openroad -python -exit scripts/checks/signal_layers.py 2>&1 | tee $(CHECKS_DIR)/signal_layers.log

check-scan-enable:
	@mkdir -p $(CHECKS_DIR)
	@$(call need_file,$(FINAL_DB),scan_enable)
	$(CHECK_OPENROAD) -db $(FINAL_DB) scripts/checks/scan_enable.tcl 2>&1 | tee $(CHECKS_DIR)/scan_enable.log

# Each own check against its planted faults
test-checks:
	HOLD_LISTS="$(HOLD_LISTS_FINAL)" SYNTH_DB=$(SYNTH_DB) START_DB=$(START_DB) LAYOUT_DB=$(or $(FINAL_DB),$(DB)/3_2_detail_place.odb) ROUTED_DB=$(FINAL_DB) \
	  CHECK_THREADS=$(CHECK_THREADS) PYTHON_EXE=$(PYTHON_EXE) tests/own_checks.sh

# Nets over LONG_MIN_UM on timed paths, from a routed database and its
# extracted parasitics (review aid for the closure; not a sign-off check).
LONG_MODE ?= func
LONG_CORNER ?= slow
LONG_MIN_UM ?= 1000
LONG_SPEF ?= $(SIGNOFF_OUT)/parasitics/slow_1p08V_125C.spef
.PHONY: long-nets
long-nets:
	@mkdir -p $(CHECKS_DIR)
	@$(call need_file,$(FINAL_DB),long_nets)
	openroad -exit -no_init -python scripts/net_lengths.py $(FINAL_DB) $(LONG_MIN_UM) $(CHECKS_DIR)/long_nets.lengths
	LONG_LENGTHS=$(CHECKS_DIR)/long_nets.lengths LONG_DB=$(FINAL_DB) LONG_SPEF=$(LONG_SPEF) LONG_MODE=$(LONG_MODE) LONG_CORNER=$(LONG_CORNER) \
	  LONG_MIN_UM=$(LONG_MIN_UM) LONG_OUT=$(CHECKS_DIR)/long_nets_$(LONG_MODE)_$(LONG_CORNER).txt \
	  $(CHECK_OPENROAD) scripts/long_nets.tcl 2>&1 | tail -20

# Resizer parasitics against the sign-off's extraction (run record rc-1): the
# routed database first, then its global routes with the platform's RC and with
# flow/rc.tcl. Not a sign-off check.
RC_DIR := build/rc
.PHONY: rc-correlation
rc-correlation:
	@mkdir -p $(RC_DIR)
	@$(call need_file,$(FINAL_DB),rc_correlation)
	RC_STAGE=routed RC_DB=$(FINAL_DB) RC_SPEF=$(LONG_SPEF) RC_OUT=$(RC_DIR)/routed.txt $(CHECK_OPENROAD) scripts/rc_correlation.tcl
	RC_STAGE=global RC_DB=$(DB)/5_1_global_route.odb RC_TABLE=$(RC_DIR)/routed.txt RC_OUT=$(RC_DIR)/global_platform.txt $(CHECK_OPENROAD) scripts/rc_correlation.tcl
	RC_STAGE=global RC_LAYER_RC=flow/rc.tcl RC_DB=$(DB)/5_1_global_route.odb RC_TABLE=$(RC_DIR)/routed.txt RC_OUT=$(RC_DIR)/global_rc.txt $(CHECK_OPENROAD) scripts/rc_correlation.tcl
