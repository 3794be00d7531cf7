# included after eco/eco2.mk and lp/lp.mk, whose ECO2_RTL, LP_RTL and stamps it uses
ifndef ECO2_RTL
$(error tests/gating/gating.mk needs ECO2_RTL from eco/eco2.mk, so it is included after that file)
endif
ifndef LP_RTL
$(error tests/gating/gating.mk needs LP_RTL from lp/lp.mk, so it is included after that file)
endif

GATING := $(LP)/gating
GATING_TOOL := tests/gating/gating.py
GATING_CHECK := tb/rsu_gating_check.sv
GATING_BOUNDS := tests/gating/open_bounds.txt
GATING_MAP := tests/gating/register_map.txt
GATING_EXPECTED := tests/gating/wrong_rtl/expected.txt
GATING_SURVIVORS := tests/gating/survivors.txt
GATING_WRONG := $(basename $(notdir $(sort $(wildcard tests/gating/wrong_rtl/*.patch))))
GATING_TIMEOUT_S := 300
GATING_INPUTS := $(ECO2)/src.stamp $(LP)/src.stamp $(GATING_CHECK) $(GATING_TOOL) $(GATING_BOUNDS) eco/eco2/design.json $(GATING_MAP)
VERILATOR ?= verilator
GATING_VERILATOR_JOBS := 3

.PHONY: lp-gating lp-gating-bounds lp-gating-selftest lp-gating-mutants lp-gating-proofs $(addprefix lp-gating-wrong-,$(GATING_WRONG))

# The bench of revision 3 runs on both RTLs, reading the case files of its
# own copy.
gating_cases := +define+RSU_CASES=\\\"$(ECO2_SRC)/tests/cases/\\\"
gating_files = $(1) $(ECO2_SRC)/tb/models/*.sv $(GATING_CHECK) $(2) $(gating_cases) $(ECO2_SRC)/tb/rsu_tb.sv

# the run's name from its plusargs (+test=stalls +seed=2 is stalls_2)
gating_name = $$(echo $$plusargs | sed 's/+test=//; s/ +seed=/_/')

# Every plusargs run of the locked bench in the four-state simulator, on
# revision 3 with the register probes and on the RTL files $(1), in the
# folder $(2). The revision-3 records of the folder $(3) are taken instead
# where they were made with the same probes. The workload run is held to the
# bounds. A run that cannot build or start gets a failing verdict. With $(4)
# set, the runs stop at the first failing one, and with $(5) only the runs
# it names are made. It is one shell command, so
# that the mutant loop can run it.
define gating_four_state
	rm -rf $(2) && mkdir -p $(2) && \
	$(PYTHON) $(GATING_TOOL) groups --lp $(1) --rev3 $(ECO2_RTL) --out $(2)/groups.json --map $(GATING_MAP) > $(2)/groups.log && \
	$(PYTHON) $(GATING_TOOL) bind $(2)/groups.json $(2)/rev3_bind.sv && \
	$(PYTHON) -c 'import json, sys; print(*json.load(open(sys.argv[1]))["bench"]["plusargs"], sep="\n")' \
		eco/eco2/design.json > $(2)/runs.all && \
	while read -r plusargs; do \
		run=$(gating_name); case " $(5) " in "  "|*" $$run "*) echo "$$plusargs";; esac; \
	done < $(2)/runs.all > $(2)/runs.txt && test -s $(2)/runs.txt || exit 1; \
	rev3=$(if $(3),$(3),$(2)); \
	if [ "$$rev3" != $(2) ] && ! cmp -s $$rev3/rev3_bind.sv $(2)/rev3_bind.sv; then rev3=$(2); fi; \
	while read -r plusargs; do \
		run=$(gating_name); \
		if [ "$$rev3" = $(2) ]; then \
			printf '%s\n' $(call gating_files,$(ECO2_RTL),$(2)/rev3_bind.sv) $$plusargs \
				+gating_record=$(2)/$$run.rev3.rec > $(2)/$$run.rev3.f; \
			timeout $(GATING_TIMEOUT_S) $(call four_state_sim_narrow,$(2)/$$run.rev3.f,rsu_tb,$(2)/$$run.rev3.log); \
			echo $$? > $(2)/$$run.rev3.status; \
		fi; \
		printf '%s\n' $(call gating_files,$(1)) $$plusargs +gating_record=$(2)/$$run.rec > $(2)/$$run.f; \
		timeout $(GATING_TIMEOUT_S) $(call four_state_sim_narrow,$(2)/$$run.f,rsu_tb,$(2)/$$run.log); status=$$?; \
		$(PYTHON) $(GATING_TOOL) judge --groups $(2)/groups.json --simulator four-state --run $$run \
			--rev3-log $$rev3/$$run.rev3.log --rev3-status $$(cat $$rev3/$$run.rev3.status 2>/dev/null || echo 1) \
			--rev3-record $$rev3/$$run.rev3.rec --lp-log $(2)/$$run.log --lp-status $$status \
			--lp-record $(2)/$$run.rec --verdicts $(2)/verdicts.txt \
			$$([ $$run = workload ] && echo --bounds $(GATING_BOUNDS) --fractions $(2)/fractions.txt) || exit 1; \
		if [ -n "$(4)" ] && tail -1 $(2)/verdicts.txt | grep -q FAIL; then break; fi; \
	done < $(2)/runs.txt
endef

# the workload in Verilator, which the sign-off builds benches with
define gating_verilator
	rm -rf $(2) && mkdir -p $(2)
	$(PYTHON) $(GATING_TOOL) groups --lp $(1) --rev3 $(ECO2_RTL) --out $(2)/groups.json --map $(GATING_MAP) > $(2)/groups.log
	$(PYTHON) $(GATING_TOOL) bind $(2)/groups.json $(2)/rev3_bind.sv
	for side in rev3 lp; do \
		if [ $$side = rev3 ]; then files="$(call gating_files,$(ECO2_RTL),$(2)/rev3_bind.sv)"; \
		else files="$(call gating_files,$(1))"; fi; \
		$(VERILATOR) --binary --timing -Wno-fatal -j $(GATING_VERILATOR_JOBS) --top-module rsu_tb -Mdir $(2)/$$side \
			-o rsu_tb $$(echo $$files | sed 's/+define+RSU_CASES=/-DRSU_CASES=/; s/\\"/"/g') > $(2)/$$side.build.log 2>&1 \
			|| tail -5 $(2)/$$side.build.log; \
	done
	timeout $(GATING_TIMEOUT_S) $(2)/rev3/rsu_tb +test=workload +period_ns=1 +gating_record=$(2)/workload.rev3.rec \
		> $(2)/workload.rev3.log 2>&1; echo $$? > $(2)/workload.rev3.status
	timeout $(GATING_TIMEOUT_S) $(2)/lp/rsu_tb +test=workload +period_ns=1 +gating_record=$(2)/workload.rec \
		> $(2)/workload.log 2>&1; status=$$?; \
	$(PYTHON) $(GATING_TOOL) judge --groups $(2)/groups.json --simulator verilator --run workload \
		--rev3-log $(2)/workload.rev3.log --rev3-status $$(cat $(2)/workload.rev3.status) \
		--rev3-record $(2)/workload.rev3.rec --lp-log $(2)/workload.log --lp-status $$status \
		--lp-record $(2)/workload.rec --verdicts $(2)/verdicts.txt --bounds $(GATING_BOUNDS) \
		--fractions $(2)/fractions.txt
endef

gating_count = $$(($$(wc -l < $(1)/runs.txt)))

# the patched RTL passes every run in both simulators
lp-gating: $(GATING_INPUTS)
	$(call gating_four_state,$(LP_RTL),$(GATING)/clean)
	$(call gating_verilator,$(LP_RTL),$(GATING)/verilator)
	cat $(GATING)/clean/groups.log
	paste $(GATING)/clean/fractions.txt $(GATING)/verilator/fractions.txt | cut -f1,2,4
	$(PYTHON) $(GATING_TOOL) expect lp $(GATING)/clean/verdicts.txt $(call gating_count,$(GATING)/clean)
	$(PYTHON) $(GATING_TOOL) expect lp-verilator $(GATING)/verilator/verdicts.txt 1

# The bounds file from the clean workload run of lp-gating, which may fail
# only on the bounds themselves.
lp-gating-bounds:
	test -s $(GATING)/clean/fractions.txt || { echo "gating: no fractions, make lp-gating first"; exit 1; }
	! awk -F'\t' '$$3 != "PASS" && $$4 !~ /^bound: /' $(GATING)/clean/verdicts.txt | grep .
	$(PYTHON) $(GATING_TOOL) bounds $(GATING)/clean/fractions.txt $(GATING_BOUNDS)

# Each wrong RTL, applied to a copy of the patched sources, fails the run
# that the expected file names on the check named there. Only the named runs
# are made, to keep the selftest short. It takes the revision-3 records of
# lp-gating, whose clean verdicts the selftest reads again. The copies run
# side by side under make -j.
gating_wrong_runs = $(shell awk -v patch=$(1).patch '$$1 == patch { sub(/,$$/, "", $$2); print $$2 }' $(GATING_EXPECTED))
define gating_wrong_rule
lp-gating-wrong-$(1): lp-gating $(GATING_INPUTS) tests/gating/wrong_rtl/$(1).patch $(GATING_EXPECTED)
	rm -rf $(GATING)/wrong/$(1) && mkdir -p $(GATING)/wrong/$(1)
	cp -r $(LP_SRC) $(GATING)/wrong/$(1)/src
	patch -p1 --quiet --no-backup-if-mismatch -d $(GATING)/wrong/$(1)/src < tests/gating/wrong_rtl/$(1).patch
	$$(call gating_four_state,$$(patsubst $(LP_SRC)/%,$(GATING)/wrong/$(1)/src/%,$$(LP_RTL)),$(GATING)/wrong/$(1)/runs,$(GATING)/clean,,$$(call gating_wrong_runs,$(1)))
	$(PYTHON) $(GATING_TOOL) expect $(1) $(GATING)/wrong/$(1)/runs/verdicts.txt \
		$$(call gating_count,$(GATING)/wrong/$(1)/runs) $(GATING_EXPECTED)
endef
$(foreach wrong,$(GATING_WRONG),$(eval $(call gating_wrong_rule,$(wrong))))

lp-gating-selftest: $(addprefix lp-gating-wrong-,$(GATING_WRONG)) $(GATING_INPUTS)
	test -n "$(GATING_WRONG)" || { echo "gating: no wrong RTL in tests/gating/wrong_rtl"; exit 1; }
	for patch in $$(awk '!/^#/ && NF { print $$1 }' $(GATING_EXPECTED) | sort -u); do \
		test -f tests/gating/wrong_rtl/$$patch || { echo "gating: $(GATING_EXPECTED) names $$patch, which is missing"; exit 1; }; \
	done
	$(PYTHON) $(GATING_TOOL) expect clean $(GATING)/clean/verdicts.txt $(call gating_count,$(GATING)/clean)
	for wrong in $(GATING_WRONG); do grep FAIL $(GATING)/wrong/$$wrong/runs/verdicts.txt | sed "s/^/$$wrong\t/"; done

# Mutants of the enables of the new gates, each in a copy of the patched
# sources, run in the four-state simulator against the revision-3 records of
# the clean run. A mutant is caught when any run fails, by the gating checks
# or by the bench itself.
GATING_MUTANTS := $(GATING)/mutants
lp-gating-mutants: $(GATING_INPUTS) $(GATING_SURVIVORS)
	$(call gating_four_state,$(LP_RTL),$(GATING_MUTANTS)/clean)
	$(PYTHON) $(GATING_TOOL) expect clean $(GATING_MUTANTS)/clean/verdicts.txt $(call gating_count,$(GATING_MUTANTS)/clean)
	$(PYTHON) $(GATING_TOOL) mutants $(GATING_MUTANTS)/clean/groups.json $(GATING_MUTANTS)/mutants.json
	rm -f $(GATING_MUTANTS)/verdicts.txt
	count=$$($(PYTHON) -c 'import json, sys; print(len(json.load(open(sys.argv[1]))))' $(GATING_MUTANTS)/mutants.json); \
	for index in $$(seq 0 $$((count - 1))); do \
		folder=$(GATING_MUTANTS)/$$index; rm -rf $$folder && mkdir -p $$folder && cp -r $(LP_SRC) $$folder/src || exit 1; \
		name=$$($(PYTHON) $(GATING_TOOL) mutate $(GATING_MUTANTS)/mutants.json $$index $$folder/src) || { \
			printf 'mutant%s\tNOT APPLIED\n' $$index | tee -a $(GATING_MUTANTS)/verdicts.txt; continue; }; \
		( $(call gating_four_state,$(patsubst $(LP_SRC)/%,$$folder/src/%,$(LP_RTL)),$$folder/runs,$(GATING_MUTANTS)/clean,stop) ) \
			> $$folder/runs.log 2>&1 || { tail -5 $$folder/runs.log; exit 1; }; \
		caught=$$(grep -m1 FAIL $$folder/runs/verdicts.txt | cut -f2,4); \
		printf '%s\t%s\n' $$name "$${caught:-SURVIVED}" | tee -a $(GATING_MUTANTS)/verdicts.txt; \
	done
	$(PYTHON) $(GATING_TOOL) survivors $(GATING_MUTANTS)/verdicts.txt $(GATING_SURVIVORS)

# Each survivor that the survivors file calls equivalent is proven so, on its
# module flattened with the cell models, by the open formal tools. A proof
# that fails or does not finish fails the target.
YOSYS ?= yosys
GATING_PROOF_TIMEOUT_S := 300
GATING_PROOFS := $(GATING)/proofs
lp-gating-proofs: $(GATING_INPUTS) $(GATING_SURVIVORS)
	rm -rf $(GATING_PROOFS) && mkdir -p $(GATING_PROOFS)
	$(PYTHON) $(GATING_TOOL) groups --lp $(LP_RTL) --rev3 $(ECO2_RTL) --out $(GATING_PROOFS)/groups.json \
		--map $(GATING_MAP) > $(GATING_PROOFS)/groups.log
	$(PYTHON) $(GATING_TOOL) mutants $(GATING_PROOFS)/groups.json $(GATING_PROOFS)/mutants.json
	names=$$(awk '!/^#/ && $$2 == "equivalent," { print $$1 }' $(GATING_SURVIVORS)); \
	test -n "$$names" || { echo "gating: no survivor is called equivalent"; exit 1; }; \
	status=0; for name in $$names; do \
		$(PYTHON) $(GATING_TOOL) prove --mutants $(GATING_PROOFS)/mutants.json --name $$name --files $(LP_RTL) \
			--models $(LP_SRC)/tb/models/*.sv --out $(GATING_PROOFS)/$$name --yosys $(YOSYS) \
			--timeout $(GATING_PROOF_TIMEOUT_S) || status=1; \
	done; exit $$status
