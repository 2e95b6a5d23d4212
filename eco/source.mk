# Release 1.3.1 sources
#
# make eco-source        copies rtl/, tb/, model/ and tests/ to build/eco/source and applies eco/*.patch

ECO_SOURCE_DIR := $(BUILD)/eco/source
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_ORIGINALS := $(sort $(wildcard rtl/*.sv tb/*.sv tb/models/*.sv model/* tests/*.sv tests/*.sh tests/cases/*.patch))
ECO_PATCHED := $(ECO_SOURCE_DIR)/.patched

eco_field = $(shell $(PYTHON) -c 'import json; d = json.load(open("eco/design.json")); print(" ".join($(1)))')
ECO_RTL_FILES := $(call eco_field,d["files"])

.PHONY: eco-source

eco-source: $(ECO_PATCHED)

# A hunk must apply exactly, without fuzz: the patch was written against the
# frozen files, so any offset means that they changed.
$(ECO_PATCHED): $(call content,$(ECO_PATCHES) $(ECO_ORIGINALS))
	test -n "$(ECO_PATCHES)"
	rm -rf $(ECO_SOURCE_DIR)
	mkdir -p $(ECO_SOURCE_DIR)
	cp -r rtl tb model tests $(ECO_SOURCE_DIR)/
	for patch_file in $(ECO_PATCHES); do \
	    echo "applying $$patch_file"; \
	    patch -p1 --batch --fuzz=0 --no-backup-if-mismatch -d $(ECO_SOURCE_DIR) -i $(abspath $$patch_file) \
	        > $(ECO_SOURCE_DIR)/patch.log 2>&1 \
	        && ! grep -q "offset\|fuzz" $(ECO_SOURCE_DIR)/patch.log \
	        || { cat $(ECO_SOURCE_DIR)/patch.log; echo "$$patch_file does not apply to the frozen sources"; exit 1; }; \
	done
	touch $@

$(sort $(addprefix $(ECO_SOURCE_DIR)/,$(ECO_ORIGINALS)) $(ECO_RTL_FILES)): $(ECO_PATCHED) ;
