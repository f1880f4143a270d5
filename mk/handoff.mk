# Hand-off views for chip integration, from the final database of mk/route.mk

HANDOFF = $(BUILD)/handoff
HANDOFF_CORNERS = SS TT FF
HANDOFF_LIBS = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/zdec_$(corner).lib)
HANDOFF_FILES = $(HANDOFF_LIBS) $(HANDOFF)/zdec.lef $(HANDOFF)/zdec.gds $(HANDOFF)/zdec_final.v $(HANDOFF)/zdec.spef \
  $(HANDOFF)/constraints
HANDOFF_OPENROAD = HANDOFF_DIR=$(abspath $(HANDOFF)) FLOW_BUILD=$(abspath $(FLOW_BUILD)) \
  FLOW_SDC=$(abspath $(FLOW_BUILD)/views.sdc) $(FLOW_TIME) openroad -no_init -threads $(THREADS) -exit

$(FLOW_BUILD)/views.stamp: FORCE
	$(call flow_stamp,flow/scripts/handoff.tcl flow/scripts/clocked.tcl $(FLOW_COMMON),$(shell openroad -version))

# Liberty views
# Each corner is written in a session of its own, because with several
# corners loaded every view takes the slow clock-to-output. The flow SDC goes
# in without set_driving_cell, which would count the driver of the clock port
# into every arc, and without set_load, since the loads are the chip's.
$(FLOW_BUILD)/views.sdc: $(FLOW_SDC)
	grep -v -e '^set_driving_cell' -e '^set_load' $< > $@
	! grep -q -e set_driving_cell -e set_load $@

$(HANDOFF)/zdec_%.lib: $(FLOW_BUILD)/views.stamp $(FLOW_BUILD)/6_final.odb $(FLOW_BUILD)/views.sdc
	@mkdir -p $(HANDOFF) $(FLOW_BUILD)/logs
	HANDOFF_VIEW=$* $(HANDOFF_OPENROAD) flow/scripts/handoff.tcl > $(FLOW_BUILD)/logs/handoff_$*.log 2>&1 \
	  || { tail -40 $(FLOW_BUILD)/logs/handoff_$*.log; exit 1; }

# Block abstract
$(HANDOFF)/zdec.lef: $(FLOW_BUILD)/views.stamp $(FLOW_BUILD)/6_final.odb
	@mkdir -p $(HANDOFF) $(FLOW_BUILD)/logs
	HANDOFF_VIEW=abstract $(HANDOFF_OPENROAD) flow/scripts/handoff.tcl > $(FLOW_BUILD)/logs/handoff_abstract.log 2>&1 \
	  || { tail -40 $(FLOW_BUILD)/logs/handoff_abstract.log; exit 1; }
	@grep '^abstract:' $(FLOW_BUILD)/logs/handoff_abstract.log

# Layout, netlist and parasitics
# The netlist keeps the scan chains and every buffer, and is named apart from
# the synthesized one. The kit has one set of extraction rules, so one SPEF
# serves every corner.
$(HANDOFF)/zdec.gds: $(FLOW_BUILD)/6_final.gds
	@mkdir -p $(HANDOFF)
	cp $< $@

$(HANDOFF)/zdec_final.v: $(FLOW_BUILD)/6_final.odb
	@mkdir -p $(HANDOFF)
	cp $(FLOW_BUILD)/6_final.v $@

$(HANDOFF)/zdec.spef: $(FLOW_BUILD)/6_final.odb
	@mkdir -p $(HANDOFF)
	cp $(FLOW_BUILD)/6_final.spef $@

# Mode constraints
# The mode files source the flow and test SDC beside them, so all five travel together.
$(HANDOFF)/constraints: $(wildcard constraints/*.sdc)
	@mkdir -p $@
	cp $^ $@/
	touch $@

# Contents of the folder, with the note on the typical-only SRAM views
$(HANDOFF)/README: $(HANDOFF_FILES)
	printf '%s\n' \
	  'ZDEC hand-off views, built by make handoff from $(abspath $(FLOW_BUILD))/6_final.odb at commit $(shell git describe --always --dirty).' \
	  '' \
	  'zdec.gds          final layout, streamed by KLayout with the platform layer map (the SRAM cells are empty)' \
	  'zdec.lef          block abstract with the signal pins on the edges, obstructions on M1 to M7 and the M8 and M9 straps as VDD and VSS pins' \
	  'zdec_final.v      final netlist with the scan chains and every buffer, without fillers and taps' \
	  'zdec_SS.lib       timing model at SS (0.63 V, 100 C) in the functional mode, from constraints/zdec_flow.sdc' \
	  'zdec_TT.lib       the same at TT' \
	  'zdec_FF.lib       the same at FF' \
	  'zdec.spef         parasitics of the final layout, one file for SS, TT and FF, because the kit has one set of extraction rules' \
	  'constraints/      func.sdc, capture.sdc and shift.sdc, which source zdec_flow.sdc or zdec_test.sdc beside them' \
	  '' \
	  'Estimate. The 14 SRAM macros have typical-only Liberty views, which every corner reads, so the Liberty views' \
	  'and every timing figure on a path through a macro are estimates.' \
	  '' \
	  'The Liberty views time clk and ring_clk only. The scan modes are signed off on the block with the mode SDC files,' \
	  'which source /opt/signoff/sdc.tcl from the installed sign-off tool to place each port budget at the mean clock' \
	  'arrival of the port registers in this layout.' \
	  > $@

.PHONY: handoff readme-image

handoff: $(HANDOFF_FILES) $(HANDOFF)/README

# README picture
# It is committed, so it is drawn on request rather than by file date.
README_IMAGE = runs/images/zdec_layout.png

readme-image: $(FLOW_BUILD)/6_final.odb
	@mkdir -p $(FLOW_BUILD)/logs
	README_IMAGE=$(abspath $(README_IMAGE)) QT_QPA_PLATFORM=offscreen $(FLOW_OPENROAD) flow/scripts/readme_image.tcl \
	  > $(FLOW_BUILD)/logs/readme_image.log 2>&1 || { tail -20 $(FLOW_BUILD)/logs/readme_image.log; exit 1; }
	@grep 'bytes in' $(FLOW_BUILD)/logs/readme_image.log
