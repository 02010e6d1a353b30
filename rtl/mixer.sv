// Complex mix of one sample a cycle with the NCO's Booth-coded cosine and sine.
module mixer #(
  parameter int TAG_BITS = 1
) (
  input  logic                clk,
  input  logic                rst,
  input  logic                flush,

  input  logic                in_valid,
  input  logic [15:0]         in_i,
  input  logic [15:0]         in_q,
  input  logic [23:0]         in_cosine,   // Booth digit d {negative, two, one} at bit 3d
  input  logic [23:0]         in_sine,
  input  logic [TAG_BITS-1:0] in_tag,

  output logic                out_valid,
  output logic [15:0]         out_i,
  output logic [15:0]         out_q,
  output logic [TAG_BITS-1:0] out_tag,
  output logic                next_valid,  // out_valid and out_tag of the next cycle
  output logic [TAG_BITS-1:0] next_tag,
  output logic                active
);

  localparam int DIGITS = 8;
  localparam int ROWS = 2 * DIGITS + 2;
  localparam int WIDTH = 33;

  // Rows are stored with their sign bit inverted. Each of the two correction rows takes back
  // the 2^16 terms of one product and adds half of the rounding 2^14.
  function automatic logic [WIDTH-1:0] row_offset();
    logic [WIDTH-1:0] offset;
    offset = WIDTH'(1) << 13;
    for (int i = 0; i < DIGITS; i++) begin
      offset = offset - (WIDTH'(1) << (16 + 2 * i));
    end
    return offset;
  endfunction

  logic [1:0]          valid;
  logic [TAG_BITS-1:0] tag;
  logic [23:0]         minus_sine;
  logic [15:0]         sample [2];
  logic signed [17:0]  wide [2];

  // VALID AND TAG
  always_ff @(posedge clk) begin
    if (rst || flush) begin
      valid <= '0;
    end else begin
      valid <= {valid[0], in_valid};
    end
  end

  always_ff @(posedge clk) begin
    tag <= in_tag;
    out_tag <= tag;
  end

  assign out_valid = valid[1];
  assign next_valid = valid[0] && !(rst || flush);
  assign next_tag = tag;
  assign active = |valid;

  // BOOTH ROWS
  // ui = xi C + xq S and uq = xq C + xi (-S), so uq takes the sine digits negated.
  assign sample[0] = in_i;
  assign sample[1] = in_q;

  for (genvar d = 0; d < DIGITS; d++) begin : negate
    logic [2:0] digit;

    assign digit = in_sine[3*d +: 3];
    assign minus_sine[3*d +: 3] = {(digit[1] || digit[0]) && !digit[2], digit[1:0]};
  end

  for (genvar c = 0; c < 2; c++) begin : component
    logic [23:0]            second_digits;
    logic [ROWS*WIDTH-1:0]  rows;
    logic [WIDTH-1:0]       first_negative;
    logic [WIDTH-1:0]       second_negative;
    logic [WIDTH-1:0]       tree_sum;
    logic [WIDTH-1:0]       tree_carry;
    logic [15:0]            low;
    logic [17:0]            high_sum;
    logic [17:0]            high_carry;
    logic                   carry_in;

    assign second_digits = c == 0 ? in_sine : minus_sine;

    for (genvar d = 0; d < DIGITS; d++) begin : digit
      logic [2:0]  first_digit;
      logic [2:0]  second_digit;
      logic [16:0] first;
      logic [16:0] second;

      assign first_digit = in_cosine[3*d +: 3];
      assign second_digit = second_digits[3*d +: 3];
      assign first = booth_row(first_digit, sample[c]);
      assign second = booth_row(second_digit, sample[1-c]);
      assign rows[2*d*WIDTH +: WIDTH] = WIDTH'({~first[16], first[15:0]}) << (2 * d);
      assign rows[(2*d+1)*WIDTH +: WIDTH] = WIDTH'({~second[16], second[15:0]}) << (2 * d);
      assign first_negative[2*d+1 -: 2] = {1'b0, first_digit[2]};
      assign second_negative[2*d+1 -: 2] = {1'b0, second_digit[2]};
    end

    assign first_negative[WIDTH-1:2*DIGITS] = '0;
    assign second_negative[WIDTH-1:2*DIGITS] = '0;
    assign rows[(ROWS-2)*WIDTH +: WIDTH] = row_offset() | first_negative;
    assign rows[(ROWS-1)*WIDTH +: WIDTH] = row_offset() | second_negative;

    chan_csa #(
      .ROWS  (ROWS),
      .WIDTH (WIDTH)
    ) tree (
      .rows  (rows),
      .sum   (tree_sum),
      .carry (tree_carry)
    );

    assign low = {1'b0, tree_sum[14:0]} + {1'b0, tree_carry[14:0]};

    always_ff @(posedge clk) begin
      high_sum <= tree_sum[32:15];
      high_carry <= tree_carry[32:15];
      carry_in <= low[15];
    end

    // SUM AND SATURATION
    assign wide[c] = high_sum + high_carry + 18'(carry_in);
  end

  always_ff @(posedge clk) begin
    out_i <= saturate(wide[0]);
    out_q <= saturate(wide[1]);
  end

  // Digit {negative, two, one} times x, negated as ~x with the +1 left to the correction row
  function automatic logic [16:0] booth_row(input logic [2:0] digit, input logic [15:0] x);
    logic [16:0] pick;
    if (digit[0]) begin
      pick = {x[15], x};
    end else if (digit[1]) begin
      pick = {x, 1'b0};
    end else begin
      pick = '0;
    end
    return digit[2] ? ~pick : pick;
  endfunction

  function automatic logic [15:0] saturate(input logic signed [17:0] value);
    if (value > 18'sd32767) begin
      return 16'h7fff;
    end
    if (value < -18'sd32768) begin
      return 16'h8000;
    end
    return value[15:0];
  endfunction

endmodule
