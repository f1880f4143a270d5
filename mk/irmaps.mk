# IR drop maps of both workloads, from the voltage files of the sign-off runs

IR_MAP_RUNS = func:zdec shift:zdec-shift
IR_MAP_SOURCES = $(foreach run,zdec zdec-shift,$(foreach net,VDD VSS,$(abspath $(BUILD))/signoff/$(run)/ir/$(net).voltage.csv))

.PHONY: ir-maps

# Each line is caught in a variable and checked there, because the subshell runs without errexit and a
# failure inside an echo argument would go unnoticed. The map needs no BLAS, but numpy's OpenBLAS starts a
# thread per core on import unless it is held to one.
ir-maps:
	@mkdir -p runs/images
	@( echo "Worst static IR drop per net, read from $(IR_MAP_SOURCES)"; \
	  for run in $(IR_MAP_RUNS); do \
	    workload=$${run%%:*}; \
	    for net in VDD VSS; do \
	      line=$$(OPENBLAS_NUM_THREADS=1 python3 scripts/ir_map.py $(BUILD)/signoff/$${run#*:}/ir/$$net.voltage.csv \
	        --bumps signoff/zdec_bumps.toml --limits signoff/zdec.limits.toml \
	        --output runs/images/ir_$${workload}_$$net.png) || exit 1; \
	      echo "$$workload  $$line"; \
	    done; \
	  done ) > runs/ir_worst.txt.new || { rm -f runs/ir_worst.txt.new; exit 1; }
	@mv runs/ir_worst.txt.new runs/ir_worst.txt
	@cat runs/ir_worst.txt
