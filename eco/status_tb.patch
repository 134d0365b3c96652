--- a/tb/runs.txt
+++ b/tb/runs.txt
@@ -4,7 +4,7 @@
 +test=swap +case=swap +seed=3 +guard
 +test=framing +case=random +gaps=2 +seed=4
 +test=no_table +case=planes +seed=5
-+test=core_reset +case=swap +seed=6 +guard
++test=core_reset +case=swap +seed=6 +guard +status
 +test=core_reset +case=random +gaps=2 +seed=9
 +test=ring_reset +case=swap +seed=7 +guard
 +test=ring_reset +case=random +gaps=2 +seed=10
--- a/tb/trellis_optimizer_tb.sv
+++ b/tb/trellis_optimizer_tb.sv
@@ -2288,6 +2288,684 @@
     clear_overflow();
   endtask
 
+  // STATUS ACROSS EACH RESET
+  // Steps added to a run by +status. A status read goes out on every ring edge from before a
+  // reset until well after it, and each reply is judged whole, bits 0 to 8, against the interface
+  // note's table for release 1.6.
+  bit status_steps = 1'b0;
+  int status_plane = 0;                   // plane type whose rows differ between the halves
+  localparam logic [8:0] STATUS_SETTLED = 9'h03c;     // current_half, both halves valid, malformed
+  localparam logic [8:0] STATUS_UNBUILT = 9'h064;     // current_half, malformed, no_table
+  localparam logic [8:0] STATUS_IN_RESET = 9'h080;
+  localparam logic [8:0] STATUS_BOTH_VALID = 9'h018;
+  localparam logic [8:0] PENDING_BITS = 9'h003;
+  localparam logic [8:0] CORE_BITS = 9'h17c;          // bits 2 to 6 and 8, copied from the core
+  localparam int STATUS_LAG = 40;
+  localparam int STATUS_OFFSETS = 16;
+  localparam int STATUS_TAIL = 50;                    // reads judged after the first one at E + 2
+  localparam int BUILD_LIMIT = 2000;
+  localparam int STATUS_HOLD = 300;                   // ring edges the group stays open after the dropped command
+  localparam int HANDOVER_EDGES = 4;                  // clk edges from ring edge n + 1 to the end of the earlier hand-over cycle
+  localparam int DRAIN_LIMIT = 4000;
+  localparam int STEP_ERROR_LIMIT = 6;                // failing reads printed for each step
+
+  localparam int STEP_RING       = 0;
+  localparam int STEP_RING_SWAP  = 1;
+  localparam int STEP_RING_BUILD = 2;
+  localparam int STEP_RING_DROP  = 3;
+  localparam int STEP_CORE       = 4;
+  localparam int STEP_CORE_BUILD = 5;
+  localparam int STEP_CORE_SWAP  = 6;
+
+  typedef struct packed {
+    logic [8:0] value;
+    logic [8:0] free;                     // bits that may show either value
+  } reply_choice_t;
+
+  logic [32:0]   ring_in_log [longint];   // {valid, word} sampled at each ring edge
+  logic [32:0]   ring_out_log [longint];  // {valid, word} passed on for the word sampled at each ring edge
+  reply_choice_t reply_choices [$];
+  bit            feed_reads = 1'b0;
+  longint        feed_command_edge = 0;
+  logic [31:0]   feed_command = 32'h0;
+  int            replies_judged = 0;
+  int            resets_judged = 0;
+
+  int         step_kind = STEP_RING;
+  string      step_name = "";
+  logic [8:0] step_before = 9'h000;       // every reply before the reset
+  longint     step_build_edge = 0;        // ring edge of a build sent just before the reset
+  longint     step_command_edge = 0;      // ring edge of a swap sent after the reset
+  longint     step_low_edge = 0;          // first ring edge that samples the reset low
+  longint     step_high_edge = 0;         // E, the first ring edge that samples it high
+  longint     step_clear_clk = 0;         // clk edge from which the core holds its reset state
+  longint     step_open_clk = 0;          // clk edge that samples beat 0 of a group after a core reset
+  longint     step_close_clk = 0;         // clk edge that samples the open group's last beat
+  longint     step_done_edge = 0;         // first read whose reply shows that the build finished
+  int         step_pending_bit = SWAP_PENDING;  // pending bit of the command dropped after the reset
+  int         step_errors = 0;
+
+  // The reply to a word sampled at ring edge n leaves after edge n + 1.
+  task automatic log_ring_ports();
+    forever begin
+      wait_ring(1);
+      #0.001;
+      ring_in_log[ring_count] = {ring_in_valid, ring_in_data};
+      ring_out_log[ring_count - 1] = {ring_out_valid, ring_out_data};
+    end
+  endtask
+
+  task automatic feed_status_reads();
+    forever begin
+      wait_ring(1);
+      if (feed_reads)
+        ring_send(ring_count + 1 == feed_command_edge ? feed_command : read_word(4'h0));
+    end
+  endtask
+
+  function automatic reply_choice_t reply_choice(logic [8:0] value, logic [8:0] free = 9'h000);
+    reply_choice_t choice;
+    choice.value = value & ~free;
+    choice.free = free;
+    return choice;
+  endfunction
+
+  function automatic string choice_text(reply_choice_t choice);
+    string text;
+    if (choice.free == 9'h000)
+      return $sformatf("%03h", choice.value);
+    text = "";
+    /*verilator unroll_disable*/
+    for (int index = 8; index >= 0; index--)
+      text = {text, choice.free[index] ? "x" : choice.value[index] ? "1" : "0"};
+    return {text, " (bits 8 to 0)"};
+  endfunction
+
+  function automatic string edge_text(longint read_edge);
+    if (read_edge == step_low_edge)
+      return $sformatf("ring edge %0d (L)", read_edge);
+    if (read_edge < step_low_edge)
+      return $sformatf("ring edge %0d (L - %0d)", read_edge, step_low_edge - read_edge);
+    if (read_edge == step_low_edge + 1)
+      return $sformatf("ring edge %0d (L + 1)", read_edge);
+    if (read_edge < step_high_edge)
+      return $sformatf("ring edge %0d (E - %0d)", read_edge, step_high_edge - read_edge);
+    return $sformatf("ring edge %0d (E + %0d)", read_edge, read_edge - step_high_edge);
+  endfunction
+
+  // 0 while the reply to a read sampled at read_edge can only show a bit's old value, 2 once it
+  // must show the new one, 1 between. The core changes the bit in a clk cycle that ends from
+  // first_clk to last_clk.
+  function automatic int lag_state(longint read_edge, longint first_clk, longint last_clk);
+    if (ring_edge_clk(read_edge + 1) < first_clk)
+      return 0;
+    if (ring_edge_clk(read_edge - STATUS_LAG) >= last_clk)
+      return 2;
+    return 1;
+  endfunction
+
+  function automatic void set_lagged(inout reply_choice_t choice, input int index, input logic old_value,
+                                     input logic new_value, input int state);
+    choice.value[index] = (state == 2) ? new_value : (state == 0) ? old_value : 1'b0;
+    choice.free[index] = state == 1;
+  endfunction
+
+  // The build's finish shows at no port until a reply shows it, so an unseen finish stays open.
+  function automatic longint build_done_clk();
+    return step_done_edge > 0 ? ring_edge_clk(step_done_edge + 1) : 64'h7fff_ffff_ffff;
+  endfunction
+
+  function automatic reply_choice_t before_choice(longint read_edge);
+    reply_choice_t choice;
+    choice = reply_choice(step_before);
+    if (step_build_edge == 0 || read_edge <= step_build_edge)
+      return choice;
+
+    // A build is pending from the next read until it finishes.
+    choice.value[BUILD_PENDING] = 1'b1;
+    choice.free[BUILD_PENDING] = read_edge > step_build_edge + 1;
+    if (step_kind == STEP_RING_BUILD)
+      set_lagged(choice, NEXT_VALID, 1'b0, 1'b1,
+                 lag_state(read_edge, ring_edge_clk(step_build_edge), build_done_clk()));
+    else
+      set_lagged(choice, NEXT_VALID, 1'b1, 1'b1, 1);
+    return choice;
+  endfunction
+
+  function automatic reply_choice_t after_choice(longint read_edge);
+    reply_choice_t choice;
+    int state;
+    longint drop_clk;
+    case (step_kind)
+      STEP_RING: choice = reply_choice(step_before);
+      STEP_RING_SWAP: begin
+        // The swap sent at E + 3 waits behind the swap from before the reset, which acts on the
+        // open group's last beat, and then acts in the next cycle.
+        choice = reply_choice(STATUS_SETTLED);
+        if (read_edge > step_command_edge) begin
+          set_lagged(choice, SWAP_PENDING, 1'b1, 1'b0, lag_state(read_edge, step_close_clk + 1, step_close_clk + 1));
+          set_lagged(choice, CURRENT_HALF, 1'b1, 1'b1, lag_state(read_edge, step_close_clk, step_close_clk + 1));
+        end
+      end
+      STEP_RING_BUILD: begin
+        choice = reply_choice(step_before);
+        set_lagged(choice, NEXT_VALID, 1'b0, 1'b1,
+                   lag_state(read_edge, ring_edge_clk(step_build_edge), build_done_clk()));
+      end
+      STEP_RING_DROP: begin
+        // The command is dropped at the end of its hand-over cycle, 4 or 5 clk edges after the
+        // ring edge that follows it. Its pending bit must still show in the next read, although
+        // that reply is formed after the earlier of those edges.
+        choice = reply_choice(step_before & ~PENDING_BITS);
+        if (read_edge > step_command_edge) begin
+          drop_clk = ring_edge_clk(step_command_edge + 1) + HANDOVER_EDGES;
+          state = lag_state(read_edge, drop_clk, drop_clk + 1);
+          set_lagged(choice, step_pending_bit, 1'b1, 1'b0, read_edge == step_command_edge + 1 ? 0 : state);
+          set_lagged(choice, COMMAND_OVERFLOW, 1'b0, 1'b1, state);
+        end
+      end
+      STEP_CORE_SWAP: begin
+        // The group opened after the reset finds no valid half, so it sets no_table from its
+        // beat 0 to its last beat, and the swap sent at E + 3 acts on that last beat.
+        choice = reply_choice(9'h000);
+        set_lagged(choice, NO_TABLE, 1'b0, 1'b1, lag_state(read_edge, step_open_clk, step_close_clk));
+        if (read_edge > step_command_edge) begin
+          state = lag_state(read_edge, step_close_clk, step_close_clk);
+          set_lagged(choice, SWAP_PENDING, 1'b1, 1'b0, state);
+          set_lagged(choice, CURRENT_HALF, 1'b0, 1'b1, state);
+        end
+      end
+      default: choice = reply_choice(9'h000);
+    endcase
+    return choice;
+  endfunction
+
+  // No choice means that the read is dropped and gets no reply.
+  function automatic void status_choices(longint read_edge);
+    reply_choice_t early;
+    early = before_choice(read_edge);
+    reply_choices.delete();
+    if (step_kind < STEP_CORE) begin
+      if (read_edge <= step_low_edge)
+        reply_choices.push_back(early);
+      else if (read_edge >= step_high_edge + 2)
+        reply_choices.push_back(after_choice(read_edge));
+      return;
+    end
+
+    // Reads sampled at L + 1 and E + 1 see rst_n as sampled on the edge of its change, so
+    // their replies may show core_reset either way.
+    if (ring_edge_clk(read_edge + 1) >= step_clear_clk)
+      early.free |= CORE_BITS & (early.value | early.free);
+    if (read_edge <= step_low_edge + 1)
+      reply_choices.push_back(early);
+    if (read_edge > step_low_edge && read_edge <= step_high_edge + 1)
+      reply_choices.push_back(reply_choice(STATUS_IN_RESET));
+    if (read_edge > step_high_edge)
+      reply_choices.push_back(after_choice(read_edge));
+  endfunction
+
+  // A step prints its first failing reads and then counts the rest in one error.
+  function automatic void step_fail(string message);
+    step_errors++;
+    if (step_errors <= STEP_ERROR_LIMIT)
+      fail(message);
+  endfunction
+
+  function automatic void judge_reply(longint read_edge);
+    logic [32:0] passed;
+    string expected;
+    string answer;
+    bit fits;
+    status_choices(read_edge);
+    passed = ring_out_log.exists(read_edge) ? ring_out_log[read_edge] : 33'h0;
+    replies_judged++;
+    if (reply_choices.size() == 0) begin
+      if (passed[32] !== 1'b0)
+        step_fail($sformatf("%s: the read sampled at %s was answered with %h, expected no reply",
+                            step_name, edge_text(read_edge), passed[31:0]));
+      return;
+    end
+
+    expected = "";
+    fits = 1'b0;
+    foreach (reply_choices[i]) begin
+      expected = (i == 0) ? choice_text(reply_choices[i]) : {expected, " or ", choice_text(reply_choices[i])};
+      if (((passed[8:0] ^ reply_choices[i].value) & ~reply_choices[i].free) === 9'h000)
+        fits = 1'b1;
+    end
+    if (passed[32] !== 1'b1) begin
+      step_fail($sformatf("%s: the read sampled at %s got no reply, expected %s", step_name, edge_text(read_edge), expected));
+    end else if (passed[31:9] !== {KIND_REPLY, 21'h0} || !fits) begin
+      answer = (passed[31:9] === {KIND_REPLY, 21'h0}) ? $sformatf("%03h", passed[8:0]) : $sformatf("word %h", passed[31:0]);
+      step_fail($sformatf("%s: the read sampled at %s was answered with %s, expected %s",
+                          step_name, edge_text(read_edge), answer, expected));
+    end
+  endfunction
+
+  // Every edge from first_edge to last_edge must carry a status read, or the step's command.
+  task automatic judge_step(longint first_edge, longint last_edge);
+    longint low_seen;
+    longint high_seen;
+    low_seen = (step_kind < STEP_CORE) ? ring_low_edge : ring_core_low_edge;
+    high_seen = (step_kind < STEP_CORE) ? ring_high_edge : ring_core_high_edge;
+    if (low_seen != step_low_edge || high_seen != step_high_edge)
+      fail($sformatf("%s: the reset was sampled from ring edge %0d to %0d, expected %0d to %0d",
+                     step_name, low_seen, high_seen, step_low_edge, step_high_edge));
+    /*verilator unroll_disable*/
+    for (longint read_edge = first_edge; read_edge <= last_edge; read_edge++) begin
+      logic [32:0] sampled;
+      sampled = ring_in_log.exists(read_edge) ? ring_in_log[read_edge] : 33'h0;
+      if (read_edge == step_build_edge || read_edge == step_command_edge) begin
+        if (sampled[32] !== 1'b1 || sampled[31:30] !== KIND_COMMAND)
+          step_fail($sformatf("%s: no command sampled at %s", step_name, edge_text(read_edge)));
+      end else if (sampled !== {1'b1, read_word(4'h0)}) begin
+        step_fail($sformatf("%s: no status read sampled at %s", step_name, edge_text(read_edge)));
+      end else begin
+        judge_reply(read_edge);
+      end
+    end
+    if (step_errors > STEP_ERROR_LIMIT)
+      fail($sformatf("%s: %0d more reads failed", step_name, step_errors - STEP_ERROR_LIMIT));
+    resets_judged++;
+    $display("status: %s, L = %0d, E = %0d, reads judged from L - %0d to E + %0d",
+             step_name, step_low_edge, step_high_edge, step_low_edge - first_edge, last_edge - step_high_edge);
+  endtask
+
+  // Reads start on the second ring edge from here at the latest, and first_edge is that edge.
+  task automatic start_reads(output longint first_edge);
+    while (ring_queue.size() > 0)
+      @(posedge ring_clk);
+    wait_ring(1);
+    feed_reads = 1'b1;
+    first_edge = ring_count + 2;
+  endtask
+
+  task automatic stop_reads(longint last_edge);
+    wait_ring_edge(last_edge + 3);
+    feed_reads = 1'b0;
+    feed_command_edge = 0;
+    wait_ring(2);
+  endtask
+
+  // The reset falls offset_ns after the next ring edge k, so edge k + 1 is the first to sample
+  // it low and, 25 ns on, edge k + 6 the first to sample it high.
+  task automatic timed_reset(bit core, real offset_ns);
+    wait_ring(1);
+    #(offset_ns);
+    step_low_edge = ring_count + 1;
+    step_high_edge = ring_count + 6;
+    fork
+      pulse_resets(core, !core);
+      begin
+        #0.0001;
+        garbage_beats = 1'b0;
+      end
+    join
+    step_clear_clk = core ? core_low_edge + 2 : 0;
+  endtask
+
+  // Offsets step through the ring period, 0.3 ps off every clock edge.
+  function automatic real reset_offset(int index);
+    return index * ring_period_ns / STATUS_OFFSETS + 0.0003;
+  endfunction
+
+  function automatic void begin_step(int kind, string name, logic [8:0] early_status);
+    step_kind = kind;
+    step_name = name;
+    step_before = early_status;
+    step_build_edge = 0;
+    step_command_edge = 0;
+    step_open_clk = 0;
+    step_close_clk = 0;
+    step_done_edge = 0;
+    step_errors = 0;
+  endfunction
+
+  task automatic stray_beat();
+    beat_queue.push_back(make_beat(1'b1, 1'b0, 1'b0, random64()));
+    wait_stream_idle();
+  endtask
+
+  task automatic expect_whole_status(string when, logic [8:0] value);
+    logic [25:0] status;
+    settle_status();
+    status_read(status);
+    if (status !== {17'h0, value})
+      fail($sformatf("status %s: %03h, expected %03h", when, status, value));
+  endtask
+
+  // The run's own steps may leave any state. Beat 0 and then a beat 1 with qz_last drop any open
+  // group, which a swap would wait for. A single beat with both flags would leave a group open
+  // here, since on an open group the framing table's row for qz_first decides.
+  task automatic status_setup();
+    logic [25:0] status;
+    longint sent_clk;
+    longint done_clk;
+    if (!has_table_b)
+      fail($sformatf("case %s has no second table", case_name));
+    beat_queue.push_back(make_beat(1'b1, 1'b1, 1'b0, random64()));
+    beat_queue.push_back(make_beat(1'b1, 1'b0, 1'b1, random64()));
+    drain_results();
+    poll_status("the run's last commands", bit_of(BUILD_PENDING) | bit_of(SWAP_PENDING), 8'h00, 2000, status);
+    settle_status();
+    status_read(status);
+    if (status[CURRENT_HALF])
+      swap_table();
+
+    // Half 0 is current, so table a goes into half 1 and table b into half 0. Only one plane
+    // type is loaded, which is enough to tell the halves apart.
+    status_plane = random_range(0, 3);
+    store_plane(status_plane, TABLE_A);
+    build_table();
+    swap_table();
+    store_plane(status_plane, TABLE_B);
+    command_with_read(COMMAND_BUILD, BUILD_PENDING, "build", sent_clk);
+    wait_status("build", bit_of(BUILD_PENDING), 8'h00, done_clk);
+    $display("status: an idle build showed finished %0d clk edges after its ring edge", done_clk - sent_clk);
+
+    // sticky bits cleared, then malformed set again
+    clear_overflow();
+    stray_beat();
+    expect_whole_status("before the resets", STATUS_SETTLED);
+  endtask
+
+  // Two builds around a swap take about 3 us. A swap alone, a group that finds no valid half and
+  // a stray beat set three of the core's bits in a few hundred ns, so every other core reset
+  // starts from those instead.
+  task automatic status_restore(bit rebuild);
+    if (rebuild) begin
+      build_table();
+      swap_table();
+      build_table();
+      stray_beat();
+      expect_whole_status("after a core reset and a rebuild", STATUS_SETTLED);
+    end else begin
+      swap_table();
+      queue_group(random_range(0, group_total - 1), 0, 0);
+      drain_results();
+      stray_beat();
+      expect_whole_status("after a core reset, a swap and a group", STATUS_UNBUILT);
+    end
+  endtask
+
+  task automatic status_reset_alone(bit core, int index, logic [8:0] early_status);
+    longint first_edge;
+    longint last_edge;
+    real offset_ns;
+    offset_ns = reset_offset(index);
+    begin_step(core ? STEP_CORE : STEP_RING, $sformatf("%s reset %0d alone from %03h, %0.4f ns after a ring edge",
+               core ? "core" : "ring", index, early_status, offset_ns), early_status);
+    start_reads(first_edge);
+    wait_ring_edge(first_edge + 6);
+    timed_reset(core, offset_ns);
+    last_edge = step_high_edge + 2 + STATUS_TAIL;
+    stop_reads(last_edge);
+    judge_step(first_edge, last_edge);
+  endtask
+
+  // A swap waits behind an open group when the ring reset comes, and a second swap, sent at
+  // E + 3, joins it. The group's last beat comes 30 ring edges later.
+  task automatic status_ring_swap();
+    int group;
+    longint first_edge;
+    longint last_edge;
+    longint sent_clk;
+    real offset_ns;
+    offset_ns = reset_offset(random_range(0, STATUS_OFFSETS - 1));
+    group = telling_group(status_plane);
+    open_group(group);
+    command_with_read(COMMAND_SWAP, SWAP_PENDING, "swap behind an open group", sent_clk);
+    begin_step(STEP_RING_SWAP, $sformatf("ring reset with a swap pending, %0.4f ns after a ring edge", offset_ns),
+               STATUS_SETTLED | bit_of(SWAP_PENDING));
+    start_reads(first_edge);
+    wait_ring_edge(first_edge + 6);
+    timed_reset(1'b0, offset_ns);
+    feed_command = command_word(COMMAND_SWAP);
+    feed_command_edge = step_high_edge + 3;
+    step_command_edge = feed_command_edge;
+
+    wait_ring_edge(step_high_edge + 30);
+    step_close_clk = clk_count + 3;
+    close_group(group, TABLE_A, step_close_clk);
+    last_edge = step_high_edge + 30 + STATUS_LAG + 10;
+    stop_reads(last_edge);
+    judge_step(first_edge, last_edge);
+    drain_results();
+    expect_whole_status("after the swaps across the ring reset", STATUS_SETTLED);
+    queue_group(telling_group(status_plane), TABLE_A, 0);
+    drain_results();
+  endtask
+
+  // The core reset comes 8 ring edges after a build command, while the build runs.
+  task automatic status_core_build();
+    longint first_edge;
+    longint last_edge;
+    real offset_ns;
+    offset_ns = reset_offset(random_range(0, STATUS_OFFSETS - 1));
+    begin_step(STEP_CORE_BUILD, $sformatf("core reset during a build, %0.4f ns after a ring edge", offset_ns),
+               STATUS_SETTLED);
+    start_reads(first_edge);
+    feed_command = command_word(COMMAND_BUILD);
+    feed_command_edge = first_edge + 4;
+    step_build_edge = feed_command_edge;
+    wait_ring_edge(first_edge + 10);
+    timed_reset(1'b1, offset_ns);
+    last_edge = step_high_edge + 2 + STATUS_TAIL;
+    stop_reads(last_edge);
+    judge_step(first_edge, last_edge);
+  endtask
+
+  // A swap waits behind an open group when the core reset comes. After it a group opens at clk
+  // edge E + 2 and a swap is sent at ring edge E + 3, where E is the ring side's. The group's
+  // last beat comes 30 ring edges later.
+  task automatic status_core_swap();
+    int group;
+    longint first_edge;
+    longint last_edge;
+    longint sent_clk;
+    real offset_ns;
+    offset_ns = reset_offset(random_range(0, STATUS_OFFSETS - 1));
+    group = random_range(0, group_total - 1);
+    open_group(group);
+    command_with_read(COMMAND_SWAP, SWAP_PENDING, "swap behind an open group", sent_clk);
+    begin_step(STEP_CORE_SWAP, $sformatf("core reset with a swap pending, %0.4f ns after a ring edge", offset_ns),
+               STATUS_SETTLED | bit_of(SWAP_PENDING));
+    start_reads(first_edge);
+    wait_ring_edge(first_edge + 6);
+    timed_reset(1'b1, offset_ns);
+    feed_command = command_word(COMMAND_SWAP);
+    feed_command_edge = step_high_edge + 3;
+    step_command_edge = feed_command_edge;
+
+    // first beats after the reset, with no result since no half is valid
+    group = random_range(0, group_total - 1);
+    wait_clk_edge(core_release_edge);
+    beat_queue.push_back(idle_beat());
+    /*verilator unroll_disable*/
+    for (int j = 0; j < BEATS - 1; j++)
+      beat_queue.push_back(make_beat(1'b1, j == 0, 1'b0, group_beat(group, j)));
+    step_open_clk = core_release_edge + 2;
+
+    wait_ring_edge(step_high_edge + 30);
+    step_close_clk = clk_count + 3;
+    wait_clk_edge(step_close_clk - 1);
+    beat_queue.push_back(make_beat(1'b1, 1'b0, 1'b1, group_beat(group, BEATS - 1)));
+    last_edge = step_high_edge + 30 + STATUS_LAG + 10;
+    stop_reads(last_edge);
+    judge_step(first_edge, last_edge);
+    drain_results();
+    expect_whole_status("after the swap across the core reset", bit_of(CURRENT_HALF) | bit_of(NO_TABLE));
+  endtask
+
+  // The ring reset comes 8 ring edges after a build command, while the build runs into the
+  // half that is not valid. Reads go on until 48 edges after the first reply that shows the
+  // build finished.
+  task automatic status_ring_build();
+    longint first_edge;
+    longint last_edge;
+    real offset_ns;
+    clear_status();
+    expect_whole_status("before the build", bit_of(CURRENT_HALF));
+    offset_ns = reset_offset(random_range(0, STATUS_OFFSETS - 1));
+    begin_step(STEP_RING_BUILD, $sformatf("ring reset during a build, %0.4f ns after a ring edge", offset_ns),
+               bit_of(CURRENT_HALF));
+    start_reads(first_edge);
+    feed_command = command_word(COMMAND_BUILD);
+    feed_command_edge = first_edge + 4;
+    step_build_edge = feed_command_edge;
+    wait_ring_edge(first_edge + 10);
+    timed_reset(1'b0, offset_ns);
+
+    /*verilator unroll_disable*/
+    while (ring_count < step_high_edge + BUILD_LIMIT && (step_done_edge == 0 || ring_count < step_done_edge + STATUS_LAG + 8)) begin
+      longint read_edge;
+      logic [32:0] passed;
+      wait_ring(1);
+      #0.002;
+      read_edge = ring_count - 1;
+      passed = ring_out_log.exists(read_edge) ? ring_out_log[read_edge] : 33'h0;
+      if (step_done_edge == 0 && read_edge > step_build_edge + 1 && passed[32] === 1'b1
+          && (passed[NEXT_VALID] === 1'b1 || (read_edge <= step_low_edge && passed[BUILD_PENDING] === 1'b0)))
+        step_done_edge = read_edge;
+    end
+    last_edge = ring_count - 1;
+    stop_reads(last_edge);
+    if (step_done_edge == 0)
+      fail($sformatf("%s: no reply showed the build finished within %0d ring edges of E", step_name, BUILD_LIMIT));
+    else if (step_done_edge <= step_low_edge)
+      fail($sformatf("%s: the build showed finished at ring edge %0d, before the reset", step_name, step_done_edge));
+    judge_step(first_edge, last_edge);
+    expect_whole_status("after the build across the ring reset", bit_of(CURRENT_HALF) | bit_of(NEXT_VALID));
+  endtask
+
+  // Both halves valid and nothing waiting or sticky, from whatever the earlier steps left
+  task automatic status_drop_setup();
+    logic [25:0] status;
+    beat_queue.push_back(make_beat(1'b1, 1'b1, 1'b0, random64()));
+    beat_queue.push_back(make_beat(1'b1, 1'b0, 1'b1, random64()));
+    wait_stream_idle();
+    poll_status("the earlier commands", bit_of(BUILD_PENDING) | bit_of(SWAP_PENDING), 8'h00, 2000, status);
+    settle_status();
+    status_read(status);
+    if (!status[CURRENT_VALID]) begin
+      if (!status[NEXT_VALID])
+        build_table();
+      swap_table();
+      build_table();
+    end else if (!status[NEXT_VALID]) begin
+      build_table();
+    end
+    clear_overflow();
+  endtask
+
+  // A swap waits at the head of a full queue behind an open group, with seven builds behind it,
+  // when the ring reset comes. The command sent after the reset finds the queue full and is
+  // dropped, so its pending bit must clear while the group stays open.
+  task automatic status_ring_drop(logic [2:0] code);
+    int group;
+    longint first_edge;
+    longint last_edge;
+    longint sent_clk;
+    longint deadline;
+    logic [25:0] status;
+    logic [8:0] settled;
+    bit build_seen;
+    string what;
+    real offset_ns;
+    what = (code == COMMAND_SWAP) ? "swap" : "build";
+    settle_status();
+    status_read(status);
+    settled = STATUS_BOTH_VALID | (9'(status[CURRENT_HALF]) << CURRENT_HALF);
+    if (status !== {17'h0, settled})
+      fail($sformatf("status before the %s dropped after a ring reset: %03h, expected %03h", what, status, settled));
+
+    // beat 0 alone, so that the swap waits for the rest of the group
+    group = random_range(0, group_total - 1);
+    beat_queue.push_back(make_beat(1'b1, 1'b1, 1'b0, group_beat(group, 0)));
+    wait_stream_idle();
+    send_commands("sbbbbbbb");
+    expect_settled("with eight commands behind an open group", bit_of(BUILD_PENDING) | bit_of(SWAP_PENDING),
+                   bit_of(BUILD_PENDING) | bit_of(SWAP_PENDING), 1'b0);
+
+    offset_ns = reset_offset(random_range(0, STATUS_OFFSETS - 1));
+    begin_step(STEP_RING_DROP, $sformatf("ring reset with the queue full and a %s after it, %0.4f ns after a ring edge",
+               what, offset_ns), settled | PENDING_BITS);
+    step_pending_bit = (code == COMMAND_SWAP) ? SWAP_PENDING : BUILD_PENDING;
+    start_reads(first_edge);
+    wait_ring_edge(first_edge + 6);
+    timed_reset(1'b0, offset_ns);
+
+    // The build goes out at E + 2, the first edge that the interface note allows. The swap goes
+    // one edge later, so that the read at E + 2 shows both old pending bits cleared.
+    feed_command = command_word(code);
+    feed_command_edge = step_high_edge + (code == COMMAND_SWAP ? 3 : 2);
+    step_command_edge = feed_command_edge;
+    overflow_window(1'b1, step_command_edge + OVERFLOW_GRACE);
+    last_edge = step_command_edge + STATUS_HOLD;
+    stop_reads(last_edge);
+    judge_step(first_edge, last_edge);
+
+    // The old swap acts on the last beat and the seven builds follow.
+    /*verilator unroll_disable*/
+    for (int j = 1; j < BEATS - 1; j++)
+      beat_queue.push_back(make_beat(1'b1, 1'b0, 1'b0, group_beat(group, j)));
+    close_group(group, TABLE_A | TABLE_B);
+    wait_stream_idle();
+    wait_clk(4);
+
+    // A swap behind the builds clears its pending bit only once they have all finished. No build
+    // was accepted after the reset, so no reply on the way may show one pending.
+    command_with_read(COMMAND_SWAP, SWAP_PENDING, "swap behind the old builds", sent_clk);
+    deadline = ring_count + DRAIN_LIMIT;
+    build_seen = 1'b0;
+    do begin
+      wait_ring(2);
+      status_read(status);
+      if (status[BUILD_PENDING] && !build_seen) begin
+        fail($sformatf("%s: a build pending while the old builds drain: %s", step_name, status_text(status)));
+        build_seen = 1'b1;
+      end
+    end while (status[SWAP_PENDING] && ring_count < deadline);
+    if (status[SWAP_PENDING])
+      fail($sformatf("%s: the swap behind the old builds still pending after %0d ring cycles", step_name, DRAIN_LIMIT));
+    $display("status: the swap behind the old builds showed done %0d clk edges after its ring edge", clk_count - sent_clk);
+    drain_results();
+    expect_whole_status($sformatf("after the old commands and the %s dropped after the ring reset", what),
+                        settled | (9'(1) << COMMAND_OVERFLOW));
+    clear_overflow();
+  endtask
+
+  task automatic status_resets();
+    real start_ns;
+    start_ns = $realtime;
+    fork
+      log_ring_ports();
+      feed_status_reads();
+    join_none
+    status_setup();
+    /*verilator unroll_disable*/
+    for (int index = 0; index < STATUS_OFFSETS; index++)
+      status_reset_alone(1'b0, index, STATUS_SETTLED);
+    status_ring_swap();
+
+    // Even offsets start from 03c and odd ones from 064, and the core build step from 03c.
+    /*verilator unroll_disable*/
+    for (int index = 0; index < STATUS_OFFSETS; index++) begin
+      status_reset_alone(1'b1, index, index % 2 == 0 ? STATUS_SETTLED : STATUS_UNBUILT);
+      status_restore(index % 2 == 1);
+    end
+    status_core_build();
+    status_restore(1'b1);
+    status_core_swap();
+    status_ring_build();
+    status_drop_setup();
+    status_ring_drop(COMMAND_SWAP);
+    status_ring_drop(COMMAND_BUILD);
+    $display("status: %0d resets, %0d reads judged in %0.1f us", resets_judged, replies_judged,
+             ($realtime - start_ns) / 1000.0);
+  endtask
+
   // MAIN
   initial begin
     string plusarg_text;
@@ -2304,6 +2982,7 @@
     void'($value$plusargs("gaps=%d", gap_limit));
     require_coverage = $test$plusargs("cover");
     guard_steps = $test$plusargs("guard");
+    status_steps = $test$plusargs("status");
     void'($value$plusargs("steps=%d", sweep_steps));
     void'($value$plusargs("period_ns=%f", period_ns));
     void'($value$plusargs("watchdog_us=%f", watchdog_us));
@@ -2361,6 +3040,8 @@
         "both_resets": guard_both_resets();
         default:       fail($sformatf("test %s has no guard steps", test_name));
       endcase
+    if (status_steps)
+      status_resets();
     wait_ring_idle();
     wait_clk(LATENCY_LIMIT + 10);
     if (pending_queue.size() > 0)
