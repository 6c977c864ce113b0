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

# Register names back to the release's, the changed logic, and the cells to copy (flow/top/eco_netlist.py).
# The name map stops unless every release register matches exactly one patched register.
ECO_LIBERTY = $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_AO_LVT_SS_nldm_*.lib.gz $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_LVT_SS_nldm_*.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_OA_LVT_SS_nldm_*.lib.gz $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SIMPLE_LVT_SS_nldm_*.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_*.lib) $(fbc_top_LIBS_SS)
ECO_RTL_PATCHES = eco/status_clear_rtl.patch

$(ECO_B)/1_synth.v: $(ECO_B)/synth/1_synth.v $(fbc_top_BUILD)/1_synth.v flow/top/eco_netlist.py $(ECO_RTL_PATCHES)
	$(call run_logged,python3 flow/top/eco_netlist.py --release $(fbc_top_BUILD)/1_synth.v --patched $(ECO_B)/synth/1_synth.v \
	  --patch $(ECO_RTL_PATCHES) --liberty $(ECO_LIBERTY) --mapped $@.new --edit $(ECO_B)/edit.json \
	  --report $(ECO_B)/eco_netlist.rpt,$(ECO_B)/eco_netlist.log)
	mv $@.new $@
	@head -3 $(ECO_B)/eco_netlist.rpt

# the edit on the released top's final database, repair and incremental routing (flow/top/eco_functional.py)
ECO_ENV = $(fbc_top_ENV) BUILD_DIR=$(ECO_B) SPEF=$(fbc_top_BUILD)/7_final.spef EDIT=$(ECO_B)/edit.json \
  TILE_CHAINS=$(TILE_BUILD)/scan_chains.txt SCAN_CHAINS=16 HOLD_MARGIN=15 SETUP_MARGIN=10 \
  ROUTE_ADJUSTMENTS='M2 0.6 M3 0.45 M4 0.2 M5 0.2 M6 0.0 M7 0.0' FILL_CELLS='$(FILL_CELLS)' ROUTE_THREADS=$(TOP_ROUTE_THREADS) \
  PAD_BUFFER=BUFx2_ASAP7_75t_L SHIFT_SDC=flow/sdc/fbc_top.shift.sdc SHIFT_FREE_INPUTS=scan_en

$(ECO_B)/2_edit.stamp: $(ECO_START) $(ECO_B)/1_synth.v FORCE
	@$(call stamp,$@,$(ECO_START) $(fbc_top_BUILD)/7_final.spef $(ECO_B)/edit.json $(fbc_top_SETUP) flow/top/eco_functional.py \
	  flow/top/route_capacity.tcl flow/top/shift_check.tcl flow/top/clock_balance.tcl flow/sdc/fbc_top.shift.sdc \
	  $(TILE_BUILD)/scan_chains.txt,$(ECO_ENV))

$(ECO_B)/2_edit.odb: $(ECO_B)/2_edit.stamp
	$(call run_logged,env $(ECO_ENV) STAGE=2_edit INPUT=$(ECO_START) OUTPUT=$@ \
	  openroad -python -no_splash -threads $(TOP_THREADS) -exit flow/top/eco_functional.py,$(ECO_B)/2_edit.log)
	@cat $(ECO_B)/2_edit.rpt

$(ECO_B)/3_via12.odb: $(ECO_B)/2_edit.odb flow/common/via12_fix.py
	$(call run_logged,env INPUT=$< OUTPUT=$@ $(OPENROAD_PYTHON) flow/common/via12_fix.py,$(ECO_B)/3_via12.log)
	@tail -1 $(ECO_B)/3_via12.log

$(ECO_B)/4_names.odb: $(ECO_B)/3_via12.odb flow/top/names.py
	$(call run_logged,env INPUT=$< OUTPUT=$@ $(OPENROAD_PYTHON) flow/top/names.py,$(ECO_B)/4_names.log)
	@tail -1 $(ECO_B)/4_names.log

$(ECO_B)/7_final.stamp: $(ECO_B)/4_names.odb FORCE
	@$(call stamp,$@,$< $(fbc_top_SETUP) flow/top/final.tcl flow/common/final.tcl flow/top/clock_report.tcl,$(fbc_top_ENV))

$(ECO_B)/7_final.odb: $(ECO_B)/7_final.stamp
	$(call run_logged,env $(fbc_top_ENV) BUILD_DIR=$(ECO_B) STAGE=7_final INPUT=$(ECO_B)/4_names.odb OUTPUT=$@ \
	  openroad -no_init -no_splash -threads $(TOP_THREADS) -exit flow/top/final.tcl,$(ECO_B)/7_final.log)
	@head -12 $(ECO_B)/7_final.rpt

$(ECO_B)/7_final.gds: $(ECO_B)/7_final.odb flow/common/gds.py
	$(call run_logged,env DESIGN=fbc_top PLATFORM_DIR=$(PLATFORM_DIR) CELL_GDS='$(fbc_top_GDS)' \
	  EXTRA_LEFS='$(fbc_top_LEFS)' EMPTY_CELLS=fakeram_256x64 INPUT=$(ECO_B)/7_final.def OUTPUT=$@ klayout -zz -r flow/common/gds.py,$(ECO_B)/7_final_gds.log)
	@tail -1 $(ECO_B)/7_final_gds.log

.PHONY: top-eco
top-eco: $(ECO_B)/7_final.gds

# the ECO top's views, as the release top's
$(ECO_B)/views/fbc_top.lef: $(ECO_B)/7_final.odb flow/common/views.tcl $(fbc_top_SETUP)
	@mkdir -p $(@D)
	$(call run_logged,env $(fbc_top_ENV) BUILD_DIR=$(ECO_B) CORNERS=ss INPUT=$< $(OPENROAD) flow/common/views.tcl,$(ECO_B)/views_lef.log)
	@test -f $@
$(eval $(call view_rules,fbc_top,$(ECO_B),TILE_NETLIST=$(TILE_BUILD)/7_final.v TILE_SPEF=$(TILE_BUILD)/7_final.spef,\
  $(TILE_BUILD)/7_final.v $(TILE_BUILD)/7_final.spef))
.PHONY: top-eco-views
top-eco-views: $(ECO_B)/views/fbc_top.lef $(call VIEW_LIBS,fbc_top,$(ECO_B))

# The ECO's sign-off: the release's tile and top databases, the tile's sign-off, the ECO, the command on the
# ECO top, and every own check on it. The checks take the ECO top by the variables below; the tile's
# sign-off and views are the release's.
ECO_CHECKS = CHECK_TOP_BUILD=$(ECO_B) CHECK_TOP_SIGNOFF=$(SIGNOFF_OUT)/fbc_top_eco CHECKS_BUILD=build/checks_eco \
  CHECK_DESIGN=designs/fbc_top_eco.json HANDOFF=build/handoff_eco HANDOFF_TOP_BUILD=$(ECO_B)
.PHONY: signoff-eco-run eco-checks-final eco-checks-signoff eco-check-views signoff-eco signoff-release
signoff-eco-run:
	signoff run signoff/fbc_top_eco.toml -j $(SIGNOFF_TOP_THREADS) --out $(SIGNOFF_OUT)/fbc_top_eco
eco-checks-final: eco-src
	$(MAKE) -k $(ECO_CHECKS) check-scan check-reset-x check-floorplan-final handoff-sdc
eco-checks-signoff:
	$(MAKE) -k $(ECO_CHECKS) check-flat-timing check-skew check-targets check-boundary
eco-check-views:
	$(MAKE) -k $(ECO_CHECKS) check-views
ECO_PHASES = "tile-ready" "signoff-tile top-ready" "top-eco" "signoff-eco-run eco-checks-final" \
  "top-eco-views eco-checks-signoff" "eco-check-views"
signoff-eco:
	@failed=""; for phase in $(ECO_PHASES); do \
	  echo "sign-off phase: $$phase ($$(date -u +%H:%M))"; \
	  $(MAKE) -k -j 4 --output-sync=target $$phase || failed="$$failed ($$phase)"; \
	done; \
	if [ -n "$$failed" ]; then echo "failed:$$failed"; false; else echo "every sign-off step passed"; fi

# hand-off of release 1.1: the tile's files as released, and the ECO top's
.PHONY: handoff-eco
handoff-eco:
	$(MAKE) tile-final tile-views $(TILE_CLOCK)
	$(MAKE) top-eco
	$(MAKE) -j 3 $(ECO_CHECKS) handoff-sdc top-eco-views
	mkdir -p build/handoff_eco/fbc_tile build/handoff_eco/fbc_top
	cp $(addprefix $(TILE_BUILD)/,7_final.gds 7_final.v 7_final.spef) $(TILE_BUILD)/views/* build/handoff_eco/fbc_tile/
	cp $(addprefix $(ECO_B)/,7_final.gds 7_final.v 7_final.spef) $(ECO_B)/views/* build/handoff_eco/fbc_top/
	ls -l build/handoff_eco/*

# the center after the ECO, with the added cells marked (flow/top/eco_picture.py)
ECO_PICTURE_WINDOW ?= 290 0 540 103.68
$(ECO_B)/fbc_top_eco_center.png: $(ECO_B)/7_final.odb $(ECO_B)/2_edit.odb flow/top/eco_picture.py
	$(call run_logged,env INPUT=$< CHANGES=$(ECO_B)/eco_changes.txt WINDOW='$(ECO_PICTURE_WINDOW)' OUTPUT=$(ECO_B)/fbc_top_eco_center.svg \
	  $(OPENROAD_PYTHON) flow/top/eco_picture.py,$(ECO_B)/eco_picture.log)
	convert $(ECO_B)/fbc_top_eco_center.svg -resize 2500x $@
top-eco: $(ECO_B)/fbc_top_eco_center.png
