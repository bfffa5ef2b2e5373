package hbe_model;

  // BUILD
`ifndef HBE_ITERATIONS
`define HBE_ITERATIONS 2
`endif
  localparam int ITERATIONS = `HBE_ITERATIONS;   // smoother iterations, 1 to 3
`ifndef HBE_MAX_WIDTH
`define HBE_MAX_WIDTH 2000
`endif
  localparam int MAX_WIDTH = `HBE_MAX_WIDTH;     // top of the WIDTH range and its reset value
  localparam int ERROR_DELAY = 8;                // cycles from an offending word to res_error
  localparam int IDLE_MARGIN = 8;                // a start this far before the last result is not idle

  // REGISTER MAP
  localparam int ADDRESS_WIDTH = 64;
  localparam int ADDRESS_HEIGHT = 65;
  localparam int ADDRESS_INDEX_THRESHOLD = 66;
  localparam int ADDRESS_LUMA_THRESHOLD = 67;
  localparam int ADDRESS_GRADIENT_SHIFT = 68;
  localparam int ADDRESS_OVERRIDE = 69;
  localparam int ADDRESS_ERROR_CLEAR = 70;

  typedef struct packed {
    logic [63:0][9:0] coefficient;
    logic [10:0] width;
    logic [12:0] height;
    logic [8:0]  index_threshold;
    logic [10:0] luma_threshold;
    logic [2:0]  gradient_shift;
    logic [9:0]  override_coefficient;
  } register_set_t;

  typedef enum {
    WORD_NONE,
    WORD_IN_RESET,                               // dropped, no error
    WORD_BACK_TO_BACK,                           // dropped, error
    WORD_WRITE,
    WORD_WRITE_CLAMPED,                          // stored clamped, error
    WORD_BAD_ADDRESS,                            // dropped, error
    WORD_ERROR_CLEAR,
    WORD_FRAME_START_APPLIED,                    // shadow copied into the active set
    WORD_FRAME_START_DEFERRED,                   // earlier results still due, active set kept
    WORD_FRAME_START_EITHER,                     // inside the free window, sets equal
    WORD_PIXEL,
    WORD_START_IN_FRAME,                         // taken as a pixel, error
    WORD_STRAY_PIXEL                             // dropped, error
  } outcome_t;

  localparam int OUTCOMES = 13;

  function automatic register_set_t reset_registers();
    register_set_t set;
    set = '0;
    set.width = 11'(MAX_WIDTH);
    set.height = 13'd8191;
    set.index_threshold = 9'd64;
    set.luma_threshold = 11'd32;
    set.gradient_shift = 3'd3;
    return set;
  endfunction

  // LANE-0 WORDS
  function automatic logic [31:0] pixel_word(bit first, int luma, int index, int confidence,
                                             logic [3:0] filler = '0);
    return {1'b0, first, filler, luma[9:0], index[7:0], confidence[7:0]};
  endfunction

  function automatic logic [31:0] config_word(int address, int data, logic [7:0] filler = '0);
    return {1'b1, address[6:0], filler, data[15:0]};
  endfunction

  // REGISTER RANGES
  function automatic int range_low(int address);
    case (address)
      ADDRESS_WIDTH:  return 16;
      ADDRESS_HEIGHT: return 8;
      default:        return 0;
    endcase
  endfunction

  function automatic int range_high(int address);
    if (address < 64) return 1023;
    case (address)
      ADDRESS_WIDTH:           return MAX_WIDTH;
      ADDRESS_HEIGHT:          return 8191;
      ADDRESS_INDEX_THRESHOLD: return 511;
      ADDRESS_LUMA_THRESHOLD:  return 2047;
      ADDRESS_GRADIENT_SHIFT:  return 5;
      ADDRESS_OVERRIDE:        return 1023;
      default:                 return 0;
    endcase
  endfunction

  // Returns 1 when the value had to be clamped.
  function automatic bit write_register(ref register_set_t set, input int address, input int data);
    int value;
    bit clamped;
    value = data;
    clamped = 0;
    if (value < range_low(address)) begin
      value = range_low(address);
      clamped = 1;
    end
    if (value > range_high(address)) begin
      value = range_high(address);
      clamped = 1;
    end
    if (address < 64)
      set.coefficient[address] = value[9:0];
    else
      case (address)
        ADDRESS_WIDTH:           set.width = value[10:0];
        ADDRESS_HEIGHT:          set.height = value[12:0];
        ADDRESS_INDEX_THRESHOLD: set.index_threshold = value[8:0];
        ADDRESS_LUMA_THRESHOLD:  set.luma_threshold = value[10:0];
        ADDRESS_GRADIENT_SHIFT:  set.gradient_shift = value[2:0];
        ADDRESS_OVERRIDE:        set.override_coefficient = value[9:0];
        default: ;
      endcase
    return clamped;
  endfunction

  // ARITHMETIC
  function automatic int absolute(int value);
    return (value < 0) ? -value : value;
  endfunction

  // One pass step, rounded half up by the arithmetic shift.
  function automatic int blend(int x, int p, int a);
    return x + ((a * (p - x) + 512) >>> 10);
  endfunction

  function automatic int normal_index(int w, int q);
    int quotient;
    if (q == 0) return 0;
    quotient = (w * 256 + (q >> 1)) / q;
    return (quotient > 255) ? 255 : quotient;
  endfunction

  function automatic int normal_confidence(int q);
    int value;
    value = (q + 128) >> 8;
    return (value > 255) ? 255 : value;
  endfunction

  // FRAME
  class hbe_frame;
    int number;                                  // frames since the start of the run
    register_set_t set;
    int width;
    int height;
    int received;
    int luma[];
    int index[];
    int confidence[];

    // per pixel, frame order
    int luma_gradient[];
    int index_gradient[];
    int code[];
    bit raw_flag[];
    bit flag[];
    int coefficient[];

    // per result, output order
    int result_row[];
    int result_column[];
    int result_index[];
    int result_confidence[];
    bit result_flag[];

    function new(register_set_t active, int frame_number);
      set = active;
      number = frame_number;
      width = int'(active.width);
      height = int'(active.height);
      received = 0;
      luma = new[width * height];
      index = new[width * height];
      confidence = new[width * height];
    endfunction

    function void add_pixel(int pixel_luma, int pixel_index, int pixel_confidence);
      luma[received] = pixel_luma;
      index[received] = pixel_index;
      confidence[received] = pixel_confidence;
      received++;
    endfunction

    function bit complete();
      return received == width * height;
    endfunction

    // Rows of a frame cut by reset whose results depend on received pixels only.
    function int settled_rows();
      return received / width - 2;
    endfunction

    function int at(int row, int column);
      return row * width + column;
    endfunction

    // Pixels outside the frame read as the pixel itself, so their differences are 0.
    function int gradient(ref int plane[], input int row, int column);
      int here;
      int west;
      int north;
      here = plane[at(row, column)];
      west = (column > 0) ? plane[at(row, column - 1)] : here;
      north = (row > 0) ? plane[at(row - 1, column)] : here;
      return absolute(here - west) + absolute(here - north);
    endfunction

    function void find_coefficients();
      int size;
      size = width * height;
      luma_gradient = new[size];
      index_gradient = new[size];
      code = new[size];
      raw_flag = new[size];
      flag = new[size];
      coefficient = new[size];

      // gradients and raw flags
      for (int row = 0; row < height; row++)
        for (int column = 0; column < width; column++) begin
          int pixel;
          int shifted;
          pixel = at(row, column);
          luma_gradient[pixel] = gradient(luma, row, column);
          index_gradient[pixel] = gradient(index, row, column);
          shifted = luma_gradient[pixel] >> set.gradient_shift;
          code[pixel] = (shifted > 63) ? 63 : shifted;
          raw_flag[pixel] = (index_gradient[pixel] >= set.index_threshold)
                         && (luma_gradient[pixel] < set.luma_threshold);
        end

      // 5x5 dilation, clipped to the frame
      for (int row = 0; row < height; row++)
        for (int column = 0; column < width; column++) begin
          bit dilated;
          dilated = 0;
          for (int near_row = row - 2; near_row <= row + 2; near_row++)
            for (int near_column = column - 2; near_column <= column + 2; near_column++)
              if (near_row >= 0 && near_row < height && near_column >= 0 && near_column < width)
                dilated |= raw_flag[at(near_row, near_column)];
          flag[at(row, column)] = dilated;
        end

      // coefficient of each pixel
      for (int pixel = 0; pixel < size; pixel++)
        coefficient[pixel] = flag[pixel] ? int'(set.override_coefficient)
                                         : int'(set.coefficient[code[pixel]]);
    endfunction

    // The coefficient belongs to the link: moving east into column c crosses a(c),
    // moving west into column c crosses a(c + 1).
    function void horizontal_pass(int row, bit west_to_east, ref int in_w[], ref int in_q[],
                                  ref int out_w[], ref int out_q[]);
      if (west_to_east) begin
        out_w[at(row, 0)] = in_w[at(row, 0)];
        out_q[at(row, 0)] = in_q[at(row, 0)];
        for (int column = 1; column < width; column++) begin
          int a;
          a = coefficient[at(row, column)];
          out_w[at(row, column)] = blend(in_w[at(row, column)], out_w[at(row, column - 1)], a);
          out_q[at(row, column)] = blend(in_q[at(row, column)], out_q[at(row, column - 1)], a);
        end
      end else begin
        out_w[at(row, width - 1)] = in_w[at(row, width - 1)];
        out_q[at(row, width - 1)] = in_q[at(row, width - 1)];
        for (int column = width - 2; column >= 0; column--) begin
          int a;
          a = coefficient[at(row, column + 1)];
          out_w[at(row, column)] = blend(in_w[at(row, column)], out_w[at(row, column + 1)], a);
          out_q[at(row, column)] = blend(in_q[at(row, column)], out_q[at(row, column + 1)], a);
        end
      end
    endfunction

    function void vertical_pass(ref int in_w[], ref int in_q[], ref int out_w[], ref int out_q[]);
      for (int row = 0; row < height; row++)
        for (int column = 0; column < width; column++) begin
          int pixel;
          pixel = at(row, column);
          if (row == 0) begin
            out_w[pixel] = in_w[pixel];
            out_q[pixel] = in_q[pixel];
          end else begin
            out_w[pixel] = blend(in_w[pixel], out_w[at(row - 1, column)], coefficient[pixel]);
            out_q[pixel] = blend(in_q[pixel], out_q[at(row - 1, column)], coefficient[pixel]);
          end
        end
    endfunction

    function void compute();
      int size;
      int w[];
      int q[];
      int first_w[];
      int first_q[];
      int second_w[];
      int second_q[];
      bit east_first;
      int result;

      size = width * height;
      find_coefficients();

      // smoother channels, U4.12 and U0.16
      w = new[size];
      q = new[size];
      first_w = new[size];
      first_q = new[size];
      second_w = new[size];
      second_q = new[size];
      for (int pixel = 0; pixel < size; pixel++) begin
        w[pixel] = index[pixel] * confidence[pixel];
        q[pixel] = confidence[pixel] << 8;
      end

      // iterations, each starting in the direction the last one ended
      east_first = 1;
      for (int iteration = 1; iteration <= ITERATIONS; iteration++) begin
        for (int row = 0; row < height; row++) begin
          horizontal_pass(row, east_first, w, q, first_w, first_q);
          horizontal_pass(row, !east_first, first_w, first_q, second_w, second_q);
        end
        vertical_pass(second_w, second_q, w, q);
        east_first = !east_first;
      end

      // normalizer, in output order
      result_row = new[size];
      result_column = new[size];
      result_index = new[size];
      result_confidence = new[size];
      result_flag = new[size];
      result = 0;
      for (int row = 0; row < height; row++)
        for (int step = 0; step < width; step++) begin
          int column;
          int pixel;
          column = east_first ? step : width - 1 - step;
          pixel = at(row, column);
          result_row[result] = row;
          result_column[result] = column;
          result_index[result] = normal_index(w[pixel], q[pixel]);
          result_confidence[result] = normal_confidence(q[pixel]);
          result_flag[result] = flag[pixel];
          result++;
        end
    endfunction
  endclass

  // LANE-0 PROTOCOL
  class hbe_protocol;
    register_set_t shadow;
    register_set_t active;
    bit error;
    bit previous_valid;
    bit in_reset;
    hbe_frame receiving;                         // null while no frame expects pixels
    hbe_frame finished[$];                       // complete frames, oldest first
    hbe_frame cut;                               // the frame a reset broke off, if any
    longint results_owed;                        // results of every frame started since reset
    longint results_sent;
    longint pixels_taken;
    int frames_started;
    int outcome_count[OUTCOMES];
    string open_case;                            // why the last word could not be predicted

    function new();
      frames_started = 0;
      in_reset = 0;
      cut = null;
      for (int kind = 0; kind < OUTCOMES; kind++)
        outcome_count[kind] = 0;
      reset();
    endfunction

    function void reset();
      shadow = reset_registers();
      active = reset_registers();
      error = 0;
      previous_valid = 0;
      receiving = null;
      finished.delete();
      results_owed = 0;
      results_sent = 0;
      pixels_taken = 0;
      open_case = "";
    endfunction

    function longint outstanding();
      return results_owed - results_sent;
    endfunction

    // Results still due are at least two cycles apart, so the last of n comes 2n - 1 or
    // more cycles after the cycle at hand, and five or more make a start not idle.
    function bit free_window();
      return receiving == null && outstanding() >= 1 && 2 * outstanding() - 1 < IDLE_MARGIN;
    endfunction

    function bit start_unpredictable();
      return free_window() && shadow != active;
    endfunction

    function void note_result();
      results_sent++;
    endfunction

    // One cycle of lane 0 as the block samples it.
    function outcome_t cycle(bit reset_low, bit valid, logic [31:0] word);
      outcome_t outcome;
      outcome = WORD_NONE;
      if (reset_low) begin
        if (!in_reset) begin
          cut = receiving;
          reset();
        end
        in_reset = 1;
        if (valid) outcome = WORD_IN_RESET;

        // a word during reset does not count, so the next one is never back to back
        previous_valid = 0;
      end else begin
        in_reset = 0;
        if (valid) begin
          if (previous_valid) begin
            error = 1;
            outcome = WORD_BACK_TO_BACK;
          end else
            outcome = take_word(word);
        end
        previous_valid = valid;
      end
      outcome_count[outcome]++;
      return outcome;
    endfunction

    function outcome_t take_word(logic [31:0] word);
      if (word[31])
        return take_config(int'(word[30:24]), int'(word[15:0]));
      return take_pixel(word[30], int'(word[25:16]), int'(word[15:8]), int'(word[7:0]));
    endfunction

    function outcome_t take_config(int address, int data);
      if (address == ADDRESS_ERROR_CLEAR) begin
        error = 0;
        return WORD_ERROR_CLEAR;
      end
      if (address > ADDRESS_ERROR_CLEAR) begin
        error = 1;
        return WORD_BAD_ADDRESS;
      end
      if (write_register(shadow, address, data)) begin
        error = 1;
        return WORD_WRITE_CLAMPED;
      end
      return WORD_WRITE;
    endfunction

    function outcome_t take_pixel(bit first, int luma, int index, int confidence);
      outcome_t outcome;
      if (receiving == null) begin
        if (!first) begin
          error = 1;
          return WORD_STRAY_PIXEL;
        end
        if (outstanding() == 0) begin
          active = shadow;
          outcome = WORD_FRAME_START_APPLIED;
        end else if (!free_window())
          outcome = WORD_FRAME_START_DEFERRED;
        else begin
          if (shadow != active)
            open_case = "frame start inside the free window with a pending shadow set";
          outcome = WORD_FRAME_START_EITHER;
        end
        receiving = new(active, frames_started);
        frames_started++;
        results_owed += receiving.width * receiving.height;
      end else if (first) begin
        error = 1;
        outcome = WORD_START_IN_FRAME;
      end else
        outcome = WORD_PIXEL;

      receiving.add_pixel(luma, index, confidence);
      pixels_taken++;
      if (receiving.complete()) begin
        finished.push_back(receiving);
        receiving = null;
      end
      return outcome;
    endfunction
  endclass

endpackage
