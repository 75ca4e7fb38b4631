# Implementation flow from the clock tree to GDS

route: $(FSYNC_BUILD)/final.gds $(FSYNC_BUILD)/reports/routed.png
.PHONY: route

$(eval $(call stage,9_cts,$(FSYNC_BUILD)/8_dpl.odb $(FSYNC_BUILD)/sdc/tree.sdc,clock_tree,flow/load.tcl flow/bands.tcl flow/clock_procs.tcl))
$(eval $(call stage,10_grt,$(FSYNC_BUILD)/9_cts.odb $(FSYNC_BUILD)/sdc/tree.sdc,global_route,flow/load.tcl flow/bands.tcl flow/clock_procs.tcl))
$(eval $(call stage,11_drt,$(FSYNC_BUILD)/10_grt.odb,detail_route,flow/load.tcl))
$(eval $(call stage,12_eco1,$(FSYNC_BUILD)/11_drt.odb $(FSYNC_BUILD)/sdc/tree.sdc,eco_first,flow/eco.tcl flow/load.tcl flow/extract.tcl flow/clock_procs.tcl flow/eco_procs.tcl scripts/def_misread.py))
$(eval $(call stage,12_eco2,$(FSYNC_BUILD)/12_eco1.odb $(FSYNC_BUILD)/sdc/tree.sdc,eco_second,flow/eco.tcl flow/load.tcl flow/extract.tcl flow/clock_procs.tcl flow/eco_procs.tcl scripts/def_misread.py))
$(eval $(call stage,12_eco,$(FSYNC_BUILD)/12_eco2.odb $(FSYNC_BUILD)/sdc/tree.sdc,eco_third,flow/eco.tcl flow/load.tcl flow/extract.tcl flow/clock_procs.tcl flow/eco_procs.tcl scripts/def_misread.py))
$(eval $(call stage,12_eco_last,$(FSYNC_BUILD)/12_eco.odb $(FSYNC_BUILD)/sdc/tree.sdc,eco_last,flow/load.tcl flow/extract.tcl flow/clock_procs.tcl flow/eco_procs.tcl scripts/def_misread.py))
$(eval $(call stage,12_eco_fix,$(FSYNC_BUILD)/12_eco_last.odb $(FSYNC_BUILD)/sdc/tree.sdc,eco_fix,flow/load.tcl flow/extract.tcl flow/clock_procs.tcl flow/eco_procs.tcl flow/eco_estimate.tcl scripts/def_misread.py))
$(eval $(call stage,12_eco_fix2,$(FSYNC_BUILD)/12_eco_fix.odb $(FSYNC_BUILD)/sdc/tree.sdc,eco_fix2,flow/load.tcl flow/extract.tcl flow/clock_procs.tcl flow/eco_procs.tcl flow/eco_estimate.tcl scripts/def_misread.py))
$(eval $(call stage,12_eco_fix3,$(FSYNC_BUILD)/12_eco_fix2.odb $(FSYNC_BUILD)/sdc/tree.sdc,eco_fix3,flow/load.tcl flow/extract.tcl flow/clock_procs.tcl flow/eco_procs.tcl flow/eco_estimate.tcl scripts/def_misread.py))
$(eval $(call stage,final,$(FSYNC_BUILD)/12_eco_fix3.odb,final,flow/load.tcl))

# Stream the GDS from the final DEF, with the kit's cell and SRAM layouts
# KLayout finds the LEFs relative to the DEF's folder, so the technology file is written beside the DEF.
KIT_GDS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
          $(foreach macro,RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist,$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/$(macro).gds)
KIT_LEF = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
          $(foreach macro,RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist,$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$(macro).lef)
$(FSYNC_BUILD)/final.gds: $(FSYNC_BUILD)/final.odb
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyt \
	  --output $(FSYNC_BUILD)/klayout.lyt --lef-files $(KIT_LEF) --reference-dir $(abspath $(FSYNC_BUILD)) \
	  --map-files $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map \
	  > $(LOGS)/gds.log 2>&1
	GDS_ALLOW_EMPTY='RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)' \
	  $(TIMER) $(LOGS)/gds.time klayout -zz -rd design_name=fsync -rd in_def=$(FSYNC_BUILD)/final.def \
	  -rd in_files="$(KIT_GDS)" -rd seal_file="" -rd out_file=$(FSYNC_BUILD)/final.new.gds -rd tech_file=$(FSYNC_BUILD)/klayout.lyt \
	  -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py >> $(LOGS)/gds.log 2>&1 || (tail -20 $(LOGS)/gds.log; exit 1)
	mv $(FSYNC_BUILD)/final.new.gds $@
	grep -h "ERROR\|Error" $(LOGS)/gds.log || true
	cat $(LOGS)/gds.time

# Picture of the routed block
$(FSYNC_BUILD)/reports/routed.png: $(FSYNC_BUILD)/final.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen FSYNC_ODB=$(FSYNC_BUILD)/final.odb FSYNC_PICTURE=$@ \
	  $(OPENROAD) flow/picture.tcl > $(LOGS)/picture_routed.log 2>&1 \
	  || (tail -20 $(LOGS)/picture_routed.log; exit 1)
