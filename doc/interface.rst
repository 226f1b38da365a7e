ADRIFT-REC interface
====================

This document specifies what ADRIFT-REC shows at its ports and registers:
the mesh request and response links on the west edge, the AXI4 manager port on
the east edge, the AHB-Lite registers and the clock, reset and test pins. A
testbench can be written from it alone. ``NPAIRS`` is the top parameter (16 by
default, 16 to 48 legal) and ``IDS`` is 512 / ``NPAIRS`` rounded down to a power
of two (32, 16 and 8 at 16, 32 and 48 pairs).

Ports
-----

Every mesh output and ``mesh_stall`` is driven from a clk_root register, every
AXI output from a clk_mem register, and every AHB output from a clk_cfg
register. Copy c is 0 or 1.

clk_mem and clk_cfg are made inside the block from clk_root. clk_mem rises on
every second root edge and clk_cfg on every fourth, and once the divider has
loaded its phase, the root edge that samples a ``div_sync`` pulse is a rising
edge of both. The ports on those clocks are timed against these edges.

============================== ==== ========== ========= ===================================
Port                           Dir  Width      Clock     Notes
============================== ==== ========== ========= ===================================
``clk_root``                   in   1          .         1.066 GHz, mid-north
``div_sync``                   in   1          clk_root  one-cycle pulse every fourth cycle,
                                                         from power-up
``rst_root_n``                 in   1          clk_root  active low, synchronous
``rst_mem_n``                  in   1          clk_mem   active low, synchronous
``rst_cfg_n``                  in   1          clk_cfg   active low, synchronous
``mesh_req{c}_valid``          in   1          clk_root  request flit present
``mesh_req{c}_head``           in   1          clk_root  first flit of a packet
``mesh_req{c}_tail``           in   1          clk_root  last flit of a packet
``mesh_req{c}_flit``           in   256        clk_root
``mesh_req{c}_credit``         out  1          clk_root  one pulse returns one flit credit
``mesh_rsp{c}_valid``          out  1          clk_root  response flit present
``mesh_rsp{c}_head``           out  1          clk_root
``mesh_rsp{c}_tail``           out  1          clk_root
``mesh_rsp{c}_flit``           out  256        clk_root
``mesh_rsp{c}_credit``         in   1          clk_root  one pulse returns one flit credit
``mesh_stall{c}``              out  NPAIRS     clk_root  one bit per pair
``axi_aw*``                    out  .          clk_mem   ``awvalid``, ``awid[5:0]``,
                                                         ``awaddr[39:0]``, ``awlen[7:0]``,
                                                         ``awsize[2:0]``, ``awburst[1:0]``,
                                                         ``awcache[3:0]``, ``awprot[2:0]``,
                                                         ``awqos[3:0]``; ``awready`` in
``axi_w*``                     out  .          clk_mem   ``wvalid``, ``wdata[511:0]``,
                                                         ``wstrb[63:0]``, ``wlast``;
                                                         ``wready`` in
``axi_b*``                     in   .          clk_mem   ``bvalid``, ``bid[5:0]``,
                                                         ``bresp[1:0]``; ``bready`` out
``axi_ar*``                    out  .          clk_mem   as AW, with ``arready`` in
``axi_r*``                     in   .          clk_mem   ``rvalid``, ``rid[5:0]``,
                                                         ``rdata[511:0]``, ``rresp[1:0]``,
                                                         ``rlast``; ``rready`` out
``cfg_hsel``, ``cfg_haddr``    in   1, 12      clk_cfg   AHB-Lite subordinate
``cfg_htrans``, ``cfg_hwrite`` in   2, 1       clk_cfg
``cfg_hsize``, ``cfg_hwdata``  in   3, 32      clk_cfg
``cfg_hready``                 in   1          clk_cfg
``cfg_hreadyout``              out  1          clk_cfg
``cfg_hrdata``                 out  32         clk_cfg
``cfg_hresp``                  out  1          clk_cfg   0 OKAY, 1 ERROR
``cfg_irq``                    out  1          clk_cfg   level
``scan_clk``                   in   1          .         10 ns, shift mode only
``test_mode``, ``scan_en``     in   1          scan_clk
``scan_in``, ``scan_out``      in,  80         scan_clk  one bit per chain
                               out
============================== ==== ========== ========= ===================================

Request packets
---------------

A request packet is a header flit followed by its data flits. A write carries
one data flit (32 bytes) or two (64 bytes), and a read is the header alone.
``mesh_req{c}_head`` marks the header and ``mesh_req{c}_tail`` the last flit,
so a read has both on one flit.

============ ========== ====================================================
Bits         Field      Meaning
============ ========== ====================================================
[3:0]        opcode     1 READ, 2 WRITE
[9:4]        pair       below ``NPAIRS``
[15:10]      id         below ``IDS``
[17:16]      len        data flits, 1 (32 bytes) or 2 (64 bytes); for a read,
                        the data flits wanted back
[23:18]      reserved   zero
[63:24]      address    64-byte aligned when len is 2, 32-byte aligned when
                        len is 1
[127:64]     byte mask  writes: bit i enables byte i of the 64-byte line;
                        reads: carried and compared only
[131:128]    cache      AXI cache attribute
[134:132]    prot       AXI protection attribute
[138:135]    qos        AXI quality of service
[255:139]    reserved   zero
============ ========== ====================================================

Data flit 0 carries bytes 0 to 31 of the accessed 32 or 64 bytes, and data flit
1 bytes 32 to 63. Every bit of every flit is compared between the copies,
reserved bits included. A packet is malformed when its opcode is another code,
its pair or ID is out of range, its len is 0 or 3, its address is not aligned,
or its flit count does not match its len.

Response packets
----------------

============ ========== ====================================================
Bits         Field      Meaning
============ ========== ====================================================
[3:0]        opcode     9 READ_DATA (also for a request with another
                        opcode), 10 WRITE_RESP
[9:4]        pair       from the request
[15:10]      id         from the request
[17:16]      len        data flits that follow: the request's len for a read
                        with status OKAY, otherwise 0
[19:18]      status     0 OKAY, 1 MEMORY_ERROR, 2 CHECK_ERROR
[255:20]     zero
============ ========== ====================================================

A read answered OKAY is followed by its data flits in the same order as a write
packet's. For a 32-byte read the one data flit is the addressed half of the
512-bit beat. There can be cycles without a flit between a read response's
header and its data flits.

``MEMORY_ERROR`` answers a merged request whose AXI response was SLVERR, DECERR
or EXOKAY, whose R beat had ``rlast`` low, or that was in flight or released
during a mem reset. ``CHECK_ERROR`` answers a request that took part in a
divergence, belongs to a fenced pair, was malformed, or found no payload slot.
Every request that arrives is answered exactly once, on its own copy's link. A
merged request is answered on both links, and every other answer goes only to
the copy whose request it answers.

Link flow control
-----------------

Each request link has 8 credits, the size of our ingress queue. The sender
spends one credit per flit and may send a flit only while it holds a credit.
Each one-cycle pulse of ``mesh_req{c}_credit`` returns one credit. The router
advertises 8 credits per response link to us, and each pulse of
``mesh_rsp{c}_credit`` returns one. After ``rst_root_n`` rises both ends start
with full credits.

The flits of one packet are sent in order and without flits of another packet
between them. Bubbles inside a packet (cycles without a flit) are legal on both
links.

A merged response is sent on both response links in the same cycles, flit for
flit. A flit of it is sent only when both links hold a credit. The response
links run at full rate only when the router returns each credit within 3
cycles of taking the flit.

Pacing
------

``mesh_stall{c}[p]`` asks the mesh to hold back new packets of pair p on copy c.
While the free payload slots are at least ``SLOT_THRESHOLD``, copy c wants to
stall when it owns ``PAIR_LIMIT`` or more waiting first copies of pair p. The
stall is high when copy c wants to stall, unless the other copy wants to stall
too and copy c owns fewer waiting first copies than the other, or as many and
is copy 0. So the two stalls of a pair are then never high together. Release
1.0 lacks the exception, so both copies of a pair that lead can stall together
until the twin timeout. The reset value of ``PAIR_LIMIT`` (6 at 16 pairs, 2 at
32, 1 at 48) keeps staggered lockstep above the threshold. Software that
raises ``SLOT_THRESHOLD`` keeps that by writing ``PAIR_LIMIT`` as max(1, (512 -
``SLOT_THRESHOLD``) / (3 x ``NPAIRS``)). Release 1.3 reset it to ``IDS``.

While the free slots are fewer than ``SLOT_THRESHOLD``, the stall of copy c of
a pair without a fence is low outside a turn only when two things hold: the
other copy owns more waiting first copies than copy c plus its margin, and the
count of copy c is the lowest it has had since the cycle before the free slots
fell below the threshold. The margin is 5 headers plus the flits of copy c's
request link that wait in our port register and queue (0 to 8). So a trailing
copy that delivers twins stops while the leading copy still owns first copies,
and a copy that owns as many as the other, or nothing, or brings a first copy
of its own, is stalled.

A pair whose two stalls are high waits for a turn when it owns a waiting first
copy, and also when it owns none while the free slots are at least the reset
value of ``SLOT_THRESHOLD``. Up to ``TURNS`` pairs hold a turn at a time, one
for each 16 pairs (``TURNS`` is 1 at 16 pairs, 2 at 32 and 3 at 48), and a
waiting pair gets one in the order of a scan over the pairs, within
ceil((``NPAIRS`` - 1) / ``TURNS``) x 256 + ``NPAIRS`` root cycles while no turn
ahead of it lasts longer than 256 cycles. In its turn the
stall of the copy that owns fewer waiting first copies is low, or of copy 0 on
a tie, and the other stall is high. Both are high at a tie of none, unless the
pair owned nothing when its turn began. The turn ends at the first of these:

- the free slots are back at the threshold;
- the pair is fenced and owns no more waiting first copies than when its turn
  began;
- both stalls have been high for 4 cycles, with both request queues empty or
  no header of the pair counted for 6 cycles;
- no header of the pair has been counted for 63 cycles, both queues are empty
  and the pair owns no more waiting first copies than when its turn began;
- the pair owned nothing when its turn began, owns nothing, and no header of
  it has been counted for 15 cycles with both queues empty;
- 256 cycles have passed since the turn began, and the pair owns no more
  waiting first copies than when its turn began.

A turn in which the pair brought first copies of its own therefore lasts past
256 cycles. From then on a copy of the pair goes on only while its count is the
lowest it has had since the 256th cycle, so it brings no new first copy. The
turn ends when the twins have come, or when both stalls are high as above
(both copies have brought one). Release 1.3 ended every turn at 256 cycles.

A fenced pair keeps the rule above the threshold. Releases 1.1, 2.0 and 2.1
stall a copy below the threshold only when it owns a waiting first copy, and
otherwise as above the threshold. Release 1.2 has no margin and no turns, so
there a pair whose copies each own a first copy that the other needs can keep
both stalls high until the twin timeout.

The stall is a register that follows both pending counts, the free count, the
queued flits and the turns in one cycle.

Copy c owns a waiting first copy from the cycle its header leaves the ingress
queue ahead of its twin's. When the flits do not wait in the queue, the stall
bit is high after the third root edge from the edge that loads into the port
register the header that brings the count to ``PAIR_LIMIT``. For the slot
threshold it is high after the fifth root edge from the edge that loads the
first-copy flit whose slot takes the free count below ``SLOT_THRESHOLD``.
When a header changes either count (a first copy that opens, or a twin that
matches), both stalls of the pair follow after the third root edge from the
edge that loads that header into its port register. A flit that waits in its
queue delays the stall by as many cycles.

With the other copy wanting no stall, a copy's count can pass the limit in
force by the headers that arrive during the stall latency (three) and the K
packets after it, and by more where ``PAIR_LIMIT`` is written below a count
that is already higher.

The mesh must keep this promise, counted at our port: after the first
cycle in which ``mesh_stall{c}[p]`` is high at our output, at most K = 2 more
packet headers of pair p on copy c arrive while it stays high (the header
sampled at the edge that ends that cycle is one of the K). Packets already
under way finish.

If a first copy finds no slot, its pair is fenced and the packet is answered
with ``CHECK_ERROR``, so the request links never stop for lack of a slot. The
slot threshold is to keep a slot for every first copy while the mesh keeps its
promise and each pair has one leading copy, whose twins the trailing copy
delivers after it. Its reset value counts the pairs in their turns. No stall
rule keeps a slot for every first copy where both copies of many pairs lead at
once or the mesh holds back the twins of many pairs at once, because the mesh
may then deliver more first copies than the buffer holds (see the
specification's Pacing section).

A pair that waits for its turn keeps its first copies waiting, so ``TIMEOUT``
x 64 must exceed the copy lag, the wait for a turn and one turn, or a pair that
only waits for its turn can be fenced. A turn lasts at most 256 cycles plus the
time that its pair's twins take to come, which is the copy lag where the mesh
holds nothing back. The sum is then the lag plus ceil((``NPAIRS`` - 1) /
``TURNS``) x (256 + lag) + ``NPAIRS`` + 256 + lag root cycles. At 16 pairs with a
lag of 349 cycles that is 10,045 cycles, a ``TIMEOUT`` of 157 or more, and the
reset value of 256 covers it. A mesh that holds a pair's twins back in its turn
adds that hold to the wait of the pairs behind it.

The pair limit also bounds the stagger of the tiles. In staggered lockstep the
leading copy waits at its limit once the lag exceeds 2 x ``PAIR_LIMIT`` x A
root cycles with A pairs active (192 at 16 pairs with all active), and its tile
then waits for room in the mesh, so the tiles' stagger shrinks to that. A chip
that relies on a larger stagger must raise ``PAIR_LIMIT``, at the cost of the
rate at lags that take the free slots below the threshold. Releases 1.0 to 1.2,
2.0 and 2.1 reset ``PAIR_LIMIT`` to ``IDS`` and ``SLOT_THRESHOLD`` to 30 + 6 x
``NPAIRS``, and release 1.3 ``PAIR_LIMIT`` to ``IDS``.

Memory port
-----------

Every access is one AXI4 beat of 64 bytes: ``axlen`` is 0, ``axsize`` is 6,
``axburst`` is INCR and ``wlast`` is 1. ``axcache``, ``axprot`` and ``axqos``
come from the request header. The address is the 64-byte aligned line, also for
a 32-byte access. For a 64-byte write ``wstrb`` is the header's byte mask. For a
32-byte write the data flit is placed in the addressed half of ``wdata``, and
``wstrb`` is the byte mask ANDed with the 32 strobes of that half.

AW and its W beat are presented in the same clk_mem cycle. A read's ID is its
response slot and a write's ID is its tracking entry, each 0 to 63. Each
``arid`` and each ``awid`` is used by at most one outstanding transaction, so
responses may come back in any order between IDs. An R or B response whose ID
has no outstanding transaction is taken and ignored. ``axi_rready`` and
``axi_bready`` are high at all times outside mem reset, because a read is
issued only with its response slot reserved.

The latency bound is 12 root cycles. The bench counts root cycles from the root
edge that samples the later copy's last flit of a packet at the request port to
the first root edge at which ``axi_arvalid`` or ``axi_awvalid`` of the merged
request is high. Without contention the counts are these, in both clk_mem
phases and whether the two copies' last flits arrive apart or in one cycle:

============== ===========
Request        Root cycles
============== ===========
read           8 or 9
32-byte write  9 or 10
64-byte write  10 or 11
============== ===========

Registers
---------

Registers are 32 bits wide at word offsets in ``cfg_haddr[11:0]``. Only 32-bit
accesses (``cfg_hsize`` 2) to listed offsets are legal, and any other transfer
addressed to us gets the two-cycle ``ERROR`` response. A write to a read-only
register is ignored with OKAY. Write-only registers and unused bits read as
zero. Every transfer that is not answered with ERROR completes with zero wait
states, reads included.

====== =================== ====== ================== ============================================
Offset Name                Access Reset              Content
====== =================== ====== ================== ============================================
0x000  ``ID``              RO     0xADF10000 +       identification
                                  NPAIRS
0x004  ``CTRL``            RW     0x00000001         [0] interrupt enable
0x008  ``TIMEOUT``         RW     0x00000100         [15:0] twin timeout in units of 64 root
                                                     cycles, any value up to 0xFFFF
0x00C  ``PAIR_LIMIT``      RW     max(1, (512 -      [5:0] pending limit per pair and copy,
                                  SLOT_THRESHOLD     1 to IDS
                                  reset) / (3 x
                                  NPAIRS))
0x010  ``SLOT_THRESHOLD``  RW     30 + 6 x NPAIRS +  [9:0] free-slot threshold of the stalls,
                                  3 x IDS x TURNS    0 to 512
0x014  ``STATUS``          RO     .                  [9:0] free payload slots,
                                                     [16] ``div_sync`` error, cleared by a
                                                     root reset, [17] log overflow
0x018  ``FENCE_LO``        RO     0                  fence state of pairs 0 to 31
0x01C  ``FENCE_HI``        RO     0                  fence state of pairs 32 to 47
0x020  ``FENCE_CLEAR_LO``  WO     .                  a 1 asks for the clear of pairs 0 to 31
0x024  ``FENCE_CLEAR_HI``  WO     .                  the same for pairs 32 to 47
0x028  ``FENCE_FORCE_LO``  WO     .                  a 1 forces the clear of pairs 0 to 31
0x02C  ``FENCE_FORCE_HI``  WO     .                  the same for pairs 32 to 47
0x030  ``LOG_COUNT``       RO     0                  [3:0] records in the log, which holds 8
0x034  ``LOG_POP``         WO     .                  any write removes the oldest record
0x038  ``LOG_CLEAR``       WO     .                  any write empties the log and clears the
                                                     overflow bit
0x040  ``LOG_HEAD0``       RO     .                  oldest record: [5:0] pair, [13:8] id,
                                                     [16] copy, [26:24] kind, [31] valid
0x044  ``LOG_HEAD1``       RO     .                  address [31:0]
0x048  ``LOG_HEAD2``       RO     .                  [7:0] address [39:32], [20:16] word index
0x04C  ``LOG_HEAD3``       RO     .                  copy 0's word
0x050  ``LOG_HEAD4``       RO     .                  copy 1's word
0x060  ``IRQ_STATUS``      RW1C   0                  [0] a record entered the log, [1] a record
                                                     was lost, [2] ``div_sync`` error rose
====== =================== ====== ================== ============================================

``cfg_irq`` is ``CTRL[0]`` AND the OR of ``IRQ_STATUS``, registered. Each
``IRQ_STATUS`` bit is set by every event of its kind: bit 0 by each record
that enters the log, bit 1 by each record that is lost and bit 2 when the
``div_sync`` error rises. An event in the same cycle as a write of one to its
bit wins, so the bit stays set. The overflow bits (``STATUS[17]`` and
``IRQ_STATUS[1]``) are flags, not counts. Records wait in a four-entry queue on
the root side, and a record that finds that queue or the eight-entry log full
is lost.

Divergence records
------------------

A log record names the pair, the ID, a copy, the kind, an address and the first
differing 32-bit word. The kinds are 1 HEADER_MISMATCH, 2 DATA_MISMATCH,
3 TIMEOUT, 4 ID_REUSE, 5 MALFORMED and 6 NO_SLOT. The trailing copy is the one
whose header finds the waiting first copy, and copy 1 when both headers reach
their queue heads in the same cycle.

================= =============================== ===================================
Kind              Copy                            Address
================= =============================== ===================================
HEADER_MISMATCH   the trailing copy               the trailing copy's header
DATA_MISMATCH     the trailing copy               the trailing copy's header
TIMEOUT           the copy whose request waited   the waiting request's header
                  (an open first copy that its
                  twin has claimed times out
                  from its own arrival, and the
                  record names the twin's copy)
ID_REUSE          the copy that reused the ID     the header of its second request
MALFORMED         the copy that sent the packet   the packet's header (bits [63:24]
                                                  as received)
NO_SLOT           the copy whose first-copy flit  that packet's header
                  found no slot
================= =============================== ===================================

The word index is the flit's position in the packet (0 for the header, 1 and 2
for the data flits) times 8 plus the 32-bit word within the flit.
``LOG_HEAD3`` and ``LOG_HEAD4`` hold copy 0's and copy 1's word there. For the
kinds other than HEADER_MISMATCH and DATA_MISMATCH the index and both words are
zero. A pair out of range is recorded with its pair field as received, and no
fence is raised for it. A MALFORMED record is written also for a pair that is
already fenced.

A divergence fences its pair. The fenced pair's waiting first copies are
answered with ``CHECK_ERROR`` on their own links within one sweep of the match
table, and a first copy whose twin is missing is answered within the timeout
plus one sweep. The timeout counts from the request's arrival in units of 64
root cycles, so it fires between ``TIMEOUT`` x 64 and (``TIMEOUT`` + 1) x 64
cycles after it, for every value of ``TIMEOUT`` up to 0xFFFF. One sweep takes 256 cycles, plus 5 cycles for each stored
entry that it visits and 2 more for each entry that it times out, and a pair
fenced during the sweep adds ``IDS`` cycles and 5 for each of its stored
entries. The cycles spent on a stored entry are counted only when its way has
no match read or entry write.

A ``FENCE_CLEAR`` bit is held until every ID of the pair balances between the
copies, and never takes effect while the pair is unbalanced because one copy
ran four requests ahead on an ID under the fence. The pairs are checked in turn,
one per root cycle, so the clear takes effect within ``NPAIRS`` root cycles of
the first cycle in which the pair balances, at the end of a cycle in which it
still balances. Only the pair's own answers that are on their way hold it, not
those of other pairs. At the port, a ``FENCE_LO`` or ``FENCE_HI`` read whose
address phase starts ``NPAIRS`` + 8 root cycles or more after the data phase
of the ``FENCE_CLEAR`` write shows the clear of a pair that balances, since
each register crossing takes up to one clk_cfg cycle.
A ``FENCE_FORCE`` bit clears the fence and its balance at once. Software uses it
only after both tiles of the pair are reset and the mesh holds no request of
the pair. Both have no effect on a pair without a fence.

Where requests meet
-------------------

========================================== ==========================================
Case                                       Outcome
========================================== ==========================================
Headers of one key on both links in one    link 0 is the first copy, link 1 matches
cycle                                      it
Two merged writes to one address           order free: they are issued on different
                                           AW IDs, which AXI does not order, so the
                                           value that memory keeps is free
A merged read and a merged write to one    order free: the read returns the data from
address                                    before or after the write
Two merged reads to one address            order free
Responses of different keys on one         order free
response link
The two copies of a merged response        both links in the same cycles
Second request of a copy on a key that it  both of its requests get CHECK_ERROR,
already owns                               logged as ID_REUSE, and so does the
                                           other copy's twin of the first, in the
                                           same cycle as the second or later
Another request of the pair, whose         merged or CHECK_ERROR, alike on both
trailing header is loaded 1 or 2 root      copies; from 3 cycles on, CHECK_ERROR
cycles after the flit that shows a
divergence (neither waiting in its
queue)
Twin that arrives after its first copy     CHECK_ERROR, no second log record
timed out
First copy that is malformed, or whose     both copies CHECK_ERROR and one
flit finds no slot, after its twin's       ``MALFORMED`` or ``NO_SLOT`` record
header has reached it                      naming the first copy's link; the
                                           twin's later flits are dropped
Header of a pair in the cycle its fence    handled under the fence
clear takes effect
Fence clear or force on a pair without a   no effect
fence
R or B responses for different IDs         any order, matched by ID
========================================== ==========================================

Resets seen at the ports
------------------------

=============== ====================================== ====================================
Reset           During the reset                       After it ends
=============== ====================================== ====================================
``rst_root_n``  request flits ignored, no credit       both links start with full credits;
                pulses, no response flits, stall       request flits are accepted and
                outputs low; outstanding AXI           handled normally (see below);
                transactions complete and their        a merged read or write waits for
                responses are dropped; an issued AW    any old response still owed on its
                and its W beat stay in the output      AXI ID, up to one memory latency
                registers
``rst_mem_n``   AXI valid and ready outputs low;       ``axi_rready`` and ``axi_bready``
                transactions taken on AXI without a    high again; merged requests
                response, and merged requests          released after the reset are issued
                released during the reset, answered    normally
                ``MEMORY_ERROR`` on both links
                without reaching AXI; matching goes
                on
``rst_cfg_n``   registers at reset values, log and     a held transfer ends with the
                ``IRQ_STATUS`` cleared, ``cfg_irq``    two-cycle ERROR; later transfers
                low; traffic runs; a transfer to us    are served normally
                is held with ``cfg_hreadyout`` low
=============== ====================================== ====================================

**Root reset timing.** Take edge A as the first root edge that samples
``rst_root_n`` low and edge B as the first that samples it high. The credit
pulses, response flits and stalls are quiet from the edge after A. A request
flit sampled at the edge after B is accepted and handled normally.

**Mem reset timing.** Take edge A as the clk_mem edge that samples ``rst_mem_n``
low and edge B as the one that samples it high. Every AXI valid and ready
output is low from the clk_mem edge after A, so they can still be high in the
first clk_mem cycle of the reset. ``axi_rready`` and ``axi_bready`` are high
again from the clk_mem edge after B. A merged request whose later copy's last
flit is loaded into its port register at A or later, and more than 28 root
cycles before B, is answered ``MEMORY_ERROR`` to both copies and never reaches
AXI. A request whose last flit arrives within those 28 cycles can wait behind
both ingress queues (16 flits) and the pipeline (12 cycles), so it is either
answered ``MEMORY_ERROR`` or released after the reset and issued normally.
Both outcomes are correct. A request whose last flit arrives after B is issued
normally.

A merged read that was released before A and still waits for AR, in the read
queue or the AR staging register, is answered ``MEMORY_ERROR`` on both links if
it reaches the head of its queue while the root side sees the reset, and is
otherwise issued after B and answered from memory. Both outcomes are correct.
During the reset the read queue drains at up to one read per root cycle, so a
reset that is long against the queue's 16 entries answers all of them
``MEMORY_ERROR``.

**Cfg reset timing.** A transfer whose address phase is sampled while
``rst_cfg_n`` is low, at the pin or at its entry register, is held with
``cfg_hreadyout`` low. Its two-cycle ``ERROR`` starts in the first clk_cfg
cycle after the pin is sampled high, and a held write is not performed. The
entry register takes the pin one clk_cfg edge late, so an address phase sampled
at the first clk_cfg edge after ``rst_cfg_n`` rises gets one wait state
(``cfg_hreadyout`` low, ``cfg_hresp`` OKAY) and then the two-cycle ERROR. The
first address phase that is served is the one sampled at the next edge, one
clk_cfg cycle after the pin rises. ``cfg_irq`` is low from the clk_cfg edge
after the one that first samples ``rst_cfg_n`` low. Divergence records raised
during the reset wait in the four-entry root queue and enter the log after it,
and records beyond those four are lost and set the overflow bits.

The chip's part of the root reset is binding. ``rst_root_n`` stays asserted,
and the tiles send nothing new to this channel, until every earlier request and
response of this channel has been drained from the mesh and discarded. The
router's ends of the four links are reset with it.

The two-cycle ``ERROR`` response drives ``cfg_hresp`` high with
``cfg_hreadyout`` low in its first cycle and high in its second. ``div_sync``
must pulse at least twice while ``rst_mem_n`` and ``rst_cfg_n`` are both
asserted at power-up.
