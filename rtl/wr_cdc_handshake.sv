// Four-phase clock-domain handshake

module wr_cdc_handshake #(
  parameter int WIDTH = 1
) (
  // sending side
  input  logic             source_clk,
  input  logic             source_reset_n,
  input  logic             source_start,
  input  logic [WIDTH-1:0] source_data,
  output logic             source_ready,
  output logic             source_done,

  // receiving side
  input  logic             dest_clk,
  input  logic             dest_reset_n,
  output logic             dest_valid,
  output logic [WIDTH-1:0] dest_data
);

  localparam int SETTLE_CYCLES = 3;

  typedef enum logic [1:0] {
    IDLE,
    REQUEST,
    RELEASE
  } state_t;

  state_t           state;
  logic             request;
  logic             acknowledge;
  logic             acknowledge_seen;
  logic             request_seen;
  logic             request_seen_last;
  logic [1:0]       settle_count;
  logic             settled;
  logic [WIDTH-1:0] held_data;

  // Synchronize the acknowledge into the sending side
  wr_sync u_acknowledge_sync (
    .clk      (source_clk),
    .reset_n  (source_reset_n),
    .data_in  (acknowledge),
    .data_out (acknowledge_seen)
  );

  // Wait after a reset until the synchronized acknowledge shows the far side.
  // A transfer cut by this side's reset may still be taken by the receiver,
  // and the held data must not change before that.
  always_ff @(posedge source_clk or negedge source_reset_n) begin
    if (!source_reset_n) begin
      settle_count <= '0;
    end else if (!settled) begin
      settle_count <= settle_count + 2'd1;
    end
  end

  assign settled      = settle_count == 2'(SETTLE_CYCLES);
  assign source_ready = state == IDLE && settled && !acknowledge_seen;

  // Sending side state
  always_ff @(posedge source_clk or negedge source_reset_n) begin
    if (!source_reset_n) begin
      state       <= IDLE;
      request     <= 1'b0;
      source_done <= 1'b0;
    end else begin
      source_done <= 1'b0;
      case (state)
        IDLE: begin
          if (source_ready && source_start) begin
            state   <= REQUEST;
            request <= 1'b1;
          end
        end
        REQUEST: begin
          if (acknowledge_seen) begin
            state       <= RELEASE;
            request     <= 1'b0;
            source_done <= 1'b1;
          end
        end
        default: begin
          if (!acknowledge_seen) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // Hold the data from the request on. It has no reset so that a reset of
  // the sending side cannot change it under a receiver that is taking it.
  always_ff @(posedge source_clk) begin
    if (source_ready && source_start) begin
      held_data <= source_data;
    end
  end

  // Synchronize the request into the receiving side
  wr_sync u_request_sync (
    .clk      (dest_clk),
    .reset_n  (dest_reset_n),
    .data_in  (request),
    .data_out (request_seen)
  );

  // Receiving side: take the data once per request
  always_ff @(posedge dest_clk or negedge dest_reset_n) begin
    if (!dest_reset_n) begin
      request_seen_last <= 1'b0;
      acknowledge       <= 1'b0;
      dest_valid        <= 1'b0;
    end else begin
      request_seen_last <= request_seen;
      dest_valid        <= request_seen && !request_seen_last && !acknowledge;
      if (request_seen && !request_seen_last) begin
        acknowledge <= 1'b1;
      end else if (!request_seen) begin
        acknowledge <= 1'b0;
      end
    end
  end

  // The held data is stable while dest_valid is high
  assign dest_data = held_data;

endmodule
