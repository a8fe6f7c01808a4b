module bcu_sequencer (
  input  logic        clk,
  input  logic        reset,
  input  logic        core_alive,
  input  logic        request_level,
  input  logic        request_write,
  input  logic [15:0] request_address,
  input  logic [31:0] request_data,
  output logic        response_level,
  output logic [31:0] response_data,
  output logic        response_error,
  output logic        command_valid,
  output logic [1:0]  command_code,
  output logic [7:0]  command_address,
  output logic [31:0] command_data,
  input  logic        input_accepted,
  output logic        input_none,
  output logic        input_last,
  input  logic        output_taken
);

  localparam logic [31:0] IDENTIFIER = 32'h4243_5501;

  localparam logic [1:0] COMMAND_BANK0  = 2'd0;
  localparam logic [1:0] COMMAND_BANK1  = 2'd1;
  localparam logic [1:0] COMMAND_CONFIG = 2'd2;
  localparam logic [1:0] COMMAND_START  = 2'd3;

  typedef enum logic [1:0] {
    ACCESS_IDLE,
    ACCESS_EXECUTE,
    ACCESS_RESPOND
  } access_state_t;

  logic          request_seen;
  access_state_t access_state;
  logic          access_write;
  logic [15:0]   access_address;
  logic [31:0]   access_data;

  logic [3:0]    source_count;
  logic [5:0]    target_count;
  logic [15:0]   block_count;
  logic          busy;
  logic          done;
  logic          error_write_busy;
  logic          error_start_busy;
  logic          error_bad_access;
  logic          error_bad_value;

  logic [19:0]   input_total;
  logic [21:0]   output_total;
  logic [22:0]   input_left;
  logic [24:0]   output_left;

  // request crossing
  bcu_sync u_request_sync (
    .clk      (clk),
    .clear_n  (core_alive),
    .data_in  (request_level),
    .data_out (request_seen)
  );

  always_ff @(posedge clk) begin
    if (access_state == ACCESS_IDLE && request_seen) begin
      access_write   <= request_write;
      access_address <= request_address;
      access_data    <= request_data;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      access_state   <= ACCESS_IDLE;
      response_level <= 1'b0;
    end else begin
      case (access_state)
        ACCESS_IDLE: begin
          if (request_seen) begin
            access_state <= ACCESS_EXECUTE;
          end
        end
        ACCESS_EXECUTE: begin
          response_level <= 1'b1;
          access_state   <= ACCESS_RESPOND;
        end
        // respond
        default: begin
          if (!request_seen) begin
            response_level <= 1'b0;
            access_state   <= ACCESS_IDLE;
          end
        end
      endcase
    end
  end

  // address decode
  logic select_identifier;
  logic select_operation;
  logic select_blocks;
  logic select_control;
  logic select_status;
  logic select_error;
  logic select_config;
  logic select_bank0;
  logic select_bank1;
  logic select_tile;
  logic mapped;

  assign select_identifier = access_address == 16'h0000;
  assign select_operation  = access_address == 16'h0001;
  assign select_blocks     = access_address == 16'h0002;
  assign select_control    = access_address == 16'h0003;
  assign select_status     = access_address == 16'h0004;
  assign select_error      = access_address == 16'h0005;
  assign select_config     = access_address[15:4] == 12'h010;
  assign select_bank0      = access_address[15:8] == 8'h02;
  assign select_bank1      = access_address[15:8] == 8'h03;
  assign select_tile       = select_config | select_bank0 | select_bank1;
  assign mapped            = select_identifier | select_operation | select_blocks | select_control
                           | select_status | select_error | select_tile;

  // access checks
  logic execute;
  logic operation_valid;
  logic blocks_valid;
  logic refuse_bad_access;
  logic refuse_write_busy;
  logic refuse_bad_value;
  logic refuse_start_busy;
  logic refuse;
  logic write_operation;
  logic write_blocks;
  logic write_tile;
  logic start;

  assign execute = access_state == ACCESS_EXECUTE;

  assign operation_valid = access_data[3:0] >= 4'd1 && access_data[3:0] <= 4'd8
                        && access_data[13:8] >= 6'd1 && access_data[13:8] <= 6'd36;
  assign blocks_valid    = access_data[15:0] != 16'd0;

  assign refuse_bad_access = !mapped || (access_write && (select_identifier || select_status));
  assign refuse_write_busy = access_write && busy && (select_operation || select_blocks || select_tile);
  assign refuse_bad_value  = access_write && ((select_operation && !operation_valid)
                                           || (select_blocks && !blocks_valid));
  assign refuse_start_busy = access_write && select_control && access_data[0] && busy;
  assign refuse            = refuse_bad_access || refuse_write_busy || refuse_bad_value || refuse_start_busy;

  assign write_operation = execute && access_write && select_operation && !refuse;
  assign write_blocks    = execute && access_write && select_blocks && !refuse;
  assign write_tile      = execute && access_write && select_tile && !refuse;
  assign start           = execute && access_write && select_control && access_data[0] && !refuse;

  // read data
  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    if (select_identifier) begin
      read_value = IDENTIFIER;
    end
    if (select_operation) begin
      read_value[3:0]  = source_count;
      read_value[13:8] = target_count;
    end
    if (select_blocks) begin
      read_value[15:0] = block_count;
    end
    if (select_status) begin
      read_value[0] = busy;
      read_value[1] = done;
    end
    if (select_error) begin
      read_value[0] = error_write_busy;
      read_value[1] = error_start_busy;
      read_value[2] = error_bad_access;
      read_value[3] = error_bad_value;
    end
  end

  always_ff @(posedge clk) begin
    if (execute) begin
      response_data  <= (access_write || refuse) ? 32'd0 : read_value;
      response_error <= refuse;
    end
  end

  // OPERATION and BLOCKS
  always_ff @(posedge clk) begin
    if (reset) begin
      source_count <= 4'd1;
      target_count <= 6'd1;
      block_count  <= 16'd1;
    end else begin
      if (write_operation) begin
        source_count <= access_data[3:0];
        target_count <= access_data[13:8];
      end
      if (write_blocks) begin
        block_count <= access_data[15:0];
      end
    end
  end

  // ERROR
  always_ff @(posedge clk) begin
    if (reset) begin
      error_write_busy <= 1'b0;
      error_start_busy <= 1'b0;
      error_bad_access <= 1'b0;
      error_bad_value  <= 1'b0;
    end else if (execute) begin
      if (access_write && select_error) begin
        error_write_busy <= error_write_busy & !access_data[0];
        error_start_busy <= error_start_busy & !access_data[1];
        error_bad_access <= error_bad_access & !access_data[2];
        error_bad_value  <= error_bad_value & !access_data[3];
      end else begin
        error_write_busy <= error_write_busy | refuse_write_busy;
        error_start_busy <= error_start_busy | refuse_start_busy;
        error_bad_access <= error_bad_access | refuse_bad_access;
        error_bad_value  <= error_bad_value | refuse_bad_value;
      end
    end
  end

  // broadcast command
  always_ff @(posedge clk) begin
    if (reset) begin
      command_valid <= 1'b0;
    end else begin
      command_valid <= write_tile || start;
    end
  end

  logic [1:0]  next_code;
  logic [31:0] start_data;

  assign start_data = {block_count, 2'b00, target_count, 4'b0000, source_count};

  always_comb begin
    if (start) begin
      next_code = COMMAND_START;
    end else if (select_bank0) begin
      next_code = COMMAND_BANK0;
    end else if (select_bank1) begin
      next_code = COMMAND_BANK1;
    end else begin
      next_code = COMMAND_CONFIG;
    end
  end

  always_ff @(posedge clk) begin
    if (write_tile || start) begin
      command_code    <= next_code;
      command_address <= access_address[7:0];
      command_data    <= start ? start_data : access_data;
    end
  end

  // beat totals of one operation, in beats over eight
  always_ff @(posedge clk) begin
    input_total  <= block_count * (20'(source_count) + 20'd1);
    output_total <= block_count * target_count;
  end

  // input beat count, one cycle behind the pins
  always_ff @(posedge clk) begin
    if (reset) begin
      input_left <= '0;
    end else if (start) begin
      input_left <= {input_total, 3'b000};
    end else if (input_accepted) begin
      input_left <= input_left - 23'd1;
    end
  end

  assign input_none = input_accepted ? (input_left == 23'd1) : (input_left == 23'd0);
  assign input_last = input_accepted ? (input_left == 23'd2) : (input_left == 23'd1);

  // output beat count and STATUS
  always_ff @(posedge clk) begin
    if (reset) begin
      output_left <= '0;
      busy        <= 1'b0;
      done        <= 1'b0;
    end else if (start) begin
      output_left <= {output_total, 3'b000};
      busy        <= 1'b1;
      done        <= 1'b0;
    end else if (output_taken) begin
      output_left <= output_left - 25'd1;
      if (output_left == 25'd1) begin
        busy <= 1'b0;
        done <= 1'b1;
      end
    end
  end

endmodule
