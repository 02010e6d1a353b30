module pilot_units_tb;

  parameter int LANES = 2;

  `include "pilot_units.svh"

  localparam int STREAMS = 16;

  logic [511:0] bank [BURSTS * 4 * 256];

  initial begin
    $readmemh("pilot_units_bank.hex", bank);
  end

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst = 1'b1;
  int   cycle = 0;

  always #0.5 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // DESIGN
  logic [9:0]        cfg_cell_id = '0;
  logic              corr_avail = 1'b0;
  logic [1:0]        corr_symbol = '0;
  logic [2:0]        corr_ssb = '0;
  logic [3:0]        corr_seq = '0;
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
    .corr_ant_sel  (2'd0),
    .corr_seq      (corr_seq),
    .corr_good     (1'b1),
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
    .post_ready    (post_valid),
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

  // The bench reads the results on the register file port and leaves the loop port idle.
  logic       read_req = 1'b0;
  logic [7:0] read_addr = '0;

  assign req[2:1] = {read_req, 1'b0};
  assign lock[2:1] = 2'b00;
  assign we[2:1] = 2'b00;
  assign addr[2:1] = {read_addr, 8'd0};
  assign wdata[2:1] = '0;

  // BANK
  // Answers a read on the second edge.
  int         bank_base = 0;
  logic       bank_pending = 1'b0;
  logic [7:0] bank_addr;

  always @(posedge clk) begin
    bank_pending <= corr_re;
    bank_addr <= corr_addr;
    corr_rdata <= bank_pending ? bank[bank_base + bank_addr] : '0;
  end

  int posts = 0;

  always @(posedge clk) begin
    if (!rst && posted) begin
      posts <= posts + 1;
    end
  end

  // SEQUENCE
  // Burst n is posted as SSB index n, so each keeps entries 8s + n.
  int entries;
  int log;

  initial begin
    repeat (4) @(negedge clk);
    rst = 1'b0;
    repeat (4) @(negedge clk);

    for (int b = 0; b < BURSTS; b++) begin
      cfg_cell_id = 10'(CELL_IDS[b]);
      for (int symbol = 0; symbol < 4; symbol++) begin
        bank_base = (b * 4 + symbol) * 256;
        corr_avail = 1'b1;
        corr_symbol = 2'(symbol);
        corr_ssb = 3'(b);
        corr_seq = 4'(b);
        @(negedge clk);
        while (!corr_done) @(negedge clk);
        @(negedge clk);
        corr_avail = 1'b0;
        repeat (20) @(negedge clk);
      end
    end

    while (post_valid || posts < BURSTS) begin
      @(negedge clk);
      if (cycle > 400000) begin
        $display("BENCH FAIL: %0d of %0d bursts posted", posts, BURSTS);
        $finish;
      end
    end
    repeat (10) @(negedge clk);

    log = $fopen("pilot_units_entries.hex", "w");
    entries = 0;
    for (int w = 0; w < STREAMS * 8 / 2; w++) begin
      read_req = 1'b1;
      read_addr = 8'(w);
      @(posedge clk);
      while (!gnt[2]) @(posedge clk);
      @(negedge clk);
      read_req = 1'b0;
      while (!rvalid[2]) @(negedge clk);
      for (int half = 0; half < 2; half++) begin
        if ((2 * w + half) % 8 < BURSTS) begin
          $fdisplay(log, "%03x%032x", 2 * w + half, rdata[128 * half +: 128]);
          entries++;
        end
      end
    end
    $fclose(log);

    if (entries != BURSTS * STREAMS) begin
      $display("BENCH FAIL: %0d entries read, expected %0d", entries, BURSTS * STREAMS);
    end else begin
      $display("BENCH DONE: %0d entries in pilot_units_entries.hex", entries);
    end
    $finish;
  end

endmodule
