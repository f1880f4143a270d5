# Release 1.3: the functional ECO of eco/reset-order on release 1.1's final database
#
# Release 1.1's copy, scripts and database stay as they are. Release 1.3's sources are a copy with the patches
# of eco/stray-return and then eco/reset-order, synthesized with release 1.0's settings, and the ECO's stages
# take the new synchronizer and gates into a copy of release 1.1's final database, in $(RESET_BUILD).

RESET_ECO_DIR = eco/reset-order
RESET_SRC = $(BUILD)/eco/reset-order
RESET_BUILD = $(BUILD)/zdec-1.3
RESET_PATCHES = $(sort $(wildcard $(RESET_ECO_DIR)/*.patch))

ifeq ($(filter $(abspath $(FLOW_BUILD)),$(abspath $(RESET_BUILD) $(ECO_BUILD))),)

# Patched copy of the sources
$(RESET_SRC).stamp: FORCE
	$(call flow_stamp,scripts/eco_copy.py $(ECO_PATCHES) $(RESET_PATCHES) $(ECO_SOURCES),$(shell python3 --version))

$(RESET_SRC)/design.json: $(RESET_SRC).stamp
	python3 scripts/eco_copy.py $(ECO_DIR) $(RESET_ECO_DIR) $(RESET_SRC)

# Synthesis of the patched RTL, by release 1.0's rule and settings. Only the new flops' names are taken from it.
$(RESET_BUILD)/1_synth.odb: $(RESET_SRC)/design.json FORCE
	@$(MAKE) --no-print-directory FLOW_BUILD=$(RESET_BUILD) FLOW_RTL="$$(echo $(RESET_SRC)/rtl/*.sv)" $@

# ECO stages on release 1.1's final database
# $(1): stage, $(2): script, $(3): prerequisites, $(4): further inputs
RESET_OPENROAD = FLOW_BUILD=$(abspath $(RESET_BUILD)) FLOW_SDC=$(abspath $(FLOW_SDC)) FLOW_SCRIPTS=$(abspath flow/scripts) \
  ECO_START=$(abspath $(ECO_BUILD))/6_final.odb ECO_CHAINS=$(abspath $(FLOW_BUILD))/reports/chains.txt \
  $(FLOW_TIME) openroad -no_init -threads $(THREADS) -exit

define reset_stage
$(RESET_BUILD)/$(1).stamp: FORCE
	$$(call flow_stamp,$(2) $(FLOW_COMMON) $(4),$$(shell openroad -version))

$(RESET_BUILD)/$(1).odb: $(RESET_BUILD)/$(1).stamp $(3)
	@mkdir -p $(RESET_BUILD)/logs $(RESET_BUILD)/reports
	$(RESET_OPENROAD) $(2) > $(RESET_BUILD)/logs/$(1).log 2>&1 || { tail -40 $(RESET_BUILD)/logs/$(1).log; exit 1; }
	@tail -1 $(RESET_BUILD)/logs/$(1).log
endef

# The new flops join two chains, and the stage writes the chains with them in reports/chains.txt.
$(eval $(call reset_stage,5_1_logic,$(RESET_ECO_DIR)/logic.tcl,$(RESET_BUILD)/1_synth.odb $(ECO_BUILD)/6_final.odb $(FLOW_BUILD)/3_stitch.odb,$(ECO_SCRIPTS)))

# Setup at SS and hold at FF through the new cells at their placement, in every mode
RESET_TIMING = $(foreach mode,$(ECO_MODES),$(RESET_BUILD)/reports/5_1_logic_$(mode).txt)

$(RESET_BUILD)/timing.stamp: FORCE
	$(call flow_stamp,$(RESET_ECO_DIR)/timing.tcl $(FLOW_COMMON) flow/scripts/clocked.tcl $(wildcard constraints/*.sdc),$(shell openroad -version))

$(RESET_BUILD)/reports/5_1_logic_%.txt: $(RESET_BUILD)/timing.stamp $(RESET_BUILD)/5_1_logic.odb
	ECO_MODE=$* ECO_SPEF=$(abspath $(ECO_BUILD))/6_final.spef $(RESET_OPENROAD) $(RESET_ECO_DIR)/timing.tcl \
	  > $(RESET_BUILD)/logs/5_1_logic_$*.log 2>&1 || { tail -20 $(RESET_BUILD)/logs/5_1_logic_$*.log; exit 1; }
	@cat $@

$(eval $(call reset_stage,5_2_route,$(ECO_DIR)/route.tcl,$(RESET_BUILD)/5_1_logic.odb $(RESET_TIMING)))
$(eval $(call reset_stage,5_3_fill,$(RESET_ECO_DIR)/fill.tcl,$(RESET_BUILD)/5_2_route.odb,flow/scripts/net_names.tcl))
$(eval $(call reset_stage,6_final,flow/scripts/final.tcl,$(RESET_BUILD)/5_3_fill.odb,flow/scripts/clocked.tcl $(FLOW_SDC) flow/scripts/test_ports.tcl))

$(RESET_BUILD)/6_final_gds.stamp: FORCE
	$(call flow_stamp,flow/config.mk,$(shell klayout -v))

$(RESET_BUILD)/6_final.gds: $(RESET_BUILD)/6_final_gds.stamp $(RESET_BUILD)/6_final.odb
	$(call stream_gds,$(RESET_BUILD))

# Nets whose wires differ from release 1.1's
$(RESET_BUILD)/reports/rerouted.txt: $(RESET_BUILD)/6_final.odb $(ECO_DIR)/rerouted.py
	python3 $(ECO_DIR)/rerouted.py $(ECO_BUILD)/6_final.def $(RESET_BUILD)/6_final.def $(RESET_BUILD)/eco_nets.txt > $@.tmp
	mv -f $@.tmp $@
	@head -3 $@

$(RESET_BUILD)/reports/6_final.png: $(FLOW_BUILD)/6_final_image.stamp $(RESET_BUILD)/6_final.odb
	QT_QPA_PLATFORM=offscreen $(RESET_OPENROAD) flow/scripts/final_image.tcl > $(RESET_BUILD)/logs/6_final_image.log 2>&1 \
	  || { tail -20 $(RESET_BUILD)/logs/6_final_image.log; exit 1; }

$(eval $(call release_handoff,1.3,$(RESET_BUILD),$(BUILD)/handoff-1.3,the ECO of eco/reset-order on release 1.1))
$(eval $(call release_signoff,1.3,$(RESET_BUILD),signoff/zdec_1_3.toml,reset-order-gds reset-order-copy,reset-order-copy,$(RESET_SRC),,$(RESET_BUILD)/reports/chains.txt))

.PHONY: reset-order-copy reset-order-synth reset-order-logic reset-order-timing reset-order-final reset-order-gds
reset-order-copy: $(RESET_SRC)/design.json
reset-order-synth: $(RESET_BUILD)/1_synth.odb
reset-order-logic: $(RESET_BUILD)/5_1_logic.odb
reset-order-timing: $(RESET_TIMING)
reset-order-final: $(RESET_BUILD)/6_final.odb $(RESET_BUILD)/reports/rerouted.txt $(RESET_BUILD)/reports/6_final.png
reset-order-gds: $(RESET_BUILD)/6_final.gds

endif
