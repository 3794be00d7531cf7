# included after eco/eco2.mk, whose ECO2, ECO2_SRC and ECO2_RTL it uses
ifndef ECO2_RTL
$(error tests/edges/edges.mk needs ECO2_RTL from eco/eco2.mk, so it is included after that file)
endif

EDGES := $(BUILD)/edges
EDGES_TOP := rsu_edges_tb
EDGES_BENCH := $(sort $(wildcard tb/models/*.sv)) tb/rsu_edges_tb.sv
EDGES_RUNS := latency reset_edges
EDGES_PERIODS := 0.833 1
EDGES_COUNT := $(words $(foreach simulator,four-state verilator,$(foreach period,$(EDGES_PERIODS),$(EDGES_RUNS))))
EDGES_EXPECTED := tests/edges/wrong_rtl/expected.txt
EDGES_WRONG := $(basename $(notdir $(sort $(wildcard tests/edges/wrong_rtl/*.patch))))
EDGES_TIMEOUT_S := 300
VERILATOR ?= verilator
VERILATOR_JOBS ?= 8

.PHONY: edges-bench edges-selftest $(addprefix edges-wrong-,$(EDGES_WRONG))

# The four-state recipe runs at 1 ns, so another period replaces its
# plusarg, which stays last. The runs stop if the recipe no longer holds
# that plusarg, and each run must report the period it ran at.
edges_four_state = $(subst +period_ns=1 ,+period_ns=$(4) ,$(call four_state_sim,$(1),$(2),$(3)))

# every run in both simulators at both periods, on the RTL files $(1), in
# the folder $(2); a run that cannot build or start gets a failing verdict
define edges_runs
	rm -rf $(2) && mkdir -p $(2)
	case '$(call four_state_sim,FILES,TOP,LOG)' in *'+period_ns=1 '*) ;; \
		*) echo "edges: the four-state recipe sets no +period_ns=1 to replace"; exit 1;; esac
	for run in $(EDGES_RUNS); do printf '%s\n' $(1) $(EDGES_BENCH) +test=$$run > $(2)/$$run.f; done
	for period in $(EDGES_PERIODS); do for run in $(EDGES_RUNS); do \
		log=$(2)/four_state_$${run}_$$period.log; start=$$(date +%s%N); \
		timeout $(EDGES_TIMEOUT_S) $(call edges_four_state,$(2)/$$run.f,$(EDGES_TOP),$$log,$$period); \
		$(PYTHON) tests/edges/verdicts.py judge $(2)/verdicts.txt four-state $$period $$run $$log $$? $$start; \
	done; done
	$(VERILATOR) --binary --timing -Wno-fatal -j $(VERILATOR_JOBS) --top-module $(EDGES_TOP) -Mdir $(2)/verilator \
		-o $(EDGES_TOP) $(1) $(EDGES_BENCH) > $(2)/verilator_build.log 2>&1; built=$$?; \
	for period in $(EDGES_PERIODS); do for run in $(EDGES_RUNS); do \
		log=$(2)/verilator_$${run}_$$period.log; start=$$(date +%s%N); \
		if [ $$built -eq 0 ]; then \
			timeout $(EDGES_TIMEOUT_S) $(2)/verilator/$(EDGES_TOP) +test=$$run +period_ns=$$period > $$log 2>&1; \
		else tail -5 $(2)/verilator_build.log > $$log; false; fi; \
		$(PYTHON) tests/edges/verdicts.py judge $(2)/verdicts.txt verilator $$period $$run $$log $$? $$start; \
	done; done
endef

# the revision-3 RTL passes every run
edges-bench: $(ECO2)/src.stamp $(EDGES_BENCH) tests/edges/verdicts.py
	$(call edges_runs,$(ECO2_RTL),$(EDGES)/rev3)
	$(PYTHON) tests/edges/verdicts.py expect rev3 $(EDGES)/rev3/verdicts.txt $(EDGES_COUNT)

# Each wrong RTL, applied to a copy of the revision-3 sources, fails the
# runs that the expected file names, each first on the check named there,
# and passes the others. The copies build side by side under make -j.
define edges_wrong_rule
edges-wrong-$(1): $(ECO2)/src.stamp tests/edges/wrong_rtl/$(1).patch $(EDGES_EXPECTED) $(EDGES_BENCH) \
		tests/edges/verdicts.py
	rm -rf $(EDGES)/wrong/$(1) && mkdir -p $(EDGES)/wrong/$(1)
	cp -r $(ECO2_SRC) $(EDGES)/wrong/$(1)/src
	patch -p1 --quiet --no-backup-if-mismatch -d $(EDGES)/wrong/$(1)/src < tests/edges/wrong_rtl/$(1).patch
	grep -q '^$(1).patch ' $(EDGES_EXPECTED) || { echo "edges: $(EDGES_EXPECTED) names no run for $(1)"; exit 1; }
	$$(call edges_runs,$$(patsubst $(ECO2_SRC)/%,$(EDGES)/wrong/$(1)/src/%,$$(ECO2_RTL)),$(EDGES)/wrong/$(1)/runs)
	$(PYTHON) tests/edges/verdicts.py expect $(1) $(EDGES)/wrong/$(1)/runs/verdicts.txt $(EDGES_COUNT) $(EDGES_EXPECTED)
endef
$(foreach wrong,$(EDGES_WRONG),$(eval $(call edges_wrong_rule,$(wrong))))

edges-selftest: $(addprefix edges-wrong-,$(EDGES_WRONG))
	test -n "$(EDGES_WRONG)" || { echo "edges: no wrong RTL in tests/edges/wrong_rtl"; exit 1; }
	for patch in $$(awk '!/^#/ && NF { print $$1 }' $(EDGES_EXPECTED) | sort -u); do \
		test -f tests/edges/wrong_rtl/$$patch || { echo "edges: $(EDGES_EXPECTED) names $$patch, which is missing"; exit 1; }; \
	done
	for wrong in $(EDGES_WRONG); do sed "s/^/$$wrong\t/" $(EDGES)/wrong/$$wrong/runs/verdicts.txt; done
