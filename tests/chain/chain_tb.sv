`timescale 1ns / 1ps

// Four abutted instances leave a common reset and each runs one frame from its own chip lane.
module kingsnake_hbe_chain_tb;
  import hbe_model::*;

  localparam int INSTANCES = 4;
  localparam int MAX_CYCLES = 6000;
  localparam int QUIET_CYCLES = 64;              // after the last result, before the verdict
  localparam int REPORT_LIMIT = 20;

  // CHAIN
  logic clk = 1'b0;
  logic rst_n;
  logic [INSTANCES:0][127:0] lane_data;          // index k is the west edge of instance k
  logic [INSTANCES:0][3:0] lane_valid;
  logic [INSTANCES-1:0] res_valid;
  logic [INSTANCES-1:0][7:0] res_index;
  logic [INSTANCES-1:0][7:0] res_confidence;
  logic [INSTANCES-1:0] res_flag;
  logic [INSTANCES-1:0][10:0] res_column;
  logic [INSTANCES-1:0] res_first;
  logic [INSTANCES-1:0] res_error;
  logic [INSTANCES:0][7:0] scan_chain;

  assign scan_chain[0] = 8'h00;

  for (genvar k = 0; k < INSTANCES; k++) begin : chain
    `HBE_LEVEL u_hbe (
      .clk(clk),
      .rst_n(rst_n),
      .lane_in_data(lane_data[k]),
      .lane_in_valid(lane_valid[k]),
      .lane_out_data(lane_data[k + 1]),
      .lane_out_valid(lane_valid[k + 1]),
      .res_valid(res_valid[k]),
      .res_index(res_index[k]),
      .res_confidence(res_confidence[k]),
      .res_flag(res_flag[k]),
      .res_column(res_column[k]),
      .res_first(res_first[k]),
      .res_error(res_error[k]),
      .scan_in(scan_chain[k]),
      .scan_out(scan_chain[k + 1]),
      .scan_en(1'b0),
      .test_mode(1'b0)
    );
  end

  always #0.444 clk = ~clk;

  // RUN OPTIONS
  int reset_cycles = 8;
  bit noisy_reset = 0;

  // FAULTS
  typedef enum {
    FAULT_LANE,                                  // lane 0 of an instance differs from the plan
    FAULT_PORT,                                  // res_valid in reset, early, adjacent or unknown
    FAULT_ERROR,                                 // res_error set after reset
    FAULT_RESULT,                                // a result differs from the model
    FAULT_COUNT,                                 // results missing or in excess
    FAULT_EAST,                                  // east edge of the last instance not idle
    FAULT_BENCH                                  // the model does not take a planned word as meant
  } fault_t;

  localparam int FAULT_KINDS = 7;

  int unsigned cycle = 0;                        // rising edges so far
  int faults = 0;
  int fault_count[FAULT_KINDS];

  function automatic void fault(fault_t kind, string message);
    faults++;
    fault_count[kind]++;
    if (faults <= REPORT_LIMIT) $error("cycle %0d: %s", cycle, message);
    else if (faults == REPORT_LIMIT + 1) $error("further faults are counted, not shown");
  endfunction

  // EXPECTED RESULTS
  typedef struct packed {
    int column;
    int index;
    int confidence;
    bit flag;
    bit first;
  } result_t;

  hbe_protocol model[INSTANCES];
  result_t expected[INSTANCES][$];
  result_t observed[INSTANCES][$];
  int frame_size[INSTANCES];
  int results[INSTANCES];
  int matched[INSTANCES];
  bit started[INSTANCES];                        // the model has taken the frame start
  bit previous_result[INSTANCES];
  bit error_seen[INSTANCES];
  int unsigned last_result_cycle = 0;

  function automatic string show(result_t result);
    return $sformatf("column %0d index %0d confidence %0d flag %0d first %0d", result.column,
                     result.index, result.confidence, result.flag, result.first);
  endfunction

  function automatic void compare(int k);
    while (expected[k].size() > 0 && observed[k].size() > 0) begin
      result_t want;
      result_t got;
      want = expected[k].pop_front();
      got = observed[k].pop_front();
      if (got != want)
        fault(FAULT_RESULT, $sformatf("instance %0d result %0d is %s, the model gives %s", k,
                                      matched[k], show(got), show(want)));
      matched[k]++;
    end
  endfunction

  function automatic void queue_frame(int k, hbe_frame frame);
    frame.compute();
    for (int result = 0; result < frame.width * frame.height; result++) begin
      result_t entry;
      entry.column = frame.result_column[result];
      entry.index = frame.result_index[result];
      entry.confidence = frame.result_confidence[result];
      entry.flag = frame.result_flag[result];
      entry.first = (result == 0);
      expected[k].push_back(entry);
    end
  endfunction

  // LANE PROGRAMS
  // Each chip lane k carries the configuration and then one frame for instance k. Only these
  // words are planned, so the models see idle lanes wherever the bench drives noise.
  logic [31:0] lane_plan[INSTANCES][$];
  bit planned_valid[INSTANCES][MAX_CYCLES + 1];  // by rising edge, at the west edge of instance 0
  logic [31:0] planned_word[INSTANCES][MAX_CYCLES + 1];
  bit lane_busy[INSTANCES];                      // a word went out at the last edge
  int reset_words = 0;                           // lane-0 words at instances 1 to 3 in reset

  function automatic void plan_lane(int k);
    int width;
    int height;
    width = $urandom_range(24, 16);
    height = $urandom_range(10, 8);
    frame_size[k] = width * height;
    lane_plan[k].push_back(config_word(ADDRESS_WIDTH, width, $urandom()));
    lane_plan[k].push_back(config_word(ADDRESS_HEIGHT, height, $urandom()));
    lane_plan[k].push_back(config_word(ADDRESS_INDEX_THRESHOLD, $urandom_range(160, 16)));
    lane_plan[k].push_back(config_word(ADDRESS_LUMA_THRESHOLD, $urandom_range(400, 8)));
    lane_plan[k].push_back(config_word(ADDRESS_GRADIENT_SHIFT, $urandom_range(5, 0)));
    lane_plan[k].push_back(config_word(ADDRESS_OVERRIDE, $urandom_range(1023, 0)));
    for (int code = 0; code < 64; code++)
      lane_plan[k].push_back(config_word(code, $urandom_range(1023, 0)));
    for (int pixel = 0; pixel < width * height; pixel++)
      lane_plan[k].push_back(pixel_word(pixel == 0, $urandom_range(1023), $urandom_range(255),
                                      $urandom_range(255), $urandom()));
  endfunction

  // Inputs for the next rising edge. Planned words on a lane are two cycles apart.
  function automatic void drive_west(int edge_number);
    rst_n = (edge_number > reset_cycles);
    for (int k = 0; k < INSTANCES; k++) begin
      bit send;
      send = rst_n && !lane_busy[k] && lane_plan[k].size() > 0;
      planned_valid[k][edge_number] = send;
      planned_word[k][edge_number] = send ? lane_plan[k].pop_front() : 32'h0;
      lane_busy[k] = send;
      if (send) begin
        lane_valid[0][k] = 1'b1;
        lane_data[0][32 * k +: 32] = planned_word[k][edge_number];
      end else begin
        lane_valid[0][k] = !rst_n && noisy_reset && $urandom_range(1);
        lane_data[0][32 * k +: 32] = $urandom();
      end
    end
  endfunction

  // Instance k sees chip lane k 2k edges later. Before that the plan is an idle lane, so a
  // register left from the random start that still holds a word is a fault.
  function automatic void commit(int edge_number);
    for (int k = 0; k < INSTANCES; k++) begin
      int origin;
      bit valid;
      logic [31:0] word;
      outcome_t outcome;
      origin = edge_number - 2 * k;
      valid = (origin >= 1) ? planned_valid[k][origin] : 1'b0;
      word = (origin >= 1) ? planned_word[k][origin] : 32'h0;

      if (!rst_n && k > 0 && lane_valid[k][0] === 1'b1) reset_words++;
      if (rst_n) begin
        if (lane_valid[k][0] !== valid)
          fault(FAULT_LANE, $sformatf("instance %0d lane 0 valid %b at edge %0d, planned %b", k,
                                      lane_valid[k][0], edge_number, valid));
        else if (valid && lane_data[k][31:0] !== word)
          fault(FAULT_LANE, $sformatf("instance %0d lane 0 word %h at edge %0d, planned %h", k,
                                      lane_data[k][31:0], edge_number, word));
      end

      outcome = model[k].cycle(!rst_n, valid, word);
      if (model[k].open_case != "")
        fault(FAULT_BENCH, $sformatf("instance %0d: the bench drives an open case: %s", k,
                                     model[k].open_case));
      if (outcome inside {WORD_FRAME_START_APPLIED, WORD_FRAME_START_DEFERRED,
                          WORD_FRAME_START_EITHER})
        started[k] = 1;
      if (!(outcome inside {WORD_NONE, WORD_WRITE, WORD_PIXEL, WORD_FRAME_START_APPLIED}))
        fault(FAULT_BENCH, $sformatf("instance %0d: the model takes a planned word as %s", k,
                                     outcome.name()));
      while (model[k].finished.size() > 0) queue_frame(k, model[k].finished.pop_front());
      compare(k);
    end
  endfunction

  // CHECKS
  // Outputs are sampled at the falling edge after the rising edge that set them.
  function automatic void check_outputs();
    bit reset_sampled;
    bit reset_done;
    reset_sampled = (cycle <= reset_cycles);
    reset_done = (cycle > reset_cycles);

    for (int k = 0; k < INSTANCES; k++) begin
      if (res_valid[k] === 1'b1) begin
        result_t result;
        results[k]++;
        last_result_cycle = cycle;
        if (previous_result[k])
          fault(FAULT_PORT, $sformatf("instance %0d results in adjacent cycles", k));
        if ($isunknown({res_index[k], res_confidence[k], res_flag[k], res_column[k], res_first[k]}))
          fault(FAULT_PORT, $sformatf("instance %0d result has unknown bits", k));

        // An early result stays out of the model, so the frame is still checked in full.
        if (reset_sampled)
          fault(FAULT_PORT, $sformatf("instance %0d res_valid high in reset", k));
        else if (!started[k])
          fault(FAULT_PORT, $sformatf("instance %0d res_valid high before its frame", k));
        else begin
          result.column = int'(res_column[k]);
          result.index = int'(res_index[k]);
          result.confidence = int'(res_confidence[k]);
          result.flag = res_flag[k];
          result.first = res_first[k];
          observed[k].push_back(result);
          model[k].note_result();
          compare(k);
        end
      end else if (res_valid[k] !== 1'b0)
        fault(FAULT_PORT, $sformatf("instance %0d res_valid is %b", k, res_valid[k]));
      previous_result[k] = (res_valid[k] === 1'b1);

      // counted once each time it leaves 0
      if (reset_done && res_error[k] !== 1'b0 && !error_seen[k])
        fault(FAULT_ERROR, $sformatf("instance %0d res_error is %b%s", k, res_error[k],
                                     started[k] ? "" : " before its frame"));
      error_seen[k] = reset_done && res_error[k] !== 1'b0;
    end

    // east edge of the last instance
    if (lane_data[INSTANCES][127:96] !== 32'h0 || lane_valid[INSTANCES][3] !== 1'b0)
      fault(FAULT_EAST, $sformatf("east lane 3 is %h valid %b", lane_data[INSTANCES][127:96],
                                  lane_valid[INSTANCES][3]));
    if (cycle >= 2 * (INSTANCES - 1)
        && (lane_data[INSTANCES] !== '0 || lane_valid[INSTANCES] !== '0))
      fault(FAULT_EAST, $sformatf("east edge not idle after the pass-through filled: %h valid %b",
                                  lane_data[INSTANCES], lane_valid[INSTANCES]));
  endfunction

  function automatic bit all_done();
    for (int k = 0; k < INSTANCES; k++)
      if (results[k] < frame_size[k] || lane_plan[k].size() > 0) return 0;
    return 1;
  endfunction

  // RUN
  initial begin
    void'($value$plusargs("reset_cycles=%d", reset_cycles));
    noisy_reset = $test$plusargs("noisy_reset");
    $display("chain: reset of %0d cycles, west lanes %s during reset", reset_cycles,
             noisy_reset ? "noisy" : "idle");

    for (int kind = 0; kind < FAULT_KINDS; kind++) fault_count[kind] = 0;
    for (int k = 0; k < INSTANCES; k++) begin
      model[k] = new();
      started[k] = 0;
      results[k] = 0;
      matched[k] = 0;
      previous_result[k] = 0;
      error_seen[k] = 0;
      lane_busy[k] = 0;
      plan_lane(k);
    end

    drive_west(1);
    commit(1);
    while (!(all_done() && cycle >= last_result_cycle + QUIET_CYCLES) && cycle < MAX_CYCLES) begin
      @(negedge clk);
      cycle++;
      check_outputs();
      drive_west(cycle + 1);
      commit(cycle + 1);
    end

    // VERDICT
    $display("chain: %0d lane-0 words reached instances 1 to 3 in reset", reset_words);
    if (cycle >= MAX_CYCLES) fault(FAULT_COUNT, "the frames did not finish in time");
    for (int k = 0; k < INSTANCES; k++) begin
      compare(k);
      if (results[k] != frame_size[k])
        fault(FAULT_COUNT, $sformatf("instance %0d gave %0d results, its frame has %0d", k,
                                     results[k], frame_size[k]));
      if (expected[k].size() > 0 || observed[k].size() > 0)
        fault(FAULT_COUNT, $sformatf("instance %0d: %0d results unmatched, %0d expected unseen", k,
                                     observed[k].size(), expected[k].size()));
      $display("chain: instance %0d frame %0d pixels, %0d results, %0d compared", k,
               frame_size[k], results[k], matched[k]);
    end
    if (faults > 0) begin
      fault_t kind;
      string tally;
      tally = "";
      kind = kind.first();
      for (int index = 0; index < FAULT_KINDS; index++) begin
        tally = {tally, $sformatf(" %s %0d", kind.name().substr(6, kind.name().len() - 1).tolower(),
                                  fault_count[kind])};
        kind = kind.next();
      end
      $display("chain: faults by kind:%s", tally);
    end
    if (faults == 0) $display("CHAIN PASS after %0d cycles", cycle);
    else $display("CHAIN FAIL: %0d faults after %0d cycles", faults, cycle);
    $finish;
  end

endmodule
