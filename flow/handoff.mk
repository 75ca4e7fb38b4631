# Hand-off views for chip integration

FSYNC_FINAL ?= $(FSYNC_BUILD)/final.odb
FSYNC_FINAL_GDS ?= $(FSYNC_BUILD)/final.gds
HANDOFF ?= $(FSYNC_BUILD)/handoff
HANDOFF_SDC ?= $(FSYNC_BUILD)/sdc
HANDOFF_DOCUMENTS ?= doc
HANDOFF_DESIGN ?= fsync
HANDOFF_THREADS ?= 3
HANDOFF_OPENROAD = openroad -no_init -threads $(HANDOFF_THREADS) -exit
HANDOFF_ENV = FSYNC_FINAL=$(FSYNC_FINAL) FSYNC_HANDOFF=$(HANDOFF)
HANDOFF_CORNERS = slow typ fast
HANDOFF_MODES = func shift bist
HANDOFF_LAYOUT = $(foreach view,.lef .v _pg.v $(foreach corner,$(HANDOFF_CORNERS),_$(corner).spef),$(HANDOFF)/$(HANDOFF_DESIGN)$(view)) \
                 $(HANDOFF)/reference/layout.txt
HANDOFF_VIEWS = $(HANDOFF)/$(HANDOFF_DESIGN).gds $(HANDOFF_LAYOUT) \
                $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(HANDOFF_DESIGN)_$(corner).lib $(HANDOFF)/$(HANDOFF_DESIGN)_$(corner)_min.lib) \
                $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/$(HANDOFF_DESIGN)_$(mode).sdc)

.PHONY: handoff check-handoff handoff-bad-inputs

handoff: $(HANDOFF_VIEWS)
	sh scripts/check_handoff.sh $(HANDOFF) $(HANDOFF_DESIGN) $(HANDOFF_DOCUMENTS)

check-handoff:
	sh scripts/check_handoff.sh $(HANDOFF) $(HANDOFF_DESIGN) $(HANDOFF_DOCUMENTS)

# Each check of the views seen to fail on a corrupted copy
handoff-bad-inputs: $(HANDOFF_VIEWS)
	sh scripts/handoff_bad_inputs.sh $(HANDOFF) $(HANDOFF_DESIGN) $(HANDOFF_DOCUMENTS)

$(HANDOFF)/$(HANDOFF_DESIGN).gds: $(FSYNC_FINAL_GDS)
	mkdir -p $(@D)
	cp $< $@

# Abstract, netlists, layout record and parasitics from one session on the routed database
# Extraction rewrites the wires in memory, so it comes last.
$(HANDOFF_LAYOUT) &: $(FSYNC_FINAL) flow/handoff.tcl flow/load.tcl
	mkdir -p $(HANDOFF)/logs
	$(HANDOFF_ENV) FSYNC_CORNERS=slow $(TIMER) $(HANDOFF)/logs/layout.time $(HANDOFF_OPENROAD) flow/handoff.tcl \
	  > $(HANDOFF)/logs/layout.log 2>&1 || (tail -20 $(HANDOFF)/logs/layout.log; exit 1)
	grep -h "^handoff:" $(HANDOFF)/logs/layout.log; cat $(HANDOFF)/logs/layout.time

# Two timing models for each corner, for setup and for hold, each corner in a session of its own with its own
# parasitics, from the functional constraints as the chip reads them
define handoff_model
$(HANDOFF)/$(HANDOFF_DESIGN)_$(1).lib $(HANDOFF)/$(HANDOFF_DESIGN)_$(1)_min.lib &: $(HANDOFF)/$(HANDOFF_DESIGN)_$(1).spef \
  $(HANDOFF)/$(HANDOFF_DESIGN)_func.sdc flow/handoff_lib.tcl flow/handoff_arcs.tcl
	$$(HANDOFF_ENV) FSYNC_CORNER=$(1) FSYNC_SPEF=$(HANDOFF)/$(HANDOFF_DESIGN)_$(1).spef FSYNC_SDC=$(HANDOFF)/$(HANDOFF_DESIGN)_func.sdc \
	  $$(TIMER) $(HANDOFF)/logs/lib_$(1).time $$(HANDOFF_OPENROAD) flow/handoff_lib.tcl \
	  > $(HANDOFF)/logs/lib_$(1).log 2>&1 || (tail -20 $(HANDOFF)/logs/lib_$(1).log; exit 1)
	grep -h "^handoff_lib:" $(HANDOFF)/logs/lib_$(1).log; cat $(HANDOFF)/logs/lib_$(1).time
endef
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_model,$(corner))))

# Mode constraints with the port budgets as the specification gives them, on ports and clocks alone
$(HANDOFF)/$(HANDOFF_DESIGN)_%.sdc: $(FSYNC_FINAL) $(HANDOFF_SDC)/%.sdc flow/handoff_sdc.tcl flow/load.tcl
	mkdir -p $(HANDOFF)/logs
	$(HANDOFF_ENV) FSYNC_CORNERS=slow FSYNC_MODE=$* FSYNC_SDC=$(HANDOFF_SDC)/$*.sdc \
	  $(TIMER) $(HANDOFF)/logs/sdc_$*.time $(HANDOFF_OPENROAD) flow/handoff_sdc.tcl \
	  > $(HANDOFF)/logs/sdc_$*.log 2>&1 || (tail -20 $(HANDOFF)/logs/sdc_$*.log; exit 1)
	grep -h "^handoff_sdc:" $(HANDOFF)/logs/sdc_$*.log; cat $(HANDOFF)/logs/sdc_$*.time
