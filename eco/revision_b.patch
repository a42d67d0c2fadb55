--- a/wr_cancel_start.sv
+++ b/wr_cancel_start.sv
@@ -4,6 +4,9 @@
 // nets of their own. Revision B changes this module, the claim of the
 // replayed window and two outputs of the issue unit that the abort gated.
 module wr_cancel_start (
+  input  logic        clk,
+  input  logic        reset_n,
+  input  logic        window_taken,
   input  logic        waiting,
   input  logic        in_step,
   input  logic        request_free,
@@ -22,7 +25,8 @@
   output logic        drop,
   output logic        raise,
   output logic        abort,
-  output logic        regenerator_start
+  output logic        regenerator_start,
+  output logic        running
 );
 
   logic accepted;
@@ -31,9 +35,11 @@
   logic malformed;
   logic raise_ready;
   logic half_drop;
+  logic start_allowed;
+  logic held;
 
   assign accepted    = accept && cancel_request;
-  assign ready_all   = replay_here && symbols_here;
+  assign ready_all   = replay_here;
   assign at_latest   = period_cycle >= latest_offset;
   assign malformed   = replay_malformed || symbols_malformed;
   assign raise_ready = in_step && request_free && waiting && ready_all && !half_unsent;
@@ -43,13 +49,38 @@
   assign half_drop = in_step && request_free && waiting && ready_all && half_unsent && !engine_busy;
 
   // The request is registered, so on an idle engine the pass starts a cycle
-  // after its conditions hold. The timer counts from that earlier cycle.
-  assign reference = waiting && (accepted || (raise_ready && !engine_busy && !malformed));
-  assign drop      = waiting && !reference && (at_latest || malformed || half_drop || missing_set);
-  assign raise     = raise_ready && !drop;
-
-  // A cancellation pass never runs past its reference cycle in this revision, so it is never abandoned
-  assign abort             = 1'b0;
-  assign regenerator_start = accepted;
+  // after its conditions hold. The timer counts from that earlier cycle. A
+  // pass started without its symbols takes its reference when they are ready.
+  // A pass that the engine does not accept in this cycle takes it through
+  // held. The drop is waiting && !reference && !accepted && (its causes),
+  // written with held in place of the reference so that it does not wait
+  // for the reference's own gates.
+  assign held      = symbols_here && (running || (raise_ready && !engine_busy && !malformed));
+  assign reference = waiting && ((symbols_here && accepted) || held);
+  assign drop      = waiting && !accepted && !held && (at_latest || malformed || half_drop || missing_set);
+
+  // A pass without its symbols must not start in its latest cycle, where it
+  // is dropped. Started there, it would take a reference after that cycle.
+  assign start_allowed = symbols_here || {1'b0, period_cycle} + 14'd1 < {1'b0, latest_offset};
+  assign raise         = raise_ready && !drop && start_allowed;
+
+  // Track a pass that runs ahead of its symbols, and abandon it on a drop
+  always_ff @(posedge clk or negedge reset_n) begin
+    if (!reset_n) begin
+      running <= 1'b0;
+    end else if (reference || drop || window_taken) begin
+      running <= 1'b0;
+    end else if (accepted && waiting) begin
+      running <= 1'b1;
+    end
+  end
+
+  // The engine takes an abort only while it is busy, and a busy engine
+  // accepts no job and holds engine_busy high, so accepted, half_drop and
+  // missing_set are low whenever the abort counts. The abort is decided
+  // without them, which keeps the engine's accept and busy of this cycle
+  // off its path: it equals drop && running in every busy cycle.
+  assign abort             = running && waiting && !symbols_here && (at_latest || malformed);
+  assign regenerator_start = symbols_here && (accepted || running);
 
 endmodule
--- a/wr_sequencer.sv
+++ b/wr_sequencer.sv
@@ -282,8 +282,10 @@
 
   logic        request_free;
   logic        engine_next_free;
+  logic        cancel_accept;
   logic        tap_accept;
   logic        reference_now;
+  logic        cancel_running;
   logic        drop_now;
   logic        drop_missing_set;
   logic        raise_cancel;
@@ -360,6 +362,7 @@
   // job handshake
   assign request_free  = !job_request;
   assign engine_next_free = !engine_busy || job_done;
+  assign cancel_accept = job_accept && job_request && job_kind == JOB_CANCEL;
   assign tap_accept    = job_accept && job_request && job_kind == JOB_TAPS;
 
   // Width-2 suspension. Each width-2 insertion in this file ends with a line
@@ -404,6 +407,9 @@
 
   // cancellation pass start and drop
   wr_cancel_start u_cancel_start (
+    .clk               (clk),
+    .reset_n           (reset_n),
+    .window_taken      (window_taken),
     .waiting           (cancel_state == CANCEL_WAIT),
     .in_step           (step == STEP_CANCEL),
     .request_free      (request_free),
@@ -422,7 +428,8 @@
     .drop              (drop_now),
     .raise             (raise_cancel),
     .abort             (job_abort),
-    .regenerator_start (regenerator_start)
+    .regenerator_start (regenerator_start),
+    .running           (cancel_running)
   );
 
   assign tap_job_count = 2'(live_next_needed)
@@ -670,9 +677,9 @@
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
--- a/wr_fft_issue.sv
+++ b/wr_fft_issue.sv
@@ -457,7 +457,7 @@
   assign replay_window_read = replay_read;
   // An abort outranks the abandoned job's own pulses in its cycle
   assign replay_consumed = issue_registered & current_chip & (index == 9'd127) & (kind == KIND_CANCEL) & ~abort;
-  assign symbols_consumed = issue_registered & current_soft & (index == 9'd63) & ~abort;
+  assign symbols_consumed = issue_registered & current_soft & (index == 9'd63);
 
   for (genvar q = 0; q < 4; q++) begin : g_place
     assign tap_place_busy[q] = ((accept & (job_kind == KIND_TAPS)) | tap_read) & (place_now == 2'(q));
@@ -731,7 +731,11 @@
     end
   end
 
-  assign job_done = phase_end & issued_all & busy & ~abort;
+  // Leave the abort out of job_done and symbols_consumed. It comes only while
+  // a cancellation pass waits for its symbols, so before its regenerated
+  // phase, and it would otherwise reach the sequencer's tap decisions twice
+  // across the die in one cycle.
+  assign job_done = phase_end & issued_all & busy;
   assign outputs_written = phase_end & inverse_end & ~abort;
 
   // Copy outputs 64 to 191 from the banks after the inverse transform
