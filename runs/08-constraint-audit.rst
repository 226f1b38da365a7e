Run 08: the constraint audit alone on the layout of run 06
===========================================================

The checks clocks, sdc, constrained and exceptions had never given a result,
because the constraint audit of the functional mode at SS was ended by its
60-minute time-out in run 06. The four checks were run alone on run 06's
routed database (commit 33b62a7), with patience 6:

.. code-block:: text

    signoff run signoff/adrift_rec.toml --only clocks,sdc,constrained,exceptions \
        -D build=<run 06 build> --out <own folder> -j 4

A script logged the size of each audit's results file once a minute. The
audit reads each port bit on its own, first before the layout's clock
arrivals are applied and then after, writing one line of each kind per bit;
the block has 2,573 port bits in the functional mode and 2,571 in shift.

======== =================== ============================ ============================
Time     Phase               func at SS, bits done        shift at SS, bits done
======== =================== ============================ ============================
18:12    timing              every mode and corner
18:31    audits started      0                            0
18:44    before              251                          237
19:00    before              1,483                        1,373
19:16    after               167 (before done at 19:13)   0 (before done at 19:16)
19:32    after               1,396                        547
19:46    done                2,573                        1,678
19:58    done                                             2,571
======== =================== ============================ ============================

The functional audit took 75 minutes and the shift audit 86, at 30 to 100
bits a minute depending on the machine's load (a layout run and three
simulation jobs ran beside it). The run took 103 minutes in all. The time-out
at patience 6 is 120 minutes, 1.4 times the longer audit, so patience stays
at 6. The result:

.. code-block:: text

    FAIL  exceptions   3 of 4 items passed    nothing fails under the pending row: remove the row
    FAIL  constrained  19 of 20 items passed  nothing fails under the pending row: remove the row
    OPEN  clocks       15 of 16 items passed
            fail port_skew/func/SS/clk_root: 0.04704 ns (at most 0.0469),
            u_gearbox.stage_w_data[47]$_DFF_P_/CLK at 0.3114, mean 0.2644
    FAIL  sdc          21 of 22 items passed  nothing fails under the pending row: remove the row
    figures: timed_endpoints=1.3044e+05 exceptions=4 excepted_endpoints=0

So the constraints were complete and every exception matched, and the pending
rows went. The one real miss was the port window: sign-off holds every register
on a port path within 5% of the period (46.9 ps) of its clock's mean arrival,
and a chain end, which drives its ``scan_out`` pin, sat on a register behind a
crossing gate that the flow had delayed. Chain ends and starts now avoid
gated registers (commit 169bdf1).

The same window then bound the AXI port. On the gated design, a budget of
55 ps for crossing gates on clk_mem delayed the W gates and put the AXI data
registers 80.9 ps past the mean clk_mem arrival, and the AR gate, delayed or
not, left the AXI address registers 46.8 to 54.4 ps past it while its own
crossing came to 79.6 ps. The AR and AW registers capture the root-side
staging, so, as row A2 of the review says, they now keep their enables
instead of a gate (commit 71d75ce), and gates that clock port registers keep
the root budget of 70 ps. Our own reading of the port registers on the
layout of commit 864b8b4 (outputs and scan inputs, at SS):

.. code-block:: text

    mean clk_root 275.9   mean clk_mem 280.0   mean clk_cfg 302.9
    +36.8 axi_wdata[339] u_axi_port.axi_wdata[339]$_DFF_P_ clk_mem
    -18.3 scan_out[78] u_cfg_regs.reg_fence_force[10]$_SDFF_PP0_ clk_cfg

Run 09, the whole sign-off of that commit, gives sign-off's own figures.
