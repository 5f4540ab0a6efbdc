module line_start_harness (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pix_valid,
  input  logic        pix_frame_start,
  input  logic        pix_line_start,
  input  logic        pix_config,
  input  logic [47:0] pix_data,
  input  logic [15:0] s5_range0,
  input  logic [15:0] s5_range1,
  input  logic        s5_ranged0,
  input  logic        s5_ranged1,
  input  logic [1:0]  s5_detect,
  input  logic [7:0]  s6_label
);

  logic       rst_ni;
  logic       rst_sync_ni;
  logic       s5_pixel;
  logic       s5_frame_start;
  logic       s5_line_start;

  // every run starts in reset
  logic begun = 1'b0;

  always_ff @(posedge clk)
    begun <= 1'b1;

  always_comb
    if (!begun)
      assume (!rst_n);

  tdu_reset_sync reset_sync (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .rst_ni(rst_ni),
    .rst_sync_ni(rst_sync_ni)
  );

  // A reset lasts until the input stage has taken its synchronous reset at
  // an edge, as the minimum length of four cycles ensures. SHORT_RESET drops
  // this, which must break the check.
`ifndef SHORT_RESET
  logic sync_reset_taken = 1'b0;

  always_ff @(posedge clk)
    sync_reset_taken <= !rst_ni && (sync_reset_taken || !rst_sync_ni);

  always_comb
    if (!rst_ni && !sync_reset_taken)
      assume (!rst_n);
`endif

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
    .s5_in_window(),
    .s5_row(),
    .s5_column_pair()
  );

  tdu_output output_stage (
    .clk(clk),
    .rst_ni(rst_ni),
    .scan_en(1'b0),
    .s5_pixel(s5_pixel),
    .s5_frame_start(s5_frame_start),
    .s5_line_start(s5_line_start),
    .s5_range0(s5_range0),
    .s5_range1(s5_range1),
    .s5_ranged0(s5_ranged0),
    .s5_ranged1(s5_ranged1),
    .s5_detect(s5_detect),
    .s6_label(s6_label),
    .tag_valid(),
    .tag_frame_start(),
    .tag_line_start(),
    .tag_range(),
    .tag_ranged(),
    .tag_detect(),
    .tag_label()
  );

endmodule

// s6_line_start without its reset loads s5_line_start at every edge, and out
// of reset it must match the register as written. Its only load is
// s7_line_start, which rst_ni holds clear, so while rst_ni is low the
// difference reaches nothing.
module output_line_start_check (
  input logic clk,
  input logic rst_ni,
  input logic s5_line_start,
  input logic s6_line_start
);

  logic unreset_line_start;

  always_ff @(posedge clk)
    unreset_line_start <= s5_line_start;

  always_comb
    if (rst_ni)
      assert (unreset_line_start == s6_line_start);

endmodule

bind tdu_output output_line_start_check line_start_check (.*);
