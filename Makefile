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

.PHONY: synth scan floorplan place cts route eco final gds signoff report image ci-flow check-floorplan check-floorplan-fault early clean-flow FORCE

synth: $(BUILD)/1_synth.v
scan: $(BUILD)/1_scan.odb
floorplan: $(BUILD)/2_4_spares.odb
place: $(BUILD)/3_place.odb $(BUILD)/reports/place_timing.txt $(BUILD)/place.png
cts: $(BUILD)/4_cts.odb
route: $(BUILD)/5_2_route.odb $(BUILD)/congestion.png
eco: $(BUILD)/5_3_eco.odb
final: $(BUILD)/6_final.odb
gds: $(BUILD)/6_final.gds $(BUILD)/route.png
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

# SPARE CELLS
# Fixed groups on a grid over the core, before the placer runs
$(BUILD)/spares.sha256: $(BUILD)/2_3_pdn.odb FORCE
	$(call stamp,$< flow/spares.tcl $(PLATFORM) flow/settings/floorplan.tcl)
$(BUILD)/2_4_spares.odb: $(BUILD)/spares.sha256
	$(call stage,spares,$(OPENROAD) flow/spares.tcl)
	@grep "^spares: [0-9]* groups" $(BUILD)/logs/spares.log

# SCAN CHAINS
# flow/global_place.tcl sources the stitching script after global placement.
export SCAN_STITCH_TCL := flow/scan_stitch.tcl

# PLACEMENT
PLACE_SETTINGS := $(PLATFORM) $(SDC) flow/settings/synth.tcl flow/settings/place.tcl
$(BUILD)/global_place.sha256: $(BUILD)/2_4_spares.odb FORCE
	$(call stamp,$< flow/global_place.tcl $(SCAN_STITCH_TCL) $(PLACE_SETTINGS))
$(BUILD)/3_1_global_place.odb: $(BUILD)/global_place.sha256
	$(call stage,global_place,$(OPENROAD) flow/global_place.tcl)

$(BUILD)/detail_place.sha256: $(BUILD)/3_1_global_place.odb FORCE
	$(call stamp,$< flow/detail_place.tcl $(PLACE_SETTINGS))
$(BUILD)/3_place.odb: $(BUILD)/detail_place.sha256
	$(call stage,detail_place,$(OPENROAD) flow/detail_place.tcl)

# CLOCK TREE
CTS_SETTINGS := $(PLACE_SETTINGS) flow/corners.tcl flow/settings/cts.tcl
$(BUILD)/cts.sha256: $(BUILD)/3_place.odb FORCE
	$(call stamp,$< flow/cts.tcl $(CTS_SETTINGS))
$(BUILD)/4_cts.odb: $(BUILD)/cts.sha256
	$(call stage,cts,$(OPENROAD) flow/cts.tcl)
	@grep "^cts: final" $(BUILD)/logs/cts.log

# TREE-STAGE POWER
# Standard-cell power at full load on the tree stage's placement parasitics.
# Sign-off read 0.7 mW more than this on release 1.2's routed layout against
# its 24.9 mW target, so a tree stage above 24.2 mW stops the run before routing.
CTS_POWER_LIMIT_MW := 24.2
POWER_SOURCES := scripts/power_ratio.sh scripts/power_ratio.tcl tb/power/power_tb.sv tb/bse_tb.sv tb/scan/write_netlist.tcl \
  tb/scan/cell_models.tcl tb/power/activity_window.awk
$(BUILD)/cts_power.sha256: $(BUILD)/4_cts.odb FORCE
	$(call stamp,$< $(POWER_SOURCES))
$(BUILD)/reports/cts_power.txt: $(BUILD)/cts_power.sha256
	$(call stage,cts_power,scripts/power_ratio.sh $(BUILD)/4_cts.odb)
	@awk -v limit=$(CTS_POWER_LIMIT_MW) '/^power_full_mw / { found = 1; power = $$2 } \
	  END { if (!found) { print "cts_power: no power_full_mw line"; exit 1 } \
	  verdict = power <= limit ? "PASS" : "FAIL"; printf "cts_power_full_mw %s limit %s %s\n", power, limit, verdict; exit (verdict != "PASS") }' \
	  $(BUILD)/logs/cts_power.log > $@.new || { cat $@.new; rm -f $@.new; exit 1; }
	@mv $@.new $@
	@cat $@
cts-power: $(BUILD)/reports/cts_power.txt
.PHONY: cts-power

# ROUTING
ROUTE_SETTINGS := $(CTS_SETTINGS) flow/settings/route.tcl
$(BUILD)/global_route.sha256: $(BUILD)/4_cts.odb $(BUILD)/reports/cts_power.txt FORCE
	$(call stamp,$< flow/global_route.tcl flow/split_loads.tcl $(ROUTE_SETTINGS))
$(BUILD)/5_1_global_route.odb: $(BUILD)/global_route.sha256
	$(call stage,global_route,$(OPENROAD) flow/global_route.tcl)
	@grep "^global_route: final" $(BUILD)/logs/global_route.log

$(BUILD)/congestion.sha256: $(BUILD)/5_1_global_route.odb FORCE
	$(call stamp,$< $(BUILD)/5_1_route.guide flow/route_images.py flow/settings/route.tcl)
$(BUILD)/congestion.png: $(BUILD)/congestion.sha256
	$(call stage,congestion_image,$(PYTHON_EXE) flow/route_images.py congestion $(BUILD)/5_1_route.guide $@ \
	  $$(sed -n 's/^set routing_layer_adjustment //p' flow/settings/route.tcl))

$(BUILD)/detail_route.sha256: $(BUILD)/5_1_global_route.odb FORCE
	$(call stamp,$< flow/detail_route.tcl $(ROUTE_SETTINGS))
$(BUILD)/5_2_route.odb: $(BUILD)/detail_route.sha256
	$(call stage,detail_route,$(OPENROAD) flow/detail_route.tcl)
	@grep "^detail_route:" $(BUILD)/logs/detail_route.log

# ECO ON THE ROUTED DATABASE
# Setup and hold misses on extracted parasitics are repaired and rerouted.
$(BUILD)/eco.sha256: $(BUILD)/5_2_route.odb FORCE
	$(call stamp,$< flow/eco.tcl flow/eco_round.tcl flow/eco_apply.tcl $(ROUTE_SETTINGS) flow/settings/eco.tcl)
$(BUILD)/5_3_eco.odb: $(BUILD)/eco.sha256
	$(call stage,eco,$(OPENROAD) flow/eco.tcl)
	@grep "^eco:" $(BUILD)/logs/eco.log

# FILL AND FINAL VIEWS
$(BUILD)/final.sha256: $(BUILD)/5_3_eco.odb FORCE
	$(call stamp,$< flow/final.tcl $(ROUTE_SETTINGS))
$(BUILD)/6_final.odb: $(BUILD)/final.sha256
	$(call stage,final,$(OPENROAD) flow/final.tcl)
	@grep "^final:" $(BUILD)/logs/final.log

# The cells stay instances of the kit's layouts, through the platform's layer map.
$(BUILD)/gds.sha256: $(BUILD)/6_final.odb FORCE
	$(call stamp,$< $(BUILD)/6_final.def flow/stream_gds.py)
$(BUILD)/6_final.gds: $(BUILD)/gds.sha256
	$(call stage,gds,$(PYTHON_EXE) flow/stream_gds.py $(BUILD)/6_final.def $@ $(DESIGN))

$(BUILD)/route_image.sha256: $(BUILD)/6_final.gds FORCE
	$(call stamp,$< flow/route_images.py)
$(BUILD)/route.png: $(BUILD)/route_image.sha256
	$(call stage,route_image,$(PYTHON_EXE) flow/route_images.py routed $(BUILD)/6_final.gds $@)

# The routed picture with the 16 register-file bank clock gates marked
bank-gates-image: $(BUILD)/6_final.gds
	$(call stage,bank_gate_marks,MARKS_ODB=$(BUILD)/6_final.odb MARKS_OUT=$(BUILD)/bank_gates.marks $(OPENROAD) flow/bank_gate_marks.tcl)
	$(call stage,bank_gates_image,$(PYTHON_EXE) flow/route_images.py routed $(BUILD)/6_final.gds $(BUILD)/bank_gates.png $(BUILD)/bank_gates.marks)
.PHONY: bank-gates-image

# The routed picture with the spare groups marked
$(BUILD)/spares_image.sha256: $(BUILD)/6_final.gds FORCE
	$(call stamp,$< $(BUILD)/6_final.odb flow/spare_marks.tcl flow/route_images.py)
$(BUILD)/spares.png: $(BUILD)/spares_image.sha256
	$(call stage,spare_marks,MARKS_ODB=$(BUILD)/6_final.odb MARKS_OUT=$(BUILD)/spares.marks $(OPENROAD) flow/spare_marks.tcl)
	$(call stage,spares_image,$(PYTHON_EXE) flow/route_images.py routed $(BUILD)/6_final.gds $@ $(BUILD)/spares.marks)
spares-image: $(BUILD)/spares.png
.PHONY: spares-image

# SIGN-OFF
# Every check of the signoff command on the final layout, then the
# project's own checks, each a make target, then ECO 2 (release 1.4) on the
# final database with its own sign-off, and ECO 3 (release 1.5) on ECO 2's
# final database with its own. Each runs even when one before fails.
OWN_CHECKS :=

# OWN CHECKS
# Each prints one figure line and exits non-zero on a miss.
OWN_ODB ?= $(BUILD)/6_final.odb
OWN_CHECKS += check-four-state check-slvt check-gated check-scan-chains check-scan-shift check-clock-tree check-spares
.PHONY: check-four-state check-slvt check-gated check-scan-chains check-scan-shift check-clock-tree check-spares

check-four-state:
	FOUR_STATE_BUILD=$(BUILD)/four_state scripts/four_state_sim.sh

check-slvt:
	CHECK_ODB=$(OWN_ODB) $(OPENROAD) scripts/slvt_share.tcl

check-gated:
	CHECK_ODB=$(OWN_ODB) $(OPENROAD) scripts/gated_share.tcl
	CHECK_ODB=$(OWN_ODB) $(OPENROAD) scripts/bank_gates.tcl

check-scan-chains:
	CHECK_ODB=$(OWN_ODB) $(OPENROAD) scripts/scan_chain_check.tcl

check-scan-shift:
	SCAN_SIM_BUILD=$(BUILD)/scan_sim scripts/scan_shift_sim.sh $(OWN_ODB)

# Utilization in the frozen outline, clock skew and insertion delay at SS,
# on extracted parasitics where the final stage wrote them
OWN_SPEF ?= $(if $(filter $(BUILD)/6_final.odb,$(OWN_ODB)),$(BUILD)/6_final.spef)
check-clock-tree:
	CHECK_ODB=$(OWN_ODB) CHECK_SPEF=$(OWN_SPEF) $(OPENROAD) scripts/clock_tree_check.tcl

# Spare groups against the spares stage's database: complete, unmoved, tied,
# outputs open, and within reach of every placed cell
SPARES_ODB ?= $(BUILD)/2_4_spares.odb
check-spares:
	CHECK_ODB=$(OWN_ODB) SPARES_ODB=$(SPARES_ODB) $(OPENROAD) scripts/spare_check.tcl

# FAULT CASES
# Every own check must reject its bad input from tests/cases/, and by its figure.
OWN_FAULTS := check-four-state-fault check-slvt-fault check-gated-fault check-scan-chains-fault check-scan-shift-fault \
  check-clock-tree-fault check-spares-fault
.PHONY: $(OWN_FAULTS)

check-four-state-fault:
	@mkdir -p $(BUILD)/logs
	! FOUR_STATE_BUILD=$(BUILD)/four_state_fault scripts/four_state_sim.sh tests/cases/four_state_short_reset.args \
	  > $(BUILD)/logs/four_state_fault.log 2>&1
	grep -q "^four_state_unknown_cycles [1-9][0-9]* of .* FAIL" $(BUILD)/logs/four_state_fault.log
	@echo "check-four-state-fault: the short reset was rejected"

check-slvt-fault:
	@mkdir -p $(BUILD)/logs
	FAULT_IN=$(OWN_ODB) FAULT_OUT=$(BUILD)/fault_slvt.odb $(OPENROAD) tests/cases/slvt_every_cell.tcl > $(BUILD)/logs/slvt_fault.log 2>&1
	! CHECK_ODB=$(BUILD)/fault_slvt.odb $(OPENROAD) scripts/slvt_share.tcl >> $(BUILD)/logs/slvt_fault.log 2>&1
	grep -q "^slvt_share_pct [0-9.]* limit 25 FAIL" $(BUILD)/logs/slvt_fault.log
	@echo "check-slvt-fault: the all-SLVT database was rejected"

check-gated-fault:
	@mkdir -p $(BUILD)/logs
	FAULT_IN=$(OWN_ODB) FAULT_OUT=$(BUILD)/fault_gated.odb $(OPENROAD) tests/cases/clock_gates_bypassed.tcl > $(BUILD)/logs/gated_fault.log 2>&1
	! CHECK_ODB=$(BUILD)/fault_gated.odb $(OPENROAD) scripts/gated_share.tcl >> $(BUILD)/logs/gated_fault.log 2>&1
	grep -q "^gated_share_pct [0-9.]* limit 90 FAIL" $(BUILD)/logs/gated_fault.log
	@echo "check-gated-fault: the database with bypassed clock gates was rejected"
	FAULT_IN=$(OWN_ODB) FAULT_OUT=$(BUILD)/fault_bank_gate.odb $(OPENROAD) tests/cases/bank_read_gate_bypassed.tcl > $(BUILD)/logs/bank_gates_fault.log 2>&1
	! CHECK_ODB=$(BUILD)/fault_bank_gate.odb $(OPENROAD) scripts/bank_gates.tcl >> $(BUILD)/logs/bank_gates_fault.log 2>&1
	grep -q "^bank_gate .*/rclk driver .* FAIL (.*other sinks on net" $(BUILD)/logs/bank_gates_fault.log
	grep -q "^bank_gate_pins 15 of 16 FAIL" $(BUILD)/logs/bank_gates_fault.log
	@echo "check-gated-fault: the bank read clock moved ahead of its gate was rejected"

check-scan-chains-fault:
	@mkdir -p $(BUILD)/logs
	FAULT_IN=$(OWN_ODB) FAULT_OUT=$(BUILD)/fault_chain.odb $(OPENROAD) tests/cases/scan_flop_dropped.tcl > $(BUILD)/logs/scan_chains_fault.log 2>&1
	! CHECK_ODB=$(BUILD)/fault_chain.odb $(OPENROAD) scripts/scan_chain_check.tcl >> $(BUILD)/logs/scan_chains_fault.log 2>&1
	grep -q "^scan_chains 8 flops [0-9]* of [0-9]* .* FAIL" $(BUILD)/logs/scan_chains_fault.log
	grep -q "1 flops on no chain" $(BUILD)/logs/scan_chains_fault.log
	@echo "check-scan-chains-fault: the chain without one flop was rejected"

check-scan-shift-fault:
	@mkdir -p $(BUILD)/logs
	FAULT_IN=$(OWN_ODB) FAULT_OUT=$(BUILD)/fault_scan_enable.odb $(OPENROAD) tests/cases/scan_enable_tied_low.tcl > $(BUILD)/logs/scan_shift_fault.log 2>&1
	! SCAN_SIM_BUILD=$(BUILD)/scan_sim_fault scripts/scan_shift_sim.sh $(BUILD)/fault_scan_enable.odb >> $(BUILD)/logs/scan_shift_fault.log 2>&1
	grep -q "^scan_chains 8 .* PASS" $(BUILD)/logs/scan_shift_fault.log
	grep -q "^scan_shift_mismatches [1-9][0-9]* .* FAIL" $(BUILD)/logs/scan_shift_fault.log
	@echo "check-scan-shift-fault: the flop with its scan enable tied low was caught in simulation"

check-clock-tree-fault:
	@mkdir -p $(BUILD)/logs
	FAULT_IN=$(OWN_ODB) FAULT_OUT=$(BUILD)/fault_clock_pin.odb $(OPENROAD) tests/cases/clock_pin_delayed.tcl > $(BUILD)/logs/clock_tree_fault.log 2>&1
	! CHECK_ODB=$(BUILD)/fault_clock_pin.odb $(OPENROAD) scripts/clock_tree_check.tcl >> $(BUILD)/logs/clock_tree_fault.log 2>&1
	grep -q "^clock_skew_ps [0-9.]* limit 100 FAIL" $(BUILD)/logs/clock_tree_fault.log
	@echo "check-clock-tree-fault: the flop behind eight extra buffers was rejected"

check-spares-fault:
	@mkdir -p $(BUILD)/logs
	FAULT_IN=$(OWN_ODB) FAULT_OUT=$(BUILD)/fault_spare_input.odb $(OPENROAD) tests/cases/spare_input_floating.tcl > $(BUILD)/logs/spares_fault.log 2>&1
	! CHECK_ODB=$(BUILD)/fault_spare_input.odb SPARES_ODB=$(SPARES_ODB) $(OPENROAD) scripts/spare_check.tcl >> $(BUILD)/logs/spares_fault.log 2>&1
	grep -q "^spare_check: spare_[0-9]*_nand_0/A floating" $(BUILD)/logs/spares_fault.log
	grep -q "^spare_inputs_untied 1 limit 0 FAIL" $(BUILD)/logs/spares_fault.log
	@echo "check-spares-fault: the spare NAND2 with a floating input was rejected"
OWN_CHECKS += $(OWN_FAULTS)

# POWER RATIOS
# Idle and two-term standard-cell power as shares of full load, from the
# testbench's activity on the gate-level netlist.
power-ratio:
	scripts/power_ratio.sh $(NETLIST) $(SPEF)

# The check must reject an idle figure measured in the full-load window
power-ratio-fault:
	@mkdir -p $(BUILD)/logs
	! POWER_RUNS=tests/cases/power_idle_window_swapped.txt scripts/power_ratio.sh $(NETLIST) $(SPEF) \
	  > $(BUILD)/logs/power_ratio_fault.log 2>&1
	grep -q "^idle_share_pct 100.0 limit 15 FAIL" $(BUILD)/logs/power_ratio_fault.log
	@echo "power-ratio-fault: the swapped window was rejected"
.PHONY: power-ratio power-ratio-fault
OWN_CHECKS += power-ratio power-ratio-fault

# POWER BY GROUP
# Sign-off's power at TT split into macro clock pins, assumed macro power,
# clock tree, other cells and leakage, and by the stage that made each cell.
# It needs sign-off's power folder, so it runs after signoff run.
SIGNOFF_OUT := build/signoff/bse
POWER_STAGES = $(BUILD)/1_scan.odb $(BUILD)/2_4_spares.odb $(BUILD)/3_1_global_place.odb $(BUILD)/3_place.odb $(BUILD)/4_1_cts_tree.odb \
  $(BUILD)/4_cts.odb $(BUILD)/5_1_global_route.odb $(BUILD)/5_2_route.odb $(BUILD)/5_3_eco.odb $(BUILD)/6_final.odb
power-groups:
	@mkdir -p $(BUILD)/logs $(BUILD)/reports
	POWER_GROUPS_STAGES="$(POWER_STAGES)" POWER_GROUPS_ODB=$(SIGNOFF_OUT)/layout/final.odb \
	  POWER_GROUPS_OUT=$(BUILD)/reports/power_origins.tsv $(OPENROAD) scripts/power_groups.tcl > $(BUILD)/logs/power_groups.log 2>&1
	python3 scripts/power_groups.py $(SIGNOFF_OUT) signoff/bse.toml $(BUILD)/reports/power_origins.tsv > $(BUILD)/reports/power_groups.txt
	cat $(BUILD)/reports/power_groups.txt

# The split must stop on an instance table cut off in mid-line
power-groups-fault: power-groups
	! POWER_INSTANCES=tests/cases/power_instances_truncated.tsv python3 scripts/power_groups.py $(SIGNOFF_OUT) signoff/bse.toml \
	  $(BUILD)/reports/power_origins.tsv > $(BUILD)/logs/power_groups_fault.log 2>&1
	grep -q "^power_groups FAIL (tests/cases/power_instances_truncated.tsv line 5" $(BUILD)/logs/power_groups_fault.log
	@echo "power-groups-fault: the truncated instance table was rejected"
.PHONY: power-groups power-groups-fault
OWN_CHECKS += power-groups power-groups-fault

# HOLD CELLS BY PATH CLASS
# Hold repair's cells counted by the paths they delay, with area and leakage
# at TT. A measurement, so it stays out of OWN_CHECKS; it stops only when
# some cell reaches no classed endpoint.
hold-classes:
	@mkdir -p $(BUILD)/reports
	CHECK_ODB=$(OWN_ODB) HOLD_CLASSES_REPORT=$(BUILD)/reports/hold_classes.txt $(OPENROAD) scripts/hold_classes.tcl
.PHONY: hold-classes

# A release run records its figures in runs/signoff.csv: make signoff RECORD=1
SIGNOFF_THREADS := 8
SIGNOFF_RECORD := $(if $(RECORD),--record)
signoff: $(BUILD)/6_final.gds $(BUILD)/route.png $(BUILD)/congestion.png $(BUILD)/spares.png
	@status=0; \
	signoff run signoff/bse.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_RECORD) || status=1; \
	for check in $(OWN_CHECKS); do $(MAKE) --no-print-directory $$check || status=1; done; \
	$(MAKE) --no-print-directory eco2-signoff || status=1; \
	$(MAKE) --no-print-directory eco3-signoff || status=1; \
	exit $$status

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

# The check must reject settings that put the command pins on the west edge,
# and a database whose east buses lie in name order, not bit order.
check-floorplan-fault: $(BUILD)/3_1_global_place.odb
	! $(MAKE) --no-print-directory check-floorplan CHECK_ODB=$< CHECK_SETTINGS=tests/cases/floorplan_command_pins_west.tcl \
	  > $(BUILD)/logs/check_floorplan_fault.log 2>&1
	grep -q "cmd_valid.*edge" $(BUILD)/logs/check_floorplan_fault.log
	@echo "check-floorplan-fault: the bad settings were rejected"
	mkdir -p $(BUILD)/faults
	GOOD_ODB=$< BAD_ODB=$(BUILD)/faults/east_bits_name_order.odb \
	  $(OPENROAD) tests/cases/floorplan_east_bits_name_order.tcl > $(BUILD)/logs/check_floorplan_order_case.log 2>&1
	! $(MAKE) --no-print-directory check-floorplan CHECK_ODB=$(BUILD)/faults/east_bits_name_order.odb \
	  > $(BUILD)/logs/check_floorplan_order_fault.log 2>&1
	grep -q "FAIL port bus cmd_data: bits out of bit order along the east edge" $(BUILD)/logs/check_floorplan_order_fault.log
	grep -q "FAIL port bus res_data: bits out of bit order along the east edge" $(BUILD)/logs/check_floorplan_order_fault.log
	grep -q "FAIL every bus in bit order along its edge (.* 2 out of order)" $(BUILD)/logs/check_floorplan_order_fault.log
	@echo "check-floorplan-fault: the east buses in name order were rejected"

EARLY_ODB ?= $(BUILD)/3_place.odb
early: $(EARLY_ODB)
	signoff run signoff/bse.toml --early $(EARLY_ODB)

clean-flow:
	rm -rf $(BUILD)

FORCE:

# TESTS
# The project's test command: model tests, heap unit bench, signoff's
# function checks, the flow through global placement with the floorplan
# check and its fault case, the early constraint check on the placed
# database, the root latency checks with their mutants, ECO 2's function
# on its patched copy with its fault cases, the fault case of ECO 2's DRC
# window coverage, and ECO 3's function on its own copy with its fault cases.
SIGNOFF_JOBS ?= 6
test:
	python3 -m pytest -q model/test_model.py
	bash tb/heap/run.sh
	$(MAKE) check-four-state check-four-state-fault
	signoff run signoff/bse.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/function
	$(MAKE) ci-flow
	$(MAKE) check-floorplan-fault
	signoff run signoff/bse.toml --early $(BUILD)/3_1_global_place.odb --out $(BUILD)/signoff/early
	$(MAKE) bench-latency bench-latency-fault
	$(MAKE) eco2-test eco2-test-fault eco2-drc-coverage-fault
	$(MAKE) eco3-test eco3-test-fault
.PHONY: test

# ROOT LATENCY
# The latency and read data checkers reach into the design, so they stay out
# of the sign-off bench, which also runs on netlists. tb/run.sh builds every
# file in rtl/, so each run gets a tree of its own with the checkers beside
# the RTL.
LATENCY_BUILD := build/latency
define latency_tree
	rm -rf $(LATENCY_BUILD)/$(1)
	mkdir -p $(LATENCY_BUILD)/$(1)/tests
	cp -r rtl sim tb $(LATENCY_BUILD)/$(1)/
	cp tb/bse_latency.sv sim/bse_read_check.sv $(LATENCY_BUILD)/$(1)/rtl/
	ln -s $(CURDIR)/tests/cases $(LATENCY_BUILD)/$(1)/tests/cases
endef

bench-latency:
	$(call latency_tree,rtl)
	bash $(LATENCY_BUILD)/rtl/tb/run.sh

# Each mutant adds one register on a root path or a bank's read gate enable
# and must fail its own check.
bench-latency-fault:
	$(call latency_tree,root_copy_late)
	python3 tests/cases/root_latency_mutant.py root_copy_late $(LATENCY_BUILD)/root_copy_late/rtl
	! bash $(LATENCY_BUILD)/root_copy_late/tb/run.sh workload > $(LATENCY_BUILD)/root_copy_late.log 2>&1
	grep -q "^BENCH FAIL root return: .* after 4 cycles, limit 3" $(LATENCY_BUILD)/root_copy_late.log
	@echo "bench-latency-fault: the root copy behind an extra register was rejected"
	$(call latency_tree,root_replace_late)
	python3 tests/cases/root_latency_mutant.py root_replace_late $(LATENCY_BUILD)/root_replace_late/rtl
	! bash $(LATENCY_BUILD)/root_replace_late/tb/run.sh workload > $(LATENCY_BUILD)/root_replace_late.log 2>&1
	grep -q "^BENCH FAIL root replacement: .* after the next edge" $(LATENCY_BUILD)/root_replace_late.log
	@echo "bench-latency-fault: the root behind an extra register was rejected"
	$(call latency_tree,read_gate_late)
	python3 tests/cases/root_latency_mutant.py read_gate_late $(LATENCY_BUILD)/read_gate_late/rtl
	! bash $(LATENCY_BUILD)/read_gate_late/tb/run.sh workload > $(LATENCY_BUILD)/read_gate_late.log 2>&1
	grep -q "^BENCH FAIL read data: level 5 .* without a read on the edge before" $(LATENCY_BUILD)/read_gate_late.log
	@echo "bench-latency-fault: the level 5 read gate one cycle late was rejected"
	$(call latency_tree,read_gate_stale)
	python3 tests/cases/root_latency_mutant.py read_gate_stale $(LATENCY_BUILD)/read_gate_stale/rtl
	! bash $(LATENCY_BUILD)/read_gate_stale/tb/run.sh workload > $(LATENCY_BUILD)/read_gate_stale.log 2>&1
	grep -q "^BENCH FAIL read data: level 7 .* without a read on the edge before" $(LATENCY_BUILD)/read_gate_stale.log
	@echo "bench-latency-fault: the level 7 read gate closed on every other cycle was rejected"
.PHONY: bench-latency bench-latency-fault

# HAND-OFF VIEWS
# A timing model and parasitics for each corner, each in a session of its own,
# then the SDC of each mode with the port budgets as numbers, and copies of the
# netlist and GDS. The views are written from the final database as it
# stands: its stamp rules would walk back through every stage, so the flow
# runs only when one of the sources is missing.
VIEWS := $(BUILD)/views
VIEW_SOURCES := $(BUILD)/6_final.odb $(BUILD)/6_final.v $(BUILD)/6_final.gds
VIEW_MISSING := $(filter-out $(wildcard $(VIEW_SOURCES)),$(VIEW_SOURCES))
VIEW_FILES := $(addprefix $(VIEWS)/bse,.gds .lef .v _slow.lib _typical.lib _fast.lib \
  _slow.spef _typical.spef _fast.spef _func.sdc _shift.sdc)

views: $(if $(VIEW_MISSING),$(BUILD)/6_final.gds)
	@mkdir -p $(VIEWS) $(BUILD)/logs
	@rm -f $(VIEW_FILES) $(VIEWS)/readback.txt
	$(call stage,views_slow,VIEWS_DIR=$(VIEWS) VIEW_CORNER=slow $(OPENROAD) flow/views.tcl)
	$(call stage,views_typical,VIEWS_DIR=$(VIEWS) VIEW_CORNER=typical $(OPENROAD) flow/views.tcl)
	$(call stage,views_fast,VIEWS_DIR=$(VIEWS) VIEW_CORNER=fast $(OPENROAD) flow/views.tcl)
	$(call stage,views_sdc,VIEWS_DIR=$(VIEWS) $(OPENROAD) flow/views_sdc.tcl)
	cp $(BUILD)/6_final.v $(VIEWS)/bse.v
	cp $(BUILD)/6_final.gds $(VIEWS)/bse.gds
	@ls -l $(VIEW_FILES)

# Every view must exist, be read back by OpenROAD or KLayout without an error,
# and agree with the others on ports and outline.
views-readback:
	scripts/views_readback.sh $(VIEWS)

# The readback must reject a functional SDC that names a port the block lacks
VIEWS_FAULT := $(BUILD)/views_fault
views-readback-fault:
	@rm -rf $(VIEWS_FAULT)
	@mkdir -p $(VIEWS_FAULT) $(BUILD)/logs
	ln -s $(abspath $(filter-out %_func.sdc,$(VIEW_FILES))) $(VIEWS_FAULT)/
	cat $(VIEWS)/bse_func.sdc tests/cases/views_unknown_port.sdc > $(VIEWS_FAULT)/bse_func.sdc
	! scripts/views_readback.sh $(VIEWS_FAULT) > $(BUILD)/logs/views_readback_fault.log 2>&1
	grep -q "^views_readback FAIL (func: .*not found" $(BUILD)/logs/views_readback_fault.log
	@echo "views-readback-fault: the SDC with an unknown port was rejected"
.PHONY: views views-readback views-readback-fault

# INTEGRATION NOTES TABLES
# scripts/integration_tables.py reads the run's build and sign-off folders and
# the log of the make that ran the own checks, which print only to make's
# output, so CHECKS_LOG must name that log. The script must pass on the run's
# own files and stop on a power report cut off in mid-line.
INTEGRATION_FAULT := $(BUILD)/integration_fault
integration-tables-fault:
	@test -n "$(CHECKS_LOG)" || { echo "integration-tables-fault: CHECKS_LOG must name the make log of the own checks"; exit 1; }
	@rm -rf $(INTEGRATION_FAULT)
	@mkdir -p $(INTEGRATION_FAULT)/$(notdir $(BUILD))/reports $(BUILD)/logs
	python3 scripts/integration_tables.py --build $(BUILD) --signoff $(SIGNOFF_OUT) --log $(CHECKS_LOG) --run good \
	  > $(INTEGRATION_FAULT)/tables.rst 2> $(BUILD)/logs/integration_tables.log
	ln -s $(abspath $(BUILD)/views) $(INTEGRATION_FAULT)/$(notdir $(BUILD))/views
	cp tests/cases/integration_power_groups_cut.txt $(INTEGRATION_FAULT)/$(notdir $(BUILD))/reports/power_groups.txt
	! python3 scripts/integration_tables.py --build $(INTEGRATION_FAULT)/$(notdir $(BUILD)) --signoff $(SIGNOFF_OUT) \
	  --log $(CHECKS_LOG) --run cut > $(BUILD)/logs/integration_tables_fault.log 2>&1
	grep -q "^integration_tables: .*/reports/power_groups.txt line 27: cannot read 'clock gates (175), internal and swi'" \
	  $(BUILD)/logs/integration_tables_fault.log
	@echo "integration-tables-fault: the power report cut off in mid-line was rejected"
.PHONY: integration-tables-fault

# ECO 2 (RELEASE 1.4)
# An OPEN whose k field is 0 opens the whole heap. Its RTL and bench changes
# are patches applied to a copy under build/eco2; the layout stages work on
# release 1.3's routed database.
include eco/eco2_src.mk eco/eco2_test.mk eco/eco2.mk

# ECO 3 (RELEASE 1.5)
# The command unit keeps a TABLE payload word across the first reset edge,
# table writes are issued and reach the table RAM whatever the reset, and
# the result bursts go back to 16 beats. Its copy under build/eco3 takes ECO
# 2's patches and then its own, and the layout stages work on release 1.4's
# routed database.
include eco/eco3_src.mk eco/eco3_test.mk eco/eco3.mk
