Run 23: release 1.2, layout and whole sign-off (record run)
===========================================================

Release 1.2 is release 1.1 with the five repairs of
``release_1_2/defect_repairs.patch`` (specification, Release 1.2), laid out
again with release 1.0.1's block settings in its outline and pins. Three
layouts were built from the working tree on the way, each in about four
minutes on 8 threads, with the flow's final slack at SS and FF:

====== ================================================ ========= ========= ======================
Layout RTL                                              Setup     Hold (FF) Sign-off, alone
====== ================================================ ========= ========= ======================
A      stall rule of the first draft (tie stall) only   +20.0 ps  +3.3 ps   not run
B      all five repairs, lowest-count rule              +10.9 ps  +10.7 ps  slack +11.7 ps, hold
                                                                            +9.0 ps, electrical
                                                                            and frozen passed
C      as B, with fenced pairs left out of the rule     +24.3 ps  +10.2 ps  slack +29.3 ps, hold
       (commit 315d6d0)                                                     +7.2 ps, electrical
                                                                            passed
====== ================================================ ========= ========= ======================

The first draft stalled both copies of a pair only on a tie below the
threshold. The directed both-lead run still failed on it: the copy that owned
fewer went on, passed the tie by the headers of the stall latency and its K
packets, and the two copies took turns until ``NO_SLOT``. The rule of layouts B
and C lets the copy that owns fewer go on only while its count is at its lowest
since the crossing. The review of the plan (review rows R1 to R10) then found
that a fenced pair was stalled on both copies below the threshold, which held
its clear; fenced pairs keep the rule above the threshold from layout C on.

Layout C's global routing ended with 14 tracks over capacity on 14 gcell
edges, none short of tracks, and routed clean. Its utilization is 52.4% of the
frozen core in the floorplan check, 103,944 cells and macros in the
synthesized netlist.

A first whole sign-off of layout C (``make signoff-1.2``) failed the mutation
check, 24 of 30 mutants caught against a bar of 85%. Four survivors were new:
a bit of copy 1's lowest count in the stall rule, the waiting flag of one
entry of link 0's error queue that the fence clear reads, the reset value of
one pair's unbalanced mark, and the record hand-off's drop flag in the
configuration bridge. The bench then gained two checks in ``test=pacing`` and
``test=fence`` (commit b371370), each seen to fail on a copy of the RTL with
its mutant. The unbalanced mark's reset value shows at no port, since the mark
is cleared in the first cycle after the reset unless the pair is fenced,
which no request can reach by then. The run was stopped in its constraint
audit, and its other checks had passed.

A second whole sign-off of layout C with the new bench, ``make signoff-1.2
SIGNOFF_FLAGS=--record`` at commit b371370 in the working build, took 123
minutes in the sign-off command, 120 of them in the constraint audit and the
clock checks, and ended:

.. code-block:: text

    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  bench        16 of 16 items passed
    PASS  mutants      2 of 2 items passed
            note: survivor 10, 19, 24, 28 (all) and 106 (control)
    PASS  clocks       16 of 16 items passed
    PASS  sdc          21 of 21 items passed
    PASS  goals        4 of 4 items passed
    figures: bench_merged_flits_per_kcycle=1000 bench_latency_cycles=11
        synth_cells=1.0393e+05 die_area_um2=51428 power_mw=127.67
        setup_slack_ns=0.02934 hold_slack_ns=0.007172
    SIGNOFF PASS adrift_rec_1_2: 29 passed; not applicable: antenna, rebuilt,
        levels, faults, record

and wrote release 1.2's row into ``runs/signoff.csv``. Every other check
passed too (lock, size, structure, placement, crossings, design, frozen,
LVS, equivalence, grid, parasitics, corners, RTL, coverage, macros, gatesim,
DRC, power, IR, routing, constrained and exceptions). Its own checks were
still running when this record was written, so their verdict in this make run
is not recorded.

26 of the 30 mutants were caught. Survivors 19 and 24 are those of runs 10
and 11, which change nothing seen at the ports. Survivor 28 is the reset value
of one pair's unbalanced mark, and survivor 10 moves the record hand-off's
drop flag to the other phases of the clk_cfg cycle; no bench run was written
for either. Before, in the make runs of the first whole sign-off, the own
checks ran on the same layout and passed: skew 44.3, 36.5 and 40.6 ps and insertion
342.0, 317.4 and 340.7 ps at SS on clk_root, clk_mem and clk_cfg, crossing
differences up to 59.3 ps at SS and 39.0 ps at FF, the four timing models
within 10 ps on 5,046 port checks each, SLVT 1.38% (1,794 of 129,786 cells),
start-up on the RTL and the netlist, and the floorplan check (utilization
52.4%, density 57.3%, 80 chains of 31,069 flops), scan shift through all 80
chains with no wrong bit, and the crossing report (``doc/crossings_1_2.rst``).
These ran in two make runs that were stopped for the second sign-off, so they
count as seen, not as the verdict of run 23's make target. Release 1.2 counts
as signed off once one make run gives SIGNOFF PASS with every own check after
it, and as released after the release run on a clean clone.
