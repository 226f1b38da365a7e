Run 25: release run of release 1.2
==================================

``make signoff-1.2 SIGNOFF_FLAGS=--release`` ran on a clean clone of commit
8510d28 with an empty build folder, the release bars of the sign-off command
on. It built release 1.0.1 (4 minutes), release 1.1's patched sources and
release 1.2 with its views (4 minutes), ran the sign-off command for 105
minutes, as long as its constraint audit and clock checks took, and then
the own checks, the directed runs of the repairs and the listed misses. The
make run took 130 minutes on 12 sign-off jobs, beside a CI dry run of the same
commit for its first 26 minutes, and ended with exit status 0.

Release 1.2's final DEF and netlist have the same sums as run 23's layout C,
and release 1.0.1's final DEF the same sum as the working build's, so the
layout picture is run 23's (``runs/23-release-1.2-layout.png``, equal byte for
byte to this run's).

.. code-block:: text

    PASS  bench        16 of 16 items passed, 1226 s
    PASS  mutants      2 of 2 items passed, 2203 s
            note: survivor 10, 19, 24, 28 (all) and 106 (control)
    PASS  slack        36 of 36 items passed, 1380 s
    PASS  power        3 of 3 items passed, 2749 s
    PASS  clocks       16 of 16 items passed, 6322 s
    PASS  sdc          21 of 21 items passed, 6324 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS adrift_rec_1_2: 30 passed; not applicable: antenna, rebuilt, levels, faults

The record check compared 18 figures with run 23's row of
``runs/signoff.csv`` and found each within 2%; setup slack +29.3 ps, hold
+7.2 ps, power 127.67 mW and 130,096 timed endpoints are run 23's exactly.

Own checks after it, all passed:

===================== ==============================================================
Check                 Result
===================== ==============================================================
clock tree            skew 44.3, 36.5 and 40.6 ps and insertion 342.0, 317.4 and
                      340.7 ps at SS on clk_root, clk_mem and clk_cfg (limits 80,
                      350, 420 and 420 ps); crossing differences up to 59.3 ps at
                      SS and 39.0 ps at FF (80)
timing models         all four within 10 ps of the routed block on 5,046 port
                      checks each
SLVT share            1,794 of 129,786 cells, 1.38% (32%)
start-up              control outputs known in all 64 root cycles after reset, on
                      the RTL and the final netlist
scan shift            80 chains, 454 shift cycles, no wrong bit
floorplan             utilization 52.4% of the frozen core, density 57.3%, every
                      keep-out, macro, pin, layer and chain item
repairs               ten directed runs at 16 and 48 pairs, each passed
listed misses         ``reserve_overtake`` at 16 and 48 pairs and ``reserve_wait`` at
                      48 pairs, each failed as required
===================== ==============================================================

The crossing report of this run is ``doc/crossings_1_2.rst``. Release 1.2 is
released at commit 8510d28. What stays open is listed in ``signoff/pending``
and the README: the two reserve cases of run 24, and mutant survivors 10 and
28, for which no bench run was written. The timeout run at 0xFFFF
(``make repairs-1.2-long``) was not part of this make run; it passed by hand
at 16 and 48 pairs on the same RTL before run 23. The directed runs ran on the
RTL only, not on the netlist.
