.PHONY: bist-netlist bist-netlist-eco1

# memory BIST through the TAP on the final netlists of both levels
bist_netlist_dir = $(VERIFY_DIR)/tpe_top/bist_netlist
bist_netlists = $(BUILD_DIR)/tpe_top/8_final.v $(BUILD_DIR)/tpe_slice/8_final.v

BIST_REPEAT ?= 1
BIST_FAULT_SLICE ?= 5
BIST_FAULT_MEMORY ?= bitmap2
BIST_FAULT_ROW ?= 147
BIST_FAULT_BIT ?= 37
BIST_FAULT_VALUE ?= 1

bist_fault_plusargs = +fault_slice=$(BIST_FAULT_SLICE) +fault_memory=$(BIST_FAULT_MEMORY) +fault_row=$(BIST_FAULT_ROW) \
  +fault_bit=$(BIST_FAULT_BIT) +fault_value=$(BIST_FAULT_VALUE)

# Flops and latches start unknown. BIST_START=random:SEED, 0 or 1 starts them known instead, which
# a netlist from before the TAP's reset by five TMS samples needs, because there its gates keep
# an unknown state.
BIST_START ?=
bist_simulate = /usr/bin/time -f '%e s, %M kB' -o $(bist_netlist_dir)/$(1)/time.txt \
  $(SIM_TOOL) sim -f $(bist_netlist_dir)/bist_netlist.f --top bist_netlist_tb -nospecify \
  $(if $(BIST_START),-initreg $(BIST_START)) --threads $(SIM_THREADS) +repeat=$(BIST_REPEAT) $(2) \
  > $(bist_netlist_dir)/$(1)/sim.log 2>&1

# the ECO-1 top with the released slice
bist-netlist-eco1: private bist_netlist_dir = $(VERIFY_DIR)/tpe_top_eco1/bist_netlist
bist-netlist-eco1: private bist_netlists = $(ECO1_DIR)/8_final.v $(BUILD_DIR)/tpe_slice/8_final.v

# The final netlists are read where they stand and are no prerequisites, so that make never
# rebuilds the layout for this check.
bist-netlist bist-netlist-eco1:
	@for netlist in $(bist_netlists); do \
	  test -f $$netlist || { echo "FAIL $$netlist does not exist"; exit 1; }; \
	done
	rm -rf $(bist_netlist_dir)
	mkdir -p $(bist_netlist_dir)/clean $(bist_netlist_dir)/fault
	PLATFORM_DIR=$(PLATFORM_DIR) $(PYTHON) tests/bist/bist_netlist.py --top $(word 1,$(bist_netlists)) \
	  --slice $(word 2,$(bist_netlists)) --out $(bist_netlist_dir) > $(bist_netlist_dir)/generate.log 2>&1 || \
	  { cat $(bist_netlist_dir)/generate.log; exit 1; }
	failed=0; \
	  $(call bist_simulate,clean,); status=$$?; \
	  echo "run 1, no fault: exit $$status, $$(cat $(bist_netlist_dir)/clean/time.txt)"; \
	  grep -h '^BIST run\|^slice\|^FIGURE' $(bist_netlist_dir)/clean/sim.log; \
	  $(PYTHON) tests/bist/check_bist_log.py $(bist_netlist_dir)/clean/sim.log --exit-status $$status || failed=1; \
	  $(call bist_simulate,fault,$(bist_fault_plusargs)); status=$$?; \
	  echo "run 2, planted fault: exit $$status, $$(cat $(bist_netlist_dir)/fault/time.txt)"; \
	  grep -h '^planted\|^BIST run\|^slice\|^FIGURE' $(bist_netlist_dir)/fault/sim.log; \
	  $(PYTHON) tests/bist/check_bist_log.py $(bist_netlist_dir)/fault/sim.log --exit-status $$status \
	    --fault $(BIST_FAULT_SLICE):$(BIST_FAULT_MEMORY) || failed=1; \
	  exit $$failed
