include = "signoff/adrift_rec.limits.toml"
design = "design.json"

[files]
synth = "build/adrift_rec/1_synth.v"
def = "build/adrift_rec/6_final.def"
gds = "build/adrift_rec/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/adrift_rec_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/adrift_rec_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the registers after the floorplan, and the chains are stitched after global placement"

[power]
workload = "test=workload"
