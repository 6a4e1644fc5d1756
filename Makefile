SHELL := /bin/bash
PYTHON ?= python3

include tools/tools.mk
include flow/flow.mk
include tools/verify.mk
include model/model.mk
include flow/eco1.mk
-include flow/handoff.mk
-include tools/bist.mk

.DEFAULT_GOAL := all
.PHONY: all test ci checks model-tests bench signoff signoff-slice signoff-top early clean own-checks cells-check \
  floorplan-check power-ratio tap-proof scoreboard-proof ir-maps

all: tpe_slice-place tpe_top-place

# what CI runs on every landing
test: ci
ci:
	.ci/run

# project's own checks
model-tests:
	$(PYTHON) -m pytest -q tests

bench:
	signoff run signoff/tpe_slice.toml --only lock,design,bench --out $(BUILD_DIR)/signoff/bench-slice
	signoff run signoff/tpe_top.toml --only lock,design,bench --out $(BUILD_DIR)/signoff/bench-top

early: tpe_slice-place tpe_top-place
	signoff run signoff/tpe_slice.toml --early $(BUILD_DIR)/tpe_slice/5_place.def --out $(BUILD_DIR)/signoff/early-slice
	signoff run signoff/tpe_top.toml --early $(BUILD_DIR)/tpe_top/5_place.def --out $(BUILD_DIR)/signoff/early-top

# whole sign-off, slice first, then the project's own checks
# --record writes each level's figures to runs/signoff.csv
SIGNOFF_THREADS ?= 8
SIGNOFF_ARGS ?= --record
signoff: signoff-slice signoff-top own-checks
signoff-slice: tpe_slice-final tpe_slice-views | preflight
	signoff run signoff/tpe_slice.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_ARGS)
signoff-top: signoff-slice tpe_top-final
	signoff run signoff/tpe_top.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_ARGS)

# the project's own checks of what the sign-off command does not measure
own-checks: flat-timing flat-clock-tree cells-check floorplan-check scan-shift-tpe_slice scan-shift-tpe_top \
  reset-x-tpe_top reset-x-tpe_top-netlist reset-x-tpe_top-final tap-proof scoreboard-proof power-ratio bist-netlist | preflight

# Make takes order-only prerequisites after the others and goes past a failed one under -k, so the
# first stage of each level and the checks that build nothing wait for the preflight as well.
ifneq ($(filter signoff signoff-slice signoff-top own-checks,$(MAKECMDGOALS)),)
$(foreach level,$(LEVELS),$(BUILD_DIR)/$(level)/1_synth.hash) reset-x-tpe_top tap-proof scoreboard-proof \
  bist-netlist: | preflight
endif

cells-check: tpe_top-final
	$(PYTHON) tests/check_cells.py $(BUILD_DIR)/tpe_slice/8_final.v --top tpe_slice
	$(PYTHON) tests/check_cells.py $(BUILD_DIR)/tpe_top/8_final.v --top tpe_top --block tpe_slice=$(BUILD_DIR)/tpe_slice/8_final.v

floorplan-check: tpe_top-place
	$(PYTHON) tests/check_floorplan.py tpe_slice $(BUILD_DIR)/tpe_slice/5_place.def
	$(PYTHON) tests/check_floorplan.py tpe_top $(BUILD_DIR)/tpe_top/5_place.def

tap-proof:
	$(PYTHON) -m pytest -q tests/test_tap_proof.py

scoreboard-proof:
	$(PYTHON) -m pytest -q tests/test_scoreboard_proof.py

POWER_THREADS ?= 4
power-ratio: tpe_top-final $(BUILD_DIR)/flat/tpe_top.spef
	PLATFORM_DIR=$(PLATFORM_DIR) $(PYTHON) tests/check_power_ratio.py --top $(BUILD_DIR)/tpe_top/8_final.v \
	  --slice $(BUILD_DIR)/tpe_slice/8_final.v --top-spef $(BUILD_DIR)/flat/tpe_top.spef \
	  --slice-spef $(BUILD_DIR)/tpe_slice/9_views/tpe_slice.spef --simulator '$(RUN_POWER_SIM)' \
	  --analysis '$(RUN_POWER_ANALYSIS)' --out $(BUILD_DIR)/power/final --threads $(POWER_THREADS)

# maps of the static drop at full load, from the whole sign-off runs' own drop data
IR_LABEL ?= $(shell git rev-parse --short HEAD)
ir-maps:
	$(PYTHON) flow/ir_map.py $(BUILD_DIR)/signoff/tpe_slice/ir --level tpe_slice --def $(BUILD_DIR)/tpe_slice/8_final.def \
	  --bin 1 --label "$(IR_LABEL)" --out doc/images
	$(PYTHON) flow/ir_map.py $(BUILD_DIR)/signoff/tpe_top/ir --level tpe_top --def $(BUILD_DIR)/tpe_top/8_final.def \
	  --bin 2 --block-prefix u_slice --label "$(IR_LABEL)" --out doc/images

clean:
	rm -rf $(BUILD_DIR)/*
