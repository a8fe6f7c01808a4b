module results_left_proof #(
  parameter logic [5:0] TARGETS = 6'd1
) (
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

  // START carries the counts that the sequencer accepts, which the top's
  // proof shows for every START outside reset
  (* keep *) logic start_counts;

  assign start_counts = bc_reset || !(bc_valid && bc_cmd == 2'd3) ||
    (bc_data[31:16] != 16'd0 && bc_data[13:8] != 6'd0 && bc_data[13:8] <= 6'd36);

  // One run for each target count. A bit-level solver cannot take a product
  // of two free counts apart in reasonable time, so the count of the
  // operation in progress is fixed per run.
  (* keep *) logic targets_fixed;

  assign targets_fixed = u_tile.u_control.state == 2'd0 || u_tile.target_count == TARGETS;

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

// A slot end issued by the lanes leaves out_valid_q as one residue 14
// cycles later, and the last one carries operation_last. The tile is in
// LOAD or RUN only while some of its 8 x blocks x targets residues are due.
module results_left_check (
  input logic        clk,
  input logic        reset,
  input logic [1:0]  state,
  input logic        start_taken,
  input logic        command_valid,
  input logic [1:0]  command_code,
  input logic [31:0] command_data,
  input logic [15:0] block_count,
  input logic [5:0]  target_count,
  input logic        running,
  input logic [15:0] block,
  input logic [5:0]  target,
  input logic [2:0]  slot,
  input logic [2:0]  step,
  input logic        issue,
  input logic        slot_end,
  input logic [5:1]  valid,
  input logic [5:1]  last,
  input logic [5:1]  operation_last,
  input logic        final_accumulate,
  input logic [9:1]  accumulate_history,
  input logic        sum_valid,
  input logic        sum_last,
  input logic [5:1]  reducer_stage_valid,
  input logic [9:0]  reducer_tag [1:5],
  input logic        reducer_valid,
  input logic [9:0]  reducer_tag_out,
  input logic        result_valid,
  input logic [1:0]  result_kind,
  input logic        result_last,
  input logic        out_valid_q,
  input logic        operation_finish
);

  localparam logic [1:0] STATE_IDLE = 2'd0;
  localparam logic [1:0] STATE_LOAD = 2'd1;
  localparam logic [1:0] KIND_TARGET = 2'd3;

  logic armed = 1'b0;

  always_ff @(posedge clk) begin
    if (reset) begin
      armed <= 1'b1;
    end
  end

  // blocks, targets and residues left in the operation
  logic [21:0] start_targets;
  logic [15:0] blocks_left;
  logic [21:0] block_targets;
  logic [21:0] targets_left;
  logic [24:0] results_due;
  logic        target_end;
  logic        block_end;

  assign start_targets = command_data[31:16] * command_data[13:8];
  assign target_end = issue && slot_end && slot == 3'd7;
  assign block_end = target_end && target == target_count - 6'd1;

  always_ff @(posedge clk) begin
    if (reset) begin
      blocks_left <= '0;
      block_targets <= '0;
      targets_left <= '0;
      results_due <= '0;
    end
    else if (start_taken) begin
      blocks_left <= command_data[31:16];
      block_targets <= start_targets;
      targets_left <= start_targets;
      results_due <= {start_targets, 3'd0};
    end
    else begin
      if (block_end) begin
        blocks_left <= blocks_left - 16'd1;
        block_targets <= block_targets - 22'(target_count);
      end
      targets_left <= targets_left - 22'(target_end);
      results_due <= results_due - 25'(out_valid_q);
    end
  end

  // operation_last of the residues after the final accumulate
  logic [9:1] last_history;

  always_ff @(posedge clk) begin
    if (reset) begin
      last_history <= '0;
    end
    else begin
      last_history <= {last_history[8:1], final_accumulate && operation_last[5]};
    end
  end

  // target sums in the reducer and the output stage
  logic [9:1] target_stage;
  logic [9:1] last_stage;

  always_comb begin
    target_stage[1] = sum_valid;
    last_stage[1] = sum_valid && sum_last;
    for (int stage = 1; stage <= 5; stage++) begin
      target_stage[stage + 1] = reducer_stage_valid[stage] && reducer_tag[stage][9:8] == KIND_TARGET;
      last_stage[stage + 1] = target_stage[stage + 1] && reducer_tag[stage][7];
    end
    target_stage[7] = reducer_valid && reducer_tag_out[9:8] == KIND_TARGET;
    last_stage[7] = target_stage[7] && reducer_tag_out[7];
    target_stage[8] = result_valid && result_kind == KIND_TARGET;
    last_stage[8] = target_stage[8] && result_last;
    target_stage[9] = out_valid_q;
    last_stage[9] = out_valid_q && operation_finish;
  end

  // residues in flight, youngest first: lane stages 1 to 5, then the
  // accumulate history
  logic [14:1] occupied;
  logic [14:1] residue;
  logic [14:1] final_residue;
  logic [24:0] in_flight;
  logic [21:0] product_targets;
  logic        younger_empty;
  logic        active;

  assign occupied = {accumulate_history, valid};
  assign residue = {accumulate_history, valid & last};
  assign final_residue = {accumulate_history & last_history, valid & last & operation_last};
  assign in_flight = 25'($countones(residue));
  assign product_targets = blocks_left * target_count;
  assign active = state != STATE_IDLE;

  always_comb begin
    younger_empty = 1'b1;
    for (int position = 2; position <= 14; position++) begin
      if (final_residue[position] && (occupied & ((14'd1 << (position - 1)) - 14'd1)) != '0) begin
        younger_empty = 1'b0;
      end
    end
  end

  // facts, each from the first reset on
  (* keep *) logic state_known;
  (* keep *) logic command_counts;
  (* keep *) logic counts_set;
  (* keep *) logic load_clear;
  (* keep *) logic idle_empty;
  (* keep *) logic idle_done;
  (* keep *) logic loop_bounds;
  (* keep *) logic block_count_left;
  (* keep *) logic product_left;
  (* keep *) logic target_count_left;
  (* keep *) logic result_count_left;
  (* keep *) logic pipeline_aligned;
  (* keep *) logic output_latency;
  (* keep *) logic finish_latency;
  (* keep *) logic final_present;
  (* keep *) logic final_youngest;
  (* keep *) logic final_after_issue;
  (* keep *) logic results_left;

  assign state_known = !armed || state != 2'd3;
  assign command_counts = !armed || !command_valid || command_code != 2'd3 ||
    (command_data[31:16] != 16'd0 && command_data[13:8] != 6'd0);
  assign counts_set = !armed || !active || (block_count != 16'd0 && target_count != 6'd0);
  assign load_clear = !armed || state != STATE_LOAD ||
    (block == 16'd0 && target == 6'd0 && slot == 3'd0 && step == 3'd0 &&
     blocks_left == block_count && targets_left == block_targets && results_due == {targets_left, 3'd0});
  assign idle_empty = !armed || running ||
    (occupied == '0 && last_history == '0 && !out_valid_q && !operation_finish);
  assign idle_done = !armed || active || results_due == '0;
  assign loop_bounds = !armed || !running ||
    (block <= block_count && target < target_count &&
     (block != block_count || (target == 6'd0 && slot == 3'd0 && step == 3'd0)));
  assign block_count_left = !armed || !running || blocks_left == block_count - block;
  assign product_left = !armed || !active || block_targets == product_targets;
  assign target_count_left = !armed || !running || targets_left + 22'(target) == block_targets;
  assign result_count_left = !armed || !running || results_due == {targets_left, 3'd0} - 25'(slot) + in_flight;
  assign pipeline_aligned = !armed || (accumulate_history == target_stage && last_history == last_stage);
  assign output_latency = !armed || out_valid_q == accumulate_history[9];
  assign finish_latency = !armed || operation_finish == (accumulate_history[9] && last_history[9]);
  assign final_present = !armed || !running || block != block_count || final_residue != '0;
  assign final_youngest = !armed || younger_empty;
  assign final_after_issue = !armed || final_residue == '0 || (running && block == block_count);
  assign results_left = !armed || !active || results_due != '0;

endmodule

bind bcu_tile results_left_check u_results (
  .clk                 (gated_clk),
  .reset               (bc_reset),
  .state               (u_control.state),
  .start_taken         (u_control.command_taken && u_control.command_code == 2'd3),
  .command_valid       (u_control.command_valid),
  .command_code        (u_control.command_code),
  .command_data        (u_control.command_data),
  .block_count         (block_count),
  .target_count        (target_count),
  .running             (running),
  .block               (u_mac_control.block),
  .target              (u_mac_control.target),
  .slot                (u_mac_control.slot),
  .step                (u_mac_control.step),
  .issue               (u_mac_control.issue),
  .slot_end            (u_mac_control.slot_end),
  .valid               (u_mac_control.valid),
  .last                (u_mac_control.last),
  .operation_last      (u_mac_control.operation_last),
  .final_accumulate    (final_accumulate),
  .accumulate_history  (accumulate_history),
  .sum_valid           (sum_valid),
  .sum_last            (sum_last),
  .reducer_stage_valid (u_arbiter.u_reducer.valid),
  .reducer_tag         ('{u_arbiter.u_reducer.tag_1, u_arbiter.u_reducer.tag_2, u_arbiter.u_reducer.tag_3,
                          u_arbiter.u_reducer.tag_4, u_arbiter.u_reducer.tag_5}),
  .reducer_valid       (reducer_valid),
  .reducer_tag_out     (u_arbiter.u_reducer.out_tag),
  .result_valid        (result_valid),
  .result_kind         (result_kind),
  .result_last         (u_output.result_last),
  .out_valid_q         (out_valid_q),
  .operation_finish    (operation_finish)
);
