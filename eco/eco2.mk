# ECO 2 on the release 1.2 database: revision 3 in spare cells and metal.
# The patches of eco/eco1 and then those of eco/eco2 are applied to a copy
# of the sources under $(ECO2)/src.
ECO2 := $(BUILD)/eco2
ECO2_SRC := $(ECO2)/src
ECO2_REPORTS := $(ECO2)/reports
ECO2_LOGS := $(ECO2)/logs
ECO2_PATCHES := $(sort $(wildcard eco/eco2/*.patch))
ECO2_RTL := $(patsubst rtl/%,$(ECO2_SRC)/rtl/%,$(RTL_FILES))

# the masks that the change may alter, as the stage's layer settings give them
ECO2_LAYERS := $(shell sed -n 's/^set eco_layers {\(.*\)}$$/\1/p' eco/eco2/layers.tcl)

.PHONY: eco2-source

$(ECO2_REPORTS) $(ECO2_LOGS):
	mkdir -p $@

eco2-source: $(ECO2)/src.stamp
$(ECO2)/src.stamp: $(ECO1_PATCHES) $(ECO2_PATCHES) $(ECO1_BASE) eco/eco2.mk
	rm -rf $(ECO2)/src.new && mkdir -p $(ECO2)/src.new/doc
	cp -r rtl model tb tests $(ECO2)/src.new/
	cp doc/interface.rst $(ECO2)/src.new/doc/
	for patch in $(ECO1_PATCHES) $(ECO2_PATCHES); do \
		patch -p1 --quiet --no-backup-if-mismatch -d $(ECO2)/src.new < $$patch || exit 1; \
	done
	mkdir -p $(ECO2_SRC)
	rsync -rc --delete $(ECO2)/src.new/ $(ECO2_SRC)/
	rm -rf $(ECO2)/src.new
	touch $@
$(ECO2_RTL): $(ECO2)/src.stamp ;

# synthesis of revision 3 with the base settings, for the equivalence check
# of the ECO's netlist only; the layout never reads it
$(ECO2)/1_synth.v: OUT = $(ECO2)
$(ECO2)/1_synth.v: REPORTS = $(ECO2_REPORTS)
$(ECO2)/1_synth.v: LOGS = $(ECO2_LOGS)
$(ECO2)/1_synth.v: RTL_FILES = $(ECO2_RTL)
$(ECO2)/1_synth.v: $(ECO2_RTL) constraints/func.sdc tools/synth.tcl $(SETTINGS)/common.tcl $(SETTINGS)/synth.tcl \
		| $(ECO2_REPORTS) $(ECO2_LOGS)
	$(synth_recipe)

# the change on the release 1.2 final database: spares connected by query,
# every other wire held, and the change routed on the planned layers, with a
# database after each step
ECO2_STEPS := $(ECO2)/steps
$(ECO2)/4_route.odb: $(SPARE)/final.odb $(SPARE_REPORTS)/scan_chains.txt eco/eco2/netlist.tcl eco/eco2/layers.tcl \
		flow/eco_metal.tcl $(LAYOUT_SCRIPTS) $(SETTINGS)/common.tcl $(SETTINGS)/floorplan.tcl $(SETTINGS)/scan.tcl \
		$(SETTINGS)/place.tcl $(SETTINGS)/cts.tcl $(SETTINGS)/route.tcl | $(ECO2_REPORTS) $(ECO2_LOGS)
	mkdir -p $(ECO2_STEPS)
	REPORTS=$(ECO2_REPORTS) SDC=constraints/func.sdc DB_IN=$< CHAINS_IN=$(SPARE_REPORTS)/scan_chains.txt \
		ECO_SCRIPT=eco/eco2/netlist.tcl ECO_LAYERS=eco/eco2/layers.tcl STEPS=$(ECO2_STEPS) DB_OUT=$@ \
		$(call pnr_stage,flow/eco_metal.tcl,$(ECO2_LOGS)/4_metal.log)
$(ECO2_REPORTS)/scan_chains.txt: $(ECO2)/4_route.odb

# final database, DEF, netlist and GDS as in the base flow; no repair round
# runs, since it would size, buffer or move cells
.PHONY: eco2-final
eco2-final: $(ECO2)/final.def $(ECO2)/final.gds
$(ECO2)/final.def: $(ECO2)/4_route.odb flow/finish.tcl flow/measure.tcl $(SETTINGS)/common.tcl $(SETTINGS)/scan.tcl \
		$(SETTINGS)/route.tcl
	REPORTS=$(ECO2_REPORTS) DB_IN=$< DB_OUT=$(ECO2)/final.odb DEF_OUT=$@ NETLIST_OUT=$(ECO2)/final.v \
		$(call pnr_stage,flow/finish.tcl,$(ECO2_LOGS)/7_final.log)
$(ECO2)/final.odb $(ECO2)/final.v: $(ECO2)/final.def
$(ECO2)/final.gds: $(ECO2)/final.def scripts/gds_merge.py
	$(PYTHON) scripts/gds_merge.py --def $< --top $(DESIGN) --tech $(PLATFORM)/KLayout/asap7.lyt \
		$(addprefix --lef ,$(GDS_LEFS)) $(addprefix --gds ,$(CELL_GDS)) --allow-empty 'fakeram.*' --out $@ \
		> $(ECO2_LOGS)/7_gds.log 2>&1 || { tail -20 $(ECO2_LOGS)/7_gds.log; exit 1; }

# the spares taken and the wires of the change over the layout
.PHONY: picture-eco2
picture-eco2: $(ECO2_REPORTS)/eco2.png
	convert $< -resize 640x -define png:exclude-chunks=date,time doc/images/rsu_eco2.png
$(ECO2_REPORTS)/eco2.png: $(ECO2)/final.def $(ECO2)/4_route.odb scripts/picture_eco.tcl $(SETTINGS)/common.tcl \
		| $(ECO2_REPORTS) $(ECO2_LOGS)
	DEF=$(ECO2)/final.def CELLS=$(ECO2_REPORTS)/eco_metal_cells.txt NETS=$(ECO2_REPORTS)/eco_metal_nets.txt \
		IMAGES=$(ECO2_REPORTS) NAME=eco2 LOGIC_LABEL='spare logic taken' FLOP_LABEL='spare flops taken' \
		WIRE_LABEL='nets of the change' RING_LABEL='island taken' QT_QPA_PLATFORM=offscreen timeout 900 \
		$(OPENROAD) -gui -no_splash -no_init -exit scripts/picture_eco.tcl > $(ECO2_LOGS)/picture_eco2.log 2>&1 \
		|| { tail -20 $(ECO2_LOGS)/picture_eco2.log; exit 1; }
	cat $(ECO2_REPORTS)/eco2.rpt
