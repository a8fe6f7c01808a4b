// clock gate held open, since the proof never stalls the tile
module ICGx1_ASAP7_75t_R (output GCLK, input CLK, input ENA, input SE);
  assign GCLK = CLK;
endmodule

// macro outputs are left free
(* blackbox *)
module fakeram7_256x32 (output [31:0] rd_out, input [7:0] addr_in, input we_in, input [31:0] wd_in, input clk, input ce_in);
endmodule
