# synthesis, placement and routing, equivalence, simulation
SYNTH := gatesyn
PNR := laypnr
EQCHECK := eqcheck
SIM := poppy

SYNTH_THREADS := 8
PNR_THREADS := 8
EQCHECK_WALL_S := 1800

# a stage script of flow/ on the router, with the router's own options in
# PNR_HOOKS: $(call pnr_stage,SCRIPT,LOG)
PNR_HOOKS := tools/laypnr.tcl
pnr_stage = PNR_HOOKS=$(PNR_HOOKS) $(PNR) -threads $(PNR_THREADS) -no_splash -exit $(1) > $(2) 2>&1 \
	|| { tail -30 $(2); exit 1; }

# synthesis into $@ from $(RTL_FILES), with stages kept for the equivalence check
define synth_recipe
	SETTINGS=$(SETTINGS) SYNTH_THREADS=$(SYNTH_THREADS) LANES=$(LANES) \
	RTL_FILES="$(RTL_FILES)" SDC=$(FUNC_SDC) STAGES=$(OUT)/synth_stages \
	REPORTS=$(REPORTS) NETLIST=$@ \
	$(SYNTH) tools/synth.tcl > $(LOGS)/1_synth.log 2>&1 || { tail -30 $(LOGS)/1_synth.log; exit 1; }
	grep -E 'FLOW-040|^cells|^registers|^area|worst slack' $(LOGS)/1_synth.log > $(REPORTS)/1_synth.metrics
endef

# The checker refuses links and inputs in its own folder, so it runs in the
# real path of $(EQ_DIR) with its inputs in in/. The scan outputs leave the
# reference and a copy of the netlist, since the RTL ties them low. A target
# may set EQ_NETLIST and EQ_DIR for another netlist; the logs take the
# folder's name.
EQ_NETLIST = $(OUT)/3_place.v
EQ_DIR = $(OUT)/equivalence
EQ_LOG = $(abspath $(LOGS))/$(notdir $(EQ_DIR))
define equivalence_recipe
	rm -rf $(EQ_DIR) && mkdir -p $(EQ_DIR)/in
	cp -r $(OUT)/synth_stages $(EQ_DIR)/in/stages
	perl -0pe 's/,(\s*)scan_out(\s*[,)])/$$2/; s/\boutput (\[15:0\] scan_out;)/wire $$1/' \
	  $(EQ_NETLIST) > $(EQ_DIR)/in/net.v
	$(SYNTH) ref --top rsu -G LANES=$(LANES) $(addprefix --lib ,$(EQ_LIBS)) --remove-port scan_out \
	  --findings $(EQ_DIR)/in/findings.txt -o $(EQ_DIR)/in/ref.v $(RTL_FILES) > $(EQ_LOG)_ref.log 2>&1 \
	  || { tail -20 $(EQ_LOG)_ref.log; exit 1; }
	sed -e 's|@LIBS@|$(foreach lib,$(EQ_LIBS),'$(lib)',)|' -e 's|,\]|]|' -e 's|@WALL@|$(EQCHECK_WALL_S)|' \
	  tools/eqcheck.yaml > $(EQ_DIR)/job.yaml
	cd $$(realpath $(EQ_DIR)) && $(EQCHECK) --config job.yaml > $(EQ_LOG).log 2>&1; \
	  status=$$?; tail -5 $(EQ_LOG).log; exit $$status
endef

SIM_THREADS := 4

# gate-level simulation with the kit's cell models, timing off: $(call gate_sim,FILELIST,TOP,LOG)
gate_sim = $(SIM) sim -f $(1) --top $(2) -nospecify --threads $(SIM_THREADS) > $(3) 2>&1

# four-state RTL simulation from power-up: $(call four_state_sim,FILELIST,TOP,LOG)
four_state_sim = $(SIM) sim -f $(1) --top $(2) +period_ns=1 > $(3) 2>&1

# power estimate: gate-level simulation of one bench test with the toggles
# of every net under SCOPE written as SAIF, timing off:
# $(call activity_sim,FILELIST,TOP,PLUSARGS,SCOPE,SAIF,LOG)
activity_sim = $(SIM) sim -f $(1) --top $(2) -nospecify --threads $(SIM_THREADS) $(3) \
	--activity $(5) --activity-scope $(4) > $(6) 2>&1

# The gating runs of the low-power derivative: the four-state run on one
# simulation thread and one build thread, so that a run stays within about
# two cores. $(call four_state_sim_narrow,FILELIST,TOP,LOG)
four_state_sim_narrow = $(SIM) sim -f $(1) --top $(2) --threads 1 --build-threads 1 +period_ns=1 > $(3) 2>&1
