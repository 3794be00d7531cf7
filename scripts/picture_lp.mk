.PHONY: picture-lp

# The derivative's clock gates on its final layout, with the registers below
# each gate in its colour, and the legend as text. The layout is only read,
# and the large image goes to a work folder. The script draws through
# save_image, which needs the GUI, so it runs offscreen under a time-out.
LP_PICTURE ?= $(LP)/picture
LP_GATES := doc/images/rsu_lp_gates
picture-lp: $(LP_GATES).png
$(LP_GATES).txt: $(LP_GATES).png ;
$(LP_GATES).png: $(LP)/final.def scripts/picture_lp.tcl $(LP_FLOW)/settings/common.tcl $(LP_FLOW)/settings/cts.tcl
	mkdir -p $(LP_PICTURE)
	rm -f $(LP_GATES).png $(LP_GATES).txt
	DEF=$(LP)/final.def SETTINGS=$(LP_FLOW)/settings WORK=$(LP_PICTURE) NAME=$(LP_GATES) QT_QPA_PLATFORM=offscreen \
		timeout 900 $(OPENROAD) -gui -no_splash -no_init -exit scripts/picture_lp.tcl > $(LP_PICTURE)/picture_lp.log 2>&1 \
		|| { tail -20 $(LP_PICTURE)/picture_lp.log; rm -f $(LP_GATES).png $(LP_GATES).txt; exit 1; }
	test -s $(LP_GATES).txt
	tail -7 $(LP_GATES).txt
