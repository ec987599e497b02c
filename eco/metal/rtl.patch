diff -ruN a/join_engine.sv b/join_engine.sv
--- a/join_engine.sv
+++ b/join_engine.sv
@@ -145,6 +145,8 @@
   logic [LANES-1:0]  update_busy;
   logic [LANES-1:0]  singular_event;
   logic [LANES-1:0]  saturation_event;
+  logic [LANES-1:0]  record_close;
+  logic [9:0]        saturation_count;
 
   logic              unload_start;
   logic              unload_done;
@@ -187,6 +189,7 @@
     .status            (status),
     .core_flags        (core_flags),
     .singular_count    (singular_count),
+    .saturation_count  (saturation_count),
     .discard_count     (discard_count),
     .config_locked     (config_locked)
   );
@@ -235,6 +238,18 @@
     .unload_done         (unload_done)
   );
 
+  saturation_count #(
+    .LANES (LANES)
+  ) u_saturation_count (
+    .clk              (clk),
+    .reset_n          (core_reset_n),
+    .update_start     (update_start),
+    .saturation_event (saturation_event),
+    .record_close     (record_close),
+    .core_in_reset    (core_in_reset),
+    .visible_count    (saturation_count)
+  );
+
   // Take the error beats
   logic [LANES-1:0]            sample_valid;
   logic [LANES-1:0]            sample_ready;
@@ -364,6 +379,7 @@
       .scale             (scale),
       .singular_event    (singular_event[l]),
       .saturation_event  (saturation_event[l]),
+      .record_close      (record_close[l]),
       .fetch_valid       (fetch_valid),
       .fetch_address     (fetch_address),
       .fetch_data        (fetch_data),
diff -ruN a/lane.sv b/lane.sv
--- a/lane.sv
+++ b/lane.sv
@@ -19,6 +19,7 @@
   input  logic [3:0]           scale,
   output logic                 singular_event,
   output logic                 saturation_event,
+  output logic                 record_close,
 
   // Vector fetch from the correlator
   output logic                 fetch_valid,
@@ -86,6 +87,7 @@
     .scale                   (scale),
     .singular_event          (singular_event),
     .saturation_event        (saturation_event),
+    .record_close            (record_close),
     .fetch_valid             (fetch_valid),
     .fetch_address           (fetch_address),
     .fetch_data              (fetch_data),
diff -ruN a/lane_control.sv b/lane_control.sv
--- a/lane_control.sv
+++ b/lane_control.sv
@@ -20,6 +20,7 @@
   input  logic [3:0]           scale,
   output logic                 singular_event,
   output logic                 saturation_event,
+  output logic                 record_close,
 
   // Vector fetch from the correlator
   output logic                 fetch_valid,
@@ -590,6 +591,16 @@
     end
   end
 
+  // Close the saturation record of the update before at phases 6 and 7, after its last report and before
+  // the first of this update
+  assign record_close = running && phase[5:1] == 5'd3;
+
+  // Check that no saturation report arrives between the last one of the update before and the first of this
+  // one, around the record's close
+  report_window : assert property (@(posedge clk) disable iff (!reset_n)
+                                   (running && phase >= 6'(1 + 2 * HOPS) && phase <= 6'(7 + 2 * HOPS))
+                                   |-> !saturation_event);
+
   assign saturation_seen = saturation_in != 4'd0
                            || (take_partial && (clamps(y_rounded_re) || clamps(y_rounded_im)))
                            || (running && !skip && phase == 6'(30 + 2 * HOPS) && r_saturated)
diff -ruN a/register_file.sv b/register_file.sv
--- a/register_file.sv
+++ b/register_file.sv
@@ -40,6 +40,7 @@
   input  logic [27:0] status,
   input  logic [7:0]  core_flags,
   input  logic [8:0]  singular_count,
+  input  logic [9:0]  saturation_count,
   input  logic [23:0] discard_count,
   input  logic        config_locked
 );
@@ -331,13 +332,32 @@
     endcase
   end
 
+  // Override the next read data and response for SATURATION_COUNT
+  logic [31:0] read_data_next;
+  logic [1:0]  read_response_next;
+  logic [9:0]  read_data_low;
+  logic        read_error;
+
+  assign read_data_next     = read_taken ? read_value : s_axi_rdata;
+  assign read_response_next = read_taken ? read_response : s_axi_rresp;
+
+  saturation_read u_saturation_read (
+    .read_word       (read_word),
+    .read_taken      (read_taken),
+    .count           (saturation_count),
+    .read_data_next  (read_data_next[9:0]),
+    .read_error_next (read_response_next[1]),
+    .read_data       (read_data_low),
+    .read_error      (read_error)
+  );
+
   always_ff @(posedge axi_clk or negedge reset_n) begin
     if (!reset_n) begin
       s_axi_rdata <= 32'd0;
       s_axi_rresp <= OKAY;
-    end else if (read_taken) begin
-      s_axi_rdata <= read_value;
-      s_axi_rresp <= read_response;
+    end else begin
+      s_axi_rdata <= {read_data_next[31:10], read_data_low};
+      s_axi_rresp <= {read_error, read_response_next[0]};
     end
   end
 
diff -ruN a/saturation_count.sv b/saturation_count.sv
--- a/saturation_count.sv
+++ b/saturation_count.sv
@@ -0,0 +1,93 @@
+// Saturation count
+
+module saturation_count #(
+  parameter int LANES = 4
+) (
+  input  logic             clk,
+  input  logic             reset_n,
+  input  logic             update_start,
+  input  logic [LANES-1:0] saturation_event,
+  input  logic [LANES-1:0] record_close,
+  input  logic             core_in_reset,
+  output logic [9:0]       visible_count
+);
+
+  // Keep one record per lane of whether its current update has saturated, and whether that update is counted
+  // A lane reports the clamps of an update's written coefficients up to five cycles into the next update's
+  // period, and none of the next update's before its twelfth cycle, so each record is closed at phases 6 and 7.
+  logic [LANES-1:0] saturated;
+  logic [LANES-1:0] counted;
+  logic [LANES-1:0] uncounted;
+  logic [LANES-1:0] pending;
+  logic             record_take;
+
+  assign uncounted = saturated & ~counted;
+
+  always_ff @(posedge clk or negedge reset_n) begin
+    if (!reset_n) begin
+      saturated <= '0;
+      counted   <= '0;
+    end else begin
+      saturated <= saturation_event | (saturated & ~record_close);
+      counted   <= (counted | (uncounted & {LANES{record_take}})) & ~record_close;
+    end
+  end
+
+  // Take the uncounted updates and the clear on every second cycle only, and add them on the next such
+  // cycle, so that the count's adder has two cycles from every register that feeds it; the records keep a
+  // copy of the taking cycle of their own, which stands beside them
+  logic             take;
+  logic             start_seen;
+  logic             count_clear;
+
+  always_ff @(posedge clk or negedge reset_n) begin
+    if (!reset_n) begin
+      take        <= 1'b0;
+      record_take <= 1'b0;
+      pending     <= '0;
+      start_seen  <= 1'b0;
+      count_clear <= 1'b0;
+    end else begin
+      take        <= !take;
+      record_take <= !record_take;
+      start_seen <= update_start || (start_seen && !take);
+      if (take) begin
+        pending     <= uncounted;
+        count_clear <= start_seen;
+      end
+    end
+  end
+
+  // Count the updates that saturated since START
+  localparam int SUM_BITS = $clog2(LANES + 1);
+
+  logic [SUM_BITS-1:0] new_updates;
+
+  always_comb begin
+    new_updates = '0;
+    for (int l = 0; l < LANES; l++) begin
+      new_updates = new_updates + SUM_BITS'(pending[l]);
+    end
+  end
+
+  logic [9:0] count;
+
+  always_ff @(posedge clk or negedge reset_n) begin
+    if (!reset_n) begin
+      count <= 10'd0;
+    end else if (take) begin
+      count <= count_clear ? 10'd0 : count + 10'(new_updates);
+    end
+  end
+
+  // Show 0 while the core is in reset, because the count clears two cycles after CORE_RESET rises, and from
+  // the cycle after an accepted START until the count is cleared; the mask stands beside the count, so that
+  // the reset's far stages stay off the read select
+  assign visible_count = (core_in_reset || start_seen || count_clear) ? 10'd0 : count;
+
+  // Check that the count and what feeds its adder change only after a taking cycle, which their two-cycle
+  // paths rest on
+  count_on_take : assert property (@(posedge clk) disable iff (!reset_n)
+                                   !take |=> $stable(count) && $stable(pending) && $stable(count_clear));
+
+endmodule
diff -ruN a/saturation_read.sv b/saturation_read.sv
--- a/saturation_read.sv
+++ b/saturation_read.sv
@@ -0,0 +1,24 @@
+// Saturation count read
+
+module saturation_read (
+  input  logic [9:0] read_word,
+  input  logic       read_taken,
+  input  logic [9:0] count,
+  input  logic [9:0] read_data_next,
+  input  logic       read_error_next,
+  output logic [9:0] read_data,
+  output logic       read_error
+);
+
+  localparam logic [9:0] SATURATION_COUNT_WORD = 10'h011;
+
+  // Answer the new word with OKAY and its count, which reads 0 while the core is in reset
+  // The released next state of the data is 0 on a taken read of this word, which release 2.0 left
+  // unmapped, so an or gate stands in for a multiplexer.
+  logic count_read;
+
+  assign count_read = read_taken && read_word == SATURATION_COUNT_WORD;
+  assign read_data  = read_data_next | ({10{count_read}} & count);
+  assign read_error = read_error_next && !count_read;
+
+endmodule
