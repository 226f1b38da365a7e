Run 22: the directed runs of five defects, on release 1.1 before the repair
===========================================================================

Five defects of release 1.1 were reported at its ports: ``TIMEOUT`` 0xFFFF
never fires, a twin decided within three cycles of an ID reuse merges with the
reusing copy's first request, copies that own nothing when the free count
crosses the slot threshold bring more than the reserve, a pair whose copies
both lead empties the reserve, and a fence clear waits for other pairs'
answers. The bench got one directed run for each, written from the
specification and the interface before the repair, and ``make
repairs-on-1.1`` ran them on release 1.1's patched RTL with the sources of the
commit that adds this record (the timeout run by hand in the simulator).
Every run that shows a defect failed:

======================= ===== =============================================================
Run                     Pairs Release 1.1
======================= ===== =============================================================
``timeout_max``         16    FAIL: copy 1 not answered 4,194,599 cycles after its request,
                              due from 4,194,240; no record, no fence
``timeout_max``         48    FAIL, the same
``reuse_twin``          16    FAIL: 168 of 294 cases (B 4 to 24 cycles after A, twin 0 to
                              6 cycles after B) answer A OKAY and issue its AW, for a twin
                              0 to 3 cycles after B on either copy
``reuse_twin``          48    FAIL, the same cases
``reserve_idle_lead``   16    passes, as the report gives it
``reserve_idle_lead``   48    FAIL: 4 ``NO_SLOT`` records, 16 requests whose copies agree
                              answered ``CHECK_ERROR``, 4 pairs fenced
``reserve_both_lead``   16    FAIL: 2 ``NO_SLOT`` records (pair 14, IDs 6 and 21), 32
                              requests answered ``CHECK_ERROR``, pair 14 fenced
``reserve_both_lead``   48    passes: the report's three records were not reproduced, since
                              with the free count at 35 one both-lead pair holds at most
                              3 x ``IDS`` = 24 slots
``clear_bound``         16    FAIL: pair 13's fence bit still set 32 cycles after the
                              write (bound 24) and cleared 2,516 to 2,528 cycles after it,
                              20 cycles after link 1's credits came back
``clear_bound``         48    FAIL: still set at 56 cycles (bound 56), cleared after 2,552
======================= ===== =============================================================

Lines from the runs at 16 pairs:

.. code-block:: text

    BENCH FAIL cycle 4194684: TIMEOUT 0xffff: copy 1 not answered 4194599 cycles after its
        request arrived, due from 4194240 to 4194599; 0 log records, pair 15 fenced 0
    BENCH FAIL cycle 1828: ID reuse, B 4 cycles after A: wrong for k 0 1 2 3 on copy 0 and
        k 0 1 2 3 on copy 1, first copy 0 k 0: A OKAY, B CHECK_ERROR, twin OKAY, 1 AW
    BENCH FAIL cycle 2964: both copies of pair 14 leading, 16 pairs: 2 log records:
        NO_SLOT pair 14 id 6 copy 0, NO_SLOT pair 14 id 21 copy 1
    BENCH FAIL cycle 176: FENCE_LO still holds pair 13's bit in a read 32 cycles after the
        FENCE_CLEAR write, bound 24 (NPAIRS and two crossings of 4), while 5 error answers
        of pair 2 wait for link 1's credits

and at 48 pairs:

.. code-block:: text

    BENCH FAIL cycle 1896: leading copies without first copies at the threshold, 48 pairs:
        4 log records: NO_SLOT pair 40 id 2 copy 0, NO_SLOT pair 35 id 2 copy 1,
        NO_SLOT pair 42 id 2 copy 0, NO_SLOT pair 37 id 2 copy 1

The reuse run also fails for a twin in the same cycle as B, which the report
did not measure. The clear run's bound is ``NPAIRS`` plus one clk_cfg cycle
(4 root cycles) for each of the write's and the read's register crossings,
and reads start only every 4 root cycles, so its figure is an upper bound. Not
driven: the report's 48-pair clear case with traffic and no credit hold.

The bench's existing ``test=pacing`` run now checks the stall rule of release
1.2 (a pair that owns nothing is stalled on both copies below the threshold,
a copy that owns fewer at its lowest count is not), so it fails on release
1.1's RTL on those checks. The sign-off bench runs it on release 1.2 only.

The sign-off command allows twelve bench runs and no parameter set by the
bench, so the five runs stand outside the sign-off bench. Make runs them on
the RTL, at 48 pairs on a copy whose top has 48 pairs and with the bench's
reference model at ``BENCH_NPAIRS`` = 48.
