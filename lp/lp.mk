# Low-power derivative: revision 3 with the power patches of lp/rtl, laid
# out afresh at 1.0 GHz on the footprint of release 1.3. The level runs the
# base flow's rules in a make of its own, with its sources, settings and a
# copy of the stage scripts in which the files of lp/flow replace their base
# files, and the spare islands of release 1.2 are added to its routed design.
LP := $(BUILD)/lp
LP_SRC := $(LP)/src
LP_FLOW := $(LP)/flow
LP_REPORTS := $(LP)/reports
LP_LOGS := $(LP)/logs
LP_PATCHES := $(sort $(wildcard lp/rtl/*.patch))
LP_RTL := $(patsubst rtl/%,$(LP_SRC)/rtl/%,$(RTL_FILES))
LP_SETTINGS := $(sort $(wildcard lp/settings/*.tcl))
LP_STAGES := $(sort $(wildcard lp/flow/*.tcl))
LP_FUNC_SDC := constraints/func.sdc

LP_VARS = GRADE=lp OUT=$(LP) FLOW=$(LP_FLOW) SETTINGS=$(LP_FLOW)/settings FUNC_SDC=$(LP_FUNC_SDC) \
	RTL_FILES="$(LP_RTL)" VTS="R L" FINAL_FROM=$(LP)/8_spare_eco.odb ECO_SPEF=$(LP)/5_route_signoff.spef \
	MODEL_BYPASS=constraints/model_bypass.sdc LEVEL_CONFIG=signoff/rsu_lp.toml

# Sources and scripts are written by the make that starts the level's own.
# There the RTL files take the empty rule that g12/g12.mk gives them under
# any GRADE.
ifeq ($(GRADE),)
.PHONY: lp-source lp-flow lp-final lp-views

# revision 3, then the level's patches, under $(LP_SRC)
lp-source: $(LP)/src.stamp
$(LP)/src.stamp: $(ECO1_PATCHES) $(ECO2_PATCHES) $(LP_PATCHES) $(ECO1_BASE) lp/lp.mk
	rm -rf $(LP)/src.new && mkdir -p $(LP)/src.new/doc
	cp -r rtl model tb tests $(LP)/src.new/
	cp doc/interface.rst $(LP)/src.new/doc/
	for patch in $(ECO1_PATCHES) $(ECO2_PATCHES) $(LP_PATCHES); do \
		patch -p1 --quiet --no-backup-if-mismatch -d $(LP)/src.new < $$patch || exit 1; \
	done
	mkdir -p $(LP_SRC)
	rsync -rc --delete $(LP)/src.new/ $(LP_SRC)/
	rm -rf $(LP)/src.new
	touch $@
$(LP_RTL): $(LP)/src.stamp ;

# The stage scripts run from a copy beside the level's settings. A stage
# script of lp/flow replaces the base file of the same name, and each
# settings file is the base file followed by the level's changes to it.
# Only files whose content changed are written again.
lp-flow: $(LP)/flow.stamp
$(LP)/flow.stamp: $(wildcard flow/*.tcl) $(wildcard $(SETTINGS)/*.tcl) $(LP_SETTINGS) $(LP_STAGES) lp/lp.mk
	rm -rf $(LP)/flow.new && mkdir -p $(LP)/flow.new/settings
	cp flow/*.tcl $(LP)/flow.new/
	$(if $(LP_STAGES),cp $(LP_STAGES) $(LP)/flow.new/)
	for file in $(SETTINGS)/*.tcl; do \
		cat $$file $$(ls lp/settings/$$(basename $$file) 2>/dev/null) > $(LP)/flow.new/settings/$$(basename $$file); \
	done
	mkdir -p $(LP_FLOW)
	rsync -rc --delete $(LP)/flow.new/ $(LP_FLOW)/
	rm -rf $(LP)/flow.new
	touch $@

# any target of the base flow on the level: make lp-place, lp-congestion
lp-%: $(LP)/src.stamp $(LP)/flow.stamp
	$(MAKE) $(LP_VARS) $*

# final layout with its GDS, and the hand-off views under $(LP)/views
lp-final: $(LP)/src.stamp $(LP)/flow.stamp
	$(MAKE) $(LP_VARS) final
lp-views: $(LP)/src.stamp $(LP)/flow.stamp
	$(MAKE) $(LP_VARS) views
endif

# spare islands of release 1.2 on the level's repaired routed design, and
# the base flow's repair round after them
$(LP)/7_spares.odb: $(LP)/6_eco.odb $(LP_FLOW)/spares.tcl $(LP_FLOW)/session.tcl $(LP_FLOW)/measure.tcl \
		$(LP_FLOW)/hooks.tcl $(LP_FLOW)/slices.tcl $(wildcard $(LP_FLOW)/settings/*.tcl)
	mkdir -p $(LP)/spare_steps
	REPORTS=$(LP_REPORTS) SDC=$(LP_FUNC_SDC) DB_IN=$< STEPS=$(LP)/spare_steps DB_OUT=$@ \
		SPEF_OUT=$(LP)/7_spares.spef $(call pnr_stage,$(LP_FLOW)/spares.tcl,$(LP_LOGS)/7_spares.log)
$(LP)/7_spares.spef: $(LP)/7_spares.odb
$(LP)/8_spare_eco.odb: $(LP)/7_spares.odb $(LP)/7_spares.spef $(LP_FLOW)/eco.tcl $(LP_FLOW)/session.tcl \
		$(LP_FLOW)/measure.tcl $(LP_FLOW)/hooks.tcl $(LP_FUNC_SDC) constraints/shift.sdc \
		$(wildcard $(LP_FLOW)/settings/*.tcl)
	REPORTS=$(LP_REPORTS) SDC=$(LP_FUNC_SDC) SHIFT_SDC=constraints/shift.sdc DB_IN=$< \
		SPEF_IN=$(LP)/7_spares.spef DB_OUT=$@ SPEF_OUT=$(LP)/8_spare_eco.spef \
		$(call pnr_stage,$(LP_FLOW)/eco.tcl,$(LP_LOGS)/8_spare_eco.log)

# The repair rounds time the routed design on the sign-off's extraction,
# which OpenROAD gives from the DEF.
$(LP)/5_route_signoff.spef: $(LP)/5_route.def $(LP_FLOW)/extract.tcl $(LP_FLOW)/settings/common.tcl \
		$(LP_FLOW)/settings/route.tcl
	DEF_IN=$< SPEF_OUT=$@ $(OPENROAD) -no_splash -no_init -exit $(LP_FLOW)/extract.tcl > $(LP_LOGS)/5_extract.log 2>&1 \
		|| { tail -20 $(LP_LOGS)/5_extract.log; exit 1; }

ifeq ($(GRADE),)
.PHONY: own-signoff-lp lp-spare-check lp-spare-check-selftest lp-timing lp-edges lp-signoff-inputs

# what the sign-off of the level reads: the layout, its synthesis and views
lp-signoff-inputs: $(LP)/src.stamp $(LP)/flow.stamp
	$(MAKE) $(LP_VARS) final views

# The own checks of release 1.0 and their self-tests run in the level's make,
# with its settings and four-state bench; the floorplan check holds the
# layout to the floorplan figures of release 1.0. The spare check and its
# self-test, the timing on the sign-off's extraction, the arcs of the timing
# models against those of a case on scan_mode, the edge runs and the
# port-rule runs on the level's RTL follow, with the edge runs' self-test in
# the level's folder.
own-signoff-lp: $(LP)/final.v $(LP)/final.def
	status=0; \
	$(MAKE) -k $(LP_VARS) XCHECK_TB=$(LP_SRC)/tb own-signoff own-checks-selftest check-floorplan-selftest || status=1; \
	$(MAKE) $(LP_VARS) check-floorplan CHECK_DEF=$(LP)/final.def || status=1; \
	$(MAKE) -k lp-spare-check lp-spare-check-selftest lp-timing lp-model-bypass-check lp-model-bypass-check-selftest \
		lp-edges lp-port-rules || status=1; \
	$(MAKE) -k edges-selftest EDGES=$(LP)/edges || status=1; exit $$status

lp-spare-check: $(LP)/final.def
	rm -f $(LP_REPORTS)/spare_check.rpt
	$(call spare_check,$<,$(LP_FLOW)/settings,$(LP_REPORTS)/spare_check.rpt,$(LP_LOGS)/spare_check.log); status=$$?; \
		if [ -f $(LP_REPORTS)/spare_check.rpt ]; then cat $(LP_REPORTS)/spare_check.rpt; \
		else tail -20 $(LP_LOGS)/spare_check.log; fi; exit $$status
lp-spare-check-selftest: $(LP)/final.def
	$(MAKE) spare-check-selftest SPARE_LAYOUT=$(LP) SPARE_LOGS=$(LP_LOGS) SETTINGS=$(LP_FLOW)/settings

# Every mode at both corners on the sign-off's extraction of the final DEF,
# one corner a session, with the worst slack at the clock gates' pins beside
# the block's. The table is kept only when no slack is negative.
LP_TIMING := $(LP)/timing
$(LP_TIMING)/lp.spef: $(LP)/final.def $(LP)/flow.stamp
	mkdir -p $(LP_TIMING)
	DEF_IN=$< SPEF_OUT=$@ $(OPENROAD) -no_splash -no_init -exit $(LP_FLOW)/extract.tcl > $(LP_TIMING)/extract.log 2>&1 \
		|| { tail -20 $(LP_TIMING)/extract.log; exit 1; }
define lp_timing_rule
$(LP_TIMING)/lp_$(1)_$(2).txt: $(LP)/final.odb $(LP_TIMING)/lp.spef $(call mode_sdc_lp,$(1)) $(LP)/flow.stamp
	LAYOUT=lp MODE=$(1) CORNER=$(2) DB_IN=$$< SPEF_IN=$(LP_TIMING)/lp.spef SDC=$(call mode_sdc_lp,$(1)) \
		FIGURES=$$@ REPORT=$(LP_TIMING)/lp_$(1)_$(2).rpt \
		$(call pnr_stage,$(LP_FLOW)/timing.tcl,$(LP_TIMING)/lp_$(1)_$(2).log)
endef
mode_sdc_lp = $(if $(filter func,$(1)),$(LP_FUNC_SDC),constraints/$(1).sdc)
$(foreach mode,$(MODES),$(foreach corner,ss ff,$(eval $(call lp_timing_rule,$(mode),$(corner)))))
lp-timing: $(LP_REPORTS)/timing.txt
$(LP_REPORTS)/timing.txt: $(foreach mode,$(MODES),$(foreach corner,ss ff,$(LP_TIMING)/lp_$(mode)_$(corner).txt))
	cat $^ > $@.new
	cat $@.new
	awk 'NF != 11 { print "lp-timing: unread line:", $$0; bad = 1; next } \
		$$5 < 0 || $$7 < 0 || $$9 < 0 || $$11 < 0 { print "lp-timing: negative slack in", $$2, "at", $$3; bad = 1 } \
		END { exit bad }' $@.new
	mv $@.new $@

# the edge runs of revision 3 on the level's RTL, in the level's folder
lp-edges: $(LP)/src.stamp $(EDGES_BENCH) tests/edges/verdicts.py
	$(call edges_runs,$(LP_RTL),$(LP)/edges/lp)
	$(PYTHON) tests/edges/verdicts.py expect lp $(LP)/edges/lp/verdicts.txt $(EDGES_COUNT)
endif

ifeq ($(GRADE),)
.PHONY: lp-edges-netlist

# the edge runs on the final netlist with the kit's cell models, no delays;
# each run passes on exit 0 with BENCH PASS as its last line
LP_EDGES_NETLIST := $(LP)/edges_netlist
lp-edges-netlist: $(LP)/final.v $(LP)/src.stamp scripts/power_budget.py
	rm -rf $(LP_EDGES_NETLIST) && mkdir -p $(LP_EDGES_NETLIST)
	$(PYTHON) scripts/power_budget.py models --netlist $(LP)/final.v --cells $(PLATFORM)/verilog/stdcell \
		--models $(wildcard $(LP_SRC)/tb/models/*.sv) --bench $(LP_SRC)/tb/rsu_edges_tb.sv --out $(LP_EDGES_NETLIST)
	status=0; for run in $(EDGES_RUNS); do \
		{ cat $(LP_EDGES_NETLIST)/files.f; echo +test=$$run; } > $(LP_EDGES_NETLIST)/$$run.f; \
		timeout $(EDGES_TIMEOUT_S) $(call gate_sim,$(LP_EDGES_NETLIST)/$$run.f,$(EDGES_TOP),$(LP_EDGES_NETLIST)/$$run.log); \
		result=$$?; last=$$(tail -1 $(LP_EDGES_NETLIST)/$$run.log); \
		if [ $$result -eq 0 ] && [ "$$last" = "BENCH PASS" ]; then echo "lp-edges-netlist: $$run PASS"; \
		else echo "lp-edges-netlist: $$run FAIL (exit $$result, $$last)"; status=1; fi; \
	done; exit $$status
endif
