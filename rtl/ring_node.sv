// Register ring node: takes this block's requests off the ring and sends back their answers.
module ring_node
  import ssbm_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  // RING PINS
  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_valid,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_valid,

  // REQUEST FIFO, WRITE SIDE
  output logic        req_push,
  output logic [48:0] req_wdata,      // write, address, data
  input  logic        req_wready,

  // RESPONSE FIFO, READ SIDE
  output logic        rsp_pop,
  input  logic        rsp_rvalid,
  input  logic [33:0] rsp_rdata       // status, data
);

  localparam logic [1:0] STATUS_CORE_RESET = 2'd1;
  localparam int QUEUE_DEPTH = 8;

  typedef enum logic [1:0] {
    IDLE,
    WAIT,
    READY,
    SEND
  } state_t;

  // INPUT REGISTERS
  logic [7:0] in_data;
  logic       in_valid;
  logic       in_valid_last;

  always_ff @(posedge clk) begin
    in_data <= ring_in_data;
    in_valid <= ring_in_valid;
    in_valid_last <= in_valid;
  end

  // PACKET PARSER
  logic [2:0]  remaining;                // bytes still to come in this packet
  logic        own;                      // packet is a request to this node
  logic        skip;                     // drop the rest of a run cut by reset
  logic        header;
  logic        drop;
  logic        forward;
  logic [2:0]  length_after_header;
  logic        own_header;
  logic        packet_end;               // byte completes a whole packet
  logic        request_write;
  logic [47:0] request_bytes;
  logic        request_done;

  assign drop = in_valid && skip && in_valid_last;
  assign header = in_valid && remaining == 3'd0 && !drop;
  assign own_header = header && !in_data[7] && in_data[5:0] == NODE_ID;
  assign forward = in_valid && !drop && (header ? !own_header : !own);
  assign packet_end = !header && remaining == 3'd1;

  always_comb begin
    case (in_data[7:6])
      2'b00: length_after_header = 3'd2;  // read request
      2'b01: length_after_header = 3'd6;  // write request
      2'b10: length_after_header = 3'd5;  // read response
      default: length_after_header = 3'd1;  // write response
    endcase
  end

  // A run of valid bytes that was under way when reset ended belongs to a
  // packet whose header is gone, so it is dropped up to the next gap.
  always_ff @(posedge clk) begin
    if (rst) begin
      skip <= 1'b1;
    end else begin
      skip <= drop;
    end
  end

  // A gap in the middle of a packet ends it, and a request cut short is
  // never executed.
  always_ff @(posedge clk) begin
    if (rst) begin
      remaining <= 3'd0;
      own <= 1'b0;
    end else if (!in_valid) begin
      remaining <= 3'd0;
      own <= 1'b0;
    end else if (header) begin
      remaining <= length_after_header;
      own <= own_header;
    end else if (!drop) begin
      remaining <= remaining - 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (own_header) begin
      request_write <= in_data[6];
    end
    if (in_valid && !header && own) begin
      request_bytes <= {request_bytes[39:0], in_data};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      request_done <= 1'b0;
    end else begin
      request_done <= in_valid && !header && own && remaining == 3'd1;
    end
  end

  // ANSWER
  state_t      state;
  logic        answer_write;
  logic [1:0]  answer_status;
  logic [31:0] answer_data;
  logic [2:0]  send_index;
  logic        send_last;
  logic        send_start;
  logic [7:0]  send_byte;

  assign req_wdata = request_write ? {1'b1, request_bytes}
                                   : {1'b0, request_bytes[15:0], 32'd0};
  assign req_push = request_done && state == IDLE && req_wready;

  assign rsp_pop = rsp_rvalid && state == WAIT;

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (request_done && req_wready) begin
            state <= WAIT;
          end else if (request_done) begin
            state <= READY;
          end
        end
        WAIT: begin
          if (rsp_rvalid || !req_wready) begin
            state <= READY;
          end
        end
        READY: begin
          if (send_start) begin
            state <= SEND;
          end
        end
        default: begin
          if (send_last) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // A request that finds the core in reset, or loses its FIFO entry to a
  // core reset while it waits, is answered with core in reset.
  always_ff @(posedge clk) begin
    if (state == IDLE && request_done) begin
      answer_write <= request_write;
      answer_status <= STATUS_CORE_RESET;
      answer_data <= 32'd0;
    end else if (state == WAIT && rsp_rvalid) begin
      answer_status <= rsp_rdata[33:32];
      answer_data <= rsp_rdata[31:0];
    end
  end

  always_comb begin
    case (send_index)
      3'd0: send_byte = {1'b1, answer_write, NODE_ID};
      3'd1: send_byte = {6'd0, answer_status};
      3'd2: send_byte = answer_data[31:24];
      3'd3: send_byte = answer_data[23:16];
      3'd4: send_byte = answer_data[15:8];
      default: send_byte = answer_data[7:0];
    endcase
  end

  assign send_last = answer_write ? send_index == 3'd1 : send_index == 3'd5;

  always_ff @(posedge clk) begin
    if (state == SEND) begin
      send_index <= send_index + 3'd1;
    end else if (send_start) begin
      send_index <= 3'd1;
    end else begin
      send_index <= 3'd0;
    end
  end

  // PASS-THROUGH QUEUE
  // Bytes to forward wait here while the node sends, and keep waiting until
  // the queue drains in a gap of the input.
  logic [9:0]  queue [QUEUE_DEPTH];      // last-byte flag, first-byte flag, byte
  logic [9:0]  queue_front;
  logic [2:0]  queue_head;
  logic [2:0]  queue_tail;
  logic [3:0]  queue_count;
  logic        queue_empty;
  logic        queue_push;
  logic        queue_pop;
  logic        sending;
  logic        next_first;
  logic        open;                     // last byte out left a packet unfinished
  logic        pass;

  assign queue_empty = queue_count == 4'd0;

  // The answer, or a queued packet, may start only where the forwarded stream
  // is between packets. Where a forwarded packet was cut short upstream, the
  // output stays idle for one cycle first, because the next node frames
  // packets by the same gap rule.
  assign queue_front = queue[queue_head];
  assign next_first = queue_empty ? !forward || header : queue_front[8];
  assign send_start = state == READY && next_first && !open;
  assign sending = send_start || state == SEND;

  assign queue_pop = !queue_empty && !sending && !(open && queue_front[8]);
  assign pass = forward && queue_empty && !sending && !(open && header);
  assign queue_push = forward && !pass && queue_count != 4'(QUEUE_DEPTH);

  always_ff @(posedge clk) begin
    if (queue_push) begin
      queue[queue_tail] <= {packet_end, header, in_data};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_head <= 3'd0;
      queue_tail <= 3'd0;
      queue_count <= 4'd0;
    end else begin
      if (queue_pop) begin
        queue_head <= queue_head + 3'd1;
      end
      if (queue_push) begin
        queue_tail <= queue_tail + 3'd1;
      end
      queue_count <= queue_count + 4'(queue_push) - 4'(queue_pop);
    end
  end

  // OUTPUT REGISTERS
  always_ff @(posedge clk) begin
    if (rst) begin
      ring_out_valid <= 1'b0;
      ring_out_data <= 8'd0;
      open <= 1'b0;
    end else if (sending) begin
      ring_out_valid <= 1'b1;
      ring_out_data <= send_byte;
      open <= 1'b0;
    end else if (queue_pop) begin
      ring_out_valid <= 1'b1;
      ring_out_data <= queue_front[7:0];
      open <= !queue_front[9];
    end else if (pass) begin
      ring_out_valid <= 1'b1;
      ring_out_data <= in_data;
      open <= !packet_end;
    end else begin
      ring_out_valid <= 1'b0;
      ring_out_data <= 8'd0;
      open <= 1'b0;
    end
  end

endmodule
