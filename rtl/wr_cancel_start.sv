// Cancellation pass start and drop

// This logic is a module of its own, so that synthesis keeps its outputs as
// nets of their own. Revision B changes this module, the claim of the
// replayed window and two outputs of the issue unit that the abort gated.
module wr_cancel_start (
  input  logic        waiting,
  input  logic        in_step,
  input  logic        request_free,
  input  logic        engine_busy,
  input  logic        accept,
  input  logic        cancel_request,
  input  logic        replay_here,
  input  logic        symbols_here,
  input  logic        half_unsent,
  input  logic        missing_set,
  input  logic        replay_malformed,
  input  logic        symbols_malformed,
  input  logic [12:0] period_cycle,
  input  logic [12:0] latest_offset,
  output logic        reference,
  output logic        drop,
  output logic        raise,
  output logic        abort,
  output logic        regenerator_start
);

  logic accepted;
  logic ready_all;
  logic at_latest;
  logic malformed;
  logic raise_ready;
  logic half_drop;

  assign accepted    = accept && cancel_request;
  assign ready_all   = replay_here && symbols_here;
  assign at_latest   = period_cycle >= latest_offset;
  assign malformed   = replay_malformed || symbols_malformed;
  assign raise_ready = in_step && request_free && waiting && ready_all && !half_unsent;

  // Hold the request back while the last cancellation pass is still being
  // sent, and drop the pass if that is still so once the engine is free.
  assign half_drop = in_step && request_free && waiting && ready_all && half_unsent && !engine_busy;

  // The request is registered, so on an idle engine the pass starts a cycle
  // after its conditions hold. The timer counts from that earlier cycle.
  assign reference = waiting && (accepted || (raise_ready && !engine_busy && !malformed));
  assign drop      = waiting && !reference && (at_latest || malformed || half_drop || missing_set);
  assign raise     = raise_ready && !drop;

  // A cancellation pass never runs past its reference cycle in this revision, so it is never abandoned
  assign abort             = 1'b0;
  assign regenerator_start = accepted;

endmodule
