SHELL := /bin/bash
PYTHON ?= python3

include tools/tools.mk
include flow/flow.mk
include tools/verify.mk
include model/model.mk

.DEFAULT_GOAL := all
.PHONY: all test ci checks model-tests bench signoff signoff-slice signoff-top early clean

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

# whole sign-off, slice first
signoff: signoff-slice signoff-top
signoff-slice:
	signoff run signoff/tpe_slice.toml
signoff-top: signoff-slice
	signoff run signoff/tpe_top.toml

clean:
	rm -rf $(BUILD_DIR)/*
