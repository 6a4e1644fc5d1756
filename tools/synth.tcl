# inputs come from tools.mk through the environment
set top $env(SYNTH_TOP)
set out $env(SYNTH_OUT)

set_thread_count $env(THREADS)

foreach lib $env(SYNTH_LIBS) {
  read_liberty $lib
}
read_lef $env(TECH_LEF)
foreach lef $env(SYNTH_LEFS) {
  read_lef $lef
}

# cells without a scan twin, scan flops and the platform's thin cells
set_dont_use $env(SYNTH_DONT_USE)

# registers pair by name with the text, so the register check and equivalence can follow them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
foreach module $env(SYNTH_KEEP) {
  set_keep_hierarchy $module
}

set blackbox {}
foreach module $env(SYNTH_BLACKBOX) {
  lappend blackbox -blackbox $module
}
read_rtl -top $top -include $env(RTL_DIR) {*}$blackbox {*}$env(SYNTH_SOURCES)
read_sdc -read_dir /opt/signoff $env(SYNTH_SDC)

synthesize -effort high -stages $out/stages

write_netlist -flat $out/1_synth.v
report_cell_usage -flat > $out/1_synth.cells.rpt
report_design_area > $out/1_synth.area.rpt
report_checks -path_count 20 > $out/1_synth.timing.rpt
