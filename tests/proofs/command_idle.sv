module command_idle_proof #(
  parameter logic [5:0] TARGETS = 6'd1
) (
  input logic         rst_n,
  input logic [255:0] sp_data,
  input logic         sp_valid,
  input logic         ntt_ready,
  input logic         reg_clk,
  input logic         reg_rst_n,
  input logic         reg_req,
  input logic         reg_write,
  input logic [15:0]  reg_addr,
  input logic [31:0]  reg_wdata,
  input logic [9:0]   scan_in
);

  logic       clk;
  logic       reset_previous;
  logic [1:0] reset_samples = 2'd0;

  clock_source u_clock (
    .rst_n          (rst_n),
    .clk            (clk),
    .rst_n_previous (reset_previous)
  );

  // rst_n is low at power-up and, each time it falls, stays low across at
  // least two rising edges of clk
  always_ff @(posedge clk) begin
    if (rst_n) begin
      reset_samples <= 2'd0;
    end
    else if (reset_samples != 2'd3) begin
      reset_samples <= reset_samples + 2'd1;
    end
  end

  (* keep *) logic reset_long;

  assign reset_long = !rst_n || reset_previous || reset_samples >= 2'd2;

  // functional mode: with scan_en high the clock gates are open and the
  // chains carry test data
  bcu_top u_top (
    .clk       (clk),
    .rst_n     (rst_n),
    .sp_data   (sp_data),
    .sp_valid  (sp_valid),
    .sp_ready  (),
    .ntt_data  (),
    .ntt_valid (),
    .ntt_ready (ntt_ready),
    .reg_clk   (reg_clk),
    .reg_rst_n (reg_rst_n),
    .reg_req   (reg_req),
    .reg_write (reg_write),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (),
    .reg_rdata (),
    .reg_err   (),
    .scan_en   (1'b0),
    .scan_in   (scan_in),
    .scan_out  ()
  );

  // edges at which core_alive was low, at least four in every reset
  logic [2:0] dead_edges = 3'd0;

  always_ff @(posedge clk) begin
    if (u_top.core_alive) begin
      dead_edges <= 3'd0;
    end
    else if (dead_edges != 3'd4) begin
      dead_edges <= dead_edges + 3'd1;
    end
  end

  // reset chain: rst_n, synchronizer, broadcast root, top_reset
  logic alive;
  logic first;
  logic root;

  assign alive = u_top.core_alive;
  assign first = u_top.u_core_reset_sync.first_stage;
  assign root = u_top.u_broadcast.root_reset;

  // the chain holds its power-up values for up to three edges
  logic [1:0] edges_seen = 2'd0;

  always_ff @(posedge clk) begin
    if (edges_seen != 2'd3) begin
      edges_seen <= edges_seen + 2'd1;
    end
  end

  (* keep *) logic reset_held;

  assign reset_held = edges_seen != 2'd3 ||
    (!rst_n || reset_samples != 2'd1) &&
    (rst_n || (!first && !alive && dead_edges >= 3'(reset_samples))) &&
    (!alive || first) &&
    (!rst_n || first || alive || dead_edges >= 3'd2) &&
    (!first || alive || dead_edges >= 3'd3) &&
    (dead_edges == 3'd0 || dead_edges == 3'd4 || !alive) &&
    (root == (dead_edges != 3'd0)) &&
    (u_top.top_reset || !root || dead_edges == 3'd1) &&
    (!u_top.top_reset || u_top.u_idle.reset_edges == 2'd3 ||
     (dead_edges > 3'(u_top.u_idle.reset_edges) && dead_edges <= 3'(u_top.u_idle.reset_edges) + 3'd2));

  // one run for each target count of a START on its way to the tile, as in
  // the tile's own proof
  (* keep *) logic targets_fixed;

  assign targets_fixed = u_top.top_reset ||
    (!u_top.u_sequencer.start || u_top.u_sequencer.target_count == TARGETS) &&
    (!u_top.u_idle.start_in_flight || u_top.u_sequencer.target_count == TARGETS) &&
    (!u_top.u_idle.start[1] || u_top.command_data[13:8] == TARGETS) &&
    (!u_top.u_idle.start[2] || u_top.u_broadcast.root_data[13:8] == TARGETS) &&
    (!u_top.u_idle.start[3] || u_top.bc_data[6][13:8] == TARGETS) &&
    (!u_top.u_idle.start[4] || u_top.u_tile6.u_control.command_data[13:8] == TARGETS);

endmodule

// Commands reach tile 6 only while it is idle. The sequencer issues a
// command only while BUSY is low and sets BUSY with START. BUSY falls after
// the last of 8 x blocks x targets beats has been taken, and the tile
// delivers that many residues only by finishing its operation.
module command_idle_check (
  input logic        clk,
  input logic        top_reset,
  input logic        tile_reset,
  input logic        busy,
  input logic        starting,
  input logic [1:0]  access_state,
  input logic [15:0] block_count,
  input logic [5:0]  target_count,
  input logic [21:0] output_total,
  input logic [24:0] output_left,
  input logic        output_taken,
  input logic        queue_head,
  input logic [1:0]  queue_body,
  input logic        sequencer_valid,
  input logic [1:0]  sequencer_code,
  input logic [31:0] sequencer_data,
  input logic        root_valid,
  input logic [1:0]  root_code,
  input logic [31:0] root_data,
  input logic        stage_valid,
  input logic [1:0]  stage_code,
  input logic [31:0] stage_data,
  input logic        pending_valid,
  input logic [1:0]  pending_code,
  input logic [31:0] pending_data,
  input logic        tile_clock,
  input logic [1:0]  tile_state,
  input logic [15:0] tile_blocks,
  input logic        tile_stall,
  input logic        results_armed,
  input logic [24:0] results_due
);

  localparam logic [1:0] COMMAND_START = 2'd3;

  // consecutive edges of the top reset
  logic [1:0] reset_edges = 2'd0;
  logic       armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!top_reset) begin
      reset_edges <= 2'd0;
    end
    else if (reset_edges != 2'd3) begin
      reset_edges <= reset_edges + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_edges == 2'd3) begin
      armed <= 1'b1;
    end
  end

  // block count of the mutant, loaded from the command register at every
  // edge of the tile's clock
  logic [15:0] mutant_blocks;

  always_ff @(posedge tile_clock) begin
    mutant_blocks <= pending_data[31:16];
  end

  // commands on their way to the tile, oldest last
  logic [4:1] command;
  logic [4:1] start;
  logic       start_in_flight;
  logic       younger_clear;
  logic       fields_match;
  logic       active;
  logic [26:0] queued;
  logic [21:0] total;

  assign command = {pending_valid, stage_valid, root_valid, sequencer_valid};
  assign start = command & {pending_code == COMMAND_START, stage_code == COMMAND_START,
                            root_code == COMMAND_START, sequencer_code == COMMAND_START};
  assign start_in_flight = start != '0;
  assign active = tile_state != 2'd0;
  assign queued = 27'(queue_head) + 27'(queue_body) + 27'(output_taken);
  assign total = block_count * target_count;

  always_comb begin
    younger_clear = 1'b1;
    fields_match = 1'b1;
    for (int position = 2; position <= 4; position++) begin
      if (start[position] && (command & ((4'd1 << (position - 1)) - 4'd1)) != '0) begin
        younger_clear = 1'b0;
      end
    end
    if (start[1] && (sequencer_data[31:16] != block_count || sequencer_data[13:8] != target_count)) begin
      fields_match = 1'b0;
    end
    if (start[2] && (root_data[31:16] != block_count || root_data[13:8] != target_count)) begin
      fields_match = 1'b0;
    end
    if (start[3] && (stage_data[31:16] != block_count || stage_data[13:8] != target_count)) begin
      fields_match = 1'b0;
    end
    if (start[4] && (pending_data[31:16] != block_count || pending_data[13:8] != target_count)) begin
      fields_match = 1'b0;
    end
  end

  function automatic logic counts_valid(logic [31:0] data);
    return data[31:16] != 16'd0 && data[13:8] != 6'd0 && data[13:8] <= 6'd36;
  endfunction

  // facts, from the first reset of three edges on (reset_clears from
  // power-up)
  (* keep *) logic registers_valid;
  (* keep *) logic start_counts;
  (* keep *) logic resets_equal;
  (* keep *) logic reset_length;
  (* keep *) logic reset_clears;
  (* keep *) logic tile_armed;
  (* keep *) logic start_total;
  (* keep *) logic idle_clear;
  (* keep *) logic start_alone;
  (* keep *) logic start_single;
  (* keep *) logic beats_left;
  (* keep *) logic commands_idle;
  (* keep *) logic command_quiet;
  (* keep *) logic mutant_equal;

  assign registers_valid = !armed ||
    (block_count != 16'd0 && target_count != 6'd0 && target_count <= 6'd36);
  assign start_counts = !armed ||
    (counts_valid(sequencer_data) || !start[1]) && (counts_valid(root_data) || !start[2]) &&
    (counts_valid(stage_data) || !start[3]);
  assign resets_equal = !armed || tile_reset == top_reset;
  assign reset_length = !armed || reset_edges == 2'd0 || reset_edges == 2'd3 || top_reset;
  assign reset_clears =
    (reset_edges < 2'd1 || (!busy && output_left == '0 && access_state == 2'd0 && !sequencer_valid && queued == '0)) &&
    (reset_edges < 2'd2 || (!tile_stall && !pending_valid && !root_valid)) &&
    (reset_edges < 2'd3 || (!active && results_armed && results_due == '0 && !stage_valid));
  assign tile_armed = !armed || results_armed;
  assign start_total = !armed || top_reset || !starting || output_total == total;
  assign idle_clear = !armed || top_reset || busy ||
    (!start_in_flight && !active && queued == '0);
  assign start_alone = !armed || top_reset || !start_in_flight ||
    (busy && !active && younger_clear && fields_match && queued == '0 && output_left == {total, 3'd0});
  assign start_single = !armed || top_reset || $countones(start) <= 1;
  assign beats_left = !armed || top_reset || start_in_flight || (!active && !busy) ||
    (busy && command == '0 && 27'(output_left) >= 27'(results_due) + queued && output_left != '0);
  assign commands_idle = !armed || command == '0 || !active;
  assign command_quiet = !armed || !stage_valid || (!active && !start[4]);
  assign mutant_equal = !armed || !active || (mutant_blocks == tile_blocks && pending_data[31:16] == tile_blocks);

endmodule

bind bcu_top command_idle_check u_idle (
  .clk             (clk),
  .top_reset       (top_reset),
  .tile_reset      (bc_reset[6]),
  .busy            (u_sequencer.busy),
  .starting        (u_sequencer.start),
  .access_state    (u_sequencer.access_state),
  .block_count     (u_sequencer.block_count),
  .target_count    (u_sequencer.target_count),
  .output_total    (u_sequencer.output_total),
  .output_left     (u_sequencer.output_left),
  .output_taken    (output_taken),
  .queue_head      (u_output_merge.u_common.head_valid),
  .queue_body      (u_output_merge.u_common.body_count),
  .sequencer_valid (command_valid),
  .sequencer_code  (command_code),
  .sequencer_data  (command_data),
  .root_valid      (u_broadcast.root_valid),
  .root_code       (u_broadcast.root_code),
  .root_data       (u_broadcast.root_data),
  .stage_valid     (bc_valid[6]),
  .stage_code      (bc_cmd[6]),
  .stage_data      (bc_data[6]),
  .pending_valid   (u_tile6.u_control.command_valid),
  .pending_code    (u_tile6.u_control.command_code),
  .pending_data    (u_tile6.u_control.command_data),
  .tile_clock      (u_tile6.gated_clk),
  .tile_state      (u_tile6.u_control.state),
  .tile_blocks     (u_tile6.block_count),
  .tile_stall      (u_tile6.stall_q),
  .results_armed   (u_tile6.u_results.armed),
  .results_due     (u_tile6.u_results.results_due)
);
