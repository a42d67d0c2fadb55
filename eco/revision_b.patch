--- a/wr_sequencer.sv
+++ b/wr_sequencer.sv
@@ -287,6 +287,9 @@
   logic        cancel_accept;
   logic        tap_accept;
   logic        ready_all;
+  logic        symbols_here;
+  logic        cancel_running;
+  logic        start_allowed;
   logic        at_latest;
   logic        raise_ready;
   logic        reference_now;
@@ -405,8 +408,8 @@
 `line 372 "rtl/wr_sequencer.sv" 0
 
   // cancellation pass start and drop
-  assign ready_all = replay_ready && replay_block == cancel_block
-                  && symbols_ready && symbols_block == cancel_block;
+  assign symbols_here = symbols_ready && symbols_block == cancel_block;
+  assign ready_all    = replay_ready && replay_block == cancel_block;
   assign at_latest = period_cycle >= latest_offset;
   assign malformed = replay_malformed || symbols_malformed;
   assign raise_ready = step == STEP_CANCEL && request_free && cancel_state == CANCEL_WAIT && ready_all
@@ -418,16 +421,20 @@
                   && cancel_half_unsent && !engine_busy;
 
   // The request is registered, so on an idle engine the pass starts a cycle
-  // after its conditions hold. The timer counts from that earlier cycle.
-  assign reference_now = cancel_state == CANCEL_WAIT
-                      && (cancel_accept || (raise_ready && !engine_busy && !malformed));
+  // after its conditions hold. The timer counts from that earlier cycle. A
+  // pass started without its symbols takes its reference when they are ready.
+  assign reference_now = cancel_state == CANCEL_WAIT && symbols_here
+                      && (cancel_accept || cancel_running || (raise_ready && !engine_busy && !malformed));
   // Drop for a missing set only on an idle engine, because the engine's
   // job_done depends on job_abort, which an abort on this drop would drive.
   assign drop_missing_set = step == STEP_CANCEL_TAPS && request_free && !engine_busy
                          && cancel_state == CANCEL_WAIT && !hc_holds_cancel && !cancel_place_found;
-  assign drop_now      = cancel_state == CANCEL_WAIT && !reference_now
+  assign drop_now      = cancel_state == CANCEL_WAIT && !reference_now && !cancel_accept
                       && (at_latest || malformed || half_drop || drop_missing_set);
-  assign raise_cancel  = raise_ready && !drop_now;
+  // A pass without its symbols must not start in its latest cycle, where it
+  // is dropped. Started there, it would take a reference after that cycle.
+  assign start_allowed = symbols_here || {1'b0, period_cycle} + 14'd1 < {1'b0, latest_offset};
+  assign raise_cancel  = raise_ready && !drop_now && start_allowed;
 
   assign tap_job_count = 2'(live_next_needed)
                        + 2'(cancel_enable && cancel_next_needed)
@@ -605,8 +612,24 @@
 
   assign expected_cancel_block = cancel_block;
 
-  // A cancellation pass never runs past its reference cycle in this revision, so it is never abandoned
-  assign job_abort = 1'b0;
+  // Track a pass that runs ahead of its symbols, and abandon it on a drop
+  always_ff @(posedge clk or negedge reset_n) begin
+    if (!reset_n) begin
+      cancel_running <= 1'b0;
+    end else if (reference_now || drop_now || window_taken) begin
+      cancel_running <= 1'b0;
+    end else if (cancel_accept && cancel_state == CANCEL_WAIT) begin
+      cancel_running <= 1'b1;
+    end
+  end
+
+  // The engine takes an abort only while it is busy, and a busy engine
+  // accepts no job and holds engine_busy high, so cancel_accept and
+  // half_drop are low whenever the abort counts. The abort is decided
+  // without them, which keeps the engine's accept of this cycle off its
+  // path: it equals drop_now && cancel_running in every busy cycle.
+  assign job_abort = cancel_running && cancel_state == CANCEL_WAIT && !symbols_here
+                  && (at_latest || malformed || drop_missing_set);
 
   // Channel spectra held in HL and HC
   always_ff @(posedge clk or negedge reset_n) begin
@@ -665,7 +688,7 @@
   assign symbols_stale = symbols_ready && !store_claimed && !store_release
                       && !(cancel_state == CANCEL_WAIT && symbols_block == cancel_block);
 
-  assign regenerator_start = cancel_accept;
+  assign regenerator_start = symbols_here && (cancel_accept || cancel_running);
   assign regenerated_ready = regenerator_done;
   assign store_available   = store_owner == OWNER_MAPPER;
 
@@ -678,9 +701,9 @@
       store_owner    <= OWNER_MAPPER;
     end else begin
 
-      if (reference_now) begin
+      if (cancel_accept || (reference_now && !cancel_running)) begin
         replay_claimed <= 1'b1;
-      end else if (replay_consumed) begin
+      end else if (replay_consumed || drop_now) begin
         replay_claimed <= 1'b0;
       end
       // Free a dropped pass's windows too. A window still being received is then taken through its tlast.
@@ -695,7 +718,7 @@
 
       case (store_owner)
         OWNER_MAPPER: begin
-          if (cancel_accept) begin
+          if (regenerator_start) begin
             store_owner <= OWNER_REGENERATOR;
           end
         end
