# Port-only black box of the tile, from its RTL
yosys -import

read_liberty -lib [glob $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_*.lib]
read_slang -D SYNTHESIS --top fbc_tile {*}$::env(RTL_FILES)
hierarchy -top fbc_tile
blackbox fbc_tile
select =fbc_tile
write_verilog -blackboxes -selected $::env(OUTPUT)
