# ROUTING, FILL, ECO, GDS AND VIEWS
# Routing starts from the clock-tree database: CTS_DB if the clock-tree targets
# name it, else the last 4_* database on disk, else the scan-stitched or the
# detailed placement.
ROUTE_INPUT ?= $(firstword $(CTS_DB) $(lastword $(sort $(wildcard $(DB)/4_*.odb))) \
  $(wildcard $(DB)/3_3_scan_stitch.odb) $(DB)/3_2_detail_place.odb)
export LUPINE_ROUTE_INPUT = $(abspath $(ROUTE_INPUT))
export LUPINE_CLOCK_TREE = $(if $(filter 4_%,$(notdir $(ROUTE_INPUT))),1,0)

ECO_DIR := $(FLOW_ABS)/eco
GDS_DIR := $(FLOW_ABS)/gds
VIEWS_DIR := $(FLOW_ABS)/views
export LUPINE_ECO_DIR := $(ECO_DIR)

# ROUTING STAGES
$(STAMPS)/global_route.sum: $(ROUTE_INPUT) flow/global_route.tcl flow/macro_diodes.tcl flow/reports.tcl $(STAGE_TCL) $(SDC_PATH) FORCE
	+@STAMP_SETTINGS="$(call stamp_path,$(LUPINE_ROUTE_INPUT)) $(LUPINE_CLOCK_TREE)" flow/stamp.sh $@ $(filter-out FORCE,$^)

$(DB)/5_1_global_route.odb: $(STAMPS)/global_route.sum
	mkdir -p $(DB) $(LOGS)
	$(call OPENROAD_STAGE,global_route)

$(STAMPS)/detail_route.sum: $(DB)/5_1_global_route.odb flow/detail_route.tcl $(STAGE_TCL) FORCE
	+@flow/stamp.sh $@ $(filter-out FORCE,$^)

$(DB)/5_2_detail_route.odb: $(STAMPS)/detail_route.sum
	$(call OPENROAD_STAGE,detail_route)

$(STAMPS)/finish.sum: $(DB)/5_2_detail_route.odb flow/finish.tcl $(STAGE_TCL) FORCE
	+@flow/stamp.sh $@ $(filter-out FORCE,$^)

$(DB)/5_3_fill.odb: $(STAMPS)/finish.sum
	$(call OPENROAD_STAGE,finish)

# ECO
# The clock trim runs first, on the parasitics of the filled database, and is
# routed (6_0_eco_clock); the ECO judges it on a new extraction of that
# database and repairs timing there. Parasitics come from sessions of their
# own, one a corner, since extraction drops the router's patches from its
# database.
VIEW_SESSION = /usr/bin/time -f "STAGE $(1) elapsed %e s peak %M kB" \
	openroad -exit -no_init -threads $(NUM_CORES) flow/views.tcl 2>&1 | tee $(LOGS)/$(1).log

$(STAMPS)/eco_fill_parasitics.sum: $(DB)/5_3_fill.odb flow/views.tcl $(STAGE_TCL) FORCE
	+@flow/stamp.sh $@ $(filter-out FORCE,$^)

$(ECO_DIR)/fill/lupine_chip_%.spef: $(STAMPS)/eco_fill_parasitics.sum
	mkdir -p $(ECO_DIR)/fill
	LUPINE_VIEW_DB=$(DB)/5_3_fill.odb LUPINE_VIEW_DIR=$(ECO_DIR)/fill LUPINE_VIEW_CORNER=$* \
	  $(call VIEW_SESSION,eco_fill_parasitics_$*)

$(STAMPS)/eco_clock_stage.sum: $(DB)/5_3_fill.odb $(ECO_DIR)/fill/lupine_chip_slow.spef $(ECO_DIR)/fill/lupine_chip_fast.spef \
    flow/eco_clock_stage.tcl flow/eco_clock.tcl flow/eco_targeted.tcl flow/macro_diodes.tcl flow/queries.tcl flow/reports.tcl flow/views.tcl \
    $(STAGE_TCL) $(SDC_PATH) FORCE
	+@STAMP_SETTINGS="$(LUPINE_CLOCK_TREE)" flow/stamp.sh $@ $(filter-out FORCE,$^)

$(DB)/6_0_eco_clock.odb: $(STAMPS)/eco_clock_stage.sum
	$(call OPENROAD_STAGE,eco_clock_stage)

$(STAMPS)/eco_parasitics.sum: $(DB)/6_0_eco_clock.odb flow/views.tcl $(STAGE_TCL) FORCE
	+@flow/stamp.sh $@ $(filter-out FORCE,$^)

$(ECO_DIR)/lupine_chip_%.spef: $(STAMPS)/eco_parasitics.sum
	mkdir -p $(ECO_DIR)
	LUPINE_VIEW_DB=$(DB)/6_0_eco_clock.odb LUPINE_VIEW_DIR=$(ECO_DIR) LUPINE_VIEW_CORNER=$* \
	  $(call VIEW_SESSION,eco_parasitics_$*)

# Hold endpoints of the test modes, one session a mode and a corner, for the
# ECO: hold_MODE_CORNER.txt.
ECO_TEST_LISTS := $(foreach mode,shift capture,$(foreach corner,slow fast,$(ECO_DIR)/hold_$(mode)_$(corner).txt))
$(STAMPS)/eco_endpoints.sum: $(DB)/6_0_eco_clock.odb $(ECO_DIR)/lupine_chip_slow.spef $(ECO_DIR)/lupine_chip_fast.spef \
    flow/eco_endpoints.tcl flow/eco_targeted.tcl $(STAGE_TCL) constraints/shift.sdc constraints/capture.sdc FORCE
	+@flow/stamp.sh $@ $(filter-out FORCE,$^)

$(ECO_TEST_LISTS): $(STAMPS)/eco_endpoints.sum
	mode_corner=$$(basename $@ .txt); mode_corner=$${mode_corner#hold_}; \
	LUPINE_VIEW_DB=$(DB)/6_0_eco_clock.odb LUPINE_SDC=$(abspath constraints)/$${mode_corner%_*}.sdc \
	  LUPINE_ECO_CORNER=$${mode_corner##*_} LUPINE_ENDPOINTS=$@ \
	  /usr/bin/time -f "STAGE eco_endpoints_$${mode_corner} elapsed %e s peak %M kB" \
	  openroad -exit -no_init -threads $(NUM_CORES) flow/eco_endpoints.tcl 2>&1 | tee $(LOGS)/eco_endpoints_$${mode_corner}.log
	test -f $@

$(STAMPS)/eco.sum: $(DB)/6_0_eco_clock.odb $(ECO_DIR)/lupine_chip_slow.spef $(ECO_DIR)/lupine_chip_fast.spef \
    $(ECO_TEST_LISTS) \
    flow/eco.tcl flow/eco_targeted.tcl flow/eco_clock.tcl flow/macro_diodes.tcl flow/queries.tcl flow/reports.tcl $(STAGE_TCL) $(SDC_PATH) FORCE
	+@STAMP_SETTINGS="$(LUPINE_CLOCK_TREE)" flow/stamp.sh $@ $(filter-out FORCE,$^)

$(DB)/6_1_eco.odb: $(STAMPS)/eco.sum
	$(call OPENROAD_STAGE,eco)

# GDS
# The seal ring is the kit's, drawn for the die of the final DEF. Stream-out,
# seal ring and fill then go into the top cell in one run of flow/gds.py.
KIT_KLAYOUT := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
GDS_PYTHON ?= $(or $(PYTHON_EXE),python3)
FINAL_GDS_FILE := $(GDS_DIR)/lupine_chip.gds
GDS_ALLOW_EMPTY := RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)

$(STAMPS)/gds.sum: $(DB)/6_1_eco.odb flow/gds.py FORCE
	+@flow/stamp.sh $@ $(filter-out FORCE,$^)

$(GDS_DIR)/sealring.gds: $(STAMPS)/gds.sum
	mkdir -p $(GDS_DIR) $(LOGS) $(FLOW_ABS)/reports
	read -r width height <<< "$$(awk '/^DIEAREA/ {print $$7 / 1000, $$8 / 1000; exit}' $(DB)/6_1_eco.def)"; \
	PDK=ihp-sg13g2 KLAYOUT_PATH=$(KIT_KLAYOUT) klayout -n sg13g2 -zz -r $(KIT_KLAYOUT)/tech/scripts/sealring.py \
	  -rd width=$$width -rd height=$$height -rd output=$@ 2>&1 | tee $(LOGS)/sealring.log
	test -s $@

$(FINAL_GDS_FILE): $(STAMPS)/gds.sum $(GDS_DIR)/sealring.gds
	/usr/bin/time -f "STAGE gds elapsed %e s peak %M kB" $(GDS_PYTHON) flow/gds.py \
	  --def $(DB)/6_1_eco.def --top $(DESIGN_NAME) --seal $(GDS_DIR)/sealring.gds \
	  --row-y "$$(awk '/^ROW/ {print $$5 / 1000; exit}' $(DB)/6_1_eco.def)" \
	  --tech $(PLATFORM_DIR)/sg13g2.lyt --map $(PLATFORM_DIR)/sg13g2.map \
	  --lef $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(ADDITIONAL_LEFS) \
	  --gds $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(ADDITIONAL_GDS) \
	  --allow-empty '$(GDS_ALLOW_EMPTY)' --threads $(NUM_CORES) \
	  --report $(FLOW_ABS)/reports/gds.txt --out $@.part 2>&1 | tee $(LOGS)/gds.log
	mv $@.part $@

# VIEWS
# Liberty and SPEF one corner a session, the SDC one mode a session, then the
# abstract and the netlists without and with supply pins.
VIEW_CORNERS := slow typ fast
VIEW_MODES := func shift capture
VIEW_FILES := $(VIEWS_DIR)/lupine_chip.gds $(VIEWS_DIR)/lupine_chip.lef $(VIEWS_DIR)/lupine_chip.v \
  $(VIEWS_DIR)/lupine_chip_pg.v \
  $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/lupine_chip_$(corner).lib $(VIEWS_DIR)/lupine_chip_$(corner).spef) \
  $(foreach mode,$(VIEW_MODES),$(VIEWS_DIR)/lupine_chip_$(mode).sdc)

$(STAMPS)/views_corners.sum: $(DB)/6_1_eco.odb flow/views.tcl $(STAGE_TCL) $(SDC_PATH) FORCE
	+@flow/stamp.sh $@ $(filter-out FORCE,$^)

$(STAMPS)/views_modes.sum: $(DB)/6_1_eco.odb flow/views.tcl $(STAGE_TCL) $(foreach mode,$(VIEW_MODES),constraints/$(mode).sdc) FORCE
	+@flow/stamp.sh $@ $(filter-out FORCE,$^)

$(STAMPS)/views_abstract.sum: $(DB)/6_1_eco.odb flow/views.tcl $(STAGE_TCL) FORCE
	+@flow/stamp.sh $@ $(filter-out FORCE,$^)

$(VIEWS_DIR)/lupine_chip_%.lib $(VIEWS_DIR)/lupine_chip_%.spef: $(STAMPS)/views_corners.sum
	mkdir -p $(VIEWS_DIR) $(LOGS)
	LUPINE_VIEW_DB=$(DB)/6_1_eco.odb LUPINE_VIEW_DIR=$(VIEWS_DIR) LUPINE_VIEW_CORNER=$* LUPINE_VIEW_LIBERTY=1 \
	  $(call VIEW_SESSION,views_$*)

$(VIEWS_DIR)/lupine_chip_%.sdc: $(STAMPS)/views_modes.sum
	mkdir -p $(VIEWS_DIR) $(LOGS)
	LUPINE_VIEW_DB=$(DB)/6_1_eco.odb LUPINE_VIEW_DIR=$(VIEWS_DIR) LUPINE_VIEW_MODE=$* LUPINE_SDC=$(abspath constraints/$*.sdc) \
	  $(call VIEW_SESSION,views_$*)

$(VIEWS_DIR)/lupine_chip.lef $(VIEWS_DIR)/lupine_chip.v $(VIEWS_DIR)/lupine_chip_pg.v &: $(STAMPS)/views_abstract.sum
	mkdir -p $(VIEWS_DIR) $(LOGS)
	LUPINE_VIEW_DB=$(DB)/6_1_eco.odb LUPINE_VIEW_DIR=$(VIEWS_DIR) $(call VIEW_SESSION,views_abstract)

$(VIEWS_DIR)/lupine_chip.gds: $(FINAL_GDS_FILE)
	mkdir -p $(VIEWS_DIR)
	cp $< $@

.PHONY: route finish eco-clock eco gds views
route: $(DB)/5_2_detail_route.odb
finish: $(DB)/5_3_fill.odb
eco-clock: $(DB)/6_0_eco_clock.odb
eco: $(DB)/6_1_eco.odb
gds: $(FINAL_GDS_FILE)
views: $(VIEW_FILES)
