// Issue stage of the join table
//
// In every cycle in which the write stage leaves the table port free we issue one operation,
// a forced sweep step, the queue head or an idle sweep step in that order, and drive its set
// to the macros. After reset the port first writes every set to zero, one set a cycle.
// Everything the compare stage needs that does not come from the table is registered here,
// including the set match against the operation ahead, which selects forwarding, and the
// stamp limit for the timeout test.
module pts_slice_issue
  import pts_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // queue head
  input  logic head_valid,
  input  logic [1:0] head_kind,
  input  logic [SET_BITS-1:0] head_set,
  input  logic [31:0] head_id,
  input  logic [63:0] head_fields,
  input  logic [5:0] head_copies,
  output logic head_pop,

  input  logic write_busy,
  input  logic output_room,
  input  logic [STAMP_BITS-1:0] stamp,
  input  logic [STAMP_BITS-1:0] timeout,

  // table port
  output logic clearing,
  output logic [SET_BITS-1:0] clear_set,
  output logic read_enable,
  output logic [SET_BITS-1:0] read_set,

  // compare stage
  output logic compare_valid,
  output logic compare_forward,
  output logic compare_ingress,
  output logic compare_tm,
  output logic compare_egress,
  output logic compare_sweep,
  output logic [SET_BITS-1:0] compare_set,
  output logic [31:0] compare_id,
  output logic [63:0] compare_fields,
  output logic [5:0] compare_copies,
  output logic [STAMP_BITS-1:0] compare_stamp,
  output logic [STAMP_BITS-1:0] compare_limit,
  output logic compare_limit_reached,

  output logic cr_return,
  output logic cr_clear_done
);

  localparam int WAIT_BITS = $clog2(SWEEP_FORCE_CYCLES);

  // A forced step is raised two cycles early because a write in flight can hold the port for
  // two cycles. Steps are then never more than SWEEP_FORCE_CYCLES cycles apart.
  localparam int FORCE_AFTER = SWEEP_FORCE_CYCLES - 3;

  logic [SET_BITS-1:0] sweep_set;
  logic [WAIT_BITS-1:0] sweep_wait;
  logic sweep_forced;
  logic port_free;
  logic issue;
  logic issue_sweep;
  logic issue_queue;
  logic read_from_head;
  logic [STAMP_BITS:0] stamp_difference;
  logic compare_clk;

  // table clear after reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clearing <= 1'b1;
      clear_set <= '0;
      cr_clear_done <= 1'b0;
    end else begin
      if (clearing) begin
        clear_set <= clear_set + 1'b1;
      end
      if (clearing && clear_set == SET_BITS'(SETS - 1)) begin
        clearing <= 1'b0;
      end
      cr_clear_done <= ~clearing;
    end
  end

  // operation select
  assign sweep_forced = sweep_wait >= WAIT_BITS'(FORCE_AFTER);
  assign port_free = ~clearing & ~write_busy & output_room;
  assign issue = port_free;
  assign issue_sweep = port_free & (sweep_forced | ~head_valid);
  assign issue_queue = port_free & ~sweep_forced & head_valid;
  assign head_pop = issue_queue;
  assign read_enable = issue;
  assign read_from_head = ~sweep_forced & head_valid;
  assign read_set = read_from_head ? head_set : sweep_set;

  // sweep pointer and spacing
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_set <= '0;
      sweep_wait <= '0;
    end else if (issue_sweep) begin
      sweep_set <= sweep_set + 1'b1;
      sweep_wait <= '0;
    end else if (!clearing && !sweep_forced) begin
      sweep_wait <= sweep_wait + 1'b1;
    end
  end

  // timeout limit
  // A way has expired when the current stamp less its own, modulo 2^17, is above the timeout.
  // The compare stage tests each way's stamp against stamp - timeout instead, read one way or
  // the other by whether the way's stamp lies above the current one, taken before the wrap.
  assign stamp_difference = {1'b0, stamp} - {1'b0, timeout};

  // compare stage control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compare_valid <= 1'b0;
      compare_forward <= 1'b0;
      cr_return <= 1'b0;
    end else begin
      compare_valid <= issue;
      compare_forward <= issue & compare_valid & (read_set == compare_set);
      cr_return <= issue_queue;
    end
  end

  // compare stage operands
  pts_clock_gate u_compare_gate (
    .clk(clk),
    .enable(issue),
    .test_enable(scan_en),
    .gclk(compare_clk)
  );

  always_ff @(posedge compare_clk) begin
    compare_ingress <= ~issue_sweep & (head_kind == TYPE_INGRESS[1:0]);
    compare_tm <= ~issue_sweep & (head_kind == TYPE_TM[1:0]);
    compare_egress <= ~issue_sweep & (head_kind == TYPE_EGRESS[1:0]);
    compare_sweep <= issue_sweep;
    compare_set <= read_set;
    compare_id <= head_id;
    compare_fields <= head_fields;
    compare_copies <= head_copies;
    compare_stamp <= stamp;
    compare_limit <= stamp_difference[STAMP_BITS-1:0];
    compare_limit_reached <= ~stamp_difference[STAMP_BITS];
  end

endmodule
