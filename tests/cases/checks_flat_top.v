module window_engine (clk,
    data_in,
    data_out);
 input clk;
 input data_in;
 output data_out;

 wire launched;
 wire returned;

 DFFHQNx1_ASAP7_75t_L launch (.CLK(clk),
    .D(data_in),
    .QN(launched));
 window_bank u_bank0 (.clk(clk),
    .d(launched),
    .q(returned));
 DFFHQNx1_ASAP7_75t_L capture (.CLK(clk),
    .D(returned),
    .QN(data_out));
endmodule
