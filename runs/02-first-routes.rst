Run 02: first clock trees and routes
====================================

Three layouts were taken from the placed trial netlist through the clock tree,
global and detailed routing, the ECO stage and the GDS merge, each with the
flow of its commit. Their build folders were on a machine that was replaced
before the logs were saved, so only the figures below, copied from the reports
when they were read, remain. The RTL was that of the first integration, before
the AHB and reset changes, so none of these layouts matches the frozen RTL.

======= ===================================== =========== ========== ========== ======= =====
Layout  Change                                SS setup    FF hold    shift hold DRC     area
                                              (ps)        (ps)       FF (ps)            (um2)
======= ===================================== =========== ========== ========== ======= =====
1       first tree and route                  met         met        -7.6       0       n/a
2       SRAM clock pins on the register tree  met         met        n/a        0       n/a
3       hold margin for the shift mode        +46.8       +9.6       +3.0       0       29,771
======= ===================================== =========== ========== ========== ======= =====

The second layout's clock report passed at both corners: clk_root skew was
33.6 ps and its insertion delay 296.4 ps at SS, and the worst arrival
difference at a crossing group was 29.9 ps. The third layout's tree put the
clock at 250 to 270 ps with 20 ps of skew, and its hold repair added about
4,500 buffers.

A whole sign-off run on the first layout took more than 1.8 hours. It failed
these checks:

========== ============================================================
Check      Cause
========== ============================================================
structure  constant AXI outputs and the unread ``cfg_htrans[0]``, which
           are now listed with their reasons
bench      the testbench did not yet pass on the RTL
rtl        the layout was older than the RTL under test
slack      shift mode FF hold -7.6 ps, repaired in the third layout
ir         VDD 3.26% and VSS 2.88% of the supply against 2.5%
mutants,   not run, because the bench failed
coverage,
gatesim
========== ============================================================

The IR drop came from a grid whose M7 to M9 straps stood 21.6 um apart and
whose M5 and M6 straps stood 10.8 um apart. The next layout halves every one
of those pitches (run 03).
