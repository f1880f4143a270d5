# Testbench: every run that design.json lists, on the RTL in Verilator, and the four-state reset check of each release

BENCH_BUILD ?= $(BUILD)/bench
BENCH_LIST = python3 -c 'import json, sys; design = json.load(open("design.json")); print(*eval(sys.argv[1]), sep="\n")'
BENCH_RTL := $(shell $(BENCH_LIST) 'design["files"]')
BENCH_TB := $(shell $(BENCH_LIST) 'design["bench"]["files"]')
BENCH_PERIOD := $(shell $(BENCH_LIST) '[design["clocks"][0]["period_ns"]]')
BENCH_SIM = $(BENCH_BUILD)/obj/Vzdec_tb

# The kit's clock gate model is for timing simulators, so we build with our own.
$(BENCH_SIM): design.json $(BENCH_RTL) $(BENCH_TB) tb/zdec_cell_models.sv
	@mkdir -p $(BENCH_BUILD)
	verilator --binary --timing -Wno-fatal --timescale 1ns/1ps -j $(THREADS) --top-module zdec_tb \
	  -Mdir $(BENCH_BUILD)/obj $(BENCH_RTL) tb/zdec_cell_models.sv $(BENCH_TB) \
	  > $(BENCH_BUILD)/build.log 2>&1 || { tail -30 $(BENCH_BUILD)/build.log; exit 1; }

.PHONY: bench

bench: $(BENCH_SIM)
	@mkdir -p $(BENCH_BUILD)/logs
	@failed=0; \
	while read -r args; do \
	  name=$$(echo "$$args" | sed 's/^+//; s/ +/,/g'); \
	  log=$(BENCH_BUILD)/logs/$$name.log; \
	  start=$$(date +%s.%N); \
	  $(BENCH_SIM) $$args +period_ns=$(BENCH_PERIOD) > $$log 2>&1 || true; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  last=$$(grep -v '^- ' $$log | tail -1); \
	  if [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
	    printf 'PASS  %-24s %6.2f s\n' "$$name" "$$seconds"; \
	  else \
	    printf 'FAIL  %-24s %6.2f s  %s\n' "$$name" "$$seconds" "$$log"; failed=1; \
	  fi; \
	done < <($(BENCH_LIST) 'design["bench"]["plusargs"]'); \
	exit $$failed

# Four-state reset check on each release's generic netlist
# Releases 1.0 and 1.1 carry the power-up crossing fault that release 1.3 repairs, so their form passes only when
# the check fails on it. Release 1.1's rule is release_signoff's in mk/eco.mk, which runs the script on
# $(ECO_SRC) without options, so the expectation goes to it through the environment.
RESET_SRC_1.3 = $(BUILD)/src-1.3

.PHONY: reset-xcheck reset-xcheck-1.3 src-1.3

reset-xcheck:
	BUILD=$(BUILD) scripts/reset_xcheck.sh --expect-fault

reset-xcheck-1.1: export RESET_XCHECK_EXPECT = fault

src-1.3:
	python3 scripts/eco_copy.py eco/stray-return eco/reset-order $(RESET_SRC_1.3) | tail -1

reset-xcheck-1.3: src-1.3
	SOURCES=$(RESET_SRC_1.3) BUILD=$(BUILD) scripts/reset_xcheck.sh
