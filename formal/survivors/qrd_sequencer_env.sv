// The row sequencer as the tile drives it, with loads and grants that keep to
// the tile's load and unload rules (interface specification, Tile ports).
// send and grant are free: a beat goes out in any cycle that send is high,
// beat 0 only while in_ready is high, and a grant only while out_request is
// high and not yet granted. Unit results come back after their latency, with
// free saturation flags.
module qrd_sequencer_env
  import qrd_tile_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       send,
  input  logic       grant,
  input  logic       vec_sat,
  input  logic       rot_sat,

  output logic       load_start,
  output logic       vec_issue_valid,
  output logic [2:0] vec_issue_row,
  output logic [2:0] vec_issue_pivot,
  output logic       vec_issue_bypass,
  output logic       rot_issue_valid,
  output logic [2:0] rot_issue_row,
  output logic [2:0] rot_issue_pivot,
  output logic [3:0] rot_issue_column,
  output logic       in_ready,
  output logic       out_request,
  output logic       unload_valid,
  output logic [3:0] unload_beat,
  output logic [9:0] unload_select,
  output logic       unload_last,
  output logic       sat_event
);

  // tile pins and port registers
  logic       loading;
  logic [3:0] next_beat;
  logic       beat_out;
  logic       grant_out;
  logic       granted;
  logic       load_valid;
  logic [3:0] load_beat;
  logic       grant_q;

  logic       in_ready_next;
  logic       out_request_next;
  logic       sat_event_next;
  logic       vec_done_valid;
  logic       rot_done_valid;

  assign beat_out = send && (loading || in_ready);
  assign grant_out = grant && out_request && !granted;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      loading <= 1'b0;
      next_beat <= 4'd0;
      granted <= 1'b0;
      in_ready <= 1'b0;
      out_request <= 1'b0;
      sat_event <= 1'b0;
      load_valid <= 1'b0;
      grant_q <= 1'b0;
    end else begin
      if (beat_out) begin
        loading <= next_beat != 4'd12;
        next_beat <= next_beat == 4'd12 ? 4'd0 : next_beat + 4'd1;
      end
      if (grant_out) begin
        granted <= 1'b1;
      end else if (!out_request) begin
        granted <= 1'b0;
      end
      in_ready <= in_ready_next;
      out_request <= out_request_next;
      sat_event <= sat_event_next;
      load_valid <= beat_out;
      grant_q <= grant_out;
    end
  end

  always_ff @(posedge clk) begin
    load_beat <= next_beat;
  end

  // unit valid pipelines
  logic [VEC_LATENCY:1] vec_valid_q;
  logic [ROT_LATENCY:1] rot_valid_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      vec_valid_q <= '0;
      rot_valid_q <= '0;
    end else begin
      vec_valid_q <= {vec_valid_q[VEC_LATENCY-1:1], vec_issue_valid};
      rot_valid_q <= {rot_valid_q[ROT_LATENCY-1:1], rot_issue_valid};
    end
  end

  assign vec_done_valid = vec_valid_q[VEC_LATENCY];
  assign rot_done_valid = rot_valid_q[ROT_LATENCY];

  qrd_tile_sequencer u_sequencer (
    .clk             (clk),
    .rst_n           (rst_n),
    .load_valid      (load_valid),
    .load_beat       (load_beat),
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
    .vec_done_sat    (vec_sat),
    .rot_done_valid  (rot_done_valid),
    .rot_done_sat    (rot_sat),
    .grant           (grant_q),
    .in_ready_next   (in_ready_next),
    .out_request_next(out_request_next),
    .unload_valid    (unload_valid),
    .unload_beat     (unload_beat),
    .unload_select   (unload_select),
    .unload_last     (unload_last),
    .sat_event_next  (sat_event_next)
  );

endmodule
