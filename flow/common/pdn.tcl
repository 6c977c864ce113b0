# Taps and power grid
source $::env(FLOW_DIR)/common/setup.tcl

# taps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L

# grid
source $::env(PDN_SCRIPT)

source $::env(FLOW_DIR)/common/check_supply.tcl
write_db $::env(OUTPUT)
