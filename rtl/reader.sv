// Window reader: turns descriptors and sample FIFO entries into one sample a cycle for the channelizer.
module reader (
  input  logic         clk,
  input  logic         rst,

  // DESCRIPTOR FIFO READ SIDE
  input  logic         desc_valid,
  input  logic [16:0]  desc_data,
  output logic         desc_pop,
  input  logic         desc_held,

  // SAMPLE FIFO READ SIDE
  input  logic         entry_valid,
  input  logic [255:0] entry_data,
  output logic         entry_pop,
  input  logic         entry_held,

  // CHANNELIZER
  output logic         smp_valid,
  input  logic         smp_ready,
  output logic [3:0]   smp_stream,
  output logic [15:0]  smp_i,
  output logic [15:0]  smp_q,
  output logic         smp_first,
  output logic         smp_last,
  output logic         win_open,
  output logic [2:0]   win_ssb,
  output logic [1:0]   win_ant_sel,
  output logic [3:0]   win_seq,
  output logic         win_close,
  output logic         win_good,
  output logic         win_abort,
  output logic         window_active,

  // EVENTS
  output logic         ev_bad_window,
  output logic         ev_burst_lost
);

  localparam int ENTRIES = ssbm_pkg::WINDOW_ENTRIES;

  logic [16:0]      desc_q;              // head descriptor, one cycle late
  logic             desc_seen_q;         // the head was already there in the last cycle
  logic             desc_present;
  logic             desc_arriving;
  logic             desc_close;
  logic             desc_good;
  logic [14:0]      desc_count;
  logic             full_window;

  logic             active_q;
  logic [14:0]      entries_q;           // entries handed out in this window
  logic [14:0]      entries_plus_q;      // entries_q + 1, a cycle late
  logic [2:0]       sample_q;            // next sample of the head entry
  logic [7:0][31:0] samples;
  logic [31:0]      head_sample;

  logic             lost;
  logic             start;
  logic             stray;
  logic             ended;
  logic             can_take;
  logic             advance;
  logic             load;
  logic             finish;

  logic             smp_valid_q;
  logic             win_close_q;
  logic             win_good_q;
  logic             win_abort_q;
  logic             ev_bad_window_q;
  logic             ev_burst_lost_q;

  // DESCRIPTOR HEAD
  // The head is registered and acted on one cycle after the FIFO shows it, which keeps the FIFO's
  // read multiplexer out of the window control. The live valid still gates it, because a clk_fb
  // reset empties the FIFO without a pop.
  always_ff @(posedge clk) begin
    if (rst) begin
      desc_seen_q <= 1'b0;
    end else begin
      desc_seen_q <= desc_valid & ~desc_pop;
    end
  end

  always_ff @(posedge clk) begin
    desc_q <= desc_data;
  end

  assign desc_present = desc_valid & desc_seen_q;
  assign desc_arriving = desc_valid & ~desc_seen_q;

  assign desc_close = desc_q[16];
  assign desc_good = desc_q[15];
  assign desc_count = desc_q[14:0];
  assign full_window = desc_count == 15'(ENTRIES);

  // WINDOW CONTROL
  // A window ends when its closing descriptor is at the head and as many
  // entries have been handed out as it counts. A clk_fb reset shows up as
  // either FIFO being held and cuts the window short.
  // No entry is started in the cycle a descriptor arrives, since its count
  // is not known yet and the entry may belong to the next window.
  assign lost = active_q & (entry_held | desc_held);
  assign start = ~active_q & desc_present & ~desc_close;
  assign stray = ~active_q & desc_present & desc_close;
  assign ended = desc_present & desc_close & (desc_count == entries_q);
  assign can_take = active_q & entry_valid & ~ended & ~(desc_arriving & (sample_q == 3'd0))
                    & (entries_q != 15'(ENTRIES)) & ~lost;
  assign advance = ~smp_valid_q | smp_ready;
  assign load = advance & can_take;
  assign finish = active_q & ended & ~smp_valid_q & ~lost;

  assign desc_pop = (start | stray | finish) & ~rst;
  assign entry_pop = load & (sample_q == 3'd7) & ~rst;

  always_ff @(posedge clk) begin
    if (rst) begin
      active_q <= 1'b0;
    end else if (start) begin
      active_q <= 1'b1;
    end else if (finish | lost) begin
      active_q <= 1'b0;
    end
  end

  // ENTRY COUNT
  // The count steps at most once in eight cycles and never in the first eight
  // of a window, so its successor is formed a cycle late from the register.
  // Only a select is then left behind the load decision.
  always_ff @(posedge clk) begin
    entries_plus_q <= entries_q + 15'd1;
  end

  always_ff @(posedge clk) begin
    if (start) begin
      entries_q <= '0;
      sample_q <= '0;
    end else if (load) begin
      sample_q <= sample_q + 3'd1;
      if (sample_q == 3'd7) begin
        entries_q <= entries_plus_q;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      win_ssb <= desc_q[8:6];
      win_ant_sel <= desc_q[5:4];
      win_seq <= desc_q[3:0];
    end
  end

  // SAMPLE OUTPUT
  // Even entries carry streams 0 to 7 and odd entries streams 8 to 15.
  assign samples = entry_data;
  assign head_sample = samples[sample_q];

  always_ff @(posedge clk) begin
    if (rst | lost) begin
      smp_valid_q <= 1'b0;
    end else if (advance) begin
      smp_valid_q <= can_take;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      smp_i <= head_sample[15:0];
      smp_q <= head_sample[31:16];
      smp_stream <= {entries_q[0], sample_q};
      smp_first <= (entries_q == 15'd0) & (sample_q == 3'd0);
      smp_last <= (entries_q == 15'(ENTRIES - 1)) & (sample_q == 3'd7);
    end
  end

  assign smp_valid = smp_valid_q;
  assign win_open = smp_valid_q & smp_first;

  // WINDOW EVENTS
  // A window cut short by a FIFO overflow or a gap in fb_valid ends with
  // win_abort, like one cut by a reset, but counts as a bad window.
  always_ff @(posedge clk) begin
    if (rst) begin
      win_close_q <= 1'b0;
      win_abort_q <= 1'b0;
      ev_bad_window_q <= 1'b0;
      ev_burst_lost_q <= 1'b0;
    end else begin
      win_close_q <= finish & full_window;
      win_abort_q <= lost | (finish & ~full_window);
      ev_bad_window_q <= finish & ~(full_window & desc_good);
      ev_burst_lost_q <= lost;
    end
  end

  always_ff @(posedge clk) begin
    if (finish) begin
      win_good_q <= full_window & desc_good;
    end
  end

  assign win_close = win_close_q;
  assign win_good = win_good_q;
  assign win_abort = win_abort_q;
  assign ev_bad_window = ev_bad_window_q;
  assign ev_burst_lost = ev_burst_lost_q;
  assign window_active = active_q | win_close_q | win_abort_q;

endmodule
