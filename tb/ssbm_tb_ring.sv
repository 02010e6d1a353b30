`timescale 1ns/1ps

module ssbm_tb_ring (
  input  logic       clk_ring,
  input  logic       rst_ring_n,
  output logic [7:0] ring_in_data,
  output logic       ring_in_valid,
  input  logic [7:0] ring_out_data,
  input  logic       ring_out_valid
);

  import ssbm_tb_pkg::*;

  typedef struct packed {
    logic [7:0]  value;
    int unsigned index;
    bit          cut_end;   // last byte of a packet cut short
  } ring_byte_t;

  // MASTER STATE
  bit          locked = 1'b0;
  int          urgent_waiting = 0;
  bit          foreign_enabled = 1'b0;
  bit          outstanding = 1'b0;
  bit          outstanding_write = 1'b0;
  bit          response_ready = 1'b0;
  logic [7:0]  response_status = '0;
  logic [31:0] response_data = '0;
  int          foreign_budget = 0;
  int unsigned requests = 0;
  int unsigned foreign_packets = 0;
  int unsigned held_bytes = 0;
  int unsigned cut_packets = 0;
  bit          cut_driven = 1'b0;

  // MONITOR STATE
  int unsigned ring_edge = 0;
  int unsigned ring_resets = 0;
  int unsigned in_resets_handled = 0;
  int unsigned out_resets_handled = 0;
  int          low_samples = 0;
  ring_byte_t  passing[$];
  int          in_left = 0;
  bit          in_foreign = 1'b0;
  int          out_left = 0;
  bit          out_own = 1'b0;
  int          out_count = 0;
  logic [7:0]  out_bytes[6];
  int unsigned last_foreign_out = 0;
  int unsigned last_response_out = 0;
  bit          last_out_cut = 1'b0;
  bit          gap_due = 1'b0;

  initial begin
    ring_in_data = '0;
    ring_in_valid = 1'b0;
    foreach (out_bytes[i]) out_bytes[i] = '0;
  end

  always @(negedge rst_ring_n) ring_resets = ring_resets + 1;

  // MONITOR
  // The bench drives ring_in on the falling edge and the node drives ring_out
  // on the rising one, so each is sampled on the other edge. Bytes are indexed
  // by the rising edge on which their receiver takes them.
  always @(posedge clk_ring) begin
    ring_edge = ring_edge + 1;
    if (!rst_ring_n || ring_resets != in_resets_handled) begin
      in_resets_handled = ring_resets;
      in_left = 0;
      cut_driven = 1'b0;
      passing.delete();
    end else begin
      watch_input();
    end
  end

  always @(negedge clk_ring) begin
    if (!rst_ring_n || ring_resets != out_resets_handled) begin
      low_samples = rst_ring_n ? 0 : low_samples + 1;
      if (low_samples >= 4 && (ring_out_valid || ring_out_data != 8'h00))
        fail("ring_out_valid or ring_out_data not low while rst_ring_n is low");
      out_resets_handled = ring_resets;
      out_left = 0;
      out_own = 1'b0;
      gap_due = 1'b0;
      last_out_cut = 1'b0;
      outstanding = 1'b0;
      passing.delete();
    end else begin
      low_samples = 0;
      watch_output();
    end
  end

  task automatic watch_input();
    if (ring_in_valid) begin
      if (in_left == 0) begin
        in_left = packet_length(ring_in_data);
        in_foreign = ring_in_data[7] || ring_in_data[5:0] != NODE;
      end
      if (in_foreign)
        passing.push_back('{value: ring_in_data, index: ring_edge, cut_end: 1'b0});
      in_left = in_left - 1;
    end else if (in_left != 0) begin
      if (!cut_driven)
        fail("bench drove a gap inside a ring_in packet");
      if (in_foreign && passing.size() != 0)
        passing[passing.size() - 1].cut_end = 1'b1;
      cut_driven = 1'b0;
      in_left = 0;
    end
  endtask

  // The next node frames packets by the same gap rule, so a packet cut short
  // upstream must leave followed by an idle cycle.
  task automatic watch_output();
    bit cut_end;
    if (ring_out_valid) begin
      if (gap_due)
        fail($sformatf("ring_out byte %02h straight after a packet cut short, which the next node would join to it",
                       ring_out_data));
      gap_due = 1'b0;
      if (out_left == 0) begin
        out_left = packet_length(ring_out_data);
        out_own = ring_out_data[7] && ring_out_data[5:0] == NODE;
        out_count = 0;
      end
      if (out_own) begin
        out_bytes[out_count] = ring_out_data;
        out_count = out_count + 1;
        last_response_out = ring_edge + 1;
      end else begin
        check_passing(ring_out_data, ring_edge + 1, cut_end);
        if (cut_end) begin
          out_left = 1;
          gap_due = 1'b1;
        end
      end
      out_left = out_left - 1;
      if (out_left == 0 && out_own)
        take_response();
    end else begin
      gap_due = 1'b0;
      if (out_left != 0)
        fail("ring_out_valid fell inside a packet");
    end
  endtask

  // A passing byte with no earlier byte still queued in the node leaves
  // exactly two cycles after it arrived, unless a response went out first.
  // The idle cycle after a cut packet counts as a queued byte.
  task automatic check_passing(input logic [7:0] value, input int unsigned index, output bit cut_end);
    ring_byte_t  sent;
    int unsigned due;
    bit          queued;
    cut_end = 1'b0;
    if (passing.size() == 0) begin
      fail($sformatf("ring_out carries byte %02h that was never sent to the node", value));
      return;
    end
    sent = passing.pop_front();
    if (value != sent.value)
      fail($sformatf("passing byte %02h came out as %02h (changed or reordered)", sent.value, value));
    cut_end = sent.cut_end;
    due = sent.index + 2;
    queued = last_foreign_out + 1 + int'(last_out_cut) > due;
    if (index < due)
      fail($sformatf("passing byte %02h came out after %0d cycles", value, index - sent.index));
    if (!queued && index != due && !(last_response_out >= due && last_response_out < index))
      fail($sformatf("passing byte %02h held %0d cycles with no response in front of it", value, index - due));
    if (index != due)
      held_bytes = held_bytes + 1;
    last_foreign_out = index;
    last_out_cut = cut_end;
  endtask

  task automatic take_response();
    if (!outstanding) begin
      fail($sformatf("response %02h %02h from node 21 with no request outstanding", out_bytes[0], out_bytes[1]));
      return;
    end
    if (out_bytes[0][6] != outstanding_write)
      fail($sformatf("response header %02h does not echo the request's write bit", out_bytes[0]));
    response_status = out_bytes[1];
    response_data = outstanding_write ? 32'h0 : {out_bytes[2], out_bytes[3], out_bytes[4], out_bytes[5]};
    response_ready = 1'b1;
    outstanding = 1'b0;
  endtask

  // DRIVER
  // Every task below starts on a falling edge at which nothing has been
  // driven yet, and returns on one.
  task automatic acquire(input bit urgent);
    if (urgent)
      urgent_waiting = urgent_waiting + 1;
    do
      @(negedge clk_ring);
    while (locked || (!urgent && urgent_waiting != 0));
    locked = 1'b1;
    if (urgent)
      urgent_waiting = urgent_waiting - 1;
  endtask

  task automatic release_ring();
    locked = 1'b0;
  endtask

  task automatic send_packet(input logic [7:0] bytes[$]);
    foreach (bytes[i]) begin
      ring_in_valid = 1'b1;
      ring_in_data = bytes[i];
      @(negedge clk_ring);
    end
    ring_in_valid = 1'b0;
    ring_in_data = '0;
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) @(negedge clk_ring);
  endtask

  function automatic void request_bytes(input bit write, input logic [15:0] address,
                                        input logic [31:0] data, ref logic [7:0] bytes[$]);
    bytes.push_back({1'b0, write, NODE});
    bytes.push_back(address[15:8]);
    bytes.push_back(address[7:0]);
    if (write) begin
      bytes.push_back(data[31:24]);
      bytes.push_back(data[23:16]);
      bytes.push_back(data[15:8]);
      bytes.push_back(data[7:0]);
    end
  endfunction

  function automatic void expect_response(input bit write);
    outstanding = 1'b1;
    outstanding_write = write;
    response_ready = 1'b0;
    foreign_budget = 8;
    requests = requests + 1;
  endfunction

  // Sends a request and leaves it outstanding.
  task automatic launch(input bit write, input logic [15:0] address, input logic [31:0] data);
    logic [7:0] bytes[$];
    request_bytes(write, address, data, bytes);
    expect_response(write);
    send_packet(bytes);
  endtask

  // The first bytes of a packet, ended by a gap
  task automatic send_cut(input logic [7:0] bytes[$]);
    cut_driven = 1'b1;
    cut_packets = cut_packets + 1;
    send_packet(bytes);
  endtask

  // Sends a request that the node must drop, so nothing waits for it.
  task automatic send_unanswered(input logic [15:0] address);
    logic [7:0] bytes[$];
    request_bytes(1'b0, address, 32'h0, bytes);
    send_packet(bytes);
  endtask

  task automatic collect(output logic [7:0] status, output logic [31:0] data, input bit allow_foreign);
    int waited = 0;
    while (!response_ready) begin
      if (allow_foreign && foreign_enabled && foreign_budget >= 2 && $urandom_range(0, 11) == 0) begin
        send_foreign(1'b1);
      end else begin
        @(negedge clk_ring);
        waited = waited + 1;
      end
      if (waited > RESPONSE_TIMEOUT) begin
        fail($sformatf("no response from node 21 within %0d clk_ring cycles", RESPONSE_TIMEOUT));
        return;
      end
    end
    status = response_status;
    data = response_data;
    response_ready = 1'b0;
  endtask

  function automatic void abandon();
    outstanding = 1'b0;
    response_ready = 1'b0;
  endfunction

  task automatic wait_passed();
    int waited = 0;
    idle(2);
    while (passing.size() != 0) begin
      @(negedge clk_ring);
      waited = waited + 1;
      if (waited > 100) begin
        fail("passing bytes stuck in the ring node");
        return;
      end
    end
  endtask

  // A request or response of another node, one in four cut short. Within a
  // wait for our own answer the master keeps to the 8-byte limit.
  task automatic send_foreign(input bit bounded);
    logic [7:0] bytes[$];
    logic [7:0] header;
    int         length;
    do begin
      header = 8'($urandom);
      length = packet_length(header);
    end while (header[5:0] == NODE || (bounded && length > foreign_budget));
    if ($urandom_range(0, 3) == 0)
      length = $urandom_range(1, length - 1);
    bytes.push_back(header);
    repeat (length - 1) bytes.push_back(8'($urandom));
    if (bounded)
      foreign_budget = foreign_budget - length;
    foreign_packets = foreign_packets + 1;
    if (length < packet_length(header))
      send_cut(bytes);
    else
      send_packet(bytes);
    idle($urandom_range(0, 2));
  endtask

  // CUT PACKETS AROUND AN ANSWER
  // A read of GAIN_MULT, then a write header to node 5 cut after two bytes,
  // one idle cycle and a read request to node 7. The cut packet follows the
  // read after 0 to 12 idle cycles, so that it meets the answer on its way
  // out and also waits in the buffer behind it.
  task automatic cut_around_answer(input logic [31:0] gain_mult);
    logic [7:0]  request[$];
    logic [7:0]  cut[$];
    logic [7:0]  other[$];
    logic [7:0]  status;
    logic [31:0] data;
    for (int gap = 0; gap <= 12; gap++) begin
      acquire(1'b1);
      wait_passed();
      request.delete();
      request_bytes(1'b0, ADDR_GAIN_MULT, 32'h0, request);
      expect_response(1'b0);
      send_packet(request);
      idle(gap);
      cut = '{8'h45, 8'h12};
      send_cut(cut);
      idle(1);
      other = '{8'h07, 8'h79, 8'h6f};
      send_packet(other);
      foreign_packets = foreign_packets + 2;
      collect(status, data, 1'b0);
      if (status != STATUS_DONE || data != gain_mult)
        fail($sformatf("read of GAIN_MULT with a cut packet %0d idle cycles behind it: status %02h data %08h",
                       gap, status, data));
      wait_passed();
      release_ring();
    end
  endtask

  task automatic access(input bit write, input logic [15:0] address, input logic [31:0] data,
                        output logic [7:0] status, output logic [31:0] read_data);
    acquire(1'b0);
    if (foreign_enabled && $urandom_range(0, 5) == 0)
      send_foreign(1'b0);
    wait_passed();
    launch(write, address, data);
    collect(status, read_data, 1'b1);
    release_ring();
  endtask

  // IDLE TRAFFIC
  initial begin
    forever begin
      idle(150 + $urandom_range(0, 150));
      if (foreign_enabled && !locked && urgent_waiting == 0 && rst_ring_n) begin
        locked = 1'b1;
        send_foreign(1'b0);
        locked = 1'b0;
      end
    end
  end

endmodule
