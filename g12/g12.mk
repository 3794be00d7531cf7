# Speed grade 1.2 GHz: revision 3 laid out afresh at a core clock of 833 ps
# on the footprint of release 1.3. The grade runs the base flow's rules in a
# make of its own, with its sources, settings and functional SDC, and the
# spare islands of release 1.2 are added to its routed design.
G12 := $(BUILD)/g12
G12_SRC := $(G12)/src
G12_FLOW := $(G12)/flow
G12_REPORTS := $(G12)/reports
G12_LOGS := $(G12)/logs
G12_PATCHES := $(sort $(wildcard g12/rtl/*.patch))
G12_RTL := $(patsubst rtl/%,$(G12_SRC)/rtl/%,$(RTL_FILES))
G12_SETTINGS := $(sort $(wildcard g12/settings/*.tcl))

G12_VARS = GRADE=g12 OUT=$(G12) FLOW=$(G12_FLOW) SETTINGS=$(G12_FLOW)/settings FUNC_SDC=constraints/g12/func.sdc \
	RTL_FILES="$(G12_RTL)" VTS="R L SL" FINAL_FROM=$(G12)/8_spare_eco.odb \
	ECO_SPEF=$(G12)/5_route_signoff.spef

.PHONY: g12-source g12-flow

# sources and scripts are written by the make that starts the grade's
ifeq ($(GRADE),)
# spare islands of release 1.2 are added to its routed design.
G12 := $(BUILD)/g12
G12_SRC := $(G12)/src
G12_FLOW := $(G12)/flow
G12_REPORTS := $(G12)/reports
G12_LOGS := $(G12)/logs
G12_PATCHES := $(sort $(wildcard g12/rtl/*.patch))
G12_RTL := $(patsubst rtl/%,$(G12_SRC)/rtl/%,$(RTL_FILES))
G12_SETTINGS := $(sort $(wildcard g12/settings/*.tcl))

G12_VARS = GRADE=g12 OUT=$(G12) FLOW=$(G12_FLOW) SETTINGS=$(G12_FLOW)/settings FUNC_SDC=constraints/g12/func.sdc \
	RTL_FILES="$(G12_RTL)" VTS="R L SL" FINAL_FROM=$(G12)/8_spare_eco.odb \
	ECO_SPEF=$(G12)/5_route_signoff.spef

.PHONY: g12-source g12-flow

# revision 3 with the grade's own patches, under $(G12_SRC)
g12-source: $(G12)/src.stamp
$(G12)/src.stamp: $(ECO1_PATCHES) $(ECO2_PATCHES) $(G12_PATCHES) $(ECO1_BASE) g12/g12.mk
	rm -rf $(G12)/src.new && mkdir -p $(G12)/src.new/doc
	cp -r rtl model tb tests $(G12)/src.new/
	cp doc/interface.rst $(G12)/src.new/doc/
	for patch in $(ECO1_PATCHES) $(ECO2_PATCHES) $(G12_PATCHES); do \
		patch -p1 --quiet --no-backup-if-mismatch -d $(G12)/src.new < $$patch || exit 1; \
	done
	mkdir -p $(G12_SRC)
	rsync -rc --delete $(G12)/src.new/ $(G12_SRC)/
	rm -rf $(G12)/src.new
	touch $@

# The stage scripts run from a copy beside the grade's settings, each of
# which is the base file followed by the grade's changes to it; a script of
# g12/flow takes the place of the base one. Only files whose content changed
# are written again.
g12-flow: $(G12)/flow.stamp
$(G12)/flow.stamp: $(wildcard flow/*.tcl) $(wildcard g12/flow/*.tcl) $(wildcard $(SETTINGS)/*.tcl) $(G12_SETTINGS) g12/g12.mk
	rm -rf $(G12)/flow.new && mkdir -p $(G12)/flow.new/settings
	cp flow/*.tcl $(G12)/flow.new/
	cp g12/flow/*.tcl $(G12)/flow.new/
	for file in $(SETTINGS)/*.tcl; do \
		cat $$file $$(ls g12/settings/$$(basename $$file) 2>/dev/null) > $(G12)/flow.new/settings/$$(basename $$file); \
	done
	mkdir -p $(G12_FLOW)
	rsync -rc --delete $(G12)/flow.new/ $(G12_FLOW)/
	rm -rf $(G12)/flow.new
	touch $@

# any target of the base flow on the grade: make g12-place, g12-views
g12-%: $(G12)/src.stamp $(G12)/flow.stamp
	$(MAKE) $(G12_VARS) $*
$(G12_RTL): $(G12)/src.stamp ;
else
$(RTL_FILES): ;
endif
# spare islands of release 1.2 on the grade's repaired routed design, and
# the base flow's repair round after them
$(G12)/7_spares.odb: $(G12)/6_eco.odb $(G12_FLOW)/spares.tcl $(G12_FLOW)/session.tcl $(G12_FLOW)/measure.tcl \
		$(G12_FLOW)/hooks.tcl $(G12_FLOW)/slices.tcl $(wildcard $(G12_FLOW)/settings/*.tcl)
	mkdir -p $(G12)/spare_steps
	REPORTS=$(G12_REPORTS) SDC=constraints/g12/func.sdc DB_IN=$< STEPS=$(G12)/spare_steps DB_OUT=$@ \
		SPEF_OUT=$(G12)/7_spares.spef $(call pnr_stage,$(G12_FLOW)/spares.tcl,$(G12_LOGS)/7_spares.log)
$(G12)/7_spares.spef: $(G12)/7_spares.odb
$(G12)/8_spare_eco.odb: $(G12)/7_spares.odb $(G12)/7_spares.spef $(G12_FLOW)/eco.tcl $(G12_FLOW)/session.tcl \
		$(G12_FLOW)/measure.tcl $(G12_FLOW)/hooks.tcl constraints/g12/func.sdc constraints/shift.sdc \
		$(wildcard $(G12_FLOW)/settings/*.tcl)
	REPORTS=$(G12_REPORTS) SDC=constraints/g12/func.sdc SHIFT_SDC=constraints/shift.sdc DB_IN=$< \
		SPEF_IN=$(G12)/7_spares.spef DB_OUT=$@ SPEF_OUT=$(G12)/8_spare_eco.spef \
		$(call pnr_stage,$(G12_FLOW)/eco.tcl,$(G12_LOGS)/8_spare_eco.log)

# The repair rounds time the routed design on the sign-off's extraction,
# which OpenROAD gives from the DEF.
$(G12)/5_route_signoff.spef: $(G12)/5_route.def $(G12_FLOW)/extract.tcl $(G12_FLOW)/settings/common.tcl \
		$(G12_FLOW)/settings/route.tcl
	DEF_IN=$< SPEF_OUT=$@ $(OPENROAD) -no_splash -no_init -exit $(G12_FLOW)/extract.tcl > $(G12_LOGS)/5_extract.log 2>&1 \
		|| { tail -20 $(G12_LOGS)/5_extract.log; exit 1; }
