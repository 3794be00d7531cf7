# Views and own checks of the spare-cell layout, with the release's rules
# evaluated for its folder, as for ECO 1. SPARE_LAYOUT may name another
# folder with the final files, for a trial on a copy.
SPARE_LAYOUT := $(SPARE)
SPARE_VIEWS := $(SPARE)/views
SPARE_CHAINS := $(SPARE_LAYOUT)/reports/scan_chains.txt

.PHONY: views-spare views-spare-commit own-signoff-spare scan-shift-spare vt-share-spare slice-rule-spare \
	port-paths-spare check-floorplan-spare xcheck-spare lef-check-spare lef-check-selftest-spare \
	liberty-check-spare liberty-check-selftest-spare

# hand-off views
views-spare: $(call view_files,$(SPARE_VIEWS))
$(eval $(call view_rules,$(SPARE_LAYOUT),$(SPARE_VIEWS),$(SPARE_LOGS)))

# the views that are committed beside those of the releases before
SPARE_COMMITTED := $(addprefix $(SPARE_VIEWS)/,$(DESIGN).lef $(DESIGN)_ss.lib $(DESIGN)_ff.lib $(addsuffix .sdc,$(MODES)))
views-spare-commit: $(SPARE_COMMITTED)
	mkdir -p views/rsu_spare
	cp $^ views/rsu_spare/

# abstract and timing models with their self-tests
$(eval $(call view_check_rules,-spare,$(SPARE_LAYOUT),$(SPARE_VIEWS),$(SPARE_REPORTS),$(SPARE_LOGS)))

# the own checks of release 1.1, and the spare checks, on this layout
own-signoff-spare: $(SPARE_LAYOUT)/final.v $(SPARE_LAYOUT)/final.def
	$(MAKE) -k scan-shift-spare vt-share-spare slice-rule-spare port-paths-spare check-floorplan-spare xcheck-spare \
		lef-check-spare liberty-check-spare lef-check-selftest-spare liberty-check-selftest-spare \
		spare-check spare-check-selftest

scan-shift-spare: $(SPARE_LAYOUT)/final.v $(SPARE_CHAINS) | $(SPARE_REPORTS)
	$(call scan_shift,$<,$(SPARE)/scan_shift,$(SPARE_CHAINS),$(SPARE_REPORTS)/scan_shift.rpt)

vt-share-spare: $(SPARE_LAYOUT)/final.v | $(SPARE_REPORTS)
	$(call vt_share,$<,$(SPARE_REPORTS)/vt_share.rpt)

slice-rule-spare: $(SPARE_LAYOUT)/final.def | $(SPARE_REPORTS) $(SPARE_LOGS)
	SLICE_DB=$< SLICE_REPORT=$(SPARE_REPORTS)/slices_final.rpt $(call pnr_stage,flow/slices.tcl,$(SPARE_LOGS)/slices.log)
	$(call slice_verdict,$(SPARE_REPORTS)/slices_final.rpt)

port-paths-spare: $(SPARE_LAYOUT)/final.def | $(SPARE_REPORTS) $(SPARE_LOGS)
	$(call port_paths,$<,$(SPARE_REPORTS)/port_paths.rpt,$(SPARE_LOGS)/port_paths.log)

# the floorplan of the release stands, so the layout is held to its figures
check-floorplan-spare: $(SPARE_LAYOUT)/final.def | $(SPARE_REPORTS) $(SPARE_LOGS)
	$(call check_floorplan,$<,$(REPORTS)/2_floorplan.metrics,$(SPARE_REPORTS)/check_floorplan.rpt,$(SPARE_LOGS)/check_floorplan.log)

# the sources are those of revision 2
xcheck-spare: $(ECO1_RTL) $(ECO1)/src.stamp
	$(call xcheck_run,$(ECO1_RTL),$(ECO1_SRC)/tb,$(SPARE)/xcheck)
