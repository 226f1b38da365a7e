# Release 1.4: release 1.3 with the pair limit shared out among the pairs, turns
# held while their pair owes first copies and the owner's copy in the records of
# a linked first copy, laid out again in release 1.0.1's outline and pins and
# judged with the same limits
include = "signoff/adrift_rec.limits.toml"
name = "adrift_rec_1_4"
design = "build/adrift_rec_1_4/source/design.json"
patience = 6

# the flow's build folder; -D build=... judges another one
[vars]
build = "build/adrift_rec_1_4"
start = "build/adrift_rec"

# synthesis of the repaired sources, the reference for equivalence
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

[[allow]]
what = "unread_input"
names = ["cfg_hwdata[16]", "cfg_hwdata[17]", "cfg_hwdata[18]", "cfg_hwdata[19]",
         "cfg_hwdata[20]", "cfg_hwdata[21]", "cfg_hwdata[22]", "cfg_hwdata[23]",
         "cfg_hwdata[24]", "cfg_hwdata[25]", "cfg_hwdata[26]", "cfg_hwdata[27]",
         "cfg_hwdata[28]", "cfg_hwdata[29]", "cfg_hwdata[30]", "cfg_hwdata[31]"]
reason = "at 16 pairs no writable register field lies above bit 15 (the fence registers hold one bit per pair), so the upper half of the AHB write data is unread"

# The repairs add registers, so release 1.4 is a new layout, and only its
# outside is held to release 1.0.1's layout.
[frozen]
start = "$start/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 1.4 takes release 1.3's slot in the chip, with the same outline, pins and pin order"
