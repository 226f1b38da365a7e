include = "signoff/adrift_rec.limits.toml"
design = "design.json"
patience = 6

# the flow's build folder; -D build=... judges another one
[vars]
build = "build/adrift_rec"

[files]
synth = "$build/1_synth.v"
def = "$build/6_final.def"
gds = "$build/6_final.gds"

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

[[allow]]
what = "constant_output"
names = ["axi_awaddr[0]", "axi_awaddr[1]", "axi_awaddr[2]", "axi_awaddr[3]", "axi_awaddr[4]", "axi_awaddr[5]",
         "axi_araddr[0]", "axi_araddr[1]", "axi_araddr[2]", "axi_araddr[3]", "axi_araddr[4]", "axi_araddr[5]",
         "axi_awlen", "axi_awsize", "axi_awburst", "axi_arlen", "axi_arsize", "axi_arburst", "axi_wlast"]
reason = "every access is one 64-byte beat on a 512-bit bus: line-aligned addresses, length 0, size 6, INCR and WLAST high"

[[allow]]
what = "unread_input"
names = ["cfg_htrans[0]"]
reason = "a subordinate treats IDLE and BUSY alike, so only HTRANS[1] tells it that a transfer starts"
