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
# Release 1.0 carries the power-up crossing fault that release 1.3 repairs, so its form passes only when the check
# fails on it. The later releases' rules are release_signoff's (mk/eco.mk).
.PHONY: reset-xcheck

reset-xcheck:
	BUILD=$(BUILD) scripts/reset_xcheck.sh --expect-fault
