# RUN RECORD TABLES
# Before-and-after tables of two sign-off runs. The power split, own check
# logs and flow reports of each run are optional, and a side without them
# prints -- in their rows.
BEFORE ?=
AFTER ?=
BEFORE_NAME ?=
AFTER_NAME ?=
BEFORE_POWER ?=
AFTER_POWER ?=
BEFORE_CHECKS ?=
AFTER_CHECKS ?=
BEFORE_REPORTS ?=
AFTER_REPORTS ?=
RECORD_GROUPS ?= 20
RECORD_OUT ?= build/record/compare.rst

record_option = $(if $(2),--$(1) $(2))

.PHONY: record-compare
record-compare:
	@test -n "$(BEFORE)" -a -n "$(AFTER)" || { echo "record_compare FAIL give BEFORE and AFTER, two sign-off output folders"; exit 1; }
	@mkdir -p $(dir $(RECORD_OUT))
	python3 scripts/record/compare.py $(BEFORE) $(AFTER) --groups $(RECORD_GROUPS) --out $(RECORD_OUT) \
	  $(call record_option,before-name,$(BEFORE_NAME)) $(call record_option,after-name,$(AFTER_NAME)) \
	  $(call record_option,before-power,$(BEFORE_POWER)) $(call record_option,after-power,$(AFTER_POWER)) \
	  $(call record_option,before-checks,$(BEFORE_CHECKS)) $(call record_option,after-checks,$(AFTER_CHECKS)) \
	  $(call record_option,before-reports,$(BEFORE_REPORTS)) $(call record_option,after-reports,$(AFTER_REPORTS))
