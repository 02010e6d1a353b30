// One side of the four-phase reset handshake between the halves of a crossing FIFO.
module cdc_reset_handshake (
  input  logic clk,
  input  logic rst,
  input  logic peer_req,                 // request register of the other side
  input  logic peer_ack,                 // acknowledge register of the other side
  output logic req,
  output logic ack,
  output logic clear,                    // zero this side's pointers
  output logic held,                     // this half takes no transfers
  output logic busy,                     // own request not yet completed
  output logic released                  // first cycle after a handshake
);

  logic rst_q;                          // own reset, from one clock edge
  logic peer_req_sync;
  logic peer_ack_sync;
  logic req_q;
  logic ack_q;
  logic cleared_q;
  logic held_last_q;

  // OWN RESET
  // rst rises at any point of a cycle, so it feeds this one flop and nothing
  // else. The hold, the pointers, the word enables and the request then all
  // see the reset from the same edge, and a push on that edge is whole.
  always_ff @(posedge clk) begin
    rst_q <= rst;
  end

  // PEER SIGNALS
  sync_2ff u_peer_req_sync (
    .clk (clk),
    .rst (1'b0),
    .d   (peer_req),
    .q   (peer_req_sync)
  );

  sync_2ff u_peer_ack_sync (
    .clk (clk),
    .rst (1'b0),
    .d   (peer_ack),
    .q   (peer_ack_sync)
  );

  // POINTER CLEAR
  // Either peer signal means the peer is held and ignores our pointer, so
  // clearing it cannot be misread as a jump.
  assign clear = peer_req_sync | peer_ack_sync;

  always_ff @(posedge clk) begin
    cleared_q <= clear;
  end

  // OWN REQUEST
  // The pointer is frozen until the peer acknowledges, then cleared, and the
  // request falls one edge after the clear so the peer never sees it first.
  always_ff @(posedge clk) begin
    if (rst_q) begin
      req_q <= 1'b1;
    end else if (peer_ack_sync & cleared_q) begin
      req_q <= 1'b0;
    end
  end

  // ACKNOWLEDGE
  always_ff @(posedge clk) begin
    ack_q <= peer_req_sync;
  end

  // HOLD AND RELEASE
  // The pointer synchronizers run on through the handshake. The peer's
  // pointer was cleared before the signal that releases this side, so they
  // already show it when the hold ends.
  assign held = rst_q | req_q | ack_q | peer_req_sync | peer_ack_sync;

  always_ff @(posedge clk) begin
    held_last_q <= held;
  end

  assign busy = rst_q | req_q | peer_ack_sync;
  assign released = held_last_q & ~held;
  assign req = req_q;
  assign ack = ack_q;

endmodule
