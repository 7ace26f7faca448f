// ============================================================================
// dfu_unpack.v : image and sampler descriptor unpack
// ============================================================================

module dfu_unpack (
  input  wire [119:0] line,
  input  wire         sampler,
  input  wire         out_of_bounds,
  output reg  [159:0] descriptor
);

  // ==========================================================================
  // Image fields
  // ==========================================================================

  wire [157:0] image_body;
  wire [14:0]  width;
  wire [14:0]  height;
  wire [11:0]  depth;
  wire [4:0]   mip_levels;
  wire [13:0]  pitch_units;

  assign width       = {1'b0, line[53:40]} + 15'd1;
  assign height      = {1'b0, line[67:54]} + 15'd1;
  assign depth       = {1'b0, line[78:68]} + 12'd1;
  assign mip_levels  = {1'b0, line[82:79]} + 5'd1;
  assign pitch_units = line[107:94] + 14'd1;

  // the pitch in bytes keeps its low 20 bits, so the count wraps at 14 bits
  assign image_body = {20'd0,
                       line[119:108],
                       pitch_units, 6'd0,
                       line[93:91],
                       line[90:83],
                       mip_levels,
                       depth,
                       height,
                       width,
                       line[39:0], 8'd0};

  // ==========================================================================
  // Sampler fields
  // ==========================================================================

  wire [157:0] sampler_body;
  wire [11:0]  min_lod;
  wire [11:0]  max_lod;
  wire [2:0]   anisotropy_log2;
  wire [4:0]   max_anisotropy;
  wire [2:0]   compare_function;

  assign min_lod          = line[39:28];
  assign max_lod          = line[51:40] > min_lod ? line[51:40] : min_lod;
  assign anisotropy_log2  = line[54:52];
  assign max_anisotropy   = anisotropy_log2[2] ? 5'd16 : 5'd1 << anisotropy_log2[1:0];
  assign compare_function = line[57:55];

  assign sampler_body = {88'd0,
                         line[63:58],
                         compare_function != 3'd0,
                         compare_function,
                         max_anisotropy,
                         max_lod,
                         min_lod,
                         {3{line[27]}}, line[27:15],
                         line[14:0]};

  // ==========================================================================
  // Descriptor
  // ==========================================================================

  always @(*) begin
    if (out_of_bounds) begin
      descriptor = {1'b1, sampler, 158'd0};
    end else if (sampler) begin
      descriptor = {1'b0, 1'b1, sampler_body};
    end else begin
      descriptor = {1'b0, 1'b0, image_body};
    end
  end

endmodule
