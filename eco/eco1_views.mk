# The release's rules are evaluated again for the ECO's folder, because a
# recursive make with OUT moved there would rebuild the placement in it.
# ECO1_LAYOUT may name another folder with final.odb, final.def, final.v,
# final.gds and reports/scan_chains.txt, for a trial on a copy.
ECO1_LAYOUT := $(ECO1)
ECO1_VIEWS := $(ECO1)/views
ECO1_CHAINS := $(ECO1_LAYOUT)/reports/scan_chains.txt

.PHONY: views-eco1 views-eco1-commit own-signoff-eco1 scan-shift-eco1 vt-share-eco1 slice-rule-eco1 port-paths-eco1 \
	check-floorplan-eco1 xcheck-eco1 lef-check-eco1 lef-check-selftest-eco1 liberty-check-eco1 liberty-check-selftest-eco1

# hand-off views
views-eco1: $(call view_files,$(ECO1_VIEWS))
$(eval $(call view_rules,$(ECO1_LAYOUT),$(ECO1_VIEWS),$(ECO1_LOGS)))

# the views that are committed beside those of the release
ECO1_COMMITTED := $(addprefix $(ECO1_VIEWS)/,$(DESIGN).lef $(DESIGN)_ss.lib $(DESIGN)_ff.lib $(addsuffix .sdc,$(MODES)))
views-eco1-commit: $(ECO1_COMMITTED)
	mkdir -p views/rsu_eco1
	cp $^ views/rsu_eco1/

# abstract and timing models with their self-tests
$(eval $(call view_check_rules,-eco1,$(ECO1_LAYOUT),$(ECO1_VIEWS),$(ECO1_REPORTS),$(ECO1_LOGS)))

# the own checks of own-signoff, on the final netlist and database of the ECO
own-signoff-eco1: $(ECO1_LAYOUT)/final.v $(ECO1_LAYOUT)/final.def
	$(MAKE) -k scan-shift-eco1 vt-share-eco1 slice-rule-eco1 port-paths-eco1 check-floorplan-eco1 xcheck-eco1 \
		lef-check-eco1 liberty-check-eco1 lef-check-selftest-eco1 liberty-check-selftest-eco1

scan-shift-eco1: $(ECO1_LAYOUT)/final.v $(ECO1_CHAINS) | $(ECO1_REPORTS)
	$(call scan_shift,$<,$(ECO1)/scan_shift,$(ECO1_CHAINS),$(ECO1_REPORTS)/scan_shift.rpt)

vt-share-eco1: $(ECO1_LAYOUT)/final.v | $(ECO1_REPORTS)
	$(call vt_share,$<,$(ECO1_REPORTS)/vt_share.rpt)

slice-rule-eco1: $(ECO1_LAYOUT)/final.def | $(ECO1_REPORTS) $(ECO1_LOGS)
	SLICE_DB=$< SLICE_REPORT=$(ECO1_REPORTS)/slices_final.rpt $(call pnr_stage,flow/slices.tcl,$(ECO1_LOGS)/slices.log)
	$(call slice_verdict,$(ECO1_REPORTS)/slices_final.rpt)

port-paths-eco1: $(ECO1_LAYOUT)/final.def | $(ECO1_REPORTS) $(ECO1_LOGS)
	$(call port_paths,$<,$(ECO1_REPORTS)/port_paths.rpt,$(ECO1_LOGS)/port_paths.log)

# the ECO keeps the floorplan of the release, so it is held to its figures
check-floorplan-eco1: $(ECO1_LAYOUT)/final.def | $(ECO1_REPORTS) $(ECO1_LOGS)
	$(call check_floorplan,$<,$(REPORTS)/2_floorplan.metrics,$(ECO1_REPORTS)/check_floorplan.rpt,$(ECO1_LOGS)/check_floorplan.log)

# four-state run of the patched RTL with the patched testbench
xcheck-eco1: $(ECO1_RTL) $(ECO1)/src.stamp
	$(call xcheck_run,$(ECO1_RTL),$(ECO1_SRC)/tb,$(ECO1)/xcheck)
