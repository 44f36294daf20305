# SCAN CHAINS
SCAN_DIR ?= build/scan
SCAN_ABS := $(abspath $(SCAN_DIR))
SCAN_DB := $(DB)/3_3_scan_stitch.odb
SCAN_CHAINS := $(SCAN_ABS)/chains.txt
STITCHED_NETLIST := $(SCAN_ABS)/lupine_chip_stitched.v
# The netlist simulations take the final netlist view and, for the chain
# order, the database that it was written from.
SIM_NETLIST ?= $(VIEWS_DIR)/lupine_chip.v
SIM_DB ?= $(DB)/6_1_eco.odb

$(STAMPS)/scan_stitch.sum: $(DB)/3_2_detail_place.odb flow/scan_stitch.tcl flow/reports.tcl $(STAGE_TCL) $(SDC_PATH) FORCE
	+@flow/stamp.sh $@ $(filter-out FORCE,$^)

$(SCAN_DB): $(STAMPS)/scan_stitch.sum
	$(call OPENROAD_STAGE,scan_stitch)

$(STAMPS)/stitched_netlist.sum: $(SCAN_DB) scripts/scan/write_netlist.tcl FORCE
	+@flow/stamp.sh $@ $(filter-out FORCE,$^)

$(STITCHED_NETLIST): $(STAMPS)/stitched_netlist.sum
	mkdir -p $(SCAN_ABS)
	NETLIST_DB=$(SCAN_DB) NETLIST_OUT=$@ openroad -exit -no_init scripts/scan/write_netlist.tcl > $(SCAN_ABS)/write_netlist.log 2>&1

# Chain lengths for the shift simulation, kept only when the check passes
$(STAMPS)/scan_chains.sum: $(SCAN_DB) scripts/scan/check_chains scripts/scan/check_chains.tcl flow/settings.tcl FORCE
	+@flow/stamp.sh $@ $(filter-out FORCE,$^)

$(SCAN_CHAINS): $(STAMPS)/scan_chains.sum
	mkdir -p $(SCAN_ABS)
	scripts/scan/check_chains $(SCAN_DB) $@.new
	mv $@.new $@

.PHONY: scan-stitch check-chains sim-shift sim-bist
scan-stitch: $(SCAN_DB)

check-chains: $(SCAN_DB) $(STITCHED_NETLIST)
	/usr/bin/time -f "check-chains elapsed %e s" tests/scan/check_chains.sh $(SCAN_DB) $(STITCHED_NETLIST) $(SCAN_ABS)/check_chains

sim-shift: $(SIM_NETLIST) $(SIM_DB)
	/usr/bin/time -f "sim-shift elapsed %e s" tests/scan/sim_shift.sh $(SIM_NETLIST) $(SIM_DB) $(SCAN_ABS)/sim_shift

sim-bist: $(SIM_NETLIST)
	/usr/bin/time -f "sim-bist elapsed %e s" tests/bist/sim_bist.sh $(SIM_NETLIST) $(SCAN_ABS)/sim_bist

# PINOUT
# doc/pinout.rst from the final database and the SDC view of each mode.
# HANDOFF_RUN names the run in its opening paragraph, e.g. "signoff-3 (commit abc1234)".
PINOUT ?= doc/pinout.rst
HANDOFF_RUN ?=
PINOUT_SDC := $(foreach mode,$(VIEW_MODES),$(VIEWS_DIR)/lupine_chip_$(mode).sdc)

.PHONY: pinout
pinout: $(DB)/6_1_eco.odb $(PINOUT_SDC) scripts/pinout.tcl flow/settings.tcl
	@mkdir -p $(dir $(PINOUT))
	PINOUT_DB=$< PINOUT_OUT=$(PINOUT) PINOUT_RUN="$(HANDOFF_RUN)" \
	  PINOUT_SDC="$(foreach mode,$(VIEW_MODES),$(mode) $(VIEWS_DIR)/lupine_chip_$(mode).sdc)" \
	  openroad -exit -no_init -threads 2 scripts/pinout.tcl

# The own check of make signoff: the same pinout, written into the checks folder,
# so that make signoff leaves the committed doc/pinout.rst (written with
# HANDOFF_RUN) as it is and the checkout clean.
.PHONY: check-pinout
check-pinout: PINOUT = $(CHECKS_DIR)/pinout.rst
check-pinout: pinout
