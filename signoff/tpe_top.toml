include = "signoff/tpe_top.limits.toml"
design = "designs/tpe_top.json"
patience = 4

[files]
synth = "build/tpe_top/1_synth.v"
def = "build/tpe_top/6_final.def"
gds = "build/tpe_top/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/tpe_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tpe_top.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/tpe_top.sdc"]

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "tpe_slice"
lef = "build/tpe_slice/6_abstract/tpe_slice.lef"
gds = "build/tpe_slice/6_final.gds"
lib = { slow = "build/tpe_slice/6_abstract/tpe_slice_slow.lib", typical = "build/tpe_slice/6_abstract/tpe_slice_typical.lib", fast = "build/tpe_slice/6_abstract/tpe_slice_fast.lib" }

# the tester drives the test pins and scan ports within 30% of the test clock
[[timing.port]]
name = ["*"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added after synthesis"
