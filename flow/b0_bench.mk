# bench of B0: the grade's bench with checks that B0 adds
B0_TB_PATCH ?= b0/tb.patch
B0_BENCH_THREADS ?= 4

.PHONY: b0-sources bench-b0
.PRECIOUS: $(B0_DIR)/0_tb.hash

b0-sources: grade1ghz-sources $(B0_SRC)/tb.done

$(B0_DIR)/0_tb.hash: $(B0_TB_PATCH) $(GRADE1GHZ_DIR)/0_tb.hash FORCE
	$(update_hash)

$(B0_SRC)/tb.done: $(B0_DIR)/0_tb.hash | $(GRADE1GHZ_SRC)/tb.done
	rm -rf $(B0_SRC)/tb
	mkdir -p $(B0_SRC)
	cp -r $(GRADE1GHZ_SRC)/tb $(B0_SRC)/tb
	patch -d $(B0_SRC) -p1 --no-backup-if-mismatch -s < $(B0_TB_PATCH)
	touch $@

# design and bench runs of both levels
bench-b0: b0-sources
	signoff run signoff/tpe_slice_b0.toml --only lock,design,bench -j $(B0_BENCH_THREADS) --out $(B0_DIR)/signoff/bench-slice
	signoff run signoff/tpe_top_b0.toml --only lock,design,bench -j $(B0_BENCH_THREADS) --out $(B0_DIR)/signoff/bench-top
