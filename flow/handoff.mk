# hand-off views of each level, collected from its final layout
HANDOFF_DIR = $(BUILD_DIR)/handoff
HANDOFF_WORK = $(BUILD_DIR)/handoff-work
HANDOFF_MODES = func shift bist
HANDOFF_CORNERS = slow typical fast

# Each delivered folder holds one design under its own name. The ECO-1 top is delivered as tpe_top
# from its own build folder, beside the released views of the slice. The 1 GHz grade's levels are
# delivered as tpe_slice and tpe_top from theirs, with the grade's constraints and views, and so are
# Release 1.3's B0 slice and top and B1 top, and Release 1.4's C0 slice and top.
HANDOFF_LEVELS = $(LEVELS) tpe_top_eco1 $(GRADE_LEVELS) $(B0_LEVELS) tpe_top_b1 $(C0_LEVELS)
handoff_design = $(or $(handoff_design_$(1)),$(1))
handoff_design_tpe_top_eco1 = tpe_top
handoff_design_tpe_slice_1ghz = tpe_slice
handoff_design_tpe_top_1ghz = tpe_top
handoff_design_tpe_slice_b0 = tpe_slice
handoff_design_tpe_top_b0 = tpe_top
handoff_design_tpe_top_b1 = tpe_top
handoff_design_tpe_slice_c0 = tpe_slice
handoff_design_tpe_top_c0 = tpe_top
handoff_name = $(call handoff_design,$*)

# the constraints and views that each level was laid out with
handoff_grade = $(filter $(1),$(GRADE_LEVELS) $(B0_LEVELS) tpe_top_b1 $(C0_LEVELS))
handoff_sdc = constraints/$(if $(call handoff_grade,$(1)),$(1),$(call handoff_design,$(1))).sdc
handoff_libs = $(if $(call handoff_grade,$(1)),$(GRADE_$(2)_LIBS),$($(2)_LIBS))
handoff_cell_lefs = $(if $(call handoff_grade,$(1)),$(GRADE_CELL_LEFS),$(CELL_LEFS))

handoff_files = $(1).gds $(1).lef $(1).v $(1).spef $(foreach corner,$(HANDOFF_CORNERS),$(1)_$(corner).lib) \
  $(foreach mode,$(HANDOFF_MODES),$(1)_$(mode).sdc)
handoff_block_lefs = $(foreach block,$($(1)_BLOCKS),$(HANDOFF_DIR)/$(block)/$(call handoff_design,$(block)).lef)
handoff_block_libs = $(foreach block,$($(1)_BLOCKS),$(HANDOFF_DIR)/$(block)/$(call handoff_design,$(block))_$(2).lib)

.PHONY: handoff handoff-check

handoff: $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_DIR)/$(level)/manifest.txt)

# The final files are read by their content and are no prerequisites, so that a hand-off never starts
# the layout. A level that is not built stops the hand-off at its first missing file.
handoff_finals = $(addprefix $(BUILD_DIR)/$(1)/,8_final.odb 8_final.v 8_final.gds)

$(foreach level,tpe_top tpe_top_1ghz tpe_top_b0 tpe_top_b1 tpe_top_c0,$(eval $(HANDOFF_WORK)/$(level)/inputs.hash: $(call handoff_block_lefs,$(level)) \
  $(foreach corner,$(HANDOFF_CORNERS),$(call handoff_block_libs,$(level),$(corner)))))

# $(1): the target that builds the level
define handoff_inputs_hash
	@mkdir -p $(@D)
	@md5sum $(call handoff_finals,$*) $(filter-out FORCE,$^) > $@.new || \
	  { rm -f $@.new; echo "hand-off of $*: the level is not built (make $(1))"; exit 1; }
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(HANDOFF_WORK)/%/inputs.hash: constraints/%.sdc flow/setup.tcl flow/corners.tcl flow/views.tcl \
  flow/handoff_sdc.tcl flow/handoff_figures.tcl FORCE
	$(call handoff_inputs_hash,$*-final)

# the ECO top has the released top's constraints
$(HANDOFF_WORK)/tpe_top_eco1/inputs.hash: $(HANDOFF_WORK)/%/inputs.hash: constraints/tpe_top.sdc flow/setup.tcl flow/corners.tcl flow/views.tcl \
  flow/handoff_sdc.tcl flow/handoff_figures.tcl $(call handoff_block_lefs,tpe_top_eco1) \
  $(foreach corner,$(HANDOFF_CORNERS),$(call handoff_block_libs,tpe_top_eco1,$(corner))) FORCE
	$(call handoff_inputs_hash,eco1-final)

handoff_env = LEVEL=$(handoff_name) PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) SDC=$(call handoff_sdc,$*)

# The flow's views script reads the final database through a link in the work folder and writes its
# 9_views there, which leaves the level's own views alone. One session a corner, as in the flow.
$(HANDOFF_WORK)/%/views.done: $(HANDOFF_WORK)/%/inputs.hash
	rm -rf $(@D)/9_views $(@D)/8_final.odb
	mkdir -p $(@D)/9_views
	ln -s $(abspath $(BUILD_DIR)/$*/8_final.odb) $(@D)/8_final.odb
	$(handoff_env) RESULTS=$(@D) SIGNOFF_MODE=func CORNER=fast \
	  LIBS='$(call handoff_libs,$*,FAST) $(call handoff_block_libs,$*,fast)' $(RUN_LAYOUT) flow/views.tcl > $(@D)/9_views/fast.log 2>&1
	$(handoff_env) RESULTS=$(@D) SIGNOFF_MODE=func CORNER=typical \
	  LIBS='$(call handoff_libs,$*,TYPICAL) $(call handoff_block_libs,$*,typical)' \
	  $(RUN_LAYOUT) flow/views.tcl > $(@D)/9_views/typical.log 2>&1
	$(handoff_env) RESULTS=$(@D) SIGNOFF_MODE=func CORNER=slow \
	  LIBS='$(call handoff_libs,$*,SLOW) $(call handoff_block_libs,$*,slow)' $(RUN_LAYOUT) flow/views.tcl > $(@D)/9_views/slow.log 2>&1
	touch $@

# Constraints of each mode as the timer holds them on the final layout, with the figures they give
# there. They wait for the views because make remade the second of two targets behind one hash on
# every run.
$(HANDOFF_WORK)/%/sdc.done: $(HANDOFF_WORK)/%/views.done
	rm -rf $(@D)/sdc
	mkdir -p $(@D)/sdc
	for mode in $(HANDOFF_MODES); do \
	  $(handoff_env) RESULTS=$(BUILD_DIR)/$* SIGNOFF_MODE=$$mode \
	    LIBS='$(call handoff_libs,$*,SLOW) $(call handoff_block_libs,$*,slow)' \
	    FAST_LIBS='$(call handoff_libs,$*,FAST) $(call handoff_block_libs,$*,fast)' \
	    HANDOFF_SDC=$(@D)/sdc/$(handoff_name)_$$mode.sdc FIGURES=$(@D)/sdc/reference_$$mode.rpt \
	    $(RUN_LAYOUT) flow/handoff_sdc.tcl > $(@D)/sdc/$$mode.log 2>&1 || exit 1; \
	done
	touch $@

# the delivered folder, written afresh with its manifest
$(HANDOFF_DIR)/%/manifest.txt: $(HANDOFF_WORK)/%/views.done $(HANDOFF_WORK)/%/sdc.done
	rm -rf $(@D)
	mkdir -p $(@D)
	cp -p $(BUILD_DIR)/$*/8_final.gds $(@D)/$(handoff_name).gds
	cp -p $(BUILD_DIR)/$*/8_final.v $(@D)/$(handoff_name).v
	cp -p $(addprefix $(HANDOFF_WORK)/$*/9_views/,$(handoff_name).lef $(handoff_name).spef \
	  $(foreach corner,$(HANDOFF_CORNERS),$(handoff_name)_$(corner).lib)) $(@D)
	cp -p $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_WORK)/$*/sdc/$(handoff_name)_$(mode).sdc) $(@D)
	cd $(@D) && for file in $(call handoff_files,$(handoff_name)); do \
	  echo "$$file $$(stat -c %s $$file) $$(sha256sum $$file | cut -d ' ' -f 1)"; \
	done > $(@F).new && mv $(@F).new $(@F)

$(foreach level,$(HANDOFF_LEVELS),$(eval \
  $(addprefix $(HANDOFF_DIR)/$(level)/,$(call handoff_files,$(call handoff_design,$(level)))): \
    $(HANDOFF_DIR)/$(level)/manifest.txt ;))

# read-back of each mode from the delivered files alone, in the flow's timer and in OpenROAD
# A hardened block is read by its delivered LEF and Liberty.
handoff_check_env = LEVEL=$(handoff_name) THREADS=$(THREADS) SIGNOFF_MODE=$$mode HANDOFF=$(HANDOFF_DIR)/$* \
  LIBS='$(call handoff_libs,$*,SLOW) $(call handoff_block_libs,$*,slow)' \
  FAST_LIBS='$(call handoff_libs,$*,FAST) $(call handoff_block_libs,$*,fast)' \
  TECH_LEF=$(TECH_LEF) CELL_LEFS='$(call handoff_cell_lefs,$*) $(call handoff_block_lefs,$*)'

$(HANDOFF_WORK)/%/readback.done: $(HANDOFF_DIR)/%/manifest.txt flow/handoff_check.tcl flow/handoff_figures.tcl
	rm -rf $(@D)/readback
	mkdir -p $(@D)/readback
	for mode in $(HANDOFF_MODES); do \
	  $(handoff_check_env) FIGURES=$(@D)/readback/layout_$$mode.rpt \
	    $(RUN_LAYOUT) flow/handoff_check.tcl > $(@D)/readback/layout_$$mode.log 2>&1 || exit 1; \
	  $(handoff_check_env) FIGURES=$(@D)/readback/open_$$mode.rpt \
	    $(RUN_VIEWER) flow/handoff_check.tcl > $(@D)/readback/open_$$mode.log 2>&1 || exit 1; \
	done
	touch $@

.PRECIOUS: $(HANDOFF_WORK)/%/inputs.hash $(HANDOFF_WORK)/%/views.done $(HANDOFF_WORK)/%/sdc.done \
  $(HANDOFF_WORK)/%/readback.done

# The ECO stage reports the released top's figures before its own, so the check reads the ECO top's
# final figures from the part of the log after the released fill went back.
handoff_flow_report = $(BUILD_DIR)/$(1)/8_final.log
handoff_flow_report_tpe_top_eco1 = $(HANDOFF_WORK)/tpe_top_eco1/final_figures.log

$(HANDOFF_WORK)/tpe_top_eco1/final_figures.log: $(HANDOFF_WORK)/tpe_top_eco1/readback.done
	awk '/^released fill cells removed:/ { found = 1 } found' $(BUILD_DIR)/tpe_top_eco1/8_final.log > $@.new
	@grep -q '^worst slack max' $@.new || \
	  { rm -f $@.new; echo "$(BUILD_DIR)/tpe_top_eco1/8_final.log: no final figures after the fill"; exit 1; }
	mv $@.new $@

handoff_block_netlists = $(foreach block,$($(1)_BLOCKS),--block $(call handoff_design,$(block))=$(HANDOFF_DIR)/$(block)/$(call handoff_design,$(block)).v)

handoff-check: $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_WORK)/$(level)/readback.done) \
  $(handoff_flow_report_tpe_top_eco1)
	status=0; \
	$(foreach level,$(HANDOFF_LEVELS),$(PYTHON) tests/check_handoff.py $(call handoff_design,$(level)) \
	  $(HANDOFF_DIR)/$(level) --flow-report $(or $(handoff_flow_report_$(level)),$(call handoff_flow_report,$(level))) \
	  --work $(HANDOFF_WORK)/$(level) --modes $(HANDOFF_MODES) $(call handoff_block_netlists,$(level)) || status=1;) \
	exit $$status

# the read-back of C0's two levels alone
.PHONY: handoff-check-c0
handoff-check-c0: $(foreach level,$(C0_LEVELS),$(HANDOFF_WORK)/$(level)/readback.done)
	status=0; \
	$(foreach level,$(C0_LEVELS),$(PYTHON) tests/check_handoff.py $(call handoff_design,$(level)) \
	  $(HANDOFF_DIR)/$(level) --flow-report $(call handoff_flow_report,$(level)) \
	  --work $(HANDOFF_WORK)/$(level) --modes $(HANDOFF_MODES) $(call handoff_block_netlists,$(level)) || status=1;) \
	exit $$status
