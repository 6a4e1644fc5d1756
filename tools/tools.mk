SYNTH_TOOL := gatesyn
LAYOUT_TOOL := laypnr
VIEWER_TOOL := openroad

# synthesis reads its inputs from the environment
RUN_SYNTHESIS = $(SYNTH_TOOL) tools/synth.tcl

# layout takes the stage script, the viewer a picture script
RUN_LAYOUT = $(LAYOUT_TOOL) -no_init -threads $(THREADS) -exit
RUN_VIEWER = QT_QPA_PLATFORM=offscreen $(VIEWER_TOOL) -no_init -no_splash -threads $(THREADS) -exit

# scan flops come from the layout's swap, never from synthesis
SYNTH_DONT_USE = $(DONT_USE) SDF*

# the GDS merge runs KLayout's Python module
RUN_GDS_MERGE = $(PYTHON_EXE)

# the power check's netlist runs go through a hook, and its analysis is a layout session
RUN_POWER_SIM = $(CURDIR)/tools/power_sim.sh
RUN_POWER_ANALYSIS = $(LAYOUT_TOOL) -no_init -threads 1 -exit

# commands and Python modules of make signoff and make own-checks
.PHONY: preflight
preflight:
	PYTHON='$(PYTHON)' PYTHON_EXE='$(PYTHON_EXE)' tools/preflight.sh $(SYNTH_TOOL) $(LAYOUT_TOOL) $(VIEWER_TOOL) \
	  $(SIM_TOOL) $(EQUIV_TOOL)
