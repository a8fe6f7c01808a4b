module bcu_output_merge (
  input  logic       clk,
  input  logic       reset,
  input  logic       core_alive,
  input  logic [7:0] out_valid,
  input  logic       ntt_ready,
  output logic       ntt_valid,
  output logic       output_taken,
  output logic       common_valid
);

  // Each half of the strip is gathered on its own side and joined at the middle. Kept
  // apart, synthesis would chain the halves and the placer would route the west tiles'
  // bits out to the east and back.
  (* keep *) logic west_valid;
  (* keep *) logic east_valid;
  logic            all_valid;

  assign west_valid = &out_valid[3:0];
  assign east_valid = &out_valid[7:4];
  assign all_valid  = west_valid && east_valid;

  // copy of the slices' queue state, which the lockstep tiles keep equal
  bcu_queue_control #(
    .BODY_DEPTH (2)
  ) u_common (
    .clk            (clk),
    .reset          (reset),
    .push           (all_valid),
    .ready          (ntt_ready),
    .head_valid     (common_valid),
    .head_load      (),
    .head_from_body (),
    .body_write     (),
    .write_pointer  (),
    .read_pointer   (),
    .fill           ()
  );

  assign ntt_valid = common_valid && core_alive;

  always_ff @(posedge clk) begin
    if (reset) begin
      output_taken <= 1'b0;
    end else begin
      output_taken <= ntt_valid && ntt_ready;
    end
  end

endmodule
