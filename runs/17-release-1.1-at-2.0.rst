Run 17: release 1.1 signed off again at release 2.0's commit (1ab70f6)
======================================================================

The grade changed shared flow scripts (the repair's cell choice in the
corner setup, a useful-skew hook in the clock stage, the ECO's pin buffers and
slew margin, the pin table among the floorplan's inputs), each behind a
variable that only the grade's block settings set. Run 16 showed that release
1.0.1, rebuilt by these scripts, keeps its final DEF and netlist. This run
shows that release 1.1 still signs off: plain ``make signoff`` in the clone
and build folder of run 16, right after it, built release 1.1's ECO layout on
release 1.0.1's routed database and signed it off with
``signoff/adrift_rec_eco.toml``, then ran the own checks. It took 100 minutes,
85 of them in the sign-off command. It ended:

.. code-block:: text

    PASS  frozen       6 of 6 items passed, 347 s
    PASS  slack        36 of 36 items passed, 1367 s
    PASS  clocks       16 of 16 items passed, 5076 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS adrift_rec-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

and make's exit status was 0 after every own check: the clock report at SS
and FF (skew 45.3 / 38.9 / 56.0 ps and insertion 328.9 / 316.8 / 340.0 ps at
SS, crossing differences up to 55.2 ps at SS and 32.1 ps at FF), the four
timing models within 10 ps on 5,046 port checks each, SLVT 1.40% (1,811 of
129,563 cells), start-up on the patched RTL and the netlist, scan shift
through all 80 chains with no wrong bit, and the floorplan check (7 of 7).
The record check matched run 11's figures in ``runs/signoff.csv``, so these
are the figures of run 12, the release run of release 1.1. The ECO's final
DEF and netlist equal, byte for byte, those that the flow built for run 13 at
commit a73eaf4 (SHA-256 96c8198a... and 2a56d448...).

Not run: ``make signoff-1.0``, the sign-off of release 1.0.1 alone, which
takes about 97 minutes and did not fit after this run. Its configuration,
``signoff/adrift_rec.toml``, and release 1.0.1's RTL and constraints have not
changed since run 10, and run 16 rebuilt release 1.0.1's final DEF and
netlist with the sums of run 10's layout; its last whole sign-off is run 10.
