// Continuous request and acknowledge crossing with held data
//
// The source loads its hold register and toggles the request whenever the
// synchronized acknowledge equals the request. The destination copies the hold
// register when the synchronized request differs from its acknowledge and then
// sets the acknowledge equal to it. We use a toggle rather than a four-phase
// level protocol so that a round takes three destination cycles, which keeps a
// snapshot read on the ring within eight ring_clk cycles of its sample.
module pts_handshake #(
  parameter int WIDTH = 32,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic src_clk,
  input  logic src_rst_n,
  input  logic [WIDTH-1:0] src_data,

  input  logic dst_clk,
  input  logic dst_rst_n,
  output logic [WIDTH-1:0] dst_data,
  output logic dst_update
);

  logic request;
  logic acknowledge;
  logic request_sync;
  logic acknowledge_sync;
  logic source_load;
  logic destination_load;
  logic [WIDTH-1:0] hold;

  // source side
  pts_sync u_acknowledge_sync (
    .clk(src_clk),
    .rst_n(src_rst_n),
    .d(acknowledge),
    .q(acknowledge_sync)
  );

  assign source_load = acknowledge_sync == request;

  always_ff @(posedge src_clk) begin
    if (!src_rst_n) begin
      request <= 1'b0;
    end else if (source_load) begin
      request <= ~request;
    end
  end

  // The hold register has no reset on purpose. It changes only together with
  // a request toggle, so the destination never samples it while it moves.
  always_ff @(posedge src_clk) begin
    if (src_rst_n && source_load) begin
      hold <= src_data;
    end
  end

  // destination side
  pts_sync u_request_sync (
    .clk(dst_clk),
    .rst_n(dst_rst_n),
    .d(request),
    .q(request_sync)
  );

  assign destination_load = request_sync != acknowledge;

  always_ff @(posedge dst_clk) begin
    if (!dst_rst_n) begin
      acknowledge <= 1'b0;
      dst_update <= 1'b0;
      dst_data <= RESET_VALUE;
    end else begin
      acknowledge <= request_sync;
      dst_update <= destination_load;
      if (destination_load) begin
        dst_data <= hold;
      end
    end
  end

endmodule
