// Flop stand-in whose bits resolve a change inside the capture window to the old or the new value.
package capture_window;

  timeunit 1ns;
  timeprecision 1ps;

  // Shorter than a quarter of the fastest clock period, so a change launched
  // by an edge of the flop's own domain never falls inside it.
  localparam realtime APERTURE = 0.05;

  int hits = 0;                          // bits that took the old value

endpackage

module window_flop #(
  parameter int WIDTH = 1,
  parameter bit CLK_POLARITY = 1'b1
) (
  input  logic             CLK,
  input  logic [WIDTH-1:0] D,
  output logic [WIDTH-1:0] Q
);

  timeunit 1ns;
  timeprecision 1ps;

  logic [WIDTH-1:0] d_seen;
  logic [WIDTH-1:0] d_before;            // value before the latest run of changes
  realtime          changed_at [WIDTH];

  initial begin
    if (!CLK_POLARITY) begin
      $fatal(1, "window_flop models rising-edge flops only");
    end
    for (int i = 0; i < WIDTH; i++) begin
      changed_at[i] = -1.0e6;
    end
  end

  // CHANGE TIMES
  always @(D) begin
    for (int i = 0; i < WIDTH; i++) begin
      if (D[i] !== d_seen[i]) begin
        if ($realtime - changed_at[i] >= capture_window::APERTURE) begin
          d_before[i] = d_seen[i];
        end
        changed_at[i] = $realtime;
      end
    end
    d_seen = D;
  end

  // CAPTURE
  always @(posedge CLK) begin
    for (int i = 0; i < WIDTH; i++) begin
      if ($realtime - changed_at[i] < capture_window::APERTURE && d_before[i] !== D[i]
          && $urandom_range(1) == 1) begin
        Q[i] <= d_before[i];
        capture_window::hits++;
      end else begin
        Q[i] <= D[i];
      end
    end
  end

endmodule
