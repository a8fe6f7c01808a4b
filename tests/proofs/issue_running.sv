module issue_running_proof (
  input logic        clk,
  input logic        bc_reset,
  input logic        bc_valid,
  input logic [1:0]  bc_cmd,
  input logic [7:0]  bc_addr,
  input logic [31:0] bc_data,
  input logic [31:0] in_data,
  input logic        in_valid
);

  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  // the tile starts from an arbitrary state and is reset in its first cycle,
  // and the output slice never stalls it (stalls only hold its pipeline)
  (* keep *) logic reset_first;

  assign reset_first = started || bc_reset;

  bcu_tile u_tile (
    .clk       (clk),
    .bc_reset  (bc_reset),
    .bc_valid  (bc_valid),
    .bc_cmd    (bc_cmd),
    .bc_addr   (bc_addr),
    .bc_data   (bc_data),
    .in_data   (in_data),
    .in_valid  (in_valid),
    .in_ready  (),
    .scan_en   (1'b0),
    .scan_in   (8'd0),
    .out_data  (),
    .out_valid (),
    .st_stall  (1'b0),
    .scan_out  ()
  );

endmodule

module issue_running_check (
  input logic        clk,
  input logic        reset,
  input logic        running,
  input logic [15:0] block,
  input logic [15:0] block_count,
  input logic        target_first,
  input logic        fetch_ready,
  input logic        block_first,
  input logic [1:0]  half_ready,
  input logic [10:0] since_start,
  input logic [10:0] block_period
);

  logic after_reset = 1'b0;

  always_ff @(posedge clk) begin
    if (reset) begin
      after_reset <= 1'b1;
    end
  end

  // without running, the rest of the issue condition is never true
  (* keep *) logic issue_idle;

  assign issue_idle = !after_reset || running ||
    !(block != block_count && (!target_first || fetch_ready) &&
      (!block_first || (half_ready[block[0]] && since_start >= block_period)));

endmodule

bind bcu_mac_control issue_running_check u_check (
  .clk          (clk),
  .reset        (reset),
  .running      (running),
  .block        (block),
  .block_count  (block_count),
  .target_first (target_first),
  .fetch_ready  (fetch_ready),
  .block_first  (block_first),
  .half_ready   (half_ready),
  .since_start  (since_start),
  .block_period (block_period)
);
