Run 16: release 2.0 from its own clean clone (commit 1ab70f6)
=============================================================

Release 2.0, speed grade 9600, was cut by the procedure of release 1.0.1.
Run 15-E renewed the record for the grade's configuration
(``adrift_rec_9600``), which commit b461373 holds, and ``make signoff-9600
SIGNOFF_FLAGS=--release`` then ran on a clean clone of 1ab70f6 (b461373 with
the README, specification and integration notes on top, no flow, constraint
or RTL change) with an empty build folder, alone on the machine at 8 threads.
It built release 1.0.1 from the RTL to its routed database as the frozen
start, applied release 1.1's patch to a copy of the sources, built the grade
from that copy through its ECO stage, wrote the views and pictures, signed off
the grade's layout with ``signoff/adrift_rec_9600.toml`` and then ran the own
checks. It took 116 minutes, of which the sign-off command took 95 (5,703 s,
most of it in the constraint audit), at a peak of 17.3 GB. It ended:

.. code-block:: text

    PASS  frozen       4 of 4 items passed, 513 s
    PASS  electrical   13 of 13 items passed, 1379 s
    PASS  slack        36 of 36 items passed, 1387 s
    PASS  power        3 of 3 items passed, 1922 s
    PASS  ir           2 of 2 items passed, 2360 s
    PASS  clocks       16 of 16 items passed, 5702 s
    PASS  sdc          21 of 21 items passed, 5703 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS adrift_rec_9600: 30 passed; not applicable: antenna, rebuilt, levels, faults

with make's exit status 0 after every own check:

.. code-block:: text

    PASS skew_clk_root_SS         37.7 ps (limit 80.0)
    PASS insertion_clk_root_SS    334.7 ps (limit 350.0)
    PASS skew_clk_cfg_SS          63.8 ps (limit 80.0)
    PASS insertion_clk_cfg_SS     356.9 ps (limit 420.0)
    PASS crossing_clk_root_clk_mem_SS worst -72.1 ps over 1815 pairs (limit 80.0)
    PASS crossing_clk_root_clk_mem_FF worst -47.3 ps over 1815 pairs (limit 80.0)
    PASS views_func_ss: 5046 port checks within 10.0 ps of the routed block (adrift_rec_func_ss.lib)
    PASS views_func_ff: 5046 port checks within 10.0 ps of the routed block (adrift_rec_func_ff.lib)
    PASS views_shift_ss: 5046 port checks within 10.0 ps of the routed block (adrift_rec_shift_ss.lib)
    PASS views_shift_ff: 5046 port checks within 10.0 ps of the routed block (adrift_rec_shift_ff.lib)
    PASS slvt_share  15304 of 130924 cells SLVT, 11.69% (limit 32%)
    PASS startup_x: control outputs known in all 64 root cycles after reset
    80 passed, 0 failed
    floorplan check: 7 passed, 0 failed

The clock report passed every line at SS and FF (skew, insertion and the four
crossing directions of each corner), start-up passed on the patched RTL and on
the final netlist, scan shift compared every chain of the final netlist
(80 chains, 0 wrong bits), and the crossing report was written; it is
committed as ``doc/crossings_9600.rst``, now stamped with commit 1ab70f6 and
no local changes.

The record check compared the run's figures with run 15-E's in
``runs/signoff.csv`` and passed all 18 items. The figures line of the run:

.. code-block:: text

    synth_cells=1.035e+05 die_area_um2=51428 core_area_um2=50439 cell_area_um2=20697
    wire_length_um=1.1367e+06 power_mw=144.03 period_ns=0.833 setup_slack_ns=0.027556
    hold_slack_ns=0.007878 timed_endpoints=1.2931e+05 exceptions=4 excepted_endpoints=0

so setup slack is +27.6 ps at SS and hold slack +7.9 ps, as in run 15-E. The grade's final DEF and netlist equal those of run
15-E byte for byte (SHA-256 a630efc0... and 6775c3b9...), since the flow
repeats exactly at a fixed thread count, and the release 1.0.1 start built in
the same run kept its sums (``6_final.def`` dd6a2029..., ``6_final.v``
d0ed91e4...). The layout picture of this run is
``16-release-2.0-layout.png``. Commit 1ab70f6 is therefore release 2.0.

The directed same-cycle write run is no step of ``make signoff-9600``, so
``make latency-9600`` was run after it in the same clone and build folder. It
passed on the RTL and on this netlist, 120 writes each:

.. code-block:: text

    worst of the same-cycle writes: 10 with the last flits on a clk_mem edge, 11 between clk_mem edges
    worst of the reference writes: 11; 120 writes measured
    PASS latency_same_cycle
