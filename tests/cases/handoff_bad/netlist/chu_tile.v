module chu_tile (clk,
    seg_credit,
    seg_valid);
 input clk;
 output seg_credit;
 input seg_valid;

 BUFx2_ASAP7_75t_R u_credit (.A(seg_valid),
    .Y(seg_credit));
endmodule
