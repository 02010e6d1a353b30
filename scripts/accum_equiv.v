// Miter of scripts/accum_equiv.sh: the correlator accumulator with its sticky
// saturation flag (accum_new, from rtl/corr_accum.sv) beside the accumulator
// that saturated in the adding cycle (accum_old). Both take the same inputs.
// The ring registers of each are exposed as outputs by the script.
//
// ok is the inductive invariant: every power and error ring place of the old
// design equals the new place as read out (all ones when its flag is set, its
// low 24 bits when not), the gain and slope rings and both read offsets are
// equal, and every output of the two designs is equal.
module accum_equiv #(
  parameter LANES = 2
) (
  input                   clk,
  input                   clear,
  input  [3:0]            pointer,
  input  [LANES*17-1:0]   gain_i,
  input  [LANES*17-1:0]   gain_q,
  input  [LANES*24-1:0]   term_p,
  input  [LANES*25-1:0]   term_si,
  input  [LANES*25-1:0]   term_sq,
  input  [LANES*26-1:0]   term_e,
  input  [3:0]            stream,
  output                  ok
);

  wire        o_gain_hit, n_gain_hit, o_term_hit, n_term_hit;
  wire [24:0] o_sum_gi, n_sum_gi, o_sum_gq, n_sum_gq;
  wire [23:0] o_sum_p, n_sum_p, o_sum_e, n_sum_e;
  wire [32:0] o_sum_si, n_sum_si, o_sum_sq, n_sum_sq;
  wire [16*25-1:0] o_ring_gi, n_ring_gi, o_ring_gq, n_ring_gq;
  wire [16*33-1:0] o_ring_si, n_ring_si, o_ring_sq, n_ring_sq;
  wire [16*24-1:0] o_ring_p, o_ring_e;
  wire [16*25-1:0] n_ring_p, n_ring_e;
  wire [3:0]  o_gain_offset, n_gain_offset, o_term_offset, n_term_offset;

  accum_old u_old (
    .clk(clk), .clear(clear), .pointer(pointer),
    .gain_i(gain_i), .gain_q(gain_q), .term_p(term_p), .term_si(term_si), .term_sq(term_sq), .term_e(term_e),
    .stream(stream), .gain_hit(o_gain_hit), .sum_gi(o_sum_gi), .sum_gq(o_sum_gq), .term_hit(o_term_hit),
    .sum_p(o_sum_p), .sum_si(o_sum_si), .sum_sq(o_sum_sq), .sum_e(o_sum_e),
    .ring_gi(o_ring_gi), .ring_gq(o_ring_gq), .ring_p(o_ring_p), .ring_si(o_ring_si), .ring_sq(o_ring_sq),
    .ring_e(o_ring_e), .gain_offset(o_gain_offset), .term_offset(o_term_offset)
  );

  accum_new u_new (
    .clk(clk), .clear(clear), .pointer(pointer),
    .gain_i(gain_i), .gain_q(gain_q), .term_p(term_p), .term_si(term_si), .term_sq(term_sq), .term_e(term_e),
    .stream(stream), .gain_hit(n_gain_hit), .sum_gi(n_sum_gi), .sum_gq(n_sum_gq), .term_hit(n_term_hit),
    .sum_p(n_sum_p), .sum_si(n_sum_si), .sum_sq(n_sum_sq), .sum_e(n_sum_e),
    .ring_gi(n_ring_gi), .ring_gq(n_ring_gq), .ring_p(n_ring_p), .ring_si(n_ring_si), .ring_sq(n_ring_sq),
    .ring_e(n_ring_e), .gain_offset(n_gain_offset), .term_offset(n_term_offset)
  );

  wire [15:0] place_ok;
  genvar k;
  generate
    for (k = 0; k < 16; k = k + 1) begin : place
      assign place_ok[k] =
        (o_ring_p[k*24 +: 24] == (n_ring_p[k*25 + 24] ? 24'hffffff : n_ring_p[k*25 +: 24])) &&
        (o_ring_e[k*24 +: 24] == (n_ring_e[k*25 + 24] ? 24'hffffff : n_ring_e[k*25 +: 24]));
    end
  endgenerate

  wire rings_ok = (&place_ok) && o_ring_gi == n_ring_gi && o_ring_gq == n_ring_gq &&
                  o_ring_si == n_ring_si && o_ring_sq == n_ring_sq &&
                  o_gain_offset == n_gain_offset && o_term_offset == n_term_offset;

  wire outputs_ok = o_gain_hit == n_gain_hit && o_term_hit == n_term_hit &&
                    o_sum_gi == n_sum_gi && o_sum_gq == n_sum_gq &&
                    o_sum_p == n_sum_p && o_sum_e == n_sum_e &&
                    o_sum_si == n_sum_si && o_sum_sq == n_sum_sq;

  assign ok = rings_ok && outputs_ok;

endmodule
