# simulator runs of Release 1.4's own checks on C0's levels, as Release 1.3's
C0_VERIFY_DIR = $(C0_CHECKS_DIR)/verify

.PHONY: scan-shift-tpe_slice_c0 scan-shift-tpe_top_c0 reset-x-tpe_top_c0 reset-x-tpe_top_c0-netlist \
  reset-x-tpe_top_c0-final bist-netlist-c0

$(eval $(call release13_scan_shift,tpe_slice_c0,$(C0_SLICE)/8_final.v,,$(C0_VERIFY_DIR)))
$(eval $(call release13_scan_shift,tpe_top_c0,$(C0_TOP)/8_final.v,$(C0_SLICE)/8_final.v,$(C0_VERIFY_DIR)))

# C0's text with B1's reset bench; the synthesized top's run takes C0's slice text
$(eval $(call release13_reset_x,tpe_top_c0,$(C0_SRC)/rtl.done,$(tpe_top_c0_SOURCES),$(ECO2_RESET_X_TB), \
  $(C0_TOP)/1_synth.v,$(C0_TOP)/8_final.v,$(C0_SLICE)/8_final.v,$(C0_VERIFY_DIR)/tpe_top_c0,$(tpe_slice_c0_SOURCES)))

bist-netlist-c0: private bist_netlist_dir = $(C0_VERIFY_DIR)/bist_netlist
bist-netlist-c0: private bist_netlists = $(C0_TOP)/8_final.v $(C0_SLICE)/8_final.v
bist-netlist-c0: private bist_period = +period_ns=$(RELEASE13_PERIOD_NS)
