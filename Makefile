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

# reference model
model-test:
	python3 -m pytest -q model

# test vectors, written by tests/gen_cases.py from the model
cases:
	python3 tests/gen_cases.py

# local simulation of every bench run with Verilator, outside sign-off
SIM_BUILD = build/sim
SIM_RUNS ?= workload full_rate core_reset apb_reset backpressure errors config registers stalls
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

# CI: the sign-off subsets of both levels and the tile's flow side by side, then the checks on
# what the flow placed
test: ci
ci: model-test
	$(MAKE) -j 3 --output-sync=target bench-check-top bench-check-tile ci-flow
	$(MAKE) -j 2 --output-sync=target early-tile check-floorplan
	$(MAKE) early-top

# full sign-off from a clean checkout: both levels to GDS, the command on each, then the own checks.
# Every step runs even after an earlier one failed, and the target fails if any did.
SIGNOFF_STEPS = signoff-tile signoff-top check-scan check-reset-x check-flat-timing check-skew check-targets \
  check-floorplan-final
.PHONY: $(SIGNOFF_STEPS) check-floorplan-final
signoff-tile:
	$(MAKE) tile-final tile-views
	signoff run signoff/fbc_tile.toml -j 4 --out build/signoff/fbc_tile
signoff-top: signoff-tile
	$(MAKE) top-final
	signoff run signoff/fbc_top.toml -j 4 --out build/signoff/fbc_top
check-floorplan-final:
	@status=0; for level in fbc_tile fbc_top; do \
	  openroad -python -no_splash -exit -threads 4 scripts/check_floorplan.py --level $$level \
	    --odb build/$$level/7_final.odb --placed build/$$level/5_place.odb || status=1; \
	done; exit $$status
signoff:
	@failed=""; for step in $(SIGNOFF_STEPS); do \
	  $(MAKE) $$step || failed="$$failed $$step"; \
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

# hand-off views of both levels: GDS, LEF, Liberty by corner, scan-inserted netlist, SPEF and SDC
HANDOFF = build/handoff
VIEW_CORNERS = ss tt ff
.PHONY: handoff
handoff: tile-final top-final
	EXTRA_LIBS_TT= $(MAKE) $(foreach corner,$(VIEW_CORNERS),build/fbc_tile/views/fbc_tile_$(corner).lib)
	$(MAKE) $(TILE_TYPICAL)
	for corner in $(VIEW_CORNERS); do \
	  $(call run_logged,env $(fbc_top_ENV) CORNERS=$$corner INPUT=build/fbc_top/7_final.odb \
	    EXTRA_LIBS_TT='$(TILE_TYPICAL) $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib' \
	    $(OPENROAD) flow/common/views.tcl,build/fbc_top/views_$$corner.log) || exit 1; \
	done
	for level in fbc_tile fbc_top; do \
	  mkdir -p $(HANDOFF)/$$level && \
	  cp build/$$level/7_final.gds build/$$level/7_final.v build/$$level/7_final.spef build/$$level/views/* \
	    flow/sdc/$$level.func.sdc flow/sdc/$$level.shift.sdc $(HANDOFF)/$$level/ || exit 1; \
	done
	ls -l $(HANDOFF)/*

clean:
	rm -rf build/*
