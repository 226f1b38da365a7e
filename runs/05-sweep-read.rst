Run 05: the sweep's read address and the first whole run on the read queue
==========================================================================

A whole sign-off run was started on layout F (commit c8e05ed). After 47
minutes it had passed lock, design, size, structure, equiv and crossings, and
was still compiling the bench for coverage and mutants when it was stopped,
because the placed timing of the same commit missed the 5% target:

.. code-block:: text

    clock WNS_ps TNS_ps failing_endpoints
    clk_root -51.25 -87.2 4

    -51.25 26 u_match_table.drain_finished[0] -> u_match_table.g_way[0].u_sram.u_macro
    -15.43 27 u_match_table.drain_finished[0] -> u_match_table.sweep_addr_done
    -14.04 24 u_match_table.drain_finished[0] -> u_match_table.g_way[1].u_sram.u_macro

The sweep's SRAM address was computed in the same cycle as its pick, from
the drain bookkeeping through the 512-location flag lookup. That had been the
fix for a drain that read one set and registered another. The sweep now
registers the picked location, reads at it in a state of its own and checks
the flags again there. A stored entry takes five sweep cycles instead of
four, which the contract's timeout bound allows for.

=========================== ============ ============
Placed at SS                before       after
=========================== ============ ============
clk_root WNS (ps)           -51.25       -10.12
clk_root TNS (ps)           -87.2        -18.5
failing endpoints           4            2
worst sweep or drain path   -51.25       +35.3
=========================== ============ ============

The new worst placed paths run from ingress 1's read pointer into the match
table's buffer flags, 22 stages. Placed slack moves by tens of picoseconds
between netlists that differ only in how one function is written (two other
codings of the same change placed at -18.3 and -58.4 ps), so the placed
figure is a guide, and the routed and extracted one decides. All twelve bench
runs pass, and the placed netlist is proved equal to the RTL. The whole run
on this commit is run 06.
