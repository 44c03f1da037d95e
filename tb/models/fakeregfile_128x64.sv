// Own model of the kit's 128x64 register file macro with separate read and write ports.
module fakeregfile_128x64 (
  output logic [63:0] rdata_out,
  input  logic [63:0] wdata_in,
  input  logic [6:0]  raddr_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wmask_in,
  input  logic        wen_in,
  input  logic        ren_in,
  input  logic        wclk,
  input  logic        rclk
);

  import macro_fault_pkg::*;

  logic [63:0] memory [128];
  string path;

  initial
    path = $sformatf("%m");

  // WRITE PORT
  always @(posedge wclk)
    if (wen_in)
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);

  // READ PORT
  // The read samples the array before the write of the same edge lands, so it returns the old word.
  always @(posedge rclk)
    if (ren_in)
      rdata_out <= read_word(raddr_in, memory[raddr_in]);

  function automatic logic [63:0] read_word(logic [6:0] row, logic [63:0] word);
    logic [63:0] result;
    result = word;
    if (fault_enable && int'(row) == fault_row && fault_bit >= 0 && fault_bit < 64 &&
        path_contains(path, fault_instance))
      result[fault_bit] = fault_value;
    return result;
  endfunction

endmodule
