# Sign-off of the final database by the sign-off command in both workloads and by our own checks

SIGNOFF_LOGS = $(BUILD)/signoff-logs
SIGNOFF_STEPS = signoff-func signoff-shift floorplan-final slvt-check shift-hold-SS shift-hold-FF chain-sim reset-xcheck \
  $(ECO_SIGNOFF_STEPS) $(VT_SIGNOFF_STEPS) $(1.3_SIGNOFF_STEPS) $(SIGNOFF_LAST_STEPS)
SIGNOFF_FINAL = $(abspath $(FLOW_BUILD))/6_final

SHIFT_HOLD = SHIFT_DB=$(SIGNOFF_FINAL).odb SHIFT_SPEF=$(SIGNOFF_FINAL).spef \
  openroad -no_init -threads $(THREADS) -exit scripts/check_shift_hold.tcl

.PHONY: signoff signoff-own signoff-verdict signoff-func signoff-shift floorplan-final slvt-check shift-hold

# Every step runs even after an earlier one fails, with its output in a log of its own and its status in a file
# beside it. Each release's two sign-off runs go side by side, each with half the cores, release 1.0's first, and
# our own checks run one after another beside them on two threads. The comparison of the releases comes last,
# since it reads their sign-off runs. The recipe shell stops at the first failing command, so each step's status
# is caught with ||.
SIGNOFF_RUNS = signoff-func signoff-shift $(filter signoff-%,$(ECO_SIGNOFF_STEPS) $(VT_SIGNOFF_STEPS) $(1.3_SIGNOFF_STEPS))
SIGNOFF_OWN_STEPS = $(filter-out $(SIGNOFF_RUNS) $(SIGNOFF_LAST_STEPS),$(SIGNOFF_STEPS))

signoff: gds handoff bumps macro-power-views eco-gds eco-copy vt-gds reset-order-gds reset-order-copy
	@mkdir -p $(SIGNOFF_LOGS)
	@rm -f $(SIGNOFF_LOGS)/*.status
	@( for pair in "signoff-func signoff-shift" "$(filter signoff-%,$(ECO_SIGNOFF_STEPS))" \
	    "$(filter signoff-%,$(VT_SIGNOFF_STEPS))" "$(filter signoff-%,$(1.3_SIGNOFF_STEPS))"; do \
	    for step in $$pair; do \
	      ( status=0; $(MAKE) --no-print-directory $$step SIGNOFF_CORES=$$(( $(SIGNOFF_CORES) / 2 )) \
	          > $(SIGNOFF_LOGS)/$$step.log 2>&1 || status=$$?; echo $$status > $(SIGNOFF_LOGS)/$$step.status ) & \
	    done; \
	    wait; \
	  done ) & \
	( for step in $(SIGNOFF_OWN_STEPS); do \
	    status=0; $(MAKE) --no-print-directory $$step THREADS=2 > $(SIGNOFF_LOGS)/$$step.log 2>&1 || status=$$?; \
	    echo $$status > $(SIGNOFF_LOGS)/$$step.status; \
	  done ) & \
	wait
	@for step in $(SIGNOFF_LAST_STEPS); do \
	  status=0; $(MAKE) --no-print-directory $$step > $(SIGNOFF_LOGS)/$$step.log 2>&1 || status=$$?; \
	  echo $$status > $(SIGNOFF_LOGS)/$$step.status; \
	done
	@$(MAKE) --no-print-directory signoff-verdict

# Our own checks one after another, then the verdict of all steps
signoff-own:
	@mkdir -p $(SIGNOFF_LOGS)
	@for step in $(SIGNOFF_OWN_STEPS); do \
	  status=0; $(MAKE) --no-print-directory $$step > $(SIGNOFF_LOGS)/$$step.log 2>&1 || status=$$?; \
	  echo $$status > $(SIGNOFF_LOGS)/$$step.status; \
	done
	@$(MAKE) --no-print-directory signoff-verdict

# The verdict of every step from its status file; a step without one failed
signoff-verdict:
	@passed=0; failed=0; \
	for step in $(SIGNOFF_STEPS); do \
	  status=$$(cat $(SIGNOFF_LOGS)/$$step.status 2>/dev/null || echo missing); \
	  if [ "$$status" = 0 ]; then \
	    echo "PASS  $$step"; passed=$$((passed + 1)); \
	  else \
	    echo "FAIL  $$step  $(SIGNOFF_LOGS)/$$step.log"; failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "signoff: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# Only SIGNOFF PASS counts, because OPEN and PARTIAL also exit with 0. SIGNOFF_ARGS=--record renews
# runs/signoff.csv.
signoff-func signoff-shift: signoff-%: gds bumps macro-power-views
	signoff run signoff/zdec.toml -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS) $(if $(filter shift,$*),-D workload=shift -D suffix=-shift) \
	  | awk '{ print } END { exit $$0 !~ /^SIGNOFF PASS/ }'

floorplan-final: $(FLOW_BUILD)/6_final.odb
	FLOW_CHECK_DB=$(SIGNOFF_FINAL).odb $(FLOW_CHECK)

slvt-check: $(FLOW_BUILD)/6_final.odb
	FLOW_CHECK_DB=$(SIGNOFF_FINAL).odb openroad -no_init -exit scripts/check_slvt.tcl

shift-hold: $(FLOW_BUILD)/6_final.odb
	@failed=0; \
	for corner in SS FF; do SHIFT_CORNER=$$corner $(SHIFT_HOLD) || failed=1; done; \
	exit $$failed

shift-hold-%: $(FLOW_BUILD)/6_final.odb
	SHIFT_CORNER=$* $(SHIFT_HOLD)
