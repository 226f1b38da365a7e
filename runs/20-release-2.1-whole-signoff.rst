Run 20: first whole sign-off of release 2.1 (commit cefab7f)
=============================================================

``make signoff-9600-lp`` ran in the working build at commit cefab7f, alone
in the sign-off command's cores beside CI's dry run. It rebuilt release
1.0.1 as the frozen start (its final DEF and netlist kept their sums,
dd6a2029... and d0ed91e4...), kept layout lp8 of run 19 for release 2.1, and
signed it off with ``signoff/adrift_rec_9600_lp.toml``. A rebuild of release
2.0 (``make grade-9600``) in the same session also kept its sums (a630efc0...,
6775c3b9...). The sign-off command ended:

.. code-block:: text

    FAIL  electrical   11 of 13 items passed
            fail slew/func/SS: 1 pins over; worst hold93181/Y 0.3296 ns (at most 0.32)
    OPEN  goals        4 of 5 items passed
            fail cell_power_mw: 42.924 (at most 41.8) [open: ...]
    SIGNOFF FAIL adrift_rec_9600_lp (not signed off): 27 passed; failed: electrical, record;
        open: goals; not applicable: antenna, rebuilt, levels, faults
    figures: power_mw=137.95 setup_slack_ns=0.010375 hold_slack_ns=0.003512 cell_power_mw=42.924

Every other check passed, equivalence and the RTL check on the inferred and
the RTL gates among them, with structure, crossings, frozen (release 1.0.1's
ports, pins, pin order and outline), bench, mutants, gatesim, DRC, LVS, IR and
clocks. The record check failed because ``runs/signoff.csv`` has no row for
this configuration yet; a record run writes it.

The electrical miss is one HB2 delay cell that the ECO stage's hold repair
put on an SRAM input net after its slew repair. Commit 299cf4f repairs slew
once more at the end of the ECO stage; the same layout built again with it
(build lp9, identical to lp8 through routing) passed the sign-off command's
electrical and slack checks alone (13 of 13 and 36 of 36), with final flow
slack +13.8 ps setup and +9.1 ps hold.

The own checks on the layout:

.. code-block:: text

    PASS insertion_clk_root_SS    327.4 ps (limit 350.0)
    PASS skew_clk_cfg_SS          60.3 ps (limit 80.0)
    PASS crossing_clk_root_clk_cfg_SS worst -70.2 ps over 1050 pairs (limit 80.0)
    PASS views_func_ss: 5046 port checks within 10.0 ps of the routed block
    PASS slvt_share  2711 of 131893 cells SLVT, 2.06% (limit 32%)
    PASS startup_x: control outputs known in all 64 root cycles after reset
    80 passed, 0 failed
    floorplan check: 13 passed, 0 failed
    PASS latency_same_cycle  (10 and 11 cycles over 120 writes, RTL and netlist)
    PASS reset_alone         (RTL and netlist)
    PASS power_classes: 131904 instances in 26 classes, standard cells 42.924 mW

The clock report passed every line at SS and FF, the four timing models, the
crossing report (``doc/crossings_9600_lp.rst``) and scan shift through all 80
chains passed. The latency, reset-alone and power-class steps failed inside
the make run, because they ran in the release's own build, where the source
list names the copy and the release 1.1 source step then broke; they were
moved to the top level (``flow/grade_9600_lp.mk``) and passed there on run
20's RTL, netlist and instance table, as above. The power by class is in the
integration notes' release 2.1 section: 42.92 mW in the standard cells, 6.22
mW below release 2.0, 1.12 mW above the goal.

Not done: the record run and the release run of release 2.1, which wait for
the goal; the whole sign-off on commit 299cf4f's layout (lp9).
