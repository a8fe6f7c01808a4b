module bcu_queue_control #(
  parameter int BODY_DEPTH    = 3,
  parameter int POINTER_WIDTH = $clog2(BODY_DEPTH)
) (
  input  logic                     clk,
  input  logic                     reset,
  input  logic                     push,
  input  logic                     ready,
  output logic                     head_valid,
  output logic                     head_load,
  output logic                     head_from_body,
  output logic                     body_write,
  output logic [POINTER_WIDTH-1:0] write_pointer,
  output logic [POINTER_WIDTH-1:0] read_pointer,
  output logic [2:0]               fill
);

  logic [1:0] body_count;
  logic       body_empty;
  logic       head_free;
  logic       body_read;

  // the head register is filled first, so a residue into an empty queue is
  // on the outputs in the next cycle
  assign body_empty     = body_count == 2'd0;
  assign head_free      = !head_valid || ready;
  assign head_load      = head_free && (!body_empty || push);
  assign head_from_body = !body_empty;
  assign body_read      = head_free && !body_empty;
  assign body_write     = push && !(head_free && body_empty);
  assign fill           = {2'b00, head_valid} + {1'b0, body_count};

  always_ff @(posedge clk) begin
    if (reset) begin
      head_valid    <= 1'b0;
      body_count    <= 2'd0;
      write_pointer <= '0;
      read_pointer  <= '0;
    end else begin
      head_valid <= !head_free || head_load;
      body_count <= body_count + {1'b0, body_write} - {1'b0, body_read};
      if (body_write) begin
        write_pointer <= (write_pointer == POINTER_WIDTH'(BODY_DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (body_read) begin
        read_pointer <= (read_pointer == POINTER_WIDTH'(BODY_DEPTH - 1)) ? '0 : read_pointer + 1'b1;
      end
    end
  end

  // checks start after the first reset
  bit checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (reset) begin
      checks_armed <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (checks_armed && !reset) begin
      assert (!(body_write && !body_read && body_count == 2'(BODY_DEPTH)))
        else $error("queue overflow");
    end
  end

endmodule
