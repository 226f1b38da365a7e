ADRIFT-REC design review
========================

The plan was reviewed against the requirements before design work began, by
working concrete cases through it. Each row gives the failing case, its
severity (S serious, M minor), the fix now in the specification or the reason
for none, the model, bench run or flow run that covers it, and the state of
that check. Bench runs are named by their ``test=`` argument. A second review
of the specified plan added rows R1 to R6.

The state column gives the result of the latest bench runs on the frozen RTL,
all twelve of which pass, and of the clock report and the whole sign-off run
recorded in ``runs/``. Model results are given in the specification. Rows A1
and A2 record architecture changes made after the first layouts, with the case
that called for each. Rows G1 to G8 come from the review of the plan to gate
the matching core's registers, made before that RTL was written.

========== === ================================== ==================================== ============================ ======================
#          Sev Failing case                       Fix or reason                        Covered by                   State
========== === ================================== ==================================== ============================ ======================
O1         S   Slots fixed when the entry is      Each slot is taken in its own        pipeline model (one access   passes at 1000 flits
               written land in the bank of the    payload write cycle in the bank the  per bank); ``test=workload`` per 1000 cycles
               concurrent compare read about half read leaves; the entry is written    at 1000 flits per 1000
               of the time, and the buffer loses  once after its last flit             cycles
               12 to 25% of its throughput
O2         S   Same-cycle headers and a bubble    Rule 5: a trailing flit leaves its   pipeline model (C3);         passes
               inside the first copy: the         queue only once its twin has a slot  ``test=bubbles``
               trailing data flit is compared
               against a slot that holds nothing
               yet, and a healthy pair is fenced
O3         S   One pending count per pair: with   Pending counts per pair and copy;    protocol model with per-copy passes
               reordering both copies own         each copy is stalled on its own      reordering;
               entries, the stalled copy is the   count only                           ``test=mixed_lead``
               only one that could lower the
               count, and the pair hangs
O4, L2, B4 S   The slot reserve left out flits    Every accepted flit counts as a      protocol model (C2);         passes
               already in the queues, the         first copy; K counted at our port;   ``test=pacing``
               pipeline and the mesh; with leads  threshold 30 + 6 x NPAIRS; a first
               on both links the queue heads find copy without a slot fences its pair
               no slot while their twins wait     and is consumed
               behind them, a deadlock
O5         S   Mixed leads put two compare reads  No change, the buffer bandwidth is   ``test=mixed_lead`` at about passes at 878 (852 at
               in one bank in about 1/8 of        fixed; staggered lockstep is the     940 flits per 1000 cycles    32 pairs); the
               cycles, about 6% of throughput     normal case and the loss is stated                                specification gives
                                                                                                                    the two causes left
                                                                                                                    out
L1         S   A root reset alone leaves credits  The router's link ends are reset     ``test=reset_root``          passes
               and partial packets in the router, with ``rst_root_n``; both ends
               so credits are lost or doubled and restart with full credits
               cleared requests are never
               answered
L3         S   A 32-byte first copy meets a       Slots are freed by the stored        pipeline model (length       passes
               64-byte twin: the extra flit frees length; a twin flit beyond it        mismatch both ways);
               another pair's slot; the reverse   compares against nothing and frees   ``test=bubbles`` with the
               case leaks slots                   nothing                              free count read at idle
L4         S   A late twin, an ID reuse or a      Every request is answered exactly    protocol model (answers      passes
               fenced pair's trailing request     once on its own link; the fence      checked per request);
               draws two or three answers, and a  clear waits for the balance of every ``test=fence``,
               clear under traffic fences the     ID                                   ``test=divergence``
               pair again
L5         S   After a root reset alone a new     Per-ID outstanding bits and drop     ``test=reset_root`` with     passes
               read reuses an AXI ID whose old    marks on the mem side, kept through  every ID outstanding and
               read is still outstanding and      a root reset                         memory latency over 200
               returns the old data to both                                            cycles
               copies
L6         S   The divider follows ``div_sync``   The phase counter has no reset and   four-state start-up run;     passes, the four-state
               only under resets that its own     loads from ``div_sync`` while both   ``test=reset_root`` (clk_mem start-up run too
               clocks drive, so it never leaves X divided resets are asserted; later   keeps running); late
                                                  disagreeing pulses set a flag        ``div_sync`` case in
                                                                                       ``test=ahb``
L7         S   A per-pair twin timer fires while  Timestamp in each entry and a sweep  ``test=workload`` with a     passes
               a lagging pair keeps matching, or  in idle way cycles                   timeout of 1,024 cycles;
               misses one dropped twin                                                 ``test=divergence`` with a
                                                                                       dropped twin
B1         S   clk_root insertion comes to about  Budget 45 + 260 + 40 ps; SLVT mux,   clock-tree trial on the      met: clk_root
               400 ps against 350                 buffers and gates; own trunk         first netlist, insertion at  insertion 328.9 ps at
                                                                                       SS and FF                    SS, 212.2 at FF (run
                                                                                                                    09)
B2         S   A divider register near the root   Division by clock gates after the    the same trial, skew and     met: skew 45.3, 38.9
               breaks the skew, and moved late it single test mux                      crossing report              and 56.0 ps on
               puts clk_mem insertion at about                                                                      clk_root, clk_mem and
               640 ps                                                                                               clk_cfg at SS; clk_mem
                                                                                                                    insertion 316.8 ps
                                                                                                                    (run 09)
B3         S   The crossing budget is spent twice Compact crossing groups, with        crossing report at SS and FF met: worst crossing
               and root and cfg sinks sit 100 ps  configuration passed through root                                 difference 55.2 ps at
               apart                              registers beside ``cfg_regs``                                     SS, 32.8 at FF (run
                                                                                                                    09)
B5         M   The AXI register one root cycle    The AXI register is the gearbox's    ``test=latency`` in both     passes, worst 11
               after the gearbox's clk_mem stage  clk_mem stage                        clk_mem phases               cycles
               costs the latency margin
B6         M   4 mW per SRAM on top of the        No change: the limit adds 4 mW per   IR report with the SRAM rows met: 1.06% on VDD and
               Liberty power counts the SRAMs     macro, which only overstates the                                  0.74% on VSS (run 09)
               twice                              drop
B7         M   5 um keep-outs leave the west band Keep-outs sized by pins and hold     floorplan check in CI,       met: density 56.5%   
               short of room and about 70% dense  buffers; placeable density at most   density after global         after placement, keep-
               after scan and buffering           65%; ingress may spill east          placement                    outs closed (run 09)
R1         S   The sweep reads a stale SRAM entry The sweep selects and acts only on   pipeline model (C5);         passes
               at the location of an open first   stored entries and rechecks the      ``test=divergence``
               copy and times it out              flags; open entries are timed from
                                                  their register
R2         S   Requests and responses still in    ``rst_root_n`` stays asserted, and   ``test=reset_root`` with     passes
               the mesh survive a root reset and  the tiles send nothing new, until    packets in flight on all
               arrive at a block that has         the mesh has drained and discarded   four links
               forgotten them                     them
R3         S   Equal answer counts clear a fence  A requested clear waits until every  protocol model (C1);         passes
               while each copy leads on another   ID balances; an unbalanced pair      ``test=fence``
               ID, or never clear because the     needs the forced clear after both
               count started at the fence         tiles are reset and drained
R4         S   A first copy finds no slot in the  Banks kept level; the compare read   pipeline model (C4);         passes
               bank the read leaves while the     waits one cycle and the write takes  ``test=pacing``
               other bank has room, and a healthy the other bank; no slot only when
               pair is fenced                     both are full
R5         S   A root reset clears the clk_mem    AW and its W beat enter the output   ``test=reset_root`` with a   passes
               staging between an issued AW and   registers in the same clk_mem cycle, write at the AXI port
               its W beat                         which a root reset does not clear
R6         M   An AHB write during cfg reset is   The address phase is held in a       ``test=reset_cfg``,          passes
               lost but reported OKAY             pending register and ended after     ``test=ahb``
                                                  reset with the two-cycle ERROR
A1         S   A run of reads, one from each      A 16-entry read queue takes each     ``test=workload``;           passes at 1000 flits per
               pair, waits at the head of the     read as it reaches the head; reads   ``test=reset_mem`` with 32   1000 cycles
               release queue for AR, which takes  keep their order, and a write may    reads waiting for AR
               one read per clk_mem cycle, and    reach AXI before an earlier read,
               holds the writes behind it: 813    which the contract leaves free
               flits per 1000 cycles
A2         S   Clock gates hang 80 to 110 ps      Queue entries load from their own    clock report at SS and FF    met: 55.2 ps worst at
               above their registers, so a gate   clock's state; the cfg reset reaches (runs 04 and 06)             SS in run 09
               whose enable another clock         the record hand-off through a root
               launches misses the 80 ps crossing copy; a clock buffer goes in front
               limit by up to 30 ps at SS         of each remaining crossing gate
                                                  after the tree is built
G1         S   Dropping the enable multiplexers   Ingress queue entries keep their     floorplan check in CI, with  passes, 52.0% at
               of the planned exact groups takes  multiplexer behind the gate; the     bad inputs that change the   102,793 cells (run 21)
               synthesized utilization to about   outline stays frozen, and the check  netlist and the outline
               51.6%, below the 52% floor of the  holds the settings' and the placed
               floorplan check, at the frozen     core to it and the netlist to the
               outline                            specification's band of 51% to 56%
G2         S   Shift hold at FF is repaired by no A first ECO round repairs shift hold sign-off slack, shift at FF  met: shift hold +2.5
               stage, since every repair times    at the fast corner with the shift                                 ps at FF (run 09)
               the functional constraints; a      constraints loaded alone
               chain hop from a free to a gated
               register, or an input into a
               register below a divider gate,
               goes negative
G3         M   5,100 registers, not 3,336, lose   Ingress entries keep their           sign-off slack at FF;        met: hold +8.5 ps
               all logic in front of their input, multiplexer (G1); hold repair and    crossing report              func, +2.5 ps shift at
               1,832 of them in the east band     the crossing report cover the rest                                FF; crossing 55.2 ps
               beside the crossing groups                                                                           (run 09)
G4         M   The plan's insertion and skew      Clock-tree run on the gated netlist  clock report at SS and FF    met: clk_root
               estimates are not derived, and a   before landing; crossing-gate                                     insertion 328.9 ps,
               west ingress sink later than 330   budgets by clock                                                  skew 45.3 ps at SS
               ps would end above 350 ps                                                                            (run 09)
G5         M   Gating the pick registers by a     Only the slot or entry, pair, ID,    ``test=workload``,           passes
               wildcard would take the reset      length, half and error fields are    ``test=random``
               valid bits too, and the same       gated
               response would repeat
G6         M   Small gates hang about 200 ps, not No change: every enable settles      sign-off slack (gate setup   met: setup +32.0 ps at
               40 ps, above their registers, and  within about 250 ps of a 740 ps      checks)                      SS (run 09)
               the enable setup is 35 to 47 ps    window
G7         M   The check that the crossing-gate   No new gate may appear in its list,  clock tree log; crossing     met: worst 55.2 ps at
               step inserts as many buffers as    and the crossing report must hold at report                       SS, 32.8 at FF (run
               before tests nothing, since no     SS and FF                                                         09)
               root-domain gate can enter its
               list
G8         M   The block already had 64 gates,    No change: the tree builder buffers  clock report                 met (run 09)
               and the wrapper fixes the gate     below each gate
               size
========== === ================================== ==================================== ============================ ======================

Release 1.1 review
------------------

The plan for the pacing change of release 1.1 was reviewed against the
requirements and the specification before its RTL was written. Row E1 is the
fault that the change fixes, and rows E2 to E8 are the faults that the review
showed, each with its case. Their states are those of the release 1.1 sign-off
run recorded in ``runs/`` (run 11).

=== === ==================================== ==================================== ========================== ======================
#   Sev Failing case                         Fix or reason                        Covered by                 State
=== === ==================================== ==================================== ========================== ======================
E1  S   Both copies of a pair lead on        Release 1.1: when both copies want   protocol model (C6);       passes (run 11)
        different IDs (pair limit 4, IDs 0   to stall, the one with fewer first   ``test=pacing`` (both-lead
        to 3 against 4 to 7, or slots low).  copies goes on, so the two are never cases a and b)
        Each stalls on its own count and     stalled together
        holds the other's twins, and the
        twin timeout fences a pair whose
        copies agree
E2  S   The first plan let every copy that   Only the copy with fewer first       ``test=pacing`` (both-lead case c passes (run
        owes twins go on. In lockstep with   copies goes on, so in lockstep the   case c)                             11); the case of
        one reordered packet under low       leading copy stays stalled. A pair                                       both copies adding in
        slots, the leading copy was then     whose copies keep delivering new                                         turn open
        released without the K bound, and    first copies in turn can still take
        NO_SLOT could fence another pair     3 x IDS - 6 slots beyond the
                                             reserve. That case stays open, since
                                             a reserve at slot allocation lies
                                             outside pacing (specification,
                                             Pacing)
E3  M   The specification said that balance  Specification corrected to the RTL:  ``test=fence``; protocol   corrected; passes
        marks count in the pending counts    a fenced pair's counts drain to      model (marks not counted)           (run 11)
        and that ``FENCE_FORCE`` clears the  zero, the balance is a table of
        counts. The RTL does neither, so a   answers, and ``FENCE_FORCE`` clears
        fenced pair is never stalled, in     the table
        either release
E4  M   The protocol model with two IDs a    Pair 0 gets three IDs, a pair limit  ``make model``,            no error; 1.0 rule
        pair and K of 1 passed the 1.0 rule, of 1 and tiles that issue in         ``make model-release-1.0``          deadlocks (C6)
        so it could not tell the releases    program order
        apart
E5  M   "A count passes ``PAIR_LIMIT`` only  The interface states the bound: the  ``test=pacing`` (checks of passes (run 11)
        while the other count is not zero"   limit in force, plus two headers of  the both-lead cases)
        is false: the stall latency, K and a the stall latency and K
        lowered limit let it pass
E6  M   No stall timing was given for a      The interface gives it: both stalls  ``test=pacing`` (stall     passes (run 11)
        count change of the other copy       follow after the third root edge     follows the counts within
                                             from the header's port register      one cycle)
E7  M   The extra reserve was argued from    Argued from the slots a pair can     specification text         corrected
        counts at the crossing, but a pair   hold, 3 x IDS, less the 6 that the
        can be idle then and keys are        reserve gives it
        reused
E8  M   The balance rule differed between    Both documents follow the RTL: the   ``test=fence`` (one ahead  corrected; three
        the documents and the RTL (match     balance table in pacing holds three  only; no bench case runs            ahead not run
        flags against a table, two answers   answers ahead, and the fourth marks  three ahead)
        ahead against four)                  the pair unbalanced
=== === ==================================== ==================================== ========================== ======================

Model counterexamples
---------------------

The protocol and pipeline models rejected six candidate rules, the sixth
being release 1.0's stall. Each counterexample is replayed by a bench case.

=== ========================================================== ==================== ======================
#   Counterexample                                             Bench run            State
=== ========================================================== ==================== ======================
C1  Fence cleared on equal answer counts while copy 0 leads on ``test=fence``       passes
    one ID and copy 1 on another
C2  Ingress waiting for a slot: both queue heads are first     ``test=pacing``      passes
    copies without a slot, twins behind them
C3  Trailing data flit compared before the first copy's data   ``test=bubbles``     passes
    flit, held back by a bubble, has a slot
C4  Healthy first copy fenced for no slot while the read's     ``test=pacing``      passes
    bank has room
C5  Sweep times out an open entry on stale SRAM contents       ``test=divergence``  passes
C6  Release 1.0 stall: both copies of pair 0 lead with a pair  ``test=pacing``      passes (run 11)
    limit of 1, each holds the other's twin, and nothing moves  (both-lead cases)
=== ========================================================== ==================== ======================

The remaining bench runs, ``test=random`` and ``test=ahb``, cover mixed traffic
with random bubbles and faults, and the register map with its error responses.

Speed grade 9600 review
-----------------------

The plan for the grade (release 1.1 at a 0.833 ns root clock) was reviewed
before its constraints were written. Each row gives the fault, its fix, what
covers it and its state at release 2.0, commit 1ab70f6 (run 16, whose layout
equals run 15-E's at commit e8cb8b8).

=== === ==================================== ==================================== ========================== ======================
#   Sev Failing case                         Fix                                  Test or run                State
=== === ==================================== ==================================== ========================== ======================
G1  S   Port delays scaled with the period   The grade keeps release 1.1's        Sign-off slack and port    fixed: the whole
        would sign off a 1.30 ns AHB path    delays in ps: mesh 375, AXI4 845,    budgets of                 sign-offs of runs 15-E
        with +102 ps that misses by 128 ps   AHB-Lite 2060, divider sync 470 and  ``adrift_rec_9600``        and 16 passed slack
        in the chip.                         375 for the other ports.             (runs 13 to 16)            and clocks at these
                                                                                                             delays
G2  S   The buffer's reserve and             The specification and integration    Specification and          fixed in the documents;
        ``TIMEOUT`` count root cycles, but   notes restate the lag table,         integration notes, grade   the bench's lag in
        the tiles' stagger is set in time:   ``TIMEOUT`` units and the read       sections; README weak      cycles stays a weak
        383 cycles at 16 pairs are 319 ns    slots' cover in ns at 0.833 ns.      points                     point
        at the grade's clock.
G3  S   A 64-byte write whose twins' last    The specification and the interface  ``make latency-9600``      closed in the
        flits arrive in one cycle, in the    document give the design's 10 or 11  (120 writes, RTL and       documents; the run
        adverse clk_mem phase, is put at 12  cycles for it, and a directed run    netlist)                   passes on the RTL and
        cycles; the bench's worst was 11.    covers the case in both clk_mem                                 run 16's netlist: 10
                                             phases.                                                         cycles on a clk_mem
                                                                                                             edge, 11 between
=== === ==================================== ==================================== ========================== ======================

Release 2.1 review
------------------

The plan of release 2.1's power recovery was reviewed before its RTL was
written (rows P1 to P3), and the RTL gates of the plan were reviewed again, by
a reviewer who had written none of it, before the patch was written (rows P4
to P13). Each row gives the fault, its fix, what covers it and its state in
the patch ``grade_9600_lp/power_gating.patch``.

=== === ==================================== ==================================== ========================== ======================
#   Sev Failing case                         Fix                                  Test or run                State
=== === ==================================== ==================================== ========================== ======================
P1  S   A gate on a bank's load condition    Every new gate's enable holds the    ``reset-alone-9600-lp``    RTL: every bench run
        alone keeps the bank out of its      domain's registered reset and every  on RTL and netlist; an     and the start-up check
        synchronous reset: AXI valids high   write to the bank; valid, pointer,   assertion beside each      pass with the reset
        through a clk_mem reset, a credit    credit and configuration bits stay   reset bank; start-up on    assertions in; layout
        count left at 0, ``TIMEOUT`` at      on free clocks otherwise.            RTL and netlist            runs open
        software's value.
P2  M   Gates on banks that load in every    Banks are ranked by idle share in    Run 18's table; power by   done: run 18
        cycle save nothing and cost a gate   run 16's activity before any RTL     class in each later run
        and a tree level.                    change.
P3  M   Totals compared with different       The target is the standard-cell      README targets, release    done in the
        figures per SRAM read as a miss.     figure; totals go at 4.5 mW per      record                     specification
                                             SRAM (release 1.1: 132.73 mW).
P4  S   The pending counts' planned enable   The enable is a superset built from  Covers-change assertions   passes in all 12 bench
        is the ingress grant, about 40 ps    registers: the pair of a header at   in every bench run; setup  runs and the latency
        late at a gate hung high in the      either queue head, of an aborted     slack of the gates at SS   run; slack open
        tree.                                entry and of a sweep close.
P5  S   A gate without its reset term passes A reset assertion beside each reset  Assertions in every bench  passes; each planted
        the locked bench (bitmap, pending    bank that the reset does not         run; planted faults        fault caught by its
        counts) and the start-up check       disable, and covers-change           (reset term and each write assertion
        (valid flags, bitmap, owner flags).  assertions on every group.           term taken out)
P6  M   The bitmap's planned enable passes   The enable takes the scanner's       Covers-change assertion    passes
        the reserve pick, which is no        group in place of the reserve.
        register decode.
P7  M   Owner flags with 32 gates of their   They share the valid flags' gates,   Covers-change assertion    passes
        own cost gates and tree branches,    which every owner write opens.
        and the saving was misstated.
P8  M   The record's enable is unknown at    ``!rst_n`` is in the enable.         Start-up on RTL            passes on RTL; netlist
        the first reset edge.                                                                                open
P9  M   The record registers were taken for  Enable ``div_head_valid``, no        ``test=divergence``,       passes, 117 records
        a crossing, and a second enable term crossing rule: the log reads them    ``reset_cfg``, ``ahb``,    equal to release 2.0's
        doubled their open share.            only under ``div_valid``.            ``fence``
P10 M   The saving table mixed two meanings  Savings are restated with enable     Power by class of the      open: release 2.1's
        of idle, and a gate costs more than  shares and measured gate costs.      release's runs             runs
        1.4 uW.
P11 M   The shared update-location           One group decode per port feeds the  Synthesis and sign-off     open
        registers start the table's worst    flags and the gates.                 setup at SS
        paths, and more loads slow them.
P12 M   73 more gates load ``scan_en`` and   The shift-hold ECO round stays;      Sign-off shift slack at    open
        about 1,850 newly gated registers    ``scan_en`` keeps its tree.          FF; scan shift through
        add shift-hold cases at FF.                                               every chain
P13 M   The specification's clock gating     The release 2.1 section states the   Specification              done
        section says no gated group has a    rule for the new gates.
        reset.
=== === ==================================== ==================================== ========================== ======================

Release 1.2 review
------------------

The plan of release 1.2's repairs, as the specification and interface state
it, was reviewed by a reviewer who had written none of it, after the RTL was
written and before the layout run. Each row gives the fault, its fix, what
covers it and its state in ``release_1_2/defect_repairs.patch``.

=== === ==================================== ==================================== ========================== ======================
#   Sev Failing case                         Fix                                  Test or run                State
=== === ==================================== ==================================== ========================== ======================
R1  S   Below the threshold a pair that owns none in release 1.2; release 1.3     ``test=reserve_overtake``  fixed in release 1.3
        nothing is stalled on both copies;   stops a trailing copy a margin short at 16 and 48 pairs: passes (run 26); a turn that
        once copy 0's K packets arrive, copy of catching up, and a pair waits for on release 1.3, fails on   ends at its bound
        1 owns fewer and goes on. If the     a turn to drain, which the reserve   release 1.2 (``make``      stays uncounted (T1)
        mesh holds copy 0 back, copy 1       counts (specification, Pacing)       ``repairs-on-1.2``)
        catches up and then brings new first
        copies for a stall latency and its K
        packets, about 10 flits a pair
        beyond the 6 counted. At 16 pairs,
        11 such pairs beside 5 that hold 387
        slots need 557.
R2  S   At 48 pairs a trailing copy that     none in release 1.2; release 1.3     ``test=reserve_wait`` at   fixed in release 1.3
        brings one reordered first copy      gives a pair stalled on both copies  48 pairs: passes on        (run 26)
        below the threshold is stalled with  a turn within ceil((``NPAIRS`` - 1)  release 1.3, fails on
        its leading copy, while 47 pairs     / ``TURNS``) x 256 + ``NPAIRS``      release 1.2
        taking turns as in R1 hold the free  cycles
        count under it, so the pair waits
        for the twin timeout and is fenced.
R3  S   A fenced pair owns nothing after its A fenced pair keeps the rule of free ``test=clear_bound``,      fixed in the RTL
        drain and was stalled on both copies slots above the threshold, so it is  ``test=fence``
        below the threshold, so its requests not stalled for owning nothing
        could not balance and the clear
        waited while the slots stayed low.
R4  S   An answer of a pair that moves from  none needed: the registered compare  assertion                  holds: the assertion
        the match table's error stage into   of the error queues takes in the     ``queue_busy_covers_scan`` passes in every bench
        an error queue is compared with      entries pushed in that cycle, so the in every bench run         run
        neither the old nor the next         answer is seen in both cycles
        checked pair.
R5  M   The merge window after a mismatch    The header decision is made one      ``test=reuse_twin``;       holds: the window is
        reads 1 or 2 cycles, but a header    cycle after the port, a mismatch is  merge window measured on   two cycles in the
        decided in the mismatch's compare    compared two cycles later and its    the RTL at edges -2 to +6  measurement
        cycle could still merge.             raise is seen one cycle after that,
                                             so a header loaded 3 cycles after
                                             the flit is decided against the
                                             fence; the specification gives the
                                             stages.
R6  M   The stall latency lets three headers The interface says three, and        ``test=pacing``            fixed in the documents
        through before the stall shows, not  limit + 3 + K
        two, with K counted from the edge
        that ends the first stalled cycle.
R7  M   ``SLOT_THRESHOLD`` above 512 keeps   The interface gives its range of 0   none                       fixed in the documents
        the free count below it for good,    to 512
        so every idle pair stays stalled.
R8  L   The interface's stall sentence can   reworded as in the specification     none                       fixed in the documents
        be read two ways.
R9  L   A clear asked for while the pair     within ``NPAIRS`` root cycles        ``test=clear_bound``       fixed in the documents
        balances is said to take effect at
        once, but pairs are checked in turn.
R10 L   The lowest count follows the count   The specification counts from the    none                       fixed in the documents
        one cycle late.                      cycle before the crossing
=== === ==================================== ==================================== ========================== ======================

Release 1.3 review
------------------

The stall rule of release 1.3 below the slot threshold, as the specification
(Pacing) and the interface (Pacing, Registers) state it, was reviewed against
the RTL by an engineer who had written none of it, before the record run. Its
probes ran on the RTL with the bench's outcome checks.

=== === ==================================== ==================================== ========================== ======================
#   Sev Failing case                         Fix                                  Test or run                State
=== === ==================================== ==================================== ========================== ======================
T1  M   A turn that ends at its bound leaves the documents give its size: every   a probe at 16 pairs with   open; listed in the
        more first copies than the stated 6  ID that the pair did not own at the  both copies of every pair  specification (Pacing)
        packets when both copies of the pair start of the turn, 3 x ``IDS``       leading on disjoint IDs:   and the README
        lead in the turn: at 16 pairs a turn flits, with the mesh holding a copy  a turn ended owning 28
        ended owning 28 first copies after   back or not. A drain phase after the first copies after 6,
        starting with 6, and each such turn  bound was not added.                 free count down to 68, no
        adds up to 96 slots outside the                                           ``NO_SLOT``; not in the
        reserve.                                                                  bench
T2  M   The interface's lowest safe          The interface gives ``TIMEOUT`` x 64 none                       fixed in the documents
        ``TIMEOUT`` counted only the wait    above the copy lag, the wait for a
        for a turn, so at 48 pairs its 65    turn and one turn (70 units at 16
        units left 16 to 80 cycles for the   pairs with a lag of 349 cycles)
        copy lag and the turn itself.
T3  L   The margin's queue term was given as the documents give 0 to 8            none                       fixed in the documents
        0 to 10 flits; the credits hold it
        at 8.
T4  L   The margin's derivation counted two  The documents and the RTL comment    none                       fixed in the documents;
        headers between the queue and the    give one header sampled at the edge                             the margin stays 5
        counts, which the RTL does not have, that raises the stall, K = 2 after
        so the margin is 2 larger than it    it, and two kept in hand
        needs to be and a trailing copy
        stops earlier than it must.
=== === ==================================== ==================================== ========================== ======================


Release 1.4 review
------------------

The repairs of release 1.4 (the pair limit's reset value, the held turn and
the records of a linked first copy), as the specification (Pacing, Release
1.4) and the interface (Pacing, Registers, Divergence records) stated them in
their first draft, were reviewed by an engineer who had no part in them and
read only the requirements and those documents. The rows give the findings and
what the release does about each.

=== === ==================================== ==================================== ========================== ======================
#   Sev Failing case                         Fix                                  Test or run                State
=== === ==================================== ==================================== ========================== ======================
U1  H   A pair that streams in its turn      Past the 256-cycle bound a copy of   protocol model, rule 14    fixed in the RTL and
        keeps more first copies than at the  the held pair goes on only at its    (cover of the held turn).  the documents; no bench
        grant, so the held turn never ends   lowest count since the bound, and    A bench run built from     run shows it
        and the waiting pairs are fenced by  the turn ends when both stalls are   the case passed on
        ``TIMEOUT``. The ``TIMEOUT`` rule    high; the wait bound and the         release 1.3 too: its free
        also counted 256 cycles a turn.      ``TIMEOUT`` rule count 256 cycles    count left the threshold
                                             plus the lag a turn                  after 1,000 cycles, so no
                                                                                  turn was held, and it was
                                                                                  not kept
U2  M   The hold compares first copies, not  none: the pacing sees counts, not    none                       open; stated in the
        slots, so a turn can end with writes slots. The remainder is stated                                  specification (Pacing)
        in place of reads that its pair      beside the reserve
        owned at the grant
U3  L   A fence ended a held turn before its A fenced pair's turn ends once its   none                       fixed in the RTL and
        fence drain had closed what the turn count is back at the grant                                      the documents
        brought
U4  M   At 48 pairs one first copy a copy    The documents state the limit and    ``test=lockstep_rate`` at  fixed in the documents
        is more than the share (144 flits    that only the alternating workload   48 pairs, 40 to 600 cycles
        against 122), so traffic of mostly   stays above the threshold; no reset
        64-byte writes still goes below the  value can mend it
        threshold there
U5  M   The held turn was not model-checked  The protocol model has rule 14, the  ``make model``             fixed; the pipeline
        and the linked ``NO_SLOT`` path is   held turn and a cover of it. The                                model still leaves the
        reached by neither model             pipeline model is unchanged                                     linked ``NO_SLOT`` out
U6  M   The documents did not say what       The interface's table of where       ``test=no_slot_twin``,     fixed in the documents
        happens to the twin of a linked      requests meet has the row: both      ``test=malformed_twin``
        first copy that finds no slot or is  copies ``CHECK_ERROR``, one record
        malformed                            for the first copy's link, the
                                             twin's later flits dropped
U7  L   The register table gave release      The interface names the earlier      none                       fixed in the documents
        1.4's reset values alone, gave no    releases' reset values, the value of
        rule for ``PAIR_LIMIT`` when         ``PAIR_LIMIT`` to write with a new
        ``SLOT_THRESHOLD`` is written, and   threshold, and the stagger bound
        did not say that the pair limit now
        bounds the tiles' stagger
=== === ==================================== ==================================== ========================== ======================
