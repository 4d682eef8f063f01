DESIGN := bse
BUILD ?= build/$(DESIGN)
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
THREADS ?= 8

export BUILD_DIR := $(BUILD)
export DESIGN_TOP := $(DESIGN)
export PLATFORM_DIR THREADS
export TMPDIR ?= /tmp

RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
export RTL_FILES

OPENROAD := openroad -exit -no_init
SDC := flow/constraints/bse.sdc
PLATFORM := flow/platform.tcl

.PHONY: synth scan floorplan place report image ci-flow check-floorplan check-floorplan-fault early clean-flow FORCE

synth: $(BUILD)/1_synth.v
scan: $(BUILD)/1_scan.odb
floorplan: $(BUILD)/2_3_pdn.odb
place: $(BUILD)/3_place.odb $(BUILD)/reports/place_timing.txt $(BUILD)/place.png
report: $(BUILD)/reports/place_timing.txt
image: $(BUILD)/place.png

# CONTENT STAMPS
# A stage reruns when the hash of its inputs changes, never for a date alone:
# the stamp is rewritten only when the hash differs.
define stamp
	@mkdir -p $(BUILD)/logs $(BUILD)/reports
	@sha256sum $(1) > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@
endef

# Runs one stage with its log, stopping on failure with the log's tail
define stage
	@echo "== $(1)"
	@start=$$(date +%s); \
	$(2) > $(BUILD)/logs/$(1).log 2>&1 || { tail -30 $(BUILD)/logs/$(1).log; echo "== $(1) failed"; exit 1; }; \
	echo "== $(1) done in $$(( $$(date +%s) - start )) s" | tee -a $(BUILD)/logs/times.txt
endef

# SYNTHESIS
SYNTH_INPUTS := design.json $(RTL_FILES) flow/synth.tcl $(PLATFORM) flow/settings/synth.tcl
$(BUILD)/synth.sha256: FORCE
	$(call stamp,$(SYNTH_INPUTS))
$(BUILD)/1_synth.v: $(BUILD)/synth.sha256
	$(call stage,synth,yosys -c flow/synth.tcl)
	@grep -A3 "cells$$" $(BUILD)/reports/synth_stat.txt | head -1

# SCAN FLOPS
$(BUILD)/scan.sha256: $(BUILD)/1_synth.v FORCE
	$(call stamp,$< flow/scan.tcl $(PLATFORM) flow/settings/synth.tcl)
$(BUILD)/1_scan.odb: $(BUILD)/scan.sha256
	$(call stage,scan,$(OPENROAD) flow/scan.tcl)

# FLOORPLAN, TAPS AND POWER GRID
$(BUILD)/floorplan.sha256: $(BUILD)/1_scan.odb FORCE
	$(call stamp,$< flow/floorplan.tcl $(PLATFORM) flow/settings/floorplan.tcl)
$(BUILD)/2_1_floorplan.odb: $(BUILD)/floorplan.sha256
	$(call stage,floorplan,$(OPENROAD) flow/floorplan.tcl)
	@grep "^floorplan: core" $(BUILD)/logs/floorplan.log

$(BUILD)/tapcell.sha256: $(BUILD)/2_1_floorplan.odb FORCE
	$(call stamp,$< flow/tapcell.tcl $(PLATFORM) flow/settings/floorplan.tcl)
$(BUILD)/2_2_tapcell.odb: $(BUILD)/tapcell.sha256
	$(call stage,tapcell,$(OPENROAD) flow/tapcell.tcl)

$(BUILD)/pdn.sha256: $(BUILD)/2_2_tapcell.odb FORCE
	$(call stamp,$< flow/pdn.tcl $(PLATFORM) flow/settings/floorplan.tcl)
$(BUILD)/2_3_pdn.odb: $(BUILD)/pdn.sha256
	$(call stage,pdn,$(OPENROAD) flow/pdn.tcl)

# PLACEMENT
PLACE_SETTINGS := $(PLATFORM) $(SDC) flow/settings/synth.tcl flow/settings/place.tcl
$(BUILD)/global_place.sha256: $(BUILD)/2_3_pdn.odb FORCE
	$(call stamp,$< flow/global_place.tcl $(PLACE_SETTINGS))
$(BUILD)/3_1_global_place.odb: $(BUILD)/global_place.sha256
	$(call stage,global_place,$(OPENROAD) flow/global_place.tcl)

$(BUILD)/detail_place.sha256: $(BUILD)/3_1_global_place.odb FORCE
	$(call stamp,$< flow/detail_place.tcl $(PLACE_SETTINGS))
$(BUILD)/3_place.odb: $(BUILD)/detail_place.sha256
	$(call stage,detail_place,$(OPENROAD) flow/detail_place.tcl)

# REPORTS AND PICTURE
$(BUILD)/report.sha256: $(BUILD)/3_place.odb FORCE
	$(call stamp,$< flow/report.tcl $(PLACE_SETTINGS))
$(BUILD)/reports/place_timing.txt: $(BUILD)/report.sha256
	$(call stage,report,$(OPENROAD) flow/report.tcl)
	@cat $(BUILD)/reports/place_summary.txt

$(BUILD)/image.sha256: $(BUILD)/3_place.odb FORCE
	$(call stamp,$< flow/layout_image.py flow/image.tcl)
$(BUILD)/place.png: $(BUILD)/image.sha256
	$(call stage,image,$(OPENROAD) flow/image.tcl)

# CONTINUOUS INTEGRATION
# Synthesis through global placement, then the floorplan and scan check.
ci-flow: $(BUILD)/3_1_global_place.odb
	$(MAKE) check-floorplan CHECK_ODB=$(BUILD)/3_1_global_place.odb

CHECK_ODB ?= $(BUILD)/3_place.odb
CHECK_SETTINGS ?= flow/settings/floorplan.tcl
check-floorplan: $(CHECK_ODB) $(BUILD)/2_1_floorplan.odb
	PLACED_ODB=$(CHECK_ODB) FLOORPLAN_ODB=$(BUILD)/2_1_floorplan.odb FLOORPLAN_SETTINGS=$(CHECK_SETTINGS) \
	  $(OPENROAD) scripts/check_floorplan.tcl

# The check must reject settings that put the command pins on the west edge.
check-floorplan-fault: $(BUILD)/3_1_global_place.odb
	! $(MAKE) --no-print-directory check-floorplan CHECK_ODB=$< CHECK_SETTINGS=tests/cases/floorplan_command_pins_west.tcl \
	  > $(BUILD)/logs/check_floorplan_fault.log 2>&1
	grep -q "cmd_valid.*edge" $(BUILD)/logs/check_floorplan_fault.log
	@echo "check-floorplan-fault: the bad settings were rejected"

EARLY_ODB ?= $(BUILD)/3_place.odb
early: $(EARLY_ODB)
	signoff run signoff/bse.toml --early $(EARLY_ODB)

clean-flow:
	rm -rf $(BUILD)

FORCE:

# TESTS
# The project's test command: model tests, heap unit bench, signoff's
# function checks, the flow through global placement with the floorplan
# check and its fault case, and the early constraint check on the placed
# database.
SIGNOFF_JOBS ?= 6
test:
	python3 -m pytest -q model/test_model.py
	bash tb/heap/run.sh
	signoff run signoff/bse.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/function
	$(MAKE) ci-flow
	$(MAKE) check-floorplan-fault
	signoff run signoff/bse.toml --early $(BUILD)/3_1_global_place.odb --out $(BUILD)/signoff/early
.PHONY: test
