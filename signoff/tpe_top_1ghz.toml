include = "signoff/tpe_top_1ghz.limits.toml"
name = "tpe_top_1ghz"
design = "designs/tpe_top_1ghz.json"
patience = 4

# the build folder, which a run on another build can change with -D build=FOLDER
[vars]
build = "build"
# the slice's views: those of the routed slice, or 6_abstract for an early run on the placed slice
views = "9_views"

[files]
synth = "$build/tpe_top_1ghz/1_synth.v"
def = "$build/tpe_top_1ghz/8_final.def"
gds = "$build/tpe_top_1ghz/8_final.gds"

# [frozen] of the grade's layout

[[mode]]
name = "func"
sdc = ["constraints/tpe_top_1ghz.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tpe_top_1ghz.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/tpe_top_1ghz.sdc"]

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x32"

# the grade's slice, whose whole run the levels check reads
[[macro]]
name = "tpe_slice"
lef = "$build/tpe_slice_1ghz/$views/tpe_slice.lef"
gds = "$build/tpe_slice_1ghz/8_final.gds"
lib = { slow = "$build/tpe_slice_1ghz/$views/tpe_slice_slow.lib", typical = "$build/tpe_slice_1ghz/$views/tpe_slice_typical.lib", fast = "$build/tpe_slice_1ghz/$views/tpe_slice_fast.lib" }
report = "$build/signoff/tpe_slice_1ghz/report.json"
