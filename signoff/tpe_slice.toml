include = "signoff/tpe_slice.limits.toml"
design = "designs/tpe_slice.json"

[files]
synth = "build/tpe_slice/1_synth.v"
def = "build/tpe_slice/6_final.def"
gds = "build/tpe_slice/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/tpe_slice.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tpe_slice.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/tpe_slice.sdc"]

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x32"

# station registers drive every input and take every output
[[timing.port]]
name = ["*"]
input_ns = [0.0, 0.605]
output_ns = [0.0, 0.605]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added after synthesis"
