// SSB power and EVM self-monitor with the antenna-bus pass-through.
module ssbm
  import ssbm_pkg::*;
(
  // OBSERVATION BUS, WEST
  input  logic         clk_fb,
  input  logic         rst_fb_n,
  input  logic [255:0] fb_data,
  input  logic         fb_valid,
  input  logic         fb_frame,
  input  logic [1:0]   fb_ant_sel,

  // CORE CLOCK AND ANTENNA BUS, NORTH AND SOUTH
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         clk_dl,
  input  logic [511:0] dl_in_data,
  output logic [511:0] dl_out_data,

  // WEIGHT UPDATES, NORTH
  output logic [63:0]  wu_data,
  output logic         wu_valid,
  input  logic         wu_ready,

  // REGISTER RING, EAST
  input  logic         clk_ring,
  input  logic         rst_ring_n,
  input  logic [7:0]   ring_in_data,
  input  logic         ring_in_valid,
  output logic [7:0]   ring_out_data,
  output logic         ring_out_valid,

  // TEST, EAST
  input  logic         scan_clk,
  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // CLOCK TREE ROOTS
  logic core_clk;
  logic fb_clk;
  logic dl_clk;
  logic ring_clk;

  clock_mux u_core_clock_mux (.clk_func(clk_core), .clk_scan(scan_clk), .scan_mode(scan_mode), .clk_out(core_clk));
  clock_mux u_fb_clock_mux   (.clk_func(clk_fb),   .clk_scan(scan_clk), .scan_mode(scan_mode), .clk_out(fb_clk));
  clock_mux u_dl_clock_mux   (.clk_func(clk_dl),   .clk_scan(scan_clk), .scan_mode(scan_mode), .clk_out(dl_clk));
  clock_mux u_ring_clock_mux (.clk_func(clk_ring), .clk_scan(scan_clk), .scan_mode(scan_mode), .clk_out(ring_clk));

  // RESET SYNCHRONIZERS
  logic core_rst_sync;
  logic fb_rst_sync;
  logic ring_rst_sync;

  rst_sync u_core_rst_sync (.clk(core_clk), .rst_n_async(rst_core_n), .scan_mode(scan_mode), .rst(core_rst_sync));
  rst_sync u_fb_rst_sync   (.clk(fb_clk),   .rst_n_async(rst_fb_n),   .scan_mode(scan_mode), .rst(fb_rst_sync));
  rst_sync u_ring_rst_sync (.clk(ring_clk), .rst_n_async(rst_ring_n), .scan_mode(scan_mode), .rst(ring_rst_sync));

  // SETTINGS FIFO, CORE TO FB
  logic        settings_push;
  logic [22:0] settings_wdata;
  logic        settings_wready;
  logic        settings_wbusy;
  logic        settings_wheld;
  logic        settings_released;
  logic        settings_pop;
  logic        settings_rvalid;
  logic [22:0] settings_rdata;
  logic        settings_rbusy;
  logic        settings_rheld;

  cdc_fifo #(.WIDTH(23)) u_settings_fifo (
    .wclk       (core_clk),
    .wrst       (core_rst_sync),
    .push       (settings_push),
    .wdata      (settings_wdata),
    .wready     (settings_wready),
    .wside_busy (settings_wbusy),
    .wside_held (settings_wheld),
    .released_w (settings_released),
    .rclk       (fb_clk),
    .rrst       (fb_rst_sync),
    .pop        (settings_pop),
    .rvalid     (settings_rvalid),
    .rdata      (settings_rdata),
    .rside_busy (settings_rbusy),
    .rside_held (settings_rheld)
  );

  // DESCRIPTOR FIFO, FB TO CORE
  logic        desc_push;
  logic [16:0] desc_wdata;
  logic        desc_wready;
  logic        desc_wbusy;
  logic        desc_wheld;
  logic        desc_pop;
  logic        desc_rvalid;
  logic [16:0] desc_rdata;
  logic        desc_rbusy;
  logic        desc_rheld;

  cdc_fifo #(.WIDTH(17)) u_descriptor_fifo (
    .wclk       (fb_clk),
    .wrst       (fb_rst_sync),
    .push       (desc_push),
    .wdata      (desc_wdata),
    .wready     (desc_wready),
    .wside_busy (desc_wbusy),
    .wside_held (desc_wheld),
    .released_w (),
    .rclk       (core_clk),
    .rrst       (core_rst_sync),
    .pop        (desc_pop),
    .rvalid     (desc_rvalid),
    .rdata      (desc_rdata),
    .rside_busy (desc_rbusy),
    .rside_held (desc_rheld)
  );

  // RING REQUEST FIFO, RING TO CORE
  logic        request_push;
  logic [48:0] request_wdata;
  logic        request_wready;
  logic        request_wbusy;
  logic        request_pop;
  logic        request_rvalid;
  logic [48:0] request_rdata;
  logic        request_rbusy;

  cdc_fifo #(.WIDTH(49)) u_request_fifo (
    .wclk       (ring_clk),
    .wrst       (ring_rst_sync),
    .push       (request_push),
    .wdata      (request_wdata),
    .wready     (request_wready),
    .wside_busy (request_wbusy),
    .wside_held (),
    .released_w (),
    .rclk       (core_clk),
    .rrst       (core_rst_sync),
    .pop        (request_pop),
    .rvalid     (request_rvalid),
    .rdata      (request_rdata),
    .rside_busy (request_rbusy),
    .rside_held ()
  );

  // RING RESPONSE FIFO, CORE TO RING
  logic        response_push;
  logic [33:0] response_wdata;
  logic        response_wready;
  logic        response_wbusy;
  logic        response_pop;
  logic        response_rvalid;
  logic [33:0] response_rdata;
  logic        response_rbusy;

  cdc_fifo #(.WIDTH(34)) u_response_fifo (
    .wclk       (core_clk),
    .wrst       (core_rst_sync),
    .push       (response_push),
    .wdata      (response_wdata),
    .wready     (response_wready),
    .wside_busy (response_wbusy),
    .wside_held (),
    .released_w (),
    .rclk       (ring_clk),
    .rrst       (ring_rst_sync),
    .pop        (response_pop),
    .rvalid     (response_rvalid),
    .rdata      (response_rdata),
    .rside_busy (response_rbusy),
    .rside_held ()
  );

  // SAMPLE FIFO, FB TO CORE
  logic         entry_push;
  logic [255:0] entry_wdata;
  logic         entry_wready;
  logic         entry_wheld;
  logic         entry_wbusy;
  logic         sample_mem_we;
  logic [5:0]   sample_mem_waddr;
  logic [255:0] sample_mem_wdata;
  logic [6:0]   sample_wptr_gray;
  logic [6:0]   sample_rptr_gray;
  logic         sample_wreq;
  logic         sample_wack;
  logic         entry_pop;
  logic         entry_valid;
  logic [255:0] entry_rdata;
  logic         entry_rheld;
  logic         entry_rbusy;
  logic         sample_mem_re;
  logic [5:0]   sample_mem_raddr;
  logic [255:0] sample_mem_rdata;
  logic         sample_rreq;
  logic         sample_rack;

  sample_fifo_write u_sample_fifo_write (
    .clk       (fb_clk),
    .rst       (fb_rst_sync),
    .push      (entry_push),
    .wdata     (entry_wdata),
    .wready    (entry_wready),
    .held      (entry_wheld),
    .busy      (entry_wbusy),
    .mem_we    (sample_mem_we),
    .mem_waddr (sample_mem_waddr),
    .mem_wdata (sample_mem_wdata),
    .wptr_gray (sample_wptr_gray),
    .rptr_gray (sample_rptr_gray),
    .req       (sample_wreq),
    .ack       (sample_wack),
    .peer_req  (sample_rreq),
    .peer_ack  (sample_rack)
  );

  for (genvar macro = 0; macro < 4; macro++) begin : g_sample_ram
    sram_2clk_64x64 u_sram (
      .wclk  (fb_clk),
      .we    (sample_mem_we),
      .waddr (sample_mem_waddr),
      .wdata (sample_mem_wdata[64*macro +: 64]),
      .rclk  (core_clk),
      .re    (sample_mem_re),
      .raddr (sample_mem_raddr),
      .rdata (sample_mem_rdata[64*macro +: 64])
    );
  end

  sample_fifo_read u_sample_fifo_read (
    .clk         (core_clk),
    .rst         (core_rst_sync),
    .entry_valid (entry_valid),
    .entry_data  (entry_rdata),
    .entry_pop   (entry_pop),
    .held        (entry_rheld),
    .busy        (entry_rbusy),
    .mem_re      (sample_mem_re),
    .mem_raddr   (sample_mem_raddr),
    .mem_rdata   (sample_mem_rdata),
    .rptr_gray   (sample_rptr_gray),
    .wptr_gray   (sample_wptr_gray),
    .req         (sample_rreq),
    .ack         (sample_rack),
    .peer_req    (sample_wreq),
    .peer_ack    (sample_wack)
  );

  // DOMAIN RESETS
  // A domain stays in reset until every handshake that its own reset started
  // has completed. The FIFO halves themselves take the bare synchronizer
  // output, or the handshake could never finish, and each registers it once.
  logic core_rst;
  logic fb_rst;
  logic ring_rst;

  reset_tree #(.HOLD(32)) u_core_reset_tree (
    .clk    (core_clk),
    .rst_in (core_rst_sync || settings_wbusy || desc_rbusy || request_rbusy || response_wbusy || entry_rbusy),
    .rst    (core_rst)
  );

  reset_tree #(.HOLD(8)) u_fb_reset_tree (
    .clk    (fb_clk),
    .rst_in (fb_rst_sync || settings_rbusy || desc_wbusy || entry_wbusy),
    .rst    (fb_rst)
  );

  // The ring node's pipeline is two registers deep, and the synchronizer and
  // handshake already hold it for more than that, so its reset needs no
  // stretching. A registered stretch would also push the first accepted
  // header past the 8th clk_ring edge.
  assign ring_rst = ring_rst_sync || request_wbusy || response_rbusy;

  // CLOCK GATES
  logic channel_clk;
  logic fft_clk;
  logic corr_clk;
  logic loop_clk;
  logic window_active;
  logic channel_busy;
  logic fft_busy;
  logic corr_avail;
  logic corr_done;
  logic post_valid;
  logic loop_busy;

  clock_gate u_channel_clock_gate (
    .clk         (core_clk),
    .enable      (window_active || channel_busy || core_rst),
    .test_enable (scan_en),
    .gclk        (channel_clk)
  );

  clock_gate u_fft_clock_gate (
    .clk         (core_clk),
    .enable      (fft_busy || core_rst),
    .test_enable (scan_en),
    .gclk        (fft_clk)
  );

  // The correlator's done pulse lowers corr_avail at once, so the pulse
  // itself keeps the clock for the edge that clears it.
  clock_gate u_corr_clock_gate (
    .clk         (core_clk),
    .enable      (corr_avail || corr_done || post_valid || core_rst),
    .test_enable (scan_en),
    .gclk        (corr_clk)
  );

  clock_gate u_loop_clock_gate (
    .clk         (core_clk),
    .enable      (post_valid || loop_busy || core_rst),
    .test_enable (scan_en),
    .gclk        (loop_clk)
  );

  // INGEST
  ingest u_ingest (
    .clk         (fb_clk),
    .rst         (fb_rst),
    .fb_data     (fb_data),
    .fb_valid    (fb_valid),
    .fb_frame    (fb_frame),
    .fb_ant_sel  (fb_ant_sel),
    .set_valid   (settings_rvalid),
    .set_data    (settings_rdata),
    .set_pop     (settings_pop),
    .set_held    (settings_rheld),
    .desc_push   (desc_push),
    .desc_data   (desc_wdata),
    .desc_ready  (desc_wready),
    .desc_held   (desc_wheld),
    .entry_push  (entry_push),
    .entry_data  (entry_wdata),
    .entry_ready (entry_wready),
    .entry_held  (entry_wheld)
  );

  // REGISTER FILE AND SETTINGS
  logic             cfg_enable;
  logic [9:0]       cfg_cell_id;
  logic [10:0]      cfg_nco_offset;
  logic [7:0]       cfg_ssb_mask;
  logic [7:0][18:0] cfg_ssb_pos;
  logic [15:0]      cfg_gain_mult;
  logic [2:0]       cfg_loop_shift;
  logic [7:0][20:0] cfg_target;
  logic [7:0][7:0]  cfg_boost;
  logic             boost_we;
  logic [2:0]       boost_idx;
  logic [7:0]       boost_wdata;
  logic             ev_burst_lost_reader;
  logic             ev_burst_lost_channel;
  logic             ev_bad_window;
  logic             ev_posted;

  settings_tx u_settings_tx (
    .clk          (core_clk),
    .rst          (core_rst),
    .cfg_enable   (cfg_enable),
    .cfg_ssb_mask (cfg_ssb_mask),
    .cfg_ssb_pos  (cfg_ssb_pos),
    .push         (settings_push),
    .wdata        (settings_wdata),
    .wready       (settings_wready),
    .released     (settings_released)
  );

  logic [2:0]        result_req;
  logic [2:0]        result_lock;
  logic [2:0]        result_we;
  logic [2:0][7:0]   result_addr;
  logic [2:0][255:0] result_wdata;
  logic [2:0]        result_gnt;
  logic [2:0]        result_rvalid;
  logic [255:0]      result_rdata;
  logic [1:0]        weight_req;
  logic [1:0]        weight_lock;
  logic [1:0]        weight_we;
  logic [1:0][7:0]   weight_addr;
  logic [1:0][63:0]  weight_wdata;
  logic [1:0]        weight_gnt;
  logic [1:0]        weight_rvalid;
  logic [63:0]       weight_rdata;

  reg_file u_reg_file (
    .clk            (core_clk),
    .rst            (core_rst),
    .req_pop        (request_pop),
    .req_rvalid     (request_rvalid),
    .req_rdata      (request_rdata),
    .rsp_push       (response_push),
    .rsp_wdata      (response_wdata),
    .rsp_wready     (response_wready),
    .result_req     (result_req[2]),
    .result_addr    (result_addr[2]),
    .result_gnt     (result_gnt[2]),
    .result_rvalid  (result_rvalid[2]),
    .result_rdata   (result_rdata),
    .weight_req     (weight_req[1]),
    .weight_lock    (weight_lock[1]),
    .weight_we      (weight_we[1]),
    .weight_addr    (weight_addr[1]),
    .weight_wdata   (weight_wdata[1]),
    .weight_gnt     (weight_gnt[1]),
    .weight_rvalid  (weight_rvalid[1]),
    .weight_rdata   (weight_rdata),
    .cfg_enable     (cfg_enable),
    .cfg_cell_id    (cfg_cell_id),
    .cfg_nco_offset (cfg_nco_offset),
    .cfg_ssb_mask   (cfg_ssb_mask),
    .cfg_ssb_pos    (cfg_ssb_pos),
    .cfg_gain_mult  (cfg_gain_mult),
    .cfg_loop_shift (cfg_loop_shift),
    .cfg_target     (cfg_target),
    .cfg_boost      (cfg_boost),
    .boost_we       (boost_we),
    .boost_idx      (boost_idx),
    .boost_wdata    (boost_wdata),
    .ev_burst_lost  (ev_burst_lost_reader || ev_burst_lost_channel),
    .ev_bad_window  (ev_bad_window),
    .ev_posted      (ev_posted)
  );

  // RING NODE
  logic [7:0] node_out_data;
  logic       node_out_valid;

  ring_node u_ring_node (
    .clk            (ring_clk),
    .rst            (ring_rst),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (node_out_data),
    .ring_out_valid (node_out_valid),
    .req_push       (request_push),
    .req_wdata      (request_wdata),
    .req_wready     (request_wready),
    .rsp_pop        (response_pop),
    .rsp_rvalid     (response_rvalid),
    .rsp_rdata      (response_rdata)
  );

  // READER
  logic         smp_valid;
  logic         smp_ready;
  logic [3:0]   smp_stream;
  logic [15:0]  smp_i;
  logic [15:0]  smp_q;
  logic         smp_first;
  logic         smp_last;
  logic         win_open;
  logic [2:0]   win_ssb;
  logic [1:0]   win_ant_sel;
  logic [3:0]   win_seq;
  logic         win_close;
  logic         win_good;
  logic         win_abort;

  reader u_reader (
    .clk           (core_clk),
    .rst           (core_rst),
    .desc_valid    (desc_rvalid),
    .desc_data     (desc_rdata),
    .desc_pop      (desc_pop),
    .desc_held     (desc_rheld),
    .entry_valid   (entry_valid),
    .entry_data    (entry_rdata),
    .entry_pop     (entry_pop),
    .entry_held    (entry_rheld),
    .smp_valid     (smp_valid),
    .smp_ready     (smp_ready),
    .smp_stream    (smp_stream),
    .smp_i         (smp_i),
    .smp_q         (smp_q),
    .smp_first     (smp_first),
    .smp_last      (smp_last),
    .win_open      (win_open),
    .win_ssb       (win_ssb),
    .win_ant_sel   (win_ant_sel),
    .win_seq       (win_seq),
    .win_close     (win_close),
    .win_good      (win_good),
    .win_abort     (win_abort),
    .window_active (window_active),
    .ev_bad_window (ev_bad_window),
    .ev_burst_lost (ev_burst_lost_reader)
  );

  // CHANNELIZER
  logic         fill_req;
  logic [1:0]   fill_symbol;
  logic [2:0]   fill_ssb;
  logic [1:0]   fill_ant_sel;
  logic [3:0]   fill_seq;
  logic         fill_grant;
  logic         fill_busy;
  logic         fill_we;
  logic [1:0]   fill_sram;
  logic [7:0]   fill_addr;
  logic [127:0] fill_wdata;
  logic         fill_done;
  logic         fill_good;
  logic         fill_drop;

  channelizer u_channelizer (
    .clk            (channel_clk),
    .rst            (core_rst),
    .smp_valid      (smp_valid),
    .smp_ready      (smp_ready),
    .smp_stream     (smp_stream),
    .smp_i          (smp_i),
    .smp_q          (smp_q),
    .smp_first      (smp_first),
    .smp_last       (smp_last),
    .win_open       (win_open),
    .win_ssb        (win_ssb),
    .win_ant_sel    (win_ant_sel),
    .win_seq        (win_seq),
    .win_close      (win_close),
    .win_good       (win_good),
    .win_abort      (win_abort),
    .cfg_nco_offset (cfg_nco_offset),
    .fill_req       (fill_req),
    .fill_symbol    (fill_symbol),
    .fill_ssb       (fill_ssb),
    .fill_ant_sel   (fill_ant_sel),
    .fill_seq       (fill_seq),
    .fill_grant     (fill_grant),
    .fill_busy      (fill_busy),
    .fill_we        (fill_we),
    .fill_sram      (fill_sram),
    .fill_addr      (fill_addr),
    .fill_wdata     (fill_wdata),
    .fill_done      (fill_done),
    .fill_good      (fill_good),
    .fill_drop      (fill_drop),
    .ev_burst_lost  (ev_burst_lost_channel),
    .busy           (channel_busy)
  );

  // SYMBOL BANK AND FFT
  logic         corr_bank;
  logic [1:0]   corr_symbol;
  logic [2:0]   corr_ssb;
  logic [1:0]   corr_ant_sel;
  logic [3:0]   corr_seq;
  logic         corr_good;
  logic         corr_re;
  logic [7:0]   corr_addr;
  logic [511:0] corr_rdata;

  symbol_bank u_symbol_bank (
    .clk          (core_clk),
    .clk_fft      (fft_clk),
    .rst          (core_rst),
    .fft_busy     (fft_busy),
    .fill_req     (fill_req),
    .fill_symbol  (fill_symbol),
    .fill_ssb     (fill_ssb),
    .fill_ant_sel (fill_ant_sel),
    .fill_seq     (fill_seq),
    .fill_grant   (fill_grant),
    .fill_busy    (fill_busy),
    .fill_we      (fill_we),
    .fill_sram    (fill_sram),
    .fill_addr    (fill_addr),
    .fill_wdata   (fill_wdata),
    .fill_done    (fill_done),
    .fill_good    (fill_good),
    .fill_drop    (fill_drop),
    .corr_avail   (corr_avail),
    .corr_bank    (corr_bank),
    .corr_symbol  (corr_symbol),
    .corr_ssb     (corr_ssb),
    .corr_ant_sel (corr_ant_sel),
    .corr_seq     (corr_seq),
    .corr_good    (corr_good),
    .corr_re      (corr_re),
    .corr_addr    (corr_addr),
    .corr_rdata   (corr_rdata),
    .corr_done    (corr_done)
  );

  // CORRELATOR AND RESULT SRAM
  logic       post_ready;
  logic [2:0] post_ssb;
  logic [1:0] post_ant_sel;
  logic [3:0] post_seq;

  correlator u_correlator (
    .clk           (corr_clk),
    .rst           (core_rst),
    .cfg_cell_id   (cfg_cell_id),
    .corr_avail    (corr_avail),
    .corr_symbol   (corr_symbol),
    .corr_ssb      (corr_ssb),
    .corr_ant_sel  (corr_ant_sel),
    .corr_seq      (corr_seq),
    .corr_good     (corr_good),
    .corr_re       (corr_re),
    .corr_addr     (corr_addr),
    .corr_rdata    (corr_rdata),
    .corr_done     (corr_done),
    .result_req    (result_req[0]),
    .result_lock   (result_lock[0]),
    .result_we     (result_we[0]),
    .result_addr   (result_addr[0]),
    .result_wdata  (result_wdata[0]),
    .result_gnt    (result_gnt[0]),
    .result_rvalid (result_rvalid[0]),
    .result_rdata  (result_rdata),
    .post_valid    (post_valid),
    .post_ssb      (post_ssb),
    .post_ant_sel  (post_ant_sel),
    .post_seq      (post_seq),
    .post_ready    (post_ready),
    .posted        (ev_posted)
  );

  // The loop unit and the register file only read the result SRAM.
  assign result_lock[2:1] = 2'b00;
  assign result_we[2:1] = 2'b00;
  assign result_wdata[1] = '0;
  assign result_wdata[2] = '0;

  result_arbiter u_result_arbiter (
    .clk    (core_clk),
    .rst    (core_rst),
    .req    (result_req),
    .lock   (result_lock),
    .we     (result_we),
    .addr   (result_addr),
    .wdata  (result_wdata),
    .gnt    (result_gnt),
    .rvalid (result_rvalid),
    .rdata  (result_rdata)
  );

  // LOOP UNIT AND WEIGHT SRAM
  logic        update_valid;
  logic [63:0] update_data;
  logic        update_ready;

  loop_unit u_loop_unit (
    .clk            (loop_clk),
    .rst            (core_rst),
    .post_valid     (post_valid),
    .post_ready     (post_ready),
    .post_ssb       (post_ssb),
    .post_ant_sel   (post_ant_sel),
    .post_seq       (post_seq),
    .cfg_gain_mult  (cfg_gain_mult),
    .cfg_loop_shift (cfg_loop_shift),
    .cfg_target     (cfg_target),
    .cfg_boost      (cfg_boost),
    .boost_we       (boost_we),
    .boost_idx      (boost_idx),
    .boost_wdata    (boost_wdata),
    .result_req     (result_req[1]),
    .result_addr    (result_addr[1]),
    .result_gnt     (result_gnt[1]),
    .result_rvalid  (result_rvalid[1]),
    .result_rdata   (result_rdata),
    .weight_req     (weight_req[0]),
    .weight_lock    (weight_lock[0]),
    .weight_we      (weight_we[0]),
    .weight_addr    (weight_addr[0]),
    .weight_wdata   (weight_wdata[0]),
    .weight_gnt     (weight_gnt[0]),
    .weight_rvalid  (weight_rvalid[0]),
    .weight_rdata   (weight_rdata),
    .update_valid   (update_valid),
    .update_data    (update_data),
    .update_ready   (update_ready),
    .busy           (loop_busy)
  );

  weight_arbiter u_weight_arbiter (
    .clk    (core_clk),
    .rst    (core_rst),
    .req    (weight_req),
    .lock   (weight_lock),
    .we     (weight_we),
    .addr   (weight_addr),
    .wdata  (weight_wdata),
    .gnt    (weight_gnt),
    .rvalid (weight_rvalid),
    .rdata  (weight_rdata)
  );

  logic [63:0] port_data;
  logic        port_valid;

  wu_port u_wu_port (
    .clk          (core_clk),
    .rst          (core_rst),
    .update_valid (update_valid),
    .update_data  (update_data),
    .update_ready (update_ready),
    .wu_valid     (port_valid),
    .wu_data      (port_data),
    .wu_ready     (wu_ready)
  );

  // OUTPUT CLAMPS
  // The port registers clear an edge or more after their reset pin falls, and
  // hold random values at power-up. The synchronizer's output is asserted
  // with the pin itself and holds the outputs low from the fall. The clamp
  // opens on the release edge, and the registers are cleared on that edge or
  // earlier.
  assign wu_valid = port_valid & ~core_rst_sync;
  assign wu_data = port_data & {64{~core_rst_sync}};
  assign ring_out_valid = node_out_valid & ~ring_rst_sync;
  assign ring_out_data = node_out_data & {8{~ring_rst_sync}};

  // ANTENNA BUS
  dl_pipe u_dl_pipe (
    .clk         (dl_clk),
    .dl_in_data  (dl_in_data),
    .dl_out_data (dl_out_data)
  );

  // SCAN
  // The chains are stitched after placement and drive scan_out from then on.
  assign scan_out = '0;

endmodule
