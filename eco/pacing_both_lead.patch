Release 1.1: when both copies of a pair want to stall, the copy that owns
fewer first copies goes on, so the two are never stalled together.

The bench gains the both-lead cases (run alone as test=both_lead, and at the
end of test=pacing). The reference model needs no change, since it judges
answers and releases, not stalls.

diff -ruN a/rtl/pacing.sv b/rtl/pacing.sv
--- a/rtl/pacing.sv
+++ b/rtl/pacing.sv
@@ -1,6 +1,6 @@
 // Per-pair pacing: pending counts, stall registers and fence state.
 // Each copy of a pair counts the first copies it owns that still wait for a twin,
-// and its stall bit is a register computed from that count and the free-slot count.
+// and its stall bit is a register computed from both counts of the pair and the free-slot count.
 // A fence rises with every divergence record of its pair, and a requested clear
 // waits until both copies have been answered equally often on every ID.
 module pacing
@@ -65,35 +65,55 @@
   end
 
   // stall registers
-  logic slots_low;
+  // When both copies of a pair would stall, the copy that owns fewer first
+  // copies goes on, copy 0 on a tie. Each copy may hold the twins that the
+  // other waits for, so the two are never stalled together.
+  logic              slots_low;
+  logic [NPAIRS-1:0] wants_stall0;
+  logic [NPAIRS-1:0] wants_stall1;
 
   assign slots_low = free_total < cfg_slot_threshold;
 
+  always_comb begin
+    for (int p = 0; p < NPAIRS; p++) begin
+      wants_stall0[p] = pending0[p] >= cfg_pair_limit || (pending0[p] != 6'd0 && slots_low);
+      wants_stall1[p] = pending1[p] >= cfg_pair_limit || (pending1[p] != 6'd0 && slots_low);
+    end
+  end
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       mesh_stall0 <= '0;
       mesh_stall1 <= '0;
     end else begin
       for (int p = 0; p < NPAIRS; p++) begin
-        mesh_stall0[p] <= pending0[p] >= cfg_pair_limit || (pending0[p] != 6'd0 && slots_low);
-        mesh_stall1[p] <= pending1[p] >= cfg_pair_limit || (pending1[p] != 6'd0 && slots_low);
+        mesh_stall0[p] <= wants_stall0[p] && (!wants_stall1[p] || pending0[p] > pending1[p]);
+        mesh_stall1[p] <= wants_stall1[p] && (!wants_stall0[p] || pending1[p] >= pending0[p]);
       end
     end
   end
 
   // The stall bits must follow the pending-count registers by exactly one register.
   stall_follows_pending0 : assert property (@(posedge clk) disable iff (!rst_n)
-    !$past(rst_n) || mesh_stall0 == $past(stall_of(pending0, cfg_pair_limit, free_total < cfg_slot_threshold)));
+    !$past(rst_n) || mesh_stall0 == $past(stall_of(pending0, pending1, 1'b0, cfg_pair_limit, free_total < cfg_slot_threshold)));
   stall_follows_pending1 : assert property (@(posedge clk) disable iff (!rst_n)
-    !$past(rst_n) || mesh_stall1 == $past(stall_of(pending1, cfg_pair_limit, free_total < cfg_slot_threshold)));
+    !$past(rst_n) || mesh_stall1 == $past(stall_of(pending1, pending0, 1'b1, cfg_pair_limit, free_total < cfg_slot_threshold)));
+  stalls_never_together : assert property (@(posedge clk) disable iff (!rst_n)
+    (mesh_stall0 & mesh_stall1) == '0);
 
   function automatic logic [NPAIRS-1:0] stall_of(
     input logic [NPAIRS-1:0][5:0] counts,
+    input logic [NPAIRS-1:0][5:0] other_counts,
+    input logic                   wins_tie,
     input logic [5:0]             limit,
     input logic                   low
   );
+    logic wants;
+    logic other_wants;
     for (int p = 0; p < NPAIRS; p++) begin
-      stall_of[p] = counts[p] >= limit || (counts[p] != 6'd0 && low);
+      wants = counts[p] >= limit || (counts[p] != 6'd0 && low);
+      other_wants = other_counts[p] >= limit || (other_counts[p] != 6'd0 && low);
+      stall_of[p] = wants && (!other_wants || counts[p] > other_counts[p] || (wins_tie && counts[p] == other_counts[p]));
     end
   endfunction
 
diff -ruN a/tb/adrift_rec_tb.sv b/tb/adrift_rec_tb.sv
--- a/tb/adrift_rec_tb.sv
+++ b/tb/adrift_rec_tb.sv
@@ -65,6 +65,24 @@
   // pairs active at once in the random test
   localparam int RANDOM_PAIRS = 16;
 
+  // Both-lead run. A twin timeout of 8 units fires 512 to 576 cycles after a first copy arrives, far
+  // beyond the 200 or so cycles that a case needs, so a stall that holds both copies is seen as a
+  // fence. Each case waits for the timeout and one sweep before it gives up.
+  localparam int BOTH_LEAD_TIMEOUT = 8;
+  localparam int BOTH_LEAD_WAIT = (BOTH_LEAD_TIMEOUT + 1) * 64 + SWEEP_CYCLES + 100;
+  localparam int LIMIT_PAIR = 3;
+  localparam int SLOTS_PAIR = NPAIRS / 2 + 3;
+  localparam int LIMIT_GROUP = 4;
+  localparam int SLOTS_GROUP = IDS / 2;
+  localparam int BOTH_LEAD_OFFSET = 12;
+  localparam int BOTH_LEAD_GAP = 40;
+
+  // Reordered-packet case: copy 0 leads by five requests before the slots run low. Each step of its
+  // set-up has this many cycles to show.
+  localparam int REORDER_PAIR = NPAIRS - 2;
+  localparam int REORDER_LEAD = 5;
+  localparam int REORDER_SETUP_WAIT = 100;
+
   // sustained workload: link cycles of stimulus, and the measuring window after the start-up
   localparam int STREAM_CYCLES = 4096;
   localparam int WINDOW_DELAY = 1000;
@@ -338,6 +356,7 @@
   bit random_pair_order = 0;
   bit stall_seen [2][NPAIRS];
   int stall_budget [2][NPAIRS];
+  int stall_allowance = STALL_K;
   longint stall_rise [2][NPAIRS];
   int stall_rises [2][NPAIRS];
   transaction open_requests [2][64][64][$];
@@ -579,7 +598,7 @@
         last_owned[copy][pair] = cycle;
       end
       if (stall && !stall_seen[copy][pair]) begin
-        stall_budget[copy][pair] = STALL_K;
+        stall_budget[copy][pair] = stall_allowance;
         stall_rise[copy][pair] = cycle;
         stall_rises[copy][pair]++;
       end
@@ -595,6 +614,188 @@
 
   bit check_owed_stall = 1;
 
+  // Pacing watch of the both-lead run, on the bench's own counts. A count moves when the credit of a
+  // header shows that it left its queue, or when a first copy is answered. The credit pulse comes out
+  // on the edge that moves the design's count, and the stall register follows one edge later.
+  localparam int STALL_FOLLOW = 1;
+
+  // With the other copy wanting no stall, a count may pass the level in force by the headers loaded on
+  // the two edges before the stall shows, and by the K that the mesh may send after it.
+  localparam int LEAD_ALLOWANCE = LIMIT_STALL_DELAY - 1 + STALL_K;
+
+  bit pacing_watch = 0;
+  bit watch_slots_low = 0;
+  bit watch_slots_settling = 0;
+  int watch_limit = IDS;
+  longint stall_due_at [2][NPAIRS];
+  longint stall_free_at [2][NPAIRS];
+  int lead_base [2][NPAIRS];
+  int solo_peak [2][NPAIRS];
+  int both_peak [2][NPAIRS];
+  int sum_peak [NPAIRS];
+  bit pacing_reported [4][2][NPAIRS];
+  bit irq_reported = 0;
+
+  // reordered-packet case
+  bit reorder_watch = 0;
+  int reorder_pair = 0;
+  longint reorder_even_at = -1;
+  bit reorder_setup_seen = 0;
+  bit reorder_reported = 0;
+
+  function automatic int stall_level();
+    return watch_slots_low ? 1 : watch_limit;
+  endfunction
+
+  function automatic bit wants_stall(int count, bit slots_low);
+    return count >= watch_limit || (count != 0 && slots_low);
+  endfunction
+
+  // When both copies want to stall, the one that owns fewer first copies goes on, copy 0 on a tie.
+  function automatic bit expected_stall(int copy, int count, int other_count, bit slots_low);
+    if (!wants_stall(count, slots_low)) begin
+      return 0;
+    end
+    if (!wants_stall(other_count, slots_low)) begin
+      return 1;
+    end
+    return count > other_count || (count == other_count && copy == 1);
+  endfunction
+
+  function automatic void start_pacing_watch(int limit, bit slots_low);
+    watch_limit = limit;
+    watch_slots_low = slots_low;
+    watch_slots_settling = 0;
+    irq_reported = 0;
+    for (int pair = 0; pair < NPAIRS; pair++) begin
+      sum_peak[pair] = 0;
+      for (int copy = 0; copy < 2; copy++) begin
+        stall_due_at[copy][pair] = cycle;
+        stall_free_at[copy][pair] = cycle;
+        lead_base[copy][pair] = stall_level();
+        solo_peak[copy][pair] = 0;
+        both_peak[copy][pair] = 0;
+        for (int kind = 0; kind < 4; kind++) begin
+          pacing_reported[kind][copy][pair] = 0;
+        end
+      end
+    end
+    pacing_watch = 1;
+  endfunction
+
+  // A new SLOT_THRESHOLD is in force, and a count already above the new level is where its bound starts.
+  function automatic void settle_pacing_watch();
+    watch_slots_settling = 0;
+    for (int pair = 0; pair < NPAIRS; pair++) begin
+      for (int copy = 0; copy < 2; copy++) begin
+        lead_base[copy][pair] = owned_count[copy][pair] > stall_level() ? owned_count[copy][pair] : stall_level();
+      end
+    end
+  endfunction
+
+  function automatic void watch_pacing();
+    if (cfg_irq === 1'b1 && !irq_reported) begin
+      fail("cfg_irq rose in the both-lead run");
+      irq_reported = 1;
+    end
+    for (int pair = 0; pair < NPAIRS; pair++) begin
+      int sum;
+      sum = owned_count[0][pair] + owned_count[1][pair];
+      if (sum > sum_peak[pair]) begin
+        sum_peak[pair] = sum;
+        if (sum > IDS) begin
+          fail($sformatf("pair %0d: copies own %0d and %0d waiting first copies, more than the %0d keys", pair,
+                         owned_count[0][pair], owned_count[1][pair], IDS));
+        end
+      end
+      if (mesh_stall[0][pair] === 1'b1 && mesh_stall[1][pair] === 1'b1 && !pacing_reported[3][0][pair]) begin
+        fail($sformatf("mesh_stall0[%0d] and mesh_stall1[%0d] high together (counts %0d and %0d)", pair, pair,
+                       owned_count[0][pair], owned_count[1][pair]));
+        pacing_reported[3][0][pair] = 1;
+      end
+
+      for (int copy = 0; copy < 2; copy++) begin
+        int count;
+        int other_count;
+        int other;
+        bit stall;
+        bit may_rise;
+        bit may_fall;
+        bit other_may_want;
+        other = 1 - copy;
+        count = owned_count[copy][pair];
+        other_count = owned_count[other][pair];
+        stall = mesh_stall[copy][pair] === 1'b1;
+
+        // While a new SLOT_THRESHOLD settles, the stall may follow either value.
+        may_rise = expected_stall(copy, count, other_count, watch_slots_low);
+        may_fall = !may_rise;
+        other_may_want = wants_stall(other_count, watch_slots_low);
+        if (watch_slots_settling) begin
+          bit settled;
+          settled = expected_stall(copy, count, other_count, !watch_slots_low);
+          may_rise |= settled;
+          may_fall |= !settled;
+          other_may_want |= wants_stall(other_count, !watch_slots_low);
+        end
+        if (may_rise) begin
+          stall_due_at[copy][pair] = cycle;
+        end
+        if (may_fall) begin
+          stall_free_at[copy][pair] = cycle;
+        end
+
+        // largest counts, and the lag bound while the other copy wants no stall
+        if (other_may_want) begin
+          lead_base[copy][pair] = count > stall_level() ? count : stall_level();
+          if (count > both_peak[copy][pair]) begin
+            both_peak[copy][pair] = count;
+          end
+        end else if (count > solo_peak[copy][pair]) begin
+          solo_peak[copy][pair] = count;
+          if (count > lead_base[copy][pair] + LEAD_ALLOWANCE && !pacing_reported[2][copy][pair]) begin
+            fail($sformatf("copy %0d owns %0d waiting first copies of pair %0d while copy %0d wants no stall, more than %0d",
+                           copy, count, pair, other, lead_base[copy][pair] + LEAD_ALLOWANCE));
+            pacing_reported[2][copy][pair] = 1;
+          end
+        end
+
+        // stall bit against the rule on both counts
+        if (stall && cycle - stall_due_at[copy][pair] > STALL_FOLLOW && !pacing_reported[0][copy][pair]) begin
+          fail($sformatf("mesh_stall%0d[%0d] high with counts %0d and %0d, pair limit %0d, slots low %0d", copy, pair,
+                         owned_count[0][pair], owned_count[1][pair], watch_limit, watch_slots_low));
+          pacing_reported[0][copy][pair] = 1;
+        end
+        if (!stall && cycle - stall_free_at[copy][pair] > STALL_FOLLOW && !pacing_reported[1][copy][pair]) begin
+          fail($sformatf("mesh_stall%0d[%0d] low with counts %0d and %0d, pair limit %0d, slots low %0d", copy, pair,
+                         owned_count[0][pair], owned_count[1][pair], watch_limit, watch_slots_low));
+          pacing_reported[1][copy][pair] = 1;
+        end
+      end
+    end
+    if (reorder_watch) begin
+      watch_reorder();
+    end
+  endfunction
+
+  // Copy 0's stall must hold until its count has fallen to copy 1's.
+  function automatic void watch_reorder();
+    int count [2];
+    count[0] = owned_count[0][reorder_pair];
+    count[1] = owned_count[1][reorder_pair];
+    if (count[1] != 0 && count[0] > count[1]) begin
+      reorder_setup_seen = 1;
+    end
+    if (reorder_even_at < 0 && count[0] <= count[1]) begin
+      reorder_even_at = cycle;
+    end
+    if (reorder_even_at < 0 && mesh_stall[0][reorder_pair] !== 1'b1 && !reorder_reported) begin
+      fail($sformatf("mesh_stall0[%0d] low while copy 0 owns %0d waiting first copies and copy 1 owns %0d",
+                     reorder_pair, count[0], count[1]));
+      reorder_reported = 1;
+    end
+  endfunction
+
   // Response links
 
   function automatic void watch_response_link(int copy);
@@ -1461,6 +1662,9 @@
         watch_request_link(copy);
         watch_stall(copy);
       end
+      if (pacing_watch) begin
+        watch_pacing();
+      end
       for (int copy = 0; copy < 2; copy++) begin
         drive_request_link(copy);
       end
@@ -2982,6 +3186,319 @@
     return t;
   endfunction
 
+  function automatic string kind_name(logic [2:0] kind);
+    case (kind)
+      DIV_HEADER: return "HEADER_MISMATCH";
+      DIV_DATA: return "DATA_MISMATCH";
+      DIV_TIMEOUT: return "TIMEOUT";
+      DIV_ID_REUSE: return "ID_REUSE";
+      DIV_MALFORMED: return "MALFORMED";
+      DIV_NO_SLOT: return "NO_SLOT";
+      default: return "unknown";
+    endcase
+  endfunction
+
+  // Both copies carry the same requests, each in its own order, as the mesh may deliver them.
+  function automatic void submit_reordered(int pair, transaction requests [$], int order0 [$], int order1 [$]);
+    foreach (requests[index]) begin
+      all_transactions.push_back(requests[index]);
+    end
+    foreach (order0[index]) begin
+      source[0][pair].push_back(requests[order0[index]]);
+    end
+    foreach (order1[index]) begin
+      source[1][pair].push_back(requests[order1[index]]);
+    end
+  endfunction
+
+  // IDs first to first + count - 1, in order or shuffled
+  function automatic void append_ids(ref int order [$], input int first, input int count, input bit shuffle);
+    int ids [$];
+    for (int id = first; id < first + count; id++) begin
+      ids.push_back(id);
+    end
+    while (ids.size() != 0) begin
+      int index;
+      index = shuffle ? pick(ids.size()) : 0;
+      order.push_back(ids[index]);
+      ids.delete(index);
+    end
+  endfunction
+
+  // requests of one pair with IDs 0 to count - 1, judged once the case ends
+  function automatic void make_case_requests(ref transaction requests [$], input int pair, input int count,
+                                             input int lead_count);
+    for (int index = 0; index < count; index++) begin
+      transaction t;
+      t = make_transaction(pair, pick(2) == 1, 1 + pick(2), index < lead_count ? 0 : 1, -1);
+      t.id = index;
+      randomize_fields(t);
+
+      // The outcome is checked once the case ends, so that a stall that holds both copies shows as the
+      // fence and log record it leads to, not as early check errors.
+      t.judged = 1;
+      t.outcome[0] = OUTCOME_EITHER;
+      t.outcome[1] = OUTCOME_EITHER;
+      requests.push_back(t);
+    end
+  endfunction
+
+  // A tile pair whose two copies reach us in different orders: copy 0 delivers IDs 0 to group - 1 first
+  // and copy 1, a few cycles later, IDs group to 2 x group - 1. Each copy then delivers the other group,
+  // which are the twins. Reads and writes of both sizes are mixed.
+  task automatic both_lead_case(int pair, int group, int limit, bit slots_low);
+    transaction requests [$];
+    int order0 [$];
+    int order1 [$];
+    longint start;
+    int rises [2];
+
+    start = cycle + 8;
+    make_case_requests(requests, pair, 2 * group, group);
+    append_ids(order0, 0, group, 0);
+    append_ids(order0, group, group, 1);
+    append_ids(order1, group, group, 0);
+    append_ids(order1, 0, group, 1);
+    requests[order0[0]].not_before[0] = start;
+    requests[order1[0]].not_before[1] = start + BOTH_LEAD_OFFSET;
+    requests[order0[group]].not_before[0] = start + BOTH_LEAD_GAP;
+    requests[order1[group]].not_before[1] = start + BOTH_LEAD_GAP;
+    for (int copy = 0; copy < 2; copy++) begin
+      rises[copy] = stall_rises[copy][pair];
+    end
+    start_pacing_watch(limit, slots_low);
+    submit_reordered(pair, requests, order0, order1);
+    finish_case(pair, requests, start, rises, $sformatf("both-lead pair %0d, pair limit %0d, slots low %0d", pair,
+                                                        limit, slots_low));
+  endtask
+
+  // Staggered lockstep with one reordered packet. Copy 0 leads by REORDER_LEAD requests and is stalled
+  // once SLOT_THRESHOLD is written above the free count. Copy 1 then delivers the next request ahead of
+  // its twins of copy 0's first copies, while copy 0's copy of that request waits on the stall. Copy 1
+  // owns one first copy and copy 0 more, so copy 1 goes on and copy 0 stays stalled.
+  task automatic reorder_case(int pair);
+    transaction requests [$];
+    transaction reordered;
+    int order0 [$];
+    int order1 [$];
+    longint start;
+    longint deadline;
+    longint released;
+    int rises [2];
+    int lead_count;
+
+    start = cycle + 8;
+    make_case_requests(requests, pair, REORDER_LEAD + 1, REORDER_LEAD + 1);
+    append_ids(order0, 0, REORDER_LEAD + 1, 0);
+    order1.push_back(REORDER_LEAD);
+    append_ids(order1, 0, REORDER_LEAD, 1);
+    reordered = requests[REORDER_LEAD];
+    requests[0].not_before[0] = start;
+    reordered.not_before[0] = start + BOTH_LEAD_WAIT;
+    reordered.not_before[1] = start + BOTH_LEAD_WAIT;
+    for (int copy = 0; copy < 2; copy++) begin
+      rises[copy] = stall_rises[copy][pair];
+    end
+    start_pacing_watch(IDS, 0);
+    submit_reordered(pair, requests, order0, order1);
+
+    // copy 0 leads
+    deadline = cycle + REORDER_SETUP_WAIT;
+    while (owned_count[0][pair] < REORDER_LEAD && cycle < deadline) begin
+      tick();
+    end
+    lead_count = owned_count[0][pair];
+    if (lead_count < REORDER_LEAD) begin
+      fail($sformatf("pair %0d: copy 0 owns %0d waiting first copies, %0d expected before the slots run low", pair,
+                     lead_count, REORDER_LEAD));
+    end
+
+    // slots low, so copy 0 is stalled
+    watch_slots_low = 1;
+    watch_slots_settling = 1;
+    ahb_write(REG_SLOT_THRESHOLD, 32'h3ff);
+    deadline = cycle + REORDER_SETUP_WAIT;
+    while (mesh_stall[0][pair] !== 1'b1 && cycle < deadline) begin
+      tick();
+    end
+    if (mesh_stall[0][pair] !== 1'b1) begin
+      fail($sformatf("mesh_stall0[%0d] still low %0d cycles after SLOT_THRESHOLD was written", pair,
+                     REORDER_SETUP_WAIT));
+    end
+    settle_pacing_watch();
+
+    // copy 1 delivers the reordered request first, and copy 0's copy of it waits on the stall
+    reorder_pair = pair;
+    reorder_even_at = -1;
+    reorder_setup_seen = 0;
+    reorder_reported = 0;
+    reorder_watch = 1;
+    released = cycle;
+    reordered.not_before[0] = released;
+    reordered.not_before[1] = released;
+    finish_case(pair, requests, start, rises, $sformatf("reordered pair %0d, copy 0 leading by %0d, slots low 1",
+                                                        pair, lead_count));
+    reorder_watch = 0;
+
+    if (!reorder_setup_seen) begin
+      fail($sformatf("pair %0d: copy 1 never owned a first copy while copy 0 owned more", pair));
+    end
+    if (reorder_even_at < 0) begin
+      fail($sformatf("pair %0d: copy 0's count never fell to copy 1's", pair));
+    end
+    if (reordered.started[0] && (reorder_even_at < 0 || reordered.start_cycle[0] < reorder_even_at)) begin
+      fail($sformatf("pair %0d: copy 0 sent id %0d at cycle %0d, before its count fell to copy 1's (cycle %0d)",
+                     pair, reordered.id, reordered.start_cycle[0], reorder_even_at));
+    end
+    $display("  copy 1 sent id %0d at %0d and copy 0 at %0d (cycles after release), copy 0's count fell to copy 1's at %0d, first copy of copy %0d",
+             reordered.id, reordered.started[1] ? reordered.start_cycle[1] - released : -1,
+             reordered.started[0] ? reordered.start_cycle[0] - released : -1,
+             reorder_even_at < 0 ? -1 : reorder_even_at - released, reordered.first_copy);
+  endtask
+
+  // Waits until every request of the case is answered on both copies, or the timeout and a sweep have
+  // passed, then checks that each was merged with OKAY and that nothing was fenced or logged.
+  task automatic finish_case(int pair, transaction requests [$], longint start, int rises [2], string title);
+    longint finish;
+    longint limit_cycle;
+    int unanswered [2];
+    int merged;
+    bit failed;
+    transaction first_bad;
+    logic [31:0] value;
+
+    // all answered, or the timeout and a sweep have passed
+    limit_cycle = cycle + BOTH_LEAD_WAIT;
+    finish = -1;
+    while (finish < 0 && cycle < limit_cycle) begin
+      bit done;
+      tick();
+      done = 1;
+      foreach (requests[index]) begin
+        done &= requests[index].answered[0] && requests[index].answered[1];
+      end
+      if (done) begin
+        finish = cycle;
+      end
+    end
+    tick(20);
+    pacing_watch = 0;
+
+    // both copies answered OKAY for every request, each released once
+    failed = 0;
+    merged = 0;
+    unanswered[0] = 0;
+    unanswered[1] = 0;
+    first_bad = null;
+    foreach (requests[index]) begin
+      transaction t;
+      t = requests[index];
+      for (int copy = 0; copy < 2; copy++) begin
+        if (!t.answered[copy]) begin
+          unanswered[copy]++;
+        end
+      end
+      if (t.answered[0] && t.answered[1]) begin
+        if (t.seen[0] == OUTCOME_MERGED && t.seen[1] == OUTCOME_MERGED && t.status[0] == STATUS_OKAY &&
+            t.status[1] == STATUS_OKAY && t.released) begin
+          merged++;
+        end else if (first_bad == null) begin
+          first_bad = t;
+        end
+      end
+    end
+    if (first_bad != null) begin
+      fail($sformatf("pair %0d: %0d answered requests not merged with OKAY, the first with status %0d and %0d, released %0d: %s",
+                     pair, requests.size() - unanswered[0] - merged, first_bad.status[0], first_bad.status[1],
+                     first_bad.released, describe(first_bad)));
+      failed = 1;
+    end
+    if (unanswered[0] + unanswered[1] != 0) begin
+      fail($sformatf("pair %0d: %0d requests of copy 0 and %0d of copy 1 not answered within %0d cycles", pair,
+                     unanswered[0], unanswered[1], BOTH_LEAD_WAIT));
+      failed = 1;
+    end
+
+    // no fence, no log record, no interrupt
+    ahb_read(REG_FENCE_LO, value);
+    if (value[pair]) begin
+      fail($sformatf("pair %0d fenced (FENCE_LO %h)", pair, value));
+      failed = 1;
+    end
+    ahb_read(REG_LOG_COUNT, value);
+    if (value[3:0] != 0) begin
+      logic [31:0] head [3];
+      ahb_read(REG_LOG_HEAD0, head[0]);
+      ahb_read(REG_LOG_HEAD1, head[1]);
+      ahb_read(REG_LOG_HEAD2, head[2]);
+      fail($sformatf("%0d log records, the first pair %0d id %0d copy %0d kind %0d (%s) address %h", value[3:0],
+                     head[0][5:0], head[0][13:8], head[0][16], head[0][26:24], kind_name(head[0][26:24]),
+                     {head[2][7:0], head[1]}));
+      failed = 1;
+    end
+    ahb_expect(REG_IRQ_STATUS, 32'h0);
+
+    $display("%s: %0d of %0d requests merged, last answer %0d cycles after the start", title, merged,
+             requests.size(), finish < 0 ? -1 : finish - start);
+    $display("  largest counts while the other copy wanted to stall %0d and %0d (sum %0d of %0d keys), otherwise %0d and %0d (bound %0d over the level), stall rises %0d and %0d",
+             both_peak[0][pair], both_peak[1][pair], sum_peak[pair], IDS, solo_peak[0][pair], solo_peak[1][pair],
+             LEAD_ALLOWANCE, stall_rises[0][pair] - rises[0], stall_rises[1][pair] - rises[1]);
+
+    // After a failure the tiles of the pair are taken as reset: what they had not sent is dropped, and the
+    // fence and log are cleared so that the next case starts clean.
+    if (failed) begin
+      for (int copy = 0; copy < 2; copy++) begin
+        for (int index = 0; index < source[copy][pair].size(); index++) begin
+          source[copy][pair][index].aborted[copy] = 1;
+        end
+        source[copy][pair].delete();
+      end
+      foreach (requests[index]) begin
+        for (int copy = 0; copy < 2; copy++) begin
+          if (!requests[index].answered[copy]) begin
+            requests[index].aborted[copy] = 1;
+          end
+        end
+      end
+      fence_write(REG_FENCE_FORCE_LO, pair_set(pair, 1));
+      ahb_write(REG_LOG_CLEAR, 32'h1);
+      ahb_write(REG_IRQ_STATUS, 32'h7);
+      tick(20);
+    end
+  endtask
+
+  // Both copies of a pair lead on different IDs, and the mesh model sends no header while the copy's
+  // stall is high. The first case reaches the pair limit on both copies, the second keeps the free slots
+  // below the threshold. For the second we write SLOT_THRESHOLD above the 512 slots that the buffer has,
+  // so the free count stays below it whatever the pair holds. Waiting traffic of other pairs would do the
+  // same, but it would have to wait longer than the short twin timeout of this run. The third case has a
+  // single leading copy and one reordered packet while the slots are low.
+  task automatic test_both_lead();
+    // The cases also run at the end of the pacing run, so they start from an
+    // empty log and a clear interrupt.
+    ahb_write(REG_LOG_CLEAR, 32'h1);
+    ahb_write(REG_IRQ_STATUS, 32'h7);
+    memory_latency = 10;
+    stall_allowance = 0;
+    ahb_write(REG_TIMEOUT, 32'(BOTH_LEAD_TIMEOUT));
+
+    ahb_write(REG_PAIR_LIMIT, 32'(LIMIT_GROUP));
+    both_lead_case(LIMIT_PAIR, LIMIT_GROUP, LIMIT_GROUP, 0);
+    ahb_write(REG_PAIR_LIMIT, 32'(IDS));
+
+    ahb_write(REG_SLOT_THRESHOLD, 32'h3ff);
+    both_lead_case(SLOTS_PAIR, SLOTS_GROUP, IDS, 1);
+    ahb_write(REG_SLOT_THRESHOLD, DEFAULT_SLOT_THRESHOLD);
+
+    reorder_case(REORDER_PAIR);
+    ahb_write(REG_SLOT_THRESHOLD, DEFAULT_SLOT_THRESHOLD);
+
+    stall_allowance = STALL_K;
+    ahb_expect(REG_STATUS, 32'd512, 32'h3ff);
+    ahb_expect(REG_FENCE_LO, 32'h0);
+    ahb_expect(REG_LOG_COUNT, 32'h0);
+  endtask
+
   task automatic test_bubbles();
     transaction t;
     memory_latency = 10;
@@ -3368,8 +3885,9 @@
         test_divergence();
       end
       "pacing": begin
-        watchdog_limit = 12000;
+        watchdog_limit = 18000;
         test_pacing();
+        test_both_lead();
       end
       "fence": begin
         watchdog_limit = 10000;
@@ -3387,6 +3905,10 @@
         watchdog_limit = 6000;
         test_ahb();
       end
+      "both_lead": begin
+        watchdog_limit = 6000;
+        test_both_lead();
+      end
       default: begin
         fail($sformatf("unknown test %s", test_name));
       end
