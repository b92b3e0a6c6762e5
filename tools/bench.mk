# Testbench runs in Poppy, from the project root: make -f tools/bench.mk bench-poppy
#
# Poppy simulates in four states, so the bench's check that no control output
# is X or Z after reset acts here and not in Verilator. bench-random starts
# skeena_map from a random two-state value of every register and memory bit
# and compares with the four-state run.

POPPY ?= poppy
POPPY_DIR ?= build/bench/poppy
POPPY_PERIOD_NS ?= 0.7407
POPPY_RUNS ?= workload slow_clients tables one_lane reset_rx reset_core reset_reg reset_all frame_pulse table_change registers swap_fill
POPPY_RANDOM_RUNS ?= reset_all reset_core registers
POPPY_RANDOM_SEEDS ?= 1 2 3
POPPY_THREADS ?= 4

POPPY_FILES = $(sort $(wildcard rtl/*.sv)) $(sort $(wildcard tb/cells/*.sv)) tb/models/fakeregfile_128x64.sv \
	tb/skeena_tb_pkg.sv tb/skeena_map_tb.sv tb/rewind_check.sv
POPPY_SIM = $(POPPY) sim -f $(POPPY_DIR)/files.f --timescale 1ns/1ps --top skeena_map_tb \
	--threads $(POPPY_THREADS) --build-threads $(POPPY_THREADS)

.PHONY: bench-poppy bench-random

$(POPPY_DIR)/files.f: $(POPPY_FILES)
	mkdir -p $(POPPY_DIR)
	printf '%s\n' $(POPPY_FILES) > $@

# a run passes when its last line is BENCH PASS
bench-poppy: $(POPPY_DIR)/files.f
	@passed=0; failed=0; \
	for run in $(POPPY_RUNS); do \
	  log=$(POPPY_DIR)/$$run.log; \
	  timeout 600 $(POPPY_SIM) --seed 1 +test=$$run +period_ns=$(POPPY_PERIOD_NS) > $$log 2>&1; \
	  if [ "$$(tail -1 $$log)" = "BENCH PASS" ]; then passed=$$((passed + 1)); echo "$$run pass"; \
	  else failed=$$((failed + 1)); echo "$$run FAIL  $$(grep -m1 -e 'BENCH ERROR' -e 'rror' $$log)"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

bench-random: $(POPPY_DIR)/files.f
	@passed=0; failed=0; \
	for run in $(POPPY_RANDOM_RUNS); do \
	  for seed in $(POPPY_RANDOM_SEEDS); do \
	    log=$(POPPY_DIR)/$$run.random$$seed.log; \
	    timeout 600 $(POPPY_SIM) --seed $$seed --two-state=random:$$seed --two-state-module skeena_map \
	      +test=$$run +period_ns=$(POPPY_PERIOD_NS) > $$log 2>&1; \
	    status=$$?; \
	    if [ $$status -eq 0 ] && [ "$$(tail -1 $$log)" = "BENCH PASS" ]; then passed=$$((passed + 1)); echo "$$run random:$$seed pass"; \
	    else failed=$$((failed + 1)); echo "$$run random:$$seed FAIL  $$(grep -m1 -e 'BENCH ERROR' -e 'rror' $$log)"; fi; \
	  done; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# scan shift and four-state reset check of the netlists of the layout flow
PARTITION_NETLIST ?= build/client_partition/final.v
TOP_NETLIST ?= build/skeena_map/final.v
PYTHON_EXE ?= python3
export SCAN_SIM = $(POPPY) sim -nospecify --threads $(POPPY_THREADS) --top scan_shift_tb -f
export XCHECK_SIM = $(POPPY) sim -nospecify --threads $(POPPY_THREADS) --top partition_xcheck_tb -f

.PHONY: scan-shift scan-shift-partition scan-shift-top xcheck
scan-shift: scan-shift-partition scan-shift-top
scan-shift-partition:
	$(PYTHON_EXE) scripts/scan_shift.py $(PARTITION_NETLIST) --top client_partition
scan-shift-top:
	$(PYTHON_EXE) scripts/scan_shift.py $(TOP_NETLIST) $(PARTITION_NETLIST) --top skeena_map
xcheck:
	$(PYTHON_EXE) scripts/xcheck.py $(PARTITION_NETLIST)
