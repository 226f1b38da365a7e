Run 19: release 2.1's power recovery, layout by layout
======================================================

Run 18 put release 2.0's standard cells at 49.14 mW and found the power in
the clocks of registers that hold, in the clock tree and in wires. This run
records the layouts of release 2.1 built on the way, each from a copy of
release 2.0's sources with ``make grade-9600-lp`` (or a scratch copy of the
block settings in a build folder of its own), at 8 or 4 threads. Each idea
was first judged at the clock tree stage with the router's power profile
(``make lp-run-power-profile``, TT, the workload's ports replayed, estimated
wires), and the promising layouts were then routed and measured with
``signoff run signoff/adrift_rec_9600_lp.toml --only power,goals`` with an
``--out`` of their own. The power by class comes from
``scripts/power_classes.py`` on each run's instance table.

============ ============================================= ========= =========
Layout       Change                                        Profile,  Sign-off,
                                                           tree      cells
                                                           stage     (mW)
                                                           (mW)
============ ============================================= ========= =========
release 2.0  run 16's layout                               42.0      49.14
lp1          synthesis infers 144 gates over 1,038 bits    38.8      47.69
             from the workload dump, power weight 1
C            lp1, placement density 0.70                   39.3      not run
D            lp1, the router prices the workload's power   37.8      not run
             and spends slack on it
B            lp1, clock leaves aim at a 70 ps slew         37.7      not run
E            B and D's power pricing, no slack spent       37.3      not run
F            B and D                                       36.7      47.21
I            B with the spare cells                        not run   46.91
H            I, synthesis power weight 5                   not run   47.20
lp3          I with the RTL gates of the patch (73         36.6 [1]_ 43.06
             gates), the synthesis gates kept off the
             patch's banks (82 left), and threshold
             voltage by slack in the ECO stage
============ ============================================= ========= =========

.. [1] The profile of lp2, F with the spare cells, on the way to lp3.

The profile at the tree stage read each saving at about twice what the
sign-off command then measured: lp1 saved 3.2 mW there and 1.5 mW at
sign-off, and F 2.1 mW against 0.5 mW. So it ranks clock tree settings,
whose estimate holds (B's tree drew 0.8 mW less at sign-off as well), and it
does not judge logic. Density 0.70 packed the logic but lengthened the
clock tree, and was left.

Power by class
--------------

================================== ======= ======= ======= ======= =======
Class (mW)                         2.0     lp1     F       I       lp3
================================== ======= ======= ======= ======= =======
flip-flops on a free clock         14.71   13.23   13.29   13.35   11.44
flip-flops behind a clock gate     6.52    6.97    7.00    6.97    6.81
clock buffers and inverters        10.12   9.52    8.71    8.80    7.96
clock gates                        0.44    0.81    0.82    0.79    0.78
rebuffers                          6.67    6.14    6.35    5.93    5.61
hold buffers                       0.87    0.85    0.78    1.09    0.83
port buffers                       1.35    1.20    1.22    1.17    1.28
other repair (remap, load_slew)    0.48    0.85    0.87    0.63    0.30
logic in the units and the top     8.01    8.12    8.17    8.19    7.87
spare cells                        none    none    none    0.17    0.17
standard cells                     49.14   47.69   47.21   46.91   43.06
================================== ======= ======= ======= ======= =======

The gates that synthesis infers from the RTL's own enables saved 1.5 mW
(lp1), less than run 18 expected, because owner_flag's enable (a first copy
written to either way) is high in 48% of cycles and every gate draws about
1.8 uW, twice run 18's figure. The router's power pricing (D, E, F) cut the
logic at the tree stage, but the routed layout drew 0.3 mW more in logic and
rebuffers than the same layout without it, so it is not used. A higher power
weight in synthesis (H) drew 0.3 mW more than I. The RTL gates of the patch
took 1,853 registers off the free clock, and with threshold voltage by slack
cut free registers by 1.9 mW, the tree by 0.8 mW, and the logic, rebuffers
and repair cells by 1.0 mW (lp3 against I).

What was left
-------------

lp3 is 1.26 mW over the 41.8 mW target. Of its 43.06 mW, the link, compare,
transit and response-link data registers (4,096 bits of flits) draw 8.2 mW
and their leaf nets 1.4 mW, and they load in 97% of the workload's cycles.
The crossing captures of response_buffer and axi_port (eight 64-bit banks,
0.9 mW) stay on free clocks by review row A2. The other free banks draw about
0.5 mW together.

lp3's final timing read ``clk_cfg`` 0.4 ps short at the flow's final
extraction, on the path from ``rst_cfg_n`` into the clock gates of the
divergence log, whose setup grew with the gate's size. The ECO stage's
threshold voltage step used the database's own cell swap in lp3, which the
timer did not see, so its slack checks read stale delays. It now swaps
through the timer (``replace_cell``), and a trial on F's ECO database kept
the worst slack within 0.2 ps of its start.

Not run here: the whole sign-off of any release 2.1 layout, equivalence by
eqcheck, and the clock report, views, crossings and scan shift on lp1 to lp3.
