# Stage rules shared by both levels, and the tile level

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
OPENROAD = openroad -no_init -no_splash -threads 4 -exit
OPENROAD_PYTHON = openroad -python -no_splash -threads 4 -exit

# SDFHx2 and SDFHx3 have a D pin that the detailed router finds no access point for (DRT-0073), so
# timing repair must not size scan flops up to them.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* ICG* SDFHx2_ASAP7_75t_* SDFHx3_ASAP7_75t_*

# clock tree buffers, fill and the kit's cell layouts
CTS_BUFFERS = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
# The filler placer wants fill of each threshold flavour in the design.
FILL_CELLS = $(foreach vt,L SL,$(foreach cell,FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10,$(cell)_ASAP7_75t_$(vt)))
CELL_GDS = $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds

# Detailed routing takes more threads than the other stages. Its result depends on the count, so
# the count is fixed for each level.
ROUTE_THREADS ?= 6

# Timing views: the data and clock pins' transitions that each view's tables run over, up to the kit's
# 320 ps limit, and what their characterization reads
VIEW_DATA_SLEWS = 5 50 120 200 320
VIEW_CLOCK_SLEWS = 5 30 80
# the clock edge at which the clock tree paths are given, near what a built tree gives a macro's clock pin
# (sign-off found clock edges of 22.9 ps at most at TT on run p18)
VIEW_TREE_SLEW = 30
# The top's clock pins are the chip's to drive, so their tree paths are given at the edge that the SDC's
# driver (a BUFx2) gives them, counted from the pin.
VIEW_TREE_SLEW_fbc_top = driver
# The top's APB pins lie 70 um from their buffers, behind tile E3: its early views give hold without that
# wire, which a chip's timer already charges through the pin's lumped capacitance (flow/common/liberty_view.py).
# The tile's wires are short, and its views are among the top's stage inputs.
VIEW_EARLY_HOLD_fbc_top = --early-hold-without-wire
VIEW_SCRIPTS = flow/common/characterize.tcl flow/common/liberty_view.py scripts/sta_common.tcl
VIEW_STA = timeout 3h sta -no_init -no_splash -threads 4 -exit

design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))

# A stage reruns only when the content of one of its inputs or settings changed. Its stamp lists
# their hashes and is rewritten only when that list differs.
# $(1) stamp, $(2) input files, $(3) settings
stamp = { sha256sum $(2); echo "$(3)"; } > $(1).new; \
  if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi

# $(1) tool command, $(2) log
run_logged = $(1) > $(2) 2>&1 || { tail -40 $(2); false; }

.PHONY: FORCE
FORCE:

# Timing views for the level above, one mode and corner a session (flow/common/characterize.tcl, then
# flow/common/liberty_view.py): BUILD/views/LEVEL_MODE_CORNER.lib, the late view, and
# LEVEL_MODE_CORNER_early.lib, the early one, each read back by the timer before it is put in place.
# $(1) level, $(2) its build folder, $(3) what else the characterization reads and its grid (environment),
# $(4) those files
define view_rules
$(2)/views/$(1)_%.lib: $(2)/7_final.odb $(4) $(VIEW_SCRIPTS) flow/sdc/$(1).func.sdc flow/sdc/$(1).shift.sdc
	@mkdir -p $$(@D)
	stem=$$*; mode=$$$${stem%_*}; corner=$$$${stem#*_}; \
	  $$(call run_logged,env LEVEL=$(1) MODE=$$$$mode CORNER=$$$$corner PLATFORM_DIR=$(PLATFORM_DIR) \
	  NETLIST=$(2)/7_final.v SPEF=$(2)/7_final.spef $(3) \
	  OUTPUT=$(2)/characterize/$$* DATA_SLEWS='$(VIEW_DATA_SLEWS)' CLOCK_SLEWS='$(VIEW_CLOCK_SLEWS)' \
	  $(VIEW_STA) flow/common/characterize.tcl,$(2)/characterize_$$*.log)
	$$(call run_logged,python3 flow/common/liberty_view.py --folder $(2)/characterize/$$* \
	  --data-slews '$(VIEW_DATA_SLEWS)' --clock-slews '$(VIEW_CLOCK_SLEWS)' --tree-slew $(or $(VIEW_TREE_SLEW_$(1)),$(VIEW_TREE_SLEW)) $(VIEW_EARLY_HOLD_$(1)) \
	  --output $$@.new --early-output $(2)/views/$(1)_$$*_early.lib.new,$(2)/liberty_$$*.log)
	$$(call run_logged,echo 'read_liberty $$@.new; read_liberty $(2)/views/$(1)_$$*_early.lib.new' \
	  | sta -no_init -no_splash -exit /dev/stdin,$(2)/liberty_read_$$*.log)
	@! grep -E 'Error|Warning' $(2)/liberty_read_$$*.log
	@tail -1 $(2)/liberty_$$*.log
	mv $(2)/views/$(1)_$$*_early.lib.new $(2)/views/$(1)_$$*_early.lib
	mv $$@.new $$@
# the early view comes with the late one
$(2)/views/$(1)_%_early.lib: $(2)/views/$(1)_%.lib
	@test -f $$@
endef
VIEW_LIBS = $(foreach mode,func shift,$(foreach corner,ss tt ff,$(2)/views/$(1)_$(mode)_$(corner).lib \
  $(2)/views/$(1)_$(mode)_$(corner)_early.lib))

# Stages of one level. A level sets, before the call:
#   LEVEL_RTL, LEVEL_SDC                    sources and the flow's constraints
#   LEVEL_FLOORPLAN, LEVEL_PINS, LEVEL_PDN  its own outline, pin and grid scripts
#   LEVEL_LEFS, LEVEL_LIBS_SS, LEVEL_LIBS_FF, LEVEL_TYPICAL_MACROS   macro views
#   LEVEL_MAX_LAYER, LEVEL_FREE_INPUTS      top routing layer, inputs left out of case analysis
#   LEVEL_SYNTH, LEVEL_FLOORPLAN_SETTINGS, LEVEL_PLACE              settings by stage
# and may set (defaults below):
#   LEVEL_SCAN_SCRIPT, LEVEL_SCAN, LEVEL_CTS, LEVEL_ROUTE            later stages
#   LEVEL_GDS, LEVEL_EMPTY_CELLS            macro layouts, and masters that may stay without one
# $(1) level, $(2) short name for the targets
define level_flow
$(1)_BUILD ?= build/$(1)
$(1)_ENV := DESIGN=$(1) BUILD_DIR=$$($(1)_BUILD) FLOW_DIR=flow PLATFORM_DIR=$(PLATFORM_DIR) \
  SDC_FILE=$$($(1)_SDC) EXTRA_LEFS='$$($(1)_LEFS)' EXTRA_LIBS_SS='$$($(1)_LIBS_SS)' \
  EXTRA_LIBS_FF='$$($(1)_LIBS_FF)' TYPICAL_MACROS='$$($(1)_TYPICAL_MACROS)' DONT_USE='$(DONT_USE)' \
  MIN_LAYER=M2 MAX_LAYER=$$($(1)_MAX_LAYER) FREE_INPUTS='$$($(1)_FREE_INPUTS)'
$(1)_SETUP := flow/common/setup.tcl flow/common/constraints.tcl $$($(1)_SDC)
$(1)_SCAN_SCRIPT ?= flow/common/scan_stitch.py
$(1)_SCAN ?= SCAN_CHAINS=2
$(1)_CTS ?= CTS_ROOT_BUFFER=BUFx12_ASAP7_75t_L CTS_BUFFERS='$(CTS_BUFFERS)' SETUP_MARGIN=10 HOLD_MARGIN=15
$(1)_ROUTE ?= ROUTE_ADJUSTMENTS='M2 0.6 M3 0.45 M4 0.15 M5 0.15'
$(1)_GDS ?=
$(1)_EMPTY_CELLS ?=

# synthesis
$$($(1)_BUILD)/1_synth.stamp: FORCE
	@mkdir -p $$(@D)
	@test -n "$$($(1)_RTL)" || { echo "$(1): no RTL files"; false; }
	@$$(call stamp,$$@,$$($(1)_RTL) flow/common/synth.tcl,$$($(1)_ENV) $$($(1)_SYNTH))

$$($(1)_BUILD)/1_synth.v: $$($(1)_BUILD)/1_synth.stamp
	$$(call run_logged,env $$($(1)_ENV) $$($(1)_SYNTH) RTL_FILES='$$($(1)_RTL)' TMPDIR=/tmp \
	  yosys -c flow/common/synth.tcl,$$($(1)_BUILD)/1_synth.log)
	@grep -E "Chip area|cells$$$$" $$($(1)_BUILD)/synth_stat.txt | tail -2

# outline and pins
$$($(1)_BUILD)/2_floorplan.stamp: $$($(1)_BUILD)/1_synth.v FORCE
	@$$(call stamp,$$@,$$< $$($(1)_SETUP) $$($(1)_FLOORPLAN) $$($(1)_PINS),$$($(1)_ENV) $$($(1)_FLOORPLAN_SETTINGS))

$$($(1)_BUILD)/2_floorplan.odb: $$($(1)_BUILD)/2_floorplan.stamp
	$$(call run_logged,env $$($(1)_ENV) $$($(1)_FLOORPLAN_SETTINGS) INPUT=$$($(1)_BUILD)/1_synth.v \
	  OUTPUT=$$($(1)_BUILD)/2_outline.odb $(OPENROAD_PYTHON) $$($(1)_FLOORPLAN),$$($(1)_BUILD)/2_floorplan.log)
	$$(call run_logged,env $$($(1)_ENV) INPUT=$$($(1)_BUILD)/2_outline.odb OUTPUT=$$@ \
	  $(OPENROAD_PYTHON) $$($(1)_PINS),$$($(1)_BUILD)/2_pins.log)
	@grep -h "outline\|pins on" $$($(1)_BUILD)/2_floorplan.log $$($(1)_BUILD)/2_pins.log

# taps and grid
$$($(1)_BUILD)/3_pdn.stamp: $$($(1)_BUILD)/2_floorplan.odb FORCE
	@$$(call stamp,$$@,$$< $$($(1)_SETUP) flow/common/pdn.tcl flow/common/check_supply.tcl $$($(1)_PDN),$$($(1)_ENV))

$$($(1)_BUILD)/3_pdn.odb: $$($(1)_BUILD)/3_pdn.stamp
	$$(call run_logged,env $$($(1)_ENV) PDN_SCRIPT=$$($(1)_PDN) INPUT=$$($(1)_BUILD)/2_floorplan.odb OUTPUT=$$@ \
	  $(OPENROAD) flow/common/pdn.tcl,$$($(1)_BUILD)/3_pdn.log)

# global placement
$$($(1)_BUILD)/4_gplace.stamp: $$($(1)_BUILD)/3_pdn.odb FORCE
	@$$(call stamp,$$@,$$< $$($(1)_SETUP) flow/common/global_place.tcl flow/common/check_supply.tcl \
	  flow/common/report.tcl,$$($(1)_ENV) $$($(1)_PLACE))

$$($(1)_BUILD)/4_gplace.odb: $$($(1)_BUILD)/4_gplace.stamp
	$$(call run_logged,env $$($(1)_ENV) $$($(1)_PLACE) STAGE=4_gplace INPUT=$$($(1)_BUILD)/3_pdn.odb OUTPUT=$$@ \
	  $(OPENROAD) flow/common/global_place.tcl,$$($(1)_BUILD)/4_gplace.log)
	@head -8 $$($(1)_BUILD)/4_gplace.rpt

# repair and detailed placement
$$($(1)_BUILD)/5_place.stamp: $$($(1)_BUILD)/4_gplace.odb FORCE
	@$$(call stamp,$$@,$$< $$($(1)_SETUP) flow/common/place.tcl flow/common/check_supply.tcl \
	  flow/common/report.tcl,$$($(1)_ENV) $$($(1)_PLACE))

$$($(1)_BUILD)/5_place.odb: $$($(1)_BUILD)/5_place.stamp
	$$(call run_logged,env $$($(1)_ENV) $$($(1)_PLACE) STAGE=5_place INPUT=$$($(1)_BUILD)/4_gplace.odb OUTPUT=$$@ \
	  $(OPENROAD) flow/common/place.tcl,$$($(1)_BUILD)/5_place.log)
	@head -8 $$($(1)_BUILD)/5_place.rpt

$$($(1)_BUILD)/$(1)_place.png: $$($(1)_BUILD)/5_place.odb
	$$(call run_logged,env INPUT=$$< OUTPUT=$$@ QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) flow/common/image.tcl,$$($(1)_BUILD)/image.log)
	@test -f $$@

# scan chains
$$($(1)_BUILD)/5_1_scan.stamp: $$($(1)_BUILD)/5_place.odb FORCE
	@$$(call stamp,$$@,$$< $$($(1)_SETUP) $$($(1)_SCAN_SCRIPT) flow/common/check_supply.tcl \
	  flow/common/report.tcl,$$($(1)_ENV) $$($(1)_SCAN))

$$($(1)_BUILD)/5_1_scan.odb: $$($(1)_BUILD)/5_1_scan.stamp
	$$(call run_logged,env $$($(1)_ENV) $$($(1)_SCAN) STAGE=5_1_scan INPUT=$$($(1)_BUILD)/5_place.odb OUTPUT=$$@ \
	  $(OPENROAD_PYTHON) $$($(1)_SCAN_SCRIPT),$$($(1)_BUILD)/5_1_scan.log)
	@grep -h "^chain" $$($(1)_BUILD)/5_1_scan.log

# clock tree and repair
$$($(1)_BUILD)/6_cts.stamp: $$($(1)_BUILD)/5_1_scan.odb FORCE
	@$$(call stamp,$$@,$$< $$($(1)_SETUP) flow/common/cts.tcl flow/common/check_supply.tcl \
	  flow/common/report.tcl,$$($(1)_ENV) $$($(1)_CTS))

$$($(1)_BUILD)/6_cts.odb: $$($(1)_BUILD)/6_cts.stamp
	$$(call run_logged,env $$($(1)_ENV) $$($(1)_CTS) STAGE=6_cts INPUT=$$($(1)_BUILD)/5_1_scan.odb OUTPUT=$$@ \
	  $(OPENROAD) flow/common/cts.tcl,$$($(1)_BUILD)/6_cts.log)
	@head -8 $$($(1)_BUILD)/6_cts.rpt

# global route
$$($(1)_BUILD)/7_1_groute.stamp: $$($(1)_BUILD)/6_cts.odb FORCE
	@$$(call stamp,$$@,$$< $$($(1)_SETUP) flow/common/global_route.tcl flow/common/check_supply.tcl \
	  flow/common/report.tcl,$$($(1)_ENV) $$($(1)_CTS) $$($(1)_ROUTE))

$$($(1)_BUILD)/7_1_groute.odb: $$($(1)_BUILD)/7_1_groute.stamp
	$$(call run_logged,env $$($(1)_ENV) $$($(1)_CTS) $$($(1)_ROUTE) STAGE=7_1_groute INPUT=$$($(1)_BUILD)/6_cts.odb \
	  OUTPUT=$$@ $(OPENROAD) flow/common/global_route.tcl,$$($(1)_BUILD)/7_1_groute.log)
	@head -8 $$($(1)_BUILD)/7_1_groute.rpt

# fill and detailed route
$$($(1)_BUILD)/7_2_route.stamp: $$($(1)_BUILD)/7_1_groute.odb FORCE
	@$$(call stamp,$$@,$$< $$($(1)_SETUP) flow/common/detail_route.tcl flow/common/check_supply.tcl \
	  flow/common/report.tcl,$$($(1)_ENV) $$($(1)_ROUTE) FILL_CELLS='$(FILL_CELLS)')

$$($(1)_BUILD)/7_2_route.odb: $$($(1)_BUILD)/7_2_route.stamp
	$$(call run_logged,env $$($(1)_ENV) $$($(1)_ROUTE) FILL_CELLS='$(FILL_CELLS)' STAGE=7_2_route \
	  INPUT=$$($(1)_BUILD)/7_1_groute.odb OUTPUT=$$@ \
	  openroad -no_init -no_splash -threads $(ROUTE_THREADS) -exit flow/common/detail_route.tcl,$$($(1)_BUILD)/7_2_route.log)
	@head -9 $$($(1)_BUILD)/7_2_route.rpt

$$($(1)_BUILD)/$(1)_route.png: $$($(1)_BUILD)/7_2_route.odb
	$$(call run_logged,env INPUT=$$< OUTPUT=$$@ QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) flow/common/image.tcl,$$($(1)_BUILD)/image.log)
	@test -f $$@

# VIA12 pads turned along the cells' horizontal M1 pin stubs
$$($(1)_BUILD)/7_3_via12.odb: $$($(1)_BUILD)/7_2_route.odb flow/common/via12_fix.py
	$$(call run_logged,env INPUT=$$< OUTPUT=$$@ $(OPENROAD_PYTHON) flow/common/via12_fix.py,$$($(1)_BUILD)/7_3_via12.log)
	@tail -1 $$($(1)_BUILD)/7_3_via12.log

# final database, DEF, netlist and parasitics
$$($(1)_BUILD)/7_final.stamp: $$($(1)_BUILD)/7_3_via12.odb FORCE
	@$$(call stamp,$$@,$$< $$($(1)_SETUP) flow/common/final.tcl flow/common/check_supply.tcl \
	  flow/common/report.tcl,$$($(1)_ENV))

$$($(1)_BUILD)/7_final.odb: $$($(1)_BUILD)/7_final.stamp
	$$(call run_logged,env $$($(1)_ENV) STAGE=7_final INPUT=$$($(1)_BUILD)/7_3_via12.odb OUTPUT=$$@ \
	  $(OPENROAD) flow/common/final.tcl,$$($(1)_BUILD)/7_final.log)
	@head -9 $$($(1)_BUILD)/7_final.rpt

$$($(1)_BUILD)/7_final.gds: $$($(1)_BUILD)/7_final.odb flow/common/gds.py
	$$(call run_logged,env DESIGN=$(1) PLATFORM_DIR=$(PLATFORM_DIR) CELL_GDS='$(CELL_GDS) $$($(1)_GDS)' \
	  EMPTY_CELLS='$$($(1)_EMPTY_CELLS)' INPUT=$$($(1)_BUILD)/7_final.def OUTPUT=$$@ klayout -zz -r flow/common/gds.py,$$($(1)_BUILD)/7_final_gds.log)
	@tail -1 $$($(1)_BUILD)/7_final_gds.log

# abstract for the level above
$$($(1)_BUILD)/views/$(1).lef: $$($(1)_BUILD)/7_final.odb flow/common/views.tcl $$($(1)_SETUP)
	@mkdir -p $$(@D)
	$$(call run_logged,env $$($(1)_ENV) CORNERS=ss INPUT=$$< $(OPENROAD) flow/common/views.tcl,$$($(1)_BUILD)/views_lef.log)
	@test -f $$@

.PHONY: $(2)-synth $(2)-floorplan $(2)-gplace $(2)-place $(2)-scan $(2)-cts $(2)-route $(2)-final $(2)-views \
  $(2)-signoff
$(2)-synth: $$($(1)_BUILD)/1_synth.v
$(2)-floorplan: $$($(1)_BUILD)/3_pdn.odb
$(2)-gplace: $$($(1)_BUILD)/4_gplace.odb
$(2)-place: $$($(1)_BUILD)/5_place.odb $$($(1)_BUILD)/$(1)_place.png
$(2)-scan: $$($(1)_BUILD)/5_1_scan.odb
$(2)-cts: $$($(1)_BUILD)/6_cts.odb
$(2)-route: $$($(1)_BUILD)/7_2_route.odb $$($(1)_BUILD)/$(1)_route.png
$(2)-final: $$($(1)_BUILD)/7_final.gds
$(2)-views: $$($(1)_BUILD)/views/$(1).lef $$(call VIEW_LIBS,$(1),$$($(1)_BUILD))
$(2)-signoff: $$($(1)_BUILD)/7_final.gds
	signoff run signoff/$(1).toml -j 4 --out build/signoff/$(1)
endef

# tile
fbc_tile_RTL ?= $(call design_files,designs/fbc_tile.json)
fbc_tile_SDC = flow/sdc/fbc_tile.func.sdc
fbc_tile_FLOORPLAN = flow/tile/floorplan.py
fbc_tile_PINS = flow/tile/pins.py
fbc_tile_PDN = flow/tile/pdn.tcl
fbc_tile_MAX_LAYER = M5
fbc_tile_FREE_INPUTS = scan_en
fbc_tile_PARAMETERS ?=
fbc_tile_SYNTH = SYNTH_PARAMS='$(fbc_tile_PARAMETERS)' ABC_DELAY=800 SCAN_ENABLE=scan_en
fbc_tile_FLOORPLAN_SETTINGS = UTILIZATION=0.58
fbc_tile_PLACE = PLACE_DENSITY=0.65
# The tile's chains are ordered on a trial of the clock stage's tree.
fbc_tile_SCAN = SCAN_CHAINS=2 $(fbc_tile_CTS)

$(eval $(call level_flow,fbc_tile,tile))
$(eval $(call view_rules,fbc_tile,$(fbc_tile_BUILD),GRID=full,))

.PHONY: ci-flow
ci-flow: tile-gplace
