// clock gate as the cell behaves: enable latched while CLK is low
module ICGx1_ASAP7_75t_R (output GCLK, input CLK, input ENA, input SE);
  reg enable_latched;

  always @*
    if (!CLK)
      enable_latched = ENA | SE;

  assign GCLK = CLK & enable_latched;
endmodule

// macro outputs are left free
(* blackbox *)
module fakeram7_256x32 (output [31:0] rd_out, input [7:0] addr_in, input we_in, input [31:0] wd_in, input clk, input ce_in);
endmodule

// core clock with one edge in every solver step, and rst_n one step earlier
module clock_source (input rst_n, output reg clk, output reg rst_n_previous);
  initial clk = 1'b0;
  initial rst_n_previous = 1'b0;

  always @($global_clock) begin
    clk <= !clk;
    rst_n_previous <= rst_n;
  end
endmodule
