include = "signoff/tpe_slice_1ghz.limits.toml"
name = "tpe_slice_1ghz"
design = "designs/tpe_slice_1ghz.json"

# the build folder, which a run on another build can change with -D build=FOLDER
[vars]
build = "build"

[files]
synth = "$build/tpe_slice_1ghz/1_synth.v"
def = "$build/tpe_slice_1ghz/8_final.def"
gds = "$build/tpe_slice_1ghz/8_final.gds"

# [frozen] of the grade's layout

[[mode]]
name = "func"
sdc = ["constraints/tpe_slice_1ghz.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tpe_slice_1ghz.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/tpe_slice_1ghz.sdc"]

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x32"
