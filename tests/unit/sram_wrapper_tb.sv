`timescale 1ns / 1ps
// SRAM wrapper testbench

// One wrapper with its stimulus, reference memory and checks
module sram_wrapper_check #(
  parameter int    ADDR_BITS = 8,
  parameter int    SEED = 1,
  parameter string NAME = "wr_sram_256x32"
) (
  input  logic clk,
  output logic done,
  output int   errors
);

  localparam int DEPTH = 1 << ADDR_BITS;
  localparam int MAX_CYCLES = 60000;
  localparam int SEGMENTS = 160;
  localparam int REPORT_LIMIT = 6;

  logic                 scan_en = 1'b0;
  logic                 port0_enable = 1'b0;
  logic                 port0_clock_enable = 1'b0;
  logic                 port0_write = 1'b0;
  logic [ADDR_BITS-1:0] port0_address = '0;
  logic [31:0]          port0_write_data = '0;
  logic [31:0]          port0_read_data;
  logic                 port1_enable = 1'b0;
  logic                 port1_clock_enable = 1'b0;
  logic [ADDR_BITS-1:0] port1_address = '0;
  logic [31:0]          port1_read_data;
  logic [1:0]           macro_clk;

  if (ADDR_BITS == 8) begin : g_256
    wr_sram_256x32 u_dut (
      .clk                (clk),
      .scan_en            (scan_en),
      .port0_enable       (port0_enable),
      .port0_clock_enable (port0_clock_enable),
      .port0_write        (port0_write),
      .port0_address      (port0_address),
      .port0_write_data   (port0_write_data),
      .port0_read_data    (port0_read_data),
      .port1_enable       (port1_enable),
      .port1_clock_enable (port1_clock_enable),
      .port1_address      (port1_address),
      .port1_read_data    (port1_read_data)
    );

    assign macro_clk = {u_dut.u_macro.clk1, u_dut.u_macro.clk0};
  end else begin : g_512
    wr_sram_512x32 u_dut (
      .clk                (clk),
      .scan_en            (scan_en),
      .port0_enable       (port0_enable),
      .port0_clock_enable (port0_clock_enable),
      .port0_write        (port0_write),
      .port0_address      (port0_address),
      .port0_write_data   (port0_write_data),
      .port0_read_data    (port0_read_data),
      .port1_enable       (port1_enable),
      .port1_clock_enable (port1_clock_enable),
      .port1_address      (port1_address),
      .port1_read_data    (port1_read_data)
    );

    assign macro_clk = {u_dut.u_macro.clk1, u_dut.u_macro.clk0};
  end

  // reference memory and the reads issued, by cycle
  logic [31:0]          memory [DEPTH];
  logic                 issued [2][MAX_CYCLES];
  logic [31:0]          issued_data [2][MAX_CYCLES];
  logic [ADDR_BITS-1:0] issued_address [2][MAX_CYCLES];
  logic                 busy [2][MAX_CYCLES];
  logic                 wrote [MAX_CYCLES];

  int seed = SEED;
  int cycle = 0;
  int stop_cycle = MAX_CYCLES;

  // coverage of the checks, per port
  int reads [2] = '{0, 0};
  int arrivals [2] = '{0, 0};
  int hold_cycles [2] = '{0, 0};
  int hold_other_busy [2] = '{0, 0};
  int hold_own_write = 0;
  int longest_gap [2] = '{0, 0};
  int back_to_back [2] = '{0, 0};
  int port_errors [2] = '{0, 0};
  int stopped_cycles [2] = '{0, 0};
  int clock_misses [2] = '{0, 0};
  int hold_stopped [2] = '{0, 0};
  int scan_cycles = 0;

  // Chance in percent that an idle port's clock runs, per segment
  int idle_clock [2] = '{100, 100};

  function automatic int pick(input int low, input int high);
    pick = low + ($unsigned($random(seed)) % (high - low + 1));
  endfunction

  function automatic logic [31:0] random_word();
    case (pick(0, 7))
      0: random_word = 32'h0000_0000;
      1: random_word = 32'hffff_ffff;
      2: random_word = 32'haaaa_aaaa;
      3: random_word = 32'h5555_5555;
      default: random_word = $random(seed);
    endcase
  endfunction

  // Drive one cycle: the inputs are set just after the rising edge that
  // starts cycle `cycle` and sampled at the edge that ends it.
  task automatic drive(input int op0, input logic [ADDR_BITS-1:0] address0,
                       input logic [31:0] data0, input int op1,
                       input logic [ADDR_BITS-1:0] address1);
    // op0: 0 idle, 1 read, 2 write; op1: 0 idle, 1 read
    // A port-1 read never meets a port-0 write of its word in one cycle.
    if (op0 == 2 && op1 == 1 && address1 == address0) begin
      address1 = address0 + 1'b1;
    end
    port0_enable <= (op0 != 0);
    port0_clock_enable <= (op0 != 0) || (pick(0, 99) < idle_clock[0]);
    port1_clock_enable <= (op1 != 0) || (pick(0, 99) < idle_clock[1]);
    scan_en <= pick(0, 99) < 2;
    port0_write <= (op0 == 2) ? 1'b1 : (op0 == 1) ? 1'b0 : pick(0, 1);
    port0_address <= (op0 != 0) ? address0 : $random(seed);
    port0_write_data <= (op0 == 2) ? data0 : $random(seed);
    port1_enable <= (op1 != 0);
    port1_address <= (op1 != 0) ? address1 : $random(seed);
    busy[0][cycle] = (op0 != 0);
    busy[1][cycle] = (op1 != 0);
    issued[0][cycle] = (op0 == 1);
    issued[1][cycle] = (op1 == 1);
    if (op0 == 1) begin
      issued_data[0][cycle] = memory[address0];
      issued_address[0][cycle] = address0;
      reads[0]++;
    end
    if (op1 == 1) begin
      issued_data[1][cycle] = memory[address1];
      issued_address[1][cycle] = address1;
      reads[1]++;
    end
    wrote[cycle] = (op0 == 2);
    if (op0 == 2) begin
      memory[address0] = data0;
    end
  endtask

  task automatic next_cycle();
    @(posedge clk);
    cycle++;
    if (cycle >= MAX_CYCLES - 4) begin
      $display("FAIL %s: stimulus longer than %0d cycles", NAME, MAX_CYCLES);
      $finish;
    end
  endtask

  // stimulus
  initial begin : stimulus
    int mode [2];
    int length [2];
    int rate [2];
    int write_rate;
    int op0;
    int op1;
    int run_seed;
    logic [ADDR_BITS-1:0] address1;
    done = 1'b0;
    for (int i = 0; i < MAX_CYCLES; i++) begin
      issued[0][i] = 1'b0;
      issued[1][i] = 1'b0;
      busy[0][i] = 1'b0;
      busy[1][i] = 1'b0;
      wrote[i] = 1'b0;
    end
    if ($value$plusargs("seed=%d", run_seed)) begin
      seed = SEED + 1000 * run_seed;
    end
    next_cycle();

    // fill every word through port 0, while port 1 reads words already written
    for (int address = 0; address < DEPTH; address++) begin
      op1 = 0;
      address1 = '0;
      if (address > 1 && pick(0, 99) < 30) begin
        op1 = 1;
        address1 = pick(0, address - 2);
      end
      drive(2, address, random_word(), op1, address1);
      next_cycle();
    end

    // segments of traffic, chosen for each port on its own:
    // 0 back-to-back reads, 1 reads with random gaps, 2 a long idle gap,
    // 3 port 0 writes only (port 0) or reads in short bursts (port 1)
    length = '{0, 0};
    mode = '{0, 0};
    rate = '{0, 0};
    write_rate = 0;
    for (int segment = 0; segment < SEGMENTS;) begin
      for (int port = 0; port < 2; port++) begin
        if (length[port] == 0) begin
          mode[port] = pick(0, 3);
          case (mode[port])
            0: length[port] = pick(2, 40);
            1: length[port] = pick(20, 120);
            2: length[port] = pick(50, 400);
            default: length[port] = pick(10, 80);
          endcase
          rate[port] = pick(5, 60);
          case (pick(0, 2))
            0: idle_clock[port] = 0;
            1: idle_clock[port] = 30;
            default: idle_clock[port] = 100;
          endcase
          if (port == 0) begin
            write_rate = pick(0, 40);
          end
          segment++;
        end
      end
      case (mode[0])
        0: op0 = 1;
        1: op0 = (pick(0, 99) < rate[0]) ? 1 : (pick(0, 99) < write_rate) ? 2 : 0;
        2: op0 = 0;
        default: op0 = (pick(0, 99) < 50) ? 2 : 0;
      endcase
      case (mode[1])
        0: op1 = 1;
        1: op1 = (pick(0, 99) < rate[1]) ? 1 : 0;
        2: op1 = 0;
        default: op1 = (pick(0, 99) < 15 || (issued[1][cycle - 1] && pick(0, 99) < 70)) ? 1 : 0;
      endcase
      drive(op0, $random(seed), random_word(), op1, $random(seed));
      length[0]--;
      length[1]--;
      next_cycle();
    end

    // a last read on each port, then a long idle gap on both
    drive(1, $random(seed), 32'h0, 1, $random(seed));
    next_cycle();
    repeat (600) begin
      drive(0, 0, 32'h0, 0, 0);
      next_cycle();
    end
    // the checks run to the end of this cycle
    stop_cycle = cycle;
    @(negedge clk);
    @(posedge clk);
    done = 1'b1;
  end

  // clock pins seen rising in this cycle, gates open and ports enabled at its edge
  logic [1:0] clocked = '0;
  logic [1:0] gate_open = '0;
  logic [1:0] port_enabled = '0;

  // checks, at the falling edge of cycle `cycle`
  logic        have_data [2] = '{1'b0, 1'b0};
  logic [31:0] held [2];
  int          held_cycle [2];
  int          held_address [2];
  int          gap [2] = '{0, 0};

  task automatic check_port(input int port, input logic [31:0] data);
    int issue;
    string what;
    issue = cycle - 2;
    if (issue >= 0 && issued[port][issue]) begin
      if (issue >= 1 && issued[port][issue - 1]) begin
        back_to_back[port]++;
      end
      arrivals[port]++;
      have_data[port] = 1'b1;
      held[port] = issued_data[port][issue];
      held_cycle[port] = issue;
      held_address[port] = issued_address[port][issue];
      gap[port] = 0;
      what = "arrival";
    end else if (have_data[port]) begin
      hold_cycles[port]++;
      if (!clocked[port]) begin
        hold_stopped[port]++;
      end
      if (busy[1 - port][cycle - 1] || busy[1 - port][cycle]) begin
        hold_other_busy[port]++;
      end
      if (port == 0 && (wrote[cycle - 1] || wrote[cycle])) begin
        hold_own_write++;
      end
      gap[port]++;
      if (gap[port] > longest_gap[port]) begin
        longest_gap[port] = gap[port];
      end
      what = "hold";
    end else begin
      return;
    end
    if (data !== held[port] || $isunknown(data)) begin
      port_errors[port]++;
      if (port_errors[port] <= REPORT_LIMIT) begin
        $display("FAIL %s port %0d cycle %0d: %s: read data %h, expected %h from the read of word %0d in cycle %0d",
                 NAME, port, cycle, what, data, held[port], held_address[port], held_cycle[port]);
      end
    end
  endtask

  // Take the gate and port enables as the macro sees them at the edge
  always @(posedge clk) begin
    gate_open = {port1_clock_enable | scan_en, port0_clock_enable | scan_en};
    port_enabled = {port1_enable, port0_enable};
    scan_cycles += scan_en;
  end

  always @(posedge macro_clk[0]) begin
    clocked[0] = 1'b1;
  end

  always @(posedge macro_clk[1]) begin
    clocked[1] = 1'b1;
  end

  // Check that each port is clocked in every cycle in which it is enabled,
  // and exactly when its gate is open
  task automatic check_clock(input int port);
    if (port_enabled[port] && !clocked[port]) begin
      port_errors[port]++;
      clock_misses[port]++;
      if (port_errors[port] <= REPORT_LIMIT) begin
        $display("FAIL %s port %0d cycle %0d: port enabled with its clock stopped", NAME, port, cycle);
      end
    end else if (clocked[port] !== gate_open[port]) begin
      port_errors[port]++;
      if (port_errors[port] <= REPORT_LIMIT) begin
        $display("FAIL %s port %0d cycle %0d: clock pin rose %0d, gate open %0d", NAME, port, cycle,
                 clocked[port], gate_open[port]);
      end
    end
    if (!clocked[port]) begin
      stopped_cycles[port]++;
    end
  endtask

  always @(negedge clk) begin
    if (cycle >= 1 && cycle <= stop_cycle) begin
      check_port(0, port0_read_data);
      check_port(1, port1_read_data);
      check_clock(0);
      check_clock(1);
    end
    clocked = '0;
  end

  assign errors = port_errors[0] + port_errors[1];

  // The bench must have tested what it claims; a vacuous run fails.
  task automatic report();
    for (int port = 0; port < 2; port++) begin
      $display("%s port %0d: %0d reads, %0d arrivals (%0d back to back), %0d hold cycles (%0d with port %0d busy), longest gap %0d, %0d errors",
               NAME, port, reads[port], arrivals[port], back_to_back[port], hold_cycles[port],
               hold_other_busy[port], 1 - port, longest_gap[port], port_errors[port]);
      if (arrivals[port] != reads[port] || reads[port] < 200 || back_to_back[port] < 50
          || hold_other_busy[port] < 200 || longest_gap[port] < 200) begin
        $display("FAIL %s port %0d: the traffic did not cover the checks", NAME, port);
        port_errors[port]++;
      end
    end
    for (int port = 0; port < 2; port++) begin
      $display("%s port %0d: %0d cycles with the clock stopped, %0d of them holding read data, %0d enabled",
               NAME, port, stopped_cycles[port], hold_stopped[port], clock_misses[port]);
      if (clock_misses[port] != 0) begin
        $display("FAIL %s port %0d: %0d cycles enabled with the clock stopped", NAME, port, clock_misses[port]);
      end
      if (stopped_cycles[port] < 1000 || hold_stopped[port] < 200) begin
        $display("FAIL %s port %0d: too few cycles with the clock stopped", NAME, port);
        port_errors[port]++;
      end
    end
    $display("%s: %0d cycles with scan_en high", NAME, scan_cycles);
    if (scan_cycles < 50) begin
      $display("FAIL %s: too few cycles with scan_en high", NAME);
      port_errors[0]++;
    end
    $display("%s port 0: %0d hold cycles next to its own writes", NAME, hold_own_write);
    if (hold_own_write < 100) begin
      $display("FAIL %s port 0: too few port-0 writes while its data is held", NAME);
      port_errors[0]++;
    end
  endtask

endmodule

module sram_wrapper_tb;

  logic clk = 1'b0;
  always #5 clk = ~clk;

  logic done_256;
  logic done_512;
  int errors_256;
  int errors_512;

  sram_wrapper_check #(.ADDR_BITS(8), .SEED(1), .NAME("wr_sram_256x32")) u_256 (
    .clk(clk), .done(done_256), .errors(errors_256));
  sram_wrapper_check #(.ADDR_BITS(9), .SEED(2), .NAME("wr_sram_512x32")) u_512 (
    .clk(clk), .done(done_512), .errors(errors_512));

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 0;
    end
    $display("sram_wrapper_tb: seed %0d", seed);
    wait (done_256 === 1'b1 && done_512 === 1'b1);
    u_256.report();
    u_512.report();
    if (errors_256 + errors_512 == 0) begin
      $display("sram_wrapper_tb: PASS");
    end else begin
      $display("sram_wrapper_tb: FAIL %0d errors", errors_256 + errors_512);
    end
    $finish;
  end

  initial begin
    #(10 * 60000 + 100);
    $display("sram_wrapper_tb: FAIL time-out");
    $finish;
  end

endmodule
