// ============================================================================
// dfu_texel_agent.sv : texel beat source and two-cycle checker
// ============================================================================

module dfu_texel_agent (
  input  logic         clk,
  output logic         in_valid,
  output logic [511:0] in_data,
  input  logic         out_valid,
  input  logic [511:0] out_data
);
  import dfu_ref_model::*;

  beats_t       mode;
  int unsigned  burst_left;
  int unsigned  gap_left;
  longint       beats_sent;
  longint       beats_checked;
  longint       edges;

  logic         valid_history [2];
  logic [511:0] data_history  [2];
  logic [511:0] previous_out_data;

  initial begin
    mode              = BEATS_OFF;
    burst_left        = 0;
    gap_left          = 0;
    beats_sent        = 0;
    beats_checked     = 0;
    edges             = 0;
    valid_history[0]  = 0;
    valid_history[1]  = 0;
    data_history[0]   = '0;
    data_history[1]   = '0;
    previous_out_data = '0;
    in_valid          = 0;
    in_data           = '0;
  end

  // The pipeline has no reset, so its outputs are judged from the third edge
  // after the inputs were first driven, through every reset.
  always @(posedge clk) begin
    edges++;
    if (edges > 3) begin
      if (out_valid !== valid_history[1])
        fail($sformatf("texel_out_valid is %b, texel_in_valid was %b two cycles before",
                       out_valid, valid_history[1]));
      if (out_valid && out_data !== data_history[1])
        fail("texel_out_data differs from the beat taken two cycles before");
      if (!out_valid && out_data !== previous_out_data)
        fail("texel_out_data changed while texel_out_valid was low");
      if (out_valid)
        beats_checked++;
      checks++;
    end
    valid_history[1]  = valid_history[0];
    data_history[1]   = data_history[0];
    valid_history[0]  = in_valid;
    data_history[0]   = in_data;
    previous_out_data = out_data;
    if (in_valid)
      beats_sent++;
  end

  function automatic logic [511:0] random_beat();
    logic [511:0] beat;
    for (int word = 0; word < 8; word++)
      beat[64*word +: 64] = random64();
    return beat;
  endfunction

  always @(negedge clk) begin
    bit beat;
    beat = 0;
    case (mode)
      BEATS_SINGLE: begin
        if (gap_left != 0)
          gap_left--;
        else begin
          beat     = 1;
          gap_left = 1 + random_below(4);
        end
      end
      BEATS_BURST: begin
        if (burst_left != 0) begin
          beat = 1;
          burst_left--;
        end else if (gap_left != 0)
          gap_left--;
        else begin
          beat       = 1;
          burst_left = random_below(12);
          gap_left   = 1 + random_below(3);
        end
      end
      BEATS_RANDOM: beat = chance(50);
      BEATS_ALWAYS: beat = 1;
      default: ;
    endcase
    in_valid = beat;
    in_data  = random_beat();
  end

endmodule
