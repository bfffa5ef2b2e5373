`timescale 1ns / 1ps

// The checks clear their state on the bench's reset, so they name the bench top.
`ifndef HBE_BENCH_TOP
`define HBE_BENCH_TOP kingsnake_hbe_tb
`endif

// FLAG MACRO
// The writer of u_flags has one word in flight. It reads the word at its first column, holds
// it while the word completes, and writes it back before it reads the next word. Every write
// to an address therefore follows a read of that address since the write before it. The row
// dilation reads the same words, so a read by it can also satisfy the check.
module hbe_flag_macro_check (
  input logic       clk,
  input logic       ce_in,
  input logic       we_in,
  input logic [7:0] addr_in
);

  logic [255:0] read_since_write;
  int           writes_checked;

  initial writes_checked = 0;

  always @(posedge clk) begin
    if (!`HBE_BENCH_TOP.rst_n) begin
      read_since_write <= '0;
    end else if (ce_in && !we_in) begin
      read_since_write[addr_in] <= 1'b1;
    end else if (ce_in && we_in) begin
      assert (read_since_write[addr_in])
        else $error("u_flags word %0d written without a read of it since the last write", addr_in);
      read_since_write <= '0;
      writes_checked <= writes_checked + 1;
    end
  end

  // A run with the checks passes only where each check reports writes.
  final $display("MACRO CHECK u_flags %m: %0d writes checked", writes_checked);

endmodule

// FORWARD MACRO
// A row writes each of its words once, when the word is complete, and never its last word.
// The next row starts in that last word and walks back, so two writes in a row never go to
// the same word. The check only arms in the u_forward instances, whose path holds
// "u_forward." (the name of the check itself also starts with u_forward).
// A new width takes effect only while the block is idle, and the first write of the next
// frame can then hit the last word of the frame before. The drain keeps the macro free of
// writes for far longer than 32 cycles, so the last word is forgotten after 32 quiet cycles.
module hbe_forward_macro_check #(
  parameter int ADDRESS_BITS = 8   // 6 on the 64x256
) (
  input logic                    clk,
  input logic                    ce_in,
  input logic                    we_in,
  input logic [ADDRESS_BITS-1:0] addr_in
);

  bit                      armed;
  logic                    written;
  logic [ADDRESS_BITS-1:0] last_address;
  int                      quiet_cycles;
  int                      writes_checked;

  initial armed = 0;
  initial writes_checked = 0;
  initial begin
    string path;
    path = $sformatf("%m");
    for (int i = 0; i + 10 <= path.len(); i++)
      if (path.substr(i, i + 9) == "u_forward.") armed = 1;
  end

  always @(posedge clk) begin
    if (!`HBE_BENCH_TOP.rst_n) begin
      written <= 1'b0;
      quiet_cycles <= 0;
    end else if (armed && ce_in && we_in) begin
      assert (!written || addr_in != last_address)
        else $error("u_forward word %0d written twice in a row", addr_in);
      written <= 1'b1;
      last_address <= addr_in;
      quiet_cycles <= 0;
      writes_checked <= writes_checked + 1;
    end else if (quiet_cycles < 32) begin
      quiet_cycles <= quiet_cycles + 1;
    end else begin
      written <= 1'b0;
    end
  end

  final if (armed) $display("MACRO CHECK u_forward %m: %0d writes checked", writes_checked);

endmodule

// TEST MODE
// test_mode holds the chip enable of every macro low, whatever its clients ask, because shift
// mode scrambles the client registers. The check counts the client requests that test_mode
// held off, so that a run in shift mode shows that it met some.
module hbe_test_mode_check (
  input logic clk,
  input logic test_mode,
  input logic enable,
  input logic ce_in
);

  int shift_cycles;
  int requests_held;

  initial shift_cycles = 0;
  initial requests_held = 0;

  always @(posedge clk) begin
    if (test_mode !== 1'b0) begin
      assert (ce_in === 1'b0)
        else $error("macro chip enable %b while test_mode is %b", ce_in, test_mode);
      shift_cycles <= shift_cycles + 1;
      if (enable === 1'b1) requests_held <= requests_held + 1;
    end
  end

  final $display("MACRO CHECK test_mode %m: %0d cycles in shift mode, %0d requests held off",
                 shift_cycles, requests_held);

endmodule

// COLLECTING WORDS
// Each stage of an iteration runs a fixed number of cycles after its advance. The first pass
// finishes a pixel two cycles after the advance and its lane of the collecting words loads in
// the cycle after that, so a collect three cycles after an advance is the only one allowed.
// The iteration takes its reset a cycle after the bench, and the check clears on both.
module hbe_collect_check (
  input logic clk,
  input logic rst_n,
  input logic in_advance,
  input logic collect
);

  logic [3:1] advanced;
  int         collects_checked;

  initial collects_checked = 0;

  always @(posedge clk) begin
    if (!rst_n || !`HBE_BENCH_TOP.rst_n) begin
      advanced <= '0;
    end else begin
      advanced <= {advanced[2:1], in_advance};
      if (collect) begin
        assert (advanced[3])
          else $error("forward buffer collects a lane without an advance three cycles before");
        collects_checked <= collects_checked + 1;
      end
    end
  end

  final $display("MACRO CHECK collect %m: %0d collects checked", collects_checked);

endmodule

// BINDS
// The block bench may not reach inside the design, so this file stays out of the bench that
// sign-off runs and is compiled only into own runs of the bench. The macro checks sample the
// macro pins on the wrapper's free clock, because the gated macro clock stops in reset, and
// tb/hbe_macro_clock_check.sv holds the macro's own edges to the cycles that these checks see.
// The 256-bit wrappers of every level are bound alike, and a level leaves the other's binds
// unused.
bind hbe_sram_256x32 hbe_flag_macro_check u_flag_check (.clk, .ce_in (u_macro.ce_in), .we_in (u_macro.we_in),
                                                        .addr_in (u_macro.addr_in));
bind hbe_sram_256x256 hbe_forward_macro_check u_forward_check (.clk, .ce_in (u_macro.ce_in), .we_in (u_macro.we_in),
                                                               .addr_in (u_macro.addr_in));
bind hbe_sram_64x256 hbe_forward_macro_check #(.ADDRESS_BITS (6)) u_forward_check (.clk, .ce_in (u_macro.ce_in),
                                                                                  .we_in (u_macro.we_in),
                                                                                  .addr_in (u_macro.addr_in));
bind hbe_sram_256x32 hbe_test_mode_check u_test_mode_check (.clk, .test_mode, .enable, .ce_in (u_macro.ce_in));
bind hbe_sram_256x256 hbe_test_mode_check u_test_mode_check (.clk, .test_mode, .enable, .ce_in (u_macro.ce_in));
bind hbe_sram_64x256 hbe_test_mode_check u_test_mode_check (.clk, .test_mode, .enable, .ce_in (u_macro.ce_in));
bind hbe_iteration hbe_collect_check u_collect_check (.clk, .rst_n, .in_advance, .collect (u_forward_buffer.collect));
