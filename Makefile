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

include tools/tools.mk

# libraries of the equivalence check: the slow views and the SRAMs
EQ_LIBS := $(foreach vt,R L,$(foreach group,AO_$(vt)VT_SS_nldm_211120 INVBUF_$(vt)VT_SS_nldm_220122 \
	OA_$(vt)VT_SS_nldm_211120 SIMPLE_$(vt)VT_SS_nldm_211120,$(PLATFORM)/lib/NLDM/asap7sc7p5t_$(group).lib.gz) \
	$(PLATFORM)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)VT_SS_nldm_220123.lib) \
	$(PLATFORM)/lib/NLDM/fakeram_256x64.lib $(PLATFORM)/lib/NLDM/fakeram7_64x256.lib

SETTINGS := flow/settings
STAGE_ENV = REPORTS=$(REPORTS) SDC=constraints/func.sdc

.PHONY: all synth floorplan place check-floorplan check-floorplan-selftest slices congestion eqcheck early picture images clean
all: place

$(REPORTS) $(LOGS):
	mkdir -p $@

# synthesis
synth: $(OUT)/1_synth.v
$(OUT)/1_synth.v: $(RTL_FILES) constraints/func.sdc tools/synth.tcl $(SETTINGS)/common.tcl $(SETTINGS)/synth.tcl \
		| $(REPORTS) $(LOGS)
	$(synth_recipe)

# floorplan: outline, macros, pins and taps, then scan flops, then the power grid
floorplan: $(OUT)/2_floorplan.odb
$(OUT)/2_1_floorplan.odb: $(OUT)/1_synth.v flow/floorplan.tcl flow/session.tcl \
		$(SETTINGS)/common.tcl $(SETTINGS)/floorplan.tcl $(SETTINGS)/scan.tcl
	$(STAGE_ENV) NETLIST=$< DB_OUT=$@ $(call pnr_stage,flow/floorplan.tcl,$(LOGS)/2_1_floorplan.log)

$(OUT)/2_2_scan.odb: $(OUT)/2_1_floorplan.odb flow/scan_swap.tcl flow/session.tcl \
		$(SETTINGS)/common.tcl $(SETTINGS)/scan.tcl
	$(STAGE_ENV) DB_IN=$< DB_OUT=$@ $(call pnr_stage,flow/scan_swap.tcl,$(LOGS)/2_2_scan.log)

$(OUT)/2_floorplan.odb: $(OUT)/2_2_scan.odb flow/pdn.tcl flow/session.tcl \
		$(SETTINGS)/common.tcl $(SETTINGS)/floorplan.tcl $(SETTINGS)/pdn.tcl
	$(STAGE_ENV) DB_IN=$< DB_OUT=$@ $(call pnr_stage,flow/pdn.tcl,$(LOGS)/2_3_pdn.log)

# placement with scan stitching and slices
place: $(OUT)/3_place.odb
$(OUT)/3_place.odb: $(OUT)/2_floorplan.odb flow/place.tcl flow/slices.tcl flow/session.tcl constraints/func.sdc \
		$(SETTINGS)/common.tcl $(SETTINGS)/floorplan.tcl $(SETTINGS)/scan.tcl $(SETTINGS)/place.tcl
	$(STAGE_ENV) DB_IN=$< DB_OUT=$@ DEF_OUT=$(OUT)/3_place.def NETLIST_OUT=$(OUT)/3_place.v \
		$(call pnr_stage,flow/place.tcl,$(LOGS)/3_place.log)
$(OUT)/3_place.def $(OUT)/3_place.v: $(OUT)/3_place.odb

# slice report of any database: make slices DB=path
DB ?= $(OUT)/3_place.odb
slices: | $(REPORTS) $(LOGS)
	SLICE_DB=$(DB) SLICE_REPORT=$(REPORTS)/slices_$(notdir $(basename $(DB))).rpt \
		$(call pnr_stage,flow/slices.tcl,$(LOGS)/slices.log)
	cat $(REPORTS)/slices_$(notdir $(basename $(DB))).rpt

# trial global route of the placed design
congestion: $(OUT)/3_place.odb | $(REPORTS) $(LOGS)
	SETTINGS=$(SETTINGS) REPORTS=$(REPORTS) DB_IN=$< $(call pnr_stage,flow/congestion.tcl,$(LOGS)/3_place_congestion.log)
	sed -n '/GRT-0096/,/GRT-9011/p' $(LOGS)/3_place_congestion.log | tee $(REPORTS)/3_place_groute.rpt

# the project's own checks: scan shift, SLVT share, slice rule
include scripts/checks.mk

# floorplan and scan targets on the placed design
CHECK_DEF ?= $(OUT)/3_place.def
check-floorplan: $(CHECK_DEF)
	DEF=$(CHECK_DEF) SETTINGS=$(SETTINGS) FLOORPLAN_METRICS=$(REPORTS)/2_floorplan.metrics REPORT=$(REPORTS)/check_floorplan.rpt \
		$(OPENROAD) -no_splash -no_init -exit scripts/check_floorplan.tcl > $(LOGS)/check_floorplan.log 2>&1; \
		status=$$?; cat $(REPORTS)/check_floorplan.rpt; exit $$status

# the check must fail on a placed design with known faults
BAD := $(OUT)/bad_floorplan
check-floorplan-selftest: $(OUT)/3_place.def
	rm -rf $(BAD) && mkdir -p $(BAD)
	DEF=$(OUT)/3_place.def BAD_DEF=$(BAD)/3_place.def SETTINGS=$(SETTINGS) \
		$(OPENROAD) -no_splash -no_init -exit tests/cases/bad_floorplan/make_bad.tcl > $(BAD)/make_bad.log 2>&1 \
		|| { tail -20 $(BAD)/make_bad.log; exit 1; }
	if DEF=$(BAD)/3_place.def SETTINGS=$(SETTINGS) FLOORPLAN_METRICS=$(REPORTS)/2_floorplan.metrics \
		REPORT=$(BAD)/check.rpt $(OPENROAD) -no_splash -no_init -exit scripts/check_floorplan.tcl \
		> $(BAD)/check.log 2>&1; then echo "check-floorplan passed a faulty floorplan"; exit 1; fi
	while read -r expected; do \
		grep -q "^$$expected" $(BAD)/check.rpt || { echo "not reported: $$expected"; exit 1; }; \
	done < tests/cases/bad_floorplan/expected.txt
	grep ^FAIL $(BAD)/check.rpt

# equivalence of the placed netlist with the RTL
eqcheck: $(OUT)/3_place.v
	$(equivalence_recipe)

# signoff's early checks on the placed DEF
early: $(OUT)/3_place.def
	$(SIGNOFF) run signoff/$(DESIGN).toml --early $(OUT)/3_place.def

# pictures of the placement and of the global-route congestion
picture: $(OUT)/3_place.def
	DEF=$(OUT)/3_place.def SETTINGS=$(SETTINGS) IMAGES=$(REPORTS) QT_QPA_PLATFORM=offscreen \
		$(OPENROAD) -no_splash -no_init -exit scripts/picture.tcl > $(LOGS)/picture.log 2>&1 \
		|| { tail -20 $(LOGS)/picture.log; exit 1; }
	ls $(REPORTS)/*.png

# the small pictures that doc/ and the README show
images: picture
	convert $(REPORTS)/3_place.png -resize 480x doc/images/rsu_placed.png
	convert $(REPORTS)/3_place_congestion.png -resize 700x doc/images/rsu_placed_congestion.png

clean:
	rm -rf $(OUT)
