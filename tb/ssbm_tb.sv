`timescale 1ns/1ps

module ssbm_tb;

  import ssbm_tb_pkg::*;

  localparam real FB_HALF = 4.069;

  // CLOCKS AND RESETS
  real  core_period = 1.0;
  logic clk_core = 1'b0;
  logic clk_fb = 1'b0;
  logic clk_dl = 1'b0;
  logic clk_ring = 1'b0;
  logic scan_clk = 1'b0;
  logic rst_core_n = 1'b1;
  logic rst_fb_n = 1'b1;
  logic rst_ring_n = 1'b1;

  // The pins fall before the first clock edge, as at power-up. A run with
  // +verilator+rand+reset+2 starts every flop at random.
  initial begin
    #0.25;
    rst_core_n = 1'b0;
    rst_fb_n = 1'b0;
    rst_ring_n = 1'b0;
  end

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 1.0;
    forever #(core_period / 2.0) clk_core = ~clk_core;
  end

  initial begin
    #0.77;
    forever #FB_HALF clk_fb = ~clk_fb;
  end

  // 2.0345 ns is not a whole number of picoseconds, so the clk_dl period
  // alternates between 2.034 ns and 2.035 ns.
  initial begin
    #0.31;
    forever begin
      #1.017 clk_dl = 1'b1;
      #1.017 clk_dl = 1'b0;
      #1.017 clk_dl = 1'b1;
      #1.018 clk_dl = 1'b0;
    end
  end

  // clk_ring and scan_clk change on falling clk_core edges, so their edges
  // add no time steps of their own to the simulation.
  initial begin
    #1.0;
    forever #5.0 clk_ring = ~clk_ring;
  end

  initial begin
    #3.0;
    forever #5.0 scan_clk = ~scan_clk;
  end

  // PORTS
  logic [255:0] fb_data = '0;
  logic         fb_valid = 1'b0;
  logic         fb_frame = 1'b0;
  logic [1:0]   fb_ant_sel = '0;
  logic [511:0] dl_in_data = '0;
  wire  [511:0] dl_out_data;
  wire  [63:0]  wu_data;
  wire          wu_valid;
  logic         wu_ready = 1'b1;
  wire  [7:0]   ring_in_data;
  wire          ring_in_valid;
  wire  [7:0]   ring_out_data;
  wire          ring_out_valid;
  logic         scan_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  wire  [15:0]  scan_out;

  ssbm dut (
    .clk_fb         (clk_fb),
    .rst_fb_n       (rst_fb_n),
    .fb_data        (fb_data),
    .fb_valid       (fb_valid),
    .fb_frame       (fb_frame),
    .fb_ant_sel     (fb_ant_sel),
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_n),
    .clk_dl         (clk_dl),
    .dl_in_data     (dl_in_data),
    .dl_out_data    (dl_out_data),
    .wu_data        (wu_data),
    .wu_valid       (wu_valid),
    .wu_ready       (wu_ready),
    .clk_ring       (clk_ring),
    .rst_ring_n     (rst_ring_n),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .scan_clk       (scan_clk),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  ssbm_tb_ring ring (
    .clk_ring       (clk_ring),
    .rst_ring_n     (rst_ring_n),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid)
  );

  // RESET EDGE COUNTS
  int fb_edges = 0;            // clk_fb edges since rst_fb_n rose
  int ring_edges = 0;          // clk_ring edges since rst_ring_n rose
  int core_ring_edges = 0;     // clk_ring edges since rst_core_n rose
  int unsigned core_resets = 0;

  always @(posedge clk_fb or negedge rst_fb_n) begin
    if (!rst_fb_n)
      fb_edges <= 0;
    else
      fb_edges <= fb_edges + 1;
  end

  always @(posedge clk_ring or negedge rst_ring_n) begin
    if (!rst_ring_n)
      ring_edges <= 0;
    else
      ring_edges <= ring_edges + 1;
  end

  always @(posedge clk_ring or negedge rst_core_n) begin
    if (!rst_core_n)
      core_ring_edges <= 0;
    else
      core_ring_edges <= core_ring_edges + 1;
  end

  real core_fall_time = -1.0;
  real core_rise_time = -1.0;

  always @(negedge rst_core_n) begin
    core_resets = core_resets + 1;
    core_fall_time = $realtime;
  end

  always @(posedge rst_core_n) core_rise_time = $realtime;

  // CASE
  string        test_name = "";
  string        case_dir = "";
  logic [139:0] hex_lines[$];
  logic [47:0]  config_writes[$];
  logic [31:0]  frames[$];
  logic [63:0]  expect_wu[$];
  logic [11:0]  post_entry[$];
  logic [127:0] post_value[$];
  logic [31:0]  expect_status = '0;
  int           bursts_total = 0;
  int           burst_first[$];      // first update of each burst
  int           burst_size[$];       // 17, or 1 where a core reset cuts the burst
  int           ssb_pos[8];
  logic [31:0]  config_value[int];
  int           frame_first[$];
  int           frame_windows[$];
  int           window_index[$];
  int           window_start[$];
  string        window_file[$];

  function automatic bit load_hex(input string name);
    int           fd;
    logic [139:0] value;
    hex_lines.delete();
    fd = $fopen({case_dir, name}, "r");
    if (fd == 0)
      return 1'b0;
    while ($fscanf(fd, "%h", value) == 1)
      hex_lines.push_back(value);
    $fclose(fd);
    return 1'b1;
  endfunction

  function automatic bit file_exists(input string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0)
      return 1'b0;
    $fclose(fd);
    return 1'b1;
  endfunction

  task automatic load_case();
    int last;
    if (!load_hex("config.hex") || hex_lines.size() == 0) begin
      fail({"cannot read ", case_dir, "config.hex"});
      return;
    end
    foreach (hex_lines[i]) begin
      config_writes.push_back(hex_lines[i][47:0]);
      config_value[int'(hex_lines[i][47:32])] = hex_lines[i][31:0];
    end
    foreach (ssb_pos[i])
      ssb_pos[i] = config_value.exists(int'(ADDR_SSB_POS) + i) ? int'(config_value[int'(ADDR_SSB_POS) + i] & 32'h7FFFF) : 0;

    if (!load_hex("frames.hex") || hex_lines.size() == 0) begin
      fail({"cannot read ", case_dir, "frames.hex"});
      return;
    end
    foreach (hex_lines[i])
      frames.push_back(hex_lines[i][31:0]);

    if (!load_hex("expect_wu.hex")) begin
      fail({"cannot read ", case_dir, "expect_wu.hex"});
      return;
    end
    foreach (hex_lines[i])
      expect_wu.push_back(hex_lines[i][63:0]);

    if (!load_hex("expect_post.hex")) begin
      fail({"cannot read ", case_dir, "expect_post.hex"});
      return;
    end
    foreach (hex_lines[i]) begin
      post_entry.push_back(hex_lines[i][139:128]);
      post_value.push_back(hex_lines[i][127:0]);
    end

    if (!load_hex("expect_status.hex") || hex_lines.size() == 0) begin
      fail({"cannot read ", case_dir, "expect_status.hex"});
      return;
    end
    expect_status = hex_lines[0][31:0];

    // A burst ends with its boost update, or early where a core reset cut it
    foreach (expect_wu[i]) begin
      if (i == 0 || expect_wu[i - 1][63] || expect_wu[i][62:60] != expect_wu[i - 1][62:60] ||
          expect_wu[i][53:50] != expect_wu[i - 1][53:50]) begin
        burst_first.push_back(i);
        burst_size.push_back(1);
      end else begin
        last = burst_size.pop_back();
        burst_size.push_back(last + 1);
      end
    end
    bursts_total = post_entry.size() / STREAMS;
    foreach (burst_size[i])
      if (burst_size[i] != UPDATES_PER_BURST && burst_size[i] != 1)
        fail($sformatf("burst %0d of the case holds %0d updates", i, burst_size[i]));
    if (post_entry.size() % STREAMS != 0 || burst_first.size() != bursts_total) begin
      fail($sformatf("case holds %0d result entries and %0d updates in %0d bursts, not 16 entries per burst",
                     post_entry.size(), expect_wu.size(), burst_first.size()));
      return;
    end

    foreach (frames[f])
      find_windows(f);
  endtask

  // Windows of a frame in start order, one for every window file.
  task automatic find_windows(input int frame);
    int first;
    int length;
    int keys[$];
    first = window_index.size();
    length = int'(frames[frame][18:0]);
    for (int i = 0; i < 8; i++)
      if (file_exists($sformatf("%swindow_%0d_%0d.hex", case_dir, frame, i)))
        keys.push_back(8 * ssb_pos[i] + i);
    keys.sort();
    foreach (keys[k]) begin
      window_index.push_back(keys[k] % 8);
      window_start.push_back(keys[k] / 8);
      window_file.push_back($sformatf("%swindow_%0d_%0d.hex", case_dir, frame, keys[k] % 8));
    end
    frame_first.push_back(first);
    frame_windows.push_back(keys.size());

    for (int i = first; i < window_index.size(); i++) begin
      if (i > first && window_start[i] < window_start[i - 1] + WINDOW_TIMES)
        fail($sformatf("frame %0d: windows %0d and %0d overlap", frame, window_index[i - 1], window_index[i]));
      if (window_start[i] + WINDOW_TIMES > length)
        fail($sformatf("frame %0d: window %0d runs past the frame end", frame, window_index[i]));
    end
    if (frames[frame][31:28] != 0 && keys.size() == 0)
      fail($sformatf("frame %0d has event %0d but no window", frame, frames[frame][31:28]));
  endtask

  // FEEDBACK STREAM
  bit           fb_run = 1'b0;
  bit           fb_done = 1'b0;
  bit           config_pending = 1'b0;
  bit           cut_armed = 1'b0;
  int           frame_now = -1;
  int           frame_cycle = 0;
  int           event_cycle = -1;
  int           slot = 0;
  bit           window_open = 1'b0;
  int           window_cycle = 0;
  int           windows_ended = 0;
  int           event_pending = 0;
  bit           wu_held = 1'b0;
  int           held_end_cycle = -1;
  int           held_windows = 0;     // windows to close before wu_ready returns
  bit           reset_at_update = 1'b0;
  bit           lost_watch = 1'b0;
  real          window_end_time[$];
  int           window_end_beam[$];
  logic [255:0] window_data[WINDOW_CYCLES];

  function automatic int frame_event(input int frame);
    return int'(frames[frame][31:28]);
  endfunction

  function automatic void start_frame(input int frame);
    frame_now = frame;
    frame_cycle = 0;
    slot = 0;
    window_open = 1'b0;
    event_cycle = -1;
    if (frame_event(frame) == EVENT_WU_HELD_FRAMES)
      held_windows = WU_HELD_FRAMES;
    reset_at_update = frame_event(frame) == EVENT_CORE_RESET_WU;
    wu_held = frame_event(frame) == EVENT_WU_HELD || reset_at_update || held_windows != 0;
    held_end_cycle = -1;
    if (frame_event(frame) == EVENT_WU_HELD)
      held_end_cycle = 2 * (window_start[frame_first[frame] + frame_windows[frame] - 1] - HELD_RELEASE_LEAD);
    if (frame_event(frame) != 0 && frame_windows[frame] != 0)
      event_cycle = 2 * (window_start[frame_first[frame]] + EVENT_DELAY);
  endfunction

  function automatic void fb_idle();
    fb_valid = 1'b0;
    fb_frame = 1'b0;
    fb_data = '0;
  endfunction

  task automatic fb_step();
    int window;

    // After a clk_fb reset the next frame's strobe goes on the 64th edge,
    // the first one on which the ingest must take it.
    if (cut_armed && rst_fb_n && fb_edges == 63) begin
      cut_armed = 1'b0;
      start_frame(frame_now + 1);
      $display("NOTE frame %0d strobe on clk_fb edge 64 after rst_fb_n rose", frame_now);
    end

    if (frame_now < 0 || frame_cycle == 2 * int'(frames[frame_now][18:0])) begin
      if (cut_armed) begin
        fb_idle();
        return;
      end
      if (frame_now + 1 == frames.size()) begin
        fb_done = 1'b1;
        fb_idle();
        return;
      end
      start_frame(frame_now + 1);
    end

    if (frame_cycle == 0 && config_pending) begin
      fb_idle();
      return;
    end

    window = frame_first[frame_now] + slot;
    if (!window_open && slot < frame_windows[frame_now] && frame_cycle == 2 * window_start[window]) begin
      $readmemh(window_file[window], window_data);
      window_open = 1'b1;
      window_cycle = 0;
      if (frame_event(frame_now) == EVENT_WU_HELD && slot == HELD_LOST_SLOT)
        lost_watch = 1'b1;
    end

    // wu_ready returns shortly before the last window of a held frame, and
    // that window must still find both banks free.
    if (frame_cycle == held_end_cycle)
      wu_held = 1'b0;

    fb_valid = 1'b1;
    fb_ant_sel = frames[frame_now][25:24];
    fb_frame = frame_cycle == 0 || (frame_cycle == event_cycle && frame_event(frame_now) == 7);
    fb_data = window_open ? window_data[window_cycle] : '0;
    if (frame_cycle == event_cycle && frame_event(frame_now) >= 1 && frame_event(frame_now) <= 6)
      event_pending = frame_event(frame_now);

    if (window_open) begin
      window_cycle = window_cycle + 1;
      if (window_cycle == WINDOW_CYCLES) begin
        window_open = 1'b0;
        slot = slot + 1;
        window_end_time.push_back($realtime + FB_HALF);
        window_end_beam.push_back(window_index[window]);
        windows_ended = windows_ended + 1;
        if (held_windows != 0) begin
          held_windows = held_windows - 1;
          wu_held = held_windows != 0;
        end
      end
    end
    frame_cycle = frame_cycle + 1;
  endtask

  int unsigned fb_falls = 0;

  always @(negedge clk_fb) begin
    fb_falls = fb_falls + 1;
    if (fb_run && !fb_done)
      fb_step();
    else
      fb_idle();
  end

  // ANTENNA BUS
  logic [511:0] dl_state = '0;
  logic [511:0] dl_sent_1 = '0;
  logic [511:0] dl_sent_2 = '0;
  int           dl_cycles = 0;

  initial begin
    for (int i = 0; i < 16; i++)
      dl_state[32 * i +: 32] = $urandom;
  end

  always @(negedge clk_dl) begin
    if (dl_cycles >= 3)
      assert (dl_out_data == dl_sent_2)
        else fail("dl_out_data differs from dl_in_data of two clk_dl cycles before");
    dl_sent_2 = dl_sent_1;
    dl_state = {dl_state[510:0], dl_state[511] ^ dl_state[509] ^ dl_state[506] ^ dl_state[503]};
    dl_in_data = dl_state;
    dl_sent_1 = dl_state;
    if (dl_cycles < 3)
      dl_cycles = dl_cycles + 1;
  end

  // WEIGHT UPDATES
  bit          wu_on = 1'b0;
  bit          backpressure = 1'b0;
  int          wu_count = 0;
  int          bursts_seen = 0;      // bursts whose first wu_valid has been seen
  int          posted_base = 0;      // bursts_seen at the last core reset
  int          post_worst = -1;
  bit          valid_before = 1'b0;
  bit          ready_before = 1'b0;
  logic [63:0] data_before = '0;
  int          reset_edges = 0;      // clk_core edges with rst_core_n low since it fell
  int unsigned core_resets_seen = 0;
  int          since_core_reset = 0;
  int          stall_left = 0;
  int          take_left = 0;
  int          forced_stall = 0;
  bit          weight_meet_run = 1'b0;
  localparam int MEET_STALL = 8000;  // clk_core cycles

  function automatic bit next_ready();
    if (wu_held)
      return 1'b0;
    if (!backpressure)
      return 1'b1;
    if (forced_stall > 0) begin
      forced_stall = forced_stall - 1;
      return 1'b0;
    end
    if (stall_left == 0 && take_left == 0) begin
      stall_left = $urandom_range(0, 15) == 0 ? $urandom_range(200, 3000) : $urandom_range(0, 40);
      take_left = $urandom_range(1, 6);
    end
    if (stall_left > 0) begin
      stall_left = stall_left - 1;
      return 1'b0;
    end
    take_left = take_left - 1;
    return 1'b1;
  endfunction

  function automatic int burst_of(input int update);
    int burst = 0;
    while (burst + 1 < burst_first.size() && burst_first[burst + 1] <= update)
      burst = burst + 1;
    return burst;
  endfunction

  // The bench cannot see the result SRAM, so the post is timed up to the
  // burst's first wu_valid, which follows it. The figure is an upper bound.
  function automatic void time_post(input int burst, input real valid_time);
    int  beam;
    int  cycles;
    beam = int'(expect_wu[burst_first[burst]][62:60]);
    for (int i = window_end_time.size() - 1; i >= 0; i--) begin
      if (window_end_beam[i] == beam && window_end_time[i] < valid_time) begin
        cycles = int'($ceil((valid_time - window_end_time[i]) / core_period - 0.001));
        if (cycles > post_worst)
          post_worst = cycles;
        return;
      end
    end
  endfunction

  // Inside the core's reset, wu_valid is low from the first clk_core edge
  // after rst_core_n falls, and no update goes on any edge after the fall.
  // An edge in the same time step as the fall counts as before it. The
  // check below looks at the sampled values, so it also sees an edge-1
  // transfer that check_reset_edge cannot.
  task automatic check_reset_edge();
    real edge_time;
    edge_time = $realtime - core_period / 2.0;
    if (core_fall_time >= 0.0 && core_fall_time < edge_time - 0.0005 &&
        (core_rise_time < core_fall_time || core_rise_time > edge_time + 0.0005))
      reset_edges = reset_edges + 1;
    else
      reset_edges = 0;
    if (reset_edges >= 2 && valid_before && ready_before)
      fail($sformatf("wu update %016h transferred on clk_core edge %0d after rst_core_n fell",
                     data_before, reset_edges));
    if (reset_edges >= 1 && wu_valid)
      fail($sformatf("wu_valid high after clk_core edge %0d after rst_core_n fell, wu_data %016h",
                     reset_edges, wu_data));
  endtask

  always @(posedge clk_core) begin
    if (!rst_core_n && core_fall_time >= 0.0 && core_fall_time < $realtime - 0.0005 && wu_valid && wu_ready)
      fail($sformatf("wu update %016h transferred on a clk_core edge after rst_core_n fell", wu_data));
  end

  always @(negedge clk_core) begin
    bit ready;
    ready = next_ready();
    wu_ready = ready;
    check_reset_edge();
    if (wu_on) begin
      if (valid_before && !ready_before && since_core_reset >= 8 && core_resets == core_resets_seen)
        assert (wu_valid && wu_data == data_before)
          else fail($sformatf("wu_valid or wu_data changed before wu_ready (held %016h)", data_before));

      if (wu_valid && reset_at_update && event_pending == 0 && bursts_seen < bursts_total &&
          wu_count == burst_first[bursts_seen]) begin
        reset_at_update = 1'b0;
        event_pending = EVENT_CORE_RESET_WU;
      end

      if (wu_valid && bursts_seen < bursts_total && wu_count == burst_first[bursts_seen]) begin
        time_post(bursts_seen, $realtime - core_period / 2.0);
        bursts_seen = bursts_seen + 1;
        if (weight_meet_run && bursts_seen == bursts_total)
          forced_stall = MEET_STALL;
      end

      if (wu_valid && ready) begin
        if (wu_count >= expect_wu.size())
          fail($sformatf("wu update %016h beyond the %0d expected", wu_data, expect_wu.size()));
        else if (wu_data != expect_wu[wu_count])
          fail($sformatf("wu update %0d (burst %0d): %016h, expected %016h",
                         wu_count, burst_of(wu_count), wu_data, expect_wu[wu_count]));
        wu_count = wu_count + 1;
      end
    end
    valid_before = wu_valid;
    ready_before = ready;
    data_before = wu_data;
    if (!rst_core_n || core_resets != core_resets_seen)
      since_core_reset = 0;
    else if (since_core_reset < 8)
      since_core_reset = since_core_reset + 1;
    core_resets_seen = core_resets;
  end

  // RING ACCESS
  task automatic ring_do(input bit held, input bit write, input logic [15:0] address,
                         input logic [31:0] data, output logic [7:0] status, output logic [31:0] read_data);
    if (held) begin
      ring.launch(write, address, data);
      ring.collect(status, read_data, 1'b0);
    end else begin
      ring.access(write, address, data, status, read_data);
    end
  endtask

  task automatic read_expect(input logic [15:0] address, input logic [7:0] status_expected,
                             input logic [31:0] expected, input string what);
    logic [7:0]  status;
    logic [31:0] data;
    ring.access(1'b0, address, 32'h0, status, data);
    if (status != status_expected || data != expected)
      fail($sformatf("read %s (%04h): status %02h data %08h, expected %02h %08h",
                     what, address, status, data, status_expected, expected));
  endtask

  task automatic write_expect(input logic [15:0] address, input logic [31:0] data,
                              input logic [7:0] status_expected, input string what);
    logic [7:0]  status;
    logic [31:0] read_data;
    ring.access(1'b1, address, data, status, read_data);
    if (status != status_expected)
      fail($sformatf("write %s (%04h): status %02h, expected %02h", what, address, status, status_expected));
  endtask

  task automatic apply_config(input bit held);
    logic [7:0]  status;
    logic [31:0] data;
    foreach (config_writes[i]) begin
      ring_do(held, 1'b1, config_writes[i][47:32], config_writes[i][31:0], status, data);
      if (status != STATUS_DONE)
        fail($sformatf("config write %012h: status %02h", config_writes[i], status));
    end
  endtask

  task automatic check_config();
    logic [15:0] address;
    logic [31:0] mask;
    foreach (config_value[key]) begin
      address = 16'(key);
      mask = register_mask(address);
      if (mask != 0)
        read_expect(address, STATUS_DONE, config_value[key] & mask, "config read-back");
    end
  endtask

  // Defaults, unlisted bits and missing addresses, before the first write.
  task automatic check_registers();
    read_expect(ADDR_ID, STATUS_DONE, ID_VALUE, "ID");
    read_expect(ADDR_CONTROL, STATUS_DONE, 32'h0, "CONTROL default");
    read_expect(ADDR_STATUS, STATUS_DONE, 32'h0, "STATUS default");
    read_expect(ADDR_BAD_WINDOWS, STATUS_DONE, 32'h0, "BAD_WINDOWS default");
    read_expect(ADDR_POSTED, STATUS_DONE, 32'h0, "POSTED default");
    read_expect(ADDR_CELL_ID, STATUS_DONE, 32'h0, "CELL_ID default");
    read_expect(ADDR_NCO_OFFSET, STATUS_DONE, 32'h0, "NCO_OFFSET default");
    read_expect(ADDR_SSB_MASK, STATUS_DONE, 32'h0, "SSB_MASK default");
    read_expect(ADDR_GAIN_MULT, STATUS_DONE, 32'h100, "GAIN_MULT default");
    read_expect(ADDR_LOOP_SHIFT, STATUS_DONE, 32'h3, "LOOP_SHIFT default");
    for (int i = 0; i < 8; i++) begin
      read_expect(ADDR_SSB_POS + 16'(i), STATUS_DONE, 32'h0, "SSB_POS default");
      read_expect(ADDR_TARGET + 16'(i), STATUS_DONE, 32'h0, "TARGET default");
      read_expect(ADDR_BOOST + 16'(i), STATUS_DONE, 32'd64, "BOOST default");
    end

    check_width(ADDR_CELL_ID, 32'h0);
    check_width(ADDR_NCO_OFFSET, 32'h0);
    check_width(ADDR_SSB_MASK, 32'h0);
    check_width(ADDR_SSB_POS + 16'd7, 32'h0);
    check_width(ADDR_GAIN_MULT, 32'h100);
    check_width(ADDR_LOOP_SHIFT, 32'h3);
    check_width(ADDR_TARGET + 16'd7, 32'h0);
    check_width(ADDR_BOOST + 16'd7, 32'd64);
    check_indexed(ADDR_SSB_POS, 32'h0);
    check_indexed(ADDR_TARGET, 32'h0);
    check_indexed(ADDR_BOOST, 32'd64);

    read_expect(16'h0012, STATUS_NO_REGISTER, 32'h0, "unmapped address");
    read_expect(16'h1800, STATUS_NO_REGISTER, 32'h0, "address above RESULT");
    read_expect(16'h2200, STATUS_NO_REGISTER, 32'h0, "address above WEIGHT");
    write_expect(16'h0030, 32'hFFFF_FFFF, STATUS_NO_REGISTER, "unmapped address");
    read_expect(16'h0030, STATUS_NO_REGISTER, 32'h0, "unmapped address after a write");
  endtask

  task automatic check_width(input logic [15:0] address, input logic [31:0] default_value);
    write_expect(address, 32'hFFFF_FFFF, STATUS_DONE, "all ones");
    read_expect(address, STATUS_DONE, register_mask(address), "unlisted bits");
    write_expect(address, default_value, STATUS_DONE, "default back");
  endtask

  // All eight registers of a group hold different values at once, so a
  // read that picks the wrong index returns a wrong value.
  task automatic check_indexed(input logic [15:0] base, input logic [31:0] default_value);
    for (int i = 0; i < 8; i++)
      write_expect(base + 16'(i), indexed_value(base, i), STATUS_DONE, "indexed value");
    for (int i = 0; i < 8; i++)
      read_expect(base + 16'(i), STATUS_DONE, indexed_value(base, i), "indexed value");
    for (int i = 0; i < 8; i++)
      write_expect(base + 16'(i), default_value, STATUS_DONE, "default back");
  endtask

  function automatic logic [31:0] indexed_value(input logic [15:0] base, input int index);
    return (32'h0015_A96C ^ (32'(index) * 32'h0002_4A13)) & register_mask(base);
  endfunction

  // RESULT AND WEIGHT READ-BACK
  // A read can meet a post or a loop update, so it may return the state
  // after any number of bursts (or updates) between what had certainly
  // happened when it was sent and what could have happened by its answer.
  logic [127:0] result_initial[int];
  logic [31:0]  weight_initial[int];
  int           readbacks_done = 0;
  bit           meet_run = 1'b0;
  bit           meet_done = 1'b0;
  bit           initial_done = 1'b0;

  function automatic bit result_state(input int entry, input int bursts, output logic [127:0] value);
    bit known;
    known = result_initial.exists(entry);
    value = known ? result_initial[entry] : '0;
    for (int i = 0; i < STREAMS * bursts; i++) begin
      if (int'(post_entry[i]) == entry) begin
        value = post_value[i];
        known = 1'b1;
      end
    end
    return known;
  endfunction

  function automatic bit weight_state(input int entry, input int updates, output logic [31:0] value);
    bit known;
    known = weight_initial.exists(entry);
    value = known ? weight_initial[entry] : '0;
    for (int i = 0; i < updates; i++) begin
      if (!expect_wu[i][63] && 8 * int'(expect_wu[i][59:54]) + int'(expect_wu[i][62:60]) == entry)
        value = {expect_wu[i][23:16], expect_wu[i][31:24], value[15:0]};
    end
    return known;
  endfunction

  task automatic read_result(input int entry, input int word);
    logic [7:0]   status;
    logic [31:0]  data;
    logic [127:0] value;
    logic [31:0]  latest;
    bit           matched;
    int           low;
    int           high;
    low = bursts_seen;
    ring.access(1'b0, ADDR_RESULT + 16'(4 * entry + word), 32'h0, status, data);
    high = windows_ended < bursts_total ? windows_ended : bursts_total;
    if (high < low)
      high = low;
    matched = 1'b0;
    latest = '0;
    for (int bursts = low; bursts <= high; bursts++) begin
      if (!result_state(entry, bursts, value) || value[32 * word +: 32] == data)
        matched = 1'b1;
      latest = value[32 * word +: 32];
    end
    if (status != STATUS_DONE || !matched)
      fail($sformatf("RESULT entry %0d word %0d: status %02h data %08h, expected %08h (after %0d to %0d bursts)",
                     entry, word, status, data, latest, low, high));
  endtask

  task automatic read_weight(input int entry);
    logic [7:0]  status;
    logic [31:0] data;
    logic [31:0] value;
    bit          matched;
    int          low;
    int          high;
    low = wu_count;
    ring.access(1'b0, ADDR_WEIGHT + 16'(entry), 32'h0, status, data);
    high = wu_count + 2 < expect_wu.size() ? wu_count + 2 : expect_wu.size();
    matched = 1'b0;
    value = '0;
    for (int updates = low; updates <= high; updates++) begin
      if (!weight_state(entry, updates, value) || value == data)
        matched = 1'b1;
    end
    if (status != STATUS_DONE || !matched)
      fail($sformatf("WEIGHT entry %0d: status %02h data %08h, expected %08h (after %0d to %0d updates)",
                     entry, status, data, value, low, high));
  endtask

  task automatic check_bursts();
    for (int burst = 0; burst < bursts_total; burst++) begin
      while (wu_count < burst_first[burst] + burst_size[burst])
        @(negedge clk_ring);
      for (int s = 0; s < STREAMS; s++)
        for (int word = 0; word < 4; word++)
          read_result(int'(post_entry[STREAMS * burst + s]), word);
      readbacks_done = readbacks_done + 1;
    end
  endtask

  function automatic int update_entry(input int update);
    return 8 * int'(expect_wu[update][59:54]) + int'(expect_wu[update][62:60]);
  endfunction

  // Result entries before any post, and weights as the config left them.
  task automatic read_initial();
    logic [7:0]  status;
    logic [31:0] data;
    int          entry;
    foreach (expect_wu[i]) begin
      entry = update_entry(i);
      if (!expect_wu[i][63] && !weight_initial.exists(entry)) begin
        ring.access(1'b0, ADDR_WEIGHT + 16'(entry), 32'h0, status, data);
        if (status != STATUS_DONE)
          fail($sformatf("WEIGHT entry %0d: status %02h", entry, status));
        weight_initial[entry] = data;
      end
    end
    foreach (post_entry[i]) begin
      entry = int'(post_entry[i]);
      if (!result_initial.exists(entry)) begin
        result_initial[entry] = '0;
        for (int word = 0; word < 4; word++) begin
          ring.access(1'b0, ADDR_RESULT + 16'(4 * entry + word), 32'h0, status, data);
          if (status != STATUS_DONE)
            fail($sformatf("RESULT entry %0d word %0d: status %02h", entry, word, status));
          result_initial[entry][32 * word +: 32] = data;
        end
      end
    end
    if (windows_ended != 0)
      fail("initial RESULT read-back still running when the first window ended");
    initial_done = 1'b1;
  endtask

  // Reads of the burst being posted and of its weights, until its last update.
  task automatic meet_reads();
    int burst;
    int step = 0;
    while (wu_count < expect_wu.size()) begin
      burst = burst_of(wu_count);
      if (initial_done && windows_ended > burst) begin
        read_result(int'(post_entry[STREAMS * burst + step % STREAMS]), (step / STREAMS) % 4);
        read_weight(update_entry(burst_first[burst] + step % STREAMS));
        step = step + 1;
      end else begin
        @(negedge clk_ring);
      end
    end
    $display("NOTE %0d meeting reads of RESULT and WEIGHT", 2 * step);
    meet_done = 1'b1;
  endtask

  // WEIGHT WRITES AGAINST THE LOOP
  // While the last burst's first updates are held back, the ring rewrites the
  // other entry of each weight word that the loop updates for that burst. The
  // loop holds one of those words between its read and its write, and its
  // write must keep the ring's entry.
  logic [31:0] partner_written[int];
  bit          weight_meet_done = 1'b0;

  task automatic weight_meet();
    int first;
    int entry;
    first = burst_first[bursts_total - 1];
    while (bursts_seen != bursts_total)
      @(negedge clk_ring);
    for (int s = 0; s < STREAMS; s++) begin
      entry = update_entry(first + s) ^ 1;
      partner_written[entry] = 32'h3C5A_0F96 ^ (32'(entry) * 32'h0107_0B0D);
      write_expect(ADDR_WEIGHT + 16'(entry), partner_written[entry], STATUS_DONE, "WEIGHT beside a loop update");
    end
    $display("NOTE %0d WEIGHT writes beside loop updates, the last at update %0d", STREAMS, wu_count);
    weight_meet_done = 1'b1;
  endtask

  // Configured weight entry with every CW update of the case applied
  function automatic logic [31:0] final_weight(input int entry);
    logic [31:0] value;
    value = config_value.exists(int'(ADDR_WEIGHT) + entry) ? config_value[int'(ADDR_WEIGHT) + entry] : 32'h0;
    foreach (expect_wu[i]) begin
      if (!expect_wu[i][63] && update_entry(i) == entry)
        value = {expect_wu[i][23:16], expect_wu[i][31:24], value[15:0]};
    end
    return value;
  endfunction

  task automatic check_meet_weights();
    int first;
    int entry;
    first = burst_first[bursts_total - 1];
    for (int s = 0; s < STREAMS; s++) begin
      entry = update_entry(first + s);
      read_expect(ADDR_WEIGHT + 16'(entry), STATUS_DONE, final_weight(entry), "WEIGHT after the loop");
      read_expect(ADDR_WEIGHT + 16'(entry ^ 1), STATUS_DONE, partner_written[entry ^ 1], "WEIGHT written beside the loop");
    end
  endtask

  // LOST WINDOW
  // From the opening of the window that loses its bank, STATUS is read until
  // BURST_LOST is set and then cleared once. A loss is a single event, so the
  // flag reads 0 again at the end.
  bit lost_expected = 1'b0;
  bit lost_seen = 1'b0;

  task automatic watch_lost();
    logic [7:0]  status;
    logic [31:0] data;
    while (!lost_watch)
      @(negedge clk_ring);
    while (!lost_seen && !fb_done) begin
      ring.access(1'b0, ADDR_STATUS, 32'h0, status, data);
      if (status != STATUS_DONE)
        fail($sformatf("read STATUS while a window is lost: status %02h", status));
      if (data[0]) begin
        write_expect(ADDR_STATUS, 32'h1, STATUS_DONE, "STATUS after a lost window");
        lost_seen = 1'b1;
        $display("NOTE %0.0f ns: BURST_LOST read set and cleared", $realtime);
      end else begin
        ring.idle(200);
      end
    end
  endtask

  // Settings written over the ring reach the ingest a few clk_fb cycles later.
  // Every wait in the bench polls on clk_ring, because Verilator checks each
  // distinct awaited event on every time step of the run.
  task automatic settle_fb(input int cycles);
    int unsigned start;
    start = fb_falls;
    while (fb_falls - start < cycles)
      @(negedge clk_ring);
  endtask

  // The register file is back at its defaults after a core reset.
  task automatic restore_config();
    apply_config(1'b1);
    settle_fb(32);
    config_pending = 1'b0;
  endtask

  // RESETS IN MID-TRAFFIC
  task automatic pulse(input int which, input real delay, input real width);
    #(delay);
    case (which)
      0: rst_core_n = 1'b0;
      1: rst_fb_n = 1'b0;
      default: rst_ring_n = 1'b0;
    endcase
    #(width);
    case (which)
      0: rst_core_n = 1'b1;
      1: rst_fb_n = 1'b1;
      default: rst_ring_n = 1'b1;
    endcase
  endtask

  task automatic core_reset_event(input real width);
    logic [7:0]  status;
    logic [31:0] data;
    int unsigned resets;
    real         release_time;

    // A short write is in flight so that its answer is back before the 8th edge.
    if (width < 10.0)
      ring.launch(1'b1, ADDR_STATUS, 32'h0);
    else
      ring.launch(1'b0, ADDR_ID, 32'h0);
    resets = core_resets;
    release_time = $realtime + 2.0 + width;
    config_pending = 1'b1;
    posted_base = bursts_seen;
    fork
      pulse(0, 2.0, width);
    join_none
    ring.collect(status, data, 1'b0);
    $display("NOTE %0.0f ns: rst_core_n low for %0.0f ns, request in flight answered with status %02h",
             release_time - width, width, status);
    if (!(status == STATUS_DONE && data == (width < 10.0 ? 32'h0 : ID_VALUE)) &&
        !(status == STATUS_CORE_RESET && data == 32'h0))
      fail($sformatf("request in flight over a clk_core reset: status %02h data %08h", status, data));

    if ($realtime + 250.0 < release_time) begin
      ring.launch(1'b0, ADDR_ID, 32'h0);
      ring.collect(status, data, 1'b0);
      if (status != STATUS_CORE_RESET || data != 32'h0)
        fail($sformatf("read while rst_core_n is low: status %02h data %08h", status, data));
    end

    while (core_resets == resets || !rst_core_n)
      @(negedge clk_ring);
    @(negedge clk_ring);
    while (core_ring_edges < 7)
      @(negedge clk_ring);
    $display("NOTE config written again from clk_ring edge %0d after rst_core_n rose", core_ring_edges + 1);
    restore_config();
  endtask

  task automatic fb_reset_event(input real width);
    logic [7:0]  status;
    logic [31:0] data;
    ring.launch(1'b0, ADDR_ID, 32'h0);
    cut_armed = frame_now + 1 < frames.size();
    $display("NOTE %0.0f ns: rst_fb_n low for %0.0f ns", $realtime + 2.0, width);
    fork
      pulse(1, 2.0, width);
    join_none
    ring.collect(status, data, 1'b0);
    if (status != STATUS_DONE || data != ID_VALUE)
      fail($sformatf("read of ID over a clk_fb reset: status %02h data %08h", status, data));
  endtask

  task automatic ring_reset_event(input real width);
    logic [7:0]  status;
    logic [31:0] data;
    logic [31:0] cell_id;
    int unsigned resets;

    // The answer to this read may leave before the reset or be cancelled,
    // but must never come out after it.
    cell_id = config_value.exists(int'(ADDR_CELL_ID)) ? config_value[int'(ADDR_CELL_ID)] & 32'h3FF : 32'h0;
    ring.launch(1'b0, ADDR_CELL_ID, 32'h0);
    resets = ring.ring_resets;
    fork
      pulse(2, 2.0, width);
    join_none
    do
      @(negedge clk_ring);
    while (ring.ring_resets == resets);
    if (ring.response_ready)
      $display("NOTE %0.0f ns: rst_ring_n low for %0.0f ns, request in flight answered before it", $realtime, width);
    else
      $display("NOTE %0.0f ns: rst_ring_n low for %0.0f ns, request in flight cancelled", $realtime, width);
    if (ring.response_ready && (ring.response_status != STATUS_DONE || ring.response_data != cell_id))
      fail($sformatf("read of CELL_ID before a clk_ring reset: status %02h data %08h",
                     ring.response_status, ring.response_data));
    ring.abandon();

    // Bytes that arrive while the node is in reset must vanish.
    if (width > 100.0) begin
      ring.idle(10);
      ring.send_unanswered(ADDR_NCO_OFFSET);
      ring.idle(2);
      ring.send_foreign(1'b0);
    end

    while (!rst_ring_n)
      @(negedge clk_ring);
    @(negedge clk_ring);
    while (ring_edges < 7)
      @(negedge clk_ring);
    $display("NOTE read of ID on clk_ring edge %0d after rst_ring_n rose", ring_edges + 1);
    ring.launch(1'b0, ADDR_ID, 32'h0);
    ring.collect(status, data, 1'b0);
    if (status != STATUS_DONE || data != ID_VALUE)
      fail($sformatf("read of ID on the 8th clk_ring edge after the reset: status %02h data %08h", status, data));
  endtask

  // CORE RESET DURING A REQUEST
  // rst_core_n falls while a read of CELL_ID, or a write of a WEIGHT entry,
  // is inside the core: popped by the register file and not yet answered.
  // The times count from the falling clk_ring edge after the request's last
  // byte, and scripts/reset_sweep.sh moves them with plusargs.
  localparam real READ_RESET_NS = 18.5;
  localparam real WRITE_RESET_NS = 20.5;
  localparam logic [15:0] RESET_WEIGHT_ENTRY = 16'h00A5;

  bit request_reset_run = 1'b0;
  bit request_reset_done = 1'b0;
  int first_cycle_reads = 0;

  // Sends a request, resets the core while it is inside and checks its one
  // answer, then the answer of a read sent while the core is still in reset.
  // Returns on the falling clk_ring edge before the 8th rising edge after the
  // release, or later if the answers were still on the ring then.
  task automatic request_reset_event(input bit write, input logic [15:0] address, input logic [31:0] data,
                                     input logic [31:0] normal, input real delay, input real width,
                                     output logic [7:0] status);
    logic [31:0] read_data;
    logic [7:0]  next_status;
    logic [31:0] next_data;
    int unsigned resets;
    real         release_time;
    string       kind;

    kind = "read";
    if (write)
      kind = "write";
    ring.launch(write, address, data);
    resets = core_resets;
    release_time = $realtime + delay + width;
    config_pending = 1'b1;
    fork
      pulse(0, delay, width);
    join_none
    ring.collect(status, read_data, 1'b0);
    $display("NOTE %s of %04h, rst_core_n low %0.3f ns after its last byte for %0.0f ns: status %02h",
             kind, address, delay, width, status);
    if (!(status == STATUS_DONE && read_data == normal) && !(status == STATUS_CORE_RESET && read_data == 32'h0))
      fail($sformatf("%s of %04h with rst_core_n falling inside: status %02h data %08h, expected 00 %08h or 01 00000000",
                     kind, address, status, read_data, normal));

    if (!rst_core_n && $realtime + 250.0 < release_time) begin
      ring.launch(1'b0, ADDR_ID, 32'h0);
      ring.collect(next_status, next_data, 1'b0);
      if (next_status != STATUS_CORE_RESET || next_data != 32'h0)
        fail($sformatf("read of ID after that answer, with rst_core_n low: status %02h data %08h",
                       next_status, next_data));
    end

    while (core_resets == resets || !rst_core_n)
      @(negedge clk_ring);
    while (core_ring_edges < 7)
      @(negedge clk_ring);
  endtask

  task automatic first_read_after(input logic [15:0] address, output logic [7:0] status,
                                  output logic [31:0] data);
    if (core_ring_edges == 7)
      first_cycle_reads = first_cycle_reads + 1;
    $display("NOTE read of %04h on clk_ring edge %0d after rst_core_n rose", address, core_ring_edges + 1);
    ring.launch(1'b0, address, 32'h0);
    ring.collect(status, data, 1'b0);
  endtask

  // CELL_ID holds its default after the reset.
  task automatic read_reset_event(input real delay, input real width);
    logic [7:0]  status;
    logic [7:0]  answer;
    logic [31:0] data;
    logic [31:0] cell_id;

    cell_id = config_value.exists(int'(ADDR_CELL_ID)) ? config_value[int'(ADDR_CELL_ID)] & 32'h3FF : 32'h0;
    if (cell_id == 0)
      fail("the case programs no CELL_ID, so the normal answer equals the default");
    ring.acquire(1'b1);
    ring.wait_passed();
    request_reset_event(1'b0, ADDR_CELL_ID, 32'h0, cell_id, delay, width, answer);
    first_read_after(ADDR_CELL_ID, status, data);
    if (status != STATUS_DONE || data != 32'h0)
      fail($sformatf("first read of CELL_ID after the reset: status %02h data %08h, expected 00 00000000",
                     status, data));
    restore_config();
    ring.release_ring();
  endtask

  // The SRAM keeps its contents over a core reset, so the entry holds the
  // new value after a write answered 0x00, and either value after 0x01.
  task automatic write_reset_event(input real delay, input real width);
    logic [7:0]  status;
    logic [7:0]  answer;
    logic [31:0] data;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [15:0] address;

    address = ADDR_WEIGHT + RESET_WEIGHT_ENTRY;
    ring.acquire(1'b1);
    ring.wait_passed();
    ring.launch(1'b0, address, 32'h0);
    ring.collect(status, old_value, 1'b0);
    if (status != STATUS_DONE)
      fail($sformatf("read of WEIGHT entry %0d: status %02h", RESET_WEIGHT_ENTRY, status));
    new_value = ~old_value ^ 32'h0F0F_A55A;
    request_reset_event(1'b1, address, new_value, 32'h0, delay, width, answer);
    first_read_after(address, status, data);
    if (status != STATUS_DONE || !(data == new_value || (answer == STATUS_CORE_RESET && data == old_value)))
      fail($sformatf("first read of WEIGHT entry %0d after the reset: status %02h data %08h, expected 00 %08h%s",
                     RESET_WEIGHT_ENTRY, status, data, new_value,
                     answer == STATUS_CORE_RESET ? $sformatf(" or 00 %08h", old_value) : ""));
    restore_config();
    ring.release_ring();
  endtask

  task automatic request_reset_events();
    real read_delay;
    real write_delay;

    if (!$value$plusargs("read_reset_ns=%f", read_delay))
      read_delay = READ_RESET_NS;
    if (!$value$plusargs("write_reset_ns=%f", write_delay))
      write_delay = WRITE_RESET_NS;
    read_reset_event(read_delay, 1.0);
    read_reset_event(read_delay, 500.0);
    write_reset_event(write_delay, 1.0);
    write_reset_event(write_delay, 500.0);
    if (first_cycle_reads == 0)
      fail("no read went on the 8th clk_ring edge after a core reset");
    request_reset_done = 1'b1;
  endtask

  // CORE RESET AT A WAITING UPDATE
  // wu_ready is low from the strobe, so the burst's first update waits on the
  // port. rst_core_n falls a quarter period after a rising clk_core edge, and
  // wu_ready is 1 from the next edge on. That edge may take the waiting
  // update, and the rest of the burst is lost.
  localparam real UPDATE_RESET_NS = 500.0;

  task automatic update_reset_event();
    int first;
    first = burst_first[bursts_seen - 1];
    config_pending = 1'b1;
    posted_base = bursts_seen;
    @(posedge clk_core);
    #(core_period / 4.0);
    rst_core_n = 1'b0;
    wu_held = 1'b0;
    $display("NOTE %0.3f ns: rst_core_n low for %0.0f ns with update %016h waiting", $realtime,
             UPDATE_RESET_NS, data_before);
    #(UPDATE_RESET_NS);
    rst_core_n = 1'b1;
    if (wu_count == first) begin
      wu_count = first + 1;
      $display("NOTE the waiting update was lost in the reset");
    end else begin
      $display("NOTE the waiting update went on the first clk_core edge after the fall");
    end
    @(negedge clk_ring);
    while (core_ring_edges < 7)
      @(negedge clk_ring);
    restore_config();
  endtask

  initial begin
    int kind;
    forever begin
      while (event_pending == 0)
        @(negedge clk_ring);
      kind = event_pending;
      event_pending = 0;
      ring.acquire(1'b1);
      ring.wait_passed();
      case (kind)
        1: core_reset_event(1.0);
        2: core_reset_event(500.0);
        3: fb_reset_event(1.0);
        4: fb_reset_event(500.0);
        5: ring_reset_event(1.0);
        6: ring_reset_event(500.0);
        default: update_reset_event();
      endcase
      ring.release_ring();
    end
  end

  // WATCHDOG
  real run_limit = 0.0;

  initial begin
    while (run_limit == 0.0)
      @(negedge clk_ring);
    #(run_limit);
    fail($sformatf("watchdog: still running after %0.0f ns (%0d of %0d updates, %0d of %0d read-backs)",
                   run_limit, wu_count, expect_wu.size(), readbacks_done, bursts_total));
  end

  // SEQUENCE
  initial begin
    int waited;
    real frame_time;

    if (!$value$plusargs("test=%s", test_name)) begin
      fail("no +test=<case> plusarg");
    end
    case_dir = {"tests/cases/", test_name, "/"};
    load_case();
    backpressure = test_name == "backpressure";
    weight_meet_run = backpressure;
    frame_time = 0.0;
    foreach (frames[i])
      frame_time = frame_time + 2.0 * 8.138 * real'(frames[i][18:0]);
    run_limit = 1.25 * frame_time + 600_000.0;

    #50.0;
    wu_on = 1'b1;
    #150.3;
    rst_core_n = 1'b1;
    rst_fb_n = 1'b1;
    rst_ring_n = 1'b1;
    ring.idle(20);
    ring.cut_around_answer(32'h100);

    if (test_name == "single")
      check_registers();
    apply_config(1'b0);
    if (test_name == "single")
      check_config();
    settle_fb(32);
    ring.foreign_enabled = 1'b1;
    fb_run = 1'b1;

    fork
      check_bursts();
    join_none
    if (weight_meet_run) begin
      fork
        weight_meet();
      join_none
    end
    foreach (frames[i])
      if (frame_event(i) == EVENT_WU_HELD)
        lost_expected = 1'b1;
    if (lost_expected) begin
      fork
        watch_lost();
      join_none
    end
    request_reset_run = test_name == "rst_core_ring";
    if (request_reset_run) begin
      fork
        request_reset_events();
      join_none
    end
    meet_run = test_name == "ring_meet";
    if (meet_run) begin
      fork
        begin
          read_initial();
          meet_reads();
        end
      join_none
    end

    while (!fb_done)
      @(negedge clk_ring);
    waited = 0;
    while (wu_count < expect_wu.size()) begin
      @(negedge clk_ring);
      waited = waited + 1;
      if (waited > 40000)
        fail($sformatf("%0d of %0d wu updates after the last frame", wu_count, expect_wu.size()));
    end
    ring.idle(300);
    while (readbacks_done != bursts_total || (meet_run && !meet_done) || (weight_meet_run && !weight_meet_done) ||
           (request_reset_run && !request_reset_done))
      @(negedge clk_ring);
    if (weight_meet_run)
      check_meet_weights();

    if (lost_expected && !lost_seen)
      fail("BURST_LOST never read set while the last window of a held frame ran");
    read_expect(ADDR_STATUS, STATUS_DONE, {31'h0, expect_status[0]}, "STATUS at the end");
    read_expect(ADDR_BAD_WINDOWS, STATUS_DONE, {16'h0, expect_status[23:8]}, "BAD_WINDOWS at the end");
    read_expect(ADDR_POSTED, STATUS_DONE, 32'(bursts_total - posted_base) & 32'hFFFF, "POSTED at the end");
    write_expect(ADDR_STATUS, 32'h1, STATUS_DONE, "STATUS");
    read_expect(ADDR_STATUS, STATUS_DONE, 32'h0, "STATUS after writing 1");
    write_expect(ADDR_BAD_WINDOWS, 32'h0, STATUS_DONE, "BAD_WINDOWS");
    read_expect(ADDR_BAD_WINDOWS, STATUS_DONE, 32'h0, "BAD_WINDOWS after a write");
    write_expect(ADDR_POSTED, 32'h0, STATUS_DONE, "POSTED");
    read_expect(ADDR_POSTED, STATUS_DONE, 32'h0, "POSTED after a write");

    $display("NOTE %0d updates in %0d bursts, %0d ring requests, %0d passing packets (%0d cut short), %0d passing bytes held",
             wu_count, bursts_total, ring.requests, ring.foreign_packets, ring.cut_packets, ring.held_bytes);
    if (test_name == "workload" || test_name == "single") begin
      if (post_worst < 0)
        fail("no burst to time");
      $display("FIGURE post_cycles %0d", post_worst);
    end
    if (!failed) begin
      $display("BENCH PASS");
      $finish;
    end
  end

endmodule
