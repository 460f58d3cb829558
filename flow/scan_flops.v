// scan input holds the flop's own output until the chains are stitched
module \$_DFF_PN0_ (input D, input C, input R, output Q);
  sg13g2_sdfrbpq_1 _TECHMAP_REPLACE_ (.D(D), .SCD(Q), .SCE(1'b0), .CLK(C), .RESET_B(R), .Q(Q));
endmodule

module \$_DFF_P_ (input D, input C, output Q);
  sg13g2_sdfrbpq_1 _TECHMAP_REPLACE_ (.D(D), .SCD(Q), .SCE(1'b0), .CLK(C), .RESET_B(1'b1), .Q(Q));
endmodule
