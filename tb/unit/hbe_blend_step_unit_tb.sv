// Unit bench of the recursion step against y = x + ((a (p - x) + 512) >>> 10), one +test= run for each group of cases.
`timescale 1ns / 1ps

module hbe_blend_step_unit_tb;

  // CLOCK AND DUT
  logic clk = 1'b0;
  always #0.4 clk = ~clk;

  logic        start = 1'b0;
  logic        finish = 1'b0;
  logic        pass_through = 1'b0;
  logic [15:0] x = '0;
  logic [15:0] p = '0;
  logic [9:0]  coefficient = '0;
  logic [15:0] y;
  logic        feedback = 1'b0;   // p follows y, as in the passes
  logic [15:0] p_driven;

  assign p_driven = feedback ? y : p;

  hbe_blend_step dut (
    .clk          (clk),
    .start        (start),
    .finish       (finish),
    .pass_through (pass_through),
    .x            (x),
    .p            (p_driven),
    .coefficient  (coefficient),
    .y            (y)
  );

  int    errors = 0;
  int    checks = 0;
  int    seed = 1;
  string test_name = "near";

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) $display("ERROR %0t %s", $time, message);
  endtask

  // REFERENCE
  // The step as the specification writes it, in signed integers.
  function automatic int step(input int a, input int previous, input int pixel, input bit pass);
    if (pass) return pixel;
    return pixel + ((a * (previous - pixel) + 512) >>> 10);
  endfunction

  // MODEL OF THE REGISTERS
  // Stage 1 holds the expected result of the inputs it loaded, and y follows it on finish.
  int    stage_expected;
  string stage_case;
  bit    stage_known = 1'b0;
  int    y_expected;
  string y_case;
  bit    y_known = 1'b0;

  // One clock cycle: the inputs are set after the edge, the model and the check follow the next
  // edge.
  task automatic cycle(input bit load, input bit store, input bit pass, input int a, input int previous, input int pixel);
    int expected_now;
    string case_now;

    start = load;
    finish = store;
    pass_through = pass;
    coefficient = 10'(a);
    x = 16'(pixel);
    p = 16'(previous);
    #0.1;
    if (feedback) previous = int'(p_driven);
    expected_now = step(a, previous, pixel, pass);
    case_now = $sformatf("a=%0d p=%0d x=%0d pass=%0b", a, previous, pixel, pass);

    @(posedge clk);
    if (store && stage_known) begin
      y_expected = stage_expected;
      y_case = stage_case;
      y_known = 1'b1;
    end
    if (load) begin
      stage_expected = expected_now;
      stage_case = case_now;
      stage_known = 1'b1;
    end

    #0.1;
    if (y_known) begin
      checks++;
      if (y !== 16'(y_expected)) fail($sformatf("%s gave y=%0d, expected %0d", y_case, y, y_expected));
    end
  endtask

  // One step at full rate: start and finish stay high, so every cycle loads both stages.
  task automatic stream(input int a, input int previous, input int pixel, input bit pass = 1'b0);
    cycle(1'b1, 1'b1, pass, a, previous, pixel);
  endtask

  // Two more cycles bring the last step to y.
  task automatic drain();
    cycle(1'b0, 1'b1, 1'b0, 0, 0, 0);
    cycle(1'b0, 1'b0, 1'b0, 0, 0, 0);
  endtask

  // TESTS
  // Every coefficient with p - x from -3 to 3, where only the rounding decides the result.
  task automatic run_near();
    int pixels [5];

    pixels = '{3, 1000, 32768, 65532, $urandom_range(65532, 3)};
    foreach (pixels[k]) begin
      for (int a = 0; a < 1024; a++) begin
        for (int difference = -3; difference <= 3; difference++) begin
          stream(a, pixels[k] + difference, pixels[k]);
        end
      end
    end
    drain();
  endtask

  // Coefficients 0, 1 and 1023 and neighbours, against p and x at and near both ends, p < x and p > x.
  task automatic run_ends();
    int coefficients [8];
    int values [8];

    coefficients = '{0, 1, 2, 511, 512, 513, 1022, 1023};
    values = '{0, 1, 2, 32767, 32768, 65533, 65534, 65535};
    foreach (coefficients[i]) begin
      foreach (values[j]) begin
        foreach (values[k]) begin
          stream(coefficients[i], values[j], values[k]);
        end
      end
    end
    drain();
  endtask

  // Random coefficients and pixels, half of the steps with p and x near opposite ends, and one
  // in 32 passed through.
  task automatic run_random(input int count);
    for (int i = 0; i < count; i++) begin
      case ($urandom_range(3))
        0: stream($urandom_range(1023), $urandom_range(65535), $urandom_range(65535), $urandom_range(7) == 0);
        1: stream($urandom_range(1023), $urandom_range(255), $urandom_range(65535, 65280));
        2: stream($urandom_range(1023), $urandom_range(65535, 65280), $urandom_range(255));
        default: stream($urandom_range(1023), $urandom_range(65535), $urandom_range(65535));
      endcase
    end
    drain();
  endtask

  // pass_through gives x whatever a and p are.
  task automatic run_pass(input int count);
    stream(1023, 0, 65535, 1'b1);
    stream(1023, 65535, 0, 1'b1);
    stream(0, 65535, 0, 1'b1);
    for (int i = 0; i < count; i++) begin
      stream($urandom_range(1023), $urandom_range(65535), $urandom_range(65535), $urandom_range(1));
    end
    drain();
  endtask

  // Random start and finish: each stage holds while its enable is low.
  task automatic run_enables(input int count);
    for (int i = 0; i < count; i++) begin
      cycle($urandom_range(1), $urandom_range(1), $urandom_range(3) == 0,
            $urandom_range(1023), $urandom_range(65535), $urandom_range(65535));
    end
    drain();
  endtask

  // Rows as the passes run them: one pixel every two cycles, p taken from y, the first pixel
  // passed through.
  task automatic run_loop(input int rows);
    feedback = 1'b1;
    for (int row = 0; row < rows; row++) begin
      int length;
      length = $urandom_range(40, 1);
      for (int column = 0; column < length; column++) begin
        int a;
        a = $urandom_range(7) == 0 ? 1023 : $urandom_range(1023);
        cycle(1'b1, 1'b0, column == 0, a, 0, $urandom_range(65535));
        cycle(1'b0, 1'b1, 1'b0, 0, 0, $urandom_range(65535));
      end
    end
    feedback = 1'b0;
    drain();
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    repeat (2) @(posedge clk);
    case (test_name)
      "near": run_near();
      "ends": run_ends();
      "random": run_random(200000);
      "pass": run_pass(5000);
      "enables": run_enables(20000);
      "loop": run_loop(500);
      default: fail({"unknown test ", test_name});
    endcase
    $display("checks %0d errors %0d", checks, errors);
    if (errors == 0 && checks > 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

  initial begin
    #2ms;
    $display("ERROR watchdog");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
