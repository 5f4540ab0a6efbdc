`timescale 1ns / 1ps

module tdu_reset_sweep_tb;

  localparam int LATENCY = 10;
  localparam int ROW_BEATS = 64;
  localparam int LAST_ROW = 127;
  localparam int RESET_EDGES = 4;
  // rst_n moves at the falling edge, exactly half a period before the next rising edge, which counts
  // as in time: the release comes at the second edge and the beat at the third is the first accepted
  localparam int FIRST_ACCEPTED = 3;
  localparam int DEPTHS = 16;
  localparam int PROLOGUE_SPACING = 8;
  localparam int READBACK_ROOM = 4;
  localparam int REPORT_LIMIT = 10;
  localparam int WATCHDOG_CYCLES = 200000;

  localparam logic [3:0] WRITE = 4'd1;
  localparam logic [3:0] READ = 4'd2;

  localparam int AMBIENT0 = 'h00;
  localparam int AMBIENT1 = 'h01;
  localparam int BAND_START = 'h02;
  localparam int BAND_WIDTH = 'h03;
  localparam int SCALE = 'h04;
  localparam int OFFSET = 'h05;
  localparam int MEAN_SHIFT = 'h06;
  localparam int DEVIATION_SHIFT = 'h07;
  localparam int INITIAL_DEVIATION = 'h08;
  localparam int SETTINGS = 9;
  localparam int SLICE_PAIRS = 'h10;
  localparam int CLUSTERS_SENT = 'h11;
  localparam int CLUSTERS_DROPPED = 'h12;
  localparam int BANK_CONFLICTS = 'h14;
  localparam int READBACK_OVERFLOWS = 'h15;

  localparam int LINE_ANCHOR = 0;
  localparam int FRAME_ANCHOR = 1;
  localparam int PACKET_ANCHOR = 2;

  localparam int RANDOM_DATA = 0;
  localparam int LEARN_DATA = 1;
  localparam int DETECT_DATA = 2;

  localparam int HOLD_READY = 0;
  localparam int FREE_READY = 1;
  localparam int RANDOM_READY = 2;

  localparam int ENTRIES = 2 * ROW_BEATS * (LAST_ROW + 1);

  typedef struct packed {
    logic valid;
    logic packet;
    logic frame_start;
    logic line_start;
    logic [47:0] data;
  } beat_t;

  typedef struct packed {
    logic valid;
    logic frame_start;
    logic line_start;
    logic [1:0] ranged;
    logic [1:0] detect;
    logic [31:0] range;
  } tag_t;

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic pix_valid = 1'b0;
  logic pix_frame_start = 1'b0;
  logic pix_line_start = 1'b0;
  logic pix_config = 1'b0;
  logic [47:0] pix_data = '0;
  logic det_ready = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;

  logic tag_valid;
  logic tag_frame_start;
  logic tag_line_start;
  logic [31:0] tag_range;
  logic [1:0] tag_ranged;
  logic [1:0] tag_detect;
  logic [7:0] tag_label;
  logic det_valid;
  logic [63:0] det_data;
  logic [7:0] scan_out;

  tdu dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .pix_valid       (pix_valid),
    .pix_frame_start (pix_frame_start),
    .pix_line_start  (pix_line_start),
    .pix_config      (pix_config),
    .pix_data        (pix_data),
    .tag_valid       (tag_valid),
    .tag_frame_start (tag_frame_start),
    .tag_line_start  (tag_line_start),
    .tag_range       (tag_range),
    .tag_ranged      (tag_ranged),
    .tag_detect      (tag_detect),
    .tag_label       (tag_label),
    .det_valid       (det_valid),
    .det_data        (det_data),
    .det_ready       (det_ready),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  real period_ns = 9.708;
  event never;

  // run state
  bit checking = 1'b0;
  int edge_count = 0;
  int edges_high = 0;
  int fall_edge = 0;
  int rise_edge = 0;
  int mismatches = 0;
  int resets = 0;
  int resets_with_record = 0;
  int beats_checked = 0;
  int records_checked = 0;
  bit line_depths [DEPTHS];
  bit frame_depths [DEPTHS];
  bit packet_depths [DEPTHS];

  // expected tags and accepted markers, by capture edge
  tag_t expected_tags [16];
  logic [2:0] in_flight [16];

  // record port
  bit offer_held = 1'b0;
  logic [63:0] held_record = '0;
  logic [63:0] readbacks [$];
  logic [63:0] summaries [$];
  bit records_allowed = 1'b0;
  bit records_modelled = 1'b0;

  // reference state
  logic [31:0] written [SETTINGS];
  logic [31:0] active [SETTINGS];
  bit frame_seen = 1'b0;
  bit pair_open = 1'b0;
  bit learning = 1'b0;
  bit completed = 1'b0;
  bit learn_request = 1'b1;
  int row = 0;
  int column_pair = 0;
  logic [15:0] slice_pairs = '0;
  logic [15:0] pair_number = '0;
  int mean [ENTRIES];
  int deviation [ENTRIES];

  // stimulus state
  bit reset_level = 1'b1;
  int ready_mode = RANDOM_READY;
  int data_mode = RANDOM_DATA;
  int idle_chance = 10;
  int gen_row = 0;
  int gen_column = ROW_BEATS;
  logic [11:0] base_taps [2 * ENTRIES];
  logic [31:0] random_state = 32'h2545_f491;

  task automatic finish_fail(input string reason);
    $display("%s", reason);
    $display("BENCH FAIL");
    $finish;
    @(never);
  endtask

  task automatic mismatch(input string what);
    mismatches++;
    if (mismatches <= REPORT_LIMIT)
      $display("edge %0d (rst_n fell before edge %0d, rose before edge %0d): %s", edge_count, fall_edge,
               rise_edge, what);
  endtask

  task automatic stop_if_enough;
    if (mismatches >= REPORT_LIMIT)
      finish_fail($sformatf("stopped after %0d mismatches", mismatches));
  endtask

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int below(input int limit);
    return int'(next_random() % limit);
  endfunction

  // registers
  function automatic logic [31:0] setting_reset(input int address);
    case (address)
      BAND_WIDTH: return 32'h1000;
      SCALE: return 32'h30;
      OFFSET: return 32'h40;
      MEAN_SHIFT, DEVIATION_SHIFT: return 32'd4;
      INITIAL_DEVIATION: return 32'h100;
      default: return '0;
    endcase
  endfunction

  function automatic logic [31:0] setting_mask(input int address);
    case (address)
      AMBIENT0, AMBIENT1: return 32'hfff;
      SCALE: return 32'hff;
      MEAN_SHIFT, DEVIATION_SHIFT: return 32'hf;
      default: return 32'hffff;
    endcase
  endfunction

  function automatic logic [31:0] register_value(input int address);
    if (address < SETTINGS)
      return written[address];
    if (address == SLICE_PAIRS)
      return {16'd0, slice_pairs};
    return '0;
  endfunction

  // reference model
  task automatic end_pair;
    if (records_modelled)
      summaries.push_back({2'b10, 14'd0, pair_number, 16'd0, 16'd0});
    records_allowed = 1'b1;
    pair_open = 1'b0;
  endtask

  task automatic begin_pair;
    if (pair_open)
      end_pair();
    pair_number = slice_pairs;
    slice_pairs++;
    learning = learn_request || (learning && !completed);
    if (learning)
      learn_request = 1'b0;
    else
      records_modelled = 1'b0;
    completed = 1'b0;
    pair_open = 1'b1;
    frame_seen = 1'b1;
    active = written;
  endtask

  task automatic model_packet(input logic [47:0] data);
    int address;
    address = int'(data[39:32]);
    if (data[47:44] == WRITE && address < SETTINGS) begin
      written[address] = data[31:0] & setting_mask(address);
    end else if (data[47:44] == READ) begin
      readbacks.push_back({2'b01, 22'd0, data[39:32], register_value(address)});
      records_allowed = 1'b1;
    end
  endtask

  task automatic model_pixel(input beat_t beat, output tag_t tag);
    bit in_window;
    int a;
    int b;
    int sum;
    int ratio;
    int range;
    int entry;
    int difference;

    tag = '0;
    tag.valid = 1'b1;
    tag.frame_start = beat.frame_start;
    tag.line_start = beat.line_start;

    if (beat.frame_start) begin
      begin_pair();
      row = 0;
      column_pair = 0;
    end else if (beat.line_start) begin
      row++;
      column_pair = 0;
    end else begin
      column_pair++;
    end
    in_window = frame_seen && row <= LAST_ROW && column_pair < ROW_BEATS;

    for (int lane = 0; lane < 2; lane++) begin
      a = int'(beat.data[24 * lane +: 12]) - int'(active[AMBIENT0]);
      b = int'(beat.data[24 * lane + 12 +: 12]) - int'(active[AMBIENT1]);
      if (a < 0)
        a = 0;
      if (b < 0)
        b = 0;
      sum = a + b;

      if (sum != 0) begin
        ratio = 1024 * b / sum;
        if (ratio > 1023)
          ratio = 1023;
        range = int'(active[BAND_START]) + ratio * int'(active[BAND_WIDTH]) / 1024;
        if (range > 65535)
          range = 65535;
        tag.ranged[lane] = 1'b1;
        tag.range[16 * lane +: 16] = 16'(range);
      end

      if (in_window) begin
        entry = 2 * (ROW_BEATS * row + column_pair) + lane;
        if (learning) begin
          mean[entry] = 8 * sum;
          deviation[entry] = int'(active[INITIAL_DEVIATION]);
        end else begin
          difference = 8 * sum - mean[entry];
          if (sum != 0 && 16 * (difference - int'(active[OFFSET])) > int'(active[SCALE]) * deviation[entry]) begin
            tag.detect[lane] = 1'b1;
            records_allowed = 1'b1;
          end
          mean[entry] += difference >>> active[MEAN_SHIFT];
          deviation[entry] += ((difference < 0 ? -difference : difference) - deviation[entry])
                              >>> active[DEVIATION_SHIFT];
        end
      end
    end

    if (in_window && row == LAST_ROW && column_pair == ROW_BEATS - 1 && pair_open) begin
      completed = learning;
      end_pair();
    end
  endtask

  task automatic reset_model;
    logic [2:0] flight;

    for (int depth = 0; depth < DEPTHS; depth++) begin
      if (edge_count - depth >= 1) begin
        flight = in_flight[(edge_count - depth) % 16];
        if (flight[0])
          line_depths[depth] = 1'b1;
        if (flight[1])
          frame_depths[depth] = 1'b1;
        if (flight[2])
          packet_depths[depth] = 1'b1;
      end
    end

    for (int i = 0; i < 16; i++) begin
      expected_tags[i] = '0;
      in_flight[i] = '0;
    end
    readbacks.delete();
    summaries.delete();
    for (int address = 0; address < SETTINGS; address++)
      written[address] = setting_reset(address);
    active = written;
    learn_request = 1'b1;
    learning = 1'b0;
    completed = 1'b0;
    pair_open = 1'b0;
    frame_seen = 1'b0;
    row = 0;
    column_pair = 0;
    slice_pairs = '0;
    records_allowed = 1'b0;
    records_modelled = 1'b1;
    checking = 1'b1;
  endtask

  // drive one beat at a falling edge
  task automatic apply(input beat_t beat);
    tag_t tag;
    logic [2:0] flight;

    if (rst_n === 1'b1 && !reset_level) begin
      resets++;
      if (det_valid === 1'b1)
        resets_with_record++;
      fall_edge = edge_count + 1;
      reset_model();
    end else if (rst_n === 1'b0 && reset_level) begin
      rise_edge = edge_count + 1;
    end

    rst_n = reset_level;
    case (ready_mode)
      HOLD_READY: det_ready = 1'b0;
      FREE_READY: det_ready = 1'b1;
      default: det_ready = 1'(below(2));
    endcase
    pix_valid = beat.valid;
    pix_config = beat.packet;
    pix_frame_start = beat.frame_start;
    pix_line_start = beat.line_start;
    pix_data = beat.data;

    if (!reset_level)
      edges_high = 0;
    else if (edges_high < FIRST_ACCEPTED)
      edges_high++;

    tag = '0;
    flight = '0;
    if (reset_level && edges_high >= FIRST_ACCEPTED && beat.valid) begin
      if (beat.packet) begin
        model_packet(beat.data);
        flight = 3'b100;
      end else begin
        model_pixel(beat, tag);
        flight = {1'b0, beat.frame_start, beat.line_start};
      end
    end
    expected_tags[(edge_count + 1) % 16] = tag;
    in_flight[(edge_count + 1) % 16] = flight;
  endtask

  // checks
  function automatic bit outputs_clear();
    return {tag_valid, tag_frame_start, tag_line_start, tag_ranged, tag_detect, tag_label, tag_range,
            det_valid} === '0;
  endfunction

  function automatic string outputs_text();
    return $sformatf("tag_valid %b frame %b line %b ranged %b detect %b label %h range %h det_valid %b",
                     tag_valid, tag_frame_start, tag_line_start, tag_ranged, tag_detect, tag_label, tag_range,
                     det_valid);
  endfunction

  // summaries and centroids are only checked while no slice pair has detected since the reset
  task automatic take_record;
    logic [63:0] expected;

    records_checked++;
    case (det_data[63:62])
      2'b01: begin
        if (readbacks.size() == 0) begin
          mismatch($sformatf("read-back record %h with no read outstanding", det_data));
        end else begin
          expected = readbacks.pop_front();
          if (det_data !== expected)
            mismatch($sformatf("read-back record %h, expected %h", det_data, expected));
        end
      end
      2'b10: begin
        if (records_modelled && summaries.size() == 0) begin
          mismatch($sformatf("summary record %h with no slice pair ended", det_data));
        end else if (records_modelled) begin
          expected = summaries.pop_front();
          if (det_data !== expected)
            mismatch($sformatf("summary record %h, expected %h", det_data, expected));
        end
      end
      2'b00: begin
        if (records_modelled)
          mismatch($sformatf("centroid record %h, but no slice pair has detected since the reset", det_data));
      end
      default: mismatch($sformatf("record %h of no known kind", det_data));
    endcase
  endtask

  task automatic check_before_edge;
    if (!checking)
      return;

    if (rst_n === 1'b0 && !outputs_clear())
      mismatch({"outputs not cleared with rst_n low: ", outputs_text()});
    if (!records_allowed && det_valid !== 1'b0)
      mismatch("det_valid with no record source since the reset");

    if (offer_held && rst_n === 1'b1 && (det_valid !== 1'b1 || det_data !== held_record))
      mismatch($sformatf("record %h not held under det_ready low: det_valid %b, det_data %h", held_record,
                         det_valid, det_data));
    if (det_valid === 1'b1 && det_ready === 1'b1)
      take_record();
    offer_held = det_valid === 1'b1 && det_ready === 1'b0;
    held_record = det_data;
  endtask

  task automatic check_outputs;
    tag_t expected;
    logic [3:0] label;
    string beat_note;

    if (!checking)
      return;

    expected = edge_count > LATENCY ? expected_tags[(edge_count - LATENCY) % 16] : '0;
    beat_note = $sformatf(" (beat captured at edge %0d)", edge_count - LATENCY);

    if (rst_n === 1'b0 && !outputs_clear())
      mismatch({"outputs not held clear with rst_n low: ", outputs_text()});

    if (tag_valid !== expected.valid)
      mismatch($sformatf("tag_valid %b, expected %b%s", tag_valid, expected.valid, beat_note));
    if ({tag_frame_start, tag_line_start} !== {expected.frame_start, expected.line_start})
      mismatch($sformatf("tag frame and line start %b%b, expected %b%b%s", tag_frame_start, tag_line_start,
                         expected.frame_start, expected.line_start, beat_note));
    if (tag_ranged !== expected.ranged)
      mismatch($sformatf("tag_ranged %b, expected %b%s", tag_ranged, expected.ranged, beat_note));
    if (tag_range !== expected.range)
      mismatch($sformatf("tag_range %h, expected %h%s", tag_range, expected.range, beat_note));
    if (tag_detect !== expected.detect)
      mismatch($sformatf("tag_detect %b, expected %b%s", tag_detect, expected.detect, beat_note));

    for (int lane = 0; lane < 2; lane++) begin
      label = tag_label[4 * lane +: 4];
      if (expected.detect[lane] ? (label === 4'd0 || (label > 4'd12 && label !== 4'd15)) : label !== 4'd0)
        mismatch($sformatf("lane %0d label %h with detect expected %b%s", lane, label, expected.detect[lane],
                           beat_note));
    end

    if (!records_allowed && det_valid !== 1'b0)
      mismatch("det_valid with no record source since the reset");

    if (expected.valid)
      beats_checked++;
  endtask

  task automatic step(input beat_t beat);
    apply(beat);
    #(period_ns / 4.0);
    check_before_edge();
    stop_if_enough();

    @(posedge clk);
    edge_count++;
    #(period_ns / 4.0);
    check_outputs();
    stop_if_enough();
    @(negedge clk);
  endtask

  // beats
  function automatic logic [11:0] random_tap();
    case (below(5))
      0: return '0;
      1: return 12'(below(64));
      2: return 12'(4095 - below(64));
      default: return 12'(next_random());
    endcase
  endfunction

  function automatic logic [47:0] pixel_data();
    logic [47:0] data;
    int index;
    int tap;

    for (int lane = 0; lane < 2; lane++) begin
      for (int side = 0; side < 2; side++) begin
        index = 4 * (ROW_BEATS * gen_row + gen_column) + 2 * lane + side;
        if (data_mode == LEARN_DATA && gen_row <= LAST_ROW && gen_column < ROW_BEATS) begin
          tap = below(3000);
          base_taps[index] = 12'(tap);
        end else if (data_mode == DETECT_DATA && gen_row <= LAST_ROW && gen_column < ROW_BEATS) begin
          tap = int'(base_taps[index]);
          if (side == 0 && below(10) < 3)
            tap += 60 + below(340);
          else
            tap += below(81) - 40;
          if (tap < 0)
            tap = 0;
        end else begin
          tap = int'(random_tap());
        end
        data[24 * lane + 12 * side +: 12] = 12'(tap);
      end
    end
    return data;
  endfunction

  function automatic beat_t idle_beat();
    beat_t beat;
    beat.valid = 1'b0;
    beat.packet = 1'(below(2));
    beat.frame_start = 1'(below(2));
    beat.line_start = 1'(below(2));
    beat.data = {16'(next_random()), 32'(next_random())};
    return beat;
  endfunction

  function automatic beat_t pixel_beat(input logic frame_start, input logic line_start);
    beat_t beat;
    beat.valid = 1'b1;
    beat.packet = 1'b0;
    beat.frame_start = frame_start;
    beat.line_start = line_start;
    beat.data = pixel_data();
    return beat;
  endfunction

  // markers of a packet are ignored, so they are random
  function automatic beat_t packet_beat(input logic [3:0] command, input int address, input logic [31:0] value);
    beat_t beat;
    beat.valid = 1'b1;
    beat.packet = 1'b1;
    beat.frame_start = 1'(below(2));
    beat.line_start = 1'(below(2));
    beat.data = {command, 4'(next_random()), 8'(address), value};
    return beat;
  endfunction

  function automatic int read_address();
    int pick;
    pick = below(16);
    if (pick < SETTINGS)
      return pick;
    case (pick)
      9, 10: return SLICE_PAIRS;
      11: return BANK_CONFLICTS;
      12: return READBACK_OVERFLOWS;
      13: return records_modelled ? CLUSTERS_SENT : SLICE_PAIRS;
      14: return records_modelled ? CLUSTERS_DROPPED : SLICE_PAIRS;
      default: return below(2) != 0 ? 'h0a + below(6) : 'h17 + below(233);
    endcase
  endfunction

  function automatic logic [3:0] ignored_command();
    int command;
    command = below(14);
    return 4'(command == 0 ? 0 : command + 2);
  endfunction

  // traffic
  task automatic next_pixel;
    logic line_start;
    line_start = gen_column >= ROW_BEATS;
    if (line_start) begin
      gen_row++;
      gen_column = 0;
    end
    step(pixel_beat(1'b0, line_start));
    gen_column++;
  endtask

  task automatic traffic_cycle;
    if (below(100) < idle_chance)
      step(idle_beat());
    else
      next_pixel();
  endtask

  task automatic start_frame;
    gen_row = 0;
    gen_column = 0;
    step(pixel_beat(1'b1, 1'(below(2))));
    gen_column = 1;
  endtask

  task automatic finish_row;
    while (gen_column < ROW_BEATS)
      traffic_cycle();
  endtask

  task automatic send_row;
    finish_row();
    next_pixel();
    finish_row();
  endtask

  // reads are held back while the read-back queue could be full, so none is dropped
  task automatic read_register;
    if (readbacks.size() < READBACK_ROOM)
      step(packet_beat(READ, read_address(), next_random()));
    else
      step(idle_beat());
  endtask

  task automatic write_register(input int address, input logic [31:0] value);
    step(packet_beat(WRITE, address, value));
  endtask

  task automatic random_beat;
    case (below(10))
      0, 1, 2: step(idle_beat());
      3, 4, 5, 6: step(pixel_beat(1'(below(6) == 0), 1'(below(3) == 0)));
      7: write_register(below(4) == 0 ? 'h10 + below(7) : below(SETTINGS), next_random());
      8: read_register();
      default: step(packet_beat(ignored_command(), below(256), next_random()));
    endcase
  endtask

  // a complete learning slice pair, then a detecting one
  task automatic prologue;
    ready_mode = RANDOM_READY;
    idle_chance = 3;

    write_register(AMBIENT0, {20'(next_random()), 12'(below(200))});
    write_register(AMBIENT1, {20'(next_random()), 12'(below(200))});
    write_register(BAND_START, next_random());
    write_register(BAND_WIDTH, next_random());
    write_register(INITIAL_DEVIATION, {16'(next_random()), 16'(32 + below(768))});
    read_register();

    data_mode = LEARN_DATA;
    start_frame();
    while (gen_row < LAST_ROW || gen_column < ROW_BEATS)
      traffic_cycle();

    write_register(SCALE, {24'(next_random()), 8'(8 + below(64))});
    write_register(OFFSET, {16'(next_random()), 16'(below(512))});
    write_register(MEAN_SHIFT, 32'(below(8)));
    write_register(DEVIATION_SHIFT, 32'(below(8)));
    read_register();

    data_mode = DETECT_DATA;
    start_frame();
    repeat (1 + below(3))
      send_row();
    idle_chance = 10;
  endtask

  // one reset, depth cycles after an anchor beat was captured
  task automatic sweep(input int anchor, input int depth);
    bit hold;
    bit frame_next;
    int during;
    int after;
    int frame_edge;

    hold = 1'(below(2));
    frame_next = 1'b0;
    ready_mode = below(2) != 0 ? RANDOM_READY : FREE_READY;

    // lead-in
    case (anchor)
      LINE_ANCHOR: begin
        repeat (below(2))
          send_row();
        finish_row();
      end
      FRAME_ANCHOR: begin
        if (below(4) == 0) begin
          repeat (1 + below(ROW_BEATS))
            traffic_cycle();
        end else begin
          repeat (below(2))
            send_row();
          finish_row();
        end
      end
      default: begin
        repeat (1 + below(2 * ROW_BEATS))
          traffic_cycle();
        if (below(3) == 0) begin
          finish_row();
          frame_next = 1'b1;
        end
      end
    endcase

    // records waiting at the fall
    if (hold) begin
      ready_mode = HOLD_READY;
      read_register();
      repeat (below(4))
        step(idle_beat());
    end

    // anchor and depth
    case (anchor)
      LINE_ANCHOR: next_pixel();
      FRAME_ANCHOR: start_frame();
      default: begin
        case (below(3))
          0: if (readbacks.size() < READBACK_ROOM) read_register();
             else write_register(below(SETTINGS), next_random());
          1: write_register(below(SETTINGS), next_random());
          default: step(packet_beat(ignored_command(), below(256), next_random()));
        endcase
      end
    endcase
    for (int cycle = 0; cycle < depth; cycle++) begin
      if (frame_next && cycle == 0)
        start_frame();
      else
        traffic_cycle();
    end

    // reset, four edges low
    data_mode = RANDOM_DATA;
    reset_level = 1'b0;
    during = below(3);
    ready_mode = RANDOM_READY;
    repeat (RESET_EDGES) begin
      case (during)
        0: step(idle_beat());
        1: next_pixel();
        default: random_beat();
      endcase
    end

    // release and a new frame
    reset_level = 1'b1;
    ready_mode = below(2) != 0 ? RANDOM_READY : FREE_READY;
    after = below(3);
    frame_edge = 1 + below(6);
    for (int edge_number = 1; edge_number < frame_edge; edge_number++) begin
      case (after)
        0: step(idle_beat());
        1: next_pixel();
        default: random_beat();
      endcase
    end
    start_frame();

    // read-backs after the release
    repeat (2) begin
      repeat (below(8))
        traffic_cycle();
      read_register();
    end
  endtask

  // clock and watchdog
  initial begin
    if ($value$plusargs("period_ns=%f", period_ns) && period_ns <= 0.0)
      finish_fail("+period_ns must be positive");
    fork
      forever #(period_ns / 2.0) clk = ~clk;
    join_none
    #(WATCHDOG_CYCLES * period_ns);
    finish_fail($sformatf("watchdog, no verdict after %0d cycles", WATCHDOG_CYCLES));
  end

  initial begin
    int seed;

    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    random_state = 32'(seed) * 32'h9e37_79b1 ^ 32'h2545_f491;
    if (random_state == 0)
      random_state = 32'h2545_f491;
    for (int address = 0; address < SETTINGS; address++)
      written[address] = setting_reset(address);
    active = written;

    // power-on reset
    @(negedge clk);
    reset_level = 1'b0;
    repeat (RESET_EDGES)
      step(idle_beat());
    reset_level = 1'b1;
    repeat (FIRST_ACCEPTED + 2)
      step(idle_beat());

    // sweep
    for (int anchor = LINE_ANCHOR; anchor <= PACKET_ANCHOR; anchor++) begin
      for (int depth = 0; depth < DEPTHS; depth++) begin
        if (depth % PROLOGUE_SPACING == 0)
          prologue();
        sweep(anchor, depth);
      end
    end

    // drain
    send_row();
    ready_mode = FREE_READY;
    repeat (LATENCY + 4 * READBACK_ROOM)
      step(idle_beat());
    if (readbacks.size() != 0 || summaries.size() != 0)
      mismatch($sformatf("%0d read-back and %0d summary records never came out", readbacks.size(),
                         summaries.size()));

    for (int depth = 0; depth < DEPTHS; depth++) begin
      if (!line_depths[depth] || !frame_depths[depth] || !packet_depths[depth])
        mismatch($sformatf("no reset fell with a line start, a frame start and a packet all seen at depth %0d",
                           depth));
    end

    $display("%0d resets (%0d with a record offered), %0d beats and %0d records checked", resets,
             resets_with_record, beats_checked, records_checked);
    if (mismatches > 0)
      finish_fail($sformatf("%0d mismatches", mismatches));
    $display("BENCH PASS");
    $finish;
  end

endmodule
