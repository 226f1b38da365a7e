ADRIFT-REC integration notes
============================

ADRIFT-REC is placed in the row between the mesh edge and the LPDDR5X
controller of its channel, with its west edge facing the mesh router and its
east edge facing the controller. These notes give what the chip needs to place,
clock, time and power the block. The ports and their behaviour are specified
in the ADRIFT-REC interface description, and every figure here comes from run
10, the release run of release 1.0.1 (commit 01479f1), unless another source is named. Its
layout and figures equal those of run 09, the sign-off run of release 1.0
(commit fbf511c), which ran with ``--record`` and is superseded.

Release 1.1
-----------

Release 1.1 changes only the pacing rule (the interface description, section
Pacing). When both copies of a pair want to stall, the copy that owns fewer waiting first
copies goes on, so ``mesh_stall0[p]`` and ``mesh_stall1[p]`` are never high
together, and a copy's stall can fall while its own count is still at the
limit. The mesh's K promise and every other port behaviour are unchanged, so
the mesh router needs no change.

The outline, the pins and their order, the clock tree and the place of every
cell of release 1.0.1 are unchanged, which the sign-off command's frozen check
holds. The ECO added 272 gates in free sites beside the stall registers at the
west edge. The hand-off set of release 1.1 is rebuilt from the ECO's database
into ``build/adrift_rec_eco/views`` (``make signoff`` or ``make
eco-run-views``), and a top that used release 1.0.1's views takes the new
timing models, netlist, parasitics and GDS. The LEF and the pin order are
byte for byte those of release 1.0.1. In run 12, the release run of release
1.1 (commit d7031b5), the four rebuilt timing models were within 10 ps of the
ECO's routed block on all 5,046 port checks each (worst 9.7 ps pessimistic),
and every clock figure below was unchanged. Figures below are those of release
1.0.1 unless a line names release 1.1.

Release 1.2
-----------

Release 1.2 changes what the mesh sees in two ways (the interface description,
sections Pacing and Where requests meet). While the free payload slots are
below ``SLOT_THRESHOLD``, a pair that owns nothing has both stall bits high,
and only the copy that owns fewer waiting first copies, at its lowest count,
goes on. After a divergence, a request of the same pair whose trailing header
arrives three or more root cycles later is answered ``CHECK_ERROR``. The K
promise is unchanged, and the router needs no change for either, since it must
already hold a pair's packets while its stall is high.

Release 1.2's stall rule can keep both stall bits of a pair high while each
copy owns a first copy that the other needs, until its twin timeout fences the
pair. Release 1.3 replaces it.

Release 1.2 is a new layout in release 1.0.1's outline, with the same pins and
pin order, which the sign-off command's frozen check holds. Its hand-off set is
in ``build/adrift_rec_1_2/views`` (``make release-1.2``), and a top takes all of
it: GDS, abstract, timing models, netlist and parasitics. The clock figures of
release 1.2 are in its run record (run 23) and its crossing report is
``doc/crossings_1_2.rst``. Figures below are those of release 1.0.1.

Release 1.3
-----------

Release 1.3 changes only the stall bits below ``SLOT_THRESHOLD`` and the
threshold's reset value (the interface description, sections Pacing and
Registers). A trailing copy that delivers twins is stalled a few first copies
short of catching up, and a pair whose two stall bits are high gets a turn
within ceil((``NPAIRS`` - 1) / ``TURNS``) x 256 + ``NPAIRS`` root cycles, in
which one of its stall bits is low. The reset value of ``SLOT_THRESHOLD`` rises
from 126 to 222 at 16 pairs, so the buffer holds a copy lag of 287 root cycles
at full rate without stalls, where it held 383. The K promise is unchanged, and
the router needs no change, since it must already hold a pair's packets while
its stall is high and may deliver them in any order. ``TIMEOUT`` must cover
the copy lag, the wait for a turn and one turn (interface, Pacing), 70 units or
more at 16 pairs with a lag of 349 cycles, where its reset value is 256.

Release 1.3's turns end after 256 root cycles even where the pair's first
copies brought in the turn still wait, so a mesh that holds one copy of a pair
back while the other goes on can run the buffer out. Release 1.4 replaces it.

Release 1.3 is a new layout in release 1.0.1's outline, with the same pins and
pin order, which the sign-off command's frozen check holds. Its hand-off set is
in ``build/adrift_rec_1_3/views`` (``make release-1.3``), and a top takes all of
it. Its clock figures are in its run record (run 26) and its crossing report is
``doc/crossings_1_3.rst``.

Release 1.4
-----------

Release 1.4 changes the reset value of ``PAIR_LIMIT`` (6 at 16 pairs, where it
was 32) and how long a turn lasts below ``SLOT_THRESHOLD`` (the interface
description, sections Pacing and Registers), and its ``MALFORMED`` and
``NO_SLOT`` records of a first copy that its twin had already reached name the
first copy's own link (section Divergence records). In staggered lockstep the
leading copy's stall bit is now high for much of the time, since the leading
copy waits at its pair limit in the mesh and the free count stays above the
threshold. The router needs no change, since it must already hold a pair's
packets while its stall is high. A turn in which the pair brought first copies
of its own lasts until their twins arrive, so a mesh that holds one copy of a
pair back delays the pairs that wait for a turn by as long, and ``TIMEOUT``
must cover that hold as well as the copy lag and the wait for a turn.

Release 1.4 is a new layout in release 1.0.1's outline, with the same pins and
pin order, which the sign-off command's frozen check holds. Its hand-off set is
in ``build/adrift_rec_1_4/views`` (``make release-1.4``), and a top takes all of
it. Its clock figures are in its run record (run 28) and its crossing report is
``doc/crossings_1_4.rst``.

Views
-----

``make views`` writes the hand-off set from the final routed database into
``build/adrift_rec/views``, with a ``manifest.txt`` that names each file, the
script that wrote it and the commit.

======================================= =====================================================
File                                    Content
======================================= =====================================================
``adrift_rec.gds``                      layout, standard cells merged from the kit
``adrift_rec.lef``                      abstract: outline, pins with layers, obstructions on
                                        M1 to M8, supply pins on M9
``adrift_rec_{func,shift}_{ss,ff}.lib`` timing models, each written with one corner loaded
``adrift_rec.v``                        final netlist
``adrift_rec.{ss,ff}.spef``             parasitics
``adrift_rec_{func,shift}_{ss,ff}.sdc`` constraints with plain numbers, readable without
                                        this repository
``adrift_rec.pins``                     pin order: edge, pin, centre and layer
======================================= =====================================================

The SRAM macros have no layout in the kit, so the GDS holds them as empty
cells. The kit has one set of extraction rules, so the two SPEF files are the
same.

Each timing model was checked by ``make check-views``, which reads the abstract
and the model with a one-instance top and compares every port's setup, hold
and clock-to-output with the routed block's own timing under the same
constraints. The tolerance is 10 ps either way. Clock uncertainty is left out
on both sides, because the model cannot carry the capturing clock's. In run 10
all four models were within the tolerance on all 5,046 port checks each. The
models are at most 1.5 ps optimistic anywhere, and at most 9.7 ps pessimistic
at SS, on the hold of ``axi_bvalid`` and the setup of ``cfg_haddr[8]``. The models relate
every check to ``clk_root``, so a top that reads them defines ``clk_mem`` and
``clk_cfg`` on the clock port with ``-add``. Note that OpenROAD passes no clock
through a clock gate whose test enable is held at 1, so a top that reads the
shift constraints in OpenROAD leaves the registers behind the gates untimed.

Outline and pins
----------------

The die is 267.894 x 191.970 um (core 265.734 x 189.810 um), 1.4:1, with west
and east as the short edges. Signals use M1 to M7. M8 carries the block's own
grid straps and is blocked in the abstract, so a top strap must not run over
the block on M8. The supplies ``VDD`` and ``VSS`` are pins on M9, 25 straps of
each across the block, and the top joins them from M9.

===== ======================================================= ======
Edge  Pins                                                    Count
===== ======================================================= ======
west  mesh request and response links of both copies, stalls  1,072
east  AXI4 manager port                                       1,256
north ``clk_root`` at mid-edge, AHB-Lite port, ``div_sync``,  92
      resets, interrupt
south scan: ``scan_clk``, ``test_mode``, ``scan_en``, 80      163
      chain inputs and outputs
===== ======================================================= ======

The pin order file gives every pin's position. Each data input's first buffer
stands beside its pin, so every input pin carries a few femtofarads.

Clocks
------

``clk_root`` enters at mid-north. One test mux selects ``clk_root`` or
``scan_clk`` and feeds one tree, and the divided clocks are made on it by two
clock gates under the mux, which a two-bit phase counter enables. Insertion
delays from the ``clk_root`` pin to the registers, from our clock report on
the run 10 layout:

============ ============================ ============================ ======
Clock        SS (ps)                      FF (ps)                      Limit
============ ============================ ============================ ======
clk_root     328.9 (skew 45.3)            212.2 (skew 32.1)            350
clk_mem      316.8 (skew 38.9)            203.3 (skew 26.0)            420
clk_cfg      340.0 (skew 56.0)            216.3 (skew 37.9)            420
============ ============================ ============================ ======

The clock-arrival difference at the launch and capture registers of every
crossing group, at SS and FF, is in the crossing report, "Clock arrival at
crossing registers". The controller's
port timing assumes the limits, and the hand-off constraints state the
latencies that their port numbers assume (the early, late and mean
arrival of each clock at each corner, in the file's header).

``clk_mem`` and ``clk_cfg`` are aligned to the chip's own divided clocks by
``div_sync``, a one-cycle pulse every fourth ``clk_root`` cycle from the chip
clock controller. While ``rst_mem_n`` and ``rst_cfg_n`` are both asserted the
block loads its phase from it, and the ``clk_root`` edge that samples a pulse
is a rising edge of both divided clocks. The memory controller and the
AHB-Lite fabric must therefore run their ``clk_mem`` and ``clk_cfg`` from the
same ``clk_root`` and ``div_sync``, so that the rising edges agree at the
boundary. ``div_sync`` must pulse at least twice under both resets at power-up,
and a later pulse that disagrees is ignored and flagged in ``STATUS``.

Port budgets
------------

Every budget counts from the mean clock arrival at the block's registers, and
the hand-off constraints carry the same budgets as plain numbers from the clock
port.

============ ========== =============================== ================== ========
Interface    Clock      Input valid after / output      Driver             Load
                        required before the edge
============ ========== =============================== ================== ========
mesh links   clk_root   375 ps / 375 ps                 BUFx4 (RVT)        4 fF
AXI4         clk_mem    845 ps / 845 ps                 BUFx4 (RVT)        6 fF
AHB-Lite     clk_cfg    2.06 ns / 2.06 ns               BUFx4 (RVT)        10 fF
div_sync     clk_root   470 ps                          BUFx4 (RVT)        .
other ports  own clock  375 ps (40% of 0.938 ns)        BUFx4 (RVT)        4 fF
scan shift   scan_clk   3 ns / 3 ns                     BUFx4 (RVT)        4 fF
============ ========== =============================== ================== ========

Resets
------

Each domain has its own active-low reset, synchronous to its clock, and the
block takes each through an entry register. The interface description gives
what each reset does, alone and in mid-traffic, and the first access after it. The
root reset carries a contract with the chip: ``rst_root_n`` stays asserted, and
the tiles send nothing new to this channel, until the mesh has drained and
discarded every earlier request and response of the channel, and the router's
ends of the four links are reset with it.

Scan
----

Every register is a scan flop on one of 80 chains of at most 400 registers,
each chain in one clock domain, with ``scan_in[i]`` and ``scan_out[i]`` on the
south edge. In shift, ``test_mode`` is 1, which selects ``scan_clk`` (10 ns) at
the test mux for every register, clock gate and SRAM, and ``scan_en`` is 1,
which holds every scan flop on its scan input and opens every clock gate. The
scan flops have an inverted output only, so a chain may invert. The flow
writes each chain's domain, length, first and last register and polarity to
``build/adrift_rec/reports/scan_chains.txt``, and ``make scan-shift`` shifts a
pattern through every chain of the final netlist.

Power
-----

The workload run at TT gives 126.7 mW for the block: 84.6 mW in the SRAMs,
18.7 in the registers, 14.7 in the logic and 8.7 in the clock network, with
1.7 mW of leakage. The static IR drop
with the supplies fed at the 25 M9 pins of each rail is 1.06% on VDD and
0.74% on VSS. The chip's
IR-drop budget of 2.5% per rail is shared between the levels, since their drops
add, so the top's own grid and bumps may drop at most the rest.

Estimates
---------

The SRAM macros have typical timing views only. The slack of every path through
an SRAM, the power and the IR drop are therefore estimates. The IR analysis
counts 4 mW for each active SRAM on top of the Liberty figure.

Speed grade 9600
----------------

Speed grade 9600 is release 1.1 rebuilt for the x32 LPDDR5X-9600 controller,
with ``clk_root`` at 0.833 ns, ``clk_mem`` at 1.666 ns and ``clk_cfg`` at
3.332 ns (``scan_clk`` stays at 10 ns). Its function, the cycle behaviour at
every port, the outline, the pins and their order are those of release 1.1,
so it takes release 1.1's place in the row, and the router, the controller
and the fabric see no change beyond their clocks. Its targets and their
derivation are in the specification, section Speed grade 9600. The grade is release
2.0, commit 1ab70f6: its release run from a clean clone (run 16) and its
record run (run 15-E) passed the sign-off command and every own check, the
view check included (all four timing models within 10 ps of the routed
block), with the same layout and figures. The grade's
crossing report is the document Clock arrival at crossing registers of the
grade.

``make grade-9600`` builds the grade in ``build/adrift_rec_9600`` and writes
its hand-off set into ``build/adrift_rec_9600/views``, with the file names and
the manifest of the Views section above. The timing models and constraints of
the func mode are at the grade's periods, and those of the shift mode at
``scan_clk``'s 10 ns as before. The LEF carries release 1.1's outline and
pins, and the pin order file its pin order, which the sign-off command's
frozen check holds against release 1.0.1's layout. The GDS, netlist,
parasitics and timing models are new, because the grade is synthesized and
laid out again, so a top takes the whole set and mixes none of it with release
1.1's. The clock latencies in the header of the hand-off constraints are the
grade's own tree's. ``make grade-run-check-views`` checks the models against
the routed block as described under Views.

The chip keeps release 1.1's port delays in ps, because they are the
neighbours' data-sheet figures and do not shrink with our period. Only the
periods and the setup uncertainties (25, 50 and 100 ps) change, so the
block's own share of each cycle is smaller:

============ ========== =============================== =================
Interface    Clock      Input valid after / output      Block's share at
                        required before the edge        0.833 ns
============ ========== =============================== =================
mesh links   clk_root   375 ps / 375 ps                 433 ps
AXI4         clk_mem    845 ps / 845 ps                 771 ps
AHB-Lite     clk_cfg    2.06 ns / 2.06 ns               1,172 ps
div_sync     clk_root   470 ps                          338 ps
other ports  clk_root   375 ps                          433 ps
scan shift   scan_clk   3 ns / 3 ns                     6.7 ns
============ ========== =============================== =================

The entry registers of ``rst_mem_n`` and ``rst_cfg_n`` capture on the
divided clocks, whose setup uncertainty leaves them 408 and 358 ps. The
drivers and loads are those of the Port budgets table. The clock limits
(skew 80 ps, insertion 350 ps on ``clk_root`` and 420 ps on the divided
clocks, crossing difference 80 ps) are unchanged. The IR analysis counts
4.5 mW for each active SRAM, and the chip's 2.5% per rail is shared between
the levels as before.

The buffer's reserve, the twin timeout and the response slots count root
cycles, so at 0.833 ns they cover 11% less time than in release 1.1, while
the tiles' stagger and the memory latency are set in time. The chip must
check its stagger and its ``TIMEOUT`` setting against these figures in ns
(the specification's grade section gives the derivation and the figures at
0.938 ns):

=============================================== ============ ============
Figure                                          Root cycles  At 0.833 ns
=============================================== ============ ============
copy lag by slots, 16 pairs                     383          319.0 ns
copy lag by slots, 32 pairs                     287          239.1 ns
copy lag by slots, 48 pairs                     191          159.1 ns
``TIMEOUT`` unit                                64           53.3 ns
64 read slots, alternating reads and writes     256          213.2 ns
64 read slots, reads only                       192          159.9 ns
=============================================== ============ ============

The tiles' stagger must stay below the lag at the block's ``NPAIRS``, and the
controller's read latency plus the return of the response must stay within
the time that the read slots cover at the chip's traffic mix. The block is
built at 16 pairs, so its stagger must stay below 319.0 ns, not the 359 ns of
release 1.1. For example, a 340 ns stagger is 408 root cycles at the
grade's clock and stalls every leading copy. A ``TIMEOUT`` value written
for release 1.1 fires 11% sooner, so it is multiplied by 0.938 / 0.833 and
rounded up (the reset value of 256 becomes 289 for the same 15.37 us). The
latency bound of 12 root cycles is 10.0 ns, which the safety case's
fault-detection time takes in place of 11.3 ns.

Release 2.1
-----------

Release 2.1 is speed grade 9600 with its standard-cell power recovered. Its
function, its cycle behaviour at every port, its clocks and constraints, the
outline, the pins and their order are release 2.0's, so a top that holds
release 2.0 takes it without a change beyond the new views. Its targets are in
the specification, section Release 2.1. ``make grade-9600-lp`` builds it in
``build/adrift_rec_9600_lp`` and writes its hand-off set into
``build/adrift_rec_9600_lp/views``, with the file names and the manifest of
the Views section above. The GDS, netlist, parasitics and timing models are
new, so a top takes the whole set and mixes none of it with release 2.0's.
``make lp-run-check-views`` checks the models against the routed block, and
the crossing report is the document Clock arrival at crossing registers of
release 2.1.

Power on the workload at TT, from the sign-off command's instance table, by
class (run 20 for release 2.1, run 16 for release 2.0, both at 4.5 mW for
each SRAM in the limits):

================================== ============ ============
Class                              Release 2.0  Release 2.1
================================== ============ ============
flip-flops on a free clock         14.71 mW     11.27 mW
flip-flops behind a clock gate     6.52 mW      6.81 mW
clock buffers and inverters        10.12 mW     7.97 mW
clock gates                        0.44 mW      0.76 mW
rebuffers                          6.67 mW      5.51 mW
hold buffers                       0.87 mW      0.91 mW
port buffers                       1.35 mW      1.28 mW
logic and other repair cells       8.48 mW      8.41 mW
spare cells                        none         0.001 mW
standard cells                     49.14 mW     42.92 mW
SRAMs, Liberty and limits          94.89 mW     95.03 mW
================================== ============ ============

The SRAM figures are estimates, because the SRAM views are typical only and
draw their clock energy whether the SRAM is enabled or not. At the same
4.5 mW per SRAM, release 1.1 reads 132.73 mW in all. Release 2.1's
standard-cell figure misses the specification's 41.8 mW by 1.1 mW, which
the README lists as open.

The base layout carries 1,200 spare cells for metal-only fixes, in 120
clusters of ten cells set side by side in one row: an inverter (INVx1),
NAND2x1, NOR2x1, AOI22x1, OAI22x1, XOR2x1, AO22x1 in place of a two-input
multiplexer, BUFx2, a scan flip-flop (SDFHx1) and the tie-low cell that holds
all their inputs, all RVT. The clusters stand on the points of a grid of 16
columns and 12 rows, 16.61 um by 15.82 um, counted from the core's lower left
corner (the point of column c and row r lies at ((c + 0.5) x 16.61, (r + 0.5)
x 15.82) um in core coordinates), where a point is clear of the SRAMs and their
keep-outs, and each cluster lies within 4.81 um of its point. No point of the
core outside the keep-outs is more than 55.8 um from a spare of each type.
Each cell is named ``spare_<type>_<column>_<row>`` with type inv, nand2, nor2,
aoi22, oai22, xor2, ao22, buf, sdfh or tielo, so that an ECO script finds the
nearest one by name and location. The cells are fixed. Their outputs are
open, and the flip-flops are on no scan chain and clocked behind the
divergence record's gate, which is closed in normal operation; a fix that
uses one moves its clock pin to a leaf net nearby and clears its tie. The
floorplan check counts them by type and measures their reach.
