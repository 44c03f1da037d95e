// IDCODE read through the TAP of the top's netlist.
`timescale 1ns/1ps
module idcode_read_tb;

  localparam real PERIOD = 1.176;
  localparam real TCK_PERIOD = 20.0;
  localparam real TCK_OFFSET = 7.3;           // tck runs free of clk
  localparam int RESET_CYCLES = 8;            // minimum rst_n length
  localparam logic [3:0] IR_IDCODE = 4'h1;
  localparam real LIMIT_US = 20.0;

  logic clk = 1'b0;
  logic tck = 1'b0;
  logic rst_n = 1'b0;
  logic trst_n = 1'b0;
  logic tms = 1'b1;
  logic tdi = 1'b0;
  wire hdr0_ready;
  wire hdr1_ready;
  wire cpl_valid;
  wire [95:0] cpl_data;
  wire tdo;
  wire tdo_en;
  wire [15:0] scan_out;

  always #(PERIOD / 2) clk = ~clk;

  initial begin
    #(TCK_OFFSET);
    forever #(TCK_PERIOD / 2) tck = ~tck;
  end

  // DEVICE UNDER TEST
  // Functional mode, lanes idle.
  window_engine dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .hdr0_valid (1'b0),
    .hdr0_data  (96'd0),
    .hdr0_ready (hdr0_ready),
    .hdr1_valid (1'b0),
    .hdr1_data  (96'd0),
    .hdr1_ready (hdr1_ready),
    .cpl_valid  (cpl_valid),
    .cpl_data   (cpl_data),
    .cpl_ready  (1'b1),
    .tck        (tck),
    .tms        (tms),
    .tdi        (tdi),
    .trst_n     (trst_n),
    .tdo        (tdo),
    .tdo_en     (tdo_en),
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .scan_in    (16'd0),
    .scan_out   (scan_out)
  );

  // RESULTS
  int failures;
  logic [31:0] expected;

  task automatic fail(string text);
    failures++;
    $display("FAIL idcode_read: %s", text);
  endtask

  // TAP
  // tms and tdi change at the falling edge of tck and tdo is sampled at the rising edge.
  task automatic tap_cycle(bit mode, bit data, output logic sample);
    @(negedge tck);
    tms = mode;
    tdi = data;
    @(posedge tck);
    sample = tdo;
  endtask

  task automatic tap_ir(logic [3:0] code);
    logic sample;
    logic [3:0] captured;
    tap_cycle(1'b1, 1'b0, sample);
    tap_cycle(1'b1, 1'b0, sample);
    tap_cycle(1'b0, 1'b0, sample);
    tap_cycle(1'b0, 1'b0, sample);
    for (int index = 0; index < 4; index++) begin
      tap_cycle(index == 3, code[index], sample);
      captured[index] = sample;
    end
    tap_cycle(1'b1, 1'b0, sample);
    tap_cycle(1'b0, 1'b0, sample);
    if (captured !== 4'b0101)
      fail($sformatf("Capture-IR shifted out %b, expected 0101", captured));
  endtask

  task automatic tap_dr(int length, logic [63:0] data, output logic [63:0] captured);
    logic sample;
    captured = '0;
    tap_cycle(1'b1, 1'b0, sample);
    tap_cycle(1'b0, 1'b0, sample);
    tap_cycle(1'b0, 1'b0, sample);
    for (int index = 0; index < length; index++) begin
      tap_cycle(index == length - 1, data[index], sample);
      captured[index] = sample;
    end
    tap_cycle(1'b1, 1'b0, sample);
    tap_cycle(1'b0, 1'b0, sample);
  endtask

  // Shifts 64 bits, so that the pattern on tdi must follow the 32 bits of IDCODE
  task automatic read_idcode(string where);
    logic [63:0] captured;
    logic [31:0] pattern;
    pattern = 32'hc3a5_0f96;
    tap_dr(64, {32'd0, pattern}, captured);
    if (captured[31:0] !== expected)
      fail($sformatf("IDCODE read %h %s, expected %h", captured[31:0], where, expected));
    else
      $display("PASS idcode_read: IDCODE %h %s", captured[31:0], where);
    if (captured[63:32] !== pattern)
      fail($sformatf("tdi came out as %h after the 32 bits of IDCODE %s, expected %h", captured[63:32], where,
                     pattern));
  endtask

  // MAIN
  initial begin
    #(LIMIT_US * 1000.0);
    fail($sformatf("time-out after %0.1f us", LIMIT_US));
    $finish;
  end

  initial begin
    logic sample;
    failures = 0;
    if (!$value$plusargs("idcode_expect=%h", expected)) begin
      fail("no +idcode_expect=HEX");
      $finish;
    end

    // Both resets from the start, trst_n across three rising tck edges
    #(TCK_OFFSET + 2.75 * TCK_PERIOD);
    trst_n = 1'b1;
    repeat (RESET_CYCLES)
      @(negedge clk);
    rst_n = 1'b1;

    // Test-Logic-Reset by TMS, then Run-Test/Idle
    repeat (5)
      tap_cycle(1'b1, 1'b0, sample);
    tap_cycle(1'b0, 1'b0, sample);
    read_idcode("after Test-Logic-Reset");
    tap_ir(IR_IDCODE);
    read_idcode("after an instruction scan");

    if (failures == 0)
      $display("PASS idcode_read: %h read twice at %0.3f us", expected, $realtime / 1000.0);
    else
      $display("FAIL idcode_read: %0d failures at %0.3f us", failures, $realtime / 1000.0);
    $finish;
  end

endmodule
