Run 09: whole sign-off of release 1.0 (commit fbf511c)
=======================================================

``make signoff SIGNOFF_FLAGS=--record`` was run on a clean clone of commit
fbf511c, with an empty build folder: synthesis to GDS, the views and pictures,
the sign-off command over every check in both modes at every corner, then our
own checks. The flow with the views and pictures took 4 minutes and the
sign-off command 82 minutes on 12 jobs, in which the constraint audits of func
and shift at SS took 56 and 64 minutes, inside their time-out of 120. Our own
checks took about 16 minutes, beside a CI run on the same machine. ``make
signoff`` took 99 minutes in all.
The command ended:

.. code-block:: text

    SIGNOFF PASS adrift_rec: 28 passed; not applicable: frozen, antenna, rebuilt,
    levels, faults, record

This run ran with ``--record``, which renews ``runs/signoff.csv`` and makes
the record check not applicable. The renewed file was committed after the
release (94482d5), so commit fbf511c still held run 06's figures, and a plain
``make signoff`` of a clean clone of fbf511c failed ``record`` (figures of run
06, three figures missing). Release 1.0 is therefore superseded by release
1.0.1 (commit 01479f1, run 10), whose release run passed its record.

A first attempt on commit 864b8b4 was stopped after ten minutes, when the
structure check listed ``cfg_hwdata[31:16]`` as unread inputs. At 16 pairs no
writable register field lies above bit 15, so those bits are allowed with that
reason in the configuration (commit fbf511c), and the run was started again
from an empty folder.

Changes since run 07
--------------------

============================================ ======================================================
Change (commit)                              Reason
============================================ ======================================================
each data input's first buffer beside its    121 inputs ended at a buffer 50 to 115 um away, and
pin, pin nets kept from repair (991f791)     the timing models lumped up to 26 fF onto the pin
AO332x1 left out (cef9da6)                   the router's timer and the sign-off timer differ by
                                             about 19 ps on it, so the models missed the block's
                                             hold at three ports by 15 to 17 ps
chains start and end on ungated registers    a chain end is a port register, and run 08 found one
(169bdf1)                                    behind a delayed gate 0.1 ps outside the port window
AXI AR and AW registers use enables          their gates missed either the crossing limit or the
(71d75ce)                                    port window (run 08)
gates of port registers keep the root        a 55 ps budget took the AXI data registers 81 ps past
budget of 70 ps (f0f2d74)                    the mean clk_mem arrival
============================================ ======================================================

Sign-off figures
----------------

.. code-block:: text

    setup/func/SS        +32.0 ps  u_match_table.sweep_entry[43] to u_match_table.sweep_timed_out
    hold/func/SS, TT, FF +37.1, +21.3, +8.5 ps (gearbox queue chain hops)
    setup/shift/SS       5.815 ns
    hold/shift/SS, TT, FF +35.6, +17.1, +2.5 ps; FF: axi_rdata[465] to u_axi_port.r_event_data[465]/D
    port_skew/func/SS    clk_root 11.0 ps (46.9), clk_mem 21.6 ps (93.8), clk_cfg 38.6 ps (187.6)
    drop/VDD 1.06 %, drop/VSS 0.74 % (at most 2.5)
    total 126.7 mW on the run test=workload, mode func, corner TT
    mutants all 86.667 % (at least 85), 26 of 30 caught; control 95 %, 19 of 20
    coverage lines 98.8 %, branches 96.1 %
    drc 0 violations (87474 markers in 15 rules that stock blocks break too)
    routing 0 opens, 0 shorts, 0 violations, 0 nets above M7

=================================== =================== =========================
Figure                              Run 09              Limit or goal
=================================== =================== =========================
setup slack, worst mode and corner  +32.0 ps            0
hold, func at SS and FF             +37.1, +8.5 ps      0
hold, shift at SS and FF            +35.6, +2.5 ps      0
power, workload at TT               126.7 mW            none
static IR drop, VDD and VSS         1.06%, 0.74%        2.5%
cells after synthesis               102,781             150,000 at most
cell area                           20,602 um2          none
core and die area                   50,439, 51,428 um2  fixed at freeze
wire length                         1.111 m             none
merged flits per 1000 cycles        1000                1000 at least
latency (root cycles)               11                  12 at most
=================================== =================== =========================

The size check counts 102,080 cells without buffers and ties, against the
100,000 planned in the limits and a ceiling of 150,000.

Shift hold at FF rose from 0.9 ps in run 06 to 2.5 ps. The shift round of the
ECO stage repairs in our own timing, which reads these paths about 7 ps below
sign-off (run 07), with a margin of 2 ps, and the input pin nets are now kept
from repair, so the buffers go after the input buffer. The worst path now runs
from an AXI read data input into a read data register behind the read-data
gate, one of the registers that hang deepest under ``clk_mem``.

The gated design's workload power is 126.7 mW, against 147.0 mW measured the
same way on the ungated netlist at 16 pairs (commit e6a7f7e with the bench of
commit 6ffddf9).

Mutant survivors
----------------

Survivor 0 (``cl_write[1]`` stuck at 1) is new with the gated RTL. It is seen
only when copy 1's open first copy is closed while it is a read, which only a
read that finds no payload slot does, and no bench run had one. Commit ea08b58,
after the release, mixes reads into the pacing run's buffer overrun, and a hand
copy of the mutant then fails ``test=pacing``. Survivors 9, 19, 24 and 106
change nothing seen at the ports on this RTL: the record hand-off's dropped
flag is read one clk_cfg edge after phase 2 and a drop in phase 2 itself only
happens under the cfg reset, where both versions agree; the first response
SRAM is never read in two consecutive cycles; and every unlinked trailing
packet carries a twin-progress count of 3, which masks the linked flag at each
place that reads it.

Own checks
----------

================= ====== =========================================================
Check             Result Figures
================= ====== =========================================================
clock tree, SS    pass   skew 45.3 / 38.9 / 56.0 ps on clk_root, clk_mem, clk_cfg;
                         insertion 328.9 / 316.8 / 340.0 ps; worst crossing 55.2 ps
clock tree, FF    pass   skew 32.1 / 26.0 / 37.9 ps; insertion 212.2 / 203.3 /
                         216.3 ps; worst crossing 32.8 ps
timing models     pass   5,046 port checks each in func and shift at SS and FF
                         within 10 ps; worst 9.7 ps (model pessimistic), 1.5 ps
                         (model optimistic)
crossing report   pass   written to ``doc/crossings.rst``
SLVT share        pass   1,811 of 129,291 cells, 1.40% (32% at most)
start-up          pass   control outputs known in all 64 root cycles after reset,
                         on the RTL and on the final netlist
scan shift        pass   80 chains of the final netlist, every bit compared, 0
                         wrong
floorplan         pass   utilization 52.0% (53.9% at the first freeze), density
                         56.5% (65% at most), 80 chains, longest 388 (400 at most)
================= ====== =========================================================

Every clock limit keeps at least 10 ps at SS: clk_root insertion keeps 21.1 ps,
clk_cfg skew 24.0 ps and the worst crossing 24.8 ps. The crossing report was
written after the sign-off command had renewed ``runs/signoff.csv`` with
``--record``, which is the local change that its header names.

.. image:: 09-layout.png
   :alt: routed layout of run 09
