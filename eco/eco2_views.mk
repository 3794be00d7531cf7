# Views and own checks of the ECO 2 layout, with the release's rules
# evaluated for its folder, as for ECO 1 and the spare cells. ECO2_LAYOUT
# may name another folder with final.odb, final.def, final.v, final.gds and
# reports/scan_chains.txt, for a trial on a copy.
ECO2_LAYOUT := $(ECO2)
ECO2_VIEWS := $(ECO2)/views
ECO2_CHAINS := $(ECO2_LAYOUT)/reports/scan_chains.txt
ECO2_SETTINGS ?= eco/eco2/settings.tcl

.PHONY: views-eco2 views-eco2-commit own-signoff-eco2 scan-shift-eco2 vt-share-eco2 slice-rule-eco2 port-paths-eco2 \
	check-floorplan-eco2 xcheck-eco2 lef-check-eco2 lef-check-selftest-eco2 liberty-check-eco2 \
	liberty-check-selftest-eco2 equivalence-eco2 eco2-timing

# hand-off views
views-eco2: $(call view_files,$(ECO2_VIEWS))
$(eval $(call view_rules,$(ECO2_LAYOUT),$(ECO2_VIEWS),$(ECO2_LOGS)))

# the views that are committed beside those of the releases before
ECO2_COMMITTED := $(addprefix $(ECO2_VIEWS)/,$(DESIGN).lef $(DESIGN)_ss.lib $(DESIGN)_ff.lib $(addsuffix .sdc,$(MODES)))
views-eco2-commit: $(ECO2_COMMITTED)
	mkdir -p views/rsu_eco2
	cp $^ views/rsu_eco2/

# abstract and timing models with their self-tests
$(eval $(call view_check_rules,-eco2,$(ECO2_LAYOUT),$(ECO2_VIEWS),$(ECO2_REPORTS),$(ECO2_LOGS)))

# the own checks of release 1.2, the spare check with the taken spares and
# the changed masks, on this layout
own-signoff-eco2: $(ECO2_LAYOUT)/final.v $(ECO2_LAYOUT)/final.def
	$(MAKE) -k scan-shift-eco2 vt-share-eco2 slice-rule-eco2 port-paths-eco2 check-floorplan-eco2 xcheck-eco2 \
		lef-check-eco2 liberty-check-eco2 lef-check-selftest-eco2 liberty-check-selftest-eco2 \
		spare-check-eco2 spare-check-selftest-eco2 masks-eco2 gds-layers-selftest equivalence-eco2 eco2-timing

# the chains gain the ECO's flops, so the listing is the ECO's own
scan-shift-eco2: $(ECO2_LAYOUT)/final.v $(ECO2_CHAINS) | $(ECO2_REPORTS)
	$(call scan_shift,$<,$(ECO2)/scan_shift,$(ECO2_CHAINS),$(ECO2_REPORTS)/scan_shift.rpt)

vt-share-eco2: $(ECO2_LAYOUT)/final.v | $(ECO2_REPORTS)
	$(call vt_share,$<,$(ECO2_REPORTS)/vt_share.rpt)

slice-rule-eco2: $(ECO2_LAYOUT)/final.def | $(ECO2_REPORTS) $(ECO2_LOGS)
	SLICE_DB=$< SLICE_REPORT=$(ECO2_REPORTS)/slices_final.rpt $(call pnr_stage,flow/slices.tcl,$(ECO2_LOGS)/slices.log)
	$(call slice_verdict,$(ECO2_REPORTS)/slices_final.rpt)

port-paths-eco2: $(ECO2_LAYOUT)/final.def | $(ECO2_REPORTS) $(ECO2_LOGS)
	$(call port_paths,$<,$(ECO2_REPORTS)/port_paths.rpt,$(ECO2_LOGS)/port_paths.log)

# the floorplan of the release stands, so the layout is held to its figures
check-floorplan-eco2: $(ECO2_LAYOUT)/final.def | $(ECO2_REPORTS) $(ECO2_LOGS)
	$(call check_floorplan,$<,$(REPORTS)/2_floorplan.metrics,$(ECO2_REPORTS)/check_floorplan.rpt,$(ECO2_LOGS)/check_floorplan.log)

# four-state run of the revision-3 RTL with its testbench
xcheck-eco2: $(ECO2_RTL) $(ECO2)/src.stamp
	$(call xcheck_run,$(ECO2_RTL),$(ECO2_SRC)/tb,$(ECO2)/xcheck)

# The taken flops keep their spare names in the layout, while the registers
# of the revision-3 synthesis carry their RTL names with a suffix that
# synthesis adds ($_DFF_P_ and the like). The equivalence check reads a copy
# of the netlist in which each taken flop has the name of its register in
# the synthesis, as eco_register_names pairs them.
ECO2_EQ_NETLIST := $(ECO2)/final_rtl_names.v
$(ECO2_EQ_NETLIST): $(ECO2_LAYOUT)/final.v $(ECO2)/1_synth.v $(ECO2_SETTINGS)
	printf '%s\n' 'source $(ECO2_SETTINGS)' \
		'set synthesis [read [open $(ECO2)/1_synth.v]]' \
		'set netlist [read [open $<]]' \
		'set escaped [lsort -unique [regexp -all -inline {\\\S+} $$synthesis]]' \
		'foreach {spare register} $$eco_register_names {' \
		'  set found [lmap name $$escaped {expr {[string first "\\$$register\$$_" $$name] == 0 ? $$name : [continue]}}]' \
		'  if {[llength $$found] != 1} { puts stderr "synthesis has [llength $$found] registers $$register"; exit 1 }' \
		'  set count [regexp -all -- "***= $$spare (" $$netlist]' \
		'  if {$$count != 1} { puts stderr "the netlist has $$count instances $$spare"; exit 1 }' \
		'  set netlist [string map [list " $$spare (" " [lindex $$found 0] ("] $$netlist]' \
		'  puts stderr "$$spare renamed [lindex $$found 0]"' \
		'}' \
		'puts -nonewline $$netlist' | tclsh /dev/stdin > $@.new
	mv $@.new $@

# equivalence of the ECO's netlist with the revision-3 RTL, through the
# stages of its synthesis
equivalence-eco2: private OUT = $(ECO2)
equivalence-eco2: private LOGS = $(ECO2_LOGS)
equivalence-eco2: private RTL_FILES = $(ECO2_RTL)
equivalence-eco2: private EQ_NETLIST = $(ECO2_EQ_NETLIST)
equivalence-eco2: private EQ_DIR = $(ECO2)/equivalence_final
equivalence-eco2: $(ECO2_EQ_NETLIST) $(ECO2)/1_synth.v $(ECO2_RTL) | $(ECO2_LOGS)
	$(equivalence_recipe)

# Timing of release 1.2 and of ECO 2 in every mode at both corners, on
# parasitics from the sign-off's extractor and one corner a session. The
# figures of release 1.2 are those of spare-timing. The rules of the spare
# stage are evaluated again for the ECO: they read the folder from
# SPARE_TIMING and the layout from timing_layout when called, so the folder
# is the ECO's for these calls alone and timing_layout learns its name.
ECO2_TIMING := $(ECO2)/timing
$(ECO2_TIMING):
	mkdir -p $@
timing_layout = $(if $(filter eco2,$(1)),$(ECO2_LAYOUT),$(if $(filter eco1,$(1)),$(ECO1),$(SPARE)))
SPARE_TIMING := $(ECO2_TIMING)
$(eval $(call extract_rule,eco2))
$(foreach mode,$(MODES),$(foreach corner,ss ff,$(eval $(call timing_rule,eco2,$(mode),$(corner)))))
SPARE_TIMING := $(SPARE)/timing
ECO2_TIMING_FIGURES := $(foreach mode,$(MODES),$(foreach corner,ss ff,$(SPARE_TIMING)/spare_$(mode)_$(corner).txt)) \
	$(foreach mode,$(MODES),$(foreach corner,ss ff,$(ECO2_TIMING)/eco2_$(mode)_$(corner).txt))

# The table is kept under its own name only when it passes, so that a run
# after a failure does not find it up to date.
eco2-timing: $(ECO2_REPORTS)/timing.txt
$(ECO2_REPORTS)/timing.txt: $(ECO2_TIMING_FIGURES) | $(ECO2_REPORTS)
	cat $^ > $@.new
	cat $@.new
	awk '$$1 == "eco2" && ($$5 < 0 || $$7 < 0) { print "eco2-timing: negative slack in", $$2, "at", $$3; bad = 1 } \
		END { exit bad }' $@.new
	mv $@.new $@
