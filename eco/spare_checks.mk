.PHONY: spare-check spare-check-selftest picture-spare

# the spare islands of a DEF against the plan in the settings:
# $(call spare_check,DEF,SETTINGS,REPORT,LOG)
spare_check = DEF=$(1) SETTINGS=$(2) REPORT=$(3) $(OPENROAD) -no_splash -no_init -exit scripts/spare_check.tcl > $(4) 2>&1

spare-check: $(SPARE_LAYOUT)/final.def | $(SPARE_REPORTS) $(SPARE_LOGS)
	rm -f $(SPARE_REPORTS)/spare_check.rpt
	$(call spare_check,$<,$(SETTINGS),$(SPARE_REPORTS)/spare_check.rpt,$(SPARE_LOGS)/spare_check.log); status=$$?; \
		if [ -f $(SPARE_REPORTS)/spare_check.rpt ]; then cat $(SPARE_REPORTS)/spare_check.rpt; \
		else tail -20 $(SPARE_LOGS)/spare_check.log; fi; exit $$status

# Each case of tests/cases/bad_spare/expected.txt is a faulty copy of the
# final DEF, but for missing_setting, which is the good DEF with settings
# that lack the reach. The check must fail on each with the FAIL lines
# listed. The copies are large, so they are removed once the test passes.
BAD_SPARE := $(SPARE_LOGS)/bad_spare
spare-check-selftest: $(SPARE_LAYOUT)/final.def | $(SPARE_LOGS)
	rm -rf $(BAD_SPARE) && mkdir -p $(BAD_SPARE)/settings
	cp $(SETTINGS)/*.tcl $(BAD_SPARE)/settings/
	sed -i '/^set spare_reach /d' $(BAD_SPARE)/settings/spare.tcl
	DEF=$< BAD=$(BAD_SPARE) SETTINGS=$(SETTINGS) \
		$(OPENROAD) -no_splash -no_init -exit tests/cases/bad_spare/make_bad.tcl > $(BAD_SPARE)/make_bad.log 2>&1 \
		|| { tail -20 $(BAD_SPARE)/make_bad.log; exit 1; }
	for case in $$(cut -d' ' -f1 tests/cases/bad_spare/expected.txt | uniq); do \
		def=$(BAD_SPARE)/$$case.def; settings=$(SETTINGS); \
		if [ $$case = missing_setting ]; then def=$<; settings=$(BAD_SPARE)/settings; fi; \
		if $(call spare_check,$$def,$$settings,$(BAD_SPARE)/$$case.rpt,$(BAD_SPARE)/$$case.log); then \
			echo "spare-check passed the faulty case $$case"; exit 1; fi; \
		test -f $(BAD_SPARE)/$$case.rpt || { echo "spare-check wrote no report on $$case"; \
			tail -5 $(BAD_SPARE)/$$case.log; exit 1; }; \
		grep "^$$case " tests/cases/bad_spare/expected.txt | cut -d' ' -f2- | while read -r expected; do \
			grep -q "^$$expected:" $(BAD_SPARE)/$$case.rpt || { echo "not reported on $$case: $$expected"; exit 1; }; \
		done || exit 1; \
		grep ^FAIL $(BAD_SPARE)/$$case.rpt | sed "s/^/$$case: /" | cut -c1-160; \
	done
	rm -f $(BAD_SPARE)/*.def

# The islands on the final layout, from the spare stage's listing, with the
# keep-outs. Highlights need the GUI, which runs offscreen under a time-out.
picture-spare: $(SPARE_REPORTS)/spare.png
	convert $< -resize 640x -define png:exclude-chunks=date,time doc/images/rsu_spare.png
$(SPARE_REPORTS)/spare.png: $(SPARE)/final.def $(SPARE_REPORTS)/spare_islands.txt scripts/picture_spare.tcl \
		flow/slices.tcl $(SETTINGS)/common.tcl $(SETTINGS)/floorplan.tcl $(SETTINGS)/spare.tcl | $(SPARE_REPORTS) $(SPARE_LOGS)
	DEF=$(SPARE)/final.def ISLANDS=$(SPARE_REPORTS)/spare_islands.txt SETTINGS=$(SETTINGS) IMAGES=$(SPARE_REPORTS) \
		QT_QPA_PLATFORM=offscreen timeout 900 \
		$(OPENROAD) -gui -no_splash -no_init -exit scripts/picture_spare.tcl > $(SPARE_LOGS)/picture_spare.log 2>&1 \
		|| { tail -20 $(SPARE_LOGS)/picture_spare.log; exit 1; }
	tail -5 $(SPARE_REPORTS)/spare.rpt
