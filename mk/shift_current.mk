# Supply current against time on release 1.1's final database: shift with staggered and with aligned edges, capture
# and a functional stretch, and the static drop of the shift peak bins (scripts/shift_current.py)

CURRENT_BUILD = $(BUILD)/shift-current
CURRENT_SIM = $(CURRENT_BUILD)/sim
CURRENT_FINAL = $(BUILD)/zdec-1.1/6_final
CURRENT_THREADS = 4
CURRENT_SHIFTS = 8
CURRENT_SEED = 1

# Release 1.1's database and the files beside it are read, never rebuilt from here. The chains are release 1.0's,
# since the ECO adds no register, and the layer resistances come from release 1.1's last shift-mode IR run.
CURRENT_INPUTS = $(CURRENT_FINAL).odb $(CURRENT_FINAL).v $(CURRENT_FINAL).spef $(BUILD)/zdec-1.1/lib_files.txt \
  $(BUILD)/zdec/reports/chains.txt $(BUILD)/signoff/zdec-1.1-shift/ir/VDD.tcl
CURRENT_PYTHON = OPENBLAS_NUM_THREADS=1 python3 scripts/shift_current.py

# Verilator leaves signals whose names start with an underscore out of the trace unless told, and most nets of the
# netlist have such names.
CURRENT_VERILATOR = verilator --binary --timing --trace --trace-underscore -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
  -j $(CURRENT_THREADS) --x-initial unique --output-groups 4 --output-split-cfuncs 1000 \
  -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" -I$(CURRENT_SIM) $(CURRENT_SIM)/trace.vlt $(CURRENT_SIM)/cells.v \
  tb/zdec_cell_models.sv $(sort $(wildcard rtl/macros/*.sv)) $(CURRENT_FINAL).v
CURRENT_RUN = +verilator+seed+$(CURRENT_SEED) +verilator+rand+reset+2
CURRENT_CASES = staggered aligned
CURRENT_DROPS = $(foreach case,$(CURRENT_CASES),$(foreach net,VDD VSS,$(CURRENT_BUILD)/ir/$(case)_$(net).log))

.PHONY: shift-current

shift-current: $(CURRENT_BUILD)/drop.txt $(CURRENT_BUILD)/shift_current.png
	@cat $(CURRENT_BUILD)/summary.txt $(CURRENT_BUILD)/drop.txt

$(CURRENT_BUILD)/inputs.stamp: FORCE
	@for file in $(CURRENT_INPUTS); do \
	  [ -f $$file ] || { echo "shift-current: $$file is missing (release 1.1's final database and its sign-off)"; exit 1; }; \
	done
	$(call flow_stamp,$(CURRENT_INPUTS),$(shell openroad -version) $(shell verilator --version))

# Arrivals and slews at TT, one session a mode
$(CURRENT_BUILD)/timing_%.txt: $(CURRENT_BUILD)/inputs.stamp scripts/shift_current_timing.tcl $(wildcard constraints/*.sdc)
	@mkdir -p $(CURRENT_BUILD)/logs
	CURRENT_DB=$(abspath $(CURRENT_FINAL)).odb CURRENT_SPEF=$(abspath $(CURRENT_FINAL)).spef CURRENT_MODE=$* \
	  CURRENT_OUT=$(abspath $@) openroad -no_init -threads 1 -exit scripts/shift_current_timing.tcl \
	  > $(CURRENT_BUILD)/logs/timing_$*.log 2>&1 || { tail -20 $(CURRENT_BUILD)/logs/timing_$*.log; exit 1; }
	@tail -1 $(CURRENT_BUILD)/logs/timing_$*.log

# Release 1.1's bench, from a patched copy of the sources of our own
$(CURRENT_BUILD)/sources/design.json: $(ECO_PATCHES) scripts/eco_copy.py $(ECO_SOURCES)
	@mkdir -p $(CURRENT_BUILD)
	python3 scripts/eco_copy.py $(ECO_DIR) $(CURRENT_BUILD)/sources > $(CURRENT_BUILD)/eco_copy.log

# Cell models, harness ports and trace settings
$(CURRENT_SIM)/trace.vlt: $(CURRENT_BUILD)/inputs.stamp scripts/shift_current.py scripts/chain_sim.py
	$(CURRENT_PYTHON) prepare --netlist $(CURRENT_FINAL).v --chains $(BUILD)/zdec/reports/chains.txt \
	  --cells $(FLOW_HOME)/platforms/asap7/verilog/stdcell --work $(CURRENT_SIM) \
	  --untraced tb/zdec_cell_models.sv $(wildcard rtl/macros/*.sv)

$(CURRENT_SIM)/scan/Vzdec_current_tb: $(CURRENT_SIM)/trace.vlt tests/zdec_current_tb.sv
	$(CURRENT_VERILATOR) --top-module zdec_current_tb -Mdir $(CURRENT_SIM)/scan tests/zdec_current_tb.sv \
	  > $(CURRENT_SIM)/build_scan.log 2>&1 || { tail -30 $(CURRENT_SIM)/build_scan.log; exit 1; }

CURRENT_BENCH = $(CURRENT_BUILD)/sources/tb/zdec_tb_pkg.sv $(CURRENT_BUILD)/sources/tb/zdec_tb.sv
$(CURRENT_SIM)/workload/Vzdec_current_workload: $(CURRENT_SIM)/trace.vlt tests/zdec_current_workload.sv \
  $(CURRENT_BUILD)/sources/design.json
	$(CURRENT_VERILATOR) --top-module zdec_current_workload -Mdir $(CURRENT_SIM)/workload $(CURRENT_BENCH) \
	  tests/zdec_current_workload.sv > $(CURRENT_SIM)/build_workload.log 2>&1 \
	  || { tail -30 $(CURRENT_SIM)/build_workload.log; exit 1; }

# Shift and capture traces. The aligned run pulses the four groups together and draws the same bits.
$(CURRENT_SIM)/staggered.log: $(CURRENT_SIM)/scan/Vzdec_current_tb
	$< $(CURRENT_RUN) +seed=$(CURRENT_SEED) +shifts=$(CURRENT_SHIFTS) +capture +trace=$(CURRENT_SIM)/staggered.vcd \
	  > $@.tmp 2>&1 || { tail -20 $@.tmp; exit 1; }
	mv -f $@.tmp $@

$(CURRENT_SIM)/aligned.log: $(CURRENT_SIM)/scan/Vzdec_current_tb
	$< $(CURRENT_RUN) +seed=$(CURRENT_SEED) +shifts=$(CURRENT_SHIFTS) +aligned +trace=$(CURRENT_SIM)/aligned.vcd \
	  > $@.tmp 2>&1 || { tail -20 $@.tmp; exit 1; }
	mv -f $@.tmp $@

# The functional workload of release 1.1's sign-off (one raw miss in 64 requests), run whole on the netlist and
# then traced over a stretch from just before a raw fill
CURRENT_WORKLOAD = +test=workload +raw_share=64 +cases=$(CURRENT_BUILD)/sources/tests/cases +period_ns=1
$(CURRENT_SIM)/workload.log: $(CURRENT_SIM)/workload/Vzdec_current_workload
	$< $(CURRENT_RUN) $(CURRENT_WORKLOAD) > $(CURRENT_SIM)/workload_full.log 2>&1 \
	  || { tail -20 $(CURRENT_SIM)/workload_full.log; exit 1; }
	stretch=$$($(CURRENT_PYTHON) stretch --log $(CURRENT_SIM)/workload_full.log) && \
	  $< $(CURRENT_RUN) $(CURRENT_WORKLOAD) $$stretch +trace=$(CURRENT_SIM)/workload.vcd > $@.tmp 2>&1 \
	  || { tail -20 $@.tmp; exit 1; }
	mv -f $@.tmp $@

# Profiles, figures and the cell powers of the peak bins
CURRENT_TIMING = $(foreach mode,shift capture func,$(CURRENT_BUILD)/timing_$(mode).txt)
$(CURRENT_BUILD)/summary.txt: $(CURRENT_TIMING) $(CURRENT_SIM)/staggered.log $(CURRENT_SIM)/aligned.log \
  $(CURRENT_SIM)/workload.log scripts/shift_current.py signoff/zdec_1_1_power_func64.toml signoff/zdec_1_1_power_shift.toml
	$(CURRENT_PYTHON) analyse --netlist $(CURRENT_FINAL).v --spef $(CURRENT_FINAL).spef \
	  --libraries $(BUILD)/zdec-1.1/lib_files.txt --chains $(BUILD)/zdec/reports/chains.txt \
	  $(foreach mode,shift capture func,--timing-$(mode) $(CURRENT_BUILD)/timing_$(mode).txt) \
	  $(foreach case,staggered aligned workload,--$(case) $(CURRENT_SIM)/$(case).vcd --$(case)-log $(CURRENT_SIM)/$(case).log) \
	  --power-func signoff/zdec_1_1_power_func64.toml --power-shift signoff/zdec_1_1_power_shift.toml \
	  --ohms $(BUILD)/signoff/zdec-1.1-shift/ir/VDD.tcl --out $(CURRENT_BUILD) > $(CURRENT_BUILD)/logs/analyse.log 2>&1 \
	  || { tail -20 $(CURRENT_BUILD)/logs/analyse.log; exit 1; }

# Static drop of the peak bins, each cell fed its current in the bin, by the project's solver
$(CURRENT_BUILD)/ir/%.log: $(CURRENT_BUILD)/summary.txt scripts/ir_estimate.tcl signoff/zdec_bumps.toml
	@mkdir -p $(CURRENT_BUILD)/ir
	IR_DB=$(abspath $(CURRENT_FINAL)).odb IR_NET=$(lastword $(subst _, ,$*)) IR_BUMPS=signoff/zdec_bumps.toml \
	  IR_POWERS=$(CURRENT_BUILD)/powers_$*.tcl IR_OUT=$(CURRENT_BUILD)/ir/$*.csv \
	  openroad -no_init -threads $(CURRENT_THREADS) -exit scripts/ir_estimate.tcl > $@.tmp 2>&1 \
	  || { tail -20 $@.tmp; exit 1; }
	mv -f $@.tmp $@

$(CURRENT_BUILD)/drop.txt: $(CURRENT_DROPS) scripts/shift_current.py
	$(CURRENT_PYTHON) drop --netlist $(CURRENT_FINAL).v --out $@ $(filter %.log,$^)

$(CURRENT_BUILD)/shift_current.png: $(CURRENT_BUILD)/summary.txt scripts/shift_current.py
	$(CURRENT_PYTHON) image --staggered $(CURRENT_BUILD)/profile_staggered.csv \
	  --aligned $(CURRENT_BUILD)/profile_aligned.csv --output $@
