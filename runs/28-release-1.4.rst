Run 28: release 1.4, layout and whole sign-off (record run)
===========================================================

Release 1.3 had three defects. Its pair limit reset to ``IDS``, so in
staggered lockstep at 32 and 48 pairs the leading copies ran far enough ahead
to take the free count below the slot threshold at some lags. There the
trailing copies stop at their margin and only the turns move traffic, and
``test=lockstep_rate`` gave 986 to 989 merged data flits per 1000 root cycles
at 32 pairs (lags 200 to 300) and 813 to 895 at 48 (lags 130 to 170 and 375 to
500). Its turns ended at 256 cycles even where the pair had brought first copies
whose twins the mesh held back, so the turns of 13 pairs stacked first copies
until four ``NO_SLOT`` records fenced healthy pairs (``test=turn_bound``). And a
first copy whose twin's header had already reached it was logged under the
twin's copy when it turned out malformed or found no slot, as
``HEADER_MISMATCH`` where the twin came in the same or the next cycle
(``test=malformed_twin``, ``test=no_slot_twin``).

Release 1.4 (``release_1_4/repairs.patch``, commit 8051515) resets
``PAIR_LIMIT`` to max(1, (512 - ``SLOT_THRESHOLD`` reset) / (3 x ``NPAIRS``)),
6, 2 and 1 at 16, 32 and 48 pairs, so the leading copy waits in its mesh and
the free count stays above the threshold. A turn ends at its bound only while
its pair owns no more first copies than at the grant; past the bound the pair
brings no new first copy and the turn ends when the twins come or both stalls
are high, and a fenced pair's turn ends once its drain has closed what it
brought. A linked first copy's ``MALFORMED`` or ``NO_SLOT`` names its own copy
(specification, Pacing and Release 1.4). Drafts judged on the RTL with the
bench before the layout, at 32 and 48 pairs:

====== ================================================ ===================================================
Draft  Change                                           Result
====== ================================================ ===================================================
A      turns held while their pair owes                 ``turn_bound`` passes at 16 and 32 pairs;
                                                        ``lockstep_rate`` unchanged (986-989 at 32 pairs,
                                                        844-905 at 48)
B      A with one turn at every size (threshold 270     ``lockstep_rate`` 977-996 at 32 pairs, 931 or more
       and 342)                                         at 48; ``lockstep_reorder`` merges 16,000 at 48
                                                        pairs (26,000 with A) and one seed at 32 pairs
                                                        waits 8,013 cycles, past the bench's 8,000
C      A with two turns at 48 pairs                     ``lockstep_rate`` 843 to 988 at 48 pairs, no
                                                        better
D      A with ``PAIR_LIMIT`` written to 3 at 32 pairs   1000 at every lag at 32 pairs, 923 or more at 48;
       and 1 or 2 at 48 by the bench                    the reset value follows from this
E      D as reset values, the held pair without new     adopted; every directed run passes
       first copies past the bound, fence end held      
====== ================================================ ===================================================

A design review of the first documents by an engineer who had no part in them
found seven rows (design review, Release 1.4 review). Draft E answers U1 (a
pair that streams in its turn kept the held turn for ever) and U3. The protocol
model has the held turn as rule 14 and finds no error in 19,500,481 states
(159 s on eight threads); rules 12 and 11 still deadlock. The layout of draft E
took about 6 minutes on 8 threads (flow: setup +28.6 ps at SS, hold +10.4 ps at FF,
no failing endpoint).

Sign-off
--------

``make signoff-1.4 SIGNOFF_FLAGS=--record SIGNOFF_JOBS=8`` at commit 8051515 in
the working build took 181 minutes, beside a CI dry run of commit cb3db9e
for its first 43 minutes and the stopped release run of release 1.3 (run 27)
for its first 25, and ended:

.. code-block:: text

    PASS  slack        36 of 36 items passed, 3763 s
    PASS  mutants      2 of 2 items passed, 4653 s
            note: survivor 10, 19, 24, 28 (all) and 108 (control)
    PASS  sdc          21 of 21 items passed, 9543 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    figures: bench_merged_flits_per_kcycle=1000 bench_latency_cycles=11
        bench_mixed_lead_flits_per_kcycle=865 synth_cells=1.0385e+05
        power_mw=127.76 setup_slack_ns=0.035536 hold_slack_ns=0.003352
    SIGNOFF PASS adrift_rec_1_4: 29 passed; not applicable: antenna, rebuilt,
        levels, faults, record

and wrote release 1.4's row into ``runs/signoff.csv``. Every other check passed
too. The worst setup path is now in the response buffer's write pick (+35.5 ps),
where release 1.3's was ``rst_cfg_n`` into the divergence log's count (+19.9
ps). Hold is +35.7 ps at SS and +8.0 ps at FF in the functional mode, and +3.4
ps in the shift mode at FF at the AXI read data input ``axi_rdata[165]``, the
class of path that the README lists as a weak point since release 1.0.1 (2.5 ps
there). Power at TT is 127.76 mW (128.56 in run 26). The mutants are those of
release 1.3 (control survivor 108 is release 1.3's 107 renumbered), none in
release 1.4's changes.

The make target's own checks then passed on the same layout: skew 38.1, 36.3 and 49.1 ps and
insertion 327.3, 321.9 and 345.3 ps at SS on clk_root, clk_mem and clk_cfg,
crossing differences up to 58.6 ps at SS and 36.6 ps at FF
(``doc/crossings_1_4.rst``, written with the record's uncommitted
``runs/signoff.csv``), the four timing models within 10 ps on 5,046 port
checks each (worst 7.1 ps), SLVT 1.35% (1,773 of 130,918 cells), start-up on
the RTL and the netlist, scan shift through all 80 chains with no wrong bit,
and the floorplan check (utilization 52.7%, density 57.9%, 80 chains of 31,121
flops).
Then ``make repairs-1.4`` passed its 111 runs and ``make repairs-on-1.3`` its
14 (each must fail on release 1.3's RTL):

============================== ===== ====================================== ==========================
Run                            Pairs Release 1.3                            Release 1.4
============================== ===== ====================================== ==========================
``lockstep_rate``, lag 251     32    988 flits per 1000 cycles              1000
``lockstep_rate``, lag 550     32    990                                    1000
``lockstep_rate``, lag 140     48    844                                    946
``lockstep_rate``, lag 400     48    813                                    923
``turn_bound``                 16    322 of 450 merged, 4 ``NO_SLOT``       450 of 450
``turn_bound``                 32    231 of 247 merged, one ``NO_SLOT``     247 of 247
``malformed_twin``             16    17 of 76 cases logged for the wrong    every case right
                                     copy or kind
``no_slot_twin``               16    ``NO_SLOT`` naming the twin's copy     every case right
============================== ===== ====================================== ==========================

Over all lags tried, ``lockstep_rate`` gave 1000 at 16 pairs (4 to 600
cycles) and at 32 pairs (100 to 600), and 923 to 990 at 48 pairs (40 to 600).
At 48 pairs some lags that release 1.3 carried at 1000 (96 cycles) now give
924, above the specification's 916. ``mixed_lead`` went from 878 to 865.

What was not run: the release run on a clean clone (``make signoff-1.4
SIGNOFF_FLAGS=--release``), the timeout run at 0xFFFF (``make
repairs-1.4-long``), the directed runs on the netlist, and a 32-pair layout.
No bench run reaches the review's streaming case (U1): a run built from it kept
the free count above the threshold after 1,000 cycles and passed on release
1.3 too, so it was not kept.
