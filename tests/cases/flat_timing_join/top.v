// ============================================================================
// top.v : two slice stand-ins in a chain between top flops
// ============================================================================

module join_top (clk, d_in, unused_in, q_out, q_side);
 input clk;
 input d_in;
 input unused_in;
 output q_out;
 output q_side;

 wire clk_buffered;
 wire to_west;
 wire west_to_east;
 wire side_west;
 wire from_east;
 wire capture_qn;
 wire tap;

 BUFx4_ASAP7_75t_R clock_buffer (.A(clk),
    .Y(clk_buffered));
 BUFx2_ASAP7_75t_R clock_load (.A(clk_buffered),
    .Y());
 DFFHQNx1_ASAP7_75t_R launch_q (.CLK(clk_buffered),
    .D(d_in),
    .QN(to_west));
 join_block u_west (.clk(clk_buffered),
    .d_in({d_in, to_west}),
    .q_out({side_west, west_to_east}));
 join_block u_east (.clk(clk_buffered),
    .d_in({side_west, west_to_east}),
    .q_out({q_side, from_east}));
 BUFx2_ASAP7_75t_R tap_buffer (.A(west_to_east),
    .Y(tap));
 DFFHQNx1_ASAP7_75t_R capture_q (.CLK(clk_buffered),
    .D(from_east),
    .QN(capture_qn));
 BUFx2_ASAP7_75t_R output_buffer (.A(capture_qn),
    .Y(q_out));
endmodule
