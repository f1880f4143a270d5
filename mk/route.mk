# Clock tree to GDS, after the placement of mk/flow.mk

ROUTE_CLOCKED = flow/scripts/clocked.tcl $(FLOW_SDC)

$(eval $(call flow_stage,4_cts,cts,3_place,$(ROUTE_CLOCKED)))
$(eval $(call flow_stage,5_1_groute,global_route,4_cts,$(ROUTE_CLOCKED) flow/scripts/test_ports.tcl flow/scripts/route_capacity.tcl))
$(eval $(call flow_stage,5_1_leaves,clock_leaves,5_1_groute,$(ROUTE_CLOCKED) flow/scripts/test_ports.tcl flow/scripts/route_capacity.tcl flow/scripts/hold_chains.tcl))
$(eval $(call flow_stage,5_1_ports,port_hold,5_1_leaves,$(ROUTE_CLOCKED) flow/scripts/test_ports.tcl flow/scripts/route_capacity.tcl flow/scripts/hold_chains.tcl))
$(eval $(call flow_stage,5_1_shift,shift_hold,5_1_ports,$(ROUTE_CLOCKED) constraints/shift.sdc constraints/zdec_test.sdc flow/scripts/route_capacity.tcl flow/scripts/hold_chains.tcl))
$(eval $(call flow_stage,5_2_route,detail_route,5_1_shift))
# Timing ECO on the routed database, in three rounds: func, hold and capture
# hold repairs on extracted wires, then a detailed route of the nets they
# changed. The second round reads the first one's result, with every net
# extracted, may also delay a register's clock for setup
# (flow/scripts/eco_skew.tcl), and also times and repairs TT, where r17's
# sign-off found a hold miss that the first round, on SS and FF, could not see.
# The third, the same as the second, repairs on the second one's extraction
# what that route moved; r18 left one setup miss of 1.7 ps after two rounds.
# Every round first gives a stronger drive to registers too weak for the paths
# that they launch (flow/scripts/eco_launch.tcl). A round's database is its
# own result when no timing, slew, capacitance or route class got worse than
# in its input, and a copy of its input otherwise; a round whose input has no
# miss keeps it as it is. Fill reads the third round's.
ECO_INPUTS = $(ROUTE_CLOCKED) flow/scripts/test_ports.tcl flow/scripts/eco_mend.tcl flow/scripts/eco_test.tcl flow/scripts/eco_clock.tcl \
  flow/scripts/eco_skew.tcl flow/scripts/eco_launch.tcl constraints/capture.sdc constraints/shift.sdc constraints/zdec_test.sdc
ECO_PLACE_INPUTS = $(ECO_INPUTS) flow/scripts/route_capacity.tcl flow/scripts/net_names.tcl flow/scripts/hold_chains.tcl
FLOW_ENV_5_2_eco_place = ECO_INPUT=5_2_route ECO_NAME=5_2_eco ECO_SKEW=0 ECO_CORNERS="SS FF"
FLOW_ENV_5_2_eco = $(FLOW_ENV_5_2_eco_place)
FLOW_ENV_5_2_eco2_place = ECO_INPUT=5_2_eco ECO_NAME=5_2_eco2 ECO_SKEW=1 ECO_CORNERS="SS TT FF"
FLOW_ENV_5_2_eco2 = $(FLOW_ENV_5_2_eco2_place)
FLOW_ENV_5_2_eco3_place = ECO_INPUT=5_2_eco2 ECO_NAME=5_2_eco3 ECO_SKEW=1 ECO_CORNERS="SS TT FF"
FLOW_ENV_5_2_eco3 = $(FLOW_ENV_5_2_eco3_place)
$(eval $(call flow_stage,5_2_eco_place,eco,5_2_route,$(ECO_PLACE_INPUTS)))
$(eval $(call flow_stage,5_2_eco,eco_route,5_2_eco_place,$(ECO_INPUTS)))
$(eval $(call flow_stage,5_2_eco2_place,eco,5_2_eco,$(ECO_PLACE_INPUTS)))
$(eval $(call flow_stage,5_2_eco2,eco_route,5_2_eco2_place,$(ECO_INPUTS)))
$(eval $(call flow_stage,5_2_eco3_place,eco,5_2_eco2,$(ECO_PLACE_INPUTS)))
$(eval $(call flow_stage,5_2_eco3,eco_route,5_2_eco3_place,$(ECO_INPUTS)))
$(eval $(call flow_stage,5_3_fill,fill,5_2_eco3,flow/scripts/net_names.tcl))
$(eval $(call flow_stage,6_final,final,5_3_fill,$(ROUTE_CLOCKED) flow/scripts/test_ports.tcl))

$(FLOW_BUILD)/6_final_image.stamp: FORCE
	$(call flow_stamp,flow/scripts/final_image.tcl $(FLOW_COMMON),$(shell openroad -version))

$(FLOW_BUILD)/reports/6_final.png: $(FLOW_BUILD)/6_final_image.stamp $(FLOW_BUILD)/6_final.odb
	QT_QPA_PLATFORM=offscreen $(FLOW_OPENROAD) flow/scripts/final_image.tcl > $(FLOW_BUILD)/logs/6_final_image.log 2>&1 \
	  || { tail -20 $(FLOW_BUILD)/logs/6_final_image.log; exit 1; }

# GDS: the routed DEF streamed by KLayout with the platform's layer map, the
# cells' GDS merged in. The SRAMs have no layout and stay empty, which
# GDS_ALLOW_EMPTY permits.
route_orfs = $(shell $(FLOW_ORFS) print-$(1) | sed -n 's/^$(1): //p')

$(FLOW_BUILD)/6_final_gds.stamp: FORCE
	$(call flow_stamp,flow/config.mk,$(shell klayout -v))

# $(1): the folder of the final database
define stream_gds
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(call route_orfs,KLAYOUT_TECH_FILE) \
	  --output $(1)/klayout.lyt \
	  --lef-files $(call route_orfs,TECH_LEF) $(call route_orfs,SC_LEF) $(call route_orfs,ADDITIONAL_LEFS) \
	  --reference-dir $(1)
	GDS_ALLOW_EMPTY='$(call route_orfs,GDS_ALLOW_EMPTY)' klayout -zz \
	  -rd design_name=zdec \
	  -rd in_def=$(1)/6_final.def \
	  -rd in_files="$(call route_orfs,GDS_FILES)" \
	  -rd seal_file= \
	  -rd out_file=$(1)/6_final.tmp.gds \
	  -rd tech_file=$(1)/klayout.lyt \
	  -rd layer_map=$(call route_orfs,GDS_LAYER_MAP) \
	  -r $(FLOW_HOME)/util/def2stream.py > $(1)/logs/6_final_gds.log 2>&1 \
	  || { tail -20 $(1)/logs/6_final_gds.log; exit 1; }
	! grep -q '^\[ERROR\]' $(1)/logs/6_final_gds.log
	mv -f $(1)/6_final.tmp.gds $(1)/6_final.gds
endef

$(FLOW_BUILD)/6_final.gds: $(FLOW_BUILD)/6_final_gds.stamp $(FLOW_BUILD)/6_final.odb
	$(call stream_gds,$(FLOW_BUILD))

.PHONY: cts route eco final gds

cts: $(FLOW_BUILD)/4_cts.odb

eco: $(FLOW_BUILD)/5_2_eco3.odb

route: $(FLOW_BUILD)/5_2_route.odb

final: $(FLOW_BUILD)/6_final.odb $(FLOW_BUILD)/reports/6_final.png

gds: $(FLOW_BUILD)/6_final.gds
