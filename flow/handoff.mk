# Hand-off views for chip integration

FSYNC_FINAL ?= $(FSYNC_BUILD)/final.odb
FSYNC_FINAL_GDS ?= $(FSYNC_BUILD)/final.gds
HANDOFF ?= $(FSYNC_BUILD)/handoff
HANDOFF_DESIGN ?= fsync
HANDOFF_THREADS ?= 2
HANDOFF_OPENROAD = openroad -no_init -threads $(HANDOFF_THREADS) -exit
HANDOFF_ENV = FSYNC_FINAL=$(FSYNC_FINAL) FSYNC_HANDOFF=$(HANDOFF)
HANDOFF_CORNERS = slow typ fast
HANDOFF_MODES = func shift bist
HANDOFF_VIEWS = $(foreach view,.gds .lef .v _pg.v .spef,$(HANDOFF)/$(HANDOFF_DESIGN)$(view)) \
                $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(HANDOFF_DESIGN)_$(corner).lib) \
                $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/$(HANDOFF_DESIGN)_$(mode).sdc)

.PHONY: handoff check-handoff

handoff: $(HANDOFF_VIEWS)
	sh scripts/check_handoff.sh $(HANDOFF) $(HANDOFF_DESIGN)

check-handoff:
	sh scripts/check_handoff.sh $(HANDOFF) $(HANDOFF_DESIGN)

$(HANDOFF)/$(HANDOFF_DESIGN).gds: $(FSYNC_FINAL_GDS)
	mkdir -p $(@D)
	cp $< $@

# Abstract, netlists and parasitics from one session on the routed database
$(HANDOFF)/$(HANDOFF_DESIGN).lef $(HANDOFF)/$(HANDOFF_DESIGN).v $(HANDOFF)/$(HANDOFF_DESIGN)_pg.v $(HANDOFF)/$(HANDOFF_DESIGN).spef &: $(FSYNC_FINAL) flow/handoff.tcl flow/load.tcl
	mkdir -p $(HANDOFF)/logs
	$(HANDOFF_ENV) FSYNC_CORNERS=slow $(TIMER) $(HANDOFF)/logs/layout.time $(HANDOFF_OPENROAD) flow/handoff.tcl \
	  > $(HANDOFF)/logs/layout.log 2>&1 || (tail -20 $(HANDOFF)/logs/layout.log; exit 1)
	grep -h "^handoff:" $(HANDOFF)/logs/layout.log; cat $(HANDOFF)/logs/layout.time

# One timing model for each corner, each in a session of its own, from the functional constraints
$(HANDOFF)/$(HANDOFF_DESIGN)_%.lib: $(HANDOFF)/$(HANDOFF_DESIGN).spef $(FSYNC_BUILD)/sdc/func.sdc flow/handoff_lib.tcl
	$(HANDOFF_ENV) FSYNC_CORNER=$* FSYNC_SPEF=$< FSYNC_SDC=$(FSYNC_BUILD)/sdc/func.sdc \
	  $(TIMER) $(HANDOFF)/logs/lib_$*.time $(HANDOFF_OPENROAD) flow/handoff_lib.tcl \
	  > $(HANDOFF)/logs/lib_$*.log 2>&1 || (tail -20 $(HANDOFF)/logs/lib_$*.log; exit 1)
	grep -h "^handoff_lib:" $(HANDOFF)/logs/lib_$*.log; cat $(HANDOFF)/logs/lib_$*.time

# Mode constraints with the port budgets resolved against the routed tree
$(HANDOFF)/$(HANDOFF_DESIGN)_%.sdc: $(HANDOFF)/$(HANDOFF_DESIGN).spef $(FSYNC_BUILD)/sdc/%.sdc flow/handoff_sdc.tcl flow/load.tcl
	$(HANDOFF_ENV) FSYNC_MODE=$* FSYNC_SPEF=$< FSYNC_SDC=$(FSYNC_BUILD)/sdc/$*.sdc \
	  $(TIMER) $(HANDOFF)/logs/sdc_$*.time $(HANDOFF_OPENROAD) flow/handoff_sdc.tcl \
	  > $(HANDOFF)/logs/sdc_$*.log 2>&1 || (tail -20 $(HANDOFF)/logs/sdc_$*.log; exit 1)
	grep -h "^handoff_sdc:" $(HANDOFF)/logs/sdc_$*.log; cat $(HANDOFF)/logs/sdc_$*.time
