// Engine job handshake check

// bad rises if the engine takes a job while it runs one, takes one that was
// not requested, or ends a job that it did not take since the last reset.
module MODULE_jobs (
/*INPUTS*/,
  output logic bad
);

/*OUTPUTS*/

  logic engine_running;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      engine_running <= 1'b0;
    end else if (job_accept) begin
      engine_running <= 1'b1;
    end else if (job_done || job_abort) begin
      engine_running <= 1'b0;
    end
  end

  assign bad = (job_accept && (!job_request || engine_running)) || (job_done && !engine_running);

  MODULE u_core (.*);

endmodule
