// Unit bench of the front end: lane-0 decode to the smoother stream, against a frame model.
`timescale 1ns / 1ps

module hbe_front_unit_tb;

  parameter int MAX_WIDTH = 2000;

  // Columns that the macros hold: 64 words of 8 at MAX_WIDTH 512, 256 words otherwise.
  localparam int COLUMN_LIMIT = (MAX_WIDTH <= 512) ? 512 : 2048;

  function automatic int abs(int value);
    return (value < 0) ? -value : value;
  endfunction

  // FRAME MODEL
  class frame_t;
    int width;
    int height;
    int index_threshold;
    int luma_threshold;
    int gradient_shift;
    int luma[];
    int index[];
    int confidence[];
    int code[];
    bit flag[];

    function int at(const ref int values[], input int row, input int column);
      return values[row * width + column];
    endfunction

    function bit raw(int row, int column);
      int dl;
      int di;
      int west;
      int north;
      west = (column == 0) ? column : column - 1;
      north = (row == 0) ? row : row - 1;
      dl = abs(at(luma, row, column) - at(luma, row, west)) + abs(at(luma, row, column) - at(luma, north, column));
      di = abs(at(index, row, column) - at(index, row, west)) + abs(at(index, row, column) - at(index, north, column));
      code[row * width + column] = ((dl >> gradient_shift) > 63) ? 63 : (dl >> gradient_shift);
      return di >= index_threshold && dl < luma_threshold;
    endfunction

    function void compute();
      bit raw_flags[];
      bit column_flags[];
      raw_flags = new[width * height];
      column_flags = new[width * height];
      code = new[width * height];
      flag = new[width * height];
      for (int r = 0; r < height; r++) begin
        for (int c = 0; c < width; c++) begin
          raw_flags[r * width + c] = raw(r, c);
        end
      end
      for (int r = 0; r < height; r++) begin
        for (int c = 0; c < width; c++) begin
          column_flags[r * width + c] = 0;
          for (int k = c - 2; k <= c + 2; k++) begin
            if (k >= 0 && k < width && raw_flags[r * width + k]) column_flags[r * width + c] = 1;
          end
        end
      end
      for (int r = 0; r < height; r++) begin
        for (int c = 0; c < width; c++) begin
          flag[r * width + c] = 0;
          for (int k = r - 2; k <= r + 2; k++) begin
            if (k >= 0 && k < height && column_flags[k * width + c]) flag[r * width + c] = 1;
          end
        end
      end
    endfunction
  endclass

  // DESIGN
  logic         clk = 0;
  logic         rst_n = 0;
  logic [127:0] lane_in_data = '0;
  logic [3:0]   lane_in_valid = '0;
  logic         result_last = 0;

  logic [127:0] lane_out_data;
  logic [3:0]   lane_out_valid;
  logic         lane0_valid;
  logic [31:0]  lane0_word;
  logic         lane0_next_valid;
  logic [31:0]  lane0_next_word;
  logic         config_write;
  logic [6:0]   config_address;
  logic [15:0]  config_data;
  logic         config_apply;
  logic         error_event;
  logic [10:0]  width;
  logic [12:0]  height;
  logic [8:0]   index_threshold;
  logic [10:0]  luma_threshold;
  logic [2:0]   gradient_shift;
  logic [9:0]   override_coefficient;
  logic [639:0] coefficients;
  logic         error;
  logic         step;
  logic         pixel_valid;
  logic [9:0]   pixel_luma;
  logic [7:0]   pixel_index;
  logic [7:0]   pixel_confidence;
  logic [10:0]  pixel_column;
  logic         pixel_first_column;
  logic         pixel_first_row;
  logic         pixel_last_column;
  logic [3:0]   pixel_row_number;
  logic         fetch_valid;
  logic [10:0]  fetch_column;
  logic         fetch_first_row;
  logic [3:0]   fetch_row_number;
  logic         stream_valid;
  logic [10:0]  stream_column;
  logic [3:0]   stream_row_number;
  logic         stream_first_row;
  logic         stream_second_row;
  logic         stream_last_row;
  logic         stream_next_to_last_row;
  logic         stream_last_column;
  logic         stream_ahead_valid;
  logic [10:0]  stream_ahead_column;
  logic [3:0]   stream_ahead_row_number;
  logic [9:0]   above_luma;
  logic [7:0]   above_index;
  logic         gradient_valid;
  logic [9:0]   gradient_luma;
  logic [7:0]   gradient_index;
  logic [7:0]   gradient_confidence;
  logic [10:0]  luma_gradient;
  logic [8:0]   index_gradient;
  logic [5:0]   gradient_code;
  logic [15:0]  gradient_tag;
  logic [7:0]   stream_index;
  logic [7:0]   stream_confidence;
  logic [5:0]   stream_code;
  logic         s_valid;
  logic [10:0]  s_col;
  logic         s_first_col;
  logic         s_last_col;
  logic         s_first_row;
  logic         s_last_row;
  logic [15:0]  s_w;
  logic [15:0]  s_q;
  logic         s_flag;
  logic [5:0]   s_g;

  hbe_lane_port u_lane_port (.*);

  hbe_config #(.MAX_WIDTH (MAX_WIDTH)) u_config (
    .clk, .rst_n, .write (config_write), .address (config_address), .data (config_data),
    .apply (config_apply), .error_event, .width, .height, .index_threshold, .luma_threshold,
    .gradient_shift, .override_coefficient, .coefficients, .error
  );

  hbe_sequencer u_sequencer (.*);

  hbe_gradient #(.TAG_BITS (16)) u_gradient (
    .clk, .rst_n, .step, .gradient_shift, .pixel_valid, .pixel_luma, .pixel_index, .pixel_confidence,
    .pixel_first_row, .pixel_first_column,
    .pixel_tag ({pixel_row_number, pixel_last_column, pixel_column}),
    .above_luma, .above_index, .gradient_valid, .gradient_luma, .gradient_index, .gradient_confidence,
    .luma_gradient, .index_gradient, .gradient_code, .gradient_tag
  );

  hbe_row_store #(.MAX_WIDTH (MAX_WIDTH)) u_row_store (
    .clk, .rst_n, .scan_en (1'b0), .test_mode (1'b0), .step, .width,
    .gradient_valid, .gradient_luma, .gradient_index, .gradient_confidence, .gradient_code,
    .gradient_column (gradient_tag[10:0]), .gradient_last_column (gradient_tag[11]),
    .gradient_row_parity (gradient_tag[12]),
    .fetch_valid, .fetch_column, .fetch_first_row, .fetch_row_parity (fetch_row_number[0]),
    .pixel_valid, .pixel_first_row, .above_luma, .above_index,
    .stream_ahead_valid, .stream_ahead_column, .stream_ahead_row_parity (stream_ahead_row_number[0]),
    .stream_valid, .stream_index, .stream_confidence, .stream_code
  );

  hbe_halo_detector #(.MAX_WIDTH (MAX_WIDTH)) u_detector (
    .clk, .rst_n, .scan_en (1'b0), .test_mode (1'b0), .step, .width, .index_threshold, .luma_threshold,
    .gradient_valid, .luma_gradient, .index_gradient,
    .gradient_column (gradient_tag[10:0]), .gradient_last_column (gradient_tag[11]),
    .gradient_field (gradient_tag[13:12]),
    .stream_valid, .stream_column, .stream_field (stream_row_number[1:0]), .stream_first_row,
    .stream_second_row, .stream_last_row, .stream_next_to_last_row, .stream_last_column,
    .stream_ahead_valid, .stream_ahead_column, .stream_index, .stream_confidence, .stream_code,
    .s_valid, .s_col, .s_first_col, .s_last_col, .s_first_row, .s_last_row, .s_w, .s_q, .s_flag, .s_g
  );

  // CLOCK AND COUNTERS
  real    period_ns = 0.888;
  longint cycle = 0;
  int     errors = 0;
  int     checks = 0;
  int     error_events = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0 * 1ns) clk = !clk;
  end

  always @(posedge clk) cycle <= cycle + 1;

  task automatic fail(string text);
    errors++;
    if (errors <= 10) $display("ERROR cycle %0d: %s", cycle, text);
  endtask

  // LANE 0 DRIVER
  longint last_word_cycle = -10;

  task automatic send(logic [31:0] word, int gap);
    while (cycle - last_word_cycle < gap) @(negedge clk);
    lane_in_data[31:0] = word;
    lane_in_valid[0] = 1;
    last_word_cycle = cycle;
    @(negedge clk);
    lane_in_valid[0] = 0;
    lane_in_data[31:0] = $urandom;
  endtask

  task automatic send_back_to_back(logic [31:0] word);
    lane_in_data[31:0] = word;
    lane_in_valid[0] = 1;
    last_word_cycle = cycle;
    @(negedge clk);
    lane_in_valid[0] = 0;
  endtask

  function automatic logic [31:0] config_word(int address, int data);
    return {1'b1, 7'(address), 8'h00, 16'(data)};
  endfunction

  function automatic logic [31:0] pixel_word(bit first, int luma, int index, int confidence);
    return {1'b0, first, 4'($urandom), 10'(luma), 8'(index), 8'(confidence)};
  endfunction

  // FRAMES AND EXPECTED STREAM
  bit edge_spikes = 0;

  function automatic int edge_row(int size);
    case ($urandom_range(0, 4))
      0: return 0;
      1: return 1;
      2: return size - 1;
      3: return size - 2;
      default: return $urandom_range(0, size - 1);
    endcase
  endfunction

  frame_t shadow;
  frame_t expected [$];
  int     frames_in_flight = 0;
  int     frames_started = 0;
  int     frames_streamed = 0;
  int     slot_row = 0;
  int     slot_column = 0;
  int     drain_steps [$];
  int     drain_length = 100;
  longint last_start_cycle = -100;
  longint last_step_cycle = -10;
  int     slots_outside = 0;
  int     flagged_slots = 0;

  task automatic configure(int w, int h, int it, int lt, int shift, int gap);
    send(config_word(64, w), gap);
    send(config_word(65, h), 2 + $urandom_range(0, 2));
    send(config_word(66, it), 2 + $urandom_range(0, 2));
    send(config_word(67, lt), 2 + $urandom_range(0, 2));
    send(config_word(68, shift), 2 + $urandom_range(0, 2));
    shadow.width = w;
    shadow.height = h;
    shadow.index_threshold = it;
    shadow.luma_threshold = lt;
    shadow.gradient_shift = shift;
  endtask

  // Sends one frame. A frame start on an idle block takes the shadow set, else the set of the
  // frame still in flight, which the bench keeps in active.
  frame_t active;

  task automatic send_frame(int max_gap, bit start_error);
    frame_t f;
    int luma_base;
    int outlier;
    int gap;

    // The set is chosen in the cycle the start word goes out, which is when the block
    // decides between idle and in flight.
    gap = 2 + $urandom_range(0, max_gap);
    while (cycle - last_word_cycle < gap) @(negedge clk);
    if (frames_in_flight == 0) begin
      active = new;
      active.width = shadow.width;
      active.height = shadow.height;
      active.index_threshold = shadow.index_threshold;
      active.luma_threshold = shadow.luma_threshold;
      active.gradient_shift = shadow.gradient_shift;
    end

    f = new;
    f.width = active.width;
    f.height = active.height;
    f.index_threshold = active.index_threshold;
    f.luma_threshold = active.luma_threshold;
    f.gradient_shift = active.gradient_shift;
    f.luma = new[f.width * f.height];
    f.index = new[f.width * f.height];
    f.confidence = new[f.width * f.height];
    luma_base = $urandom_range(0, 900);
    outlier = ($urandom_range(0, 2) == 0) ? 8 : ($urandom_range(0, 1) == 0) ? 60 : 300;
    for (int r = 0; r < f.height; r++) begin
      for (int c = 0; c < f.width; c++) begin
        f.luma[r * f.width + c] = (($urandom_range(0, 7) == 0) ? $urandom_range(0, 1023) : luma_base + $urandom_range(0, 40)) % 1024;
        f.index[r * f.width + c] = ($urandom_range(1, outlier) == 1) ? $urandom_range(0, 255) : 100 + $urandom_range(0, 10);
        f.confidence[r * f.width + c] = $urandom_range(0, 255);
      end
    end

    // Isolated flags at the frame edges: a flat frame with a few index spikes on the first,
    // second, last and next-to-last rows and columns, so that any window tap or row field
    // that reaches past an edge shows as an extra flag.
    if (edge_spikes) begin
      for (int p = 0; p < f.width * f.height; p++) begin
        f.luma[p] = luma_base;
        f.index[p] = 100;
      end
      for (int k = 0; k < 3; k++) begin
        int row;
        int column;
        row = edge_row(f.height);
        column = edge_row(f.width);
        f.index[row * f.width + column] = 200;
      end
    end
    f.compute();
    expected.push_back(f);
    frames_in_flight++;
    frames_started++;

    for (int p = 0; p < f.width * f.height; p++) begin
      bit first;
      first = (p == 0) || (start_error && p == f.width + 3);
      if (p == 0) last_start_cycle = cycle;
      send(pixel_word(first, f.luma[p], f.index[p], f.confidence[p]), (p == 0) ? 0 : 2 + $urandom_range(0, max_gap));
    end
  endtask

  // The smoother is stood in for by a fixed drain: the frame's last result leaves a set
  // number of steps after its last stream slot.
  always @(posedge clk) begin
    result_last <= 0;
    if (rst_n && step) begin
      if (cycle - last_step_cycle < 2) fail("steps closer than two cycles");
      last_step_cycle = cycle;
      foreach (drain_steps[i]) drain_steps[i]--;
      if (drain_steps.size() > 0 && drain_steps[0] <= 0 && cycle - last_start_cycle > 9) begin
        void'(drain_steps.pop_front());
        result_last <= 1;
        frames_in_flight--;
      end
    end
  end

  always @(posedge clk) begin
    if (rst_n && error_event) error_events++;
  end

  // STREAM CHECK
  // In a four-state run an unknown control after reset is an error of its own.
  always @(posedge clk) begin
    if (rst_n && $isunknown({step, s_valid})) fail("step or s_valid unknown");
    if (rst_n && step && s_valid) begin
      frame_t f;
      int p;
      checks++;
      if (expected.size() == 0) begin
        slots_outside++;
        fail("stream slot with no frame");
      end else begin
        f = expected[0];
        p = slot_row * f.width + slot_column;
        if (s_col !== 11'(slot_column)) fail($sformatf("column %0d, expected %0d (row %0d)", s_col, slot_column, slot_row));
        if (s_first_col !== (slot_column == 0)) fail("s_first_col");
        if (s_last_col !== (slot_column == f.width - 1)) fail("s_last_col");
        if (s_first_row !== (slot_row == 0)) fail("s_first_row");
        if (s_last_row !== (slot_row == f.height - 1)) fail("s_last_row");
        if (s_w !== 16'(f.index[p] * f.confidence[p])) fail($sformatf("s_w at (%0d, %0d)", slot_row, slot_column));
        if (s_q !== 16'(f.confidence[p] << 8)) fail("s_q");
        if (s_g !== 6'(f.code[p])) fail($sformatf("s_g %0d, expected %0d at (%0d, %0d)", s_g, f.code[p], slot_row, slot_column));
        if (s_flag) flagged_slots++;
        if (s_flag !== f.flag[p]) fail($sformatf("s_flag %0d, expected %0d at (%0d, %0d)", s_flag, f.flag[p], slot_row, slot_column));
        slot_column++;
        if (slot_column == f.width) begin
          slot_column = 0;
          slot_row++;
        end
        if (slot_row == f.height) begin
          slot_row = 0;
          void'(expected.pop_front());
          frames_streamed++;
          drain_steps.push_back(drain_length);
        end
      end
    end else if (rst_n && step && !s_valid && (slot_row !== 0 || slot_column !== 0)) begin
      fail("gap inside a frame's stream");
    end
  end

  // MACRO ADDRESSES
  // A column past the macros would wrap onto word 0 of a narrower address, so every column
  // written to the row store and to the flags is checked, and the flag macro's two top address
  // bits must stay low with 64-word rows.
  always @(posedge clk) begin
    if (rst_n && u_row_store.word_done && u_row_store.gradient_column >= COLUMN_LIMIT)
      fail($sformatf("row store word of column %0d, past the macro", u_row_store.gradient_column));
    if (rst_n && u_detector.merge_word_done && u_detector.column_column >= COLUMN_LIMIT)
      fail($sformatf("flag word of column %0d, past the macro", u_detector.column_column));
    if (rst_n && MAX_WIDTH <= 512 && u_detector.u_flags.u_macro.ce_in && u_detector.u_flags.u_macro.addr_in[7:6] != 2'b00)
      fail($sformatf("flag macro address %0d with 64-word rows", u_detector.u_flags.u_macro.addr_in));
  end

  // SEQUENCE
  string test_name = "frames";

  task automatic wait_idle();
    int guard;
    guard = 0;
    while ((frames_in_flight != 0 || expected.size() != 0) && guard < 400000) begin
      @(negedge clk);
      guard++;
    end
    if (guard >= 400000) fail("drain did not finish");
  endtask

  int over_widths [] = '{MAX_WIDTH + 1, (MAX_WIDTH < 2000) ? 2000 : 2047, 65535};
  int limit_widths [] = '{MAX_WIDTH, MAX_WIDTH - 1, MAX_WIDTH - 8, MAX_WIDTH - 31, MAX_WIDTH - 32, 16};

  initial begin
    shadow = new;
    shadow.width = MAX_WIDTH;
    shadow.height = 8191;
    void'($value$plusargs("test=%s", test_name));
    repeat (8) @(negedge clk);
    rst_n = 1;
    case (test_name)
      "frames": begin
        configure(16, 8, 40, 60, 3, 2);
        send_frame(0, 0);
        send_frame(0, 0);
        wait_idle();
        configure(17, 9, 30, 90, 1, 2);
        send_frame(2, 0);
        drain_length = 60;
        repeat (40) @(negedge clk);
        send_frame(0, 0);
        wait_idle();
        configure(21, 10, 20, 200, 0, 2);
        send_frame(1, 0);
        send_frame(0, 0);
        wait_idle();
        configure(16, 12, 30, 100, 2, 2);
        send_frame(0, 0);
        send_frame(0, 0);
        wait_idle();
        configure(18, 13, 30, 100, 2, 2);
        send_frame(0, 0);
        send_frame(0, 0);
        wait_idle();
        configure(24, 9, 30, 100, 2, 2);
        drain_length = 120;
        send_frame(0, 0);
        configure(40, 8, 10, 300, 4, 2);
        send_frame(0, 0);
        wait_idle();
        send_frame(1, 0);
        wait_idle();
        configure(33, 8, 25, 120, 5, 2);
        drain_length = 200;
        send_frame(3, 0);
        repeat (150) @(negedge clk);
        send_frame(0, 0);
        wait_idle();
      end
      "wide": begin
        configure(MAX_WIDTH, 8, 30, 100, 2, 2);
        drain_length = 5000;
        send_frame(0, 0);
        repeat (1408) @(negedge clk);
        send_frame(0, 0);
        wait_idle();
        configure(MAX_WIDTH - 7, 8, 30, 100, 3, 2);
        drain_length = 3000;
        send_frame(0, 0);
        repeat (200) @(negedge clk);
        send_frame(0, 0);
        wait_idle();
      end
      "limit": begin
        // WIDTH above the range is clamped and raises the error, then the top of the range
        configure(MAX_WIDTH, 8, 30, 100, 2, 2);
        foreach (over_widths[i]) begin
          wait_idle();
          send(config_word(64, over_widths[i]), 2);
          repeat (8) @(negedge clk);
          if (!error) fail($sformatf("WIDTH %0d raised no error", over_widths[i]));
          if (u_config.shadow_width != MAX_WIDTH) fail($sformatf("WIDTH %0d kept as %0d", over_widths[i], u_config.shadow_width));
          send(config_word(70, 0), 2);
          shadow.width = MAX_WIDTH;
          drain_length = 2 * MAX_WIDTH;
          send_frame(0, 0);
        end
        foreach (limit_widths[i]) begin
          wait_idle();
          configure(limit_widths[i], 8, 30, 100, i % 6, 2);
          drain_length = limit_widths[i] + 16;
          send_frame(0, 0);
          send_frame(1, 0);
        end
        wait_idle();
        if (width != 16) fail($sformatf("active WIDTH %0d, expected 16", width));
      end
      "errors": begin
        configure(24, 8, 30, 100, 2, 2);
        send(pixel_word(0, 1, 2, 3), 2);
        send_frame(0, 1);
        send_back_to_back(config_word(64, 40));
        wait_idle();
        if (error_events != 3) fail($sformatf("%0d error events, expected 3", error_events));
        send_frame(0, 0);
        wait_idle();
      end
      "reset": begin
        configure(20, 8, 30, 100, 2, 2);
        fork
          send_frame(0, 0);
          begin
            repeat (150) @(negedge clk);
            rst_n = 0;
          end
        join_any
        disable fork;
        lane_in_valid[0] = 0;
        repeat (8) @(negedge clk);
        expected.delete();
        drain_steps.delete();
        frames_in_flight = 0;
        frames_started = 0;
        frames_streamed = 0;
        slot_row = 0;
        slot_column = 0;
        shadow.width = MAX_WIDTH;
        shadow.height = 8191;
        shadow.index_threshold = 64;
        shadow.luma_threshold = 32;
        shadow.gradient_shift = 3;
        rst_n = 1;
        last_word_cycle = -10;
        configure(18, 8, 30, 100, 1, 0);
        send_frame(0, 0);
        send_frame(1, 0);
        wait_idle();
      end
      "random": begin
        // Frames of random size start idle, back to back or at a random point of the
        // previous frame's drain, with configuration written at random times.
        configure(16, 8, 30, 100, 2, 2);
        for (int n = 0; n < 24; n++) begin
          int choice;
          choice = $urandom_range(0, 3);
          if (choice == 0) begin
            wait_idle();
            configure($urandom_range(16, 70), $urandom_range(8, 14), $urandom_range(0, 120),
                      $urandom_range(0, 400), $urandom_range(0, 5), 2 + $urandom_range(0, 20));
          end else if (choice == 1) begin
            configure($urandom_range(16, 70), $urandom_range(8, 14), $urandom_range(0, 120),
                      $urandom_range(0, 400), $urandom_range(0, 5), 2);
          end else if (choice == 2) begin
            repeat ($urandom_range(0, 400)) @(negedge clk);
          end
          // Within the drain of a real smoother, so that a frame leaves before the next but one starts.
          drain_length = $urandom_range(16, 64);
          send_frame($urandom_range(0, 3), 0);
        end
        wait_idle();
      end
      "edges": begin
        edge_spikes = 1;
        for (int n = 0; n < 30; n++) begin
          if (n % 6 == 0) begin
            wait_idle();
            configure((n % 12 == 0) ? 16 : 17 + n, 8 + n % 7, 50, 2047, n % 6, 2);
          end
          drain_length = $urandom_range(16, 64);
          send_frame(0, 0);
        end
        wait_idle();
      end
      default: fail({"unknown test ", test_name});
    endcase
    repeat (20) @(negedge clk);
    if (frames_started != frames_streamed) fail($sformatf("%0d frames started, %0d streamed", frames_started, frames_streamed));
    $display("slots %0d flagged %0d errors %0d", checks, flagged_slots, errors);
    if (errors == 0 && checks > 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

  initial begin
    #(5ms);
    $display("watchdog");
    $display("BENCH FAIL");
    $finish;
  end

endmodule

// The front end at MAX_WIDTH 512, with 64-word row-store macros.
module hbe_front_w512_unit_tb;
  hbe_front_unit_tb #(
    .MAX_WIDTH (512)
  ) bench ();
endmodule

module fakeram7_256x256 (
  output logic [255:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [255:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);
  logic [255:0] memory [256];
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) memory[addr_in] <= wd_in;
      rd_out <= memory[addr_in];
    end else begin
      rd_out <= 'x;
    end
  end
endmodule

module fakeram7_256x32 (
  output logic [31:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [31:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);
  logic [31:0] memory [256];
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) memory[addr_in] <= wd_in;
      rd_out <= memory[addr_in];
    end else begin
      rd_out <= 'x;
    end
  end
endmodule

module ICGx1_ASAP7_75t_R (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);
  logic open;
  always_latch if (!CLK) open = ENA | SE;
  assign GCLK = CLK & open;
endmodule

module ICGx8DC_ASAP7_75t_SL (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);
  logic open;
  always_latch if (!CLK) open = ENA | SE;
  assign GCLK = CLK & open;
endmodule
