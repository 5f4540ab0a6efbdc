module tdu_background (
  input  logic        clk,
  input  logic        rst_ni,
  input  logic        rst_sync_ni,
  input  logic        scan_en,
  input  logic        s1_in_window,
  input  logic        s1_learning,
  input  logic [6:0]  s1_row,
  input  logic [5:0]  s1_column_pair,
  input  logic        s3_in_window,
  input  logic        s3_learning,
  input  logic [12:0] s3_sum0,
  input  logic [12:0] s3_sum1,
  input  logic [15:0] s3_offset,
  input  logic        s4_in_window,
  input  logic        s4_learning,
  input  logic [12:0] s4_sum0,
  input  logic [12:0] s4_sum1,
  input  logic        s4_zero0,
  input  logic        s4_zero1,
  input  logic [7:0]  s4_scale,
  input  logic [3:0]  s4_mean_shift,
  input  logic [3:0]  s4_deviation_shift,
  input  logic [15:0] s4_initial_deviation,
  input  logic        s5_in_window,
  input  logic [6:0]  s5_row,
  input  logic [5:0]  s5_column_pair,
  output logic [1:0]  s5_detect,
  output logic        bank_conflict
);

  logic            s1_read;
  logic [9:0]      read_address;
  logic [9:0]      write_address;
  logic [7:0]      bank_read;
  logic [7:0]      bank_write;
  logic [7:0][63:0] bank_entry;

  logic [63:0]      s3_entry;
  logic [1:0][12:0] s3_sum;
  logic [1:0][12:0] s4_sum;
  logic [1:0]       s4_zero;

  logic [63:0]      s5_entry;
  logic [1:0]       s5_lane_detect;
  logic             s4_clock;
  logic             s5_clock;

  // read request and bank access
  assign s1_read = s1_in_window & ~s1_learning;
  assign read_address = {s1_row, s1_column_pair[5:3]};
  assign write_address = {s5_row, s5_column_pair[5:3]};

  for (genvar bank = 0; bank < 8; bank++) begin : banks
    assign bank_read[bank] = s1_read & (s1_column_pair[2:0] == bank);
    assign bank_write[bank] = s5_in_window & (s5_column_pair[2:0] == bank);

    tdu_bank memory (
      .clk(clk),
      .rst_sync_ni(rst_sync_ni),
      .scan_en(scan_en),
      .read(bank_read[bank]),
      .write(bank_write[bank]),
      .read_address(read_address),
      .write_address(write_address),
      .write_data(s5_entry),
      .entry(bank_entry[bank])
    );
  end

  assign bank_conflict = |(bank_read & bank_write);

  // bank select
  always_comb begin
    s3_entry = '0;
    for (int bank = 0; bank < 8; bank++)
      s3_entry = s3_entry | bank_entry[bank];
  end
  assign s3_sum[0] = s3_sum0;
  assign s3_sum[1] = s3_sum1;
  assign s4_sum[0] = s4_sum0;
  assign s4_sum[1] = s4_sum1;
  assign s4_zero[0] = s4_zero0;
  assign s4_zero[1] = s4_zero1;

  tdu_clock_gate s4_gate (
    .clk(clk),
    .enable(s3_in_window & ~s3_learning),
    .scan_en(scan_en),
    .gclk(s4_clock)
  );

  tdu_clock_gate s5_gate (
    .clk(clk),
    .enable(s4_in_window),
    .scan_en(scan_en),
    .gclk(s5_clock)
  );

  for (genvar lane = 0; lane < 2; lane++) begin : lanes
    logic [15:0] mean;
    logic [15:0] scaled;
    logic [17:0] margin;
    logic [15:0] s4_mean;
    logic [15:0] s4_deviation;
    logic [17:0] s4_margin;
    logic [15:0] s4_scaled;
    logic [16:0] difference;
    logic [16:0] above_spread;
    logic [16:0] below_spread;
    logic [17:0] excess;
    logic [23:0] limit;
    logic        above_limit;
    logic [16:0] mean_step;
    logic [16:0] above_step;
    logic [16:0] below_step;
    logic [16:0] new_mean;
    logic [16:0] above_deviation;
    logic [16:0] below_deviation;
    logic [16:0] new_deviation;
    logic [15:0] s5_mean;
    logic [15:0] s5_deviation;

    // stage 4 registers
    // The read word crosses the die from the banks to here, so stage 4 only
    // registers it and every difference is taken at stage 5.
    assign mean = s3_entry[32 * lane +: 16];
    assign scaled = {s3_sum[lane], 3'b000};
    assign margin = {2'b00, scaled} - {2'b00, s3_offset};

    always_ff @(posedge s4_clock) begin
      s4_mean <= mean;
      s4_deviation <= s3_entry[32 * lane + 16 +: 16];
      s4_margin <= margin;
    end

    // differences
    assign s4_scaled = {s4_sum[lane], 3'b000};
    assign difference = {1'b0, s4_scaled} - {1'b0, s4_mean};
    assign excess = s4_margin - {2'b00, s4_mean};

    // threshold
    assign limit = s4_scale * s4_deviation;
    assign above_limit = ~excess[17] & ({3'b000, excess[16:0], 4'b0000} > limit);

    // update, both shifts rounding toward minus infinity
    // The deviation is updated for both signs of the difference and then
    // selected, so that the sign of the difference is not in series with
    // the shift and the add.
    assign mean_step = $signed(difference) >>> s4_mean_shift;
    assign new_mean = {1'b0, s4_mean} + mean_step;
    assign above_spread = {1'b0, s4_scaled} - {1'b0, s4_mean} - {1'b0, s4_deviation};
    assign below_spread = {1'b0, s4_mean} - {1'b0, s4_scaled} - {1'b0, s4_deviation};
    assign above_step = $signed(above_spread) >>> s4_deviation_shift;
    assign below_step = $signed(below_spread) >>> s4_deviation_shift;
    assign above_deviation = {1'b0, s4_deviation} + above_step;
    assign below_deviation = {1'b0, s4_deviation} + below_step;
    assign new_deviation = difference[16] ? below_deviation : above_deviation;

    always_ff @(posedge s5_clock) begin
      if (s4_learning) begin
        s5_mean <= {s4_sum[lane], 3'b000};
        s5_deviation <= s4_initial_deviation;
      end else begin
        s5_mean <= new_mean[15:0];
        s5_deviation <= new_deviation[15:0];
      end
    end

    assign s5_entry[32 * lane +: 32] = {s5_deviation, s5_mean};
    assign s5_lane_detect[lane] = s4_in_window & ~s4_learning & ~s4_zero[lane] & above_limit;
  end

  always_ff @(posedge clk or negedge rst_ni) begin
    if (!rst_ni)
      s5_detect <= 2'b00;
    else
      s5_detect <= s5_lane_detect;
  end

endmodule
