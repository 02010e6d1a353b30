module sample_path_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int ENTRIES = ssbm_pkg::WINDOW_ENTRIES;
  localparam int SAMPLES = ENTRIES * 8;

  // CLOCKS AND RESETS
  logic clk_fb = 1'b0;
  logic clk_core = 1'b0;
  logic rst_fb_n = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_fb;
  logic rst_core;
  logic fb_unit_rst;
  logic core_unit_rst;

  initial begin
    forever begin
      #(8.138 * (1000 + $urandom_range(10)) / 2000.0);
      clk_fb = ~clk_fb;
    end
  end

  initial begin
    #0.29;
    forever begin
      #((1000 + $urandom_range(10)) / 2000.0);
      clk_core = ~clk_core;
    end
  end

  rst_sync u_rst_fb_sync (
    .clk         (clk_fb),
    .rst_n_async (rst_fb_n),
    .scan_mode   (1'b0),
    .rst         (rst_fb)
  );

  rst_sync u_rst_core_sync (
    .clk         (clk_core),
    .rst_n_async (rst_core_n),
    .scan_mode   (1'b0),
    .rst         (rst_core)
  );

  // FB PINS AND SETTINGS
  logic [255:0]     fb_data = '0;
  logic             fb_valid = 1'b0;
  logic             fb_frame = 1'b0;
  logic [1:0]       fb_ant_sel = '0;
  logic             cfg_enable = 1'b0;
  logic [7:0]       cfg_ssb_mask = '0;
  logic [7:0][18:0] cfg_ssb_pos = '0;

  // CROSSINGS
  logic             set_push;
  logic [22:0]      set_wdata;
  logic             set_wready;
  logic             set_wbusy;
  logic             set_wheld;
  logic             set_released;
  logic             set_valid;
  logic [22:0]      set_data;
  logic             set_pop;
  logic             set_rbusy;
  logic             set_rheld;

  logic             desc_push;
  logic [16:0]      desc_wdata;
  logic             desc_ready;
  logic             desc_wbusy;
  logic             desc_wheld;
  logic             desc_valid;
  logic [16:0]      desc_data;
  logic             desc_pop;
  logic             desc_rbusy;
  logic             desc_rheld;

  logic             entry_push;
  logic [255:0]     entry_wdata;
  logic             entry_ready;
  logic             entry_wheld;
  logic             entry_wbusy;
  logic             entry_valid;
  logic [255:0]     entry_data;
  logic             entry_pop;
  logic             entry_rheld;
  logic             entry_rbusy;

  logic             mem_we;
  logic [5:0]       mem_waddr;
  logic [255:0]     mem_wdata;
  logic             mem_re;
  logic [5:0]       mem_raddr;
  logic [255:0]     mem_rdata;
  logic [6:0]       wptr_gray;
  logic [6:0]       rptr_gray;
  logic             wreq;
  logic             wack;
  logic             rreq;
  logic             rack;

  // READER OUTPUTS
  logic             smp_valid;
  logic             smp_ready = 1'b1;
  logic [3:0]       smp_stream;
  logic [15:0]      smp_i;
  logic [15:0]      smp_q;
  logic             smp_first;
  logic             smp_last;
  logic             win_open;
  logic [2:0]       win_ssb;
  logic [1:0]       win_ant_sel;
  logic [3:0]       win_seq;
  logic             win_close;
  logic             win_good;
  logic             win_abort;
  logic             window_active;
  logic             ev_bad_window;
  logic             ev_burst_lost;

  // Each domain's units stay in reset while their own FIFO requests are
  // outstanding, and the FIFO halves see only the synchronized reset.
  assign fb_unit_rst = rst_fb | set_rbusy | desc_wbusy | entry_wbusy;
  assign core_unit_rst = rst_core | set_wbusy | desc_rbusy | entry_rbusy;

  // CORE SIDE
  settings_tx u_settings_tx (
    .clk          (clk_core),
    .rst          (core_unit_rst),
    .cfg_enable   (cfg_enable),
    .cfg_ssb_mask (cfg_ssb_mask),
    .cfg_ssb_pos  (cfg_ssb_pos),
    .push         (set_push),
    .wdata        (set_wdata),
    .wready       (set_wready),
    .released     (set_released)
  );

  cdc_fifo #(
    .WIDTH (23)
  ) u_settings_fifo (
    .wclk       (clk_core),
    .wrst       (rst_core),
    .push       (set_push),
    .wdata      (set_wdata),
    .wready     (set_wready),
    .wside_busy (set_wbusy),
    .wside_held (set_wheld),
    .released_w (set_released),
    .rclk       (clk_fb),
    .rrst       (rst_fb),
    .pop        (set_pop),
    .rvalid     (set_valid),
    .rdata      (set_data),
    .rside_busy (set_rbusy),
    .rside_held (set_rheld)
  );

  // INGEST
  ingest u_ingest (
    .clk         (clk_fb),
    .rst         (fb_unit_rst),
    .fb_data     (fb_data),
    .fb_valid    (fb_valid),
    .fb_frame    (fb_frame),
    .fb_ant_sel  (fb_ant_sel),
    .set_valid   (set_valid),
    .set_data    (set_data),
    .set_pop     (set_pop),
    .set_held    (set_rheld),
    .desc_push   (desc_push),
    .desc_data   (desc_wdata),
    .desc_ready  (desc_ready),
    .desc_held   (desc_wheld),
    .entry_push  (entry_push),
    .entry_data  (entry_wdata),
    .entry_ready (entry_ready),
    .entry_held  (entry_wheld)
  );

  cdc_fifo #(
    .WIDTH (17)
  ) u_desc_fifo (
    .wclk       (clk_fb),
    .wrst       (rst_fb),
    .push       (desc_push),
    .wdata      (desc_wdata),
    .wready     (desc_ready),
    .wside_busy (desc_wbusy),
    .wside_held (desc_wheld),
    .released_w (),
    .rclk       (clk_core),
    .rrst       (rst_core),
    .pop        (desc_pop),
    .rvalid     (desc_valid),
    .rdata      (desc_data),
    .rside_busy (desc_rbusy),
    .rside_held (desc_rheld)
  );

  // SAMPLE FIFO
  sample_fifo_write u_sample_write (
    .clk       (clk_fb),
    .rst       (rst_fb),
    .push      (entry_push),
    .wdata     (entry_wdata),
    .wready    (entry_ready),
    .held      (entry_wheld),
    .busy      (entry_wbusy),
    .mem_we    (mem_we),
    .mem_waddr (mem_waddr),
    .mem_wdata (mem_wdata),
    .wptr_gray (wptr_gray),
    .rptr_gray (rptr_gray),
    .req       (wreq),
    .ack       (wack),
    .peer_req  (rreq),
    .peer_ack  (rack)
  );

  for (genvar j = 0; j < 4; j++) begin : g_macro
    sram_2clk_64x64 u_sram (
      .wclk  (clk_fb),
      .we    (mem_we),
      .waddr (mem_waddr),
      .wdata (mem_wdata[64*j+:64]),
      .rclk  (clk_core),
      .re    (mem_re),
      .raddr (mem_raddr),
      .rdata (mem_rdata[64*j+:64])
    );
  end

  sample_fifo_read u_sample_read (
    .clk         (clk_core),
    .rst         (rst_core),
    .entry_valid (entry_valid),
    .entry_data  (entry_data),
    .entry_pop   (entry_pop),
    .held        (entry_rheld),
    .busy        (entry_rbusy),
    .mem_re      (mem_re),
    .mem_raddr   (mem_raddr),
    .mem_rdata   (mem_rdata),
    .rptr_gray   (rptr_gray),
    .wptr_gray   (wptr_gray),
    .req         (rreq),
    .ack         (rack),
    .peer_req    (wreq),
    .peer_ack    (wack)
  );

  // READER
  reader u_reader (
    .clk           (clk_core),
    .rst           (core_unit_rst),
    .desc_valid    (desc_valid),
    .desc_data     (desc_data),
    .desc_pop      (desc_pop),
    .desc_held     (desc_rheld),
    .entry_valid   (entry_valid),
    .entry_data    (entry_data),
    .entry_pop     (entry_pop),
    .entry_held    (entry_rheld),
    .smp_valid     (smp_valid),
    .smp_ready     (smp_ready),
    .smp_stream    (smp_stream),
    .smp_i         (smp_i),
    .smp_q         (smp_q),
    .smp_first     (smp_first),
    .smp_last      (smp_last),
    .win_open      (win_open),
    .win_ssb       (win_ssb),
    .win_ant_sel   (win_ant_sel),
    .win_seq       (win_seq),
    .win_close     (win_close),
    .win_good      (win_good),
    .win_abort     (win_abort),
    .window_active (window_active),
    .ev_bad_window (ev_bad_window),
    .ev_burst_lost (ev_burst_lost)
  );

  // EXPECTED WINDOWS
  typedef enum int {
    GOOD,                                // full window, win_close with good
    BAD_FULL,                            // full window, win_close without good
    SHORT,                               // cut by a gap or an overflow: win_abort, bad
    LOST                                 // cut by a clk_fb reset: win_abort, burst lost
  } outcome_t;

  typedef struct {
    outcome_t   outcome;
    logic [2:0] ssb;
    logic [1:0] ant_sel;
    logic [3:0] seq;
    int         first_cycle;             // valid cycle of the first entry
  } window_t;

  window_t expected[$];
  window_t current;
  int      errors = 0;
  int      windows_done = 0;
  int      expected_bad = 0;
  int      expected_lost = 0;
  int      seen_bad = 0;
  int      seen_lost = 0;

  task automatic fail(string text);
    if (errors < 20) begin
      $display("ERROR %s at %t", text, $time);
    end
    errors++;
  endtask

  // OBSERVATION BUS DRIVER
  // fb_data carries its own valid-cycle number and stream, so every sample
  // at the reader can be traced back to its cycle.
  int valid_cycles = 0;                  // valid cycles driven so far
  int half = 0;                          // 0: streams 0 to 7, 1: streams 8 to 15
  int strobe_cycle = 0;

  function automatic logic [255:0] fb_word(int cycle, int stream_half);
    logic [255:0] word;
    for (int s = 0; s < 8; s++) begin
      word[32*s+:16] = cycle[15:0];
      word[32*s+16+:16] = {4'(8 * stream_half + s), cycle[19:16], 8'(17 * s)};
    end
    return word;
  endfunction

  task automatic drive(bit valid, bit frame = 1'b0, logic [1:0] ant_sel = 2'd0);
    @(posedge clk_fb);
    fb_valid <= valid;
    fb_frame <= frame & valid;
    fb_ant_sel <= ant_sel;
    if (valid) begin
      if (frame) begin
        half = 0;
        strobe_cycle = valid_cycles;
      end
      fb_data <= fb_word(valid_cycles, half);
      valid_cycles++;
      half = 1 - half;
    end else begin
      fb_data <= '0;
    end
  endtask

  task automatic run_valid(int cycles);
    repeat (cycles) begin
      drive(1'b1);
    end
  endtask

  task automatic strobe(logic [1:0] ant_sel);
    drive(1'b1, 1'b1, ant_sel);
  endtask

  task automatic gap(int cycles);
    repeat (cycles) begin
      drive(1'b0);
    end
  endtask

  function automatic void expect_window(outcome_t outcome, int ssb, int ant_sel, int seq, int position);
    window_t window;
    window.outcome = outcome;
    window.ssb = 3'(ssb);
    window.ant_sel = 2'(ant_sel);
    window.seq = 4'(seq);
    window.first_cycle = strobe_cycle + 2 * position;
    expected.push_back(window);
    if (outcome != GOOD) begin
      expected_bad += (outcome == LOST) ? 0 : 1;
      expected_lost += (outcome == LOST) ? 1 : 0;
    end
  endfunction

  // READER MONITOR
  int  taken = 0;
  bit  in_window = 1'b0;
  bit  core_reset_seen = 1'b0;

  always @(posedge clk_core) begin
    if (core_unit_rst) begin
      if (in_window || expected.size() > 0) begin
        core_reset_seen = 1'b1;
      end
      in_window = 1'b0;
      expected.delete();
    end else begin
      if (smp_valid && smp_ready) begin
        if (smp_first) begin
          if (in_window) begin
            fail("first sample inside a window");
          end
          if (!win_open) begin
            fail("win_open low with the first sample");
          end
          if (expected.size() == 0) begin
            fail("window opened that was not expected");
            current = '{outcome: GOOD, ssb: win_ssb, ant_sel: win_ant_sel, seq: win_seq, first_cycle: 0};
          end else begin
            current = expected.pop_front();
          end
          if (win_ssb != current.ssb || win_ant_sel != current.ant_sel || win_seq != current.seq) begin
            fail($sformatf("window tags %0d %0d %0d, expected %0d %0d %0d", win_ssb, win_ant_sel, win_seq, current.ssb, current.ant_sel, current.seq));
          end
          in_window = 1'b1;
          taken = 0;
        end
        if (!in_window) begin
          fail("sample outside a window");
        end else begin
          int entry;
          int cycle;
          entry = taken / 8;
          cycle = current.first_cycle + entry;
          if (smp_stream != {entry[0], 3'(taken % 8)}) begin
            fail($sformatf("stream %0d at sample %0d", smp_stream, taken));
          end
          if (smp_i != cycle[15:0] || smp_q[11:8] != cycle[19:16] || smp_q[7:0] != 8'(17 * (taken % 8))) begin
            fail($sformatf("sample %0d carries cycle %0d, expected %0d", taken, {smp_q[11:8], smp_i}, cycle));
          end
          if (current.outcome == GOOD && smp_q[15:12] != smp_stream) begin
            fail($sformatf("stream label %0d on data of stream %0d", smp_stream, smp_q[15:12]));
          end
          if (smp_last != (taken == SAMPLES - 1)) begin
            fail("smp_last misplaced");
          end
          taken++;
        end
      end
      if (win_close) begin
        if (!in_window) begin
          fail("win_close outside a window");
        end else if (current.outcome != GOOD && current.outcome != BAD_FULL) begin
          fail($sformatf("win_close for a window expected to end as %s", current.outcome.name()));
        end else if (win_good != (current.outcome == GOOD) || taken != SAMPLES) begin
          fail($sformatf("win_close good %0d after %0d samples, expected %s", win_good, taken, current.outcome.name()));
        end
        in_window = 1'b0;
        windows_done++;
      end
      if (win_abort && in_window) begin
        if (current.outcome != SHORT && current.outcome != LOST) begin
          fail($sformatf("win_abort for a window expected to end as %s", current.outcome.name()));
        end
        in_window = 1'b0;
        windows_done++;
      end
      if (ev_bad_window) begin
        seen_bad++;
      end
      if (ev_burst_lost) begin
        seen_lost++;
      end
    end
  end

  always @(posedge clk_core) begin
    if (!core_unit_rst && window_active == 1'b0 && smp_valid) begin
      fail("sample offered with window_active low");
    end
  end

  // SCENARIO
  // Keeps the bus running while the reader catches up.
  task automatic wait_windows(int count, int limit_us);
    realtime deadline;
    deadline = $realtime + limit_us * 1000.0;
    while (windows_done < count && $realtime < deadline) begin
      drive(1'b1);
    end
    if (windows_done < count) begin
      fail($sformatf("only %0d of %0d windows ended", windows_done, count));
    end
  endtask

  // Positions in sample times: SSB 1 falls inside the window of SSB 0 and is
  // skipped, SSB 2 follows 20 sample times after the end of SSB 0.
  localparam int POS0 = 3;
  localparam int POS1 = 10;
  localparam int POS2 = 3 + 8768 + 20;

  initial begin
    int done;
    cfg_ssb_pos[0] = 19'(POS0);
    cfg_ssb_pos[1] = 19'(POS1);
    cfg_ssb_pos[2] = 19'(POS2);
    cfg_ssb_pos[3] = 19'd5;
    cfg_ssb_mask = 8'b0000_0111;
    cfg_enable = 1'b1;
    #40;
    rst_fb_n = 1'b1;
    rst_core_n = 1'b1;
    run_valid(200);

    // Two good windows, the second with gaps of 40 and 64 cycles, and SSB 1 skipped
    $display("case: good windows, skipped position, tolerated gaps");
    strobe(2'd2);
    expect_window(GOOD, 0, 2, 0, POS0);
    expect_window(GOOD, 2, 2, 1, POS2);
    run_valid(2 * POS2 + 3000);
    gap(40);
    run_valid(5000);
    gap(64);
    run_valid(ENTRIES);
    wait_windows(2, 300);

    // A strobe inside the window spoils it and stops SSB 2 from opening
    $display("case: strobe inside a window");
    strobe(2'd1);
    expect_window(BAD_FULL, 0, 1, 2, POS0);
    run_valid(2 * POS0 + 4001);
    strobe(2'd3);
    run_valid(2 * POS2 + ENTRIES);
    wait_windows(3, 300);
    if (expected.size() != 0) begin
      fail("window expected after a strobe inside a window");
    end

    // Mask change, then a gap of 70 cycles cuts the window short
    $display("case: settings change and a gap of more than 64 cycles");
    cfg_ssb_mask = 8'b0000_0001;
    run_valid(100);
    strobe(2'd3);
    expect_window(SHORT, 0, 3, 3, POS0);
    run_valid(2 * POS0 + 2000);
    gap(70);
    run_valid(2 * POS2 + ENTRIES);
    wait_windows(4, 300);

    // The channelizer stalls until the sample FIFO overflows
    $display("case: overflow under back-pressure");
    strobe(2'd0);
    expect_window(SHORT, 0, 0, 4, POS0);
    run_valid(2 * POS0 + 1000);
    smp_ready = 1'b0;
    run_valid(120);
    smp_ready = 1'b1;
    run_valid(ENTRIES);
    wait_windows(5, 300);

    // A 1 ns clk_fb reset pulse in mid-window, then a strobe on the 64th
    // clk_fb edge after the reset without new settings
    $display("case: clk_fb reset in a window");
    strobe(2'd1);
    expect_window(LOST, 0, 1, 5, POS0);
    run_valid(2 * POS0 + 3000);
    @(negedge clk_fb);
    #1;
    rst_fb_n = 1'b0;
    #1;
    rst_fb_n = 1'b1;
    run_valid(62);
    strobe(2'd2);
    expect_window(GOOD, 0, 2, 0, POS0);
    run_valid(2 * POS0 + ENTRIES + 10);
    wait_windows(7, 300);

    // A 1 ns clk_core reset in mid-window: the ingest drops the window and
    // the next one is whole
    $display("case: clk_core reset in a window");
    strobe(2'd3);
    expect_window(GOOD, 0, 3, 1, POS0);
    run_valid(2 * POS0 + 3000);
    @(negedge clk_core);
    #0.3;
    rst_core_n = 1'b0;
    #1;
    rst_core_n = 1'b1;
    run_valid(200);
    if (!core_reset_seen) begin
      fail("core reset not seen by the monitor");
    end
    done = windows_done;
    strobe(2'd0);
    expect_window(GOOD, 0, 0, 2, POS0);
    run_valid(2 * POS0 + ENTRIES + 10);
    wait_windows(done + 1, 300);

    // The channelizer stalls over the end of a window cut by a gap until the next
    // window has opened and overflowed, so the reader meets a closing and an
    // opening descriptor queued back to back
    // SSB 2 is enabled only once its position from the last strobe has passed.
    $display("case: closing and opening descriptors queued");
    done = windows_done;
    strobe(2'd1);
    expect_window(SHORT, 0, 1, 3, POS0);
    expect_window(SHORT, 2, 1, 4, POS2);
    run_valid(2 * POS0 + 2000);
    cfg_ssb_mask = 8'b0000_0101;
    smp_ready = 1'b0;
    gap(70);
    run_valid(2 * (POS2 - POS0) - 2000 + 400);
    smp_ready = 1'b1;
    run_valid(200);
    wait_windows(done + 2, 300);

    run_valid(100);
    if (expected.size() != 0) begin
      fail($sformatf("%0d expected windows never came", expected.size()));
    end
    if (seen_bad != expected_bad || seen_lost != expected_lost) begin
      fail($sformatf("bad windows %0d, burst lost %0d, expected %0d and %0d", seen_bad, seen_lost, expected_bad, expected_lost));
    end
    $display("windows ended %0d, bad %0d, lost %0d", windows_done, seen_bad, seen_lost);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #3000000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
