// SSB correlator: strips PSS, SSS and PBCH DMRS from the bins, sums per stream and posts each good burst.
module correlator #(
  parameter int LANES = ssbm_pkg::CORR_LANES
) (
  input  logic         clk,
  input  logic         rst,
  input  logic [9:0]   cfg_cell_id,

  // SYMBOL BANK
  input  logic         corr_avail,
  input  logic [1:0]   corr_symbol,
  input  logic [2:0]   corr_ssb,
  input  logic [1:0]   corr_ant_sel,
  input  logic [3:0]   corr_seq,
  input  logic         corr_good,
  output logic         corr_re,
  output logic [7:0]   corr_addr,
  input  logic [511:0] corr_rdata,
  output logic         corr_done,

  // RESULT SRAM PORT
  output logic         result_req,
  output logic         result_lock,
  output logic         result_we,
  output logic [7:0]   result_addr,
  output logic [255:0] result_wdata,
  input  logic         result_gnt,
  input  logic         result_rvalid,
  input  logic [255:0] result_rdata,

  // LOOP UNIT
  output logic         post_valid,
  output logic [2:0]   post_ssb,
  output logic [1:0]   post_ant_sel,
  output logic [3:0]   post_seq,
  input  logic         post_ready,
  output logic         posted
);

  localparam int STREAMS = 16;
  localparam int GAIN_STAGE = 3;
  localparam int TERM_STAGE = 9;

  // Ring positions reachable by the free-running pointer are multiples of STEP
  function automatic int common_step(input int lanes);
    int step;
    step = 1;
    while ((lanes % (2 * step) == 0) && (2 * step <= STREAMS)) begin
      step = 2 * step;
    end
    return step;
  endfunction

  localparam int STEP = common_step(LANES);
  localparam int PHASES = STREAMS / STEP;

  typedef enum logic [3:0] {
    IDLE,
    LOAD,
    ALIGN,
    READ_PILOTS,
    DRAIN,
    POST_HOLD,
    POST_CAPTURE,
    POST_READ,
    POST_MERGE,
    POST_WRITE,
    DONE,
    SETTLE
  } state_t;

  state_t      state;

  // BURST AND SYMBOL TAGS
  logic [1:0]  symbol;
  logic        symbol_good;
  logic [9:0]  burst_cell_id;
  logic [2:0]  burst_ssb;
  logic [1:0]  burst_ant_sel;
  logic [3:0]  burst_seq;
  logic        burst_intact;             // symbols so far arrived in order from one window
  logic [1:0]  expected_symbol;
  logic        accept_next;
  logic        clear_sums;               // in LOAD of symbol 0, from its own register for the fanout

  assign accept_next = burst_intact && corr_symbol == expected_symbol && corr_seq == burst_seq;

  always_ff @(posedge clk) begin
    if (rst) begin
      burst_intact <= 1'b0;
    end else if (state == IDLE && corr_avail) begin
      burst_intact <= (corr_symbol == 2'd0) || accept_next;
    end
  end

  always_ff @(posedge clk) begin
    clear_sums <= !rst && state == IDLE && corr_avail && corr_symbol == 2'd0;
  end

  always_ff @(posedge clk) begin
    if (state == IDLE && corr_avail) begin
      symbol <= corr_symbol;
      symbol_good <= corr_good;
      expected_symbol <= corr_symbol + 2'd1;
      if (corr_symbol == 2'd0) begin
        burst_cell_id <= cfg_cell_id;
        burst_ssb <= corr_ssb;
        burst_ant_sel <= corr_ant_sel;
        burst_seq <= corr_seq;
      end
    end
  end

  // PILOTS AND REFERENCES
  logic        pilot_next;
  logic [7:0]  pilot_addr;
  logic        pilot_dmrs;
  logic        pilot_x_real;
  logic        pilot_x_imag;
  logic        pilot_last;
  logic        pilot_ready;

  corr_pilots u_pilots (
    .clk         (clk),
    .rst         (rst),
    .cell_id     (burst_cell_id),
    .ssb         (burst_ssb),
    .burst_start (state == LOAD && symbol == 2'd0),
    .load        (state == LOAD),
    .symbol      (symbol),
    .next        (pilot_next),
    .addr        (pilot_addr),
    .dmrs        (pilot_dmrs),
    .x_real      (pilot_x_real),
    .x_imag      (pilot_x_imag),
    .last        (pilot_last),
    .ready       (pilot_ready)
  );

  // LANE POINTER
  // The pointer turns by LANES every cycle, whether or not the lanes are
  // busy, so the rings never need a hold path. A symbol waits in ALIGN for
  // the pointer phase that puts stream 0 of its first pilot on lane 0.
  logic [3:0]  pointer;
  logic [3:0]  pointer_next;
  logic        wrap;                     // the lane group reaches into the next pilot
  logic        wrap_ahead;               // wrap four cycles later
  logic        start_phase;              // pointer at zero five cycles later

  function automatic logic wraps(input logic [3:0] position);
    return (5'(position) + 5'(LANES)) >= 5'(STREAMS);
  endfunction

  assign pointer_next = pointer + 4'(LANES);

  always_ff @(posedge clk) begin
    if (rst) begin
      pointer <= '0;
      wrap <= wraps(4'd0);
      wrap_ahead <= wraps(4'(4 * LANES));
      start_phase <= (4'(5 * LANES) == 4'd0);
    end else begin
      pointer <= pointer_next;
      wrap <= wraps(pointer_next);
      wrap_ahead <= wraps(pointer_next + 4'(4 * LANES));
      start_phase <= (pointer_next + 4'(5 * LANES)) == 4'd0;
    end
  end

  // BANK READS
  // A pilot is read three cycles before the wrap that moves it from the read
  // register into the staging buffer, because the bank answers on the second edge.
  logic        issue;
  logic [4:0]  ref_issued;               // {first, dmrs, x_real, x_imag, valid} at the read
  logic [4:0]  ref_delay1;
  logic [4:0]  ref_delay2;
  logic [4:0]  ref_read;                 // beside read_word

  assign issue = (state == ALIGN && pilot_ready && start_phase) || (state == READ_PILOTS && wrap_ahead);
  assign pilot_next = issue;

  always_ff @(posedge clk) begin
    if (rst) begin
      corr_re <= 1'b0;
      ref_issued <= '0;
      ref_delay1 <= '0;
      ref_delay2 <= '0;
      ref_read <= '0;
    end else begin
      corr_re <= issue;
      ref_issued <= {state == ALIGN && issue, pilot_dmrs, pilot_x_real, pilot_x_imag, issue};
      ref_delay1 <= ref_issued;
      ref_delay2 <= ref_delay1;
      ref_read <= ref_delay2;
    end
  end

  always_ff @(posedge clk) begin
    corr_addr <= pilot_addr;
  end

  // STAGING
  logic [511:0] read_word;
  logic [511:0] staged_word;
  logic [3:0]   staged_ref;              // {first, dmrs, x_real, x_imag}
  logic [11:0]  pairs_left;
  logic [11:0]  symbol_pairs;

  always_ff @(posedge clk) begin
    read_word <= corr_rdata;
    if (wrap) begin
      staged_word <= read_word;
      staged_ref <= ref_read[4:1];
    end
  end

  always_comb begin
    case (symbol)
      2'd0:    symbol_pairs = 12'(STREAMS * 127);
      2'd2:    symbol_pairs = 12'(STREAMS * 151);
      default: symbol_pairs = 12'(STREAMS * 60);
    endcase
  end

  logic [12:0] pairs_after;               // bit 12 set when the last group is short

  assign pairs_after = {1'b0, pairs_left} - 13'(LANES);

  always_ff @(posedge clk) begin
    if (rst) begin
      pairs_left <= '0;
    end else if (wrap && ref_read[0] && ref_read[4]) begin
      pairs_left <= symbol_pairs;
    end else if (pairs_after[12]) begin
      pairs_left <= '0;
    end else begin
      pairs_left <= pairs_after[11:0];
    end
  end

  // LANE SELECT
  // Lane l takes stream pointer + l, from the next pilot once past stream 15.
  logic [LANES-1:0]        lane_valid;
  logic [LANES-1:0]        lane_first;
  logic [LANES-1:0]        lane_dmrs;
  logic [LANES-1:0]        lane_x_real;
  logic [LANES-1:0]        lane_x_imag;
  logic [LANES-1:0][31:0]  lane_sample;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      lane_valid[l] = (pairs_left > 12'(l));
      lane_first[l] = 1'b0;
      lane_dmrs[l] = 1'b0;
      lane_x_real[l] = 1'b0;
      lane_x_imag[l] = 1'b0;
      lane_sample[l] = '0;
      for (int p = 0; p < PHASES; p++) begin
        if (pointer == 4'(p * STEP)) begin
          if (p * STEP + l < STREAMS) begin
            lane_sample[l] = staged_word[32 * (p * STEP + l) +: 32];
            {lane_first[l], lane_dmrs[l], lane_x_real[l], lane_x_imag[l]} = staged_ref;
          end else begin
            lane_sample[l] = read_word[32 * (p * STEP + l - STREAMS) +: 32];
            {lane_dmrs[l], lane_x_real[l], lane_x_imag[l]} = ref_read[3:1];
          end
        end
      end
    end
  end

  // LANES
  logic [LANES-1:0][16:0] z_i;
  logic [LANES-1:0][16:0] z_q;
  logic [LANES-1:0][16:0] previous_i;
  logic [LANES-1:0][16:0] previous_q;
  logic [LANES-1:0][16:0] gain_i;
  logic [LANES-1:0][16:0] gain_q;
  logic [LANES-1:0][31:0] z_power;
  logic [LANES-1:0][31:0] previous_power;
  logic [LANES-1:0][23:0] term_p;
  logic [LANES-1:0][24:0] term_si;
  logic [LANES-1:0][24:0] term_sq;
  logic [LANES-1:0][25:0] term_e;
  logic [LANES-1:0]       lane_busy;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    corr_lane u_lane (
      .clk            (clk),
      .rst            (rst),
      .in_valid       (lane_valid[l]),
      .in_first       (lane_first[l]),
      .in_dmrs        (lane_dmrs[l]),
      .in_x_real      (lane_x_real[l]),
      .in_x_imag      (lane_x_imag[l]),
      .in_yi          (lane_sample[l][15:0]),
      .in_yq          (lane_sample[l][31:16]),
      .z_i            (z_i[l]),
      .z_q            (z_q[l]),
      .gain_i         (gain_i[l]),
      .gain_q         (gain_q[l]),
      .previous_i     (previous_i[l]),
      .previous_q     (previous_q[l]),
      .z_power        (z_power[l]),
      .previous_power (previous_power[l]),
      .term_p         (term_p[l]),
      .term_si        (term_si[l]),
      .term_sq        (term_sq[l]),
      .term_e         (term_e[l]),
      .busy           (lane_busy[l])
    );
  end

  logic [LANES-1:0][33:0] estimate;
  logic [LANES-1:0][33:0] previous_estimate;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      estimate[l] = {z_q[l], z_i[l]};
      {previous_q[l], previous_i[l]} = previous_estimate[l];
    end
  end

  corr_history #(
    .LANES (LANES),
    .WIDTH (34)
  ) u_estimate_history (
    .clk      (clk),
    .current  (estimate),
    .previous (previous_estimate)
  );

  corr_history #(
    .LANES (LANES),
    .WIDTH (32)
  ) u_power_history (
    .clk      (clk),
    .current  (z_power),
    .previous (previous_power)
  );

  // SUMS
  logic [3:0]         post_stream;
  logic               gain_hit;
  logic               term_hit;
  logic signed [24:0] sum_gi;
  logic signed [24:0] sum_gq;
  logic [23:0]        sum_p;
  logic signed [32:0] sum_si;
  logic signed [32:0] sum_sq;
  logic [23:0]        sum_e;

  corr_accum #(
    .LANES      (LANES),
    .GAIN_STAGE (GAIN_STAGE),
    .TERM_STAGE (TERM_STAGE)
  ) u_accum (
    .clk      (clk),
    .clear    (clear_sums),
    .pointer  (pointer),
    .gain_i   (gain_i),
    .gain_q   (gain_q),
    .term_p   (term_p),
    .term_si  (term_si),
    .term_sq  (term_sq),
    .term_e   (term_e),
    .stream   (post_stream),
    .gain_hit (gain_hit),
    .sum_gi   (sum_gi),
    .sum_gq   (sum_gq),
    .term_hit (term_hit),
    .sum_p    (sum_p),
    .sum_si   (sum_si),
    .sum_sq   (sum_sq),
    .sum_e    (sum_e)
  );

  // ENTRY
  logic [127:0] entry;
  logic         gain_taken;
  logic         term_taken;
  logic [255:0] merge_word;

  function automatic logic [23:0] sat24(input logic signed [24:0] value);
    if (value > 25'sd8388607) begin
      return 24'h7fffff;
    end
    if (value < -25'sd8388608) begin
      return 24'h800000;
    end
    return value[23:0];
  endfunction

  function automatic logic [15:0] sat16_slope(input logic signed [32:0] value);
    logic signed [28:0] shifted;
    shifted = 29'(value >>> 4);
    if (shifted > 29'sd32767) begin
      return 16'h7fff;
    end
    if (shifted < -29'sd32768) begin
      return 16'h8000;
    end
    return shifted[15:0];
  endfunction

  // The ring hits lag the stream by a cycle, so the first capture cycle only arms.
  logic capture;

  always_ff @(posedge clk) begin
    capture <= (state == POST_CAPTURE);
  end

  always_ff @(posedge clk) begin
    if (state == POST_CAPTURE && capture && gain_hit) begin
      entry[127:104] <= sat24(sum_gi);
      entry[103:80] <= sat24(sum_gq);
    end
    if (state == POST_CAPTURE && capture && term_hit) begin
      entry[79:56] <= sum_p;
      entry[55:40] <= sat16_slope(sum_si);
      entry[39:24] <= sat16_slope(sum_sq);
      entry[23:0] <= sum_e;
    end
  end

  always_ff @(posedge clk) begin
    if (state == POST_CAPTURE && capture) begin
      gain_taken <= gain_taken || gain_hit;
      term_taken <= term_taken || term_hit;
    end else begin
      gain_taken <= 1'b0;
      term_taken <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (state == POST_MERGE && result_rvalid) begin
      merge_word <= result_rdata;
    end
  end

  // RESULT PORT
  assign result_req = (state == POST_READ) || (state == POST_WRITE);
  assign result_lock = (state == POST_READ);
  assign result_we = (state == POST_WRITE);
  assign result_addr = {burst_ant_sel, post_stream, burst_ssb[2:1]};
  assign result_wdata = burst_ssb[0] ? {entry, merge_word[127:0]} : {merge_word[255:128], entry};

  // SEQUENCE
  logic lanes_idle;

  assign lanes_idle = (pairs_left == '0) && !(|lane_busy) && !ref_issued[0] && !ref_delay1[0]
                    && !ref_delay2[0] && !ref_read[0];

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (corr_avail && (corr_symbol == 2'd0 || accept_next)) begin
            state <= LOAD;
          end else if (corr_avail) begin
            state <= DONE;
          end
        end
        LOAD: begin
          state <= ALIGN;
        end
        ALIGN: begin
          if (issue) begin
            state <= READ_PILOTS;
          end
        end
        READ_PILOTS: begin
          if (issue && pilot_last) begin
            state <= DRAIN;
          end
        end
        DRAIN: begin
          if (lanes_idle && symbol == 2'd3 && burst_intact && symbol_good) begin
            state <= POST_HOLD;
          end else if (lanes_idle) begin
            state <= DONE;
          end
        end
        POST_HOLD: begin
          if (!post_valid) begin
            state <= POST_CAPTURE;
          end
        end
        POST_CAPTURE: begin
          if (gain_taken && term_taken) begin
            state <= POST_READ;
          end
        end
        POST_READ: begin
          if (result_gnt) begin
            state <= POST_MERGE;
          end
        end
        POST_MERGE: begin
          if (result_rvalid) begin
            state <= POST_WRITE;
          end
        end
        POST_WRITE: begin
          if (result_gnt && post_stream == 4'd15) begin
            state <= DONE;
          end else if (result_gnt) begin
            state <= POST_CAPTURE;
          end
        end
        DONE: begin
          state <= SETTLE;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state == POST_HOLD) begin
      post_stream <= 4'd0;
    end else if (state == POST_WRITE && result_gnt) begin
      post_stream <= post_stream + 4'd1;
    end
  end

  assign corr_done = (state == DONE);

  // POST
  logic last_write;

  assign last_write = (state == POST_WRITE) && result_gnt && (post_stream == 4'd15);

  always_ff @(posedge clk) begin
    if (rst) begin
      post_valid <= 1'b0;
      posted <= 1'b0;
    end else begin
      posted <= last_write;
      if (last_write) begin
        post_valid <= 1'b1;
      end else if (post_ready) begin
        post_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (last_write) begin
      post_ssb <= burst_ssb;
      post_ant_sel <= burst_ant_sel;
      post_seq <= burst_seq;
    end
  end

endmodule
