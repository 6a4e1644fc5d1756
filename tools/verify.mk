EQUIV_TOOL := eqcheck
SIM_TOOL := poppy

VERIFY_DIR = $(BUILD_DIR)/verify
VERIFY_THREADS ?= 4
SIM_THREADS ?= 2
EQUIV_BUDGET_S ?= 3600

.PHONY: $(foreach level,$(LEVELS),equiv-$(level) scan-shift-$(level)) reset-x-tpe_top reset-x-tpe_top-netlist

comma := ,
empty :=
space := $(empty) $(empty)
yaml_list = [$(subst $(space),$(comma)$(space),$(patsubst %,'%',$(strip $(1))))]

# equivalence of the placed, scan-stitched netlist with the text
equiv_clocks_tpe_slice = clk_core
equiv_clocks_tpe_top = clk_core clk_fabric tck

# The slice has one clock but also runs without the control rule: with the rule, one pin under
# it stays undecided and the check ends without an answer.

# Each run works in the real folder under the build link, because the checker refuses paths that
# pass through a symbolic link, and reads its inputs from the folder below.
equiv_dir = $(VERIFY_DIR)/$(1)/equiv

$(addprefix equiv-,$(LEVELS)): equiv-%: $(BUILD_DIR)/%/5_place.odb
	rm -rf $(call equiv_dir,$*)
	mkdir -p $(call equiv_dir,$*)/input
	$(SYNTH_TOOL) ref --top $* $(addprefix --lib ,$(SLOW_LIBS)) $(addprefix --blackbox ,$($*_BLOCKS)) \
	  --remove-port scan_out --findings $(call equiv_dir,$*)/input/findings.txt --threads $(VERIFY_THREADS) \
	  -o $(call equiv_dir,$*)/input/reference.v $($*_SOURCES) > $(call equiv_dir,$*)/reference.log 2>&1
	perl -0pe 's/,\s*scan_out\b(?=\s*[,)])//; s/\boutput (\[\d+:0\] )?scan_out;/wire $$1scan_out;/' \
	  $(BUILD_DIR)/$*/5_place.v > $(call equiv_dir,$*)/input/netlist.v
	cp -r $(BUILD_DIR)/$*/stages $(call equiv_dir,$*)/input/stages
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
	  'log_file: $(EQUIV_TOOL).log' > $(call equiv_dir,$*)/job.yaml
	cd "$$(realpath $(call equiv_dir,$*))" || exit 1; \
	  start=$$(date +%s); \
	  $(EQUIV_TOOL) --config job.yaml > run.log 2>&1; status=$$?; \
	  echo "$* equivalence: exit $$status in $$(( $$(date +%s) - start )) s" | tee run_time.txt; \
	  grep -h 'Verdict' run.log; \
	  exit $$status

# scan shift of the stitched netlist, hardened blocks from their own netlists
scan_shift_dir = $(BUILD_DIR)/$(1)/scan_shift
scan_shift_blocks = $(foreach block,$($(1)_BLOCKS),--block $(block)=$(BUILD_DIR)/$(block)/5_place.v)

scan-shift-tpe_top: $(BUILD_DIR)/tpe_slice/5_place.odb
$(addprefix scan-shift-,$(LEVELS)): scan-shift-%: $(BUILD_DIR)/%/5_place.odb
	rm -rf $(call scan_shift_dir,$*)
	PLATFORM_DIR=$(PLATFORM_DIR) $(PYTHON) tests/scan_shift_bench.py $(BUILD_DIR)/$*/5_place.v \
	  $(call scan_shift_blocks,$*) --out $(call scan_shift_dir,$*)
	start=$$(date +%s); \
	  $(SIM_TOOL) sim -f $(call scan_shift_dir,$*)/scan_shift.f --top scan_shift_tb -nospecify \
	    --threads $(SIM_THREADS) > $(call scan_shift_dir,$*)/sim.log 2>&1; status=$$?; \
	  grep -h '^chain\|^FIGURE' $(call scan_shift_dir,$*)/sim.log; \
	  echo "$* scan shift: exit $$status in $$(( $$(date +%s) - start )) s"; \
	  test $$status -eq 0 && grep -q '^FIGURE scan_shift_failed_chains 0$$' $(call scan_shift_dir,$*)/sim.log

# unknown outputs after the shortest reset, text of the whole top
reset_x_dir = $(VERIFY_DIR)/tpe_top/reset_x

reset-x-tpe_top:
	mkdir -p $(reset_x_dir)
	start=$$(date +%s); \
	  $(SIM_TOOL) sim $(tpe_top_SOURCES) $(wildcard tb/models/*.sv) tb/tpe_reset_x_tb.sv --top tpe_reset_x_tb \
	    --threads 1 > $(reset_x_dir)/sim.log 2>&1; status=$$?; \
	  grep -h 'unknown\|released\|^FIGURE' $(reset_x_dir)/sim.log; \
	  echo "tpe_top reset: exit $$status in $$(( $$(date +%s) - start )) s"; \
	  test $$status -eq 0 && grep -q '^FIGURE reset_x_unknown_outputs 0$$' $(reset_x_dir)/sim.log

# the same after synthesis, with the slice from its text and the kit's cell models
reset_x_netlist_dir = $(VERIFY_DIR)/tpe_top/reset_x_netlist
cell_models = $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*_RVT_*.v)

reset-x-tpe_top-netlist: $(BUILD_DIR)/tpe_top/1_synth.v
	mkdir -p $(reset_x_netlist_dir)
	PLATFORM_DIR=$(PLATFORM_DIR) $(PYTHON) -c 'import sys; sys.path.insert(0, "tests"); \
	  import scan_shift_bench as bench, design_data; \
	  cells = set(design_data.read_verilog(sys.argv[1], "tpe_top").cells.values()); \
	  models = sorted((bench.platform_folder() / "verilog" / "stdcell").glob("asap7sc7p5t_*_RVT_*.v")); \
	  print(bench.threshold_wrappers({cell for cell in cells if design_data.STANDARD_CELL.search(cell)}, \
	    bench.model_ports(models)), end="")' $< > $(reset_x_netlist_dir)/cells.v
	start=$$(date +%s); \
	  $(SIM_TOOL) sim $(cell_models) $(reset_x_netlist_dir)/cells.v $(wildcard tb/models/fakeram*.sv) \
	    $(tpe_slice_SOURCES) $< tb/tpe_reset_x_tb.sv --top tpe_reset_x_tb -nospecify \
	    --threads 1 > $(reset_x_netlist_dir)/sim.log 2>&1; status=$$?; \
	  grep -h 'unknown\|released\|^FIGURE' $(reset_x_netlist_dir)/sim.log; \
	  echo "tpe_top netlist reset: exit $$status in $$(( $$(date +%s) - start )) s"; \
	  test $$status -eq 0 && grep -q '^FIGURE reset_x_unknown_outputs 0$$' $(reset_x_netlist_dir)/sim.log
