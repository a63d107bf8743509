// AHB-Lite master and bus
`timescale 1ns/1ps

module ahb_master
  import etching_acd_tb_pkg::*;
(
  input  logic        hclk,
  output logic        hresetn,
  output logic        ahb_sel,
  output logic [11:0] ahb_addr,
  output logic [1:0]  ahb_trans,
  output logic        ahb_write,
  output logic [2:0]  ahb_size,
  output logic [2:0]  ahb_burst,
  output logic [3:0]  ahb_prot,
  output logic [31:0] ahb_wdata,
  output logic        ahb_ready,
  input  logic        ahb_readyout,
  input  logic        ahb_resp,
  input  logic [31:0] ahb_rdata
);

  localparam int SLOTS = 4096;
  localparam int HANG_CYCLES = 2000;

  localparam logic [1:0] TARGET_NONE  = 2'd0;
  localparam logic [1:0] TARGET_DUT   = 2'd1;
  localparam logic [1:0] TARGET_OTHER = 2'd2;

  // transfer slots
  logic [11:0] op_addr   [SLOTS];
  logic        op_write  [SLOTS];
  logic [2:0]  op_size   [SLOTS];
  logic [1:0]  op_trans  [SLOTS];
  logic [31:0] op_wdata  [SLOTS];
  logic        op_other  [SLOTS];
  int          op_stall  [SLOTS];
  int          op_idle   [SLOTS];
  bit          op_done   [SLOTS];
  int          op_resp   [SLOTS];
  logic [31:0] op_rdata  [SLOTS];
  int          op_waits  [SLOTS];
  time         op_start  [SLOTS];
  time         op_end    [SLOTS];
  time         op_error  [SLOTS];
  bit          op_follows [SLOTS];
  realtime     op_taken  [SLOTS];

  int pending [$];
  int next_slot = 0;

  // bus state
  int         address_slot = -1;
  int         data_slot = -1;
  logic [1:0] data_target = TARGET_NONE;
  int         other_left = 0;
  bit         error_first = 0;
  int         data_cycles = 0;
  int         idle_count = 0;
  bit         release_request = 0;
  bit         release_with_transfer = 0;
  int unsigned transfers_done = 0;
  bit          timing_check = 0;

  // data-phase slave drives the bus ready
  always_comb begin
    case (data_target)
      TARGET_DUT:   ahb_ready = ahb_readyout;
      TARGET_OTHER: ahb_ready = (other_left == 0);
      default:      ahb_ready = 1'b1;
    endcase
  end

  // high until the power-on reset asserts it
  initial begin
    hresetn = 1'b1;
    ahb_sel = 1'b0;
    ahb_addr = '0;
    ahb_trans = 2'b00;
    ahb_write = 1'b0;
    ahb_size = 3'd2;
    ahb_burst = 3'd0;
    ahb_prot = 4'b0011;
    ahb_wdata = '0;
  end

  // Check the wait states specified for the bench's clock periods. An access
  // whose address phase fell in the last cycle of an OKAY from the bridge may
  // take one more, depending on the phase of the clocks.
  function automatic void check_timing(input int slot, input int resp);
    bit window;
    int expected;
    window = op_addr[slot] == REG_MEM_DATA;
    if (resp == RESP_ERROR && (!window || op_waits[slot] == WAITS_ERROR))
      expected = WAITS_ERROR;
    else if (resp == RESP_ERROR)
      expected = WAITS_WINDOW_ERROR;
    else
      expected = window ? WAITS_WINDOW : WAITS_REGISTER;
    if (op_waits[slot] != expected
        && !(op_follows[slot] && expected != WAITS_ERROR && op_waits[slot] == expected + 1))
      fail($sformatf("%s at 0x%03h %s took %0d wait states, expected %0d%s",
                     resp == RESP_ERROR ? "ERROR" : "access", op_addr[slot],
                     op_follows[slot] ? "following at once" : "alone", op_waits[slot], expected,
                     op_follows[slot] && expected != WAITS_ERROR ? " or one more" : ""));
  endfunction

  function automatic void finish_slot(input int slot, input int resp, input logic [31:0] rdata);
    if (timing_check && resp != RESP_ABORTED && !op_other[slot] && op_trans[slot][1])
      check_timing(slot, resp);
    op_resp[slot] = resp;
    op_rdata[slot] = rdata;
    op_done[slot] = 1'b1;
    op_end[slot] = $time;
    transfers_done++;
  endfunction

  task automatic drive_idle();
    ahb_sel <= 1'($urandom());
    ahb_trans <= 2'b00;
    ahb_write <= 1'b0;
    ahb_addr <= 12'(($urandom() & 32'hFFF));
    ahb_size <= 3'd2;
  endtask

  task automatic drive_address(input int slot);
    ahb_sel <= !op_other[slot];
    ahb_addr <= op_addr[slot];
    ahb_trans <= op_trans[slot];
    ahb_write <= op_write[slot];
    ahb_size <= op_size[slot];
    ahb_burst <= 3'(($urandom() % 2));
    ahb_prot <= 4'($urandom());
    op_start[slot] = $time;
  endtask

  // bus engine
  always @(posedge hclk) begin
    logic [1:0] target;
    int         left;
    bit         bus_ready;
    bit         ended_okay;

    target = data_target;
    left = other_left;
    bus_ready = ahb_ready;
    ended_okay = 0;

    if (!hresetn) begin
      // abandon whatever the reset cut off
      if (data_slot >= 0)
        finish_slot(data_slot, RESP_ABORTED, 32'h0);
      if (address_slot >= 0)
        finish_slot(address_slot, RESP_ABORTED, 32'h0);
      data_slot = -1;
      address_slot = -1;
      target = TARGET_NONE;
      left = 0;
      error_first = 0;
      drive_idle();
      if (release_request) begin
        hresetn <= 1'b1;
        release_request = 0;
        if (release_with_transfer && pending.size() > 0) begin
          address_slot = pending.pop_front();
          drive_address(address_slot);
          idle_count = 0;
        end
        release_with_transfer = 0;
      end
    end else begin
      // data phase
      if (target == TARGET_DUT) begin
        data_cycles++;
        if (!ahb_readyout) begin
          op_waits[data_slot]++;
          if (ahb_resp) begin
            if (error_first)
              fail($sformatf("AHB ERROR first cycle longer than one cycle at 0x%03h", op_addr[data_slot]));
            error_first = 1;
            op_error[data_slot] = $time;
          end else if (error_first) begin
            fail($sformatf("AHB ERROR response broken off at 0x%03h", op_addr[data_slot]));
            error_first = 0;
          end
          if (data_cycles > HANG_CYCLES) begin
            fail($sformatf("AHB transfer at 0x%03h hangs", op_addr[data_slot]));
            finish_slot(data_slot, RESP_ABORTED, 32'h0);
            data_slot = -1;
            target = TARGET_NONE;
            bus_ready = 1'b1;
          end
        end else begin
          if (ahb_resp && !error_first)
            fail($sformatf("AHB ERROR response of one cycle at 0x%03h", op_addr[data_slot]));
          if (!ahb_resp && error_first)
            fail($sformatf("AHB ERROR first cycle followed by OKAY at 0x%03h", op_addr[data_slot]));
          if ($isunknown({ahb_resp, ahb_readyout}))
            fail("AHB response is unknown");
          finish_slot(data_slot, ahb_resp ? RESP_ERROR : RESP_OKAY, ahb_rdata);
          ended_okay = !ahb_resp;
          data_slot = -1;
          target = TARGET_NONE;
          error_first = 0;
        end
      end else if (target == TARGET_OTHER) begin
        if (left == 0) begin
          finish_slot(data_slot, RESP_OKAY, 32'h0);
          data_slot = -1;
          target = TARGET_NONE;
        end else begin
          left--;
        end
      end else if (ahb_readyout !== 1'b1) begin
        fail("ahb_readyout low with no transfer in its data phase");
      end

      // address phase
      if (bus_ready) begin
        if (address_slot >= 0) begin
          data_slot = address_slot;
          address_slot = -1;
          data_cycles = 0;
          error_first = 0;
          op_follows[data_slot] = ended_okay;
          op_taken[data_slot] = $realtime;
          ahb_wdata <= op_wdata[data_slot];
          if (!op_trans[data_slot][1]) begin
            finish_slot(data_slot, RESP_OKAY, 32'h0);
            data_slot = -1;
            target = TARGET_NONE;
          end else if (op_other[data_slot]) begin
            target = TARGET_OTHER;
            left = op_stall[data_slot];
          end else begin
            target = TARGET_DUT;
          end
        end else begin
          ahb_wdata <= $urandom();
        end
        if (pending.size() > 0 && idle_count >= op_idle[pending[0]]) begin
          address_slot = pending.pop_front();
          drive_address(address_slot);
          idle_count = 0;
        end else begin
          drive_idle();
          idle_count++;
        end
      end
    end

    data_target <= target;
    other_left <= left;
  end

  // queue a transfer and return its slot
  task automatic issue(input logic [11:0] addr, input bit write, input logic [31:0] wdata,
                       output int slot, input logic [2:0] size = 3'd2, input int idle = 0,
                       input bit other = 0, input int stall = 0, input logic [1:0] trans = 2'b10);
    slot = next_slot;
    next_slot = (next_slot + 1) % SLOTS;
    op_addr[slot] = addr;
    op_write[slot] = write;
    op_size[slot] = size;
    op_trans[slot] = trans;
    op_wdata[slot] = wdata;
    op_other[slot] = other;
    op_stall[slot] = stall;
    op_idle[slot] = idle;
    op_done[slot] = 1'b0;
    op_resp[slot] = -1;
    op_rdata[slot] = '0;
    op_waits[slot] = 0;
    op_error[slot] = 0;
    op_follows[slot] = 0;
    pending.push_back(slot);
  endtask

  task automatic wait_slot(input int slot);
    while (!op_done[slot])
      @(posedge hclk);
  endtask

  task automatic write(input logic [11:0] addr, input logic [31:0] data, output int resp);
    int slot;
    issue(addr, 1'b1, data, slot);
    wait_slot(slot);
    resp = op_resp[slot];
  endtask

  task automatic read(input logic [11:0] addr, output logic [31:0] data, output int resp);
    int slot;
    issue(addr, 1'b0, 32'h0, slot);
    wait_slot(slot);
    resp = op_resp[slot];
    data = op_rdata[slot];
  endtask

  // write that must answer OKAY
  task automatic write_ok(input logic [11:0] addr, input logic [31:0] data);
    int resp;
    write(addr, data, resp);
    if (resp != RESP_OKAY)
      fail($sformatf("write 0x%08h to 0x%03h answered %0d, expected OKAY", data, addr, resp));
  endtask

  // read that must answer OKAY
  task automatic read_ok(input logic [11:0] addr, output logic [31:0] data);
    int resp;
    read(addr, data, resp);
    if (resp != RESP_OKAY)
      fail($sformatf("read of 0x%03h answered %0d, expected OKAY", addr, resp));
    else if ($isunknown(data))
      fail($sformatf("read of 0x%03h returned unknown bits %h", addr, data));
  endtask

  task automatic expect_read(input logic [11:0] addr, input logic [31:0] expected,
                             input logic [31:0] mask = 32'hFFFF_FFFF);
    logic [31:0] data;
    read_ok(addr, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("read of 0x%03h gave 0x%08h, expected 0x%08h (mask 0x%08h)",
                     addr, data, expected, mask));
  endtask

  // wait until every queued transfer has finished
  task automatic drain();
    while (pending.size() > 0 || address_slot >= 0 || data_slot >= 0)
      @(posedge hclk);
  endtask

  // assert hresetn at once, as a reset controller may
  task automatic reset_assert();
    hresetn = 1'b0;
  endtask

  // release hresetn on an hclk edge, optionally with the next queued transfer in the same edge
  task automatic reset_release(input bit with_transfer = 0);
    release_with_transfer = with_transfer;
    release_request = 1;
    while (!hresetn)
      @(posedge hclk);
  endtask

endmodule
