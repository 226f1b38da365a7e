Run 03: denser power grid and the gearbox's read queue
======================================================

The first whole sign-off run (run 02) read 3.26% static drop on VDD and 2.88%
on VSS against the 2.5% limit, with M7 to M9 straps 21.6 um apart and M5 and
M6 straps 10.8 um apart. Two grids were taken to GDS from the same netlist
(commit 6feb781), side by side on 8 and 6 threads:

====== ====================================== ========== ========== ======= ===========
Layout Grid                                   setup SS   hold       DRC     area (um2)
                                              (ps)       (ps)
====== ====================================== ========== ========== ======= ===========
A      M5, M6 at 5.4 um; M7 to M9 at 10.8 um  +31.9      +5.9       0       30,988
B      M5, M6 at 10.8 um; M7 to M9 at 10.8 um +22.3      +5.9       0       31,037
====== ====================================== ========== ========== ======= ===========

The figures are the router's own after its repair rounds on extracted
parasitics. Grid A costs no timing against B, because the placer's estimate
of the M5 and M6 blockage moved nothing that mattered, so A was kept. Its IR
drop is judged by the whole sign-off run (run 05), because the static drop
needs the workload's power on the final netlist.

The workload then stood at 813 merged flits per 1000 cycles against the goal
of 1000. Counting refused cycles with a probe bound into the bench (not kept)
gave this over 2,000 cycles:

=================================== =======
Where                               cycles
=================================== =======
link 1 not ready, compare lane full     386
release stream without credit           375
gearbox head refused: a read waits      390
for the AR staging register
bank, way or slot conflicts, pacing       0
=================================== =======

The bench serves the 32 pairs in turn, each alternating a write and a read, so
the release stream carries runs of writes and then runs of reads. A read takes
one AR per clk_mem cycle, every second root cycle, and with reads held at the
head of the release queue the stream gives five cycles for every four data
flits, 800 per 1000. A 16-entry read queue in the gearbox takes each read as
it reaches the head, so the writes behind go on. With it the workload keeps
both request links busy in every cycle of the window: 1000 merged flits per
1000 cycles over a window of whole stimulus rounds. The read queue added about
2,600 cells and 407 um2, and synthesis still met 938 ps with 17 ps to spare.

Layout C took the read queue to GDS on grid A: 0 DRC, setup +39.9 ps on
clk_root at SS after routing, area 31,499 um2. Its clock report failed the
crossing limit at SS (run 04).
