# ECO-1 on the released top: the patched RTL is synthesized, its changed cones are copied into a
# copy of the released top's routed database, and the result is finished as tpe_top_eco1.
ECO1_DIR = $(BUILD_DIR)/tpe_top_eco1
ECO1_SRC = $(ECO1_DIR)/src
ECO1_RTL_PATCH ?= eco/rtl.patch
ECO1_TB_PATCH ?= eco/tb.patch
ECO1_RESET_X_PATCH ?= eco/reset_x_tb.patch
ECO1_RESET_X_TB = $(ECO1_SRC)/tb_reset/tpe_reset_x_tb.sv
ECO1_RELEASED = $(BUILD_DIR)/tpe_top
tpe_top_eco1_BLOCKS = tpe_slice
tpe_top_eco1_SOURCES = $(patsubst rtl/%,$(ECO1_SRC)/rtl/%,$(tpe_top_SOURCES))
tpe_top_eco1_IMAGE_RESOLUTION = 0.3

.PHONY: eco1-sources eco1-synth eco1-patch eco1-final eco1-image
.PRECIOUS: $(ECO1_DIR)/0_rtl.hash $(ECO1_DIR)/0_tb.hash $(ECO1_DIR)/0_reset_x_tb.hash $(ECO1_DIR)/1_synth.hash \
  $(ECO1_DIR)/1_synth.v $(ECO1_DIR)/7_patch.hash $(ECO1_DIR)/8_final.hash $(ECO1_DIR)/8_final.odb

eco1-sources: $(ECO1_SRC)/rtl.done $(ECO1_SRC)/tb.done $(ECO1_RESET_X_TB)
eco1-synth: $(ECO1_DIR)/1_synth.v
eco1-patch: $(ECO1_DIR)/7_patch.tcl
eco1-final: $(ECO1_DIR)/8_final.gds


# patched copies of the released RTL and bench
$(ECO1_DIR)/0_rtl.hash: $(ECO1_RTL_PATCH) $(wildcard rtl/*.sv) FORCE
	$(update_hash)
$(ECO1_DIR)/0_tb.hash: $(ECO1_TB_PATCH) $(wildcard tb/*.sv tb/*.f tb/models/*.sv) FORCE
	$(update_hash)
$(ECO1_DIR)/0_reset_x_tb.hash: $(ECO1_RESET_X_PATCH) tb/tpe_reset_x_tb.sv FORCE
	$(update_hash)

$(ECO1_SRC)/rtl.done: $(ECO1_DIR)/0_rtl.hash
	rm -rf $(ECO1_SRC)/rtl
	mkdir -p $(ECO1_SRC)
	cp -r rtl $(ECO1_SRC)/rtl
	patch -d $(ECO1_SRC) -p1 --no-backup-if-mismatch -s < $(ECO1_RTL_PATCH)
	touch $@

$(ECO1_SRC)/tb.done: $(ECO1_DIR)/0_tb.hash
	rm -rf $(ECO1_SRC)/tb
	mkdir -p $(ECO1_SRC)
	cp -r tb $(ECO1_SRC)/tb
	patch -d $(ECO1_SRC) -p1 --no-backup-if-mismatch -s < $(ECO1_TB_PATCH)
	touch $@

# the reset bench alone, which also checks the status records
$(ECO1_RESET_X_TB): $(ECO1_DIR)/0_reset_x_tb.hash
	rm -rf $(@D)
	mkdir -p $(@D)
	cp tb/tpe_reset_x_tb.sv $@
	patch -p1 --no-backup-if-mismatch -s $@ < $(ECO1_RESET_X_PATCH)

$(tpe_top_eco1_SOURCES): $(ECO1_SRC)/rtl.done ;

# synthesis of the patched top, as the released one
$(ECO1_DIR)/1_synth.hash: HASH_EXTRA = $(SLOW_LIBS) $(SYNTH_DONT_USE) $(tpe_top_KEEP)
$(ECO1_DIR)/1_synth.hash: $(tpe_top_eco1_SOURCES) $(call block_libs,tpe_top,slow) constraints/tpe_top.sdc tools/synth.tcl FORCE
	$(update_hash)

$(ECO1_DIR)/1_synth.v: $(ECO1_DIR)/1_synth.hash
	rm -rf $(@D)/stages
	SYNTH_TOP=tpe_top SYNTH_OUT=$(@D) RTL_DIR=$(ECO1_SRC)/rtl THREADS=$(THREADS) SIGNOFF_MODE=func \
	SYNTH_SOURCES='$(tpe_top_eco1_SOURCES)' SYNTH_SDC=constraints/tpe_top.sdc \
	SYNTH_LIBS='$(SLOW_LIBS) $(call block_libs,tpe_top,slow)' TECH_LEF=$(TECH_LEF) \
	SYNTH_LEFS='$(CELL_LEFS) $(call block_lefs,tpe_top)' SYNTH_DONT_USE='$(SYNTH_DONT_USE)' \
	SYNTH_BLACKBOX='$(tpe_top_BLOCKS)' SYNTH_KEEP='$(tpe_top_KEEP)' \
	$(RUN_SYNTHESIS) > $(@D)/1_synth.log 2>&1

# the patch: connections of both netlists, compared cone by cone
ECO1_ENV = LEVEL=tpe_top_eco1 RESULTS=$(ECO1_DIR) PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) \
           SDC=constraints/tpe_top.sdc SIGNOFF_MODE=func DONT_USE='$(DONT_USE)' \
           TECH_LEF=$(TECH_LEF) CELL_LEFS='$(CELL_LEFS) $(call block_lefs,tpe_top)' \
           LIBS='$(SLOW_LIBS) $(call block_libs,tpe_top,slow)'

$(ECO1_DIR)/7_patch.hash: $(ECO1_DIR)/1_synth.v $(ECO1_RELEASED)/8_final.odb flow/setup.tcl flow/eco_dump.tcl flow/eco_patch.py FORCE
	$(update_hash)

$(ECO1_DIR)/7_patch.tcl: $(ECO1_DIR)/7_patch.hash
	$(ECO1_ENV) ODB=$(ECO1_RELEASED)/8_final.odb DUMP=$(ECO1_DIR)/7_released.dump \
	  $(RUN_LAYOUT) flow/eco_dump.tcl > $(ECO1_DIR)/7_released.dump.log 2>&1
	$(ECO1_ENV) NETLIST=$(ECO1_DIR)/1_synth.v DUMP=$(ECO1_DIR)/7_patched.dump \
	  $(RUN_LAYOUT) flow/eco_dump.tcl > $(ECO1_DIR)/7_patched.dump.log 2>&1
	$(PYTHON) flow/eco_patch.py --liberty $(SLOW_LIBS) --released $(ECO1_DIR)/7_released.dump \
	  --patched $(ECO1_DIR)/7_patched.dump --chain 34 --inserted 'scan_out*' --tcl $@ --summary $(ECO1_DIR)/7_patch.json \
	  --frozen $(ECO1_DIR)/7_frozen.toml \
	  > $(ECO1_DIR)/7_patch.log 2>&1

# the ECO stage on a copy of the released routed top, finished with its fill
$(ECO1_DIR)/8_final.hash: $(ECO1_DIR)/7_patch.tcl $(ECO1_RELEASED)/8_final.odb constraints/tpe_top.sdc flow/corners.tcl \
  flow/eco1.tcl flow/tpe_top/route.tcl flow/tpe_top/eco.tcl flow/tpe_top/finish.tcl FORCE
	$(update_hash)

$(ECO1_DIR)/8_final.odb: $(ECO1_DIR)/8_final.hash
	$(ECO1_ENV) RELEASED=$(ECO1_RELEASED) FAST_LIBS='$(FAST_LIBS) $(call block_libs,tpe_top,fast)' \
	  $(RUN_LAYOUT) flow/eco1.tcl > $(@D)/8_final.log 2>&1

$(ECO1_DIR)/8_final.def $(ECO1_DIR)/8_final.v: $(ECO1_DIR)/8_final.odb ;

# GDS of the ECO top, whose top cell keeps the released name
$(ECO1_DIR)/8_final.gds: $(ECO1_DIR)/8_final.def $(call block_gds,tpe_top) flow/merge_gds.py
	LEVEL=tpe_top DEF=$< GDS=$@ LAYER_MAP=$(PLATFORM_DIR)/KLayout/asap7.lyt TECH_LEF=$(TECH_LEF) \
	CELL_LEFS='$(CELL_LEFS) $(call block_lefs,tpe_top)' GDS_FILES='$(ASAP7_GDS) $(call block_gds,tpe_top)' \
	GDS_ALLOW_EMPTY='fakeram' $(RUN_GDS_MERGE) flow/merge_gds.py > $(@D)/8_final.gds.log 2>&1

# the sign-off configuration's list of added and removed cells is the patch's
.PHONY: eco1-frozen-check
eco1-frozen-check: $(ECO1_DIR)/7_patch.tcl
	$(PYTHON) -c 'import sys, tomllib; \
	  committed = tomllib.load(open("signoff/tpe_top_eco1.toml", "rb"))["frozen"]["except"]; \
	  generated = tomllib.load(open(sys.argv[1], "rb"))["except"]; \
	  sys.exit(0 if committed == generated else "signoff/tpe_top_eco1.toml: [frozen] except differs from " + sys.argv[1])' \
	  $(ECO1_DIR)/7_frozen.toml
	@echo "frozen list: $$(grep -c '^  "' $(ECO1_DIR)/7_frozen.toml) cells, as the patch gives"

# pictures of the ECO top: the whole die and the largest group of new cells, marked
ECO1_IMAGE_LABEL ?= $(shell git rev-parse --short HEAD)
$(ECO1_DIR)/8_final_eco.txt: $(ECO1_DIR)/8_final.def flow/eco1_image.tcl
	RESULTS=$(ECO1_DIR) TECH_LEF=$(TECH_LEF) CELL_LEFS='$(CELL_LEFS) $(call block_lefs,tpe_top)' \
	  $(RUN_VIEWER) flow/eco1_image.tcl > $(ECO1_DIR)/8_final_eco.log 2>&1

eco1-image: $(ECO1_DIR)/8_final_eco.txt flow/eco1_overlay.py
	$(PYTHON) flow/eco1_overlay.py $< --label "$(ECO1_IMAGE_LABEL)" --out doc/images
