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
