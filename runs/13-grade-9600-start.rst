Run 13: release 1.1 timed at the grade's clocks
===============================================

Before any change for speed grade 9600, release 1.1's routed layout
(``build/adrift_rec_eco/6_final.def``, built at commit a73eaf4) was timed
against the grade's constraints with ``signoff run signoff/adrift_rec_9600.toml
--only timing -D build=build/adrift_rec_eco``. The failing endpoints were then
counted by class with ``scripts/timing_classes.tcl`` on the sign-off
command's own SS and FF parasitics.

==========  =============  ============  ======================
Mode        Corner         Setup WNS     Hold WNS
==========  =============  ============  ======================
func        SS             -69.8 ps      +37.1 ps
func        TT             +65.8 ps      +21.3 ps
func        FF             +129.9 ps     +8.5 ps
shift       SS             +5815 ps      +35.6 ps
shift       FF             +6255 ps      +4.3 ps
==========  =============  ============  ======================

Only setup in the functional mode at SS misses: 3,215 of 63,304 endpoints,
45.8 ns in all. Every other mode and corner has no failing endpoint, so TNS is
zero there. The root-to-mem and mem-to-root crossings have no failing
endpoint at either corner.

.. code-block:: text

    setup class                                        endpoints  worst_ps    total_ps
    setup SRAM input                                          29     -32.1      -435.0
    setup SRAM output                                       2481     -58.6    -32325.1
    setup input reset                                          4     -56.8      -125.4
    setup register to register u_compare_merge                28     -39.9      -292.2
    setup register to register u_gearbox                       9     -49.0      -264.2
    setup register to register u_match_table                 382     -69.8     -7335.3
    setup register to register u_pacing                      192     -47.6     -3688.0
    setup register to register u_payload_buffer               42     -51.6      -492.9
    setup register to register u_response_buffer              48     -65.9      -833.3
    setup all classes                                       3215

The worst path of each class, read through:

- SRAM outputs (2,481 ends, -58.6 ps). The match table's way SRAMs drive the
  slot and owner logic; the worst runs from way 0's read data to
  ``u_match_table.cur_slot[4]``. These paths were placed and sized for
  0.938 ns, mostly in RVT and LVT.
- SRAM inputs (29, -32.1 ps). From a west ingress buffer register through 17
  gates of match logic to way 0's ``addr_in[5]``, ending on an INVx2 that
  drives 13 fF of wire to the SRAM's pin edge.
- Reset input (4, -56.8 ps). ``rst_cfg_n`` enters the divergence log's count
  update through the AHB read-pop gates and a four-stage ripple adder. The
  port keeps its 375 ps, and the clk_cfg capture carries 100 ps of
  uncertainty, so 358 ps remain for the logic.
- Register to register. The match table's sweep timeout compare (a ripple
  chain of FA and MAJ cells, -69.8 ps), the response buffer's write-slot
  allocation (-65.9 ps), the payload free count (-51.6 ps), the gearbox queue
  count (-49.0 ps), the pacing pending counts (-47.6 ps) and the error queue
  count (-39.9 ps). All are counters or compares in RVT and LVT cells that
  met 0.938 ns with the released margin.

Every class is logic that met the old period and was never pushed further,
so the first fix is synthesis and repair at the new period, with SLVT cells
let in where the slack asks for them (run 14).

The class script's report of the SRAM-input path came out without its
``Startpoint`` line, so the script counted eight path reports for nine classes
and failed, as it should. That path was read from the report's remaining lines.

The cause was the script itself: it wrote each class heading through a file
channel opened for writing, which keeps its own offset, while the timer
appended the path reports to the same file, so the next heading overwrote the
start of the report before it. The script now empties the file once and
appends every heading through a channel of its own (commit b054d69).
Run again with it on release 1.1's routed layout with the flow's own SS
parasitics (``6_final.spef``) and the grade's functional constraints, it
wrote ten classes and ten path reports and passed; the figures there are the
flow's extraction, not sign-off's, and the worst class is again the match
table (-74.7 ps) and the response buffer (-75.0 ps).
