# release 1.2: the frozen design of release 1.1 with the patches of eco/ applied to a copy

ECO_DIR ?= $(BUILD)/eco
ECO_SRC = $(ECO_DIR)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_DESIGN_JSON = $(ECO_SRC)/design.json

# the copy is made anew whenever a patch or a frozen file changes; the patched design description names
# the copy's files, so that the bench and the synthesis read them from the project's root
eco-src: $(ECO_SRC)/stamp

$(ECO_SRC)/stamp: $(ECO_PATCHES) $(RTL_FILES) $(wildcard tb/*.sv tb/*.svh tb/models/*.sv) design.json scripts/eco_design.py
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -r rtl tb design.json $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do \
		echo "applying $$patch"; patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	$(PYTHON) scripts/eco_design.py $(ECO_SRC)/design.json $(ECO_SRC)
	touch $@

.PHONY: eco-src
