# ECO 1 on the release 1.0 database: STATUS clamp flags and ID revision 2.
# The patches of eco/eco1 are applied to a copy of the sources under
# $(ECO1)/src, and the ECO script edits a copy of the final database.
ECO1 := $(BUILD)/eco1
ECO1_SRC := $(ECO1)/src
ECO1_REPORTS := $(ECO1)/reports
ECO1_LOGS := $(ECO1)/logs
ECO1_PATCHES := $(sort $(wildcard eco/eco1/*.patch))
ECO1_BASE := $(shell git ls-files rtl model tb tests doc/interface.rst 2>/dev/null)
ECO1_RTL := $(patsubst rtl/%,$(ECO1_SRC)/rtl/%,$(RTL_FILES))

.PHONY: eco1-source

$(ECO1_REPORTS) $(ECO1_LOGS):
	mkdir -p $@

# The copy is rewritten in full, and a file keeps its date while its content
# is unchanged, so that only the stages that read a changed file run again.
eco1-source: $(ECO1)/src.stamp
$(ECO1)/src.stamp: $(ECO1_PATCHES) $(ECO1_BASE) eco/eco1.mk
	rm -rf $(ECO1)/src.new && mkdir -p $(ECO1)/src.new/doc
	cp -r rtl model tb tests $(ECO1)/src.new/
	cp doc/interface.rst $(ECO1)/src.new/doc/
	for patch in $(ECO1_PATCHES); do \
		patch -p1 --quiet --no-backup-if-mismatch -d $(ECO1)/src.new < $$patch || exit 1; \
	done
	mkdir -p $(ECO1_SRC)
	rsync -rc --delete $(ECO1)/src.new/ $(ECO1_SRC)/
	rm -rf $(ECO1)/src.new
	touch $@
$(ECO1_RTL): $(ECO1)/src.stamp ;
