ADRIFT-REC specification
========================

ADRIFT-REC checks redundant execution at one LPDDR5X channel of the accelerator.
Every tile pair runs the same code on two tiles, copy 0 and copy 1, so each
memory transaction reaches us twice, once on each copy's request link. We hold
the copy that arrives first, compare the second one against it flit by flit, and
release one checked access to memory over AXI4. Read data and write responses go
back to both copies. A transaction whose copies differ is logged, answered with
an error, and never reaches memory. The chip has four of these blocks, one per
channel.

The ports, packet formats and registers are specified in the ADRIFT-REC
interface document. This document covers the design behind them.

Data flow
---------

Each copy's requests arrive on its own 256-bit request link at the west edge.
The ingress hashes the key (pair, ID) of each header to a location in the match
table and looks at that location's valid and owner flags, which live in flops.
An empty location means the header is a first copy, so its flits are written
to the payload buffer and the entry is stored in the match table. A location
owned by the other copy means the header is the twin of a waiting first copy,
so its flits are read against the stored ones and compared.

When the tail of the later copy compares equal, the merged packet goes east on
the release stream. Finished packets of the two links take turns on it, so two
packets can reach AXI in another order than the one in which their tails
compared equal. The gearbox packs two merged flits into one 512-bit beat and
issues it on the AXI4 port. Read data comes back into the response buffer and
leaves on both response links in the same cycle. Write responses take the same
way without data.

A tile uses each of its IDs for one request at a time and reuses it only after
the response, so a key has at most one waiting first copy and the 512 match
locations never need eviction. Every request that arrives is answered exactly
once, on its own copy's link.

Units
-----

=================== ============ ===================================================
Unit                Clock        Contents
=================== ============ ===================================================
``mesh_ingress`` x2 root         port registers, credit return, 8-flit queue, header
                                 decode, key hash
``match_table``     root         2 x 256x64 SRAM (one per way), valid, owner, open,
                                 stored and matched flags in flops, open-entry
                                 registers, timeout sweep
``payload_buffer``  root         8 x 256x64 SRAM as two banks of 256 slots, a free
                                 list per bank
``compare_merge``   root         flit compare, merged packet, divergence records
``pacing``          root         pending counts per pair and copy, fences, balance
                                 table, stall registers
``gearbox``         root and mem 2:1 packing, release queue, 16-entry read queue,
                                 AW, AR and W staging, write tracking, R and B
                                 return
``axi_port``        mem          AXI4 channel registers, per-ID outstanding bits and
                                 drop marks
``response_buffer`` root         2 x 64x256 SRAM, responses to one or both copies
``cfg_regs``        cfg          AHB-Lite subordinate, configuration and status
``divergence_log``  cfg          eight-entry log and interrupt
``clock_reset``     all          root test mux, phase counter, divider clock gates,
                                 reset entry registers
=================== ============ ===================================================

SRAMs, clock gates and the divider cells are used only through their wrappers
(``sram_256x64``, ``sram_64x256``, ``clock_gate``, ``clock_divider``). The
sizing parameter ``NPAIRS`` (16 to 48 accepted, 16 chosen) sets the pacing
state, the stall outputs and the key width. It does not touch the datapath, and
throughput does not depend on it up to 32 pairs (see Throughput). Each copy of a pair has ``IDS`` IDs, which is
512 / ``NPAIRS`` rounded down to a power of two (32, 16 and 8 at 16, 32 and 48
pairs).

Size
----

Trial synthesis at ``NPAIRS`` = 32 gave 98,422 cells, of which 30,169 are
registers. At 16 and 48 pairs it gave 94,746 and 102,154 cells, so the
parameter moves the size by about 4% each way. Most registers sit in the
256-bit queues: the two 8-flit ingress queues, the 16-flit release queue, the
merged-packet store in ``compare_merge`` and the AXI staging. The value within
16 to 48 whose count comes nearest the first estimate of 50,000 cells is 16, so
``NPAIRS`` is 16 and ``IDS`` is 32. The RTL with the gearbox's read queue and
the clock gates of the matching core synthesizes at 16 pairs to 102,793 cells,
of which 30,872 are registers, and that count is the planned size. Without the
core's clock gates it was 105,176 cells, since a gated register loses the
multiplexer that held its value.

Throughput
----------

With 64-byte reads and writes alternating, every four root cycles carry a write
header, two write data flits and a read header on each request link, and a read
header, two read data flits and a write response on each response link. That is
one merged data flit per root cycle, 32 bytes at 1.066 GHz or 34.1 GB/s, which
matches the x32 LPDDR5X-8533 channel. The payload buffer then does one write
and one compare read in every cycle, which is all it has.

The tile pairs run in staggered lockstep with copy 1 behind, so copy 0 leads
every pair and every payload write meets a compare read of the other link. A
write always goes to the bank that the read leaves free, so nothing is lost. The
sustained workload runs this way and must reach 1000 merged data flits per
1000 root cycles.

The rate does not depend on the copy lag, because the pair limit holds the
leading copy back in its mesh (Pacing). The bench's ``test=lockstep_rate`` run
keeps the trailing tile a fixed lag behind the leading one and counts merged
data flits over 16,000 root cycles after 1,500 of warm-up. Release 1.4 gave 1000
per 1000 root cycles at every lag tried, from 4 to 600 cycles at 16 pairs and
from 100 to 600 at 32, and 923 to 990 at 48 pairs over lags of 40 to 600 (``make
repairs-1.4``, run 28). Release 1.3 let the free count fall below the threshold
at some lags and gave 986 to 989 at 32 pairs for lags of 200 to 300 and 813 to
895 at 48 pairs for lags of 130 to 170 and 375 to 500.

The memory side takes one AR per clk_mem cycle, which is one read every second
root cycle, while a write needs three root cycles of the release stream for its
header and two data flits. Reads and writes alternate within each pair, but
the pairs are served in turn, so the release stream can carry a run of one
read from every pair and then a run of writes. With reads held at the head of
the release queue, such runs give five cycles for every four data flits, 800
per 1000 cycles. The gearbox therefore moves each read into a 16-entry read
queue as soon as it reaches the head, and the writes behind it go on. The
queue drains at one read per clk_mem cycle, so a run of one read from each of
up to 32 pairs, arriving one a cycle, needs 16 entries. At more than 32 pairs
a run needs ``NPAIRS`` / 2 entries, and with the 16 entries kept the workload
measured 949 flits per 1000 cycles at 40 pairs and 916 at 48, so the goal of
1000 holds only up to 32 pairs. Reads keep their order on the release stream,
and a later write can reach AXI ahead of an earlier read, which the port
contract leaves free.

When the leading copy differs from pair to pair, both links can carry trailing
flits in the same cycle, and their two compare reads fall in one bank about half
of the time. That happens in about 1/8 of the cycles, and at full load the lost
bank cycle is never made up. One of the two operations per cycle is lost in an
eighth of the cycles, which costs 1/16 of the bandwidth, about 6%.

The mixed-lead bench run measures 878 flits per 1000 cycles at 16 pairs (852
at 32), well below the 940 that bank conflicts alone would leave. Counted by a
probe over 2,000 cycles of the same traffic at 32 pairs, the request links lost 281 cycles to bank conflicts, 89 to a full free-slot
list, which holds both links at once, and 82 to match-way conflicts. The
estimate had left the last two out. Mixed leads are the unusual case, because
the tile pairs run in staggered lockstep, so the loss is stated and not
designed out.

Pipeline and latency
--------------------

The bound is 12 root cycles from the root edge that loads the later copy's last
flit into its west port register to the first root edge at which ``axi_arvalid``
or ``axi_awvalid`` of the merged request is high, without contention. The
interface document gives the bench's measurement.

The stages below are counted from that edge, for a read (header only) and for a
64-byte write whose trailing tail arrives last.

====== ======================================= =========================================
Cycle  Read                                    64-byte write
====== ======================================= =========================================
0      port register                           port register (trailing tail)
1      queue head, hash, flags                 queue head
2      match SRAM read of the entry            match stage, no access
3      payload SRAM read of the stored header  payload SRAM read of the stored tail
4      compare, merged header registered       compare, merged header registered
5      first transit register                  data flit 0 registered
6      second transit register                 data flit 1 registered
7      release queue and gearbox, root side    data flit 1 in the first transit register
8      AXI register if clk_mem rose after 7    data flit 1 in the second transit register
9      AXI register if clk_mem rose after 8    data flit 1 in the gearbox
10, 11 .                                       AW and W in the AXI registers
====== ======================================= =========================================

The clk_mem phase decides whether the AXI register takes the request in cycle 8
or 9. The write is later because the release stream carries one 256-bit flit
per cycle and AW waits for its complete W beat. Reads keep three cycles of
margin and writes one.

Twins whose last flits arrive in the same cycle take as many cycles as twins
whose last flits arrive apart, in both clk_mem phases.

A data flit goes from the queue head straight into the payload stage when the
match stage ahead of it is empty. This matters when the first copy's tail is
the later flit (the first copy had a bubble inside its packet): the trailing
tail waits at its queue head for its twin (rule 5 below), and skipping the
match stage keeps that case at 10 or 11 cycles too. Without the skip it would
take 12 or 13.

The flit-level rules are these.

1. Twins in the same cycle. When both links present headers of one key in the
   same cycle, link 0 is the first copy and link 1 matches it.
2. Open entries. A first copy's entry is open until its last flit is written,
   and its slots collect in the link's open-entry register. A twin header that
   arrives meanwhile takes its slots from that register and follows the slots
   that are written later. The entry is written to the match SRAM once, in the
   first cycle in which its way has no match read.
3. Way conflicts. Each way does one access per cycle (a match read, an entry
   write or a sweep read, in that order of priority). Two match reads in one
   way are served oldest first and the other header waits at its queue head.
4. Bank conflicts. Each payload bank does one access per cycle. Two compare
   reads in one bank are served oldest first, and the other waits one cycle.
5. Twin order. A trailing flit leaves its queue only once its twin has a slot,
   that is once the twin is stored or is being written in this cycle. Bubbles
   inside a packet are legal on either link, so twins can arrive in either
   order even when their headers met in one cycle.

A payload write chooses its bank in the cycle of the write. If a compare read
uses one bank, the write takes the other. If that bank is full, the compare
read waits one cycle and the write goes to the read's bank. With no read in the
cycle the write takes the bank with more free slots, so the banks are kept
level. When two first-copy writes meet, the older takes the emptier bank and
the other the remaining bank, or waits one cycle if the remaining bank is full.
A write finds no slot only when both banks are full.

An entry's slots are freed by its stored length when it closes (tail compared,
divergence, fence drain or timeout). A twin flit beyond that length compares
against nothing and frees nothing, so a length mismatch can neither free
another pair's slot nor leak one.

Memories
--------

=============== =================== ===== ============== ===================================
Memory          Macro               Count Size (um)      Use
=============== =================== ===== ============== ===================================
match table     ``fakeram_256x64``  2     16.72 x 42.0   one way each, 256 sets of 64 bits
payload buffer  ``fakeram_256x64``  8     16.72 x 42.0   two banks of four, 512 slots of 256
                                                         bits
response buffer ``fakeram7_64x256`` 2     33.25 x 46.8   flit 0 and flit 1 of 64 read slots
=============== =================== ===== ============== ===================================

A match entry holds the pair, ID, length and three slot numbers in 40 bits, and
a coarse arrival timestamp in its spare bits. All macros are single-port and clocked by
clk_root, with their pins on the west edge on M4. Their Liberty view is a
single typical view (218 ps clock to output, 50 ps setup and hold), so sign-off
derates them by 10% and every figure that rests on them is an estimate.

A read is issued on AXI only with a response slot reserved, so ``axi_rready``
never has to fall outside reset. Each R beat is written as two halves, one into
each response macro in its own root cycle, and these writes take priority over
response reads.

Pacing
------

Pacing keeps a pending count for each pair and copy, the number of waiting first
copies that copy owns. ``mesh_stall{c}[p]`` is a register fed from both
counts of pair p and the registered free-slot count, and below the threshold
also from the flits queued on copy c's link and the turns. While the free slots are
at least ``SLOT_THRESHOLD``, a copy wants to stall when its count has reached
``PAIR_LIMIT``, and its stall is high when it wants to stall, unless the other
copy wants to stall too and copy c owns fewer first copies than the other, or
as many and is copy 0. In staggered lockstep the trailing copy owns no first
copy and never wants to stall, so the leading copy is stalled on its own count
as in release 1.0.

The reset value of ``PAIR_LIMIT`` shares the slots above the reset threshold
among the pairs at three flits a first copy, max(1, floor((512 -
``SLOT_THRESHOLD``) / (3 x ``NPAIRS``))): 6 at 16 pairs, 2 at 32 and 1 at 48.
In staggered lockstep each leading copy then owns about its limit, so the free
count stays above the threshold. At 48 pairs the floor of one first copy a copy
is more than the share (144 flits of writes against 122 slots), so traffic of
mostly 64-byte writes still goes below the threshold there, while the
alternating workload stays above it. A leading copy at its limit waits in its mesh, its
tile then waits for room in the mesh, and the trailing tile issues each request
its lag after the leading tile did, so the lag is taken up in the tiles and the
merged rate is set by the trailing copy, which is never stalled. Release 1.3
reset ``PAIR_LIMIT`` to ``IDS``, so at 32 and 48 pairs lags of 130 to 300 root
cycles took the free count below the threshold, where the margin and the turns
carry the traffic more slowly (see Throughput).

Both copies of a pair lead when mesh reordering makes each of them deliver
first copies of IDs whose twins the other still holds. Then exactly one copy
goes on, and it is the one that owns fewer first copies, since it holds the
twins of more of the other's. For example, with ``PAIR_LIMIT`` at 4, copy 0
may deliver IDs 0 to 3 while copy 1 delivers IDs 4 to 7. Both counts reach 4
and both copies want to stall. Copy 0 goes on with IDs 4 to 7, which match
copy 1's first copies. Once copy 1's count falls below the limit, copy 1 no
longer wants to stall, so copy 0 is stalled again and copy 1 goes on with IDs
0 to 3. Every request matches.

Above the threshold both copies are never stalled together, and that keeps
every pair moving. A tile waits only for responses, and both copies of a pair get each response
in the same cycle. So when one copy has delivered all that its tile can issue
and waits, the other copy's tile has issued nothing more, every first copy of
the other copy has met its twin, and its count is zero, so it is not stalled.
A copy that goes on therefore always has packets to deliver. Each one either
matches a first copy of the other copy or adds one of its own, and a key has
at most one waiting first copy, so the two counts of a pair add up to at most
``IDS``. Additions stop at that bound at the latest, and from then on every
delivered packet is a twin.

The copy that goes on stalls again once it owns more first copies than the
other (as many, for copy 1), after the stall latency and its K packets. The
two copies can take turns in this way while the mesh keeps delivering new
first copies on both, so a pair whose copies both lead can own up to
``IDS`` first copies in all. In staggered lockstep with one reordered packet,
the trailing copy owns one first copy and the leading copy owns more, so the
trailing copy goes on and the leading copy stays stalled.

Below the threshold a pair without a fence is paced so that it brings no new
first copies, except for the few pairs that hold a turn. Outside a turn, copy c
goes on only while the other copy owns more first copies than its own count
plus its margin, and its count is the lowest it has had since the cycle before
the free count fell below the threshold. The margin is the flits of copy c's
request link that wait in the port register and the ingress queue (0 to 8,
bounded by the credits) plus 5 headers. Of those headers one is sampled at the
edge that raises the stall and K = 2 come after it, and the other two are kept
in hand. So a trailing copy that
delivers twins goes on, and it stops while the leading copy still owns a first
copy for each of its headers that can still arrive, so it never catches up and
never brings a first copy of its own. A copy that owns as many as the other, or
nothing, or has brought a first copy of its own below the threshold, is
stalled. Each pair and copy keeps its lowest count in a register, which
follows the count while the free slots are at least the threshold. A fenced
pair takes no slot and keeps the rule above the threshold, so that its requests
can balance.

That rule leaves some pairs stalled on both copies with first copies waiting:
a pair whose trailing copy stopped at its margin, a pair whose trailing copy
delivered a reordered packet ahead of its twin, and a pair whose copies both
lead. Each holds twins that the other copy needs, so it waits for a turn. Up to
``TURNS`` pairs hold a turn at a time, one for each 16 pairs (one at 16 pairs,
three at 48). While a turn is free, a scan visits one pair per cycle and gives
the turn to the visited pair if it waits. While every turn is held, the scan
stays where it is, so the waiting pairs get their turns in order. In its turn
the copy of the pair that owns fewer first copies goes on, copy 0 on a tie,
and the other copy is stalled. So the copy that holds the twins of more of the
other's first copies delivers them, and when it passes the other copy's count
the other copy goes on, as above the threshold. A pair that drains to none on
both copies is stalled on both.

A turn ends at the first of these events:

- the free count is back at the threshold;
- the pair is fenced and owns no more first copies than when its turn began;
- both stalls of the pair have been high for 4 cycles, with both ingress
  queues empty or no header of the pair counted for 6 cycles, so the pair has
  drained;
- the pair has counted no header for 63 cycles, both queues are empty, and it
  owns no more first copies than when its turn began, so its mesh holds it
  back;
- 256 cycles have passed since the turn began, and the pair owns no more first
  copies than when its turn began.

A turn in which the pair has brought first copies of its own is held past 256
cycles until it owns no more than at the grant, that is until the twins of
what it brought have come, so the slots that the reserve counts for one turn
are free again before the next pair gets the turn. While it is held, a copy of
the pair goes on only at its lowest count since the 256th cycle, so the pair
brings no new first copies and a pair that streams cannot keep its turn. If
both copies have then brought one, both stalls are high and the turn ends by
the drain rule, leaving those few first copies, at most the stall latency and
K packets on each copy. A fenced pair's turn ends once its fence drain has
closed what it brought. Release 1.3 ended every turn
at 256 cycles, and where the mesh held the twins back, each turn left its first
copies in the buffer and the next turn added more, until the free count ran
out. A turn lasts at most 256 cycles plus the time its pair's twins take to
come, the copy lag where the mesh holds nothing back, so a waiting pair gets a
turn within ceil((``NPAIRS`` - 1) / ``TURNS``) x (256 + lag) + ``NPAIRS``
cycles, 9,091 at 16 pairs with a lag of 349 cycles, below the twin timeout at
its reset value (16,384 cycles), and its copy that goes on holds the twins that
the other copy waits for. A turn that the mesh holds back delays the pairs
behind it by as long. A pair that
owns nothing waits for a turn too while the free count is at least the reset
value of ``SLOT_THRESHOLD``, so that a pair cannot wait without end when
``SLOT_THRESHOLD`` is written near 512 and other pairs keep the free count
just below it. In such a turn copy 0 goes on at a tie of none, and the turn
also ends when the pair has owned nothing and counted no header for 15 cycles.

For example, with ``SLOT_THRESHOLD`` at 500, copy 0 of a pair delivers the
64-byte writes with IDs 0 to 4 and the free count falls to 497. Copy 1's mesh
delivers ID 5 first, so copy 0 owns five first copies and copy 1 owns one. Copy
1 is stalled by its margin and copy 0 because it owns more, so the pair waits.
In its turn copy 1 goes on and delivers IDs 0 to 4, which merge. Copy 0 then
owns none, fewer than copy 1, so it goes on with ID 5, and all six requests
merge.

Release 1.0 stalls a copy whenever it wants to stall. There, both copies of a
pair that lead can stay stalled until the twin timeout fences the pair and
logs ``TIMEOUT``, although nothing diverged. Release 1.1 changes only this
rule, as a functional ECO (see Release 1.1 below).

The mesh keeps a promise counted at our port: after the first cycle in which
``mesh_stall{c}[p]`` is high at our output, at most K = 2 more packets of pair
p on copy c arrive while it stays high (the header sampled at the edge that
ends that cycle is one of the K).

The threshold must hold every flit that can still need a slot once the free
count has fallen below it. We count these flits.

=============================================================== ================
Flits that can still need a slot                                Count
=============================================================== ================
accepted and not yet allocated, taken as first copies: 8 per      22
link in the port register and queue (the credits), plus the
match stage register, the payload write register and one cycle
of the registered free count, on two links
arriving before the stall is seen at our port: 2 cycles (free     4
count register, stall register) on two links
rest of a packet whose header came before the stall, 2 data       4
flits per link
K packets of 3 flits from each pair, on its leading copy, or on   6 x ``NPAIRS``
both copies with the same requests for a pair that owns nothing
first copies that the pairs in their turns can bring, up to       3 x ``IDS`` x
every ID of each pair, 3 flits each                               ``TURNS``
=============================================================== ================

So ``SLOT_THRESHOLD`` = 30 + 6 x ``NPAIRS`` + 3 x ``IDS`` x ``TURNS``, which
is 222 at 16 pairs, 318 at 32 and 390 at 48. A copy already stalled at its pair
limit is counted too, because its K packets may still be in the mesh. Every
copy that could bring a first copy is stalled from the same free-count
register, whether it owns first copies or not.

The count rests on these assumptions. Each pair has one leading copy when the
threshold is crossed, and the trailing copy's packets arrive after their twins,
as in staggered lockstep. The mesh keeps its K promise at our port. A packet has
at most three flits. A turn that brought first copies is held until their twins
have come, so the turns never hold more than one turn's count each. Two
remainders are not counted: the hold compares first copies, not slots, so a turn
can end with writes in place of reads that its pair owned at the grant, two
flits more for each, and a held turn that ends with both stalls high leaves the
first copies of the stall latency and K packets on each copy.

Beyond these assumptions no stall rule can keep a slot for every first copy,
because the mesh may deliver more first copies than the buffer holds without
breaking its promise. Pairs whose copies both lead outside a turn can bring K
packets on each copy, 6 flits a pair more than the count, and at 48 pairs the K
packets on both copies of every pair come to 576 flits, more than the 512
slots. A mesh may also hold back the twins of every pair until just short of
the twin timeout while it delivers the other copy's packets. A pair then goes on
only by taking first copies up to all of its IDs, and all pairs together can
own 3 x ``IDS`` x ``NPAIRS`` flits of first copies (1,536 at 16 pairs), three
times the buffer. The reserve keeps room for ``TURNS`` such pairs at a time, in
their turns, and the other pairs wait for a turn, with their twins held back
in the mesh.

If the buffer runs out, the first copy that finds no slot fences its pair and
is consumed with an error, so the ingress never blocks on the buffer. That pair
need not be the one whose copies both led.

The largest copy lag that the buffer holds at full rate follows from the slot
lifetime. In staggered lockstep the leading link brings one first-copy flit per
cycle, and a slot stays taken from its payload write until one cycle after its
twin's tail compares, which is about the lag plus 3 cycles. The buffer holds
that without stalls while 512 minus the lag minus 3 is at least the threshold.
The pair limit also bounds the lag. At full rate a link brings half a packet per
cycle, so with A active pairs sharing it each pair owns lag / (2 A) entries, and
the lag in the buffer reaches 2 x ``PAIR_LIMIT`` x A before the pair limit stalls
the leading copy.

========== ===== ====== ================ ============ ============== ===========================
``NPAIRS`` IDS   TURNS  SLOT_THRESHOLD   PAIR_LIMIT   Lag by slots   Lag by pair limit, all
                                                      (root cycles)  pairs active (root cycles)
========== ===== ====== ================ ============ ============== ===========================
16         32    1      222              6            287            192
32         16    2      318              2            191            128
48         8     3      390              1            119            96
========== ===== ====== ================ ============ ============== ===========================

At the reset values the pair limit comes first with every pair active, so the
free count stays above the threshold. A larger lag does not lower the rate,
because the leading copy waits at its limit in its mesh and its tile waits for
room there, so the tiles' lag shrinks to what the limit allows. The reset values of
``SLOT_THRESHOLD`` and ``PAIR_LIMIT`` are the table's values for the
synthesized ``NPAIRS``.

Divergence and fences
---------------------

These are divergences, with the kind code that the log records:

=========================== ==== =====================================================
Divergence                  Kind Detected when
=========================== ==== =====================================================
``HEADER_MISMATCH``         1    a trailing header differs from its stored twin
``DATA_MISMATCH``           2    a trailing data flit differs from its stored twin
``TIMEOUT``                 3    a first copy has waited longer than ``TIMEOUT``
``ID_REUSE``                4    a copy sends a header on a key that it already owns
``MALFORMED``               5    bad opcode, pair, ID, length or alignment, or a flit
                                 count that does not match the length
``NO_SLOT``                 6    a first-copy flit finds both payload banks full
=========================== ==== =====================================================

Nothing of a divergent transaction reaches AXI. Each copy's request for the key
is answered with ``CHECK_ERROR`` once that request has arrived, the log records
pair, ID, copy, kind, address and the first differing 32-bit word, and the pair
is fenced.

The header decision treats the pair as fenced from the cycle after the
divergence is found, while its record is still on the way to the fence
register, and a header that shows an ID reuse or a malformed header fences its
pair for the other link's header in the same cycle. So a request that belongs
to the divergence cannot merge, for example the waiting first copy of a reused
ID, whose twin is answered with ``CHECK_ERROR`` whenever it arrives. The
header decision sees divergences at the payload stage, at the compare stage,
in the record's fence raise, at the close port and in the sweep. A header
loaded into its port register at edge e is decided in the cycle after it, and
a flit loaded at edge e is compared in cycle e + 3, whose raise the decision
sees from cycle e + 4. So another request of the pair can still merge when its
trailing header is loaded one or two root cycles after the flit that shows a
data or header mismatch, and from three cycles on it gets ``CHECK_ERROR``.

A fenced pair's waiting entries drain. Each is answered with an error on its
own copy's link, its slots are freed and its owner's pending count falls. New
requests of a fenced pair open no entry and are answered with ``CHECK_ERROR``
without matching. So a fenced pair owns no waiting first copy once the drain
has passed, and pacing does not stall it. The mesh and the tiles are expected
to stop the pair's traffic while software handles the fence.

Pacing keeps the balance of the answers given under the fence, that is for
each ID how many more answers one copy has had than the other. The drained
entries count, and so does every new request. An ID balances again when the
other copy catches up. A copy that gets four answers more than the other on
one ID marks the pair unbalanced, because the balance holds at most three.
An answer to a request whose ID is out of range is counted under the ID as
received, so its pair then clears only by force.

Software asks for a fence clear through ``FENCE_CLEAR``. The clear takes effect
at the end of the first cycle in which every ID of the pair balances between the
copies, that is when no ID of the pair holds a balance, the pair is not
unbalanced and no answer of the pair is decided and not yet counted. The pairs
are checked in turn, one per root cycle, so the clear takes effect within
``NPAIRS`` root cycles of the first cycle in which the pair balances, whatever
the answers of other pairs wait for. Each source of answers compares its pair
with the checked one: the match table's headers, error stage, closes and sweep
in the same cycle, and the two error queues and answer registers against the
pair checked in the next cycle, through a register. A header classified in that cycle still sees the fence. A clear
asked for while the pair is balanced takes effect within ``NPAIRS`` root
cycles. Because the balance
is kept per ID, the next request of each copy on every ID is the twin of the
other copy's, and a late request cannot fence the pair again.

The balances of all fenced pairs share one table of 16 entries in ``pacing``,
one entry for each pair and ID that does not balance. An answer that finds the
table full marks its pair unbalanced, so a pair with more than 16 such IDs, or
a fence that meets the entries of other fenced pairs in a full table, can only
be cleared by force. A marked pair keeps its entries, and takes entries for its
later answers, until it is forced.

The requested clear is meant for a pair whose tiles software has stopped at the
same point of their program. A pair whose leading copy has run four requests
ahead on an ID under the fence is unbalanced and can only be cleared by force.
``FENCE_FORCE`` clears the fence, the pair's balance entries and the unbalanced
mark at once. The pending counts need no clear, since the drain has emptied
them. It is
for software after both tiles of the pair have been reset and the mesh holds
no request of the pair. A request that arrives after a forced clear is simply a
new first copy.

Timeouts
--------

Each stored match entry carries a coarse arrival timestamp in units of 64 root
cycles. The stamp and the coarse time are 17 bits wide, one more than
``TIMEOUT``, so an entry's age never wraps within the timeout's range. At
``TIMEOUT`` 0xFFFF an entry times out once its age exceeds 65,535 units, and
the age would wrap only at 131,072 units. The sweep keeps one pointer per way. A location without a stored entry
is passed in one cycle, both ways stepping together. A stored entry is picked
and its location registered in one cycle, read at that registered location in
a later cycle in which its way has no match read or entry write, checked over
three more cycles and closed if its twin is overdue. The flags are checked
again when it is read, so an entry that a header claimed meanwhile is passed
over. Reading from the registered location keeps the pick's logic out of the
SRAM address path. A timed-out entry also reads its
stored header for the log record's address, which takes two more cycles. At
full rate each way is free in about half of the cycles.

The sweep acts only on an entry whose stored flag is set, and it checks the
flags again in the cycle it acts. So it never times out an entry that a twin
header has claimed, nor an open entry whose SRAM location still holds an
older, closed entry. An open entry is timed from its own open-entry register.
An open entry that times out is answered at once, and its later flits are
dropped.

When a pair is fenced, the sweep leaves its pointers and walks the pair's IDs,
one per cycle, closing each stored entry of the pair in the same way. An open
entry of a fenced pair is closed when its last flit has a slot.

Clocking
--------

========== =========================== ======== ========================================
Clock      Source                      Period   Notes
========== =========================== ======== ========================================
clk_root   port, mid-north             0.938 ns primary
clk_mem    divide-by-2 of clk_root     1.876 ns rising edges on clk_root's
clk_cfg    divide-by-4 of clk_root     3.752 ns rising edges on clk_mem's, aligned by
                                                ``div_sync``
scan_clk   port, south                 10 ns    shift mode only
========== =========================== ======== ========================================

One test mux at the root selects clk_root or scan_clk, and one tree carries
that clock. The divided clocks are made by clock gating on that tree. A two-bit
phase counter, an ordinary clk_root register, enables two clock gates: one
passes every second root pulse for clk_mem and one every fourth for clk_cfg.
The generated clocks are defined on the gate outputs, so every divided sink
trails the root sinks by one clock gate (45 to 75 ps at SS), and scan shift
uses the same trees.

The phase counter has no reset. It loads its phase from ``div_sync`` while
``rst_mem_n`` and ``rst_cfg_n``, sampled on clk_root, are both asserted, and the
chip gives at least two pulses in that window. Once loaded, the root edge that
samples a ``div_sync`` pulse is a rising edge of clk_cfg and of clk_mem. Later
a pulse that disagrees with the counter is ignored and sets
``div_sync_error``, so a divided clock never gets a short pulse and a root
reset alone never stops the divided clocks.

The insertion budget at SS is below. A register with an enable hangs below one
more clock gate, and a divided sink also below its divider gate. A register
behind a gate that the flow delays for a crossing (see below) has one more
clock buffer of 15 to 25 ps, which the budget leaves out. The tree as built is
shorter than budgeted, and the last column gives the arrivals measured in run
07.

================ ======== ======== ============ ========== ============ ===== ================
Clock            Test mux Tree     Divider gate Clock gate Total        Limit Run 07, SS
================ ======== ======== ============ ========== ============ ===== ================
clk_root         45 ps    260 ps   none         40 ps      345 ps       350   285.2 to 323.8
clk_mem, clk_cfg 45 ps    260 ps   45 to 75 ps  40 ps      390 to 420   420   283.4 to 349.0
================ ======== ======== ============ ========== ============ ===== ================

The divided clocks have no margin at the slow end of the divider gate, so the
divider gates sit at the trunk, close to the test mux. To meet the budget the
test mux, clock buffers and gates are SLVT and the trunk from
mid-north is our own. Each crossing group is kept compact, so the arrival
difference at its registers is the divider gate's offset plus a small local
spread, at most 80 ps. The root to mem and mem to root registers sit in the
east band beside ``axi_port``, and configuration passes through root registers
beside ``cfg_regs``.

A clock gate whose enable is launched by the other clock is a capture point of
its crossing too, and the tree builder hangs every gate 80 to 110 ps above its
registers at SS. The release queue and the read queue therefore load their
entries from root-side state only, the record hand-off to the log looks at a
root copy of the cfg reset, and the W staging and W channel registers are
gated in four slices of 128 bits. Once the tree is built, the flow puts a clock
buffer in front of each remaining gate whose enable arrives too late after its
clock at SS, which moves the gate and its registers 15 to 25 ps later. A gate
on a divided clock may lag by 55 ps, which leaves 25 ps of the limit for routed
wires and margin, and a gate on clk_root by 70 ps, because a delayed root gate
makes its registers the latest root sinks and the root insertion limit is
tight.

Clock gating
------------

Every wide register group with one enable is clocked through a ``clock_gate``
wrapper, because ASAP7 has no enable flop and a recirculating multiplexer on
each bit costs area and clock power at 1.066 GHz. A group is gated when it has
at least 12 bits, and a storage array written one entry at a time gets one gate
per entry. The block has 296 gates, 234 of them in the matching core.

=================== ===== =============== =====================================
Unit                Gates Gated registers Groups
=================== ===== =============== =====================================
``mesh_ingress`` x2 8     2,256           six queue entries, two head buffers
``match_table``     12    1,453           open, waiting and closing entries,
                                          sweep registers, bank flags
``compare_merge``   60    5,650           lane stores, lane addresses, event
                                          queue entries, error outputs
``payload_buffer``  8     240             free-slot queue entries
``response_buffer`` 138   1,873           read slots, write entries, error
                                          entries, pick registers
=================== ===== =============== =====================================

Every gate enable comes from root registers through a decoder or a few gates,
so it settles well before the gate's clock edge. Where the exact load
condition is late (it passes the payload read and compare, the ingress grant or
the way arbiter), the gate takes an earlier condition that covers it, built
from registers only, and the register keeps its enable multiplexer. An
assertion next to each such gate checks that the gate condition holds whenever
the register loads. The ingress queue entries keep their multiplexer too,
because without it every bit of the port register would reach its entry with no
logic in between and need hold buffers in the crowded west band.

Registers that capture a crossing stay ungated, as the review's row A2
requires: the read and write completion bits and the outstanding masks in
``response_buffer``, and the AXI AR and AW registers, which capture the
root-side staging. The AXI W data registers are the exception, gated in four
slices, and the flow keeps their gates within the crossing limit. No gated group has a reset, since each is read only
under a valid bit, pointer or count that is reset and ungated. Every gate's
test enable is ``scan_en``, so scan shift clocks every register, and in capture
each gate follows its functional enable.

Resets
------

Each domain has its own reset, ``rst_root_n``, ``rst_mem_n`` and ``rst_cfg_n``,
active low and synchronous to its clock. Each is registered at entry and used
as a synchronous reset, so every register is a scan register. No port accepts
a transfer while the logic behind it is in reset.

What each reset shows at the ports, cycle by cycle, is specified in the
interface document.

**Root reset alone.** The chip keeps ``rst_root_n`` asserted, and the tiles send
nothing new to this channel, until every earlier request and response of the
channel has been drained from the mesh and discarded. The router's ends of the
four links are reset with it. The root domain clears the match flags, open
entries, free lists, pending counts, fences, marks, release queue, error queues
and response slots. The clk_mem side is not reset. Its per-ID outstanding bits
stay, every outstanding ID gets a drop mark, and the AXI responses of those
transactions are taken and dropped. AW and its W beat enter the clk_mem output
registers in the same clk_mem cycle, and a root reset does not clear those
registers, so an issued write always completes with its data. A new request
whose AXI ID still carries a drop mark waits in the release queue until the old
response has been dropped, which can take up to one memory latency.

**Mem reset alone.** The controller is reset together with ``rst_mem_n``, so
every AXI transaction in flight ends. The root side sees the reset through the
entry register and one more root register. A packet that leaves the compare
stage while the root side sees the reset is marked, and a packet at the head of
the release queue or the read queue while it is marked, or while the root side
sees the reset, is given its response slot or write entry as a memory error
without being staged. So both queues keep draining and matching goes on. A request taken into
the AXI channel registers that has no response yet is answered from its slot
or entry in the same way. Packets released after the root side has seen the
reset end are staged and issued normally, and a packet that was held up in the
ingress queues near the end of the reset can be one of them.

**Cfg reset alone.** The configuration registers return to their reset values,
the log and ``IRQ_STATUS`` are emptied and ``cfg_irq`` falls. Traffic keeps
running, and the root copies of the configuration follow the reset values
within a few root cycles. Fences live in the root domain and stay. Divergence
records raised during the reset wait in the four-entry root queue and enter the
log after it. The AHB subordinate watches the ``rst_cfg_n`` pin as well as its
entry register, so that a transfer that starts in the first reset cycle cannot
complete while the registers are being reset.

Floorplan
---------

The block sits in a row between the mesh edge and the memory controller, so it
is a 1.4:1 rectangle with west and east as the short edges. The mesh links and
stall outputs are on the west edge, AXI4 on the east edge, AHB-Lite and
clk_root at mid-north and scan on the south edge.

Utilization counts standard cells and macros over the core, as the placer and
sign-off do. The core was sized so that the frozen RTL's synthesized cells and
the 10,134 um2 of the twelve macros, 27,171 um2 together, fill 54% of it at
1.4:1, rounded up to whole rows and sites. The die adds a 1.08 um margin on
each side.

==================================== =============================
Item                                 Value
==================================== =============================
macro area                           10,134 um2
utilization at start                 54%
core outline (1.4:1)                 265.734 x 189.810 um
core area                            50,439 um2
die outline                          267.894 x 191.970 um
density over placeable area, after   65% or less
global placement
==================================== =============================

The outline was fixed at the first RTL freeze (the RTL of commit cf9a8ac) and
is set in the block's flow settings, so a later netlist change moves
utilization, not the outline. The RTL was frozen again at commit 71d75ce, after
``NPAIRS`` went to 16 and the matching core was gated, and its netlist fills
52.0% of the same core. A later RTL change needs a reason from a report, a
review or a failing test.

Every release's synthesized netlist must fill 51% to 56% of the frozen core,
and the floorplan check holds it there, with the core of the flow settings and
of the placed design equal to the frozen outline. The upper end keeps the
density after global placement under its 65% limit. In run 09 the scan flops,
taps and repair buffers made the placed cells 1.21 times the netlist's, 19,443
um2 on 34,385 um2 of placeable area, so a netlist of more than 56.7% would
place above 65%. The lower end lies three points under the 54% at which the
outline was sized, and a netlist below it needs a new outline.

.. code-block:: text

    north  [match]  [P P]  clock, cfg, log  [P P]   [resp 0]   |
    mesh   ingress,        compare_merge and the two          AXI
    ports  pacing,         east-west buses (central channel) gearbox
    west   [match]  [P P]  scan logic       [P P]   [resp 1]   |  east
    south

The match macros stand in the west band beside the ingress with their pins
facing west. The payload macros form a north row and a south row of two facing
pairs each, so each pair shares one pin channel, and the channel between the
rows carries the compare datapath. The gap in the north row under the mid-north
pins holds ``clock_reset``, ``cfg_regs`` and the log. The response macros stand
in the north-east and south-east corners with their pins facing west, and the
AXI registers and gearbox take a band along the east edge. Request data crosses
the core once west to east and response data once east to west, each with two
transit registers. Keep-outs are sized from each macro's pins and hold buffers,
and the pin edges keep 10 um free of macros for the port registers.

The flow stitches the scan registers into 80 chains (``scan_in`` and
``scan_out`` are 80 bits wide) by location after the first global placement.
Each chain stays within one clock domain and holds at most 400 registers.

Signals route on M1 to M7. M8 and M9 carry the power mesh, whose M9 straps are
the block's supply pins, and straps on M5 to M7 take it down to the M1 and M2
rails and the macros' M4 power pins.

===== ============== ============ =========
Layer Direction      Width (um)   Pitch (um)
===== ============== ============ =========
M1/M2 rails          0.018        0.54
M5    vertical       0.12         5.4
M6    horizontal     0.288        5.4
M7    vertical       0.544        10.8
M8    horizontal     1.6          10.8
M9    vertical       1.6          10.8
===== ============== ============ =========

The pitch gives a pair of straps, one for VDD and one for VSS. The first routed
grid, at twice these pitches above M4, dropped 3.3% on VDD, so every pitch
was halved. The IR drop limit of 2.5% per rail is checked at the workload's
power with 4 mW added for every SRAM, which overstates the SRAMs a little.

Release 1.1
-----------

Release 1.1 is release 1.0 with the pacing rule of the Pacing section, made as
a functional ECO on the routed database of release 1.0.1 (the release run of
release 1.0, whose layout equals release 1.0's). The RTL, constraints
and flow of release 1.0 stay as they are, so ``make`` still builds release
1.0. The change to the RTL and the bench is one patch,
``eco/pacing_both_lead.patch``, which ``make eco-1.1`` applies to a copy of
the sources in ``build/adrift_rec_eco/source``. That copy is synthesized as
the reference for equivalence, and its bench is the one that sign-off runs.

In the netlist the change is 17 gates for each pair, 272 in all, placed beside
the pair's two stall registers. They are a compare of the two 6-bit pending
counts (count 0 greater than count 1, as the carry of a chain of majority gates
from the registers' inverted outputs) and a NAND and an AND in front of each
stall register:

=================== ======================================================
Stall register      Next state
=================== ======================================================
``mesh_stall0[p]``  wish0 AND NOT (wish1 AND NOT (count0 > count1))
``mesh_stall1[p]``  wish1 AND NOT (wish0 AND (count0 > count1))
=================== ======================================================

Here wish0 and wish1 are the next states of release 1.0, which stay in the
netlist unchanged. No register is added, so the clock tree and the scan chains
are those of release 1.0. The ECO script (``flow/lib/eco_release.tcl`` with the
block's edits in ``flow/adrift_rec/eco_both_lead.tcl``) adds the gates,
takes fill out only where a new gate lands, legalizes the new gates with every
other cell locked, routes the touched nets again and fills the gaps. Its
sign-off configuration, ``signoff/adrift_rec_eco.toml``, holds the ports, pins,
outline, clock tree and placement of release 1.0.1's final layout frozen.

Release 1.2
-----------

Release 1.2 is release 1.1 with five repairs, each at its cause:

======================================= ============================================
Defect of release 1.1                   Repair
======================================= ============================================
``TIMEOUT`` 0xFFFF never fires, since a stamps and coarse time of 17 bits (Timeouts)
16-bit age cannot exceed it
a twin decided within three cycles of   the header decision fences the pair from the
an ID reuse merges with the reusing     cycle after a divergence (Divergence and
copy's own first copy                   fences)
at 48 pairs, copies that own nothing    every copy stalls below the threshold, the
when the free count crosses the         one that owns fewer only while its count
threshold bring more than the reserve   stays at its lowest
a pair whose copies both lead takes     the same stall rule
turns below the threshold and empties
the reserve
a fence clear waits for other pairs'    the clear waits only for the pair's own
answers                                 answers (Divergence and fences)
======================================= ============================================

The repairs add registers (the wider stamps, the lowest count of each pair and
copy, and the busy register of the error queues), so release 1.2 is a new
layout, not an ECO. It is built from a copy of release 1.1's patched sources
with ``release_1_2/defect_repairs.patch`` on top, in
``build/adrift_rec_1_2``, with release 1.0.1's block settings and outline and
the pin table of release 1.0.1's floorplan. The patch also carries the bench's
five directed runs (``test=timeout_max``, ``test=reuse_twin``,
``test=reserve_idle_lead``, ``test=reserve_both_lead`` and
``test=clear_bound``), a run of sustained traffic below the threshold
(``test=reserve_stream``), and the runs ``test=reserve_overtake`` and
``test=reserve_wait``. The sign-off bench keeps its twelve runs, so make runs
the directed ones at 16 and 48 pairs, and on release 1.1's RTL, where each run
that shows a defect must fail. A 48-pair run takes a copy of the RTL whose top
has 48 pairs. Its sign-off configuration, ``signoff/adrift_rec_1_2.toml``, has
release 1.0.1's limits and holds the ports, pins, pin order and outline of
release 1.0.1's layout frozen.

Release 1.2's stall rule stalls both copies of a pair below the threshold when
neither owns fewer at its lowest count, so such a pair waits until other pairs
raise the free count or the twin timeout fences it, and a trailing copy that
catches up while its leading copy is held back brings first copies that its
reserve of 30 + 6 x ``NPAIRS`` does not count. Release 1.3 repairs that. The
three stall rules tried against those cases on release 1.2's RTL are patches in
``release_1_2/attempts``, and ``make reserve-attempts`` runs the reserve runs
on each with the bench's watch of the stall rule turned off
(``+stall_rule_watch=0``).

Release 1.3
-----------

Release 1.3 is release 1.2 with the stall rule below the threshold and the
reserve of the Pacing section: the margin, the turns of waiting pairs and the
reset value of ``SLOT_THRESHOLD``, 30 + 6 x ``NPAIRS`` + 3 x ``IDS`` x
``TURNS`` (222 at 16 pairs, from 126). The rule adds registers (the turns and
the scan), and the margin reads the flit count of each ingress queue, so
release 1.3 is a new layout. It is built from a copy of release 1.2's sources
with ``release_1_3/stall_turn.patch`` on top, in ``build/adrift_rec_1_3``,
with release 1.2's block settings, outline and pin table, and its sign-off
configuration, ``signoff/adrift_rec_1_3.toml``, has release 1.0.1's limits and
holds the ports, pins, pin order and outline of release 1.0.1's layout frozen.

The patch also carries the bench's runs of the rule: ``test=hold_both`` (a
pair whose copies each own a first copy that the other needs, under a
threshold of 500) and ``test=lockstep_reorder`` (staggered lockstep of every
pair, the leading copy's mesh reordering, with ``+lockstep_mix=1`` the leading
copy drawn per pair and both meshes reordering, and ``+seed=N``), and the
bench's watch of the new rule. ``make repairs-1.3`` runs these, the reserve
runs and release 1.2's directed runs on release 1.3's RTL at 16 and 48 pairs,
and ``make repairs-on-1.2`` runs the same bench on release 1.2's RTL, where
``hold_both``, ``reserve_overtake``, ``reserve_wait`` and the listed seeds of
``lockstep_reorder`` must fail.

Release 1.4
-----------

Release 1.4 is release 1.3 with three repairs. The reset value of
``PAIR_LIMIT`` shares the slots above the threshold among the pairs (6 at 16
pairs, 2 at 32 and 1 at 48, from ``IDS``), so that staggered lockstep stays
above the threshold at every lag. A turn in which its pair brought first copies
of its own is held past 256 cycles until their twins have come, so that turns
cannot stack first copies that the reserve does not count (Pacing). A first
copy whose twin header had already reached it and that turns out malformed, or
finds no slot for a later flit, is logged for its own copy with ``MALFORMED``
or ``NO_SLOT``. Release 1.3 handed the fault to the twin's compare lane, which
logged it under the twin's copy, as ``HEADER_MISMATCH`` where the twin's header
came in the same or the next cycle.

The repairs add registers (a saturating turn age and a copy field in the
compare lanes), so release 1.4 is a new layout. It is built from a copy of
release 1.3's sources with ``release_1_4/repairs.patch`` on top, in
``build/adrift_rec_1_4``, with release 1.2's block settings, outline and pin
table, and its sign-off configuration, ``signoff/adrift_rec_1_4.toml``, has
release 1.0.1's limits and holds the ports, pins, pin order and outline of
release 1.0.1's layout frozen.

The patch also carries the bench's runs of the three defects:
``test=lockstep_rate`` (staggered lockstep at a fixed lag, ``+lag=N``, measured
over 16,000 root cycles after 1,500 of warm-up), ``test=turn_bound`` (pairs
whose turns bring first copies while the mesh holds their twins back for 6,000
cycles) and ``test=malformed_twin`` (a malformed write whose twin header comes
in the same cycle or up to three cycles later, and the cases around it).
``make repairs-1.4`` runs these, the reserve runs and the earlier releases'
directed runs on release 1.4's RTL at 16, 32 and 48 pairs, and ``make
repairs-on-1.3`` runs the new runs on release 1.3's RTL, where each must fail.

Releases 2.0 and 2.1 carry release 1.1's RTL and so still have the five
defects that release 1.2 repairs.

Speed grade 9600
----------------

The controller's next speed bin, x32 LPDDR5X-9600, runs its command clock at
1.2 GHz and moves 38.4 GB/s, and the chip takes a faster checker into the same
slot. Speed grade 9600 is release 1.1 rebuilt for that clock. It keeps release
1.1's function, its cycle behaviour at every port, its outline, its pins and
their order, and only the clocks and the implementation change. ``make
grade-9600`` builds it in ``build/adrift_rec_9600`` from a copy of release
1.1's patched sources, with the constraints in ``grade_9600/constraints`` and
the block settings in ``flow/adrift_rec_9600``, and ``make signoff-9600``
signs it off with ``signoff/adrift_rec_9600.toml``. The targets in this
section are the specification's targets for the grade. Where they differ from
the sections above, they hold for the grade only.

Only the period of clk_root is new. The divided clocks keep their ratios, so
clk_mem and clk_cfg run at 2 and 4 times it, and scan_clk stays at 10 ns.
Setup uncertainty is 3% of each period, rounded up to 0.1 ps as in release 1.1
(3% of 0.938 ns is 28.14 ps, taken as 28.2 ps, and 3% of 0.833 ns is 24.99 ps,
taken as 25 ps). Hold uncertainty stays 8 ps on every clock, and scan_clk keeps
its 300 ps of setup uncertainty.

========== ============ ============ ==================== ====================
Clock      Period, 1.1  Period, 9600 Setup uncertainty,   Setup uncertainty,
                                     1.1                  9600
========== ============ ============ ==================== ====================
clk_root   0.938 ns     0.833 ns     28.2 ps              25 ps
clk_mem    1.876 ns     1.666 ns     56.3 ps              50 ps
clk_cfg    3.752 ns     3.332 ns     112.6 ps             100 ps
scan_clk   10 ns        10 ns        300 ps               300 ps
========== ============ ============ ==================== ====================

The port delays are the neighbours' own timing from their data sheets (the
router, the memory controller, the AHB-Lite fabric and the chip clock
controller). They do not get shorter with our period, so the grade keeps
release 1.1's figures in ps, and the block's own share of the cycle shrinks
instead. That share is the period of the clock that the port is timed on,
minus the port delay, minus that clock's setup uncertainty. For the AHB-Lite
port it is 3,332 - 2,060 - 100 = 1,172 ps. The mesh links, ``div_sync``, the
resets and the test ports are timed on clk_root, AXI4 on clk_mem and AHB-Lite
on clk_cfg. Release 1.1 gave the other ports 40% of the period, 375.2 ps, and
the grade keeps 375 ps rather than 40% of 0.833 ns, for the same reason
(review row G1).

============= ========= =========== ================= =================
Interface     Clock     Port delay  Block's share,    Block's share,
                                    1.1               9600
============= ========= =========== ================= =================
mesh links    clk_root  375 ps      534.8 ps          433 ps
AXI4          clk_mem   845 ps      974.7 ps          771 ps
AHB-Lite      clk_cfg   2,060 ps    1,579.4 ps        1,172 ps
``div_sync``  clk_root  470 ps      439.8 ps          338 ps
other ports   clk_root  375 ps      534.6 ps          433 ps
scan shift    scan_clk  3.0 ns      6.7 ns            6.7 ns
============= ========= =========== ================= =================

The entry registers of ``rst_mem_n`` and ``rst_cfg_n`` capture on their own
clock. The tightest launch is the root edge one root period before a divided
edge, and the capture carries the divided clock's uncertainty, so these two
inputs get 833 - 375 - 50 = 408 ps and 833 - 375 - 100 = 358 ps.

The other targets keep their figures. The clock limits stay absolute because
the controller's port timing assumes them. The IR analysis scales the 4 mW
per active SRAM with the clock, 4 x 0.938 / 0.833 = 4.5 mW. Throughput and
latency stay the same in root cycles, so they scale in time: 32 bytes per root
cycle at 1.2 GHz is 38.4 GB/s, which matches the x32 LPDDR5X-9600 channel
(9.6 GT/s x 4 bytes), and 12 x 0.833 ns = 10.0 ns.

=============================== ============================ ============================
Target                          Release 1.1                  Grade 9600
=============================== ============================ ============================
scan shift port delays          3.0 ns                       3.0 ns
skew within each domain         80 ps                        80 ps
insertion, clk_root / divided   350 / 420 ps                 350 / 420 ps
crossing arrival difference     80 ps at SS and FF           80 ps at SS and FF
SLVT share                      32% of cells                 32% of cells
static IR drop per rail         2.5%, 4 mW per active SRAM   2.5%, 4.5 mW per active SRAM
sustained workload              1000 merged flits per 1000   1000 merged flits per 1000
                                root cycles, 34.1 GB/s       root cycles, 38.4 GB/s
latency bound                   12 root cycles, 11.3 ns      12 root cycles, 10.0 ns
copy lag held, 16 pairs         383 root cycles, 359 ns      383 root cycles, 319 ns
``TIMEOUT`` unit                64 root cycles, 60.0 ns      64 root cycles, 53.3 ns
outline                         die 267.894 x 191.970 um     the same, with the same pins
                                                             and pin order
cycle behaviour at the ports    the bench                    release 1.1's bench,
                                                             unchanged
workload power at TT            126.73 mW                    144.03 mW (run 15-E)
=============================== ============================ ============================

The outline, pins and pin order are held by the sign-off command's frozen
check, whose start is release 1.0.1's final layout (the layout that release
1.1's ECO kept). The cycle behaviour is shown by the released bench with
release 1.1's patch, which runs on the grade's RTL and netlists without a
change. The workload power is reported in the run records beside release
1.1's 126.73 mW and split into what the faster clock adds and what the
threshold-voltage mix adds: 144.03 mW in run 15-E, of which the clock adds
15.61 mW and the grade's netlist and threshold-voltage mix 1.69 mW.

**Figures counted in root cycles.** The buffer's reserve, the twin timeout and
the response slots count root cycles, so at the grade's clock each covers 11%
less time (0.833 / 0.938 = 0.888). The tiles' stagger and the memory latency
are set in time, so the chip must check its stagger and its ``TIMEOUT``
setting against the figures in ns below (review row G2). The lag by slots is
512 - 3 - ``SLOT_THRESHOLD`` root cycles, and the lag by pair limit
2 x ``PAIR_LIMIT`` x ``NPAIRS`` with all pairs active (Pacing), with release
1.1's reset values of ``SLOT_THRESHOLD`` (30 + 6 x ``NPAIRS``) and
``PAIR_LIMIT`` (``IDS``).

============================================ ============ ============ ============
Figure                                       Root cycles  At 0.938 ns  At 0.833 ns
============================================ ============ ============ ============
copy lag by slots, 16 pairs                  383          359.3 ns     319.0 ns
copy lag by slots, 32 pairs                  287          269.2 ns     239.1 ns
copy lag by slots, 48 pairs                  191          179.2 ns     159.1 ns
copy lag by pair limit, 16 or 32 pairs       1,024        960.5 ns     853.0 ns
copy lag by pair limit, 48 pairs             768          720.4 ns     639.7 ns
``TIMEOUT`` unit                             64           60.0 ns      53.3 ns
``TIMEOUT`` at its reset value of 256 units  16,384       15.37 us     13.65 us
64 read slots, alternating reads and writes  256          240.1 ns     213.2 ns
64 read slots, reads only                    192          180.1 ns     159.9 ns
============================================ ============ ============ ============

For example, a stagger of 340 ns is 363 root cycles at 0.938 ns, within the
383 that the buffer holds at 16 pairs. At 0.833 ns it is 408 cycles, which
leaves 512 - 408 - 3 = 101 free slots against a threshold of 126, so every
leading copy is stalled and the throughput falls. A ``TIMEOUT`` setting fires
11% sooner in the same way. To keep release 1.1's reset-value timeout of
15.37 us, the chip writes 289 (0x121), since 256 x 0.938 / 0.833 = 288.3.

A read holds its response slot from the cycle it is staged for AR until its
last response flit leaves. With 64-byte reads and writes alternating, one read
is merged every four root cycles, so 64 slots cover 64 x 4 = 256 cycles from
staging to the response. With reads alone, the response links carry one read
(header and two data flits) every three cycles, which gives 192 cycles. If the
controller's read latency and the response's return take longer, reads wait
for a slot and the throughput falls.

Note that the released bench sets the copy lag and the memory latency in
cycles, not in ns, so it cannot see a stagger or a latency that is fixed in
time. This is a listed weak point of the grade.

**Latency.** The bound stays 12 root cycles, now 10.0 ns, so the safety case's
fault-detection time is shorter in ns by the same 11%. The 64-byte write whose
twins' last flits arrive in the same cycle has a directed run, ``make
latency-9600``, on the grade's RTL and final netlist. It sends 120 writes, 108
of them with the last flits in one cycle (nine flit timings, either copy first,
at each of the four root edges of a clk_cfg cycle) and 12 with the last flits
apart for reference. It passes when every write keeps the interface document's
counts and both clk_mem phases are measured. On the RTL and netlist of run 14
it measured 10 cycles with the last flits on a clk_mem edge and 11 between
edges. Any retiming for the grade must keep this run passing, and its review
must work this case through (review row G3).

Release 2.1
-----------

Release 2.1 is speed grade 9600 with its standard-cell power recovered. It
keeps release 2.0's function, its cycle behaviour at every port, its clocks
and limits, and release 1.0.1's outline, pins and pin order, on a new base
layout that also carries spare cells for later metal-only fixes. ``make
grade-9600-lp`` builds it in ``build/adrift_rec_9600_lp`` from a copy of
release 2.0's sources, with release 2.0's constraints, the block settings in
``flow/adrift_rec_9600_lp`` and any change of its own as a patch in
``grade_9600_lp/``, and ``make signoff-9600-lp`` signs it off with
``signoff/adrift_rec_9600_lp.toml``. The targets below are the
specification's targets for the release and hold for it only.

The aim is the power of the standard cells, the sign-off command's
``power_mw`` less its ``macro_power_mw``. The SRAM figures rest on a
typical-only view that draws its clock energy whether the SRAM is enabled or
not, and the limits give each SRAM a fixed 4.5 mW, so no change of the design
moves them. Release 2.0 draws 49.1 mW in its standard cells (run 16), and the
target is 15% below that. Totals are compared at the same 4.5 mW per SRAM,
at which release 1.1 reads 132.73 mW, because 6.0 mW of the rise from
release 1.1 to release 2.0 is only the larger figure per SRAM in the limits
(review row P3).

==================================== ============================ ============================
Target                               Release 2.0 (run 16)         Release 2.1
==================================== ============================ ============================
standard-cell power, workload, TT    49.1 mW                      at most 41.8 mW
total power, workload, TT            144.03 mW                    reported beside release
                                                                  1.1's 132.73 mW, the SRAM
                                                                  part an estimate
timing, clock, port, SLVT and IR     met                          the grade's limits, met
outline, pins, pin order             release 1.0.1's              the same, held by the
                                                                  sign-off command's frozen
                                                                  check
cycle behaviour at the ports         locked bench, directed       the same runs, unchanged,
                                     same-cycle write run         on RTL and netlist
spare cells                          none                         about 1% of the placed
                                                                  standard cells, on a grid
==================================== ============================ ============================

Where the power goes is measured in run 18 from run 16's instance table. Of
the 49.1 mW, 21.2 mW are in the registers, 11.9 mW of it the clock inputs of
8,189 registers on free clocks, 10.1 mW in the clock tree, 6.7 mW in
rebuffers added by placement, and 7.4 mW in the logic of the units. Leakage
is 0.27 mW. The recovery therefore gates registers that hold, and leaves the
link, compare and response-link data registers alone, which load in 97% of
the workload's cycles.

**Clock gates.** A register whose load condition is already in the RTL gets
its gate from synthesis, which reads a run of the workload on the release's
sources and places a gate on each set of eight or more bits that share an
enable. A register already behind a gate of the RTL gets no second one. Every
such gate is proved by the sign-off command's equivalence checks, and the RTL
stays as it is. A new gate's enable is the load condition or the domain's
registered reset or any other write to the bank (review row P1). Registers
that capture a crossing stay on free clocks, as before.

**RTL gates.** Where a bank holds but its load condition is spread over
several writes, the release's patch gates it in groups from registers. The
match table's valid flags and owner flags share 32 gates, one for each way and
16 locations, opened in reset and by any flag write to the group. The
free-slot bitmap has 32 gates, one for each bank and 16 slots, opened in
reset, by the scanner's current group and by the three freeing writes. The
pending counts have 8 gates, one for each copy and four pairs, opened in reset
and by a superset of their updates built from registers (a header at either
queue head, an aborted open entry and a sweep close of the copy), since the
exact update passes the ingress grant. The divergence record in compare_merge
has one gate, opened in reset and while the record queue has an entry. These
73 gates and synthesis's 82 bring the block to 451 gates. Every new gate's
enable holds the domain's registered reset, unlike the gates of the clock
gating section above, whose groups have no reset. Assertions beside each bank
check that the gate is open whenever the bank's value would change and that
the reset clears the bank.

**Spare cells.** The base layout carries 1,200 spare cells, about 1% of its
placed standard cells, in 120 clusters of one inverter, NAND2, NOR2, AOI22,
OAI22, XOR2, AO22 (the library has no two-input multiplexer), buffer, scan
flip-flop and tie-low cell, on a grid of 16.6 x 15.8 um over the core clear of
the SRAMs and their keep-outs. Inputs are tied low, outputs are open, and the
flip-flops are kept out of the scan chains and clocked behind the divergence
record's gate, which is closed in normal operation, because a flip-flop with
no clock fails the constraint checks. Each cell is named
``spare_<type>_<column>_<row>``.

**Resets.** A reset-alone run of each domain in mid-traffic, ``make
reset-alone-9600-lp``, runs beside the directed latency run on the RTL and
the netlist. During a clk_mem reset it asserts every AXI valid low, and in the
first cycle after each reset it asserts full credit counts on the response
links and the configuration registers at their reset values. The four-state
start-up check runs on both as well.

Protocol model results
----------------------

The matching, pacing and fence rules were model-checked in Murphi before the
RTL, with two models that ``make model`` compiles and runs (rumur, with its C
built at -O2 -mcx16). Both models are sized to finish within five minutes.

=========================== ======================================= ================
Model                       Checks                                  Result
=========================== ======================================= ================
protocol (message level)    deadlock, loss, duplication, answer     no error,
                            order, slot and credit overflow,        19,500,481 states
                            exactly-once answers, pending counts    in 159 s (eight
                            and their sum per pair, both copies of  threads)
                            a pair never stalled together above
                            the threshold, at most one turn, a
                            turn under a fence only while its pair
                            owes, a pair in its turn with a copy
                            going on until the turn is held
protocol with the release   the same, expected to deadlock          deadlock after
1.2 rule below the                                                  1,921,020 states
threshold (run by ``make``                                          in 95 s (one
``model-release-1.2``)                                              thread)
protocol with the release   the same except the stall check,        deadlock (C6) after
1.0 rule (run by ``make``   expected to deadlock                    109,441 states in
``model-release-1.0``)                                              1 s
pipeline (cycle by cycle)   one access per bank and way per cycle,  no error,
                            twin order, open entries, length        1,740,552 states
                            mismatch, slot leaks and double frees,  in 125 s
                            sweep on stale entries, exactly-once
                            answers, drain within 12 cycles
=========================== ======================================= ================

The protocol model has two pairs, both copies, a mesh that reorders each
copy's packets, request credits, response links, a slot pool of four (smaller
than the demand) and the stalls with K counted at our port. Both tiles of a
pair run the same program in order and reuse an ID only after its answer. Pair
0 has three IDs and a pair limit of 1, so each copy can lead on its own IDs
(copy 0 on ID 0 while copy 1 leads on ID 1). The mesh holds two packets per pair
and copy, and a stalled copy's packets stay in it once K have arrived. The
constant ``FEWER_GOES_ON_RULE`` selects the stall rule above the threshold of
release 1.1 (true, used by ``make model``) or release 1.0 (false), and
``LOW_RULE_RELEASE`` the rule below it: 14, the rule of the Pacing section
(used by ``make model``), 13, release 1.3's, 12, release 1.2's, or 11, the
plain rule of releases 1.0 and 1.1. Below the threshold the model's stall follows the counts in the
same step, so its margin is K plus the headers in the copy's ingress queue. It
has one turn, which any waiting pair may take while it is free, since the scan
is not modelled. The turn ends at the threshold, at a fence once its pair owes
nothing, or when both copies of its pair are stalled. Otherwise it may end at
any time once a packet of its pair has been delivered in it, which stands for
the bounds of 63 and 256 cycles, but only while the pair owns no more first
copies than at the grant. A turn whose pair owes at that point is held, and a
copy of the pair then goes on only at its lowest count since. Without a delivery
a turn may end only when no copy that goes on has a packet of the pair in the
mesh, and such a pair is not granted again until another rule fires, so that
grants and ends cannot cycle and hide a deadlock. Seven covers require every
branch of the rule to be reached, the held turn among them. A run has either no fault or one
injected fault: a corrupted copy, an ID reused while waiting, or a twin timeout.
Without a fault there is no timeout, so a pair that is stuck shows as a
deadlock. Software may ask for a clear at any time, and may force one once the
pair has nothing outstanding.

Under release 1.2's rule the model deadlocks with both copies of pair 0
stalled below the threshold, each owning the first copy whose twin the other
holds (copy 0 owns ID 0 and holds ID 1, copy 1 owns ID 1 and holds ID 0), which
is the case of ``test=hold_both``. With the grant of the turn taken out of the
new rule by hand, the model deadlocks after 132,561 states, so the check sees a
missing turn.

As in the hardware, the pending counts hold only waiting first copies. Under a
fence a waiting entry leaves its owner's count when it drains, and the
balances of the fenced pair are kept apart from the counts. The model keeps a
balance of one answer per ID and marks the pair unbalanced when a copy gets two
answers ahead, where the hardware allows three ahead. A forced clear finds the
counts at zero, and the model checks that no entry is still waiting then.

To fit the time the model leaves out the resets, memory errors, AXI IDs and
malformed packets. Pair 0 issues four requests per copy (IDs 0, 1, 2 and then 0
again), so only ID 0 is reused. Pair 1 is background traffic of one read per
copy on one ID without faults, K is 1, a request link holds two flits, and the
threshold is two of four slots rather than the derived value, so that
``NO_SLOT`` is reached. The model also leaves out the turn of a pair that owns
nothing, which needs the free count at the reset threshold, the scan order and
the cycle bounds, and the pair limit's reset value, since its pair limit is 1.
With two background reads the run of release 1.3's rule passed 40.8 million
states without an error but did not finish within five minutes. The run of
release 1.4's rule takes 159 of its 300 seconds on eight threads, and did not
finish within them on four threads beside other work. In a run without
faults the ``TIMEOUT`` fence of release 1.0 is not modelled, and its deadlock
is reported instead.

The pipeline model has both links, the queue, match, payload and compare
stages, the flags, open-entry registers, match SRAM, two payload banks of two
slots, the sweep with its stored flag, and link bubbles on both links. Faults
are a length mismatch, a corrupted data flit, a sweep timeout and an open-entry
timeout. It leaves out pacing (the protocol model has it), fence clears, the
release stream and the east side. Its two keys hash into one way, packets have
at most two flits, and way ties go to link 0 rather than to the older header.

The models settled these decisions, which the sections above state:

- The fence keeps a balance of answers per ID apart from the pending counts,
  and a copy that runs too far ahead on an ID marks the pair unbalanced, which
  then needs a forced clear.
- A first copy with no slot is consumed with an error and fences its pair.
- Of two copies of a pair that both want to stall, one goes on (release 1.1),
  since release 1.0's stall on the own count alone deadlocks (C6).
- Below the threshold a pair stalled on both copies gets a turn (release 1.3),
  since release 1.2's rule deadlocks there (C7).
- A turn whose pair owes first copies at its time limit is held, without new
  first copies, until they are repaid or both copies stall (release 1.4). The
  model counts no slots against the reserve, so it cannot show what release
  1.3's turns left in the buffer. It shows that the held turn deadlocks
  nothing and lets no turn outlive a fence drain.
- The sweep selects and acts only on stored entries and rechecks the flags.
- A compare read waits one cycle when the write's other bank is full.
- With rule 5, a trailing flit reaches the payload stage at least one cycle
  after its twin was written, so a compare never needs the payload write
  register. The pipeline model asserts this, and the RTL has no such bypass.

Each rejected rule was checked by changing the model, and the counterexample
became a bench case.

=== ========= ================================================ ==================
#   Model     Counterexample of the rejected rule              Bench run
=== ========= ================================================ ==================
C1  protocol  Fence cleared when both copies have equal        ``test=fence``
              counts: a ``NO_SLOT`` fence while copy 0 leads
              on ID 0 and copy 1 on ID 1 clears at once, and
              marks remain in an open pair.
C2  protocol  Ingress that waits for a slot instead of         ``test=pacing``
              consuming the packet: both queue heads are
              first copies without a slot and their twins
              wait behind them, a deadlock.
C3  pipeline  Trailing data flit released without rule 5: the  ``test=bubbles``
              first copy on link 1 holds back its data flit,
              the trailing copy on link 0 sends header and
              data, and the compare read runs before the twin
              has a slot.
C4  pipeline  Write that finds no slot when the read's bank    ``test=pacing``
              has one: two leads on different links, one bank
              full, and a healthy first copy is fenced.
C5  pipeline  Sweep that selects by the valid flag alone:      ``test=divergence``
              it reads the location of an open entry and
              times it out on stale SRAM contents.
C6  protocol  Stall on the own count alone (release 1.0):      ``test=pacing``
              copy 0 leads on ID 0 and copy 1 on ID 1, each
              is stalled at the pair limit of 1 and spends
              its K packet on ID 2, which matches. Each then
              holds the twin that the other waits for, and
              no rule can fire.                                (both-lead cases,
                                                               release 1.1)
C7  protocol  Release 1.2's rule below the threshold: copy 1   ``test=hold_both``
              delivers ID 1 and, as its K packet, ID 2, copy
              0 delivers ID 0 and the free count falls below
              the threshold with the counts at 1 and 1. Copy 0
              is above its lowest count and copy 1 loses the
              tie, so both stall, each holding the twin that
              the other waits for.
=== ========= ================================================ ==================
