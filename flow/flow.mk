# Stage rules shared by both levels, and the tile level

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
OPENROAD = openroad -no_init -no_splash -threads 4 -exit
OPENROAD_PYTHON = openroad -python -no_splash -threads 4 -exit

DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* ICG*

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

# Stages of one level. A level sets, before the call:
#   LEVEL_RTL, LEVEL_SDC                    sources and the flow's constraints
#   LEVEL_FLOORPLAN, LEVEL_PINS, LEVEL_PDN  its own outline, pin and grid scripts
#   LEVEL_LEFS, LEVEL_LIBS_SS, LEVEL_LIBS_FF, LEVEL_TYPICAL_MACROS   macro views
#   LEVEL_MAX_LAYER, LEVEL_FREE_INPUTS      top routing layer, inputs left out of case analysis
#   LEVEL_SYNTH, LEVEL_FLOORPLAN_SETTINGS, LEVEL_PLACE              settings by stage
# $(1) level, $(2) short name for the targets
define level_flow
$(1)_BUILD ?= build/$(1)
$(1)_ENV := DESIGN=$(1) BUILD_DIR=$$($(1)_BUILD) FLOW_DIR=flow PLATFORM_DIR=$(PLATFORM_DIR) \
  SDC_FILE=$$($(1)_SDC) EXTRA_LEFS='$$($(1)_LEFS)' EXTRA_LIBS_SS='$$($(1)_LIBS_SS)' \
  EXTRA_LIBS_FF='$$($(1)_LIBS_FF)' TYPICAL_MACROS='$$($(1)_TYPICAL_MACROS)' DONT_USE='$(DONT_USE)' \
  MIN_LAYER=M2 MAX_LAYER=$$($(1)_MAX_LAYER) FREE_INPUTS='$$($(1)_FREE_INPUTS)'
$(1)_SETUP := flow/common/setup.tcl $$($(1)_SDC)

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

# views for the level above, one corner a session
$$($(1)_BUILD)/views/$(1)_%.lib: $$($(1)_BUILD)/5_place.odb flow/common/views.tcl $$($(1)_SETUP)
	$$(call run_logged,env $$($(1)_ENV) CORNERS=$$* INPUT=$$< $(OPENROAD) flow/common/views.tcl,$$($(1)_BUILD)/views_$$*.log)

$$($(1)_BUILD)/views/$(1).lef: $$($(1)_BUILD)/views/$(1)_ss.lib
	@test -f $$@

.PHONY: $(2)-synth $(2)-floorplan $(2)-gplace $(2)-place $(2)-views
$(2)-synth: $$($(1)_BUILD)/1_synth.v
$(2)-floorplan: $$($(1)_BUILD)/3_pdn.odb
$(2)-gplace: $$($(1)_BUILD)/4_gplace.odb
$(2)-place: $$($(1)_BUILD)/5_place.odb $$($(1)_BUILD)/$(1)_place.png
$(2)-views: $$($(1)_BUILD)/views/$(1).lef $$($(1)_BUILD)/views/$(1)_ss.lib $$($(1)_BUILD)/views/$(1)_ff.lib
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

$(eval $(call level_flow,fbc_tile,tile))

.PHONY: ci-flow
ci-flow: tile-gplace
