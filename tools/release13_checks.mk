# simulator runs of Release 1.3's own checks, on the levels' netlists where they stand
B0_VERIFY_DIR = $(B0_CHECKS_DIR)/verify
B1_VERIFY_DIR = $(B1_CHECKS_DIR)/verify

.PHONY: scan-shift-tpe_slice_b0 scan-shift-tpe_top_b0 scan-shift-tpe_top_b1 reset-x-tpe_top_b0 \
  reset-x-tpe_top_b0-netlist reset-x-tpe_top_b0-final reset-x-tpe_top_b1 reset-x-tpe_top_b1-netlist \
  reset-x-tpe_top_b1-final bist-netlist-b0 bist-netlist-b1

# scan shift of every chain on the final netlists, B0's spare flops among them
# $(1): level, $(2): its final netlist, $(3): final netlist of its slice, for a top, $(4): folder of the runs
define release13_scan_shift
scan-shift-$(1):
	$$(call grade_require,$(2) $(3))
	$$(call scan_shift_run,$(2),$(if $(3),--block tpe_slice=$(3)),$(4)/$(1)/scan_shift,$(1))
endef

$(eval $(call release13_scan_shift,tpe_slice_b0,$(B0_SLICE)/8_final.v,,$(B0_VERIFY_DIR)))
$(eval $(call release13_scan_shift,tpe_top_b0,$(B0_TOP)/8_final.v,$(B0_SLICE)/8_final.v,$(B0_VERIFY_DIR)))
$(eval $(call release13_scan_shift,tpe_top_b1,$(B1_TOP)/8_final.v,$(B0_SLICE)/8_final.v,$(B1_VERIFY_DIR)))

# four-state reset runs of a top's text, synthesized and final netlists, each with its slice
# $(1): level, $(2): the text's copy, done when made, $(3): the text, $(4): reset bench, $(5): synthesized
# netlist, $(6): final netlist, $(7): final netlist of the slice, $(8): folder of the runs, $(9): text of the slice
define release13_reset_x
reset-x-$(1) reset-x-$(1)-netlist reset-x-$(1)-final: RESET_X_BENCH = $(4)
reset-x-$(1) reset-x-$(1)-netlist reset-x-$(1)-final: RESET_X_FIGURES += reset_x_record_unknown_bits

reset-x-$(1): $(2) $(4)
	$$(call reset_x_text_run,$(3),$(8)/reset_x,$(1) reset)

reset-x-$(1)-netlist: $(4)
	$$(call grade_require,$(5))
	mkdir -p $(8)/reset_x_netlist
	$$(reset_x_cells) $(5):tpe_top > $(8)/reset_x_netlist/cells.v
	$$(call reset_x_run,$(8)/reset_x_netlist,$(1) netlist reset,$(9) $(5))

reset-x-$(1)-final: $(4)
	$$(call grade_require,$(6) $(7))
	$$(call reset_x_final_run,$(6),$(7),$(8)/reset_x_final,$(1) final netlist reset)
endef

# B0's top has the ECO-1 text and bench, as the grade; B1's has ECO-2's on them
$(eval $(call release13_reset_x,tpe_top_b0,$(ECO1_SRC)/rtl.done,$(tpe_top_b0_SOURCES),$(ECO1_RESET_X_TB), \
  $(B0_TOP)/1_synth.v,$(B0_TOP)/8_final.v,$(B0_SLICE)/8_final.v,$(B0_VERIFY_DIR)/tpe_top_b0,$(tpe_slice_b0_SOURCES)))
$(eval $(call release13_reset_x,tpe_top_b1,$(B1_SRC)/rtl.done,$(tpe_top_b1_SOURCES),$(ECO2_RESET_X_TB), \
  $(B1_TOP)/1_synth.v,$(B1_TOP)/8_final.v,$(B0_SLICE)/8_final.v,$(B1_VERIFY_DIR)/tpe_top_b1,$(tpe_slice_b0_SOURCES)))

# memory BIST through the TAP on the final netlists, the core clock at 1.000 ns
bist-netlist-b0: private bist_netlist_dir = $(B0_VERIFY_DIR)/bist_netlist
bist-netlist-b0: private bist_netlists = $(B0_TOP)/8_final.v $(B0_SLICE)/8_final.v
bist-netlist-b1: private bist_netlist_dir = $(B1_VERIFY_DIR)/bist_netlist
bist-netlist-b1: private bist_netlists = $(B1_TOP)/8_final.v $(B0_SLICE)/8_final.v
bist-netlist-b0 bist-netlist-b1: private bist_period = +period_ns=$(RELEASE13_PERIOD_NS)

# $(1): run, clean or fault, $(2): its name in the summary, $(3): its plusargs, $(4): lines of the log shown
define release13_bist_run
$(call bist_simulate,$(1),$(bist_period) $(3)); status=$$?; \
  echo "$(2): exit $$status, $$(cat $(bist_netlist_dir)/$(1)/time.txt)"; \
  grep -h '$(4)' $(bist_netlist_dir)/$(1)/sim.log; \
  grep -q '^core clock period $(RELEASE13_PERIOD_PS) ps$$' $(bist_netlist_dir)/$(1)/sim.log || \
    { echo "FAIL the run did not take the core period of $(RELEASE13_PERIOD_PS) ps"; failed=1; }
endef

bist-netlist-b0 bist-netlist-b1 bist-netlist-c0:
	$(call grade_require,$(bist_netlists))
	rm -rf $(bist_netlist_dir)
	mkdir -p $(bist_netlist_dir)/clean $(bist_netlist_dir)/fault
	PLATFORM_DIR=$(PLATFORM_DIR) $(PYTHON) tests/bist/bist_netlist.py --top $(word 1,$(bist_netlists)) \
	  --slice $(word 2,$(bist_netlists)) --out $(bist_netlist_dir) > $(bist_netlist_dir)/generate.log 2>&1 || \
	  { cat $(bist_netlist_dir)/generate.log; exit 1; }
	failed=0; \
	  $(call release13_bist_run,clean,run 1$(comma) no fault,,^core clock\|^BIST run\|^slice\|^FIGURE); \
	  $(PYTHON) tests/bist/check_bist_log.py $(bist_netlist_dir)/clean/sim.log --exit-status $$status || failed=1; \
	  $(call release13_bist_run,fault,run 2$(comma) planted fault,$(bist_fault_plusargs),^core clock\|^planted\|^BIST run\|^slice\|^FIGURE); \
	  $(PYTHON) tests/bist/check_bist_log.py $(bist_netlist_dir)/fault/sim.log --exit-status $$status \
	    --fault $(BIST_FAULT_SLICE):$(BIST_FAULT_MEMORY) || failed=1; \
	  exit $$failed
