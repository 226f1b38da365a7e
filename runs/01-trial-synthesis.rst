Run 01: trial synthesis and the choice of NPAIRS
================================================

The first synthesis of the full RTL (every unit, all twelve macros) was run at
the three corners of the accepted range of ``NPAIRS``, with the project's
synthesis script, RVT and LVT cells at the slow corner, and the functional
constraints. The counts are synthesis counts before scan, tree and repair.

=========== ======= ========= ========== ==============================
NPAIRS      cells   registers area (um2) estimated setup at 938 ps
=========== ======= ========= ========== ==============================
16          94,746  29,817    25,324     met, 20 ps to spare
32          98,422  30,169    25,687     met, 8 ps to spare
48          102,154 30,521    26,065     met, 7 ps to spare
=========== ======= ========= ========== ==============================

The area includes the twelve macros (10,134 um2). ``NPAIRS`` moves the count
by about 4% each way, as the design review expected, because it sizes only the
pending counts, stalls, fences and key widths. No value in the range comes near
the planned 50,000 cells, so ``NPAIRS`` stays at the planned 32 and the
specification's planned size is corrected to about 100,000 cells.

The count is set by the 256-bit datapath, not by the pair state. At 32 pairs
the registers split as follows (synthesis hierarchy):

=================== ======= =========
unit                cells   registers
=================== ======= =========
gearbox             19,065  5,722
match_table         18,118  3,276
compare_merge       15,751  6,879
response_buffer      8,925  2,546
pacing               7,009    832
payload_buffer       6,321  1,378
mesh_ingress (x2)   10,086  5,080
axi_port             5,007  1,469
divergence_log       3,602  1,013
cfg_bridge           1,582    774
cfg_regs               635    153
top and clocks       2,321  1,047
=================== ======= =========

The release queue (16 flits), the two 8-flit ingress queues, the merged-packet
store in compare and merge, the AXI staging and the response link registers
each hold several 256-bit or 512-bit words, which is where most of the
registers are.

An earlier integration of the same units gave 114,916 cells and missed the
period by 243 ps in the synthesis estimate. The worst paths then ran from the
timeout sweep into the divergence queue and from the ingress head register into
the 512 owner flags. The core units were restructured (head flags looked up when
a head buffer fills, the write bank chosen with the grant, pending counts
updated from the queue-head decision), which gave the figures above.

Not checked in this run: timing after placement, and the cell count after scan,
clock tree and hold repair.
