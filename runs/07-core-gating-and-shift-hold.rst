Run 07: shift hold repair, NPAIRS at 16 and clock gates in the matching core
=============================================================================

These runs took the design from the frozen RTL of run 06 to the second freeze.
``NPAIRS`` went from 32 to 16 (commit 9065ad1), the flow gained an ECO round
for scan-shift hold, and the matching core was gated (commits 3f27dbf to
e6423d2). Each run went from synthesis to GDS with ``make finish`` on 8
threads, and the clock figures come from our clock report on the routed
database.

Shift hold
----------

Run 06 kept only 0.9 ps of hold in shift at FF. Sign-off's report of that run
shows where it came from: every one of the worst shift hold ends is a
functional input into a D pin below the cfg divider gate, not a chain hop.

.. code-block:: text

    0.0009 cfg_hwdata[31] -> u_cfg_regs.reg_fence_force[31]/D   (shift, FF)
    0.0009 cfg_haddr[11]  -> u_cfg_regs.addr_q[11]/D
    worst by kind: D from port 0.9 ps, D from register 14.7 ps,
                   SI from register (chain hops) 9.6 ps, SI from port 9.7 ps

In shift every port is timed against scan_clk at the mean arrival of all
registers, and a clk_cfg register hangs one divider gate deeper, so its input
sees about 20 ps less hold than in the functional mode, where the cfg ports
are timed against clk_cfg. No stage repaired hold with the shift constraints.
Chain order is not the cause, since every chain stays in one domain and the
hops keep 9.6 ps. The fix is an ECO round that loads the shift constraints and
the fast corner alone and repairs hold (``flow/lib/eco_shift.tcl``).

================ ============================================ ========= ============ ===========
Run              ECO rounds                                   Buffers   Shift hold   Setup, SS
                                                                        at FF (ours) (func)
================ ============================================ ========= ============ ===========
07-A (9065ad1)   functional only                              0         -7.4 ps      +12.4 ps
07-B             functional, then shift with delay cells,     3,223     +9.5 ps      -18.0 ps
                 margin 8 ps
07-C             the same with plain buffers, margin 2 ps     1,026     +1.8 ps      -1.9 ps
07-D (5e30e38)   shift first, then functional                 1,196     +1.6 ps      +6.9 ps
================ ============================================ ========= ============ ===========

Our own timing of these paths reads about 7 ps below sign-off's, since the
mean-arrival reference register that the helper picks differs (run 06's
worst path read -6.1 ps in our session against +0.9 ps at sign-off). Run 07-B
broke setup on ``rst_cfg_n`` into the cfg transfer logic (one root cycle into
clk_cfg), where repair had turned the input buffer into a delay cell of 43 ps
at SS. Plain buffers and a small margin kept the delay down (07-C), and
running the shift round first lets the functional round repair the setup that
the new buffers cost (07-D).

Clock gates in the matching core
--------------------------------

The RTL change added 234 gates over 13,728 registers (see the specification's
clock gating section). The clock tree was then built twice more, because the
first gated layout left the W-channel gates of clk_mem 71.2 ps after their root
enables, 8.8 ps inside the crossing limit.

.. code-block:: text

    launch_ps capture_ps difference  launch -> capture            (07-E, SS)
        285.5     214.4     -71.2  u_gearbox.stage_w_valid -> u_axi_port.g_w[1].u_gate.u_icg
        306.5     239.4     -67.2  u_cfg_bridge.record_valid -> u_divergence_log.g_entry[3].u_gate.u_icg

A flat budget of 60 ps for the lag of a crossing gate (07-F) fixed the
crossings but delayed root gates whose registers then became the latest root
sinks (clk_root insertion 347.4 ps). Budgets by the gate's own clock, 55 ps on
the divided clocks, which have 70 ps of insertion to spare, and 70 ps on
clk_root, gave 07-G.

====================================== ============= ============= ============= =============
Figure                                 07-D, before  07-E, 70 ps   07-F, 60 ps   07-G, by clock
                                       gating        budget        budget
====================================== ============= ============= ============= =============
cells after synthesis                  105,176       100,466       100,466       100,466
cell area after synthesis (um2)        26,443        25,875        25,875        25,875
utilization at the frozen outline      52.9%         51.7%         51.7%         51.7%
buffers in front of crossing gates     14            14            26            23
clk_root insertion, SS / FF (ps)       330.9 / 217.4 323.8 / 205.6 347.4 / n/a   323.8 / 206.3
clk_root skew, SS / FF (ps)            42.2 / 35.0   39.0 / 27.7   61.3 / n/a    38.6 / 27.7
clk_mem insertion, SS (ps)             345.5         327.6         350.0         349.0
clk_mem skew, SS / FF (ps)             64.2 / 49.9   43.2 / 29.5   65.7 / n/a    65.7 / 42.6
clk_cfg skew, SS / FF (ps)             34.6 / 24.0   28.3 / 18.9   51.0 / n/a    52.0 / 35.4
worst crossing difference, SS / FF     63.2 / 47.9   71.2 / 41.5   62.7 / n/a    61.7 / 39.9
setup, func at SS (flow)               +6.9          +20.2         +20.4         +18.9
hold, func at FF (flow)                +11.4         +10.3         +10.1         +10.0
design area after routing (um2)        31,178        31,105        31,207        31,143
====================================== ============= ============= ============= =============

Run 07-D's clock figures were taken on the same netlist before the ECO order
changed, which leaves the tree as it was. Gated registers per unit:

=================== ===== ===============
Unit                Gates Gated registers
=================== ===== ===============
``mesh_ingress`` x2 16    4,512
``match_table``     12    1,453
``compare_merge``   60    5,650
``payload_buffer``  8     240
``response_buffer`` 138   1,873
=================== ===== ===============

Every clock limit keeps at least 10 ps at SS in 07-G: clk_root insertion
26.2 ps, clk_mem skew 14.3 ps and the worst crossing 18.3 ps are the closest.

Workload power at TT, measured by sign-off's power check on the ungated
netlist at 16 pairs (commit e6a7f7e with the bench of commit 6ffddf9), was
147.0 mW. The gated design of release 1.0 gives 126.7 mW (run 09), 14% less.
