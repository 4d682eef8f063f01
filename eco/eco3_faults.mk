# FAULT CASES OF THE ECO'S STAGES
# As for ECO 2: each corrupts a copy of a stage's real input under
# $(ECO3)/faults and runs the stage's own check there, which must fail with
# its message. They have no file prerequisites, so they never rebuild a stage.
ECO3_FAULTS_DIR := $(ECO3)/faults
ECO3_FAULTS := eco3-netlist-fault eco3-check-fault eco3-route-check-fault

# Structure: a start database in which the flop taken for beat[3] has a load
# that the edit does not know must stop the edit.
eco3-netlist-fault:
	rm -rf $(ECO3_FAULTS_DIR)/netlist
	mkdir -p $(ECO3_FAULTS_DIR)/netlist/reports $(ECO3)/logs
	cp $(ECO3)/reports/spare_blocked.txt $(ECO3_FAULTS_DIR)/netlist/reports/
	FAULT_IN=$(ECO3_START) FAULT_OUT=$(ECO3_FAULTS_DIR)/netlist/start.odb $(OPENROAD) tests/cases/eco3_high_bit_extra_load.tcl \
	  > $(ECO3)/logs/netlist_fault.log 2>&1
	! ECO_DIR=$(ECO3_FAULTS_DIR)/netlist START_ODB=$(ECO3_FAULTS_DIR)/netlist/start.odb $(OPENROAD) eco/eco3_netlist.tcl \
	  >> $(ECO3)/logs/netlist_fault.log 2>&1
	grep -q "^eco3 netlist: u_result.bursts_left\[5\]_reg/QN reaches _48077_/A, _68423_/A2, _68424_/B, spare_[0-9]*_nand_[0-9]*/A, not " \
	  $(ECO3)/logs/netlist_fault.log
	@echo "eco3-netlist-fault: the extra load on the old sixth burst bit stopped the edit"

# Check before routing: the chip enable's OR2x2 taken from the spare farthest
# from the RAM (160 um on 1.4's database) must break the slew limit at its
# input from the old chip enable.
eco3-check-fault:
	rm -rf $(ECO3_FAULTS_DIR)/check
	mkdir -p $(ECO3_FAULTS_DIR)/check/reports $(ECO3)/logs
	cp $(ECO3)/reports/netlist_nets.txt $(ECO3)/reports/netlist.txt $(ECO3_FAULTS_DIR)/check/reports/
	FAULT_IN=$(ECO3)/eco3_1_netlist.odb FAULT_OUT=$(ECO3_FAULTS_DIR)/check/eco3_1_netlist.odb \
	  $(OPENROAD) tests/cases/eco3_far_enable_spare.tcl > $(ECO3)/logs/check_fault.log 2>&1
	! ECO_NAME=eco3 ECO_DIR=$(ECO3_FAULTS_DIR)/check START_SPEF=$(ECO3_START_SPEF) ECO_MARGIN_PS=$(ECO3_MARGIN_PS) \
	  ECO_THROUGH="$(ECO3_TIED)" $(OPENROAD) eco/eco2_check.tcl >> $(ECO3)/logs/check_fault.log 2>&1
	grep -q "^electrical: net u_ltable.u_ram.chip_enable: spare_[0-9]*_or_[0-9]*/B .* (VIOLATED)" $(ECO3)/logs/check_fault.log
	grep -q "^eco3 check: .*, [1-9][0-9]* misses" $(ECO3)/logs/check_fault.log
	@echo "eco3-check-fault: the far OR2x2 of the chip enable was rejected"

# Check after routing: a copy of the longest M3 wire of ECO 3's new nets
# laid on its neighbour's track must leave a short.
eco3-route-check-fault:
	rm -rf $(ECO3_FAULTS_DIR)/route
	mkdir -p $(ECO3_FAULTS_DIR)/route/reports $(ECO3)/logs
	cp $(ECO3)/reports/route_box.txt $(ECO3)/reports/rerouted_nets.txt $(ECO3_FAULTS_DIR)/route/reports/
	FAULT_IN=$(ECO3)/eco3_2_route.odb FAULT_OUT=$(ECO3_FAULTS_DIR)/route/eco3_2_route.odb \
	  FAULT_NETS="$$(sed -n 's/^new //p' $(ECO3)/reports/netlist_nets.txt)" \
	  openroad -python -exit tests/cases/eco2_branch_on_neighbour.py > $(ECO3)/logs/route_check_fault.log 2>&1
	! ECO_NAME=eco3 ECO_DIR=$(ECO3_FAULTS_DIR)/route $(OPENROAD) eco/eco2_route_check.tcl >> $(ECO3)/logs/route_check_fault.log 2>&1
	grep -q "^eco3 route check: Short on M3 at .* of .*eco3_" $(ECO3)/logs/route_check_fault.log
	grep -q "^eco3 route check: [1-9][0-9]* markers on rerouted nets" $(ECO3)/logs/route_check_fault.log
	@echo "eco3-route-check-fault: the M3 wire of an ECO 3 net on its neighbour's track was rejected"

.PHONY: $(ECO3_FAULTS)
ECO3_OWN_CHECKS += $(ECO3_FAULTS)
