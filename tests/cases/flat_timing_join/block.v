// ============================================================================
// block.v : slice stand-in with one flop and one through buffer
// ============================================================================

module join_block (clk, d_in, q_out);
 input clk;
 input [1:0] d_in;
 output [1:0] q_out;

 wire entry;
 wire idle;

 BUFx2_ASAP7_75t_R entry_buffer (.A(d_in[0]),
    .Y(entry));
 DFFHQNx1_ASAP7_75t_R \stage_q[0]_reg  (.CLK(clk),
    .D(entry),
    .QN(q_out[0]));
 BUFx2_ASAP7_75t_R idle_buffer (.A(entry),
    .Y(idle));
 BUFx2_ASAP7_75t_R side_buffer (.A(d_in[1]),
    .Y(q_out[1]));
endmodule
