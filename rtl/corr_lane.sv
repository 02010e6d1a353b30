// One correlator lane: strips the reference from a bin and forms its gain, power, slope and error terms.
module corr_lane (
  input  logic               clk,
  input  logic               rst,

  // PAIR FROM THE STAGING BUFFER
  input  logic               in_valid,
  input  logic               in_first,   // pilot without predecessor
  input  logic               in_dmrs,
  input  logic               in_x_real,
  input  logic               in_x_imag,
  input  logic signed [15:0] in_yi,
  input  logic signed [15:0] in_yq,

  // CHANNEL ESTIMATE AND GAIN TERM, STAGE 3
  output logic signed [16:0] z_i,
  output logic signed [16:0] z_q,
  input  logic signed [16:0] previous_i, // same stream, previous pilot
  input  logic signed [16:0] previous_q,
  output logic signed [16:0] gain_i,     // z, zero for an empty slot
  output logic signed [16:0] gain_q,

  // ESTIMATE POWER, STAGE 7
  output logic        [31:0] z_power,
  input  logic        [31:0] previous_power,

  // TERMS, STAGE 9
  output logic        [23:0] term_p,
  output logic signed [24:0] term_si,
  output logic signed [24:0] term_sq,
  output logic        [25:0] term_e,
  output logic               busy
);

  // STAGE 1: PAIR
  logic               s1_valid;
  logic               s1_first;
  logic               s1_dmrs;
  logic               s1_x_real;
  logic               s1_x_imag;
  logic signed [15:0] s1_yi;
  logic signed [15:0] s1_yq;

  always_ff @(posedge clk) begin
    if (rst) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    s1_first <= in_first;
    s1_dmrs <= in_dmrs;
    s1_x_real <= in_x_real;
    s1_x_imag <= in_x_imag;
    s1_yi <= in_yi;
    s1_yq <= in_yq;
  end

  // STAGE 2: Y TIMES CONJ(X)
  // Each sign change is an inversion plus a carry, so each part is a single sum.
  logic signed [15:0] yi_by_real;        // y_i*x_r less the carry
  logic signed [15:0] yq_by_real;
  logic signed [15:0] yq_by_imag;        // DMRS only
  logic signed [15:0] yi_by_imag;        // DMRS only, negated
  logic               s2_valid;
  logic               s2_first;
  logic               s2_dmrs;
  logic signed [17:0] s2_wi;             // before the DMRS scaling
  logic signed [17:0] s2_wq;

  assign yi_by_real = s1_yi ^ {16{s1_x_real}};
  assign yq_by_real = s1_yq ^ {16{s1_x_real}};
  assign yq_by_imag = s1_dmrs ? (s1_yq ^ {16{s1_x_imag}}) : 16'sd0;
  assign yi_by_imag = s1_dmrs ? (s1_yi ^ {16{!s1_x_imag}}) : 16'sd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
  end

  always_ff @(posedge clk) begin
    s2_first <= s1_first;
    s2_dmrs <= s1_dmrs;
    s2_wi <= 18'(yi_by_real) + 18'(yq_by_imag) + 18'(s1_x_real) + 18'(s1_dmrs && s1_x_imag);
    s2_wq <= 18'(yq_by_real) + 18'(yi_by_imag) + 18'(s1_x_real) + 18'(s1_dmrs && !s1_x_imag);
  end

  // STAGES 2 TO 4: BIN POWER
  // |y|^2 has a tree of its own, since the DMRS estimate is no exact multiple of y.
  logic [33:0]        y_sum;
  logic [33:0]        y_carry;
  logic [33:0]        s3_y_sum;
  logic [33:0]        s3_y_carry;
  logic [23:0]        s4_bin_power;      // |y|^2 >> 8

  corr_square u_y_square (
    .clk   (clk),
    .a     (18'(s1_yi)),
    .b     (18'(s1_yq)),
    .sum   (y_sum),
    .carry (y_carry)
  );

  always_ff @(posedge clk) begin
    s3_y_sum <= y_sum;
    s3_y_carry <= y_carry;
    s4_bin_power <= 24'((s3_y_sum + s3_y_carry) >> 8);
  end

  // STAGE 3: ESTIMATE
  // A DMRS product is scaled by 181/256, rounded half up, for the 1/sqrt(2) of
  // the standard's DMRS value. The six rows make one carry-save tree and adder.
  logic signed [25:0] wi_scaled;         // 181*w + 128
  logic signed [25:0] wq_scaled;
  logic signed [16:0] zi_next;
  logic signed [16:0] zq_next;
  logic               s3_valid;
  logic               s3_first;
  logic signed [16:0] s3_zi;
  logic signed [16:0] s3_zq;

  assign wi_scaled = (26'(s2_wi) <<< 7) + (26'(s2_wi) <<< 5) + (26'(s2_wi) <<< 4) + (26'(s2_wi) <<< 2)
                   + 26'(s2_wi) + 26'sd128;
  assign wq_scaled = (26'(s2_wq) <<< 7) + (26'(s2_wq) <<< 5) + (26'(s2_wq) <<< 4) + (26'(s2_wq) <<< 2)
                   + 26'(s2_wq) + 26'sd128;
  assign zi_next = s2_dmrs ? 17'(wi_scaled >>> 8) : 17'(s2_wi);
  assign zq_next = s2_dmrs ? 17'(wq_scaled >>> 8) : 17'(s2_wq);

  always_ff @(posedge clk) begin
    if (rst) begin
      s3_valid <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
    end
  end

  always_ff @(posedge clk) begin
    s3_first <= s2_first;
    s3_zi <= zi_next;
    s3_zq <= zq_next;
    gain_i <= s2_valid ? zi_next : 17'sd0;
    gain_q <= s2_valid ? zq_next : 17'sd0;
  end

  assign z_i = s3_zi;
  assign z_q = s3_zq;

  // STAGE 4: DIFFERENCES TO THE PREVIOUS PILOT
  logic               s4_valid;
  logic               s4_first;
  logic signed [17:0] s4_zi;
  logic signed [17:0] s4_zq;
  logic signed [17:0] s4_di;             // z - z_p
  logic signed [17:0] s4_dq;
  logic signed [17:0] s4_fi;             // z - j*z_p
  logic signed [17:0] s4_fq;

  always_ff @(posedge clk) begin
    if (rst) begin
      s4_valid <= 1'b0;
    end else begin
      s4_valid <= s3_valid;
    end
  end

  always_ff @(posedge clk) begin
    s4_first <= s3_first;
    s4_zi <= 18'(s3_zi);
    s4_zq <= 18'(s3_zq);
    s4_di <= 18'(s3_zi) - 18'(previous_i);
    s4_dq <= 18'(s3_zq) - 18'(previous_q);
    s4_fi <= 18'(s3_zi) + 18'(previous_q);
    s4_fq <= 18'(s3_zq) - 18'(previous_i);
  end

  // STAGES 5 AND 6: SQUARES IN CARRY-SAVE FORM
  // |z|^2, |d|^2 and |f|^2 give, with the stored power of the previous pilot,
  // the error and both parts of the slope product. Each tree holds its rows in
  // a register of its own after stage 5.
  logic               s5_valid;
  logic               s5_first;
  logic [23:0]        s5_bin_power;
  logic [33:0]        z_sum;
  logic [33:0]        z_carry;
  logic [33:0]        d_sum;
  logic [33:0]        d_carry;
  logic [33:0]        f_sum;
  logic [33:0]        f_carry;

  corr_square u_z_square (
    .clk   (clk),
    .a     (s4_zi),
    .b     (s4_zq),
    .sum   (z_sum),
    .carry (z_carry)
  );

  corr_square u_d_square (
    .clk   (clk),
    .a     (s4_di),
    .b     (s4_dq),
    .sum   (d_sum),
    .carry (d_carry)
  );

  corr_square u_f_square (
    .clk   (clk),
    .a     (s4_fi),
    .b     (s4_fq),
    .sum   (f_sum),
    .carry (f_carry)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      s5_valid <= 1'b0;
    end else begin
      s5_valid <= s4_valid;
    end
  end

  always_ff @(posedge clk) begin
    s5_first <= s4_first;
    s5_bin_power <= s4_bin_power;
  end

  logic               s6_valid;
  logic               s6_first;
  logic [23:0]        s6_bin_power;
  logic [33:0]        s6_z_sum;
  logic [33:0]        s6_z_carry;
  logic [33:0]        s6_d_sum;
  logic [33:0]        s6_d_carry;
  logic [33:0]        s6_f_sum;
  logic [33:0]        s6_f_carry;

  always_ff @(posedge clk) begin
    if (rst) begin
      s6_valid <= 1'b0;
    end else begin
      s6_valid <= s5_valid;
    end
  end

  always_ff @(posedge clk) begin
    s6_first <= s5_first;
    s6_bin_power <= s5_bin_power;
    s6_z_sum <= z_sum;
    s6_z_carry <= z_carry;
    s6_d_sum <= d_sum;
    s6_d_carry <= d_carry;
    s6_f_sum <= f_sum;
    s6_f_carry <= f_carry;
  end

  // STAGE 7: SQUARES
  logic               s7_valid;
  logic               s7_first;
  logic [23:0]        s7_bin_power;
  logic [33:0]        z_square;
  logic [31:0]        s7_z_power;        // |z|^2
  logic [33:0]        s7_d_power;        // |z - z_p|^2
  logic [33:0]        s7_f_power;        // |z - j*z_p|^2

  assign z_square = s6_z_sum + s6_z_carry;

  always_ff @(posedge clk) begin
    if (rst) begin
      s7_valid <= 1'b0;
    end else begin
      s7_valid <= s6_valid;
    end
  end

  always_ff @(posedge clk) begin
    s7_first <= s6_first;
    s7_bin_power <= s6_bin_power;
    s7_z_power <= z_square[31:0];
    s7_d_power <= s6_d_sum + s6_d_carry;
    s7_f_power <= s6_f_sum + s6_f_carry;
  end

  assign z_power = s7_z_power;

  // STAGES 8 AND 9: TERMS
  // |z|^2 + |z_p|^2 - |difference|^2 is twice the real or imaginary part of
  // z * conj(z_p), so one shift gives each slope term. Stage 8 adds the stored
  // power, which comes from the shared history over a longer wire, and stage 9
  // takes off the differences.
  logic               s8_valid;
  logic               s8_first;
  logic [23:0]        s8_bin_power;
  logic [32:0]        s8_power_sum;      // |z|^2 + |z_p|^2
  logic [33:0]        s8_d_power;
  logic [33:0]        s8_f_power;
  logic signed [34:0] slope_i_x2;
  logic signed [34:0] slope_q_x2;
  logic               s9_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      s8_valid <= 1'b0;
    end else begin
      s8_valid <= s7_valid;
    end
  end

  always_ff @(posedge clk) begin
    s8_first <= s7_first;
    s8_bin_power <= s7_bin_power;
    s8_power_sum <= 33'(s7_z_power) + 33'(previous_power);
    s8_d_power <= s7_d_power;
    s8_f_power <= s7_f_power;
  end

  assign slope_i_x2 = 35'(s8_power_sum) - 35'(s8_d_power);
  assign slope_q_x2 = 35'(s8_power_sum) - 35'(s8_f_power);

  always_ff @(posedge clk) begin
    if (rst) begin
      s9_valid <= 1'b0;
    end else begin
      s9_valid <= s8_valid;
    end
  end

  always_ff @(posedge clk) begin
    term_p <= s8_valid ? s8_bin_power : 24'd0;
    if (!s8_valid || s8_first) begin
      term_si <= '0;
      term_sq <= '0;
      term_e <= '0;
    end else begin
      term_si <= 25'(slope_i_x2 >>> 9);
      term_sq <= 25'(slope_q_x2 >>> 9);
      term_e <= 26'(s8_d_power >> 8);
    end
  end

  assign busy = s1_valid || s2_valid || s3_valid || s4_valid || s5_valid || s6_valid || s7_valid || s8_valid
              || s9_valid;

endmodule
