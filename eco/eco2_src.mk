# PATCHED COPY
# The frozen design's RTL, model, benches and cases stay as they are. The
# ECO's patches (eco/eco2_*.patch, for patch -p1 from the project root) are
# applied to a copy under build/eco2/src, where the cases are regenerated.
# The copy also holds scripts/ and flow/, since the own checks that run in it
# work from its root.
ECO2 := build/eco2
ECO2_SRC := $(ECO2)/src
ECO2_PATCHES := $(sort $(wildcard eco/eco2_*.patch))
ECO2_COPIED := rtl model tb sim tests scripts flow

# Every file that the copy is made of; the copy is remade when their content changes
ECO2_SOURCES = $(ECO2_PATCHES) eco/eco2_regenerate.sh design.json \
  $(shell find $(ECO2_COPIED) -type f -not -path '*/__pycache__/*' | sort)
$(ECO2)/src.sha256: FORCE
	@mkdir -p $(ECO2)/logs $(ECO2)/reports
	@sha256sum $(ECO2_SOURCES) eco/eco2_src.mk > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

# A hunk that no longer matches stops the copy, so a patch is never applied with fuzz
$(ECO2_SRC)/applied.txt: $(ECO2)/src.sha256
	rm -rf $(ECO2_SRC)
	mkdir -p $(ECO2_SRC)
	cp -r $(ECO2_COPIED) design.json $(ECO2_SRC)/
	for patch in $(ECO2_PATCHES); do \
	  patch -p1 --fuzz=0 --no-backup-if-mismatch -d $(ECO2_SRC) < $$patch || exit 1; \
	done
	cd $(ECO2_SRC) && bash $(CURDIR)/eco/eco2_regenerate.sh
	printf '%s\n' $(ECO2_PATCHES) > $@
	@echo "eco2: $(words $(ECO2_PATCHES)) patches applied to the copy in $(ECO2_SRC)"
eco2-src: $(ECO2_SRC)/applied.txt
.PHONY: eco2-src

# SYNTHESIS
# The released script reads rtl/bse_key_compare.sv by its path; the copy's
# compare must equal it, and every other file is the copy's. The netlist is
# the reference of sign-off's equivalence check at bse_eco2.
ECO2_RTL_FILES = $(foreach file,$(RTL_FILES),$(if $(filter rtl/bse_key_compare.sv,$(file)),$(file),$(ECO2_SRC)/$(file)))
$(ECO2)/synth.sha256: $(ECO2_SRC)/applied.txt FORCE
	@cmp $(ECO2_SRC)/rtl/bse_key_compare.sv rtl/bse_key_compare.sv
	@sha256sum $(ECO2_RTL_FILES) $(SYNTH_INPUTS) > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@
$(ECO2)/1_synth.v: $(ECO2)/synth.sha256
	@echo "== eco2 synth"
	BUILD_DIR=$(ECO2) RTL_FILES="$(ECO2_RTL_FILES)" yosys -c flow/synth.tcl > $(ECO2)/logs/synth.log 2>&1 \
	  || { tail -30 $(ECO2)/logs/synth.log; exit 1; }
	@grep -A3 "cells$$" $(ECO2)/reports/synth_stat.txt | head -1
eco2-synth: $(ECO2)/1_synth.v
.PHONY: eco2-synth
