module corr_tb;

  parameter int LANES = 4;

  `include "counts.svh"

  localparam int STREAMS = 16;
  localparam int LANE_STAGES = 9;          // corr_lane registers from a pair to its terms
  localparam int KIND_GOOD = 0;
  localparam int KIND_BAD = 1;
  localparam int KIND_GAP = 2;
  localparam int KIND_RESET = 4;

  // VECTORS
  logic [63:0]  burst_info [BURSTS];
  logic [511:0] bank [BURSTS * 4 * 256];
  logic [255:0] result_init [256];
  logic [255:0] result_expect [256];
  logic [8:0]   post_expect [POSTS];

  initial begin
    $readmemh("burst_info.hex", burst_info);
    $readmemh("bank.hex", bank);
    $readmemh("result_init.hex", result_init);
    $readmemh("result_expect.hex", result_expect);
    $readmemh("posts.hex", post_expect);
  end

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst = 1'b1;
  int   cycle = 0;
  int   errors = 0;

  always #0.5 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // DESIGN
  logic [9:0]        cfg_cell_id = '0;
  logic              corr_avail = 1'b0;
  logic [1:0]        corr_symbol = '0;
  logic [2:0]        corr_ssb = '0;
  logic [1:0]        corr_ant_sel = '0;
  logic [3:0]        corr_seq = '0;
  logic              corr_good = 1'b0;
  logic              corr_re;
  logic [7:0]        corr_addr;
  logic [511:0]      corr_rdata;
  logic              corr_done;
  logic [2:0]        req;
  logic [2:0]        lock;
  logic [2:0]        we;
  logic [2:0][7:0]   addr;
  logic [2:0][255:0] wdata;
  logic [2:0]        gnt;
  logic [2:0]        rvalid;
  logic [255:0]      rdata;
  logic              post_valid;
  logic [2:0]        post_ssb;
  logic [1:0]        post_ant_sel;
  logic [3:0]        post_seq;
  logic              post_ready = 1'b0;
  logic              posted;

  correlator #(
    .LANES (LANES)
  ) dut (
    .clk           (clk),
    .rst           (rst),
    .cfg_cell_id   (cfg_cell_id),
    .corr_avail    (corr_avail),
    .corr_symbol   (corr_symbol),
    .corr_ssb      (corr_ssb),
    .corr_ant_sel  (corr_ant_sel),
    .corr_seq      (corr_seq),
    .corr_good     (corr_good),
    .corr_re       (corr_re),
    .corr_addr     (corr_addr),
    .corr_rdata    (corr_rdata),
    .corr_done     (corr_done),
    .result_req    (req[0]),
    .result_lock   (lock[0]),
    .result_we     (we[0]),
    .result_addr   (addr[0]),
    .result_wdata  (wdata[0]),
    .result_gnt    (gnt[0]),
    .result_rvalid (rvalid[0]),
    .result_rdata  (rdata),
    .post_valid    (post_valid),
    .post_ssb      (post_ssb),
    .post_ant_sel  (post_ant_sel),
    .post_seq      (post_seq),
    .post_ready    (post_ready),
    .posted        (posted)
  );

  result_arbiter u_arbiter (
    .clk    (clk),
    .rst    (rst),
    .req    (req),
    .lock   (lock),
    .we     (we),
    .addr   (addr),
    .wdata  (wdata),
    .gnt    (gnt),
    .rvalid (rvalid),
    .rdata  (rdata)
  );

  // FAKE BANK
  // Answers a read on the second edge and shows noise on every other cycle.
  int           bank_base = 0;
  logic         read_pending = 1'b0;
  logic [7:0]   read_addr;

  always @(posedge clk) begin
    read_pending <= corr_re;
    read_addr <= corr_addr;
    if (read_pending) begin
      corr_rdata <= bank[bank_base + read_addr];
    end else begin
      corr_rdata <= {16{$urandom()}};
    end
    if (!rst && corr_re && !corr_avail) begin
      $display("BENCH FAIL: bank read at cycle %0d with no bank in correlate", cycle);
      errors++;
    end
    if (!rst && corr_done && !corr_avail) begin
      $display("BENCH FAIL: corr_done at cycle %0d with no bank in correlate", cycle);
      errors++;
    end
  end

  // OTHER RESULT PORTS
  // The loop unit and the register file read at random through the posts.
  logic         loop_req;
  logic [7:0]   loop_addr;
  logic         ring_req;
  logic [7:0]   ring_addr;
  logic         bench_active = 1'b0;       // the bench owns the register file port
  logic         bench_req = 1'b0;
  logic         bench_we = 1'b0;
  logic [7:0]   bench_addr = '0;
  logic [255:0] bench_wdata = '0;

  assign req[2:1] = {bench_active ? bench_req : ring_req, loop_req};
  assign lock[2:1] = 2'b00;
  assign we[2:1] = {bench_active && bench_we, 1'b0};
  assign addr[2:1] = {bench_active ? bench_addr : ring_addr, loop_addr};
  assign wdata[2:1] = {bench_wdata, 256'd0};

  always @(posedge clk) begin
    if (rst) begin
      loop_req <= 1'b0;
    end else if (!loop_req || gnt[1]) begin
      loop_req <= ($urandom_range(0, 3) == 0);
      loop_addr <= 8'($urandom());
    end
  end

  always @(posedge clk) begin
    if (rst || bench_active) begin
      ring_req <= 1'b0;
    end else if (!ring_req || gnt[2]) begin
      ring_req <= ($urandom_range(0, 5) == 0);
      ring_addr <= 8'($urandom());
    end
  end

  // SYMBOL AND LANE CHECKS
  int  symbol_start;
  int  consume_cycles;
  int  align_cycles;
  int  valid_pairs;
  int  short_groups;
  int  cycles_seen [4];
  int  consume_seen [4];

  function automatic int symbol_pilots(input int symbol);
    return (symbol == 0) ? 127 : (symbol == 2) ? 151 : 60;
  endfunction

  always @(posedge clk) begin
    if (dut.state == 4'd2) begin         // ALIGN
      align_cycles <= align_cycles + 1;
    end
    if (dut.lane_valid[0]) begin
      consume_cycles <= consume_cycles + 1;
      valid_pairs <= valid_pairs + $countones(dut.lane_valid);
      if (dut.lane_valid != '1) begin
        short_groups <= short_groups + 1;
      end
    end
  end

  // Every lane is busy in every consume cycle but the last.
  task automatic check_symbol(input int symbol, input bit timed);
    int pairs;
    int cycles;
    int expected;
    pairs = STREAMS * symbol_pilots(symbol);
    expected = (pairs + LANES - 1) / LANES;
    cycles = cycle - symbol_start;
    if (consume_cycles != expected || valid_pairs != pairs || short_groups > 1) begin
      $display("BENCH FAIL: symbol %0d took %0d lane cycles for %0d pairs, %0d part-filled, expected %0d",
               symbol, consume_cycles, valid_pairs, short_groups, expected);
      errors++;
    end
    if (short_groups == 1 && pairs % LANES == 0) begin
      $display("BENCH FAIL: symbol %0d left lanes idle", symbol);
      errors++;
    end
    // Outside ALIGN a symbol takes its lane cycles, eight fixed cycles (accept,
    // load, four to the first group, drain and release) and the lane stages,
    // exactly. ALIGN itself lasts 1 to STREAMS / STEP cycles with the pointer,
    // so it is counted and taken off, and a lane one stage too slow fails.
    if (timed && cycles - align_cycles != expected + 8 + LANE_STAGES) begin
      $display("BENCH FAIL: symbol %0d took %0d cycles, %0d in ALIGN, %0d lane cycles", symbol, cycles, align_cycles,
               expected);
      errors++;
    end
    if (timed && (align_cycles < 1 || align_cycles > STREAMS / (LANES & -LANES))) begin
      $display("BENCH FAIL: symbol %0d waited %0d cycles in ALIGN", symbol, align_cycles);
      errors++;
    end
    if (timed) begin
      cycles_seen[symbol] = cycles > cycles_seen[symbol] ? cycles : cycles_seen[symbol];
      consume_seen[symbol] = expected;
    end
  endtask

  // POSTS
  int posts_seen = 0;
  int posted_pulses = 0;
  int ready_wait = 0;
  logic post_valid_last = 1'b0;

  always @(posedge clk) begin
    post_valid_last <= post_valid;
    if (!rst && posted) begin
      posted_pulses <= posted_pulses + 1;
    end
    if (!rst && posted != (post_valid && !post_valid_last)) begin
      $display("BENCH FAIL: posted pulse and the rise of post_valid differ at cycle %0d", cycle);
      errors++;
    end
    if (!rst && gnt[0] && we[0] && post_valid) begin
      $display("BENCH FAIL: result write at cycle %0d before the loop took the last post", cycle);
      errors++;
    end
    if (post_valid && post_ready) begin
      if (posts_seen >= POSTS || {post_ssb, post_ant_sel, post_seq} != post_expect[posts_seen]) begin
        $display("BENCH FAIL: post %0d is %h, expected %h", posts_seen, {post_ssb, post_ant_sel, post_seq},
                 post_expect[posts_seen]);
        errors++;
      end
      posts_seen <= posts_seen + 1;
    end
  end

  // A post that waits for the loop unit to take the previous one
  int hold_cycles = 0;
  int holds = 0;

  always @(posedge clk) begin
    if (dut.state == 4'd5) begin                // POST_HOLD
      hold_cycles <= hold_cycles + 1;
      holds <= holds + (post_valid ? 1 : 0);
    end else if (dut.state == 4'd0) begin        // IDLE
      hold_cycles <= 0;
    end
  end

  // The loop unit takes post n after the delay of the n-th good burst.
  int ready_delays [POSTS];

  initial begin
    int n;
    n = 0;
    #0.1;
    for (int b = 0; b < BURSTS; b++) begin
      if (burst_info[b][63:60] == 4'(KIND_GOOD)) begin
        ready_delays[n] = int'(burst_info[b][31:16]);
        n++;
      end
    end
  end

  always @(posedge clk) begin
    if (post_valid && !post_ready) begin
      ready_wait <= ready_wait + 1;
      post_ready <= (ready_wait >= ready_delays[posts_seen]);
    end else begin
      ready_wait <= 0;
      post_ready <= 1'b0;
    end
  end

  // SEQUENCE
  // The sequence drives and samples on the falling edge.
  task automatic run_symbol(input int burst, input int symbol, input bit good, input int seq, input int gap,
                            input bit cut);
    repeat (gap) @(negedge clk);
    bank_base = (burst * 4 + symbol) * 256;
    corr_avail = 1'b1;
    corr_symbol = 2'(symbol);
    corr_ssb = burst_info[burst][58:56];
    corr_ant_sel = burst_info[burst][55:54];
    corr_seq = 4'(seq);
    corr_good = good;
    consume_cycles = 0;
    align_cycles = 0;
    valid_pairs = 0;
    short_groups = 0;
    symbol_start = cycle;
    if (cut) begin
      repeat (300) @(negedge clk);
      rst = 1'b1;
      corr_avail = 1'b0;
      repeat (4) @(negedge clk);
      rst = 1'b0;
      return;
    end
    @(negedge clk);
    while (!corr_done) @(negedge clk);
    @(negedge clk);
    corr_avail = 1'b0;
    // The cell ID must have been taken with symbol 0.
    cfg_cell_id = 10'($urandom_range(0, 1007));
  endtask

  // Writes or reads one word through the register file port.
  task automatic bench_access(input bit write, input int word, input logic [255:0] data);
    bench_req = 1'b1;
    bench_we = write;
    bench_addr = 8'(word);
    bench_wdata = data;
    @(posedge clk);
    while (!gnt[2]) @(posedge clk);
    @(negedge clk);
    bench_req = 1'b0;
    bench_we = 1'b0;
  endtask

  // ENTRY FIELDS
  string field_name [6] = '{"gain I", "gain Q", "power sum", "slope I", "slope Q", "error sum"};
  int    field_low [6] = '{104, 80, 56, 40, 24, 0};
  int    field_width [6] = '{24, 24, 24, 16, 16, 24};

  // Names every field of a result entry that differs, so a saturation fault reads as such.
  task automatic report_entry(input int index, input logic [127:0] entry, input logic [127:0] expected);
    logic [23:0] mask;
    logic [23:0] value;
    logic [23:0] wanted;
    for (int f = 0; f < 6; f++) begin
      mask = 24'((1 << field_width[f]) - 1);
      value = 24'(entry >> field_low[f]) & mask;
      wanted = 24'(expected >> field_low[f]) & mask;
      if (value !== wanted) begin
        $display("BENCH FAIL: entry %0d %s is %h, expected %h", index, field_name[f], value, wanted);
      end
    end
  endtask

  int kind;
  int gap;
  int seq;
  int post_cycles = 0;

  initial begin
    repeat (4) @(negedge clk);
    rst = 1'b0;

    // Load the result SRAM through the register file port.
    bench_active = 1'b1;
    @(negedge clk);
    for (int w = 0; w < 256; w++) begin
      bench_access(1'b1, w, result_init[w]);
    end
    bench_active = 1'b0;

    for (int b = 0; b < BURSTS; b++) begin
      kind = int'(burst_info[b][63:60]);
      gap = int'(burst_info[b][47:32]);
      seq = int'(burst_info[b][51:48]);
      cfg_cell_id = burst_info[b][9:0];
      run_symbol(b, 0, 1'b1, seq, 20, 1'b0);
      check_symbol(0, 1'b1);
      run_symbol(b, 1, 1'b1, seq, gap, 1'b0);
      check_symbol(1, gap >= 1000);
      if (kind == KIND_RESET) begin
        run_symbol(b, 2, 1'b1, seq, gap, 1'b1);
        continue;
      end
      if (kind != KIND_GAP) begin
        run_symbol(b, 2, 1'b1, (kind == 3) ? (seq + 1) % 16 : seq, gap, 1'b0);
        if (kind != 3) begin
          check_symbol(2, gap >= 1000);
        end
      end
      run_symbol(b, 3, kind != KIND_BAD, (kind == 3) ? (seq + 1) % 16 : seq, gap, 1'b0);
      if (kind == KIND_GOOD || kind == KIND_BAD) begin
        check_symbol(3, 1'b0);
      end
      if (kind == KIND_GOOD && post_cycles < cycle - symbol_start - hold_cycles) begin
        post_cycles = cycle - symbol_start - hold_cycles;
      end
    end

    while (post_valid) @(negedge clk);
    repeat (10) @(negedge clk);

    // Read the whole result SRAM back.
    bench_active = 1'b1;
    repeat (4) @(negedge clk);
    for (int w = 0; w < 256; w++) begin
      bench_access(1'b0, w, '0);
      while (!rvalid[2]) @(negedge clk);
      if (rdata !== result_expect[w]) begin
        $display("BENCH FAIL: result word %0d is %h, expected %h", w, rdata, result_expect[w]);
        errors++;
        report_entry(2 * w, rdata[127:0], result_expect[w][127:0]);
        report_entry(2 * w + 1, rdata[255:128], result_expect[w][255:128]);
      end
    end

    if (holds == 0) begin
      $display("BENCH FAIL: no post had to wait for the loop unit");
      errors++;
    end
    if (posts_seen != POSTS || posted_pulses != POSTS) begin
      $display("BENCH FAIL: %0d posts taken and %0d posted pulses, expected %0d", posts_seen, posted_pulses, POSTS);
      errors++;
    end
    for (int s = 0; s < 3; s++) begin
      $display("FIGURE lanes_%0d_symbol_%0d_cycles %0d (lane cycles %0d)", LANES, s, cycles_seen[s], consume_seen[s]);
    end
    $display("FIGURE lanes_%0d_symbol_3_post_cycles %0d (lane cycles %0d)", LANES, post_cycles,
             (STREAMS * 60 + LANES - 1) / LANES);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #2000000;
    $display("BENCH FAIL: watchdog at cycle %0d", cycle);
    $finish;
  end

endmodule
