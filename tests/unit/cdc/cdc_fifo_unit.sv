// Crossing FIFO with the reset synchronizer of each side, wired as in the top level.
module cdc_fifo_unit (
  input  logic        wclk,
  input  logic        wrst_n,
  input  logic        push,
  input  logic [31:0] wdata,
  output logic        wready,
  output logic        wside_busy,
  output logic        wside_held,
  output logic        released_w,
  input  logic        rclk,
  input  logic        rrst_n,
  input  logic        pop,
  output logic        rvalid,
  output logic [31:0] rdata,
  output logic        rside_busy,
  output logic        rside_held
);

  logic wrst;
  logic rrst;

  rst_sync u_wrst_sync (
    .clk         (wclk),
    .rst_n_async (wrst_n),
    .scan_mode   (1'b0),
    .rst         (wrst)
  );

  rst_sync u_rrst_sync (
    .clk         (rclk),
    .rst_n_async (rrst_n),
    .scan_mode   (1'b0),
    .rst         (rrst)
  );

  cdc_fifo #(
    .WIDTH (32)
  ) u_fifo (
    .wclk       (wclk),
    .wrst       (wrst),
    .push       (push),
    .wdata      (wdata),
    .wready     (wready),
    .wside_busy (wside_busy),
    .wside_held (wside_held),
    .released_w (released_w),
    .rclk       (rclk),
    .rrst       (rrst),
    .pop        (pop),
    .rvalid     (rvalid),
    .rdata      (rdata),
    .rside_busy (rside_busy),
    .rside_held (rside_held)
  );

endmodule
