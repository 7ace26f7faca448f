// ============================================================================
// dfu_regfile_64x64.v : two-port 64x64 register file wrapper
// ============================================================================

module dfu_regfile_64x64 (
  input  wire        clk,
  input  wire        write_enable,
  input  wire [5:0]  write_address,
  input  wire [63:0] write_data,
  input  wire        read_enable,
  input  wire [5:0]  read_address,
  output wire [63:0] read_data
);

  // whole words only, so every mask bit is tied high
  fakeregfile_64x64 u_regfile (
    .wclk      (clk),
    .wen_in    (write_enable),
    .waddr_in  (write_address),
    .wdata_in  (write_data),
    .wmask_in  ({64{1'b1}}),
    .rclk      (clk),
    .ren_in    (read_enable),
    .raddr_in  (read_address),
    .rdata_out (read_data)
  );

endmodule
