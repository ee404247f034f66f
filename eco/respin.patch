--- a/rtl/ere_context.sv
+++ b/rtl/ere_context.sv
@@ -53,7 +53,8 @@
   output logic srr_rejected,
   output logic untracked,
   output logic data_dropped,
-  output logic rec_miss
+  output logic rec_miss,
+  output logic srr_outside
 );
 
   // request as carried from C1 to C3
@@ -445,9 +446,8 @@
   assign state_sent = current.state == STATE_RSP_SENT;
   assign response_held = current.state == STATE_RSP_HELD;
 
-  // The respin widens this term to RSP_HELD by rewiring its loads, so it keeps a net of its own. It holds the
-  // SRR's kind too, because synthesis may hand the loads of a plain state decode to this net.
-  assign status_resend = c3.iu_status && current.state == STATE_RSP_SENT;
+  // resend a sent or held response
+  assign status_resend = c3.iu_status && (current.state == STATE_RSP_SENT || response_held);
   assign any_flag = current.in_recovery || current.rewinding || current.refetch_wait;
   assign reusable = !current.in_recovery && (current.state == STATE_IDLE || state_sent || current.state == STATE_CLOSED);
 
@@ -834,6 +834,9 @@
   assign data_dropped = result_valid && result_op == OP_RX_DATA && !result_accept;
   assign rec_miss = result_valid && result_op == OP_REC && !result_hit;
 
+  // flag a data offset on a read that the window could not serve
+  assign srr_outside = result_srr && result_hit && found_read && result_recovery == RECOVER_REFETCH_DATA;
+
   // A dirty entry always gets the macro before it is pushed out, by the read rule above.
   a_dirty_kept: assert property (@(posedge clk) disable iff (!rst_n) (c3_valid && older.dirty) |-> write_older)
     else $error("context bypass dropped an unwritten update");
--- a/rtl/ere_port.sv
+++ b/rtl/ere_port.sv
@@ -63,6 +63,7 @@
   input  global_config_t global_config,
   input  port_config_t port_config,
   output port_events_t events,
+  output logic srr_outside,
   output logic init_done,
 
   // recovery controller
@@ -194,7 +195,8 @@
     .srr_rejected(events.srr_rejected),
     .untracked(events.untracked),
     .data_dropped(events.data_dropped),
-    .rec_miss(events.rec_miss)
+    .rec_miss(events.rec_miss),
+    .srr_outside(srr_outside)
   );
 
   // track the slots this port holds
--- a/rtl/ere_registers.sv
+++ b/rtl/ere_registers.sv
@@ -24,6 +24,7 @@
 
   // status
   input  port_events_t              events [2],
+  input  logic [1:0]                srr_outside,
   input  logic [1:0]                slot_timeout,
   input  logic [1:0]                init_done,
   input  logic [RECOVERY_SLOTS-1:0] slot_busy
@@ -52,6 +53,8 @@
   logic [4:0] port_offset;
   logic [31:0] read_value;
   logic [STATUS_BITS-1:0] status_value;
+  logic outside_value;
+  logic [1:0] outside_status;
   logic address_used;
 
   // The respin adds a status bit from these strobes, so each keeps a net of its own.
@@ -224,6 +227,16 @@
       end
     end
 
+    // keep the SRR offsets that the window could not serve
+    // The set comes from the port's C4 result registers, so this bit is set a cycle ahead of the others.
+    always_ff @(posedge clk or negedge rst_n) begin
+      if (!rst_n) begin
+        outside_status[p] <= 1'b0;
+      end else begin
+        outside_status[p] <= srr_outside[p] || (outside_status[p] && !(status_write[p] && access_write_data[7]));
+      end
+    end
+
     // count the events
     always_ff @(posedge clk or negedge rst_n) begin
       if (!rst_n) begin
@@ -283,13 +296,14 @@
 
   // read the status of the selected port
   assign status_value = ({STATUS_BITS{status_read[0]}} & port_status[0]) | ({STATUS_BITS{status_read[1]}} & port_status[1]);
+  assign outside_value = (status_read[0] && outside_status[0]) || (status_read[1] && outside_status[1]);
 
   // answer the access
   // Leave these without reset, so that a reset of this domain cannot change
   // them while the ring node samples them.
   always_ff @(posedge clk) begin
     if (perform) begin
-      access_read_data <= read_value | 32'(status_value);
+      access_read_data <= read_value | 32'(status_value) | {24'd0, outside_value, 7'd0};
       access_error <= !address_used;
     end
   end
--- a/rtl/shorelark_ere.sv
+++ b/rtl/shorelark_ere.sv
@@ -125,6 +125,7 @@
   global_config_t global_config;
   port_config_t port_config [2];
   port_events_t events [2];
+  logic [1:0] srr_outside;
   logic [1:0] init_done;
   logic slot_reserved [2];
   logic [SLOT_BITS-1:0] reserved_slot [2];
@@ -217,6 +218,7 @@
     .global_config(global_config),
     .port_config(port_config[0]),
     .events(events[0]),
+    .srr_outside(srr_outside[0]),
     .init_done(init_done[0]),
     .slot_reserved(slot_reserved[0]),
     .reserved_slot(reserved_slot[0]),
@@ -282,6 +284,7 @@
     .global_config(global_config),
     .port_config(port_config[1]),
     .events(events[1]),
+    .srr_outside(srr_outside[1]),
     .init_done(init_done[1]),
     .slot_reserved(slot_reserved[1]),
     .reserved_slot(reserved_slot[1]),
@@ -339,6 +342,7 @@
     .global_config(global_config),
     .port_config(port_config),
     .events(events),
+    .srr_outside(srr_outside),
     .slot_timeout(slot_timeout),
     .init_done(init_done),
     .slot_busy(slot_busy)
