--- a/rtl/node/qrd_node.sv
+++ b/rtl/node/qrd_node.sv
@@ -64,7 +64,7 @@
   logic [18:0]  config_data;
   logic         config_ack;
   logic         status_request;
-  logic [131:0] status_data;
+  logic [147:0] status_data;
   logic         status_ack;
 
   // chain in
--- a/rtl/node/qrd_node_core_ctl.sv
+++ b/rtl/node/qrd_node_core_ctl.sv
@@ -8,7 +8,7 @@
   output logic         config_ack,
 
   output logic         status_request,
-  output logic [131:0] status_data,
+  output logic [147:0] status_data,
   input  logic         status_ack,
 
   input  logic         format_error,
@@ -135,7 +135,7 @@
 
   always_ff @(posedge clk) begin
     if (reset_n && fabric_active && !status_request && !status_ack_seen) begin
-      status_data <= {est_blocked, chain_blocked, config_valid, running,
+      status_data <= {head_d, head_mode, est_blocked, chain_blocked, config_valid, running,
                       out_count, dup_rows, format_errors, sat_count};
     end
   end
--- a/rtl/node/qrd_node_csr.sv
+++ b/rtl/node/qrd_node_csr.sv
@@ -18,7 +18,7 @@
   input  logic         config_ack,
 
   input  logic         status_request,
-  input  logic [131:0] status_data,
+  input  logic [147:0] status_data,
   output logic         status_ack
 );
 
@@ -42,6 +42,9 @@
   logic         flush_pending;
   logic         clear_pending;
   logic         send_pending;
+  logic         first_snapshot;
+  logic         ctrl_written;
+  logic         head_d_written;
 
   logic         core_active;
   logic         core_active_q;
@@ -52,6 +55,9 @@
   logic         load;
   logic         write;
   logic         config_write;
+  logic         snapshot_take;
+  logic         restore;
+  logic         resend;
   logic [131:0] snapshot;
 
   qrd_sync u_core_sync (
@@ -90,9 +96,18 @@
   assign config_write = write & ((data_address == ADDRESS_CTRL) | (data_address == ADDRESS_HEAD_D) | (data_address == ADDRESS_CMD));
   assign core_left_reset = core_active & ~core_active_q;
 
+  // the first snapshot after a fabric reset settles the configuration. a
+  // running core keeps its own, and CTRL and HEAD_D take it back unless
+  // written since, so that no later transfer changes a running core's HEAD
+  // or d. a core that is stopped, or has none, is sent the registers. the
+  // transfers of earlier writes wait for that snapshot.
+  assign snapshot_take = status_request_seen & ~status_ack;
+  assign restore = first_snapshot & snapshot_take & status_data[128];
+  assign resend = first_snapshot & snapshot_take & ~status_data[128];
+
   // a transfer is loaded only when the last one has fully returned to idle
   assign idle = ~config_request & ~ack_seen;
-  assign load = idle & send_pending & core_active;
+  assign load = idle & send_pending & core_active & ~first_snapshot;
 
   always_ff @(posedge hclk) begin
     if (!hresetn) begin
@@ -101,21 +116,31 @@
       start_pending <= 1'b0;
       flush_pending <= 1'b0;
       clear_pending <= 1'b0;
-      send_pending <= 1'b1;
+      send_pending <= 1'b0;
+      first_snapshot <= 1'b1;
+      ctrl_written <= 1'b0;
+      head_d_written <= 1'b0;
       config_request <= 1'b0;
-      core_active_q <= 1'b0;
+      core_active_q <= 1'b1;
     end else begin
       core_active_q <= core_active;
+      first_snapshot <= first_snapshot & ~snapshot_take;
       if (write && data_address == ADDRESS_CTRL) begin
         ctrl_head <= ahb_hwdata[0];
+        ctrl_written <= 1'b1;
+      end else if (restore && !ctrl_written) begin
+        ctrl_head <= status_data[132];
       end
       if (write && data_address == ADDRESS_HEAD_D) begin
         head_d <= ahb_hwdata[14:0];
+        head_d_written <= 1'b1;
+      end else if (restore && !head_d_written) begin
+        head_d <= status_data[147:133];
       end
       start_pending <= (start_pending & ~load) | (write & (data_address == ADDRESS_CMD) & ahb_hwdata[0]);
       flush_pending <= (flush_pending & ~load) | (write & (data_address == ADDRESS_CMD) & ahb_hwdata[1]);
       clear_pending <= (clear_pending & ~load) | (write & (data_address == ADDRESS_CMD) & ahb_hwdata[2]);
-      send_pending <= (send_pending & ~load) | config_write | core_left_reset;
+      send_pending <= (send_pending & ~load) | config_write | core_left_reset | resend;
       if (!core_active) begin
         config_request <= 1'b0;
       end else if (load) begin
@@ -141,7 +166,7 @@
     end else begin
       if (status_request_seen && !status_ack) begin
         status_ack <= 1'b1;
-        snapshot <= status_data;
+        snapshot <= status_data[131:0];
       end else if (!status_request_seen) begin
         status_ack <= 1'b0;
       end
--- a/rtl/node/qrd_node_table.sv
+++ b/rtl/node/qrd_node_table.sv
@@ -95,6 +95,18 @@
     logic        est_same;
   } view_t;
 
+  // R/z flags and antenna bits on their way into the table, kept apart
+  // from the view, since each side needs only its own
+  typedef struct packed {
+    logic older;
+    logic now;
+  } rz_view_t;
+
+  typedef struct packed {
+    logic [7:0] older;
+    logic [7:0] now;
+  } mask_view_t;
+
   entry_t        entries [64];
   entry_t        entries_next [64];
   logic [63:0]   queued;
@@ -120,6 +132,12 @@
   view_t         chain_advance_view;
   view_t         est_hold_view;
   view_t         est_advance_view;
+  rz_view_t      chain_rz_view;
+  rz_view_t      chain_hold_rz;
+  rz_view_t      chain_advance_rz;
+  mask_view_t    est_mask_view;
+  mask_view_t    est_hold_mask;
+  mask_view_t    est_advance_mask;
   logic          chain_hold_crossed;
   logic          chain_advance_crossed;
 
@@ -209,6 +227,38 @@
     return view;
   endfunction
 
+  function automatic rz_view_t make_rz_view(
+    input logic [5:0]    slot,
+    input chain_record_t chain,
+    input free_record_t  free,
+    input logic          chain_rz_now,
+    input logic [5:0]    chain_slot_now
+  );
+    rz_view_t view;
+    view.older = chain.valid & chain.rz & (chain.slot == slot) & ~(free.valid & (free.slot == slot));
+    view.now = chain_rz_now & (chain_slot_now == slot);
+    return view;
+  endfunction
+
+  function automatic mask_view_t make_mask_view(
+    input logic [5:0]   slot,
+    input est_record_t  est,
+    input free_record_t free,
+    input logic [5:0]   est_slot_now,
+    input logic [2:0]   est_antenna_now
+  );
+    mask_view_t view;
+    view.older = 8'd0;
+    view.now = 8'd0;
+    if (est.valid && est.slot == slot && !(free.valid && free.slot == slot)) begin
+      view.older[est.antenna] = 1'b1;
+    end
+    if (est_slot_now == slot) begin
+      view.now[est_antenna_now] = 1'b1;
+    end
+    return view;
+  endfunction
+
   function automatic entry_t chosen_look(
     input logic [2:0] choice,
     input entry_t     head,
@@ -334,9 +384,16 @@
                                       chain_update_alloc, chain_update_slot, chain_update_index,
                                       est_update_slot, est_update_index, free_slot);
 
+  assign chain_hold_rz = make_rz_view(chain_hold_slot, chain_record, free_record, chain_update_rz, chain_update_slot);
+  assign chain_advance_rz = make_rz_view(chain_advance_slot, chain_record, free_record, chain_update_rz, chain_update_slot);
+  assign est_hold_mask = make_mask_view(est_hold_slot, est_record, free_record, est_update_slot, est_update_antenna);
+  assign est_advance_mask = make_mask_view(est_advance_slot, est_record, free_record, est_update_slot, est_update_antenna);
+
   always_ff @(posedge clk) begin
     chain_view <= chain_pop ? chain_advance_view : chain_hold_view;
     est_view <= est_pop ? est_advance_view : est_hold_view;
+    chain_rz_view <= chain_pop ? chain_advance_rz : chain_hold_rz;
+    est_mask_view <= est_pop ? est_advance_mask : est_hold_mask;
   end
 
   // table lookups of every candidate, chosen after the edge
@@ -366,16 +423,21 @@
     crossed <= chain_pop ? chain_advance_crossed : chain_hold_crossed;
   end
 
-  // slot state at the decision: the view, then the records of the last cycle
+  // slot state at the decision: the view, then the records of the last cycle.
+  // a slot of the same index whose R/z is complete, or whose eight antennas
+  // are in, holds the previous subcarrier of that index, and the beat or row
+  // waits for it to be freed.
   always_comb begin
     logic alive;
     logic killed;
     logic chain_new;
     logic est_new;
+    logic rz_done;
     alive = chain_look.valid & ~chain_view.older_free;
     killed = free_record.valid & chain_view.free_hit;
     chain_new = chain_record.valid & chain_view.chain_hit;
     est_new = est_record.valid & chain_view.est_hit;
+    rz_done = (alive & chain_look.rz) | chain_rz_view.older | (chain_record.valid & chain_rz_view.now);
     chain_taken = ~killed & (alive | chain_view.older_new | chain_new | est_new);
     if (alive) begin
       chain_same = chain_look.index == chain_view.index;
@@ -386,6 +448,9 @@
     end else begin
       chain_same = chain_view.est_same;
     end
+    if (rz_done) begin
+      chain_same = 1'b0;
+    end
   end
 
   always_comb begin
@@ -393,10 +458,12 @@
     logic killed;
     logic chain_new;
     logic est_new;
+    logic rows_done;
     alive = est_look.valid & ~est_view.older_free;
     killed = free_record.valid & est_view.free_hit;
     chain_new = chain_record.valid & est_view.chain_hit;
     est_new = est_record.valid & est_view.est_hit;
+    rows_done = &(({8{alive}} & est_look.mask) | est_mask_view.older | ({8{est_record.valid}} & est_mask_view.now));
     est_taken = ~killed & (alive | est_view.older_new | chain_new | est_new);
     if (alive) begin
       est_same = est_look.index == est_view.index;
@@ -407,6 +474,9 @@
     end else begin
       est_same = est_view.est_same;
     end
+    if (rows_done) begin
+      est_same = 1'b0;
+    end
   end
 
   // a row for an antenna that its slot already holds, found one cycle later
