// Equalized chip output

module wr_eq_out (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,

  // pass start from the sequencer
  input  logic        output_start,
  input  logic        output_cancel,
  input  logic [7:0]  output_block,
  output logic        output_busy,
  output logic        output_done,

  // reorder buffer port 1
  output logic        read_enable,
  output logic [8:0]  read_address,
  input  logic [31:0] read_data,

  // equalized chips
  output logic [31:0] m_eq_tdata,
  output logic [8:0]  m_eq_tuser,
  output logic        m_eq_tlast,
  output logic        m_eq_tvalid,
  input  logic        m_eq_tready
);

  // Four words cover the two reads in flight and keep the stream gapless under tready stalls
  localparam int DEPTH = 4;

  logic        active;
  logic [7:0]  reads_left;
  logic [7:0]  read_index;
  logic        read_cancel;
  logic [7:0]  beat_index;
  logic        read_delay1;
  logic        read_delay2;
  logic [2:0]  held;
  logic [31:0] words [DEPTH];
  logic [1:0]  write_pointer;
  logic [1:0]  read_pointer;
  logic        beat_moved;
  logic [2:0]  credit;

  assign credit       = held + 3'(read_delay1) + 3'(read_delay2);
  assign read_enable  = active && reads_left != 8'd0 && credit < 3'(DEPTH);
  assign read_address = {read_cancel, read_index};
  assign beat_moved   = m_eq_tvalid && m_eq_tready;

  assign m_eq_tvalid = held != 3'd0;
  assign m_eq_tdata  = words[read_pointer];
  assign m_eq_tlast  = beat_index == 8'd191;
  assign output_busy = active;

  // Pass control and read addresses
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      active      <= 1'b0;
      reads_left  <= 8'd0;
      read_index  <= 8'd0;
      read_cancel <= 1'b0;
      beat_index  <= 8'd0;
      m_eq_tuser  <= 9'd0;
      read_delay1 <= 1'b0;
      read_delay2 <= 1'b0;
      output_done <= 1'b0;
    end else begin
      read_delay1 <= read_enable;
      read_delay2 <= read_delay1;
      output_done <= beat_moved && m_eq_tlast;

      if (output_start) begin
        active      <= 1'b1;
        reads_left  <= 8'd192;
        read_index  <= 8'd0;
        read_cancel <= output_cancel;
        beat_index  <= 8'd0;
        m_eq_tuser  <= {output_cancel, output_block};
      end else begin
        if (read_enable) begin
          reads_left <= reads_left - 8'd1;
          read_index <= read_index + 8'd1;
        end
        if (beat_moved) begin
          beat_index <= beat_index + 8'd1;
        end
        if (beat_moved && m_eq_tlast) begin
          active <= 1'b0;
        end
      end
    end
  end

  // Word queue
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      held          <= 3'd0;
      write_pointer <= 2'd0;
      read_pointer  <= 2'd0;
    end else begin
      held <= held + 3'(read_delay2) - 3'(beat_moved);
      if (read_delay2) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (beat_moved) begin
        read_pointer <= read_pointer + 2'd1;
      end
    end
  end

  // Clock the words only when a read's word arrives
  logic word_clk;

  wr_clock_gate u_word_gate (
    .clk         (clk),
    .enable      (read_delay2),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    words[write_pointer] <= read_data;
  end

endmodule
