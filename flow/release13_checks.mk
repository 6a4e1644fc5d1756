# the project's own checks of Release 1.3, as own-checks-1ghz runs them on the 1 GHz grade: B0's slice
# and top, and B1's top with B0's slice
B0_CHECKS_DIR = $(BUILD_DIR)/b0/checks
B1_CHECKS_DIR = $(B1_DIR)/checks
RELEASE13_PERIOD_NS = 1.000
RELEASE13_PERIOD_PS = 1000
B0_SLICE = $(BUILD_DIR)/tpe_slice_b0
B0_TOP = $(BUILD_DIR)/tpe_top_b0
B1_TOP = $(B1_DIR)

.PHONY: own-checks-b0 flat-timing-b0 flat-clock-tree-b0 cells-check-b0 floorplan-check-b0 power-ratio-b0 ir-drop-b0 \
  spare-check-b0 own-checks-b1 flat-timing-b1 flat-clock-tree-b1 clock-equal-b1 clock-wiring-b1 cells-check-b1 \
  floorplan-check-b1 power-ratio-b1 ir-drop-b1

own-checks-b0: flat-timing-b0 flat-clock-tree-b0 cells-check-b0 floorplan-check-b0 scan-shift-tpe_slice_b0 \
  scan-shift-tpe_top_b0 reset-x-tpe_top_b0 reset-x-tpe_top_b0-netlist reset-x-tpe_top_b0-final power-ratio-b0 \
  spare-power-b0 bist-netlist-b0 ir-drop-b0 spare-check-b0 | preflight

# B1 keeps B0's slice. Its used spares changed connections by design, so its top has no spare check.
own-checks-b1: flat-timing-b1 flat-clock-tree-b1 clock-equal-b1 clock-wiring-b1 cells-check-b1 floorplan-check-b1 \
  scan-shift-tpe_top_b1 reset-x-tpe_top_b1 reset-x-tpe_top_b1-netlist reset-x-tpe_top_b1-final power-ratio-b1 \
  spare-power-b1 bist-netlist-b1 ir-drop-b1 | preflight

# flat timing of a top with its slice
# Each top has a flat folder of its own. The layouts are copied into it as for the grade, so that
# its sessions and the power runs read one consistent set.
FLAT_B0_DIR = $(B0_CHECKS_DIR)/flat
FLAT_B1_DIR = $(B1_CHECKS_DIR)/flat

# $(1): name of the checks, $(2): folder of the flat sessions, $(3): build folder of the top, $(4): of the
# slice, $(5): constraints of the top
define release13_flat_rules
$(2)/tpe_top.v: FORCE
	$$(call grade_copy,$(3)/8_final.v)
$(2)/tpe_top.odb: FORCE
	$$(call grade_copy,$(3)/8_final.odb)
$(2)/tpe_slice.v: FORCE
	$$(call grade_copy,$(4)/8_final.v)
$(2)/tpe_slice.spef: FORCE
	$$(call grade_copy,$(4)/9_views/tpe_slice.spef)

$(2)/tpe_top.spef: private THREADS = $$(FLAT_THREADS)
$(2)/tpe_top.spef: $(2)/tpe_top.odb flow/flat_extract.tcl
	PLATFORM_DIR=$$(PLATFORM_DIR) THREADS=$$(THREADS) ODB=$$< SPEF=$$@ \
	  $$(RUN_LAYOUT) flow/flat_extract.tcl > $(2)/extract.log 2>&1

$(2)/%/timing.rpt $(2)/%/clock_arrivals.rpt: private THREADS = $$(FLAT_THREADS)
$(2)/%/timing.rpt $(2)/%/clock_arrivals.rpt: $(call flat_inputs,$(2)) $(5) flow/flat_timing.tcl flow/flat_clock.tcl
	mkdir -p $(2)/$$*
	CORNER=$$* FLAT=$(2) SDC=$(5) SIGNOFF_MODE=func THREADS=$$(THREADS) \
	  LIBS='$$(grade_flat_libs_$$*)' $$(RUN_LAYOUT) flow/flat_timing.tcl > $(2)/$$*/timing.log 2>&1

flat-timing-$(1): $(2)/slow/timing.rpt $(2)/fast/timing.rpt
	$$(PYTHON) tests/check_flat_timing.py $$^ --period-ps $$(RELEASE13_PERIOD_PS)

flat-clock-tree-$(1): $(2)/slow/clock_arrivals.rpt
	$$(PYTHON) tests/check_clock_tree.py $$<
endef

$(eval $(call release13_flat_rules,b0,$(FLAT_B0_DIR),$(B0_TOP),$(B0_SLICE),constraints/tpe_top_b0.sdc))
$(eval $(call release13_flat_rules,b1,$(FLAT_B1_DIR),$(B1_TOP),$(B0_SLICE),constraints/tpe_top_b1.sdc))

# B1 moved no clock wire, so each clock's flat insertion and skew are B0's
clock-equal-b1: $(FLAT_B0_DIR)/slow/clock_arrivals.rpt $(FLAT_B1_DIR)/slow/clock_arrivals.rpt
	$(PYTHON) tests/check_clock_equal.py $^

clock-wiring-b1:
	$(call grade_require,$(B0_TOP)/8_final.def $(B1_TOP)/8_final.def)
	$(PYTHON) tests/check_clock_wiring.py $(B0_TOP)/8_final.def $(B1_TOP)/8_final.def --list-changed

# threshold mix and clock gating of each level and of the whole block
# $(1): final netlist of the top, $(2): of its slice
release13_cells_top = $(PYTHON) tests/check_cells.py $(1) --top tpe_top --threshold-figures || status=1; \
  $(PYTHON) tests/check_cells.py $(1) --top tpe_top --block tpe_slice=$(2) --threshold-figures || status=1

cells-check-b0:
	$(call grade_require,$(B0_SLICE)/8_final.v $(B0_TOP)/8_final.v)
	status=0; \
	  $(PYTHON) tests/check_cells.py $(B0_SLICE)/8_final.v --top tpe_slice --threshold-figures || status=1; \
	  $(call release13_cells_top,$(B0_TOP)/8_final.v,$(B0_SLICE)/8_final.v); \
	  exit $$status

cells-check-b1:
	$(call grade_require,$(B0_SLICE)/8_final.v $(B1_TOP)/8_final.v)
	status=0; \
	  $(call release13_cells_top,$(B1_TOP)/8_final.v,$(B0_SLICE)/8_final.v); \
	  exit $$status

# B0's levels on their placed DEFs, which hold the spares. B1 has no placed database, since its change
# started from B0's routed top, so its final DEF is checked, as for the ECO-1 top.
# $(1): module, $(2): DEF, $(3): abstract of the slice, for the top
release13_floorplan = PLATFORM_DIR=$(PLATFORM_DIR) $(PYTHON) tests/check_floorplan.py $(1) $(2) \
  $(addprefix --lef ,$(GRADE_CELL_LEFS) $(3))

floorplan-check-b0:
	$(call grade_require,$(B0_SLICE)/5_place.def $(B0_TOP)/5_place.def $(B0_SLICE)/9_views/tpe_slice.lef)
	status=0; \
	  $(call release13_floorplan,tpe_slice,$(B0_SLICE)/5_place.def) || status=1; \
	  $(call release13_floorplan,tpe_top,$(B0_TOP)/5_place.def,$(B0_SLICE)/9_views/tpe_slice.lef) || status=1; \
	  exit $$status

floorplan-check-b1:
	$(call grade_require,$(B1_TOP)/8_final.def $(B0_SLICE)/9_views/tpe_slice.lef)
	$(call release13_floorplan,tpe_top,$(B1_TOP)/8_final.def,$(B0_SLICE)/9_views/tpe_slice.lef)

# idle and quarter load against the level's own full load, simulated and analysed at 1.000 ns, on the
# flat folder's netlists and parasitics
# $(1): folder of the flat sessions, $(2): constraints, $(3): RTL, $(4): bench, $(5): folder of the runs
release13_power_ratio = PLATFORM_DIR=$(PLATFORM_DIR) $(PYTHON) tests/check_power_ratio.py --top $(1)/tpe_top.v \
  --slice $(1)/tpe_slice.v --top-spef $(1)/tpe_top.spef --slice-spef $(1)/tpe_slice.spef --rtl $(3) --bench $(4) \
  --sdc $(2) --plusarg +period_ns=$(RELEASE13_PERIOD_NS) \
  --simulator '$(RUN_POWER_SIM)' --analysis '$(RUN_POWER_ANALYSIS)' --out $(5) --threads $(POWER_THREADS)

power-ratio-b0: $(call flat_inputs,$(FLAT_B0_DIR)) b0-sources
	$(call release13_power_ratio,$(FLAT_B0_DIR),constraints/tpe_top_b0.sdc,$(ECO1_SRC)/rtl,$(B0_SRC)/tb,$(B0_CHECKS_DIR)/power)

power-ratio-b1: $(call flat_inputs,$(FLAT_B1_DIR)) b1-sources
	$(call release13_power_ratio,$(FLAT_B1_DIR),constraints/tpe_top_b1.sdc,$(B1_SRC)/rtl,$(B1_SRC)/tb,$(B1_CHECKS_DIR)/power)

# the spare cells' share of each top's power, from the power runs' activity
release13_spare_power = $(PYTHON) tests/spare_power.py --top $(1)/tpe_top.v --slice $(1)/tpe_slice.v \
  --top-spef $(1)/tpe_top.spef --slice-spef $(1)/tpe_slice.spef --sdc $(2) --activity $(3) \
  --analysis '$(RUN_POWER_ANALYSIS)' --out $(3)/spares --threads $(POWER_THREADS)

.PHONY: spare-power-b0 spare-power-b1
spare-power-b0: power-ratio-b0
	$(call release13_spare_power,$(FLAT_B0_DIR),constraints/tpe_top_b0.sdc,$(B0_CHECKS_DIR)/power)
spare-power-b1: power-ratio-b1
	$(call release13_spare_power,$(FLAT_B1_DIR),constraints/tpe_top_b1.sdc,$(B1_CHECKS_DIR)/power)

# static drop of a top and a slice together at 1.25 times full load, from their whole sign-off runs
B0_TOP_SIGNOFF_RUN ?= $(BUILD_DIR)/signoff/tpe_top_b0
B0_SLICE_SIGNOFF_RUN ?= $(BUILD_DIR)/signoff/tpe_slice_b0
B1_TOP_SIGNOFF_RUN ?= $(BUILD_DIR)/signoff/tpe_top_b1

ir-drop-b0:
	$(PYTHON) tests/check_ir_sum.py --top $(B0_TOP_SIGNOFF_RUN) --slice $(B0_SLICE_SIGNOFF_RUN)

ir-drop-b1:
	$(PYTHON) tests/check_ir_sum.py --top $(B1_TOP_SIGNOFF_RUN) --slice $(B0_SLICE_SIGNOFF_RUN)

# spares of both B0 levels against the spare stage's manifests
# $(1): level
release13_spare_check = PLATFORM_DIR=$(PLATFORM_DIR) $(PYTHON) tests/check_spares.py $(BUILD_DIR)/$(1)/8_final.def \
  $(BUILD_DIR)/$(1)/8_final.v $(BUILD_DIR)/$(1)/5_spare.json --json $(B0_CHECKS_DIR)/spares-$(1).json

spare-check-b0:
	$(call grade_require,$(foreach level,$(B0_LEVELS),$(addprefix $(BUILD_DIR)/$(level)/,8_final.def 8_final.v 5_spare.json)))
	mkdir -p $(B0_CHECKS_DIR)
	status=0; \
	  $(call release13_spare_check,tpe_slice_b0) || status=1; \
	  $(call release13_spare_check,tpe_top_b0) || status=1; \
	  exit $$status
