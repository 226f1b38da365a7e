Run 26: release 1.3, layout and whole sign-off (record run)
===========================================================

Release 1.2's stall rule below the slot threshold stalls a copy unless it owns
fewer first copies at its lowest count since the crossing. A pair whose copies
each own a first copy that the other needs is then stalled on both copies, and
only other pairs can raise the free count for it. Under a threshold of 500 a
single such pair waits until its twin timeout fences it, and in staggered
lockstep with a reordering mesh every pair ends up that way within a few
hundred cycles, at 16 and at 48 pairs. The same rule lets a trailing copy that
catches up while its leading copy is held back bring first copies that the
reserve does not count.

Release 1.3 (``release_1_3/stall_turn.patch``, commit 7800046) stops a
trailing copy a margin short of catching up, and gives a pair stalled on both
copies a turn, one pair for each 16 pairs at a time, in which the copy that
owns fewer goes on (specification, Pacing). The reset value of
``SLOT_THRESHOLD`` counts the pairs in their turns, 222 at 16 pairs. Three
drafts were judged on the RTL before the layout, with the bench's outcome
checks:

====== ================================================= ==========================================
Draft  Rule below the threshold                          Result
====== ================================================= ==========================================
A      release 1.2's rule and one turn                   reserve_overtake fails again (``NO_SLOT``
                                                         from the overtaking copies),
                                                         reserve_both_lead fails at 16 pairs
B      the margin, one turn of at most 256 cycles        every reserve run passes; lockstep_reorder
                                                         at 48 pairs merges 10,600 requests in
                                                         60,000 cycles with waits up to 14,682
                                                         cycles
C      B with three turns at 48 pairs and a scan that    lockstep_reorder at 48 pairs merges about
       stays while every turn is held                    20,000 requests with waits up to 2,517
                                                         cycles; adopted
====== ================================================= ==========================================

Turns for pairs that own nothing at any free count made reserve_stream time out
at 48 pairs, so such pairs get turns only while the free count is at the reset
threshold, and their turns end after 15 quiet cycles. The layout of draft C
took about 10 minutes on 8 threads (flow: setup +25.2 ps at SS, hold +9.5 ps at
FF, 19 tracks over capacity after global routing, none short).

Sign-off
--------

``make signoff-1.3 SIGNOFF_FLAGS=--record`` at commit 7800046 in the working
build took 137 minutes on 12 jobs, beside a CI dry run of the same commit for
its first 33 minutes, and ended:

.. code-block:: text

    PASS  slack        36 of 36 items passed, 1375 s
    PASS  mutants      2 of 2 items passed, 2841 s
            note: survivor 10, 19, 24, 28 (all) and 107 (control)
    PASS  clocks       16 of 16 items passed
    PASS  frozen       4 of 4 items passed, 353 s
    figures: bench_merged_flits_per_kcycle=1000 bench_latency_cycles=11
        synth_cells=1.0343e+05 die_area_um2=51428 power_mw=128.56
        setup_slack_ns=0.019851 hold_slack_ns=0.00904
    SIGNOFF PASS adrift_rec_1_3: 29 passed; not applicable: antenna, rebuilt,
        levels, faults, record

and wrote release 1.3's row into ``runs/signoff.csv``. Every other check passed
too (lock, size, placement, structure, design, equivalence, crossings, LVS,
grid, RTL, bench, parasitics, electrical, corners, coverage, macros, gatesim,
DRC, routing, power, IR, exceptions, constrained, sdc and goals). The worst
setup path is ``rst_cfg_n`` into the divergence log's count, as in release 1.2.
The mutants are those of release 1.2: survivors 10, 19, 24 and 28 and control
survivor 107, none in the new rule.

The make target's own checks then passed on the same layout: skew 36.6, 40.0
and 53.0 ps and insertion 315.8, 318.6 and 341.5 ps at SS on clk_root, clk_mem
and clk_cfg, crossing differences up to 73.6 ps at SS and 51.5 ps at FF
(``doc/crossings_1_3.rst``, written with the record's uncommitted
``runs/signoff.csv``), the four timing models within 10 ps on 5,046 port
checks each, SLVT 1.52% (1,978 of 130,369 cells), start-up on the RTL and the
netlist, scan shift through all 80 chains with no wrong bit, and the floorplan
check (utilization 52.6%, density 57.8%, 80 chains of 31,107 flops). Then
``make repairs-1.3`` passed its 65 runs and ``make repairs-on-1.2`` its 21 (each
must fail on release 1.2's RTL):

============================== ===== ====================================== ==========================
Run                            Pairs Release 1.2                            Release 1.3
============================== ===== ====================================== ==========================
``hold_both``                  16    both stalls high, pair 0 waits past    6 of 6 merged, last
                                     the bench's bound of 8,000 cycles      answer after 251 cycles
``hold_both``                  48    the same                               6 of 6, 219 cycles
``reserve_overtake``           16    238 of 270 merged, 4 ``NO_SLOT``       248 of 248
``reserve_overtake``           48    330 of 458, 8 records                  466 of 466
``reserve_wait``               48    ``TIMEOUT`` on pair 47 after 17,552    710 of 710, last answer
                                     cycles                                 after 2,832 cycles
``lockstep_reorder``, seed 1   16    stops, waits past 8,000 cycles         24,167 of 24,167
``lockstep_reorder``, seed 1   48    stops                                  25,809 of 25,809
============================== ===== ====================================== ==========================

Over seeds 1 to 12, base and mixed, the lockstep runs on release 1.3 merge
every request without a record, with the longest wait 3,711 cycles. Release
1.2 fails 12 of 12 base seeds at both sizes, and 10 of 12 mixed seeds at 16
pairs (seeds 7 and 8 pass) and 12 of 12 at 48.

After the run, a comment in ``pacing.sv`` that gave the margin's reason was
corrected (the patch's only change since 7800046). Synthesis ran again and
wrote a netlist with the same SHA-256 sum, so no later stage ran and the
layout is the one signed off here.

Review and model
----------------

A review of the rule by an engineer who wrote none of it found four rows
(design review, Release 1.3 review). Its probe at 16 pairs, with both copies of
every pair leading on disjoint IDs, ended a turn at its bound with the pair
owning 22 first copies more than at its start (66 slots); the free count fell
to 68 and no first copy found no slot. The documents now state that size. The
protocol model of the new rule found no error in 16,883,777 states (260 s of
its 300 s limit), and release 1.2's rule deadlocks in it (C7).

What was not run: the release run on a clean clone (``make signoff-1.3
SIGNOFF_FLAGS=--release``), the timeout run at 0xFFFF on release 1.3
(``make repairs-1.3-long``), the directed runs on the netlist, a 32-pair
configuration, and a run in which a turn that ends at its bound leads to
``NO_SLOT``.
