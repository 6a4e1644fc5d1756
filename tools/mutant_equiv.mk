# Equivalence of the lookup with an edited copy of its text, for the proof of the top's surviving
# mutant 22 (tests/test_mutant_proofs.py). The text is the reference; the copy is synthesized and
# proved against it. MASKED names the copy and EQUIV_OUT a fresh folder outside the build link,
# whose result.txt then reads "equal", "differs at PORT" or "no answer".
LOOKUP_EQUIV_SOURCES = rtl/tpe_pkg.sv rtl/tpe_clock_gate.sv rtl/tpe_sram_256x64.sv
LOOKUP_EQUIV_THREADS ?= 2
LOOKUP_EQUIV_BUDGET_S ?= 600

.PHONY: lookup-equiv
lookup-equiv:
	@test -n "$(MASKED)" && test -n "$(EQUIV_OUT)" || { echo "lookup-equiv: give MASKED and EQUIV_OUT"; exit 2; }
	rm -rf $(EQUIV_OUT)
	mkdir -p $(EQUIV_OUT)/input
	$(SYNTH_TOOL) ref --top tpe_lookup $(addprefix --lib ,$(SLOW_LIBS)) --threads $(LOOKUP_EQUIV_THREADS) \
	  --findings $(EQUIV_OUT)/input/findings.txt -o $(EQUIV_OUT)/input/reference.v \
	  $(LOOKUP_EQUIV_SOURCES) rtl/tpe_lookup.sv > $(EQUIV_OUT)/reference.log 2>&1
	$(SYNTH_TOOL) --top tpe_lookup $(addprefix --lib ,$(SLOW_LIBS)) --threads $(LOOKUP_EQUIV_THREADS) --same-polarity \
	  $(addprefix --dont-use ,$(SYNTH_DONT_USE)) --stages $(EQUIV_OUT)/input/stages -o $(EQUIV_OUT)/input/netlist.v \
	  $(LOOKUP_EQUIV_SOURCES) $(MASKED) > $(EQUIV_OUT)/synthesis.log 2>&1
	printf '%s\n' \
	  'input_paths:' \
	  "  - ['input/reference.v', 'input/reference.v.boxes']" \
	  "  - ['input/netlist.v', 'input/reference.v.boxes']" \
	  'verilog_design1_top: tpe_lookup' \
	  'verilog_design2_top: tpe_lookup' \
	  "liberty_files: $(call yaml_list,$(SLOW_LIBS))" \
	  'mode: replace' \
	  'golden_x: dont_care' \
	  'coarse_cells: true' \
	  "clock: ['clk']" \
	  'constants: {scan_en: 0}' \
	  "hints: ['input/stages']" \
	  'budget_wall_s: $(LOOKUP_EQUIV_BUDGET_S)' \
	  'threads: $(LOOKUP_EQUIV_THREADS)' \
	  'report_json: report.json' \
	  'log_file: $(EQUIV_TOOL).log' > $(EQUIV_OUT)/job.yaml
	cd "$$(realpath $(EQUIV_OUT))" || exit 2; \
	  $(EQUIV_TOOL) --config job.yaml > run.log 2>&1; status=$$?; \
	  grep -h 'Verdict' run.log; \
	  case $$status in \
	    0) echo equal > result.txt ;; \
	    1) port=$$(grep -o -m 1 'Found difference for PO: [^ ]*' run.log | sed 's/.*PO: //'); \
	       if [ -n "$$port" ]; then echo "differs at $$port" > result.txt; else echo "no answer" > result.txt; exit 2; fi ;; \
	    *) echo "no answer" > result.txt; exit 2 ;; \
	  esac
