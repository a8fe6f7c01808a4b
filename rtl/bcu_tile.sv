module bcu_tile (
  input  logic        clk,
  input  logic        bc_reset,
  input  logic        bc_valid,
  input  logic [1:0]  bc_cmd,
  input  logic [7:0]  bc_addr,
  input  logic [31:0] bc_data,
  input  logic [31:0] in_data,
  input  logic        in_valid,
  output logic        in_ready,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [31:0] out_data,
  output logic        out_valid,
  input  logic        st_stall,
  output logic [7:0]  scan_out
);

  localparam logic [1:0] KIND_INPUT = 2'd1;

  logic        stall_q;
  logic        gated_clk;

  logic        running;
  logic [3:0]  source_count;
  logic [2:0]  slot_cycles;
  logic [5:0]  target_count;
  logic [15:0] block_count;
  logic        constant_valid;
  logic [5:0]  constant_index;
  logic [1:0]  half_ready;
  logic [1:0]  half_free;
  logic        operation_finish;

  logic        bank_enable_0;
  logic        bank_write_0;
  logic [7:0]  bank_address_0;
  logic        bank_enable_1;
  logic        bank_write_1;
  logic [7:0]  bank_address_1;
  logic [31:0] bank_write_data;
  logic [31:0] bank_data_0;
  logic [31:0] bank_data_1;

  logic        in_ready_q;
  logic        product_ahead;
  logic [7:0]  alpha_parity;
  logic        input_valid;
  logic [55:0] input_value;
  logic [27:0] input_modulus;
  logic [32:0] input_factor;
  logic [2:0]  input_index;
  logic [2:0]  input_slot;
  logic        input_parity;
  logic        input_grant;
  logic        residue_valid;
  logic [27:0] residue_value;
  logic [2:0]  residue_slot;
  logic        direct_valid;
  logic        direct_lane;
  logic        direct_half;
  logic [2:0]  direct_slot;
  logic [27:0] direct_data;
  logic [7:0][27:0] source_modulus;

  logic        alpha_valid;
  logic [59:0] alpha_value;
  logic [27:0] alpha_modulus;
  logic [32:0] alpha_factor;
  logic [2:0]  alpha_slot;
  logic        alpha_parity_next;
  logic        alpha_grant;
  logic [27:0] redundant_modulus;

  logic        reducer_valid;
  logic [27:0] reducer_value;
  logic [1:0]  reducer_kind;
  logic        reducer_last;
  logic [2:0]  reducer_index;
  logic [2:0]  reducer_slot;
  logic        reducer_parity;

  logic        result_valid;
  logic [27:0] result_value;
  logic [1:0]  result_kind;
  logic [2:0]  result_index;
  logic [2:0]  result_slot;
  logic        result_parity;
  logic        reduced_valid;
  logic        out_valid_q;

  logic        fetch_ready;
  logic        fetch_read_valid_0;
  logic [7:0]  fetch_read_address_0;
  logic        fetch_read_valid_1;
  logic [7:0]  fetch_read_address_1;
  logic        weight_load_0;
  logic        weight_load_1;
  logic [1:0]  weight_index_0;
  logic [1:0]  weight_index_1;
  logic [27:0] target_modulus;
  logic [32:0] target_factor;
  logic [27:0] alpha_weight;

  logic        target_swap;
  logic        mac_block_start;
  logic        mac_block_end;
  logic        mac_half;
  logic        mac_release;
  logic        input_block_start;
  logic        input_half;
  logic [1:0]  read_valid;
  logic [7:0]  read_word;
  logic [1:0]  operand_use;
  logic [1:0]  operand_alpha;
  logic [1:0]  operand_index;
  logic        accumulate_first;
  logic [63:0] accumulator_0;
  logic [63:0] accumulator_1;
  logic [27:0] read_data_0;
  logic [27:0] read_data_1;
  logic        sum_valid;
  logic [59:0] sum_value;
  logic [27:0] sum_modulus;
  logic [32:0] sum_factor;
  logic        sum_last;
  logic        final_accumulate;

  logic        write_valid_0;
  logic        write_half_0;
  logic [7:0]  write_word_0;
  logic [27:0] write_data_0;
  logic        write_valid_1;
  logic        write_half_1;
  logic [7:0]  write_word_1;
  logic [27:0] write_data_1;
  logic [1:0]  buffer_enable_0;
  logic [1:0]  buffer_write_0;
  logic [1:0][7:0] buffer_address_0;
  logic [31:0] buffer_write_data_0;
  logic [1:0][31:0] buffer_data_0;
  logic [1:0]  buffer_enable_1;
  logic [1:0]  buffer_write_1;
  logic [1:0][7:0] buffer_address_1;
  logic [31:0] buffer_write_data_1;
  logic [1:0][31:0] buffer_data_1;

  // pipeline clock, stopped while the output slice stalls the tile
  bcu_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (~stall_q),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  bcu_tile_control u_control (
    .clk                  (clk),
    .gated_clk            (gated_clk),
    .bc_reset             (bc_reset),
    .bc_valid             (bc_valid),
    .bc_cmd               (bc_cmd),
    .bc_addr              (bc_addr),
    .bc_data              (bc_data),
    .st_stall             (st_stall),
    .stall_q              (stall_q),
    .running              (running),
    .source_count         (source_count),
    .slot_cycles          (slot_cycles),
    .target_count         (target_count),
    .block_count          (block_count),
    .constant_valid       (constant_valid),
    .constant_index       (constant_index),
    .fetch_read_valid_0   (fetch_read_valid_0),
    .fetch_read_address_0 (fetch_read_address_0),
    .fetch_read_valid_1   (fetch_read_valid_1),
    .fetch_read_address_1 (fetch_read_address_1),
    .bank_enable_0        (bank_enable_0),
    .bank_write_0         (bank_write_0),
    .bank_address_0       (bank_address_0),
    .bank_enable_1        (bank_enable_1),
    .bank_write_1         (bank_write_1),
    .bank_address_1       (bank_address_1),
    .bank_write_data      (bank_write_data),
    .buffer_write_valid   (write_valid_0 || write_valid_1),
    .buffer_write_half    (write_valid_1 ? write_half_1 : write_half_0),
    .input_block_start    (input_block_start),
    .input_half           (input_half),
    .mac_block_start      (mac_block_start),
    .mac_block_end        (mac_block_end),
    .mac_half             (mac_half),
    .mac_release          (mac_release),
    .half_ready           (half_ready),
    .half_free            (half_free),
    .operation_finish     (operation_finish)
  );

  // input stage
  bcu_input_stage u_input (
    .clk             (gated_clk),
    .reset           (bc_reset),
    .running         (running),
    .source_count    (source_count),
    .block_count     (block_count),
    .constant_valid  (constant_valid),
    .constant_index  (constant_index),
    .constant_data   (bank_data_0),
    .in_data         (in_data),
    .in_valid        (in_valid),
    .in_ready_q      (in_ready_q),
    .half_free       (half_free),
    .block_start     (input_block_start),
    .block_half      (input_half),
    .product_ahead   (product_ahead),
    .alpha_parity    (alpha_parity),
    .request_valid   (input_valid),
    .request_value   (input_value),
    .request_modulus (input_modulus),
    .request_factor  (input_factor),
    .request_index   (input_index),
    .request_slot    (input_slot),
    .request_parity  (input_parity),
    .request_grant   (input_grant),
    .residue_valid   (residue_valid),
    .residue_value   (residue_value),
    .residue_slot    (residue_slot),
    .direct_valid    (direct_valid),
    .direct_lane     (direct_lane),
    .direct_half     (direct_half),
    .direct_slot     (direct_slot),
    .direct_data     (direct_data),
    .source_modulus  (source_modulus)
  );

  // redundant pass
  assign reduced_valid = result_valid && result_kind == KIND_INPUT;

  bcu_redundant_pass u_redundant (
    .clk               (gated_clk),
    .reset             (bc_reset),
    .running           (running),
    .source_count      (source_count),
    .constant_valid    (constant_valid),
    .constant_index    (constant_index),
    .constant_data     (bank_data_0),
    .residue_valid     (residue_valid),
    .residue_value     (residue_value),
    .residue_slot      (residue_slot),
    .reduced_valid     (reduced_valid),
    .reduced_value     (result_value),
    .reduced_index     (result_index),
    .reduced_slot      (result_slot),
    .alpha_valid       (alpha_valid),
    .alpha_value       (alpha_value),
    .alpha_modulus     (alpha_modulus),
    .alpha_factor      (alpha_factor),
    .alpha_slot        (alpha_slot),
    .alpha_parity_next (alpha_parity_next),
    .alpha_parity      (alpha_parity),
    .alpha_grant       (alpha_grant),
    .redundant_modulus (redundant_modulus)
  );

  // shared reducer
  bcu_reducer_arbiter u_arbiter (
    .clk            (gated_clk),
    .reset          (bc_reset),
    .target_valid   (sum_valid),
    .target_value   (sum_value),
    .target_modulus (sum_modulus),
    .target_factor  (sum_factor),
    .target_last    (sum_last),
    .alpha_valid    (alpha_valid),
    .alpha_value    (alpha_value),
    .alpha_modulus  (alpha_modulus),
    .alpha_factor   (alpha_factor),
    .alpha_slot     (alpha_slot),
    .alpha_parity   (alpha_parity_next),
    .alpha_grant    (alpha_grant),
    .input_valid    (input_valid),
    .input_value    (input_value),
    .input_modulus  (input_modulus),
    .input_factor   (input_factor),
    .input_index    (input_index),
    .input_slot     (input_slot),
    .input_parity   (input_parity),
    .input_grant    (input_grant),
    .product_ahead  (product_ahead),
    .result_valid   (reducer_valid),
    .result_value   (reducer_value),
    .result_kind    (reducer_kind),
    .result_last    (reducer_last),
    .result_index   (reducer_index),
    .result_slot    (reducer_slot),
    .result_parity  (reducer_parity)
  );

  // correction and output stage
  bcu_output_stage u_output (
    .clk              (gated_clk),
    .reset            (bc_reset),
    .reducer_valid    (reducer_valid),
    .reducer_value    (reducer_value),
    .reducer_kind     (reducer_kind),
    .reducer_last     (reducer_last),
    .reducer_index    (reducer_index),
    .reducer_slot     (reducer_slot),
    .reducer_parity   (reducer_parity),
    .result_valid     (result_valid),
    .result_value     (result_value),
    .result_kind      (result_kind),
    .result_index     (result_index),
    .result_slot      (result_slot),
    .result_parity    (result_parity),
    .out_valid_q      (out_valid_q),
    .out_data         (out_data),
    .operation_finish (operation_finish)
  );

  assign in_ready = in_ready_q & ~stall_q;
  assign out_valid = out_valid_q & ~stall_q;

  // target constants and lane control
  bcu_target_fetch u_fetch (
    .clk            (gated_clk),
    .reset          (bc_reset),
    .running        (running),
    .source_count   (source_count),
    .target_count   (target_count),
    .block_count    (block_count),
    .target_swap    (target_swap),
    .fetch_ready    (fetch_ready),
    .read_valid_0   (fetch_read_valid_0),
    .read_address_0 (fetch_read_address_0),
    .read_valid_1   (fetch_read_valid_1),
    .read_address_1 (fetch_read_address_1),
    .read_data_1    (bank_data_1),
    .weight_load_0  (weight_load_0),
    .weight_load_1  (weight_load_1),
    .weight_index_0 (weight_index_0),
    .weight_index_1 (weight_index_1),
    .target_modulus (target_modulus),
    .target_factor  (target_factor),
    .alpha_weight   (alpha_weight)
  );

  bcu_mac_control u_mac_control (
    .clk              (gated_clk),
    .reset            (bc_reset),
    .running          (running),
    .source_count     (source_count),
    .slot_cycles      (slot_cycles),
    .target_count     (target_count),
    .block_count      (block_count),
    .half_ready       (half_ready),
    .fetch_ready      (fetch_ready),
    .target_swap      (target_swap),
    .block_start      (mac_block_start),
    .block_end        (mac_block_end),
    .half             (mac_half),
    .release_half     (mac_release),
    .read_valid       (read_valid),
    .read_word        (read_word),
    .operand_use      (operand_use),
    .operand_alpha    (operand_alpha),
    .operand_index    (operand_index),
    .accumulate_first (accumulate_first),
    .accumulator_0    (accumulator_0),
    .accumulator_1    (accumulator_1),
    .target_modulus   (target_modulus),
    .target_factor    (target_factor),
    .sum_valid        (sum_valid),
    .sum_value        (sum_value),
    .sum_modulus      (sum_modulus),
    .sum_factor       (sum_factor),
    .sum_last         (sum_last),
    .final_accumulate (final_accumulate)
  );

  // MAC lanes
  // the round-to-nearest change feeds init_j into lane 0's start value,
  // which is zero for both lanes in the base revision
  bcu_mac_lane u_lane_0 (
    .clk              (gated_clk),
    .weight_load      (weight_load_0),
    .weight_index     (weight_index_0),
    .weight_data      (bank_data_0[27:0]),
    .target_swap      (target_swap),
    .alpha_weight     (alpha_weight),
    .operand_use      (operand_use[0]),
    .operand_alpha    (operand_alpha[0]),
    .operand_index    (operand_index),
    .read_data        (read_data_0),
    .accumulate_first (accumulate_first),
    .start_value      (64'd0),
    .accumulator      (accumulator_0)
  );

  bcu_mac_lane u_lane_1 (
    .clk              (gated_clk),
    .weight_load      (weight_load_1),
    .weight_index     (weight_index_1),
    .weight_data      (bank_data_1[27:0]),
    .target_swap      (target_swap),
    .alpha_weight     (alpha_weight),
    .operand_use      (operand_use[1]),
    .operand_alpha    (operand_alpha[1]),
    .operand_index    (operand_index),
    .read_data        (read_data_1),
    .accumulate_first (accumulate_first),
    .start_value      (64'd0),
    .accumulator      (accumulator_1)
  );

  // residue buffers
  bcu_buffer_port #(
    .LANE (1'b0)
  ) u_buffer_port_0 (
    .clk              (gated_clk),
    .reset            (bc_reset),
    .source_count     (source_count),
    .result_valid     (result_valid),
    .result_kind      (result_kind),
    .result_index     (result_index),
    .result_slot      (result_slot),
    .result_parity    (result_parity),
    .result_value     (result_value),
    .direct_valid     (direct_valid),
    .direct_lane      (direct_lane),
    .direct_half      (direct_half),
    .direct_slot      (direct_slot),
    .direct_data      (direct_data),
    .read_valid       (read_valid[0]),
    .read_half        (mac_half),
    .read_word        (read_word),
    .read_data        (read_data_0),
    .write_valid      (write_valid_0),
    .write_half       (write_half_0),
    .write_word       (write_word_0),
    .write_data       (write_data_0),
    .chip_enable      (buffer_enable_0),
    .write_enable     (buffer_write_0),
    .address          (buffer_address_0),
    .macro_write_data (buffer_write_data_0),
    .macro_read_data  (buffer_data_0)
  );

  bcu_buffer_port #(
    .LANE (1'b1)
  ) u_buffer_port_1 (
    .clk              (gated_clk),
    .reset            (bc_reset),
    .source_count     (source_count),
    .result_valid     (result_valid),
    .result_kind      (result_kind),
    .result_index     (result_index),
    .result_slot      (result_slot),
    .result_parity    (result_parity),
    .result_value     (result_value),
    .direct_valid     (direct_valid),
    .direct_lane      (direct_lane),
    .direct_half      (direct_half),
    .direct_slot      (direct_slot),
    .direct_data      (direct_data),
    .read_valid       (read_valid[1]),
    .read_half        (mac_half),
    .read_word        (read_word),
    .read_data        (read_data_1),
    .write_valid      (write_valid_1),
    .write_half       (write_half_1),
    .write_word       (write_word_1),
    .write_data       (write_data_1),
    .chip_enable      (buffer_enable_1),
    .write_enable     (buffer_write_1),
    .address          (buffer_address_1),
    .macro_write_data (buffer_write_data_1),
    .macro_read_data  (buffer_data_1)
  );

  bcu_sram u_buffer_0a (
    .clk          (gated_clk),
    .chip_enable  (buffer_enable_0[0]),
    .write_enable (buffer_write_0[0]),
    .address      (buffer_address_0[0]),
    .write_data   (buffer_write_data_0),
    .read_data    (buffer_data_0[0])
  );

  bcu_sram u_buffer_0b (
    .clk          (gated_clk),
    .chip_enable  (buffer_enable_0[1]),
    .write_enable (buffer_write_0[1]),
    .address      (buffer_address_0[1]),
    .write_data   (buffer_write_data_0),
    .read_data    (buffer_data_0[1])
  );

  bcu_sram u_buffer_1a (
    .clk          (gated_clk),
    .chip_enable  (buffer_enable_1[0]),
    .write_enable (buffer_write_1[0]),
    .address      (buffer_address_1[0]),
    .write_data   (buffer_write_data_1),
    .read_data    (buffer_data_1[0])
  );

  bcu_sram u_buffer_1b (
    .clk          (gated_clk),
    .chip_enable  (buffer_enable_1[1]),
    .write_enable (buffer_write_1[1]),
    .address      (buffer_address_1[1]),
    .write_data   (buffer_write_data_1),
    .read_data    (buffer_data_1[1])
  );

  // constant banks
  bcu_sram u_bank_0 (
    .clk          (gated_clk),
    .chip_enable  (bank_enable_0),
    .write_enable (bank_write_0),
    .address      (bank_address_0),
    .write_data   (bank_write_data),
    .read_data    (bank_data_0)
  );

  bcu_sram u_bank_1 (
    .clk          (gated_clk),
    .chip_enable  (bank_enable_1),
    .write_enable (bank_write_1),
    .address      (bank_address_1),
    .write_data   (bank_write_data),
    .read_data    (bank_data_1)
  );

  // scan chains are stitched after placement
  assign scan_out = 8'd0;

  // a residue leaves the output register nine edges after its final
  // accumulate, counted in cycles in which the tile is not stalled
  logic [9:1] accumulate_history;

  always_ff @(posedge gated_clk) begin
    if (bc_reset) begin
      accumulate_history <= 9'd0;
    end
    else begin
      accumulate_history <= {accumulate_history[8:1], final_accumulate};
    end
  end

  // checks start after the first reset
  bit checks_armed = 1'b0;

  always_ff @(posedge gated_clk) begin
    if (bc_reset) begin
      checks_armed <= 1'b1;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (checks_armed && !bc_reset) begin
      output_latency: assert (out_valid_q == accumulate_history[9])
        else $error("residue did not leave nine cycles after its final accumulate");
      idle_buffer_write: assert (running || !(write_valid_0 || write_valid_1))
        else $error("residue buffer written while the tile is idle");
    end
  end

  // every buffer write lies below its modulus
  logic [3:0]  product_0;
  logic [3:0]  product_1;
  logic [27:0] write_modulus_0;
  logic [27:0] write_modulus_1;

  assign product_0 = {write_word_0[5:3], 1'b0};
  assign product_1 = {write_word_1[5:3], 1'b1};
  assign write_modulus_0 = product_0 < source_count ? source_modulus[product_0[2:0]] : redundant_modulus;
  assign write_modulus_1 = product_1 < source_count ? source_modulus[product_1[2:0]] : redundant_modulus;

  always_ff @(posedge gated_clk) begin
    if (checks_armed && !bc_reset) begin
      canonical_write_0: assert (!write_valid_0 || write_data_0 < write_modulus_0)
        else $error("lane 0 buffer write %0d not below its modulus %0d", write_data_0, write_modulus_0);
      canonical_write_1: assert (!write_valid_1 || write_data_1 < write_modulus_1)
        else $error("lane 1 buffer write %0d not below its modulus %0d", write_data_1, write_modulus_1);
    end
  end
endmodule
