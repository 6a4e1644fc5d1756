# B1: ECO-2 in metal only on B0's routed top. The patched RTL is synthesized, the changed registers'
# cones are compared with B0's, and the change is mapped onto B0's spare cells. Only connections
# change: the changed nets are routed with every other net held as special wiring, and their wiring
# is spliced into the patched design.
B1_DIR = $(BUILD_DIR)/tpe_top_b1
B1_SRC = $(B1_DIR)/src
B1_BASE = $(BUILD_DIR)/tpe_top_b0
ECO2_RTL_PATCH ?= eco2/rtl.patch
ECO2_TB_PATCH ?= eco2/tb.patch
ECO2_RESET_X_PATCH ?= eco2/reset_x_tb.patch
ECO2_RESET_X_TB = $(B1_SRC)/tb_reset/tpe_reset_x_tb.sv
tpe_top_b1_SOURCES = $(patsubst rtl/%,$(B1_SRC)/rtl/%,$(tpe_top_SOURCES))
tpe_top_b1_BLOCKS = tpe_slice_b0
tpe_top_b1_IMAGE_RESOLUTION = 0.3

.PHONY: b1-sources b1-synth b1-patch b1-final b1-frozen-check
.PRECIOUS: $(B1_DIR)/0_rtl.hash $(B1_DIR)/0_tb.hash $(B1_DIR)/0_reset_x_tb.hash $(B1_DIR)/1_synth.hash $(B1_DIR)/1_synth.v \
  $(B1_DIR)/7_map.hash $(B1_DIR)/7_patch.tcl $(B1_DIR)/7_patched.hash $(B1_DIR)/7_patched.odb $(B1_DIR)/7_route.hash \
  $(B1_DIR)/7_route.def $(B1_DIR)/8_final.def $(B1_DIR)/8_final.odb $(B1_DIR)/8_final.gds

b1-sources: $(B1_SRC)/rtl.done $(B1_SRC)/tb.done $(ECO2_RESET_X_TB)
b1-synth: $(B1_DIR)/1_synth.v
b1-patch: $(B1_DIR)/7_patch.tcl
b1-final: $(B1_DIR)/8_final.gds $(B1_DIR)/8_final.odb $(B1_DIR)/8_changed_shapes.rpt

# patched copies: ECO-1's RTL, and B0's bench, with ECO-2 on top
$(B1_DIR)/0_rtl.hash: $(ECO2_RTL_PATCH) $(ECO1_DIR)/0_rtl.hash FORCE
	$(update_hash)
$(B1_DIR)/0_tb.hash: $(ECO2_TB_PATCH) $(B0_DIR)/0_tb.hash FORCE
	$(update_hash)
$(B1_DIR)/0_reset_x_tb.hash: $(ECO2_RESET_X_PATCH) $(ECO1_DIR)/0_reset_x_tb.hash FORCE
	$(update_hash)

$(B1_SRC)/rtl.done: $(B1_DIR)/0_rtl.hash | $(ECO1_SRC)/rtl.done
	rm -rf $(B1_SRC)/rtl
	mkdir -p $(B1_SRC)
	cp -r $(ECO1_SRC)/rtl $(B1_SRC)/rtl
	patch -d $(B1_SRC) -p1 --no-backup-if-mismatch -s < $(ECO2_RTL_PATCH)
	touch $@

$(B1_SRC)/tb.done: $(B1_DIR)/0_tb.hash | $(B0_SRC)/tb.done
	rm -rf $(B1_SRC)/tb
	mkdir -p $(B1_SRC)
	cp -r $(B0_SRC)/tb $(B1_SRC)/tb
	patch -d $(B1_SRC) -p1 --no-backup-if-mismatch -s < $(ECO2_TB_PATCH)
	touch $@

$(ECO2_RESET_X_TB): $(B1_DIR)/0_reset_x_tb.hash $(ECO1_RESET_X_TB)
	rm -rf $(@D)
	mkdir -p $(@D)
	cp $(ECO1_RESET_X_TB) $@
	patch -p1 --no-backup-if-mismatch -s $@ < $(ECO2_RESET_X_PATCH)

$(tpe_top_b1_SOURCES): $(B1_SRC)/rtl.done ;

# synthesis of the patched top, as B0's
$(B1_DIR)/1_synth.hash: HASH_EXTRA = $(SLOW_LIBS) $(SYNTH_DONT_USE) $(tpe_top_KEEP)
$(B1_DIR)/1_synth.hash: $(tpe_top_b1_SOURCES) $(call grade_synth_block_libs,tpe_top_b1) constraints/tpe_top_b1.sdc \
  tools/synth.tcl FORCE
	$(update_hash)
$(B1_DIR)/1_synth.v: $(B1_DIR)/1_synth.hash
	rm -rf $(@D)/stages
	SYNTH_TOP=tpe_top SYNTH_OUT=$(@D) RTL_DIR=$(B1_SRC)/rtl THREADS=$(THREADS) SIGNOFF_MODE=func \
	SYNTH_SOURCES='$(tpe_top_b1_SOURCES)' SYNTH_SDC=constraints/tpe_top_b1.sdc \
	SYNTH_LIBS='$(SLOW_LIBS) $(call grade_synth_block_libs,tpe_top_b1)' TECH_LEF=$(TECH_LEF) \
	SYNTH_LEFS='$(CELL_LEFS) $(call grade_synth_block_lefs,tpe_top_b1)' SYNTH_DONT_USE='$(SYNTH_DONT_USE)' \
	SYNTH_BLACKBOX='$(tpe_top_BLOCKS)' SYNTH_KEEP='$(tpe_top_KEEP)' \
	$(RUN_SYNTHESIS) > $(@D)/1_synth.log 2>&1

# the patch: both netlists compared by signature, the change mapped onto B0's spares
B1_ENV = LEVEL=tpe_top_b1 RESULTS=$(B1_DIR) PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) \
  SDC=constraints/tpe_top_b1.sdc SIGNOFF_MODE=func DONT_USE='$(GRADE_DONT_USE)' \
  TECH_LEF=$(TECH_LEF) CELL_LEFS='$(GRADE_CELL_LEFS) $(call grade_block_lefs,tpe_top_b1)' \
  LIBS='$(GRADE_SLOW_LIBS) $(call grade_block_libs,tpe_top_b1,slow)'
B1_CORNERS_ENV = FAST_LIBS='$(GRADE_FAST_LIBS) $(call grade_block_libs,tpe_top_b1,fast)'

$(B1_DIR)/7_map.hash: $(B1_DIR)/1_synth.v $(B1_BASE)/8_final.odb $(B1_BASE)/5_spare.json flow/eco_dump.tcl \
  flow/eco_patch.py flow/eco2_map.py FORCE
	$(update_hash)
$(B1_DIR)/7_patch.tcl: $(B1_DIR)/7_map.hash
	$(B1_ENV) ODB=$(B1_BASE)/8_final.odb DUMP=$(B1_DIR)/7_base.dump \
	  $(RUN_LAYOUT) flow/eco_dump.tcl > $(B1_DIR)/7_base.dump.log 2>&1
	$(B1_ENV) NETLIST=$(B1_DIR)/1_synth.v DUMP=$(B1_DIR)/7_patched.dump \
	  $(RUN_LAYOUT) flow/eco_dump.tcl > $(B1_DIR)/7_patched.dump.log 2>&1
	$(PYTHON) flow/eco2_map.py --liberty $(GRADE_SLOW_LIBS) --base $(B1_DIR)/7_base.dump \
	  --patched $(B1_DIR)/7_patched.dump --spares $(B1_BASE)/5_spare.json --tcl $@ \
	  --summary $(B1_DIR)/7_patch.json --frozen $(B1_DIR)/7_frozen.toml > $(B1_DIR)/7_patch.log 2>&1 || \
	  { cat $(B1_DIR)/7_patch.log; exit 1; }

# connections changed on a copy of B0's routed top, the changed nets' old wiring taken off
$(B1_DIR)/7_patched.hash: $(B1_DIR)/7_patch.tcl $(B1_BASE)/8_final.odb flow/eco2.tcl FORCE
	$(update_hash)
$(B1_DIR)/7_patched.odb: $(B1_DIR)/7_patched.hash
	$(B1_ENV) BASE=$(B1_BASE) $(RUN_LAYOUT) flow/eco2.tcl > $(B1_DIR)/7_patched.log 2>&1
$(B1_DIR)/7_patched.def $(B1_DIR)/7_changed_nets.txt: $(B1_DIR)/7_patched.odb ;

# the changed nets routed beside every other net held as special wiring, then spliced in
$(B1_DIR)/7_route.hash: $(B1_DIR)/7_patched.def $(B1_DIR)/7_changed_nets.txt flow/eco2_route.tcl FORCE
	$(update_hash)
$(B1_DIR)/7_route.def: $(B1_DIR)/7_route.hash
	$(B1_ENV) $(RUN_LAYOUT) flow/eco2_route.tcl > $(B1_DIR)/7_route.log 2>&1
$(B1_DIR)/8_final.def: $(B1_DIR)/7_route.def $(B1_DIR)/7_patched.def flow/splice_def.py
	$(PYTHON) flow/splice_def.py --design $(B1_DIR)/7_patched.def --routed $< \
	  --nets $(B1_DIR)/7_changed_nets.txt --out $@ > $(B1_DIR)/8_splice.log 2>&1 || { cat $(B1_DIR)/8_splice.log; exit 1; }
$(B1_DIR)/8_final.odb: $(B1_DIR)/8_final.def flow/eco2_final.tcl
	$(B1_ENV) $(B1_CORNERS_ENV) $(RUN_LAYOUT) flow/eco2_final.tcl > $(B1_DIR)/8_final.log 2>&1
$(B1_DIR)/8_final.v: $(B1_DIR)/8_final.odb ;

# changed shapes per layer, from B0's wiring of the changed nets to B1's
$(B1_DIR)/8_changed_shapes.rpt: $(B1_DIR)/8_final.def $(B1_BASE)/8_final.def flow/eco2_shapes.py
	$(PYTHON) flow/eco2_shapes.py $(B1_BASE)/8_final.def $< --nets $(B1_DIR)/7_changed_nets.txt > $@.new
	mv $@.new $@
	cat $@

$(B1_DIR)/8_final.gds: $(B1_DIR)/8_final.def $(call grade_block_gds,tpe_top_b1) flow/merge_gds.py
	LEVEL=tpe_top DEF=$< GDS=$@ LAYER_MAP=$(PLATFORM_DIR)/KLayout/asap7.lyt TECH_LEF=$(TECH_LEF) \
	CELL_LEFS='$(GRADE_CELL_LEFS) $(call grade_block_lefs,tpe_top_b1)' GDS_FILES='$(GRADE_ASAP7_GDS) $(call grade_block_gds,tpe_top_b1)' \
	GDS_ALLOW_EMPTY='fakeram' $(RUN_GDS_MERGE) flow/merge_gds.py > $(@D)/8_final.gds.log 2>&1

# the sign-off configuration's figures of the change are the mapped patch's
b1-frozen-check: $(B1_DIR)/7_patch.tcl
	$(PYTHON) -c 'import sys, tomllib; \
	  generated = tomllib.load(open(sys.argv[1], "rb"))["goal"]; \
	  figures = {goal["figure"] for goal in generated}; \
	  committed = [goal for goal in tomllib.load(open("signoff/tpe_top_b1.toml", "rb"))["goal"] if goal["figure"] in figures]; \
	  sys.exit(0 if committed == generated else "signoff/tpe_top_b1.toml: the goals of the change differ from " + sys.argv[1])' \
	  $(B1_DIR)/7_frozen.toml
	@echo "goals of the change: as the mapped patch gives"
