# C0: a new base-layer stepping of the 1 GHz part with B1's function and three repairs, the replay
# engine's rate, BIST status after a run with tck stopped, and shift-mode hold checks. Its RTL is
# B1's with C0's patch, and both levels are laid out from synthesis with B0's stages, settings and
# spare cells, as a drop-in for B1.
C0_LEVELS = tpe_slice_c0 tpe_top_c0
C0_DIR = $(BUILD_DIR)/tpe_top_c0
C0_SRC = $(C0_DIR)/src
C0_RTL_PATCH ?= c0/rtl.patch
C0_TB_PATCH ?= c0/tb.patch
tpe_slice_c0_MODULE = tpe_slice
tpe_top_c0_MODULE = tpe_top
tpe_slice_c0_SOURCES = $(patsubst rtl/%,$(C0_SRC)/rtl/%,$(tpe_slice_SOURCES))
tpe_top_c0_SOURCES = $(patsubst rtl/%,$(C0_SRC)/rtl/%,$(tpe_top_SOURCES))
tpe_slice_c0_RTL_DIR = $(C0_SRC)/rtl
tpe_top_c0_RTL_DIR = $(C0_SRC)/rtl
tpe_top_c0_BLOCKS = tpe_slice_c0
tpe_slice_c0_RELEASED = $(BUILD_DIR)/tpe_slice_1ghz/8_final.def
tpe_top_c0_RELEASED = $(BUILD_DIR)/tpe_top_1ghz/8_final.def
tpe_top_c0_VT_STAGE = flow/grade_vt.tcl
tpe_slice_c0_IMAGE_RESOLUTION = 0.1
tpe_top_c0_IMAGE_RESOLUTION = 0.3

.PHONY: c0 c0-sources
.PRECIOUS: $(C0_DIR)/0_rtl.hash $(C0_DIR)/0_tb.hash

c0: tpe_slice_c0-views tpe_top_c0-final
c0-sources: $(C0_SRC)/rtl.done $(C0_SRC)/tb.done $(ECO2_RESET_X_TB)

# patched copies of B1's RTL and bench
$(C0_DIR)/0_rtl.hash: $(C0_RTL_PATCH) $(B1_DIR)/0_rtl.hash FORCE
	$(update_hash)
$(C0_DIR)/0_tb.hash: $(C0_TB_PATCH) $(B1_DIR)/0_tb.hash FORCE
	$(update_hash)

$(C0_SRC)/rtl.done: $(C0_DIR)/0_rtl.hash | $(B1_SRC)/rtl.done
	rm -rf $(C0_SRC)/rtl
	mkdir -p $(C0_SRC)
	cp -r $(B1_SRC)/rtl $(C0_SRC)/rtl
	patch -d $(C0_SRC) -p1 --no-backup-if-mismatch -s < $(C0_RTL_PATCH)
	touch $@

$(C0_SRC)/tb.done: $(C0_DIR)/0_tb.hash | $(B1_SRC)/tb.done
	rm -rf $(C0_SRC)/tb
	mkdir -p $(C0_SRC)
	cp -r $(B1_SRC)/tb $(C0_SRC)/tb
	patch -d $(C0_SRC) -p1 --no-backup-if-mismatch -s < $(C0_TB_PATCH)
	touch $@

$(sort $(tpe_slice_c0_SOURCES) $(tpe_top_c0_SOURCES)): $(C0_SRC)/rtl.done ;

# both levels with B0's stages; each stage's settings file takes B0's, whose files the hashes read too
$(foreach level,$(C0_LEVELS),$(eval $(call b0_rules,$(level))))

define c0_settings
$$(BUILD_DIR)/$(1)_c0/placed/5_place.hash: flow/$(1)_b0/place.tcl flow/$(1)_1ghz/place.tcl
$$(BUILD_DIR)/$(1)_c0/5_spare.hash: flow/$(1)_b0/spare.tcl flow/c0_port_nets.tcl
$$(BUILD_DIR)/$(1)_c0/6_cts.hash: flow/$(1)_b0/cts.tcl flow/$(1)_1ghz/cts.tcl
$$(BUILD_DIR)/$(1)_c0/7_route.hash: flow/$(1)_b0/route.tcl flow/$(1)_1ghz/route.tcl
$$(BUILD_DIR)/$(1)_c0/7_eco.hash: flow/$(1)_b0/eco.tcl flow/$(1)_1ghz/eco.tcl
$$(BUILD_DIR)/$(1)_c0/8_final.hash: flow/$(1)_b0/finish.tcl flow/$(1)_1ghz/finish.tcl
endef

$(eval $(call c0_settings,tpe_slice))
$(eval $(call c0_settings,tpe_top))

# C0's slice views, named as the module
$(foreach suffix,lef spef slow.lib fast.lib typical.lib,$(eval \
  $(BUILD_DIR)/tpe_slice_c0/9_views/tpe_slice$(if $(filter %.lib,$(suffix)),_,.)$(suffix): $(BUILD_DIR)/tpe_slice_c0/9_views.done ;))
$(foreach suffix,lef slow.lib fast.lib typical.lib,$(eval \
  $(BUILD_DIR)/tpe_slice_c0/6_abstract/tpe_slice$(if $(filter %.lib,$(suffix)),_,.)$(suffix): $(BUILD_DIR)/tpe_slice_c0/6_abstract.done ;))

# pictures of C0's levels with their spare clusters
.PHONY: spare-images-c0
spare-images-c0:
	$(call spare_picture,$(BUILD_DIR)/tpe_top_c0,tpe_top_c0,tpe_top_c0,0.5,$(BUILD_DIR)/tpe_top_c0/5_spare.json)
	$(call spare_picture,$(BUILD_DIR)/tpe_slice_c0,tpe_slice_c0,tpe_slice_c0,0.15,$(BUILD_DIR)/tpe_slice_c0/5_spare.json)
