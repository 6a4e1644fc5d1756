# the project's own checks of the 1 GHz grade, as own-checks and own-checks-eco1 run them on the
# 900 MHz grade
GRADE1GHZ_CHECKS_DIR = $(BUILD_DIR)/grade_1ghz/checks
GRADE1GHZ_PERIOD_NS = 1.000
GRADE1GHZ_PERIOD_PS = 1000
GRADE1GHZ_SLICE = $(BUILD_DIR)/tpe_slice_1ghz
GRADE1GHZ_TOP = $(BUILD_DIR)/tpe_top_1ghz

.PHONY: own-checks-1ghz flat-timing-1ghz flat-clock-tree-1ghz cells-check-1ghz floorplan-check-1ghz \
  power-ratio-1ghz ir-drop-1ghz

own-checks-1ghz: flat-timing-1ghz flat-clock-tree-1ghz cells-check-1ghz floorplan-check-1ghz \
  scan-shift-tpe_slice_1ghz scan-shift-tpe_top_1ghz reset-x-tpe_top_1ghz reset-x-tpe_top_1ghz-netlist \
  reset-x-tpe_top_1ghz-final power-ratio-1ghz bist-netlist-1ghz ir-drop-1ghz | preflight

# The layouts are read where they stand and are never prerequisites, so that no check here starts a
# layout stage. A missing file fails the check.
grade_require = @for file in $(1); do test -f $$file || { echo "FAIL $$file does not exist"; exit 1; }; done

# A copy is made again only when its source differs, and keeps the source's date, so the flat
# sessions rerun only on a changed layout.
define grade_copy
	$(call grade_require,$(1))
	@mkdir -p $(@D)
	@cmp -s $(1) $@ || { echo "copy $(1)"; cp -p $(1) $@; }
endef

# flat timing of both levels
FLAT_1GHZ_DIR = $(GRADE1GHZ_CHECKS_DIR)/flat
grade_flat_libs_slow = $(GRADE_SLOW_LIBS)
grade_flat_libs_fast = $(GRADE_FAST_LIBS)

$(FLAT_1GHZ_DIR)/tpe_top.v: FORCE
	$(call grade_copy,$(GRADE1GHZ_TOP)/8_final.v)
$(FLAT_1GHZ_DIR)/tpe_top.odb: FORCE
	$(call grade_copy,$(GRADE1GHZ_TOP)/8_final.odb)
$(FLAT_1GHZ_DIR)/tpe_slice.v: FORCE
	$(call grade_copy,$(GRADE1GHZ_SLICE)/8_final.v)
$(FLAT_1GHZ_DIR)/tpe_slice.spef: FORCE
	$(call grade_copy,$(GRADE1GHZ_SLICE)/9_views/tpe_slice.spef)

$(FLAT_1GHZ_DIR)/tpe_top.spef: private THREADS = $(FLAT_THREADS)
$(FLAT_1GHZ_DIR)/tpe_top.spef: $(FLAT_1GHZ_DIR)/tpe_top.odb flow/flat_extract.tcl
	PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) ODB=$< SPEF=$@ \
	  $(RUN_LAYOUT) flow/flat_extract.tcl > $(FLAT_1GHZ_DIR)/extract.log 2>&1

$(FLAT_1GHZ_DIR)/%/timing.rpt $(FLAT_1GHZ_DIR)/%/clock_arrivals.rpt: private THREADS = $(FLAT_THREADS)
$(FLAT_1GHZ_DIR)/%/timing.rpt $(FLAT_1GHZ_DIR)/%/clock_arrivals.rpt: $(call flat_inputs,$(FLAT_1GHZ_DIR)) \
  constraints/tpe_top_1ghz.sdc flow/flat_timing.tcl flow/flat_clock.tcl
	mkdir -p $(FLAT_1GHZ_DIR)/$*
	CORNER=$* FLAT=$(FLAT_1GHZ_DIR) SDC=constraints/tpe_top_1ghz.sdc SIGNOFF_MODE=func THREADS=$(THREADS) \
	  LIBS='$(grade_flat_libs_$*)' $(RUN_LAYOUT) flow/flat_timing.tcl > $(FLAT_1GHZ_DIR)/$*/timing.log 2>&1

flat-timing-1ghz: $(FLAT_1GHZ_DIR)/slow/timing.rpt $(FLAT_1GHZ_DIR)/fast/timing.rpt
	$(PYTHON) tests/check_flat_timing.py $^ --period-ps $(GRADE1GHZ_PERIOD_PS)

flat-clock-tree-1ghz: $(FLAT_1GHZ_DIR)/slow/clock_arrivals.rpt
	$(PYTHON) tests/check_clock_tree.py $<

# threshold mix and clock gating of each level and of the whole block
cells-check-1ghz:
	$(call grade_require,$(GRADE1GHZ_SLICE)/8_final.v $(GRADE1GHZ_TOP)/8_final.v)
	status=0; \
	  $(PYTHON) tests/check_cells.py $(GRADE1GHZ_SLICE)/8_final.v --top tpe_slice --threshold-figures || status=1; \
	  $(PYTHON) tests/check_cells.py $(GRADE1GHZ_TOP)/8_final.v --top tpe_top --threshold-figures || status=1; \
	  $(PYTHON) tests/check_cells.py $(GRADE1GHZ_TOP)/8_final.v --top tpe_top \
	    --block tpe_slice=$(GRADE1GHZ_SLICE)/8_final.v --threshold-figures || status=1; \
	  exit $$status

# The grade's levels keep the released settings, and the top reads the grade's slice abstract.
floorplan-check-1ghz:
	$(call grade_require,$(GRADE1GHZ_SLICE)/5_place.def $(GRADE1GHZ_TOP)/5_place.def $(GRADE1GHZ_SLICE)/9_views/tpe_slice.lef)
	status=0; \
	  PLATFORM_DIR=$(PLATFORM_DIR) $(PYTHON) tests/check_floorplan.py tpe_slice $(GRADE1GHZ_SLICE)/5_place.def \
	    $(addprefix --lef ,$(GRADE_CELL_LEFS)) || status=1; \
	  PLATFORM_DIR=$(PLATFORM_DIR) $(PYTHON) tests/check_floorplan.py tpe_top $(GRADE1GHZ_TOP)/5_place.def \
	    $(addprefix --lef ,$(GRADE_CELL_LEFS) $(GRADE1GHZ_SLICE)/9_views/tpe_slice.lef) || status=1; \
	  exit $$status

# idle and quarter load against the grade's own full load, simulated and analysed at 1.000 ns
power-ratio-1ghz: $(FLAT_1GHZ_DIR)/tpe_top.spef grade1ghz-sources
	$(call grade_require,$(GRADE1GHZ_TOP)/8_final.v $(GRADE1GHZ_SLICE)/8_final.v $(GRADE1GHZ_SLICE)/9_views/tpe_slice.spef)
	PLATFORM_DIR=$(PLATFORM_DIR) $(PYTHON) tests/check_power_ratio.py --top $(GRADE1GHZ_TOP)/8_final.v \
	  --slice $(GRADE1GHZ_SLICE)/8_final.v --top-spef $(FLAT_1GHZ_DIR)/tpe_top.spef \
	  --slice-spef $(GRADE1GHZ_SLICE)/9_views/tpe_slice.spef --rtl $(ECO1_SRC)/rtl --bench $(GRADE1GHZ_SRC)/tb \
	  --sdc constraints/tpe_top_1ghz.sdc --plusarg +period_ns=$(GRADE1GHZ_PERIOD_NS) \
	  --simulator '$(RUN_POWER_SIM)' --analysis '$(RUN_POWER_ANALYSIS)' --out $(GRADE1GHZ_CHECKS_DIR)/power \
	  --threads $(POWER_THREADS)

# static drop of the grade's top and a slice together at 1.25 times full load, from the grade's
# whole sign-off runs, as for the ECO top
GRADE1GHZ_TOP_SIGNOFF_RUN ?= $(BUILD_DIR)/signoff/tpe_top_1ghz
GRADE1GHZ_SLICE_SIGNOFF_RUN ?= $(BUILD_DIR)/signoff/tpe_slice_1ghz
ir-drop-1ghz:
	$(PYTHON) tests/check_ir_sum.py --top $(GRADE1GHZ_TOP_SIGNOFF_RUN) --slice $(GRADE1GHZ_SLICE_SIGNOFF_RUN)
