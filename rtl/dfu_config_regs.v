// ============================================================================
// dfu_config_regs.v : AXI4-Lite slave and configuration registers
// ============================================================================

module dfu_config_regs #(
  parameter OUTSTANDING_BITS = 7
) (
  input  wire                        cfg_clk,
  input  wire                        cfg_rst_n,

  // AXI4-Lite
  input  wire                        axi_awvalid,
  output wire                        axi_awready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [11:0]                 axi_awaddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  wire                        axi_wvalid,
  output wire                        axi_wready,
  input  wire [31:0]                 axi_wdata,
  input  wire [3:0]                  axi_wstrb,
  output reg                         axi_bvalid,
  input  wire                        axi_bready,
  output wire [1:0]                  axi_bresp,
  input  wire                        axi_arvalid,
  output wire                        axi_arready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [11:0]                 axi_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  output reg                         axi_rvalid,
  input  wire                        axi_rready,
  output reg  [31:0]                 axi_rdata,
  output wire [1:0]                  axi_rresp,

  // core status
  input  wire                        init_busy,
  input  wire                        staging_full,
  input  wire [OUTSTANDING_BITS-1:0] l2_outstanding,
  input  wire [31:0]                 l2_request_count,
  input  wire [31:0]                 l2_fill_count,

  // configuration
  output wire [39:4]                 image_base,
  output wire [39:3]                 sampler_base,
  output reg  [31:0]                 image_count,
  output reg  [31:0]                 sampler_count,
  output reg                         invalidate_request
);

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam [9:0] WORD_CTRL             = 10'h000;
  localparam [9:0] WORD_STATUS           = 10'h001;
  localparam [9:0] WORD_IMAGE_BASE_LO    = 10'h004;
  localparam [9:0] WORD_IMAGE_BASE_HI    = 10'h005;
  localparam [9:0] WORD_IMAGE_COUNT      = 10'h006;
  localparam [9:0] WORD_SAMPLER_BASE_LO  = 10'h008;
  localparam [9:0] WORD_SAMPLER_BASE_HI  = 10'h009;
  localparam [9:0] WORD_SAMPLER_COUNT    = 10'h00A;
  localparam [9:0] WORD_L2_REQUEST_COUNT = 10'h010;
  localparam [9:0] WORD_L2_FILL_COUNT    = 10'h011;
  localparam [9:0] WORD_L2_OUTSTANDING   = 10'h012;

  // ==========================================================================
  // Write channels
  // ==========================================================================

  // Address and data are held from their handshakes until the response is
  // taken, which keeps their ready outputs low meanwhile.
  reg         port_live;
  reg         address_held;
  reg         data_held;
  reg  [9:0]  write_word;
  reg  [31:0] write_data;
  reg  [3:0]  write_strobe;
  wire        perform_write;

  always @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      port_live <= 1'b0;
    end else begin
      port_live <= 1'b1;
    end
  end

  assign axi_awready   = port_live && !address_held;
  assign axi_wready    = port_live && !data_held;
  assign axi_arready   = port_live && !axi_rvalid;
  assign axi_bresp     = 2'b00;
  assign axi_rresp     = 2'b00;
  assign perform_write = address_held && data_held && !axi_bvalid;

  always @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      address_held <= 1'b0;
      data_held    <= 1'b0;
      axi_bvalid   <= 1'b0;
    end else if (axi_bvalid && axi_bready) begin
      address_held <= 1'b0;
      data_held    <= 1'b0;
      axi_bvalid   <= 1'b0;
    end else begin
      if (axi_awvalid && axi_awready) begin
        address_held <= 1'b1;
      end
      if (axi_wvalid && axi_wready) begin
        data_held <= 1'b1;
      end
      if (perform_write) begin
        axi_bvalid <= 1'b1;
      end
    end
  end

  always @(posedge cfg_clk) begin
    if (axi_awvalid && axi_awready) begin
      write_word <= axi_awaddr[11:2];
    end
    if (axi_wvalid && axi_wready) begin
      write_data   <= axi_wdata;
      write_strobe <= axi_wstrb;
    end
  end

  // ==========================================================================
  // Configuration registers
  // ==========================================================================

  reg  [35:0] image_base_word;
  reg  [36:0] sampler_base_word;
  wire [31:0] image_base_lo;
  wire [31:0] image_base_hi;
  wire [31:0] sampler_base_lo;
  wire [31:0] sampler_base_hi;
  wire [31:0] written;

  function [31:0] merge_bytes;
    input [31:0] old_value;
    input [31:0] new_value;
    input [3:0]  strobe;
    integer      i;
    begin
      for (i = 0; i < 4; i = i + 1) begin
        merge_bytes[8*i +: 8] = strobe[i] ? new_value[8*i +: 8] : old_value[8*i +: 8];
      end
    end
  endfunction

  assign image_base_lo   = {image_base_word[27:0], 4'h0};
  assign image_base_hi   = {24'd0, image_base_word[35:28]};
  assign sampler_base_lo = {sampler_base_word[28:0], 3'h0};
  assign sampler_base_hi = {24'd0, sampler_base_word[36:29]};
  assign image_base      = image_base_word;
  assign sampler_base    = sampler_base_word;

  // the old value of the addressed register under the strobes
  reg  [31:0] old_value;

  always @(*) begin
    case (write_word)
      WORD_IMAGE_BASE_LO:   old_value = image_base_lo;
      WORD_IMAGE_BASE_HI:   old_value = image_base_hi;
      WORD_IMAGE_COUNT:     old_value = image_count;
      WORD_SAMPLER_BASE_LO: old_value = sampler_base_lo;
      WORD_SAMPLER_BASE_HI: old_value = sampler_base_hi;
      default:              old_value = sampler_count;
    endcase
  end

  assign written = merge_bytes(old_value, write_data, write_strobe);

  always @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      image_base_word   <= 36'd0;
      sampler_base_word <= 37'd0;
      image_count       <= 32'd0;
      sampler_count     <= 32'd0;
    end else if (perform_write) begin
      case (write_word)
        WORD_IMAGE_BASE_LO:   image_base_word[27:0]    <= written[31:4];
        WORD_IMAGE_BASE_HI:   image_base_word[35:28]   <= written[7:0];
        WORD_IMAGE_COUNT:     image_count              <= written;
        WORD_SAMPLER_BASE_LO: sampler_base_word[28:0]  <= written[31:3];
        WORD_SAMPLER_BASE_HI: sampler_base_word[36:29] <= written[7:0];
        WORD_SAMPLER_COUNT:   sampler_count            <= written;
        default: begin
        end
      endcase
    end
  end

  // invalidate request, one configuration cycle long
  always @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      invalidate_request <= 1'b0;
    end else begin
      invalidate_request <= perform_write && write_word == WORD_CTRL && write_strobe[0] && write_data[0];
    end
  end

  // ==========================================================================
  // Read channel
  // ==========================================================================

  reg [31:0] read_value;

  always @(*) begin
    case (axi_araddr[11:2])
      WORD_CTRL:             read_value = {31'd0, init_busy};
      WORD_STATUS:           read_value = {29'd0, staging_full, l2_outstanding != {OUTSTANDING_BITS{1'b0}}, init_busy};
      WORD_IMAGE_BASE_LO:    read_value = image_base_lo;
      WORD_IMAGE_BASE_HI:    read_value = image_base_hi;
      WORD_IMAGE_COUNT:      read_value = image_count;
      WORD_SAMPLER_BASE_LO:  read_value = sampler_base_lo;
      WORD_SAMPLER_BASE_HI:  read_value = sampler_base_hi;
      WORD_SAMPLER_COUNT:    read_value = sampler_count;
      WORD_L2_REQUEST_COUNT: read_value = l2_request_count;
      WORD_L2_FILL_COUNT:    read_value = l2_fill_count;
      WORD_L2_OUTSTANDING:   read_value = {{(32-OUTSTANDING_BITS){1'b0}}, l2_outstanding};
      // the reserved word 0x050 reads 0 in this revision
      default:               read_value = 32'd0;
    endcase
  end

  always @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      axi_rvalid <= 1'b0;
    end else if (axi_arvalid && axi_arready) begin
      axi_rvalid <= 1'b1;
    end else if (axi_rready) begin
      axi_rvalid <= 1'b0;
    end
  end

  always @(posedge cfg_clk) begin
    if (axi_arvalid && axi_arready) begin
      axi_rdata <= read_value;
    end
  end

endmodule
