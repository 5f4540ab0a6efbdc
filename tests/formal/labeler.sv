module labeler_harness #(
  parameter int SLOTS = 6
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             pix_valid,
  input  logic             pix_frame_start,
  input  logic             pix_line_start,
  input  logic             pix_config,
  input  logic [47:0]      pix_data,
  input  logic             free_pixel,
  input  logic             free_frame_start,
  input  logic             free_line_start,
  input  logic             free_in_window,
  input  logic [5:0]       free_column_pair,
  input  logic [6:0]       free_row,
  input  logic [1:0]       s5_detect,
  input  logic [SLOTS-1:0] slot_move
);

  logic       rst_ni;
  logic       rst_sync_ni;
  logic       s5_pixel;
  logic       s5_frame_start;
  logic       s5_line_start;
  logic       s5_in_window;
  logic [6:0] s5_row;
  logic [5:0] s5_column_pair;

  // every run starts in reset
  logic begun = 1'b0;

  always_ff @(posedge clk)
    begun <= 1'b1;

  always_comb
    if (!begun)
      assume (!rst_n);

  // DIRECT_RESET skips the synchroniser, so a reset can come and go between
  // two clock edges, which must break the reset check
`ifdef DIRECT_RESET
  assign rst_ni = rst_n;
  assign rst_sync_ni = rst_n;
`else
  tdu_reset_sync reset_sync (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .rst_ni(rst_ni),
    .rst_sync_ni(rst_sync_ni)
  );

  // A reset lasts until the input stage has taken its synchronous reset at
  // an edge, as the minimum length of four cycles ensures.
  logic sync_reset_taken = 1'b0;

  always_ff @(posedge clk)
    sync_reset_taken <= !rst_ni && (sync_reset_taken || !rst_sync_ni);

  always_comb
    if (!rst_ni && !sync_reset_taken)
      assume (!rst_n);
`endif

  // the labeller's beat flags come from the input stage, or with
  // FREE_POSITION from free inputs, which must break the property
`ifdef FREE_POSITION
  assign s5_pixel = free_pixel;
  assign s5_frame_start = free_frame_start;
  assign s5_line_start = free_line_start;
  assign s5_in_window = free_in_window;
  assign s5_row = free_row;
  assign s5_column_pair = free_column_pair;
`else
  tdu_input input_stage (
    .clk(clk),
    .rst_sync_ni(rst_sync_ni),
    .scan_en(1'b0),
    .pix_valid(pix_valid),
    .pix_frame_start(pix_frame_start),
    .pix_line_start(pix_line_start),
    .pix_config(pix_config),
    .pix_data(pix_data),
    .s0_data(),
    .s0_pixel(),
    .s0_frame_start(),
    .s0_frame_marker(),
    .s0_write(),
    .s0_read(),
    .s0_marker_error(),
    .s0_last_pair(),
    .s1_pixel(),
    .s1_frame_start(),
    .s1_in_window(),
    .s1_row(),
    .s1_column_pair(),
    .s2_pixel(),
    .s2_frame_start(),
    .s3_pixel(),
    .s3_frame_start(),
    .s3_in_window(),
    .s4_pixel(),
    .s4_in_window(),
    .s5_pixel(s5_pixel),
    .s5_frame_start(s5_frame_start),
    .s5_line_start(s5_line_start),
    .s5_in_window(s5_in_window),
    .s5_row(s5_row),
    .s5_column_pair(s5_column_pair)
  );
`endif

  tdu_labeler #(
    .SLOTS(SLOTS)
  ) labeler (
    .clk(clk),
    .rst_ni(rst_ni),
    .scan_en(1'b0),
    .s5_pixel(s5_pixel),
    .s5_frame_start(s5_frame_start),
    .s5_line_start(s5_line_start),
    .s5_in_window(s5_in_window),
    .s5_column_pair(s5_column_pair),
    .s5_row(s5_row),
    .s5_detect(s5_detect),
    .slot_move(slot_move),
    .s6_label(),
    .s6_target(),
    .s6_allocate(),
    .s6_merge(),
    .s6_close(),
    .s6_drop(),
    .s6_frame_start(),
    .s6_slice_end(),
    .s6_slice_number(),
    .step_slice_end(),
    .clusters_dropped()
  );

endmodule

// The two compares are read only at a marker beat that is not a frame start.
// There a line is in progress or the line before had all 64 beats, so
// previous_length != 0 and previous_length > 1 are both true whenever read.
// While rst_ni is low the labeller's registers are held clear, so the compares
// reach nothing, and the input stage can still pass beats for up to three
// edges after rst_n falls.
module labeler_position_check (
  input logic       rst_ni,
  input logic       marker,
  input logic       beat,
  input logic       s5_frame_start,
  input logic       line_active,
  input logic [6:0] previous_length
);

  always_comb
    if (rst_ni && marker && beat && !s5_frame_start)
      assert (line_active || previous_length == 7'd64);

endmodule

// s6_close without its reset loads closing at every edge, and out of reset
// it must match the register as written
module labeler_close_check #(
  parameter int SLOTS = 6
) (
  input logic             clk,
  input logic             rst_ni,
  input logic [SLOTS-1:0] closing,
  input logic [SLOTS-1:0] s6_close
);

  logic [SLOTS-1:0] unreset_close;

  always_ff @(posedge clk)
    unreset_close <= closing;

  always_comb
    if (rst_ni)
      assert (unreset_close == s6_close);

endmodule

`ifndef DIRECT_RESET
bind tdu_labeler labeler_position_check position_check (.*);
`endif

`ifndef FREE_POSITION
bind tdu_labeler labeler_close_check #(.SLOTS(SLOTS)) close_check (.*);
`endif
