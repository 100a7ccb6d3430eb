--- a/tb/qrd_node_tb.sv
+++ b/tb/qrd_node_tb.sv
@@ -353,6 +353,39 @@
     push_main_rows(token, vector, index, shuffle);
   endtask
 
+  // Head mode with H and y zero leaves R = d I and z = 0, which the model
+  // gives exactly for every d from 1,024 to 32,767, so such a subcarrier is
+  // checked against head_d without a vector set of its own. Its token holds
+  // vector -1.
+  logic [14:0] head_d;
+
+  initial head_d = HEAD_D_VALUE;
+
+  task automatic queue_zero_head(input int index);
+    int           token;
+    logic [255:0] row;
+    token = new_token(index, -1, EXPECT_HEAD);
+    /*verilator unroll_disable*/
+    for (int a = 0; a < ANTENNAS; a++) begin
+      row = '0;
+      row[229:227] = 3'(a);
+      push_row(token, indexed_row(row, index), a);
+    end
+  endtask
+
+  function automatic logic [127:0] diagonal_beat(input logic [14:0] d, input int beat);
+    logic [CHAIN_BEATS * 128 - 1:0] stream;
+    int offset;
+    stream = '0;
+    offset = 0;
+    /*verilator unroll_disable*/
+    for (int j = 0; j < ANTENNAS; j++) begin
+      stream[offset +: 16] = {1'b0, d};
+      offset += 16 + 32 * (ANTENNAS - 1 - j);
+    end
+    return stream[beat * 128 +: 128];
+  endfunction
+
   // head mode ignores chain in, so its beats carry no subcarrier
   task automatic queue_head(input int vector, input int index, input bit with_chain = 1'b1);
     int token;
@@ -556,6 +589,7 @@
 
   // chain out monitor and its ready
   int     out_ready_mode;
+  int     out_ready_percent;
   int     stall_run;
   int     stall_cycles;
   int     longest_stall;
@@ -572,6 +606,7 @@
 
   initial begin
     out_ready_mode = 0;
+    out_ready_percent = 100;
     stall_run = 0;
     stall_cycles = 0;
     longest_stall = 0;
@@ -598,7 +633,10 @@
     end
     token = expected_out[0];
     s = tokens[token];
-    if (s.kind == EXPECT_HEAD) begin
+    if (s.kind == EXPECT_HEAD && s.vector < 0) begin
+      expected = diagonal_beat(head_d, out_beat);
+      saturated = 1'b0;
+    end else if (s.kind == EXPECT_HEAD) begin
       expected = head_expect[s.vector * CHAIN_BEATS + out_beat];
       saturated = head_sat[s.vector][0];
     end else begin
@@ -630,10 +668,12 @@
   endtask
 
   // out ready pattern, always high in mode 0, long random stalls in mode 1,
-  // and in mode 2 high only for the beats that out_allow lets through
+  // in mode 2 high only for the beats that out_allow lets through, and in
+  // mode 3 high in out_ready_percent of the cycles
   function automatic bit next_out_ready();
     if (out_ready_mode == 0) return 1'b1;
     if (out_ready_mode == 2) return out_allow > 0;
+    if (out_ready_mode == 3) return chance(out_ready_percent);
     if (out_ready_left == 0) begin
       out_ready_high = !out_ready_high;
       if (out_ready_high) out_ready_left = 1 + (chance(30) ? draw(150) : draw(12));
@@ -1561,6 +1601,218 @@
     start_node();
   endtask
 
+  // Both streams carry indices 0 to symbol - 1 over and over, as when the
+  // index restarts at every OFDM symbol, with chain out held at first, so
+  // that subcarriers meet earlier ones of their index still in the table.
+  // Each subcarrier has a vector of its own, so an overwrite cannot pass.
+  // Rows slower than chain in (est_gap) let a beat 0 find its index with
+  // R/z complete and rows still missing.
+  localparam int RECURRING_SUBCARRIERS = 192;
+  localparam int RECURRING_HOLD = 4000;
+
+  task automatic run_recurring_index(input int symbol, input int est_gap);
+    int          count;
+    int          vectors [MAIN_COUNT];
+    logic [31:0] data;
+    est_gap_percent = est_gap;
+    if (symbol < 1 || symbol > INDEX_RANGE) begin
+      fail($sformatf("symbol length %0d outside 1 to %0d", symbol, INDEX_RANGE));
+      return;
+    end
+    count = symbol * ((RECURRING_SUBCARRIERS + symbol - 1) / symbol);
+
+    /*verilator unroll_disable*/
+    for (int n = 0; n < MAIN_COUNT; n++) vectors[n] = n;
+    /*verilator unroll_disable*/
+    for (int n = MAIN_COUNT - 1; n > 0; n--) begin
+      int other;
+      int keep;
+      other = draw(n + 1);
+      keep = vectors[n];
+      vectors[n] = vectors[other];
+      vectors[other] = keep;
+    end
+
+    hold_outputs();
+    start_node();
+    /*verilator unroll_disable*/
+    for (int n = 0; n < count; n++) queue_main(vectors[n % MAIN_COUNT], n % symbol);
+    wait (chain_accepted > 0);
+    repeat (RECURRING_HOLD) @(posedge clk);
+
+    // the table is full by now, and the next subcarrier of a held index
+    // waits on both streams
+    read_register(STATUS_ADDRESS, data);
+    $display("%0d subcarriers of %0d in symbols of %0d, %0d chain in beats and %0d rows taken with chain out held, STATUS %h",
+             count, count / symbol, symbol, chain_accepted, rows_accepted, data);
+    if (data[CHAIN_BLOCKED] !== 1'b1 || data[EST_BLOCKED] !== 1'b1)
+      fail($sformatf("STATUS %h with chain out held, CHAIN_BLOCKED and EST_BLOCKED expected", data));
+    free_outputs();
+    wait_outputs();
+    check_counters();
+  endtask
+
+  // Head mode with a random d, chain in idle and the rows of 30 subcarriers,
+  // then a fabric reset and the rows of 100 more. The core keeps running,
+  // and its first status snapshot after the reset gives CTRL and HEAD_D back
+  // its HEAD and d. With release_write, CTRL is written in the first cycle
+  // after the reset, so that its transfer waits for the snapshot and must
+  // carry the restored d. Otherwise CTRL is read back to back from the first
+  // cycle after the reset, then written with its own value while rows are
+  // still taken, as software does after a reset.
+  localparam int HEAD_RESET_DELAY = 800;
+  localparam int HEAD_RESET_BEFORE = 30;
+  localparam int HEAD_RESET_AFTER = 100;
+  localparam int CONFIG_READS = 16;
+  localparam int SNAPSHOT_MARGIN = 4;
+
+  // CTRL reads 0 until the first snapshot and 1 from then on
+  task automatic check_restore_reads();
+    longint release_ps;
+    int     restored_at;
+    release_ps = picoseconds(u_ahb.release_time);
+    restored_at = 0;
+    /*verilator unroll_disable*/
+    foreach (u_ahb.burst_data[n]) begin
+      int          after;
+      logic [31:0] expected;
+      after = int'((picoseconds(u_ahb.burst_times[n]) - release_ps + HCLK_PS - 1) / HCLK_PS);
+      if (restored_at == 0 && u_ahb.burst_data[n] === 32'h1) restored_at = after;
+      expected = (restored_at > 0 || after > FIRST_SNAPSHOT_CYCLES + SNAPSHOT_MARGIN) ? 32'h1 : 32'h0;
+      if (u_ahb.burst_data[n] !== expected) begin
+        fail($sformatf("CTRL reads %h %0d hclk cycles after hresetn rose, %h expected", u_ahb.burst_data[n],
+                       after, expected));
+        break;
+      end
+    end
+    if (restored_at > 0)
+      $display("CTRL read %0d times from the first cycle after the fabric reset, 1 from %0d hclk cycles after hresetn rose",
+               u_ahb.burst_data.size(), restored_at);
+    else $display("CTRL read %0d times from the first cycle after the fabric reset, never 1", u_ahb.burst_data.size());
+  endtask
+
+  task automatic run_fabric_reset_head(input bit release_write);
+    int          base;
+    int          outputs_before;
+    logic [31:0] data;
+    head_d = 15'(1024 + draw(32768 - 1024));
+    $display("head mode with d = %h", head_d);
+    configure(1'b1, head_d);
+    start_node();
+    out_ready_percent = 60;
+    out_ready_mode = 3;
+    base = draw(INDEX_RANGE);
+    /*verilator unroll_disable*/
+    for (int n = 0; n < HEAD_RESET_BEFORE; n++) queue_zero_head((base + n) % INDEX_RANGE);
+    wait (rows_accepted > 0);
+    repeat (HEAD_RESET_DELAY) @(posedge clk);
+    outputs_before = outputs_checked - outputs_checked_at_reset;
+    $display("fabric reset with %0d subcarriers out and %0d complete", outputs_before, completions);
+    if (outputs_before >= HEAD_RESET_BEFORE) fail("bench: every subcarrier left before the fabric reset");
+
+    fork
+      begin
+        if (release_write) u_ahb.fabric_reset_access(FABRIC_RESET_CYCLES, CTRL_ADDRESS, 32'h1, data);
+        else u_ahb.fabric_reset_reads(FABRIC_RESET_CYCLES, CTRL_ADDRESS, CONFIG_READS);
+      end
+      begin
+        wait (hresetn === 1'b0);
+        wait (hresetn === 1'b1);
+        /*verilator unroll_disable*/
+        for (int n = HEAD_RESET_BEFORE; n < HEAD_RESET_BEFORE + HEAD_RESET_AFTER; n++)
+          queue_zero_head((base + n) % INDEX_RANGE);
+      end
+    join
+
+    // configuration after the reset
+    if (release_write) begin
+      if (data !== 32'h1) fail($sformatf("CTRL reads %h in the first access after the fabric reset", data));
+      poll_status(PENDING, 1'b0, "the end of the transfer of the CTRL write");
+    end else begin
+      check_restore_reads();
+    end
+    expect_register(CTRL_ADDRESS, 32'h1, "CTRL after the fabric reset");
+    expect_register(HEAD_D_ADDRESS, {17'b0, head_d}, "HEAD_D after the fabric reset");
+    read_register(STATUS_ADDRESS, data);
+    if (data[RUNNING] !== 1'b1 || data[CONFIG_VALID] !== 1'b1 || data[PENDING] !== 1'b0)
+      fail($sformatf("STATUS %h after the fabric reset, running with no transfer expected", data));
+
+    // CTRL rewritten with its own value, which sends HEAD_D along with it
+    if (!release_write) begin
+      u_ahb.write(CTRL_ADDRESS, 32'h1);
+      poll_status(PENDING, 1'b0, "the end of the transfer of the CTRL write");
+      $display("CTRL written again with %0d of %0d subcarriers complete", completions,
+               HEAD_RESET_BEFORE + HEAD_RESET_AFTER);
+      if (completions >= HEAD_RESET_BEFORE + HEAD_RESET_AFTER)
+        fail("bench: every subcarrier complete before the CTRL write was sent");
+    end
+
+    wait_outputs();
+    out_ready_mode = 0;
+    $display("%0d subcarriers out after the fabric reset",
+             outputs_checked - outputs_checked_at_reset - outputs_before);
+    expect_register(CTRL_ADDRESS, 32'h1, "CTRL at the end");
+    expect_register(HEAD_D_ADDRESS, {17'b0, head_d}, "HEAD_D at the end");
+    check_counters();
+  endtask
+
+  // The port_faults run takes the cases of recurring_index and
+  // fabric_reset_head one after the other in one simulation. Each case after
+  // the first starts from a core reset, which empties the node and clears its
+  // counters, with the ready and gap settings back at their defaults, and has
+  // a watchdog of its own.
+  typedef struct {
+    bit fabric_reset;
+    bit release_write;
+    int symbol;
+    int est_gap;
+  } fault_case_t;
+
+  localparam int CASE_WATCHDOG = 40_000;
+
+  task automatic run_port_faults();
+    fault_case_t cases [$];
+    int          symbol;
+    int          est_gap;
+    if (test_name == "recurring_index") begin
+      if (!$value$plusargs("symbol=%d", symbol)) symbol = SLOTS;
+      if (!$value$plusargs("est_gap=%d", est_gap)) est_gap = 0;
+      cases.push_back('{1'b0, 1'b0, symbol, est_gap});
+    end else if (test_name == "fabric_reset_head") begin
+      cases.push_back('{1'b1, $test$plusargs("release_write") != 0, 0, 0});
+    end else begin
+      cases.push_back('{1'b0, 1'b0, 64, 0});
+      cases.push_back('{1'b0, 1'b0, 48, 0});
+      cases.push_back('{1'b0, 1'b0, 1, 0});
+      cases.push_back('{1'b0, 1'b0, 1, 50});
+      cases.push_back('{1'b1, 1'b0, 0, 0});
+      cases.push_back('{1'b1, 1'b1, 0, 0});
+    end
+
+    /*verilator unroll_disable*/
+    foreach (cases[n]) begin
+      watchdog_cycles = cycle + CASE_WATCHDOG;
+      if (n > 0) begin
+        core_reset();
+        bring_up();
+      end
+      out_ready_mode = 0;
+      est_gap_percent = 0;
+      if (cases[n].fabric_reset && cases[n].release_write) begin
+        $display("case %0d at cycle %0d: fabric reset in head mode, CTRL written in the first cycle after it",
+                 n + 1, cycle);
+        run_fabric_reset_head(1'b1);
+      end else if (cases[n].fabric_reset) begin
+        $display("case %0d at cycle %0d: fabric reset in head mode", n + 1, cycle);
+        run_fabric_reset_head(1'b0);
+      end else begin
+        $display("case %0d at cycle %0d: recurring index, symbols of %0d, est_gap %0d", n + 1, cycle,
+                 cases[n].symbol, cases[n].est_gap);
+        run_recurring_index(cases[n].symbol, cases[n].est_gap);
+      end
+    end
+  endtask
+
   task automatic run_registers();
     logic [31:0] data;
     logic [11:0] unmapped [] = '{12'h024, 12'h028, 12'h03C, 12'h040, 12'h0FC, 12'h100, 12'h404,
@@ -3002,6 +3254,7 @@
         watchdog_cycles = 40_000;
         run_registers();
       end
+      "port_faults", "recurring_index", "fabric_reset_head": run_port_faults();
       "clear": begin
         watchdog_cycles = 120_000;
         clear_started = 1'b1;
