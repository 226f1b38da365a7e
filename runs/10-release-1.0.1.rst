Run 10: release 1.0.1 from its own clean clone (commit 01479f1)
===============================================================

Release 1.0 (commit fbf511c) was named after run 09, but run 09 ran with
``--record``, which makes the record check not applicable. ``runs/signoff.csv``
at fbf511c still held run 06's figures, and the renewed file was committed
after the release (94482d5). A clean clone of fbf511c, built with an empty
build folder and plain ``make signoff``, reproduced every figure of run 09 and
passed every own check, but the sign-off command ended:

.. code-block:: text

    FAIL  record       9 of 15 items passed, 0 s
            fail listed: 3 figures are not in runs/signoff.csv (--record writes them): excepted_endpoints, exceptions, timed_endpoints
            fail cell_area_um2: 20602, recorded as 21347 (within 427)
            fail power_mw: 126.72, recorded as 148 (within 2.96)
            fail synth_cells: 1.0278e+05, recorded as 1.1264e+05 (within 2.25e+03)
    SIGNOFF FAIL adrift_rec (not signed off): 27 passed; failed: record; not applicable: lock, frozen, antenna, rebuilt, levels, faults

So fbf511c does not pass its own clean build. Release 1.0.1 is cut the way
the README's section on building now gives: the record first, then a release
run on a clean clone of the commit that holds it.

The record
----------

The committed ``runs/signoff.csv`` holds run 09's figures. Since then only the
bench changed (ea08b58, a buffer overrun in the pacing run that mixes in
reads). ``signoff run signoff/adrift_rec.toml --only bench --record`` on the
working tree wrote the four bench figures back unchanged (1000, 4268, 11 and
878), so the file needed no new commit. Commit 01479f1 adds the procedure to
the README and is the release candidate.

The release run
---------------

``make signoff SIGNOFF_FLAGS=--release`` ran on a clean clone of 01479f1 with
an empty build folder, beside other work on the machine. It took 97 minutes,
of which the sign-off command took 81, most of them in the constraint audits
of func and shift at SS. It ended:

.. code-block:: text

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS adrift_rec: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

and every own check passed: the clock report at SS and FF, the four timing
models within 10 ps on 5,046 port checks each (worst 9.7 ps pessimistic, on
the hold of ``axi_bvalid`` at FF), the crossing report, SLVT at 1.40%, the
four-state start-up on RTL and netlist, scan shift through all 80 chains and
the floorplan check (7 of 7). Commit 01479f1 is therefore release 1.0.1.

The final DEF and the synthesized netlist are byte for byte those of the
working build that run 11 starts from, and every figure equals run 09's, so
run 09's picture (``09-layout.png``) shows this layout too.

.. code-block:: text

    setup/func/SS   +32.0 ps  u_match_table.sweep_entry[43] to u_match_table.sweep_timed_out
    hold/func/FF    +8.5 ps   gearbox queue chain hop
    hold/shift/FF   +2.5 ps   axi_rdata[465] to u_axi_port.r_event_data[465]/D
    port_skew/SS    clk_root 11.0 ps (46.9), clk_mem 21.6 ps (93.8), clk_cfg 38.6 ps (187.6)
    drop            VDD 1.06 %, VSS 0.74 % (at most 2.5)
    power           126.7 mW on test=workload, func, TT
    mutants         27 of 30 caught, control 19 of 20
    coverage        lines 98.9 %, branches 96.4 %
    routing         0 opens, 0 shorts, 0 violations

The mutant draw caught 27 of 30 here against 26 in run 09, because the bench
of ea08b58 catches survivor 0. Survivors 9, 19 and 24 (and 106 of the control
draw) are those of run 09.
