NETLIST ?= $(OUT)/3_place.v
SCAN_CHAINS ?= $(REPORTS)/scan_chains.txt
SHIFT_SEED ?= 1
SHIFT_MODELS := tb/models/fakeram_256x64.sv tb/models/fakeram7_64x256.sv
SLVT_MAX_PCT := 28
SLICE_MIN_PCT := 95

.PHONY: port-paths port-paths-selftest scan-shift vt-share slice-rule own-checks scan-shift-selftest vt-share-selftest slice-rule-selftest \
	own-checks-selftest

$(SCAN_CHAINS): $(OUT)/3_place.odb

# shift simulation of a netlist into a folder: $(call shift_simulation,NETLIST,FOLDER,CHAINS)
define shift_simulation
	$(if $(gate_sim),,$(error the shift simulation needs gate_sim from the tool include))
	rm -rf $(2) && mkdir -p $(2)
	python3 scripts/scan_shift.py prepare --netlist $(1) --chains $(3) \
		--cells $(PLATFORM)/verilog/stdcell --models $(SHIFT_MODELS) --bench tb/scan_shift_tb.sv \
		--seed $(SHIFT_SEED) --out $(2)
	$(call gate_sim,$(2)/files.f,scan_shift_tb,$(2)/sim.log); echo $$? > $(2)/sim.status
endef

# pass or fail of a slice report: $(call slice_verdict,REPORT)
slice_verdict = awk -v limit=$(SLICE_MIN_PCT) '/^slice rule:/ { share = 100.0 * $$3 / $$5; found = 1 } \
	END { if (!found) { print "slice-rule: no slice rule in the report"; exit 1 } \
	printf "FIGURE slice_rule_pct %.2f\n", share; \
	verdict = share >= limit ? "PASS" : "FAIL"; \
	printf "slice-rule: %s, %.2f%% within tolerance, at least %s%% needed\n", verdict, share, limit; \
	exit (verdict == "FAIL") }' $(1)

# every chain shifted from scan_in to scan_out: $(call scan_shift,NETLIST,FOLDER,CHAINS,REPORT)
define scan_shift
	$(call shift_simulation,$(1),$(2),$(3))
	python3 scripts/scan_shift.py report --out $(2) --report $(4)
endef
scan-shift: $(NETLIST) $(SCAN_CHAINS) | $(REPORTS)
	$(call scan_shift,$(NETLIST),$(OUT)/scan_shift,$(SCAN_CHAINS),$(REPORTS)/scan_shift.rpt)

# SLVT share of the netlist: $(call vt_share,NETLIST,REPORT)
vt_share = python3 scripts/vt_share.py $(1) --max-pct $(SLVT_MAX_PCT) --report $(2)
vt-share: $(NETLIST) | $(REPORTS)
	$(call vt_share,$(NETLIST),$(REPORTS)/vt_share.rpt)

# slice rule on any database: make slice-rule DB=path
slice-rule: slices
	$(call slice_verdict,$(REPORTS)/slices_$(notdir $(basename $(DB))).rpt)

# the floorplan check and the three above, all of them with make -k
own-checks: check-floorplan vt-share slice-rule scan-shift port-paths

# Each self-test builds a faulty input from the placed design and expects
# its check to fail on it, with the faults named in the report.
BAD_SCAN := $(OUT)/bad_scan
scan-shift-selftest: $(OUT)/3_place.v $(SCAN_CHAINS)
	rm -rf $(BAD_SCAN) && mkdir -p $(BAD_SCAN)
	python3 tests/cases/bad_scan/make_bad.py --netlist $(OUT)/3_place.v --chains $(SCAN_CHAINS) \
		--out $(BAD_SCAN)/3_place.v
	$(call shift_simulation,$(BAD_SCAN)/3_place.v,$(BAD_SCAN)/run,$(SCAN_CHAINS))
	if python3 scripts/scan_shift.py report --out $(BAD_SCAN)/run --report $(BAD_SCAN)/scan_shift.rpt \
		> /dev/null; then echo "scan-shift passed a faulty netlist"; exit 1; fi
	grep -v '^#' tests/cases/bad_scan/expected.txt | while read -r expected; do \
		grep -Eq "$$expected" $(BAD_SCAN)/scan_shift.rpt || { echo "not reported: $$expected"; exit 1; }; \
	done
	grep FAIL $(BAD_SCAN)/scan_shift.rpt

BAD_VT := $(OUT)/bad_vt
vt-share-selftest: $(OUT)/3_place.v
	rm -rf $(BAD_VT) && mkdir -p $(BAD_VT)
	python3 tests/cases/bad_vt/make_bad.py $(OUT)/3_place.v $(BAD_VT)/3_place.v
	if python3 scripts/vt_share.py $(BAD_VT)/3_place.v --max-pct $(SLVT_MAX_PCT) --report $(BAD_VT)/vt_share.rpt \
		> /dev/null; then echo "vt-share passed a faulty netlist"; exit 1; fi
	grep -E '^FIGURE slvt_share_pct (29|3[0-9])\.' $(BAD_VT)/vt_share.rpt
	grep '^vt_share: FAIL' $(BAD_VT)/vt_share.rpt

BAD_SLICES := $(OUT)/bad_slices
slice-rule-selftest: $(OUT)/3_place.def | $(LOGS)
	rm -rf $(BAD_SLICES) && mkdir -p $(BAD_SLICES)
	python3 tests/cases/bad_slices/make_bad.py $(OUT)/3_place.def $(BAD_SLICES)/3_place.def
	SLICE_DB=$(BAD_SLICES)/3_place.def SLICE_REPORT=$(BAD_SLICES)/slices.rpt \
		$(call pnr_stage,$(FLOW)/slices.tcl,$(BAD_SLICES)/slices.log)
	if $(call slice_verdict,$(BAD_SLICES)/slices.rpt) > $(BAD_SLICES)/slice_rule.log; then \
		echo "slice-rule passed a faulty placement"; exit 1; fi
	grep -E '^FIGURE slice_rule_pct ([0-8][0-9]|9[0-4])\.' $(BAD_SLICES)/slice_rule.log
	grep '^slice-rule: FAIL' $(BAD_SLICES)/slice_rule.log

own-checks-selftest: scan-shift-selftest vt-share-selftest slice-rule-selftest port-paths-selftest

# R10: no path from an input port to an output port, on any DEF:
# $(call port_paths,DEF,REPORT,LOG)
define port_paths
	DEF=$(1) SDC=$(FUNC_SDC) SETTINGS=$(SETTINGS) REPORT=$(2) \
		$(OPENROAD) -no_splash -no_init -exit scripts/port_paths.tcl > $(3) 2>&1; \
		status=$$?; tail -1 $(3); exit $$status
endef
PORT_DEF ?= $(OUT)/3_place.def
port-paths: $(PORT_DEF) | $(REPORTS)
	$(call port_paths,$(PORT_DEF),$(REPORTS)/port_paths.rpt,$(LOGS)/port_paths.log)

# the check must fail on a netlist whose ready follows its valid
port-paths-selftest: | $(REPORTS) $(LOGS)
	if NETLIST=tests/cases/bad_port_path/bad.v TOP=bad_port_path SDC=tests/cases/bad_port_path/bad.sdc \
		SETTINGS=$(SETTINGS) REPORT=$(REPORTS)/port_paths_bad.rpt \
		$(OPENROAD) -no_splash -no_init -exit scripts/port_paths.tcl > $(LOGS)/port_paths_bad.log 2>&1; \
		then echo "port-paths passed a netlist with a port-to-port path"; exit 1; fi
	grep -q "path s_valid -> s_ready" $(REPORTS)/port_paths_bad.rpt
	tail -1 $(LOGS)/port_paths_bad.log

