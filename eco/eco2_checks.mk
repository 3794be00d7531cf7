.PHONY: spare-check-eco2 spare-check-selftest-eco2 masks-eco2 gds-layers-selftest

# the spare check of the ECO's layout, with the spares that it takes
spare-check-eco2: $(ECO2_LAYOUT)/final.def $(ECO2_SETTINGS) | $(ECO2_REPORTS) $(ECO2_LOGS)
	$(if $(spare_check),,$(error spare-check-eco2 needs spare_check from eco/spare_checks.mk))
	rm -f $(ECO2_REPORTS)/spare_check.rpt
	ECO_SETTINGS=$(ECO2_SETTINGS) $(call spare_check,$<,$(SETTINGS),$(ECO2_REPORTS)/spare_check.rpt,$(ECO2_LOGS)/spare_check.log); \
		status=$$?; if [ -f $(ECO2_REPORTS)/spare_check.rpt ]; then cat $(ECO2_REPORTS)/spare_check.rpt; \
		else tail -20 $(ECO2_LOGS)/spare_check.log; fi; exit $$status

# The release 1.2 DEF with the taken spares wired as a metal change wires
# them must pass, and each case of tests/cases/bad_spare/taken_expected.txt
# must fail with the FAIL lines listed. Each case is a faulty copy of that
# DEF, but for plan_only, which is the good copy checked without the list,
# and wrong_list and no_list, which read it with faulty ECO settings.
BAD_TAKEN := $(ECO2_LOGS)/bad_spare
spare-check-selftest-eco2: $(SPARE_LAYOUT)/final.def $(ECO2_SETTINGS) | $(ECO2_LOGS)
	$(if $(spare_check),,$(error spare-check-selftest-eco2 needs spare_check from eco/spare_checks.mk))
	rm -rf $(BAD_TAKEN) && mkdir -p $(BAD_TAKEN)
	sed '/^set eco_spares_taken /d' $(ECO2_SETTINGS) > $(BAD_TAKEN)/no_list.tcl
	{ cat $(ECO2_SETTINGS); echo 'lappend eco_spares_taken spare_i00_tie spare_i00_and0 spare_i99_inv0 [lindex $$eco_spares_taken 0]'; } \
		> $(BAD_TAKEN)/wrong_list.tcl
	DEF=$< BAD=$(BAD_TAKEN) SETTINGS=$(SETTINGS) ECO_SETTINGS=$(ECO2_SETTINGS) \
		$(OPENROAD) -no_splash -no_init -exit tests/cases/bad_spare/make_taken.tcl > $(BAD_TAKEN)/make_taken.log 2>&1 \
		|| { tail -20 $(BAD_TAKEN)/make_taken.log; exit 1; }
	ECO_SETTINGS=$(ECO2_SETTINGS) $(call spare_check,$(BAD_TAKEN)/taken.def,$(SETTINGS),$(BAD_TAKEN)/taken.rpt,$(BAD_TAKEN)/taken.log) \
		|| { echo "spare-check failed the good copy with the taken spares"; grep ^FAIL $(BAD_TAKEN)/taken.rpt; exit 1; }
	tail -1 $(BAD_TAKEN)/taken.rpt
	for case in $$(cut -d' ' -f1 tests/cases/bad_spare/taken_expected.txt | uniq); do \
		def=$(BAD_TAKEN)/$$case.def; eco=ECO_SETTINGS=$(ECO2_SETTINGS); \
		case $$case in \
			plan_only) def=$(BAD_TAKEN)/taken.def; eco=;; \
			wrong_list|no_list) def=$(BAD_TAKEN)/taken.def; eco=ECO_SETTINGS=$(BAD_TAKEN)/$$case.tcl;; \
		esac; \
		if env $$eco $(call spare_check,$$def,$(SETTINGS),$(BAD_TAKEN)/$$case.rpt,$(BAD_TAKEN)/$$case.log); then \
			echo "spare-check passed the faulty case $$case"; exit 1; fi; \
		test -f $(BAD_TAKEN)/$$case.rpt || { echo "spare-check wrote no report on $$case"; \
			tail -5 $(BAD_TAKEN)/$$case.log; exit 1; }; \
		grep "^$$case " tests/cases/bad_spare/taken_expected.txt | cut -d' ' -f2- | while read -r expected; do \
			grep -q "^$$expected:" $(BAD_TAKEN)/$$case.rpt || { echo "not reported on $$case: $$expected"; exit 1; }; \
		done || exit 1; \
		grep ^FAIL $(BAD_TAKEN)/$$case.rpt | sed "s/^/$$case: /" | cut -c1-160; \
	done
	rm -f $(BAD_TAKEN)/*.def

# Layers that differ between the GDS of release 1.2 and that of the ECO. Only
# the layers of ECO2_LAYERS may.
GDS_LAYERS = $(PYTHON) scripts/gds_layers.py --properties $(PLATFORM)/KLayout/asap7.lyp \
	--tech $(PLATFORM)/KLayout/asap7.lyt --threads $(GDS_LAYERS_THREADS)
GDS_LAYERS_THREADS := 8
masks-eco2: $(SPARE)/final.gds $(ECO2_LAYOUT)/final.gds scripts/gds_layers.py | $(ECO2_REPORTS) $(ECO2_LOGS)
	test -n "$(ECO2_LAYERS)" || { echo "masks-eco2: ECO2_LAYERS names no layer"; exit 1; }
	$(GDS_LAYERS) $(SPARE)/final.gds $(ECO2_LAYOUT)/final.gds --allow $(ECO2_LAYERS) --report $(ECO2_REPORTS)/masks.rpt \
		> $(ECO2_LOGS)/masks.log 2>&1; status=$$?; grep -v ' equal ' $(ECO2_LOGS)/masks.log; exit $$status

# A copy of the release 1.2 GDS with a square added on Active, M2 and M5 must
# fail with Active and M5 alone named, M2 being allowed, and a GDS cut short
# must fail as unreadable.
BAD_GDS := $(ECO2_LOGS)/bad_gds
gds-layers-selftest: $(SPARE)/final.gds scripts/gds_layers.py tests/cases/bad_gds/make_bad.py | $(ECO2_LOGS)
	rm -rf $(BAD_GDS) && mkdir -p $(BAD_GDS)
	$(PYTHON) tests/cases/bad_gds/make_bad.py $< $(BAD_GDS)/final.gds
	if $(GDS_LAYERS) $< $(BAD_GDS)/final.gds --allow M1 M2 M3 V1 V2 --report $(BAD_GDS)/masks.rpt \
		> $(BAD_GDS)/masks.log 2>&1; then echo "gds_layers passed a faulty GDS"; exit 1; fi
	grep -v ' equal ' $(BAD_GDS)/masks.rpt
	grep -Eq '^M2 +20/0 +differs .* yes ' $(BAD_GDS)/masks.rpt || { echo "gds_layers did not report M2 as allowed"; exit 1; }
	grep -q '^gds_layers: FAIL, 2 layers differ that may not: Active M5$$' $(BAD_GDS)/masks.rpt \
		|| { echo "gds_layers did not name Active and M5 alone"; exit 1; }
	head -c 100000 $< > $(BAD_GDS)/cut.gds
	if $(GDS_LAYERS) $< $(BAD_GDS)/cut.gds > $(BAD_GDS)/cut.log 2>&1; then echo "gds_layers read a GDS cut short"; exit 1; fi
	grep '^gds_layers: cannot read' $(BAD_GDS)/cut.log
	rm -f $(BAD_GDS)/*.gds
