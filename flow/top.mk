# Top level: eight placed tiles and eight SRAMs as macros around the top's own logic

# tile views from the tile flow
TILE_VIEWS ?= build/fbc_tile/views

# The tile stands as a macro from its views, so its own module stays out of the top's synthesis.
fbc_top_RTL ?= $(filter-out rtl/fbc_tile.sv,$(call design_files,designs/fbc_top.json))
fbc_top_SDC = flow/sdc/fbc_top.func.sdc
fbc_top_FLOORPLAN = flow/top/floorplan.py
fbc_top_PINS = flow/top/pins.py
fbc_top_PDN = flow/top/pdn.tcl
fbc_top_LEFS = $(TILE_VIEWS)/fbc_tile.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef
fbc_top_LIBS_SS = $(TILE_VIEWS)/fbc_tile_ss.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
fbc_top_LIBS_FF = $(TILE_VIEWS)/fbc_tile_ff.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
fbc_top_TYPICAL_MACROS = fakeram_256x64
fbc_top_MAX_LAYER = M7
# scan_en keeps its case analysis here. Freed, it would be timed into every tile against the
# tile's own scan budget, which no mode of the top asks for.
fbc_top_FREE_INPUTS =
fbc_top_SYNTH = SYNTH_PARAMS= ABC_DELAY=800 SCAN_ENABLE=scan_en
fbc_top_FLOORPLAN_SETTINGS = UTILIZATION=0.52 REPAIR_GROWTH=1.10 CHANNEL_WIDTH=10 SRAM_CHANNEL_WIDTH=10
fbc_top_PLACE = PLACE_DENSITY=0.62

$(eval $(call level_flow,fbc_top,top))

# The top needs the tile's views before its synthesis.
$(fbc_top_BUILD)/1_synth.stamp: $(fbc_top_LEFS) $(fbc_top_LIBS_SS) $(fbc_top_LIBS_FF)

# paths between the top and its tiles, by tile and kind
$(fbc_top_BUILD)/5_place_paths.rpt: $(fbc_top_BUILD)/5_place.odb flow/top/paths.tcl
	$(call run_logged,env $(fbc_top_ENV) CORNERS=ss INPUT=$< OUTPUT=$@ $(OPENROAD) flow/top/paths.tcl,$(fbc_top_BUILD)/paths.log)
	@head -33 $@

.PHONY: top-paths
top-paths: $(fbc_top_BUILD)/5_place_paths.rpt
