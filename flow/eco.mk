# Release 1.1: STATUS bits 2:0 write-one-to-clear, made as an ECO on release 1.0.1's routed top

# patched sources
# rtl/ and tb/ stay as released, so that the release's stages still rebuild its databases. The patches
# apply in order to a copy, which the ECO's synthesis and its bench read.
ECO_SRC = build/eco/src
ECO_PATCHES = eco/status_clear_rtl.patch

$(ECO_SRC)/applied.stamp: $(ECO_PATCHES) $(wildcard rtl/*.sv tb/*.sv)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	  patch --quiet --forward --no-backup-if-mismatch -p1 -d $(ECO_SRC) < $$patch || exit 1; \
	done
	touch $@

.PHONY: eco-src
eco-src: $(ECO_SRC)/applied.stamp
