module bcu_redundant_pass (
  input  logic        clk,
  input  logic        reset,
  input  logic        running,
  input  logic [3:0]  source_count,

  input  logic        constant_valid,
  input  logic [5:0]  constant_index,
  input  logic [31:0] constant_data,

  input  logic        residue_valid,
  input  logic [27:0] residue_value,
  input  logic [2:0]  residue_slot,

  input  logic        reduced_valid,
  input  logic [27:0] reduced_value,
  input  logic [2:0]  reduced_index,
  input  logic [2:0]  reduced_slot,

  output logic        alpha_valid,
  output logic [59:0] alpha_value,
  output logic [27:0] alpha_modulus,
  output logic [32:0] alpha_factor,
  output logic [2:0]  alpha_slot,
  output logic        alpha_parity_next,
  output logic [7:0]  alpha_parity,
  input  logic        alpha_grant,

  output logic [27:0] redundant_modulus
);

  logic [27:0] weight [8];
  logic [27:0] modulus;
  logic [32:0] factor;
  logic [27:0] residue_weight;

  logic        operand_valid;
  logic [27:0] operand_a;
  logic [27:0] operand_b;
  logic [2:0]  operand_slot;

  logic [55:0] product;
  logic [1:0]  product_valid;
  logic [2:0]  product_slot [2];

  logic [59:0] accumulator [8];
  logic [3:0]  count [8];
  logic [7:0]  pending;
  logic [2:0]  select;
  logic [59:0] partial;
  logic [59:0] total;
  logic        same_slot;
  logic        completes;

  // constants of the redundant modulus
  always_ff @(posedge clk) begin
    if (constant_valid) begin
      for (int i = 0; i < 8; i++) begin
        if (constant_index == 6'(16 + i)) begin
          weight[i] <= constant_data[27:0];
        end
      end
      if (constant_index == 6'd40) begin
        modulus <= constant_data[27:0];
      end
      if (constant_index == 6'd41) begin
        factor[31:0] <= constant_data;
      end
      if (constant_index == 6'd42) begin
        factor[32] <= constant_data[0];
      end
      if (constant_index == 6'd43) begin
        residue_weight <= constant_data[27:0];
      end
    end
  end

  assign redundant_modulus = modulus;

  // multiplier operands
  // the input stage sends a redundant residue only in a cycle without a
  // reduced y_i
  always_ff @(posedge clk) begin
    if (reset) begin
      operand_valid <= 1'b0;
    end
    else begin
      operand_valid <= residue_valid || reduced_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (residue_valid) begin
      operand_a <= residue_value;
      operand_b <= residue_weight;
      operand_slot <= residue_slot;
    end
    else if (reduced_valid) begin
      operand_a <= reduced_value;
      operand_b <= weight[reduced_index];
      operand_slot <= reduced_slot;
    end
  end

  bcu_multiplier u_multiplier (
    .clk     (clk),
    .a       (operand_a),
    .b       (operand_b),
    .product (product)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      product_valid <= 2'b00;
    end
    else begin
      product_valid <= {product_valid[0], operand_valid};
    end
  end

  always_ff @(posedge clk) begin
    product_slot[0] <= operand_slot;
    product_slot[1] <= product_slot[0];
  end

  // per-slot accumulation
  // the slot's running sum is read a cycle ahead, or taken from the adder
  // when the product before went to the same slot, to keep the 8-way read
  // out of the add
  assign same_slot = product_valid[1] && product_slot[1] == product_slot[0];
  assign completes = count[product_slot[1]] == source_count;
  assign total = partial + {4'd0, product};

  always_ff @(posedge clk) begin
    if (same_slot) begin
      partial <= completes ? 60'd0 : total;
    end
    else if (count[product_slot[0]] == 4'd0) begin
      partial <= 60'd0;
    end
    else begin
      partial <= accumulator[product_slot[0]];
    end
  end

  always_ff @(posedge clk) begin
    if (product_valid[1]) begin
      accumulator[product_slot[1]] <= total;
    end
  end

  always_ff @(posedge clk) begin
    if (reset || !running) begin
      for (int c = 0; c < 8; c++) begin
        count[c] <= 4'd0;
      end
      pending <= 8'd0;
      alpha_parity <= 8'hff;
    end
    else begin
      if (product_valid[1]) begin
        if (completes) begin
          count[product_slot[1]] <= 4'd0;
          pending[product_slot[1]] <= 1'b1;
        end
        else begin
          count[product_slot[1]] <= count[product_slot[1]] + 4'd1;
        end
      end
      if (alpha_grant) begin
        pending[select] <= 1'b0;
        alpha_parity[select] <= ~alpha_parity[select];
      end
    end
  end

  // alpha requests, lowest slot first
  always_comb begin
    select = 3'd0;
    for (int c = 7; c >= 0; c--) begin
      if (pending[c]) begin
        select = 3'(c);
      end
    end
  end

  assign alpha_valid = pending != 8'd0;
  assign alpha_value = accumulator[select];
  assign alpha_modulus = modulus;
  assign alpha_factor = factor;
  assign alpha_slot = select;
  assign alpha_parity_next = ~alpha_parity[select];

  // checks start after the first reset
  bit checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (reset) begin
      checks_armed <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (checks_armed && !reset) begin
      accumulate_while_pending: assert (!(product_valid[1] && pending[product_slot[1]]))
        else $error("redundant product for a slot whose alpha is not yet issued");
      residue_meets_reduced: assert (!(residue_valid && reduced_valid))
        else $error("redundant residue and reduced value in one cycle");
      alpha_request_up: assert (alpha_valid == (pending != 8'd0))
        else $error("alpha request %0d with pending slots %08b", alpha_valid, pending);
      alpha_request_lowest: assert (!alpha_valid || (pending[alpha_slot] && (pending & ((8'd1 << alpha_slot) - 8'd1)) == 8'd0))
        else $error("alpha request for slot %0d with pending slots %08b", alpha_slot, pending);
    end
  end
endmodule
