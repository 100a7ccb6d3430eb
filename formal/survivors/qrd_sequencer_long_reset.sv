// The row sequencer with every reset held for at least 24 cycles, the
// shortest reset that the node delivers to a tile (interface specification,
// Resets). All other inputs are free.
module qrd_sequencer_long_reset (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       load_valid,
  input  logic [3:0] load_beat,
  input  logic       vec_done_valid,
  input  logic       vec_done_sat,
  input  logic       rot_done_valid,
  input  logic       rot_done_sat,
  input  logic       grant,

  output logic       load_start,
  output logic       vec_issue_valid,
  output logic [2:0] vec_issue_row,
  output logic [2:0] vec_issue_pivot,
  output logic       vec_issue_bypass,
  output logic       rot_issue_valid,
  output logic [2:0] rot_issue_row,
  output logic [2:0] rot_issue_pivot,
  output logic [3:0] rot_issue_column,
  output logic       in_ready_next,
  output logic       out_request_next,
  output logic       unload_valid,
  output logic [3:0] unload_beat,
  output logic [9:0] unload_select,
  output logic       unload_last,
  output logic       sat_event_next
);

  localparam int RESET_CYCLES = 24;

  // reset stretch
  // rst_n low starts a reset of RESET_CYCLES cycles at once, and a later low
  // cycle restarts the count, so a reset seen by the sequencer is never
  // shorter.
  logic [4:0] reset_left;
  logic       sequencer_rst_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_left <= 5'(RESET_CYCLES - 1);
    end else if (reset_left != 5'd0) begin
      reset_left <= reset_left - 5'd1;
    end
  end

  assign sequencer_rst_n = rst_n && reset_left == 5'd0;

  qrd_tile_sequencer u_sequencer (
    .clk             (clk),
    .rst_n           (sequencer_rst_n),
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
    .vec_done_sat    (vec_done_sat),
    .rot_done_valid  (rot_done_valid),
    .rot_done_sat    (rot_done_sat),
    .grant           (grant),
    .in_ready_next   (in_ready_next),
    .out_request_next(out_request_next),
    .unload_valid    (unload_valid),
    .unload_beat     (unload_beat),
    .unload_select   (unload_select),
    .unload_last     (unload_last),
    .sat_event_next  (sat_event_next)
  );

endmodule
