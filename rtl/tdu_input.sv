module tdu_input (
  input  logic        clk,
  input  logic        rst_sync_ni,
  input  logic        scan_en,
  input  logic        pix_valid,
  input  logic        pix_frame_start,
  input  logic        pix_line_start,
  input  logic        pix_config,
  input  logic [47:0] pix_data,
  output logic [47:0] s0_data,
  output logic        s0_pixel,
  output logic        s0_frame_start,
  output logic        s0_frame_marker,
  output logic        s0_write,
  output logic        s0_read,
  output logic        s0_marker_error,
  output logic        s0_last_pair,
  output logic        s1_pixel,
  output logic        s1_frame_start,
  output logic        s1_in_window,
  output logic [6:0]  s1_row,
  output logic [5:0]  s1_column_pair,
  output logic        s2_pixel,
  output logic        s2_frame_start,
  output logic        s3_pixel,
  output logic        s3_frame_start,
  output logic        s3_in_window,
  output logic        s4_pixel,
  output logic        s4_in_window,
  output logic        s5_pixel,
  output logic        s5_frame_start,
  output logic        s5_line_start,
  output logic        s5_in_window,
  output logic [6:0]  s5_row,
  output logic [5:0]  s5_column_pair
);

  logic       s0_valid;
  logic       s0_line_marker;
  logic       s0_config;
  logic       s0_line_start;
  logic       s0_in_window;

  logic       frame_seen;
  logic [6:0] row;
  logic       row_over;
  logic [5:0] column;
  logic       column_over;
  logic       next_frame_seen;
  logic [6:0] next_row;
  logic       next_row_over;
  logic [5:0] next_column;
  logic       next_column_over;
  logic       line_complete;
  logic       position_clock;

  logic       s1_line_start;
  logic       s2_line_start;
  logic       s2_in_window;
  logic [6:0] s2_row;
  logic [5:0] s2_column_pair;
  logic       s3_line_start;
  logic [6:0] s3_row;
  logic [5:0] s3_column_pair;
  logic       s4_frame_start;
  logic       s4_line_start;
  logic [6:0] s4_row;
  logic [5:0] s4_column_pair;
  logic       s2_position_clock;
  logic       s3_position_clock;
  logic       s4_position_clock;
  logic       s5_position_clock;

  // input register
  always_ff @(posedge clk) begin
    if (!rst_sync_ni) begin
      s0_valid <= 1'b0;
      s0_frame_marker <= 1'b0;
      s0_line_marker <= 1'b0;
      s0_config <= 1'b0;
    end else begin
      s0_valid <= pix_valid;
      s0_frame_marker <= pix_frame_start;
      s0_line_marker <= pix_line_start;
      s0_config <= pix_config;
    end
  end

  always_ff @(posedge clk) begin
    s0_data <= pix_data;
  end

  // beat decode
  assign s0_pixel = s0_valid & ~s0_config;
  assign s0_frame_start = s0_pixel & s0_frame_marker;
  assign s0_line_start = s0_pixel & s0_line_marker & ~s0_frame_marker;
  assign s0_write = s0_valid & s0_config & (s0_data[47:44] == 4'd1);
  assign s0_read = s0_valid & s0_config & (s0_data[47:44] == 4'd2);

  // position of the beat
  always_comb begin
    next_frame_seen = frame_seen | s0_frame_start;
    next_row = row;
    next_row_over = row_over;
    next_column = column;
    next_column_over = column_over;
    if (s0_frame_start) begin
      next_row = 7'd0;
      next_row_over = 1'b0;
      next_column = 6'd0;
      next_column_over = 1'b0;
    end else if (s0_line_start) begin
      next_row = row + 7'd1;
      next_row_over = row_over | (row == 7'd127);
      next_column = 6'd0;
      next_column_over = 1'b0;
    end else begin
      next_column = column + 6'd1;
      next_column_over = column_over | (column == 6'd63);
    end
  end

  assign s0_in_window = s0_pixel & next_frame_seen & ~next_row_over & ~next_column_over;
  assign s0_last_pair = s0_in_window & (next_row == 7'd127) & (next_column == 6'd63);

  // marker errors
  assign line_complete = (column == 6'd63) & ~column_over;

  always_comb begin
    s0_marker_error = 1'b0;
    if (s0_frame_start)
      s0_marker_error = frame_seen & ~(line_complete & (row == 7'd127) & ~row_over);
    else if (s0_line_start)
      s0_marker_error = ~frame_seen | ~line_complete | row_over | (row == 7'd127);
  end

  // position counters
  // the gates also open during reset, which these registers take on a clock edge
  tdu_clock_gate position_gate (
    .clk(clk),
    .enable(s0_pixel | ~rst_sync_ni),
    .scan_en(scan_en),
    .gclk(position_clock)
  );

  always_ff @(posedge position_clock) begin
    if (!rst_sync_ni) begin
      frame_seen <= 1'b0;
      row <= 7'd0;
      row_over <= 1'b0;
      column <= 6'd0;
      column_over <= 1'b0;
    end else begin
      frame_seen <= next_frame_seen;
      row <= next_row;
      row_over <= next_row_over;
      column <= next_column;
      column_over <= next_column_over;
    end
  end

  assign s1_row = row;
  assign s1_column_pair = column;

  // beat flags, stages 1 to 5
  always_ff @(posedge clk) begin
    if (!rst_sync_ni) begin
      s1_pixel <= 1'b0;
      s1_frame_start <= 1'b0;
      s1_line_start <= 1'b0;
      s1_in_window <= 1'b0;
      s2_pixel <= 1'b0;
      s2_frame_start <= 1'b0;
      s2_line_start <= 1'b0;
      s2_in_window <= 1'b0;
      s3_pixel <= 1'b0;
      s3_frame_start <= 1'b0;
      s3_line_start <= 1'b0;
      s3_in_window <= 1'b0;
      s4_pixel <= 1'b0;
      s4_frame_start <= 1'b0;
      s4_line_start <= 1'b0;
      s4_in_window <= 1'b0;
      s5_pixel <= 1'b0;
      s5_frame_start <= 1'b0;
      s5_line_start <= 1'b0;
      s5_in_window <= 1'b0;
    end else begin
      s1_pixel <= s0_pixel;
      s1_frame_start <= s0_frame_start;
      s1_line_start <= s0_pixel & s0_line_marker;
      s1_in_window <= s0_in_window;
      s2_pixel <= s1_pixel;
      s2_frame_start <= s1_frame_start;
      s2_line_start <= s1_line_start;
      s2_in_window <= s1_in_window;
      s3_pixel <= s2_pixel;
      s3_frame_start <= s2_frame_start;
      s3_line_start <= s2_line_start;
      s3_in_window <= s2_in_window;
      s4_pixel <= s3_pixel;
      s4_frame_start <= s3_frame_start;
      s4_line_start <= s3_line_start;
      s4_in_window <= s3_in_window;
      s5_pixel <= s4_pixel;
      s5_frame_start <= s4_frame_start;
      s5_line_start <= s4_line_start;
      s5_in_window <= s4_in_window;
    end
  end

  // pair position, stages 2 to 5
  tdu_clock_gate s2_position_gate (
    .clk(clk),
    .enable(s1_in_window | ~rst_sync_ni),
    .scan_en(scan_en),
    .gclk(s2_position_clock)
  );

  tdu_clock_gate s3_position_gate (
    .clk(clk),
    .enable(s2_in_window | ~rst_sync_ni),
    .scan_en(scan_en),
    .gclk(s3_position_clock)
  );

  tdu_clock_gate s4_position_gate (
    .clk(clk),
    .enable(s3_in_window | ~rst_sync_ni),
    .scan_en(scan_en),
    .gclk(s4_position_clock)
  );

  tdu_clock_gate s5_position_gate (
    .clk(clk),
    .enable(s4_in_window | ~rst_sync_ni),
    .scan_en(scan_en),
    .gclk(s5_position_clock)
  );

  always_ff @(posedge s2_position_clock) begin
    if (!rst_sync_ni) begin
      s2_row <= 7'd0;
      s2_column_pair <= 6'd0;
    end else begin
      s2_row <= s1_row;
      s2_column_pair <= s1_column_pair;
    end
  end

  always_ff @(posedge s3_position_clock) begin
    if (!rst_sync_ni) begin
      s3_row <= 7'd0;
      s3_column_pair <= 6'd0;
    end else begin
      s3_row <= s2_row;
      s3_column_pair <= s2_column_pair;
    end
  end

  always_ff @(posedge s4_position_clock) begin
    if (!rst_sync_ni) begin
      s4_row <= 7'd0;
      s4_column_pair <= 6'd0;
    end else begin
      s4_row <= s3_row;
      s4_column_pair <= s3_column_pair;
    end
  end

  always_ff @(posedge s5_position_clock) begin
    if (!rst_sync_ni) begin
      s5_row <= 7'd0;
      s5_column_pair <= 6'd0;
    end else begin
      s5_row <= s4_row;
      s5_column_pair <= s4_column_pair;
    end
  end

endmodule
