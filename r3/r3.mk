# Revision 3 laid out afresh at 1.0 GHz on the footprint of release 1.3. The
# level runs the base flow's rules in a make of its own, on the sources that
# make eco2-source writes, with its settings, and the spare islands of
# release 1.2 are added to its routed design.
R3 := $(BUILD)/r3
R3_FLOW := $(R3)/flow
R3_REPORTS := $(R3)/reports
R3_LOGS := $(R3)/logs
R3_SETTINGS := $(sort $(wildcard r3/settings/*.tcl))
R3_FUNC_SDC := constraints/func.sdc

R3_VARS = GRADE=r3 OUT=$(R3) FLOW=$(R3_FLOW) SETTINGS=$(R3_FLOW)/settings FUNC_SDC=$(R3_FUNC_SDC) \
	RTL_FILES="$(ECO2_RTL)" VTS="R L" FINAL_FROM=$(R3)/8_spare_eco.odb ECO_SPEF=$(R3)/5_route_signoff.spef \
	MODEL_BYPASS=constraints/model_bypass.sdc LEVEL_CONFIG=signoff/rsu_r3.toml

ifeq ($(GRADE),)
.PHONY: r3-flow r3-final r3-views

# The stage scripts run from a copy beside the level's settings, each of
# which is the base file followed by the level's changes to it. Only files
# whose content changed are written again.
r3-flow: $(R3)/flow.stamp
$(R3)/flow.stamp: $(wildcard flow/*.tcl) $(wildcard $(SETTINGS)/*.tcl) $(R3_SETTINGS) r3/r3.mk
	rm -rf $(R3)/flow.new && mkdir -p $(R3)/flow.new/settings
	cp flow/*.tcl $(R3)/flow.new/
	for file in $(SETTINGS)/*.tcl; do \
		cat $$file $$(ls r3/settings/$$(basename $$file) 2>/dev/null) > $(R3)/flow.new/settings/$$(basename $$file); \
	done
	mkdir -p $(R3_FLOW)
	rsync -rc --delete $(R3)/flow.new/ $(R3_FLOW)/
	rm -rf $(R3)/flow.new
	touch $@

# any target of the base flow on the level: make r3-place, r3-congestion
r3-%: $(ECO2)/src.stamp $(R3)/flow.stamp
	$(MAKE) $(R3_VARS) $*

# final layout with its GDS, and the hand-off views under $(R3)/views
r3-final: $(ECO2)/src.stamp $(R3)/flow.stamp
	$(MAKE) $(R3_VARS) final
r3-views: $(ECO2)/src.stamp $(R3)/flow.stamp
	$(MAKE) $(R3_VARS) views
endif

# spare islands of release 1.2 on the level's repaired routed design, and
# the base flow's repair round after them
$(R3)/7_spares.odb: $(R3)/6_eco.odb $(R3_FLOW)/spares.tcl $(R3_FLOW)/session.tcl $(R3_FLOW)/measure.tcl \
		$(R3_FLOW)/hooks.tcl $(R3_FLOW)/slices.tcl $(wildcard $(R3_FLOW)/settings/*.tcl)
	mkdir -p $(R3)/spare_steps
	REPORTS=$(R3_REPORTS) SDC=$(R3_FUNC_SDC) DB_IN=$< STEPS=$(R3)/spare_steps DB_OUT=$@ \
		SPEF_OUT=$(R3)/7_spares.spef $(call pnr_stage,$(R3_FLOW)/spares.tcl,$(R3_LOGS)/7_spares.log)
$(R3)/7_spares.spef: $(R3)/7_spares.odb
$(R3)/8_spare_eco.odb: $(R3)/7_spares.odb $(R3)/7_spares.spef $(R3_FLOW)/eco.tcl $(R3_FLOW)/session.tcl \
		$(R3_FLOW)/measure.tcl $(R3_FLOW)/hooks.tcl $(R3_FUNC_SDC) constraints/shift.sdc \
		$(wildcard $(R3_FLOW)/settings/*.tcl)
	REPORTS=$(R3_REPORTS) SDC=$(R3_FUNC_SDC) SHIFT_SDC=constraints/shift.sdc DB_IN=$< \
		SPEF_IN=$(R3)/7_spares.spef DB_OUT=$@ SPEF_OUT=$(R3)/8_spare_eco.spef \
		$(call pnr_stage,$(R3_FLOW)/eco.tcl,$(R3_LOGS)/8_spare_eco.log)

# The repair rounds time the routed design on the sign-off's extraction,
# which OpenROAD gives from the DEF.
$(R3)/5_route_signoff.spef: $(R3)/5_route.def $(R3_FLOW)/extract.tcl $(R3_FLOW)/settings/common.tcl \
		$(R3_FLOW)/settings/route.tcl
	DEF_IN=$< SPEF_OUT=$@ $(OPENROAD) -no_splash -no_init -exit $(R3_FLOW)/extract.tcl > $(R3_LOGS)/5_extract.log 2>&1 \
		|| { tail -20 $(R3_LOGS)/5_extract.log; exit 1; }

ifeq ($(GRADE),)
.PHONY: own-signoff-r3 r3-spare-check r3-spare-check-selftest r3-timing r3-signoff-inputs

# what the sign-off of the level reads: the layout, its synthesis and views
r3-signoff-inputs: $(ECO2)/src.stamp $(R3)/flow.stamp
	$(MAKE) $(R3_VARS) final views

# The own checks of release 1.0 and their self-tests run in the level's
# make, with its settings and revision 3's four-state bench; the floorplan
# check holds the layout to the floorplan figures of release 1.0. The spare
# check and its self-test, the timing on the sign-off's extraction, the arcs
# of the timing models against those of a case on scan_mode, and the edge
# and port-rule runs of revision 3 with their wrong RTLs follow.
own-signoff-r3: $(R3)/final.v $(R3)/final.def
	status=0; \
	$(MAKE) -k $(R3_VARS) XCHECK_TB=$(ECO2_SRC)/tb own-signoff own-checks-selftest check-floorplan-selftest || status=1; \
	$(MAKE) $(R3_VARS) check-floorplan CHECK_DEF=$(R3)/final.def || status=1; \
	$(MAKE) -k r3-spare-check r3-spare-check-selftest r3-timing r3-model-bypass-check r3-model-bypass-check-selftest \
		edges-bench edges-selftest port-rules port-rules-selftest || status=1; exit $$status

r3-spare-check: $(R3)/final.def
	rm -f $(R3_REPORTS)/spare_check.rpt
	$(call spare_check,$<,$(R3_FLOW)/settings,$(R3_REPORTS)/spare_check.rpt,$(R3_LOGS)/spare_check.log); status=$$?; \
		if [ -f $(R3_REPORTS)/spare_check.rpt ]; then cat $(R3_REPORTS)/spare_check.rpt; \
		else tail -20 $(R3_LOGS)/spare_check.log; fi; exit $$status
r3-spare-check-selftest: $(R3)/final.def
	$(MAKE) spare-check-selftest SPARE_LAYOUT=$(R3) SPARE_LOGS=$(R3_LOGS) SETTINGS=$(R3_FLOW)/settings

# every mode at both corners on the sign-off's extraction of the final DEF,
# one corner a session; the table is kept only when no slack is negative
R3_TIMING := $(R3)/timing
$(R3_TIMING)/r3.spef: $(R3)/final.def $(R3)/flow.stamp
	mkdir -p $(R3_TIMING)
	DEF_IN=$< SPEF_OUT=$@ $(OPENROAD) -no_splash -no_init -exit $(R3_FLOW)/extract.tcl > $(R3_TIMING)/extract.log 2>&1 \
		|| { tail -20 $(R3_TIMING)/extract.log; exit 1; }
define r3_timing_rule
$(R3_TIMING)/r3_$(1)_$(2).txt: $(R3)/final.odb $(R3_TIMING)/r3.spef $(call mode_sdc_r3,$(1)) $(R3)/flow.stamp
	LAYOUT=r3 MODE=$(1) CORNER=$(2) DB_IN=$$< SPEF_IN=$(R3_TIMING)/r3.spef SDC=$(call mode_sdc_r3,$(1)) \
		FIGURES=$$@ REPORT=$(R3_TIMING)/r3_$(1)_$(2).rpt \
		$(call pnr_stage,$(R3_FLOW)/timing.tcl,$(R3_TIMING)/r3_$(1)_$(2).log)
endef
mode_sdc_r3 = $(if $(filter func,$(1)),$(R3_FUNC_SDC),constraints/$(1).sdc)
$(foreach mode,$(MODES),$(foreach corner,ss ff,$(eval $(call r3_timing_rule,$(mode),$(corner)))))
r3-timing: $(R3_REPORTS)/timing.txt
$(R3_REPORTS)/timing.txt: $(foreach mode,$(MODES),$(foreach corner,ss ff,$(R3_TIMING)/r3_$(mode)_$(corner).txt))
	cat $^ > $@.new
	cat $@.new
	awk '$$5 < 0 || $$7 < 0 { print "r3-timing: negative slack in", $$2, "at", $$3; bad = 1 } END { exit bad }' $@.new
	mv $@.new $@
endif
