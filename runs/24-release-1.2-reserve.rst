Run 24: release 1.2's open reserve cases and three stall rules tried
=====================================================================

The review of release 1.2 left two cases of the slot guarantee open (design
review, rows R1 and R2). The bench got three more runs, written from the
interface and the specification by an engineer who wrote no RTL, and three
stall rules were tried against them on copies of release 1.2's RTL. None was
adopted, so release 1.2's RTL and layout are those of run 23, and the two
cases stand in ``signoff/pending``. The figures come from ``make misses-1.2``,
``make repairs-1.2`` and ``make reserve-attempts`` on the tree of the commit
that adds this record.

The new runs
------------

``test=reserve_overtake`` fills the buffer to one slot above the threshold
with first copies of the fewest pairs, starts every other pair's K packets on
copy 0 in the same cycle, and then lets each of those pairs' copy 1 run alone
on link 1 in turn while the mesh holds copy 0 back. Copy 1 sends its twins and
goes on with new requests, reads and writes mixed. ``+overtake_hold=N`` keeps
copy 0 back for N cycles, and ``+overtake_free=1`` leaves out the turns and
offers every trailing copy at once (``+overtake_keep_fill=1`` also keeps the
filling pairs' twins held). ``test=reserve_wait`` sets up, at 48 pairs, a pair
whose copy 1 brings one reordered first copy below the threshold, so that
both copies own first copies and both stall, while the other 47 pairs take
turns as in R1. ``test=reserve_stream`` streams every pair in staggered
lockstep with the lag by pair limit of the specification's Pacing table, a
plain mesh that holds nothing back, and tiles that wait only for answers and
for room in the mesh, for three twin timeouts' worth of requests.
``+stall_rule_watch=0`` turns off the bench's watch of release 1.2's stall rule
and keeps every outcome check and the mesh's K promise.

On release 1.2:

============================== ===== ==========================================================
Run                            Pairs Release 1.2
============================== ===== ==========================================================
``reserve_overtake``           16    FAIL: 238 of 270 requests merged, 4 ``NO_SLOT`` records
                                     (pairs 11, 12, 14 and 15), 4 pairs fenced
``reserve_overtake``           48    FAIL: 330 of 458 merged, 8 records (``NO_SLOT`` from pair
                                     24, the log full), 16 pairs fenced
``reserve_overtake``, hold     16,48 FAIL, the same records
12000
``reserve_overtake``, free     16,48 passes: the trailing copies share the link, so each
                                     takes a few flits of the stall latency
``reserve_wait``               48    FAIL: 4,182 of 4,187 merged, pair 47 answered 16,579 cycles
                                     after its first copy, ``TIMEOUT`` record, pair 47 fenced
``reserve_wait``               16    cannot arise: the 16 pairs leave 398 free slots, above the
                                     threshold of 126, and the run fails with ``bench:``
``reserve_stream``             16    passes: 24,576 requests, 59,460 of 104,760 cycles below the
                                     threshold, longest wait 1,135 cycles
``reserve_stream``             48    passes: 24,576 requests, 60,492 of 90,564 cycles below,
                                     longest wait 988 cycles
============================== ===== ==========================================================

In the turns of ``reserve_overtake`` each pair's copy 1 takes the whole stall
latency and its K packets for itself and brings 5 packets, 11 slots, that the
reserve does not count. Counting them for every pair takes 30 + 17 x
``NPAIRS`` slots, more than the 512 of the buffer from 29 pairs on.
``reserve_overtake`` and ``reserve_wait`` at 48 pairs stand as listed misses:
``make misses-1.2`` requires them to fail, and CI runs it. ``reserve_stream``
joined the directed runs of ``make repairs-1.2``.

Three stall rules
-----------------

Each rule is a patch on release 1.2's RTL in ``release_1_2/attempts``:

1. ``1_margin``: below the threshold a copy goes on only while the other copy
   owns more first copies than its own count plus a margin, 5 headers plus the
   flits in its link's port register and queue, so a trailing copy stops short
   of catching up and never leads. The reserve stays 30 + 6 x ``NPAIRS``.
2. ``2_turn``: the margin, and one pair at a time that waits on both copies
   gets a turn, in which the copy that owns fewer goes on as above the
   threshold. Its reserve counts the pair in its turn, 30 + 6 x ``NPAIRS`` + 3
   x ``IDS``. The turn ends when the pair has been stalled on both copies for
   8 cycles with both queues empty, or has not moved for 63 cycles and owns no
   more than at the start of its turn.
3. ``3_turn_tenure``: as 2, and every turn ends after 511 cycles.

========================== ===== ======================= ======================= =======================
Run                        Pairs 1_margin                2_turn                  3_turn_tenure
========================== ===== ======================= ======================= =======================
``reserve_overtake``       16    passes                  passes                  passes
``reserve_overtake``       48    passes                  passes                  passes
``reserve_overtake``, hold 48    FAIL: 380 of 458, 8     passes                  passes, also free with
12000                            ``TIMEOUT``, 18 fenced                          the fill held
``reserve_idle_lead``      48    passes                  passes                  passes
``reserve_both_lead``      48    FAIL: 345 of 377, 5     passes                  passes
                                 ``TIMEOUT``
``reserve_wait``           48    FAIL: 313 of 638, 20    FAIL: 918 of 1,261, 24  passes: 657 of 657,
                                 fenced                  fenced                  longest wait 2,931
``reserve_stream``         48    FAIL: 13,278 of 24,576, FAIL: 23,599 of 24,576, passes, longest wait
                                 22 ``TIMEOUT``          6 ``TIMEOUT``           1,000
========================== ===== ======================= ======================= =======================

The margin removes the overtake but leaves pairs stalled on both copies with a
few first copies each, and below the threshold nothing frees their slots: at
48 pairs they hold the free count under the threshold until the twin timeout
fences them. The turn cures that, but a pair in its turn keeps it while its
two copies take turns leading, since each passes the other by its stall
latency and the pair never rests. In ``reserve_wait`` one pair kept the turn
for 16,268 cycles, and the waiting pairs timed out.

The bounded turn passed every run. It was not adopted, because its own
derivation still leaves both cases open. A turn that ends at its bound while
the pair's leading copy is held back leaves that pair's overshoot, about 11
slots, outside the reserve, and the next pair's turn can do the same, so with
leading copies held back long enough the sum is as uncounted as in release
1.2, only slower. Turns go round the pairs, so at 48 pairs a waiting pair can
wait 47 x 511 = 24,017 cycles, longer than the twin timeout at its reset value
(16,384 cycles). None of the runs here reaches either case. The turn's share of the reserve also
takes 3 x ``IDS`` slots: at 16 pairs the threshold rises from 126 to 222, and
the copy lag that the buffer holds at full rate falls from 383 to 287 root
cycles.

What was not run: the attempts on the netlist, at 32 pairs, and with seeds
other than the bench's default. No layout was made of any attempt.
