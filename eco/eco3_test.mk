# ECO 3 TESTS
# Every run below is on the copy in $(ECO3_SRC), so the frozen design's
# model, benches and cases are never read or written.
ECO3_JOBS ?= 4

eco3-test: $(ECO3_SRC)/applied.txt
	cd $(ECO3_SRC) && PYTHONDONTWRITEBYTECODE=1 python3 -m pytest -q -p no:cacheprovider model/test_model.py
	BENCH_BUILD=$(CURDIR)/$(ECO3)/tb bash $(ECO3_SRC)/tb/run.sh
	FOUR_STATE_BUILD=$(CURDIR)/$(ECO3)/tb_four_state bash $(ECO3_SRC)/scripts/four_state_sim.sh
	signoff run signoff/bse_eco3.toml --only lock,design,bench -j $(ECO3_JOBS) --out $(ECO3)/signoff/function
.PHONY: eco3-test

# FAULT CASES
# The 1.5 bench and four-state check against the release 1.4 RTL, which is
# rtl/ with ECO 2's RTL patch alone. The bench must fail on the first beat
# after a reset that took the table's last payload word one edge before it
# (1.4 returns the score of the old K 202), and on the eighth beat of the
# first burst of the burst run. The four-state check must count 8 beats.
ECO3_FAULT := $(ECO3)/tb_fault

eco3-test-fault: $(ECO3_SRC)/applied.txt
	rm -rf $(ECO3_FAULT)
	mkdir -p $(ECO3_FAULT)/tree
	cp -r rtl sim design.json $(ECO3_FAULT)/tree/
	patch -p1 --fuzz=0 --no-backup-if-mismatch -d $(ECO3_FAULT)/tree < eco/eco2_rtl.patch
	cp -r $(ECO3_SRC)/tb $(ECO3_SRC)/tests $(ECO3_SRC)/scripts $(ECO3_FAULT)/tree/
	! BENCH_BUILD=$(CURDIR)/$(ECO3_FAULT)/bench bash $(ECO3_FAULT)/tree/tb/run.sh reset_table_write bursts \
	  > $(ECO3_FAULT)/bench.log 2>&1
	grep -q "^BENCH FAIL result beat 0 of query entries-100-101: expected c0000222fd000020 got c00004777b000020 (test reset_table_write, case reset_table_write, play 0," \
	  $(ECO3_FAULT)/bench/reset_table_write.log
	@echo "eco3-test-fault: the 1.5 bench rejects the 1.4 RTL (table word taken one edge before reset, lost)"
	grep -q "^BENCH FAIL res_last 1 on beat 7 since reset; it belongs on beat 16 of every burst (test bursts, case bursts, play 0," \
	  $(ECO3_FAULT)/bench/bursts.log
	@echo "eco3-test-fault: the 1.5 bench rejects the 1.4 RTL (res_last on beat 8)"
	! FOUR_STATE_BUILD=$(CURDIR)/$(ECO3_FAULT)/four_state bash $(ECO3_FAULT)/tree/scripts/four_state_sim.sh \
	  > $(ECO3_FAULT)/four_state.log 2>&1
	grep -q "^four_state: .* postings 1 of 1, beats 8 of 16, last beats 1 of 1" $(ECO3_FAULT)/four_state.log
	@echo "eco3-test-fault: the 1.5 four-state check rejects the 1.4 RTL (one burst of 8 beats)"
.PHONY: eco3-test-fault
