Run 14: the grade synthesized and laid out at 0.833 ns
=====================================================

``make grade-9600`` built the grade from release 1.1's patched sources at
commit a73eaf4: synthesis at the new period, then the released floorplan,
placement, clock tree, routing, ECO rounds and finish, unchanged. Two layouts
were made. The first kept release 1.1's cell choice (RVT and LVT, SLVT only in
the clock network). The second let timing repair, from the clock tree on,
swap a late cell to its SLVT twin (``repair_dont_use_cells`` in
``flow/adrift_rec_9600/setup.tcl``); synthesis kept its choice.

================================  ==============  ==============
Flow figure at the final stage    RVT and LVT     SLVT in repair
================================  ==============  ==============
setup WNS clk_root, SS            +6.7 ps         +71.2 ps
setup WNS clk_mem, SS             +138.0 ps       +111.2 ps
setup WNS clk_cfg, SS             -73.2 ps        -22.1 ps
failing setup endpoints, SS       8               7
hold WNS, SS / FF                 +34.6 / +10.6   +31.8 / +10.4
SLVT share of cells               (not run)       14.13%
================================  ==============  ==============

The sign-off command's timing group on the first layout (``--only timing``)
agreed: ``setup/func/SS: -0.07002 ns, rst_cfg_n to
u_divergence_log.count[3]; 8 of 63304 endpoints miss, by 0.1635 ns in all``,
and every other mode and corner passed. Resynthesis at the new period alone
thus closed every class of run 13 but one. On the second layout it read:

.. code-block:: text

    FAIL  slack        35 of 36 items passed
        fail setup/func/SS: -0.022308 ns (at least 0), rst_cfg_n to u_divergence_log.count[3]$_SDFF_PP0_/D; 7 of 63304 endpoints miss, by 0.05714 ns in all

The one class left is the reset input into the divergence log's count, eight
endpoints in clk_cfg. The path runs from ``rst_cfg_n`` through the AHB
read-pop gates in ``u_cfg_regs`` and a four-bit ripple adder to ``count[3]``,
about 300 ps of logic already all in SLVT in the second layout. The port keeps
its 375 ps (review row G1), and the clk_cfg capture carries 100 ps of setup
uncertainty, so 358 ps remain. In the second layout the ECO's shift-hold round
also put a hold buffer on ``rst_cfg_n`` (17 ps), which took the path from
-2.1 ps after routing to -22.1 ps.

The next attempts, in order: keep the shift-hold buffer off the functional
path (mend the shift hold at the register instead of at the port), useful
skew on the eight count registers within the clk_cfg skew limit, and only
then a retiming of the reset into the count's last gate, which needs the
review that the grade asks for before any RTL change.

A clean clone of a73eaf4, ``make finish`` at 8 threads, gave release 1.0.1's
final netlist and DEF with the same SHA-256 sums as commit 8df39ba, from
before the grade's changes to the flow (``6_final.v`` d0ed91e4...,
``6_final.def`` dd6a2029...).

Not run on the grade yet: the whole sign-off, the own checks other than the
SLVT share, the hand-off view check and the power figures.
