# masterton-fbc build: model, bench, flow of both levels and sign-off

SHELL := /bin/bash
export TMPDIR := /tmp
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

.PHONY: all test ci model-test cases sim bench-check early check-floorplan signoff clean
all: tile-place top-place

include flow/flow.mk
-include flow/top.mk
include scripts/checks.mk

# reference model, and the view writer on a small made-up characterization
model-test:
	python3 -m pytest -q model tests/test_liberty_view.py

# test vectors, written by tests/gen_cases.py from the model
cases:
	python3 tests/gen_cases.py

# local simulation of every bench run with Verilator, outside sign-off
SIM_BUILD = build/sim
SIM_RUNS ?= workload full_rate core_reset apb_reset backpressure errors config registers stalls status_clear status_race status_reset
sim_files = $(shell python3 -c 'import json; d = json.load(open("designs/fbc_top.json")); print(" ".join(d["files"] + d["bench"]["files"]))')

$(SIM_BUILD)/Vfbc_tb: $(sim_files) tests/models/fakeram_256x64.v tests/models/asap7_icg.v
	mkdir -p $(SIM_BUILD)
	verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
	  --top-module fbc_tb -Mdir $(SIM_BUILD) tests/models/fakeram_256x64.v tests/models/asap7_icg.v \
	  $(sim_files) > $(SIM_BUILD)/build.log 2>&1 || { tail -30 $(SIM_BUILD)/build.log; false; }

sim: $(SIM_BUILD)/Vfbc_tb
	@for run in $(SIM_RUNS); do \
	  $(SIM_BUILD)/Vfbc_tb +test=$$run +period_ns=0.943 > $(SIM_BUILD)/$$run.log 2>&1; \
	  printf '%-14s %s\n' $$run "$$(grep -E '^BENCH (PASS|FAIL)' $(SIM_BUILD)/$$run.log | tail -1)"; \
	done

# sign-off subsets that CI runs; each level has its own report folder
SIGNOFF_CI_CHECKS ?= lock,design,bench,mutants,coverage
.PHONY: bench-check-top bench-check-tile
bench-check-top:
	signoff run signoff/fbc_top.toml -j 4 --only $(SIGNOFF_CI_CHECKS) --out build/signoff/ci_fbc_top
bench-check-tile:
	signoff run signoff/fbc_tile.toml -j 4 --only $(SIGNOFF_CI_CHECKS) --out build/signoff/ci_fbc_tile
bench-check: bench-check-top bench-check-tile

# constraints and taps before routing: the tile on its placed database, the top on its netlist
.PHONY: early-tile early-top
early-tile: build/fbc_tile/4_gplace.odb
	signoff run signoff/fbc_tile.toml -j 4 --early build/fbc_tile/4_gplace.odb
early-top: build/ci_top/1_synth.v
	signoff run signoff/fbc_top.toml -j 4 --early build/ci_top/1_synth.v

# The top's netlist for CI, with the tile as a port-only black box written from its RTL, so that CI
# needs no tile views. The full flow synthesizes the top against the placed tile's Liberty instead.
build/ci_top/fbc_tile_stub.v: $(fbc_tile_RTL) scripts/tile_stub.tcl
	mkdir -p $(@D)
	$(call run_logged,env PLATFORM_DIR=$(PLATFORM_DIR) RTL_FILES='$(fbc_tile_RTL)' OUTPUT=$@ \
	  yosys -c scripts/tile_stub.tcl,$(@D)/stub.log)

build/ci_top/1_synth.v: build/ci_top/fbc_tile_stub.v $(filter-out rtl/fbc_tile.sv,$(call design_files,designs/fbc_top.json))
	$(call run_logged,env DESIGN=fbc_top BUILD_DIR=$(@D) PLATFORM_DIR=$(PLATFORM_DIR) DONT_USE='$(DONT_USE)' \
	  EXTRA_LIBS_SS=$(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(fbc_top_SYNTH) \
	  RTL_FILES='$(filter-out rtl/fbc_tile.sv,$(call design_files,designs/fbc_top.json)) $<' \
	  yosys -c flow/common/synth.tcl,$(@D)/synth.log)
early: early-tile early-top

# floorplan and scan targets held against the placed tile and the flow's settings
check-floorplan: build/fbc_tile/4_gplace.odb
	openroad -python -no_splash -exit -threads 4 scripts/check_floorplan.py \
	  --level fbc_tile --odb build/fbc_tile/4_gplace.odb

# CI: the sign-off subsets of both levels and the tile's flow side by side, then
# the checks on what the flow placed
test: ci
ci: model-test
	$(MAKE) -j 4 --output-sync=target bench-check-top bench-check-tile ci-flow
	$(MAKE) -j 2 --output-sync=target early-tile check-floorplan
	$(MAKE) early-top

# Full sign-off from a clean checkout: both levels to GDS, the command on each, then the own checks.
# Steps that read different folders run side by side, in five phases; every phase runs even after an
# earlier one failed (make -k), and the target fails if any did. Only one make at a time reads the
# top's stage stamps, since two would race on them.
#   1. the tile's database, views and clock range, which the top's stages read
#   2. sign-off of the tile beside the top's stages to GDS
#   3. sign-off of the top beside the checks that read only the final databases, and the stand-alone SDC
#   4. the top's timing views, and the checks that read the top's sign-off output (its parasitics,
#      netlist and report) or the tile's views inside the top
#   5. both levels' timing views against flat timing
SIGNOFF_TOP_THREADS ?= 8
.PHONY: tile-ready top-ready signoff-tile signoff-top signoff-top-run check-floorplan-final
tile-ready:
	$(MAKE) tile-final tile-views build/fbc_tile/clock_range.txt
top-ready: tile-ready
	$(MAKE) top-final
signoff-tile: tile-ready
	signoff run signoff/fbc_tile.toml -j 4 --out build/signoff/fbc_tile
signoff-top-run:
	signoff run signoff/fbc_top.toml -j $(SIGNOFF_TOP_THREADS) --out build/signoff/fbc_top
signoff-top: top-ready
	$(MAKE) signoff-top-run
check-floorplan-final:
	@status=0; for level in fbc_tile fbc_top; do \
	  final=build/$$level/7_final.odb; [ $$level = fbc_top ] && final=$(CHECK_TOP_BUILD)/7_final.odb; \
	  openroad -python -no_splash -exit -threads 4 scripts/check_floorplan.py --level $$level \
	    --odb $$final --placed build/$$level/5_place.odb || status=1; \
	done; exit $$status
SIGNOFF_PHASES = "tile-ready" "signoff-tile top-ready" \
  "signoff-top-run check-scan check-reset-x check-floorplan-final handoff-sdc" \
  "top-views check-flat-timing check-skew check-targets check-boundary" "check-views"
signoff:
	@failed=""; for phase in $(SIGNOFF_PHASES); do \
	  echo "sign-off phase: $$phase ($$(date -u +%H:%M))"; \
	  $(MAKE) -k -j 4 --output-sync=target $$phase || failed="$$failed ($$phase)"; \
	done; \
	if [ -n "$$failed" ]; then echo "failed:$$failed"; false; else echo "every sign-off step passed"; fi

# pin tables of both levels for the integration notes, from the final databases (scripts/pin_table.py);
# doc/pins_*.csv are written here and committed
.PHONY: pin-tables
pin-tables: build/fbc_tile/7_final.odb build/fbc_top/7_final.odb
	for level in fbc_tile fbc_top; do \
	  openroad -python -no_splash -exit -threads 4 scripts/pin_table.py --odb build/$$level/7_final.odb \
	    --out doc/pins_$$level.csv || exit 1; \
	done

# static IR drop map of the top's VDD from its sign-off run (scripts/ir_map.py)
.PHONY: ir-map
ir-map:
	python3 scripts/ir_map.py --voltages build/signoff/fbc_top/ir/VDD.voltage.csv --nominal 0.7 \
	  --out build/signoff/fbc_top/ir_map_VDD.png
	convert build/signoff/fbc_top/ir_map_VDD.png -resize 1600x build/signoff/fbc_top/ir_map_VDD_small.png

# the share of the top's static drop on VDD that its hold buffers carry (scripts/ir_share.tcl)
.PHONY: ir-share
ir-share: $(fbc_top_BUILD)/7_final.odb
	env PLATFORM_DIR=$(PLATFORM_DIR) INPUT=$< SPEF=$(fbc_top_BUILD)/7_final.spef \
	  TILE_LIB=$(TILE_BUILD)/views/fbc_tile_func_tt.lib HOLD_PATTERN='hold*' \
	  SIGNOFF_VOLTAGES=$(SIGNOFF_OUT)/fbc_top/ir/VDD.voltage.csv \
	  timeout 1h openroad -no_init -no_splash -threads 4 -exit scripts/ir_share.tcl > $(fbc_top_BUILD)/ir_share.log 2>&1 \
	  || { tail -20 $(fbc_top_BUILD)/ir_share.log; false; }
	@grep -E '^(hold buffers|worst|at sign-off)' $(fbc_top_BUILD)/ir_share.log

# hand-off views of both levels: GDS, LEF, Liberty by corner, scan-inserted netlist, SPEF and SDC
HANDOFF = build/handoff
VIEW_CORNERS = ss tt ff
# The top's final database can be taken from another build folder by HANDOFF_TOP_BUILD.
HANDOFF_TOP_BUILD ?= $(fbc_top_BUILD)
HANDOFF_THREADS ?= 3
HANDOFF_OPENROAD = openroad -no_init -no_splash -threads $(HANDOFF_THREADS) -exit

# The top is timed with the tile's view of the same corner. Its typical view is written beside the top.
HANDOFF_TILE_LIB_ss = $(TILE_BUILD)/views/fbc_tile_func_ss.lib
HANDOFF_TILE_LIB_tt = $(TILE_BUILD)/views/fbc_tile_func_tt.lib
HANDOFF_TILE_LIB_ff = $(TILE_BUILD)/views/fbc_tile_func_ff_early.lib

# stand-alone SDC of each level, mode and corner (scripts/handoff_sdc.tcl)
# $(1) level, $(2) its build folder, $(3) mode, $(4) corner, $(5) macro libraries
define handoff_sdc_rule
$(HANDOFF)/$(1)/$(1).$(3).$(4).sdc: $(2)/7_final.odb flow/sdc/$(1).$(3).sdc scripts/handoff_sdc.tcl $(5)
	@mkdir -p $$(@D) $(HANDOFF)/logs
	$$(call run_logged,env PLATFORM_DIR=$(PLATFORM_DIR) CORNER=$(4) INPUT=$(2)/7_final.odb SPEF=$(2)/7_final.spef \
	  SDC_FILE=flow/sdc/$(1).$(3).sdc EXTRA_LIBS='$(5)' OUTPUT=$$@ \
	  $(HANDOFF_OPENROAD) scripts/handoff_sdc.tcl,$(HANDOFF)/logs/$(1).$(3).$(4).log)
	@grep -E '^(wrote|\S+ at )' $(HANDOFF)/logs/$(1).$(3).$(4).log
endef
$(foreach mode,func shift,$(foreach corner,$(VIEW_CORNERS),\
  $(eval $(call handoff_sdc_rule,fbc_tile,$(TILE_BUILD),$(mode),$(corner),)) \
  $(eval $(call handoff_sdc_rule,fbc_top,$(HANDOFF_TOP_BUILD),$(mode),$(corner),$(HANDOFF_TILE_LIB_$(corner)) \
    $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib))))
HANDOFF_SDC = $(foreach level,fbc_tile fbc_top,$(foreach mode,func shift,\
  $(foreach corner,$(VIEW_CORNERS),$(HANDOFF)/$(level)/$(level).$(mode).$(corner).sdc)))

# The flow's databases come first, so that the SDC is written from the final ones. Each level's views
# are its LEF and its timing views of both modes at SS, TT and FF.
.PHONY: handoff handoff-sdc
handoff-sdc: $(HANDOFF_SDC)
handoff:
	$(MAKE) tile-final tile-views $(TILE_CLOCK)
	$(MAKE) top-final
	$(MAKE) -j 3 handoff-sdc top-views
	mkdir -p $(HANDOFF)/fbc_tile $(HANDOFF)/fbc_top
	cp $(addprefix $(TILE_BUILD)/,7_final.gds 7_final.v 7_final.spef) $(TILE_BUILD)/views/* $(HANDOFF)/fbc_tile/
	cp $(addprefix $(fbc_top_BUILD)/,7_final.gds 7_final.v 7_final.spef) $(fbc_top_BUILD)/views/* $(HANDOFF)/fbc_top/
	ls -l $(HANDOFF)/*

# The tile's functional views (the late and early pair) against the flat tile on the paths across its
# ports inside the top, one corner a session (scripts/boundary_check.tcl). Each session takes a few minutes and several GB.
.PHONY: check-boundary
check-boundary:
	@mkdir -p $(CHECKS_BUILD)
	@status=0; for corner in SS FF; do \
	  log=$(CHECKS_BUILD)/boundary_$$corner.log; \
	  env PLATFORM_DIR=$(PLATFORM_DIR) CORNER=$$corner OUTPUT=$(CHECKS_BUILD) \
	    TOP_NETLIST=$(CHECK_TOP_BUILD)/7_final.v TOP_SPEF=$(CHECK_TOP_BUILD)/7_final.spef \
	    TILE_NETLIST=$(TILE_BUILD)/7_final.v TILE_SPEF=$(TILE_BUILD)/7_final.spef \
	    TILE_LIB=$(TILE_BUILD)/views/fbc_tile_func_$${corner,,}.lib \
	    TILE_LIB_EARLY=$(TILE_BUILD)/views/fbc_tile_func_$${corner,,}_early.lib \
	    timeout 2h sta -no_init -no_splash -threads $(HANDOFF_THREADS) -exit scripts/boundary_check.tcl > $$log 2>&1 || status=1; \
	  echo "$$corner: $$(grep -hE '^(setup|hold): |^largest|PASS|FAIL' $$log | paste -sd ';')"; \
	done; exit $$status

# Each level's timing view of each mode against flat timing of its routed design with the stand-alone
# SDC, at SS and FF (scripts/view_check.tcl): every port's setup and hold slack and every clock port's
# tree paths. VIEW_CHECK_VIEWS names another folder of views to check, such as those of an earlier
# method, written from the same databases.
VIEW_CHECK_VIEWS_fbc_tile ?= $(TILE_BUILD)/views
VIEW_CHECK_VIEWS_fbc_top ?= $(CHECK_TOP_BUILD)/views
VIEW_CHECK_BUILD_fbc_tile = $(TILE_BUILD)
VIEW_CHECK_BUILD_fbc_top = $(CHECK_TOP_BUILD)
VIEW_CHECK_OUT ?= $(CHECKS_BUILD)/views
VIEW_CHECKS = $(foreach level,fbc_tile fbc_top,$(foreach mode,func shift,$(foreach corner,ss ff,$(level)_$(mode)_$(corner))))
.PHONY: check-views $(addprefix check-view-,$(VIEW_CHECKS))
check-views:
	@mkdir -p $(VIEW_CHECK_OUT)
	@$(MAKE) -k -j 4 --no-print-directory $(addprefix check-view-,$(VIEW_CHECKS)); status=$$?; \
	  for check in $(VIEW_CHECKS); do \
	    echo "$$check: $$(grep -hE '^(setup|hold): |_tree |VIEW (PASS|FAIL)|^FAIL' $(VIEW_CHECK_OUT)/$$check.log | tr -s ' ' | paste -sd ';')"; \
	  done; exit $$status
define view_check_rule
check-view-$(1)_$(2)_$(3): $(HANDOFF)/$(1)/$(1).$(2).$(3).sdc
	@mkdir -p $(VIEW_CHECK_OUT)
	@env LEVEL=$(1) MODE=$(2) CORNER=$(3) PLATFORM_DIR=$(PLATFORM_DIR) OUTPUT=$(VIEW_CHECK_OUT) \
	  VIEW=$(VIEW_CHECK_VIEWS_$(1))/$(1)_$(2)_$(3).lib SDC=$(HANDOFF)/$(1)/$(1).$(2).$(3).sdc \
	  $(if $(VIEW_CHECK_SINGLE),,VIEW_EARLY=$(VIEW_CHECK_VIEWS_$(1))/$(1)_$(2)_$(3)_early.lib) \
	  NETLIST=$(VIEW_CHECK_BUILD_$(1))/7_final.v SPEF=$(VIEW_CHECK_BUILD_$(1))/7_final.spef \
	  TILE_NETLIST=$(TILE_BUILD)/7_final.v TILE_SPEF=$(TILE_BUILD)/7_final.spef \
	  timeout 2h sta -no_init -no_splash -threads 3 -exit scripts/view_check.tcl > $(VIEW_CHECK_OUT)/$(1)_$(2)_$(3).log 2>&1
endef
$(foreach level,fbc_tile fbc_top,$(foreach mode,func shift,$(foreach corner,ss ff,\
  $(eval $(call view_check_rule,$(level),$(mode),$(corner))))))

# Release 1.0's views, written by the timer's writer (flow/common/writer_view.tcl) from the same final
# databases, in the functional mode at SS and FF, and the view check on them. The check is expected to
# fail on these views; the target reports its misses and fails with it.
WRITER_VIEWS = $(TILE_BUILD)/writer_views $(fbc_top_BUILD)/writer_views
$(TILE_BUILD)/writer_views/fbc_tile_func_%.lib: $(TILE_BUILD)/7_final.odb flow/common/writer_view.tcl
	@mkdir -p $(@D)
	$(call run_logged,env $(fbc_tile_ENV) CORNERS=$* INPUT=$< OUTPUT=$@ $(OPENROAD) flow/common/writer_view.tcl,$(@D)/fbc_tile_func_$*.log)
$(fbc_top_BUILD)/writer_views/fbc_top_func_%.lib: $(fbc_top_BUILD)/7_final.odb flow/common/writer_view.tcl \
    $(TILE_BUILD)/writer_views/fbc_tile_func_%.lib
	@mkdir -p $(@D)
	$(call run_logged,env $(fbc_top_ENV) \
	  EXTRA_LIBS_$(shell echo $* | tr a-z A-Z)='$(TILE_BUILD)/writer_views/fbc_tile_func_$*.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib' \
	  CORNERS=$* INPUT=$< OUTPUT=$@ $(OPENROAD) flow/common/writer_view.tcl,$(@D)/fbc_top_func_$*.log)
.PHONY: check-views-writer
check-views-writer: $(foreach level,fbc_tile fbc_top,$(foreach corner,ss ff,$($(level)_BUILD)/writer_views/$(level)_func_$(corner).lib))
	@mkdir -p $(CHECKS_BUILD)/writer_views
	@$(MAKE) -k -j 4 --no-print-directory VIEW_CHECK_OUT=$(CHECKS_BUILD)/writer_views VIEW_CHECK_SINGLE=1 \
	  VIEW_CHECK_VIEWS_fbc_tile=$(TILE_BUILD)/writer_views VIEW_CHECK_VIEWS_fbc_top=$(fbc_top_BUILD)/writer_views \
	  $(foreach level,fbc_tile fbc_top,$(foreach corner,ss ff,check-view-$(level)_func_$(corner))); status=$$?; \
	  for check in $(foreach level,fbc_tile fbc_top,$(foreach corner,ss ff,$(level)_func_$(corner))); do \
	    echo "$$check: $$(grep -hE '^(setup|hold): |_tree |VIEW (PASS|FAIL)|^FAIL' $(CHECKS_BUILD)/writer_views/$$check.log | tr -s ' ' | paste -sd ';')"; \
	  done; \
	  env PLATFORM_DIR=$(PLATFORM_DIR) CORNER=SS OUTPUT=$(CHECKS_BUILD)/writer_views \
	    TOP_NETLIST=$(fbc_top_BUILD)/7_final.v TOP_SPEF=$(fbc_top_BUILD)/7_final.spef \
	    TILE_NETLIST=$(TILE_BUILD)/7_final.v TILE_SPEF=$(TILE_BUILD)/7_final.spef \
	    TILE_LIB=$(TILE_BUILD)/writer_views/fbc_tile_func_ss.lib \
	    timeout 2h sta -no_init -no_splash -threads $(HANDOFF_THREADS) -exit scripts/boundary_check.tcl \
	    > $(CHECKS_BUILD)/writer_views/boundary_SS.log 2>&1 || status=1; \
	  echo "boundary SS: $$(grep -hE '^(setup|hold): |^largest|PASS|^FAIL' $(CHECKS_BUILD)/writer_views/boundary_SS.log | paste -sd ';')"; \
	  exit $$status

clean:
	rm -rf build/*
