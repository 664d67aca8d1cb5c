# the testbench's runs in the four-state simulator, which also exits 1 on $error or a failed assertion
BENCH_FOUR_STATE_DIR = $(BENCH_DIR)/poppy

.PHONY: bench-poppy

bench-poppy:
	@failed=0; for run in $(BENCH_RUNS); do \
	  sh tb/bench_run.sh $(BENCH_FOUR_STATE_DIR)/$$run.log poppy sim --threads $(THREADS) --seed 1 \
	    --cache $(BENCH_FOUR_STATE_DIR)/cache +define+FUNCTIONAL --top inb_tb \
	    $(RTL_FILES) $(SIM_MODELS) $(BENCH_FILES) $$(echo $$run | tr ',' ' ') \
	    +period_ns=$(CORE_PERIOD) || failed=1; \
	done; exit $$failed

# unit benches, each given -f LIST --top BENCH
UNIT_SIMULATE = poppy sim --threads $(THREADS) --seed 1 --cache $(UNIT_DIR)/cache
