// Soft mapper with the beat count compared where it is read

module MODULE_env (
/*PORTS*/,
  output logic [7:0] beat_in_fill,
  output logic [5:0] first_in_flight
);

  // These extra outputs only strengthen the proof. State 1 is FILL.
  assign beat_in_fill    = (u_core.state == 2'd1) ? u_core.beat : '0;
  assign first_in_flight = u_core.first_pipe & u_core.valid_pipe[5:0];

  MODULE u_core (.*);

endmodule
