// Polyphase 32-tap decimation by 8 of 16 interleaved complex streams.
module decimator #(
  parameter int TAG_BITS = 1
) (
  input  logic                clk,
  input  logic                rst,
  input  logic                flush,

  // One slot a cycle, stream s in slot s, empty slots marked invalid
  input  logic                in_valid,
  input  logic [15:0]         in_i,
  input  logic [15:0]         in_q,
  input  logic [2:0]          in_phase,    // (n - 1) mod 8 of the sample time n
  input  logic                in_clear,    // n = 0, no open sum yet
  input  logic                in_output,   // the oldest sum closes with this sample
  input  logic [TAG_BITS-1:0] in_tag,
  input  logic                in_next_valid, // in_valid and in_phase of the next cycle
  input  logic [2:0]          in_next_phase,

  output logic                out_valid,
  output logic [15:0]         out_i,
  output logic [15:0]         out_q,
  output logic [TAG_BITS-1:0] out_tag,
  output logic                active
);

  localparam int STREAMS = 16;
  localparam int SUMS = 4;

  // Tap 0 in the low 13 bits
  localparam logic [32*13-1:0] TAPS = {
    -13'sd5, -13'sd28, -13'sd75, -13'sd141, -13'sd212, -13'sd259, -13'sd242, -13'sd116,
    13'sd156, 13'sd590, 13'sd1176, 13'sd1870, 13'sd2595, 13'sd3260, 13'sd3769, 13'sd4046,
    13'sd4046, 13'sd3769, 13'sd3260, 13'sd2595, 13'sd1870, 13'sd1176, 13'sd590, 13'sd156,
    -13'sd116, -13'sd242, -13'sd259, -13'sd212, -13'sd141, -13'sd75, -13'sd28, -13'sd5
  };

  logic                product_valid;
  logic                product_output;
  logic [TAG_BITS-1:0] product_tag;
  logic                rotate_next;
  logic                clear_next;
  logic                split_valid;
  logic [TAG_BITS-1:0] split_tag;
  logic                closed_valid;
  logic [TAG_BITS-1:0] closed_tag;
  logic [23:0]         closed [2];
  logic                rounded_valid;
  logic [TAG_BITS-1:0] rounded_tag;
  logic [17:0]         rounded [2];

  // STAGE FLAGS
  always_ff @(posedge clk) begin
    if (rst || flush) begin
      product_valid <= 1'b0;
      split_valid <= 1'b0;
      closed_valid <= 1'b0;
      rounded_valid <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      product_valid <= in_valid;
      split_valid <= product_valid && product_output;
      closed_valid <= split_valid;
      rounded_valid <= closed_valid;
      out_valid <= rounded_valid;
    end
  end

  always_ff @(posedge clk) begin
    product_output <= in_output;
    product_tag <= in_tag;
    split_tag <= product_tag;
    closed_tag <= split_tag;
    rounded_tag <= closed_tag;
    out_tag <= rounded_tag;
  end

  // At phase 0 every sum moves one place towards the closing end and sum 3 starts from zero.
  // An empty slot keeps its stream's sums as they are. The choice is made one ring place early,
  // so the 192-bit select stays off the accumulation path.
  assign rotate_next = in_valid && !(rst || flush) && in_phase == 3'd0;
  assign clear_next = in_valid && !(rst || flush) && in_clear;

  assign active = product_valid || split_valid || closed_valid || rounded_valid || out_valid;

  for (genvar c = 0; c < 2; c++) begin : component
    logic [15:0] sample;
    logic [95:0] operand;
    logic [47:0] low;              // bits 11:0 of each sum
    logic [3:0]  low_carry;        // carry out of bit 11
    logic [47:0] high_sum;         // bits 23:12 in carry-save form
    logic [47:0] high_carry;
    logic [95:0] resolved;
    logic [95:0] ring [STREAMS-2]; // sum k of a stream in bits 24k, even places inverted
    logic [95:0] head;

    // PRODUCTS
    // Sum k belongs to output b - 1 + k of block b and takes tap 8k + 7 - phase.
    // An empty slot multiplies zero, so its sums pass the adders unchanged.
    assign sample = c == 0 ? in_i : in_q;

    for (genvar k = 0; k < SUMS; k++) begin : tap
      logic [23:0] product_sum;
      logic [23:0] product_carry;
      logic        product_carry_in;
      logic [23:0] addend;
      logic [23:0] majority;
      logic [23:0] save_sum;
      logic [23:0] save_carry;
      logic [12:0] low_total;
      logic [11:0] high_total;

      // The outer taps fit in 10 bits and need two Booth digits fewer
      chan_tap_product #(
        .TAPS (TAPS[8*13*k +: 8*13]),
        .ROWS (k == 0 || k == SUMS - 1 ? 5 : 7)
      ) product (
        .clk        (clk),
        .sample     (sample),
        .next_phase (in_next_phase),
        .next_valid (in_next_valid),
        .sum        (product_sum),
        .carry      (product_carry),
        .carry_in   (product_carry_in)
      );

      // Operand plus product, with the product's carry in the free bit 0 of the carry row
      assign addend = operand[24*k +: 24];
      assign save_sum = addend ^ product_sum ^ product_carry;
      assign majority = (addend & product_sum) | (addend & product_carry) | (product_sum & product_carry);
      assign save_carry = {majority[22:0], product_carry_in};
      assign low_total = {1'b0, save_sum[11:0]} + {1'b0, save_carry[11:0]};

      // SPLIT SUM
      // The low half is resolved in the first ring place and the high half in the second, so
      // neither place carries more than a 12-bit adder.
      always_ff @(posedge clk) begin
        low[12*k +: 12] <= low_total[11:0];
        low_carry[k] <= low_total[12];
        high_sum[12*k +: 12] <= save_sum[23:12];
        high_carry[12*k +: 12] <= save_carry[23:12];
      end

      assign high_total = high_sum[12*k +: 12] + high_carry[12*k +: 12] + 12'(low_carry[k]);
      assign resolved[24*k +: 24] = {high_total, low[12*k +: 12]};
    end

    // ACCUMULATION
    // The ring turns every cycle, so the stream of each slot meets its own sums at the head. With
    // the split place and the operand it is 16 places long. The head place holds the operand
    // already selected for the next cycle.
    assign head = ring[STREAMS-3];

    always_ff @(posedge clk) begin
      if (clear_next) begin
        operand <= 96'd0;
      end else if (rotate_next) begin
        operand <= {24'd0, head[95:24]};
      end else begin
        operand <= head;
      end
    end

    // Each place takes the inverse of the one before, because the library's flops have only a QN
    // output and a plain copy would cost an inverter per bit. The first place is stored inverted
    // so that the head comes out true.
    always_ff @(posedge clk) begin
      ring[0] <= ~resolved;
      for (int s = 1; s < STREAMS - 2; s++) begin
        ring[s] <= ~ring[s-1];
      end
    end

    assign closed[c] = ~ring[0][23:0];
  end

  // ROUNDING
  always_ff @(posedge clk) begin
    rounded[0] <= round_output(closed[0]);
    rounded[1] <= round_output(closed[1]);
  end

  // SATURATION
  always_ff @(posedge clk) begin
    out_i <= saturate_output(rounded[0]);
    out_q <= saturate_output(rounded[1]);
  end

  function automatic logic [17:0] round_output(input logic signed [23:0] value);
    return 18'((value + 24'sd32) >>> 6);
  endfunction

  function automatic logic [15:0] saturate_output(input logic signed [17:0] rounded_value);
    if (rounded_value > 18'sd32767) begin
      return 16'h7fff;
    end
    if (rounded_value < -18'sd32768) begin
      return 16'h8000;
    end
    return rounded_value[15:0];
  endfunction

endmodule
