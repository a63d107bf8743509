// Etching-ACD testbench definitions
`timescale 1ns/1ps

package etching_acd_tb_pkg;

  // register offsets
  localparam logic [11:0] REG_ID           = 12'h000;
  localparam logic [11:0] REG_CTRL         = 12'h004;
  localparam logic [11:0] REG_REPLAY_CMD   = 12'h008;
  localparam logic [11:0] REG_REPLAY_ADDR  = 12'h00C;
  localparam logic [11:0] REG_REPLAY_LEN   = 12'h010;
  localparam logic [11:0] REG_REPLAY_WORDS = 12'h014;
  localparam logic [11:0] REG_STATUS       = 12'h018;
  localparam logic [11:0] REG_MISR         = 12'h01C;
  localparam logic [11:0] REG_DROP_COUNT   = 12'h020;
  localparam logic [11:0] REG_EXTRA_COUNT  = 12'h024;
  localparam logic [11:0] REG_WRITE_PTR    = 12'h028;
  localparam logic [11:0] REG_NEIGHBOR_DROP = 12'h02C;
  localparam logic [11:0] REG_MEM_ADDR     = 12'h0F0;
  localparam logic [11:0] REG_MEM_DATA     = 12'h0F4;
  localparam logic [11:0] REG_NEIGHBOR_LOCK = 12'h074;

  // neighbor LOCK_ON and LOCK_OFF out of reach of the lock metric
  localparam logic [31:0] LOCK_DISABLED    = 32'h07FF_07FF;

  // CTRL fields
  localparam logic [31:0] CTRL_RUN         = 32'h1;
  localparam logic [31:0] CTRL_RECORD      = 32'h2;
  localparam logic [31:0] CTRL_CANCEL_EN   = 32'h4;
  localparam logic [31:0] CTRL_TABLE_VALID = 32'h8;

  // REPLAY_CMD fields
  localparam logic [31:0] REPLAY_START     = 32'h1;
  localparam logic [31:0] REPLAY_SIGNATURE = 32'h2;

  // STATUS fields
  localparam logic [31:0] STATUS_BUSY      = 32'h01;
  localparam logic [31:0] STATUS_DONE      = 32'h02;
  localparam logic [31:0] STATUS_OVERFLOW  = 32'h04;
  localparam logic [31:0] STATUS_DES_LOCK  = 32'h08;
  localparam logic [31:0] STATUS_NBR_LOCK  = 32'h10;

  // MEM_ADDR select
  localparam logic [31:0] MEM_TABLE        = 32'h1000;

  // case modes
  localparam int MODE_LIVE      = 0;
  localparam int MODE_REPLAY    = 1;
  localparam int MODE_SIGNATURE = 2;

  // meta.hex lines
  localparam int META_SAMPLES      = 0;
  localparam int META_REGS         = 1;
  localparam int META_WORDS        = 2;
  localparam int META_SIGNATURE    = 3;
  localparam int META_EXTRA        = 4;
  localparam int META_MODE         = 5;
  localparam int META_REPLAY_LEN   = 6;
  localparam int META_REPLAY_WORDS = 7;
  localparam int META_MAIN_WORDS   = 8;
  localparam int META_SPB          = 9;
  localparam int META_TABLE_WORDS  = 10;
  localparam int META_NEIGHBOR_DROP = 11;
  localparam int META_LINES        = 12;

  // wait states at 8.51 ns and 20 ns, counted as cycles with ahb_readyout at 0
  localparam int WAITS_REGISTER     = 6;
  localparam int WAITS_WINDOW       = 8;
  localparam int WAITS_WINDOW_ERROR = 9;
  localparam int WAITS_ERROR        = 1;

  // output FIFO depth, store and output register
  localparam int FIFO_WORDS = 33;

  // AHB responses as the master records them
  localparam int RESP_OKAY    = 0;
  localparam int RESP_ERROR   = 1;
  localparam int RESP_ABORTED = 2;

  // failure record shared by every bench module
  int    failures = 0;
  string first_failure = "";

  function automatic void fail(input string message);
    if (failures == 0)
      first_failure = message;
    failures++;
    if (failures <= 40)
      $display("FAIL %0t: %s", $time, message);
  endfunction

  // configuration registers: reset value, field bits, unused bits read as 0
  typedef struct packed {
    logic [11:0] addr;
    logic [31:0] reset;
    logic [31:0] bits;
    logic        strict;
  } register_t;

  localparam int CONFIG_REGISTERS = 27;

  localparam register_t CONFIG_MAP [CONFIG_REGISTERS] = '{
    // desired tracker
    '{12'h040, 32'h0000_0000, 32'h00FF_FFFF, 1'b1},
    '{12'h044, 32'h0080_C462, 32'h0FFF_FFFF, 1'b1},
    '{12'h048, 32'h0041_0200, 32'h0077_07FF, 1'b1},
    '{12'h04C, 32'h0000_1000, 32'h0000_FFFF, 1'b1},
    '{12'h050, 32'h06A4_2867, 32'h0FFF_7FFF, 1'b1},
    '{12'h054, 32'h0080_0100, 32'h07FF_07FF, 1'b1},
    '{12'h058, 32'h0000_000F, 32'h0000_000F, 1'b1},
    // neighbor tracker
    '{12'h060, 32'h0000_0000, 32'h00FF_FFFF, 1'b1},
    '{12'h064, 32'h0080_C462, 32'h0FFF_FFFF, 1'b1},
    '{12'h068, 32'h0041_0200, 32'h0077_07FF, 1'b1},
    '{12'h06C, 32'h0000_1000, 32'h0000_FFFF, 1'b1},
    '{12'h070, 32'h06A4_2867, 32'h0FFF_7FFF, 1'b1},
    '{12'h074, 32'h0080_0100, 32'h07FF_07FF, 1'b1},
    '{12'h078, 32'h0000_000F, 32'h0000_000F, 1'b1},
    // joint detector
    '{12'h080, 32'h0000_0200, 32'h0FFF_0FFF, 1'b1},
    '{12'h084, 32'h0000_0000, 32'h0FFF_0FFF, 1'b1},
    '{12'h088, 32'h0000_0200, 32'h0FFF_0FFF, 1'b1},
    '{12'h08C, 32'h0000_0000, 32'h0FFF_0FFF, 1'b1},
    '{12'h090, 32'h0000_0032, 32'h0000_0077, 1'b1},
    // neighbor canceller
    '{12'h0A0, 32'h0000_001B, 32'h0000_03FF, 1'b1},
    '{12'h0A4, 32'h0000_1000, 32'h0000_FFFF, 1'b1},
    '{12'h0A8, 32'h0000_0000, 32'h0000_FFFF, 1'b1},
    // control registers that software writes
    '{12'h004, 32'h0000_0000, 32'h0000_000F, 1'b1},
    '{12'h00C, 32'h0000_0000, 32'h0000_0FFF, 1'b1},
    '{12'h010, 32'h0000_1000, 32'h0000_1FFF, 1'b1},
    '{12'h014, 32'h0000_0000, 32'h0000_FFFF, 1'b1},
    '{12'h0F0, 32'h0000_0000, 32'h0000_1FFF, 1'b1}
  };

  // status registers with their reset values
  localparam int STATUS_REGISTERS = 7;

  localparam register_t STATUS_MAP [STATUS_REGISTERS] = '{
    '{12'h008, 32'h0000_0000, 32'h0000_0000, 1'b1},
    '{12'h018, 32'h0000_0000, 32'h0000_001F, 1'b1},
    '{12'h01C, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 1'b1},
    '{12'h020, 32'h0000_0000, 32'h0000_FFFF, 1'b1},
    '{12'h024, 32'h0000_0000, 32'h0000_FFFF, 1'b1},
    '{12'h028, 32'h0000_0000, 32'h0000_0FFF, 1'b1},
    '{12'h02C, 32'h0000_0000, 32'h0000_FFFF, 1'b1}
  };

  // decision word fields
  function automatic logic [5:0] desired_soft(input logic [15:0] word);
    return word[12:7];
  endfunction

  function automatic logic [5:0] neighbor_soft(input logic [15:0] word);
    return word[5:0];
  endfunction

  // one MISR step, polynomial x^32+x^22+x^2+x+1
  function automatic logic [31:0] misr_step(input logic [31:0] state, input logic [15:0] word);
    logic [31:0] next;
    next = {state[30:0], 1'b0};
    if (state[31])
      next = next ^ 32'h0040_0007;
    return next ^ {16'h0000, word};
  endfunction

endpackage
