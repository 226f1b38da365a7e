Run 06: whole sign-off of commit 33b62a7
========================================

``make signoff SIGNOFF_FLAGS=--record`` was run on a clean clone of commit
33b62a7: synthesis to GDS, the views and pictures, the sign-off command over
every check in both modes at both corners, then our own checks. The flow took
about 6 minutes and the sign-off command 2 hours 17 minutes on 15 cores.
The command ended:

.. code-block:: text

    SIGNOFF FAIL adrift_rec (not signed off): 23 passed; failed: mutants, clocks,
    sdc, constrained, exceptions

Passed: lock, size, structure, design, placement, crossings, grid, lvs, equiv,
coverage, rtl, electrical, parasitics, slack, corners, bench, power, ir,
macros, gatesim, routing, drc and goals. Not applicable: frozen, antenna (the
kit has no antenna rules), rebuilt, levels, faults and record (the run wrote
``runs/signoff.csv``, which later runs are compared with).

.. code-block:: text

    ERROR sdc          0 of 1 items passed, 8041 s
            error run: openroad had not finished after 60 minutes (patience = 3 triples
            every time-out); see .../timing/func/SS/audit.log
    FAIL  mutants      1 of 2 items passed, 8226 s
            fail all: 63.333 % (at least 85), 19 of 30 caught
    PASS  slack        36 of 36 items passed, 4349 s
            note: paths that touch fakeram7_64x256, fakeram_256x64 are estimates:
            the timing views are typical only
    PASS  ir           2 of 2 items passed, 4777 s
            note: static, with ideal supplies: VDD over its 25 pin shapes on M9;
            VSS over its 25 pin shapes on M9
    PASS  drc          3 of 3 items passed, 7642 s
            note: the deck ran on 108 of the die's 540 windows; --seed draws others
            note: 83572 markers lie in 15 rules that stock blocks break too, and are
            not judged

Clocks, sdc, constrained and exceptions all come from one constraint audit of
the functional mode at SS, which had written 11 MB of results but had not
finished when its time-out of 60 minutes ended it. It was not a fault found in
the constraints. The configuration now sets ``patience = 6`` for the next run.
The mutant figure is that of the bench at this commit. Two later bench commits
added checks for the survivors (output timing on every port, the IRQ_STATUS
bit 1 interrupt, records lost during a cfg reset, fence drains above pair 15,
first copies stalled inside their packets, ID reuse in both halves of the
queue head, and check errors piled behind a response link without credit).
``signoff run --only mutants`` on the bench of commit b8aa09c then passed:

.. code-block:: text

    PASS  mutants      2 of 2 items passed, 856 s
    survivors (all): 8, 9, 19, 23      survivors (control): 99, 102, 104

Survivors 8, 9 and 19 change nothing seen at the ports in any case found: the
pacing overflow's reset value is overwritten in the first cycle after reset,
the dropped-record flag differs only for a drop in the hand-off cycle at the
end of a cfg reset, where a slot is always free, and one response buffer SRAM
clocked on the falling edge returns its data half a cycle early, which changes
nothing because no macro is read in two cycles in a row. 23, 99, 102 and 104
have no test yet.

Figures:

=================================== =================== =================
Figure                              Value               Limit or goal
=================================== =================== =================
setup slack, worst mode and corner  +26.8 ps            0
setup, func at SS, first path       +29.6 ps            0
hold, func at SS and FF             +42.6, +11.8 ps     0
hold, shift at SS and FF            +5.4, +0.9 ps       0
power, workload at TT               148.0 mW            none
static IR drop, VDD and VSS         0.96%, 0.74%        2.5%
cells after synthesis               112,637             150,000
cell area                           21,347 um2          none
core and die area                   50,439, 51,428 um2  fixed at freeze
wire length                         1.167 m             none
merged flits per 1000 cycles        1000                1000 at least
latency (root cycles)               11                  12 at most
=================================== =================== =================

The IR drop fell from 3.26% to 0.96% on VDD against run 02's grid, at 148 mW.
The SRAM timing views are typical only, so the slack of paths through them is
an estimate, and so are power and IR drop, which count the SRAMs at Liberty's
figure plus the 4 mW each that the limits add.

Our own checks on the same layout, run by ``make signoff`` after the command:

================= ====== =========================================================
Check             Result Figures
================= ====== =========================================================
clock tree, SS    pass   skew 70.1 / 43.6 / 35.6 ps on clk_root, clk_mem, clk_cfg;
                         insertion 341.7 / 317.0 / 315.9 ps; worst crossing 69.2 ps
clock tree, FF    pass   skew 52.4 / 28.8 / 27.2 ps; insertion 226.8 / 201.1 /
                         199.0 ps; worst crossing 45.4 ps
SLVT share        pass   1,701 of 135,511 cells, 1.26% (32% at most)
floorplan         pass   utilization 53.9%, density 59.6% (65% at most), 80
                         chains, longest 393 (400 at most)
scan shift        pass   80 chains of the final netlist, 457 shift cycles, every
                         bit compared
start-up          pass   control outputs known in all 64 root cycles after reset,
                         on the RTL and on the final netlist
================= ====== =========================================================

The floorplan check ran on a placement that ``make`` had just rebuilt on 4
threads, not on the 8-thread placement under the final layout, because the
late stages had set their own thread count, which their prerequisites took
over, and the check's own call used the default. Its figures are those of the
rebuilt placement. The flow now runs every stage on one thread count (8).
================= ====== =========================================================

The clock tree at SS keeps 8.3 ps of the 350 ps insertion limit on clk_root:
the registers behind the clock gates that run 04 delayed are the latest
sinks. The picture below shows the clock nets over the macros.

.. image:: 06-clock-nets.png
   :alt: clock nets and macros of run 06
