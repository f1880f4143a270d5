# Landing checks run by .ci/run

SIGNOFF_CORES ?= 12

.PHONY: signoff-ci signoff-ci-1.1 signoff-ci-1.3 early-ci eco-verdict-test

# Bench, design rules, coverage and mutants on the RTL
signoff-ci:
	signoff run signoff/zdec.toml -j $(SIGNOFF_CORES) --only lock,design,bench,coverage,mutants \
	  --out $(BUILD)/signoff/ci-function

# The same on release 1.1's patched copy of the sources
signoff-ci-1.1: eco-copy
	signoff run signoff/zdec_1_1.toml -j $(SIGNOFF_CORES) --only lock,design,bench,coverage,mutants \
	  --out $(BUILD)/signoff/ci-function-1.1

# The same on release 1.3's patched copy
signoff-ci-1.3: reset-order-copy
	signoff run signoff/zdec_1_3.toml -j $(SIGNOFF_CORES) --only lock,design,bench,coverage,mutants \
	  --out $(BUILD)/signoff/ci-function-1.3

# Constraints and taps on the globally placed database with its chains
early-ci: $(FLOW_BUILD)/3_stitch.odb macro-power-views
	signoff run signoff/zdec.toml -j $(SIGNOFF_CORES) --early $(FLOW_BUILD)/3_stitch.odb \
	  --out $(BUILD)/signoff/ci-early

# The routed ECO's verdict on the figures of recorded routes (tests/eco_verdict.tcl)
eco-verdict-test:
	tclsh tests/eco_verdict.tcl
