module bcu_input_stage #(
  parameter int QUEUE_DEPTH = 6
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        running,
  input  logic [3:0]  source_count,
  input  logic [15:0] block_count,

  input  logic        constant_valid,
  input  logic [5:0]  constant_index,
  input  logic [31:0] constant_data,

  input  logic [31:0] in_data,
  input  logic        in_valid,
  output logic        in_ready_q,

  input  logic [1:0]  half_free,
  output logic        block_start,
  output logic        block_half,
  input  logic        product_ahead,
  input  logic [7:0]  alpha_parity,

  output logic        request_valid,
  output logic [55:0] request_value,
  output logic [27:0] request_modulus,
  output logic [32:0] request_factor,
  output logic [2:0]  request_index,
  output logic [2:0]  request_slot,
  output logic        request_parity,
  input  logic        request_grant,

  output logic        residue_valid,
  output logic [27:0] residue_value,
  output logic [2:0]  residue_slot,

  output logic        direct_valid,
  output logic        direct_lane,
  output logic        direct_half,
  output logic [2:0]  direct_slot,
  output logic [27:0] direct_data,

  output logic [7:0][27:0] source_modulus
);

  localparam int POINTER_WIDTH = $clog2(QUEUE_DEPTH);

  logic [27:0] modulus [8];
  logic [27:0] inverse [8];
  logic [32:0] factor [8];

  logic [3:0]  limb;
  logic [2:0]  slot;
  logic [15:0] block;
  logic        accept;
  logic        single_source;
  logic        limb_last;
  logic        product_beat;
  logic [3:0]  limb_next;
  logic [2:0]  slot_next;
  logic [15:0] block_next;
  logic        next_residue;
  logic        next_product;
  logic [POINTER_WIDTH:0] reserved;
  logic [POINTER_WIDTH:0] reserved_next;
  logic        credit_ok;
  logic        residue_ok;
  logic        half_ok;

  logic        beat_product;
  logic        beat_residue;
  logic        beat_direct;
  logic [27:0] beat_data;
  logic [27:0] beat_inverse;
  logic [3:0]  beat_limb;
  logic [2:0]  beat_slot;
  logic        beat_parity;

  logic [55:0] product;
  logic [1:0]  product_valid;
  logic [2:0]  product_index [2];
  logic [2:0]  product_slot [2];
  logic [1:0]  product_parity;

  logic [55:0] queue_value [QUEUE_DEPTH];
  logic [2:0]  queue_index [QUEUE_DEPTH];
  logic [2:0]  queue_slot [QUEUE_DEPTH];
  logic        queue_parity [QUEUE_DEPTH];
  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [POINTER_WIDTH-1:0] read_pointer;
  logic [POINTER_WIDTH:0]   queue_count;
  logic        queue_push;
  logic [2:0]  head_index;
  logic [2:0]  head_slot;
  logic        head_parity;

  // source constants
  always_ff @(posedge clk) begin
    if (constant_valid) begin
      for (int i = 0; i < 8; i++) begin
        if (constant_index == 6'(i)) begin
          modulus[i] <= constant_data[27:0];
        end
        if (constant_index == 6'(8 + i)) begin
          inverse[i] <= constant_data[27:0];
        end
        if (constant_index == 6'(24 + 2 * i)) begin
          factor[i][31:0] <= constant_data;
        end
        if (constant_index == 6'(25 + 2 * i)) begin
          factor[i][32] <= constant_data[0];
        end
      end
    end
  end

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      source_modulus[i] = modulus[i];
    end
  end

  // beat position
  assign single_source = source_count == 4'd1;
  assign accept = in_valid && in_ready_q;
  assign limb_last = limb == source_count;
  assign product_beat = !single_source && !limb_last;

  always_comb begin
    limb_next = limb;
    slot_next = slot;
    block_next = block;
    if (accept) begin
      slot_next = slot + 3'd1;
      if (slot == 3'd7) begin
        if (limb_last) begin
          limb_next = 4'd0;
          block_next = block + 16'd1;
        end
        else begin
          limb_next = limb + 4'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset || !running) begin
      limb <= 4'd0;
      slot <= 3'd0;
      block <= 16'd0;
    end
    else begin
      limb <= limb_next;
      slot <= slot_next;
      block <= block_next;
    end
  end

  // ready for the next beat
  // a product beat needs a reserved queue entry, and a redundant residue
  // needs the redundant multiplier in a cycle that no reduced y_i takes
  assign reserved_next = reserved + (POINTER_WIDTH + 1)'(accept && product_beat) - (POINTER_WIDTH + 1)'(request_grant);
  assign next_residue = limb_next == source_count;
  assign next_product = !single_source && !next_residue;
  assign credit_ok = !next_product || reserved_next < (POINTER_WIDTH + 1)'(QUEUE_DEPTH);
  assign residue_ok = !next_residue || single_source || !product_ahead;
  assign half_ok = limb_next != 4'd0 || slot_next != 3'd0 || half_free[block_next[0]];
  assign block_start = accept && limb == 4'd0 && slot == 3'd0;
  assign block_half = block[0];

  always_ff @(posedge clk) begin
    if (reset || !running) begin
      in_ready_q <= 1'b0;
      reserved <= '0;
    end
    else begin
      in_ready_q <= block_next != block_count && half_ok && credit_ok && residue_ok;
      reserved <= reserved_next;
    end
  end

  // beat register and operands
  always_ff @(posedge clk) begin
    if (reset) begin
      beat_product <= 1'b0;
      beat_residue <= 1'b0;
      beat_direct <= 1'b0;
    end
    else begin
      beat_product <= accept && product_beat;
      beat_residue <= accept && !single_source && limb_last;
      beat_direct <= accept && single_source;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      beat_data <= in_data[27:0];
      beat_inverse <= inverse[limb[2:0]];
      beat_limb <= limb;
      beat_slot <= slot;
      beat_parity <= block[0];
    end
  end

  assign residue_valid = beat_residue;
  assign residue_value = beat_data;
  assign residue_slot = beat_slot;

  // at k = 1, x_0 is y_0 and alpha is zero
  assign direct_valid = beat_direct;
  assign direct_lane = beat_limb[0];
  assign direct_half = beat_parity;
  assign direct_slot = beat_slot;
  assign direct_data = beat_limb[0] ? 28'd0 : beat_data;

  // x_i times v_i
  bcu_multiplier u_multiplier (
    .clk     (clk),
    .a       (beat_data),
    .b       (beat_inverse),
    .product (product)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      product_valid <= 2'b00;
    end
    else begin
      product_valid <= {product_valid[0], beat_product};
    end
  end

  always_ff @(posedge clk) begin
    product_index[0] <= beat_limb[2:0];
    product_slot[0] <= beat_slot;
    product_parity[0] <= beat_parity;
    product_index[1] <= product_index[0];
    product_slot[1] <= product_slot[0];
    product_parity[1] <= product_parity[0];
  end

  // reducer request queue
  assign queue_push = product_valid[1];

  always_ff @(posedge clk) begin
    if (queue_push) begin
      queue_value[write_pointer] <= product;
      queue_index[write_pointer] <= product_index[1];
      queue_slot[write_pointer] <= product_slot[1];
      queue_parity[write_pointer] <= product_parity[1];
    end
  end

  always_ff @(posedge clk) begin
    if (reset || !running) begin
      write_pointer <= '0;
      read_pointer <= '0;
      queue_count <= '0;
    end
    else begin
      if (queue_push) begin
        if (write_pointer == POINTER_WIDTH'(QUEUE_DEPTH - 1)) begin
          write_pointer <= '0;
        end
        else begin
          write_pointer <= write_pointer + 1'b1;
        end
      end
      if (request_grant) begin
        if (read_pointer == POINTER_WIDTH'(QUEUE_DEPTH - 1)) begin
          read_pointer <= '0;
        end
        else begin
          read_pointer <= read_pointer + 1'b1;
        end
      end
      queue_count <= queue_count + (POINTER_WIDTH + 1)'(queue_push) - (POINTER_WIDTH + 1)'(request_grant);
    end
  end

  // a slot of the next block waits until the previous block's alpha of that
  // slot has been issued, so no product reaches an accumulator still to be read
  assign head_index = queue_index[read_pointer];
  assign head_slot = queue_slot[read_pointer];
  assign head_parity = queue_parity[read_pointer];
  assign request_valid = queue_count != '0 && alpha_parity[head_slot] != head_parity;
  assign request_value = queue_value[read_pointer];
  assign request_modulus = modulus[head_index];
  assign request_factor = factor[head_index];
  assign request_index = head_index;
  assign request_slot = head_slot;
  assign request_parity = head_parity;

  // checks start after the first reset
  bit checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (reset) begin
      checks_armed <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (checks_armed && !reset) begin
      queue_overflow: assert (!(queue_push && queue_count == (POINTER_WIDTH + 1)'(QUEUE_DEPTH)))
        else $error("input queue overflow");
      ready_while_expected: assert (!in_ready_q || block != block_count)
        else $error("input stage ready after the last block of its operation");
    end
  end
endmodule
