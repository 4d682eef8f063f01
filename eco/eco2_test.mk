# ECO 2 TESTS
# Every run below is on the copy in $(ECO2_SRC), so the frozen design's
# model, benches and cases are never read or written.
ECO2_JOBS ?= 4

eco2-test: $(ECO2_SRC)/applied.txt
	cd $(ECO2_SRC) && PYTHONDONTWRITEBYTECODE=1 python3 -m pytest -q -p no:cacheprovider model/test_model.py
	BENCH_BUILD=$(CURDIR)/$(ECO2)/tb bash $(ECO2_SRC)/tb/run.sh
	FOUR_STATE_BUILD=$(CURDIR)/$(ECO2)/tb_four_state bash $(ECO2_SRC)/scripts/four_state_sim.sh
	signoff run signoff/bse_eco2.toml --only lock,design,bench -j $(ECO2_JOBS) --out $(ECO2)/signoff/function
.PHONY: eco2-test

# FAULT CASES
# The 1.4 bench and four-state check against the release 1.3 RTL, which drops
# an OPEN with k 0 as an error. The bench must fail on the first beat of the
# k = 0 query, and the four-state check on a query that never took its
# posting nor sent its burst.
ECO2_FAULT := $(ECO2)/tb_fault

eco2-test-fault: $(ECO2_SRC)/applied.txt
	rm -rf $(ECO2_FAULT)
	mkdir -p $(ECO2_FAULT)/tree
	cp -r rtl sim design.json $(ECO2_FAULT)/tree/
	cp -r $(ECO2_SRC)/tb $(ECO2_SRC)/tests $(ECO2_SRC)/scripts $(ECO2_FAULT)/tree/
	! BENCH_BUILD=$(CURDIR)/$(ECO2_FAULT)/bench bash $(ECO2_FAULT)/tree/tb/run.sh k_zero > $(ECO2_FAULT)/bench.log 2>&1
	grep -q "^BENCH FAIL result beat 16 of query k-0-whole-heap: expected .* (test k_zero, case k_zero, play 0" \
	  $(ECO2_FAULT)/bench/k_zero.log
	@echo "eco2-test-fault: the 1.4 bench rejects the 1.3 RTL (the first beat of the query opened with k 0 differs)"
	! FOUR_STATE_BUILD=$(CURDIR)/$(ECO2_FAULT)/four_state bash $(ECO2_FAULT)/tree/scripts/four_state_sim.sh \
	  > $(ECO2_FAULT)/four_state.log 2>&1
	grep -q "^four_state: .* postings 0 of 1, beats 0 of 8, last beats 0 of 1" $(ECO2_FAULT)/four_state.log
	@echo "eco2-test-fault: the 1.4 four-state check rejects the 1.3 RTL (the k = 0 query took no posting)"
.PHONY: eco2-test-fault
