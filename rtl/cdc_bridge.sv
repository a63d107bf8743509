// Register access bridge from HCLK to CLK

module cdc_bridge (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        start,
  input  logic        cancel,
  input  logic [9:0]  start_addr,
  input  logic        start_write,
  input  logic [31:0] start_wdata,
  output logic        idle,
  output logic        ack,
  output logic        clk_alive,
  output logic        reply_error,
  output logic [31:0] reply_rdata,

  input  logic        clk,
  input  logic        rst_n,
  output logic        reg_req,
  output logic        reg_write,
  output logic [9:0]  reg_addr,
  output logic [31:0] reg_wdata,
  input  logic        reg_done,
  input  logic        reg_error,
  input  logic [31:0] reg_rdata
);

  logic request;
  logic ack_sync;
  logic [9:0] held_addr;
  logic held_write;
  logic [31:0] held_wdata;

  logic request_sync;
  logic armed;
  logic busy;
  logic done;
  logic accept;
  logic echo;
  logic echo_sync;

  // hold the request
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      request <= 1'b0;
    end else if (start) begin
      request <= 1'b1;
    end else if (cancel || ack) begin
      request <= 1'b0;
    end
  end

  // The held flops have no reset, so an access that the CLK side is still
  // serving when hresetn asserts keeps its address and data.
  always_ff @(posedge hclk) begin
    if (start) begin
      held_addr <= start_addr;
      held_write <= start_write;
      held_wdata <= start_wdata;
    end
  end

  // Reset to busy, so after hresetn nothing is loaded until the CLK side is idle.
  sync_2ff #(
    .RESET_VALUE (1'b1)
  ) u_ack_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (done),
    .q     (ack_sync)
  );

  sync_2ff #(
    .RESET_VALUE (1'b1)
  ) u_alive_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (armed),
    .q     (clk_alive)
  );

  // Echo the CLK state one cycle late, after any request raised on the old
  // state has been cancelled.
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      echo <= 1'b1;
    end else begin
      echo <= clk_alive;
    end
  end

  assign idle = !request && !ack_sync;
  assign ack = request && ack_sync;

  // Reset to high, so that the CLK side arms only on a request seen low.
  sync_2ff #(
    .RESET_VALUE (1'b1)
  ) u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request),
    .q     (request_sync)
  );

  sync_2ff #(
    .RESET_VALUE (1'b1)
  ) u_echo_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (echo),
    .q     (echo_sync)
  );

  // After a CLK reset, serve nothing until the HCLK side has seen the reset
  // and no request is left from before it. An access that the HCLK side ends
  // with ERROR therefore never takes effect later.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed <= 1'b0;
    end else if (!echo_sync && !request_sync) begin
      armed <= 1'b1;
    end
  end

  assign accept = request_sync && armed && !busy && !done;

  // capture the held access
  always_ff @(posedge clk) begin
    if (accept) begin
      reg_addr <= held_addr;
      reg_write <= held_write;
      reg_wdata <= held_wdata;
    end
  end

  // Acknowledge only a request that is still up. One that hresetn took away
  // gets no acknowledge, which the HCLK side could take for its next request's.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_req <= 1'b0;
      busy <= 1'b0;
      done <= 1'b0;
    end else begin
      reg_req <= accept;
      if (accept) begin
        busy <= 1'b1;
      end else if (busy && reg_done) begin
        busy <= 1'b0;
        done <= request_sync;
      end else if (!request_sync) begin
        done <= 1'b0;
      end
    end
  end

  // hold the reply for the HCLK side
  always_ff @(posedge clk) begin
    if (busy && reg_done) begin
      reply_error <= reg_error;
      reply_rdata <= reg_rdata;
    end
  end

endmodule
