// Calibration-weight and boost update for each posted burst.
module loop_unit (
  input  logic                  clk,
  input  logic                  rst,

  // POSTED BURSTS
  input  logic                  post_valid,
  output logic                  post_ready,
  input  logic [2:0]            post_ssb,
  input  logic [1:0]            post_ant_sel,
  input  logic [3:0]            post_seq,

  // SETTINGS
  input  logic [15:0]           cfg_gain_mult,
  input  logic [2:0]            cfg_loop_shift,
  input  logic [7:0][20:0]      cfg_target,
  input  logic [7:0][7:0]       cfg_boost,
  output logic                  boost_we,
  output logic [2:0]            boost_idx,
  output logic [7:0]            boost_wdata,

  // RESULT SRAM, READ ONLY
  output logic                  result_req,
  output logic [7:0]            result_addr,
  input  logic                  result_gnt,
  input  logic                  result_rvalid,
  input  logic [255:0]          result_rdata,

  // WEIGHT SRAM
  output logic                  weight_req,
  output logic                  weight_lock,
  output logic                  weight_we,
  output logic [7:0]            weight_addr,
  output logic [63:0]           weight_wdata,
  input  logic                  weight_gnt,
  input  logic                  weight_rvalid,
  input  logic [63:0]           weight_rdata,

  // UPDATES TO THE WU PORT
  output logic                  update_valid,
  output logic [63:0]           update_data,
  input  logic                  update_ready,

  output logic                  busy
);

  typedef enum logic [2:0] {
    IDLE,
    FETCH,
    TAKE,
    WEIGHT_READ,
    WEIGHT_WAIT,
    COMPUTE,
    WEIGHT_WRITE,
    BOOST
  } state_t;

  state_t state;
  state_t state_next;

  logic [2:0]         beam;
  logic [1:0]         ant_sel;
  logic [3:0]         seq;
  logic [3:0]         stream;
  logic [3:0]         step;
  logic [7:0]         boost_old;
  logic [7:0]         entry_word;       // word address of entry (antenna, beam)
  logic               odd;              // entry in the high half of its word

  logic signed [23:0] gain_sum_i;       // G from the result entry
  logic signed [23:0] gain_sum_q;
  logic [3:0]         fetched;          // gains stored so far
  logic               fetch_sent;       // all 16 result reads granted
  logic               fetch_gap;        // result read granted last cycle
  logic [4:0]         scale_pipe;       // G*GAIN_MULT in flight, by cycle
  logic signed [8:0]  scaled_i;
  logic               store_shift;
  logic signed [8:0]  gain_store_i [16];  // g of the burst, stream order from [0]
  logic signed [8:0]  gain_store_q [16];
  logic [63:0]        weight_word;
  logic [31:0]        entry;
  logic signed [7:0]  expected_i;
  logic signed [7:0]  expected_q;
  logic signed [7:0]  calib_i;
  logic signed [7:0]  calib_q;

  logic signed [24:0] mult_a;
  logic signed [16:0] mult_b;
  logic signed [41:0] product;

  logic signed [8:0]  gain_i;           // g of the current antenna
  logic signed [8:0]  gain_q;
  logic signed [8:0]  target_i;         // t
  logic signed [8:0]  target_q;
  logic signed [9:0]  delta_i;          // d
  logic signed [9:0]  delta_q;
  logic signed [7:0]  calib_new_i;      // CW'
  logic signed [7:0]  calib_new_q;
  logic [21:0]        beam_power;       // PB before saturation

  logic [20:0]        power_target;     // TARGET of the beam
  logic [20:0]        power_sat;
  logic [21:0]        power_high;
  logic [20:0]        power_low;
  logic [7:0]         boost_new;
  logic               last_stream;
  logic               update_free;
  logic               step_advance;

  // SATURATION
  function automatic logic signed [8:0] sat9_gain(input logic signed [41:0] value);
    if (value > 42'sd16777215) begin
      return 9'sd255;
    end
    if (value < -42'sd16777216) begin
      return -9'sd256;
    end
    return value[24:16];
  endfunction

  function automatic logic signed [8:0] sat9_target(input logic signed [41:0] value);
    if (value > 42'sd16383) begin
      return 9'sd255;
    end
    if (value < -42'sd16384) begin
      return -9'sd256;
    end
    return value[14:6];
  endfunction

  function automatic logic signed [7:0] sat8(input logic signed [10:0] value);
    if (value > 11'sd127) begin
      return 8'sd127;
    end
    if (value < -11'sd128) begin
      return -8'sd128;
    end
    return value[7:0];
  endfunction

  // ENTRY ADDRESSING
  assign entry_word = {ant_sel, stream, beam[2:1]};
  assign odd = beam[0];
  assign entry = odd ? weight_word[63:32] : weight_word[31:0];
  assign expected_i = entry[7:0];
  assign expected_q = entry[15:8];
  assign calib_i = entry[23:16];
  assign calib_q = entry[31:24];
  assign last_stream = stream == 4'd15;
  assign update_free = !update_valid || update_ready;

  // CONTROL
  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (post_valid) begin
          state_next = FETCH;
        end
      end
      FETCH: begin
        if (scale_pipe[4] && fetched == 4'd15) begin
          state_next = TAKE;
        end
      end
      TAKE: begin
        state_next = WEIGHT_READ;
      end
      WEIGHT_READ: begin
        if (weight_gnt) begin
          state_next = WEIGHT_WAIT;
        end
      end
      WEIGHT_WAIT: begin
        if (weight_rvalid) begin
          state_next = COMPUTE;
        end
      end
      COMPUTE: begin
        if (step == 4'd7 && update_free) begin
          state_next = WEIGHT_WRITE;
        end
      end
      WEIGHT_WRITE: begin
        if (weight_gnt && last_stream) begin
          state_next = BOOST;
        end else if (weight_gnt) begin
          state_next = WEIGHT_READ;
        end
      end
      BOOST: begin
        if (step == 4'd4 && update_free) begin
          state_next = IDLE;
        end
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      busy <= 1'b0;
    end else begin
      state <= state_next;
      busy <= state_next != IDLE;
    end
  end

  // COMPUTE holds at step 7 and BOOST at steps 3 and 4 until the update
  // register is free.
  always_comb begin
    case (state)
      COMPUTE: step_advance = step != 4'd7;
      BOOST: step_advance = step < 4'd3 || (step == 4'd3 && update_free);
      default: step_advance = 1'b0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (state != state_next) begin
      step <= 4'd0;
    end else if (step_advance) begin
      step <= step + 4'd1;
    end
  end

  // The burst is taken only once its 16 gains are in gain_store. The
  // correlator writes the next burst's entries as soon as post_valid falls,
  // and with the same beam and antenna select these are the entries read here.
  assign post_ready = state == TAKE;

  // BURST TAGS
  always_ff @(posedge clk) begin
    if (state == IDLE && post_valid) begin
      beam <= post_ssb;
      ant_sel <= post_ant_sel;
      seq <= post_seq;
    end
  end

  always_ff @(posedge clk) begin
    if (state == TAKE) begin
      boost_old <= cfg_boost[beam];
    end
  end

  always_ff @(posedge clk) begin
    if (state == IDLE) begin
      stream <= 4'd0;
    end else if (result_gnt || (state == WEIGHT_WRITE && weight_gnt)) begin
      stream <= stream + 4'd1;
    end
  end

  // SRAM REQUESTS
  // Result reads go every other cycle at most, so that each G gets the
  // multiplier for two cycles.
  assign result_req = state == FETCH && !fetch_sent && !fetch_gap;
  assign result_addr = entry_word;

  assign weight_req = state == WEIGHT_READ || state == WEIGHT_WRITE;
  assign weight_lock = state == WEIGHT_READ;
  assign weight_we = state == WEIGHT_WRITE;
  assign weight_addr = entry_word;
  assign weight_wdata = odd ? {calib_new_q, calib_new_i, weight_word[47:0]}
                            : {weight_word[63:32], calib_new_q, calib_new_i, weight_word[15:0]};

  // SRAM DATA
  always_ff @(posedge clk) begin
    if (state == FETCH && result_rvalid) begin
      gain_sum_i <= odd ? result_rdata[255:232] : result_rdata[127:104];
      gain_sum_q <= odd ? result_rdata[231:208] : result_rdata[103:80];
    end
  end

  always_ff @(posedge clk) begin
    if (state == WEIGHT_WAIT && weight_rvalid) begin
      weight_word <= weight_rdata;
    end
  end

  // GAIN FETCH
  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_gap <= 1'b0;
      scale_pipe <= '0;
    end else begin
      fetch_gap <= result_gnt;
      scale_pipe <= {scale_pipe[3:0], state == FETCH && result_rvalid};
    end
  end

  always_ff @(posedge clk) begin
    if (state == IDLE) begin
      fetch_sent <= 1'b0;
    end else if (result_gnt && stream == 4'd15) begin
      fetch_sent <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (state == IDLE) begin
      fetched <= 4'd0;
    end else if (state == FETCH && scale_pipe[4]) begin
      fetched <= fetched + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (scale_pipe[3]) begin
      scaled_i <= sat9_gain(product);
    end
  end

  // The store fills at [15] and is read at [0]. It shifts once per gain
  // fetched and once after each antenna update, and its enable, which
  // reaches 288 flops, comes straight from a register.
  always_ff @(posedge clk) begin
    store_shift <= (state == FETCH && scale_pipe[3]) || (state == COMPUTE && step == 4'd7 && update_free);
  end

  always_ff @(posedge clk) begin
    if (store_shift) begin
      for (int s = 0; s < 15; s++) begin
        gain_store_i[s] <= gain_store_i[s + 1];
        gain_store_q[s] <= gain_store_q[s + 1];
      end
      gain_store_i[15] <= scaled_i;
      gain_store_q[15] <= sat9_gain(product);
    end
  end

  assign gain_i = gain_store_i[0];
  assign gain_q = gain_store_q[0];

  // SHARED MULTIPLIER
  // FETCH feeds G*GAIN_MULT, I in the cycle after the read data and Q in the
  // next. Steps 0 to 3 of COMPUTE feed EW*BOOST and g*g, I before Q. Each
  // product leaves the multiplier three cycles after its operands.
  always_comb begin
    if (state == FETCH) begin
      mult_a = scale_pipe[0] ? 25'(gain_sum_i) : 25'(gain_sum_q);
      mult_b = signed'({1'b0, cfg_gain_mult});
    end else begin
      case (step)
        4'd0: begin
          mult_a = 25'(expected_i);
          mult_b = signed'({9'd0, boost_old});
        end
        4'd1: begin
          mult_a = 25'(expected_q);
          mult_b = signed'({9'd0, boost_old});
        end
        4'd2: begin
          mult_a = 25'(gain_i);
          mult_b = 17'(gain_i);
        end
        default: begin
          mult_a = 25'(gain_q);
          mult_b = 17'(gain_q);
        end
      endcase
    end
  end

  loop_multiplier u_multiplier (
    .clk     (clk),
    .a       (mult_a),
    .b       (mult_b),
    .product (product)
  );

  // ANTENNA ARITHMETIC
  always_ff @(posedge clk) begin
    if (state == COMPUTE) begin
      case (step)
        4'd3: target_i <= sat9_target(product);
        4'd4: target_q <= sat9_target(product);
        default: ;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state == COMPUTE && step == 4'd5) begin
      delta_i <= 10'(target_i) - 10'(gain_i);
      delta_q <= 10'(target_q) - 10'(gain_q);
    end
  end

  always_ff @(posedge clk) begin
    if (state == COMPUTE && step == 4'd6) begin
      calib_new_i <= sat8(11'(calib_i) + 11'(delta_i >>> cfg_loop_shift));
      calib_new_q <= sat8(11'(calib_q) + 11'(delta_q >>> cfg_loop_shift));
    end
  end

  // BEAM POWER
  always_ff @(posedge clk) begin
    if (state == IDLE) begin
      beam_power <= 22'd0;
    end else if (state == COMPUTE && (step == 4'd5 || step == 4'd6)) begin
      beam_power <= beam_power + 22'(product[16:0]);
    end
  end

  // BOOST DECISION
  assign power_sat = beam_power[21] ? 21'h1fffff : beam_power[20:0];

  always_ff @(posedge clk) begin
    if (state == BOOST && step == 4'd0) begin
      power_target <= cfg_target[beam];
    end
  end

  always_ff @(posedge clk) begin
    if (state == BOOST && step == 4'd1) begin
      power_high <= 22'(power_target) + 22'(power_target >> 3);
      power_low <= power_target - (power_target >> 3);
    end
  end

  always_ff @(posedge clk) begin
    if (state == BOOST && step == 4'd2) begin
      if (beam_power > power_high) begin
        boost_new <= boost_old == 8'd0 ? 8'd0 : boost_old - 8'd1;
      end else if (beam_power < 22'(power_low)) begin
        boost_new <= boost_old == 8'd255 ? 8'd255 : boost_old + 8'd1;
      end else begin
        boost_new <= boost_old;
      end
    end
  end

  // UPDATES
  always_ff @(posedge clk) begin
    if (rst) begin
      update_valid <= 1'b0;
    end else if (state == COMPUTE && step == 4'd7 && update_free) begin
      update_valid <= 1'b1;
    end else if (state == BOOST && step == 4'd3 && update_free) begin
      update_valid <= 1'b1;
    end else if (update_ready) begin
      update_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (state == COMPUTE && step == 4'd7 && update_free) begin
      update_data <= {1'b0, beam, ant_sel, stream, seq, gain_i, gain_q,
                      calib_new_i, calib_new_q, calib_i, calib_q};
    end else if (state == BOOST && step == 4'd3 && update_free) begin
      update_data <= {1'b1, beam, ant_sel, 4'd0, seq, power_sat,
                      boost_new, boost_old, 13'd0};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      boost_we <= 1'b0;
    end else begin
      boost_we <= state == BOOST && step == 4'd3 && update_free;
    end
  end

  always_ff @(posedge clk) begin
    if (state == BOOST && step == 4'd3) begin
      boost_idx <= beam;
      boost_wdata <= boost_new;
    end
  end

endmodule
