# Release 1.1: STATUS bits 2:0 write-one-to-clear, made as an ECO on release 1.0.1's routed top

# patched sources
# rtl/ and tb/ stay as released, so that the release's stages still rebuild its databases. The patches
# apply in order to a copy, which the ECO's synthesis and its bench read.
ECO_SRC = build/eco/src
ECO_PATCHES = eco/status_clear_rtl.patch eco/status_clear_tb.patch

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

ECO_B = build/fbc_top_eco
ECO_RTL = $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(fbc_top_RTL))
ECO_START = $(fbc_top_BUILD)/7_final.odb

# synthesis of the patched RTL with the release's own script and settings
$(ECO_B)/1_synth.stamp: $(ECO_SRC)/applied.stamp FORCE
	@mkdir -p $(ECO_B)/synth
	@$(call stamp,$@,$(ECO_RTL) flow/common/synth.tcl $(fbc_top_LIBS_SS),$(fbc_top_ENV) $(fbc_top_SYNTH))

$(ECO_B)/synth/1_synth.v: $(ECO_B)/1_synth.stamp
	$(call run_logged,env $(fbc_top_ENV) BUILD_DIR=$(ECO_B)/synth $(fbc_top_SYNTH) RTL_FILES='$(ECO_RTL)' TMPDIR=/tmp \
	  yosys -c flow/common/synth.tcl,$(ECO_B)/synth/1_synth.log)
	@grep -E "Chip area|cells$$" $(ECO_B)/synth/synth_stat.txt | tail -2
