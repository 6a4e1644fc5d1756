# simulator runs of the 1 GHz grade's own checks, on the grade's netlists where they stand
GRADE1GHZ_VERIFY_DIR = $(GRADE1GHZ_CHECKS_DIR)/verify

.PHONY: scan-shift-tpe_slice_1ghz scan-shift-tpe_top_1ghz reset-x-tpe_top_1ghz reset-x-tpe_top_1ghz-netlist \
  reset-x-tpe_top_1ghz-final bist-netlist-1ghz

# scan shift of every chain on the final netlists, as for the ECO top
scan-shift-tpe_slice_1ghz:
	$(call grade_require,$(GRADE1GHZ_SLICE)/8_final.v)
	$(call scan_shift_run,$(GRADE1GHZ_SLICE)/8_final.v,,$(GRADE1GHZ_VERIFY_DIR)/tpe_slice_1ghz/scan_shift,tpe_slice_1ghz)

scan-shift-tpe_top_1ghz:
	$(call grade_require,$(GRADE1GHZ_TOP)/8_final.v $(GRADE1GHZ_SLICE)/8_final.v)
	$(call scan_shift_run,$(GRADE1GHZ_TOP)/8_final.v,--block tpe_slice=$(GRADE1GHZ_SLICE)/8_final.v,$(GRADE1GHZ_VERIFY_DIR)/tpe_top_1ghz/scan_shift,tpe_top_1ghz)

# four-state reset runs of the grade top's text, synthesized and final netlists, with the ECO-1
# reset bench
reset_x_1ghz_dir = $(GRADE1GHZ_VERIFY_DIR)/tpe_top_1ghz
reset_x_1ghz_targets = reset-x-tpe_top_1ghz reset-x-tpe_top_1ghz-netlist reset-x-tpe_top_1ghz-final
$(reset_x_1ghz_targets): RESET_X_BENCH = $(ECO1_RESET_X_TB)
$(reset_x_1ghz_targets): RESET_X_FIGURES += reset_x_record_unknown_bits

reset-x-tpe_top_1ghz: $(ECO1_SRC)/rtl.done $(ECO1_RESET_X_TB)
	$(call reset_x_text_run,$(tpe_top_1ghz_SOURCES),$(reset_x_1ghz_dir)/reset_x,tpe_top_1ghz reset)

reset-x-tpe_top_1ghz-netlist: $(ECO1_RESET_X_TB)
	$(call grade_require,$(GRADE1GHZ_TOP)/1_synth.v)
	mkdir -p $(reset_x_1ghz_dir)/reset_x_netlist
	$(reset_x_cells) $(GRADE1GHZ_TOP)/1_synth.v:tpe_top > $(reset_x_1ghz_dir)/reset_x_netlist/cells.v
	$(call reset_x_run,$(reset_x_1ghz_dir)/reset_x_netlist,tpe_top_1ghz netlist reset,$(tpe_slice_1ghz_SOURCES) $(GRADE1GHZ_TOP)/1_synth.v)

reset-x-tpe_top_1ghz-final: $(ECO1_RESET_X_TB)
	$(call grade_require,$(GRADE1GHZ_TOP)/8_final.v $(GRADE1GHZ_SLICE)/8_final.v)
	$(call reset_x_final_run,$(GRADE1GHZ_TOP)/8_final.v,$(GRADE1GHZ_SLICE)/8_final.v,$(reset_x_1ghz_dir)/reset_x_final,tpe_top_1ghz final netlist reset)

# memory BIST through the TAP on the grade's final netlists, the core clock at the grade's period
bist-netlist-1ghz: private bist_netlist_dir = $(GRADE1GHZ_VERIFY_DIR)/bist_netlist
bist-netlist-1ghz: private bist_netlists = $(GRADE1GHZ_TOP)/8_final.v $(GRADE1GHZ_SLICE)/8_final.v
bist-netlist-1ghz: private bist_period = +period_ns=$(GRADE1GHZ_PERIOD_NS)

bist-netlist-1ghz:
	$(call grade_require,$(bist_netlists))
	rm -rf $(bist_netlist_dir)
	mkdir -p $(bist_netlist_dir)/clean $(bist_netlist_dir)/fault
	PLATFORM_DIR=$(PLATFORM_DIR) $(PYTHON) tests/bist/bist_netlist.py --top $(word 1,$(bist_netlists)) \
	  --slice $(word 2,$(bist_netlists)) --out $(bist_netlist_dir) > $(bist_netlist_dir)/generate.log 2>&1 || \
	  { cat $(bist_netlist_dir)/generate.log; exit 1; }
	failed=0; \
	  $(call bist_simulate,clean,$(bist_period)); status=$$?; \
	  echo "run 1, no fault: exit $$status, $$(cat $(bist_netlist_dir)/clean/time.txt)"; \
	  grep -h '^core clock\|^BIST run\|^slice\|^FIGURE' $(bist_netlist_dir)/clean/sim.log; \
	  grep -q '^core clock period $(GRADE1GHZ_PERIOD_PS) ps$$' $(bist_netlist_dir)/clean/sim.log || \
	    { echo "FAIL the run did not take the core period of $(GRADE1GHZ_PERIOD_PS) ps"; failed=1; }; \
	  $(PYTHON) tests/bist/check_bist_log.py $(bist_netlist_dir)/clean/sim.log --exit-status $$status || failed=1; \
	  $(call bist_simulate,fault,$(bist_period) $(bist_fault_plusargs)); status=$$?; \
	  echo "run 2, planted fault: exit $$status, $$(cat $(bist_netlist_dir)/fault/time.txt)"; \
	  grep -h '^core clock\|^planted\|^BIST run\|^slice\|^FIGURE' $(bist_netlist_dir)/fault/sim.log; \
	  grep -q '^core clock period $(GRADE1GHZ_PERIOD_PS) ps$$' $(bist_netlist_dir)/fault/sim.log || \
	    { echo "FAIL the run did not take the core period of $(GRADE1GHZ_PERIOD_PS) ps"; failed=1; }; \
	  $(PYTHON) tests/bist/check_bist_log.py $(bist_netlist_dir)/fault/sim.log --exit-status $$status \
	    --fault $(BIST_FAULT_SLICE):$(BIST_FAULT_MEMORY) || failed=1; \
	  exit $$failed
