// The tile with its two CORDIC units cut at their ports. The sequencer, the
// register file, the direction store and the port registers are wired as in
// qrd_tile. Each unit keeps its valid and tag pipeline, and its results are
// free inputs. Every operand that a unit samples is shown in the cycle it is
// sampled, so a difference in what the units are given shows here.
// Keep the wiring in step with qrd_tile.
module qrd_tile_control_view
  import qrd_tile_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         in_valid,
  input  logic [3:0]   in_beat,
  input  logic [10:0]  in_index,
  input  logic [255:0] in_data,
  output logic         in_ready,

  output logic         out_request,
  input  logic         out_grant,
  output logic         out_valid,
  output logic [3:0]   out_beat,
  output logic [10:0]  out_index,
  output logic         out_last,
  output logic [127:0] out_data,
  output logic         sat_event,

  // unit results
  input  logic [15:0]  vec_result_diag,
  input  logic [1:0]   vec_result_qa,
  input  logic [13:0]  vec_result_a,
  input  logic [13:0]  vec_result_b,
  input  logic         vec_result_sat,
  input  logic [31:0]  rot_result_r,
  input  logic [31:0]  rot_result_h,
  input  logic         rot_result_sat,

  // unit operands
  output logic         vec_operand_valid,
  output logic [5:0]   vec_operand_tag,
  output logic [31:0]  vec_operand_h,
  output logic [15:0]  vec_operand_diag,
  output logic         rot_operand_valid,
  output logic [9:0]   rot_operand_tag,
  output logic [31:0]  rot_operand_r,
  output logic [31:0]  rot_operand_h,
  output logic [29:0]  rot_operand_directions
);

  // input port registers
  logic         rst_n_q;
  logic         in_valid_q;
  logic [3:0]   in_beat_q;
  logic [10:0]  in_index_q;
  logic [255:0] in_data_q;
  logic         out_grant_q;

  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      in_valid_q <= 1'b0;
      out_grant_q <= 1'b0;
    end else begin
      in_valid_q <= in_valid;
      out_grant_q <= out_grant;
    end
  end

  always_ff @(posedge clk) begin
    in_beat_q <= in_beat;
    in_index_q <= in_index;
    in_data_q <= in_data;
  end

  // sequencer
  logic       load_start;
  logic       vec_issue_valid;
  logic [2:0] vec_issue_row;
  logic [2:0] vec_issue_pivot;
  logic       vec_issue_bypass;
  logic       rot_issue_valid;
  logic [2:0] rot_issue_row;
  logic [2:0] rot_issue_pivot;
  logic [3:0] rot_issue_column;
  logic       in_ready_next;
  logic       out_request_next;
  logic       unload_valid;
  logic [3:0] unload_beat;
  logic [9:0] unload_select;
  logic       unload_last;
  logic       sat_event_next;

  logic        vec_diag_read_valid;
  logic [5:0]  vec_diag_read_tag;
  logic [15:0] vec_diag_read_data;
  logic        vec_done_valid;
  logic [5:0]  vec_done_tag;
  logic        rot_done_valid;
  logic [9:0]  rot_done_tag;

  qrd_tile_sequencer u_sequencer (
    .clk             (clk),
    .rst_n           (rst_n_q),
    .load_valid      (in_valid_q),
    .load_beat       (in_beat_q),
    .load_start      (load_start),
    .vec_issue_valid (vec_issue_valid),
    .vec_issue_row   (vec_issue_row),
    .vec_issue_pivot (vec_issue_pivot),
    .vec_issue_bypass(vec_issue_bypass),
    .rot_issue_valid (rot_issue_valid),
    .rot_issue_row   (rot_issue_row),
    .rot_issue_pivot (rot_issue_pivot),
    .rot_issue_column(rot_issue_column),
    .vec_done_valid  (vec_done_valid),
    .vec_done_sat    (vec_result_sat),
    .rot_done_valid  (rot_done_valid),
    .rot_done_sat    (rot_result_sat),
    .grant           (out_grant_q),
    .in_ready_next   (in_ready_next),
    .out_request_next(out_request_next),
    .unload_valid    (unload_valid),
    .unload_beat     (unload_beat),
    .unload_select   (unload_select),
    .unload_last     (unload_last),
    .sat_event_next  (sat_event_next)
  );

  // register file
  logic [31:0]  vec_read_h;
  logic [31:0]  rot_read_r;
  logic [31:0]  rot_read_h;
  logic [127:0] unload_data;

  qrd_tile_regfile u_regfile (
    .clk             (clk),
    .scan_en         (scan_en),
    .load_valid      (in_valid_q),
    .load_beat       (in_beat_q),
    .load_data       (in_data_q),
    .vec_done_valid  (vec_done_valid),
    .vec_done_tag    (vec_done_tag),
    .vec_done_diag   (vec_result_diag),
    .rot_done_valid  (rot_done_valid),
    .rot_done_tag    (rot_done_tag),
    .rot_done_r      (rot_result_r),
    .rot_done_h      (rot_result_h),
    .vec_read_row    (vec_issue_row),
    .vec_read_h      (vec_read_h),
    .diag_read_valid (vec_diag_read_valid),
    .diag_read_column(vec_diag_read_tag[2:0]),
    .diag_read_data  (vec_diag_read_data),
    .rot_read_row    (rot_issue_row),
    .rot_read_pivot  (rot_issue_pivot),
    .rot_read_column (rot_issue_column),
    .rot_read_r      (rot_read_r),
    .rot_read_h      (rot_read_h),
    .unload_select   (unload_select),
    .unload_data     (unload_data)
  );

  // direction store
  logic [1:0]  rot_issue_qa;
  logic [13:0] rot_issue_a;
  logic [13:0] rot_issue_b;

  qrd_tile_directions u_directions (
    .clk        (clk),
    .scan_en    (scan_en),
    .write_valid(vec_done_valid),
    .write_row  (vec_done_tag[5:3]),
    .write_qa   (vec_result_qa),
    .write_a    (vec_result_a),
    .write_b    (vec_result_b),
    .read_row   (rot_issue_row),
    .read_qa    (rot_issue_qa),
    .read_a     (rot_issue_a),
    .read_b     (rot_issue_b)
  );

  // unit pipelines of valid and tag, reset as in the units
  logic [VEC_LATENCY:1] vec_valid_q;
  logic [5:0]           vec_tag_q [VEC_LATENCY+1];
  logic [ROT_LATENCY:1] rot_valid_q;
  logic [9:0]           rot_tag_q [ROT_LATENCY+1];

  assign vec_tag_q[0] = {vec_issue_row, vec_issue_pivot};
  assign rot_tag_q[0] = {rot_issue_row, rot_issue_pivot, rot_issue_column};

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      vec_valid_q <= '0;
      rot_valid_q <= '0;
      for (int stage = 1; stage <= VEC_LATENCY; stage++) begin
        vec_tag_q[stage] <= '0;
      end
      for (int stage = 1; stage <= ROT_LATENCY; stage++) begin
        rot_tag_q[stage] <= '0;
      end
    end else begin
      vec_valid_q <= {vec_valid_q[VEC_LATENCY-1:1], vec_issue_valid};
      rot_valid_q <= {rot_valid_q[ROT_LATENCY-1:1], rot_issue_valid};
      for (int stage = 1; stage <= VEC_LATENCY; stage++) begin
        vec_tag_q[stage] <= vec_tag_q[stage-1];
      end
      for (int stage = 1; stage <= ROT_LATENCY; stage++) begin
        rot_tag_q[stage] <= rot_tag_q[stage-1];
      end
    end
  end

  assign vec_diag_read_valid = vec_valid_q[VEC_DIAG_REQUEST];
  assign vec_diag_read_tag = vec_tag_q[VEC_DIAG_REQUEST];
  assign vec_done_valid = vec_valid_q[VEC_LATENCY];
  assign vec_done_tag = vec_tag_q[VEC_LATENCY];
  assign rot_done_valid = rot_valid_q[ROT_LATENCY];
  assign rot_done_tag = rot_tag_q[ROT_LATENCY];

  // operands in the cycles the units sample them; the vectoring unit takes
  // the diagonal one cycle after its request
  assign vec_operand_valid = vec_issue_valid;
  assign vec_operand_tag = vec_issue_valid ? {vec_issue_row, vec_issue_pivot} : '0;
  assign vec_operand_h = !vec_issue_valid ? '0 : vec_issue_bypass ? rot_result_h : vec_read_h;
  assign vec_operand_diag = vec_valid_q[VEC_DIAG_REQUEST+1] ? vec_diag_read_data : '0;
  assign rot_operand_valid = rot_issue_valid;
  assign rot_operand_tag = rot_issue_valid ? rot_tag_q[0] : '0;
  assign rot_operand_r = rot_issue_valid ? rot_read_r : '0;
  assign rot_operand_h = rot_issue_valid ? rot_read_h : '0;
  assign rot_operand_directions = rot_issue_valid ? {rot_issue_qa, rot_issue_a, rot_issue_b} : '0;

  // output port registers
  logic out_data_clk;

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      in_ready <= 1'b0;
      out_request <= 1'b0;
      out_valid <= 1'b0;
      out_last <= 1'b0;
      sat_event <= 1'b0;
    end else begin
      in_ready <= in_ready_next;
      out_request <= out_request_next;
      out_valid <= unload_valid;
      out_last <= unload_last;
      sat_event <= sat_event_next;
    end
  end

  always_ff @(posedge clk) begin
    out_beat <= unload_beat;
    if (load_start) begin
      out_index <= in_index_q;
    end
  end

  qrd_clock_gate u_out_data_gate (
    .clk      (clk),
    .enable   (unload_valid),
    .scan_en  (scan_en),
    .gated_clk(out_data_clk)
  );

  always_ff @(posedge out_data_clk) begin
    out_data <= unload_data;
  end

endmodule
