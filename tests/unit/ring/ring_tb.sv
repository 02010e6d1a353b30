module ring_tb;

  localparam logic [5:0] NODE = 6'd21;

  // CLOCKS AND RESETS
  logic clk_ring = 1'b0;
  logic clk_core = 1'b0;
  logic rst_ring_n = 1'b0;
  logic rst_core_n = 1'b0;

  always #5 clk_ring = ~clk_ring;

  initial begin
    #0.3;
    forever #0.5 clk_core = ~clk_core;
  end

  logic ring_rst_sync;
  logic core_rst_sync;
  logic ring_rst;
  logic core_rst;

  rst_sync u_ring_rst_sync (
    .clk         (clk_ring),
    .rst_n_async (rst_ring_n),
    .scan_mode   (1'b0),
    .rst         (ring_rst_sync)
  );

  rst_sync u_core_rst_sync (
    .clk         (clk_core),
    .rst_n_async (rst_core_n),
    .scan_mode   (1'b0),
    .rst         (core_rst_sync)
  );

  // DESIGN
  logic [7:0]       ring_in_data = '0;
  logic             ring_in_valid = 1'b0;
  logic [7:0]       ring_out_data;
  logic             ring_out_valid;

  logic             req_push;
  logic [48:0]      req_wdata;
  logic             req_wready;
  logic             req_wside_busy;
  logic             req_pop;
  logic             req_rvalid;
  logic [48:0]      req_rdata;
  logic             req_rside_busy;
  logic             rsp_push;
  logic [33:0]      rsp_wdata;
  logic             rsp_wready;
  logic             rsp_wside_busy;
  logic             rsp_pop;
  logic             rsp_rvalid;
  logic [33:0]      rsp_rdata;
  logic             rsp_rside_busy;

  logic             result_req;
  logic [7:0]       result_addr;
  logic             result_gnt;
  logic             result_rvalid;
  logic [255:0]     result_rdata;

  logic [1:0]       weight_req;
  logic [1:0]       weight_lock;
  logic [1:0]       weight_we;
  logic [1:0][7:0]  weight_addr;
  logic [1:0][63:0] weight_wdata;
  logic [1:0]       weight_gnt;
  logic [1:0]       weight_rvalid;
  logic [63:0]      weight_rdata;

  logic             cfg_enable;
  logic [9:0]       cfg_cell_id;
  logic [10:0]      cfg_nco_offset;
  logic [7:0]       cfg_ssb_mask;
  logic [7:0][18:0] cfg_ssb_pos;
  logic [15:0]      cfg_gain_mult;
  logic [2:0]       cfg_loop_shift;
  logic [7:0][20:0] cfg_target;
  logic [7:0][7:0]  cfg_boost;

  logic             boost_we = 1'b0;
  logic [2:0]       boost_idx = '0;
  logic [7:0]       boost_wdata = '0;
  logic             ev_burst_lost = 1'b0;
  logic             ev_bad_window = 1'b0;
  logic             ev_posted = 1'b0;

  // Each domain stays in reset until the handshakes of its FIFO halves are done.
  assign ring_rst = ring_rst_sync || req_wside_busy || rsp_rside_busy;
  assign core_rst = core_rst_sync || req_rside_busy || rsp_wside_busy;

  ring_node u_node (
    .clk            (clk_ring),
    .rst            (ring_rst),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .req_push       (req_push),
    .req_wdata      (req_wdata),
    .req_wready     (req_wready),
    .rsp_pop        (rsp_pop),
    .rsp_rvalid     (rsp_rvalid),
    .rsp_rdata      (rsp_rdata)
  );

  cdc_fifo #(
    .WIDTH (49)
  ) u_request_fifo (
    .wclk       (clk_ring),
    .wrst       (ring_rst_sync),
    .push       (req_push),
    .wdata      (req_wdata),
    .wready     (req_wready),
    .wside_busy (req_wside_busy),
    .wside_held (),
    .released_w (),
    .rclk       (clk_core),
    .rrst       (core_rst_sync),
    .pop        (req_pop),
    .rvalid     (req_rvalid),
    .rdata      (req_rdata),
    .rside_busy (req_rside_busy),
    .rside_held ()
  );

  cdc_fifo #(
    .WIDTH (34)
  ) u_response_fifo (
    .wclk       (clk_core),
    .wrst       (core_rst_sync),
    .push       (rsp_push),
    .wdata      (rsp_wdata),
    .wready     (rsp_wready),
    .wside_busy (rsp_wside_busy),
    .wside_held (),
    .released_w (),
    .rclk       (clk_ring),
    .rrst       (ring_rst_sync),
    .pop        (rsp_pop),
    .rvalid     (rsp_rvalid),
    .rdata      (rsp_rdata),
    .rside_busy (rsp_rside_busy),
    .rside_held ()
  );

  reg_file u_regs (
    .clk            (clk_core),
    .rst            (core_rst),
    .req_pop        (req_pop),
    .req_rvalid     (req_rvalid),
    .req_rdata      (req_rdata),
    .rsp_push       (rsp_push),
    .rsp_wdata      (rsp_wdata),
    .rsp_wready     (rsp_wready),
    .result_req     (result_req),
    .result_addr    (result_addr),
    .result_gnt     (result_gnt),
    .result_rvalid  (result_rvalid),
    .result_rdata   (result_rdata),
    .weight_req     (weight_req[1]),
    .weight_lock    (weight_lock[1]),
    .weight_we      (weight_we[1]),
    .weight_addr    (weight_addr[1]),
    .weight_wdata   (weight_wdata[1]),
    .weight_gnt     (weight_gnt[1]),
    .weight_rvalid  (weight_rvalid[1]),
    .weight_rdata   (weight_rdata),
    .cfg_enable     (cfg_enable),
    .cfg_cell_id    (cfg_cell_id),
    .cfg_nco_offset (cfg_nco_offset),
    .cfg_ssb_mask   (cfg_ssb_mask),
    .cfg_ssb_pos    (cfg_ssb_pos),
    .cfg_gain_mult  (cfg_gain_mult),
    .cfg_loop_shift (cfg_loop_shift),
    .cfg_target     (cfg_target),
    .cfg_boost      (cfg_boost),
    .boost_we       (boost_we),
    .boost_idx      (boost_idx),
    .boost_wdata    (boost_wdata),
    .ev_burst_lost  (ev_burst_lost),
    .ev_bad_window  (ev_bad_window),
    .ev_posted      (ev_posted)
  );

  // The loop unit's port of the weight SRAM is driven here to hold the SRAM.
  logic loop_req = 1'b0;
  logic loop_lock = 1'b0;
  logic loop_we = 1'b0;
  logic [7:0] loop_addr = '0;
  logic [63:0] loop_wdata = '0;

  assign weight_req[0] = loop_req;
  assign weight_lock[0] = loop_lock;
  assign weight_we[0] = loop_we;
  assign weight_addr[0] = loop_addr;
  assign weight_wdata[0] = loop_wdata;

  weight_arbiter u_weights (
    .clk    (clk_core),
    .rst    (core_rst),
    .req    (weight_req),
    .lock   (weight_lock),
    .we     (weight_we),
    .addr   (weight_addr),
    .wdata  (weight_wdata),
    .gnt    (weight_gnt),
    .rvalid (weight_rvalid),
    .rdata  (weight_rdata)
  );

  // RESULT PORT
  logic [255:0] result_mem [256];
  logic         result_allow = 1'b1;
  logic         result_stage1 = 1'b0;
  logic         result_stage2 = 1'b0;
  logic [7:0]   result_addr1;
  logic [7:0]   result_addr2;

  assign result_gnt = result_req && result_allow;
  assign result_rvalid = result_stage2;
  assign result_rdata = result_stage2 ? result_mem[result_addr2] : {8{32'hdead_beef}};

  always @(posedge clk_core) begin
    result_stage1 <= result_gnt && !core_rst;
    result_addr1 <= result_addr;
    result_stage2 <= result_stage1;
    result_addr2 <= result_addr1;
  end

  // ERRORS
  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $display("ERROR %0t: %s", $time, message);
    if (errors > 20) begin
      $display("BENCH FAIL");
      $finish;
    end
  endtask

  // RING DRIVER
  // One entry a ring cycle: bit 8 is valid.
  logic [8:0] tx_queue [$];
  int         ring_cycle = 0;
  int         driven_cycle;

  // The cycle count steps at the start of the monitor, so the driver and the
  // monitor read it the same way: a byte driven now is sampled on cycle
  // ring_cycle + 1.
  always @(negedge clk_ring) begin
    if (tx_queue.size() != 0) begin
      {ring_in_valid, ring_in_data} <= tx_queue.pop_front();
      driven_cycle <= ring_cycle + 1;
    end else begin
      ring_in_valid <= 1'b0;
      ring_in_data <= 8'd0;
    end
  end

  function automatic int packet_length(input logic [7:0] header);
    case (header[7:6])
      2'b00: return 3;
      2'b01: return 7;
      2'b10: return 6;
      default: return 2;
    endcase
  endfunction

  typedef logic [7:0] bytes_t [$];

  task automatic queue_bytes(input bytes_t bytes, input bit gap);
    foreach (bytes[k]) begin
      tx_queue.push_back({1'b1, bytes[k]});
    end
    if (gap) begin
      tx_queue.push_back(9'd0);
    end
  endtask

  // RING MONITOR
  bytes_t foreign_expected [$];
  bytes_t own_expected [$];
  bytes_t current;
  int     current_length = 0;
  int     seen_cycle [$];
  bit     silent_check = 0;
  bit     capture_own = 0;
  bit     accept_any = 0;
  bytes_t captured [$];

  function automatic string show(input bytes_t bytes);
    string text = "";
    foreach (bytes[k]) begin
      text = {text, $sformatf(" %02h", bytes[k])};
    end
    return text;
  endfunction

  function automatic bit same(input bytes_t a, input bytes_t b);
    if (a.size() != b.size()) begin
      return 0;
    end
    foreach (a[k]) begin
      if (a[k] !== b[k]) begin
        return 0;
      end
    end
    return 1;
  endfunction

  task automatic close_packet();
    if (accept_any) begin
    end else if (foreign_expected.size() != 0 && same(current, foreign_expected[0])) begin
      void'(foreign_expected.pop_front());
    end else if (capture_own && current[0][7] && current[0][5:0] == NODE) begin
      captured.push_back(current);
    end else if (own_expected.size() != 0 && same(current, own_expected[0])) begin
      void'(own_expected.pop_front());
    end else begin
      fail($sformatf("unexpected packet%s (next foreign%s, next own%s)", show(current),
                     foreign_expected.size() != 0 ? show(foreign_expected[0]) : " none",
                     own_expected.size() != 0 ? show(own_expected[0]) : " none"));
    end
    current.delete();
    current_length = 0;
  endtask

  logic ring_rst_last = 1'b1;

  always @(posedge clk_ring) begin
    ring_cycle++;
    ring_rst_last <= ring_rst;
    if (ring_rst) begin
      if (ring_out_valid !== 1'b0 && ring_rst_last) begin
        fail("ring output valid in reset");
      end
      current.delete();
      current_length = 0;
    end else if (ring_out_valid) begin
      if (current_length == 0) begin
        current_length = packet_length(ring_out_data);
        seen_cycle.push_back(ring_cycle);
      end
      current.push_back(ring_out_data);
      if (current.size() == current_length) begin
        close_packet();
      end
    end else if (current_length != 0) begin
      close_packet();
    end
    if (silent_check && ring_out_valid) begin
      fail("ring output while it must stay silent");
    end
  end

  // PACKETS
  function automatic bytes_t request_bytes(input bit write, input logic [5:0] node,
                                           input logic [15:0] address, input logic [31:0] data);
    bytes_t bytes;
    bytes.push_back({1'b0, write, node});
    bytes.push_back(address[15:8]);
    bytes.push_back(address[7:0]);
    if (write) begin
      for (int k = 3; k >= 0; k--) begin
        bytes.push_back(data[8 * k +: 8]);
      end
    end
    return bytes;
  endfunction

  function automatic bytes_t response_bytes(input bit write, input logic [5:0] node,
                                            input logic [7:0] status, input logic [31:0] data);
    bytes_t bytes;
    bytes.push_back({1'b1, write, node});
    bytes.push_back(status);
    if (!write) begin
      for (int k = 3; k >= 0; k--) begin
        bytes.push_back(data[8 * k +: 8]);
      end
    end
    return bytes;
  endfunction

  function automatic bytes_t first_bytes(input bytes_t bytes, input int count);
    bytes_t cut;
    for (int k = 0; k < count; k++) begin
      cut.push_back(bytes[k]);
    end
    return cut;
  endfunction

  task automatic wait_quiet();
    int cycles = 0;
    while (tx_queue.size() != 0 || own_expected.size() != 0 || foreign_expected.size() != 0
           || current_length != 0) begin
      @(posedge clk_ring);
      cycles++;
      if (cycles > 2000) begin
        fail($sformatf("ring traffic did not complete: %0d own and %0d foreign packets missing",
                       own_expected.size(), foreign_expected.size()));
        own_expected.delete();
        foreign_expected.delete();
        tx_queue.delete();
        return;
      end
    end
    repeat (3) @(posedge clk_ring);
  endtask

  task automatic access(input bit write, input logic [15:0] address, input logic [31:0] data,
                        input logic [7:0] status, input logic [31:0] read_data);
    own_expected.push_back(response_bytes(write, NODE, status, read_data));
    queue_bytes(request_bytes(write, NODE, address, data), 1);
    wait_quiet();
  endtask

  task automatic read_check(input logic [15:0] address, input logic [31:0] expected);
    access(1'b0, address, '0, 8'h00, expected);
  endtask

  task automatic write_ok(input logic [15:0] address, input logic [31:0] data);
    access(1'b1, address, data, 8'h00, '0);
  endtask

  task automatic foreign(input bytes_t bytes, input bit gap);
    foreign_expected.push_back(bytes);
    queue_bytes(bytes, gap);
  endtask

  // CORE-SIDE STIMULUS
  task automatic pulse(ref logic signal, input int count);
    repeat (count) begin
      @(negedge clk_core);
      signal = 1'b1;
      @(negedge clk_core);
      signal = 1'b0;
    end
  endtask

  task automatic hold_weights(input logic [7:0] address);
    @(negedge clk_core);
    loop_req = 1'b1;
    loop_lock = 1'b1;
    loop_we = 1'b0;
    loop_addr = address;
    #0.1;
    while (!weight_gnt[0]) begin
      @(negedge clk_core);
      #0.1;
    end
    @(negedge clk_core);
    loop_req = 1'b0;
  endtask

  task automatic release_weights();
    @(negedge clk_core);
    loop_req = 1'b1;
    loop_lock = 1'b0;
    loop_we = 1'b0;
    #0.1;
    while (!weight_gnt[0]) begin
      @(negedge clk_core);
      #0.1;
    end
    @(negedge clk_core);
    loop_req = 1'b0;
  endtask

  task automatic ring_reset(input realtime width);
    @(negedge clk_ring);
    #1.3;
    rst_ring_n = 1'b0;
    #(width);
    rst_ring_n = 1'b1;
  endtask

  // A 1 ns pulse that ends between a falling and a rising edge of clk_ring,
  // so the next rising edge is the first one after the reset pin rises.
  task automatic pin_pulse(ref logic pin);
    @(negedge clk_ring);
    #1.3;
    pin = 1'b0;
    #1.0;
    pin = 1'b1;
  endtask

  // SEQUENCE
  logic [15:0] unmapped [13] = '{16'h0012, 16'h0017, 16'h0028, 16'h003f, 16'h0040, 16'h0041,
                                 16'h0fff, 16'h1800, 16'h1fff, 16'h2200, 16'h3000, 16'h8001,
                                 16'hffff};
  int          result_words [11] = '{0, 1, 2, 3, 4, 7, 8, 9, 1000, 2046, 2047};
  logic [31:0] weight_values [512];
  int          first_ring_edge = 0;
  int          first_core_edge = 0;

  initial begin
    for (int w = 0; w < 256; w++) begin
      for (int k = 0; k < 8; k++) begin
        result_mem[w][32 * k +: 32] = $urandom;
      end
      weight_values[2 * w] = $urandom;
      weight_values[2 * w + 1] = $urandom;
      u_weights.u_sram.u_macro.mem[w] = {weight_values[2 * w + 1], weight_values[2 * w]};
    end

    #23;
    rst_core_n = 1'b1;
    #7;
    rst_ring_n = 1'b1;
    repeat (12) @(posedge clk_ring);

    // Defaults
    read_check(16'h0000, 32'h55B0_0001);
    read_check(16'h0001, 32'd0);
    read_check(16'h0002, 32'd0);
    read_check(16'h0010, 32'h0000_0100);
    read_check(16'h0011, 32'd3);
    for (int i = 0; i < 8; i++) begin
      read_check(16'h0020 + 16'(i), 32'd64);
      read_check(16'h0018 + 16'(i), 32'd0);
      read_check(16'h0008 + 16'(i), 32'd0);
    end

    // Read and write registers
    write_ok(16'h0001, 32'hffff_ffff);
    read_check(16'h0001, 32'd1);
    write_ok(16'h0005, 32'hffff_f3a5);
    read_check(16'h0005, 32'h0000_03a5);
    write_ok(16'h0006, 32'hffff_fc01);
    read_check(16'h0006, 32'h0000_0401);
    write_ok(16'h0007, 32'h1234_56c3);
    read_check(16'h0007, 32'h0000_00c3);
    write_ok(16'h0010, 32'h89ab_cdef);
    read_check(16'h0010, 32'h0000_cdef);
    write_ok(16'h0011, 32'hffff_fffd);
    read_check(16'h0011, 32'd5);
    for (int i = 0; i < 8; i++) begin
      write_ok(16'h0008 + 16'(i), 32'hfff0_0000 | (32'h1111 * i));
      write_ok(16'h0018 + 16'(i), 32'hffe0_0000 | (32'h2_1111 * i));
      write_ok(16'h0020 + 16'(i), 32'hffff_ff00 | (32'h13 * i));
    end
    for (int i = 0; i < 8; i++) begin
      read_check(16'h0008 + 16'(i), (32'h1111 * i) & 32'h7_ffff);
      read_check(16'h0018 + 16'(i), (32'h2_1111 * i) & 32'h1f_ffff);
      read_check(16'h0020 + 16'(i), (32'h13 * i) & 32'hff);
      if (cfg_ssb_pos[i] !== 19'((32'h1111 * i) & 32'h7_ffff)
          || cfg_target[i] !== 21'((32'h2_1111 * i) & 32'h1f_ffff)
          || cfg_boost[i] !== 8'((32'h13 * i) & 32'hff)) begin
        fail($sformatf("settings of position %0d differ at the outputs", i));
      end
    end
    if (cfg_enable !== 1'b1 || cfg_cell_id !== 10'h3a5 || cfg_nco_offset !== 11'h401
        || cfg_ssb_mask !== 8'hc3 || cfg_gain_mult !== 16'hcdef || cfg_loop_shift !== 3'd5) begin
      fail("settings differ at the outputs");
    end
    write_ok(16'h0000, 32'h0);
    read_check(16'h0000, 32'h55B0_0001);

    // Status and counters
    pulse(ev_bad_window, 3);
    pulse(ev_posted, 5);
    pulse(ev_burst_lost, 1);
    read_check(16'h0002, 32'd1);
    read_check(16'h0003, 32'd3);
    read_check(16'h0003, 32'd3);
    read_check(16'h0004, 32'd5);
    write_ok(16'h0002, 32'hffff_fffe);
    read_check(16'h0002, 32'd1);
    write_ok(16'h0002, 32'd1);
    read_check(16'h0002, 32'd0);
    write_ok(16'h0003, 32'd0);
    read_check(16'h0003, 32'd0);
    write_ok(16'h0004, 32'h55);
    read_check(16'h0004, 32'd0);
    pulse(ev_bad_window, 70000);
    pulse(ev_posted, 65539);
    read_check(16'h0003, 32'hffff);
    read_check(16'h0004, 32'd3);

    // An event in the cycle of a clearing write counts after the clear, and
    // the loop unit's boost write wins over a ring write in the same cycle.
    write_ok(16'h0003, 32'd0);
    read_check(16'h0003, 32'd0);
    fork
      write_ok(16'h0003, 32'd0);
      begin
        while (!u_regs.register_write) begin
          @(negedge clk_core);
        end
        ev_bad_window = 1'b1;
        ev_burst_lost = 1'b1;
        @(negedge clk_core);
        ev_bad_window = 1'b0;
        ev_burst_lost = 1'b0;
      end
    join
    read_check(16'h0003, 32'd1);
    fork
      write_ok(16'h0002, 32'd1);
      begin
        while (!u_regs.register_write) begin
          @(negedge clk_core);
        end
        ev_burst_lost = 1'b1;
        @(negedge clk_core);
        ev_burst_lost = 1'b0;
      end
    join
    read_check(16'h0002, 32'd1);
    fork
      write_ok(16'h0025, 32'h11);
      begin
        while (!u_regs.register_write) begin
          @(negedge clk_core);
        end
        boost_we = 1'b1;
        boost_idx = 3'd5;
        boost_wdata = 8'h77;
        @(negedge clk_core);
        boost_we = 1'b0;
      end
    join
    read_check(16'h0025, 32'h77);
    @(negedge clk_core);
    boost_we = 1'b1;
    boost_idx = 3'd2;
    boost_wdata = 8'h9c;
    @(negedge clk_core);
    boost_we = 1'b0;
    read_check(16'h0022, 32'h9c);

    // Unmapped addresses
    foreach (unmapped[k]) begin
      access(1'b0, unmapped[k], '0, 8'h02, '0);
      access(1'b1, unmapped[k], 32'hffff_ffff, 8'h02, '0);
    end
    read_check(16'h0001, 32'd1);
    read_check(16'h0011, 32'd5);

    // Result window
    foreach (result_words[k]) begin
      read_check(16'h1000 + 16'(result_words[k]), result_mem[result_words[k] / 8][32 * (result_words[k] % 8) +: 32]);
    end
    repeat (20) begin
      int n;
      n = $urandom % 2048;
      result_allow = 1'b0;
      fork
        read_check(16'h1000 + 16'(n), result_mem[n / 8][32 * (n % 8) +: 32]);
        begin
          repeat ($urandom % 30) @(negedge clk_core);
          result_allow = 1'b1;
        end
      join
    end
    access(1'b1, 16'h1005, 32'h1234_5678, 8'h00, '0);
    read_check(16'h1005, result_mem[0][32 * 5 +: 32]);

    // Weight window
    for (int e = 0; e < 24; e++) begin
      weight_values[e] = $urandom;
    end
    weight_values[510] = $urandom;
    weight_values[511] = $urandom;
    for (int e = 0; e < 24; e++) begin
      write_ok(16'h2000 + 16'(e), weight_values[e]);
    end
    write_ok(16'h21fe, weight_values[510]);
    write_ok(16'h21ff, weight_values[511]);
    for (int e = 0; e < 24; e++) begin
      read_check(16'h2000 + 16'(e), weight_values[e]);
    end
    read_check(16'h21fe, weight_values[510]);
    read_check(16'h21ff, weight_values[511]);
    if (u_weights.u_sram.u_macro.mem[5] !== {weight_values[11], weight_values[10]}
        || u_weights.u_sram.u_macro.mem[255] !== {weight_values[511], weight_values[510]}) begin
      fail("weight words not merged from both entries");
    end

    // Foreign packets pass through with two cycles of latency
    seen_cycle.delete();
    foreign(request_bytes(1'b0, 6'd3, 16'h1234, '0), 1);
    wait_quiet();
    foreign(request_bytes(1'b1, 6'd63, 16'h0001, 32'h0102_0304), 1);
    wait_quiet();
    begin
      int sent;
      wait_quiet();
      seen_cycle.delete();
      foreign(response_bytes(1'b0, 6'd7, 8'h00, 32'hcafe_f00d), 1);
      @(posedge clk_ring);
      sent = driven_cycle;
      wait_quiet();
      if (seen_cycle.size() != 1 || seen_cycle[0] != sent + 2) begin
        fail($sformatf("pass-through latency %0d cycles", seen_cycle[0] - sent));
      end
    end
    foreign(response_bytes(1'b1, NODE, 8'h00, '0), 0);
    foreign(response_bytes(1'b0, NODE, 8'h02, 32'h1111_2222), 0);
    foreign(request_bytes(1'b0, 6'd20, 16'h0000, '0), 0);
    foreign(request_bytes(1'b1, 6'd22, 16'h0000, 32'h5555_aaaa), 1);
    wait_quiet();

    // Other traffic around this node's own requests and answers
    for (int round = 0; round < 40; round++) begin
      int budget;
      bit write;
      logic [15:0] address;
      write = $urandom % 2;
      address = 16'h2000 + 16'($urandom % 512);
      if (write) begin
        weight_values[address - 16'h2000] = $urandom;
        own_expected.push_back(response_bytes(1'b1, NODE, 8'h00, '0));
        queue_bytes(request_bytes(1'b1, NODE, address, weight_values[address - 16'h2000]),
                    $urandom % 2);
      end else begin
        own_expected.push_back(response_bytes(1'b0, NODE, 8'h00, weight_values[address - 16'h2000]));
        queue_bytes(request_bytes(1'b0, NODE, address, '0), $urandom % 2);
      end
      repeat ($urandom % 6) tx_queue.push_back(9'd0);
      budget = 8;
      while (budget >= 2) begin
        bytes_t bytes;
        case ($urandom % 4)
          0: bytes = request_bytes(1'b0, 6'($urandom % 21), 16'($urandom), '0);
          1: bytes = request_bytes(1'b1, 6'(22 + $urandom % 40), 16'($urandom), $urandom);
          2: bytes = response_bytes(1'b0, 6'($urandom), 8'($urandom), $urandom);
          default: bytes = response_bytes(1'b1, 6'($urandom), 8'($urandom), '0);
        endcase
        if (bytes.size() > budget) begin
          break;
        end
        budget -= bytes.size();
        foreign(bytes, $urandom % 3 == 0);
      end
      wait_quiet();
    end

    // A gap ends a packet: a cut request is never executed
    read_check(16'h2003, weight_values[3]);
    queue_bytes(first_bytes(request_bytes(1'b1, NODE, 16'h2003, 32'hbad0_bad0), 5), 1);
    wait_quiet();
    foreign(first_bytes(request_bytes(1'b1, 6'd9, 16'h0077, 32'h1), 4), 1);
    wait_quiet();
    read_check(16'h2003, weight_values[3]);

    // A cut packet leaves with an idle cycle behind it, straight through ahead
    // of the answer or out of the buffer after it. The monitor frames the
    // output by the gap rule, so a missing gap merges two packets.
    for (int cut = 1; cut <= 6; cut++) begin
      for (int idle = 0; idle <= 6; idle++) begin
        own_expected.push_back(response_bytes(1'b0, NODE, 8'h00, 32'h0000_cdef));
        queue_bytes(request_bytes(1'b0, NODE, 16'h0010, '0), 0);
        repeat (idle) tx_queue.push_back(9'd0);
        foreign(first_bytes(request_bytes(1'b1, 6'd5, 16'h1234, 32'h5678_9abc), cut), 1);
        foreign(request_bytes(1'b0, 6'd7, 16'h796f, '0), 1);
        wait_quiet();
      end
    end

    // Cut and whole packets mixed around this node's own requests
    for (int round = 0; round < 40; round++) begin
      int budget;
      own_expected.push_back(response_bytes(1'b0, NODE, 8'h00, 32'd5));
      queue_bytes(request_bytes(1'b0, NODE, 16'h0011, '0), $urandom % 2);
      repeat ($urandom % 6) tx_queue.push_back(9'd0);
      budget = 8;
      while (budget >= 1) begin
        bytes_t bytes;
        bit cut;
        bytes = $urandom % 2 ? request_bytes(1'b1, 6'd40, 16'($urandom), $urandom)
                             : response_bytes(1'b0, 6'($urandom), 8'($urandom), $urandom);
        cut = $urandom % 2;
        if (cut) begin
          bytes = first_bytes(bytes, 1 + $urandom % 5);
        end
        if (bytes.size() > budget) begin
          break;
        end
        budget -= bytes.size();
        foreign(bytes, cut || $urandom % 3 == 0);
      end
      wait_quiet();
    end
    read_check(16'h2003, weight_values[3]);

    // A ring reset drops the packets in flight, also the rest of a run that
    // continues after the node leaves reset.
    accept_any = 1;
    for (int k = 0; k < 6; k++) begin
      queue_bytes(request_bytes(1'b1, 6'd30, 16'(k), 32'(k)), k == 5);
    end
    repeat (10) @(posedge clk_ring);
    ring_reset(1.0);
    wait (ring_rst);
    wait (!ring_rst);
    silent_check = 1;
    wait (tx_queue.size() == 0);
    repeat (4) @(posedge clk_ring);
    silent_check = 0;
    accept_any = 0;
    foreign(request_bytes(1'b1, 6'd30, 16'h0006, 32'h6), 1);
    read_check(16'h0000, 32'h55B0_0001);

    // Core in reset: answered at once, nothing executed
    rst_core_n = 1'b0;
    repeat (4) @(posedge clk_ring);
    access(1'b0, 16'h0000, '0, 8'h01, '0);
    access(1'b1, 16'h0001, 32'd0, 8'h01, '0);
    access(1'b1, 16'h2003, 32'hbad0_bad0, 8'h01, '0);
    foreign(request_bytes(1'b0, 6'd4, 16'h0000, '0), 1);
    wait_quiet();
    rst_core_n = 1'b1;
    repeat (12) @(posedge clk_ring);
    read_check(16'h0001, 32'd0);
    read_check(16'h0011, 32'd3);
    read_check(16'h0025, 32'd64);
    read_check(16'h2003, weight_values[3]);

    // First request taken after each reset
    capture_own = 1;
    for (int edge_number = 2; edge_number <= 14; edge_number++) begin
      captured.delete();
      pin_pulse(rst_core_n);
      repeat (edge_number - 1) @(posedge clk_ring);
      queue_bytes(request_bytes(1'b0, NODE, 16'h0000, '0), 1);
      repeat (60) @(posedge clk_ring);
      if (captured.size() != 1) begin
        fail($sformatf("%0d answers to a request on edge %0d after a core reset", captured.size(),
                       edge_number));
      end else if (same(captured[0], response_bytes(1'b0, NODE, 8'h00, 32'h55B0_0001))) begin
        if (first_core_edge == 0) begin
          first_core_edge = edge_number;
        end
      end else if (!same(captured[0], response_bytes(1'b0, NODE, 8'h01, '0))) begin
        fail($sformatf("answer%s after a core reset", show(captured[0])));
      end else if (edge_number >= 8 || first_core_edge != 0) begin
        fail($sformatf("request on edge %0d after a core reset not executed", edge_number));
      end
    end
    for (int edge_number = 2; edge_number <= 14; edge_number++) begin
      captured.delete();
      pin_pulse(rst_ring_n);
      repeat (edge_number - 1) @(posedge clk_ring);
      queue_bytes(request_bytes(1'b0, NODE, 16'h0000, '0), 1);
      repeat (60) @(posedge clk_ring);
      if (captured.size() == 0) begin
        if (edge_number >= 8 || first_ring_edge != 0) begin
          fail($sformatf("request on edge %0d after a ring reset not answered", edge_number));
        end
      end else if (captured.size() == 1
                   && same(captured[0], response_bytes(1'b0, NODE, 8'h00, 32'h55B0_0001))) begin
        if (first_ring_edge == 0) begin
          first_ring_edge = edge_number;
        end
      end else begin
        fail($sformatf("%0d answers after a ring reset, first%s", captured.size(), show(captured[0])));
      end
    end

    // Core reset while a request is inside the core: its answer is either
    // right or core in reset, and the next request is answered normally.
    for (int delay = 0; delay < 30; delay++) begin
      captured.delete();
      queue_bytes(request_bytes(1'b0, NODE, 16'h2000 + 16'(delay), '0), 1);
      wait (u_regs.state != u_regs.IDLE);
      repeat (delay % 6) @(negedge clk_core);
      rst_core_n = 1'b0;
      #(delay < 15 ? 1.0 : 300.0);
      rst_core_n = 1'b1;
      repeat (30) @(posedge clk_ring);
      if (captured.size() != 1
          || !(same(captured[0], response_bytes(1'b0, NODE, 8'h00, weight_values[delay]))
               || same(captured[0], response_bytes(1'b0, NODE, 8'h01, '0)))) begin
        fail($sformatf("%0d answers to a request cut by a core reset", captured.size()));
      end
      captured.delete();
      queue_bytes(request_bytes(1'b0, NODE, 16'h0011, '0), 1);
      repeat (30) @(posedge clk_ring);
      if (captured.size() != 1 || !same(captured[0], response_bytes(1'b0, NODE, 8'h00, 32'd3))) begin
        fail("wrong answer after a core reset in mid-request");
      end
    end
    capture_own = 0;

    // Ring reset with a request inside the core
    hold_weights(8'd1);
    own_expected.push_back(response_bytes(1'b0, NODE, 8'h00, weight_values[2]));
    queue_bytes(request_bytes(1'b0, NODE, 16'h2002, '0), 1);
    wait (u_regs.state == u_regs.WEIGHT_READ);
    repeat (2) @(posedge clk_ring);
    own_expected.delete();
    ring_reset(1.0);
    repeat (12) @(posedge clk_ring);
    own_expected.push_back(response_bytes(1'b0, NODE, 8'h00, 32'h55B0_0001));
    queue_bytes(request_bytes(1'b0, NODE, 16'h0000, '0), 1);
    repeat (20) @(posedge clk_ring);
    release_weights();
    wait_quiet();
    read_check(16'h2002, weight_values[2]);

    hold_weights(8'd1);
    weight_values[3] = 32'h600d_600d;
    own_expected.push_back(response_bytes(1'b1, NODE, 8'h00, '0));
    queue_bytes(request_bytes(1'b1, NODE, 16'h2003, weight_values[3]), 1);
    wait (u_regs.state == u_regs.WEIGHT_READ);
    own_expected.delete();
    ring_reset(700.0);
    release_weights();
    repeat (20) @(posedge clk_ring);
    read_check(16'h2003, weight_values[3]);
    read_check(16'h2002, weight_values[2]);

    $display("FIGURE first_ring_edge_after_core_reset %0d", first_core_edge);
    $display("FIGURE first_ring_edge_after_ring_reset %0d", first_ring_edge);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #20ms;
    $display("ERROR watchdog");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
