ADRIFT-REC design review
========================

The plan was reviewed against the requirements before design work began, by
working concrete cases through it. Each row gives the failing case, its
severity (S serious, M minor), the fix now in the specification or the reason
for none, and the model, bench run or flow run that covers it. Bench runs are
named by their ``test=`` argument. A second review of the specified plan added
rows R1 to R6.

========== === ================================== ==================================== ============================ =======
#          Sev Failing case                       Fix or reason                        Covered by                   State
========== === ================================== ==================================== ============================ =======
O1         S   Slots fixed when the entry is      Each slot is taken in its own        pipeline model (one access   planned
               written land in the bank of the    payload write cycle in the bank the  per bank); ``test=workload``
               concurrent compare read about      read leaves; the entry is written    at 1000 flits per 1000
               half of the time, and the buffer   once after its last flit             cycles
               loses 12 to 25% of its throughput
O2         S   Same-cycle headers and a bubble    Rule 5: a trailing flit leaves its   pipeline model (C3);         planned
               inside the first copy: the         queue only once its twin has a slot  ``test=bubbles``
               trailing data flit is compared
               against a slot that holds nothing
               yet, and a healthy pair is fenced
O3         S   One pending count per pair: with   Pending counts per pair and copy;    protocol model with          planned
               reordering both copies own         each copy is stalled on its own      per-copy reordering;
               entries, the stalled copy is the   count only                           ``test=mixed_lead``
               only one that could lower the
               count, and the pair hangs
O4, L2, B4 S   The slot reserve left out flits    Every accepted flit counts as a      protocol model (C2);         planned
               already in the queues, the         first copy; K counted at our port;   ``test=pacing``
               pipeline and the mesh; with leads  threshold 30 + 6 x NPAIRS; a first
               on both links the queue heads      copy without a slot fences its pair
               find no slot while their twins     and is consumed
               wait behind them, a deadlock
O5         S   Mixed leads put two compare reads  No change, the buffer bandwidth is   ``test=mixed_lead``          planned
               in one bank in about 1/8 of        fixed; staggered lockstep is the     (``mixed_lead_flits_per_
               cycles, about 6% of throughput     normal case and the loss is stated   kcycle``)
L1         S   A root reset alone leaves credits  The router's link ends are reset     ``test=reset_root``          planned
               and partial packets in the         with ``rst_root_n``; both ends
               router, so credits are lost or     restart with full credits
               doubled and cleared requests are
               never answered
L3         S   A 32-byte first copy meets a       Slots are freed by the stored        pipeline model (length       planned
               64-byte twin: the extra flit frees length; a twin flit beyond it        mismatch both ways);
               another pair's slot; the reverse   compares against nothing and frees   ``test=divergence`` with the
               case leaks slots                   nothing                              free count read at idle
L4         S   A late twin, an ID reuse or a      Every request is answered exactly    protocol model (answers      planned
               fenced pair's trailing request     once on its own link; the fence      checked per request);
               draws two or three answers, and a  clear waits for the balance of every ``test=fence``,
               clear under traffic fences the     ID                                   ``test=divergence``
               pair again
L5         S   After a root reset alone a new     Per-ID outstanding bits and drop     ``test=reset_root`` with     planned
               read reuses an AXI ID whose old    marks on the mem side, kept through  every ID outstanding and
               read is still outstanding and      a root reset                         memory latency over 200
               returns the old data to both                                            cycles
               copies
L6         S   The divider follows ``div_sync``   The phase counter has no reset and   four-state start-up run;     planned
               only under resets that its own     loads from ``div_sync`` while both   ``test=reset_root`` (clk_mem
               clocks drive, so it never leaves X divided resets are asserted; later   keeps running); late
                                                  disagreeing pulses set a flag        ``div_sync`` case in
                                                                                       ``test=reset_cfg``
L7         S   A per-pair twin timer fires while  Timestamp in each entry and a sweep  ``test=workload`` longer     planned
               a lagging pair keeps matching, or  in idle way cycles                   than the timeout;
               misses one dropped twin                                                 ``test=divergence`` with a
                                                                                       dropped twin
B1         S   clk_root insertion comes to about  Budget 45 + 260 + 40 ps; SLVT mux,   clock-tree trial on the      planned
               400 ps against 350                 buffers and gates; own trunk         first netlist, insertion at
                                                                                       SS and FF
B2         S   A divider register near the root   Division by clock gates after the    the same trial, skew and     planned
               breaks the skew, and moved late it single test mux                      crossing report
               puts clk_mem insertion at about
               640 ps
B3         S   The crossing budget is spent       Compact crossing groups, with        crossing report at SS and FF planned
               twice and root and cfg sinks sit   configuration passed through root
               100 ps apart                       registers beside ``cfg_regs``
B5         M   The AXI register one root cycle    The AXI register is the gearbox's    ``test=latency`` in both     planned
               after the gearbox's clk_mem stage  clk_mem stage                        clk_mem phases
               costs the latency margin
B6         M   4 mW per SRAM on top of the        No change: the limit adds 4 mW per   IR report with the SRAM rows planned
               Liberty power counts the SRAMs     macro, which only overstates the
               twice                              drop
B7         M   5 um keep-outs leave the west band Keep-outs sized by pins and hold     floorplan check in CI,       planned
               short of room and about 70% dense  buffers; placeable density at most   density after global
               after scan and buffering           65%; ingress may spill east          placement
R1         S   The sweep reads a stale SRAM entry The sweep selects and acts only on   pipeline model (C5);         planned
               at the location of an open first   stored entries and rechecks the      ``test=divergence``
               copy and times it out              flags; open entries are timed from
                                                  their register
R2         S   Requests and responses still in    ``rst_root_n`` stays asserted, and   ``test=reset_root`` with     planned
               the mesh survive a root reset and  the tiles send nothing new, until    packets in flight on all
               arrive at a block that has         the mesh has drained and discarded   four links
               forgotten them                     them
R3         S   Equal answer counts clear a fence  A requested clear waits until every  protocol model (C1);         planned
               while each copy leads on another   ID balances; an unbalanced pair      ``test=fence``
               ID, or never clear because the     needs the forced clear after both
               count started at the fence         tiles are reset and drained
R4         S   A first copy finds no slot in the  Banks kept level; the compare read   pipeline model (C4);         planned
               bank the read leaves while the     waits one cycle and the write takes  ``test=pacing``
               other bank has room, and a healthy the other bank; no slot only when
               pair is fenced                     both are full
R5         S   A root reset clears the clk_mem    AW and its W beat enter the output   ``test=reset_root`` with a   planned
               staging between an issued AW and   registers in the same clk_mem cycle, write at the AXI port
               its W beat                         which a root reset does not clear
R6         M   An AHB write during cfg reset is   The address phase is held in a       ``test=reset_cfg``,          planned
               lost but reported OKAY             pending register and ended after     ``test=ahb``
                                                  reset with the two-cycle ERROR
========== === ================================== ==================================== ============================ =======

Model counterexamples
---------------------

The protocol and pipeline models rejected five candidate rules. Each
counterexample is replayed by a bench case.

=== ========================================================== ==================== =======
#   Counterexample                                             Bench run            State
=== ========================================================== ==================== =======
C1  Fence cleared on equal answer counts while copy 0 leads    ``test=fence``       planned
    on one ID and copy 1 on another
C2  Ingress waiting for a slot: both queue heads are first     ``test=pacing``      planned
    copies without a slot, twins behind them
C3  Trailing data flit compared before the first copy's data   ``test=bubbles``     planned
    flit, held back by a bubble, has a slot
C4  Healthy first copy fenced for no slot while the read's     ``test=pacing``      planned
    bank has room
C5  Sweep times out an open entry on stale SRAM contents       ``test=divergence``  planned
=== ========================================================== ==================== =======

The remaining bench runs, ``test=random`` and ``test=ahb``, cover mixed traffic
with random bubbles and faults, and the register map with its error responses.
