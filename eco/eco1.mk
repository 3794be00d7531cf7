# ECO 1 on the release 1.0 database: STATUS clamp flags and ID revision 2.
# The patches of eco/eco1 are applied to a copy of the sources under
# $(ECO1)/src, and the ECO script edits a copy of the final database.
ECO1 := $(BUILD)/eco1
ECO1_SRC := $(ECO1)/src
ECO1_REPORTS := $(ECO1)/reports
ECO1_LOGS := $(ECO1)/logs
ECO1_PATCHES := $(sort $(wildcard eco/eco1/*.patch))
ECO1_BASE := $(shell git ls-files rtl model tb tests doc/interface.rst 2>/dev/null)
ECO1_RTL := $(patsubst rtl/%,$(ECO1_SRC)/rtl/%,$(RTL_FILES))

.PHONY: eco1-source eco1-final

$(ECO1_REPORTS) $(ECO1_LOGS):
	mkdir -p $@

# The copy is rewritten in full, and a file keeps its date while its content
# is unchanged, so that only the stages that read a changed file run again.
eco1-source: $(ECO1)/src.stamp
$(ECO1)/src.stamp: $(ECO1_PATCHES) $(ECO1_BASE) eco/eco1.mk
	rm -rf $(ECO1)/src.new && mkdir -p $(ECO1)/src.new/doc
	cp -r rtl model tb tests $(ECO1)/src.new/
	cp doc/interface.rst $(ECO1)/src.new/doc/
	for patch in $(ECO1_PATCHES); do \
		patch -p1 --quiet --no-backup-if-mismatch -d $(ECO1)/src.new < $$patch || exit 1; \
	done
	mkdir -p $(ECO1_SRC)
	rsync -rc --delete $(ECO1)/src.new/ $(ECO1_SRC)/
	rm -rf $(ECO1)/src.new
	touch $@
$(ECO1_RTL): $(ECO1)/src.stamp ;

# synthesis of the patched RTL with the base settings, for the equivalence
# check of the ECO's netlist only; the layout never reads it
$(ECO1)/1_synth.v: OUT = $(ECO1)
$(ECO1)/1_synth.v: REPORTS = $(ECO1_REPORTS)
$(ECO1)/1_synth.v: LOGS = $(ECO1_LOGS)
$(ECO1)/1_synth.v: RTL_FILES = $(ECO1_RTL)
$(ECO1)/1_synth.v: $(ECO1_RTL) constraints/func.sdc tools/synth.tcl $(SETTINGS)/common.tcl $(SETTINGS)/synth.tcl \
		| $(ECO1_REPORTS) $(ECO1_LOGS)
	$(synth_recipe)

# the change on the release 1.0 final database: cells, placement, scan
# stitching and routing of the touched nets, with a database after each step
ECO1_STEPS := $(ECO1)/steps
ECO1_ENV = REPORTS=$(ECO1_REPORTS) SDC=constraints/func.sdc
$(ECO1)/4_route.odb: $(OUT)/final.odb $(REPORTS)/scan_chains.txt eco/eco1/netlist.tcl flow/eco_change.tcl \
		$(LAYOUT_SCRIPTS) $(SETTINGS)/common.tcl $(SETTINGS)/floorplan.tcl $(SETTINGS)/scan.tcl $(SETTINGS)/place.tcl \
		$(SETTINGS)/cts.tcl $(SETTINGS)/route.tcl $(SETTINGS)/eco.tcl | $(ECO1_REPORTS) $(ECO1_LOGS)
	mkdir -p $(ECO1_STEPS)
	$(ECO1_ENV) DB_IN=$< CHAINS_IN=$(REPORTS)/scan_chains.txt ECO_SCRIPT=eco/eco1/netlist.tcl STEPS=$(ECO1_STEPS) \
		DB_OUT=$@ SPEF_OUT=$(ECO1)/4_route.spef $(call pnr_stage,flow/eco_change.tcl,$(ECO1_LOGS)/4_change.log)
$(ECO1)/4_route.spef $(ECO1_REPORTS)/scan_chains.txt: $(ECO1)/4_route.odb

# the repair round of the base flow on the changed layout
$(ECO1)/5_eco.odb: $(ECO1)/4_route.odb $(ECO1)/4_route.spef flow/eco.tcl $(LAYOUT_SCRIPTS) constraints/func.sdc \
		constraints/shift.sdc $(SETTINGS)/common.tcl $(SETTINGS)/floorplan.tcl $(SETTINGS)/place.tcl \
		$(SETTINGS)/cts.tcl $(SETTINGS)/route.tcl $(SETTINGS)/eco.tcl
	$(ECO1_ENV) SHIFT_SDC=constraints/shift.sdc DB_IN=$< SPEF_IN=$(ECO1)/4_route.spef DB_OUT=$@ \
		SPEF_OUT=$(ECO1)/5_eco.spef $(call pnr_stage,flow/eco.tcl,$(ECO1_LOGS)/5_eco.log)

# final database, DEF, netlist and GDS as in the base flow
eco1-final: $(ECO1)/final.def $(ECO1)/final.gds
$(ECO1)/final.def: $(ECO1)/5_eco.odb flow/finish.tcl flow/measure.tcl $(SETTINGS)/common.tcl $(SETTINGS)/scan.tcl \
		$(SETTINGS)/route.tcl
	REPORTS=$(ECO1_REPORTS) DB_IN=$< DB_OUT=$(ECO1)/final.odb DEF_OUT=$@ NETLIST_OUT=$(ECO1)/final.v \
		$(call pnr_stage,flow/finish.tcl,$(ECO1_LOGS)/7_final.log)
$(ECO1)/final.odb $(ECO1)/final.v: $(ECO1)/final.def
$(ECO1)/final.gds: $(ECO1)/final.def scripts/gds_merge.py
	$(PYTHON) scripts/gds_merge.py --def $< --top $(DESIGN) --tech $(PLATFORM)/KLayout/asap7.lyt \
		$(addprefix --lef ,$(GDS_LEFS)) $(addprefix --gds ,$(CELL_GDS)) --allow-empty 'fakeram.*' --out $@ \
		> $(ECO1_LOGS)/7_gds.log 2>&1 || { tail -20 $(ECO1_LOGS)/7_gds.log; exit 1; }

# signoff's early checks of release 1.1 on the synthesis of revision 2, since
# its layout starts from the routed database of release 1.0
.PHONY: eco1-early
eco1-early: $(ECO1)/1_synth.v
	$(SIGNOFF) run signoff/rsu_eco1.toml --early $<
