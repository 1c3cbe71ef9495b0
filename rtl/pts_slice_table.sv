// Join table macros of the slice and their shared port
//
// Each way has an entry macro and a TM field macro. The port takes, in this order, the table
// clear, a write-back of the write stage or the read of the issued set.
module pts_slice_table
  import pts_pkg::*;
(
  input  logic clk,

  input  logic clearing,
  input  logic [SET_BITS-1:0] clear_set,
  input  logic read_enable,
  input  logic [SET_BITS-1:0] read_set,
  input  logic write_busy,
  input  logic [SET_BITS-1:0] write_set,
  input  logic [JOIN_WAYS-1:0] write_entry_enable,
  input  logic [JOIN_WAYS-1:0] write_tm_enable,
  input  logic [JOIN_WAYS-1:0][127:0] write_entry,
  input  logic [JOIN_WAYS-1:0][63:0] write_tm,

  output logic [JOIN_WAYS-1:0][127:0] read_entry,
  output logic [JOIN_WAYS-1:0][63:0] read_tm
);

  logic [SET_BITS-1:0] address;

  always_comb begin
    if (clearing) begin
      address = clear_set;
    end else if (write_busy) begin
      address = write_set;
    end else begin
      address = read_set;
    end
  end

  for (genvar w = 0; w < JOIN_WAYS; w++) begin : g_way
    pts_sram_entry u_entry (
      .clk(clk),
      .enable(clearing | read_enable | write_entry_enable[w]),
      .write(clearing | write_entry_enable[w]),
      .address(address),
      .write_data(clearing ? 128'd0 : write_entry[w]),
      .read_data(read_entry[w])
    );

    pts_sram_tm u_tm (
      .clk(clk),
      .enable(clearing | read_enable | write_tm_enable[w]),
      .write(clearing | write_tm_enable[w]),
      .address(address),
      .write_data(clearing ? 64'd0 : write_tm[w]),
      .read_data(read_tm[w])
    );
  end

endmodule
