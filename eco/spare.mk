# Spare cells on the release 1.1 final database: the tape-out database of
# revision 2. The function and sources are those of revision 2.
SPARE := $(BUILD)/spare
SPARE_REPORTS := $(SPARE)/reports
SPARE_LOGS := $(SPARE)/logs
SPARE_STEPS := $(SPARE)/steps
SPARE_ENV = REPORTS=$(SPARE_REPORTS) SDC=constraints/func.sdc

.PHONY: spare-final

$(SPARE_REPORTS) $(SPARE_LOGS):
	mkdir -p $@

# islands, placement, fill and the tie nets' routes, with a database after
# each step
$(SPARE)/4_route.odb: $(ECO1)/final.odb flow/spares.tcl $(LAYOUT_SCRIPTS) $(SETTINGS)/common.tcl \
		$(SETTINGS)/floorplan.tcl $(SETTINGS)/scan.tcl $(SETTINGS)/place.tcl $(SETTINGS)/cts.tcl \
		$(SETTINGS)/route.tcl $(SETTINGS)/spare.tcl | $(SPARE_REPORTS) $(SPARE_LOGS)
	mkdir -p $(SPARE_STEPS)
	$(SPARE_ENV) DB_IN=$< STEPS=$(SPARE_STEPS) DB_OUT=$@ SPEF_OUT=$(SPARE)/4_route.spef \
		$(call pnr_stage,flow/spares.tcl,$(SPARE_LOGS)/4_spares.log)
$(SPARE)/4_route.spef: $(SPARE)/4_route.odb

# the chains are those of revision 2, since no spare joins one
$(SPARE_REPORTS)/scan_chains.txt: $(ECO1_REPORTS)/scan_chains.txt | $(SPARE_REPORTS)
	cp $< $@

# the repair round of the base flow, which should find nothing
$(SPARE)/5_eco.odb: $(SPARE)/4_route.odb $(SPARE)/4_route.spef flow/eco.tcl $(LAYOUT_SCRIPTS) constraints/func.sdc \
		constraints/shift.sdc $(SETTINGS)/common.tcl $(SETTINGS)/floorplan.tcl $(SETTINGS)/place.tcl \
		$(SETTINGS)/cts.tcl $(SETTINGS)/route.tcl $(SETTINGS)/eco.tcl
	$(SPARE_ENV) SHIFT_SDC=constraints/shift.sdc DB_IN=$< SPEF_IN=$(SPARE)/4_route.spef DB_OUT=$@ \
		SPEF_OUT=$(SPARE)/5_eco.spef $(call pnr_stage,flow/eco.tcl,$(SPARE_LOGS)/5_eco.log)

# final database, DEF, netlist and GDS as in the base flow
spare-final: $(SPARE)/final.def $(SPARE)/final.gds
$(SPARE)/final.def: $(SPARE)/5_eco.odb flow/finish.tcl flow/measure.tcl $(SETTINGS)/common.tcl $(SETTINGS)/scan.tcl \
		$(SETTINGS)/route.tcl
	REPORTS=$(SPARE_REPORTS) DB_IN=$< DB_OUT=$(SPARE)/final.odb DEF_OUT=$@ NETLIST_OUT=$(SPARE)/final.v \
		$(call pnr_stage,flow/finish.tcl,$(SPARE_LOGS)/7_final.log)
$(SPARE)/final.odb $(SPARE)/final.v: $(SPARE)/final.def
$(SPARE)/final.gds: $(SPARE)/final.def scripts/gds_merge.py
	$(PYTHON) scripts/gds_merge.py --def $< --top $(DESIGN) --tech $(PLATFORM)/KLayout/asap7.lyt \
		$(addprefix --lef ,$(GDS_LEFS)) $(addprefix --gds ,$(CELL_GDS)) --allow-empty 'fakeram.*' --out $@ \
		> $(SPARE_LOGS)/7_gds.log 2>&1 || { tail -20 $(SPARE_LOGS)/7_gds.log; exit 1; }

# Timing of release 1.1 and of the spare layout in every mode at both
# corners, on parasitics from the sign-off's extractor and one corner a
# session, for the before-and-after table. It fails where the spare layout
# has a negative slack, and writes the table only when it passes, so that a
# later make runs it again.
SPARE_TIMING := $(SPARE)/timing
TIMING_LAYOUTS := eco1 spare
timing_layout = $(if $(filter eco1,$(1)),$(ECO1),$(SPARE))
.PHONY: spare-timing
$(SPARE_TIMING):
	mkdir -p $@
define extract_rule
$(SPARE_TIMING)/$(1).spef: $(call timing_layout,$(1))/final.def flow/extract.tcl $(SETTINGS)/common.tcl \
		$(SETTINGS)/route.tcl | $(SPARE_TIMING)
	DEF_IN=$$< SPEF_OUT=$$@ $(OPENROAD) -no_splash -no_init -exit flow/extract.tcl > $(SPARE_TIMING)/$(1)_extract.log 2>&1 \
		|| { tail -20 $(SPARE_TIMING)/$(1)_extract.log; exit 1; }
endef
$(foreach layout,$(TIMING_LAYOUTS),$(eval $(call extract_rule,$(layout))))
define timing_rule
$(SPARE_TIMING)/$(1)_$(2)_$(3).txt: $(call timing_layout,$(1))/final.odb $(SPARE_TIMING)/$(1).spef constraints/$(2).sdc \
		flow/timing.tcl $(SETTINGS)/common.tcl
	LAYOUT=$(1) MODE=$(2) CORNER=$(3) DB_IN=$$< SPEF_IN=$(SPARE_TIMING)/$(1).spef SDC=constraints/$(2).sdc \
		FIGURES=$$@ REPORT=$(SPARE_TIMING)/$(1)_$(2)_$(3).rpt \
		$(call pnr_stage,flow/timing.tcl,$(SPARE_TIMING)/$(1)_$(2)_$(3).log)
endef
$(foreach layout,$(TIMING_LAYOUTS),$(foreach mode,$(MODES),$(foreach corner,ss ff,\
	$(eval $(call timing_rule,$(layout),$(mode),$(corner))))))
TIMING_FIGURES := $(foreach layout,$(TIMING_LAYOUTS),$(foreach mode,$(MODES),$(foreach corner,ss ff,\
	$(SPARE_TIMING)/$(layout)_$(mode)_$(corner).txt)))
spare-timing: $(SPARE_REPORTS)/timing.txt
$(SPARE_REPORTS)/timing.txt: $(TIMING_FIGURES) | $(SPARE_REPORTS)
	cat $^ > $@.new
	cat $@.new
	awk '$$1 == "spare" && ($$5 < 0 || $$7 < 0) { print "spare-timing: negative slack in", $$2, "at", $$3; bad = 1 } \
		END { exit bad }' $@.new
	mv $@.new $@

# signoff's early checks of release 1.2 on the synthesis of revision 2, its
# function and sources
.PHONY: spare-early
spare-early: $(ECO1)/1_synth.v
	$(SIGNOFF) run signoff/rsu_spare.toml --early $<
