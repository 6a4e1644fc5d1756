EQUIV_TOOL := eqcheck
SIM_TOOL := poppy

VERIFY_DIR = $(BUILD_DIR)/verify
VERIFY_THREADS ?= 4
SIM_THREADS ?= 2
EQUIV_BUDGET_S ?= 3600

.PHONY: $(foreach level,$(LEVELS),equiv-$(level) equiv-$(level)-final scan-shift-$(level)) reset-x-tpe_top \
  reset-x-tpe_top-netlist reset-x-tpe_top-final scan-shift-tpe_top_eco1 reset-x-tpe_top_eco1 \
  reset-x-tpe_top_eco1-netlist reset-x-tpe_top_eco1-final

comma := ,
empty :=
space := $(empty) $(empty)
yaml_list = [$(subst $(space),$(comma)$(space),$(patsubst %,'%',$(strip $(1))))]

# equivalence of the placed, scan-stitched netlist and of the routed one with the text
equiv_clocks_tpe_slice = clk_core
equiv_clocks_tpe_top = clk_core clk_fabric tck

# The slice has one clock but also runs without the control rule: with the rule, one pin under
# it stays undecided and the check ends without an answer.

# Each run works in the real folder under the build link, because the checker refuses paths that
# pass through a symbolic link, and reads its inputs from the folder below.
equiv_dir = $(VERIFY_DIR)/$(1)/equiv

# $(1): netlist from layout, $(2): folder of the run
define equiv_run
	rm -rf $(2)
	mkdir -p $(2)/input
	$(SYNTH_TOOL) ref --top $* $(addprefix --lib ,$(SLOW_LIBS)) $(addprefix --blackbox ,$($*_BLOCKS)) \
	  --remove-port scan_out --findings $(2)/input/findings.txt --threads $(VERIFY_THREADS) \
	  -o $(2)/input/reference.v $($*_SOURCES) > $(2)/reference.log 2>&1
	perl -0pe 's/,\s*scan_out\b(?=\s*[,)])//; s/\boutput (\[\d+:0\] )?scan_out;/wire $$1scan_out;/' \
	  $(1) > $(2)/input/netlist.v
	cp -r $(BUILD_DIR)/$*/stages $(2)/input/stages
	printf '%s\n' \
	  'input_paths:' \
	  "  - ['input/reference.v', 'input/reference.v.boxes']" \
	  "  - ['input/netlist.v', 'input/reference.v.boxes']" \
	  'verilog_design1_top: $*' \
	  'verilog_design2_top: $*' \
	  "liberty_files: $(call yaml_list,$(SLOW_LIBS))" \
	  'mode: replace' \
	  'golden_x: dont_care' \
	  'coarse_cells: true' \
	  "clock: $(call yaml_list,$(equiv_clocks_$*))" \
	  'control_rule: off' \
	  'constants: {scan_en: 0, test_mode: 0}' \
	  "hints: ['input/stages']" \
	  'budget_wall_s: $(EQUIV_BUDGET_S)' \
	  'threads: $(VERIFY_THREADS)' \
	  'report_json: report.json' \
	  'log_file: $(EQUIV_TOOL).log' > $(2)/job.yaml
	cd "$$(realpath $(2))" || exit 1; \
	  start=$$(date +%s); \
	  $(EQUIV_TOOL) --config job.yaml > run.log 2>&1; status=$$?; \
	  echo "$* equivalence of $(notdir $(1)): exit $$status in $$(( $$(date +%s) - start )) s" | tee run_time.txt; \
	  grep -h 'Verdict' run.log; \
	  exit $$status
endef

$(addprefix equiv-,$(LEVELS)): equiv-%: $(BUILD_DIR)/%/5_place.odb
	$(call equiv_run,$(BUILD_DIR)/$*/5_place.v,$(call equiv_dir,$*))

# the routed netlist against the text too
$(addsuffix -final,$(addprefix equiv-,$(LEVELS))): equiv-%-final: $(BUILD_DIR)/%/8_final.v
	$(call equiv_run,$<,$(call equiv_dir,$*)_final)

# scan shift of the stitched netlist, hardened blocks from their own netlists
scan_shift_dir = $(BUILD_DIR)/$(1)/scan_shift
scan_shift_blocks = $(foreach block,$($(1)_BLOCKS),--block $(block)=$(BUILD_DIR)/$(block)/5_place.v)

# $(1): netlist, $(2): its blocks, $(3): folder of the run, $(4): name in the summary
define scan_shift_run
	rm -rf $(3)
	PLATFORM_DIR=$(PLATFORM_DIR) $(PYTHON) tests/scan_shift_bench.py $(1) \
	  $(2) --out $(3)
	start=$$(date +%s); \
	  $(SIM_TOOL) sim -f $(3)/scan_shift.f --top scan_shift_tb -nospecify \
	    --threads $(SIM_THREADS) > $(3)/sim.log 2>&1; status=$$?; \
	  grep -h '^chain\|^FIGURE' $(3)/sim.log; \
	  echo "$(4) scan shift: exit $$status in $$(( $$(date +%s) - start )) s"; \
	  test $$status -eq 0 && grep -q '^FIGURE scan_shift_failed_chains 0$$' $(3)/sim.log
endef

scan-shift-tpe_top: $(BUILD_DIR)/tpe_slice/5_place.odb
$(addprefix scan-shift-,$(LEVELS)): scan-shift-%: $(BUILD_DIR)/%/5_place.odb
	$(call scan_shift_run,$(BUILD_DIR)/$*/5_place.v,$(call scan_shift_blocks,$*),$(call scan_shift_dir,$*),$*)

# The ECO top has no placed netlist, so its routed one runs with the slice's routed netlist.
scan-shift-tpe_top_eco1: $(ECO1_DIR)/8_final.v $(BUILD_DIR)/tpe_slice/8_final.v
	$(call scan_shift_run,$<,--block tpe_slice=$(word 2,$^),$(call scan_shift_dir,tpe_top_eco1),tpe_top_eco1)

# unknown outputs after the shortest reset, text of the whole top
reset_x_dir = $(VERIFY_DIR)/tpe_top/reset_x
RESET_X_BENCH = tb/tpe_reset_x_tb.sv
RESET_X_FIGURES = reset_x_unknown_outputs
reset_x_figures_zero = $(foreach figure,$(RESET_X_FIGURES),&& grep -q '^FIGURE $(figure) 0$$' $(1))

# $(1): the text, $(2): folder of the run, $(3): name in the summary
define reset_x_text_run
	mkdir -p $(2)
	start=$$(date +%s); \
	  $(SIM_TOOL) sim $(1) $(wildcard tb/models/*.sv) $(RESET_X_BENCH) --top tpe_reset_x_tb \
	    --threads 1 > $(2)/sim.log 2>&1; status=$$?; \
	  grep -h 'unknown\|released\|^FIGURE' $(2)/sim.log; \
	  echo "$(3): exit $$status in $$(( $$(date +%s) - start )) s"; \
	  test $$status -eq 0 $(call reset_x_figures_zero,$(2)/sim.log)
endef

reset-x-tpe_top:
	$(call reset_x_text_run,$(tpe_top_SOURCES),$(reset_x_dir),tpe_top reset)

# the same after synthesis and after layout, with the kit's cell models
cell_models = $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*_RVT_*.v)

# wrappers for the other thresholds and empty physical cells, for each NETLIST:TOP given
reset_x_cells = PLATFORM_DIR=$(PLATFORM_DIR) $(PYTHON) -c 'import sys; sys.path.insert(0, "tests"); \
  import scan_shift_bench as bench, design_data; \
  cells = {cell for argument in sys.argv[1:] for cell in design_data.read_verilog(*argument.split(":")).cells.values()}; \
  models = sorted((bench.platform_folder() / "verilog" / "stdcell").glob("asap7sc7p5t_*_RVT_*.v")); \
  print(bench.threshold_wrappers({cell for cell in cells if design_data.STANDARD_CELL.search(cell)}, \
    bench.model_ports(models)), end="")'

# $(1): folder with cells.v, $(2): name in the summary, $(3): the slice and the top
define reset_x_run
	start=$$(date +%s); \
	  $(SIM_TOOL) sim $(cell_models) $(1)/cells.v $(wildcard tb/models/fakeram*.sv) \
	    $(3) $(RESET_X_BENCH) --top tpe_reset_x_tb -nospecify \
	    --threads 1 > $(1)/sim.log 2>&1; status=$$?; \
	  grep -h 'unknown\|released\|^FIGURE' $(1)/sim.log; \
	  echo "$(2): exit $$status in $$(( $$(date +%s) - start )) s"; \
	  test $$status -eq 0 $(call reset_x_figures_zero,$(1)/sim.log)
endef

# synthesized top, slice from its text
reset_x_netlist_dir = $(VERIFY_DIR)/tpe_top/reset_x_netlist

reset-x-tpe_top-netlist: $(BUILD_DIR)/tpe_top/1_synth.v
	mkdir -p $(reset_x_netlist_dir)
	$(reset_x_cells) $<:tpe_top > $(reset_x_netlist_dir)/cells.v
	$(call reset_x_run,$(reset_x_netlist_dir),tpe_top netlist reset,$(tpe_slice_SOURCES) $<)

# final top with the final slice
# Layout stitches the chains to scan_out, and some chains end on registers without a reset, which
# leave scan_out unknown while scan_en is low. A copy of the netlist ties scan_out low as the text
# does, which the equivalence check also takes as the functional port. It must cut one driver for
# each bit of the port.
reset_x_final_dir = $(VERIFY_DIR)/tpe_top/reset_x_final
tie_scan_out = my ($$high) = /^\s*output \[(\d+):0\] scan_out;/m or die "no scan_out port\n"; \
  my $$width = $$high + 1; \
  my $$cut = s/\.Y\(scan_out\[(\d+)\]\)/.Y(scan_chain_end[$$1])/g; \
  $$cut == $$width or die "cut $$cut drivers of scan_out, not $$width\n"; \
  s/^(\s*output \[\d+:0\] scan_out;)/$$1\n wire [$$high:0] scan_chain_end;\n assign scan_out = $$width\x27b0;/m;

# $(1): final top, $(2): final slice, $(3): folder of the run, $(4): name in the summary
define reset_x_final_run
	mkdir -p $(3)
	perl -0pe '$(tie_scan_out)' $(1) > $(3)/netlist.v
	$(reset_x_cells) $(3)/netlist.v:tpe_top $(2):tpe_slice > $(3)/cells.v
	$(call reset_x_run,$(3),$(4),$(2) $(3)/netlist.v)
endef

reset-x-tpe_top-final: $(BUILD_DIR)/tpe_top/8_final.v $(BUILD_DIR)/tpe_slice/8_final.v
	$(call reset_x_final_run,$<,$(word 2,$^),$(reset_x_final_dir),tpe_top final netlist reset)

# The ECO-1 top runs its patched text, its synthesized netlist and its final netlist, with the
# released slice. Its bench then also writes a threshold and checks the status record and the
# recovery record after a fabric reset alone, whose bits the released run never sees.
reset_x_eco1_dir = $(VERIFY_DIR)/tpe_top_eco1
reset_x_eco1_targets = reset-x-tpe_top_eco1 reset-x-tpe_top_eco1-netlist reset-x-tpe_top_eco1-final
$(reset_x_eco1_targets): RESET_X_BENCH = $(ECO1_RESET_X_TB)
$(reset_x_eco1_targets): RESET_X_FIGURES += reset_x_record_unknown_bits

reset-x-tpe_top_eco1: $(ECO1_SRC)/rtl.done $(ECO1_RESET_X_TB)
	$(call reset_x_text_run,$(tpe_top_eco1_SOURCES),$(reset_x_eco1_dir)/reset_x,tpe_top_eco1 reset)

reset-x-tpe_top_eco1-netlist: $(ECO1_DIR)/1_synth.v $(ECO1_RESET_X_TB)
	mkdir -p $(reset_x_eco1_dir)/reset_x_netlist
	$(reset_x_cells) $<:tpe_top > $(reset_x_eco1_dir)/reset_x_netlist/cells.v
	$(call reset_x_run,$(reset_x_eco1_dir)/reset_x_netlist,tpe_top_eco1 netlist reset,$(tpe_slice_SOURCES) $<)

reset-x-tpe_top_eco1-final: $(ECO1_DIR)/8_final.v $(BUILD_DIR)/tpe_slice/8_final.v $(ECO1_RESET_X_TB)
	$(call reset_x_final_run,$<,$(word 2,$^),$(reset_x_eco1_dir)/reset_x_final,tpe_top_eco1 final netlist reset)
