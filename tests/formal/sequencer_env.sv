// Sequencer with the engine's job handshake

// The engine takes a job only while it runs none, and ends only a job that it
// has taken since the last reset. Every other input is free.
module MODULE_env (
/*PORTS*/,
  output logic running_taps_seen
);

  logic engine_running;
  logic engine_accept;
  logic engine_done;

  assign engine_accept = job_accept && job_request && !engine_running;
  assign engine_done   = job_done && engine_running;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      engine_running <= 1'b0;
    end else if (engine_accept) begin
      engine_running <= 1'b1;
    end else if (engine_done || job_abort) begin
      engine_running <= 1'b0;
    end
  end

  // Compare the job kind that job_done reads, where it can be read. This
  // extra output only strengthens the proof.
  assign running_taps_seen = engine_running && u_core.running_taps;

  MODULE u_core (.*, .job_accept (engine_accept), .job_done (engine_done));

endmodule
