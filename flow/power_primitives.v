// Flop and latch primitives for Verilator

// The kit's flop and latch tables run in Verilator with blocking assignments
// and without their unit delay, so a bit can pass two flops of a shift chain
// in one edge. These modules take the tables' names and assign nonblocking.

module sky130_fd_sc_hd__udp_dff$P (output reg Q, input D, input CLK);
  always @(posedge CLK) Q <= D;
endmodule

module sky130_fd_sc_hd__udp_dff$PR (output reg Q, input D, input CLK, input RESET);
  always @(posedge CLK or posedge RESET) Q <= RESET ? 1'b0 : D;
endmodule

module sky130_fd_sc_hd__udp_dff$PS (output reg Q, input D, input CLK, input SET);
  always @(posedge CLK or posedge SET) Q <= SET ? 1'b1 : D;
endmodule

// set wins over reset, as in the kit's table
module sky130_fd_sc_hd__udp_dff$NSR (output reg Q, input SET, input RESET, input CLK_N, input D);
  always @(posedge CLK_N or posedge SET or posedge RESET) Q <= SET ? 1'b1 : RESET ? 1'b0 : D;
endmodule

module sky130_fd_sc_hd__udp_dlatch$P (output reg Q, input D, input GATE);
  always_latch if (GATE) Q <= D;
endmodule

module sky130_fd_sc_hd__udp_dlatch$lP (output reg Q, input D, input GATE);
  always_latch if (GATE) Q <= D;
endmodule

module sky130_fd_sc_hd__udp_dlatch$PR (output reg Q, input D, input GATE, input RESET);
  always_latch if (RESET) Q <= 1'b0; else if (GATE) Q <= D;
endmodule
