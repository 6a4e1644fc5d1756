# the project's own checks of Release 1.4 on C0's slice and top, as Release 1.3's on B0's
C0_CHECKS_DIR = $(C0_DIR)/checks
C0_SLICE = $(BUILD_DIR)/tpe_slice_c0
C0_TOP = $(BUILD_DIR)/tpe_top_c0
FLAT_C0_DIR = $(C0_CHECKS_DIR)/flat

.PHONY: own-checks-c0 flat-timing-c0 flat-clock-tree-c0 cells-check-c0 floorplan-check-c0 power-ratio-c0 \
  spare-power-c0 ir-drop-c0 spare-check-c0 shift-hold-c0 shift-hold-released

own-checks-c0: flat-timing-c0 flat-clock-tree-c0 cells-check-c0 floorplan-check-c0 scan-shift-tpe_slice_c0 \
  scan-shift-tpe_top_c0 reset-x-tpe_top_c0 reset-x-tpe_top_c0-netlist reset-x-tpe_top_c0-final power-ratio-c0 \
  spare-power-c0 bist-netlist-c0 bench-faults-c0 ir-drop-c0 spare-check-c0 shift-hold-c0 | preflight

$(eval $(call release13_flat_rules,c0,$(FLAT_C0_DIR),$(C0_TOP),$(C0_SLICE),constraints/tpe_top_c0.sdc))

cells-check-c0:
	$(call grade_require,$(C0_SLICE)/8_final.v $(C0_TOP)/8_final.v)
	status=0; \
	  $(PYTHON) tests/check_cells.py $(C0_SLICE)/8_final.v --top tpe_slice --threshold-figures || status=1; \
	  $(call release13_cells_top,$(C0_TOP)/8_final.v,$(C0_SLICE)/8_final.v); \
	  exit $$status

floorplan-check-c0:
	$(call grade_require,$(C0_SLICE)/5_place.def $(C0_TOP)/5_place.def $(C0_SLICE)/9_views/tpe_slice.lef)
	status=0; \
	  $(call release13_floorplan,tpe_slice,$(C0_SLICE)/5_place.def) || status=1; \
	  $(call release13_floorplan,tpe_top,$(C0_TOP)/5_place.def,$(C0_SLICE)/9_views/tpe_slice.lef) || status=1; \
	  exit $$status

power-ratio-c0: $(call flat_inputs,$(FLAT_C0_DIR)) c0-sources
	$(call release13_power_ratio,$(FLAT_C0_DIR),constraints/tpe_top_c0.sdc,$(C0_SRC)/rtl,$(C0_SRC)/tb,$(C0_CHECKS_DIR)/power)

spare-power-c0: power-ratio-c0
	$(call release13_spare_power,$(FLAT_C0_DIR),constraints/tpe_top_c0.sdc,$(C0_CHECKS_DIR)/power)

C0_TOP_SIGNOFF_RUN ?= $(BUILD_DIR)/signoff/tpe_top_c0
C0_SLICE_SIGNOFF_RUN ?= $(BUILD_DIR)/signoff/tpe_slice_c0

ir-drop-c0:
	$(PYTHON) tests/check_ir_sum.py --top $(C0_TOP_SIGNOFF_RUN) --slice $(C0_SLICE_SIGNOFF_RUN)

spare-check-c0:
	$(call grade_require,$(foreach level,$(C0_LEVELS),$(addprefix $(BUILD_DIR)/$(level)/,8_final.def 8_final.v 5_spare.json)))
	mkdir -p $(C0_CHECKS_DIR)
	status=0; \
	  PLATFORM_DIR=$(PLATFORM_DIR) $(PYTHON) tests/check_spares.py $(C0_SLICE)/8_final.def $(C0_SLICE)/8_final.v \
	    $(C0_SLICE)/5_spare.json --json $(C0_CHECKS_DIR)/spares-tpe_slice_c0.json || status=1; \
	  PLATFORM_DIR=$(PLATFORM_DIR) $(PYTHON) tests/check_spares.py $(C0_TOP)/8_final.def $(C0_TOP)/8_final.v \
	    $(C0_TOP)/5_spare.json --json $(C0_CHECKS_DIR)/spares-tpe_top_c0.json || status=1; \
	  exit $$status

# shift-mode hold from scan_en and the reset pins into each domain that they reach, on the flat
# netlists at the fast corner. C0's constraints must check every group.
# $(1): folder of the flat sessions, $(2): constraints, $(3): report, $(4): 1 when every group must be checked
shift_hold = CORNER=fast FLAT=$(1) SDC=$(2) REPORT=$(3) REQUIRE_CHECKED=$(4) THREADS=$(THREADS) \
  LIBS='$(grade_flat_libs_fast)' $(RUN_LAYOUT) flow/shift_hold.tcl > $(basename $(3)).log 2>&1 || { cat $(3); exit 1; }; cat $(3)

shift-hold-c0 shift-hold-released: private THREADS = $(FLAT_THREADS)
shift-hold-c0: $(call flat_inputs,$(FLAT_C0_DIR)) flow/shift_hold.tcl
	$(call shift_hold,$(FLAT_C0_DIR),constraints/tpe_top_c0.sdc,$(FLAT_C0_DIR)/shift_hold.rpt,1)

# the released tops' constraints on C0's flat netlists, to show which of these paths they check
shift-hold-released: $(call flat_inputs,$(FLAT_C0_DIR)) flow/shift_hold.tcl
	$(foreach level,tpe_top tpe_top_1ghz tpe_top_b0 tpe_top_b1, \
	  $(call shift_hold,$(FLAT_C0_DIR),constraints/$(level).sdc,$(FLAT_C0_DIR)/shift_hold_$(level).rpt,0);)

c0_checks = $(addprefix $(FLAT_C0_DIR)/,tpe_top.v tpe_top.odb tpe_slice.v tpe_slice.spef) cells-check-c0 \
  floorplan-check-c0 scan-shift-tpe_slice_c0 scan-shift-tpe_top_c0 reset-x-tpe_top_c0 reset-x-tpe_top_c0-netlist \
  reset-x-tpe_top_c0-final power-ratio-c0 spare-power-c0 bist-netlist-c0 bench-faults-c0 ir-drop-c0 spare-check-c0 shift-hold-c0 \
  own-checks-c0
