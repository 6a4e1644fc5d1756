SHELL := /bin/bash
PYTHON ?= python3

include tools/tools.mk
include flow/flow.mk
include flow/eco1.mk
include flow/grade_1ghz.mk
include flow/b0.mk
include flow/eco2.mk
include flow/c0.mk
include tools/verify.mk
include tools/mutant_equiv.mk
include model/model.mk
-include flow/handoff.mk
-include tools/bist.mk
-include tests/proofs.mk
-include flow/grade_1ghz_bench.mk
-include flow/b0_bench.mk
-include flow/grade_1ghz_checks.mk tools/grade_1ghz_checks.mk
-include flow/release13_checks.mk tools/release13_checks.mk
-include flow/c0_checks.mk tools/c0_checks.mk

.DEFAULT_GOAL := all
.PHONY: all test ci checks model-tests bench signoff signoff-release12 signoff-release13 signoff-slice-c0 signoff-top-c0 signoff-slice-b0 signoff-top-b0 signoff-top-b1 signoff-slice signoff-top signoff-eco1 signoff-slice-1ghz signoff-top-1ghz \
  early clean own-checks cells-check \
  floorplan-check power-ratio tap-proof scoreboard-proof ir-maps own-checks-eco1 flat-timing-eco1 \
  flat-clock-tree-eco1 cells-check-eco1 floorplan-check-eco1 power-ratio-eco1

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
# Release 1.4: C0's slice and top, with their own checks
signoff: signoff-slice-c0 signoff-top-c0 own-checks-c0
signoff-slice-c0: tpe_slice_c0-final tpe_slice_c0-views c0-sources | preflight
	signoff run signoff/tpe_slice_c0.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_ARGS)
signoff-top-c0: signoff-slice-c0 tpe_top_c0-final c0-sources
	signoff run signoff/tpe_top_c0.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_ARGS)

# Release 1.3: B0's slice and top, and B1's top, with their own checks. B1 needs B0's slice run
# alone, so that under -j2 the two top runs go side by side.
signoff-release13: signoff-slice-b0 signoff-top-b0 signoff-top-b1 own-checks-b0 own-checks-b1
signoff-slice-b0: tpe_slice_b0-final tpe_slice_b0-views b0-sources | preflight
	signoff run signoff/tpe_slice_b0.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_ARGS)
signoff-top-b0: signoff-slice-b0 tpe_top_b0-final b0-sources
	signoff run signoff/tpe_top_b0.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_ARGS)
signoff-top-b1: signoff-slice-b0 b1-final b1-sources b1-frozen-check
	signoff run signoff/tpe_top_b1.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_ARGS)

# Release 1.2's five configurations, as released
signoff-release12: signoff-slice signoff-top signoff-eco1 signoff-slice-1ghz signoff-top-1ghz own-checks own-checks-eco1 \
  own-checks-1ghz
signoff-slice: tpe_slice-final tpe_slice-views | preflight
	signoff run signoff/tpe_slice.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_ARGS)
signoff-top: signoff-slice tpe_top-final
	signoff run signoff/tpe_top.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_ARGS)
signoff-eco1: signoff-top eco1-final eco1-sources eco1-frozen-check
	signoff run signoff/tpe_top_eco1.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_ARGS)

# the 1 GHz grade, whose floorplan takes the released levels' pins, and whose runs take the
# grade's patched bench
signoff-slice-1ghz: signoff-slice tpe_slice_1ghz-final tpe_slice_1ghz-views grade1ghz-sources | preflight
	signoff run signoff/tpe_slice_1ghz.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_ARGS)
signoff-top-1ghz: signoff-slice-1ghz tpe_top_1ghz-final grade1ghz-sources
	signoff run signoff/tpe_top_1ghz.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_ARGS)

# the project's own checks of what the sign-off command does not measure
own-checks: flat-timing flat-clock-tree cells-check floorplan-check scan-shift-tpe_slice scan-shift-tpe_top \
  reset-x-tpe_top reset-x-tpe_top-netlist reset-x-tpe_top-final tap-proof scoreboard-proof power-ratio bist-netlist | preflight

# Make takes order-only prerequisites after the others and goes past a failed one under -k, so the
# first stage of each level and the checks that build nothing wait for the preflight as well.
ifneq ($(filter signoff-release12 signoff-slice signoff-top signoff-eco1 own-checks,$(MAKECMDGOALS)),)
$(foreach level,$(LEVELS),$(BUILD_DIR)/$(level)/1_synth.hash) reset-x-tpe_top tap-proof scoreboard-proof \
  bist-netlist: | preflight
endif
ifneq ($(filter signoff-release12 signoff-eco1 own-checks-eco1,$(MAKECMDGOALS)),)
$(foreach level,$(LEVELS),$(BUILD_DIR)/$(level)/1_synth.hash) $(ECO1_DIR)/0_rtl.hash bist-netlist-eco1: | preflight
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

# the same checks on the ECO-1 top with the released slice
# The ECO top has no placed database, since the ECO stage started from the released routed one, so
# the floorplan is checked on its final DEF and the scan shift runs on its final netlist.
own-checks-eco1: flat-timing-eco1 flat-clock-tree-eco1 cells-check-eco1 floorplan-check-eco1 scan-shift-tpe_top_eco1 \
  reset-x-tpe_top_eco1 reset-x-tpe_top_eco1-netlist reset-x-tpe_top_eco1-final power-ratio-eco1 bist-netlist-eco1 \
  ir-drop-eco1 ir-maps-eco1 | preflight

FLAT_ECO1_DIR = $(BUILD_DIR)/flat-eco1
$(eval $(call flat_rules,$(FLAT_ECO1_DIR),$(ECO1_DIR)))

flat-timing-eco1: $(FLAT_ECO1_DIR)/slow/timing.rpt $(FLAT_ECO1_DIR)/fast/timing.rpt
	$(PYTHON) tests/check_flat_timing.py $^

flat-clock-tree-eco1: $(FLAT_ECO1_DIR)/slow/clock_arrivals.rpt
	$(PYTHON) tests/check_clock_tree.py $<

cells-check-eco1: eco1-final
	$(PYTHON) tests/check_cells.py $(ECO1_DIR)/8_final.v --top tpe_top --block tpe_slice=$(BUILD_DIR)/tpe_slice/8_final.v

floorplan-check-eco1: eco1-final
	$(PYTHON) tests/check_floorplan.py tpe_top $(ECO1_DIR)/8_final.def

# The power runs take the patched bench once its patch exists, and the released bench before.
ECO1_BENCH = $(if $(wildcard $(ECO1_TB_PATCH)),$(ECO1_SRC)/tb,tb)
power-ratio-eco1: eco1-final $(FLAT_ECO1_DIR)/tpe_top.spef $(ECO1_SRC)/rtl.done $(if $(wildcard $(ECO1_TB_PATCH)),$(ECO1_SRC)/tb.done)
	@echo "bench from $(ECO1_BENCH)$(if $(wildcard $(ECO1_TB_PATCH)),, (released, since $(ECO1_TB_PATCH) does not exist))"
	PLATFORM_DIR=$(PLATFORM_DIR) $(PYTHON) tests/check_power_ratio.py --top $(ECO1_DIR)/8_final.v \
	  --slice $(BUILD_DIR)/tpe_slice/8_final.v --top-spef $(FLAT_ECO1_DIR)/tpe_top.spef \
	  --slice-spef $(BUILD_DIR)/tpe_slice/9_views/tpe_slice.spef --rtl $(ECO1_SRC)/rtl --bench $(ECO1_BENCH) \
	  --simulator '$(RUN_POWER_SIM)' --analysis '$(RUN_POWER_ANALYSIS)' --out $(BUILD_DIR)/power/tpe_top_eco1 \
	  --threads $(POWER_THREADS)

# static drop of the ECO top and a slice together at 1.25 times full load, from their whole sign-off runs
# A run of the ECO top's levels, power and ir checks alone can stand in with ECO1_SIGNOFF_RUN, beside a
# whole run of the slice in the same folder, since the levels check looks for the slice's run there.
.PHONY: ir-drop-eco1 ir-maps-eco1
ECO1_SIGNOFF_RUN ?= $(BUILD_DIR)/signoff/tpe_top_eco1
SLICE_SIGNOFF_RUN ?= $(BUILD_DIR)/signoff/tpe_slice
ir-drop-eco1:
	$(PYTHON) tests/check_ir_sum.py --top $(ECO1_SIGNOFF_RUN) --slice $(SLICE_SIGNOFF_RUN)

ir-maps-eco1:
	$(PYTHON) flow/ir_map.py $(ECO1_SIGNOFF_RUN)/ir --level tpe_top_eco1 --def $(ECO1_DIR)/8_final.def \
	  --bin 2 --block-prefix u_slice --label "$(IR_LABEL)" --out doc/images

ifneq ($(filter signoff-release12,$(MAKECMDGOALS)),)
ir-drop-eco1 ir-maps-eco1: | signoff-eco1
ir-drop-1ghz: | signoff-top-1ghz
endif

# Release 1.3's own checks read the layouts and the sign-off runs where they stand, so each of them,
# and each copy of a layout file, waits for its top's run, also under -j. Every level's first stage
# waits for the preflight.
ifneq ($(filter signoff-release13 signoff-slice-b0 signoff-top-b0 signoff-top-b1,$(MAKECMDGOALS)),)
$(foreach level,$(LEVELS) $(GRADE_LEVELS) $(B0_LEVELS),$(BUILD_DIR)/$(level)/1_synth.hash) $(ECO1_DIR)/0_rtl.hash \
  $(B1_DIR)/0_rtl.hash: | preflight
release13_b0_checks = $(addprefix $(FLAT_B0_DIR)/,tpe_top.v tpe_top.odb tpe_slice.v tpe_slice.spef) cells-check-b0 \
  floorplan-check-b0 scan-shift-tpe_slice_b0 scan-shift-tpe_top_b0 reset-x-tpe_top_b0 reset-x-tpe_top_b0-netlist \
  reset-x-tpe_top_b0-final power-ratio-b0 spare-power-b0 bist-netlist-b0 ir-drop-b0 spare-check-b0 own-checks-b0
release13_b1_checks = $(addprefix $(FLAT_B1_DIR)/,tpe_top.v tpe_top.odb tpe_slice.v tpe_slice.spef) clock-wiring-b1 \
  cells-check-b1 floorplan-check-b1 scan-shift-tpe_top_b1 reset-x-tpe_top_b1 reset-x-tpe_top_b1-netlist \
  reset-x-tpe_top_b1-final power-ratio-b1 spare-power-b1 bist-netlist-b1 ir-drop-b1 own-checks-b1
$(release13_b0_checks): | signoff-top-b0
$(release13_b1_checks): | signoff-top-b1
endif

# Release 1.4's own checks wait for C0's top run in the same way
ifneq ($(filter signoff signoff-slice-c0 signoff-top-c0,$(MAKECMDGOALS)),)
$(foreach level,$(LEVELS) $(GRADE_LEVELS) $(C0_LEVELS),$(BUILD_DIR)/$(level)/1_synth.hash) $(ECO1_DIR)/0_rtl.hash \
  $(B1_DIR)/0_rtl.hash $(C0_DIR)/0_rtl.hash: | preflight
$(c0_checks): | signoff-top-c0
endif

# maps of the static drop at full load, from the whole sign-off runs' own drop data
IR_LABEL ?= $(shell git rev-parse --short HEAD)
ir-maps:
	$(PYTHON) flow/ir_map.py $(BUILD_DIR)/signoff/tpe_slice/ir --level tpe_slice --def $(BUILD_DIR)/tpe_slice/8_final.def \
	  --bin 1 --label "$(IR_LABEL)" --out doc/images
	$(PYTHON) flow/ir_map.py $(BUILD_DIR)/signoff/tpe_top/ir --level tpe_top --def $(BUILD_DIR)/tpe_top/8_final.def \
	  --bin 2 --block-prefix u_slice --label "$(IR_LABEL)" --out doc/images

clean:
	rm -rf $(BUILD_DIR)/*
