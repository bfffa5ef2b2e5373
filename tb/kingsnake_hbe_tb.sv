`timescale 1ns / 1ps

import hbe_model::*;

class hbe_bench;

  // DRIVEN INPUTS
  logic rst_n;
  logic [127:0] lane_in_data;
  logic [3:0] lane_in_valid;
  logic [7:0] scan_in;
  logic scan_en;
  logic test_mode;

  // RANDOM NUMBERS
  int unsigned random_state;

  function int unsigned random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function int pick(int low, int high);
    return low + int'(random_word() % (high - low + 1));
  endfunction

  function bit chance(int percent);
    return pick(0, 99) < percent;
  endfunction

  function int clip(int value, int low, int high);
    return (value < low) ? low : (value > high) ? high : value;
  endfunction

  // RUN STATE
  string test_name;
  int unsigned cycle;
  int unsigned watchdog_cycles;
  bit failed;
  bit done;
  hbe_protocol model;
  outcome_t last_outcome;
  outcome_t sent_outcome;                        // of the last word sent
  outcome_t start_outcome;                       // of the last frame's first word
  int lane_load;                                 // percent of cycles a through lane tries to send

  // what the last two rising edges sampled
  logic [127:0] sent_data[2];
  logic [3:0] sent_valid[2];
  int unsigned commits;
  bit reset_sampled;                             // rst_n was low at the last edge
  bit checking;                                  // the first reset has been sampled
  int error_level[ERROR_DELAY];                  // after each of the last edges, -1 before reset
  bit previous_res_valid;
  bit shifting;                                  // the outputs follow shift mode

  // RESULTS
  typedef struct {
    int frame;
    int row;
    int column;
    int index;
    int confidence;
    bit flag;
    bit first;
    bit settled;
  } expected_t;

  typedef struct {
    int unsigned cycle;
    int index;
    int confidence;
    bit flag;
    int column;
    bit first;
  } observed_t;

  expected_t expected[$];
  observed_t observed[$];
  hbe_frame recent[$];                           // computed frames, for the tests' own checks
  longint results_checked;
  longint results_total;
  int unsigned first_result_cycle;
  int unsigned last_result_cycle;
  int unsigned quiet_cycles;

  function void fail(string message);
    if (failed || done) return;
    failed = 1;
    $display("BENCH FAIL %s cycle %0d: %s", test_name, cycle, message);
    $finish;
  endfunction

  function string show_expected(expected_t result);
    return $sformatf("frame %0d row %0d column %0d: index %0d confidence %0d flag %0d first %0d",
                     result.frame, result.row, result.column, result.index, result.confidence,
                     result.flag, result.first);
  endfunction

  function string show_observed(observed_t result);
    return $sformatf("column %0d: index %0d confidence %0d flag %0d first %0d (cycle %0d)",
                     result.column, result.index, result.confidence, result.flag, result.first,
                     result.cycle);
  endfunction

  function void compare_results();
    while (!failed && expected.size() > 0 && observed.size() > 0) begin
      expected_t want;
      observed_t got;
      want = expected.pop_front();
      got = observed.pop_front();
      if (!want.settled)
        fail($sformatf("result sent before the pixels it needs, expected %s, got %s",
                       show_expected(want), show_observed(got)));
      else if (got.index != want.index || got.confidence != want.confidence
               || got.flag != want.flag || got.column != want.column || got.first != want.first)
        fail($sformatf("result mismatch, expected %s, got %s", show_expected(want),
                       show_observed(got)));
      results_checked++;
    end
  endfunction

  function void queue_results(hbe_frame frame, int settled_rows);
    frame.compute();
    for (int result = 0; result < frame.width * frame.height; result++) begin
      expected_t entry;
      entry.frame = frame.number;
      entry.row = frame.result_row[result];
      entry.column = frame.result_column[result];
      entry.index = frame.result_index[result];
      entry.confidence = frame.result_confidence[result];
      entry.flag = frame.result_flag[result];
      entry.first = (result == 0);
      entry.settled = frame.result_row[result] < settled_rows;
      expected.push_back(entry);
    end
    recent.push_back(frame);
    if (recent.size() > 4) void'(recent.pop_front());
  endfunction

  // A reset keeps the results already sent of the frame it cuts, and discards the rest.
  function void cut_results();
    if (model.cut != null) queue_results(model.cut, model.cut.settled_rows());
    model.cut = null;
    compare_results();
    if (observed.size() > 0)
      fail($sformatf("%0d results beyond the frames sent before reset", observed.size()));
    expected.delete();
  endfunction

  // CYCLE
  // Inputs are driven and outputs sampled at the falling edge, and the model takes the
  // inputs at the rising edge, so a frame start sees every result already on the port in
  // its own cycle.
  function void commit();
    bit reset_entry;
    reset_entry = !rst_n && !model.in_reset;
    last_outcome = model.cycle(!rst_n, lane_in_valid[0], lane_in_data[31:0]);
    if (model.open_case != "")
      fail({"test drives a case the specification leaves open: ", model.open_case});
    if (reset_entry) cut_results();
    while (model.finished.size() > 0) queue_results(model.finished.pop_front(), 1 << 30);
    compare_results();
    if (!rst_n) checking = 1;

    for (int age = ERROR_DELAY - 1; age > 0; age--)
      error_level[age] = error_level[age - 1];
    error_level[0] = checking ? int'(model.error) : -1;

    // A reset clears res_error at once, so the levels from before it are no longer allowed.
    if (!rst_n)
      for (int age = 0; age < ERROR_DELAY; age++)
        error_level[age] = 0;

    sent_data[1] = sent_data[0];
    sent_valid[1] = sent_valid[0];
    sent_data[0] = lane_in_data;
    sent_valid[0] = lane_in_valid;
    commits++;
    reset_sampled = !rst_n;
  endfunction

  function void check_outputs(logic [127:0] lane_out_data, logic [3:0] lane_out_valid,
                              logic res_valid, logic [7:0] res_index,
                              logic [7:0] res_confidence, logic res_flag,
                              logic [10:0] res_column, logic res_first, logic res_error);
    bit error_allowed;

    if (shifting) return;

    // lane pass-through, east lane 3 idle
    if (commits >= 2) begin
      for (int lane = 0; lane < 3; lane++) begin
        if (lane_out_data[32 * lane +: 32] !== sent_data[1][32 * lane + 32 +: 32])
          fail($sformatf("east lane %0d data %h, sent %h two cycles ago", lane,
                         lane_out_data[32 * lane +: 32], sent_data[1][32 * lane + 32 +: 32]));
        if (lane_out_valid[lane] !== sent_valid[1][lane + 1])
          fail($sformatf("east lane %0d valid %b, sent %b two cycles ago", lane,
                         lane_out_valid[lane], sent_valid[1][lane + 1]));
      end
      if (lane_out_data[127:96] !== 32'h0 || lane_out_valid[3] !== 1'b0)
        fail("east lane 3 not idle");
    end
    if (!checking) return;

    // result port
    if (res_valid === 1'b1) begin
      observed_t result;
      if (reset_sampled) fail("res_valid high after an edge with rst_n low");
      if (previous_res_valid) fail("results in two adjacent cycles");
      result.cycle = cycle;
      result.index = int'(res_index);
      result.confidence = int'(res_confidence);
      result.flag = res_flag;
      result.column = int'(res_column);
      result.first = res_first;
      if ($isunknown({res_index, res_confidence, res_flag, res_column, res_first}))
        fail("unknown bits in a result");
      observed.push_back(result);
      model.note_result();
      results_total++;
      if (model.results_sent > model.pixels_taken)
        fail("more results than pixels taken since reset");
      if (results_total == 1) first_result_cycle = cycle;
      last_result_cycle = cycle;
      quiet_cycles = 0;
      compare_results();
    end else if (res_valid !== 1'b0)
      fail("res_valid unknown");
    else
      quiet_cycles++;
    previous_res_valid = (res_valid === 1'b1);

    // res_error low in reset
    if (reset_sampled && res_error !== 1'b0)
      fail($sformatf("res_error %b after an edge with rst_n low", res_error));

    // res_error may show the model's level after any of the last ERROR_DELAY edges
    error_allowed = 0;
    for (int age = 0; age < ERROR_DELAY; age++)
      if (error_level[age] < 0 || (res_error === 1'(error_level[age]) && !$isunknown(res_error)))
        error_allowed = 1;
    if (!error_allowed)
      fail($sformatf("res_error %b, model has been %0d for %0d cycles", res_error, error_level[0],
                     ERROR_DELAY));
  endfunction

  function void drive_defaults();
    lane_in_valid[0] = 1'b0;
    lane_in_data[31:0] = random_word();
    for (int lane = 1; lane < 4; lane++) begin
      lane_in_data[32 * lane +: 32] = random_word();
      lane_in_valid[lane] = !lane_in_valid[lane] && chance(lane_load);
    end
    scan_in = random_word();
  endfunction

  event checked;

  function void next_cycle(logic [127:0] lane_out_data, logic [3:0] lane_out_valid,
                           logic res_valid, logic [7:0] res_index, logic [7:0] res_confidence,
                           logic res_flag, logic [10:0] res_column, logic res_first,
                           logic res_error);
    cycle++;
    if (cycle > watchdog_cycles) fail("watchdog");
    check_outputs(lane_out_data, lane_out_valid, res_valid, res_index, res_confidence, res_flag,
                  res_column, res_first, res_error);
    drive_defaults();
  endfunction

  // Moves to the next cycle. The test drives lane 0 and rst_n after the outputs of the
  // new cycle have been checked.
  task tick();
    @(checked);
  endtask

  // DRIVERS
  task idle(int cycles);
    repeat (cycles) tick();
  endtask

  task send(logic [31:0] word);
    lane_in_valid[0] = 1'b1;
    lane_in_data[31:0] = word;
    tick();
    sent_outcome = last_outcome;
  endtask

  task write(int address, int data);
    send(config_word(address, data, random_word()));
    idle(1);
  endtask

  task expect_outcome(outcome_t outcome, string what);
    if (sent_outcome != outcome)
      fail($sformatf("%s: the model saw %s, the test meant %s", what, sent_outcome.name(),
                     outcome.name()));
  endtask

  task load_set(register_set_t set);
    for (int address = 0; address < 64; address++)
      if (set.coefficient[address] != model.shadow.coefficient[address])
        write(address, int'(set.coefficient[address]));
    if (set.width != model.shadow.width) write(ADDRESS_WIDTH, int'(set.width));
    if (set.height != model.shadow.height) write(ADDRESS_HEIGHT, int'(set.height));
    if (set.index_threshold != model.shadow.index_threshold)
      write(ADDRESS_INDEX_THRESHOLD, int'(set.index_threshold));
    if (set.luma_threshold != model.shadow.luma_threshold)
      write(ADDRESS_LUMA_THRESHOLD, int'(set.luma_threshold));
    if (set.gradient_shift != model.shadow.gradient_shift)
      write(ADDRESS_GRADIENT_SHIFT, int'(set.gradient_shift));
    if (set.override_coefficient != model.shadow.override_coefficient)
      write(ADDRESS_OVERRIDE, int'(set.override_coefficient));
    if (model.shadow != set) fail("shadow set not as programmed");
  endtask

  task reset_block(int cycles);
    rst_n = 1'b0;
    idle(cycles);
    rst_n = 1'b1;
  endtask

  task wait_idle();
    while (!failed && model.outstanding() > 0) begin
      if (quiet_cycles > 12 * model.active.width + 400) fail("results stopped while waiting for idle");
      tick();
    end
  endtask

  task wait_outstanding(int count);
    while (!failed && model.outstanding() > count) begin
      if (quiet_cycles > 12 * model.active.width + 400) fail("results stopped");
      tick();
    end
    if (model.outstanding() != count) fail($sformatf("missed %0d outstanding results", count));
  endtask

  // REGISTER SETS
  function register_set_t random_set(int width, int height);
    register_set_t set;
    set = reset_registers();
    for (int code = 0; code < 64; code++)
      case (pick(0, 5))
        0: set.coefficient[code] = 10'd0;
        1: set.coefficient[code] = 10'd1023;
        default: set.coefficient[code] = 10'(pick(0, 1023));
      endcase
    set.width = 11'(width);
    set.height = 13'(height);
    set.index_threshold = 9'(pick(24, 160));
    set.luma_threshold = 11'(pick(12, 120));
    set.gradient_shift = 3'(pick(0, 5));
    set.override_coefficient = 10'(chance(20) ? 1023 : pick(0, 1023));
    return set;
  endfunction

  // FRAMES
  typedef enum {
    STYLE_NOISE,
    STYLE_SCENE,
    STYLE_ROW_ENDS,
    STYLE_STEP,
    STYLE_CORNERS,
    STYLE_FLAT
  } style_t;

  int plan_width;
  int plan_height;
  int plan_luma[];
  int plan_index[];
  int plan_confidence[];

  function void plan_pixel(int row, int column, int luma, int index, int confidence);
    plan_luma[row * plan_width + column] = clip(luma, 0, 1023);
    plan_index[row * plan_width + column] = clip(index, 0, 255);
    plan_confidence[row * plan_width + column] = clip(confidence, 0, 255);
  endfunction

  // Smooth luma with a few edges, index in blocks, and runs of zero and full confidence,
  // so that raw flags, table codes and the q = 0 case all occur.
  function void plan_scene();
    int base;
    int slope;
    base = pick(0, 700);
    slope = pick(0, 3);
    for (int row = 0; row < plan_height; row++) begin
      int index;
      int confidence;
      int step;
      int next_change;
      index = pick(0, 255);
      confidence = pick(30, 255);
      step = 0;
      next_change = pick(2, 9);
      for (int column = 0; column < plan_width; column++) begin
        if (column == next_change) begin
          next_change += pick(2, 9);
          index = chance(40) ? pick(0, 255) : clip(index + pick(-24, 24), 0, 255);
          case (pick(0, 9))
            0: confidence = 0;
            1: confidence = 255;
            default: confidence = pick(30, 255);
          endcase
          if (chance(8)) step = pick(-250, 250);
        end
        plan_pixel(row, column, base + step + (slope * column) % 200 + 2 * row + pick(0, 3),
                   index, confidence);
      end
    end
  endfunction

  function void plan_frame(style_t style, int width, int height);
    int luma;
    int index;
    int confidence;
    plan_width = width;
    plan_height = height;
    plan_luma = new[width * height];
    plan_index = new[width * height];
    plan_confidence = new[width * height];
    luma = pick(100, 900);
    index = pick(20, 200);
    confidence = pick(60, 255);
    case (style)
      STYLE_NOISE:
        for (int row = 0; row < height; row++)
          for (int column = 0; column < width; column++)
            plan_pixel(row, column, pick(0, 1023), pick(0, 255), pick(0, 255));

      STYLE_SCENE:
        plan_scene();

      // Adjacent rows differ at their ends: a luma jump, or an index jump on flat luma
      // that raises raw flags in the end columns.
      STYLE_ROW_ENDS: begin
        plan_scene();
        for (int row = 0; row < height; row++) begin
          int high;
          high = row % 2;
          for (int end_column = 0; end_column < 2; end_column++) begin
            int west;
            int east;
            west = end_column;
            east = width - 1 - end_column;
            case (row % 4)
              0, 1: begin
                plan_pixel(row, west, high ? 1023 : 0, high ? 255 : 0, 255);
                plan_pixel(row, east, high ? 0 : 1023, high ? 0 : 255, 255);
              end
              2: plan_pixel(row, east, plan_luma[row * width + east - 2 + end_column],
                            (row % 8 == 2) ? 255 : 0, 200);
              default: plan_pixel(row, west, plan_luma[row * width + 2], 255, 200);
            endcase
          end
        end
      end

      // Vertical luma step at column 10, index 1.0 west of it and 14.7 from it.
      STYLE_STEP:
        for (int row = 0; row < height; row++)
          for (int column = 0; column < width; column++)
            plan_pixel(row, column, (column < 10) ? 100 : 900, (column < 10) ? 16 : 235, 200);

      // Flat frame with the index changed at each corner.
      STYLE_CORNERS:
        for (int row = 0; row < height; row++)
          for (int column = 0; column < width; column++) begin
            bit corner;
            corner = (row == 0 || row == height - 1) && (column == 0 || column == width - 1);
            plan_pixel(row, column, luma, corner ? index ^ 128 : index, confidence);
          end

      default:
        for (int row = 0; row < height; row++)
          for (int column = 0; column < width; column++)
            plan_pixel(row, column, luma, index, (column % 5 == 0) ? 0 : confidence);
    endcase
  endfunction

  // Sends one frame from its start word. The set it will run with is known here, because
  // the test never starts a frame inside the free window with a pending shadow set.
  // gap_low and gap_high are the cycles from one lane-0 word to the next.
  // A pixel limit leaves the frame unfinished.
  task send_frame(style_t style, int gap_low = 2, int gap_high = 2,
                            int write_percent = 0, int pixel_limit = 1 << 30);
    register_set_t set;
    int pixels;
    while (!failed && model.start_unpredictable()) tick();
    set = (model.outstanding() == 0) ? model.shadow : model.active;
    plan_frame(style, int'(set.width), int'(set.height));
    pixels = (pixel_limit < plan_width * plan_height) ? pixel_limit : plan_width * plan_height;
    for (int pixel = 0; pixel < pixels && !failed; pixel++) begin
      int gap;
      send(pixel_word(pixel == 0, plan_luma[pixel], plan_index[pixel], plan_confidence[pixel],
                      random_word()));
      if (pixel == 0) start_outcome = sent_outcome;
      gap = (pixel == pixels - 1) ? 2 : pick(gap_low, gap_high);
      if (gap >= 4 && chance(write_percent)) begin
        idle(1);
        random_write();
        gap -= 3;
      end
      idle(gap - 1);
    end
  endtask

  // Registers that leave the frame size alone, with data in range.
  task random_write();
    int address;
    address = pick(0, 67);
    if (address >= 64) address += 2;
    if (address == ADDRESS_GRADIENT_SHIFT) write(address, pick(0, 5));
    else write(address, pick(0, range_high(address)));
  endtask

  task expect_start(outcome_t outcome, string what);
    if (start_outcome != outcome)
      fail($sformatf("%s: the frame start was %s, the test meant %s", what, start_outcome.name(),
                     outcome.name()));
  endtask

  // Completes a frame that lost words to errors, with flat pixels.
  task fill_frame();
    while (!failed && model.receiving != null) begin
      send(pixel_word(0, 512, 128, 128));
      idle(1);
    end
  endtask

  // RUN FRAME
  function new(string name, int seed);
    test_name = name;
    random_state = 32'h9e3779b9 ^ seed;
    watchdog_cycles = (name == "errors" || name == "reset") ? 400000
                    : (name == "workload" || name == "drain_start") ? 200000 : 150000;
    cycle = 0;
    commits = 0;
    failed = 0;
    done = 0;
    checking = 0;
    reset_sampled = 0;
    previous_res_valid = 0;
    shifting = 0;
    results_checked = 0;
    results_total = 0;
    quiet_cycles = 0;
    lane_load = 60;
    for (int age = 0; age < ERROR_DELAY; age++)
      error_level[age] = -1;
    model = new();
    rst_n = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    lane_in_valid = '0;
    drive_defaults();
  endfunction

  // Last frame followed by idle lanes: every result must come out, and no more.
  task finish_run();
    if (model.receiving != null) fail("run ends inside a frame");
    wait_idle();
    idle(64);
    if (failed) return;
    if (expected.size() > 0) fail($sformatf("%0d results never sent", expected.size()));
    if (observed.size() > 0) fail($sformatf("%0d results beyond the frames sent", observed.size()));
    if (results_checked == 0) fail("no result was checked");
    if (failed) return;
    done = 1;
    $display("run %s: %0d frames, %0d results checked, %0d cycles", test_name,
             model.frames_started, results_checked, cycle);
    for (int kind = 0; kind < OUTCOMES; kind++)
      if (model.outcome_count[kind] > 0) begin
        outcome_t outcome;
        outcome = outcome_t'(kind);
        $display("  %s %0d", outcome.name(), model.outcome_count[kind]);
      end
    $display("BENCH PASS");
    $finish;
  endtask

  // TESTS
  // Several frames of the widest row back to back at one pixel every two cycles. The fill latency
  // of the first frame is left out of the rate, which counts from the first result to two
  // cycles past the last, over every pixel sent.
  task test_workload();
    register_set_t set;
    longint pixels;
    int unsigned span;
    set = random_set(MAX_WIDTH, 8);
    set.index_threshold = 9'd48;
    set.luma_threshold = 11'd40;
    load_set(set);
    idle(1);
    for (int frame = 0; frame < 3; frame++) begin
      send_frame(STYLE_SCENE);
      expect_start(frame == 0 ? WORD_FRAME_START_APPLIED : WORD_FRAME_START_DEFERRED,
                   "workload frame");
    end
    pixels = model.pixels_taken;
    wait_idle();
    span = last_result_cycle - first_result_cycle + 2;
    $display("FIGURE cycles_per_pixel %.3f", real'(span) / real'(pixels));
    if (span != 2 * pixels)
      fail($sformatf("back-to-back results took %0d cycles for %0d pixels", span, pixels));
    finish_run();
  endtask

  task test_narrow();
    int widths[4] = '{16, 17, 21, 33};
    int heights[4] = '{8, 13, 14, 12};
    for (int shape = 0; shape < 4; shape++) begin
      load_set(random_set(widths[shape], heights[shape]));
      wait_idle();
      send_frame(STYLE_SCENE);
      expect_start(WORD_FRAME_START_APPLIED, "narrow frame");
      send_frame(shape % 2 ? STYLE_NOISE : STYLE_ROW_ENDS);
      send_frame(STYLE_SCENE);
    end
    finish_run();
  endtask

  task test_gaps();
    int widths[4] = '{16, 23, 37, 50};
    load_set(random_set(23, 8));
    for (int frame = 0; frame < 8; frame++) begin
      case (pick(0, 3))
        0: idle(0);
        1: idle(pick(1, 9));
        2: idle(pick(10, 200));
        default: wait_idle();
      endcase
      if (frame % 3 == 2) begin
        load_set(random_set(widths[pick(0, 3)], pick(8, 15)));
        if (chance(50)) idle(pick(0, 6));
      end
      case (frame % 3)
        0: send_frame(STYLE_SCENE, 2, 5, 6);
        1: send_frame(STYLE_NOISE, 2, 14, 6);
        default: send_frame(STYLE_ROW_ENDS, 2, 60, 6);
      endcase
    end
    finish_run();
  endtask

  task test_config();
    register_set_t first_set;
    register_set_t second_set;
    register_set_t third_set;
    first_set = random_set(32, 8);
    second_set = random_set(21, 9);
    third_set = random_set(16, 10);

    // applied after an idle gap
    load_set(first_set);
    send_frame(STYLE_SCENE);
    expect_start(WORD_FRAME_START_APPLIED, "first set");

    // written during the drain, deferred while five results are still due
    // The first frame is 32 columns wide, so that its results are still due when these writes
    // end at one iteration too (45 then, against none at 17 columns).
    load_set(second_set);
    wait_outstanding(5);
    send_frame(STYLE_SCENE);
    expect_start(WORD_FRAME_START_DEFERRED, "second set");
    if (model.active != first_set) fail("second set not deferred");

    // a start in the cycle of the last result finds the block idle
    wait_idle();
    send_frame(STYLE_SCENE);
    expect_start(WORD_FRAME_START_APPLIED, "second set");
    if (model.active != second_set) fail("second set not applied");

    // a write two cycles before the start still counts; a repeated write keeps the last value
    wait_idle();
    idle(40);
    write(ADDRESS_OVERRIDE, 5);
    write(ADDRESS_ERROR_CLEAR, 0);
    load_set(third_set);
    send_frame(STYLE_SCENE);
    expect_start(WORD_FRAME_START_APPLIED, "third set");

    // writes right after the last pixel wait for the next idle start
    write(ADDRESS_WIDTH, 19);
    write(ADDRESS_OVERRIDE, int'(third_set.override_coefficient) ^ 1);
    send_frame(STYLE_ROW_ENDS);
    expect_start(WORD_FRAME_START_DEFERRED, "width 19");
    send_frame(STYLE_NOISE);
    expect_start(WORD_FRAME_START_DEFERRED, "width 19 again");
    if (model.active != third_set) fail("width 19 applied too early");
    wait_idle();
    idle(3);
    send_frame(STYLE_SCENE);
    expect_start(WORD_FRAME_START_APPLIED, "width 19");
    if (model.active.width != 19) fail("width 19 not applied");
    finish_run();
  endtask

  task test_errors();
    int addresses[7] = '{71, 72, 80, 96, 127, 100, 117};
    load_set(random_set(16, 8));
    idle(20);

    // pixel with no frame, then cleared
    send(pixel_word(0, 1, 2, 3));
    expect_outcome(WORD_STRAY_PIXEL, "stray pixel");
    idle(12);
    write(ADDRESS_ERROR_CLEAR, 0);
    idle(12);

    // words in adjacent cycles: the second and third are dropped
    send(config_word(ADDRESS_HEIGHT, 9));
    send(config_word(ADDRESS_HEIGHT, 12));
    expect_outcome(WORD_BACK_TO_BACK, "second word");
    send(config_word(ADDRESS_WIDTH, 40));
    expect_outcome(WORD_BACK_TO_BACK, "third word");
    idle(12);
    write(ADDRESS_ERROR_CLEAR, 0);
    idle(4);

    // addresses above ERROR_CLEAR, chosen to alias registers if a bit were dropped
    foreach (addresses[position]) begin
      write(addresses[position], 33);
      expect_outcome(WORD_BAD_ADDRESS, "address above 70");
      idle(pick(0, 3));
    end
    idle(10);

    // error then clear, and clear then error, closer than the error delay
    write(ADDRESS_ERROR_CLEAR, 0);
    write(100, 0);
    idle(12);
    write(100, 0);
    write(ADDRESS_ERROR_CLEAR, 0);
    idle(12);

    // a start word inside a frame, an adjacent pixel, and stray pixels after the frame
    // The first frame is 16 x 9 and the next starts right after it. With an odd height the
    // first pass must not restart its walk direction at that start.
    send_frame(STYLE_SCENE);
    expect_start(WORD_FRAME_START_APPLIED, "frame on the dropped-word set");
    send(pixel_word(1, 10, 20, 30));
    expect_outcome(WORD_FRAME_START_DEFERRED, "frame start");
    idle(1);
    for (int pixel = 0; pixel < 30; pixel++) begin
      send(pixel_word(pixel == 7, pick(0, 1023), pick(0, 255), pick(0, 255)));
      if (pixel == 7) expect_outcome(WORD_START_IN_FRAME, "start inside a frame");
      if (pixel == 12) begin
        send(pixel_word(0, 5, 5, 5));
        expect_outcome(WORD_BACK_TO_BACK, "adjacent pixel");
      end
      idle(1);
    end
    fill_frame();
    send(pixel_word(0, 7, 7, 7));
    expect_outcome(WORD_STRAY_PIXEL, "pixel after the frame");
    idle(1);
    send(pixel_word(0, 8, 8, 8));
    idle(12);
    write(ADDRESS_ERROR_CLEAR, 0);
    wait_idle();
    idle(12);

    // every register clamped at each end it has, then used by frames
    for (int code = 0; code < 64; code += 9) begin
      write(code, 16'hffff);
      expect_outcome(WORD_WRITE_CLAMPED, "coefficient above range");
    end
    write(63, 1024);
    expect_outcome(WORD_WRITE_CLAMPED, "coefficient 1024");
    write(62, 1023);
    expect_outcome(WORD_WRITE, "coefficient 1023");
    write(ADDRESS_INDEX_THRESHOLD, 600);
    expect_outcome(WORD_WRITE_CLAMPED, "index threshold");
    write(ADDRESS_LUMA_THRESHOLD, 5000);
    expect_outcome(WORD_WRITE_CLAMPED, "luma threshold");
    write(ADDRESS_GRADIENT_SHIFT, 6);
    expect_outcome(WORD_WRITE_CLAMPED, "gradient shift");
    write(ADDRESS_OVERRIDE, 16'h8000);
    expect_outcome(WORD_WRITE_CLAMPED, "override");
    write(ADDRESS_HEIGHT, 0);
    expect_outcome(WORD_WRITE_CLAMPED, "height below range");
    write(ADDRESS_WIDTH, 15);
    expect_outcome(WORD_WRITE_CLAMPED, "width below range");
    send_frame(STYLE_SCENE);
    expect_start(WORD_FRAME_START_APPLIED, "clamped set");
    send_frame(STYLE_CORNERS);
    idle(12);
    write(ADDRESS_ERROR_CLEAR, 0);

    write(ADDRESS_INDEX_THRESHOLD, 511);
    write(ADDRESS_LUMA_THRESHOLD, 2047);
    write(ADDRESS_WIDTH, 16);
    write(ADDRESS_HEIGHT, 8);
    expect_outcome(WORD_WRITE, "height 8");
    write(ADDRESS_GRADIENT_SHIFT, 5);
    expect_outcome(WORD_WRITE, "gradient shift 5");
    idle(12);
    write(ADDRESS_GRADIENT_SHIFT, 16'hffff);
    write(ADDRESS_INDEX_THRESHOLD, 16'h8200);
    write(ADDRESS_HEIGHT, 16'h2000);
    expect_outcome(WORD_WRITE_CLAMPED, "height above range");
    write(ADDRESS_HEIGHT, 8);
    write(ADDRESS_WIDTH, 16'h0800);
    expect_outcome(WORD_WRITE_CLAMPED, "width above range");
    wait_idle();
    send_frame(STYLE_SCENE);
    if (model.active.width != MAX_WIDTH || model.active.gradient_shift != 5
        || model.active.index_threshold != 511)
      fail("clamped values not active");
    write(ADDRESS_ERROR_CLEAR, 0);
    write(ADDRESS_WIDTH, MAX_WIDTH);
    expect_outcome(WORD_WRITE, "width at the top of its range");
    write(ADDRESS_HEIGHT, 8191);
    expect_outcome(WORD_WRITE, "height 8191");
    write(ADDRESS_HEIGHT, 8);
    write(ADDRESS_WIDTH, 17);
    wait_idle();
    send_frame(STYLE_NOISE);

    // a whole frame on a clamped height, which truncation would make 0 and a signed compare 8
    write(ADDRESS_WIDTH, 16);
    write(ADDRESS_HEIGHT, 16'hc000);
    expect_outcome(WORD_WRITE_CLAMPED, "height with bit 15 set");
    wait_idle();
    send_frame(STYLE_NOISE);
    if (model.active.height != 8191) fail("height 8191 not active");
    finish_run();
  endtask

  // Resets alone, at the minimum length, with the through lanes busy; the first word after
  // each reset is taken.
  task test_reset();
    load_set(random_set(33, 10));
    idle(2);

    // mid-row, with lane-0 words during the reset, the last in its last cycle
    send_frame(STYLE_SCENE, 2, 2, 0, 5 * 33 + 11);
    lane_load = 100;
    rst_n = 1'b0;
    for (int count = 0; count < 8; count++) begin
      if (count == 1 || count == 4 || count == 7) begin
        send(pixel_word(count != 4, 1, 1, 1));
        expect_outcome(WORD_IN_RESET, "word in reset");
      end else
        idle(1);
    end
    rst_n = 1'b1;
    send(config_word(ADDRESS_WIDTH, 19));
    expect_outcome(WORD_WRITE, "word right after a word in the last reset cycle");
    idle(1);
    write(ADDRESS_HEIGHT, 8);
    send_frame(STYLE_SCENE);

    // in the drain, with the error set
    send(pixel_word(0, 1, 1, 1));
    expect_outcome(WORD_STRAY_PIXEL, "error before reset");
    idle(1);
    wait_outstanding(19 * 3);
    lane_load = 60;
    reset_block(8);
    send(pixel_word(0, 1, 1, 1));
    expect_outcome(WORD_STRAY_PIXEL, "first word after the second reset");
    idle(1);
    load_set(random_set(21, 8));
    send_frame(STYLE_ROW_ENDS);
    send_frame(STYLE_SCENE);

    // right after a last pixel with the error still set, then on the reset values alone
    reset_block(8);
    send(config_word(ADDRESS_HEIGHT, 9));
    idle(1);
    write(ADDRESS_WIDTH, 16);
    send_frame(STYLE_NOISE);
    expect_start(WORD_FRAME_START_APPLIED, "frame on reset values");

    // longer, while idle, with light through traffic, then a whole frame on the reset height
    wait_idle();
    lane_load = 30;
    reset_block(13);
    load_set(random_set(16, 8191));
    send_frame(STYLE_SCENE);
    if (model.active.height != 8191) fail("reset height not active");
    finish_run();
  endtask

  // Flags of a flat frame whose corner indices differ, as the window clipped to the frame
  // gives them by hand.
  task check_corner_flags(hbe_frame frame);
    for (int row = 0; row < frame.height; row++)
      for (int column = 0; column < frame.width; column++) begin
        bit north;
        bit south;
        north = row <= 3 && (column <= 2 || column >= frame.width - 3) || row <= 2 && column <= 3;
        south = row >= frame.height - 3 && (column <= 3 || column >= frame.width - 3);
        if (frame.flag[frame.at(row, column)] != (north || south))
          fail($sformatf("model flag at row %0d column %0d is %0d", row, column,
                         frame.flag[frame.at(row, column)]));
      end
  endtask

  task test_edges();
    register_set_t set;
    hbe_frame frame;

    // vertical luma step: no index may cross it
    set = random_set(21, 8);
    set.coefficient[0] = 10'd1000;
    set.coefficient[63] = 10'd0;
    set.gradient_shift = 3'd3;
    set.luma_threshold = 11'd32;
    load_set(set);
    send_frame(STYLE_STEP);
    wait_idle();
    frame = recent[recent.size() - 1];
    for (int result = 0; result < frame.width * frame.height; result++)
      if (frame.result_index[result] != (frame.result_column[result] < 10 ? 16 : 235))
        fail($sformatf("model index %0d at column %0d of the step frame",
                       frame.result_index[result], frame.result_column[result]));

    // flags at the four corners
    set.index_threshold = 9'd100;
    set.luma_threshold = 11'd40;
    set.width = 11'd17;
    set.height = 13'd9;
    load_set(set);
    wait_idle();
    send_frame(STYLE_CORNERS);
    wait_idle();
    check_corner_flags(recent[recent.size() - 1]);

    // rows that differ at their ends, frames that differ at their edges
    for (int shape = 0; shape < 3; shape++) begin
      load_set(random_set(shape == 0 ? 16 : shape == 1 ? 17 : 24, 8 + shape));
      wait_idle();
      send_frame(STYLE_ROW_ENDS);
      send_frame(STYLE_CORNERS);
      send_frame(STYLE_ROW_ENDS);
      send_frame(STYLE_FLAT);
    end

    // every pixel raw-flagged where luma is flat enough, then none
    set = random_set(19, 8);
    set.index_threshold = 9'd0;
    set.luma_threshold = 11'd2047;
    load_set(set);
    wait_idle();
    send_frame(STYLE_NOISE);
    set.luma_threshold = 11'd0;
    load_set(set);
    wait_idle();
    send_frame(STYLE_SCENE);
    finish_run();
  endtask

  // Each frame starts a given number of cycles after the last pixel of the one before.
  task test_drain_start();
    load_set(random_set(MAX_WIDTH, 8));
    send_frame(STYLE_SCENE);
    idle(2 * 704);
    send_frame(STYLE_SCENE);
    expect_start(WORD_FRAME_START_DEFERRED, "start 704 steps into the drain");
    load_set(random_set(21, 8));
    wait_idle();
    for (int start = 2; start < 200; start += 3) begin
      send_frame(start % 2 ? STYLE_SCENE : STYLE_ROW_ENDS);
      idle(start - 2);
    end
    finish_run();
  endtask

  // Starts in both phases of the drain steps, first right after the last pixel, then as the
  // last results leave.
  task test_phases();
    for (int shape = 0; shape < 2; shape++) begin
      load_set(random_set(16 + shape, 8));
      wait_idle();
      for (int start = 2; start <= 13; start++) begin
        send_frame(STYLE_SCENE);
        idle(start - 2);
      end
      for (int left = 6; left >= 0; left--) begin
        wait_outstanding(left);
        send_frame(STYLE_ROW_ENDS);
      end
    end
    finish_run();
  endtask

  // Shift mode with lane 0 idle, entered in a drain and in the middle of a frame, and left
  // into a reset of minimum length. Outputs are not checked from the first edge in shift mode
  // to the first edge in reset, and the through lanes only from two edges after that, because
  // the scan chains run through every register. The SRAM enables must stay low meanwhile,
  // which the macro-pin checks watch.
  task shift_window(int cycles);
    shifting = 1;
    scan_en = 1'b1;
    test_mode = 1'b1;
    idle(cycles);
    scan_en = 1'b0;
    test_mode = 1'b0;
    rst_n = 1'b0;
    tick();
    shifting = 0;
    previous_res_valid = 0;
    commits = 0;
    idle(7);
    rst_n = 1'b1;
  endtask

  task test_shift();
    load_set(random_set(33, 10));
    idle(2);
    send_frame(STYLE_SCENE);
    wait_outstanding(33 * 2);
    shift_window(64);
    load_set(random_set(21, 8));
    send_frame(STYLE_ROW_ENDS);
    send_frame(STYLE_SCENE, 2, 2, 0, 5 * 21 + 6);
    shift_window(40);
    send(config_word(ADDRESS_HEIGHT, 8));
    expect_outcome(WORD_WRITE, "first word after shift mode and reset");
    idle(1);
    write(ADDRESS_WIDTH, 17);
    send_frame(STYLE_SCENE);
    expect_start(WORD_FRAME_START_APPLIED, "frame after shift mode");
    send_frame(STYLE_NOISE);
    finish_run();
  endtask

  // Frames of random shape and content, started at random points of the drain, with random
  // gaps, writes, protocol errors and resets in between.
  task test_mixed();
    style_t styles[4] = '{STYLE_SCENE, STYLE_NOISE, STYLE_ROW_ENDS, STYLE_CORNERS};
    load_set(random_set(pick(16, 40), pick(8, 20)));
    for (int frame = 0; frame < 14; frame++) begin
      case (pick(0, 5))
        0: wait_idle();
        1: idle(pick(0, 11));
        2: if (model.outstanding() > 8) wait_outstanding(pick(0, 8));
        3: idle(pick(12, 300));
        default: ;
      endcase
      case (pick(0, 9))
        0: load_set(random_set(pick(16, 70), pick(8, 20)));
        1: write(pick(0, 69) == 0 ? ADDRESS_HEIGHT : ADDRESS_WIDTH, pick(0, 1) ? pick(16, 48) : 3);
        2: begin
          send(pixel_word(0, 1, 2, 3));
          idle(pick(1, 12));
          write(ADDRESS_ERROR_CLEAR, 0);
        end
        3: write(pick(71, 127), pick(0, 65535));
        default: ;
      endcase
      lane_load = pick(0, 100);
      if (chance(15)) begin
        send_frame(styles[pick(0, 3)], 2, 3, 5, pick(1, 300));
        if (chance(50)) idle(pick(0, 3 * int'(model.active.width)));
        reset_block(pick(8, 12));
        load_set(random_set(pick(16, 50), pick(8, 20)));
      end
      send_frame(styles[pick(0, 3)], 2, chance(70) ? 2 : pick(3, 7), 4);
    end
    finish_run();
  endtask

  // Coefficients well inside their range. At 0 a pass copies its input and at 1023 it copies
  // its own last output, which can flatten a whole row so that every word of the vertical state
  // holds the same values and a wrong word address goes unseen.
  function register_set_t mixing_set(int width, int height);
    register_set_t set;
    set = random_set(width, height);
    for (int code = 0; code < 64; code++)
      set.coefficient[code] = 10'(pick(100, 900));
    set.override_coefficient = 10'(pick(100, 900));
    return set;
  endfunction

  // Rows at the top of the WIDTH range and just below the ends of the vertical words (8
  // columns) and code fields (32 columns), where a wrong end-word offset wraps the address of
  // a short macro. Heights that are not multiples of three turn the code fields over many rows
  // and start each frame on another field.
  task test_widths();
    int below[5] = '{0, 1, 8, 31, 32};
    int heights[5] = '{10, 11, 9, 10, 11};
    int values[5] = '{2047, 16'h0800, 16'h8000 | MAX_WIDTH, MAX_WIDTH + 512, 16'hffff};
    watchdog_cycles = 400 * MAX_WIDTH;

    // the first width is the reset value, which load_set leaves unwritten
    for (int shape = 0; shape < 5; shape++) begin
      load_set(mixing_set(MAX_WIDTH - below[shape], heights[shape]));
      wait_idle();
      send_frame(STYLE_ROW_ENDS);
      expect_start(WORD_FRAME_START_APPLIED, "first frame of a width");
      if (model.active.width != MAX_WIDTH - below[shape]) fail("width not active");
      if (shape == 0) begin
        send_frame(STYLE_NOISE);
        expect_start(WORD_FRAME_START_DEFERRED, "second frame at the top width");
      end
    end

    // one above the top, clamped and flagged until ERROR_CLEAR
    write(ADDRESS_HEIGHT, 8);
    write(ADDRESS_WIDTH, MAX_WIDTH + 1);
    expect_outcome(WORD_WRITE_CLAMPED, "width one above range");
    idle(12);
    wait_idle();
    send_frame(STYLE_SCENE);
    expect_start(WORD_FRAME_START_APPLIED, "frame on the clamped width");
    if (model.active.width != MAX_WIDTH) fail("clamped width not active");
    write(ADDRESS_ERROR_CLEAR, 0);
    idle(12);

    // the block's own top, after a width in range so that the clamp is seen in the next frame
    write(ADDRESS_WIDTH, 17);
    write(ADDRESS_WIDTH, 2000);
    expect_outcome(MAX_WIDTH < 2000 ? WORD_WRITE_CLAMPED : WORD_WRITE, "width 2000");
    idle(12);
    write(ADDRESS_ERROR_CLEAR, 0);
    wait_idle();
    send_frame(STYLE_ROW_ENDS);
    expect_start(WORD_FRAME_START_APPLIED, "frame after width 2000");
    if (model.active.width != (MAX_WIDTH < 2000 ? MAX_WIDTH : 2000))
      fail("width 2000 not active");
    idle(12);

    // values whose low bits alone would be in range or below it
    foreach (values[position]) begin
      write(ADDRESS_WIDTH, 16 + position);
      write(ADDRESS_WIDTH, values[position]);
      expect_outcome(WORD_WRITE_CLAMPED, "width above range");
      idle(12);
      write(ADDRESS_ERROR_CLEAR, 0);
      idle(12);
      if (position % 2 == 1) begin
        wait_idle();
        send_frame(STYLE_SCENE);
        expect_start(WORD_FRAME_START_APPLIED, "frame on a clamped width");
        if (model.active.width != MAX_WIDTH) fail("clamped width not active");
      end
    end
    finish_run();
  endtask

  // DISPATCH
  task run();
    reset_block(8);
    case (test_name)
      "workload":    test_workload();
      "narrow":      test_narrow();
      "gaps":        test_gaps();
      "config":      test_config();
      "errors":      test_errors();
      "reset":       test_reset();
      "edges":       test_edges();
      "drain_start": test_drain_start();
      "phases":      test_phases();
      "mixed":       test_mixed();
      "shift":       test_shift();
      "widths":      test_widths();
      default:       fail({"unknown test ", test_name});
    endcase
    fail("test ended without a verdict");
  endtask

endclass

module kingsnake_hbe_tb;

  // DESIGN
  logic clk;
  logic rst_n;
  logic [127:0] lane_in_data;
  logic [3:0] lane_in_valid;
  logic [127:0] lane_out_data;
  logic [3:0] lane_out_valid;
  logic res_valid;
  logic [7:0] res_index;
  logic [7:0] res_confidence;
  logic res_flag;
  logic [10:0] res_column;
  logic res_first;
  logic res_error;
  logic [7:0] scan_in;
  logic [7:0] scan_out;
  logic scan_en;
  logic test_mode;

  kingsnake_hbe dut (
    .clk(clk),
    .rst_n(rst_n),
    .lane_in_data(lane_in_data),
    .lane_in_valid(lane_in_valid),
    .lane_out_data(lane_out_data),
    .lane_out_valid(lane_out_valid),
    .res_valid(res_valid),
    .res_index(res_index),
    .res_confidence(res_confidence),
    .res_flag(res_flag),
    .res_column(res_column),
    .res_first(res_first),
    .res_error(res_error),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .scan_en(scan_en),
    .test_mode(test_mode)
  );

  // CLOCK
  real period_ns;

  initial begin
    period_ns = 0.888;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // BENCH
  hbe_bench bench;

  function void apply_inputs();
    rst_n = bench.rst_n;
    lane_in_data = bench.lane_in_data;
    lane_in_valid = bench.lane_in_valid;
    scan_in = bench.scan_in;
    scan_en = bench.scan_en;
    test_mode = bench.test_mode;
  endfunction

  always @(posedge clk)
    if (bench != null && !bench.failed) bench.commit();

  // The test drives its inputs in zero time after the check, and they reach the design a
  // quarter period later, well ahead of the rising edge.
  always @(negedge clk)
    if (bench != null && !bench.failed) begin
      bench.next_cycle(lane_out_data, lane_out_valid, res_valid, res_index, res_confidence,
                       res_flag, res_column, res_first, res_error);
      -> bench.checked;
      #(period_ns / 4.0);
      apply_inputs();
    end

  initial begin
    string test_name;
    int seed;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    bench = new(test_name, seed);
    apply_inputs();
    bench.run();
  end

endmodule
