# POWER SPLIT
# The workload's power at the typical corner by unit, clock-tree level and
# register group, from the sign-off's files by default. Given the sign-off's
# per-instance table, the split fails when its total is off by more than 0.5%.
POWER_DB ?= $(SIGNOFF_OUT)/layout/final.odb
POWER_SPEF ?= $(SIGNOFF_OUT)/parasitics/typ_1p20V_25C.spef
POWER_ACTIVITY ?= $(SIGNOFF_OUT)/activity/activity.tcl
POWER_PORTS ?= $(SIGNOFF_OUT)/power/ports.sdc
POWER_REFERENCE ?= $(SIGNOFF_OUT)/power/instances.tsv
POWER_DUTY ?=
POWER_OUT ?= build/power/split
POWER_BENCH ?= build/power/bench

# The clock-tree database with estimated parasitics, no sign-off table to
# agree with, and the data clock gates at their enable duty from the bench.
POWER_CTS_DB ?= $(DB)/4_2_cts_repair.odb
POWER_CTS_OUT ?= build/power/cts

.PHONY: power-split power-split-cts power-duty

power-split:
	@mkdir -p $(POWER_OUT)
	POWER_DB=$(abspath $(POWER_DB)) POWER_SPEF=$(if $(POWER_SPEF),$(abspath $(POWER_SPEF))) \
	  POWER_ACTIVITY=$(abspath $(POWER_ACTIVITY)) POWER_PORTS=$(abspath $(POWER_PORTS)) \
	  POWER_DUTY=$(if $(POWER_DUTY),$(abspath $(POWER_DUTY))) POWER_OUT=$(abspath $(POWER_OUT)) \
	  openroad -exit -no_init -no_splash -threads 1 scripts/power/split.tcl > $(POWER_OUT)/session.log 2>&1 \
	  || { tail -n 5 $(POWER_OUT)/session.log; echo "power split FAIL: the session did not finish"; exit 1; }
	python3 scripts/power/tables.py $(POWER_OUT)/cells.tsv --gates $(POWER_OUT)/gates.tsv --out $(POWER_OUT) \
	  $(if $(POWER_REFERENCE),--reference $(POWER_REFERENCE))

power-duty:
	@mkdir -p $(POWER_BENCH)
	BENCH_OUT=$(abspath $(POWER_BENCH)) BENCH_EXTRA=scripts/power/gate_duty_probe.sv scripts/bench.sh workload
	sed -nE 's/^- (.*\.u_duty_probe [0-9.]+)$$/\1/p' $(POWER_BENCH)/run_test_workload.log > $(POWER_BENCH)/duty.txt
	@echo "$$(wc -l < $(POWER_BENCH)/duty.txt) data clock gates in $(POWER_BENCH)/duty.txt"

power-split-cts: power-duty
	$(MAKE) --no-print-directory power-split POWER_DB=$(POWER_CTS_DB) POWER_SPEF= POWER_REFERENCE= \
	  POWER_DUTY=$(POWER_BENCH)/duty.txt POWER_OUT=$(POWER_CTS_OUT)
