module bcu_reg_port (
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        rst_n,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        reg_err,
  output logic        request_level,
  output logic        request_write,
  output logic [15:0] request_address,
  output logic [31:0] request_data,
  input  logic        response_level,
  input  logic [31:0] response_data,
  input  logic        response_error
);

  typedef enum logic [1:0] {
    PORT_IDLE,
    PORT_WAIT,
    PORT_ACKNOWLEDGED,
    PORT_HELD
  } port_state_t;

  logic        port_alive;
  logic        core_running;
  logic        response_seen;
  port_state_t state;
  logic        acknowledge;
  logic [31:0] read_data;
  logic        error;

  // reset release and crossings
  bcu_sync u_reset_sync (
    .clk      (reg_clk),
    .clear_n  (reg_rst_n),
    .data_in  (1'b1),
    .data_out (port_alive)
  );

  // the core reset and the response level are cleared by the released port
  // reset, so both chains restart at the same edge. the response chain comes
  // out of reset at 1 and no request is taken until it has sampled a low level.
  bcu_sync u_core_reset_sync (
    .clk      (reg_clk),
    .clear_n  (port_alive),
    .data_in  (rst_n),
    .data_out (core_running)
  );

  bcu_sync #(
    .RESET_VALUE (1'b1)
  ) u_response_sync (
    .clk      (reg_clk),
    .clear_n  (port_alive),
    .data_in  (response_level),
    .data_out (response_seen)
  );

  // request fields, held until the next request
  always_ff @(posedge reg_clk) begin
    if (state == PORT_IDLE && reg_req && !response_seen) begin
      request_write   <= reg_write;
      request_address <= reg_addr;
      request_data    <= reg_wdata;
    end
  end

  // handshake
  always_ff @(posedge reg_clk) begin
    if (!port_alive) begin
      state         <= PORT_IDLE;
      request_level <= 1'b0;
      acknowledge   <= 1'b0;
      read_data     <= '0;
      error         <= 1'b0;
    end else begin
      case (state)
        PORT_IDLE: begin
          if (reg_req && !response_seen) begin
            if (core_running) begin
              request_level <= 1'b1;
              state         <= PORT_WAIT;
            end else begin
              state <= PORT_HELD;
            end
          end
        end

        // a response seen in the same cycle as the core reset is still good
        PORT_WAIT: begin
          if (response_seen) begin
            request_level <= 1'b0;
            acknowledge   <= 1'b1;
            read_data     <= response_data;
            error         <= response_error;
            state         <= PORT_ACKNOWLEDGED;
          end else if (!core_running) begin
            request_level <= 1'b0;
            state         <= PORT_HELD;
          end
        end

        PORT_ACKNOWLEDGED: begin
          if (!reg_req && !response_seen) begin
            acknowledge <= 1'b0;
            read_data   <= '0;
            error       <= 1'b0;
            state       <= PORT_IDLE;
          end
        end

        PORT_HELD: begin
          if (core_running && !response_seen) begin
            acknowledge <= 1'b1;
            read_data   <= '0;
            error       <= 1'b1;
            state       <= PORT_ACKNOWLEDGED;
          end
        end
      endcase
    end
  end

  // outputs forced low from the edge at which reg_rst_n falls
  assign reg_ack   = acknowledge & port_alive;
  assign reg_rdata = read_data & {32{port_alive}};
  assign reg_err   = error & port_alive;

  // The port returns to idle, dropping reg_ack, only once the synchronized
  // response level is low. Both synchronizers restart with the port reset,
  // and core_running is low until they carry sampled values.
  always_ff @(posedge reg_clk) begin
    idle_after_response: assert (!(port_alive && core_running && state == PORT_IDLE && response_seen))
      else $error("register port idle while the synchronized response level is high");
  end

endmodule
