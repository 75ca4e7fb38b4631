# Implementation flow through placement

FLOW_HOME ?= /opt/orfs/flow
FSYNC_DESIGN ?= design.json
FSYNC_BUILD ?= build/fsync
FSYNC_THREADS ?= 4
export FLOW_HOME FSYNC_BUILD FSYNC_DESIGN

ORFS_WORK = $(abspath $(FSYNC_BUILD)/orfs)
ORFS_RESULTS = $(ORFS_WORK)/results/ihp-sg13g2/fsync/base
export ORFS_RESULTS
STAMPS = $(FSYNC_BUILD)/stamps
LOGS = $(FSYNC_BUILD)/logs
OPENROAD = openroad -no_init -threads $(FSYNC_THREADS) -exit
STAMP = sh flow/stamp.sh
RTL_FILES = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(FSYNC_DESIGN))
TIMER = /usr/bin/time -f "%e s %M kB" -o

.PHONY: synth floorplan place ci-flow check-floorplan FORCE
FORCE:

synth: $(FSYNC_BUILD)/1_synth.v
floorplan: $(FSYNC_BUILD)/6_pdn.odb
place: $(FSYNC_BUILD)/8_dpl.odb $(FSYNC_BUILD)/reports/timing_placed.txt $(FSYNC_BUILD)/reports/placed.png \
  $(FSYNC_BUILD)/reports/placed_units.png

# Constraints, one file per mode for the reports and one for the flow
SDC_FUNC = constraints/clocks.sdc constraints/mode_func.sdc constraints/interfaces.sdc constraints/crossings.sdc
SDC_SHIFT = constraints/clocks_shift.sdc constraints/mode_shift.sdc constraints/interfaces.sdc constraints/crossings.sdc
SDC_BIST = constraints/clocks.sdc constraints/mode_bist.sdc constraints/interfaces.sdc constraints/crossings.sdc
# The flow leaves the test controls free, so that repair sees scan and BIST paths too.
SDC_FLOW = constraints/clocks.sdc constraints/interfaces.sdc constraints/crossings.sdc
# From the clock tree on, the test controls are bounded by the shift period, since their trees now start late.
SDC_TREE = $(SDC_FLOW) constraints/flow_test.sdc

$(FSYNC_BUILD)/sdc/func.sdc: $(SDC_FUNC)
$(FSYNC_BUILD)/sdc/shift.sdc: $(SDC_SHIFT)
$(FSYNC_BUILD)/sdc/bist.sdc: $(SDC_BIST)
$(FSYNC_BUILD)/sdc/flow.sdc: $(SDC_FLOW)
$(FSYNC_BUILD)/sdc/tree.sdc: $(SDC_TREE)
$(FSYNC_BUILD)/sdc/%.sdc:
	mkdir -p $(@D)
	cat $^ > $@.new
	cmp -s $@.new $@ && rm $@.new || mv $@.new $@

# Synthesis in ORFS, then one flat netlist
# Synthesis reads only the file list of the design file, so the stamp hashes the files in their order and
# not the design file, whose bench entries would otherwise start the whole flow again.
$(STAMPS)/synth: FORCE
	$(STAMP) $@ $(RTL_FILES) flow/config.mk flow/synth_units.tcl flow/synth_flat.tcl

$(FSYNC_BUILD)/1_synth.v: $(STAMPS)/synth $(FSYNC_BUILD)/sdc/flow.sdc
	mkdir -p $(LOGS) $(FSYNC_BUILD)/reports
	rm -rf $(ORFS_WORK)
	$(TIMER) $(LOGS)/1_synth.time $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath flow/config.mk) \
	  WORK_HOME=$(ORFS_WORK) FLOW_VARIANT=base synth > $(LOGS)/1_synth.log 2>&1 \
	  || (tail -30 $(LOGS)/1_synth.log; exit 1)
	yosys -c flow/synth_flat.tcl > $(LOGS)/1_synth_flat.log 2>&1 || (tail -30 $(LOGS)/1_synth_flat.log; exit 1)
	cat $(LOGS)/1_synth.time

# OpenROAD stages, each restarted when the content of its inputs changes
define stage
$(STAMPS)/$(1): $(2) FORCE
	$$(STAMP) $$@ $(2) flow/$(3).tcl $(4) flow/wire_rc.tcl

$(FSYNC_BUILD)/$(1).odb: $(STAMPS)/$(1)
	mkdir -p $(LOGS) $(FSYNC_BUILD)/reports
	$$(TIMER) $(LOGS)/$(1).time $$(OPENROAD) flow/$(3).tcl > $(LOGS)/$(1).log 2>&1 \
	  || (tail -40 $(LOGS)/$(1).log; exit 1)
	grep -h "^$(3):" $(LOGS)/$(1).log; cat $(LOGS)/$(1).time
endef

$(eval $(call stage,2_floorplan,$(FSYNC_BUILD)/1_synth.v $(FSYNC_BUILD)/sdc/flow.sdc,floorplan,flow/load.tcl))
$(eval $(call stage,3_macros,$(FSYNC_BUILD)/2_floorplan.odb,macros,flow/load.tcl flow/bands.tcl))
$(eval $(call stage,4_pins,$(FSYNC_BUILD)/3_macros.odb,pins,flow/load.tcl flow/bands.tcl))
$(eval $(call stage,5_scan,$(FSYNC_BUILD)/4_pins.odb,scan,flow/load.tcl))
$(eval $(call stage,6_pdn,$(FSYNC_BUILD)/5_scan.odb,pdn,flow/load.tcl flow/bands.tcl))
$(eval $(call stage,7_gpl,$(FSYNC_BUILD)/6_pdn.odb $(FSYNC_BUILD)/sdc/flow.sdc,global_place,flow/load.tcl flow/bands.tcl flow/scan_chains.tcl))
$(eval $(call stage,8_dpl,$(FSYNC_BUILD)/7_gpl.odb $(FSYNC_BUILD)/sdc/flow.sdc,detail_place,flow/load.tcl flow/bands.tcl))

# Placed timing per clock in the functional and BIST modes, slow corner
$(FSYNC_BUILD)/reports/timing_placed.txt: $(FSYNC_BUILD)/8_dpl.odb $(FSYNC_BUILD)/sdc/func.sdc $(FSYNC_BUILD)/sdc/bist.sdc flow/report_timing.tcl flow/wire_rc.tcl
	rm -f $@.new
	for mode in func bist; do \
	  FSYNC_MODE=$$mode FSYNC_CORNERS=slow FSYNC_ODB=$(FSYNC_BUILD)/8_dpl.odb FSYNC_REPORT=$@.new \
	    $(OPENROAD) flow/report_timing.tcl > $(LOGS)/timing_$$mode.log 2>&1 \
	    || (tail -30 $(LOGS)/timing_$$mode.log; exit 1); \
	done
	mv $@.new $@
	cat $@

# Picture of the placed block
$(FSYNC_BUILD)/reports/placed.png: $(FSYNC_BUILD)/8_dpl.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen FSYNC_ODB=$(FSYNC_BUILD)/8_dpl.odb FSYNC_PICTURE=$@ \
	  $(OPENROAD) flow/picture.tcl > $(LOGS)/picture.log 2>&1 \
	  || (tail -20 $(LOGS)/picture.log; exit 1)

# Picture of the placed block, cells coloured by unit
$(FSYNC_BUILD)/reports/placed_units.png: $(FSYNC_BUILD)/8_dpl.odb flow/unit_cells.tcl scripts/unit_picture.py
	FSYNC_ODB=$(FSYNC_BUILD)/8_dpl.odb FSYNC_CELLS=$(FSYNC_BUILD)/reports/placed_units.txt \
	  $(OPENROAD) flow/unit_cells.tcl > $(LOGS)/placed_units.log 2>&1 || (tail -20 $(LOGS)/placed_units.log; exit 1)
	python3 scripts/unit_picture.py $(FSYNC_BUILD)/reports/placed_units.txt $@

# Flow through global placement for CI, held to its constraints, macros and supplies
ci-flow: $(FSYNC_BUILD)/7_gpl.odb $(FSYNC_BUILD)/sdc/func.sdc $(FSYNC_BUILD)/sdc/shift.sdc $(FSYNC_BUILD)/sdc/bist.sdc
	for mode in func shift bist; do \
	  FSYNC_MODE=$$mode FSYNC_CORNERS=slow FSYNC_ODB=$(FSYNC_BUILD)/7_gpl.odb \
	    $(OPENROAD) flow/ci_checks.tcl > $(LOGS)/ci_flow_$$mode.log 2>&1; \
	  status=$$?; grep -h "^ci-flow" $(LOGS)/ci_flow_$$mode.log; \
	  test $$status -eq 0 || exit 1; \
	done

# Placed design and flow settings for CI, held to the floorplan and scan targets
PLACED_ODB ?= $(FSYNC_BUILD)/7_gpl.odb
FLOORPLAN_CHECK = sh scripts/check_floorplan.sh
check-floorplan: $(FSYNC_BUILD)/6_pdn.odb $(PLACED_ODB)
	$(FLOORPLAN_CHECK) $(PLACED_ODB) $(FSYNC_BUILD)/6_pdn.odb

-include flow/route.mk
-include flow/handoff.mk
