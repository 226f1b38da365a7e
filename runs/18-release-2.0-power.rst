Run 18: where release 2.0's power goes
======================================

Release 2.1 must bring the standard-cell power of speed grade 9600 on the
workload at TT from 49.1 mW to at most 41.8 mW without changing its function,
cycle behaviour, clocks, outline or pins. Before any change we split release
2.0's power by class, by register bank and by SRAM, to find where the 7.4 mW
can come from. Nothing was built for this run. It reads what run 16, the
release run of release 2.0 (commit 1ab70f6), left in its sign-off folder: the
sign-off command's power instance table (``power/instances.tsv``, TT, the
workload bench, 130,936 instances) and the pin activity that the table was
computed with (``activity/activity.tcl``), together with that run's final
netlist. The idle shares come from a run of the same workload test on
release 2.0's RTL (``make lp-activity`` before any patch existed, which runs
the sign-off bench's ``workload`` test on a copy of release 2.0's sources and
dumps its values).

.. code-block:: text

    python3 scripts/power_classes.py --netlist build/adrift_rec_9600/6_final.v \
        --instances build/signoff/adrift_rec_9600/power/instances.tsv \
        --activity build/signoff/adrift_rec_9600/activity/activity.tcl \
        --vcd build/adrift_rec_9600_lp/activity/workload.vcd --out OUT
    PASS power_classes: 130936 instances in 25 classes, 954 banks, standard cells 49.144 mW

The script places every instance of the table in one class, follows each
flip-flop's clock pin back through the tree to the first clock gate or to its
domain's divider, and fails on any instance, table row or activity line that
it cannot place. Its standard-cell sum, 49.144 mW, is the sign-off command's
``cell_power_mw`` for the same layout.

Power by class
--------------

================================= ====== ======== ========= ======= =======
Class                             Cells  Internal Switching Leakage Total
                                         (mW)     (mW)      (mW)    (mW)
================================= ====== ======== ========= ======= =======
SRAMs, their Liberty              12     38.784   0.559     1.547   40.889
flip-flops on a free clock        8,189  13.451   1.249     0.004   14.705
clock buffers and inverters       1,830  3.823    6.221     0.071   10.115
rebuffers                         10,359 0.971    5.647     0.052   6.670
flip-flops behind a clock gate    22,683 6.113    0.395     0.007   6.516
logic in the units                67,848 2.574    4.765     0.109   7.448
port buffers                      2,452  0.314    1.036     0.002   1.352
hold buffers                      13,709 0.595    0.273     0.001   0.869
logic at the top level            1,102  0.050    0.507     0.000   0.557
clock gates, dividers included    296    0.345    0.075     0.016   0.436
other repair (remap, load_slew)   1,866  0.159    0.306     0.010   0.475
standard cells                                                      49.144
================================= ====== ======== ========= ======= =======

The plan's table is confirmed in its sums, and corrected in one point: 22,683
registers sit behind a gate (the 294 gates of the RTL, of which 234 are in the
matching core), and 8,189 on free clocks. A free register draws 1.45 uW in its
own clock input when its data hold (the median of the free registers whose
output never moves), so 11.9 mW of the 14.7 mW of free registers is clock, not
data. The free tree's 576 leaf buffers draw 6.34 mW and its 143 upper buffers
1.51 mW. The 1,087 buffers behind gates draw 2.23 mW. Leakage of all standard
cells is 0.27 mW, so Vt and sizing can recover little at TT.

The rebuffers were added by the timing-driven global placement (10,353 of
them are in the placed netlist). By the unit that drives them, they draw
1.49 mW in compare_merge, 0.99 mW on nets of the top level, 0.83 mW in
ingress 0 and 0.50 mW in ingress 1, 0.76 mW in response_buffer, 0.73 mW in
payload_buffer and 0.71 mW in match_table. Of the hold buffers, 10,551 end on
a scan input (0.40 mW, since each moves whenever the register ahead of it in
the chain moves), 2,509 on a data input (0.38 mW) and 458 at ports.

Register banks
--------------

A bank is one RTL register as the netlist names its bits. Its idle share is
the share of its domain's clock edges in which it loads nothing new, counted
on the whole bank and on groups of 16 bits. The saving is what a gate would
save in idle cycles, the clock part of each bit (1.45 uW) and its share of the
leaf net, less about 1.4 uW for each gate. The table gives the free banks
ranked by the better of the two, down to 40 uW.

================================= ===== ===== ====== ====== ====== =======
Bank                              Bits  Reset Idle,  Saving Idle,  Saving,
                                              bank   (mW)   groups groups
                                                                   (mW)
================================= ===== ===== ====== ====== ====== =======
match_table.owner_flag            512   no    0.879  0.817  0.996  0.882
match_table.valid_flag            512   yes   0.483  0.452  0.970  0.865
payload_buffer.bitmap             512   yes   0.033  0.029  0.940  0.828
match_table.tc_slot               216   no    0.532  0.208  0.940  0.350
pacing.entry_pair                 96    no    1.000  0.174  1.000  0.167
pacing.pending1                   96    yes   1.000  0.173  1.000  0.166
pacing.entry_id                   96    no    1.000  0.173  1.000  0.166
pacing.pending0                   96    yes   0.483  0.083  0.864  0.143
response_buffer.write_error       64    no    0.996  0.115  0.999  0.111
response_buffer.read_error        64    no    0.995  0.114  0.999  0.111
axi_port.read_drop                64    yes   1.000  0.103  1.000  0.099
axi_port.write_drop               64    yes   1.000  0.103  1.000  0.098
response_buffer.read_done         64    yes   0.638  0.073  0.908  0.101
response_buffer.write_busy        64    yes   0.577  0.066  0.894  0.099
response_buffer.write_done        64    yes   0.518  0.059  0.879  0.097
response_buffer.read_busy         64    yes   0.518  0.059  0.879  0.097
response_buffer.read_picked       64    yes   0.532  0.061  0.881  0.097
response_buffer.write_picked      64    yes   0.518  0.059  0.879  0.097
pacing.entry_diff                 48    no    1.000  0.086  1.000  0.083
axi_port.read_outstanding         64    yes   0.213  0.021  0.792  0.078
axi_port.write_outstanding        64    yes   0.154  0.015  0.785  0.076
compare_merge.div_addr            40    no    1.000  0.072  1.000  0.069
match_table.cur_slot              54    no    0.517  0.049  0.716  0.065
compare_merge.div_value0, value1  2x32  no    1.000  0.059  1.000  0.058
================================= ===== ===== ====== ====== ====== =======

As the review's row P2 expects, the link, compare, transit and response-link
data registers (4,096 bits of 256-bit and 512-bit flits) load in 97% of
cycles, and a gate on the load condition would save nothing there. Their
16-bit groups hold in 24% of cycles only where the data repeat, which no load
condition can see. The gearbox staging and the queue entries are behind the
RTL's gates already. The crossing captures (the completion, busy, pick and
outstanding bits of response_buffer and the AXI outstanding masks) stay
ungated by the review's row A2.

SRAM enables
------------

=============================== ====== ============ ========
SRAMs                           Macros Enable duty  Liberty
                                                    (mW each)
=============================== ====== ============ ========
match table ways                2      0.242        3.36
payload buffer                  8      0.960        3.41
response buffer                 2      0.480        3.44
=============================== ====== ============ ========

Each SRAM's clock runs in every cycle. Its Liberty draws its clock energy
whether ``ce_in`` is high or not, so gating it would change the SRAM figure
of the estimate only, and the target leaves the SRAMs out.

Can the causes reach 7.4 mW?
----------------------------

=========================================== ======== =====================================
Cause                                       Estimate Basis
                                            (mW)
=========================================== ======== =====================================
gates on the idle banks by load condition   4.4      the ranked banks above that have a
                                                     load condition and are no crossing
                                                     capture, at group granularity
free tree below those banks                 1.0      2,900 fewer free sinks and larger
                                                     leaf clusters: about half the free
                                                     leaves' internal power
rebuffers on the enable nets of those banks 0.5      the enable multiplexers of the banks
                                                     go, and with them 64-pin select nets
hold buffers ending on scan inputs          0.2      half of their 0.40 mW, by chains that
                                                     keep each gate's registers together
synthesis with a weight on power            0.5      fewer cells of logic; about 7% of the
                                                     7.4 mW of unit logic
sum                                         6.6
=========================================== ======== =====================================

The sum falls short of 7.4 mW by about 0.8 mW unless the rebuffer chains on
the west-east routes shorten as well (6.67 mW in all, 5.65 mW of it wire
switching) or the free tree shrinks by more than its leaves. The estimates
are first-order: the saving of a gate assumes its bank's idle share at the
gate's granularity, and the tree and rebuffer figures are shares of their
classes, not measured. Each later run of release 2.1 replaces a line of this
table with the sign-off command's figure for that change.
