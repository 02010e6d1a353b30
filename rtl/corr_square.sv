// Partial products of |a|^2 + |b|^2 reduced to carry-save form over two register stages.
module corr_square (
  input  logic               clk,
  input  logic signed [17:0] a,          // |a| and |b| below 2^17, |a|^2 + |b|^2 below 2^34
  input  logic signed [17:0] b,
  output logic        [33:0] sum,        // sum + carry = |a|^2 + |b|^2, a cycle after a and b
  output logic        [33:0] carry
);

  localparam int ROWS = 36;              // 18 for each operand

  function automatic int rows_after(input int levels);
    int count;
    count = ROWS;
    for (int n = 0; n < levels; n++) begin
      count = count - count / 3;
    end
    return count;
  endfunction

  function automatic int levels_to_two();
    int levels;
    levels = 0;
    while (rows_after(levels) > 2) begin
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = levels_to_two();

  // The rows after level CUT are registered. Cutting two levels before the
  // end keeps the register to four rows, and the second stage still has room
  // for the caller's adders.
  localparam int CUT = LEVELS - 2;

  // PARTIAL PRODUCTS
  // A negative operand is squared as its inverse c, since (c + 1)^2 = c^2 + 2c + 1,
  // which saves the increment.
  logic [1:0][16:0] c;
  logic [1:0]       negative;

  assign negative = {b[17], a[17]};
  assign c[0] = 17'(a ^ {18{a[17]}});
  assign c[1] = 17'(b ^ {18{b[17]}});

  // Bit i of c squared, and its products with the higher bits, doubled
  function automatic logic [33:0] square_row(input logic [16:0] value, input int i);
    logic [33:0] bits;
    bits = 34'(value[i]) << (2 * i);
    for (int j = i + 1; j < 17; j++) begin
      bits = bits | (34'(value[i] & value[j]) << (i + j + 1));
    end
    return bits;
  endfunction

  // CARRY-SAVE TREE
  // Level 0 holds the rows of both operands, interleaved so that rows of
  // equal span meet in one adder. Each level adds its rows in threes.
  for (genvar level = 0; level <= LEVELS; level++) begin : g_level
    localparam int COUNT = rows_after(level);
    localparam int TRIPLES = rows_after(level - 1) / 3;    // adders of this level

    for (genvar k = 0; k < COUNT; k++) begin : g_row
      logic [33:0] bits;
      logic [33:0] out;                  // the row as the next level sees it

      if (level == CUT) begin : g_held
        always_ff @(posedge clk) begin
          out <= bits;
        end
      end else begin : g_through
        assign out = bits;
      end

      if (level == 0 && k < ROWS - 2) begin : g_square
        assign bits = square_row(c[k % 2], k / 2);
      end else if (level == 0) begin : g_correction
        assign bits = negative[k % 2] ? 34'({c[k % 2], 1'b1}) : 34'd0;
      end else if (k < 2 * TRIPLES && k % 2 == 0) begin : g_sum
        assign bits = g_level[level - 1].g_row[3 * (k / 2)].out
                    ^ g_level[level - 1].g_row[3 * (k / 2) + 1].out
                    ^ g_level[level - 1].g_row[3 * (k / 2) + 2].out;
      end else if (k < 2 * TRIPLES) begin : g_carry
        assign bits = ((g_level[level - 1].g_row[3 * (k / 2)].out & g_level[level - 1].g_row[3 * (k / 2) + 1].out)
                     | (g_level[level - 1].g_row[3 * (k / 2)].out & g_level[level - 1].g_row[3 * (k / 2) + 2].out)
                     | (g_level[level - 1].g_row[3 * (k / 2) + 1].out & g_level[level - 1].g_row[3 * (k / 2) + 2].out))
                    << 1;
      end else begin : g_pass
        assign bits = g_level[level - 1].g_row[k + TRIPLES].out;
      end
    end
  end

  assign sum = g_level[LEVELS].g_row[0].out;
  assign carry = g_level[LEVELS].g_row[1].out;

endmodule
