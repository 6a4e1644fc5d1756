BUILD_DIR ?= build
RTL_DIR ?= rtl
THREADS ?= 8
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

# kit views
ASAP7_LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
ASAP7_LEF_DIR = $(PLATFORM_DIR)/lef
VT_FLAVORS = RVT LVT
MACROS = fakeram_256x64 fakeram7_256x32
TECH_LEF = $(ASAP7_LEF_DIR)/asap7_tech_1x_201209.lef
CELL_LEFS = $(foreach vt,$(VT_FLAVORS),$(ASAP7_LEF_DIR)/asap7sc7p5t_28_$(subst VT,,$(vt))_1x_220121a.lef) \
            $(foreach macro,$(MACROS),$(ASAP7_LEF_DIR)/$(macro).lef)
corner_libs = $(foreach vt,$(VT_FLAVORS), \
                $(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
                $(ASAP7_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
                $(ASAP7_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
                $(ASAP7_LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
                $(ASAP7_LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz) \
              $(foreach macro,$(MACROS),$(ASAP7_LIB_DIR)/$(macro).lib)
SLOW_LIBS = $(call corner_libs,SS)
FAST_LIBS = $(call corner_libs,FF)
TYPICAL_LIBS = $(call corner_libs,TT)

# flops without a scan twin, latches, and the thin cells that crowd the pins
DONT_USE = DFFHQx4* DFFLQx4* DFFASRHQN* DHL* DLL* *x1p*_ASAP7* *xp*_ASAP7*

# sources of each level, in the order of its design file
PYTHON ?= python3
design_files = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json)
tpe_slice_SOURCES ?= $(call design_files,tpe_slice)
tpe_top_SOURCES ?= $(call design_files,tpe_top)

# hardened blocks of each level
tpe_top_BLOCKS = tpe_slice

# modules that synthesis keeps apart
tpe_top_KEEP = tpe_reset_mux

# microns per pixel of the layout pictures
tpe_slice_IMAGE_RESOLUTION = 0.1
tpe_top_IMAGE_RESOLUTION = 0.3
# The top reads the views of the routed block. BLOCK_VIEWS=6_abstract places it on the placed
# block's abstract instead, for an early start and in CI.
BLOCK_VIEWS ?= 9_views
block_lefs = $(foreach block,$($(1)_BLOCKS),$(BUILD_DIR)/$(block)/$(BLOCK_VIEWS)/$(block).lef)
block_libs = $(foreach block,$($(1)_BLOCKS),$(BUILD_DIR)/$(block)/$(BLOCK_VIEWS)/$(block)_$(2).lib)

LAYOUT_ENV = LEVEL=$* RESULTS=$(BUILD_DIR)/$* PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) \
             SDC=constraints/$*.sdc SIGNOFF_MODE=func DONT_USE='$(DONT_USE)' \
             TECH_LEF=$(TECH_LEF) CELL_LEFS='$(CELL_LEFS) $(call block_lefs,$*)' \
             LIBS='$(SLOW_LIBS) $(call block_libs,$*,slow)'

STAGES = synth floorplan scan pdn place abstract cts route eco final views
LEVELS = tpe_slice tpe_top

# hashes and checkpoints are kept, though they look like intermediate files to make
.PRECIOUS: $(foreach stage,1_synth 2_floorplan 3_scan 4_pdn 5_place 6_abstract 6_cts 7_route 7_eco 8_final 9_views,$(BUILD_DIR)/%/$(stage).hash) \
  $(BUILD_DIR)/%/1_synth.v $(foreach stage,2_floorplan 3_scan 4_pdn 5_place 6_cts 7_route 7_eco 8_final,$(BUILD_DIR)/%/$(stage).odb) \
  $(BUILD_DIR)/%/6_abstract.done $(BUILD_DIR)/%/8_final.def $(BUILD_DIR)/%/8_final.v $(BUILD_DIR)/%/8_final.gds \
  $(BUILD_DIR)/%/9_views.done
.DELETE_ON_ERROR:

.PHONY: $(foreach level,$(LEVELS),$(foreach stage,$(STAGES) image route-image,$(level)-$(stage))) FORCE
FORCE:

$(foreach level,$(LEVELS),$(eval $(level)-synth: $(BUILD_DIR)/$(level)/1_synth.v))
$(foreach level,$(LEVELS),$(eval $(level)-floorplan: $(BUILD_DIR)/$(level)/2_floorplan.odb))
$(foreach level,$(LEVELS),$(eval $(level)-scan: $(BUILD_DIR)/$(level)/3_scan.odb))
$(foreach level,$(LEVELS),$(eval $(level)-pdn: $(BUILD_DIR)/$(level)/4_pdn.odb))
$(foreach level,$(LEVELS),$(eval $(level)-place: $(BUILD_DIR)/$(level)/5_place.odb))
$(foreach level,$(LEVELS),$(eval $(level)-abstract: $(BUILD_DIR)/$(level)/6_abstract.done))
$(foreach level,$(LEVELS),$(eval $(level)-image: $(BUILD_DIR)/$(level)/5_place.png))
$(foreach level,$(LEVELS),$(eval $(level)-cts: $(BUILD_DIR)/$(level)/6_cts.odb))
$(foreach level,$(LEVELS),$(eval $(level)-route: $(BUILD_DIR)/$(level)/7_route.odb))
$(foreach level,$(LEVELS),$(eval $(level)-eco: $(BUILD_DIR)/$(level)/7_eco.odb))
$(foreach level,$(LEVELS),$(eval $(level)-final: $(BUILD_DIR)/$(level)/8_final.gds))
$(foreach level,$(LEVELS),$(eval $(level)-views: $(BUILD_DIR)/$(level)/9_views.done))
$(foreach level,$(LEVELS),$(eval $(level)-route-image: $(BUILD_DIR)/$(level)/8_final.png))

# A stage reruns when the content of its inputs changes. Each hash file is rewritten only when
# the sums differ, so make sees a new date on it only then.
define update_hash
	@mkdir -p $(@D)
	@md5sum $(filter-out FORCE,$^) > $@.new
	@echo '$(HASH_EXTRA)' | md5sum >> $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# views and settings that every stage reads
$(BUILD_DIR)/%.hash: HASH_EXTRA = $(SLOW_LIBS) $(CELL_LEFS) $(DONT_USE)

# synthesis
$(foreach level,$(LEVELS),$(eval $(BUILD_DIR)/$(level)/1_synth.hash: $($(level)_SOURCES)))
$(BUILD_DIR)/tpe_top/1_synth.hash: $(call block_libs,tpe_top,slow)
$(BUILD_DIR)/%/1_synth.hash: HASH_EXTRA = $(SLOW_LIBS) $(SYNTH_DONT_USE) $($*_KEEP)
$(BUILD_DIR)/%/1_synth.hash: constraints/%.sdc tools/synth.tcl FORCE
	$(update_hash)

$(BUILD_DIR)/%/1_synth.v: $(BUILD_DIR)/%/1_synth.hash
	rm -rf $(@D)/stages
	SYNTH_TOP=$* SYNTH_OUT=$(@D) RTL_DIR=$(RTL_DIR) THREADS=$(THREADS) SIGNOFF_MODE=func \
	SYNTH_SOURCES='$($*_SOURCES)' SYNTH_SDC=constraints/$*.sdc \
	SYNTH_LIBS='$(SLOW_LIBS) $(call block_libs,$*,slow)' TECH_LEF=$(TECH_LEF) \
	SYNTH_LEFS='$(CELL_LEFS) $(call block_lefs,$*)' SYNTH_DONT_USE='$(SYNTH_DONT_USE)' \
	SYNTH_BLACKBOX='$($*_BLOCKS)' SYNTH_KEEP='$($*_KEEP)' \
	$(RUN_SYNTHESIS) > $(@D)/1_synth.log 2>&1

# layout stages, each from the checkpoint of the one before
$(BUILD_DIR)/tpe_top/2_floorplan.hash: $(call block_lefs,tpe_top)
$(BUILD_DIR)/%/2_floorplan.hash: $(BUILD_DIR)/%/1_synth.v constraints/%.sdc flow/setup.tcl flow/floorplan.tcl flow/%/floorplan.tcl FORCE
	$(update_hash)
$(BUILD_DIR)/%/3_scan.hash: $(BUILD_DIR)/%/2_floorplan.odb flow/setup.tcl flow/scan_swap.tcl FORCE
	$(update_hash)
$(BUILD_DIR)/%/4_pdn.hash: $(BUILD_DIR)/%/3_scan.odb flow/setup.tcl flow/pdn.tcl flow/%/pdn.tcl FORCE
	$(update_hash)
$(BUILD_DIR)/%/5_place.hash: $(BUILD_DIR)/%/4_pdn.odb constraints/%.sdc flow/setup.tcl flow/place.tcl flow/%/place.tcl FORCE
	$(update_hash)
$(BUILD_DIR)/%/6_abstract.hash: $(BUILD_DIR)/%/5_place.odb constraints/%.sdc flow/setup.tcl flow/abstract.tcl FORCE
	$(update_hash)

$(BUILD_DIR)/%/2_floorplan.odb: $(BUILD_DIR)/%/2_floorplan.hash
	$(LAYOUT_ENV) $(RUN_LAYOUT) flow/floorplan.tcl > $(@D)/2_floorplan.log 2>&1

$(BUILD_DIR)/%/3_scan.odb: $(BUILD_DIR)/%/3_scan.hash
	$(LAYOUT_ENV) $(RUN_LAYOUT) flow/scan_swap.tcl > $(@D)/3_scan.log 2>&1

$(BUILD_DIR)/%/4_pdn.odb: $(BUILD_DIR)/%/4_pdn.hash
	$(LAYOUT_ENV) $(RUN_LAYOUT) flow/pdn.tcl > $(@D)/4_pdn.log 2>&1

$(BUILD_DIR)/%/5_place.odb: $(BUILD_DIR)/%/5_place.hash
	$(LAYOUT_ENV) $(RUN_LAYOUT) flow/place.tcl > $(@D)/5_place.log 2>&1

# one session for each corner, so every view keeps its own corner's delays
$(BUILD_DIR)/%/6_abstract.done: $(BUILD_DIR)/%/6_abstract.hash
	mkdir -p $(BUILD_DIR)/$*/6_abstract
	$(LAYOUT_ENV) CORNER=fast LIBS='$(FAST_LIBS) $(call block_libs,$*,fast)' \
	  $(RUN_LAYOUT) flow/abstract.tcl > $(BUILD_DIR)/$*/6_abstract/fast.log 2>&1
	$(LAYOUT_ENV) CORNER=typical LIBS='$(TYPICAL_LIBS) $(call block_libs,$*,typical)' \
	  $(RUN_LAYOUT) flow/abstract.tcl > $(BUILD_DIR)/$*/6_abstract/typical.log 2>&1
	$(LAYOUT_ENV) CORNER=slow $(RUN_LAYOUT) flow/abstract.tcl > $(BUILD_DIR)/$*/6_abstract/slow.log 2>&1
	touch $@

$(foreach level,$(LEVELS),$(eval \
  $(BUILD_DIR)/$(level)/6_abstract/$(level).lef $(foreach corner,slow fast typical,$(BUILD_DIR)/$(level)/6_abstract/$(level)_$(corner).lib): \
    $(BUILD_DIR)/$(level)/6_abstract.done ;))

# picture of the placed layout
$(BUILD_DIR)/%/5_place.png: $(BUILD_DIR)/%/5_place.odb flow/image.tcl
	LEVEL=$* RESULTS=$(BUILD_DIR)/$* TECH_LEF=$(TECH_LEF) CELL_LEFS='$(CELL_LEFS) $(call block_lefs,$*)' \
	IMAGE_RESOLUTION=$($*_IMAGE_RESOLUTION) \
	$(RUN_VIEWER) flow/image.tcl > $(@D)/5_place.image.log 2>&1

# clock tree, routing and the final layout, timed at the slow and fast corners
LAYOUT_CORNERS_ENV = FAST_LIBS='$(FAST_LIBS) $(call block_libs,$*,fast)'

$(BUILD_DIR)/%/6_cts.hash: $(BUILD_DIR)/%/5_place.odb constraints/%.sdc flow/corners.tcl flow/cts.tcl flow/trunk.tcl flow/%/cts.tcl FORCE
	$(update_hash)
$(BUILD_DIR)/%/7_route.hash: $(BUILD_DIR)/%/6_cts.odb constraints/%.sdc flow/corners.tcl flow/route.tcl flow/%/route.tcl FORCE
	$(update_hash)
$(BUILD_DIR)/%/7_eco.hash: $(BUILD_DIR)/%/7_route.odb constraints/%.sdc flow/corners.tcl flow/eco.tcl flow/%/route.tcl flow/%/eco.tcl FORCE
	$(update_hash)
$(BUILD_DIR)/%/8_final.hash: $(BUILD_DIR)/%/7_eco.odb constraints/%.sdc flow/corners.tcl flow/finish.tcl flow/%/finish.tcl FORCE
	$(update_hash)

$(BUILD_DIR)/%/6_cts.odb: $(BUILD_DIR)/%/6_cts.hash
	$(LAYOUT_ENV) $(LAYOUT_CORNERS_ENV) $(RUN_LAYOUT) flow/cts.tcl > $(@D)/6_cts.log 2>&1

$(BUILD_DIR)/%/7_route.odb: $(BUILD_DIR)/%/7_route.hash
	$(LAYOUT_ENV) $(LAYOUT_CORNERS_ENV) $(RUN_LAYOUT) flow/route.tcl > $(@D)/7_route.log 2>&1

# last repairs on the extracted routes
$(BUILD_DIR)/%/7_eco.odb: $(BUILD_DIR)/%/7_eco.hash
	$(LAYOUT_ENV) $(LAYOUT_CORNERS_ENV) $(RUN_LAYOUT) flow/eco.tcl > $(@D)/7_eco.log 2>&1

$(BUILD_DIR)/%/8_final.odb: $(BUILD_DIR)/%/8_final.hash
	$(LAYOUT_ENV) $(LAYOUT_CORNERS_ENV) $(RUN_LAYOUT) flow/finish.tcl > $(@D)/8_final.log 2>&1

$(BUILD_DIR)/%/8_final.def $(BUILD_DIR)/%/8_final.v: $(BUILD_DIR)/%/8_final.odb ;

# GDS of the final layout: the platform's cells and every hardened block as instances
ASAP7_GDS = $(foreach vt,$(VT_FLAVORS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(subst VT,,$(vt))_220121a.gds)
block_gds = $(foreach block,$($(1)_BLOCKS),$(BUILD_DIR)/$(block)/8_final.gds)
$(BUILD_DIR)/tpe_top/8_final.gds: $(call block_gds,tpe_top)
$(BUILD_DIR)/%/8_final.gds: $(BUILD_DIR)/%/8_final.def flow/merge_gds.py
	LEVEL=$* DEF=$< GDS=$@ LAYER_MAP=$(PLATFORM_DIR)/KLayout/asap7.lyt TECH_LEF=$(TECH_LEF) \
	CELL_LEFS='$(CELL_LEFS) $(call block_lefs,$*)' GDS_FILES='$(ASAP7_GDS) $(call block_gds,$*)' \
	GDS_ALLOW_EMPTY='fakeram' $(RUN_GDS_MERGE) flow/merge_gds.py > $(@D)/8_final.gds.log 2>&1

# views of the routed block, one session for each corner
$(BUILD_DIR)/%/9_views.hash: $(BUILD_DIR)/%/8_final.odb constraints/%.sdc flow/setup.tcl flow/views.tcl FORCE
	$(update_hash)

$(BUILD_DIR)/%/9_views.done: $(BUILD_DIR)/%/9_views.hash
	mkdir -p $(BUILD_DIR)/$*/9_views
	$(LAYOUT_ENV) CORNER=fast LIBS='$(FAST_LIBS) $(call block_libs,$*,fast)' \
	  $(RUN_LAYOUT) flow/views.tcl > $(BUILD_DIR)/$*/9_views/fast.log 2>&1
	$(LAYOUT_ENV) CORNER=typical LIBS='$(TYPICAL_LIBS) $(call block_libs,$*,typical)' \
	  $(RUN_LAYOUT) flow/views.tcl > $(BUILD_DIR)/$*/9_views/typical.log 2>&1
	$(LAYOUT_ENV) CORNER=slow $(RUN_LAYOUT) flow/views.tcl > $(BUILD_DIR)/$*/9_views/slow.log 2>&1
	touch $@

$(foreach level,$(LEVELS),$(eval \
  $(BUILD_DIR)/$(level)/9_views/$(level).lef $(BUILD_DIR)/$(level)/9_views/$(level).spef $(foreach corner,slow fast typical,$(BUILD_DIR)/$(level)/9_views/$(level)_$(corner).lib): \
    $(BUILD_DIR)/$(level)/9_views.done ;))

# picture of the routed layout
$(BUILD_DIR)/%/8_final.png: $(BUILD_DIR)/%/8_final.def flow/image.tcl
	LEVEL=$* RESULTS=$(BUILD_DIR)/$* TECH_LEF=$(TECH_LEF) CELL_LEFS='$(CELL_LEFS) $(call block_lefs,$*)' \
	IMAGE_RESOLUTION=$($*_IMAGE_RESOLUTION) IMAGE_STAGE=8_final \
	$(RUN_VIEWER) flow/image.tcl > $(@D)/8_final.image.log 2>&1

# flat timing of both levels
# The final netlists and parasitics are copied first, so that a rerun of either level's layout
# leaves the sessions with one consistent set. Each corner is timed in a session of its own.
FLAT_DIR = $(BUILD_DIR)/flat
FLAT_THREADS ?= 2
flat_libs_slow = $(SLOW_LIBS)
flat_libs_fast = $(FAST_LIBS)
flat_inputs = $(addprefix $(1)/,tpe_top.v tpe_slice.v tpe_top.spef tpe_slice.spef)

.PHONY: flat-timing flat-clock-tree

# $(1): folder of the flat sessions, $(2): build folder of the top
define flat_rules
$(1)/tpe_top.spef: private THREADS = $$(FLAT_THREADS)
$(1)/%/timing.rpt $(1)/%/clock_arrivals.rpt: private THREADS = $$(FLAT_THREADS)

$(1)/tpe_top.v: $(2)/8_final.v
	mkdir -p $$(@D)
	cp -p $$< $$@
$(1)/tpe_slice.v: $$(BUILD_DIR)/tpe_slice/8_final.v
	mkdir -p $$(@D)
	cp -p $$< $$@
$(1)/tpe_top.odb: $(2)/8_final.odb
	mkdir -p $$(@D)
	cp -p $$< $$@
$(1)/tpe_slice.spef: $$(BUILD_DIR)/tpe_slice/9_views/tpe_slice.spef
	mkdir -p $$(@D)
	cp -p $$< $$@

$(1)/tpe_top.spef: $(1)/tpe_top.odb flow/flat_extract.tcl
	PLATFORM_DIR=$$(PLATFORM_DIR) THREADS=$$(THREADS) ODB=$$< SPEF=$$@ \
	  $$(RUN_LAYOUT) flow/flat_extract.tcl > $(1)/extract.log 2>&1

$(1)/%/timing.rpt $(1)/%/clock_arrivals.rpt: $(call flat_inputs,$(1)) constraints/tpe_top.sdc flow/flat_timing.tcl flow/flat_clock.tcl
	mkdir -p $(1)/$$*
	CORNER=$$* FLAT=$(1) SDC=constraints/tpe_top.sdc SIGNOFF_MODE=func THREADS=$$(THREADS) \
	  LIBS='$$(flat_libs_$$*)' $$(RUN_LAYOUT) flow/flat_timing.tcl > $(1)/$$*/timing.log 2>&1
endef

$(eval $(call flat_rules,$(FLAT_DIR),$(BUILD_DIR)/tpe_top))

flat-timing: $(FLAT_DIR)/slow/timing.rpt $(FLAT_DIR)/fast/timing.rpt
	$(PYTHON) tests/check_flat_timing.py $^

flat-clock-tree: $(FLAT_DIR)/slow/clock_arrivals.rpt
	$(PYTHON) tests/check_clock_tree.py $<
