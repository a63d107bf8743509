// AHB-Lite register slave

module ahb_slave (
  input  logic        hclk,
  input  logic        hresetn,

  input  logic        ahb_sel,
  input  logic [11:0] ahb_addr,
  input  logic [1:0]  ahb_trans,
  input  logic        ahb_write,
  input  logic [2:0]  ahb_size,
  input  logic [31:0] ahb_wdata,
  input  logic        ahb_ready,
  output logic        ahb_readyout,
  output logic        ahb_resp,
  output logic [31:0] ahb_rdata,

  output logic        bridge_start,
  output logic        bridge_cancel,
  output logic [9:0]  bridge_addr,
  output logic        bridge_write,
  output logic [31:0] bridge_wdata,
  input  logic        bridge_idle,
  input  logic        bridge_ack,
  input  logic        bridge_error,
  input  logic [31:0] bridge_rdata,
  input  logic        clk_alive
);

  typedef enum logic [2:0] {
    IDLE,
    QUEUE,
    BUSY,
    REPLY,
    FAULT
  } state_t;

  state_t state;
  logic [9:0] pending_addr;
  logic pending_write;
  logic reply_error;
  logic transfer;
  logic mapped;
  logic reject;

  // decode the address phase
  assign transfer = ahb_sel & ahb_trans[1] & ahb_ready;

  always_comb begin
    case (ahb_addr[11:2])
      10'h000,
      10'h001,
      10'h002,
      10'h003,
      10'h004,
      10'h005,
      10'h006,
      10'h007,
      10'h008,
      10'h009,
      10'h00A,
      10'h00B,
      10'h010,
      10'h011,
      10'h012,
      10'h013,
      10'h014,
      10'h015,
      10'h016,
      10'h018,
      10'h019,
      10'h01A,
      10'h01B,
      10'h01C,
      10'h01D,
      10'h01E,
      10'h020,
      10'h021,
      10'h022,
      10'h023,
      10'h024,
      10'h028,
      10'h029,
      10'h02A,
      10'h03C,
      10'h03D: mapped = 1'b1;
      default: mapped = 1'b0;
    endcase
  end

  assign reject = ahb_size != 3'b010 || ahb_addr[1:0] != 2'b00 || !mapped || !clk_alive;

  // drive the bridge
  assign bridge_start = state == QUEUE && clk_alive && bridge_idle;
  assign bridge_cancel = state == BUSY && !bridge_ack && !clk_alive;
  assign bridge_addr = pending_addr;
  assign bridge_write = pending_write;
  assign bridge_wdata = ahb_wdata;

  // step the transfer
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      state <= IDLE;
      ahb_readyout <= 1'b1;
      ahb_resp <= 1'b0;
      pending_addr <= '0;
      pending_write <= 1'b0;
      reply_error <= 1'b0;
      ahb_rdata <= '0;
    end else if (ahb_readyout) begin
      if (transfer && reject) begin
        state <= FAULT;
        ahb_readyout <= 1'b0;
        ahb_resp <= 1'b1;
      end else if (transfer) begin
        state <= QUEUE;
        ahb_readyout <= 1'b0;
        ahb_resp <= 1'b0;
        pending_addr <= ahb_addr[11:2];
        pending_write <= ahb_write;
      end else begin
        state <= IDLE;
        ahb_resp <= 1'b0;
      end
    end else begin
      case (state)
        QUEUE: begin
          if (!clk_alive) begin
            state <= FAULT;
            ahb_resp <= 1'b1;
          end else if (bridge_idle) begin
            state <= BUSY;
          end
        end
        BUSY: begin
          if (bridge_ack) begin
            state <= REPLY;
            reply_error <= bridge_error;
            ahb_rdata <= bridge_rdata;
          end else if (!clk_alive) begin
            state <= FAULT;
            ahb_resp <= 1'b1;
          end
        end
        REPLY: begin
          if (reply_error) begin
            state <= FAULT;
            ahb_resp <= 1'b1;
          end else begin
            state <= IDLE;
            ahb_readyout <= 1'b1;
          end
        end
        default: begin
          state <= IDLE;
          ahb_readyout <= 1'b1;
        end
      endcase
    end
  end

endmodule
