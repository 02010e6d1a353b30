// Channelizer: mixes each stream to the SSB centre, decimates by 8 and fills the symbol bank.
module channelizer (
  input  logic         clk,
  input  logic         rst,

  // READER
  input  logic         smp_valid,
  output logic         smp_ready,
  input  logic [3:0]   smp_stream,
  input  logic [15:0]  smp_i,
  input  logic [15:0]  smp_q,
  input  logic         smp_first,
  input  logic         smp_last,
  input  logic         win_open,
  input  logic [2:0]   win_ssb,
  input  logic [1:0]   win_ant_sel,
  input  logic [3:0]   win_seq,
  input  logic         win_close,
  input  logic         win_good,
  input  logic         win_abort,

  // SETTINGS
  input  logic [10:0]  cfg_nco_offset,

  // SYMBOL BANK
  output logic         fill_req,
  output logic [1:0]   fill_symbol,
  output logic [2:0]   fill_ssb,
  output logic [1:0]   fill_ant_sel,
  output logic [3:0]   fill_seq,
  input  logic         fill_grant,
  input  logic         fill_busy,
  output logic         fill_we,
  output logic [1:0]   fill_sram,
  output logic [7:0]   fill_addr,
  output logic [127:0] fill_wdata,
  output logic         fill_done,
  output logic         fill_good,
  output logic         fill_drop,

  // STATUS
  output logic         ev_burst_lost,
  output logic         busy
);

  localparam int SYMBOL_TIMES = ssbm_pkg::SYMBOL_TIMES;
  localparam int SYMBOL_OUTPUTS = ssbm_pkg::SYMBOL_OUTPUTS;
  localparam int PREFIX_OUTPUTS = ssbm_pkg::PREFIX_OUTPUTS;
  localparam int LEAD_TIMES = 16;       // output m closes at sample time 8m + 16
  localparam int FEED_TIMES = 16;       // zeros after a window, of which the last output needs 9
  localparam int SAMPLE_TAG_BITS = 21;
  localparam int OUTPUT_TAG_BITS = 16;

  typedef enum logic [1:0] {
    IDLE,
    RUN,
    FEED
  } input_state_t;

  typedef struct packed {
    logic [3:0] stream;
    logic [2:0] phase;      // (n - 1) mod 8 of the sample time n
    logic       clear;      // n = 0
    logic       closes;     // an output closes with this sample
    logic       useful;
    logic       first;      // stream 0 of the symbol's first output
    logic [7:0] address;
    logic [1:0] symbol;
  } sample_tag_t;

  typedef struct packed {
    logic [3:0] stream;
    logic       useful;
    logic       first;
    logic [7:0] address;
    logic [1:0] symbol;
  } output_tag_t;

  input_state_t              state;
  input_state_t              next_state;
  logic                      take;
  logic                      start;
  logic                      enter;
  logic                      abort;
  logic                      window_open;
  logic [2:0]                window_ssb;
  logic [1:0]                window_ant_sel;
  logic [3:0]                window_seq;

  // Position of the next sample to enter
  logic [3:0]                slot;
  logic [3:0]                next_slot;
  logic [3:0]                stream;
  logic [3:0]                next_stream;
  logic                      restart;
  logic [11:0]               symbol_time;
  logic [1:0]                symbol;
  logic [8:0]                output_index;   // output within its symbol, prefix included
  logic [1:0]                output_symbol;
  logic                      lead_done;
  logic                      output_time;
  logic                      time_end;
  logic                      feed_end;

  logic                      stage_valid [3];
  logic [15:0]               stage_i [3];
  logic [15:0]               stage_q [3];
  sample_tag_t               stage_tag [3];
  sample_tag_t               entry_tag;

  logic [23:0]               cosine;
  logic [23:0]               sine;

  logic                      mixed_valid;
  logic [15:0]               mixed_i;
  logic [15:0]               mixed_q;
  sample_tag_t               mixed_tag;
  logic                      mixed_next_valid;
  sample_tag_t               mixed_next_tag;
  logic                      mixer_active;

  logic                      decimated_valid;
  logic [15:0]               decimated_i;
  logic [15:0]               decimated_q;
  output_tag_t               decimated_tag;
  logic                      decimator_active;

  logic                      packer_active;

  // INPUT HANDSHAKE
  // Stream s is taken only in slot s, because the decimator's sums turn past once every 16 cycles.
  // Samples offered outside a window are taken and discarded, so the reader never hangs on them.
  assign take = smp_valid && smp_ready;
  assign start = take && smp_first && state == IDLE;
  assign enter = (take && state == RUN) || start || state == FEED;
  assign abort = win_abort && window_open;

  assign lead_done = symbol != 2'd0 || symbol_time >= 12'(LEAD_TIMES) || state == FEED;
  assign output_time = symbol_time[2:0] == 3'd0 && lead_done;
  assign time_end = symbol_time == 12'(SYMBOL_TIMES - 1);
  assign feed_end = state == FEED && symbol_time == 12'(FEED_TIMES - 1) && stream == 4'd15;

  always_comb begin
    next_state = state;
    if (abort) begin
      next_state = IDLE;
    end else if (start) begin
      next_state = RUN;
    end else if (take && state == RUN && smp_last) begin
      next_state = FEED;
    end else if (feed_end) begin
      next_state = IDLE;
    end
  end

  assign restart = abort || (enter && next_state == IDLE);
  assign next_slot = start ? 4'd1 : slot + 4'd1;
  assign next_stream = restart ? 4'd0 : enter ? stream + 4'd1 : stream;

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      slot <= '0;
      smp_ready <= 1'b0;
    end else begin
      state <= next_state;
      slot <= next_slot;
      smp_ready <= next_state == IDLE || (next_state == RUN && next_slot == next_stream);
    end
  end

  // WINDOW
  always_ff @(posedge clk) begin
    if (rst) begin
      window_open <= 1'b0;
    end else if (start) begin
      window_open <= 1'b1;
    end else if (win_close || win_abort) begin
      window_open <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      window_ssb <= win_ssb;
      window_ant_sel <= win_ant_sel;
      window_seq <= win_seq;
    end
  end

  // SAMPLE POSITION
  always_ff @(posedge clk) begin
    if (rst) begin
      stream <= '0;
    end else begin
      stream <= next_stream;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || restart) begin
      symbol_time <= '0;
      symbol <= '0;
      output_index <= '0;
      output_symbol <= '0;
    end else if (enter) begin
      if (stream == 4'd15) begin
        symbol_time <= time_end ? 12'd0 : symbol_time + 12'd1;
        if (time_end) begin
          symbol <= symbol + 2'd1;
        end
        if (output_time) begin
          output_index <= output_index == 9'(SYMBOL_OUTPUTS - 1) ? 9'd0 : output_index + 9'd1;
        end
        if (output_time && output_index == 9'(SYMBOL_OUTPUTS - 1)) begin
          output_symbol <= output_symbol + 2'd1;
        end
      end
    end
  end

  // STAGE 0
  assign entry_tag.stream = stream;
  assign entry_tag.phase = symbol_time[2:0] - 3'd1;
  assign entry_tag.clear = symbol == 2'd0 && symbol_time == 12'd0 && state != FEED;
  assign entry_tag.closes = output_time;
  assign entry_tag.useful = output_time && output_index >= 9'(PREFIX_OUTPUTS);
  assign entry_tag.first = output_time && output_index == 9'd0 && stream == 4'd0;
  assign entry_tag.address = 8'(output_index - 9'(PREFIX_OUTPUTS));
  assign entry_tag.symbol = output_symbol;

  always_ff @(posedge clk) begin
    if (rst || abort) begin
      stage_valid[0] <= 1'b0;
    end else begin
      stage_valid[0] <= enter;
    end
  end

  always_ff @(posedge clk) begin
    stage_i[0] <= state == FEED ? 16'd0 : smp_i;
    stage_q[0] <= state == FEED ? 16'd0 : smp_q;
    stage_tag[0] <= entry_tag;
  end

  nco oscillator (
    .clk            (clk),
    .rst            (rst),
    .take           (enter),
    .window_start   (start),
    .time_start     (stream == 4'd0),
    .symbol_start   (symbol_time == 12'd0),
    .cfg_nco_offset (cfg_nco_offset),
    .cosine         (cosine),
    .sine           (sine)
  );

  // NCO ALIGNMENT
  always_ff @(posedge clk) begin
    if (rst || abort) begin
      stage_valid[1] <= 1'b0;
      stage_valid[2] <= 1'b0;
    end else begin
      stage_valid[1] <= stage_valid[0];
      stage_valid[2] <= stage_valid[1];
    end
  end

  always_ff @(posedge clk) begin
    stage_i[1] <= stage_i[0];
    stage_q[1] <= stage_q[0];
    stage_tag[1] <= stage_tag[0];
    stage_i[2] <= stage_i[1];
    stage_q[2] <= stage_q[1];
    stage_tag[2] <= stage_tag[1];
  end

  // MIX AND DECIMATE
  mixer #(
    .TAG_BITS (SAMPLE_TAG_BITS)
  ) mix (
    .clk           (clk),
    .rst           (rst),
    .flush         (abort),
    .in_valid      (stage_valid[2]),
    .in_i          (stage_i[2]),
    .in_q          (stage_q[2]),
    .in_cosine     (cosine),
    .in_sine       (sine),
    .in_tag        (stage_tag[2]),
    .out_valid     (mixed_valid),
    .out_i         (mixed_i),
    .out_q         (mixed_q),
    .out_tag       (mixed_tag),
    .next_valid    (mixed_next_valid),
    .next_tag      (mixed_next_tag),
    .active        (mixer_active)
  );

  decimator #(
    .TAG_BITS (OUTPUT_TAG_BITS)
  ) decimate (
    .clk           (clk),
    .rst           (rst),
    .flush         (abort),
    .in_valid      (mixed_valid),
    .in_i          (mixed_i),
    .in_q          (mixed_q),
    .in_phase      (mixed_tag.phase),
    .in_clear      (mixed_tag.clear),
    .in_output     (mixed_tag.closes),
    .in_tag        ({mixed_tag.stream, mixed_tag.useful, mixed_tag.first, mixed_tag.address, mixed_tag.symbol}),
    .in_next_valid (mixed_next_valid),
    .in_next_phase (mixed_next_tag.phase),
    .out_valid     (decimated_valid),
    .out_i         (decimated_i),
    .out_q         (decimated_q),
    .out_tag       (decimated_tag),
    .active        (decimator_active)
  );

  // PACK AND FILL
  packer pack (
    .clk            (clk),
    .rst            (rst),
    .in_valid       (decimated_valid),
    .in_i           (decimated_i),
    .in_q           (decimated_q),
    .in_stream      (decimated_tag.stream),
    .in_useful      (decimated_tag.useful),
    .in_first       (decimated_tag.first),
    .in_address     (decimated_tag.address),
    .in_symbol      (decimated_tag.symbol),
    .window_start   (start),
    .window_ssb     (window_ssb),
    .window_ant_sel (window_ant_sel),
    .window_seq     (window_seq),
    .window_abort   (abort),
    .win_close      (win_close),
    .win_good       (win_good),
    .fill_req       (fill_req),
    .fill_symbol    (fill_symbol),
    .fill_ssb       (fill_ssb),
    .fill_ant_sel   (fill_ant_sel),
    .fill_seq       (fill_seq),
    .fill_grant     (fill_grant),
    .fill_busy      (fill_busy),
    .fill_we        (fill_we),
    .fill_sram      (fill_sram),
    .fill_addr      (fill_addr),
    .fill_wdata     (fill_wdata),
    .fill_done      (fill_done),
    .fill_good      (fill_good),
    .fill_drop      (fill_drop),
    .ev_burst_lost  (ev_burst_lost),
    .active         (packer_active)
  );

  // CLOCK GATE REQUEST
  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
    end else begin
      busy <= state != IDLE || stage_valid[0] || stage_valid[1] || stage_valid[2]
              || mixer_active || decimator_active || packer_active;
    end
  end

  // READER FRAMING
  always @(posedge clk) begin
    if (!rst && take && (state == RUN || start)) begin
      assert (smp_stream == stream);
      assert (smp_first == win_open);
      assert (smp_last == (symbol == 2'd3 && time_end && stream == 4'd15));
    end
  end

endmodule
