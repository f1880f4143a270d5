# Release 1.1: the functional ECO of eco/stray-return on release 1.0's final database
#
# Release 1.0's sources, scripts and database stay as they are. The ECO's patches are applied to a copy of the
# sources ($(ECO_SRC)), the copy's RTL is synthesized with release 1.0's settings, and the ECO's stages in
# $(ECO_DIR) take the changed logic into a copy of release 1.0's final database, in $(ECO_BUILD).

ECO = stray-return
ECO_DIR = eco/$(ECO)
ECO_SRC = $(BUILD)/eco/$(ECO)
ECO_BUILD = $(BUILD)/zdec-1.1
ECO_PATCHES = $(sort $(wildcard $(ECO_DIR)/*.patch))
ECO_SOURCES = design.json $(sort $(shell git ls-files rtl tb model tests 2>/dev/null || find rtl tb model tests -type f))

# The synthesis below runs make again with FLOW_BUILD set to $(ECO_BUILD), where flow.mk's rules serve alone.
ifneq ($(abspath $(FLOW_BUILD)),$(abspath $(ECO_BUILD)))

# Patched copy of the sources
$(ECO_SRC).stamp: FORCE
	$(call flow_stamp,scripts/eco_copy.py $(ECO_PATCHES) $(ECO_SOURCES),$(shell python3 --version))

$(ECO_SRC)/design.json: $(ECO_SRC).stamp
	python3 scripts/eco_copy.py $(ECO_DIR) $(ECO_SRC)

# Synthesis of the patched RTL, by release 1.0's rule and settings
$(ECO_BUILD)/1_synth.odb: $(ECO_SRC)/design.json FORCE
	@$(MAKE) --no-print-directory FLOW_BUILD=$(ECO_BUILD) FLOW_RTL="$$(echo $(ECO_SRC)/rtl/*.sv)" $@

# Cone of the write enables in the patched netlist
$(ECO_BUILD)/cone.stamp: FORCE
	$(call flow_stamp,$(ECO_DIR)/cone.py,$(shell python3 --version))

$(ECO_BUILD)/cone.json: $(ECO_BUILD)/cone.stamp $(ECO_BUILD)/1_synth.odb
	python3 $(ECO_DIR)/cone.py $(ECO_BUILD)/1_synth.v $(ECO_BUILD)/lib_files.txt $@.tmp
	cmp -s $@.tmp $@ && rm -f $@.tmp || mv -f $@.tmp $@

# ECO stages
# $(1): stage, $(2): script, $(3): prerequisites, $(4): further inputs
ECO_OPENROAD = FLOW_BUILD=$(abspath $(ECO_BUILD)) FLOW_SDC=$(abspath $(FLOW_SDC)) FLOW_SCRIPTS=$(abspath flow/scripts) \
  ECO_START=$(abspath $(FLOW_BUILD))/6_final.odb $(FLOW_TIME) openroad -no_init -threads $(THREADS) -exit

define eco_stage
$(ECO_BUILD)/$(1).stamp: FORCE
	$$(call flow_stamp,$(2) $(FLOW_COMMON) $(4),$$(shell openroad -version))

$(ECO_BUILD)/$(1).odb: $(ECO_BUILD)/$(1).stamp $(3)
	@mkdir -p $(ECO_BUILD)/logs $(ECO_BUILD)/reports
	$(ECO_OPENROAD) $(2) > $(ECO_BUILD)/logs/$(1).log 2>&1 || { tail -40 $(ECO_BUILD)/logs/$(1).log; exit 1; }
	@tail -1 $(ECO_BUILD)/logs/$(1).log
endef

ECO_SCRIPTS = flow/scripts/clocked.tcl flow/scripts/route_capacity.tcl flow/scripts/net_names.tcl
$(eval $(call eco_stage,5_1_logic,$(ECO_DIR)/logic.tcl,$(ECO_BUILD)/cone.json $(FLOW_BUILD)/6_final.odb,$(ECO_SCRIPTS)))

# Setup at SS and hold at FF through the new cells at their placement, in every mode
ECO_MODES = func capture shift
ECO_TIMING = $(foreach mode,$(ECO_MODES),$(ECO_BUILD)/reports/5_1_logic_$(mode).txt)

$(ECO_BUILD)/timing.stamp: FORCE
	$(call flow_stamp,$(ECO_DIR)/timing.tcl $(FLOW_COMMON) flow/scripts/clocked.tcl $(wildcard constraints/*.sdc),$(shell openroad -version))

$(ECO_BUILD)/reports/5_1_logic_%.txt: $(ECO_BUILD)/timing.stamp $(ECO_BUILD)/5_1_logic.odb
	ECO_MODE=$* ECO_SPEF=$(abspath $(FLOW_BUILD))/6_final.spef $(ECO_OPENROAD) $(ECO_DIR)/timing.tcl \
	  > $(ECO_BUILD)/logs/5_1_logic_$*.log 2>&1 || { tail -20 $(ECO_BUILD)/logs/5_1_logic_$*.log; exit 1; }
	@cat $@

$(eval $(call eco_stage,5_2_route,$(ECO_DIR)/route.tcl,$(ECO_BUILD)/5_1_logic.odb $(ECO_TIMING)))
$(eval $(call eco_stage,5_3_fill,$(ECO_DIR)/fill.tcl,$(ECO_BUILD)/5_2_route.odb,flow/scripts/net_names.tcl))
$(eval $(call eco_stage,6_final,flow/scripts/final.tcl,$(ECO_BUILD)/5_3_fill.odb,flow/scripts/clocked.tcl $(FLOW_SDC) flow/scripts/test_ports.tcl))

$(ECO_BUILD)/6_final_gds.stamp: FORCE
	$(call flow_stamp,flow/config.mk,$(shell klayout -v))

$(ECO_BUILD)/6_final.gds: $(ECO_BUILD)/6_final_gds.stamp $(ECO_BUILD)/6_final.odb
	$(call stream_gds,$(ECO_BUILD))

# Nets whose wires differ from release 1.0's, those that the ECO changed and those that the router moved
$(ECO_BUILD)/reports/rerouted.txt: $(ECO_BUILD)/6_final.odb $(ECO_DIR)/rerouted.py
	python3 $(ECO_DIR)/rerouted.py $(FLOW_BUILD)/6_final.def $(ECO_BUILD)/6_final.def $(ECO_BUILD)/eco_nets.txt > $@.tmp
	mv -f $@.tmp $@
	@head -3 $@

# Hand-off views of a later release, named apart from release 1.0's
# $(1): release, $(2): build folder, $(3): hand-off folder, $(4): what the release changes
define release_handoff
$(1)_HANDOFF_FILES = $(foreach corner,SS TT FF,$(3)/zdec-$(1)_$(corner).lib) $(3)/zdec-$(1).lef $(3)/zdec-$(1).gds \
  $(3)/zdec-$(1)_final.v $(3)/zdec-$(1).spef $(3)/constraints
$(1)_HANDOFF_OPENROAD = HANDOFF_DIR=$(abspath $(3)) FLOW_BUILD=$(abspath $(2)) \
  FLOW_SDC=$(abspath $(FLOW_BUILD)/views.sdc) $(FLOW_TIME) openroad -no_init -threads $(THREADS) -exit

$(3)/zdec-$(1)_%.lib: $(FLOW_BUILD)/views.stamp $(2)/6_final.odb $(FLOW_BUILD)/views.sdc
	@mkdir -p $(3)
	HANDOFF_VIEW=$$* $$($(1)_HANDOFF_OPENROAD) flow/scripts/handoff.tcl > $(2)/logs/handoff_$$*.log 2>&1 \
	  || { tail -40 $(2)/logs/handoff_$$*.log; exit 1; }
	mv -f $(3)/zdec_$$*.lib $$@

$(3)/zdec-$(1).lef: $(FLOW_BUILD)/views.stamp $(2)/6_final.odb
	@mkdir -p $(3)
	HANDOFF_VIEW=abstract $$($(1)_HANDOFF_OPENROAD) flow/scripts/handoff.tcl > $(2)/logs/handoff_abstract.log 2>&1 \
	  || { tail -40 $(2)/logs/handoff_abstract.log; exit 1; }
	mv -f $(3)/zdec.lef $$@

$(3)/zdec-$(1).gds: $(2)/6_final.gds
	@mkdir -p $(3)
	cp $$< $$@

$(3)/zdec-$(1)_final.v: $(2)/6_final.odb
	@mkdir -p $(3)
	cp $(2)/6_final.v $$@

$(3)/zdec-$(1).spef: $(2)/6_final.odb
	@mkdir -p $(3)
	cp $(2)/6_final.spef $$@

$(3)/constraints: $(wildcard constraints/*.sdc)
	@mkdir -p $$@
	cp $$^ $$@/
	touch $$@

$(3)/README: $$($(1)_HANDOFF_FILES)
	printf '%s\n' \
	  'ZDEC release $(1) hand-off views, built by make handoff from $(abspath $(2))/6_final.odb at commit $$(shell git describe --always --dirty).' \
	  'Release $(1) is $(4). Ports, pins and' \
	  'outline are release 1.0'"'"'s, whose views are in $(abspath $(HANDOFF)). The files are named as' \
	  'release 1.0'"'"'s with zdec-$(1) in place of zdec.' \
	  '' \
	  'Estimate. The 14 SRAM macros have typical-only Liberty views, which every corner reads, so the Liberty views' \
	  'and every timing figure on a path through a macro are estimates.' \
	  > $$@

.PHONY: handoff-$(1)
handoff-$(1): $$($(1)_HANDOFF_FILES) $(3)/README
handoff: handoff-$(1)
endef

ECO_HANDOFF = $(BUILD)/handoff-1.1
$(eval $(call release_handoff,1.1,$(ECO_BUILD),$(ECO_HANDOFF),the ECO of eco/stray-return on release 1.0))

.PHONY: eco-handoff
eco-handoff: handoff-1.1

# Sign-off of a later release: the sign-off command in both workloads, and our own checks on its final database.
# Releases 1.1 and 1.2 keep release 1.0's chains, and release 1.3 adds two flops to them.
# $(1): release, $(2): build folder, $(3): configuration, $(4): prerequisites of the sign-off runs,
# $(5): the rule of its patched sources, $(6): their folder, $(7): options of the four-state reset check,
# $(8): its chain file
define release_signoff
$(1)_SIGNOFF_STEPS = signoff-$(1)-func signoff-$(1)-shift floorplan-final-$(1) slvt-check-$(1) shift-hold-$(1)-SS \
  shift-hold-$(1)-FF chain-sim-$(1) reset-xcheck-$(1)
$(1)_SIM_BUILD = $(2)/chain_sim/6_final

.PHONY: $$($(1)_SIGNOFF_STEPS)

signoff-$(1)-func signoff-$(1)-shift: signoff-$(1)-%: $(4) eco-copy bumps macro-power-views
	signoff run $(3) -j $$(SIGNOFF_CORES) $$(SIGNOFF_ARGS) $$(if $$(filter shift,$$*),-D workload=shift -D suffix=-shift) \
	  | awk '{ print } END { exit $$$$0 !~ /^SIGNOFF PASS/ }'

floorplan-final-$(1) slvt-check-$(1): %-$(1): $(2)/6_final.odb
	@$$(MAKE) --no-print-directory $$* SIGNOFF_FINAL=$(abspath $(2))/6_final

shift-hold-$(1)-SS shift-hold-$(1)-FF: shift-hold-$(1)-%: $(2)/6_final.odb
	@$$(MAKE) --no-print-directory shift-hold-$$* SIGNOFF_FINAL=$(abspath $(2))/6_final

chain-sim-$(1): $(2)/6_final.odb $(FLOW_BUILD)/3_stitch.odb
	@mkdir -p $$($(1)_SIM_BUILD)
	SCAN_DB=$(abspath $(2))/6_final.odb SCAN_NETLIST=$$(abspath $$($(1)_SIM_BUILD))/zdec.v \
	  openroad -no_init -threads $$(THREADS) -exit scripts/scan_netlist.tcl > $$($(1)_SIM_BUILD)/netlist.log 2>&1 \
	  || { tail -20 $$($(1)_SIM_BUILD)/netlist.log; exit 1; }
	python3 scripts/chain_sim.py --netlist $$($(1)_SIM_BUILD)/zdec.v --chains $(8) \
	  --work $$($(1)_SIM_BUILD) --seed $$(SCAN_SIM_SEED)

reset-xcheck-$(1): $(5)
	SOURCES=$(6) BUILD=$(BUILD) scripts/reset_xcheck.sh $(7)
endef

# Release 1.1 carries the power-up crossing fault, so its reset check passes only when it fails on that fault.
$(eval $(call release_signoff,1.1,$(ECO_BUILD),signoff/zdec_1_1.toml,eco-gds,eco-copy,$(ECO_SRC),--expect-fault,$(FLOW_BUILD)/reports/chains.txt))
ECO_SIGNOFF_STEPS = $(1.1_SIGNOFF_STEPS)

# Layout picture of the ECO's final database
$(ECO_BUILD)/reports/6_final.png: $(FLOW_BUILD)/6_final_image.stamp $(ECO_BUILD)/6_final.odb
	QT_QPA_PLATFORM=offscreen $(ECO_OPENROAD) flow/scripts/final_image.tcl > $(ECO_BUILD)/logs/6_final_image.log 2>&1 \
	  || { tail -20 $(ECO_BUILD)/logs/6_final_image.log; exit 1; }

.PHONY: eco-copy eco-synth eco-logic eco-timing eco-final eco-gds
eco-copy: $(ECO_SRC)/design.json
eco-synth: $(ECO_BUILD)/1_synth.odb
eco-logic: $(ECO_BUILD)/5_1_logic.odb
eco-timing: $(ECO_TIMING)
eco-final: $(ECO_BUILD)/6_final.odb $(ECO_BUILD)/reports/rerouted.txt $(ECO_BUILD)/reports/6_final.png
eco-gds: $(ECO_BUILD)/6_final.gds

endif
