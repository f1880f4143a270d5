# Release 1.2: the threshold-voltage swap of eco/vt-swap on release 1.1's final database
#
# Release 1.1's database stays as it is. The swap runs in the three sign-off modes one after another, each
# undoing what breaks its own floors, and the last writes the swapped database, which release 1.0's final stage
# then extracts and reports.

VT_DIR = eco/vt-swap
VT_BUILD = $(BUILD)/zdec-1.2
VT_START = $(ECO_BUILD)/6_final

ifneq ($(abspath $(FLOW_BUILD)),$(abspath $(ECO_BUILD)))

# The flow's libraries with the RVT views added
VT_ORFS = $(FLOW_ORFS) ASAP7_USE_VT='LVT SLVT RVT'

$(VT_BUILD)/lib_files.txt: FORCE
	@mkdir -p $(@D)
	@temp=$@.$$$$; \
	  $(VT_ORFS) print-LIB_FILES | sed -n 's/^LIB_FILES: //p' > $$temp && grep -q _RVT_SS_ $$temp && \
	  { cmp -s $$temp $@ && rm -f $$temp || mv -f $$temp $@; }

VT_OPENROAD = FLOW_BUILD=$(abspath $(VT_BUILD)) FLOW_SDC=$(abspath $(FLOW_SDC)) FLOW_SCRIPTS=$(abspath flow/scripts) \
  VT_SPEF=$(abspath $(VT_START)).spef $(FLOW_TIME) openroad -no_init -threads $(THREADS) -exit
VT_INPUTS = $(VT_DIR)/rules.tcl $(FLOW_COMMON) flow/scripts/clocked.tcl $(wildcard constraints/*.sdc) $(VT_BUILD)/lib_files.txt

# Swap in func, then undo what capture and shift can't take; func checks the result and writes the database.
# $(1): step, $(2): mode, $(3): the previous step's swaps, $(4): settings
define vt_step
$(VT_BUILD)/$(1).stamp: FORCE $(VT_BUILD)/lib_files.txt
	$$(call flow_stamp,$(VT_DIR)/swap.tcl $(VT_INPUTS),$$(shell openroad -version) $(2) $(4))

$(VT_BUILD)/$(1).txt: $(VT_BUILD)/$(1).stamp $(VT_START).odb $(3)
	@mkdir -p $(VT_BUILD)/logs $(VT_BUILD)/reports
	VT_MODE=$(2) VT_START=$(abspath $(VT_START)).odb VT_OUT=$(abspath $$@) $(4) \
	  $(if $(3),VT_SWAPS=$(abspath $(3))) $(VT_OPENROAD) $(VT_DIR)/swap.tcl > $(VT_BUILD)/logs/$(1).log 2>&1 \
	  || { tail -40 $(VT_BUILD)/logs/$(1).log; exit 1; }
	@grep -E '^(batch|SLVT|func|capture|shift|[0-9]+ swaps)' $(VT_BUILD)/logs/$(1).log
endef

$(eval $(call vt_step,swap_func,func,,VT_GREEDY=1))
$(eval $(call vt_step,swap_capture,capture,$(VT_BUILD)/swap_func.txt,))
$(eval $(call vt_step,swap_shift,shift,$(VT_BUILD)/swap_capture.txt,))
$(eval $(call vt_step,swap,func,$(VT_BUILD)/swap_shift.txt,VT_DB=$(abspath $(VT_BUILD))/5_2_swap.odb))
$(VT_BUILD)/5_2_swap.odb: $(VT_BUILD)/swap.txt
	@test -f $@

# Slew repair, which undoes swaps whose drive is too weak for their nets. Release 1.0's final stage reads
# 5_3_fill.odb, so the repaired database takes that name.
$(VT_BUILD)/slew.stamp: FORCE $(VT_BUILD)/lib_files.txt
	$(call flow_stamp,$(VT_DIR)/slew.tcl $(VT_INPUTS),$(shell openroad -version))

$(VT_BUILD)/swaps.txt: $(VT_BUILD)/slew.stamp $(VT_BUILD)/5_2_swap.odb
	VT_START=$(abspath $(VT_BUILD))/5_2_swap.odb VT_SWAPS=$(abspath $(VT_BUILD))/swap.txt VT_OUT=$(abspath $@) \
	  VT_DB=$(abspath $(VT_BUILD))/5_3_fill.odb $(VT_OPENROAD) $(VT_DIR)/slew.tcl > $(VT_BUILD)/logs/slew.log 2>&1 \
	  || { tail -20 $(VT_BUILD)/logs/slew.log; exit 1; }
	@grep -E '^slew round|swaps undone for slew' $(VT_BUILD)/logs/slew.log

$(VT_BUILD)/5_3_fill.odb: $(VT_BUILD)/swaps.txt
	@test -f $@

$(VT_BUILD)/6_final.stamp: FORCE
	$(call flow_stamp,flow/scripts/final.tcl $(FLOW_COMMON) flow/scripts/clocked.tcl $(FLOW_SDC) flow/scripts/test_ports.tcl,$(shell openroad -version))

$(VT_BUILD)/6_final.odb: $(VT_BUILD)/6_final.stamp $(VT_BUILD)/5_3_fill.odb
	$(VT_OPENROAD) flow/scripts/final.tcl > $(VT_BUILD)/logs/6_final.log 2>&1 || { tail -40 $(VT_BUILD)/logs/6_final.log; exit 1; }
	@tail -1 $(VT_BUILD)/logs/6_final.log

# Guard: release 1.1's figures, then the swapped database held to them in every mode
VT_MODES = func capture shift
VT_GUARD = $(foreach mode,$(VT_MODES),$(VT_BUILD)/reports/guard_$(mode).txt)
.SECONDARY: $(foreach mode,$(VT_MODES),$(VT_BUILD)/guard_base_$(mode).txt)

$(VT_BUILD)/guard.stamp: FORCE
	$(call flow_stamp,$(VT_DIR)/guard.tcl $(VT_INPUTS),$(shell openroad -version))

$(VT_BUILD)/guard_base_%.txt: $(VT_BUILD)/guard.stamp $(VT_START).odb
	@mkdir -p $(VT_BUILD)/logs
	VT_MODE=$* VT_DB=$(abspath $(VT_START)).odb VT_OUT=$(abspath $@) $(VT_OPENROAD) $(VT_DIR)/guard.tcl \
	  > $(VT_BUILD)/logs/guard_base_$*.log 2>&1 || { tail -20 $(VT_BUILD)/logs/guard_base_$*.log; exit 1; }

$(VT_BUILD)/reports/guard_%.txt: $(VT_BUILD)/guard_base_%.txt $(VT_BUILD)/6_final.odb
	VT_MODE=$* VT_DB=$(abspath $(VT_BUILD))/6_final.odb VT_SPEF=$(abspath $(VT_BUILD))/6_final.spef VT_BASE=$(abspath $<) \
	  VT_OUT=$(abspath $@).tmp $(VT_OPENROAD) $(VT_DIR)/guard.tcl > $(VT_BUILD)/logs/guard_$*.log 2>&1 \
	  || { tail -20 $(VT_BUILD)/logs/guard_$*.log; exit 1; }
	mv -f $@.tmp $@

# GDS with the RVT cells' layout merged in
$(VT_BUILD)/6_final_gds.stamp: FORCE
	$(call flow_stamp,flow/config.mk,$(shell klayout -v) RVT)

$(VT_BUILD)/6_final.gds: FLOW_ORFS := $(VT_ORFS)
$(VT_BUILD)/6_final.gds: $(VT_BUILD)/6_final_gds.stamp $(VT_BUILD)/6_final.odb $(VT_GUARD)
	$(call stream_gds,$(VT_BUILD))

$(VT_BUILD)/reports/6_final.png: $(FLOW_BUILD)/6_final_image.stamp $(VT_BUILD)/6_final.odb
	QT_QPA_PLATFORM=offscreen $(VT_OPENROAD) flow/scripts/final_image.tcl > $(VT_BUILD)/logs/6_final_image.log 2>&1 \
	  || { tail -20 $(VT_BUILD)/logs/6_final_image.log; exit 1; }

# Hand-off views and sign-off of release 1.2
VT_HANDOFF = $(BUILD)/handoff-1.2
$(eval $(call release_handoff,1.2,$(VT_BUILD),$(VT_HANDOFF),the threshold-voltage swap of eco/vt-swap on release 1.1))
$(eval $(call release_signoff,1.2,$(VT_BUILD),signoff/zdec_1_2.toml,vt-gds,eco-copy,$(ECO_SRC),--expect-fault,$(FLOW_BUILD)/reports/chains.txt))
VT_SIGNOFF_STEPS = $(1.2_SIGNOFF_STEPS) leakage-ss-1.1 leakage-ss-1.2

# Power at SS of releases 1.1 and 1.2, for the leakage of their standard cells. A run with --only ends
# PARTIAL, so the power check's own line must say that it passed.
.PHONY: leakage-ss-1.1 leakage-ss-1.2 release-1.2-check
leakage-ss-1.1: eco-gds eco-copy bumps macro-power-views
leakage-ss-1.2: vt-gds eco-copy bumps macro-power-views
leakage-ss-1.1 leakage-ss-1.2: leakage-ss-%:
	signoff run signoff/zdec_power_ss.toml --only power -j $(THREADS) -D config=zdec_$(subst .,_,$*) \
	  --out $(BUILD)/signoff/leakage-ss-$* | awk '{ print } /^SIGNOFF PARTIAL .*: 1 passed;/ { passed = 1 } END { exit !passed }'

# Release 1.2's targets against release 1.1, once both releases' sign-off runs are done
SIGNOFF_LAST_STEPS = release-1.2-check

release-1.2-check:
	python3 scripts/check_release.py --before $(BUILD)/signoff/zdec-1.1 --before-shift $(BUILD)/signoff/zdec-1.1-shift \
	  --after $(BUILD)/signoff/zdec-1.2 --after-shift $(BUILD)/signoff/zdec-1.2-shift \
	  --leakage-before $(BUILD)/signoff/leakage-ss-1.1 --leakage-after $(BUILD)/signoff/leakage-ss-1.2

.PHONY: vt-swap vt-final vt-guard vt-gds
vt-swap: $(VT_BUILD)/5_3_fill.odb
vt-final: $(VT_BUILD)/6_final.odb $(VT_GUARD) $(VT_BUILD)/reports/6_final.png
vt-guard: $(VT_GUARD)
vt-gds: $(VT_BUILD)/6_final.gds

endif
