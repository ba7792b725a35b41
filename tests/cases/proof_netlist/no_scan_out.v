module compute_tile (core_clk,
    rst_n,
    scan_in);
 input core_clk;
 input rst_n;
 input [1:0] scan_in;

 FILLER_ASAP7_75t_R FILLER_0_1 ();
endmodule
