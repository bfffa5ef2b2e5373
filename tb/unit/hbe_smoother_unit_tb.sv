// Unit bench of the smoother against a behavioural model of the three passes.
`timescale 1ns / 1ps

module hbe_smoother_unit_tb;

  parameter int ITERATIONS = 2;
  parameter int MAX_WIDTH = 2000;

  // A row's slots must stay inside the macros: 64 words of 8 columns in u_vertical and 16 words
  // of 32 codes in a field of u_row_codes with 64-word macros, 2048 slots otherwise.
  localparam bit NARROW = MAX_WIDTH <= 512;
  localparam int SLOT_LIMIT = NARROW ? 512 : 2048;

  // CLOCK AND DUT
  logic clk = 1'b0;
  always #0.444 clk = ~clk;

  logic         rst_n;
  logic         step;
  logic [10:0]  width;
  logic [639:0] coefficients;
  logic [9:0]   override_coefficient;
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
  logic         o_valid;
  logic [10:0]  o_col;
  logic [15:0]  o_w;
  logic [15:0]  o_q;
  logic         o_flag;
  logic         o_first;
  logic         o_last;

  hbe_smoother #(
    .ITERATIONS (ITERATIONS),
    .MAX_WIDTH  (MAX_WIDTH)
  ) dut (
    .clk                  (clk),
    .rst_n                (rst_n),
    .sram_rst_n           (rst_n),
    .scan_en              (1'b0),
    .test_mode            (1'b0),
    .step                 (step),
    .width                (width),
    .coefficients         (coefficients),
    .override_coefficient (override_coefficient),
    .s_valid              (s_valid),
    .s_col                (s_col),
    .s_first_col          (s_first_col),
    .s_last_col           (s_last_col),
    .s_first_row          (s_first_row),
    .s_last_row           (s_last_row),
    .s_w                  (s_w),
    .s_q                  (s_q),
    .s_flag               (s_flag),
    .s_g                  (s_g),
    .o_valid              (o_valid),
    .o_col                (o_col),
    .o_w                  (o_w),
    .o_q                  (o_q),
    .o_flag               (o_flag),
    .o_first              (o_first),
    .o_last               (o_last)
  );

  // REFERENCE MODEL
  typedef struct packed {
    logic [10:0] col;
    logic [15:0] w;
    logic [15:0] q;
    logic        flag;
    logic        first;
    logic        last;
  } result_t;

  result_t expected [$];
  int      errors = 0;
  int      result_errors = 0;
  int      checked = 0;

  int unsigned table_value [64];
  int unsigned override_value;

  function automatic int blend(int x, int p, int a);
    int product = a * (p - x);
    return x + ((product + 512) >>> 10);
  endfunction

  function automatic int link(int code);
    return (code & 64) != 0 ? int'(override_value) : int'(table_value[code & 63]);
  endfunction

  // Fills the expected results of one frame from its input planes.
  task automatic model_frame(input int frame_width, input int frame_height,
                             ref int w_plane [][], ref int q_plane [][], ref int code_plane [][]);
    int w_now [][];
    int q_now [][];
    int h1_w [];
    int h1_q [];
    int h2_w [];
    int h2_q [];
    int state_w [];
    int state_q [];
    result_t result;
    w_now = new[frame_height];
    q_now = new[frame_height];
    for (int r = 0; r < frame_height; r++) begin
      w_now[r] = w_plane[r];
      q_now[r] = q_plane[r];
    end
    h1_w = new[frame_width];
    h1_q = new[frame_width];
    h2_w = new[frame_width];
    h2_q = new[frame_width];
    state_w = new[frame_width];
    state_q = new[frame_width];
    for (int k = 1; k <= ITERATIONS; k++) begin
      bit first_east = (k % 2) == 1;
      for (int r = 0; r < frame_height; r++) begin
        // first pass
        if (first_east) begin
          for (int c = 0; c < frame_width; c++) begin
            h1_w[c] = (c == 0) ? w_now[r][c] : blend(w_now[r][c], h1_w[c-1], link(code_plane[r][c]));
            h1_q[c] = (c == 0) ? q_now[r][c] : blend(q_now[r][c], h1_q[c-1], link(code_plane[r][c]));
          end
          for (int c = frame_width - 1; c >= 0; c--) begin
            h2_w[c] = (c == frame_width - 1) ? h1_w[c] : blend(h1_w[c], h2_w[c+1], link(code_plane[r][c+1]));
            h2_q[c] = (c == frame_width - 1) ? h1_q[c] : blend(h1_q[c], h2_q[c+1], link(code_plane[r][c+1]));
          end
        end else begin
          for (int c = frame_width - 1; c >= 0; c--) begin
            h1_w[c] = (c == frame_width - 1) ? w_now[r][c] : blend(w_now[r][c], h1_w[c+1], link(code_plane[r][c+1]));
            h1_q[c] = (c == frame_width - 1) ? q_now[r][c] : blend(q_now[r][c], h1_q[c+1], link(code_plane[r][c+1]));
          end
          for (int c = 0; c < frame_width; c++) begin
            h2_w[c] = (c == 0) ? h1_w[c] : blend(h1_w[c], h2_w[c-1], link(code_plane[r][c]));
            h2_q[c] = (c == 0) ? h1_q[c] : blend(h1_q[c], h2_q[c-1], link(code_plane[r][c]));
          end
        end
        // vertical pass
        for (int c = 0; c < frame_width; c++) begin
          state_w[c] = (r == 0) ? h2_w[c] : blend(h2_w[c], state_w[c], link(code_plane[r][c]));
          state_q[c] = (r == 0) ? h2_q[c] : blend(h2_q[c], state_q[c], link(code_plane[r][c]));
          w_now[r][c] = state_w[c];
          q_now[r][c] = state_q[c];
        end
      end
    end
    for (int r = 0; r < frame_height; r++) begin
      for (int i = 0; i < frame_width; i++) begin
        int c = (ITERATIONS % 2 == 0) ? i : frame_width - 1 - i;
        result.col = 11'(c);
        result.w = 16'(w_now[r][c]);
        result.q = 16'(q_now[r][c]);
        result.flag = (code_plane[r][c] & 64) != 0;
        result.first = r == 0 && i == 0;
        result.last = r == frame_height - 1 && i == frame_width - 1;
        expected.push_back(result);
      end
    end
  endtask

  // RESULT CHECK
  int last_result_cycle = -10;
  int cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n && $isunknown(o_valid)) begin
      $display("ERROR cycle %0d: o_valid unknown after reset", cycle);
      errors++;
    end
    if (rst_n && o_valid) begin
      result_t got;
      result_t want;
      got = {o_col, o_w, o_q, o_flag, o_first, o_last};
      if (cycle - last_result_cycle < 2) begin
        $display("ERROR cycle %0d: results one cycle apart", cycle);
        errors++;
      end
      last_result_cycle <= cycle;
      if (expected.size() == 0) begin
        $display("ERROR cycle %0d: unexpected result col %0d", cycle, o_col);
        errors++;
      end else begin
        want = expected.pop_front();
        checked++;
        if (got !== want) begin
          result_errors++;
          if (result_errors < 20) begin
            $display("ERROR cycle %0d result %0d: got col %0d w %0d q %0d flag %0d first %0d last %0d, want col %0d w %0d q %0d flag %0d first %0d last %0d",
                     cycle, checked, got.col, got.w, got.q, got.flag, got.first, got.last,
                     want.col, want.w, want.q, want.flag, want.first, want.last);
          end
          errors++;
        end
      end
    end
  end


  // ACCESS PLAN
  // Each macro must see exactly the accesses of its plan, and every prefetched word must be in
  // place before its first use. The result check alone misses a wasted access or a word that
  // arrives with no time to spare.
  longint rows_sent = 0;
  longint plan_forward_writes = 0;
  longint plan_forward_reads = 0;
  longint plan_vertical_accesses = 0;
  longint plan_code_words = 0;
  longint code_writes = 0;
  longint forward_writes [ITERATIONS];
  longint forward_reads [ITERATIONS];
  longint vertical_writes [ITERATIONS];
  longint vertical_reads [ITERATIONS];
  longint code_reads [ITERATIONS];
  int     margin_vertical = 1000;
  int     margin_forward = 1000;
  int     margin_code = 1000;
  bit     plan_valid = 1'b1;               // cleared by a reset inside a frame

  task automatic plan_frame(input int frame_width, input int frame_height);
    int forward_words = (frame_width - 1) / 8 + 1;
    int vertical_offset = (NARROW && frame_width % 8 == 0) ? 0 : 4 - (frame_width % 8) / 2;
    int code_offset = (NARROW && frame_width % 32 == 0) ? 0 : 16 - (frame_width % 32) / 2;
    int vertical_words = (frame_width - 1 + vertical_offset) / 8 + 1;
    int code_words = (frame_width - 1 + code_offset) / 32 + 1;
    rows_sent += frame_height;
    plan_forward_writes += frame_height * (forward_words - 1);
    plan_forward_reads += frame_height * (forward_words - 2);
    plan_vertical_accesses += frame_height * vertical_words;
    plan_code_words += frame_height * code_words;
  endtask

  always @(posedge clk) begin
    if (rst_n && dut.code_enable && dut.code_write) code_writes++;
    if (rst_n && dut.code_load && dut.code_slot >= SLOT_LIMIT) begin
      $display("ERROR cycle %0d: code writer at slot %0d, past its field", cycle, dut.code_slot);
      errors++;
    end
  end

  // End-word offsets of the 64-word layout, typed in for the widths at the top of the range,
  // the two below a multiple of 32 and the narrowest.
  task automatic check_offsets(input int frame_width);
    int vertical_offset;
    int code_offset;
    case (frame_width)
      512:     begin vertical_offset = 0; code_offset = 0; end
      511:     begin vertical_offset = 1; code_offset = 1; end
      504:     begin vertical_offset = 0; code_offset = 4; end
      481:     begin vertical_offset = 4; code_offset = 16; end
      480:     begin vertical_offset = 0; code_offset = 0; end
      16:      begin vertical_offset = 0; code_offset = 8; end
      default: return;
    endcase
    if (dut.vertical_offset != vertical_offset || dut.code_offset != code_offset) begin
      $display("ERROR width %0d: offsets %0d and %0d, expected %0d and %0d", frame_width,
               dut.vertical_offset, dut.code_offset, vertical_offset, code_offset);
      errors++;
    end
  endtask

  for (genvar k = 0; k < ITERATIONS; k++) begin : g_monitor
    int refill_cycle [2] = '{-100, -100};
    int done_cycle [2] = '{-200, -200};
    int fetch_return_cycle = -100;
    bit fetch_returned = 1'b0;
    bit store_pending [2] = '{1'b0, 1'b0};
    int store_cycle [2] = '{-100, -100};
    int next_load_cycle = -100;
    bit next_loaded = 1'b0;
    bit next_from_turn = 1'b0;

    initial begin
      forward_writes[k] = 0;
      forward_reads[k] = 0;
      vertical_writes[k] = 0;
      vertical_reads[k] = 0;
      code_reads[k] = 0;
    end

    always @(posedge clk) begin
      if (!rst_n) begin
        fetch_returned = 1'b0;
        store_pending = '{1'b0, 1'b0};
        next_loaded = 1'b0;
        refill_cycle = '{-100, -100};
        done_cycle = '{-200, -200};
      end else begin
        if (dut.g_iteration[k].u_iteration.forward_enable) begin
          if (dut.g_iteration[k].u_iteration.forward_write) forward_writes[k]++;
          else forward_reads[k]++;
        end
        if (dut.g_iteration[k].u_iteration.vertical_enable) begin
          if (dut.g_iteration[k].u_iteration.vertical_write) vertical_writes[k]++;
          else vertical_reads[k]++;
        end
        if (dut.code_grant[k+1]) code_reads[k]++;

        // slots of the second and vertical passes stay inside their macro and field
        if (dut.g_iteration[k].u_iteration.second_advance &&
            (dut.g_iteration[k].u_iteration.vertical_slot >= SLOT_LIMIT ||
             dut.g_iteration[k].u_iteration.code_slot >= SLOT_LIMIT)) begin
          $display("ERROR cycle %0d: iteration %0d at vertical slot %0d, code slot %0d, past the macro", cycle, k + 1,
                   dut.g_iteration[k].u_iteration.vertical_slot, dut.g_iteration[k].u_iteration.code_slot);
          errors++;
        end

        // vertical: a held word is refilled after its last use and before the next one
        if (dut.g_iteration[k].u_iteration.u_vertical_pass.refill) begin
          refill_cycle[dut.g_iteration[k].u_iteration.u_vertical_pass.pending_bank] = cycle;
        end
        if (dut.g_iteration[k].u_iteration.u_vertical_pass.word_done) begin
          done_cycle[dut.g_iteration[k].u_iteration.u_vertical_pass.word_bank] = cycle;
        end
        if (dut.g_iteration[k].u_iteration.u_vertical_pass.fetch_state && !dut.g_iteration[k].u_iteration.first_row_4) begin
          automatic int bank = dut.g_iteration[k].u_iteration.u_vertical_pass.state_bank;
          if (refill_cycle[bank] < done_cycle[bank]) begin
            $display("ERROR cycle %0d: iteration %0d reads vertical bank %0d before its refill", cycle, k + 1, bank);
            errors++;
          end else if (cycle - refill_cycle[bank] < margin_vertical) begin
            margin_vertical = cycle - refill_cycle[bank];
          end
        end

        // forward: a fetched word has returned before it is taken, and a stored collecting
        // register has been written before its lanes load again (its own last lane loads in
        // the cycle after the store request)
        if (dut.g_iteration[k].u_iteration.u_forward_buffer.grant[1]) begin
          fetch_returned = 1'b0;
        end
        if (dut.g_iteration[k].u_iteration.u_forward_buffer.read_ready[1]) begin
          fetch_returned = 1'b1;
          fetch_return_cycle = cycle;
        end
        if (dut.g_iteration[k].u_iteration.u_forward_buffer.take) begin
          if (!fetch_returned) begin
            $display("ERROR cycle %0d: iteration %0d takes a forward word that has not returned", cycle, k + 1);
            errors++;
          end else if (cycle - fetch_return_cycle < margin_forward) begin
            margin_forward = cycle - fetch_return_cycle;
          end
        end
        if (dut.g_iteration[k].u_iteration.u_forward_buffer.collect &&
            store_pending[dut.g_iteration[k].u_iteration.u_forward_buffer.collect_lane[3]] &&
            cycle > store_cycle[dut.g_iteration[k].u_iteration.u_forward_buffer.collect_lane[3]] + 1) begin
          $display("ERROR cycle %0d: iteration %0d overwrites a forward word before its write", cycle, k + 1);
          errors++;
        end
        if (dut.g_iteration[k].u_iteration.u_forward_buffer.grant[0]) begin
          store_pending[dut.g_iteration[k].u_iteration.u_forward_buffer.write_address[0]] = 1'b0;
        end
        if (dut.g_iteration[k].u_iteration.u_forward_buffer.store) begin
          store_pending[dut.g_iteration[k].u_iteration.u_forward_buffer.store_address[0]] = 1'b1;
          store_cycle[dut.g_iteration[k].u_iteration.u_forward_buffer.store_address[0]] = cycle;
        end

        // codes: the next word is loaded before the pass enters it; the turn word of iteration
        // 1 arrives by design in the cycle before
        if (dut.g_iteration[k].u_iteration.u_code_reader.next_load) begin
          next_loaded = 1'b1;
          next_load_cycle = cycle;
          next_from_turn = !dut.g_iteration[k].u_iteration.u_code_reader.read_ready;
        end
        if (dut.g_iteration[k].u_iteration.u_code_reader.enter) begin
          if (!next_loaded) begin
            $display("ERROR cycle %0d: iteration %0d enters a code word that has not arrived", cycle, k + 1);
            errors++;
          end else if (!next_from_turn && cycle - next_load_cycle < margin_code) begin
            margin_code = cycle - next_load_cycle;
          end
          next_loaded = 1'b0;
        end
      end
    end
  end

  // The margins are the cycles from a load to the first use. The vertical refill is planned
  // to land three cycles ahead at full rate, the others a word ahead.
  task automatic check_plan();
    if (!plan_valid) begin
      $display("access counts not checked after a reset");
    end else if (code_writes != plan_code_words) begin
      $display("ERROR u_row_codes writes %0d, plan %0d", code_writes, plan_code_words);
      errors++;
    end
    for (int k = 0; k < ITERATIONS && plan_valid; k++) begin
      longint plan_code_reads = (k == 0) ? plan_code_words - rows_sent : plan_code_words;
      if (forward_writes[k] != plan_forward_writes || forward_reads[k] != plan_forward_reads ||
          vertical_writes[k] != plan_vertical_accesses || vertical_reads[k] != plan_vertical_accesses ||
          code_reads[k] != plan_code_reads) begin
        $display("ERROR iteration %0d accesses: forward %0d/%0d writes %0d/%0d reads, vertical %0d/%0d writes %0d/%0d reads, codes %0d/%0d reads",
                 k + 1, forward_writes[k], plan_forward_writes, forward_reads[k], plan_forward_reads,
                 vertical_writes[k], plan_vertical_accesses, vertical_reads[k], plan_vertical_accesses,
                 code_reads[k], plan_code_reads);
        errors++;
      end
    end
    $display("margins: vertical refill %0d, forward word %0d, code word %0d cycles", margin_vertical, margin_forward, margin_code);
    if (margin_vertical < 3 || margin_forward < 8 || margin_code < 8) begin
      $display("ERROR margin below plan");
      errors++;
    end
  endtask

  // STIMULUS
  int unsigned seed = 1;
  string       test = "mixed";
  int          spacing_extra = 0;

  task automatic pulse_step(input bit valid, input int col, input bit first_col, input bit last_col,
                            input bit first_row, input bit last_row, input int w, input int q, input int code);
    int gap;
    gap = 1 + (($urandom % 100) < spacing_extra ? ($urandom % 4) : 0);
    repeat (gap) @(negedge clk);
    step <= 1'b1;
    s_valid <= valid;
    s_col <= 11'(col);
    s_first_col <= first_col;
    s_last_col <= last_col;
    s_first_row <= first_row;
    s_last_row <= last_row;
    s_w <= 16'(w);
    s_q <= 16'(q);
    s_flag <= code[6];
    s_g <= code[5:0];
    @(negedge clk);
    step <= 1'b0;
  endtask

  task automatic idle_steps(input int count);
    for (int i = 0; i < count; i++) begin
      pulse_step(1'b0, 0, 1'b0, 1'b0, 1'b0, 1'b0, 0, 0, 0);
    end
  endtask

  task automatic drain();
    int guard = 0;
    while (expected.size() != 0 && guard < 200000) begin
      idle_steps(1);
      guard++;
    end
  endtask

  task automatic set_coefficients(input int style);
    for (int g = 0; g < 64; g++) begin
      case (style)
        0: table_value[g] = $urandom % 1024;
        1: table_value[g] = (g < 32) ? 1023 : 0;
        default: table_value[g] = 1023 - 16 * g;
      endcase
      coefficients[10*g +: 10] = 10'(table_value[g]);
    end
    override_value = (style == 1) ? 1023 : $urandom % 1024;
    override_coefficient = 10'(override_value);
  endtask

  task automatic send_frame(input int frame_width, input int frame_height, input int content,
                            input int pixels = -1);
    int w_plane [][];
    int q_plane [][];
    int code_plane [][];
    w_plane = new[frame_height];
    q_plane = new[frame_height];
    code_plane = new[frame_height];
    for (int r = 0; r < frame_height; r++) begin
      w_plane[r] = new[frame_width];
      q_plane[r] = new[frame_width];
      code_plane[r] = new[frame_width];
      for (int c = 0; c < frame_width; c++) begin
        int index = $urandom % 256;
        int confidence = $urandom % 256;
        if (content == 1) begin
          index = (c < frame_width / 2) ? 16 : 240;
          confidence = 255;
        end
        if (content == 2) begin
          index = 255;
          confidence = 255;
        end
        w_plane[r][c] = index * confidence;
        q_plane[r][c] = confidence << 8;
        code_plane[r][c] = (($urandom % 100) < 10 ? 64 : 0) | ($urandom % 64);
      end
    end
    model_frame(frame_width, frame_height, w_plane, q_plane, code_plane);
    plan_frame(frame_width, frame_height);
    for (int r = 0; r < frame_height; r++) begin
      for (int c = 0; c < frame_width; c++) begin
        if (pixels >= 0 && r * frame_width + c >= pixels) return;
        pulse_step(1'b1, c, c == 0, c == frame_width - 1, r == 0, r == frame_height - 1,
                   w_plane[r][c], q_plane[r][c], code_plane[r][c]);
      end
    end
  endtask

  // Width and coefficients change only while no result is outstanding, as at a frame start
  // that finds the block idle.
  task automatic reconfigure(input int frame_width, input int style);
    drain();
    idle_steps($urandom % 3);
    repeat (4) @(negedge clk);
    width = 11'(frame_width);
    set_coefficients(style);
    repeat (2) @(negedge clk);
  endtask

  // A reset discards every frame in flight. No result may appear while rst_n is low, and the
  // access counts of the discarded frame no longer follow the plan.
  task automatic reset_block(input int cycles);
    @(negedge clk);
    rst_n <= 1'b0;
    step <= 1'b0;
    repeat (cycles) begin
      @(negedge clk);
      if (o_valid !== 1'b0) begin
        $display("ERROR cycle %0d: o_valid %b during reset", cycle, o_valid);
        errors++;
      end
    end
    expected.delete();
    plan_valid = 1'b0;
    rst_n <= 1'b1;
  endtask

  int frame_widths [] = '{16, 17, 21, 24, 25, 31, 32, 33, 40, 47, 63, 64, 65};
  int limit_widths [] = '{512, 511, 504, 481, 480, 16};

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($value$plusargs("test=%s", test));
    void'($urandom(seed));
    rst_n = 1'b0;
    step = 1'b0;
    s_valid = 1'b0;
    width = 11'd16;
    set_coefficients(0);
    repeat (10) @(negedge clk);
    rst_n <= 1'b1;
    repeat (3) @(negedge clk);

    case (test)
      "edge": begin
        // a luma step across the row: no index may leak across it in either direction
        reconfigure(21, 1);
        send_frame(21, 8, 1);
        idle_steps(5);
        send_frame(21, 8, 1);
      end
      "wide": begin
        reconfigure(MAX_WIDTH, 0);
        send_frame(MAX_WIDTH, 3, 0);
        reconfigure(MAX_WIDTH - 1, 0);
        send_frame(MAX_WIDTH - 1, 2, 0);
      end
      "limit": begin
        // every width that wraps a 64-word macro with the 256-word layout's offsets, and below
        foreach (limit_widths[i]) begin
          reconfigure(limit_widths[i], i % 3);
          check_offsets(limit_widths[i]);
          send_frame(limit_widths[i], 5, 0);
          send_frame(limit_widths[i], 4, 2);
        end
      end
      "reset": begin
        // resets at several points of a frame and of its drain, each followed by fresh frames
        reconfigure(33, 0);
        for (int i = 0; i < 6; i++) begin
          send_frame(33, 8, 0, 33 * (i + 1) + 5 * i);
          idle_steps(i * 7);
          reset_block(8);
          send_frame(33, 8, 0);
          if (i % 2 == 1) drain();
        end
        send_frame(33, 8, 0);
      end
      "sweep": begin
        // every residue of the width mod 32 at the top of the range and at the bottom, three
        // rows each so that the vertical state and all three code fields are used
        for (int frame_width = 16; frame_width <= MAX_WIDTH; frame_width++) begin
          int errors_before = errors;
          if (frame_width == 48) frame_width = MAX_WIDTH - 31;
          reconfigure(frame_width, frame_width % 3);
          send_frame(frame_width, 3, 0);
          drain();
          if (errors != errors_before) $display("width %0d: %0d errors", frame_width, errors - errors_before);
        end
      end
      "slow": begin
        spacing_extra = 60;
        foreach (frame_widths[i]) begin
          reconfigure(frame_widths[i], 0);
          send_frame(frame_widths[i], 4 + $urandom % 6, 0);
          send_frame(frame_widths[i], 1 + $urandom % 3, 0);
        end
      end
      "mixed": begin
        foreach (frame_widths[i]) begin
          reconfigure(frame_widths[i], i % 3);
          send_frame(frame_widths[i], 8, 0);
          send_frame(frame_widths[i], 9, 2);
          idle_steps($urandom % 40);
          send_frame(frame_widths[i], 8 + $urandom % 4, 0);
        end
      end
      default: begin
        $display("ERROR unknown test %s", test);
        errors++;
      end
    endcase

    drain();
    idle_steps(20);
    repeat (20) @(posedge clk);
    if (expected.size() != 0) begin
      $display("ERROR %0d results never came", expected.size());
      errors++;
    end
    check_plan();
    $display("checked %0d results, %0d errors, %0d of them in results", checked, errors, result_errors);
    if (errors == 0 && checked > 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

  initial begin
    #5ms;
    $display("ERROR watchdog");
    $display("BENCH FAIL");
    $finish;
  end

endmodule

// The smoother at MAX_WIDTH 512, with 64-word macros.
module hbe_smoother_w512_unit_tb;
  hbe_smoother_unit_tb #(
    .MAX_WIDTH (512)
  ) bench ();
endmodule

// Corrected kit model: a write replaces the word.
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
