Run 15: the grade closed at 0.833 ns, in release 1.0.1's pins
=============================================================

Run 14 left seven clk_cfg endpoints failing at SS, from ``rst_cfg_n`` into
the divergence log's count registers and entry gates (-22.1 ps in the flow's
timing, -22.3 ps in the sign-off command's). Four layouts followed, each from
``make grade-9600`` at 8 threads; the flow's figures are at the final stage.

===== ========= =============================================== ========== ========== ===========
Run   Commit    Change                                          Setup, SS  Hold, FF   clk_cfg
                                                                                      skew, SS
===== ========= =============================================== ========== ========== ===========
15-A  b9029be   useful skew: count registers +40 ps, entry      +19.0 ps   +10.7 ps   60.0 ps
                gates +20 ps
15-B  e976a65   pins from release 1.0.1's floorplan             +13.7 ps   +8.9 ps    85.5 ps
15-C  0e8a384   moves held to a 70 ps skew budget, count        +1.9 ps    +8.7 ps    63.8 ps
                registers only
15-D  e8cb8b8   ECO: SLVT pin buffer on ``rst_cfg_n``, slew     +28.4 ps   +8.7 ps    63.8 ps
                repair with ``scan_en`` free
===== ========= =============================================== ========== ========== ===========

15-A: useful skew
-----------------

The path report of run 14 showed where the time went. ``rst_cfg_n`` is timed
at 375 ps after the mean clk_root arrival (review row G1), and the count
registers were clocked 266 ps after the edge at SS, about 25 ps before that
mean. The data path is about 300 ps: the pin buffer, the AHB read-pop gates
(``resetting`` into ``log_pop``), the remove term and a four-bit ripple of
FAx1 cells, all SLVT already. The clock stage now takes a list of registers
whose leaf nets get clock buffers until they are as late as asked
(``flow/adrift_rec_9600/clock_tree.tcl``). Hold at the count registers' data
pins kept 40 ps at FF in both modes before the move, and the entry gates'
enables 80 ps, so the move costs no hold repair on the setup path.

The flow's setup at SS went from -22.1 to +19.0 ps with no failing endpoint.
``signoff run --only timing`` on this layout passed slack (36 of 36),
electrical, parasitics and corners; it was stopped in its constraint audit
once 15-B had to follow. The first ``make signoff-9600
SIGNOFF_FLAGS=--record`` on it failed the frozen check:

.. code-block:: text

    FAIL  frozen       2 of 4 items passed, 391 s
        fail pins: 2425 changes: axi_araddr[0] (was M4 267.81 34.848 267.894 34.872, is M4 267.81 43.392 ...
        fail pin_order: 2376 changes: ...

15-B: release 1.0.1's pins
--------------------------

The grade's floorplan had placed its own pins (``place_pins``), which follow
the netlist, so its pins and pin order differed from release 1.0.1's. The
pins now come from a table, ``flow/adrift_rec_9600/pins.txt``, generated from
release 1.0.1's floorplan by ``flow/pin_table.py`` (``make grade-pins``),
with each shape's layer and rectangle in database units. All 2,585 pin shapes
of the grade's floorplan DEF equal release 1.0.1's. Setup stayed met (+13.7
ps), but with these pins the divergence log's entry gates already got
crossing buffers, and the useful skew on top of them made their registers the
latest clk_cfg sinks: our clock report failed ``skew_clk_cfg_SS`` at 85.5 ps
(limit 80).

15-C: a skew budget
-------------------

The moves now stop when a buffer would spread the domain's registers over a
budget of 70 ps at the clock stage, which keeps 10 ps of the limit for
routing, and the entry gates are left to the crossing buffers. clk_cfg skew
fell to 63.8 ps at SS (43.0 at FF), with the count registers at 354 to 356 ps
against a domain range of 293 to 357 ps. The flow read +1.9 ps at SS. The
second record run failed two items:

.. code-block:: text

    FAIL  electrical   11 of 13 items passed, 833 s
        fail slew/func/SS: 11 pins over; worst rebuffer18874/A 0.3539 ns (at most 0.32), ...
        fail slew/shift/SS: 11 pins over; worst rebuffer18874/A 0.3539 ns (at most 0.32), ...
    FAIL  slack        35 of 36 items passed, 838 s
        fail setup/func/SS: -0.000478 ns (at least 0), rst_cfg_n to u_divergence_log.count[2]$_SDFF_PP0_/D; ...

The sign-off command's path gave the pin buffer of ``rst_cfg_n`` 43 ps as a
BUFx4 in RVT, where run 14's layout had an SLVT BUFx6f at 18 ps: the flow met
the path by 1.9 ps and stopped repairing it. The slew misses were one INVx1 of
the ``scan_en`` tree driving ten inverters. Both modes hold ``scan_en``
constant, and the flow's timer gave that net 31 ps of slew, so no repair saw
it.

15-D: the ECO round
-------------------

The ECO round (``flow/lib/eco.tcl``) may now swap named pin buffers, free
ports under case analysis for the electrical repair, and keep a slew margin;
the grade's settings (``flow/adrift_rec_9600/eco.tcl``) swap the
``rst_cfg_n`` buffer to BUFx6f in SLVT and repair with ``scan_en`` free at a
20% margin. The repair resized three cells and buffered one net. The flow read
+28.4 ps at SS, +8.7 ps of hold at FF, and 255.6 ps of worst slew with
``scan_en`` free. Release 1.0.1's final netlist and DEF, rebuilt by the same
flow scripts, kept their SHA-256 sums (``6_final.v`` d0ed91e4...,
``6_final.def`` dd6a2029...).

15-E: the record run
--------------------

``make signoff-9600 SIGNOFF_FLAGS=--record`` on commit e8cb8b8, with the
build folder of the layouts above (release 1.0.1 rebuilt in it as the frozen
start), took 97 minutes for the sign-off command, 5,849 s of it in the
constraint audit, beside a CI run. It ended:

.. code-block:: text

    PASS  frozen       4 of 4 items passed, 312 s
    PASS  electrical   13 of 13 items passed, 1195 s
    PASS  slack        36 of 36 items passed, 1200 s
    PASS  power        3 of 3 items passed, 1648 s
    PASS  ir           2 of 2 items passed, 2043 s
    PASS  clocks       16 of 16 items passed, 5846 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS adrift_rec_9600: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

and every own check passed after it (make's exit status 0): the clock report
at SS and FF, the four timing models within 10 ps of the block (5,046 port
checks each), the crossing report, SLVT share 11.69% (15,304 of 130,924
cells), four-state start-up on the final netlist, scan shift through all 80
chains (0 wrong bits) and the floorplan check (7 of 7). The sign-off figures:

================================= ==================== ====================
Figure                            Release 1.1 (run 12) Grade (run 15-E)
================================= ==================== ====================
setup slack, worst, func SS       +32.0 ps (938 ps)    +27.6 ps (833 ps)
hold slack, func SS / FF          +37.1 / +8.5 ps      +26.2 / +8.1 ps
hold slack, shift SS / FF         +35.6 / +4.3 ps      +21.3 / +7.9 ps
port registers, clk_root, SS      11.0 of 46.9 ps      10.5 of 41.7 ps
skew root / mem / cfg, SS         45.3 / 38.9 / 56.0   37.7 / 61.2 / 63.8 ps
insertion root / mem / cfg, SS    328.9 / 316.8 / 340  334.7 / 351.8 / 356.9 ps
crossing arrival difference       55.2 (SS), 32.8 (FF) 72.1 (SS), 47.3 (FF) ps
IR drop, worst rail               1.06%                1.51%
cells after synthesis             102,781              103,504
cell area                         n/a                  20,697 um2
mutants caught                    90%, control 95%     90%, control 95%
================================= ==================== ====================

The frozen check held the ports, pins, pin order and outline of release
1.0.1's layout. The directed same-cycle write run (``make latency-9600``)
passed on the RTL and on this netlist: 10 cycles with the last flits on a
clk_mem edge and 11 between edges, 120 writes.

Power
-----

The workload at TT (``test=workload``, func, the sign-off command's power
check) gives the split that the grade asks for. Release 1.1's own layout was
judged at the grade's clocks with ``signoff run signoff/adrift_rec_9600.toml
-D build=build/adrift_rec_eco --only power``:

=============================================== ========== ===========
Layout and clocks                               Power      Leakage
=============================================== ========== ===========
release 1.1 at 0.938 ns, 4 mW a SRAM (run 12)   126.73 mW  n/a
release 1.1 at 0.833 ns, 4.5 mW a SRAM          142.34 mW  1.66 mW
grade at 0.833 ns, 4.5 mW a SRAM (run 15-E)     144.03 mW  1.82 mW
=============================================== ========== ===========

The faster clock adds 15.61 mW (12.3%, near the 12.6% of the frequency
ratio), of which 6.0 mW is the SRAMs' added 0.5 mW each. The grade's own
netlist and threshold-voltage mix add 1.69 mW more. By the sign-off command's
instance table, SLVT cells (11.69% of the grade's cells, against 1.40% in
release 1.1) draw 15.5 mW against 9.8 mW, LVT cells 6.4 against 4.1 mW, and
RVT cells 27.2 against 33.6 mW; leakage rises by 0.16 mW. SRAM power is an estimate, since
their views are typical only.

Not run here: the release run of release 2.0 (``make signoff-9600
SIGNOFF_FLAGS=--release`` on a clean clone with an empty build folder), which
follows the record commit and is run 16 (``16-release-2.0.rst``).
