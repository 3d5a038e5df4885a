# ----------------------------------------------------------------------------
# bench.mk : testbench build, runs and four-state check
# ----------------------------------------------------------------------------

# Sources
BENCH_DIR    ?= build/tb
BENCH_DESIGN ?= design.json
BENCH_RTL    ?= $(shell python3 -c "import json; print(' '.join(json.load(open('$(BENCH_DESIGN)'))['files']))" 2>/dev/null || ls rtl/*.sv)
BENCH_MACROS ?= $(wildcard macros/models/*.v)
BENCH_CELLS  ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
BENCH_FILES  := model/mcw_model.sv tb/mcw_reader.sv tb/mcw_reg_master.sv tb/mcw_tb.sv
BENCH_PERIOD := 0.943
BENCH_JOBS   ?= 4

# One run per entry, in the order of the sign-off configuration
BENCH_RUNS   := workload multicast collide exhaust epoch_k0 epoch_k6 bist \
                core_reset mgmt_reset core_sweep mgmt_sweep random

# The partition's own run plants a stuck bit in a free-list macro, so it takes
# its fault plusargs from the partition's design file.
BENCH_PART_DESIGN := designs/mcw_part.json
BENCH_FAULT_ARGS  := $(shell python3 -c "import json; print(*[a for a in json.load(open('$(BENCH_PART_DESIGN)'))['bench']['plusargs'] if a.startswith('+test=bist_fault ')])" 2>/dev/null)

BENCH_FLAGS  := --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
                -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
                --x-initial unique --x-assign unique -O1 --top-module mcw_tb

.PHONY: bench bench-build xcheck

# ----------------------------------------------------------------------------
# Verilator build and runs
# ----------------------------------------------------------------------------

$(BENCH_DIR)/obj/bench: $(BENCH_RTL) $(BENCH_MACROS) $(BENCH_FILES)
	mkdir -p $(BENCH_DIR)
	verilator $(BENCH_FLAGS) -Mdir $(BENCH_DIR)/obj -o bench -j $(BENCH_JOBS) \
	  $(BENCH_RTL) $(BENCH_MACROS) $(BENCH_CELLS) $(BENCH_FILES) > $(BENCH_DIR)/build.log 2>&1 \
	  || { grep -m 5 '%Error' $(BENCH_DIR)/build.log; exit 1; }

bench-build: $(BENCH_DIR)/obj/bench

# A run passes when its last line before Verilator's summary is BENCH PASS
# and no line reports a failure.
bench: $(BENCH_DIR)/obj/bench
	@failed=0; \
	for run in $(BENCH_RUNS) bist_fault; do \
	  log=$(BENCH_DIR)/run.$$run.log; \
	  arguments=+test=$$run; \
	  if [ $$run = bist_fault ]; then arguments="$(or $(BENCH_FAULT_ARGS),+test=bist_fault)"; fi; \
	  start=$$(date +%s.%N); \
	  $(BENCH_DIR)/obj/bench +verilator+seed+1 $$arguments +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	  end=$$(date +%s.%N); \
	  last=$$(grep -v -e '^FIGURE ' -e '^- ' -e '^ *$$' $$log | tail -n 1); \
	  if [ "$$last" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' $$log; then \
	    verdict=pass; \
	  else \
	    verdict=FAIL; failed=$$((failed + 1)); \
	  fi; \
	  printf '%-12s %-5s %6.1f s  %s\n' $$run $$verdict $$(echo "$$end - $$start" | bc) \
	    "$$(grep -m 1 'BENCH FAIL' $$log)"; \
	done; \
	test $$failed -eq 0

# ----------------------------------------------------------------------------
# Four-state check in Icarus
# ----------------------------------------------------------------------------

xcheck: $(BENCH_RTL) $(BENCH_MACROS) tb/x_check.sv
	mkdir -p $(BENCH_DIR)
	iverilog -g2012 -o $(BENCH_DIR)/x_check.vvp -s x_check tb/x_check.sv \
	  $(BENCH_RTL) $(BENCH_MACROS) $(BENCH_CELLS) > $(BENCH_DIR)/x_check.build.log 2>&1 \
	  || { grep -v sorry $(BENCH_DIR)/x_check.build.log | head -n 5; exit 1; }
	vvp -n $(BENCH_DIR)/x_check.vvp > $(BENCH_DIR)/x_check.log 2>&1
	@tail -n 1 $(BENCH_DIR)/x_check.log
	@grep -q '^XCHECK PASS' $(BENCH_DIR)/x_check.log
