.PHONY: picture-plan picture-eco1

# the final layout by floorplan class, without wires: macros, register
# slices, pass-through stages and pins by side. Highlights work only with
# the GUI running, so the script runs under -gui on the offscreen platform,
# and the time-out stops a GUI that waits instead of exiting.
picture-plan: $(REPORTS)/final_plan.png
$(REPORTS)/final_plan.png: $(OUT)/final.def scripts/picture_plan.tcl flow/slices.tcl | $(REPORTS) $(LOGS)
	DEF=$(OUT)/final.def IMAGES=$(REPORTS) QT_QPA_PLATFORM=offscreen timeout 900 \
		$(OPENROAD) -gui -no_splash -no_init -exit scripts/picture_plan.tcl > $(LOGS)/picture_plan.log 2>&1 \
		|| { tail -20 $(LOGS)/picture_plan.log; exit 1; }
	cat $(REPORTS)/final_plan.rpt

# ECO 1 on its final layout: the new cells by cluster and the wires that the
# change rerouted, from the listings of its change stage. The ECO's folder is
# named here as in eco/eco1.mk, which is read after this file.
ECO1 ?= $(BUILD)/eco1
picture-eco1: $(ECO1)/reports/eco1.png
$(ECO1)/reports/eco1.png: $(ECO1)/final.def $(ECO1)/reports/eco_change_cells.txt $(ECO1)/reports/eco_change_nets.txt \
		scripts/picture_eco.tcl $(SETTINGS)/common.tcl | $(ECO1)/reports $(ECO1)/logs
	DEF=$(ECO1)/final.def CELLS=$(ECO1)/reports/eco_change_cells.txt NETS=$(ECO1)/reports/eco_change_nets.txt \
		IMAGES=$(ECO1)/reports NAME=eco1 QT_QPA_PLATFORM=offscreen timeout 900 \
		$(OPENROAD) -gui -no_splash -no_init -exit scripts/picture_eco.tcl > $(ECO1)/logs/picture_eco1.log 2>&1 \
		|| { tail -20 $(ECO1)/logs/picture_eco1.log; exit 1; }
	cat $(ECO1)/reports/eco1.rpt
