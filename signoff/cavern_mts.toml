include = "signoff/cavern_mts.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/cavern_mts/synth.v"
def = "build/cavern_mts/final.def"
gds = "build/cavern_mts/final.gds"

[platform]
lef = ["build/platform/asap7_m7/lef/asap7_tech_1x_201209.lef",
       "build/platform/asap7_m7/lef/asap7sc7p5t_28_L_1x_220121a.lef",
       "build/platform/asap7_m7/lef/asap7sc7p5t_28_SL_1x_220121a.lef"]

[[timing.port]]
name = "*"
input_ns = [0.0, 0.29]
output_ns = [0.0, 0.32]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement"

[[allow]]
what = "constant_output"
names = ["m_axis_row_tdata"]
reason = "row bits 255:164 and the reserved record bits 127:97 are zero by the interface"

[[allow]]
what = "unread_input"
names = ["s_axis_trace_tdata", "ahb_htrans"]
reason = "reserved record bits 127:97 and 255:225 are ignored; htrans[0] does not change an AHB-Lite slave's answer"
