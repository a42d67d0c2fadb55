// Register block testbench

`timescale 1ps / 1ps

module regs_tb #(
  parameter bit BAD_EXPECTATION = 1'b0
);

  localparam int HCLK_HALF = 10000;

  localparam logic [11:0] ID               = 12'h000;
  localparam logic [11:0] CONTROL          = 12'h004;
  localparam logic [11:0] LAG              = 12'h008;
  localparam logic [11:0] SCRAMBLING_INIT  = 12'h00C;
  localparam logic [11:0] STATUS           = 12'h010;
  localparam logic [11:0] IRQ_STATUS       = 12'h014;
  localparam logic [11:0] IRQ_ENABLE       = 12'h018;
  localparam logic [11:0] RESERVED         = 12'h01C;
  localparam logic [11:0] BLOCKS_DONE      = 12'h020;
  localparam logic [11:0] ENGINE_CYCLES    = 12'h03C;

  localparam int HCLK_RESET = 0;
  localparam int CORE_RESET = 1;
  localparam int BOTH_RESET = 2;

  // Clocks and resets
  logic hclk = 1'b0;
  logic core_clk = 1'b0;
  logic hresetn = 1'b0;
  logic core_rst_n = 1'b0;
  logic hreset_n;
  logic reset_n;

  always #HCLK_HALF hclk = ~hclk;

  always begin
    #6060 core_clk = 1'b1;
    #6061 core_clk = 1'b0;
  end

  wr_reset_sync u_hclk_reset (
    .clk         (hclk),
    .reset_in_n  (hresetn),
    .test_mode   (1'b0),
    .reset_out_n (hreset_n)
  );

  wr_reset_sync u_core_reset (
    .clk         (core_clk),
    .reset_in_n  (core_rst_n),
    .test_mode   (1'b0),
    .reset_out_n (reset_n)
  );

  // Bus and core side
  logic        ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = 2'b00;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic        ahb_irq;

  logic        config_valid;
  logic        enable;
  logic        cancel_enable;
  logic [6:0]  lag;
  logic [17:0] scrambling_init;
  logic        config_update;
  logic        config_needed;
  logic [15:0] counter [7];
  logic [12:0] engine_cycles_max = '0;
  logic        snapshot = 1'b0;

  assign config_needed = !config_valid;

  wr_regs dut (
    .hclk              (hclk),
    .hreset_n          (hreset_n),
    .hreset_async_n    (hresetn),
    .scan_en           (1'b0),
    .ahb_hsel          (ahb_hsel),
    .ahb_haddr         (ahb_haddr),
    .ahb_htrans        (ahb_htrans),
    .ahb_hwrite        (ahb_hwrite),
    .ahb_hsize         (ahb_hsize),
    .ahb_hwdata        (ahb_hwdata),
    .ahb_hready        (ahb_hreadyout),
    .ahb_hreadyout     (ahb_hreadyout),
    .ahb_hresp         (ahb_hresp),
    .ahb_hrdata        (ahb_hrdata),
    .ahb_irq           (ahb_irq),
    .clk               (core_clk),
    .reset_n           (reset_n),
    .config_valid      (config_valid),
    .enable            (enable),
    .cancel_enable     (cancel_enable),
    .lag               (lag),
    .scrambling_init   (scrambling_init),
    .config_update     (config_update),
    .config_needed     (config_needed),
    .blocks_done       (counter[0]),
    .cancel_done       (counter[1]),
    .live_dropped      (counter[2]),
    .cancel_dropped    (counter[3]),
    .window_discarded  (counter[4]),
    .tap_errors        (counter[5]),
    .output_late       (counter[6]),
    .engine_cycles_max (engine_cycles_max),
    .snapshot          (snapshot)
  );

  // Results
  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string message);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %0t ns: %s", $time / 1000, message);
    end
  endtask

  // Configuration tuples as the core holds them
  typedef logic [26:0] tuple_t;

  function automatic tuple_t make_tuple(input logic [1:0] control, input logic [6:0] lag_value,
                                        input logic [17:0] scrambling);
    return {scrambling, lag_value, control};
  endfunction

  tuple_t core_tuple;
  tuple_t reset_tuple;
  tuple_t old_tuple;
  tuple_t new_tuple;
  bit     sent [tuple_t];
  int     updates = 0;
  int     mixed_updates = 0;
  int     reset_value_updates = 0;
  bit     core_reset_active = 1'b0;
  int     valid_drops = 0;

  assign core_tuple  = {scrambling_init, lag, cancel_enable, enable};
  assign reset_tuple = make_tuple(2'd0, 7'd40, 18'd1);
  assign old_tuple   = make_tuple(2'd1, 7'd5, 18'h2AAAA);
  assign new_tuple   = make_tuple(2'd2, 7'd77, 18'h15555);

  // Record every tuple the registers send
  always @(posedge hclk) begin
    if (dut.u_config_crossing.source_start && dut.u_config_crossing.source_ready) begin
      sent[dut.u_config_crossing.source_data] = 1'b1;
    end
  end

  // Check that the core takes only whole tuples
  bit expect_reset_values = 1'b1;

  always @(posedge core_clk) begin
    if (config_update) begin
      updates++;
      if (!sent.exists(core_tuple)) begin
        mixed_updates++;
      end
      if (core_tuple == reset_tuple && !expect_reset_values) begin
        reset_value_updates++;
      end
    end
  end

  // Count losses of the configuration outside core resets
  logic config_valid_last = 1'b0;

  always @(posedge core_clk) begin
    if (config_valid_last && !config_valid && !core_reset_active) begin
      valid_drops++;
    end
    config_valid_last <= config_valid;
  end

  // Bus transfers, started just after a rising hclk edge
  task automatic tick(input int cycles);
    repeat (cycles) @(posedge hclk);
    #1;
  endtask

  task automatic transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                          input logic [2:0] size, output logic [31:0] read_data,
                          output bit error, output int waits);
    bit ready;
    bit response;
    int error_cycles;

    ahb_hsel   = 1'b1;
    ahb_haddr  = address;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    ahb_hsize  = size;
    tick(1);
    ahb_hsel   = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = data;

    waits        = 0;
    error_cycles = 0;
    error        = 1'b0;
    forever begin
      @(negedge hclk);
      ready     = ahb_hreadyout;
      response  = ahb_hresp;
      read_data = ahb_hrdata;
      tick(1);
      if (response) begin
        error_cycles++;
      end else if (!ready) begin
        waits++;
      end
      if (ready) begin
        break;
      end
    end

    // ERROR takes exactly two cycles, the first with hreadyout low
    if (error_cycles != 0) begin
      error = 1'b1;
      check(error_cycles == 2, $sformatf("ERROR response of %0d cycles at 0x%03h", error_cycles, address));
    end
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit          error;
    int          waits;

    transfer(1'b1, address, data, 3'd2, unused, error, waits);
    check(!error, $sformatf("write 0x%03h answered OKAY", address));
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    bit error;
    int waits;

    transfer(1'b0, address, 32'd0, 3'd2, data, error, waits);
    check(!error, $sformatf("read 0x%03h answered OKAY", address));
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected,
                                 input string name);
    logic [31:0] value;

    read_register(address, value);
    check(value == expected, $sformatf("%s reads 0x%08h, expected 0x%08h", name, value, expected));
  endtask

  task automatic expect_error(input bit write, input logic [11:0] address, input logic [2:0] size,
                              input string name);
    logic [31:0] unused;
    bit          error;
    int          waits;

    transfer(write, address, 32'hFFFF_FFFF, size, unused, error, waits);
    check(error, $sformatf("%s gets ERROR", name));
  endtask

  // Resets of exactly the minimum length
  task automatic hclk_reset_pulse();
    @(posedge hclk);
    #1;
    hresetn = 1'b0;
    ahb_hsel   = 1'b0;
    ahb_htrans = 2'b00;
    repeat (4) @(posedge hclk);
    #1;
    hresetn = 1'b1;
  endtask

  task automatic core_reset_pulse();
    @(posedge core_clk);
    #1;
    core_rst_n = 1'b0;
    core_reset_active = 1'b1;
    repeat (4) @(posedge core_clk);
    #1;
    core_rst_n = 1'b1;
  endtask

  // Core counters, reset with the core
  task automatic take_snapshot();
    @(posedge core_clk);
    #1;
    snapshot = 1'b1;
    @(posedge core_clk);
    #1;
    snapshot = 1'b0;
  endtask

  task automatic set_counters(input logic [15:0] base);
    for (int index = 0; index < 7; index++) begin
      counter[index] = base + 16'(index * 257);
    end
    engine_cycles_max = 13'(base) + 13'd99;
  endtask

  task automatic read_counters(output logic [15:0] values [8]);
    logic [31:0] value;

    for (int index = 0; index < 8; index++) begin
      read_register(BLOCKS_DONE + 12'(4 * index), value);
      values[index] = value[15:0];
    end
  endtask

  function automatic bit counters_equal(input logic [15:0] values [8], input logic [15:0] base,
                                        input bit zero);
    for (int index = 0; index < 7; index++) begin
      if (values[index] != (zero ? 16'd0 : base + 16'(index * 257))) begin
        return 1'b0;
      end
    end
    return values[7] == (zero ? 16'd0 : {3'd0, 13'(base) + 13'd99});
  endfunction

  task automatic program_config(input tuple_t value);
    write_register(SCRAMBLING_INIT, {14'd0, value[26:9]});
    write_register(LAG, {25'd0, value[8:2]});
    write_register(CONTROL, {30'd0, value[1:0]});
  endtask

  task automatic settle();
    tick(80);
  endtask

  // Test steps
  task automatic test_reset_values();
    logic [31:0] lag_reset;

    $display("regs_tb: reset values");
    lag_reset = BAD_EXPECTATION ? 32'd41 : 32'd40;
    expect_register(ID, 32'h5752_0100, "ID");
    expect_register(CONTROL, 32'd0, "CONTROL");
    expect_register(LAG, lag_reset, "LAG");
    expect_register(SCRAMBLING_INIT, 32'd1, "SCRAMBLING_INIT");
    expect_register(STATUS, 32'h4, "STATUS after both resets");
    expect_register(IRQ_STATUS, 32'd0, "IRQ_STATUS");
    expect_register(IRQ_ENABLE, 32'd0, "IRQ_ENABLE");
    expect_register(RESERVED, 32'd0, "word 0x01C");
    for (int index = 0; index < 8; index++) begin
      expect_register(BLOCKS_DONE + 12'(4 * index), 32'd0, $sformatf("counter at 0x%03h", 32 + 4 * index));
    end
    check(config_valid && core_tuple == reset_tuple, "core holds the reset values after both resets");
    check(ahb_irq == 1'b0, "ahb_irq low after reset");
  endtask

  task automatic test_access();
    $display("regs_tb: register access");
    write_register(CONTROL, 32'hFFFF_FFFF);
    expect_register(CONTROL, 32'h3, "CONTROL all ones");
    write_register(LAG, 32'hFFFF_FFFF);
    expect_register(LAG, 32'h7F, "LAG all ones");
    write_register(SCRAMBLING_INIT, 32'hFFFF_FFFF);
    expect_register(SCRAMBLING_INIT, 32'h3FFFF, "SCRAMBLING_INIT all ones");
    write_register(IRQ_ENABLE, 32'hFFFF_FFFF);
    expect_register(IRQ_ENABLE, 32'h1F, "IRQ_ENABLE all ones");
    write_register(IRQ_ENABLE, 32'h0);
    expect_register(IRQ_ENABLE, 32'h0, "IRQ_ENABLE cleared");
    write_register(RESERVED, 32'hFFFF_FFFF);
    expect_register(RESERVED, 32'h0, "word 0x01C ignores writes");
    write_register(IRQ_STATUS, 32'hFFFF_FFFF);
    expect_register(IRQ_STATUS, 32'h0, "IRQ_STATUS write of ones to clear bits");
    program_config(reset_tuple);
    settle();
  endtask

  task automatic test_errors();
    logic [11:0] read_only [10];

    $display("regs_tb: ERROR responses");
    write_register(CONTROL, 32'h1);
    expect_error(1'b0, 12'h040, 3'd2, "read of 0x040");
    expect_error(1'b1, 12'h040, 3'd2, "write of 0x040");
    expect_error(1'b0, 12'hFFC, 3'd2, "read of 0xFFC");
    expect_error(1'b1, 12'h800, 3'd2, "write of 0x800");
    read_only = '{ID, STATUS, 12'h020, 12'h024, 12'h028, 12'h02C, 12'h030, 12'h034, 12'h038, 12'h03C};
    foreach (read_only[index]) begin
      expect_error(1'b1, read_only[index], 3'd2, $sformatf("write of read-only 0x%03h", read_only[index]));
    end
    for (int size = 0; size < 8; size++) begin
      if (size != 2) begin
        expect_error(1'b1, CONTROL, 3'(size), $sformatf("write of size %0d", size));
        expect_error(1'b0, CONTROL, 3'(size), $sformatf("read of size %0d", size));
      end
    end
    expect_register(CONTROL, 32'h1, "CONTROL unchanged by ERROR writes");
    expect_register(ID, 32'h5752_0100, "ID unchanged by ERROR writes");
    program_config(reset_tuple);
    settle();
  endtask

  task automatic test_configuration();
    logic [31:0] value;
    int          updates_before;

    $display("regs_tb: configuration transfer");
    updates_before = updates;
    expect_reset_values = 1'b0;
    write_register(LAG, 32'd9);
    read_register(STATUS, value);
    check(value[1], "CONFIG_BUSY high after a write");
    write_register(SCRAMBLING_INIT, 32'h2BCDE);
    write_register(CONTROL, 32'h3);
    tick(2);
    write_register(LAG, 32'd11);
    settle();
    check(core_tuple == make_tuple(2'd3, 7'd11, 18'h2BCDE), "core holds the last values written");
    check(updates > updates_before, "core saw config_update");
    expect_register(STATUS, 32'h4, "CONFIG_BUSY low once acknowledged");
  endtask

  task automatic test_counters();
    logic [15:0] values [8];
    logic [31:0] status;

    $display("regs_tb: counters and interrupts");
    set_counters(16'd100);
    take_snapshot();
    settle();
    read_counters(values);
    check(counters_equal(values, 16'd100, 1'b0), "counters show the snapshot");
    read_register(IRQ_STATUS, status);
    write_register(IRQ_STATUS, 32'h1F);
    write_register(IRQ_ENABLE, 32'h1F);
    check(ahb_irq == 1'b0, "ahb_irq low with IRQ_STATUS clear");

    // Change one counter at a time
    for (int bit_index = 0; bit_index < 5; bit_index++) begin
      counter[bit_index + 2] = counter[bit_index + 2] + 16'd1;
      take_snapshot();
      settle();
      expect_register(IRQ_STATUS, 32'(1 << bit_index), $sformatf("IRQ_STATUS bit %0d set by its counter", bit_index));
      check(ahb_irq == 1'b1, $sformatf("ahb_irq high for bit %0d", bit_index));
      write_register(IRQ_STATUS, 32'h0);
      check(ahb_irq == 1'b1, "write of zeros keeps the bit");
      write_register(IRQ_STATUS, 32'(1 << bit_index));
      check(ahb_irq == 1'b0, $sformatf("ahb_irq low after clearing bit %0d", bit_index));
    end

    // Done counters and the engine maximum raise nothing
    counter[0] = counter[0] + 16'd1;
    counter[1] = counter[1] + 16'd1;
    engine_cycles_max = engine_cycles_max + 13'd1;
    take_snapshot();
    settle();
    expect_register(IRQ_STATUS, 32'd0, "done counters set no IRQ_STATUS bit");

    // A bit set while disabled raises no interrupt
    write_register(IRQ_ENABLE, 32'h1E);
    counter[2] = counter[2] + 16'd1;
    take_snapshot();
    settle();
    expect_register(IRQ_STATUS, 32'h1, "status bit set while disabled");
    check(ahb_irq == 1'b0, "ahb_irq low while its bit is disabled");
    write_register(IRQ_ENABLE, 32'h1F);
    check(ahb_irq == 1'b1, "ahb_irq high once enabled");
    write_register(IRQ_STATUS, 32'h1F);
    write_register(IRQ_ENABLE, 32'h0);
  endtask

  // Reset in the given offset of a configuration transfer
  task automatic config_reset_case(input int kind, input int offset);
    logic [31:0] value;
    int          drops_before;
    int          mixed_before;
    int          reset_values_before;

    expect_reset_values = 1'b0;
    program_config(old_tuple);
    settle();
    check(core_tuple == old_tuple, $sformatf("case %0d/%0d: core holds the old values", kind, offset));
    drops_before        = valid_drops;
    mixed_before        = mixed_updates;
    reset_values_before = reset_value_updates;

    program_config(new_tuple);
    expect_reset_values = kind == BOTH_RESET;
    fork
      begin
        if (kind != CORE_RESET) begin
          tick(offset);
          hclk_reset_pulse();

          // Access in the first cycle after the reset ends
          write_register(IRQ_ENABLE, 32'h15);
          expect_register(IRQ_ENABLE, 32'h15, "IRQ_ENABLE written in the first cycle after hresetn");
          write_register(IRQ_ENABLE, 32'h0);
        end
      end
      begin
        if (kind != HCLK_RESET) begin
          if (kind == CORE_RESET) begin
            repeat (offset) @(posedge core_clk);
          end else begin
            tick(offset);
          end
          core_reset_pulse();
          if (kind == CORE_RESET) begin
            tick(0);
            expect_register(ID, 32'h5752_0100, "ID read in the first cycle after core_rst_n");
          end
        end
      end
    join
    settle();
    core_reset_active = 1'b0;

    check(mixed_updates == mixed_before, $sformatf("case %0d/%0d: core took only whole tuples", kind, offset));
    case (kind)
      HCLK_RESET: begin
        check(valid_drops == drops_before, $sformatf("hclk reset at %0d: core kept its configuration", offset));
        check(reset_value_updates == reset_values_before,
              $sformatf("hclk reset at %0d: core not sent the reset values", offset));
        check(core_tuple != reset_tuple, $sformatf("hclk reset at %0d: core does not hold reset values", offset));
        expect_register(LAG, 32'd40, "LAG back to its reset value");
        expect_register(SCRAMBLING_INIT, 32'd1, "SCRAMBLING_INIT back to its reset value");
        expect_register(STATUS, 32'h4, "STATUS shows a configured core");
      end
      CORE_RESET: begin
        check(config_valid && core_tuple == new_tuple,
              $sformatf("core reset at %0d: core holds the registers' values", offset));
        expect_register(LAG, 32'd77, "LAG kept through a core reset");
        expect_register(STATUS, 32'h4, "STATUS shows a configured core");
      end
      default: begin
        check(config_valid && core_tuple == reset_tuple,
              $sformatf("both resets at %0d: core holds the reset values", offset));
        expect_register(CONTROL, 32'd0, "CONTROL back to its reset value");
      end
    endcase
  endtask

  // Reset in the given offset of a counter transfer
  task automatic counter_reset_case(input int kind, input int offset);
    logic [15:0] values [8];
    bit          zero;
    bit          old_copy;
    bit          new_copy;

    set_counters(16'd1000);
    take_snapshot();
    settle();
    read_counters(values);
    check(counters_equal(values, 16'd1000, 1'b0), "counters show the old copy");

    set_counters(16'd2000);
    fork
      take_snapshot();
      begin
        if (kind == HCLK_RESET) begin
          tick(offset);
          hclk_reset_pulse();
        end else begin
          repeat (offset) @(posedge core_clk);
          fork
            core_reset_pulse();
            if (kind == BOTH_RESET) begin
              hclk_reset_pulse();
            end
          join
        end
      end
    join
    settle();
    core_reset_active = 1'b0;

    read_counters(values);
    zero     = counters_equal(values, 16'd0, 1'b1);
    old_copy = counters_equal(values, 16'd1000, 1'b0);
    new_copy = counters_equal(values, 16'd2000, 1'b0);
    case (kind)
      HCLK_RESET: check(zero || new_copy, $sformatf("hclk reset at %0d: counters read 0 or the whole copy", offset));
      CORE_RESET: check(old_copy || new_copy, $sformatf("core reset at %0d: counters show a whole copy", offset));
      default:    check(zero || new_copy, $sformatf("both resets at %0d: counters read 0 or the whole copy", offset));
    endcase

    // The core's counters restart after its reset
    if (kind != HCLK_RESET) begin
      set_counters(16'd0);
      for (int index = 0; index < 7; index++) begin
        counter[index] = 16'd0;
      end
      engine_cycles_max = 13'd0;
    end
    take_snapshot();
    settle();
    read_counters(values);
    check(kind == HCLK_RESET ? counters_equal(values, 16'd2000, 1'b0) : counters_equal(values, 16'd0, 1'b1),
          $sformatf("case %0d/%0d: next snapshot shows the core's counters", kind, offset));
    write_register(IRQ_STATUS, 32'h1F);
  endtask

  task automatic test_first_copy_interrupts();
    logic [31:0] status;

    $display("regs_tb: first copy after each reset");
    set_counters(16'd300);
    take_snapshot();
    settle();
    write_register(IRQ_STATUS, 32'h1F);

    // After an hclk reset the first copy is only shown
    hclk_reset_pulse();
    tick(4);
    take_snapshot();
    settle();
    expect_register(BLOCKS_DONE, 32'd300, "first copy after an hclk reset is shown");
    expect_register(IRQ_STATUS, 32'd0, "first copy after an hclk reset sets no status bit");
    program_config(reset_tuple);
    settle();

    // After a core reset the first copy is compared with zero
    core_reset_pulse();
    for (int index = 0; index < 7; index++) begin
      counter[index] = 16'd0;
    end
    counter[5] = 16'd1;
    engine_cycles_max = 13'd0;
    settle();
    core_reset_active = 1'b0;
    take_snapshot();
    settle();
    read_register(IRQ_STATUS, status);
    check(status == 32'h8, $sformatf("first copy after a core reset sets only the tap error bit (0x%0h)", status));
    write_register(IRQ_STATUS, 32'h1F);
  endtask

  task automatic test_core_in_reset();
    logic [31:0] value;

    $display("regs_tb: status during a core reset");
    core_rst_n = 1'b0;
    core_reset_active = 1'b1;
    tick(6);
    read_register(STATUS, value);
    check(value[0] == 1'b1 && value[2] == 1'b0, $sformatf("STATUS 0x%0h shows the core in reset", value));
    check(value[1] == 1'b1, "CONFIG_BUSY while the resend waits for the core");
    core_rst_n = 1'b1;
    settle();
    core_reset_active = 1'b0;
    expect_register(STATUS, 32'h4, "STATUS after the core reset");
    check(config_valid && core_tuple == make_tuple(2'd3, 7'd11, 18'h2BCDE),
          "core got the registers' configuration again");
  endtask

  initial begin
    for (int index = 0; index < 7; index++) begin
      counter[index] = 16'd0;
    end

    // Release both resets and let the reset values reach the core
    repeat (6) @(posedge hclk);
    #1;
    hresetn    = 1'b1;
    core_rst_n = 1'b1;
    settle();

    test_reset_values();
    test_access();
    test_errors();
    test_configuration();
    test_counters();
    test_core_in_reset();
    test_first_copy_interrupts();

    $display("regs_tb: hclk reset in every cycle of a configuration transfer");
    for (int offset = 0; offset < 24; offset++) begin
      config_reset_case(HCLK_RESET, offset);
    end
    $display("regs_tb: core reset in every cycle of a configuration transfer");
    for (int offset = 0; offset < 40; offset++) begin
      config_reset_case(CORE_RESET, offset);
    end
    $display("regs_tb: both resets in every cycle of a configuration transfer");
    for (int offset = 0; offset < 24; offset++) begin
      config_reset_case(BOTH_RESET, offset);
    end

    $display("regs_tb: hclk reset in every cycle of a counter transfer");
    for (int offset = 0; offset < 16; offset++) begin
      counter_reset_case(HCLK_RESET, offset);
    end
    $display("regs_tb: core reset in every cycle of a counter transfer");
    for (int offset = 0; offset < 24; offset++) begin
      counter_reset_case(CORE_RESET, offset);
    end
    $display("regs_tb: both resets in every cycle of a counter transfer");
    for (int offset = 0; offset < 24; offset++) begin
      counter_reset_case(BOTH_RESET, offset);
    end

    $display("regs_tb: %0d checks passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $display("regs_tb: FAIL");
      $fatal(1, "regs_tb failed");
    end
    $display("regs_tb: PASS");
    $finish;
  end

endmodule
