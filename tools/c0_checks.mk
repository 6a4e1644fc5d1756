# simulator runs of Release 1.4's own checks on C0's levels, as Release 1.3's
C0_VERIFY_DIR = $(C0_CHECKS_DIR)/verify

.PHONY: scan-shift-tpe_slice_c0 scan-shift-tpe_top_c0 reset-x-tpe_top_c0 reset-x-tpe_top_c0-netlist \
  reset-x-tpe_top_c0-final bist-netlist-c0

$(eval $(call release13_scan_shift,tpe_slice_c0,$(C0_SLICE)/8_final.v,,$(C0_VERIFY_DIR)))
$(eval $(call release13_scan_shift,tpe_top_c0,$(C0_TOP)/8_final.v,$(C0_SLICE)/8_final.v,$(C0_VERIFY_DIR)))

# C0's text with B1's reset bench; the synthesized top's run takes C0's slice text
$(eval $(call release13_reset_x,tpe_top_c0,$(C0_SRC)/rtl.done,$(tpe_top_c0_SOURCES),$(ECO2_RESET_X_TB), \
  $(C0_TOP)/1_synth.v,$(C0_TOP)/8_final.v,$(C0_SLICE)/8_final.v,$(C0_VERIFY_DIR)/tpe_top_c0,$(tpe_slice_c0_SOURCES)))

bist-netlist-c0: private bist_netlist_dir = $(C0_VERIFY_DIR)/bist_netlist
bist-netlist-c0: private bist_netlists = $(C0_TOP)/8_final.v $(C0_SLICE)/8_final.v
bist-netlist-c0: private bist_period = +period_ns=$(RELEASE13_PERIOD_NS)

# The runs of C0's bench that plant an SRAM fault need the bench's own SRAM models, which the
# sign-off command's bench run replaces with the kit's, so they run here. A run passes only on its
# BENCH PASS line, since the bench reports its failures without an exit status.
C0_FAULT_RUNS = bist_tck_stop bist_repeat4
C0_FAULT_DIR = $(C0_VERIFY_DIR)/bench_faults

.PHONY: bench-faults-c0
bench-faults-c0: c0-sources
	rm -rf $(C0_FAULT_DIR)
	mkdir -p $(C0_FAULT_DIR)
	{ echo "+incdir+$(C0_SRC)/tb"; ls $(C0_SRC)/tb/models/*.sv; \
	  for file in $(tpe_top_c0_SOURCES); do echo $$file; done; echo $(C0_SRC)/tb/tpe_tb.sv; } > $(C0_FAULT_DIR)/files.f
	status=0; \
	  for run in $(C0_FAULT_RUNS); do \
	    $(SIM_TOOL) sim -f $(C0_FAULT_DIR)/files.f --top tpe_tb --seed 1 --threads 1 +test=$$run \
	      +period_ns=$(RELEASE13_PERIOD_NS) > $(C0_FAULT_DIR)/$$run.log 2>&1; \
	    grep -h '^bist\|^BENCH' $(C0_FAULT_DIR)/$$run.log; \
	    grep -q '^BENCH PASS' $(C0_FAULT_DIR)/$$run.log || { echo "FAIL $$run"; status=1; }; \
	  done; \
	  exit $$status

# The allocation figure of each release: C0's alloc_rate run on the RTL of Release 1.0 (900 MHz),
# of ECO-1 (Releases 1.1 and 1.2 and B0), of B1 and of C0. The earlier releases fail the run's bar
# by design, so only a missing figure fails here.
ALLOC_RATE_DIR = $(C0_CHECKS_DIR)/alloc_rate
alloc_rate_releases = release10:rtl:1.111 eco1:$(ECO1_SRC)/rtl:1.000 b1:$(B1_SRC)/rtl:1.000 c0:$(C0_SRC)/rtl:1.000

.PHONY: alloc-rate-releases
alloc-rate-releases: c0-sources eco1-sources b1-sources
	rm -rf $(ALLOC_RATE_DIR)
	mkdir -p $(ALLOC_RATE_DIR)
	status=0; \
	  for release in $(alloc_rate_releases); do \
	    name=$${release%%:*}; rest=$${release#*:}; text=$${rest%%:*}; period=$${rest#*:}; \
	    { echo "+incdir+$(C0_SRC)/tb"; ls $(C0_SRC)/tb/models/*.sv; \
	      for file in $(notdir $(tpe_top_c0_SOURCES)); do echo $$text/$$file; done; \
	      echo $(C0_SRC)/tb/tpe_tb.sv; } > $(ALLOC_RATE_DIR)/$$name.f; \
	    $(SIM_TOOL) sim -f $(ALLOC_RATE_DIR)/$$name.f --top tpe_tb --seed 1 --threads 1 +test=alloc_rate \
	      +period_ns=$$period > $(ALLOC_RATE_DIR)/$$name.log 2>&1; \
	    figure=$$(sed -n 's/^FIGURE alloc_per_kcycle //p' $(ALLOC_RATE_DIR)/$$name.log); \
	    unmaps=$$(sed -n 's/^alloc_rate: eight unmaps answered \([0-9]*\) cycles.*/\1/p' $(ALLOC_RATE_DIR)/$$name.log); \
	    echo "$$name at $$period ns: alloc_per_kcycle $${figure:-none}, eight unmaps in $${unmaps:-none} cycles"; \
	    test -n "$$figure" || status=1; \
	  done; \
	  exit $$status
