# ECO revisions, each a patched copy of the frozen sources

ECO_SATURATION := build/eco_saturation
ECO_SATURATION_PATCHES := eco/saturation/rtl.patch eco/saturation/test.patch

.PHONY: eco-saturation-src eco-saturation-selftest

# Exact patches only: a hunk that needs fuzz means the frozen sources moved under it
eco-saturation-src:
	rm -rf $(ECO_SATURATION)/src
	mkdir -p $(ECO_SATURATION)/src
	cp -r rtl tb model tests $(ECO_SATURATION)/src/
	for patch in $(ECO_SATURATION_PATCHES); do \
	  patch -p1 --no-backup-if-mismatch --batch --fuzz=0 -d $(ECO_SATURATION)/src < $$patch || exit 1; \
	done

# The patched model ships both revisions
eco-saturation-selftest: eco-saturation-src
	cd $(ECO_SATURATION)/src && $(PYTHON) -m model.selftest
	cd $(ECO_SATURATION)/src && RBB_REVISION=eco $(PYTHON) -m model.selftest
