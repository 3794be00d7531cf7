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
	ECO_SPEF=$(G12)/5_route_signoff.spef MODEL_BYPASS=constraints/model_bypass.sdc LEVEL_CONFIG=signoff/rsu_g12.toml

.PHONY: g12-source g12-flow

# sources and scripts are written by the make that starts the grade's own
ifeq ($(GRADE),)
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
# which is the base file followed by the grade's changes to it. Only files
# whose content changed are written again.
g12-flow: $(G12)/flow.stamp
$(G12)/flow.stamp: $(wildcard flow/*.tcl) $(wildcard $(SETTINGS)/*.tcl) $(G12_SETTINGS) g12/g12.mk
	rm -rf $(G12)/flow.new && mkdir -p $(G12)/flow.new/settings
	cp flow/*.tcl $(G12)/flow.new/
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

ifeq ($(GRADE),)
.PHONY: own-signoff-g12 g12-spare-check g12-spare-check-selftest g12-timing g12-signoff-inputs

# what the sign-off of the grade reads: the layout, its synthesis and views
g12-signoff-inputs: $(G12)/src.stamp $(G12)/flow.stamp
	$(MAKE) $(G12_VARS) final views

# The own checks of release 1.0 run in the grade's make, with the grade's
# settings and revision 3's four-state bench; the floorplan check holds the
# layout to the grade's floorplan figures. The spare check and its self-test,
# the timing on the sign-off's extraction, the arcs of the timing models
# against those of a case on scan_mode, and the edge runs of revision 3 with
# their wrong RTLs follow.
own-signoff-g12: $(G12)/final.v $(G12)/final.def
	status=0; \
	$(MAKE) -k $(G12_VARS) XCHECK_TB=$(G12_SRC)/tb own-signoff || status=1; \
	$(MAKE) $(G12_VARS) check-floorplan CHECK_DEF=$(G12)/final.def || status=1; \
	$(MAKE) -k g12-spare-check g12-spare-check-selftest g12-timing g12-model-bypass-check \
		g12-model-bypass-check-selftest edges-bench edges-selftest || status=1; exit $$status

g12-spare-check: $(G12)/final.def
	rm -f $(G12_REPORTS)/spare_check.rpt
	$(call spare_check,$<,$(G12_FLOW)/settings,$(G12_REPORTS)/spare_check.rpt,$(G12_LOGS)/spare_check.log); status=$$?; \
		if [ -f $(G12_REPORTS)/spare_check.rpt ]; then cat $(G12_REPORTS)/spare_check.rpt; \
		else tail -20 $(G12_LOGS)/spare_check.log; fi; exit $$status
g12-spare-check-selftest: $(G12)/final.def
	$(MAKE) spare-check-selftest SPARE_LAYOUT=$(G12) SPARE_LOGS=$(G12_LOGS) SETTINGS=$(G12_FLOW)/settings

# every mode at both corners on the sign-off's extraction of the final DEF,
# one corner a session; the table is kept only when no slack is negative
G12_TIMING := $(G12)/timing
$(G12_TIMING)/g12.spef: $(G12)/final.def $(G12)/flow.stamp
	mkdir -p $(G12_TIMING)
	DEF_IN=$< SPEF_OUT=$@ $(OPENROAD) -no_splash -no_init -exit $(G12_FLOW)/extract.tcl > $(G12_TIMING)/extract.log 2>&1 \
		|| { tail -20 $(G12_TIMING)/extract.log; exit 1; }
define g12_timing_rule
$(G12_TIMING)/g12_$(1)_$(2).txt: $(G12)/final.odb $(G12_TIMING)/g12.spef $(call mode_sdc_g12,$(1)) $(G12)/flow.stamp
	LAYOUT=g12 MODE=$(1) CORNER=$(2) DB_IN=$$< SPEF_IN=$(G12_TIMING)/g12.spef SDC=$(call mode_sdc_g12,$(1)) \
		FIGURES=$$@ REPORT=$(G12_TIMING)/g12_$(1)_$(2).rpt \
		$(call pnr_stage,$(G12_FLOW)/timing.tcl,$(G12_TIMING)/g12_$(1)_$(2).log)
endef
mode_sdc_g12 = $(if $(filter func,$(1)),constraints/g12/func.sdc,constraints/$(1).sdc)
$(foreach mode,$(MODES),$(foreach corner,ss ff,$(eval $(call g12_timing_rule,$(mode),$(corner)))))
g12-timing: $(G12_REPORTS)/timing.txt
$(G12_REPORTS)/timing.txt: $(foreach mode,$(MODES),$(foreach corner,ss ff,$(G12_TIMING)/g12_$(mode)_$(corner).txt))
	cat $^ > $@.new
	cat $@.new
	awk '$$5 < 0 || $$7 < 0 { print "g12-timing: negative slack in", $$2, "at", $$3; bad = 1 } END { exit bad }' $@.new
	mv $@.new $@
endif

ifeq ($(GRADE),)
.PHONY: g12-path-excerpts picture-g12

# worst paths of each class of the grade from its last sign-off output, for
# the run record: make g12-path-excerpts RUN='sign-off run N'
g12-path-excerpts:
	$(if $(RUN),,$(error name the sign-off run in RUN))
	$(MAKE) g12-path-report SIGNOFF_OUT=build/signoff/rsu_g12 RUN="$(RUN)"
	{ echo "generated by scripts/path_classes.py (make g12-path-excerpts) from $(RUN)"; echo; \
		cat $(G12)/paths/path_classes.rst; } > runs/excerpts/g12_paths_classes.txt
	for table in $(PATH_TABLES); do cp $(G12)/paths/paths_$$table.txt runs/excerpts/g12_paths_$$table.txt; done

# the routed layout, and the worst setup path of the closest classes over it
G12_PICTURE_CLASSES := resampler,temporal smoother,vector binning,tile stream inputs,row interpolator,vector stream inputs,solver recurrence,pixel stream inputs
picture-g12: $(G12)/final.def $(G12)/paths/paths_func_SS.rpt scripts/picture_paths.tcl
	$(MAKE) $(G12_VARS) picture-final
	convert $(G12_REPORTS)/final.png -resize 480x -define png:exclude-chunks=date,time doc/images/rsu_g12_routed.png
	DEF=$(G12)/final.def SETTINGS=$(G12_FLOW)/settings PATHS=$(G12)/paths/paths_func_SS.rpt \
		CLASSES="$(G12_PICTURE_CLASSES)" IMAGES=$(G12_REPORTS) QT_QPA_PLATFORM=offscreen timeout 900 \
		$(OPENROAD) -gui -no_splash -no_init -exit scripts/picture_paths.tcl > $(G12_LOGS)/picture_paths.log 2>&1 \
		|| { tail -20 $(G12_LOGS)/picture_paths.log; exit 1; }
	convert $(G12_REPORTS)/paths.png -resize 800x -define png:exclude-chunks=date,time doc/images/rsu_g12_paths.png
	cp $(G12_REPORTS)/paths.txt doc/images/rsu_g12_paths.txt
endif
