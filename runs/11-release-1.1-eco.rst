Run 11: release 1.1, the pacing ECO on release 1.0.1's routed database
======================================================================

Release 1.0 stalls each copy of a pair on its own pending count. When mesh
reordering makes both copies lead on different IDs, both can stall, each
holding the twins that the other waits for, and the twin timeout then fences a
pair whose copies agree. Release 1.1 fixes this as a functional ECO: when both
copies want to stall, the copy that owns fewer first copies goes on (copy 0 on
a tie), so the two are never stalled together (specification, Pacing and
Release 1.1). This run is ``make signoff SIGNOFF_FLAGS=--record`` on the
working build at commit 2d4b785, and it wrote the figures of ``adrift_rec-eco``
into ``runs/signoff.csv``, committed in d7031b5. The commits between change
only documents, the README and make's default target. The sign-off command
took 81 minutes, and the whole run 94.

The failing case first
----------------------

The bench's both-lead cases (``test=both_lead``, which the patched bench also
runs at the end of ``test=pacing``) were run with the release 1.0 RTL and the
patched bench (``rtl/`` with ``tb/`` from the patch, the simulator with seed
1). Case a programs ``PAIR_LIMIT`` to 4 and lets copy 0 deliver IDs 0 to 3 and
copy 1 IDs 4 to 7 first. Case b writes ``SLOT_THRESHOLD`` to 0x3ff, above the
free count, so both copies of pair 11 own first copies while the slots are
low. Case c is the review's lockstep case (row E2). Release 1.0 fails all
three with a ``TIMEOUT`` fence:

.. code-block:: text

    BENCH FAIL cycle 91: mesh_stall0[3] and mesh_stall1[3] high together (counts 4 and 4)
    BENCH FAIL cycle 700: pair 3 fenced (FENCE_LO 00000008)
    BENCH FAIL cycle 748: 1 log records, the first pair 3 id 1 copy 0 kind 3 (TIMEOUT) address 10000c0060
    both-lead pair 3, pair limit 4, slots low 0: 0 of 8 requests merged, last answer 602 cycles after the start
    BENCH FAIL cycle 1768: pair 11 fenced (FENCE_LO 00000800)
    BENCH FAIL cycle 1816: 1 log records, the first pair 11 id 1 copy 0 kind 3 (TIMEOUT) address 10002c0040
    BENCH FAIL cycle 2664: 1 log records, the first pair 14 id 0 copy 0 kind 3 (TIMEOUT) address 1000380020
    BENCH FAIL: 25 errors in test both_lead

With the patched RTL the same run passes:

.. code-block:: text

    both-lead pair 3, pair limit 4, slots low 0: 8 of 8 requests merged, last answer 99 cycles after the start
    both-lead pair 11, pair limit 32, slots low 1: 32 of 32 requests merged, last answer 161 cycles after the start
    reordered pair 14, copy 0 leading by 5, slots low 1: 6 of 6 requests merged, last answer 86 cycles after the start
    BENCH PASS

The protocol model was given three IDs on pair 0, a pair limit of 1 and tiles
that issue in program order. ``make model-release-1.0`` found the deadlock of
the release 1.0 rule (C6) in 263,835 states and 2 s, and ``make model`` found
no error with the release 1.1 rule in 12,628,178 states and 141 s, both with 4
threads. Two bench variants of the rule (the tie given to copy 1, and the
compare reversed) failed the both-lead cases too.

Review
------

The first plan let every copy that owes twins go on. The review of the plan
showed eight faults (``doc/design_review.rst``, rows E2 to E8). The serious one
is E2: in lockstep with one reordered packet under low slots, the leading copy
was released without the K bound, and ``NO_SLOT`` could then fence another
pair. The rule was changed to "fewer goes on" before the RTL was written,
which keeps the leading copy stalled in that case (case c). A pair whose two
copies keep delivering new first copies in turn can still take up to
3 x ``IDS`` - 6 slots beyond the reserve, which stays open, since a reserve at
slot allocation lies outside pacing. The other rows corrected documents to the
RTL, and the protocol model was resized so that it tells the releases apart.

The ECO
-------

The patch (``eco/pacing_both_lead.patch``) changes the two stall statements
of ``rtl/pacing.sv`` and their assertions, and adds the bench cases. The ECO
script adds 17 gates a pair on release 1.0.1's routed database, with no other
cell moved. In sign-off's count:

=============================== ========= =======================================================
Change                          Count     Cells and nets
=============================== ========= =======================================================
cells added                     272       112 INVx1, 48 AND2x2, 80 MAJx2, 32 NAND2x1 (``eco_p*``)
cells removed, resized, moved   0         none
stall register D pins rewired   32        ``u_pacing.mesh_stall{0,1}[p]``, to the new AND2
count outputs given a load      192       QN of ``u_pacing.pending{0,1}``
old next-state nets rewired     32        now into the new NAND2 and AND2
nets routed again               502       496 touched by the edits, 6 more by the router
fill taken out and put back     814, 66   fill under the new gates out, the gaps refilled
=============================== ========= =======================================================

The goals, set from the patch's size before this rule's first ECO run, held:
cells added 272 (at most 816), cells moved 0 (at most 0), nets rerouted 502
(at most 545). The frozen check found no change of ports, pins, pin order,
outline, clock tree or placement against release 1.0.1's final DEF.

.. image:: 11-eco-region.png
   :alt: the new gates in cyan beside the pacing cells at the west edge

The picture shows the 20 x 33 um around the new gates (cyan), drawn over the
placed cells coloured by unit: pacing is green and the match table orange
below it. The gates sit in free sites among the pacing cells at the west edge,
beside the stall registers, whose outputs leave on that edge. The worst paths
through the new gates, from the ECO stage's report on extracted wires, are a
setup path at SS from the root reset's entry register through
``eco_p13_hold0`` and ``eco_p13_stall0`` to ``mesh_stall0[13]`` with +100.6 ps,
and a hold path at FF from ``pending1[17]`` through the carry chain of pair 2
to ``mesh_stall1[2]`` with +68.1 ps. No repair was needed in the changed
cones.

Sign-off
--------

.. code-block:: text

    SIGNOFF PASS adrift_rec-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

=============================== ==================== ====================
Figure                          Release 1.0.1 (10)   Release 1.1 (11)
=============================== ==================== ====================
setup, func, SS                 +32.0 ps             +32.0 ps
hold, func, FF                  +8.5 ps              +8.5 ps
hold, shift, FF                 +2.5 ps              +4.3 ps
synthesized cells (reference)   102,781              102,089
placed cells                    129,291              129,563
cell area                       20,602 um2           20,625 um2
wire length                     1.1105 m             1.1134 m
power, workload, TT             126.72 mW            126.73 mW
IR drop VDD, VSS                1.06%, 0.74%         1.06%, 0.74%
mutants, all and control        27/30, 19/20         27/30, 19/20
coverage, lines and branches    98.9%, 96.4%         98.9%, 96.4%
equivalence with synthesis      passed               passed (patched RTL)
=============================== ==================== ====================

The synthesized count is that of the patched RTL's own synthesis, which is
the reference for equivalence and not the layout. Shift hold at FF moved by
1.8 ps on the same path, from ``axi_rdata[465]``, which the ECO did not touch.
The mean clock arrivals that the port budgets count from moved by under 0.01
ps, and the cause was not traced. The mutant draw over the patched RTL placed
no mutant in the changed stall statements. The own checks of ``make signoff``
on the ECO's layout passed: clock report at SS and FF (unchanged figures),
the four timing models rebuilt from the ECO's database within 10 ps,
crossings, SLVT 1.40%, start-up on RTL and netlist, scan shift through all 80
chains, and the floorplan check.

What failed on the way
----------------------

* The first ECO netlist named a new net as its gate, which the sign-off
  command's netlist reader refuses, so new nets end in ``_out``.
* The sign-off command's OpenROAD cannot read the layout tool's database, so
  the frozen start is release 1.0.1's DEF.
* The floorplan check counted fill in its density on a finished layout (100%),
  so fill is left out of it now.
* A first whole run beside run 10 on the same machine was killed for lack of
  memory. Whole sign-off runs are now made one at a time.
