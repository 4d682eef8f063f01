# PATCHED COPY
# ECO 3 is made on release 1.4, so its copy under build/eco3/src takes ECO 2's
# patches and then its own, each set in name order, and runs ECO 2's and then
# ECO 3's regeneration script in it.
ECO3 := build/eco3
ECO3_SRC := $(ECO3)/src
ECO3_PATCHES := $(sort $(wildcard eco/eco2_*.patch)) $(sort $(wildcard eco/eco3_*.patch))
ECO3_REGENERATE := eco/eco2_regenerate.sh eco/eco3_regenerate.sh
ECO3_COPIED := rtl model tb sim tests scripts flow

ECO3_SOURCES = $(ECO3_PATCHES) $(ECO3_REGENERATE) design.json \
  $(shell find $(ECO3_COPIED) -type f -not -path '*/__pycache__/*' | sort)
$(ECO3)/src.sha256: FORCE
	@mkdir -p $(ECO3)/logs $(ECO3)/reports
	@sha256sum $(ECO3_SOURCES) eco/eco3_src.mk > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

$(ECO3_SRC)/applied.txt: $(ECO3)/src.sha256
	rm -rf $(ECO3_SRC)
	mkdir -p $(ECO3_SRC)
	cp -r $(ECO3_COPIED) design.json $(ECO3_SRC)/
	for patch in $(ECO3_PATCHES); do \
	  patch -p1 --fuzz=0 --no-backup-if-mismatch -d $(ECO3_SRC) < $$patch || exit 1; \
	done
	for script in $(ECO3_REGENERATE); do \
	  (cd $(ECO3_SRC) && bash $(CURDIR)/$$script) || exit 1; \
	done
	printf '%s\n' $(ECO3_PATCHES) > $@
	@echo "eco3: $(words $(ECO3_PATCHES)) patches applied to the copy in $(ECO3_SRC)"
eco3-src: $(ECO3_SRC)/applied.txt
.PHONY: eco3-src

# SYNTHESIS
# As for ECO 2, the released script reads rtl/bse_key_compare.sv by its path,
# so the copy's compare must equal it. The netlist is the reference of
# sign-off's equivalence check at bse_eco3.
ECO3_RTL_FILES = $(foreach file,$(RTL_FILES),$(if $(filter rtl/bse_key_compare.sv,$(file)),$(file),$(ECO3_SRC)/$(file)))
$(ECO3)/synth.sha256: $(ECO3_SRC)/applied.txt FORCE
	@cmp $(ECO3_SRC)/rtl/bse_key_compare.sv rtl/bse_key_compare.sv
	@sha256sum $(ECO3_RTL_FILES) $(SYNTH_INPUTS) > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@
$(ECO3)/1_synth.v: $(ECO3)/synth.sha256
	@echo "== eco3 synth"
	BUILD_DIR=$(ECO3) RTL_FILES="$(ECO3_RTL_FILES)" yosys -c flow/synth.tcl > $(ECO3)/logs/synth.log 2>&1 \
	  || { tail -30 $(ECO3)/logs/synth.log; exit 1; }
	@grep -A3 "cells$$" $(ECO3)/reports/synth_stat.txt | head -1
eco3-synth: $(ECO3)/1_synth.v
.PHONY: eco3-synth
