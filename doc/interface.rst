ADRIFT-REC interface
====================

This document specifies what ADRIFT-REC shows at its ports and registers:
the mesh request and response links on the west edge, the AXI4 manager port on
the east edge, the AHB-Lite registers and the clock, reset and test pins. A
testbench can be written from it alone. ``NPAIRS`` is the top parameter (32 by
default, 16 to 48 legal) and ``IDS`` is 512 / ``NPAIRS`` rounded down to a power
of two (32, 16 and 8 at 16, 32 and 48 pairs).

Ports
-----

Every mesh output and ``mesh_stall`` is driven from a clk_root register, every
AXI output from a clk_mem register, and every AHB output from a clk_cfg
register. Copy c is 0 or 1.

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
``scan_in``, ``scan_out``      in,  32         scan_clk  chains stitched by the flow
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
[3:0]        opcode     9 READ_DATA, 10 WRITE_RESP
[9:4]        pair       from the request
[15:10]      id         from the request
[17:16]      len        data flits that follow: the request's len for a read
                        with status OKAY, otherwise 0
[19:18]      status     0 OKAY, 1 MEMORY_ERROR, 2 CHECK_ERROR
[255:20]     zero
============ ========== ====================================================

A read answered OKAY is followed by its data flits in the same order as a write
packet's. For a 32-byte read the one data flit is the addressed half of the
512-bit beat.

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
flit. A flit of it is sent only when both links hold a credit.

Pacing
------

``mesh_stall{c}[p]`` asks the mesh to hold back new packets of pair p on copy c.
It is high when copy c owns ``PAIR_LIMIT`` or more waiting first copies of pair
p, or when it owns at least one and the free payload slots are fewer than
``SLOT_THRESHOLD``. It is a register that follows the pending count in one
cycle. The mesh must keep this promise, counted at our port: after the first
cycle in which ``mesh_stall{c}[p]`` is high at our output, at most K = 2 more
packet headers of pair p on copy c arrive while it stays high. Packets already
under way finish. A copy is never stalled for twins that it owes.

If the mesh breaks the promise and a first copy finds no slot, its pair is
fenced and the packet is answered with ``CHECK_ERROR``, so the request links
never stop for lack of a slot.

Memory port
-----------

Every access is one AXI4 beat of 64 bytes: ``axlen`` is 0, ``axsize`` is 6,
``axburst`` is INCR and ``wlast`` is 1. ``axcache``, ``axprot`` and ``axqos``
come from the request header. The address is the 64-byte aligned line, also for
a 32-byte access. For a 64-byte write ``wstrb`` is the header's byte mask. For a
32-byte write the data flit is placed in the addressed half of ``wdata``, and
``wstrb`` is the byte mask ANDed with the 32 strobes of that half.

AW and its W beat are presented in the same clk_mem cycle. The block chooses the
IDs. Each ``arid`` and each ``awid`` is used by at most one outstanding
transaction, so responses may come back in any order between IDs. An R or B
response whose ID has no outstanding transaction is taken and ignored.
``axi_rready`` and ``axi_bready`` are high at all times outside mem reset,
because a read is issued only with its response slot reserved.

The latency bound is 12 root cycles. The bench counts root cycles from the root
edge that samples the later copy's last flit of a packet at the request port to
the first root edge at which ``axi_arvalid`` or ``axi_awvalid`` of the merged
request is high. The bound holds without contention in both clk_mem phases. A
read takes 8 or 9 cycles and a write 10 or 11.

Registers
---------

Registers are 32 bits wide at word offsets in ``cfg_haddr[11:0]``. Only 32-bit
accesses (``cfg_hsize`` 2) to listed offsets are legal, and any other transfer
addressed to us gets the two-cycle ``ERROR`` response. A write to a read-only
register is ignored with OKAY. Every transfer that is not answered with ERROR
completes with zero wait states.

====== =================== ====== ================== ============================================
Offset Name                Access Reset              Content
====== =================== ====== ================== ============================================
0x000  ``ID``              RO     0xADF10000 +       identification
                                  NPAIRS
0x004  ``CTRL``            RW     0x00000001         [0] interrupt enable
0x008  ``TIMEOUT``         RW     0x00000100         [15:0] twin timeout in units of 64 root
                                                     cycles
0x00C  ``PAIR_LIMIT``      RW     IDS                [5:0] pending limit per pair and copy,
                                                     1 to IDS
0x010  ``SLOT_THRESHOLD``  RW     30 + 6 x NPAIRS    [9:0] free-slot threshold of the stalls
0x014  ``STATUS``          RO     .                  [9:0] free payload slots,
                                                     [16] ``div_sync`` error, [17] log overflow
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
0x060  ``IRQ_STATUS``      RW1C   0                  [0] a record entered the log, [1] overflow,
                                                     [2] ``div_sync`` error
====== =================== ====== ================== ============================================

``cfg_irq`` is ``CTRL[0]`` AND the OR of ``IRQ_STATUS``, registered. The log
kinds are 1 HEADER_MISMATCH, 2 DATA_MISMATCH, 3 TIMEOUT, 4 ID_REUSE,
5 MALFORMED and 6 NO_SLOT. The word index is the data flit number times 8 plus
the 32-bit word within the flit, 0 for kinds without data, and the two words
are zero where a copy has none. Records wait in a four-entry queue on the root
side, and any beyond that or beyond the eight log entries set the overflow bit.

A ``FENCE_CLEAR`` bit takes effect at the end of the first cycle in which every
ID of the pair balances between the copies, and not while the pair is
unbalanced because one copy ran two requests ahead on an ID under the fence.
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
Two merged writes to one address           AXI issue order is release order (the order
                                           in which their later tails compared
                                           equal); the two carry different AW IDs
A read and a write to one address from     order free
different pairs, or from one pair on
different IDs
Two merged reads to one address            order free; each copy gets its own pair's
                                           data
Error and merged responses on one          order free between different keys
response link
The two copies of a merged response        both links in the same cycles
Second request of a copy on a key that it  both of its requests get CHECK_ERROR,
already owns                               logged as ID_REUSE
Twin that arrives after its first copy     CHECK_ERROR, no second log record
timed out
Header of a pair in the cycle its fence    handled under the fence
clear takes effect
Fence clear or force on a pair without a   no effect
fence
R or B responses for different IDs         any order, matched by ID
========================================== ==========================================

Resets seen at the ports
------------------------

=============== ====================================== ====================================
Reset           During the reset                       First cycle after it ends
=============== ====================================== ====================================
``rst_root_n``  request flits ignored, no credit       both links start with full credits,
                pulses, no response flits, stall       and a request flit is accepted and
                outputs low; outstanding AXI           handled normally; a merged request
                transactions complete and their        waits for any old response still
                responses are dropped; an issued AW    owed on its AXI ID
                and its W beat stay in the output
                registers
``rst_mem_n``   every AXI valid and ready output low;  ``axi_rready`` and ``axi_bready``
                transactions in flight and merged      high; a request released once the
                requests released in the meantime are  root side has seen the reset end is
                answered MEMORY_ERROR to both copies   issued normally
``rst_cfg_n``   registers at reset values, log and     a pending transfer ends with the
                interrupt cleared, ``cfg_irq`` low;    two-cycle ERROR; later transfers
                traffic runs; an address phase to us   are served normally
                during the reset (or in the cycle
                before) is held with
                ``cfg_hreadyout`` low
=============== ====================================== ====================================

The chip's part of the root reset is binding. ``rst_root_n`` stays asserted,
and the tiles send nothing new to this channel, until every earlier request and
response of this channel has been drained from the mesh and discarded. The
router's ends of the four links are reset with it.

The two-cycle ``ERROR`` response drives ``cfg_hresp`` high with
``cfg_hreadyout`` low in its first cycle and high in its second. ``div_sync``
must pulse at least twice while ``rst_mem_n`` and ``rst_cfg_n`` are both
asserted at power-up.
