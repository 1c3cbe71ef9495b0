// Register ring node of the slice
//
// The timeout and prescaler live in the ring_clk domain and cross to clk by a handshake that
// runs all the time. The status counters cross the other way by a second handshake, so a read
// returns a recent snapshot rather than the live count.
module pts_slice_registers
  import pts_pkg::*;
(
  input  logic ring_clk,
  input  logic ring_rst_n,
  input  logic clk,
  input  logic rst_n,

  input  logic ring_in_valid,
  input  logic ring_in_write,
  input  logic [RING_NODE_BITS-1:0] ring_in_node,
  input  logic [RING_ADDR_BITS-1:0] ring_in_addr,
  input  logic [RING_DATA_BITS-1:0] ring_in_data,
  input  logic ring_in_done,
  output logic ring_out_valid,
  output logic ring_out_write,
  output logic [RING_NODE_BITS-1:0] ring_out_node,
  output logic [RING_ADDR_BITS-1:0] ring_out_addr,
  output logic [RING_DATA_BITS-1:0] ring_out_data,
  output logic ring_out_done,

  input  logic [5:0][31:0] counts,
  output logic [STAMP_BITS-1:0] timeout,
  output logic [15:0] prescaler
);

  localparam logic [STAMP_BITS-1:0] TIMEOUT_DEFAULT = STAMP_BITS'(TIMEOUT_RESET);
  localparam logic [15:0] PRESCALER_DEFAULT = 16'(PRESCALER_RESET);

  logic [RING_ADDR_BITS-1:0] register_address;
  logic [RING_DATA_BITS-1:0] register_read_data;
  logic register_write;
  logic [RING_DATA_BITS-1:0] register_write_data;
  logic [STAMP_BITS-1:0] timeout_register;
  logic [15:0] prescaler_register;
  logic [5:0][31:0] count_snapshot;

  pts_ring_node u_node (
    .ring_clk(ring_clk),
    .rst_n(ring_rst_n),
    .in_valid(ring_in_valid),
    .in_write(ring_in_write),
    .in_node(ring_in_node),
    .in_addr(ring_in_addr),
    .in_data(ring_in_data),
    .in_done(ring_in_done),
    .out_valid(ring_out_valid),
    .out_write(ring_out_write),
    .out_node(ring_out_node),
    .out_addr(ring_out_addr),
    .out_data(ring_out_data),
    .out_done(ring_out_done),
    .reg_addr(register_address),
    .reg_rdata(register_read_data),
    .reg_write(register_write),
    .reg_wdata(register_write_data)
  );

  // configuration
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      timeout_register <= TIMEOUT_DEFAULT;
      prescaler_register <= PRESCALER_DEFAULT;
    end else if (register_write) begin
      if (register_address == 4'd0) begin
        if (register_write_data > 32'(TIMEOUT_CAP)) begin
          timeout_register <= STAMP_BITS'(TIMEOUT_CAP);
        end else begin
          timeout_register <= register_write_data[STAMP_BITS-1:0];
        end
      end
      if (register_address == 4'd1) begin
        prescaler_register <= register_write_data[15:0];
      end
    end
  end

  // read
  always_comb begin
    case (register_address)
      4'd0: register_read_data = 32'(timeout_register);
      4'd1: register_read_data = 32'(prescaler_register);
      4'd2: register_read_data = count_snapshot[0];
      4'd3: register_read_data = count_snapshot[1];
      4'd4: register_read_data = count_snapshot[2];
      4'd5: register_read_data = count_snapshot[3];
      4'd6: register_read_data = count_snapshot[4];
      4'd7: register_read_data = count_snapshot[5];
      default: register_read_data = '0;
    endcase
  end

  // crossings
  pts_handshake #(
    .WIDTH(STAMP_BITS + 16),
    .RESET_VALUE({TIMEOUT_DEFAULT, PRESCALER_DEFAULT})
  ) u_configuration_crossing (
    .src_clk(ring_clk),
    .src_rst_n(ring_rst_n),
    .src_data({timeout_register, prescaler_register}),
    .dst_clk(clk),
    .dst_rst_n(rst_n),
    .dst_data({timeout, prescaler}),
    .dst_update()
  );

  pts_handshake #(
    .WIDTH(6 * 32),
    .RESET_VALUE('0)
  ) u_count_crossing (
    .src_clk(clk),
    .src_rst_n(rst_n),
    .src_data(counts),
    .dst_clk(ring_clk),
    .dst_rst_n(ring_rst_n),
    .dst_data(count_snapshot),
    .dst_update()
  );

endmodule
