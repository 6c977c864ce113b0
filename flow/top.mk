# Top level: eight hardened tiles and eight SRAMs as macros around the top's own logic

# Tile views and layout come from the tile flow. They are read here but never rebuilt from this
# file, so each stage hashes them into its stamp instead of naming them as prerequisites.
TILE_BUILD ?= build/fbc_tile
TILE_VIEWS ?= $(TILE_BUILD)/views
# The top's stages time each tile with its functional views: the late one at SS, where they repair setup,
# and the early one at FF, where they repair hold.
TILE_VIEW_FILES = $(TILE_VIEWS)/fbc_tile.lef $(TILE_VIEWS)/fbc_tile_func_ss.lib $(TILE_VIEWS)/fbc_tile_func_ff_early.lib

# Middle of the clock arrivals at the tile's flops behind its clk pin, which the top's tree leads by
TILE_CLOCK ?= $(TILE_BUILD)/clock_range.txt
TILE_INSERTION = $(shell sed -n 's/^clock range clk ss .* middle \([0-9.]*\) ps.*/\1/p' $(TILE_CLOCK) 2>/dev/null)

$(TILE_BUILD)/clock_range.txt: $(TILE_BUILD)/7_final.odb flow/tile/clock_range.tcl
	$(call run_logged,env $(fbc_tile_ENV) INPUT=$< OUTPUT=$@ $(OPENROAD) flow/tile/clock_range.tcl,$(TILE_BUILD)/clock_range.log)
	@cat $@

fbc_top_BUILD = build/fbc_top
# The tile stands as a macro from its views, so its own module stays out of the top's synthesis.
fbc_top_RTL = $(filter-out rtl/fbc_tile.sv,$(call design_files,designs/fbc_top.json))
fbc_top_SDC = flow/sdc/fbc_top.func.sdc
fbc_top_LEFS = $(TILE_VIEWS)/fbc_tile.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef
fbc_top_LIBS_SS = $(TILE_VIEWS)/fbc_tile_func_ss.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
fbc_top_LIBS_FF = $(TILE_VIEWS)/fbc_tile_func_ff_early.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
fbc_top_MAX_LAYER = M7
# scan_en keeps its case analysis here. Freed, it would be timed into every tile against the
# tile's own scan budget, which no mode of the top asks for.
fbc_top_FREE_INPUTS =

fbc_top_ENV := DESIGN=fbc_top BUILD_DIR=$(fbc_top_BUILD) FLOW_DIR=flow PLATFORM_DIR=$(PLATFORM_DIR) \
  SDC_FILE=$(fbc_top_SDC) EXTRA_LEFS='$(fbc_top_LEFS)' EXTRA_LIBS_SS='$(fbc_top_LIBS_SS)' \
  EXTRA_LIBS_FF='$(fbc_top_LIBS_FF)' TYPICAL_MACROS=fakeram_256x64 DONT_USE='$(DONT_USE)' \
  MIN_LAYER=M2 MAX_LAYER=$(fbc_top_MAX_LAYER) FREE_INPUTS='$(fbc_top_FREE_INPUTS)'
fbc_top_SETUP = flow/common/setup.tcl flow/common/constraints.tcl $(fbc_top_SDC) $(TILE_VIEW_FILES) \
  flow/common/check_supply.tcl flow/common/report.tcl flow/top/report.tcl

# settings by stage
fbc_top_SYNTH = SYNTH_PARAMS= ABC_DELAY=800 SCAN_ENABLE=scan_en
fbc_top_FLOORPLAN = UTILIZATION=0.52 REPAIR_GROWTH=1.10 CHANNEL_WIDTH=12 SRAM_CHANNEL_WIDTH=10
fbc_top_PLACE = PLACE_DENSITY=0.70 CHANNEL_WIDTH=12
fbc_top_SCAN = SCAN_CHAINS=16 TILE_CHAINS=$(TILE_BUILD)/scan_chains.txt
fbc_top_CTS = CTS_ROOT_BUFFER=BUFx12_ASAP7_75t_L CTS_BUFFERS='$(CTS_BUFFERS)' TRUNK_BUFFER=BUFx12f_ASAP7_75t_L LEAF_BUFFER=BUFx6f_ASAP7_75t_L \
  PAD_BUFFER=BUFx2_ASAP7_75t_L TILE_INSERTION=$(TILE_INSERTION) SETUP_MARGIN=10 HOLD_MARGIN=15
# M6 and M7 carry no pins over the tiles, and the buses that cross the tiles need all of M6 there: with
# M6 derated by 0.1 the global router was still iterating on overflow after 25 minutes (run p11).
fbc_top_ROUTE = ROUTE_ADJUSTMENTS='M2 0.6 M3 0.45 M4 0.2 M5 0.2 M6 0.0 M7 0.0'
fbc_top_GDS = $(CELL_GDS) $(TILE_BUILD)/7_final.gds

B = $(fbc_top_BUILD)

# TILE_INSERTION is read when make starts, so the tile's clock range must exist before the make that
# runs the top's clock stage: from an empty build folder, 'make signoff' and 'make handoff' write it in a
# make of their own first. Without it the clock stage stops before it starts (in run p17, a single
# 'make tile-final tile-views top-final' chain reached the clock stage with an empty TILE_INSERTION).
ifeq ($(TILE_INSERTION),)
$(B)/6_cts.stamp: tile-clock-range-missing
.PHONY: tile-clock-range-missing
tile-clock-range-missing:
	@echo "no tile insertion delay: run 'make $(TILE_CLOCK)' and then this target again"; false
endif

# $(1) stage, $(2) input database, $(3) script, $(4) settings
define top_stage
$(B)/$(1).stamp: $(2) FORCE
	@mkdir -p $(B)
	@$$(call stamp,$$@,$(2) $(fbc_top_SETUP) $(3),$(fbc_top_ENV) $(4))

$(B)/$(1).odb: $(B)/$(1).stamp
	$$(call run_logged,env $(fbc_top_ENV) $(4) STAGE=$(1) INPUT=$(2) OUTPUT=$$@ \
	  $(if $(filter %.py,$(3)),$$(OPENROAD_PYTHON),$$(OPENROAD)) $(firstword $(3)),$(B)/$(1).log)
	@echo "$(1) $$$$(date +%H:%M) $$$$(grep -h -E '^(setup WNS ss|hold WNS ff|global route overflow|router DRC)' $(B)/$(1).rpt | tr '\n' ' ')" >> $(B)/PROGRESS.txt
	@head -12 $(B)/$(1).rpt
endef

# synthesis
$(B)/1_synth.stamp: FORCE
	@mkdir -p $(B)
	@$(call stamp,$@,$(fbc_top_RTL) flow/common/synth.tcl $(fbc_top_LIBS_SS),$(fbc_top_ENV) $(fbc_top_SYNTH))

$(B)/1_synth.v: $(B)/1_synth.stamp
	$(call run_logged,env $(fbc_top_ENV) $(fbc_top_SYNTH) RTL_FILES='$(fbc_top_RTL)' TMPDIR=/tmp \
	  yosys -c flow/common/synth.tcl,$(B)/1_synth.log)
	@grep -E "Chip area|cells$$" $(B)/synth_stat.txt | tail -2

# outline, macros and pins
$(B)/2_floorplan.stamp: $(B)/1_synth.v FORCE
	@$(call stamp,$@,$< $(fbc_top_SETUP) flow/top/floorplan.py flow/top/pins.py,$(fbc_top_ENV) $(fbc_top_FLOORPLAN))

$(B)/2_floorplan.odb: $(B)/2_floorplan.stamp
	$(call run_logged,env $(fbc_top_ENV) $(fbc_top_FLOORPLAN) INPUT=$(B)/1_synth.v OUTPUT=$(B)/2_outline.odb \
	  $(OPENROAD_PYTHON) flow/top/floorplan.py,$(B)/2_floorplan.log)
	$(call run_logged,env $(fbc_top_ENV) INPUT=$(B)/2_outline.odb OUTPUT=$@ \
	  $(OPENROAD_PYTHON) flow/top/pins.py,$(B)/2_pins.log)
	@grep -h "^floorplan\|pins on" $(B)/2_floorplan.log $(B)/2_pins.log

# taps and grid
$(B)/3_pdn.stamp: $(B)/2_floorplan.odb FORCE
	@$(call stamp,$@,$< $(fbc_top_SETUP) flow/common/pdn.tcl flow/top/pdn.tcl,$(fbc_top_ENV))

$(B)/3_pdn.odb: $(B)/3_pdn.stamp
	$(call run_logged,env $(fbc_top_ENV) PDN_SCRIPT=flow/top/pdn.tcl INPUT=$(B)/2_floorplan.odb OUTPUT=$@ \
	  $(OPENROAD) flow/common/pdn.tcl,$(B)/3_pdn.log)

# placement, scan, clock tree and routing
$(eval $(call top_stage,4_gplace,$(B)/3_pdn.odb,flow/top/global_place.tcl flow/top/regions.tcl,$(fbc_top_PLACE)))
$(eval $(call top_stage,5_place,$(B)/4_gplace.odb,flow/top/place.tcl,$(fbc_top_PLACE) $(fbc_top_ROUTE)))
$(eval $(call top_stage,5_1_scan,$(B)/5_place.odb,flow/top/scan.py $(TILE_BUILD)/scan_chains.txt,$(fbc_top_SCAN)))
$(eval $(call top_stage,6_cts,$(B)/5_1_scan.odb,flow/top/cts.tcl flow/top/clock_balance.tcl flow/top/clock_report.tcl $(TILE_CLOCK),$(fbc_top_CTS)))
$(B)/6_cts.stamp: $(TILE_CLOCK)
$(eval $(call top_stage,7_1_groute,$(B)/6_cts.odb,flow/top/global_route.tcl flow/top/clock_balance.tcl flow/top/clock_report.tcl,$(fbc_top_CTS) $(fbc_top_ROUTE) CLOCK_BUFFER_TAG=route_))
# shift-mode hold on the global routes (flow/top/shift_hold.tcl)
# With scan_en held at 1 the timer passes no clock edge through a clock gate (its test enable is
# then constant), so every register behind a gate launched nothing in this stage: run p13's shift
# stage met hold at +30.0 ps while sign-off, which times those registers, found -71.9 ps on hops from
# the code FIFO's gated entries. The stage leaves scan_en free, as the ECO stage's shift check does.
SHIFT_FREE_INPUTS = scan_en
$(eval $(call top_stage,7_1_shift,$(B)/7_1_groute.odb,flow/top/shift_hold.tcl flow/top/route_capacity.tcl flow/sdc/fbc_top.shift.sdc,SDC_FILE=flow/sdc/fbc_top.shift.sdc FREE_INPUTS=$(SHIFT_FREE_INPUTS) HOLD_MARGIN=15))
$(eval $(call top_stage,7_2_route,$(B)/7_1_shift.odb,flow/top/detail_route.tcl flow/common/detail_route.tcl,$(fbc_top_ROUTE) FILL_CELLS='$(FILL_CELLS)'))
# Post-route repair on extracted parasitics, with an incremental global route; with nothing to repair
# the routed database goes on unchanged (flow/top/eco.tcl). Otherwise the first session writes
# 7_2_eco_state.tcl, and the whole top is routed again and the stage finished in two more sessions.
ECO_SCRIPTS = flow/top/eco.tcl flow/top/eco_figures.tcl flow/top/eco_finish.tcl flow/top/eco_reroute.tcl \
  flow/top/eco_resume.tcl flow/top/route_capacity.tcl flow/top/shift_check.tcl flow/top/clock_balance.tcl \
  flow/sdc/fbc_top.shift.sdc
ECO_ENV = $(fbc_top_CTS) $(fbc_top_ROUTE) SHIFT_SDC=flow/sdc/fbc_top.shift.sdc SHIFT_FREE_INPUTS=$(SHIFT_FREE_INPUTS) \
  FILL_CELLS='$(FILL_CELLS)' ROUTE_THREADS=$(TOP_ROUTE_THREADS)
ECO_ROUTE_OPENROAD = openroad -no_init -no_splash -threads $(TOP_ROUTE_THREADS) -exit
$(B)/7_2_eco.stamp: $(B)/7_2_route.odb FORCE
	@mkdir -p $(B)
	@$(call stamp,$@,$(B)/7_2_route.odb $(fbc_top_SETUP) $(ECO_SCRIPTS),$(fbc_top_ENV) $(ECO_ENV))

$(B)/7_2_eco.odb: $(B)/7_2_eco.stamp
	rm -f $(B)/7_2_eco_state.tcl $(B)/7_2_eco_incremental.odb $(B)/7_2_eco_rerouted.odb
	$(call run_logged,env $(fbc_top_ENV) $(ECO_ENV) STAGE=7_2_eco INPUT=$(B)/7_2_route.odb OUTPUT=$@ \
	  $(OPENROAD) flow/top/eco.tcl,$(B)/7_2_eco.log)
	[ ! -f $(B)/7_2_eco_state.tcl ] || $(call run_logged,env $(fbc_top_ENV) $(ECO_ENV) STAGE=7_2_eco \
	  INPUT=$(B)/7_2_eco_incremental.odb OUTPUT=$(B)/7_2_eco_rerouted.odb \
	  $(ECO_ROUTE_OPENROAD) flow/top/eco_reroute.tcl,$(B)/7_2_eco_reroute.log)
	[ ! -f $(B)/7_2_eco_state.tcl ] || $(call run_logged,env $(fbc_top_ENV) $(ECO_ENV) STAGE=7_2_eco \
	  INPUT=$(B)/7_2_eco_rerouted.odb ECO_STATE=$(B)/7_2_eco_state.tcl OUTPUT=$@ \
	  $(ECO_ROUTE_OPENROAD) flow/top/eco_resume.tcl,$(B)/7_2_eco_resume.log)
	@echo "7_2_eco $$(date +%H:%M) $$(grep -h -E '^(setup WNS ss|hold WNS ff|global route overflow|router DRC)' $(B)/7_2_eco.rpt | tr '\n' ' ')" >> $(B)/PROGRESS.txt
	@head -12 $(B)/7_2_eco.rpt
$(B)/7_3_via12.odb: $(B)/7_2_eco.odb flow/common/via12_fix.py
	$(call run_logged,env INPUT=$< OUTPUT=$@ $(OPENROAD_PYTHON) flow/common/via12_fix.py,$(B)/7_3_via12.log)
	@tail -1 $(B)/7_3_via12.log
$(B)/7_4_names.odb: $(B)/7_3_via12.odb flow/top/names.py
	$(call run_logged,env INPUT=$< OUTPUT=$@ $(OPENROAD_PYTHON) flow/top/names.py,$(B)/7_4_names.log)
	@tail -1 $(B)/7_4_names.log
$(eval $(call top_stage,7_final,$(B)/7_4_names.odb,flow/top/final.tcl flow/common/final.tcl flow/top/clock_report.tcl,))

# The top's stages run with a fixed thread count of their own, and detailed routing with more.
TOP_THREADS ?= 8
TOP_ROUTE_THREADS ?= 12
$(B)/%.odb: OPENROAD = openroad -no_init -no_splash -threads $(TOP_THREADS) -exit
$(B)/%.odb: OPENROAD_PYTHON = openroad -python -no_splash -threads $(TOP_THREADS) -exit
$(B)/7_2_route.odb: OPENROAD = openroad -no_init -no_splash -threads $(TOP_ROUTE_THREADS) -exit

# paths between the top and its tiles, by tile and kind
$(B)/5_place_paths.rpt: $(B)/5_place.odb flow/top/paths.tcl
	$(call run_logged,env $(fbc_top_ENV) CORNERS=ss INPUT=$< OUTPUT=$@ $(OPENROAD) flow/top/paths.tcl,$(B)/paths.log)
	@head -33 $@

# GDS with the tile's layout merged. The kit has no layout of fakeram_256x64, which stays a
# black box.
$(B)/7_final_gds.stamp: $(B)/7_final.odb FORCE
	@$(call stamp,$@,$< flow/common/gds.py $(fbc_top_GDS) $(fbc_top_LEFS),EMPTY_CELLS=fakeram_256x64)

$(B)/7_final.gds: $(B)/7_final_gds.stamp
	$(call run_logged,env DESIGN=fbc_top PLATFORM_DIR=$(PLATFORM_DIR) CELL_GDS='$(fbc_top_GDS)' \
	  EXTRA_LEFS='$(fbc_top_LEFS)' EMPTY_CELLS=fakeram_256x64 INPUT=$(B)/7_final.def OUTPUT=$@ klayout -zz -r flow/common/gds.py,$(B)/7_final_gds.log)
	@tail -1 $(B)/7_final_gds.log

# The tile's functional view at the typical corner, which the top's sign-off reads
TILE_TYPICAL = $(TILE_VIEWS)/fbc_tile_func_tt.lib

# The top's views: the abstract, and timing views characterized flat, with each tile as its netlist and
# parasitics
$(B)/views/fbc_top.lef: $(B)/7_final.odb flow/common/views.tcl $(fbc_top_SETUP)
	@mkdir -p $(@D)
	$(call run_logged,env $(fbc_top_ENV) CORNERS=ss INPUT=$< $(OPENROAD) flow/common/views.tcl,$(B)/views_lef.log)
	@test -f $@
$(eval $(call view_rules,fbc_top,$(B),TILE_NETLIST=$(TILE_BUILD)/7_final.v TILE_SPEF=$(TILE_BUILD)/7_final.spef,\
  $(TILE_BUILD)/7_final.v $(TILE_BUILD)/7_final.spef))
.PHONY: top-views
top-views: $(B)/views/fbc_top.lef $(call VIEW_LIBS,fbc_top,$(B))

# picture of the core clock over the floorplan, from the clock stage
$(B)/fbc_top_clock.png: $(B)/6_cts.odb flow/top/clock_picture.py
	$(call run_logged,env INPUT=$< OUTPUT=$(B)/fbc_top_clock.svg $(OPENROAD_PYTHON) flow/top/clock_picture.py,$(B)/clock_picture.log)
	convert $(B)/fbc_top_clock.svg -resize 2000x $@

# layout picture
$(B)/fbc_top_route.png: $(B)/7_final.gds flow/top/image.py
	$(call run_logged,env PLATFORM_DIR=$(PLATFORM_DIR) INPUT=$< OUTPUT=$@ $(PYTHON_EXE) flow/top/image.py,$(B)/image.log)

# zoom of the center with M1 to M7 only: the SRAMs, the center's logic and the buses leaving it
$(B)/fbc_top_center.png: $(B)/7_final.gds flow/top/image.py
	$(call run_logged,env PLATFORM_DIR=$(PLATFORM_DIR) INPUT=$< OUTPUT=$@ WINDOW='290 0 540 103.68' SIZE='2500 1037' \
	  LAYERS='19 20 30 40 50 60 70' $(PYTHON_EXE) flow/top/image.py,$(B)/image_center.log)

.PHONY: top-synth top-floorplan top-gplace top-place top-paths top-scan top-cts top-route top-final top-signoff top-clock-picture \
  check-floorplan-top
top-synth: $(B)/1_synth.v
top-floorplan: $(B)/3_pdn.odb
top-gplace: $(B)/4_gplace.odb
top-place: $(B)/5_place.odb $(B)/5_place_paths.rpt
top-paths: $(B)/5_place_paths.rpt
top-scan: $(B)/5_1_scan.odb
top-cts: $(B)/6_cts.odb
top-clock-picture: $(B)/fbc_top_clock.png
top-route: $(B)/7_2_route.odb
top-final: $(B)/7_final.gds $(B)/fbc_top_route.png $(B)/fbc_top_center.png
top-signoff: top-final $(TILE_TYPICAL)
	signoff run signoff/fbc_top.toml -j 4 --out build/signoff/fbc_top

check-floorplan-top: $(B)/5_place.odb
	$(OPENROAD_PYTHON) scripts/check_floorplan.py --level fbc_top --odb $<
