SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DEFAULT_GOAL := help

FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
export FLOW_HOME PDK_ROOT

.PHONY: help
help:
	@echo "make synth        ORFS synthesis of lupine_chip"
	@echo "make floorplan    die, pad ring, macros, scan flops and power grid"
	@echo "make place        global and detailed placement with timing and area reports"
	@echo "make ci-flow      synthesis to global placement with the CI checks"
	@echo "make check-floorplan  the floor-plan check on good and faulty copies"

# PHYSICAL FLOW
NUM_CORES ?= 8
FLOW_DIR ?= build/flow
FLOW_SDC ?= constraints/func.sdc
FLOW_RTL ?=

DESIGN_CONFIG := $(CURDIR)/flow/config.mk
include flow/config.mk

FLOW_ABS := $(abspath $(FLOW_DIR))
ORFS_RESULTS := $(FLOW_ABS)/results/ihp-sg13g2/lupine/base
DB := $(FLOW_ABS)/db
STAMPS := $(FLOW_ABS)/stamps
LOGS := $(FLOW_ABS)/logs
SDC_PATH := $(abspath $(FLOW_SDC))
export LUPINE_FLOW_DIR := $(FLOW_ABS)
export LUPINE_SDC := $(SDC_PATH)
export NUM_CORES
export QT_QPA_PLATFORM := offscreen
export SYNTH_DB := $(ORFS_RESULTS)/1_synth.odb

ifneq ($(FLOW_RTL),)
VERILOG_FILES := $(abspath $(FLOW_RTL))
endif

ORFS := $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(DESIGN_CONFIG) \
	WORK_HOME=$(FLOW_ABS) NUM_CORES=$(NUM_CORES) VERILOG_FILES="$(VERILOG_FILES)" \
	SDC_FILE=$(SDC_PATH)

# Each stage is an OpenROAD session that reads the database of the stage before.
# Its stamp holds the checksums of its inputs, so a stage reruns only when the
# content of a script, a setting or the database before it has changed, not
# when a new checkout gives the scripts new dates. Paths in a stamp's settings
# are relative (FLOW/ for the build folder), so that a checkout can move with
# its build. Stamp recipes carry '+', so that make -n runs them and lists only
# what a build would redo.
stamp_path = $(patsubst $(CURDIR)/%,%,$(patsubst $(FLOW_ABS)/%,FLOW/%,$(1)))
STAGE_TCL := flow/common.tcl flow/settings.tcl flow/rc.tcl
OPENROAD_STAGE = /usr/bin/time -f "STAGE $(1) elapsed %e s peak %M kB" \
	openroad -exit -no_init -threads $(NUM_CORES) flow/$(1).tcl 2>&1 | tee $(LOGS)/$(1).log

.PHONY: FORCE
FORCE:

$(STAMPS)/synth.sum: $(VERILOG_FILES) $(SDC_PATH) flow/config.mk FORCE
	+@STAMP_SETTINGS="$(call stamp_path,$(VERILOG_FILES))" flow/stamp.sh $@ $(filter-out FORCE,$^)

$(SYNTH_DB): $(STAMPS)/synth.sum
	rm -f $(ORFS_RESULTS)/1_*
	mkdir -p $(LOGS)
	/usr/bin/time -f "STAGE synth elapsed %e s peak %M kB" $(ORFS) synth 2>&1 | tee $(LOGS)/synth.log

$(STAMPS)/floorplan.sum: $(SYNTH_DB) flow/floorplan.tcl flow/macro_diodes.tcl flow/reports.tcl $(STAGE_TCL) $(SDC_PATH) FORCE
	+@flow/stamp.sh $@ $(filter-out FORCE,$^)

$(DB)/2_1_floorplan.odb: $(STAMPS)/floorplan.sum
	mkdir -p $(DB) $(LOGS)
	$(call OPENROAD_STAGE,floorplan)

$(STAMPS)/scan_replace.sum: $(DB)/2_1_floorplan.odb flow/scan_replace.tcl $(STAGE_TCL) $(SDC_PATH) FORCE
	+@flow/stamp.sh $@ $(filter-out FORCE,$^)

$(DB)/2_2_scan_replace.odb: $(STAMPS)/scan_replace.sum
	$(call OPENROAD_STAGE,scan_replace)

$(STAMPS)/pdn.sum: $(DB)/2_2_scan_replace.odb flow/pdn.tcl $(STAGE_TCL) FORCE
	+@flow/stamp.sh $@ $(filter-out FORCE,$^)

$(DB)/2_3_pdn.odb: $(STAMPS)/pdn.sum
	$(call OPENROAD_STAGE,pdn)

$(STAMPS)/global_place.sum: $(DB)/2_3_pdn.odb flow/global_place.tcl flow/reset_tree.tcl flow/queries.tcl $(STAGE_TCL) $(SDC_PATH) FORCE
	+@flow/stamp.sh $@ $(filter-out FORCE,$^)

$(DB)/3_1_global_place.odb: $(STAMPS)/global_place.sum
	$(call OPENROAD_STAGE,global_place)

$(STAMPS)/detail_place.sum: $(DB)/3_1_global_place.odb flow/detail_place.tcl flow/reports.tcl $(STAGE_TCL) $(SDC_PATH) FORCE
	+@flow/stamp.sh $@ $(filter-out FORCE,$^)

$(DB)/3_2_detail_place.odb: $(STAMPS)/detail_place.sum
	$(call OPENROAD_STAGE,detail_place)

$(STAMPS)/place_picture.sum: $(DB)/3_2_detail_place.odb flow/picture.tcl FORCE
	+@flow/stamp.sh $@ $(filter-out FORCE,$^)

$(FLOW_ABS)/reports/place.png: $(STAMPS)/place_picture.sum
	rm -f $@
	openroad -gui -no_splash -exit flow/picture.tcl > $(LOGS)/picture.log 2>&1
	test -s $@

.PHONY: synth floorplan place ci-flow check-floorplan clean-flow
synth: $(SYNTH_DB)
floorplan: $(DB)/2_3_pdn.odb
place: $(DB)/3_2_detail_place.odb $(FLOW_ABS)/reports/place.png

# CI gate
ci-flow: $(DB)/3_1_global_place.odb
	$(call OPENROAD_STAGE,ci_checks)
	openroad -exit -no_init -db $(DB)/3_1_global_place.odb scripts/check_floorplan.tcl 2>&1 | tee $(LOGS)/check_floorplan.log

check-floorplan: $(DB)/3_1_global_place.odb
	tests/check_floorplan.sh $(DB)/3_1_global_place.odb

clean-flow:
	rm -rf $(FLOW_ABS)

# LATER STAGES AND CHECKS
# Each stage group keeps its targets in a file of its own under mk/.
include $(sort $(wildcard mk/*.mk))
