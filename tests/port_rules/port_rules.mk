# included after tests/edges/edges.mk, whose verdict script and run periods it shares
ifndef EDGES_PERIODS
$(error tests/port_rules/port_rules.mk needs tests/edges/edges.mk, so it is included after that file)
endif

PORT_RULES := $(BUILD)/port_rules
PORT_RULES_TOP := rsu_port_rules_tb
PORT_RULES_TB := tb/rsu_port_rules_tb.sv
PORT_RULES_BENCH := $(sort $(wildcard tb/models/*.sv)) $(PORT_RULES_TB)
PORT_RULES_RUNS := pix_reset status_count done_reset
PORT_RULES_PERIODS := $(EDGES_PERIODS)
PORT_RULES_COUNT := $(words $(foreach simulator,four-state verilator,$(foreach period,$(PORT_RULES_PERIODS),$(PORT_RULES_RUNS))))
PORT_RULES_EXPECTED := tests/port_rules/wrong_rtl/expected.txt
PORT_RULES_WRONG := $(basename $(notdir $(sort $(wildcard tests/port_rules/wrong_rtl/*.patch))))
PORT_RULES_TIMEOUT_S := 120
PORT_RULES_VERILATOR_JOBS ?= 1
PORT_RULES_VERDICTS := tests/edges/verdicts.py

.PHONY: port-rules port-rules-selftest lp-port-rules $(addprefix port-rules-wrong-,$(PORT_RULES_WRONG))

# every run in both simulators at both periods, on the RTL files $(1) with
# the bench files $(2), in the folder $(3); a run that cannot build or start
# gets a failing verdict
define port_rules_runs
	rm -rf $(3) && mkdir -p $(3)
	case '$(call four_state_sim,FILES,TOP,LOG)' in *'+period_ns=1 '*) ;; \
		*) echo "port rules: the four-state recipe sets no +period_ns=1 to replace"; exit 1;; esac
	for run in $(PORT_RULES_RUNS); do printf '%s\n' $(1) $(2) +test=$$run > $(3)/$$run.f; done
	for period in $(PORT_RULES_PERIODS); do for run in $(PORT_RULES_RUNS); do \
		log=$(3)/four_state_$${run}_$$period.log; start=$$(date +%s%N); \
		timeout $(PORT_RULES_TIMEOUT_S) $(call edges_four_state,$(3)/$$run.f,$(PORT_RULES_TOP),$$log,$$period); \
		$(PYTHON) $(PORT_RULES_VERDICTS) judge $(3)/verdicts.txt four-state $$period $$run $$log $$? $$start; \
	done; done
	$(VERILATOR) --binary --timing -Wno-fatal -j $(PORT_RULES_VERILATOR_JOBS) --top-module $(PORT_RULES_TOP) \
		-Mdir $(3)/verilator -o $(PORT_RULES_TOP) $(1) $(2) > $(3)/verilator_build.log 2>&1; built=$$?; \
	for period in $(PORT_RULES_PERIODS); do for run in $(PORT_RULES_RUNS); do \
		log=$(3)/verilator_$${run}_$$period.log; start=$$(date +%s%N); \
		if [ $$built -eq 0 ]; then \
			timeout $(PORT_RULES_TIMEOUT_S) $(3)/verilator/$(PORT_RULES_TOP) +test=$$run +period_ns=$$period > $$log 2>&1; \
		else tail -5 $(3)/verilator_build.log > $$log; false; fi; \
		$(PYTHON) $(PORT_RULES_VERDICTS) judge $(3)/verdicts.txt verilator $$period $$run $$log $$? $$start; \
	done; done
endef

# the revision-3 RTL passes every run
port-rules: $(ECO2)/src.stamp $(PORT_RULES_BENCH) $(PORT_RULES_VERDICTS)
	$(call port_rules_runs,$(ECO2_RTL),$(PORT_RULES_BENCH),$(PORT_RULES)/rev3)
	$(PYTHON) $(PORT_RULES_VERDICTS) expect rev3 $(PORT_RULES)/rev3/verdicts.txt $(PORT_RULES_COUNT)

# Each wrong RTL, applied to a copy of the revision-3 sources, fails the
# runs that the expected file names, each first on the check named there,
# and passes the others.
define port_rules_wrong_rule
port-rules-wrong-$(1): $(ECO2)/src.stamp tests/port_rules/wrong_rtl/$(1).patch $(PORT_RULES_EXPECTED) \
		$(PORT_RULES_BENCH) $(PORT_RULES_VERDICTS)
	rm -rf $(PORT_RULES)/wrong/$(1) && mkdir -p $(PORT_RULES)/wrong/$(1)
	cp -r $(ECO2_SRC) $(PORT_RULES)/wrong/$(1)/src
	patch -p1 --quiet --no-backup-if-mismatch -d $(PORT_RULES)/wrong/$(1)/src < tests/port_rules/wrong_rtl/$(1).patch
	grep -q '^$(1).patch ' $(PORT_RULES_EXPECTED) || { echo "port rules: $(PORT_RULES_EXPECTED) names no run for $(1)"; exit 1; }
	$$(call port_rules_runs,$$(patsubst $(ECO2_SRC)/%,$(PORT_RULES)/wrong/$(1)/src/%,$$(ECO2_RTL)),$$(PORT_RULES_BENCH),$(PORT_RULES)/wrong/$(1)/runs)
	$(PYTHON) $(PORT_RULES_VERDICTS) expect $(1) $(PORT_RULES)/wrong/$(1)/runs/verdicts.txt $(PORT_RULES_COUNT) $(PORT_RULES_EXPECTED)
endef
$(foreach wrong,$(PORT_RULES_WRONG),$(eval $(call port_rules_wrong_rule,$(wrong))))

port-rules-selftest: $(addprefix port-rules-wrong-,$(PORT_RULES_WRONG))
	test -n "$(PORT_RULES_WRONG)" || { echo "port rules: no wrong RTL in tests/port_rules/wrong_rtl"; exit 1; }
	for patch in $$(awk '!/^#/ && NF { print $$1 }' $(PORT_RULES_EXPECTED) | sort -u); do \
		test -f tests/port_rules/wrong_rtl/$$patch || { echo "port rules: $(PORT_RULES_EXPECTED) names $$patch, which is missing"; exit 1; }; \
	done
	for wrong in $(PORT_RULES_WRONG); do sed "s/^/$$wrong\t/" $(PORT_RULES)/wrong/$$wrong/runs/verdicts.txt; done

# The runs on the low-power derivative's RTL with its own cell and SRAM
# models. The derivative's include comes after this one, so its sources are
# reached through its phony target and its variables in the recipe alone.
ifeq ($(GRADE),)
lp-port-rules: lp-source $(PORT_RULES_TB) $(PORT_RULES_VERDICTS)
	$(call port_rules_runs,$(LP_RTL),$(sort $(wildcard $(LP_SRC)/tb/models/*.sv)) $(PORT_RULES_TB),$(PORT_RULES)/lp)
	$(PYTHON) $(PORT_RULES_VERDICTS) expect lp $(PORT_RULES)/lp/verdicts.txt $(PORT_RULES_COUNT)
endif

# the runs and their wrong RTLs in one target, four at a time
.PHONY: port-rules-all
port-rules-all: $(ECO2)/src.stamp
	$(MAKE) -j 4 port-rules port-rules-selftest
