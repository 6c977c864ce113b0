# Project checks beside sign-off, on the final databases of both levels

CHECKS_BUILD = build/checks
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
SIGNOFF_OUT ?= build/signoff
CHECK_STA = timeout 2h sta -no_init -no_splash -threads 4 -exit
CHECK_CORNERS = SS FF
# The top that the checks read, by default the one that make builds
CHECK_TOP_BUILD ?= build/fbc_top
CHECK_TOP_SIGNOFF ?= $(SIGNOFF_OUT)/fbc_top
CHECK_DESIGN ?= designs/fbc_top.json

.PHONY: check-scan check-reset-x check-reset-x-rtl check-reset-x-netlist check-flat-timing check-skew check-targets

# netlists of the final databases
$(CHECKS_BUILD)/%_final.v: build/%/7_final.odb
	@mkdir -p $(@D)
	echo 'read_db $<; write_verilog $@' | openroad -no_init -no_splash -threads 4 -exit /dev/stdin > $@.log 2>&1 \
	  || { cat $@.log; false; }

$(CHECKS_BUILD)/fbc_top_final.v: $(CHECK_TOP_BUILD)/7_final.odb
	@mkdir -p $(@D)
	echo 'read_db $<; write_verilog $@' | openroad -no_init -no_splash -threads 4 -exit /dev/stdin > $@.log 2>&1 \
	  || { cat $@.log; false; }

# Cell models come from the kit's Liberty. Taps, fill and decaps have none, so they stand as empty modules.
$(CHECKS_BUILD)/asap7_cells.v:
	@mkdir -p $(@D)
	yosys -q -p '$(foreach vt,LVT SLVT,$(foreach lib,$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_$(vt)_TT_nldm_2*.lib*),read_liberty -ignore_miss_func $(lib);)) write_verilog -noattr $@.new'
	for cell in $$(grep -ohE '^MACRO (TAPCELL|FILLER|DECAP)\S*' $(PLATFORM_DIR)/lef/asap7sc7p5t_28_*L_1x_220121a.lef | cut -d' ' -f2); do \
	  echo "module $$cell; endmodule"; done >> $@.new
	mv $@.new $@

CHECK_MODELS = $(CHECKS_BUILD)/asap7_cells.v tests/models/asap7_icg.v tests/models/fakeram_256x64.v

# scan shift through every chain
# The reset synchronizers clear asynchronously, and the kit has no scan flop with a clear.
OFF_CHAIN = u_core_reset.u_sync.first_stage_reg u_core_reset.released_reg u_apb_reset_sync.first_stage_reg apb_released_reg
check-scan: $(CHECKS_BUILD)/fbc_tile_final.v $(CHECKS_BUILD)/fbc_top_final.v $(CHECKS_BUILD)/asap7_cells.v
	timeout 2h python3 scripts/scan_shift.py --top fbc_tile --chains 2 --models $(CHECK_MODELS) \
	  --build $(CHECKS_BUILD)/scan_fbc_tile $(CHECKS_BUILD)/fbc_tile_final.v
	timeout 2h python3 scripts/scan_shift.py --top fbc_top --chains 16 --models $(CHECK_MODELS) --off-chain $(OFF_CHAIN) \
	  --build $(CHECKS_BUILD)/scan_fbc_top $(CHECKS_BUILD)/fbc_top_final.v $(CHECKS_BUILD)/fbc_tile_final.v

# control outputs known after reset, on the RTL and on the netlists
check-reset-x: check-reset-x-rtl check-reset-x-netlist
check-reset-x-rtl:
	timeout 1h python3 scripts/reset_x_check.py --build $(CHECKS_BUILD)/reset_x_rtl --design $(CHECK_DESIGN)
check-reset-x-netlist: $(CHECKS_BUILD)/fbc_tile_final.v $(CHECKS_BUILD)/fbc_top_final.v $(CHECKS_BUILD)/asap7_cells.v
	timeout 2h python3 scripts/reset_x_check.py --build $(CHECKS_BUILD)/reset_x_netlist --models $(CHECK_MODELS) \
	  --netlists $(CHECKS_BUILD)/fbc_top_final.v $(CHECKS_BUILD)/fbc_tile_final.v

# Flat timing and skew read sign-off's own export of each level, whose net names match its parasitics.
flat_env = PLATFORM_DIR=$(PLATFORM_DIR) CORNER=$(1) \
  TILE_NETLIST=$(SIGNOFF_OUT)/fbc_tile/layout/final.v TOP_NETLIST=$(CHECK_TOP_SIGNOFF)/layout/final.v \
  TILE_SPEF=$(SIGNOFF_OUT)/fbc_tile/parasitics/$(1).spef TOP_SPEF=$(CHECK_TOP_SIGNOFF)/parasitics/$(1).spef

# flat timing, one mode and corner a session
check-flat-timing:
	@mkdir -p $(CHECKS_BUILD)
	@status=0; for mode in func shift; do for corner in $(CHECK_CORNERS); do \
	  log=$(CHECKS_BUILD)/flat_timing_$${mode}_$$corner.log; \
	  env $(call flat_env,$$corner) MODE=$$mode $(CHECK_STA) scripts/flat_timing.tcl > $$log 2>&1 || status=1; \
	  echo "$$mode $$corner: $$(grep -hE '^(setup|hold) +WNS|^max_(slew|capacitance) |PASS|FAIL' $$log | tr -s ' ' | paste -sd ';')"; \
	done; done; exit $$status

# clock skew over the top and its tiles
check-skew:
	@mkdir -p $(CHECKS_BUILD)
	@status=0; for corner in $(CHECK_CORNERS); do \
	  log=$(CHECKS_BUILD)/clock_skew_$$corner.log; \
	  env $(call flat_env,$$corner) $(CHECK_STA) scripts/clock_skew.tcl > $$log 2>&1 || status=1; \
	  echo "$$corner: $$(grep -hE '^all |PASS|FAIL' $$log | tr -s ' ' | paste -sd ';')"; \
	done; exit $$status

# Vt mix and IR drop of both levels
check-targets: build/fbc_tile/7_final.odb $(CHECK_TOP_BUILD)/7_final.odb
	openroad -python -no_splash -threads 4 -exit scripts/check_targets.py --tile build/fbc_tile/7_final.odb \
	  --top $(CHECK_TOP_BUILD)/7_final.odb --reports $(SIGNOFF_OUT)/fbc_tile/report.json $(CHECK_TOP_SIGNOFF)/report.json
