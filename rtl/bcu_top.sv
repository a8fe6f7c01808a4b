module bcu_top (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [255:0] sp_data,
  input  logic         sp_valid,
  output logic         sp_ready,
  output logic [255:0] ntt_data,
  output logic         ntt_valid,
  input  logic         ntt_ready,
  input  logic         reg_clk,
  input  logic         reg_rst_n,
  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [15:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,
  output logic         reg_err,
  input  logic         scan_en,
  input  logic [9:0]   scan_in,
  output logic [9:0]   scan_out
);

  logic             core_alive;
  logic             top_reset;

  logic             request_level;
  logic             request_write;
  logic [15:0]      request_address;
  logic [31:0]      request_data;
  logic             response_level;
  logic [31:0]      response_data;
  logic             response_error;

  logic             command_valid;
  logic [1:0]       command_code;
  logic [7:0]       command_address;
  logic [31:0]      command_data;
  logic             input_accepted;
  logic             input_none;
  logic             input_last;
  logic             output_taken;
  logic             input_common_valid;
  logic             output_common_valid;

  logic [7:0]       bc_reset;
  logic [7:0]       bc_valid;
  logic [7:0][1:0]  bc_cmd;
  logic [7:0][7:0]  bc_addr;
  logic [7:0][31:0] bc_data;
  logic [7:0][31:0] in_data;
  logic [7:0]       in_valid;
  logic [7:0]       in_ready;
  logic [7:0][31:0] out_data;
  logic [7:0]       out_valid;
  logic [7:0]       st_stall;
  logic [7:0]       output_head_valid;
  logic [8:0][7:0]  scan_chain;

  // core reset release
  bcu_sync u_core_reset_sync (
    .clk      (clk),
    .clear_n  (rst_n),
    .data_in  (1'b1),
    .data_out (core_alive)
  );

  // register port
  bcu_reg_port u_reg_port (
    .reg_clk         (reg_clk),
    .reg_rst_n       (reg_rst_n),
    .rst_n           (rst_n),
    .reg_req         (reg_req),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata),
    .reg_err         (reg_err),
    .request_level   (request_level),
    .request_write   (request_write),
    .request_address (request_address),
    .request_data    (request_data),
    .response_level  (response_level),
    .response_data   (response_data),
    .response_error  (response_error)
  );

  bcu_sequencer u_sequencer (
    .clk             (clk),
    .reset           (top_reset),
    .core_alive      (core_alive),
    .request_level   (request_level),
    .request_write   (request_write),
    .request_address (request_address),
    .request_data    (request_data),
    .response_level  (response_level),
    .response_data   (response_data),
    .response_error  (response_error),
    .command_valid   (command_valid),
    .command_code    (command_code),
    .command_address (command_address),
    .command_data    (command_data),
    .input_accepted  (input_accepted),
    .input_none      (input_none),
    .input_last      (input_last),
    .output_taken    (output_taken)
  );

  bcu_broadcast u_broadcast (
    .clk             (clk),
    .core_alive      (core_alive),
    .command_valid   (command_valid),
    .command_code    (command_code),
    .command_address (command_address),
    .command_data    (command_data),
    .top_reset       (top_reset),
    .bc_reset        (bc_reset),
    .bc_valid        (bc_valid),
    .bc_cmd          (bc_cmd),
    .bc_addr         (bc_addr),
    .bc_data         (bc_data)
  );

  // scratchpad bus
  bcu_input_merge u_input_merge (
    .clk          (clk),
    .reset        (top_reset),
    .core_alive   (core_alive),
    .sp_valid     (sp_valid),
    .sp_ready     (sp_ready),
    .in_ready     (in_ready),
    .input_none   (input_none),
    .input_last   (input_last),
    .accepted     (input_accepted),
    .common_valid (input_common_valid)
  );

  for (genvar tile = 0; tile < 8; tile++) begin : input_slice
    bcu_input_slice u_input_slice (
      .clk      (clk),
      .reset    (bc_reset[tile]),
      .sp_data  (sp_data[32*tile+:32]),
      .accepted (input_accepted),
      .in_data  (in_data[tile]),
      .in_valid (in_valid[tile]),
      .in_ready (in_ready[tile])
    );
  end

  // NTT bus
  bcu_output_merge u_output_merge (
    .clk          (clk),
    .reset        (top_reset),
    .core_alive   (core_alive),
    .out_valid    (out_valid),
    .ntt_ready    (ntt_ready),
    .ntt_valid    (ntt_valid),
    .output_taken (output_taken),
    .common_valid (output_common_valid)
  );

  for (genvar tile = 0; tile < 8; tile++) begin : output_slice
    bcu_output_slice u_output_slice (
      .clk        (clk),
      .reset      (bc_reset[tile]),
      .out_valid  (out_valid[tile]),
      .out_data   (out_data[tile]),
      .ntt_ready  (ntt_ready),
      .ntt_data   (ntt_data[32*tile+:32]),
      .head_valid (output_head_valid[tile]),
      .st_stall   (st_stall[tile])
    );
  end

  // tiles, scan chains 0 to 7 threaded west to east
  assign scan_chain[0] = scan_in[7:0];

  bcu_tile u_tile0 (
    .clk       (clk),
    .bc_reset  (bc_reset[0]),
    .bc_valid  (bc_valid[0]),
    .bc_cmd    (bc_cmd[0]),
    .bc_addr   (bc_addr[0]),
    .bc_data   (bc_data[0]),
    .in_data   (in_data[0]),
    .in_valid  (in_valid[0]),
    .in_ready  (in_ready[0]),
    .scan_en   (scan_en),
    .scan_in   (scan_chain[0]),
    .out_data  (out_data[0]),
    .out_valid (out_valid[0]),
    .st_stall  (st_stall[0]),
    .scan_out  (scan_chain[1])
  );

  bcu_tile u_tile1 (
    .clk       (clk),
    .bc_reset  (bc_reset[1]),
    .bc_valid  (bc_valid[1]),
    .bc_cmd    (bc_cmd[1]),
    .bc_addr   (bc_addr[1]),
    .bc_data   (bc_data[1]),
    .in_data   (in_data[1]),
    .in_valid  (in_valid[1]),
    .in_ready  (in_ready[1]),
    .scan_en   (scan_en),
    .scan_in   (scan_chain[1]),
    .out_data  (out_data[1]),
    .out_valid (out_valid[1]),
    .st_stall  (st_stall[1]),
    .scan_out  (scan_chain[2])
  );

  bcu_tile u_tile2 (
    .clk       (clk),
    .bc_reset  (bc_reset[2]),
    .bc_valid  (bc_valid[2]),
    .bc_cmd    (bc_cmd[2]),
    .bc_addr   (bc_addr[2]),
    .bc_data   (bc_data[2]),
    .in_data   (in_data[2]),
    .in_valid  (in_valid[2]),
    .in_ready  (in_ready[2]),
    .scan_en   (scan_en),
    .scan_in   (scan_chain[2]),
    .out_data  (out_data[2]),
    .out_valid (out_valid[2]),
    .st_stall  (st_stall[2]),
    .scan_out  (scan_chain[3])
  );

  bcu_tile u_tile3 (
    .clk       (clk),
    .bc_reset  (bc_reset[3]),
    .bc_valid  (bc_valid[3]),
    .bc_cmd    (bc_cmd[3]),
    .bc_addr   (bc_addr[3]),
    .bc_data   (bc_data[3]),
    .in_data   (in_data[3]),
    .in_valid  (in_valid[3]),
    .in_ready  (in_ready[3]),
    .scan_en   (scan_en),
    .scan_in   (scan_chain[3]),
    .out_data  (out_data[3]),
    .out_valid (out_valid[3]),
    .st_stall  (st_stall[3]),
    .scan_out  (scan_chain[4])
  );

  bcu_tile u_tile4 (
    .clk       (clk),
    .bc_reset  (bc_reset[4]),
    .bc_valid  (bc_valid[4]),
    .bc_cmd    (bc_cmd[4]),
    .bc_addr   (bc_addr[4]),
    .bc_data   (bc_data[4]),
    .in_data   (in_data[4]),
    .in_valid  (in_valid[4]),
    .in_ready  (in_ready[4]),
    .scan_en   (scan_en),
    .scan_in   (scan_chain[4]),
    .out_data  (out_data[4]),
    .out_valid (out_valid[4]),
    .st_stall  (st_stall[4]),
    .scan_out  (scan_chain[5])
  );

  bcu_tile u_tile5 (
    .clk       (clk),
    .bc_reset  (bc_reset[5]),
    .bc_valid  (bc_valid[5]),
    .bc_cmd    (bc_cmd[5]),
    .bc_addr   (bc_addr[5]),
    .bc_data   (bc_data[5]),
    .in_data   (in_data[5]),
    .in_valid  (in_valid[5]),
    .in_ready  (in_ready[5]),
    .scan_en   (scan_en),
    .scan_in   (scan_chain[5]),
    .out_data  (out_data[5]),
    .out_valid (out_valid[5]),
    .st_stall  (st_stall[5]),
    .scan_out  (scan_chain[6])
  );

  bcu_tile u_tile6 (
    .clk       (clk),
    .bc_reset  (bc_reset[6]),
    .bc_valid  (bc_valid[6]),
    .bc_cmd    (bc_cmd[6]),
    .bc_addr   (bc_addr[6]),
    .bc_data   (bc_data[6]),
    .in_data   (in_data[6]),
    .in_valid  (in_valid[6]),
    .in_ready  (in_ready[6]),
    .scan_en   (scan_en),
    .scan_in   (scan_chain[6]),
    .out_data  (out_data[6]),
    .out_valid (out_valid[6]),
    .st_stall  (st_stall[6]),
    .scan_out  (scan_chain[7])
  );

  bcu_tile u_tile7 (
    .clk       (clk),
    .bc_reset  (bc_reset[7]),
    .bc_valid  (bc_valid[7]),
    .bc_cmd    (bc_cmd[7]),
    .bc_addr   (bc_addr[7]),
    .bc_data   (bc_data[7]),
    .in_data   (in_data[7]),
    .in_valid  (in_valid[7]),
    .in_ready  (in_ready[7]),
    .scan_en   (scan_en),
    .scan_in   (scan_chain[7]),
    .out_data  (out_data[7]),
    .out_valid (out_valid[7]),
    .st_stall  (st_stall[7]),
    .scan_out  (scan_chain[8])
  );

  // chains 8 and 9 are stitched by the flow
  assign scan_out = {2'b00, scan_chain[8]};

  // Checks start once top_reset has been high at four edges in a row. Its first values
  // after power-up are arbitrary, and the tiles leave that state only through a reset
  // that has passed both broadcast registers.
  bit [2:0] reset_edges = 3'd0;
  bit       checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!top_reset) begin
      reset_edges <= 3'd0;
    end else if (reset_edges != 3'd4) begin
      reset_edges <= reset_edges + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_edges == 3'd4) begin
      checks_armed <= 1'b1;
    end
  end

  // lockstep of the tiles and the slices
  always_ff @(posedge clk) begin
    if (checks_armed && !top_reset) begin
      assert (in_ready == {8{in_ready[0]}} && out_valid == {8{out_valid[0]}})
        else $error("tiles out of lockstep");
      assert (in_valid == {8{input_common_valid}} && output_head_valid == {8{output_common_valid}})
        else $error("bus slices out of lockstep");
    end
  end

endmodule
