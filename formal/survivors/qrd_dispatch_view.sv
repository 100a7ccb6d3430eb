// The dispatch with one added output. repeat_read is high in a cycle in which
// SRAM 12 (antenna 7) is to be read while the read of beat 12 issued in the
// cycle before is still on its way to the bank's column register. Collisions
// and the queue of complete slots are free inputs.
module qrd_dispatch_view #(
  parameter int N_TILES = 10
) (
  input  logic               clk,
  input  logic               reset_n,
  input  logic               flush,
  input  logic               head_mode,
  input  logic [14:0]        head_d,

  input  logic               queue_valid,
  input  logic [5:0]         queue_slot,
  output logic               queue_pop,
  output logic [5:0]         index_slot,
  input  logic [10:0]        index_value,
  input  logic [N_TILES-1:0] tile_ready,
  input  logic               read_blocked,

  output logic [12:0]        read_now,
  output logic [5:0]         read_slot,
  output logic               issue_valid,
  output logic [3:0]         issue_beat,
  output logic [10:0]        issue_index,
  output logic [3:0]         issue_tile,
  output logic               issue_generate,
  output logic               repeat_read
);

  logic [14:0] dispatch_d;
  logic        free_valid;
  logic [5:0]  free_slot;
  logic        protect_valid;
  logic [5:0]  protect_slot;
  logic        gather_push;
  logic [3:0]  gather_tile;

  qrd_node_dispatch #(
    .N_TILES(N_TILES)
  ) u_dispatch (
    .clk           (clk),
    .reset_n       (reset_n),
    .flush         (flush),
    .head_mode     (head_mode),
    .head_d        (head_d),
    .queue_valid   (queue_valid),
    .queue_slot    (queue_slot),
    .queue_pop     (queue_pop),
    .index_slot    (index_slot),
    .index_value   (index_value),
    .tile_ready    (tile_ready),
    .read_now      (read_now),
    .read_blocked  (read_blocked),
    .read_slot     (read_slot),
    .issue_valid   (issue_valid),
    .issue_beat    (issue_beat),
    .issue_index   (issue_index),
    .issue_tile    (issue_tile),
    .issue_generate(issue_generate),
    .dispatch_d    (dispatch_d),
    .free_valid    (free_valid),
    .free_slot     (free_slot),
    .protect_valid (protect_valid),
    .protect_slot  (protect_slot),
    .gather_push   (gather_push),
    .gather_tile   (gather_tile)
  );

  // issue of beat 12 in the last cycle, as the bank's address tag holds it
  logic last_beat12;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      last_beat12 <= 1'b0;
    end else begin
      last_beat12 <= issue_valid && issue_beat == 4'd12 && !issue_generate;
    end
  end

  assign repeat_read = last_beat12 && read_now[12];

endmodule
