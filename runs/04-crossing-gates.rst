Run 04: clock gates on crossing paths
=====================================

Layout C's clock report met skew and insertion delay in every domain at both
corners, but the crossing arrival difference at SS missed the 80 ps limit in
two groups:

.. code-block:: text

    FAIL crossing_clk_root_clk_mem_SS worst -81.1 ps over 1711 pairs (limit 80.0)
    FAIL crossing_clk_mem_clk_root_SS worst -110.2 ps over 8366 pairs (limit 80.0)
         287.9     177.7    -110.2  u_axi_port.write_outstanding[13] -> u_gearbox.g_queue[8].u_gate.u_icg (gate)
         281.5     200.4     -81.1  u_gearbox.stage_w_valid -> u_axi_port.u_w_gate.u_icg (gate)

Every worst pair ended on a clock gate. The tree builder hangs each gate about
80 to 110 ps above its registers, so a gate whose enable is launched by the
other clock sees that launch late by about that much. Three rounds followed,
each taken to GDS and judged by the clock report at SS and FF:

======= ============================================= ========= ========= ========= =========
Layout  Change                                        root>mem  mem>root  root>cfg  cfg>root
                                                      SS (ps)   SS (ps)   SS (ps)   SS (ps)
======= ============================================= ========= ========= ========= =========
C       read queue, no change to the gates            -81.1     -110.2    -72.6     -67.9
D       queue entries load from root-side state       -115.8    -69.0     -72.9     -81.3
        only; W staging and W channel registers
        gated in 4 slices
E       port registers no longer end scan chains;     -83.4     -88.5     -81.2     -13.3
        the cfg reset reaches the record hand-off
        through a root copy
F       a clock buffer in front of every gate whose   -65.3     -50.8     -56.8     +13.9
        enable arrives more than 70 ps after its
        clock
======= ============================================= ========= ========= ========= =========

In layout D one W slice's gate sat 116 ps ahead of its registers: one of them,
an AXI data register that ended a scan chain, had been pulled 140 um from the
east edge towards its scan_out pin, which spread the gate's subtree over half
the die. Layout E mended that, but showed that the gates stand at about
200 ps at SS whatever their fan-out, so slicing alone could not bring them
within the limit. Layout F leaves the tree builder's structure alone and, once
the tree stands, puts 17 SLVT buffers in front of the gates on crossings. The
gates and their registers move about 15 to 25 ps later:

=============================== ========== ========== ==========
Figure at SS                    C          E          F
=============================== ========== ========== ==========
clk_root skew (ps)              23.2       24.1       48.6
clk_root insertion (ps)         298.3      300.2      322.4
clk_mem insertion (ps)          289.8      287.2      313.8
worst crossing (ps)             -110.2     -88.5      -65.3
setup on clk_root after routing +39.9      +48.5      +21.8
=============================== ========== ========== ==========

At FF layout F gives 31.6 ps of skew, 207.3 ps of insertion and -43.3 ps at
the worst crossing. Layout F is the one judged by the whole sign-off run
(run 05). The 70 ps threshold keeps 10 ps of the limit for the difference
between placement estimates and extracted wires, and 14.7 ps of margin was
left at SS after extraction.
