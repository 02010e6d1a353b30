`timescale 1ns/1ps

package ssbm_tb_pkg;

  // RING
  localparam logic [5:0]  NODE = 6'd21;
  localparam logic [31:0] ID_VALUE = 32'h55B0_0001;
  localparam int          RESPONSE_TIMEOUT = 4000;   // clk_ring cycles

  // REGISTER MAP
  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_CONTROL = 16'h0001;
  localparam logic [15:0] ADDR_STATUS = 16'h0002;
  localparam logic [15:0] ADDR_BAD_WINDOWS = 16'h0003;
  localparam logic [15:0] ADDR_POSTED = 16'h0004;
  localparam logic [15:0] ADDR_CELL_ID = 16'h0005;
  localparam logic [15:0] ADDR_NCO_OFFSET = 16'h0006;
  localparam logic [15:0] ADDR_SSB_MASK = 16'h0007;
  localparam logic [15:0] ADDR_SSB_POS = 16'h0008;
  localparam logic [15:0] ADDR_GAIN_MULT = 16'h0010;
  localparam logic [15:0] ADDR_LOOP_SHIFT = 16'h0011;
  localparam logic [15:0] ADDR_TARGET = 16'h0018;
  localparam logic [15:0] ADDR_BOOST = 16'h0020;
  localparam logic [15:0] ADDR_RESULT = 16'h1000;
  localparam logic [15:0] ADDR_WEIGHT = 16'h2000;

  localparam logic [7:0] STATUS_DONE = 8'h00;
  localparam logic [7:0] STATUS_CORE_RESET = 8'h01;
  localparam logic [7:0] STATUS_NO_REGISTER = 8'h02;

  // WINDOWS AND BURSTS
  localparam int WINDOW_TIMES = 8768;
  localparam int WINDOW_CYCLES = 2 * WINDOW_TIMES;
  localparam int EVENT_DELAY = 4000;   // sample times after the first window opens
  localparam int STREAMS = 16;
  localparam int UPDATES_PER_BURST = 17;
  localparam int EVENT_WU_HELD = 8;
  localparam int EVENT_CORE_RESET_WU = 9;
  localparam int EVENT_WU_HELD_FRAMES = 10;
  localparam int WU_HELD_FRAMES = 3;     // windows that close before wu_ready returns
  localparam int HELD_LOST_SLOT = 3;     // the window of a held frame that finds no free bank
  localparam int HELD_RELEASE_LEAD = 80; // sample times from wu_ready's return to the last window

  bit failed = 1'b0;

  task automatic fail(input string reason);
    if (!failed) begin
      failed = 1'b1;
      $display("FAIL %s", reason);
      $display("BENCH FAIL");
      $finish;
    end
  endtask

  function automatic int packet_length(input logic [7:0] header);
    case (header[7:6])
      2'b00: return 3;
      2'b01: return 7;
      2'b10: return 6;
      default: return 2;
    endcase
  endfunction

  // Readable bits of a register, 0 for those the bench never reads back.
  function automatic logic [31:0] register_mask(input logic [15:0] address);
    if (address == ADDR_CONTROL) return 32'h1;
    if (address == ADDR_CELL_ID) return 32'h3FF;
    if (address == ADDR_NCO_OFFSET) return 32'h7FF;
    if (address == ADDR_SSB_MASK) return 32'hFF;
    if (address >= ADDR_SSB_POS && address < ADDR_SSB_POS + 8) return 32'h7FFFF;
    if (address == ADDR_GAIN_MULT) return 32'hFFFF;
    if (address == ADDR_LOOP_SHIFT) return 32'h7;
    if (address >= ADDR_TARGET && address < ADDR_TARGET + 8) return 32'h1FFFFF;
    if (address >= ADDR_BOOST && address < ADDR_BOOST + 8) return 32'hFF;
    if (address >= ADDR_WEIGHT && address < ADDR_WEIGHT + 512) return 32'hFFFF_FFFF;
    return 32'h0;
  endfunction

endpackage
