module tdu_config (
  input  logic        clk,
  input  logic        rst_sync_ni,
  input  logic        scan_en,
  input  logic [47:0] s0_data,
  input  logic        s0_frame_start,
  input  logic        s0_frame_marker,
  input  logic        s0_write,
  input  logic        s0_read,
  input  logic        s0_marker_error,
  input  logic        s0_last_pair,
  input  logic        s1_frame_start,
  input  logic        s2_frame_start,
  input  logic        s3_frame_start,
  input  logic        bank_conflict,
  input  logic        readback_full,
  input  logic [15:0] clusters_sent,
  input  logic [15:0] clusters_dropped,
  input  logic [15:0] summary_drops,
  output logic        readback_push,
  output logic [39:0] readback_record,
  output logic [11:0] s0_ambient0,
  output logic [11:0] s0_ambient1,
  output logic        s1_learning,
  output logic        s3_learning,
  output logic [15:0] s3_offset,
  output logic        s4_learning,
  output logic [15:0] s4_band_start,
  output logic [15:0] s4_band_width,
  output logic [7:0]  s4_scale,
  output logic [3:0]  s4_mean_shift,
  output logic [3:0]  s4_deviation_shift,
  output logic [15:0] s4_initial_deviation
);

  localparam logic [7:0] AMBIENT0 = 8'h00;
  localparam logic [7:0] AMBIENT1 = 8'h01;
  localparam logic [7:0] BAND_START = 8'h02;
  localparam logic [7:0] BAND_WIDTH = 8'h03;
  localparam logic [7:0] SCALE = 8'h04;
  localparam logic [7:0] OFFSET = 8'h05;
  localparam logic [7:0] MEAN_SHIFT = 8'h06;
  localparam logic [7:0] DEVIATION_SHIFT = 8'h07;
  localparam logic [7:0] INITIAL_DEVIATION = 8'h08;
  localparam logic [7:0] LEARN = 8'h09;
  localparam logic [7:0] SLICE_PAIRS = 8'h10;
  localparam logic [7:0] CLUSTERS_SENT = 8'h11;
  localparam logic [7:0] CLUSTERS_DROPPED = 8'h12;
  localparam logic [7:0] MARKER_ERRORS = 8'h13;
  localparam logic [7:0] BANK_CONFLICTS = 8'h14;
  localparam logic [7:0] READBACK_OVERFLOWS = 8'h15;
  localparam logic [7:0] SUMMARY_DROPS = 8'h16;

  localparam logic [15:0] BAND_WIDTH_RESET = 16'h1000;
  localparam logic [7:0] SCALE_RESET = 8'h30;
  localparam logic [15:0] OFFSET_RESET = 16'h0040;
  localparam logic [3:0] SHIFT_RESET = 4'd4;
  localparam logic [15:0] INITIAL_DEVIATION_RESET = 16'h0100;

  logic [7:0]  address;
  logic [31:0] write_data;
  logic [31:0] read_value;

  logic [11:0] ambient0;
  logic [11:0] ambient1;
  logic [15:0] band_start;
  logic [15:0] band_width;
  logic [7:0]  scale;
  logic [15:0] offset;
  logic [3:0]  mean_shift;
  logic [3:0]  deviation_shift;
  logic [15:0] initial_deviation;
  logic        learn_request;

  logic [11:0] s1_ambient0;
  logic [11:0] s1_ambient1;
  logic [15:0] s1_band_start;
  logic [15:0] s1_band_width;
  logic [7:0]  s1_scale;
  logic [15:0] s1_offset;
  logic [3:0]  s1_mean_shift;
  logic [3:0]  s1_deviation_shift;
  logic [15:0] s1_initial_deviation;
  logic [15:0] s2_band_start;
  logic [15:0] s2_band_width;
  logic [7:0]  s2_scale;
  logic [15:0] s2_offset;
  logic [3:0]  s2_mean_shift;
  logic [3:0]  s2_deviation_shift;
  logic [15:0] s2_initial_deviation;
  logic        s2_learning;
  logic [15:0] s3_band_start;
  logic [15:0] s3_band_width;
  logic [7:0]  s3_scale;
  logic [3:0]  s3_mean_shift;
  logic [3:0]  s3_deviation_shift;
  logic [15:0] s3_initial_deviation;

  logic        pair_error;
  logic        pair_complete;

  logic [15:0] slice_pairs;
  logic [15:0] marker_errors;
  logic [15:0] bank_conflicts;
  logic [15:0] readback_overflows;
  logic        readback_overflow;

  logic ambient0_clock;
  logic ambient1_clock;
  logic band_start_clock;
  logic band_width_clock;
  logic scale_clock;
  logic offset_clock;
  logic initial_deviation_clock;
  logic s1_clock;
  logic s2_clock;
  logic s3_clock;
  logic s4_clock;
  logic slice_pairs_clock;
  logic marker_errors_clock;
  logic bank_conflicts_clock;
  logic readback_overflows_clock;

  assign address = s0_data[39:32];
  assign write_data = s0_data[31:0];

  // staged settings
  // every gate here also opens during reset, so the reset values load on a
  // clock edge
  tdu_clock_gate ambient0_gate (
    .clk(clk),
    .enable((s0_write & (address == AMBIENT0)) | ~rst_sync_ni),
    .scan_en(scan_en),
    .gclk(ambient0_clock)
  );

  tdu_clock_gate ambient1_gate (
    .clk(clk),
    .enable((s0_write & (address == AMBIENT1)) | ~rst_sync_ni),
    .scan_en(scan_en),
    .gclk(ambient1_clock)
  );

  tdu_clock_gate band_start_gate (
    .clk(clk),
    .enable((s0_write & (address == BAND_START)) | ~rst_sync_ni),
    .scan_en(scan_en),
    .gclk(band_start_clock)
  );

  tdu_clock_gate band_width_gate (
    .clk(clk),
    .enable((s0_write & (address == BAND_WIDTH)) | ~rst_sync_ni),
    .scan_en(scan_en),
    .gclk(band_width_clock)
  );

  tdu_clock_gate scale_gate (
    .clk(clk),
    .enable((s0_write & (address == SCALE)) | ~rst_sync_ni),
    .scan_en(scan_en),
    .gclk(scale_clock)
  );

  tdu_clock_gate offset_gate (
    .clk(clk),
    .enable((s0_write & (address == OFFSET)) | ~rst_sync_ni),
    .scan_en(scan_en),
    .gclk(offset_clock)
  );

  tdu_clock_gate initial_deviation_gate (
    .clk(clk),
    .enable((s0_write & (address == INITIAL_DEVIATION)) | ~rst_sync_ni),
    .scan_en(scan_en),
    .gclk(initial_deviation_clock)
  );

  always_ff @(posedge ambient0_clock) begin
    if (!rst_sync_ni)
      ambient0 <= '0;
    else
      ambient0 <= write_data[11:0];
  end

  always_ff @(posedge ambient1_clock) begin
    if (!rst_sync_ni)
      ambient1 <= '0;
    else
      ambient1 <= write_data[11:0];
  end

  always_ff @(posedge band_start_clock) begin
    if (!rst_sync_ni)
      band_start <= '0;
    else
      band_start <= write_data[15:0];
  end

  always_ff @(posedge band_width_clock) begin
    if (!rst_sync_ni)
      band_width <= BAND_WIDTH_RESET;
    else
      band_width <= write_data[15:0];
  end

  always_ff @(posedge scale_clock) begin
    if (!rst_sync_ni)
      scale <= SCALE_RESET;
    else
      scale <= write_data[7:0];
  end

  always_ff @(posedge offset_clock) begin
    if (!rst_sync_ni)
      offset <= OFFSET_RESET;
    else
      offset <= write_data[15:0];
  end

  always_ff @(posedge initial_deviation_clock) begin
    if (!rst_sync_ni)
      initial_deviation <= INITIAL_DEVIATION_RESET;
    else
      initial_deviation <= write_data[15:0];
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_ni) begin
      mean_shift <= SHIFT_RESET;
      deviation_shift <= SHIFT_RESET;
    end else if (s0_write) begin
      if (address == MEAN_SHIFT)
        mean_shift <= write_data[3:0];
      if (address == DEVIATION_SHIFT)
        deviation_shift <= write_data[3:0];
    end
  end

  // learning request and state
  // a packet and a frame start never share an edge, so the write and the
  // clear of the request cannot collide
  always_ff @(posedge clk) begin
    if (!rst_sync_ni) begin
      learn_request <= 1'b1;
      s1_learning <= 1'b0;
      pair_error <= 1'b0;
      pair_complete <= 1'b0;
    end else begin
      if (s0_frame_start) begin
        learn_request <= 1'b0;
        s1_learning <= learn_request | (s1_learning & ~pair_complete);
        pair_error <= 1'b0;
        pair_complete <= 1'b0;
      end else begin
        if (s0_write & (address == LEARN))
          learn_request <= write_data[0];
        if (s0_marker_error)
          pair_error <= 1'b1;
        if (s0_last_pair & ~pair_error)
          pair_complete <= 1'b1;
      end
    end
  end

  // active copies, one per stage, moving with the frame start
  // the raw marker selects the ambient, since only pixel beats use it, and
  // this keeps the decode out of the ambient and sum path
  assign s0_ambient0 = s0_frame_marker ? ambient0 : s1_ambient0;
  assign s0_ambient1 = s0_frame_marker ? ambient1 : s1_ambient1;

  tdu_clock_gate s1_gate (
    .clk(clk),
    .enable(s0_frame_start | ~rst_sync_ni),
    .scan_en(scan_en),
    .gclk(s1_clock)
  );

  tdu_clock_gate s2_gate (
    .clk(clk),
    .enable(s1_frame_start | ~rst_sync_ni),
    .scan_en(scan_en),
    .gclk(s2_clock)
  );

  tdu_clock_gate s3_gate (
    .clk(clk),
    .enable(s2_frame_start | ~rst_sync_ni),
    .scan_en(scan_en),
    .gclk(s3_clock)
  );

  tdu_clock_gate s4_gate (
    .clk(clk),
    .enable(s3_frame_start | ~rst_sync_ni),
    .scan_en(scan_en),
    .gclk(s4_clock)
  );

  always_ff @(posedge s1_clock) begin
    if (!rst_sync_ni) begin
      s1_ambient0 <= '0;
      s1_ambient1 <= '0;
      s1_band_start <= '0;
      s1_band_width <= BAND_WIDTH_RESET;
      s1_scale <= SCALE_RESET;
      s1_offset <= OFFSET_RESET;
      s1_mean_shift <= SHIFT_RESET;
      s1_deviation_shift <= SHIFT_RESET;
      s1_initial_deviation <= INITIAL_DEVIATION_RESET;
    end else begin
      s1_ambient0 <= ambient0;
      s1_ambient1 <= ambient1;
      s1_band_start <= band_start;
      s1_band_width <= band_width;
      s1_scale <= scale;
      s1_offset <= offset;
      s1_mean_shift <= mean_shift;
      s1_deviation_shift <= deviation_shift;
      s1_initial_deviation <= initial_deviation;
    end
  end

  always_ff @(posedge s2_clock) begin
    if (!rst_sync_ni) begin
      s2_band_start <= '0;
      s2_band_width <= BAND_WIDTH_RESET;
      s2_scale <= SCALE_RESET;
      s2_offset <= OFFSET_RESET;
      s2_mean_shift <= SHIFT_RESET;
      s2_deviation_shift <= SHIFT_RESET;
      s2_initial_deviation <= INITIAL_DEVIATION_RESET;
      s2_learning <= 1'b0;
    end else begin
      s2_band_start <= s1_band_start;
      s2_band_width <= s1_band_width;
      s2_scale <= s1_scale;
      s2_offset <= s1_offset;
      s2_mean_shift <= s1_mean_shift;
      s2_deviation_shift <= s1_deviation_shift;
      s2_initial_deviation <= s1_initial_deviation;
      s2_learning <= s1_learning;
    end
  end

  always_ff @(posedge s3_clock) begin
    if (!rst_sync_ni) begin
      s3_band_start <= '0;
      s3_band_width <= BAND_WIDTH_RESET;
      s3_scale <= SCALE_RESET;
      s3_offset <= OFFSET_RESET;
      s3_mean_shift <= SHIFT_RESET;
      s3_deviation_shift <= SHIFT_RESET;
      s3_initial_deviation <= INITIAL_DEVIATION_RESET;
      s3_learning <= 1'b0;
    end else begin
      s3_band_start <= s2_band_start;
      s3_band_width <= s2_band_width;
      s3_scale <= s2_scale;
      s3_offset <= s2_offset;
      s3_mean_shift <= s2_mean_shift;
      s3_deviation_shift <= s2_deviation_shift;
      s3_initial_deviation <= s2_initial_deviation;
      s3_learning <= s2_learning;
    end
  end

  always_ff @(posedge s4_clock) begin
    if (!rst_sync_ni) begin
      s4_band_start <= '0;
      s4_band_width <= BAND_WIDTH_RESET;
      s4_scale <= SCALE_RESET;
      s4_mean_shift <= SHIFT_RESET;
      s4_deviation_shift <= SHIFT_RESET;
      s4_initial_deviation <= INITIAL_DEVIATION_RESET;
      s4_learning <= 1'b0;
    end else begin
      s4_band_start <= s3_band_start;
      s4_band_width <= s3_band_width;
      s4_scale <= s3_scale;
      s4_mean_shift <= s3_mean_shift;
      s4_deviation_shift <= s3_deviation_shift;
      s4_initial_deviation <= s3_initial_deviation;
      s4_learning <= s3_learning;
    end
  end

  // counters
  assign readback_overflow = s0_read & readback_full;

  tdu_clock_gate slice_pairs_gate (
    .clk(clk),
    .enable(s0_frame_start | ~rst_sync_ni),
    .scan_en(scan_en),
    .gclk(slice_pairs_clock)
  );

  tdu_clock_gate marker_errors_gate (
    .clk(clk),
    .enable(s0_marker_error | ~rst_sync_ni),
    .scan_en(scan_en),
    .gclk(marker_errors_clock)
  );

  tdu_clock_gate bank_conflicts_gate (
    .clk(clk),
    .enable(bank_conflict | ~rst_sync_ni),
    .scan_en(scan_en),
    .gclk(bank_conflicts_clock)
  );

  tdu_clock_gate readback_overflows_gate (
    .clk(clk),
    .enable(readback_overflow | ~rst_sync_ni),
    .scan_en(scan_en),
    .gclk(readback_overflows_clock)
  );

  always_ff @(posedge slice_pairs_clock) begin
    if (!rst_sync_ni)
      slice_pairs <= '0;
    else
      slice_pairs <= slice_pairs + 16'd1;
  end

  always_ff @(posedge marker_errors_clock) begin
    if (!rst_sync_ni)
      marker_errors <= '0;
    else
      marker_errors <= marker_errors + 16'd1;
  end

  always_ff @(posedge bank_conflicts_clock) begin
    if (!rst_sync_ni)
      bank_conflicts <= '0;
    else
      bank_conflicts <= bank_conflicts + 16'd1;
  end

  always_ff @(posedge readback_overflows_clock) begin
    if (!rst_sync_ni)
      readback_overflows <= '0;
    else
      readback_overflows <= readback_overflows + 16'd1;
  end

  // read-back
  always_comb begin
    case (address)
      AMBIENT0: read_value = {20'd0, ambient0};
      AMBIENT1: read_value = {20'd0, ambient1};
      BAND_START: read_value = {16'd0, band_start};
      BAND_WIDTH: read_value = {16'd0, band_width};
      SCALE: read_value = {24'd0, scale};
      OFFSET: read_value = {16'd0, offset};
      MEAN_SHIFT: read_value = {28'd0, mean_shift};
      DEVIATION_SHIFT: read_value = {28'd0, deviation_shift};
      INITIAL_DEVIATION: read_value = {16'd0, initial_deviation};
      LEARN: read_value = {30'd0, s1_learning, learn_request};
      SLICE_PAIRS: read_value = {16'd0, slice_pairs};
      CLUSTERS_SENT: read_value = {16'd0, clusters_sent};
      CLUSTERS_DROPPED: read_value = {16'd0, clusters_dropped};
      MARKER_ERRORS: read_value = {16'd0, marker_errors};
      BANK_CONFLICTS: read_value = {16'd0, bank_conflicts};
      READBACK_OVERFLOWS: read_value = {16'd0, readback_overflows};
      SUMMARY_DROPS: read_value = {16'd0, summary_drops};
      default: read_value = '0;
    endcase
  end

  assign readback_push = s0_read & ~readback_full;
  assign readback_record = {address, read_value};

endmodule
