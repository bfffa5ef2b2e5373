// Unit bench of the periphery modules, one +test= run for each.
`timescale 1ns/1ps

module hbe_periphery_unit_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  int   errors = 0;
  int   checks = 0;
  int   seed = 1;
  string test_name = "port";

  always #0.444 clk = ~clk;

  task automatic fail(input string message);
    errors++;
    $display("ERROR %0t %s", $time, message);
  endtask

  // PORT: ARBITER AND WRAPPERS
  localparam int CLIENTS = 3;

  logic [CLIENTS-1:0]   request = '0;
  logic [CLIENTS-1:0]   request_write = '0;
  logic [8*CLIENTS-1:0] request_address = '0;
  logic [CLIENTS-1:0]   grant;
  logic [CLIENTS-1:0]   read_ready;
  logic                 sram_enable;
  logic                 sram_write;
  logic [7:0]           sram_address;
  logic                 test_mode = 1'b0;
  logic                 scan_en = 1'b0;
  logic [255:0]         write_data = '0;
  logic [255:0]         wide_data;
  logic [31:0]          narrow_data;

  hbe_port_arbiter #(.CLIENTS(CLIENTS)) u_arbiter (
    .clk             (clk),
    .rst_n           (rst_n),
    .request         (request),
    .request_write   (request_write),
    .request_address (request_address),
    .grant           (grant),
    .read_ready      (read_ready),
    .sram_enable     (sram_enable),
    .sram_write      (sram_write),
    .sram_address    (sram_address)
  );

  hbe_sram_256x256 u_wide (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .enable     (sram_enable),
    .write      (sram_write),
    .address    (sram_address),
    .write_data (write_data),
    .read_data  (wide_data)
  );

  hbe_sram_256x32 u_narrow (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .enable     (sram_enable),
    .write      (sram_write),
    .address    (sram_address),
    .write_data (write_data[31:0]),
    .read_data  (narrow_data)
  );

  logic [255:0] reference [256];
  logic [255:0] expected [CLIENTS];
  int           grant_cycle [CLIENTS];
  int           cycle = 0;
  bit           read_pending [CLIENTS];
  int           served [CLIENTS];

  always @(posedge clk) cycle <= cycle + 1;

  // Clients follow the contract: a request stays up until its grant pulse and is dropped or
  // replaced at the edge that ends the grant cycle, as is the write word. Client 0 writes
  // every address first and then writes and reads at random, the others only read.
  task automatic run_port(input int cycles, input int load);
    logic [CLIENTS-1:0]   next_request;
    logic [CLIENTS-1:0]   next_write;
    logic [8*CLIENTS-1:0] next_address;
    logic [255:0]         next_data;
    int                   fill = 0;

    for (int i = 0; i < CLIENTS; i++) begin
      read_pending[i] = 1'b0;
      served[i] = 0;
    end
    next_request = '0;
    next_write = '0;
    next_address = '0;
    next_data = '0;
    repeat (cycles) begin
      @(posedge clk);
      #0.05;
      request = next_request;
      request_write = next_write;
      request_address = next_address;
      write_data = next_data;

      #0.05;
      for (int i = 0; i < CLIENTS; i++) begin
        if (read_ready[i]) begin
          checks++;
          if (!read_pending[i]) fail($sformatf("read_ready %0d without a read", i));
          if (cycle != grant_cycle[i] + 2) fail($sformatf("read_ready %0d %0d cycles after grant", i, cycle - grant_cycle[i]));
          if (wide_data !== expected[i]) fail($sformatf("client %0d wide word %h, expected %h", i, wide_data, expected[i]));
          if (narrow_data !== expected[i][31:0]) fail($sformatf("client %0d narrow word %h", i, narrow_data));
          read_pending[i] = 1'b0;
        end
        if (grant[i]) begin
          if (!request[i]) fail($sformatf("grant %0d without request", i));
          grant_cycle[i] = cycle;
          served[i]++;
          if (request_write[i]) begin
            reference[request_address[8*i +: 8]] = write_data;
          end else begin
            expected[i] = reference[request_address[8*i +: 8]];
            read_pending[i] = 1'b1;
          end
        end
      end
      if ($countones(grant) > 1) fail("two grants at once");
      if (sram_enable !== |grant) fail("macro enable apart from grant");

      for (int i = 0; i < CLIENTS; i++) begin
        if (grant[i] || !request[i]) begin
          if (i == 0 && fill < 256) begin
            next_request[0] = 1'b1;
            next_write[0] = 1'b1;
            next_address[7:0] = 8'(fill);
            fill += grant[0];
            next_request[0] = (fill < 256) || ($urandom_range(99) < load);
          end else begin
            next_request[i] = (fill == 256) && ($urandom_range(99) < load);
            next_write[i] = (i == 0) && $urandom_range(1) == 1;
            next_address[8*i +: 8] = 8'($urandom_range(255));
          end
        end
        if (i == 0 && grant[0]) next_data = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
      end
    end
    for (int i = 0; i < CLIENTS; i++) begin
      $display("client %0d served %0d", i, served[i]);
      if (served[i] == 0) fail($sformatf("client %0d never served", i));
    end
  endtask

  // A write granted in test mode must leave the word alone, and a later read returns the old one.
  task automatic run_test_mode();
    logic [7:0] address;
    address = 8'($urandom);
    @(negedge clk);
    request = '0;
    test_mode = 1'b1;
    request[0] = 1'b1;
    request_write[0] = 1'b1;
    request_address[7:0] = address;
    write_data = ~reference[address];
    do begin
      @(posedge clk);
      #0.1;
    end while (!grant[0]);
    @(posedge clk);
    #0.05 request = '0;
    @(negedge clk);
    test_mode = 1'b0;
    request[1] = 1'b1;
    request_write[1] = 1'b0;
    request_address[15:8] = address;
    do begin
      @(posedge clk);
      #0.1;
    end while (!grant[1]);
    @(posedge clk);
    #0.05 request = '0;
    @(posedge clk);
    #0.1;
    checks++;
    if (!read_ready[1]) fail("no read return after the test mode write");
    if (wide_data !== reference[address]) fail("a write went through in test mode");
    if (narrow_data !== reference[address][31:0]) fail("a narrow write went through in test mode");
  endtask

  // LANE PORT
  logic [127:0] lane_in_data = '0;
  logic [3:0]   lane_in_valid = '0;
  logic [127:0] lane_out_data;
  logic [3:0]   lane_out_valid;
  logic         lane0_valid;
  logic [31:0]  lane0_word;
  logic         lane0_next_valid;
  logic [31:0]  lane0_next_word;

  hbe_lane_port u_lane (
    .clk              (clk),
    .rst_n            (rst_n),
    .lane_in_data     (lane_in_data),
    .lane_in_valid    (lane_in_valid),
    .lane_out_data    (lane_out_data),
    .lane_out_valid   (lane_out_valid),
    .lane0_valid      (lane0_valid),
    .lane0_word       (lane0_word),
    .lane0_next_valid (lane0_next_valid),
    .lane0_next_word  (lane0_next_word)
  );

  // Lanes change at the falling edge and are checked just after the rising edge. A reset of
  // random length is dropped into the traffic now and then.
  task automatic run_lane(input int cycles);
    logic [127:0] data_history [2];
    logic [3:0]   valid_history [2];
    logic         reset_history [2];
    int           reset_left = 0;

    for (int k = 0; k < 2; k++) begin
      data_history[k] = '0;
      valid_history[k] = '0;
      reset_history[k] = 1'b1;
    end
    repeat (cycles) begin
      @(negedge clk);
      if (reset_left > 0) reset_left--;
      else if ($urandom_range(199) == 0) reset_left = 8 + $urandom_range(4);
      rst_n = (reset_left == 0);
      lane_in_data = {$urandom, $urandom, $urandom, $urandom};
      lane_in_valid = 4'($urandom);

      @(posedge clk);
      data_history[1] = data_history[0];
      valid_history[1] = valid_history[0];
      reset_history[1] = reset_history[0];
      data_history[0] = lane_in_data;
      valid_history[0] = lane_in_valid;
      reset_history[0] = rst_n;

      #0.1;
      checks++;
      if (cycle > 3) begin
        if (lane_out_data !== {32'h0, data_history[1][127:32]}) fail($sformatf("lane data out %h, expected %h", lane_out_data, data_history[1][127:32]));
        if (lane_out_valid !== {1'b0, valid_history[1][3:1]}) fail("lane valid out");
      end
      if (lane0_next_valid !== (reset_history[0] && valid_history[0][0])) fail("lane 0 capture valid");
      if (lane0_valid !== (reset_history[0] && reset_history[1] && valid_history[1][0])) fail("lane 0 decode valid");
      if (lane0_next_valid && lane0_next_word !== data_history[0][31:0]) fail("lane 0 capture word");
      if (lane0_valid && lane0_word !== data_history[1][31:0]) fail("lane 0 decode word");
    end
    rst_n = 1'b1;
  endtask

  // CONFIGURATION
  logic         config_write = 1'b0;
  logic [6:0]   config_address = '0;
  logic [15:0]  config_data = '0;
  logic         config_apply = 1'b0;
  logic         config_error_event = 1'b0;
  logic [10:0]  width;
  logic [12:0]  height;
  logic [8:0]   index_threshold;
  logic [10:0]  luma_threshold;
  logic [2:0]   gradient_shift;
  logic [9:0]   override_coefficient;
  logic [639:0] coefficients;
  logic         config_error;

  hbe_config u_config (
    .clk                  (clk),
    .rst_n                (rst_n),
    .write                (config_write),
    .address              (config_address),
    .data                 (config_data),
    .apply                (config_apply),
    .error_event          (config_error_event),
    .width                (width),
    .height               (height),
    .index_threshold      (index_threshold),
    .luma_threshold       (luma_threshold),
    .gradient_shift       (gradient_shift),
    .override_coefficient (override_coefficient),
    .coefficients         (coefficients),
    .error                (config_error)
  );

  function automatic int clamp(input int value, input int low, input int high);
    return (value < low) ? low : (value > high) ? high : value;
  endfunction

  function automatic int config_low(input int address);
    return (address == 64) ? 16 : (address == 65) ? 8 : 0;
  endfunction

  function automatic int config_high(input int address);
    case (address)
      64: return 2000;
      65: return 8191;
      66: return 511;
      67: return 2047;
      68: return 5;
      default: return 1023;
    endcase
  endfunction

  // Registers 0 to 69 of the register table, the active set beside the shadow set.
  int shadow_set [70];
  int active_set [70];
  bit reference_error;

  task automatic reset_config_model();
    for (int a = 0; a < 70; a++) shadow_set[a] = 0;
    shadow_set[64] = 2000;
    shadow_set[65] = 8191;
    shadow_set[66] = 64;
    shadow_set[67] = 32;
    shadow_set[68] = 3;
    active_set = shadow_set;
    reference_error = 1'b0;
  endtask

  task automatic check_config();
    checks++;
    if (width !== 11'(active_set[64])) fail($sformatf("WIDTH %0d, expected %0d", width, active_set[64]));
    if (height !== 13'(active_set[65])) fail($sformatf("HEIGHT %0d, expected %0d", height, active_set[65]));
    if (index_threshold !== 9'(active_set[66])) fail("INDEX_THRESHOLD");
    if (luma_threshold !== 11'(active_set[67])) fail("LUMA_THRESHOLD");
    if (gradient_shift !== 3'(active_set[68])) fail("GRADIENT_SHIFT");
    if (override_coefficient !== 10'(active_set[69])) fail("OVERRIDE_COEFFICIENT");
    for (int g = 0; g < 64; g++) begin
      if (coefficients[10*g +: 10] !== 10'(active_set[g])) fail($sformatf("COEFFICIENT[%0d] %0d, expected %0d", g, coefficients[10*g +: 10], active_set[g]));
    end
    if (config_error !== reference_error) fail($sformatf("error %0d, expected %0d", config_error, reference_error));
  endtask

  task automatic run_config(input int cycles);
    int  address;
    int  value;
    int  high;
    bit  write;
    bit  apply;
    bit  event_pulse;

    reset_config_model();
    @(posedge clk);
    #0.1 check_config();
    repeat (cycles) begin
      @(negedge clk);
      write = $urandom_range(2) != 0;
      address = ($urandom_range(9) == 0) ? $urandom_range(127) : $urandom_range(70);
      high = config_high(address);
      case ($urandom_range(5))
        0: value = $urandom_range(65535);
        1: value = config_low(address) - 1 + $urandom_range(2);
        2: value = high - 1 + $urandom_range(2);
        default: value = $urandom_range(high);
      endcase
      value = clamp(value, 0, 65535);
      apply = $urandom_range(15) == 0;
      event_pulse = $urandom_range(40) == 0;
      rst_n = $urandom_range(400) != 0;
      config_write = write;
      config_address = 7'(address);
      config_data = 16'(value);
      config_apply = apply;
      config_error_event = event_pulse;

      @(posedge clk);
      if (!rst_n) begin
        reset_config_model();
      end else begin
        if (apply) active_set = shadow_set;
        if (write && address < 70) begin
          shadow_set[address] = clamp(value, config_low(address), high);
          if (value != shadow_set[address]) reference_error = 1'b1;
        end
        if (write && address > 70) reference_error = 1'b1;
        if (event_pulse) reference_error = 1'b1;
        else if (write && address == 70) reference_error = 1'b0;
      end
      #0.1 check_config();
    end
    rst_n = 1'b1;
    config_write = 1'b0;
    config_apply = 1'b0;
    config_error_event = 1'b0;
  endtask

  // NORMALIZER AND RESULT PORT
  localparam int NORMALIZER_LATENCY = 6;

  logic        normal_in_valid = 1'b0;
  logic [15:0] normal_in_w = '0;
  logic [15:0] normal_in_q = '0;
  logic        normal_in_flag = 1'b0;
  logic [10:0] normal_in_column = '0;
  logic        normal_in_first = 1'b0;
  logic        normal_in_last = 1'b0;
  logic        normal_valid;
  logic [7:0]  normal_index;
  logic [7:0]  normal_confidence;
  logic        normal_flag;
  logic [10:0] normal_column;
  logic        normal_first;
  logic        normal_last;
  logic        result_error_in = 1'b0;
  logic        res_valid;
  logic [7:0]  res_index;
  logic [7:0]  res_confidence;
  logic        res_flag;
  logic [10:0] res_column;
  logic        res_first;
  logic        res_error;
  logic        result_last;

  hbe_normalizer u_normalizer (
    .clk            (clk),
    .rst_n          (rst_n),
    .in_valid       (normal_in_valid),
    .in_w           (normal_in_w),
    .in_q           (normal_in_q),
    .in_flag        (normal_in_flag),
    .in_column      (normal_in_column),
    .in_first       (normal_in_first),
    .in_last        (normal_in_last),
    .out_valid      (normal_valid),
    .out_index      (normal_index),
    .out_confidence (normal_confidence),
    .out_flag       (normal_flag),
    .out_column     (normal_column),
    .out_first      (normal_first),
    .out_last       (normal_last)
  );

  hbe_result_port u_result (
    .clk            (clk),
    .rst_n          (rst_n),
    .in_valid       (normal_valid),
    .in_index       (normal_index),
    .in_confidence  (normal_confidence),
    .in_flag        (normal_flag),
    .in_column      (normal_column),
    .in_first       (normal_first),
    .in_last        (normal_last),
    .error          (result_error_in),
    .res_valid      (res_valid),
    .res_index      (res_index),
    .res_confidence (res_confidence),
    .res_flag       (res_flag),
    .res_column     (res_column),
    .res_first      (res_first),
    .res_error      (res_error),
    .result_last    (result_last)
  );

  function automatic logic [7:0] expected_index(input int w, input int q);
    longint quotient;
    if (q == 0) return 8'd0;
    quotient = (longint'(w) * 256 + q / 2) / q;
    return (quotient > 255) ? 8'd255 : 8'(quotient);
  endfunction

  function automatic logic [7:0] expected_confidence(input int q);
    int rounded;
    rounded = (q + 128) / 256;
    return (rounded > 255) ? 8'd255 : 8'(rounded);
  endfunction

  typedef struct {
    int          w;
    int          q;
    logic        flag;
    logic [10:0] column;
    logic        first;
    logic        last;
  } sample_t;

  sample_t samples [$];
  sample_t directed [$];
  int      corners [$];

  // 0 to 3, every power of two from 4 with its neighbours, and five values near 65535
  function automatic void make_corners();
    corners = '{0, 1, 2, 3};
    for (int k = 2; k < 16; k++) begin
      if (k > 2) corners.push_back((1 << k) - 1);
      corners.push_back(1 << k);
      corners.push_back((1 << k) + 1);
    end
    corners.push_back(65024);
    corners.push_back(65025);
    corners.push_back(65280);
    corners.push_back(65534);
    corners.push_back(65535);
  endfunction

  function automatic sample_t new_sample(input int w, input int q);
    sample_t sample;
    sample.w = w;
    sample.q = q;
    sample.flag = 1'($urandom);
    sample.column = 11'($urandom);
    sample.first = 1'($urandom);
    sample.last = 1'($urandom);
    return sample;
  endfunction

  // The directed samples are every pair of corner values, then for each quotient k from 1 to
  // 256 the two values of w on either side of the step from k - 1 to k (every corner q and 64
  // random ones), then sixteen values of q for each k that make 256 w + (q >> 1) exactly k x q.
  // The last set makes some division stage meet a remainder slice of exactly 1, 2 or 3 x q.
  task automatic make_directed();
    int divisors [$];
    int w;
    int t;

    make_corners();
    directed.delete();

    foreach (corners[i]) begin
      foreach (corners[j]) begin
        directed.push_back(new_sample(corners[i], corners[j]));
      end
    end

    foreach (corners[i]) begin
      if (corners[i] > 0) divisors.push_back(corners[i]);
    end
    repeat (64) divisors.push_back($urandom_range(65535, 1));
    foreach (divisors[i]) begin
      for (int k = 1; k <= 256; k++) begin
        w = (k * divisors[i] - divisors[i] / 2 + 255) / 256;
        if (w <= 65535) directed.push_back(new_sample(w, divisors[i]));
        if (w >= 1 && w <= 65536) directed.push_back(new_sample(w - 1, divisors[i]));
      end
    end

    // An odd q = 2t + 1 gives 256 w = t (2k - 1) + k, so t is the solution modulo 256 of
    // t (2k - 1) + k = 0. An even q gives exact samples only at multiples of 512.
    for (int k = 1; k <= 256; k++) begin
      t = 0;
      while ((t * (2 * k - 1) + k) % 256 != 0) t++;
      for (int n = 0; n < 16; n++) begin
        int q;
        q = (n < 12) ? 2 * (t + 256 * $urandom_range(127)) + 1 : 512 * $urandom_range(127, 1);
        if ((k * q - q / 2) % 256 != 0) fail($sformatf("exact sample k=%0d q=%0d is not exact", k, q));
        w = (k * q - q / 2) / 256;
        if (w <= 65535) directed.push_back(new_sample(w, q));
      end
    end
  endtask

  // A pair whose quotient lies near the saturation point or a small value.
  function automatic sample_t pick_sample(input int kind);
    sample_t sample;
    int      target;
    sample.flag = 1'($urandom);
    sample.column = 11'($urandom);
    sample.first = 1'($urandom);
    sample.last = 1'($urandom);
    case (kind)
      0: begin
        sample.w = corners[$urandom_range(corners.size() - 1)];
        sample.q = corners[$urandom_range(corners.size() - 1)];
      end
      1: begin
        sample.q = $urandom_range(65535);
        target = 254 + $urandom_range(3);
        sample.w = clamp((target * sample.q - sample.q / 2) / 256 + $urandom_range(2) - 1, 0, 65535);
      end
      2: begin
        sample.w = $urandom_range(65025);
        sample.q = $urandom_range(65280);
      end
      3: begin
        sample.q = $urandom_range(65535);
        sample.w = $urandom_range(sample.q);
      end
      default: begin
        sample.w = $urandom_range(65535);
        sample.q = $urandom_range(65535);
      end
    endcase
    return sample;
  endfunction

  // The directed samples enter first, then random ones, at random gaps of zero to two cycles.
  // A result is expected exactly NORMALIZER_LATENCY cycles after its input and one more cycle
  // later on the result port. Resets start only among the random samples.
  task automatic run_normalizer(input int count);
    int      sent = 0;
    int      cycle_sent [$];
    int      received = 0;
    int      ported = 0;
    int      gap = 0;
    sample_t expect_normal;
    sample_t expect_port;
    sample_t last_port;
    sample_t port_queue [$];
    int      port_cycle [$];
    sample_t sample;
    bit      port_seen = 1'b0;
    bit      error_level = 1'b0;
    int      directed_count;
    int      latency;
    int      reset_left = 0;
    int      resets = 0;

    make_directed();
    directed_count = directed.size();
    $display("directed samples %0d", directed_count);
    while (sent < count + directed_count || samples.size() > 0 || port_queue.size() > 0) begin
      @(negedge clk);
      if (reset_left > 0) reset_left--;
      else if (sent > directed_count && $urandom_range(1999) == 0) reset_left = 8;
      rst_n = (reset_left == 0);
      result_error_in = error_level;
      error_level = $urandom_range(30) == 0 ? ~error_level : error_level;
      if (gap > 0) begin
        gap--;
        normal_in_valid = 1'b0;
        normal_in_w = 16'($urandom);
        normal_in_q = 16'($urandom);
      end else if (sent < count + directed_count) begin
        if (sent < directed_count) begin
          sample = directed[sent];
        end else begin
          sample = pick_sample($urandom_range(5));
        end
        normal_in_valid = 1'b1;
        normal_in_w = 16'(sample.w);
        normal_in_q = 16'(sample.q);
        normal_in_flag = sample.flag;
        normal_in_column = sample.column;
        normal_in_first = sample.first;
        normal_in_last = sample.last;
        samples.push_back(sample);
        cycle_sent.push_back(cycle);
        sent++;
        gap = $urandom_range(2);
      end else begin
        normal_in_valid = 1'b0;
      end

      @(posedge clk);
      #0.1;
      if (!rst_n) begin
        if (normal_valid || res_valid || result_last || res_error) fail("outputs active in reset");
        resets++;
        // the result port takes a result in flight into its fields, with res_valid low
        if (port_queue.size() > 0 && port_cycle[0] == cycle) begin
          last_port = port_queue[0];
          port_seen = 1'b1;
        end
        samples.delete();
        cycle_sent.delete();
        port_queue.delete();
        port_cycle.delete();
        continue;
      end
      if (normal_valid) begin
        checks++;
        if (samples.size() == 0) begin
          fail("normalizer result without input");
        end else begin
          expect_normal = samples.pop_front();
          latency = cycle - cycle_sent.pop_front();
          if (latency != NORMALIZER_LATENCY) fail($sformatf("normalizer latency %0d", latency));
          if (normal_index !== expected_index(expect_normal.w, expect_normal.q))
            fail($sformatf("index w=%0d q=%0d gave %0d, expected %0d", expect_normal.w, expect_normal.q, normal_index, expected_index(expect_normal.w, expect_normal.q)));
          if (normal_confidence !== expected_confidence(expect_normal.q))
            fail($sformatf("confidence q=%0d gave %0d", expect_normal.q, normal_confidence));
          if ({normal_flag, normal_column, normal_first, normal_last} !== {expect_normal.flag, expect_normal.column, expect_normal.first, expect_normal.last})
            fail("normalizer side fields");
          port_queue.push_back(expect_normal);
          port_cycle.push_back(cycle + 1);
          received++;
        end
      end
      if (res_error !== result_error_in) fail("res_error does not follow the error level");

      if (res_valid) begin
        checks++;
        if (port_queue.size() == 0) begin
          fail("result without input");
        end else begin
          expect_port = port_queue.pop_front();
          if (cycle != port_cycle.pop_front()) fail("result port latency");
          last_port = expect_port;
          port_seen = 1'b1;
          ported++;
        end
        if (result_last !== expect_port.last) fail("result_last");
      end else if (result_last !== 1'b0) begin
        fail("result_last without a result");
      end
      if (port_seen) begin
        if (res_index !== expected_index(last_port.w, last_port.q)) fail("res_index");
        if (res_confidence !== expected_confidence(last_port.q)) fail("res_confidence");
        if ({res_flag, res_column, res_first} !== {last_port.flag, last_port.column, last_port.first}) fail("res side fields");
      end
    end
    $display("results %0d, reset cycles %0d", ported, resets);
    if (ported == 0 || (count > 10000 && resets == 0)) fail("too few results or no reset");
  endtask

  // MACRO MODELS
  // The kit model ORs every write into the old word, so the bench carries its own.

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    repeat (4) @(posedge clk);
    #0.1 rst_n = 1'b1;
    case (test_name)
      "port": begin
        run_port(4000, 60);
        run_test_mode();
      end
      "lane": run_lane(4000);
      "config": run_config(20000);
      "normalizer": run_normalizer(200000);
      default: fail({"unknown test ", test_name});
    endcase
    $display("checks %0d errors %0d", checks, errors);
    if (errors == 0 && checks > 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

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
