# ECO 1 TESTS
# Every run below is on the copy in $(ECO1_SRC), so the frozen design's
# model, benches and cases are never read or written.
ECO1_JOBS ?= 4

eco1-test: $(ECO1_SRC)/applied.txt
	cd $(ECO1_SRC) && PYTHONDONTWRITEBYTECODE=1 python3 -m pytest -q -p no:cacheprovider model/test_model.py
	BENCH_BUILD=$(CURDIR)/$(ECO1)/tb bash $(ECO1_SRC)/tb/run.sh
	FOUR_STATE_BUILD=$(CURDIR)/$(ECO1)/tb_four_state bash $(ECO1_SRC)/scripts/four_state_sim.sh
	signoff run signoff/bse_eco1.toml --only lock,design,bench -j $(ECO1_JOBS) --out $(ECO1)/signoff/function
.PHONY: eco1-test

# FAULT CASES
# The 1.1 bench, cases and four-state check against the release 1.0 RTL.
# Each must fail on the burst length: res_last missing from beat 8, and
# sixteen beats where eight belong.
ECO1_FAULT := $(ECO1)/tb_fault

eco1-test-fault: $(ECO1_SRC)/applied.txt
	rm -rf $(ECO1_FAULT)
	mkdir -p $(ECO1_FAULT)/tree
	cp -r rtl sim design.json $(ECO1_FAULT)/tree/
	cp -r $(ECO1_SRC)/tb $(ECO1_SRC)/tests $(ECO1_SRC)/scripts $(ECO1_FAULT)/tree/
	! BENCH_BUILD=$(CURDIR)/$(ECO1_FAULT)/bench bash $(ECO1_FAULT)/tree/tb/run.sh bursts > $(ECO1_FAULT)/bench.log 2>&1
	grep -q "^BENCH FAIL res_last 0 on beat 7 since reset; it belongs on beat 8 of every burst (test bursts" \
	  $(ECO1_FAULT)/bench/bursts.log
	@echo "eco1-test-fault: the 1.1 bench rejects the 1.0 result port (res_last 0 on beat 8)"
	! FOUR_STATE_BUILD=$(CURDIR)/$(ECO1_FAULT)/four_state bash $(ECO1_FAULT)/tree/scripts/four_state_sim.sh \
	  > $(ECO1_FAULT)/four_state.log 2>&1
	grep -q "^four_state: .* beats 16 of 8, last beats 1 of 1" $(ECO1_FAULT)/four_state.log
	@echo "eco1-test-fault: the 1.1 four-state check rejects the 1.0 burst of 16 beats"
.PHONY: eco1-test-fault
