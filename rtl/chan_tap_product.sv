// One Booth-coded tap multiplier of the decimator, left in carry-save form above bit 9.
module chan_tap_product #(
  parameter logic [8*13-1:0] TAPS = '0,    // tap 7 - phase of this partial sum at bit 13 (7 - phase)
  parameter int              ROWS = 7      // Booth digits that the largest tap needs
) (
  input  logic        clk,
  input  logic [15:0] sample,
  input  logic [2:0]  next_phase,          // phase of the next cycle's sample
  input  logic        next_valid,          // the next cycle's slot holds a sample
  output logic [23:0] sum,                 // product bits 32:9 as sum and carry rows
  output logic [23:0] carry,
  output logic        carry_in             // carry into bit 9
);

  localparam int WIDTH = 33;

  // Each row is stored with its sign bit inverted, and this constant removes the 2^16 that adds.
  function automatic logic [WIDTH-1:0] sign_offset();
    logic [WIDTH-1:0] offset;
    offset = '0;
    for (int i = 0; i < ROWS; i++) begin
      offset = offset - (WIDTH'(1) << (16 + 2 * i));
    end
    return offset;
  endfunction

  logic [12:0]               next_tap;
  logic [15:0]               next_coded;
  logic [ROWS-1:0]           one;
  logic [ROWS-1:0]           two;
  logic [ROWS-1:0]           negative;
  logic [WIDTH-1:0]          negative_bits;
  logic [(ROWS+1)*WIDTH-1:0] rows;
  logic [WIDTH-1:0]          tree_sum;
  logic [WIDTH-1:0]          tree_carry;
  logic [9:0]                low;

  // DIGIT SELECTS
  // The selects are decoded from the phase one cycle ahead and registered, so the tap lookup and
  // the phase fanout stay out of the stage with the carry-save tree. An empty slot gets no digit
  // at all, which makes its product zero.
  assign next_tap = TAPS[13*(7-next_phase) +: 13];
  assign next_coded = {{2{next_tap[12]}}, next_tap, 1'b0};

  for (genvar i = 0; i < ROWS; i++) begin : digit
    logic [2:0]  bits;
    logic [16:0] pick;
    logic [16:0] value;

    assign bits = next_coded[2*i +: 3];

    always_ff @(posedge clk) begin
      one[i] <= next_valid && (bits[1] ^ bits[0]);
      two[i] <= next_valid && (bits == 3'b011 || bits == 3'b100);
      negative[i] <= next_valid && bits[2] && !(bits[1] && bits[0]);
    end

    // BOOTH ROWS
    assign pick = one[i] ? {sample[15], sample}
                : two[i] ? {sample, 1'b0}
                : 17'd0;
    assign value = negative[i] ? ~pick : pick;
    assign rows[i*WIDTH +: WIDTH] = WIDTH'({~value[16], value[15:0]}) << (2 * i);
    assign negative_bits[2*i+1 -: 2] = {1'b0, negative[i]};
  end

  // The +1 of each negated row goes into the free low bits of the correction row
  assign negative_bits[WIDTH-1:2*ROWS] = '0;
  assign rows[ROWS*WIDTH +: WIDTH] = sign_offset() | negative_bits;

  chan_csa #(
    .ROWS  (ROWS + 1),
    .WIDTH (WIDTH)
  ) tree (
    .rows  (rows),
    .sum   (tree_sum),
    .carry (tree_carry)
  );

  // LOW BITS
  assign low = {1'b0, tree_sum[8:0]} + {1'b0, tree_carry[8:0]};

  always_ff @(posedge clk) begin
    sum <= tree_sum[32:9];
    carry <= tree_carry[32:9];
    carry_in <= low[9];
  end

endmodule
