module tdu #(
  parameter int SLOTS = 6
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pix_valid,
  input  logic        pix_frame_start,
  input  logic        pix_line_start,
  input  logic        pix_config,
  input  logic [47:0] pix_data,
  output logic        tag_valid,
  output logic        tag_frame_start,
  output logic        tag_line_start,
  output logic [31:0] tag_range,
  output logic [1:0]  tag_ranged,
  output logic [1:0]  tag_detect,
  output logic [7:0]  tag_label,
  output logic        det_valid,
  output logic [63:0] det_data,
  input  logic        det_ready,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  logic        rst_ni;
  logic        rst_sync_ni;

  logic [47:0] s0_data;
  logic        s0_pixel;
  logic        s0_frame_start;
  logic        s0_frame_marker;
  logic        s0_write;
  logic        s0_read;
  logic        s0_marker_error;
  logic        s0_last_pair;
  logic [11:0] s0_ambient0;
  logic [11:0] s0_ambient1;
  logic        s1_pixel;
  logic        s1_frame_start;
  logic        s1_in_window;
  logic        s1_learning;
  logic [6:0]  s1_row;
  logic [5:0]  s1_column_pair;
  logic        s2_pixel;
  logic        s2_frame_start;
  logic        s3_pixel;
  logic        s3_frame_start;
  logic        s3_in_window;
  logic        s3_learning;
  logic [15:0] s3_offset;
  logic [12:0] s3_sum0;
  logic [12:0] s3_sum1;
  logic        s4_pixel;
  logic        s4_in_window;
  logic        s4_learning;
  logic [12:0] s4_sum0;
  logic [12:0] s4_sum1;
  logic        s4_zero0;
  logic        s4_zero1;
  logic [15:0] s4_band_start;
  logic [15:0] s4_band_width;
  logic [7:0]  s4_scale;
  logic [3:0]  s4_mean_shift;
  logic [3:0]  s4_deviation_shift;
  logic [15:0] s4_initial_deviation;
  logic        s5_ranged0;
  logic        s5_ranged1;
  logic        bank_conflict;

  // front end to back end
  logic        s5_pixel;
  logic        s5_frame_start;
  logic        s5_line_start;
  logic        s5_in_window;
  logic [5:0]  s5_column_pair;
  logic [6:0]  s5_row;
  logic [1:0]  s5_detect;
  logic [12:0] s5_sum0;
  logic [12:0] s5_sum1;
  logic [15:0] s5_range0;
  logic [15:0] s5_range1;
  logic        readback_push;
  logic [39:0] readback_record;

  // back end to front end
  logic [7:0]  s6_label;
  logic        readback_full;
  logic [15:0] clusters_sent;
  logic [15:0] clusters_dropped;
  logic [15:0] summary_drops;

  // chains are stitched after placement
  assign scan_out = 8'd0;

  tdu_reset_sync reset_sync (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .rst_ni(rst_ni),
    .rst_sync_ni(rst_sync_ni)
  );

  tdu_input input_stage (
    .clk(clk),
    .rst_sync_ni(rst_sync_ni),
    .scan_en(scan_en),
    .pix_valid(pix_valid),
    .pix_frame_start(pix_frame_start),
    .pix_line_start(pix_line_start),
    .pix_config(pix_config),
    .pix_data(pix_data),
    .s0_data(s0_data),
    .s0_pixel(s0_pixel),
    .s0_frame_start(s0_frame_start),
    .s0_frame_marker(s0_frame_marker),
    .s0_write(s0_write),
    .s0_read(s0_read),
    .s0_marker_error(s0_marker_error),
    .s0_last_pair(s0_last_pair),
    .s1_pixel(s1_pixel),
    .s1_frame_start(s1_frame_start),
    .s1_in_window(s1_in_window),
    .s1_row(s1_row),
    .s1_column_pair(s1_column_pair),
    .s2_pixel(s2_pixel),
    .s2_frame_start(s2_frame_start),
    .s3_pixel(s3_pixel),
    .s3_frame_start(s3_frame_start),
    .s3_in_window(s3_in_window),
    .s4_pixel(s4_pixel),
    .s4_in_window(s4_in_window),
    .s5_pixel(s5_pixel),
    .s5_frame_start(s5_frame_start),
    .s5_line_start(s5_line_start),
    .s5_in_window(s5_in_window),
    .s5_row(s5_row),
    .s5_column_pair(s5_column_pair)
  );

  tdu_config config_registers (
    .clk(clk),
    .rst_sync_ni(rst_sync_ni),
    .scan_en(scan_en),
    .s0_data(s0_data),
    .s0_frame_start(s0_frame_start),
    .s0_frame_marker(s0_frame_marker),
    .s0_write(s0_write),
    .s0_read(s0_read),
    .s0_marker_error(s0_marker_error),
    .s0_last_pair(s0_last_pair),
    .s1_frame_start(s1_frame_start),
    .s2_frame_start(s2_frame_start),
    .s3_frame_start(s3_frame_start),
    .bank_conflict(bank_conflict),
    .readback_full(readback_full),
    .clusters_sent(clusters_sent),
    .clusters_dropped(clusters_dropped),
    .summary_drops(summary_drops),
    .readback_push(readback_push),
    .readback_record(readback_record),
    .s0_ambient0(s0_ambient0),
    .s0_ambient1(s0_ambient1),
    .s1_learning(s1_learning),
    .s3_learning(s3_learning),
    .s3_offset(s3_offset),
    .s4_learning(s4_learning),
    .s4_band_start(s4_band_start),
    .s4_band_width(s4_band_width),
    .s4_scale(s4_scale),
    .s4_mean_shift(s4_mean_shift),
    .s4_deviation_shift(s4_deviation_shift),
    .s4_initial_deviation(s4_initial_deviation)
  );

  tdu_lane lane0 (
    .clk(clk),
    .scan_en(scan_en),
    .s0_pixel(s0_pixel),
    .s1_pixel(s1_pixel),
    .s2_pixel(s2_pixel),
    .s3_pixel(s3_pixel),
    .s4_pixel(s4_pixel),
    .s0_tap0(s0_data[11:0]),
    .s0_tap1(s0_data[23:12]),
    .s0_ambient0(s0_ambient0),
    .s0_ambient1(s0_ambient1),
    .s4_band_start(s4_band_start),
    .s4_band_width(s4_band_width),
    .s3_sum(s3_sum0),
    .s4_sum(s4_sum0),
    .s4_zero(s4_zero0),
    .s5_sum(s5_sum0),
    .s5_range(s5_range0),
    .s5_ranged(s5_ranged0)
  );

  tdu_lane lane1 (
    .clk(clk),
    .scan_en(scan_en),
    .s0_pixel(s0_pixel),
    .s1_pixel(s1_pixel),
    .s2_pixel(s2_pixel),
    .s3_pixel(s3_pixel),
    .s4_pixel(s4_pixel),
    .s0_tap0(s0_data[35:24]),
    .s0_tap1(s0_data[47:36]),
    .s0_ambient0(s0_ambient0),
    .s0_ambient1(s0_ambient1),
    .s4_band_start(s4_band_start),
    .s4_band_width(s4_band_width),
    .s3_sum(s3_sum1),
    .s4_sum(s4_sum1),
    .s4_zero(s4_zero1),
    .s5_sum(s5_sum1),
    .s5_range(s5_range1),
    .s5_ranged(s5_ranged1)
  );

  tdu_background background (
    .clk(clk),
    .rst_ni(rst_ni),
    .rst_sync_ni(rst_sync_ni),
    .scan_en(scan_en),
    .s1_in_window(s1_in_window),
    .s1_learning(s1_learning),
    .s1_row(s1_row),
    .s1_column_pair(s1_column_pair),
    .s3_in_window(s3_in_window),
    .s3_learning(s3_learning),
    .s3_sum0(s3_sum0),
    .s3_sum1(s3_sum1),
    .s3_offset(s3_offset),
    .s4_in_window(s4_in_window),
    .s4_learning(s4_learning),
    .s4_sum0(s4_sum0),
    .s4_sum1(s4_sum1),
    .s4_zero0(s4_zero0),
    .s4_zero1(s4_zero1),
    .s4_scale(s4_scale),
    .s4_mean_shift(s4_mean_shift),
    .s4_deviation_shift(s4_deviation_shift),
    .s4_initial_deviation(s4_initial_deviation),
    .s5_in_window(s5_in_window),
    .s5_row(s5_row),
    .s5_column_pair(s5_column_pair),
    .s5_detect(s5_detect),
    .bank_conflict(bank_conflict)
  );

  tdu_output output_stage (
    .clk(clk),
    .rst_ni(rst_ni),
    .scan_en(scan_en),
    .s5_pixel(s5_pixel),
    .s5_frame_start(s5_frame_start),
    .s5_line_start(s5_line_start),
    .s5_range0(s5_range0),
    .s5_range1(s5_range1),
    .s5_ranged0(s5_ranged0),
    .s5_ranged1(s5_ranged1),
    .s5_detect(s5_detect),
    .s6_label(s6_label),
    .tag_valid(tag_valid),
    .tag_frame_start(tag_frame_start),
    .tag_line_start(tag_line_start),
    .tag_range(tag_range),
    .tag_ranged(tag_ranged),
    .tag_detect(tag_detect),
    .tag_label(tag_label)
  );

  // labels, clusters and records
  logic [SLOTS-1:0] s6_target;
  logic             s6_allocate;
  logic [SLOTS-1:0] s6_merge;
  logic [SLOTS-1:0] s6_close;
  logic             s6_drop;
  logic             s6_frame_start;
  logic             s6_slice_end;
  logic [15:0]      s6_slice_number;
  logic             step_slice_end;
  logic [SLOTS-1:0] slot_move;
  logic             queue_push;
  logic [161:0]     queue_entry;
  logic             queue_ready;
  logic [47:0]      summary_record;
  logic [3:0]       closing_count;
  logic             closing_any;
  logic             result_valid;
  logic [61:0]      result_record;
  logic             result_taken;

  tdu_labeler #(
    .SLOTS(SLOTS)
  ) labeler (
    .clk(clk),
    .rst_ni(rst_ni),
    .scan_en(scan_en),
    .s5_pixel(s5_pixel),
    .s5_frame_start(s5_frame_start),
    .s5_line_start(s5_line_start),
    .s5_in_window(s5_in_window),
    .s5_column_pair(s5_column_pair),
    .s5_row(s5_row),
    .s5_detect(s5_detect),
    .slot_move(slot_move),
    .s6_label(s6_label),
    .s6_target(s6_target),
    .s6_allocate(s6_allocate),
    .s6_merge(s6_merge),
    .s6_close(s6_close),
    .s6_drop(s6_drop),
    .s6_frame_start(s6_frame_start),
    .s6_slice_end(s6_slice_end),
    .s6_slice_number(s6_slice_number),
    .step_slice_end(step_slice_end),
    .clusters_dropped(clusters_dropped)
  );

  tdu_clusters #(
    .SLOTS(SLOTS)
  ) clusters (
    .clk(clk),
    .rst_ni(rst_ni),
    .scan_en(scan_en),
    .s5_column_pair(s5_column_pair),
    .s5_row(s5_row),
    .s5_detect(s5_detect),
    .s5_sum0(s5_sum0),
    .s5_sum1(s5_sum1),
    .s5_range0(s5_range0),
    .s5_range1(s5_range1),
    .s6_target(s6_target),
    .s6_allocate(s6_allocate),
    .s6_merge(s6_merge),
    .s6_close(s6_close),
    .s6_drop(s6_drop),
    .s6_frame_start(s6_frame_start),
    .s6_slice_end(s6_slice_end),
    .s6_slice_number(s6_slice_number),
    .queue_ready(queue_ready),
    .slot_move(slot_move),
    .queue_push(queue_push),
    .queue_entry(queue_entry),
    .summary_record(summary_record),
    .closing_count(closing_count),
    .closing_any(closing_any)
  );

  tdu_centroid centroid (
    .clk(clk),
    .rst_ni(rst_ni),
    .scan_en(scan_en),
    .queue_push(queue_push),
    .queue_entry(queue_entry),
    .result_taken(result_taken),
    .queue_ready(queue_ready),
    .result_valid(result_valid),
    .result_record(result_record)
  );

  tdu_record_port record_port (
    .clk(clk),
    .rst_ni(rst_ni),
    .scan_en(scan_en),
    .det_ready(det_ready),
    .readback_push(readback_push),
    .readback_record(readback_record),
    .summary_push(step_slice_end),
    .summary_record(summary_record),
    .closing_count(closing_count),
    .closing_any(closing_any),
    .result_valid(result_valid),
    .result_record(result_record),
    .result_taken(result_taken),
    .readback_full(readback_full),
    .det_valid(det_valid),
    .det_data(det_data),
    .clusters_sent(clusters_sent),
    .summary_drops(summary_drops)
  );

endmodule
