# START DATABASE
# Release 1.4's, unless ECO3_START names another. The default is made through
# ECO 2's stamps, while a database named by hand is read as it stands. The
# stage scripts are ECO 2's, which take their label and file names from
# ECO_NAME.
ECO3_START ?= $(ECO2)/6_final.odb
ECO3_START_MADE := $(filter $(ECO2)/6_final.odb,$(ECO3_START))
ECO3_ENV := ECO_NAME=eco3 ECO_DIR=$(ECO3) START_ODB=$(ECO3_START)
# The spare types that the edit takes, for the access check
ECO3_ENV += ECO_SPARE_CELLS="OR2x2 AND2x2 XOR2xp5 INVx2 AOI22xp5 OAI22xp5"

# STAGES
define eco3_stamp
	@mkdir -p $(ECO3)/logs $(ECO3)/reports
	@sha256sum $(1) > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@
endef

define eco3_stage
	@echo "== eco3 $(1)"
	@start=$$(date +%s); \
	$(2) > $(ECO3)/logs/$(1).log 2>&1 || { tail -30 $(ECO3)/logs/$(1).log; echo "== eco3 $(1) failed"; exit 1; }; \
	echo "== eco3 $(1) done in $$(( $$(date +%s) - start )) s" | tee -a $(ECO3)/logs/times.txt
endef

# NETLIST EDIT
$(ECO3)/netlist.sha256: $(ECO3_START_MADE) FORCE
	$(call eco3_stamp,$(ECO3_START) eco/eco2_access.py eco/eco2_wires.py eco/eco3_netlist.tcl $(PLATFORM))
$(ECO3)/eco3_1_netlist.odb: $(ECO3)/netlist.sha256
	$(call eco3_stage,access,$(ECO3_ENV) openroad -python -exit eco/eco2_access.py)
	@grep "^eco3 access:" $(ECO3)/logs/access.log
	$(call eco3_stage,netlist,$(ECO3_ENV) $(OPENROAD) eco/eco3_netlist.tcl)
	@grep "^eco3 netlist:" $(ECO3)/logs/netlist.log

# CHECK BEFORE ROUTING
# The start database's SPEF comes with it and is hashed, not made.
ECO3_START_SPEF ?= $(ECO3_START:.odb=.spef)
ECO3_MARGIN_PS := 5
ECO3_ENV += START_SPEF=$(ECO3_START_SPEF) ECO_MARGIN_PS=$(ECO3_MARGIN_PS)

# A cell whose input the edit ties off is on no ECO net, so the check takes
# the cells that the report lists as timed through by name (those whose
# output the tie leaves live).
ECO3_TIED = $$(sed -n 's|^through: ||p' $(ECO3)/reports/netlist.txt)
$(ECO3)/check.sha256: $(ECO3)/eco3_1_netlist.odb FORCE
	$(call eco3_stamp,$< $(ECO3)/reports/netlist.txt $(ECO3_START_SPEF) eco/eco2_check.tcl eco/eco2_spef.py eco/eco2_masks.py eco/eco2_wires.py flow/corners.tcl $(PLATFORM) $(SDC))
$(ECO3)/reports/check.txt: $(ECO3)/check.sha256
	$(call eco3_stage,masks,$(ECO3_ENV) openroad -python -exit eco/eco2_masks.py)
	@grep "^eco3 masks:" $(ECO3)/logs/masks.log
	@cat $(ECO3)/reports/masks.txt
	$(call eco3_stage,check,$(ECO3_ENV) ECO_THROUGH="$(ECO3_TIED)" $(OPENROAD) eco/eco2_check.tcl)
	@grep "^eco3 check:\|^setup\|^hold" $(ECO3)/logs/check.log
eco3-check: $(ECO3)/reports/check.txt
.PHONY: eco3-check

# ROUTING
# Rounds and router passes as for ECO 2, for the same reasons.
ECO3_ROUTE_ROUNDS := 4
ECO3_DROUTE_ITERATIONS := 4
ECO3_ENV += ECO_DROUTE_ITERATIONS=$(ECO3_DROUTE_ITERATIONS)
$(ECO3)/route.sha256: $(ECO3)/eco3_1_netlist.odb $(ECO3)/reports/check.txt FORCE
	$(call eco3_stamp,$< $(ECO3_START) eco/eco2_route.py eco/eco2_wires.py eco/eco2_route_check.tcl eco/eco3.mk $(PLATFORM) flow/settings/route.tcl)
$(ECO3)/eco3_2_route.odb: $(ECO3)/route.sha256
	@rm -f $(ECO3)/route_obstructions.txt $(ECO3)/route_freed.txt
	@for round in $$(seq $(ECO3_ROUTE_ROUNDS)); do \
	  echo "== eco3 route, round $$round"; \
	  $(ECO3_ENV) openroad -python -exit eco/eco2_route.py > $(ECO3)/logs/route_$$round.log 2>&1; status=$$?; \
	  if [ $$status -eq 0 ]; then \
	    $(ECO3_ENV) $(OPENROAD) eco/eco2_route_check.tcl > $(ECO3)/logs/route_check_$$round.log 2>&1; status=$$?; \
	    grep "^eco3 route check:" $(ECO3)/logs/route_check_$$round.log; \
	  fi; \
	  cp $(ECO3)/reports/route.txt $(ECO3)/reports/route_$$round.txt; \
	  [ $$status -eq 3 ] || break; \
	done; \
	cat $(ECO3)/reports/route.txt; \
	[ $$status -eq 0 ] || { tail -30 $(ECO3)/logs/route_$$round.log; echo "== eco3 route failed"; rm -f $@; exit 1; }

# FINAL VIEWS
# Fill, the final database, extraction and the GDS, by the released scripts
$(ECO3)/final.sha256: $(ECO3)/eco3_2_route.odb FORCE
	$(call eco3_stamp,$< flow/final.tcl $(ROUTE_SETTINGS))
$(ECO3)/6_final.odb: $(ECO3)/final.sha256
	cp $(ECO3)/eco3_2_route.odb $(ECO3)/5_3_eco.odb
	$(call eco3_stage,final,BUILD_DIR=$(ECO3) $(OPENROAD) flow/final.tcl)
	@grep "^final:" $(ECO3)/logs/final.log

$(ECO3)/gds.sha256: $(ECO3)/6_final.odb FORCE
	$(call eco3_stamp,$< $(ECO3)/6_final.def flow/stream_gds.py)
$(ECO3)/6_final.gds: $(ECO3)/gds.sha256
	$(call eco3_stage,gds,$(PYTHON_EXE) flow/stream_gds.py $(ECO3)/6_final.def $@ $(DESIGN))

# The routed layout with the spares used and the edited cells marked, as the
# netlist stage's report lists them
$(ECO3)/image.sha256: $(ECO3)/6_final.gds FORCE
	$(call eco3_stamp,$< $(ECO3)/6_final.odb $(ECO3)/reports/netlist.txt eco/eco3_marks.tcl flow/route_images.py)
$(ECO3)/eco3_layout.png: $(ECO3)/image.sha256
	$(call eco3_stage,marks,MARKS_ODB=$(ECO3)/6_final.odb MARKS_OUT=$(ECO3)/eco3_layout.marks MARKS_REPORT=$(ECO3)/reports/netlist.txt \
	  $(OPENROAD) eco/eco3_marks.tcl)
	$(call eco3_stage,image,$(PYTHON_EXE) flow/route_images.py routed $(ECO3)/6_final.gds $@ $(ECO3)/eco3_layout.marks)

eco3: $(ECO3)/6_final.gds $(ECO3)/eco3_layout.png
.PHONY: eco3

# SPARES ON THE ECO'S DATABASE
# The spares that ECO 2 used are connected in the start database already, so
# the list of spares used joins ECO 2's netlist report to ECO 3's.
ECO3_START_USED ?= $(dir $(ECO3_START))reports/netlist.txt
ECO3_SPARES_USED := $(ECO3)/reports/spares_used.txt
check-spares-eco3:
	cat $(ECO3_START_USED) $(ECO3)/reports/netlist.txt > $(ECO3_SPARES_USED)
	CHECK_ODB=$(ECO3)/6_final.odb SPARES_ODB=$(ECO3_START) SPARES_USED=$(ECO3_SPARES_USED) \
	  $(OPENROAD) scripts/spare_check.tcl

# An unlisted spare BUFx4 joined to ECO 2's eco2_k_zero, which ECO 3 keeps
check-spares-eco3-fault:
	@mkdir -p $(ECO3)/logs $(ECO3)/faults
	cat $(ECO3_START_USED) $(ECO3)/reports/netlist.txt > $(ECO3_SPARES_USED)
	FAULT_IN=$(ECO3)/6_final.odb FAULT_OUT=$(ECO3)/faults/spare_output.odb $(OPENROAD) tests/cases/spare_output_connected.tcl \
	  > $(ECO3)/logs/spares_eco3_fault.log 2>&1
	! CHECK_ODB=$(ECO3)/faults/spare_output.odb SPARES_ODB=$(ECO3_START) SPARES_USED=$(ECO3_SPARES_USED) \
	  $(OPENROAD) scripts/spare_check.tcl >> $(ECO3)/logs/spares_eco3_fault.log 2>&1
	grep -q "^spare_check: spare_[0-9]*_buf_0/Y drives eco2_k_zero" $(ECO3)/logs/spares_eco3_fault.log
	grep -q "^spare_outputs_connected 1 limit 0 FAIL" $(ECO3)/logs/spares_eco3_fault.log
	@echo "check-spares-eco3-fault: the unlisted spare BUFx4 joined to eco2_k_zero was rejected"
.PHONY: check-spares-eco3 check-spares-eco3-fault

# SIGN-OFF
# Sign-off at level bse_eco3 against the patched synthesis, then the own
# checks on the ECO's database, with the four-state check and the power
# ratios from the patched copy
ECO3_OWN_CHECKS := check-slvt check-gated check-scan-chains check-scan-shift check-clock-tree check-spares-eco3 \
  check-slvt-fault check-gated-fault check-scan-chains-fault check-scan-shift-fault check-clock-tree-fault \
  check-spares-eco3-fault
eco3-signoff: eco3 $(ECO3)/1_synth.v
	@status=0; \
	signoff run signoff/bse_eco3.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_RECORD) || status=1; \
	for check in $(ECO3_OWN_CHECKS); do $(MAKE) --no-print-directory $$check BUILD=$(ECO3) ECO3_START=$(ECO3_START) || status=1; done; \
	FOUR_STATE_BUILD=$(CURDIR)/$(ECO3)/four_state bash $(ECO3)/src/scripts/four_state_sim.sh || status=1; \
	bash $(ECO3)/src/scripts/power_ratio.sh $(CURDIR)/$(ECO3)/6_final.v $(CURDIR)/$(ECO3)/6_final.spef || status=1; \
	exit $$status
.PHONY: eco3-signoff

# VIEWS
# The hand-off views of 1.5, built and read back as 1.4's, in build/eco3/views
eco3-views: eco3
	$(MAKE) --no-print-directory views views-readback views-readback-fault BUILD=$(ECO3)
.PHONY: eco3-views

# MASKS CHANGED
# The ECO's GDS against the start GDS, layer by layer, and the DRC windows
# that hold a difference. Both are read as they stand, as for ECO 2.
ECO3_START_GDS ?= $(ECO3_START:.odb=.gds)
ECO3_MASKS := $(ECO3)/reports/masks_changed.txt
ECO3_WINDOWS := $(ECO3)/reports/eco_windows.txt
eco3-masks:
	@mkdir -p $(ECO3)/reports
	@rm -f $(ECO3_MASKS) $(ECO3_WINDOWS)
	$(PYTHON_EXE) scripts/gds_diff.py $(ECO3_START_GDS) $(ECO3)/6_final.gds $(ECO3_MASKS) $(ECO3_WINDOWS)

# The start GDS against itself has no difference and must be rejected
eco3-masks-fault:
	@mkdir -p $(ECO3)/logs
	! $(PYTHON_EXE) scripts/gds_diff.py $(ECO3_START_GDS) $(ECO3_START_GDS) $(ECO3)/masks_fault.txt $(ECO3)/windows_fault.txt \
	  > $(ECO3)/logs/masks_fault.log 2>&1
	grep -q "^gds_diff FAIL: .* have the same shapes, texts and placements on every layer" $(ECO3)/logs/masks_fault.log
	@echo "eco3-masks-fault: a GDS without a change was rejected"
.PHONY: eco3-masks eco3-masks-fault
ECO3_OWN_CHECKS += eco3-masks eco3-masks-fault

# DRC SEEDS
# Sign-off's drc at bse_eco3 with seeds FIRST to LAST, one at a time, then
# the check that every window of eco_windows.txt has been drawn on this GDS
ECO3_SEED_JOBS ?= 3
eco3-drc-seeds:
	@test -n "$(FIRST)" -a -n "$(LAST)" || { echo "eco3-drc-seeds: give FIRST= and LAST="; exit 1; }
	scripts/drc_seeds.sh $(FIRST) $(LAST) 1 $(ECO3_SEED_JOBS) bse_eco3 $(ECO3_WINDOWS)
.PHONY: eco3-drc-seeds

include eco/eco3_faults.mk
