# The 1 GHz grade: both levels laid out again from the same RTL, floorplan, pins and grid as the
# 900 MHz ones, with the core clock at 1.000 ns. Its stages run the same scripts with the grade's
# constraints, the SLVT views and the settings in flow/tpe_slice_1ghz and flow/tpe_top_1ghz.
GRADE_LEVELS = tpe_slice_1ghz tpe_top_1ghz
tpe_slice_1ghz_MODULE = tpe_slice
tpe_top_1ghz_MODULE = tpe_top
tpe_slice_1ghz_SOURCES = $(tpe_slice_SOURCES)
tpe_top_1ghz_SOURCES = $(tpe_top_eco1_SOURCES)
tpe_slice_1ghz_RTL_DIR = $(RTL_DIR)
tpe_top_1ghz_RTL_DIR = $(ECO1_SRC)/rtl
tpe_top_1ghz_BLOCKS = tpe_slice_1ghz
tpe_slice_1ghz_RELEASED = $(BUILD_DIR)/tpe_slice/8_final.def
tpe_top_1ghz_RELEASED = $(BUILD_DIR)/tpe_top/8_final.def

# the top's routed host paths ask for SLVT; the slice meets its clock without
tpe_top_1ghz_VT_STAGE = flow/grade_vt.tcl
tpe_slice_1ghz_IMAGE_RESOLUTION = 0.1
tpe_top_1ghz_IMAGE_RESOLUTION = 0.3

# SLVT joins the views of every stage after synthesis, which maps with RVT and LVT as released
GRADE_VT_FLAVORS = RVT LVT SLVT
GRADE_CELL_LEFS = $(foreach vt,$(GRADE_VT_FLAVORS),$(ASAP7_LEF_DIR)/asap7sc7p5t_28_$(subst VT,,$(vt))_1x_220121a.lef) \
                  $(foreach macro,$(MACROS),$(ASAP7_LEF_DIR)/$(macro).lef)
grade_corner_libs = $(foreach vt,$(GRADE_VT_FLAVORS), \
                $(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
                $(ASAP7_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
                $(ASAP7_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
                $(ASAP7_LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
                $(ASAP7_LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz) \
              $(foreach macro,$(MACROS),$(ASAP7_LIB_DIR)/$(macro).lib)
GRADE_SLOW_LIBS = $(call grade_corner_libs,SS)
GRADE_FAST_LIBS = $(call grade_corner_libs,FF)
GRADE_TYPICAL_LIBS = $(call grade_corner_libs,TT)
GRADE_ASAP7_GDS = $(foreach vt,$(GRADE_VT_FLAVORS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(subst VT,,$(vt))_220121a.gds)

# Repairs keep to RVT and LVT as released. SLVT comes in only at the grade's threshold stage, which
# swaps cells of the routed design that still miss setup.
GRADE_DONT_USE = $(DONT_USE) *_ASAP7_75t_SL
GRADE_VT_DONT_USE = $(DONT_USE)

grade_block_lefs = $(foreach block,$($(1)_BLOCKS),$(BUILD_DIR)/$(block)/$(BLOCK_VIEWS)/$($(block)_MODULE).lef)
grade_block_libs = $(foreach block,$($(1)_BLOCKS),$(BUILD_DIR)/$(block)/$(BLOCK_VIEWS)/$($(block)_MODULE)_$(2).lib)
grade_block_gds = $(foreach block,$($(1)_BLOCKS),$(BUILD_DIR)/$(block)/8_final.gds)

# CI synthesizes the grade's top before any grade slice exists, for the early check of its
# constraints, with GRADE_SYNTH_VIEWS empty: the slice is then a black box without timing.
GRADE_SYNTH_VIEWS ?= yes
grade_synth_block_libs = $(if $(GRADE_SYNTH_VIEWS),$(call grade_block_libs,$(1),slow))
grade_synth_block_lefs = $(if $(GRADE_SYNTH_VIEWS),$(call grade_block_lefs,$(1)))

# $(1): grade level. Stages that keep the released floorplan, scan and grid take the module's own
# settings; placement and after take the grade's, which read the module's and change a few.
grade_env = RESULTS=$(BUILD_DIR)/$(1) PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) \
  SDC=constraints/$(1).sdc SIGNOFF_MODE=func DONT_USE='$(GRADE_DONT_USE)' \
  TECH_LEF=$(TECH_LEF) CELL_LEFS='$(GRADE_CELL_LEFS) $(call grade_block_lefs,$(1))' \
  LIBS='$(GRADE_SLOW_LIBS) $(call grade_block_libs,$(1),slow)'
grade_corners_env = FAST_LIBS='$(GRADE_FAST_LIBS) $(call grade_block_libs,$(1),fast)'
grade_hash_extra = $(GRADE_SLOW_LIBS) $(GRADE_CELL_LEFS) $(GRADE_DONT_USE)

.PHONY: grade1ghz $(foreach level,$(GRADE_LEVELS),$(foreach stage,synth place cts route final views image route-image,$(level)-$(stage)))
grade1ghz: tpe_slice_1ghz-views tpe_top_1ghz-final

define grade_rules
$(1)-synth: $$(BUILD_DIR)/$(1)/1_synth.v
$(1)-place: $$(BUILD_DIR)/$(1)/5_place.odb
$(1)-cts: $$(BUILD_DIR)/$(1)/6_cts.odb
$(1)-route: $$(BUILD_DIR)/$(1)/7_route.odb
$(1)-final: $$(BUILD_DIR)/$(1)/8_final.gds
$(1)-views: $$(BUILD_DIR)/$(1)/9_views.done
$(1)-image: $$(BUILD_DIR)/$(1)/5_place.png
$(1)-route-image: $$(BUILD_DIR)/$(1)/8_final.png

.PRECIOUS: $$(BUILD_DIR)/$(1)/%.hash $$(BUILD_DIR)/$(1)/%.odb $$(BUILD_DIR)/$(1)/1_synth.v $$(BUILD_DIR)/$(1)/8_final.def \
  $$(BUILD_DIR)/$(1)/8_final.v $$(BUILD_DIR)/$(1)/8_final.gds $$(BUILD_DIR)/$(1)/6_abstract.done $$(BUILD_DIR)/$(1)/9_views.done

# synthesis as released, at the grade's clock
$$(BUILD_DIR)/$(1)/1_synth.hash: HASH_EXTRA = $$(SLOW_LIBS) $$(SYNTH_DONT_USE) $$($($(1)_MODULE)_KEEP)
$$(BUILD_DIR)/$(1)/1_synth.hash: $$($(1)_SOURCES) $$(call grade_synth_block_libs,$(1)) constraints/$(1).sdc tools/synth.tcl FORCE
	$$(update_hash)
$$(BUILD_DIR)/$(1)/1_synth.v: $$(BUILD_DIR)/$(1)/1_synth.hash
	rm -rf $$(@D)/stages
	SYNTH_TOP=$($(1)_MODULE) SYNTH_OUT=$$(@D) RTL_DIR=$$($(1)_RTL_DIR) THREADS=$$(THREADS) SIGNOFF_MODE=func \
	SYNTH_SOURCES='$$($(1)_SOURCES)' SYNTH_SDC=constraints/$(1).sdc \
	SYNTH_LIBS='$$(SLOW_LIBS) $$(call grade_synth_block_libs,$(1))' TECH_LEF=$$(TECH_LEF) \
	SYNTH_LEFS='$$(CELL_LEFS) $$(call grade_synth_block_lefs,$(1))' SYNTH_DONT_USE='$$(SYNTH_DONT_USE)' \
	SYNTH_BLACKBOX='$$($($(1)_MODULE)_BLOCKS)' SYNTH_KEEP='$$($($(1)_MODULE)_KEEP)' \
	$$(RUN_SYNTHESIS) > $$(@D)/1_synth.log 2>&1

# floorplan, scan and grid: the released scripts and settings, and the released pins
$$(BUILD_DIR)/$(1)/2_floorplan.hash: HASH_EXTRA = $$(grade_hash_extra)
$$(BUILD_DIR)/$(1)/2_floorplan.hash: $$(BUILD_DIR)/$(1)/1_synth.v $$(call grade_block_lefs,$(1)) constraints/$(1).sdc \
  flow/setup.tcl flow/floorplan.tcl flow/$($(1)_MODULE)/floorplan.tcl flow/grade_pins.tcl $$($(1)_RELEASED) FORCE
	$$(update_hash)
$$(BUILD_DIR)/$(1)/3_scan.hash: HASH_EXTRA = $$(grade_hash_extra)
$$(BUILD_DIR)/$(1)/3_scan.hash: $$(BUILD_DIR)/$(1)/2_floorplan.odb flow/setup.tcl flow/scan_swap.tcl FORCE
	$$(update_hash)
$$(BUILD_DIR)/$(1)/4_pdn.hash: HASH_EXTRA = $$(grade_hash_extra)
$$(BUILD_DIR)/$(1)/4_pdn.hash: $$(BUILD_DIR)/$(1)/3_scan.odb flow/setup.tcl flow/pdn.tcl flow/$($(1)_MODULE)/pdn.tcl \
  flow/grade_pins.tcl $$($(1)_RELEASED) FORCE
	$$(update_hash)
$$(BUILD_DIR)/$(1)/2_floorplan.odb: $$(BUILD_DIR)/$(1)/2_floorplan.hash
	LEVEL=$($(1)_MODULE) $$(call grade_env,$(1)) $$(RUN_LAYOUT) flow/floorplan.tcl > $$(@D)/2_floorplan.log 2>&1
	LEVEL=$($(1)_MODULE) $$(call grade_env,$(1)) RELEASED_DEF=$$($(1)_RELEASED) STAGE=2_floorplan \
	  $$(RUN_LAYOUT) flow/grade_pins.tcl > $$(@D)/2_floorplan.pins.log 2>&1
$$(BUILD_DIR)/$(1)/3_scan.odb: $$(BUILD_DIR)/$(1)/3_scan.hash
	LEVEL=$($(1)_MODULE) $$(call grade_env,$(1)) $$(RUN_LAYOUT) flow/scan_swap.tcl > $$(@D)/3_scan.log 2>&1
$$(BUILD_DIR)/$(1)/4_pdn.odb: $$(BUILD_DIR)/$(1)/4_pdn.hash
	LEVEL=$($(1)_MODULE) $$(call grade_env,$(1)) $$(RUN_LAYOUT) flow/pdn.tcl > $$(@D)/4_pdn.log 2>&1
	LEVEL=$($(1)_MODULE) $$(call grade_env,$(1)) RELEASED_DEF=$$($(1)_RELEASED) STAGE=4_pdn \
	  $$(RUN_LAYOUT) flow/grade_pins.tcl > $$(@D)/4_pdn.pins.log 2>&1

# placement, clock tree, routing and the last repairs with the grade's settings
$$(BUILD_DIR)/$(1)/5_place.hash: HASH_EXTRA = $$(grade_hash_extra)
$$(BUILD_DIR)/$(1)/5_place.hash: $$(BUILD_DIR)/$(1)/4_pdn.odb constraints/$(1).sdc flow/setup.tcl flow/place.tcl \
  flow/$($(1)_MODULE)/place.tcl flow/$(1)/place.tcl FORCE
	$$(update_hash)
$$(BUILD_DIR)/$(1)/6_cts.hash: HASH_EXTRA = $$(grade_hash_extra)
$$(BUILD_DIR)/$(1)/6_cts.hash: $$(BUILD_DIR)/$(1)/5_place.odb constraints/$(1).sdc flow/corners.tcl flow/cts.tcl flow/trunk.tcl \
  flow/$($(1)_MODULE)/cts.tcl flow/$(1)/cts.tcl FORCE
	$$(update_hash)
$$(BUILD_DIR)/$(1)/7_route.hash: HASH_EXTRA = $$(grade_hash_extra)
$$(BUILD_DIR)/$(1)/7_route.hash: $$(BUILD_DIR)/$(1)/6_cts.odb constraints/$(1).sdc flow/corners.tcl flow/route.tcl \
  flow/$($(1)_MODULE)/route.tcl flow/$(1)/route.tcl FORCE
	$$(update_hash)
$$(BUILD_DIR)/$(1)/7_eco.hash: HASH_EXTRA = $$(grade_hash_extra)
$$(BUILD_DIR)/$(1)/7_eco.hash: $$(BUILD_DIR)/$(1)/7_route.odb constraints/$(1).sdc flow/corners.tcl flow/eco.tcl \
  flow/$($(1)_MODULE)/route.tcl flow/$($(1)_MODULE)/eco.tcl flow/$(1)/route.tcl flow/$(1)/eco.tcl $$($(1)_VT_STAGE) FORCE
	$$(update_hash)
$$(BUILD_DIR)/$(1)/8_final.hash: HASH_EXTRA = $$(grade_hash_extra)
$$(BUILD_DIR)/$(1)/8_final.hash: $$(BUILD_DIR)/$(1)/7_eco.odb constraints/$(1).sdc flow/corners.tcl flow/finish.tcl \
  flow/$($(1)_MODULE)/finish.tcl flow/$(1)/finish.tcl FORCE
	$$(update_hash)

$$(BUILD_DIR)/$(1)/5_place.odb: $$(BUILD_DIR)/$(1)/5_place.hash
	LEVEL=$(1) $$(call grade_env,$(1)) $$(RUN_LAYOUT) flow/place.tcl > $$(@D)/5_place.log 2>&1
$$(BUILD_DIR)/$(1)/6_cts.odb: $$(BUILD_DIR)/$(1)/6_cts.hash
	LEVEL=$(1) $$(call grade_env,$(1)) $$(call grade_corners_env,$(1)) $$(RUN_LAYOUT) flow/cts.tcl > $$(@D)/6_cts.log 2>&1
$$(BUILD_DIR)/$(1)/7_route.odb: $$(BUILD_DIR)/$(1)/7_route.hash
	LEVEL=$(1) $$(call grade_env,$(1)) $$(call grade_corners_env,$(1)) $$(RUN_LAYOUT) flow/route.tcl > $$(@D)/7_route.log 2>&1
$$(BUILD_DIR)/$(1)/7_eco.odb: $$(BUILD_DIR)/$(1)/7_eco.hash
	LEVEL=$(1) $$(call grade_env,$(1)) $$(call grade_corners_env,$(1)) $$(RUN_LAYOUT) flow/eco.tcl > $$(@D)/7_eco.log 2>&1
	$$(if $$($(1)_VT_STAGE),LEVEL=$(1) $$(call grade_env,$(1)) $$(call grade_corners_env,$(1)) VT_DONT_USE='$$(GRADE_VT_DONT_USE)' \
	  $$(RUN_LAYOUT) $$($(1)_VT_STAGE) > $$(@D)/7_eco.vt.log 2>&1)
$$(BUILD_DIR)/$(1)/8_final.odb: $$(BUILD_DIR)/$(1)/8_final.hash
	LEVEL=$(1) $$(call grade_env,$(1)) $$(call grade_corners_env,$(1)) $$(RUN_LAYOUT) flow/finish.tcl > $$(@D)/8_final.log 2>&1
$$(BUILD_DIR)/$(1)/8_final.def $$(BUILD_DIR)/$(1)/8_final.v: $$(BUILD_DIR)/$(1)/8_final.odb ;

$$(BUILD_DIR)/$(1)/8_final.gds: $$(BUILD_DIR)/$(1)/8_final.def $$(call grade_block_gds,$(1)) flow/merge_gds.py
	LEVEL=$($(1)_MODULE) DEF=$$< GDS=$$@ LAYER_MAP=$$(PLATFORM_DIR)/KLayout/asap7.lyt TECH_LEF=$$(TECH_LEF) \
	CELL_LEFS='$$(GRADE_CELL_LEFS) $$(call grade_block_lefs,$(1))' GDS_FILES='$$(GRADE_ASAP7_GDS) $$(call grade_block_gds,$(1))' \
	GDS_ALLOW_EMPTY='fakeram' $$(RUN_GDS_MERGE) flow/merge_gds.py > $$(@D)/8_final.gds.log 2>&1

# views, one session for each corner
$$(BUILD_DIR)/$(1)/6_abstract.hash: HASH_EXTRA = $$(grade_hash_extra)
$$(BUILD_DIR)/$(1)/6_abstract.hash: $$(BUILD_DIR)/$(1)/5_place.odb constraints/$(1).sdc flow/setup.tcl flow/abstract.tcl FORCE
	$$(update_hash)
$$(BUILD_DIR)/$(1)/6_abstract.done: $$(BUILD_DIR)/$(1)/6_abstract.hash
	mkdir -p $$(BUILD_DIR)/$(1)/6_abstract
	LEVEL=$($(1)_MODULE) $$(call grade_env,$(1)) CORNER=fast LIBS='$$(GRADE_FAST_LIBS) $$(call grade_block_libs,$(1),fast)' \
	  $$(RUN_LAYOUT) flow/abstract.tcl > $$(BUILD_DIR)/$(1)/6_abstract/fast.log 2>&1
	LEVEL=$($(1)_MODULE) $$(call grade_env,$(1)) CORNER=typical LIBS='$$(GRADE_TYPICAL_LIBS) $$(call grade_block_libs,$(1),typical)' \
	  $$(RUN_LAYOUT) flow/abstract.tcl > $$(BUILD_DIR)/$(1)/6_abstract/typical.log 2>&1
	LEVEL=$($(1)_MODULE) $$(call grade_env,$(1)) CORNER=slow $$(RUN_LAYOUT) flow/abstract.tcl > $$(BUILD_DIR)/$(1)/6_abstract/slow.log 2>&1
	touch $$@
$$(BUILD_DIR)/$(1)/9_views.hash: HASH_EXTRA = $$(grade_hash_extra)
$$(BUILD_DIR)/$(1)/9_views.hash: $$(BUILD_DIR)/$(1)/8_final.odb constraints/$(1).sdc flow/setup.tcl flow/views.tcl FORCE
	$$(update_hash)
$$(BUILD_DIR)/$(1)/9_views.done: $$(BUILD_DIR)/$(1)/9_views.hash
	mkdir -p $$(BUILD_DIR)/$(1)/9_views
	LEVEL=$($(1)_MODULE) $$(call grade_env,$(1)) CORNER=fast LIBS='$$(GRADE_FAST_LIBS) $$(call grade_block_libs,$(1),fast)' \
	  $$(RUN_LAYOUT) flow/views.tcl > $$(BUILD_DIR)/$(1)/9_views/fast.log 2>&1
	LEVEL=$($(1)_MODULE) $$(call grade_env,$(1)) CORNER=typical LIBS='$$(GRADE_TYPICAL_LIBS) $$(call grade_block_libs,$(1),typical)' \
	  $$(RUN_LAYOUT) flow/views.tcl > $$(BUILD_DIR)/$(1)/9_views/typical.log 2>&1
	LEVEL=$($(1)_MODULE) $$(call grade_env,$(1)) CORNER=slow $$(RUN_LAYOUT) flow/views.tcl > $$(BUILD_DIR)/$(1)/9_views/slow.log 2>&1
	touch $$@

# pictures
$$(BUILD_DIR)/$(1)/5_place.png: $$(BUILD_DIR)/$(1)/5_place.odb flow/image.tcl
	LEVEL=$($(1)_MODULE) RESULTS=$$(BUILD_DIR)/$(1) TECH_LEF=$$(TECH_LEF) CELL_LEFS='$$(GRADE_CELL_LEFS) $$(call grade_block_lefs,$(1))' \
	IMAGE_RESOLUTION=$$($(1)_IMAGE_RESOLUTION) $$(RUN_VIEWER) flow/image.tcl > $$(@D)/5_place.image.log 2>&1
$$(BUILD_DIR)/$(1)/8_final.png: $$(BUILD_DIR)/$(1)/8_final.def flow/image.tcl
	LEVEL=$($(1)_MODULE) RESULTS=$$(BUILD_DIR)/$(1) TECH_LEF=$$(TECH_LEF) CELL_LEFS='$$(GRADE_CELL_LEFS) $$(call grade_block_lefs,$(1))' \
	IMAGE_RESOLUTION=$$($(1)_IMAGE_RESOLUTION) IMAGE_STAGE=8_final $$(RUN_VIEWER) flow/image.tcl > $$(@D)/8_final.image.log 2>&1
endef

$(foreach level,$(GRADE_LEVELS),$(eval $(call grade_rules,$(level))))

# the grade's slice views, named as the module
$(foreach suffix,lef spef slow.lib fast.lib typical.lib,$(eval \
  $(BUILD_DIR)/tpe_slice_1ghz/9_views/tpe_slice$(if $(filter %.lib,$(suffix)),_,.)$(suffix): $(BUILD_DIR)/tpe_slice_1ghz/9_views.done ;))
$(foreach suffix,lef slow.lib fast.lib typical.lib,$(eval \
  $(BUILD_DIR)/tpe_slice_1ghz/6_abstract/tpe_slice$(if $(filter %.lib,$(suffix)),_,.)$(suffix): $(BUILD_DIR)/tpe_slice_1ghz/6_abstract.done ;))
