module tiny (clk,
    d,
    q);
 input clk;
 input d;
 output q;

 wire clknet_0_clk;
 wire \u_in.data ;
 wire _001_;

 sg13g2_buf_2 clkbuf_0_clk (.A(clk),
    .X(clknet_0_clk));
 sg13g2_sdfrbpq_1 \u_in.data$_DFF_P_  (.CLK(clknet_0_clk),
    .D(d),
    .Q(\u_in.data ));
 sg13g2_inv_1 _002_ (.A(\u_in.data ),
    .Y(_001_));
 sg13g2_sdfrbpq_1 \u_out.data$_DFF_P_  (.CLK(clknet_0_clk),
    .D(_001_),
    .Q(q));
 sg13g2_fill_1 FILLER_0_0 ();
endmodule
