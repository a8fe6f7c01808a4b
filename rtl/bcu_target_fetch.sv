module bcu_target_fetch (
  input  logic        clk,
  input  logic        reset,
  input  logic        running,
  input  logic [3:0]  source_count,
  input  logic [5:0]  target_count,
  input  logic [15:0] block_count,

  input  logic        target_swap,
  output logic        fetch_ready,

  output logic        read_valid_0,
  output logic [7:0]  read_address_0,
  output logic        read_valid_1,
  output logic [7:0]  read_address_1,
  input  logic [31:0] read_data_1,

  output logic        weight_load_0,
  output logic        weight_load_1,
  output logic [1:0]  weight_index_0,
  output logic [1:0]  weight_index_1,

  output logic [27:0] target_modulus,
  output logic [32:0] target_factor,
  output logic [27:0] alpha_weight
);

  localparam logic [1:0] WORD_MATRIX = 2'd0;
  localparam logic [1:0] WORD_MODULUS = 2'd1;
  localparam logic [1:0] WORD_FACTOR_LOW = 2'd2;
  localparam logic [1:0] WORD_FACTOR_HIGH = 2'd3;

  logic        active;
  logic [2:0]  step;
  logic [5:0]  target;
  logic [15:0] block;
  logic [2:0]  even_words;
  logic [2:0]  odd_words;
  logic [2:0]  last_step;
  logic [7:0]  matrix_address;
  logic [1:0]  word_1;

  logic        capture_0;
  logic        capture_1;
  logic [1:0]  capture_index_0;
  logic [1:0]  capture_index_1;
  logic [1:0]  capture_word_1;
  logic        capture_last;

  logic [27:0] modulus_next;
  logic [32:0] factor_next;

  // lane 0 reads W[2 step][j] for 2 step < k, lane 1 reads W[2 step + 1][j]
  // for 2 step + 1 < k and then q_j and both words of mu(q_j). Lane 0's bank
  // stays idle in step ceil(k / 2), which is the read kept for init_j.
  assign even_words = 3'((source_count + 4'd1) >> 1);
  assign odd_words = 3'(source_count >> 1);
  assign last_step = odd_words + 3'd2;
  assign matrix_address = {5'd0, step} * 8'd36 + {2'd0, target};

  always_comb begin
    word_1 = WORD_MATRIX;
    if (step == odd_words) begin
      word_1 = WORD_MODULUS;
    end
    else if (step == odd_words + 3'd1) begin
      word_1 = WORD_FACTOR_LOW;
    end
    else if (step == odd_words + 3'd2) begin
      word_1 = WORD_FACTOR_HIGH;
    end
  end

  assign read_valid_0 = active && step < even_words;
  assign read_address_0 = matrix_address;
  assign read_valid_1 = active;

  always_comb begin
    case (word_1)
      WORD_MODULUS: read_address_1 = 8'd144 + {2'd0, target};
      WORD_FACTOR_LOW: read_address_1 = 8'd180 + {1'b0, target, 1'b0};
      WORD_FACTOR_HIGH: read_address_1 = 8'd181 + {1'b0, target, 1'b0};
      default: read_address_1 = matrix_address;
    endcase
  end

  // fetch sequence, one target ahead of the lanes
  always_ff @(posedge clk) begin
    if (reset || !running) begin
      active <= 1'b0;
      step <= 3'd0;
      target <= 6'd0;
      block <= 16'd0;
      fetch_ready <= 1'b0;
    end
    else begin
      if (active) begin
        step <= step + 3'd1;
        if (step == last_step) begin
          active <= 1'b0;
          step <= 3'd0;
          if (target == target_count - 6'd1) begin
            target <= 6'd0;
            block <= block + 16'd1;
          end
          else begin
            target <= target + 6'd1;
          end
        end
      end
      else if (!fetch_ready && !capture_last && block != block_count) begin
        active <= 1'b1;
      end
      if (capture_last) begin
        fetch_ready <= 1'b1;
      end
      else if (target_swap) begin
        fetch_ready <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      capture_0 <= 1'b0;
      capture_1 <= 1'b0;
      capture_last <= 1'b0;
    end
    else begin
      capture_0 <= read_valid_0;
      capture_1 <= read_valid_1;
      capture_last <= active && step == last_step;
    end
  end

  always_ff @(posedge clk) begin
    capture_index_0 <= step[1:0];
    capture_index_1 <= step[1:0];
    capture_word_1 <= word_1;
  end

  // captured words
  assign weight_load_0 = capture_0;
  assign weight_index_0 = capture_index_0;
  assign weight_load_1 = capture_1 && capture_word_1 == WORD_MATRIX;
  assign weight_index_1 = capture_index_1;

  always_ff @(posedge clk) begin
    if (capture_1) begin
      case (capture_word_1)
        WORD_MODULUS: modulus_next <= read_data_1[27:0];
        WORD_FACTOR_LOW: factor_next[31:0] <= read_data_1;
        WORD_FACTOR_HIGH: factor_next[32] <= read_data_1[0];
        default: ;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (target_swap) begin
      target_modulus <= modulus_next;
      target_factor <= factor_next;
      alpha_weight <= modulus_next - 28'd1;
    end
  end
endmodule
