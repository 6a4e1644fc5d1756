# bench of the 1 GHz grade: ECO-1's patched bench with the grade's patch on top
GRADE1GHZ_DIR = $(BUILD_DIR)/grade_1ghz
GRADE1GHZ_SRC = $(GRADE1GHZ_DIR)/src
GRADE1GHZ_TB_PATCH ?= grade_1ghz/tb.patch
GRADE1GHZ_BENCH_THREADS ?= 4

.PHONY: grade1ghz-sources bench-1ghz
.PRECIOUS: $(GRADE1GHZ_DIR)/0_tb.hash

grade1ghz-sources: eco1-sources $(GRADE1GHZ_SRC)/tb.done

# patched copy of the ECO-1 bench
$(GRADE1GHZ_DIR)/0_tb.hash: $(GRADE1GHZ_TB_PATCH) $(ECO1_DIR)/0_tb.hash FORCE
	$(update_hash)

$(GRADE1GHZ_SRC)/tb.done: $(GRADE1GHZ_DIR)/0_tb.hash | $(ECO1_SRC)/tb.done
	rm -rf $(GRADE1GHZ_SRC)/tb
	mkdir -p $(GRADE1GHZ_SRC)
	cp -r $(ECO1_SRC)/tb $(GRADE1GHZ_SRC)/tb
	patch -d $(GRADE1GHZ_SRC) -p1 --no-backup-if-mismatch -s < $(GRADE1GHZ_TB_PATCH)
	touch $@

# design and bench runs of both levels at the grade's clock
bench-1ghz: grade1ghz-sources
	signoff run signoff/tpe_slice_1ghz.toml --only lock,design,bench -j $(GRADE1GHZ_BENCH_THREADS) \
	  --out $(GRADE1GHZ_DIR)/signoff/bench-slice
	signoff run signoff/tpe_top_1ghz.toml --only lock,design,bench -j $(GRADE1GHZ_BENCH_THREADS) \
	  --out $(GRADE1GHZ_DIR)/signoff/bench-top
