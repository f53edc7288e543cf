# Release 1.3: a functional ECO on release 1.2. The frozen sources stay as they
# are, and the patches in eco/ are applied, in name order, to a copy of them in
# build/eco/src, whose vectors the patched model then writes again.

ECO := build/eco
ECO_SRC := $(ECO)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_COPIED := rtl tb model sim tests/cases
ECO_COPIED_FILES := $(shell find $(ECO_COPIED) -type f | sort)

.PHONY: eco-src

eco-src: $(ECO_SRC)/applied

$(ECO_SRC)/inputs.sha: FORCE
	$(call stamp,$(ECO_PATCHES) $(ECO_COPIED_FILES) eco/eco.mk,)

$(ECO_SRC)/applied: $(ECO_SRC)/inputs.sha
	rm -rf $(ECO_SRC).new
	mkdir -p $(ECO_SRC).new/tests
	cp -r rtl tb model sim $(ECO_SRC).new/
	cp -r tests/cases $(ECO_SRC).new/tests/
	for patch in $(ECO_PATCHES); do \
	    patch -d $(ECO_SRC).new -p1 --no-backup-if-mismatch --forward < $$patch || exit 1; \
	done
	cd $(ECO_SRC).new && python3 model/make_cases.py --out tests/cases > make_cases.log
	mv $(ECO_SRC)/inputs.sha $(ECO_SRC).new/inputs.sha
	rm -rf $(ECO_SRC)
	mv $(ECO_SRC).new $(ECO_SRC)
	touch $@
