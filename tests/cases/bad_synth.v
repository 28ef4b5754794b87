module caledonia_seg (clk);
 input clk;
 fakeram7_64x256 \u_stage_b0_lo.u_macro  (
    .clk(clk)
  );
endmodule
