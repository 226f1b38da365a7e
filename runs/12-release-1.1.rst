Run 12: release 1.1 from its own clean clone (commit d7031b5)
=============================================================

Release 1.1 was cut by the procedure of release 1.0.1. Run 11 renewed the
record for the ECO configuration, which commit d7031b5 holds, and ``make
signoff SIGNOFF_FLAGS=--release`` then ran on a clean clone of d7031b5 with an
empty build folder. It built release 1.0.1 from the RTL to its routed
database, applied the patch to a copy of the sources, synthesized that copy,
ran the ECO script on the routed database, wrote the views and pictures, and
signed off the ECO's layout with ``signoff/adrift_rec_eco.toml``, then ran the
own checks on it. It took 91 minutes, of which the sign-off command took 75. It ended:

.. code-block:: text

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS adrift_rec-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

and every own check passed on the ECO's layout: the clock report at SS and FF
(figures of release 1.0.1, as the tree is frozen), the four timing models
rebuilt from the ECO's database within 10 ps on 5,046 port checks each (worst
9.7 ps pessimistic, the hold of ``axi_bvalid`` at FF), the crossing report,
SLVT 1.40%, start-up on the patched RTL and on the netlist, scan shift through
all 80 chains and the floorplan check (7 of 7). Commit d7031b5 is therefore
release 1.1.

A first attempt at 04:01 was killed for lack of memory 21 minutes into the
sign-off command, when a second whole sign-off was started on the same
machine by mistake. Its checks up to then had passed. The run was started
again from an empty build folder.

The layout, netlist and figures equal run 11's (``11-release-1.1-eco.rst``,
with the picture of the ECO region), since the flow repeats exactly at a fixed
thread count. The crossing report of this run is ``doc/crossings.rst``.
