# B0: the 1 GHz part laid out again with spare cells. Its stages run the grade's scripts and
# settings, with a spare stage between placement and the clock tree, and take the grade's routed
# levels as the released pins.
B0_LEVELS = tpe_slice_b0 tpe_top_b0
tpe_slice_b0_MODULE = tpe_slice
tpe_top_b0_MODULE = tpe_top
tpe_slice_b0_SOURCES = $(tpe_slice_SOURCES)
tpe_top_b0_SOURCES = $(tpe_top_eco1_SOURCES)
tpe_slice_b0_RTL_DIR = $(RTL_DIR)
tpe_top_b0_RTL_DIR = $(ECO1_SRC)/rtl
tpe_top_b0_BLOCKS = tpe_slice_b0
tpe_slice_b0_RELEASED = $(BUILD_DIR)/tpe_slice_1ghz/8_final.def
tpe_top_b0_RELEASED = $(BUILD_DIR)/tpe_top_1ghz/8_final.def
tpe_top_b0_VT_STAGE = flow/grade_vt.tcl
tpe_slice_b0_IMAGE_RESOLUTION = 0.1
tpe_top_b0_IMAGE_RESOLUTION = 0.3

# B0's bench, the grade's with checks of its own (flow/b0_bench.mk)
B0_DIR = $(BUILD_DIR)/b0
B0_SRC = $(B0_DIR)/src

.PHONY: b0 $(foreach level,$(B0_LEVELS),$(foreach stage,synth place spare cts route final views image route-image,$(level)-$(stage)))
b0: tpe_slice_b0-views tpe_top_b0-final

define b0_rules
$(1)-synth: $$(BUILD_DIR)/$(1)/1_synth.v
$(1)-place: $$(BUILD_DIR)/$(1)/placed/5_place.odb
$(1)-spare: $$(BUILD_DIR)/$(1)/5_place.odb
$(1)-cts: $$(BUILD_DIR)/$(1)/6_cts.odb
$(1)-route: $$(BUILD_DIR)/$(1)/7_route.odb
$(1)-final: $$(BUILD_DIR)/$(1)/8_final.gds
$(1)-views: $$(BUILD_DIR)/$(1)/9_views.done
$(1)-image: $$(BUILD_DIR)/$(1)/5_place.png
$(1)-route-image: $$(BUILD_DIR)/$(1)/8_final.png

.PRECIOUS: $$(BUILD_DIR)/$(1)/%.hash $$(BUILD_DIR)/$(1)/%.odb $$(BUILD_DIR)/$(1)/placed/5_place.odb \
  $$(BUILD_DIR)/$(1)/1_synth.v $$(BUILD_DIR)/$(1)/8_final.def $$(BUILD_DIR)/$(1)/8_final.v $$(BUILD_DIR)/$(1)/8_final.gds \
  $$(BUILD_DIR)/$(1)/6_abstract.done $$(BUILD_DIR)/$(1)/9_views.done

# synthesis as for the grade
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

# floorplan, scan and grid with the grade's pins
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

# placement in a folder of its own, so that the spare stage's result is the placement that the
# clock tree and the block's abstract read
$$(BUILD_DIR)/$(1)/placed/5_place.hash: HASH_EXTRA = $$(grade_hash_extra)
$$(BUILD_DIR)/$(1)/placed/5_place.hash: $$(BUILD_DIR)/$(1)/4_pdn.odb constraints/$(1).sdc flow/setup.tcl flow/place.tcl \
  flow/$($(1)_MODULE)/place.tcl flow/$(1)/place.tcl FORCE
	$$(update_hash)
$$(BUILD_DIR)/$(1)/placed/5_place.odb: $$(BUILD_DIR)/$(1)/placed/5_place.hash
	ln -sf ../4_pdn.odb $$(@D)/4_pdn.odb
	LEVEL=$(1) $$(call grade_env,$(1)) RESULTS=$$(@D) $$(RUN_LAYOUT) flow/place.tcl > $$(@D)/5_place.log 2>&1

# spare clusters
$$(BUILD_DIR)/$(1)/5_spare.hash: HASH_EXTRA = $$(grade_hash_extra)
$$(BUILD_DIR)/$(1)/5_spare.hash: $$(BUILD_DIR)/$(1)/placed/5_place.odb constraints/$(1).sdc flow/spare.tcl flow/spare_plan.py \
  flow/$(1)/spare.tcl flow/tpe_top_b0/spare_cells.tcl FORCE
	$$(update_hash)
$$(BUILD_DIR)/$(1)/5_place.odb: $$(BUILD_DIR)/$(1)/5_spare.hash
	LEVEL=$(1) $$(call grade_env,$(1)) PLACED=$$(BUILD_DIR)/$(1)/placed/5_place.odb \
	  PYTHON=$$(PYTHON) $$(RUN_LAYOUT) flow/spare.tcl > $$(@D)/5_spare.log 2>&1
$$(BUILD_DIR)/$(1)/5_place.def $$(BUILD_DIR)/$(1)/5_spare.json: $$(BUILD_DIR)/$(1)/5_place.odb ;

# clock tree, routing and the last repairs with the grade's settings
$$(BUILD_DIR)/$(1)/6_cts.hash: HASH_EXTRA = $$(grade_hash_extra)
$$(BUILD_DIR)/$(1)/6_cts.hash: $$(BUILD_DIR)/$(1)/5_place.odb constraints/$(1).sdc flow/corners.tcl flow/cts.tcl flow/trunk.tcl \
  flow/$($(1)_MODULE)/cts.tcl flow/$(1)/cts.tcl flow/b0_repair.tcl FORCE
	$$(update_hash)
$$(BUILD_DIR)/$(1)/7_route.hash: HASH_EXTRA = $$(grade_hash_extra)
$$(BUILD_DIR)/$(1)/7_route.hash: $$(BUILD_DIR)/$(1)/6_cts.odb constraints/$(1).sdc flow/corners.tcl flow/route.tcl \
  flow/$($(1)_MODULE)/route.tcl flow/$(1)/route.tcl flow/b0_repair.tcl FORCE
	$$(update_hash)
$$(BUILD_DIR)/$(1)/7_eco.hash: HASH_EXTRA = $$(grade_hash_extra)
$$(BUILD_DIR)/$(1)/7_eco.hash: $$(BUILD_DIR)/$(1)/7_route.odb constraints/$(1).sdc flow/corners.tcl flow/eco.tcl \
  flow/$($(1)_MODULE)/route.tcl flow/$($(1)_MODULE)/eco.tcl flow/$(1)/route.tcl flow/$(1)/eco.tcl flow/b0_repair.tcl $$($(1)_VT_STAGE) FORCE
	$$(update_hash)
$$(BUILD_DIR)/$(1)/8_final.hash: HASH_EXTRA = $$(grade_hash_extra)
$$(BUILD_DIR)/$(1)/8_final.hash: $$(BUILD_DIR)/$(1)/7_eco.odb constraints/$(1).sdc flow/corners.tcl flow/finish.tcl \
  flow/$($(1)_MODULE)/finish.tcl flow/$(1)/finish.tcl FORCE
	$$(update_hash)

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

$(foreach level,$(B0_LEVELS),$(eval $(call b0_rules,$(level))))

# B0's slice views, named as the module
$(foreach suffix,lef spef slow.lib fast.lib typical.lib,$(eval \
  $(BUILD_DIR)/tpe_slice_b0/9_views/tpe_slice$(if $(filter %.lib,$(suffix)),_,.)$(suffix): $(BUILD_DIR)/tpe_slice_b0/9_views.done ;))
$(foreach suffix,lef slow.lib fast.lib typical.lib,$(eval \
  $(BUILD_DIR)/tpe_slice_b0/6_abstract/tpe_slice$(if $(filter %.lib,$(suffix)),_,.)$(suffix): $(BUILD_DIR)/tpe_slice_b0/6_abstract.done ;))

# ECO-1's patch mapped onto B0's top spares by count and place, the check of the spare mix
.PHONY: spare-dry-run
spare-dry-run:
	$(PYTHON) flow/spare_dry_run.py --patch $(ECO1_DIR)/7_patch.tcl --patched-def $(ECO1_DIR)/8_final.def \
	  --spares $(BUILD_DIR)/tpe_top_b0/5_spare.json --reach 50

# pictures of B0's levels with the spare clusters marked, and of B1 with its used spares and
# changed nets
SPARE_IMAGE_LABEL ?= $(shell git rev-parse --short HEAD)
define spare_picture
	mkdir -p $(BUILD_DIR)/images
	DEF=$(1)/8_final.def IMAGE=$(BUILD_DIR)/images/$(2).png TECH_LEF=$(TECH_LEF) \
	  CELL_LEFS='$(GRADE_CELL_LEFS) $(call grade_block_lefs,$(3))' IMAGE_RESOLUTION=$(4) \
	  $(RUN_VIEWER) flow/spare_image.tcl > $(BUILD_DIR)/images/$(2).log 2>&1
	$(PYTHON) flow/spare_overlay.py $(BUILD_DIR)/images/$(2).png --def $(1)/8_final.def \
	  --spares $(5) --level $(2) --label "$(SPARE_IMAGE_LABEL)" \
	  --out doc/images/$(2)_spares.png $(6)
endef

.PHONY: spare-images
spare-images:
	$(call spare_picture,$(BUILD_DIR)/tpe_top_b0,tpe_top_b0,tpe_top_b0,0.5,$(BUILD_DIR)/tpe_top_b0/5_spare.json)
	$(call spare_picture,$(BUILD_DIR)/tpe_top_b1,tpe_top_b1,tpe_top_b1,0.5,$(BUILD_DIR)/tpe_top_b0/5_spare.json,--patch $(BUILD_DIR)/tpe_top_b1/7_patch.json)
	$(call spare_picture,$(BUILD_DIR)/tpe_slice_b0,tpe_slice_b0,tpe_slice_b0,0.15,$(BUILD_DIR)/tpe_slice_b0/5_spare.json)
