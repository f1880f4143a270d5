# Physical flow: ORFS synthesis, then our own OpenROAD stages in flow/scripts

BUILD ?= build
THREADS ?= 8

FLOW_EVALUATORS ?= 16
FLOW_BUILD ?= $(BUILD)/zdec$(if $(filter-out 16,$(FLOW_EVALUATORS)),-e$(FLOW_EVALUATORS))
FLOW_SDC ?= constraints/zdec_flow.sdc
FLOW_RTL ?= $(sort $(wildcard rtl/*.sv))
FLOW_CHAINS_EXPECTED ?= 1

# The platform overwrites DONT_USE_CELLS, so it is given on the command line.
# DFFHQx4 has no scan twin.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

FLOW_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(abspath $(FLOW_BUILD))/orfs \
  NUM_CORES=$(THREADS) \
  DONT_USE_CELLS='$(FLOW_DONT_USE)' \
  VERILOG_FILES='$(abspath $(FLOW_RTL))' \
  SDC_FILE=$(abspath $(FLOW_SDC)) \
  $(if $(filter-out 16,$(FLOW_EVALUATORS)),VERILOG_TOP_PARAMS='EVALUATORS $(FLOW_EVALUATORS)')

FLOW_TIME = /usr/bin/time -f 'Elapsed %e s, peak memory %M KB'
FLOW_OPENROAD = FLOW_BUILD=$(abspath $(FLOW_BUILD)) FLOW_SDC=$(abspath $(FLOW_SDC)) \
  $(FLOW_TIME) openroad -no_init -threads $(THREADS) -exit
FLOW_COMMON = flow/settings.tcl flow/scripts/common.tcl

# A stage reruns when the content of its inputs or settings changes, never on
# file dates alone, because every checkout lays the files down anew.
# $(1): input files, $(2): settings
define flow_stamp
	@mkdir -p $(@D)
	@temp=$@.$$$$; \
	  ( for file in $(1); do echo "$$file"; cat "$$file" || exit 1; done; echo '$(2)' ) > $$temp.in && \
	  sha256sum < $$temp.in > $$temp.new && rm -f $$temp.in && \
	  if cmp -s $$temp.new $@; then rm -f $$temp.new; else mv -f $$temp.new $@; echo "$(@F): inputs changed"; fi
endef

# $(1): stage, $(2): script, $(3): previous stage, $(4): further inputs.
# FLOW_ENV_<stage>, where set before the stage is defined, is the stage's
# environment, and a setting of the stage.
define flow_stage
$(FLOW_BUILD)/$(1).stamp: FORCE
	$$(call flow_stamp,flow/scripts/$(2).tcl $(FLOW_COMMON) $(4),$$(shell openroad -version)$(if $(FLOW_ENV_$(1)), $(FLOW_ENV_$(1))))

$(FLOW_BUILD)/$(1).odb: $(FLOW_BUILD)/$(1).stamp $(FLOW_BUILD)/$(3).odb
	@mkdir -p $(FLOW_BUILD)/logs
	$(FLOW_ENV_$(1)) $(FLOW_OPENROAD) flow/scripts/$(2).tcl > $(FLOW_BUILD)/logs/$(1).log 2>&1 \
	  || { tail -40 $(FLOW_BUILD)/logs/$(1).log; exit 1; }
	@tail -1 $(FLOW_BUILD)/logs/$(1).log
endef

.PHONY: FORCE
FORCE:

# Synthesis
$(FLOW_BUILD)/1_synth.stamp: FORCE
	$(call flow_stamp,flow/config.mk flow/scripts/synth.tcl $(FLOW_RTL) $(FLOW_SDC),\
	  $(FLOW_EVALUATORS) $(FLOW_DONT_USE) $(shell yosys -V))

$(FLOW_BUILD)/1_synth.odb: $(FLOW_BUILD)/1_synth.stamp
	rm -rf $(FLOW_BUILD)/orfs
	@mkdir -p $(FLOW_BUILD)/logs $(FLOW_BUILD)/reports
	$(FLOW_TIME) $(FLOW_ORFS) synth > $(FLOW_BUILD)/logs/1_synth.log 2>&1 \
	  || { tail -40 $(FLOW_BUILD)/logs/1_synth.log; exit 1; }
	@tail -1 $(FLOW_BUILD)/logs/1_synth.log
	$(FLOW_ORFS) print-LIB_FILES | sed -n 's/^LIB_FILES: //p' > $(FLOW_BUILD)/lib_files.txt
	cp $(FLOW_BUILD)/orfs/results/asap7/zdec/base/1_2_yosys.v $(FLOW_BUILD)/1_synth.v
	cp $(FLOW_BUILD)/orfs/reports/asap7/zdec/base/synth_stat.txt $(FLOW_BUILD)/reports/1_synth_stat.txt
	cp $(FLOW_BUILD)/orfs/results/asap7/zdec/base/1_synth.odb $@

# Floorplan to placement
$(eval $(call flow_stage,2_floorplan,floorplan,1_synth,$(FLOW_SDC)))
$(eval $(call flow_stage,2_macros,macros,2_floorplan))
$(eval $(call flow_stage,2_pins,pins,2_macros))
$(eval $(call flow_stage,2_taps,taps,2_pins))
$(eval $(call flow_stage,2_pdn,pdn,2_taps))
$(eval $(call flow_stage,2_scan,scan,2_pdn))
$(eval $(call flow_stage,3_gp,global_place,2_scan,$(FLOW_SDC)))
$(eval $(call flow_stage,3_place,detail_place,3_stitch,$(FLOW_SDC)))

$(FLOW_BUILD)/3_place_image.stamp: FORCE
	$(call flow_stamp,flow/scripts/image.tcl $(FLOW_COMMON),$(shell openroad -version))

$(FLOW_BUILD)/reports/3_place.png: $(FLOW_BUILD)/3_place_image.stamp $(FLOW_BUILD)/3_place.odb
	QT_QPA_PLATFORM=offscreen $(FLOW_OPENROAD) flow/scripts/image.tcl > $(FLOW_BUILD)/logs/3_place_image.log 2>&1 \
	  || { tail -20 $(FLOW_BUILD)/logs/3_place_image.log; exit 1; }

# Floorplan and scan targets on a placed database
FLOW_CHECK = FLOW_FLOORPLAN_DB=$(abspath $(FLOW_BUILD))/2_floorplan.odb \
  FLOW_CHAINS_EXPECTED=$(FLOW_CHAINS_EXPECTED) openroad -no_init -exit scripts/check_floorplan.tcl

.PHONY: synth floorplan place flow-ci floorplan-check

synth: $(FLOW_BUILD)/1_synth.odb

floorplan: $(FLOW_BUILD)/2_scan.odb

place: $(FLOW_BUILD)/3_place.odb $(FLOW_BUILD)/reports/3_place.png
	FLOW_CHECK_DB=$(abspath $(FLOW_BUILD))/3_place.odb $(FLOW_CHECK)

# Chains are stitched right after global placement, so CI goes one stage further.
flow-ci: $(FLOW_BUILD)/3_stitch.odb floorplan-check

floorplan-check: $(FLOW_BUILD)/3_stitch.odb
	FLOW_CHECK_DB=$(abspath $(FLOW_BUILD))/3_stitch.odb $(FLOW_CHECK)

# Bump feed points for the IR analysis, compared with the committed copy by sign-off
$(FLOW_BUILD)/reports/zdec_bumps.toml: $(FLOW_BUILD)/2_pdn.odb flow/scripts/bumps.tcl $(FLOW_COMMON)
	FLOW_BUILD=$(abspath $(FLOW_BUILD)) FLOW_SDC=$(abspath $(FLOW_SDC)) \
	  openroad -no_init -threads 1 -exit flow/scripts/bumps.tcl > $(FLOW_BUILD)/logs/bumps.log 2>&1 \
	  || { tail -20 $(FLOW_BUILD)/logs/bumps.log; exit 1; }

.PHONY: bumps
bumps: $(FLOW_BUILD)/reports/zdec_bumps.toml

# SRAM views without their placeholder power, which sign-off reads at the typical corner for power and IR
MACRO_POWER_VIEWS = $(BUILD)/macro_power
MACRO_NAMES = fakeram7_64x256 fakeregfile_64x64 fakeram_256x64 fakeram7_64x28

$(MACRO_POWER_VIEWS)/%.lib: $(FLOW_HOME)/platforms/asap7/lib/NLDM/%.lib scripts/strip_macro_power.py
	python3 scripts/strip_macro_power.py $(MACRO_POWER_VIEWS) $<

.PHONY: macro-power-views
macro-power-views: $(foreach name,$(MACRO_NAMES),$(MACRO_POWER_VIEWS)/$(name).lib)
