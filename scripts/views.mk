STA ?= sta

.PHONY: liberty-check liberty-check-selftest liberty-check-record lef-check lef-check-selftest

# the models rsu_ss.lib and rsu_ff.lib of a folder in a wrapper against flat
# timing: $(call liberty_check,MODELS,FOLDER,TABLE,RUN,FLAT)
liberty_check = SETTINGS=$(SETTINGS) MODEL_SS=$(1)/$(DESIGN)_ss.lib MODEL_FF=$(1)/$(DESIGN)_ff.lib \
	FLAT_SS=$(5)/flat_ss.txt FLAT_FF=$(5)/flat_ff.txt SDC=$(5)/model.sdc \
	WORK=$(2) TABLE=$(3) RUN="$(4)" $(STA) -no_splash -exit scripts/liberty_check.tcl > $(2)/liberty_check.log 2>&1
liberty_run = make $(1) at commit $$$$(git describe --always --dirty)

# The abstract and the timing models of the views of a final layout in
# LAYOUT, each held to that layout, and their self-tests, for the release
# and for an ECO: $(call view_check_rules,SUFFIX,LAYOUT,VIEWS,REPORTS,LOGS).
# Each self-test builds faulty views from the good ones and expects its check
# to fail on them, with the faults named in the report.
define view_check_rules
# flat timing of the ports on the final database, one corner a session
$(2)/liberty_check/model.sdc: $(3)/func.sdc
	mkdir -p $$(@D)
	grep -v set_driving_cell $$< > $$@
$(2)/liberty_check/flat_%.txt: $(2)/final.odb $(3)/$(DESIGN)_%.spef $(2)/liberty_check/model.sdc \
		scripts/liberty_flat.tcl scripts/port_timing.tcl $(SETTINGS)/common.tcl | $(5)
	CORNER=$$* SETTINGS=$(SETTINGS) DB_IN=$$< SPEF=$(3)/$(DESIGN)_$$*.spef SDC=$(2)/liberty_check/model.sdc FIGURES=$$@ \
		$(call pnr_stage,scripts/liberty_flat.tcl,$(5)/liberty_flat_$$*.log)

liberty-check$(1): $(3)/$(DESIGN)_ss.lib $(3)/$(DESIGN)_ff.lib $(2)/liberty_check/flat_ss.txt \
		$(2)/liberty_check/flat_ff.txt scripts/liberty_check.tcl | $(4)
	$(call liberty_check,$(3),$(2)/liberty_check,$(4)/liberty_check.rst,$(call liberty_run,liberty-check$(1)),$(2)/liberty_check); \
		status=$$$$?; tail -1 $(2)/liberty_check/liberty_check.log; exit $$$$status

# the check must fail on a fast model taken from the slow corner and on a
# slow model with one arc moved
liberty-check-selftest$(1): $(3)/$(DESIGN)_ss.lib $(2)/liberty_check/flat_ss.txt $(2)/liberty_check/flat_ff.txt \
		scripts/liberty_check.tcl
	rm -rf $(2)/bad_liberty && mkdir -p $(2)/bad_liberty
	python3 tests/cases/bad_liberty/make_bad.py $(3)/$(DESIGN)_ss.lib $(2)/bad_liberty
	if $(call liberty_check,$(2)/bad_liberty,$(2)/bad_liberty,$(2)/bad_liberty/liberty_check.rst,make liberty-check-selftest$(1),$(2)/liberty_check); \
		then echo "liberty-check passed faulty models"; exit 1; fi
	grep -v '^#' tests/cases/bad_liberty/expected.txt | while read -r expected; do \
		grep -Eq "$$$$expected" $(2)/bad_liberty/liberty_check.rst || { echo "not reported: $$$$expected"; exit 1; }; \
	done
	tail -1 $(2)/bad_liberty/liberty_check.log

# the abstract against the die of the final DEF and the pin plan
lef-check$(1): $(3)/$(DESIGN).lef $(2)/final.def scripts/lef_check.py | $(4)
	$(PYTHON) scripts/lef_check.py $$< --def $(2)/final.def --report $(4)/lef_check.rpt

# the check must fail on an abstract with known faults
lef-check-selftest$(1): $(3)/$(DESIGN).lef $(2)/final.def scripts/lef_check.py
	rm -rf $(2)/bad_lef && mkdir -p $(2)/bad_lef
	python3 tests/cases/bad_lef/make_bad.py $$< $(2)/bad_lef/$(DESIGN).lef
	if $(PYTHON) scripts/lef_check.py $(2)/bad_lef/$(DESIGN).lef --def $(2)/final.def \
		--report $(2)/bad_lef/lef_check.rpt > /dev/null; then echo "lef-check passed a faulty abstract"; exit 1; fi
	grep -v '^#' tests/cases/bad_lef/expected.txt | while read -r expected; do \
		grep -Eq "$$$$expected" $(2)/bad_lef/lef_check.rpt || { echo "not reported: $$$$expected"; exit 1; }; \
	done
	tail -1 $(2)/bad_lef/lef_check.rpt
endef
$(eval $(call view_check_rules,,$(OUT),$(VIEWS),$(REPORTS),$(LOGS)))

# The table of the Liberty check stays in the build, so that a sign-off
# leaves the checkout clean. This target runs the check and copies the table
# to the run records, for a deliberate commit.
liberty-check-record: liberty-check
	cp $(REPORTS)/liberty_check.rst runs/liberty_check.rst

# Probe of one input's hold arc in the SS timing model against flat timing:
# the model is written again after each of a set of changes, in one session,
# and the table names what its difference follows. A diagnosis, not a check.
MODEL_PROBE_PORT ?= s_axil_wvalid
MODEL_PROBE_CLOCK ?= cfg_clk
.PHONY: model-probe
model-probe: $(OUT)/final.odb $(OUT)/final.v $(VIEWS)/$(DESIGN)_ss.spef $(OUT)/liberty_check/model.sdc scripts/model_probe.tcl \
		scripts/model_probe_open.tcl | $(REPORTS)
	CORNER=ss SETTINGS=$(SETTINGS) DB_IN=$< SPEF=$(VIEWS)/$(DESIGN)_ss.spef SDC=$(OUT)/liberty_check/model.sdc \
		PORT=$(MODEL_PROBE_PORT) CLOCK=$(MODEL_PROBE_CLOCK) WORK=$(OUT)/model_probe TABLE=$(REPORTS)/model_probe.rst \
		$(call pnr_stage,scripts/model_probe.tcl,$(LOGS)/model_probe.log)
	SETTINGS=$(SETTINGS) CORNER=ss NETLIST=$(OUT)/final.v SPEF=$(VIEWS)/$(DESIGN)_ss.spef SDC=$(OUT)/liberty_check/model.sdc \
		PORT=$(MODEL_PROBE_PORT) CLOCK=$(MODEL_PROBE_CLOCK) WORK=$(OUT)/model_probe TABLE=$(REPORTS)/model_probe.rst \
		RUN="make model-probe at commit $$(git describe --always --dirty)" $(STA) -no_splash -exit scripts/model_probe_open.tcl > $(LOGS)/model_probe_open.log 2>&1 \
		|| { tail -30 $(LOGS)/model_probe_open.log; exit 1; }
	tail -1 $(LOGS)/model_probe.log
	tail -1 $(LOGS)/model_probe_open.log

# A level whose models leave the scan-mode reset bypass out by its arcs
# (MODEL_BYPASS) must give them the arcs of models written with the case on
# scan_mode, and no arc of scan_mode. The models of the case are written
# here for the comparison alone.
MODEL_CASE := $(OUT)/model_case
.PHONY: model-bypass-check model-bypass-check-selftest
$(MODEL_CASE)/$(DESIGN)_%.lib: $(OUT)/final.odb $(OUT)/liberty_check/model.sdc $(FLOW)/views.tcl $(SETTINGS)/common.tcl \
		$(SETTINGS)/route.tcl | $(LOGS)
	mkdir -p $(MODEL_CASE)
	DB_IN=$< VIEWS=$(MODEL_CASE) CORNER=$* SDC=$(OUT)/liberty_check/model.sdc \
		$(call pnr_stage,$(FLOW)/views.tcl,$(LOGS)/model_case_$*.log)
model-bypass-check: $(MODEL_CASE)/$(DESIGN)_ss.lib $(MODEL_CASE)/$(DESIGN)_ff.lib $(VIEWS)/$(DESIGN)_ss.lib \
		$(VIEWS)/$(DESIGN)_ff.lib scripts/lib_arcs.py
	test -n "$(MODEL_BYPASS)" || { echo "model-bypass-check: this level sets no MODEL_BYPASS"; exit 1; }
	grep -q set_disable_timing $(OUT)/model.sdc || { echo "model-bypass-check: $(OUT)/model.sdc disables no arc"; exit 1; }
	status=0; for corner in ss ff; do \
		$(PYTHON) scripts/lib_arcs.py $(MODEL_CASE)/$(DESIGN)_$$corner.lib $(VIEWS)/$(DESIGN)_$$corner.lib || status=1; \
	done; exit $$status

# the comparison must fail on a model with one arc's type changed
model-bypass-check-selftest: $(VIEWS)/$(DESIGN)_ss.lib scripts/lib_arcs.py
	rm -rf $(OUT)/bad_arcs && mkdir -p $(OUT)/bad_arcs
	sed '0,/timing_type : hold_rising;/s//timing_type : non_seq_hold_rising;/' $< > $(OUT)/bad_arcs/$(DESIGN)_ss.lib
	if $(PYTHON) scripts/lib_arcs.py $< $(OUT)/bad_arcs/$(DESIGN)_ss.lib > $(OUT)/bad_arcs/check.log; then \
		echo "model-bypass-check passed a model with a changed arc"; exit 1; fi
	grep -q 'only in .* non_seq_hold_rising' $(OUT)/bad_arcs/check.log || { cat $(OUT)/bad_arcs/check.log; exit 1; }
	tail -1 $(OUT)/bad_arcs/check.log
