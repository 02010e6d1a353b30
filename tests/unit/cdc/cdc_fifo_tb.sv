module cdc_fifo_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int WIDTH = 32;

  // SETTINGS
  int wperiod_ps = 1000;
  int rperiod_ps = 10000;
  int push_pct = 60;
  int pop_pct = 60;
  int run_ns = 400000;
  int seed = 1;

  // DUT
  logic             wclk = 1'b0;
  logic             rclk = 1'b0;
  logic             wrst_n = 1'b0;
  logic             rrst_n = 1'b0;
  logic             push = 1'b0;
  logic [WIDTH-1:0] wdata;
  logic             wready;
  logic             wside_busy;
  logic             wside_held;
  logic             released_w;
  logic             pop = 1'b0;
  logic             rvalid;
  logic [WIDTH-1:0] rdata;
  logic             rside_busy;
  logic             rside_held;

  cdc_fifo_unit dut (
    .wclk       (wclk),
    .wrst_n     (wrst_n),
    .push       (push),
    .wdata      (wdata),
    .wready     (wready),
    .wside_busy (wside_busy),
    .wside_held (wside_held),
    .released_w (released_w),
    .rclk       (rclk),
    .rrst_n     (rrst_n),
    .pop        (pop),
    .rvalid     (rvalid),
    .rdata      (rdata),
    .rside_busy (rside_busy),
    .rside_held (rside_held)
  );

  // Word n is n times an odd constant, so two words of one slot differ in
  // about half their bits and a word mixed from both matches neither.
  int unsigned word_count = 0;

  assign wdata = WIDTH'(word_count * 32'h9e3779b1);

  // SCOREBOARD
  // Every accepted word waits here. A reset marks all waiting words as
  // doomed: they may still leave before the read side is held, never after
  // the read side has been released.
  typedef struct {
    logic [WIDTH-1:0] value;
    bit               doomed;
  } entry_t;

  entry_t expected[$];
  int     errors = 0;
  int     pushed = 0;
  int     popped = 0;
  int     doomed_lost = 0;
  int     resets_w = 0;
  int     resets_r = 0;
  int     first_cycle_pops = 0;
  int     first_cycle_pushes = 0;
  bit     wheld_last = 1'b1;
  bit     rheld_last = 1'b1;
  bit     stop_traffic = 1'b0;

  function automatic void doom_all();
    foreach (expected[i]) begin
      expected[i].doomed = 1'b1;
    end
  endfunction

  // The last pushes, to name the two that an unknown word was mixed from
  logic [WIDTH-1:0] recent[$];

  function automatic string origin(input logic [WIDTH-1:0] value);
    logic [WIDTH-1:0] agree;
    foreach (recent[i]) begin
      if (value == recent[i]) begin
        return ", taken before";
      end
    end
    foreach (recent[i]) begin
      for (int j = i + 1; j < recent.size(); j++) begin
        agree = ~(recent[i] ^ recent[j]);
        if ((value & agree) == (recent[i] & agree)) begin
          return $sformatf(", mixed from pushes %h and %h", recent[i], recent[j]);
        end
      end
    end
    return "";
  endfunction

  function automatic void drop_doomed();
    entry_t kept[$];
    foreach (expected[i]) begin
      if (!expected[i].doomed) begin
        kept.push_back(expected[i]);
      end else begin
        doomed_lost++;
      end
    end
    expected = kept;
  endfunction

  // CLOCKS
  initial begin
    void'($value$plusargs("wperiod_ps=%d", wperiod_ps));
    void'($value$plusargs("rperiod_ps=%d", rperiod_ps));
    void'($value$plusargs("push_pct=%d", push_pct));
    void'($value$plusargs("pop_pct=%d", pop_pct));
    void'($value$plusargs("run_ns=%d", run_ns));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
  end

  // Each half period varies by up to 2%, so the two clocks drift through
  // every phase relation. The time of each clock's next rise is kept for the
  // resets that must fall just before it.
  realtime wrise_at = 0.0;
  realtime rrise_at = 0.0;

  initial begin
    realtime half;
    #0.1;
    forever begin
      half = wperiod_ps * (1000 + $urandom_range(20)) / 2000000.0;
      if (!wclk) begin
        wrise_at = $realtime + half;
      end
      #(half);
      wclk = ~wclk;
    end
  end

  initial begin
    realtime half;
    #0.37;
    forever begin
      half = rperiod_ps * (1000 + $urandom_range(20)) / 2000000.0;
      if (!rclk) begin
        rrise_at = $realtime + half;
      end
      #(half);
      rclk = ~rclk;
    end
  end

  // WRITER
  // A push on the edge that a write reset races may arrive whole or not at
  // all, so it waits as a doomed word whatever wready showed.
  bit race_push = 1'b0;

  always @(posedge wclk) begin
    if (push && (wready || race_push)) begin
      expected.push_back('{value: wdata, doomed: race_push});
      recent.push_back(wdata);
      if (recent.size() > 8) begin
        void'(recent.pop_front());
      end
      pushed++;
      if (wheld_last) begin
        first_cycle_pushes++;
      end
      word_count <= word_count + 1;
    end
    race_push = 1'b0;
    if (wside_held && !wheld_last) begin
      doom_all();
    end
    if (wside_held && wready) begin
      $display("ERROR write side ready while held at %t", $time);
      errors++;
    end
    // busy is formed apart from held, so a hold that misses the half's own
    // reset or request still shows here
    if (wside_busy && wready) begin
      $display("ERROR write side ready while busy at %t", $time);
      errors++;
    end
    wheld_last <= wside_held;
    push <= !stop_traffic && ($urandom_range(99) < push_pct);
  end

  // READER
  always @(posedge rclk) begin
    if (pop && rvalid) begin
      popped++;
      if (rheld_last) begin
        first_cycle_pops++;
      end
      while (expected.size() > 0 && expected[0].value != rdata) begin
        if (!expected[0].doomed) begin
          $display("ERROR word %h lost without a reset, %h popped at %t", expected[0].value, rdata, $time);
          errors++;
        end else begin
          doomed_lost++;
        end
        void'(expected.pop_front());
      end
      if (expected.size() == 0) begin
        $display("ERROR stale or unknown word %h popped at %t%s", rdata, $time, origin(rdata));
        errors++;
      end else begin
        void'(expected.pop_front());
      end
    end
    if (rside_held && !rheld_last) begin
      doom_all();
    end
    if (!rside_held && rheld_last) begin
      drop_doomed();
    end
    if (rside_held && rvalid) begin
      $display("ERROR read side valid while held at %t", $time);
      errors++;
    end
    if (rside_busy && rvalid) begin
      $display("ERROR read side valid while busy at %t", $time);
      errors++;
    end
    rheld_last <= rside_held;
    pop <= $urandom_range(99) < pop_pct;
  end

  // RESETS
  // Pulses from a fraction of a nanosecond to several slow-clock periods, on
  // either side, at random points in the traffic.
  function automatic int pulse_ps();
    case ($urandom_range(5))
      0: return 300;
      1: return 1000;
      2: return 3000;
      3: return 12000;
      4: return 40000;
      default: return 250000;
    endcase
  endfunction

  // RESETS INSIDE THE CAPTURE WINDOW
  // With the window model built in, the reset of one side falls inside the
  // capture window of an edge of its own clock at which a push or a pop is
  // due, so that every flop which takes it resolves on its own.
  int races_w = 0;
  int races_r = 0;

`ifdef WINDOW_FLOPS
  // Between 10% and 90% of the window before the edge
  function automatic realtime window_offset();
    return capture_window::APERTURE * (100 + $urandom_range(800)) / 1000.0;
  endfunction
`endif

  // Each waits 1 ps after the falling edge, by which time the clock loop has
  // set the next rise.
  task automatic before_push_edge();
`ifdef WINDOW_FLOPS
    for (int n = 0; n < 64; n++) begin
      @(negedge wclk);
      #0.001;
      if (push && wready) begin
        #(wrise_at - $realtime - window_offset());
        race_push = 1'b1;
        races_w++;
        return;
      end
    end
`endif
  endtask

  task automatic before_pop_edge();
`ifdef WINDOW_FLOPS
    for (int n = 0; n < 64; n++) begin
      @(negedge rclk);
      #0.001;
      if (pop && rvalid) begin
        #(rrise_at - $realtime - window_offset());
        races_r++;
        return;
      end
    end
`endif
  endtask

  initial begin
    int gap_ns;
    int length_ps;
    #50;
    wrst_n = 1'b1;
    #7;
    rrst_n = 1'b1;
    while ($time < run_ns - 20000) begin
      gap_ns = $urandom_range(10000, 1000);
      #(gap_ns);
      length_ps = pulse_ps();
      if ($urandom_range(1) == 0) begin
        before_push_edge();
        wrst_n = 1'b0;
        resets_w++;
        #(length_ps / 1000.0);
        wrst_n = 1'b1;
      end else begin
        before_pop_edge();
        rrst_n = 1'b0;
        resets_r++;
        #(length_ps / 1000.0);
        rrst_n = 1'b1;
      end
      if ($urandom_range(7) == 0) begin
        wrst_n = 1'b0;
        rrst_n = 1'b0;
        #(pulse_ps() / 1000.0);
        wrst_n = 1'b1;
        #(pulse_ps() / 1000.0);
        rrst_n = 1'b1;
        resets_w++;
        resets_r++;
      end
    end
    stop_traffic = 1'b1;
    #15000;
    foreach (expected[i]) begin
      if (!expected[i].doomed) begin
        $display("ERROR word %h never arrived", expected[i].value);
        errors++;
      end
    end
    $display("pushed %0d popped %0d emptied by resets %0d", pushed, popped, doomed_lost);
    $display("resets: write side %0d, read side %0d", resets_w, resets_r);
    $display("transfers in the first cycle after a release: push %0d, pop %0d", first_cycle_pushes, first_cycle_pops);
    if (popped < 1000 || resets_w < 10 || resets_r < 10) begin
      $display("ERROR too little traffic or too few resets");
      errors++;
    end
`ifdef WINDOW_FLOPS
    $display("resets inside a capture window: write side %0d at a push, read side %0d at a pop", races_w, races_r);
    $display("flop bits that resolved to the old value: %0d", capture_window::hits);
    if (races_w < 10 || races_r < 10 || capture_window::hits == 0) begin
      $display("ERROR too few resets inside a capture window");
      errors++;
    end
`endif
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #(run_ns * 2);
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
