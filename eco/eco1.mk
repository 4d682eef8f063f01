# ECO 1: 64-byte result bursts, as a functional ECO on release 1.0.1's routed
# database (doc/plan.rst, ECO 1). Included by the Makefile of release 1.1
# (c886c18). From release 1.2 on, rtl/, model/, tb/ and tests/ hold the
# patched function, so the patches no longer apply to the mainline and these
# targets run only from that commit.
#
# The frozen design's RTL and benches stay as they are. The ECO's patches
# (eco/eco1_*.patch, for patch -p1 from the project root) are applied to a
# copy of rtl/, model/, tb/, sim/ and tests/ under build/eco1/src, and the
# copy is synthesized with the released synthesis script. The copy also holds
# scripts/ and flow/, since the own checks that run in it (the four-state
# check, the power ratios) work from its root and read flow/platform.tcl.

ECO1 := build/eco1
ECO1_SRC := $(ECO1)/src
ECO1_PATCHES := $(sort $(wildcard eco/eco1_*.patch))
ECO1_COPIED := rtl model tb sim tests scripts flow

# Every file that the copy is made of; the copy is remade when their content changes
ECO1_SOURCES = $(ECO1_PATCHES) $(wildcard eco/eco1_regenerate.sh) design.json \
  $(shell find $(ECO1_COPIED) -type f -not -path '*/__pycache__/*' | sort)
$(ECO1)/src.sha256: FORCE
	@mkdir -p $(ECO1)/logs $(ECO1)/reports
	@sha256sum $(ECO1_SOURCES) eco/eco1.mk > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

$(ECO1_SRC)/applied.txt: $(ECO1)/src.sha256
	rm -rf $(ECO1_SRC)
	mkdir -p $(ECO1_SRC)
	cp -r $(ECO1_COPIED) design.json $(ECO1_SRC)/
	for patch in $(ECO1_PATCHES); do \
	  patch -p1 --no-backup-if-mismatch -d $(ECO1_SRC) < $$patch || exit 1; \
	done
	if [ -f eco/eco1_regenerate.sh ]; then (cd $(ECO1_SRC) && bash $(CURDIR)/eco/eco1_regenerate.sh) || exit 1; fi
	printf '%s\n' $(ECO1_PATCHES) > $@
	@echo "eco1: $(words $(ECO1_PATCHES)) patches applied to the copy in $(ECO1_SRC)"
eco1-src: $(ECO1_SRC)/applied.txt
.PHONY: eco1-src

# SYNTHESIS
# The released script reads rtl/bse_key_compare.sv by its path; the copy's
# compare must equal it, and every other file is the copy's.
ECO1_RTL_FILES = $(foreach file,$(RTL_FILES),$(if $(filter rtl/bse_key_compare.sv,$(file)),$(file),$(ECO1_SRC)/$(file)))
$(ECO1)/synth.sha256: $(ECO1_SRC)/applied.txt FORCE
	@cmp $(ECO1_SRC)/rtl/bse_key_compare.sv rtl/bse_key_compare.sv
	@sha256sum $(ECO1_RTL_FILES) $(SYNTH_INPUTS) > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@
$(ECO1)/1_synth.v: $(ECO1)/synth.sha256
	@echo "== eco1 synth"
	BUILD_DIR=$(ECO1) RTL_FILES="$(ECO1_RTL_FILES)" yosys -c flow/synth.tcl > $(ECO1)/logs/synth.log 2>&1 \
	  || { tail -30 $(ECO1)/logs/synth.log; exit 1; }
	@grep -A3 "cells$$" $(ECO1)/reports/synth_stat.txt | head -1
eco1-synth: $(ECO1)/1_synth.v
.PHONY: eco1-synth

# STAGES
# Each stage reruns when the content of its inputs changes, as in the main flow.
define eco1_stamp
	@mkdir -p $(ECO1)/logs $(ECO1)/reports
	@sha256sum $(1) > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@
endef

define eco1_stage
	@echo "== eco1 $(1)"
	@start=$$(date +%s); \
	$(2) > $(ECO1)/logs/$(1).log 2>&1 || { tail -30 $(ECO1)/logs/$(1).log; echo "== eco1 $(1) failed"; exit 1; }; \
	echo "== eco1 $(1) done in $$(( $$(date +%s) - start )) s" | tee -a $(ECO1)/logs/times.txt
endef

# Markers against held nets are not the router's to mend, so its iterations
# are cut short and the next round takes those markers instead (on r10's
# database the router still held 4 to 8 such markers after 12 to 21 rounds)
ECO1_DROUTE_ITERATIONS := 8
ECO1_ENV := ECO_DIR=$(ECO1) START_ODB=$(BUILD)/6_final.odb ECO_DROUTE_ITERATIONS=$(ECO1_DROUTE_ITERATIONS)
ECO1_LIBS = $(wildcard $(ECO1)/lib/*.lib*) $(foreach macro,fakeregfile_32x46 fakeregfile_64x64 fakeregfile_128x64 fakeram7_256x32,$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

# Changed cones: the patched synthesis against the released one
$(ECO1)/cones.sha256: $(ECO1)/1_synth.v $(BUILD)/1_synth.v FORCE
	$(call eco1_stamp,$(ECO1)/1_synth.v $(BUILD)/1_synth.v scripts/eco_cones.py)
$(ECO1)/cones.tcl: $(ECO1)/cones.sha256
	$(call eco1_stage,cones,python3 scripts/eco_cones.py --old $(BUILD)/1_synth.v --new $(ECO1)/1_synth.v \
	  --lib $(ECO1_LIBS) --out $(ECO1)/cones)
	@grep "^eco_cones:" $(ECO1)/logs/cones.log

# The cones replace theirs in a copy of the released database
$(ECO1)/netlist.sha256: $(ECO1)/cones.tcl $(BUILD)/6_final.odb FORCE
	$(call eco1_stamp,$(ECO1)/cones.tcl $(BUILD)/6_final.odb eco/eco1_netlist.tcl $(PLATFORM))
$(ECO1)/eco1_1_netlist.odb: $(ECO1)/netlist.sha256
	$(call eco1_stage,netlist,$(ECO1_ENV) $(OPENROAD) eco/eco1_netlist.tcl)
	@grep "^eco1 netlist:" $(ECO1)/logs/netlist.log

# Sign-off's frozen.except must name exactly the cells that the stage changed
eco1-frozen-check: $(ECO1)/eco1_1_netlist.odb
	python3 eco/eco1_frozen.py $(ECO1)/reports/netlist.txt
.PHONY: eco1-frozen-check

$(ECO1)/place.sha256: $(ECO1)/eco1_1_netlist.odb FORCE
	$(call eco1_stamp,$< eco/eco1_place.tcl $(PLATFORM))
$(ECO1)/eco1_2_place.odb: $(ECO1)/place.sha256
	$(call eco1_stage,place,$(ECO1_ENV) $(OPENROAD) eco/eco1_place.tcl)
	@grep "^eco1 place:" $(ECO1)/logs/place.log

$(ECO1)/route.sha256: $(ECO1)/eco1_2_place.odb FORCE
	$(call eco1_stamp,$< $(BUILD)/6_final.odb eco/eco1_route.py eco/eco1_route_check.tcl eco/eco1.mk $(PLATFORM) flow/settings/place.tcl flow/settings/route.tcl)
# A round that leaves markers on rerouted nets hands them to the next: a check
# marker becomes an obstruction, a router marker against a held net frees
# that net (doc/plan.rst, ECO 1, Flow)
ECO1_ROUTE_ROUNDS := 6
$(ECO1)/eco1_3_route.odb: $(ECO1)/route.sha256
	@rm -f $(ECO1)/route_obstructions.txt $(ECO1)/route_release.txt
	@for round in $$(seq $(ECO1_ROUTE_ROUNDS)); do \
	  echo "== eco1 route, round $$round"; \
	  $(ECO1_ENV) openroad -python -exit eco/eco1_route.py > $(ECO1)/logs/route_$$round.log 2>&1; status=$$?; \
	  if [ $$status -eq 0 ] || [ $$status -eq 3 ]; then \
	    $(ECO1_ENV) $(OPENROAD) eco/eco1_route_check.tcl > $(ECO1)/logs/route_check_$$round.log 2>&1; check=$$?; \
	    grep "^eco1 route check:" $(ECO1)/logs/route_check_$$round.log; \
	    if [ $$check -eq 3 ]; then status=3; elif [ $$check -ne 0 ]; then status=$$check; fi; \
	  fi; \
	  cp $(ECO1)/reports/route.txt $(ECO1)/reports/route_$$round.txt; \
	  [ $$status -eq 3 ] || break; \
	done; \
	cat $(ECO1)/reports/route.txt; \
	[ $$status -eq 0 ] || { tail -30 $(ECO1)/logs/route_$$round.log; echo "== eco1 route failed"; exit 1; }

# Fill, the final database, extraction and the GDS, by the released scripts
$(ECO1)/final.sha256: $(ECO1)/eco1_3_route.odb FORCE
	$(call eco1_stamp,$< flow/final.tcl $(ROUTE_SETTINGS))
$(ECO1)/6_final.odb: $(ECO1)/final.sha256
	cp $(ECO1)/eco1_3_route.odb $(ECO1)/5_3_eco.odb
	$(call eco1_stage,final,BUILD_DIR=$(ECO1) $(OPENROAD) flow/final.tcl)
	@grep "^final:" $(ECO1)/logs/final.log

$(ECO1)/gds.sha256: $(ECO1)/6_final.odb FORCE
	$(call eco1_stamp,$< $(ECO1)/6_final.def flow/stream_gds.py)
$(ECO1)/6_final.gds: $(ECO1)/gds.sha256
	$(call eco1_stage,gds,$(PYTHON_EXE) flow/stream_gds.py $(ECO1)/6_final.def $@ $(DESIGN))

$(ECO1)/route_image.sha256: $(ECO1)/6_final.gds FORCE
	$(call eco1_stamp,$< flow/route_images.py)
$(ECO1)/route.png: $(ECO1)/route_image.sha256
	$(call eco1_stage,route_image,$(PYTHON_EXE) flow/route_images.py routed $(ECO1)/6_final.gds $@)

# The layout with the ECO's cells marked, whole and enlarged
$(ECO1)/image.sha256: $(ECO1)/6_final.odb FORCE
	$(call eco1_stamp,$< $(BUILD)/6_final.odb eco/eco1_image.tcl eco/eco1_image.py)
$(ECO1)/eco1_layout.png: $(ECO1)/image.sha256
	$(call eco1_stage,image,$(ECO1_ENV) $(OPENROAD) eco/eco1_image.tcl)

eco1: eco1-frozen-check $(ECO1)/6_final.gds $(ECO1)/eco1_layout.png
.PHONY: eco1

# SIGN-OFF
# Sign-off at level bse_eco1, then the own checks on the ECO's database, with
# the four-state check and the power ratios from the copy, on the patched RTL
# and bench.
ECO1_OWN_CHECKS := check-slvt check-gated check-scan-chains check-scan-shift check-clock-tree \
  check-slvt-fault check-gated-fault check-scan-chains-fault check-scan-shift-fault check-clock-tree-fault
eco1-signoff: eco1 $(ECO1)/route.png
	@status=0; \
	signoff run signoff/bse_eco1.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_RECORD) || status=1; \
	for check in $(ECO1_OWN_CHECKS); do $(MAKE) --no-print-directory $$check BUILD=$(ECO1) || status=1; done; \
	$(MAKE) --no-print-directory eco1-scan-compare eco1-scan-compare-fault || status=1; \
	FOUR_STATE_BUILD=$(CURDIR)/$(ECO1)/four_state bash $(ECO1_SRC)/scripts/four_state_sim.sh || status=1; \
	bash $(ECO1_SRC)/scripts/power_ratio.sh $(CURDIR)/$(ECO1)/6_final.v $(CURDIR)/$(ECO1)/6_final.spef || status=1; \
	exit $$status
.PHONY: eco1-signoff

# Chain lengths, inversions and ends as in release 1.0.1, which the scan shift
# simulation can't see; the comparison must fail on the database of the
# scan chain fault case (one flop taken off its chain).
eco1-scan-compare:
	bash eco/eco1_scan_compare.sh $(BUILD)/6_final.odb $(ECO1)/6_final.odb $(ECO1)/scan_compare

eco1-scan-compare-fault:
	$(MAKE) --no-print-directory check-scan-chains-fault BUILD=$(ECO1) > /dev/null
	! bash eco/eco1_scan_compare.sh $(BUILD)/6_final.odb $(ECO1)/fault_chain.odb $(ECO1)/scan_compare_fault \
	  > $(ECO1)/logs/scan_compare_fault.log 2>&1
	grep -q "^eco1_scan_chains [1-9][0-9]* chains differ from the start database FAIL" $(ECO1)/logs/scan_compare_fault.log
	@echo "eco1-scan-compare-fault: the chain without one flop was rejected"
.PHONY: eco1-scan-compare eco1-scan-compare-fault

include eco/eco1_test.mk

# HAND-OFF VIEWS
# The release views of 1.1, built and read back as for 1.0, in build/eco1/views
eco1-views: eco1
	$(MAKE) --no-print-directory views views-readback views-readback-fault BUILD=$(ECO1)
.PHONY: eco1-views
