include = "signoff/tpe_slice_c0.limits.toml"
name = "tpe_slice_c0"
design = "designs/tpe_slice_c0.json"

# the build folder, which a run on another build can change with -D build=FOLDER
[vars]
build = "build"

[files]
synth = "$build/tpe_slice_c0/1_synth.v"
def = "$build/tpe_slice_c0/8_final.def"
gds = "$build/tpe_slice_c0/8_final.gds"


# a drop-in for B1's slice, whose pins are the 1 GHz slice's: the same outline, ports, pins and pin order
[frozen]
start = "$build/tpe_slice_1ghz/8_final.def"
keep = ["ports", "pins", "pin_order", "outline"]

[[mode]]
name = "func"
sdc = ["constraints/tpe_slice_c0.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tpe_slice_c0.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/tpe_slice_c0.sdc"]

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x32"

# station registers drive every input and take every output
[[timing.port]]
name = ["*"]
input_ns = [0.0, 0.550]
output_ns = [0.0, 0.550]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added after synthesis"

# Bits 62 to 28 of a backing map entry are written as 0 and ignored when read (Taconite-TPE
# specification, section Backing map entry), so the slice takes only bit 63 and bits 27 to 0.
[[allow]]
what = "unread_input"
names = ["fill_rsp_data[28]", "fill_rsp_data[29]", "fill_rsp_data[30]", "fill_rsp_data[31]", "fill_rsp_data[32]", "fill_rsp_data[33]", "fill_rsp_data[34]", "fill_rsp_data[35]", "fill_rsp_data[36]", "fill_rsp_data[37]", "fill_rsp_data[38]", "fill_rsp_data[39]", "fill_rsp_data[40]", "fill_rsp_data[41]", "fill_rsp_data[42]", "fill_rsp_data[43]", "fill_rsp_data[44]", "fill_rsp_data[45]", "fill_rsp_data[46]", "fill_rsp_data[47]", "fill_rsp_data[48]", "fill_rsp_data[49]", "fill_rsp_data[50]", "fill_rsp_data[51]", "fill_rsp_data[52]", "fill_rsp_data[53]", "fill_rsp_data[54]", "fill_rsp_data[55]", "fill_rsp_data[56]", "fill_rsp_data[57]", "fill_rsp_data[58]", "fill_rsp_data[59]", "fill_rsp_data[60]", "fill_rsp_data[61]", "fill_rsp_data[62]"]
reason = "bits 62 to 28 of a backing map entry are ignored when read"

# The slice's reset arrives already synchronized from the top, whose reset synchronizers take the
# shift-mode bypass, so the slice reads no test_mode of its own.
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the bypass of shift mode sits in the reset synchronizers of the top"
