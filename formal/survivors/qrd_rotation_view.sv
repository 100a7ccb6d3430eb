// The rotation unit as the tile reads it. The tile's only reader of done_tag
// is the register file, whose write enables all take done_valid as well, so
// the tag is shown here in the cycles of a valid result alone.
module qrd_rotation_view (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        issue_valid,
  input  logic [9:0]  issue_tag,
  input  logic [31:0] issue_r,
  input  logic [31:0] issue_h,
  input  logic [1:0]  issue_qa,
  input  logic [13:0] issue_a,
  input  logic [13:0] issue_b,

  output logic        done_valid,
  output logic [9:0]  done_tag,
  output logic [31:0] done_r,
  output logic [31:0] done_h,
  output logic        done_sat
);

  logic [9:0] tag;

  qrd_rotation_unit u_rotation (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .issue_valid(issue_valid),
    .issue_tag  (issue_tag),
    .issue_r    (issue_r),
    .issue_h    (issue_h),
    .issue_qa   (issue_qa),
    .issue_a    (issue_a),
    .issue_b    (issue_b),
    .done_valid (done_valid),
    .done_tag   (tag),
    .done_r     (done_r),
    .done_h     (done_h),
    .done_sat   (done_sat)
  );

  assign done_tag = done_valid ? tag : 10'd0;

endmodule
