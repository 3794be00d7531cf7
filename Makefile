DESIGN := rsu
LANES ?= 4
BUILD ?= build
OUT := $(BUILD)/$(DESIGN)
REPORTS := $(OUT)/reports
LOGS := $(OUT)/logs

RTL_FILES ?= rtl/rsu_pkg.sv $(filter-out rtl/rsu_pkg.sv,$(sort $(wildcard rtl/*.sv)))
PLATFORM := $(FLOW_HOME)/platforms/asap7
OPENROAD ?= openroad
SIGNOFF ?= signoff
PYTHON ?= python3

include tools/tools.mk

# A tracked file keeps the date of its content from the last make, so a new
# checkout beside a kept build folder rebuilds only what changed. A dry run
# leaves dates and the record alone.
ifeq ($(findstring n,$(firstword -$(MAKEFLAGS))),)
KEEP_DATES := $(shell $(PYTHON) scripts/keep_dates.py $(BUILD)/dates.json)
endif

# libraries of the equivalence check: the slow views and the SRAMs
VTS ?= R L
EQ_LIBS := $(foreach vt,$(VTS),$(foreach group,AO_$(vt)VT_SS_nldm_211120 INVBUF_$(vt)VT_SS_nldm_220122 \
	OA_$(vt)VT_SS_nldm_211120 SIMPLE_$(vt)VT_SS_nldm_211120,$(PLATFORM)/lib/NLDM/asap7sc7p5t_$(group).lib.gz) \
	$(PLATFORM)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)VT_SS_nldm_220123.lib) \
	$(PLATFORM)/lib/NLDM/fakeram_256x64.lib $(PLATFORM)/lib/NLDM/fakeram7_64x256.lib

# The speed grade runs these rules again on its own sources, settings and
# functional constraints, with a copy of the stage scripts beside its
# settings.
FLOW ?= flow
SETTINGS ?= flow/settings
FUNC_SDC ?= constraints/func.sdc
mode_sdc = $(if $(filter func,$(1)),$(FUNC_SDC),constraints/$(1).sdc)
STAGE_ENV = REPORTS=$(REPORTS) SDC=$(FUNC_SDC)

.PHONY: signoff-dry-check own-signoff xcheck product-test picture-final all synth floorplan place cts route eco final gds views signoff check-floorplan check-floorplan-selftest \
	slices congestion equivalence equivalence-final early picture images clean
all: gds

$(REPORTS) $(LOGS):
	mkdir -p $@

# synthesis
synth: $(OUT)/1_synth.v
$(OUT)/1_synth.v: $(RTL_FILES) $(FUNC_SDC) tools/synth.tcl $(SETTINGS)/common.tcl $(SETTINGS)/synth.tcl \
		| $(REPORTS) $(LOGS)
	$(synth_recipe)

# floorplan: outline, macros, pins and taps, then scan flops, then the power grid
floorplan: $(OUT)/2_floorplan.odb
$(OUT)/2_1_floorplan.odb: $(OUT)/1_synth.v $(FLOW)/floorplan.tcl $(FLOW)/session.tcl \
		$(SETTINGS)/common.tcl $(SETTINGS)/floorplan.tcl $(SETTINGS)/scan.tcl
	$(STAGE_ENV) NETLIST=$< DB_OUT=$@ $(call pnr_stage,$(FLOW)/floorplan.tcl,$(LOGS)/2_1_floorplan.log)

$(OUT)/2_2_scan.odb: $(OUT)/2_1_floorplan.odb $(FLOW)/scan_swap.tcl $(FLOW)/session.tcl \
		$(SETTINGS)/common.tcl $(SETTINGS)/scan.tcl
	$(STAGE_ENV) DB_IN=$< DB_OUT=$@ $(call pnr_stage,$(FLOW)/scan_swap.tcl,$(LOGS)/2_2_scan.log)

$(OUT)/2_floorplan.odb: $(OUT)/2_2_scan.odb $(FLOW)/pdn.tcl $(FLOW)/session.tcl \
		$(SETTINGS)/common.tcl $(SETTINGS)/floorplan.tcl $(SETTINGS)/pdn.tcl
	$(STAGE_ENV) DB_IN=$< DB_OUT=$@ $(call pnr_stage,$(FLOW)/pdn.tcl,$(LOGS)/2_3_pdn.log)

# placement with scan stitching and slices
place: $(OUT)/3_place.odb
$(OUT)/3_place.odb: $(OUT)/2_floorplan.odb $(FLOW)/place.tcl $(FLOW)/slices.tcl $(FLOW)/session.tcl $(FLOW)/hooks.tcl $(PNR_HOOKS) $(FUNC_SDC) \
		$(SETTINGS)/common.tcl $(SETTINGS)/floorplan.tcl $(SETTINGS)/scan.tcl $(SETTINGS)/place.tcl
	$(STAGE_ENV) DB_IN=$< DB_OUT=$@ DEF_OUT=$(OUT)/3_place.def NETLIST_OUT=$(OUT)/3_place.v \
		$(call pnr_stage,$(FLOW)/place.tcl,$(LOGS)/3_place.log)
$(OUT)/3_place.def $(OUT)/3_place.v: $(OUT)/3_place.odb

# what the stages after placement source beside their own script
LAYOUT_SCRIPTS := $(FLOW)/session.tcl $(FLOW)/slices.tcl $(FLOW)/measure.tcl $(FLOW)/hooks.tcl $(PNR_HOOKS)

# clock trees, the SRAM clock branches and repair with propagated clocks
cts: $(OUT)/4_cts.odb
$(OUT)/4_cts.odb: $(OUT)/3_place.odb $(FLOW)/cts.tcl $(LAYOUT_SCRIPTS) $(FUNC_SDC) \
		$(SETTINGS)/common.tcl $(SETTINGS)/floorplan.tcl $(SETTINGS)/scan.tcl $(SETTINGS)/place.tcl $(SETTINGS)/cts.tcl
	$(STAGE_ENV) DB_IN=$< DB_OUT=$@ $(call pnr_stage,$(FLOW)/cts.tcl,$(LOGS)/4_cts.log)

# global route with repair, detailed route and fill
route: $(OUT)/5_route.odb
$(OUT)/5_route.odb: $(OUT)/4_cts.odb $(FLOW)/route.tcl $(LAYOUT_SCRIPTS) $(FUNC_SDC) \
		$(SETTINGS)/common.tcl $(SETTINGS)/floorplan.tcl $(SETTINGS)/place.tcl $(SETTINGS)/cts.tcl $(SETTINGS)/route.tcl
	$(STAGE_ENV) DB_IN=$< DB_OUT=$@ DEF_OUT=$(OUT)/5_route.def SPEF_OUT=$(OUT)/5_route.spef \
		$(call pnr_stage,$(FLOW)/route.tcl,$(LOGS)/5_route.log)
$(OUT)/5_route.def $(OUT)/5_route.spef: $(OUT)/5_route.odb

# a repair round on the routed design, which passes it on unchanged when
# nothing fails
eco: $(OUT)/6_eco.odb
ECO_SPEF ?= $(OUT)/5_route.spef
$(OUT)/6_eco.odb: $(OUT)/5_route.odb $(ECO_SPEF) $(FLOW)/eco.tcl $(LAYOUT_SCRIPTS) $(FUNC_SDC) \
		constraints/shift.sdc $(SETTINGS)/common.tcl $(SETTINGS)/floorplan.tcl $(SETTINGS)/place.tcl \
		$(SETTINGS)/cts.tcl $(SETTINGS)/route.tcl $(SETTINGS)/eco.tcl
	$(STAGE_ENV) SHIFT_SDC=constraints/shift.sdc DB_IN=$< SPEF_IN=$(ECO_SPEF) DB_OUT=$@ \
		SPEF_OUT=$(OUT)/6_eco.spef $(call pnr_stage,$(FLOW)/eco.tcl,$(LOGS)/6_eco.log)

# final database, DEF and netlist, and the GDS with the kit's cells; the
# SRAMs have no layout and stay empty
final: $(OUT)/final.def $(OUT)/final.gds
gds: final
FINAL_FROM ?= $(OUT)/6_eco.odb
$(OUT)/final.def: $(FINAL_FROM) $(FLOW)/finish.tcl $(FLOW)/measure.tcl $(SETTINGS)/common.tcl $(SETTINGS)/scan.tcl \
		$(SETTINGS)/route.tcl
	REPORTS=$(REPORTS) DB_IN=$< DB_OUT=$(OUT)/final.odb DEF_OUT=$@ NETLIST_OUT=$(OUT)/final.v \
		$(call pnr_stage,$(FLOW)/finish.tcl,$(LOGS)/7_final.log)
$(OUT)/final.odb $(OUT)/final.v: $(OUT)/final.def

GDS_LEFS := $(PLATFORM)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,$(VTS),$(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(PLATFORM)/lef/fakeram_256x64.lef $(PLATFORM)/lef/fakeram7_64x256.lef
CELL_GDS := $(foreach vt,$(VTS),$(PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
$(OUT)/final.gds: $(OUT)/final.def scripts/gds_merge.py
	$(PYTHON) scripts/gds_merge.py --def $< --top $(DESIGN) --tech $(PLATFORM)/KLayout/asap7.lyt \
		$(addprefix --lef ,$(GDS_LEFS)) $(addprefix --gds ,$(CELL_GDS)) --allow-empty 'fakeram.*' --out $@ \
		> $(LOGS)/7_gds.log 2>&1 || { tail -20 $(LOGS)/7_gds.log; exit 1; }

# hand-off views: abstract, timing models and parasitics at SS and FF, each
# corner in a session of its own, netlist, GDS, the slice report and the
# constraints of every mode with their port budgets resolved to delays
MODES := func shift capture
VIEWS := $(OUT)/views
view_files = $(addprefix $(1)/$(DESIGN),.lef _ss.lib _ff.lib _ss.spef _ff.spef .v .gds _slices.rpt) \
	$(foreach mode,$(MODES),$(1)/$(mode).sdc)
VIEW_FILES := $(call view_files,$(VIEWS))
views: $(VIEW_FILES)

# mean clock arrival at the registers of a final layout, one file a mode and
# corner (arrival_func_ss.txt): $(call arrival_rule,LAYOUT,VIEWS,LOGS,MODE,CORNER)
define arrival_rule
$(1)/arrival_$(4)_$(5).txt: $(1)/final.odb $(2)/$(DESIGN)_$(5).spef $(call mode_sdc,$(4)) scripts/clock_arrival.tcl \
		$(SETTINGS)/common.tcl
	MODE=$(4) CORNER=$(5) SDC=$(call mode_sdc,$(4)) SPEF=$(2)/$(DESIGN)_$(5).spef SETTINGS=$(SETTINGS) DB_IN=$$< \
		ARRIVAL=$$@ $(call pnr_stage,scripts/clock_arrival.tcl,$(3)/8_views_arrival_$(4)_$(5).log)
endef

# A level may set MODEL_BYPASS to constraints that leave the scan-mode reset
# bypass out of its timing models by arcs, in place of the case on scan_mode.
MODEL_BYPASS ?=

# The views of the final layout in LAYOUT (final.odb, final.v, final.gds),
# for the release and for an ECO: $(call view_rules,LAYOUT,VIEWS,LOGS).
# $(FLOW)/views.tcl names build/rsu/final.odb in the stamp of each timing model,
# so the stamp is set to the database that was read.
define view_rules
$(2):
	mkdir -p $$@
$(2)/$(DESIGN).lef: $(1)/final.odb $(FLOW)/abstract.tcl $(SETTINGS)/common.tcl | $(2) $(3)
	DB_IN=$$< VIEWS=$(2) $(call pnr_stage,$(FLOW)/abstract.tcl,$(3)/8_views_lef.log)
$(1)/model.sdc: $(FUNC_SDC) $(MODEL_BYPASS)
	$(if $(MODEL_BYPASS),grep -q '^set_case_analysis 0 \[get_ports scan_mode\]' $$<)
	grep -v set_driving_cell $$< $(if $(MODEL_BYPASS),| grep -v '^set_case_analysis 0 \[get_ports scan_mode\]') > $$@
	$(if $(MODEL_BYPASS),cat $(MODEL_BYPASS) >> $$@)
$(2)/$(DESIGN)_%.lib $(2)/$(DESIGN)_%.spef: $(1)/final.odb $(1)/model.sdc $(FLOW)/views.tcl \
		$(SETTINGS)/common.tcl $(SETTINGS)/route.tcl | $(2) $(3)
	DB_IN=$$< VIEWS=$(2) CORNER=$$* SDC=$(1)/model.sdc $(call pnr_stage,$(FLOW)/views.tcl,$(3)/8_views_$$*.log)
	sed -i '1s|from build/$(DESIGN)/final.odb|from $(1)/final.odb|' $(2)/$(DESIGN)_$$*.lib
$(2)/$(DESIGN).v: $(1)/final.v | $(2)
	cp $$< $$@
$(2)/$(DESIGN).gds: $(1)/final.gds | $(2)
	cp $$< $$@
$(2)/$(DESIGN)_slices.rpt: $(1)/final.odb $(FLOW)/slices.tcl $(SETTINGS)/common.tcl $(SETTINGS)/floorplan.tcl \
		$(SETTINGS)/place.tcl | $(2) $(3)
	SLICE_DB=$$< SLICE_REPORT=$$@ $(call pnr_stage,$(FLOW)/slices.tcl,$(3)/8_views_slices.log)
$(foreach mode,$(MODES),$(foreach corner,ss ff,$(eval $(call arrival_rule,$(1),$(2),$(3),$(mode),$(corner)))))
$(foreach mode,$(MODES),$(eval $(call handoff_sdc_rule,$(1),$(2),$(mode))))
endef
define handoff_sdc_rule
$(2)/$(3).sdc: $(call mode_sdc,$(3)) $(1)/arrival_$(3)_ss.txt $(1)/arrival_$(3)_ff.txt scripts/handoff_sdc.tcl | $(2)
	SDC_IN=$$< ARRIVAL_SS=$$(word 2,$$^) ARRIVAL_FF=$$(word 3,$$^) DB_NAME=$(1)/final.odb SDC_OUT=$$@ \
		tclsh scripts/handoff_sdc.tcl
endef
$(eval $(call view_rules,$(OUT),$(VIEWS),$(LOGS)))

# checks of the abstract and the timing models, the pin tables of the
# integration notes, the picture of the floorplan classes
include scripts/views.mk
include scripts/doc.mk
include scripts/pictures.mk

own-signoff: $(OUT)/final.v $(OUT)/final.def
	status=0; \
	$(MAKE) -k scan-shift vt-share NETLIST=$(OUT)/final.v || status=1; \
	$(MAKE) slice-rule DB=$(OUT)/final.def || status=1; \
	$(MAKE) port-paths PORT_DEF=$(OUT)/final.def || status=1; \
	$(MAKE) xcheck || status=1; \
	$(MAKE) -k lef-check liberty-check lef-check-selftest liberty-check-selftest || status=1; exit $$status

# four-state run from power-up: no control output unknown after reset;
# $(call xcheck_run,RTL_FILES,TESTBENCH_FOLDER,FOLDER)
define xcheck_run
	rm -rf $(3) && mkdir -p $(3)
	printf '%s\n' $(1) $(2)/models/*.sv $(2)/rsu_xcheck_tb.sv > $(3)/files.f
	$(call four_state_sim,$(3)/files.f,rsu_xcheck_tb,$(3)/sim.log); status=$$?; \
		tail -2 $(3)/sim.log; [ $$status -eq 0 ] && [ "$$(tail -1 $(3)/sim.log)" = "BENCH PASS" ]
endef
XCHECK := $(OUT)/xcheck
XCHECK_TB ?= tb
xcheck: $(RTL_FILES) $(XCHECK_TB)/rsu_xcheck_tb.sv
	$(call xcheck_run,$(RTL_FILES),$(XCHECK_TB),$(XCHECK))

# the product unit against the operator, for every form of product in the RTL
PRODUCT := $(OUT)/product
product-test: rtl/rsu_product.sv tb/rsu_product_tb.sv
	rm -rf $(PRODUCT) && mkdir -p $(PRODUCT)
	printf '%s\n' rtl/rsu_product.sv tb/rsu_product_tb.sv > $(PRODUCT)/files.f
	$(call four_state_sim,$(PRODUCT)/files.f,rsu_product_tb,$(PRODUCT)/sim.log); status=$$?; \
		tail -1 $(PRODUCT)/sim.log; [ $$status -eq 0 ] && [ "$$(tail -1 $(PRODUCT)/sim.log)" = "BENCH PASS" ]

# slice report of any database: make slices DB=path
DB ?= $(OUT)/3_place.odb
slices: | $(REPORTS) $(LOGS)
	SLICE_DB=$(DB) SLICE_REPORT=$(REPORTS)/slices_$(notdir $(basename $(DB))).rpt \
		$(call pnr_stage,$(FLOW)/slices.tcl,$(LOGS)/slices.log)
	cat $(REPORTS)/slices_$(notdir $(basename $(DB))).rpt

# trial global route of the placed design
congestion: $(OUT)/3_place.odb | $(REPORTS) $(LOGS)
	SETTINGS=$(SETTINGS) REPORTS=$(REPORTS) DB_IN=$< $(call pnr_stage,$(FLOW)/congestion.tcl,$(LOGS)/3_place_congestion.log)
	sed -n '/GRT-0096/,/GRT-9011/p' $(LOGS)/3_place_congestion.log | tee $(REPORTS)/3_place_groute.rpt

# the project's own checks: scan shift, SLVT share, slice rule
include scripts/checks.mk

# the worst paths of each class from a sign-off output, for the run record
include scripts/paths.mk

# the power budget from a sign-off output, and the flow's power estimate
include scripts/power.mk

# The releases after 1.0 build on its layout; the speed grade's own make
# (GRADE set) reads none of them.
ifeq ($(GRADE),)
# ECO 1: patched sources, the ECO stages on the final database, its views
# and own checks
include eco/eco1.mk
include eco/eco1_views.mk

# spare cells on the release 1.1 database: release 1.2
include eco/spare.mk
include eco/spare_views.mk
-include eco/spare_checks.mk

# ECO 2 in spare cells and metal on release 1.2: release 1.3
include eco/eco2.mk
include eco/eco2_views.mk
include eco/eco2_checks.mk

# runs that pin the edges of revision 3 at the ports, with wrong RTLs
include tests/edges/edges.mk

# runs that hold revision 3 to its reset and status rules at the ports
include tests/port_rules/port_rules.mk
endif

# the speed grade at 1.2 GHz, laid out afresh from revision 3
include g12/g12.mk

# the low-power derivative at 1.0 GHz, revision 3 with power patches
include lp/lp.mk

# revision 3 laid out afresh at 1.0 GHz
include r3/r3.mk

# the runs that hold the derivative's clock gates to revision 3
ifeq ($(GRADE),)
include tests/gating/gating.mk
endif

# the derivative's clock gates and the registers that each gates
include scripts/picture_lp.mk

# The whole sign-off of release 1.0, of the ECO on it, of the spare-cell
# layout, of ECO 2, of the speed grade and of the low-power derivative: the
# command on each final layout, then the project's own checks on each. All
# run, and any failure fails it. SIGNOFF_FLAGS may add --release or
# --record. Only the lines that start make again hold $(MAKE), so that a dry
# run (make -n signoff) runs no sign-off. The failures are collected in a
# file, because each line runs in a shell of its own.
SIGNOFF_FLAGS ?=
SIGNOFF_FAILED := $(BUILD)/signoff_failed.txt
signoff: $(OUT)/final.def $(OUT)/final.gds $(VIEW_FILES) $(ECO1)/final.def $(ECO1)/final.gds $(ECO1)/1_synth.v \
		$(call view_files,$(ECO1_VIEWS)) $(SPARE)/final.def $(SPARE)/final.gds $(call view_files,$(SPARE_VIEWS)) \
		r3-signoff-inputs g12-signoff-inputs lp-signoff-inputs
	rm -f $(SIGNOFF_FAILED)
	$(SIGNOFF) run signoff/$(DESIGN).toml $(SIGNOFF_FLAGS) || echo $(DESIGN) >> $(SIGNOFF_FAILED)
	$(MAKE) -k own-signoff || echo own-signoff >> $(SIGNOFF_FAILED)
	$(SIGNOFF) run signoff/rsu_eco1.toml $(SIGNOFF_FLAGS) || echo rsu_eco1 >> $(SIGNOFF_FAILED)
	$(MAKE) -k own-signoff-eco1 || echo own-signoff-eco1 >> $(SIGNOFF_FAILED)
	$(SIGNOFF) run signoff/rsu_spare.toml $(SIGNOFF_FLAGS) || echo rsu_spare >> $(SIGNOFF_FAILED)
	$(MAKE) -k own-signoff-spare || echo own-signoff-spare >> $(SIGNOFF_FAILED)
	$(SIGNOFF) run signoff/rsu_r3.toml $(SIGNOFF_FLAGS) || echo rsu_r3 >> $(SIGNOFF_FAILED)
	$(MAKE) -k own-signoff-r3 || echo own-signoff-r3 >> $(SIGNOFF_FAILED)
	$(SIGNOFF) run signoff/rsu_g12.toml $(SIGNOFF_FLAGS) || echo rsu_g12 >> $(SIGNOFF_FAILED)
	$(MAKE) -k own-signoff-g12 || echo own-signoff-g12 >> $(SIGNOFF_FAILED)
	$(SIGNOFF) run signoff/rsu_lp.toml $(SIGNOFF_FLAGS) || echo rsu_lp >> $(SIGNOFF_FAILED)
	$(MAKE) -k own-signoff-lp || echo own-signoff-lp >> $(SIGNOFF_FAILED)
	if [ -s $(SIGNOFF_FAILED) ]; then echo "failed:" $$(cat $(SIGNOFF_FAILED)); exit 1; fi

# A dry run of the sign-off must run nothing and change nothing. The command
# is replaced by one that leaves a mark, and the tracked files, their dates
# and the date record must stay as they were. DRY_TREE may name another
# checkout, to see the check fail on a faulty makefile.
DRY_TREE ?= .
DRY := $(abspath $(BUILD))/dry
signoff-dry-check:
	rm -rf $(DRY) && mkdir -p $(DRY)
	cd $(DRY_TREE) && git ls-files -z | xargs -0 stat -c '%n %Y' > $(DRY)/before.txt; \
		{ git status --porcelain; md5sum build/dates.json 2>/dev/null || echo no date record; } >> $(DRY)/before.txt
	$(MAKE) -C $(DRY_TREE) -n signoff SIGNOFF='touch $(DRY)/ran;' > $(DRY)/make.log 2>&1; echo $$? > $(DRY)/status
	cd $(DRY_TREE) && git ls-files -z | xargs -0 stat -c '%n %Y' > $(DRY)/after.txt; \
		{ git status --porcelain; md5sum build/dates.json 2>/dev/null || echo no date record; } >> $(DRY)/after.txt
	test ! -e $(DRY)/ran || { echo "signoff-dry-check: make -n signoff ran the sign-off command"; exit 1; }
	cmp -s $(DRY)/before.txt $(DRY)/after.txt || { echo "signoff-dry-check: make -n signoff changed the checkout"; \
		diff $(DRY)/before.txt $(DRY)/after.txt | head; exit 1; }
	echo "signoff-dry-check: make -n signoff ran nothing (exit $$(cat $(DRY)/status)), $$(grep -c 'run signoff/' $(DRY)/make.log) sign-off lines printed"

# floorplan and scan targets on the placed design:
# $(call check_floorplan,DEF,FLOORPLAN_METRICS,REPORT,LOG)
define check_floorplan
	DEF=$(1) SETTINGS=$(SETTINGS) FLOORPLAN_METRICS=$(2) REPORT=$(3) \
		$(OPENROAD) -no_splash -no_init -exit scripts/check_floorplan.tcl > $(4) 2>&1; \
		status=$$?; cat $(3); exit $$status
endef
CHECK_DEF ?= $(OUT)/3_place.def
check-floorplan: $(CHECK_DEF)
	$(call check_floorplan,$(CHECK_DEF),$(REPORTS)/2_floorplan.metrics,$(REPORTS)/check_floorplan.rpt,$(LOGS)/check_floorplan.log)

# the check must fail on a placed design with known faults, and on settings
# whose frozen core differs from the layout
BAD := $(OUT)/bad_floorplan
check-floorplan-selftest: $(OUT)/3_place.def
	rm -rf $(BAD) && mkdir -p $(BAD)/settings
	cp $(SETTINGS)/*.tcl $(BAD)/settings/
	sed -i 's/^set core_size .*/set core_size {200.124 135.54}/' $(BAD)/settings/floorplan.tcl
	DEF=$(OUT)/3_place.def BAD_DEF=$(BAD)/3_place.def SETTINGS=$(SETTINGS) \
		$(OPENROAD) -no_splash -no_init -exit tests/cases/bad_floorplan/make_bad.tcl > $(BAD)/make_bad.log 2>&1 \
		|| { tail -20 $(BAD)/make_bad.log; exit 1; }
	if DEF=$(BAD)/3_place.def SETTINGS=$(BAD)/settings FLOORPLAN_METRICS=$(REPORTS)/2_floorplan.metrics \
		REPORT=$(BAD)/check.rpt $(OPENROAD) -no_splash -no_init -exit scripts/check_floorplan.tcl \
		> $(BAD)/check.log 2>&1; then echo "check-floorplan passed a faulty floorplan"; exit 1; fi
	while read -r expected; do \
		grep -q "^$$expected" $(BAD)/check.rpt || { echo "not reported: $$expected"; exit 1; }; \
	done < tests/cases/bad_floorplan/expected.txt
	grep ^FAIL $(BAD)/check.rpt

# equivalence of the placed netlist with the RTL
equivalence: $(OUT)/3_place.v
	$(equivalence_recipe)

# equivalence of the routed netlist with the RTL
equivalence-final: EQ_NETLIST = $(OUT)/final.v
equivalence-final: EQ_DIR = $(OUT)/equivalence_final
equivalence-final: $(OUT)/final.v
	$(equivalence_recipe)

# signoff's early checks on the placed DEF, with the level's configuration
LEVEL_CONFIG ?= signoff/$(DESIGN).toml
early: $(OUT)/3_place.def
	$(SIGNOFF) run $(LEVEL_CONFIG) --early $(OUT)/3_place.def

# pictures of the placement and of the global-route congestion
picture: $(OUT)/3_place.def
	DEF=$(OUT)/3_place.def SETTINGS=$(SETTINGS) IMAGES=$(REPORTS) QT_QPA_PLATFORM=offscreen \
		$(OPENROAD) -no_splash -no_init -exit scripts/picture.tcl > $(LOGS)/picture.log 2>&1 \
		|| { tail -20 $(LOGS)/picture.log; exit 1; }
	ls $(REPORTS)/*.png

# the routed layout
picture-final: $(OUT)/final.def
	DEF=$(OUT)/final.def SETTINGS=$(SETTINGS) IMAGES=$(REPORTS) QT_QPA_PLATFORM=offscreen \
		$(OPENROAD) -no_splash -no_init -exit scripts/picture_final.tcl > $(LOGS)/picture_final.log 2>&1 \
		|| { tail -20 $(LOGS)/picture_final.log; exit 1; }

# the small pictures that doc/ and the README show
images: picture picture-final picture-plan picture-eco1
	convert $(REPORTS)/3_place.png -resize 480x doc/images/rsu_placed.png
	convert $(REPORTS)/3_place_congestion.png -resize 700x doc/images/rsu_placed_congestion.png
	convert $(REPORTS)/final.png -resize 480x doc/images/rsu_routed.png
	cp $(REPORTS)/final_plan.png doc/images/rsu_plan.png
	convert $(ECO1_REPORTS)/eco1.png -resize 640x -define png:exclude-chunks=date,time doc/images/rsu_eco1.png

clean:
	rm -rf $(OUT)
