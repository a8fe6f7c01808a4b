module bcu_mac_control (
  input  logic        clk,
  input  logic        reset,
  input  logic        running,
  input  logic [3:0]  source_count,
  input  logic [2:0]  slot_cycles,
  input  logic [5:0]  target_count,
  input  logic [15:0] block_count,

  input  logic [1:0]  half_ready,
  input  logic        fetch_ready,
  output logic        target_swap,
  output logic        block_start,
  output logic        block_end,
  output logic        half,
  output logic        release_half,

  output logic [1:0]  read_valid,
  output logic [7:0]  read_word,

  output logic [1:0]  operand_use,
  output logic [1:0]  operand_alpha,
  output logic [1:0]  operand_index,
  output logic        accumulate_first,

  input  logic [63:0] accumulator_0,
  input  logic [63:0] accumulator_1,
  input  logic [27:0] target_modulus,
  input  logic [32:0] target_factor,

  output logic        sum_valid,
  output logic [59:0] sum_value,
  output logic [27:0] sum_modulus,
  output logic [32:0] sum_factor,
  output logic        sum_last,
  output logic        final_accumulate
);

  logic [15:0] block;
  logic [5:0]  target;
  logic [2:0]  slot;
  logic [2:0]  step;
  logic        target_first;
  logic        block_first;
  logic        slot_end;
  logic        target_end;
  logic        block_last;
  logic        issue;
  logic [10:0] block_issues;
  logic [10:0] input_cycles;
  logic [10:0] reducer_cycles;
  logic [10:0] bound_cycles;
  logic [10:0] block_period;
  logic [10:0] since_start;
  logic [10:0] remaining;
  logic [3:0]  release_lead;
  logic [3:0]  product_0;
  logic [3:0]  product_1;

  logic [5:1]  valid;
  logic [4:1]  first;
  logic [5:1]  last;
  logic [5:1]  slot_zero;
  logic [5:1]  operation_last;

  // loop position: target, slot, step within the slot
  assign target_first = slot == 3'd0 && step == 3'd0;
  assign block_first = target_first && target == 6'd0;
  assign slot_end = step == slot_cycles - 3'd1;
  assign target_end = slot_end && slot == 3'd7;
  assign block_last = target_end && target == target_count - 6'd1;
  assign half = block[0];

  // issue
  assign issue = running && block != block_count && (!target_first || fetch_ready) && (!block_first || (half_ready[block[0]] && since_start >= block_period));
  assign target_swap = issue && target_first;
  assign block_start = issue && block_first;
  assign block_end = issue && block_last;

  always_ff @(posedge clk) begin
    if (reset || !running) begin
      block <= 16'd0;
      target <= 6'd0;
      slot <= 3'd0;
      step <= 3'd0;
    end
    else if (issue) begin
      if (slot_end) begin
        step <= 3'd0;
        slot <= slot + 3'd1;
        if (target_end) begin
          if (block_last) begin
            target <= 6'd0;
            block <= block + 16'd1;
          end
          else begin
            target <= target + 6'd1;
          end
        end
      end
      else begin
        step <= step + 3'd1;
      end
    end
  end

  // issues left in the block. A beat accepted two cycles later reaches the
  // buffer at once at k = 1 and ten cycles later otherwise, so the half
  // opens to the next block that many issues before its last read.
  assign release_lead = source_count == 4'd1 ? 4'd2 : 4'd12;
  assign release_half = remaining <= {7'd0, release_lead};

  always_ff @(posedge clk) begin
    block_issues <= 11'({target_count, 3'd0} * slot_cycles);
  end

  // block period
  // where the reducer or the input binds, two blocks could follow closer
  // than the bound and the next pair would wait, so blocks start at least
  // one bound apart to keep the output rate even
  always_ff @(posedge clk) begin
    input_cycles <= {4'd0, source_count + 4'd1, 3'd0};
    if (source_count == 4'd1) begin
      reducer_cycles <= {2'd0, target_count, 3'd0};
    end
    else begin
      reducer_cycles <= {1'b0, {1'b0, target_count} + {3'd0, source_count} + 7'd1, 3'd0};
    end
    bound_cycles <= reducer_cycles > input_cycles ? reducer_cycles : input_cycles;
    block_period <= bound_cycles > block_issues ? bound_cycles : block_issues;
  end

  always_ff @(posedge clk) begin
    if (reset || !running) begin
      since_start <= '1;
    end
    else if (block_start) begin
      since_start <= 11'd1;
    end
    else if (since_start != '1) begin
      since_start <= since_start + 11'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset || !running) begin
      remaining <= 11'd0;
    end
    else if (issue) begin
      if (block_first) begin
        remaining <= block_issues - 11'd1;
      end
      else begin
        remaining <= remaining - 11'd1;
      end
    end
  end

  // buffer reads, product 2 step + lane at word 8 step + slot
  assign product_0 = {step, 1'b0};
  assign product_1 = {step, 1'b1};
  assign read_valid[0] = issue && product_0 <= source_count;
  assign read_valid[1] = issue && product_1 <= source_count;
  assign read_word = {2'd0, step, slot};

  // lane pipeline control
  always_ff @(posedge clk) begin
    if (reset) begin
      valid <= 5'd0;
      operand_use <= 2'b00;
      operand_alpha <= 2'b00;
    end
    else begin
      valid <= {valid[4:1], issue};
      operand_use <= read_valid;
      operand_alpha[0] <= issue && product_0 == source_count;
      operand_alpha[1] <= issue && product_1 == source_count;
    end
  end

  always_ff @(posedge clk) begin
    operand_index <= step[1:0];
    first <= {first[3:1], step == 3'd0};
    last <= {last[4:1], slot_end};
    slot_zero <= {slot_zero[4:1], slot == 3'd0};
    operation_last <= {operation_last[4:1], block_last && block == block_count - 16'd1};
  end

  // checks start after the first reset
  bit checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (reset) begin
      checks_armed <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (checks_armed && !reset && running && block != block_count) begin
      lanes_pause_in_block: assert (!(target_first && !block_first && !fetch_ready))
        else $error("lanes paused inside a block, so the early half release is wrong");
    end
  end

  assign accumulate_first = first[4];
  assign final_accumulate = valid[5] && last[5];

  // lane sum
  // the sum stage takes a target's modulus with its slot 0 sum and holds it
  // for the other slots, since the lanes may already be on the next target
  always_ff @(posedge clk) begin
    if (reset) begin
      sum_valid <= 1'b0;
    end
    else begin
      sum_valid <= final_accumulate;
    end
  end

  always_ff @(posedge clk) begin
    if (final_accumulate) begin
      sum_value <= accumulator_0[59:0] + accumulator_1[59:0];
      sum_last <= operation_last[5];
      if (slot_zero[5]) begin
        sum_modulus <= target_modulus;
        sum_factor <= target_factor;
      end
    end
  end
endmodule
