// Register path unit test: AHB slave, bridge and register block

module regs_tb;

  localparam int NUM_STATES = 8;
  localparam logic [31:0] ID_VALUE = 32'hACD1_0108;

  // register offsets
  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] CTRL = 12'h004;
  localparam logic [11:0] REPLAY_CMD = 12'h008;
  localparam logic [11:0] REPLAY_ADDR = 12'h00C;
  localparam logic [11:0] REPLAY_LEN = 12'h010;
  localparam logic [11:0] REPLAY_WORDS = 12'h014;
  localparam logic [11:0] STATUS = 12'h018;
  localparam logic [11:0] MISR = 12'h01C;
  localparam logic [11:0] DROP_COUNT = 12'h020;
  localparam logic [11:0] EXTRA_COUNT = 12'h024;
  localparam logic [11:0] WRITE_PTR = 12'h028;
  localparam logic [11:0] NEIGHBOR_DROP = 12'h02C;
  localparam logic [11:0] MEM_ADDR = 12'h0F0;
  localparam logic [11:0] MEM_DATA = 12'h0F4;

  localparam int RECORD_LATENCY = 3;
  localparam int TABLE_LATENCY = 3;

  logic clk;
  logic hclk;
  logic rst_n;
  logic hresetn;
  logic rst_sync_n;

  logic ahb_sel;
  logic [11:0] ahb_addr;
  logic [1:0] ahb_trans;
  logic ahb_write;
  logic [2:0] ahb_size;
  logic [31:0] ahb_wdata;
  logic ahb_ready;
  logic ahb_readyout;
  logic ahb_resp;
  logic [31:0] ahb_rdata;
  logic foreign_ready;

  logic bridge_start;
  logic bridge_cancel;
  logic [9:0] bridge_addr;
  logic bridge_write;
  logic [31:0] bridge_wdata;
  logic bridge_idle;
  logic bridge_ack;
  logic bridge_error;
  logic [31:0] bridge_rdata;
  logic clk_alive;

  logic reg_req;
  logic reg_write;
  logic [9:0] reg_addr;
  logic [31:0] reg_wdata;
  logic reg_done;
  logic reg_error;
  logic [31:0] reg_rdata;

  logic ctrl_run;
  logic ctrl_record;
  logic ctrl_cancel_en;
  logic ctrl_table_valid;
  logic replay_start;
  logic replay_signature;
  logic signature_mode;
  logic [11:0] replay_addr;
  logic [12:0] replay_len;
  logic [15:0] replay_words;
  logic replay_busy;
  logic replay_done;
  logic overflow;
  logic desired_lock;
  logic neighbor_lock;
  logic [31:0] misr_signature;
  logic [15:0] drop_count;
  logic [15:0] extra_count;
  logic [15:0] nbr_drop_count;
  logic [11:0] write_ptr;
  logic drop_clear;
  logic extra_clear;
  logic nbr_drop_clear;
  logic win_write;
  logic [11:0] win_addr;
  logic [31:0] win_wdata;
  logic record_win_req;
  logic record_win_done;
  logic record_win_error;
  logic [31:0] record_win_rdata;
  logic table_win_req;
  logic table_win_done;
  logic table_win_error;
  logic [31:0] table_win_rdata;

  logic tb_replay_done;
  logic tb_overflow;
  logic collide_status;

  int errors;
  int start_pulses;
  int drop_clears;
  int extra_clears;
  int nbr_drop_clears;
  string test;

  // clocks, asynchronous to each other
  initial clk = 1'b0;
  always #4.255 clk = ~clk;
  initial hclk = 1'b0;
  always #10 hclk = ~hclk;

  reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (1'b0),
    .rst_sync_n (rst_sync_n)
  );

  ahb_slave u_slave (
    .hclk          (hclk),
    .hresetn       (hresetn),
    .ahb_sel       (ahb_sel),
    .ahb_addr      (ahb_addr),
    .ahb_trans     (ahb_trans),
    .ahb_write     (ahb_write),
    .ahb_size      (ahb_size),
    .ahb_wdata     (ahb_wdata),
    .ahb_ready     (ahb_ready),
    .ahb_readyout  (ahb_readyout),
    .ahb_resp      (ahb_resp),
    .ahb_rdata     (ahb_rdata),
    .bridge_start  (bridge_start),
    .bridge_cancel (bridge_cancel),
    .bridge_addr   (bridge_addr),
    .bridge_write  (bridge_write),
    .bridge_wdata  (bridge_wdata),
    .bridge_idle   (bridge_idle),
    .bridge_ack    (bridge_ack),
    .bridge_error  (bridge_error),
    .bridge_rdata  (bridge_rdata),
    .clk_alive     (clk_alive)
  );

  cdc_bridge u_bridge (
    .hclk        (hclk),
    .hresetn     (hresetn),
    .start       (bridge_start),
    .cancel      (bridge_cancel),
    .start_addr  (bridge_addr),
    .start_write (bridge_write),
    .start_wdata (bridge_wdata),
    .idle        (bridge_idle),
    .ack         (bridge_ack),
    .clk_alive   (clk_alive),
    .reply_error (bridge_error),
    .reply_rdata (bridge_rdata),
    .clk         (clk),
    .rst_n       (rst_sync_n),
    .reg_req     (reg_req),
    .reg_write   (reg_write),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_done    (reg_done),
    .reg_error   (reg_error),
    .reg_rdata   (reg_rdata)
  );

  reg_block #(
    .NUM_STATES (NUM_STATES)
  ) u_regs (
    .clk              (clk),
    .rst_n            (rst_sync_n),
    .reg_req          (reg_req),
    .reg_write        (reg_write),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_done         (reg_done),
    .reg_error        (reg_error),
    .reg_rdata        (reg_rdata),
    .ctrl_run         (ctrl_run),
    .ctrl_record      (ctrl_record),
    .ctrl_cancel_en   (ctrl_cancel_en),
    .ctrl_table_valid (ctrl_table_valid),
    .replay_start     (replay_start),
    .replay_signature (replay_signature),
    .signature_mode   (signature_mode),
    .replay_addr      (replay_addr),
    .replay_len       (replay_len),
    .replay_words     (replay_words),
    .replay_busy      (replay_busy),
    .replay_done      (replay_done),
    .overflow         (overflow),
    .desired_lock     (desired_lock),
    .neighbor_lock    (neighbor_lock),
    .misr_signature   (misr_signature),
    .drop_count       (drop_count),
    .extra_count      (extra_count),
    .nbr_drop_count   (nbr_drop_count),
    .write_ptr        (write_ptr),
    .drop_clear       (drop_clear),
    .extra_clear      (extra_clear),
    .nbr_drop_clear   (nbr_drop_clear),
    .win_write        (win_write),
    .win_addr         (win_addr),
    .win_wdata        (win_wdata),
    .record_win_req   (record_win_req),
    .record_win_done  (record_win_done),
    .record_win_error (record_win_error),
    .record_win_rdata (record_win_rdata),
    .table_win_req    (table_win_req),
    .table_win_done   (table_win_done),
    .table_win_error  (table_win_error),
    .table_win_rdata  (table_win_rdata)
  );

  assign ahb_ready = ahb_readyout & foreign_ready;

  // A status event can be made to land in the very cycle of a STATUS write.
  assign overflow = tb_overflow | (collide_status & reg_req & reg_write & reg_addr == 10'h006);
  assign replay_done = tb_replay_done | (collide_status & reg_req & reg_write & reg_addr == 10'h006);

  // window responders
  logic [31:0] record_memory [4096];
  logic [31:0] table_memory [256];
  logic [RECORD_LATENCY-1:0] record_pipe;
  logic [TABLE_LATENCY-1:0] table_pipe;
  logic record_busy;
  logic [31:0] record_read;
  logic [31:0] table_read;
  logic record_fail;
  logic table_fail;

  always_ff @(posedge clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      record_pipe <= '0;
      table_pipe <= '0;
      record_win_done <= 1'b0;
      table_win_done <= 1'b0;
    end else begin
      record_pipe <= {record_pipe[RECORD_LATENCY-2:0], record_win_req};
      table_pipe <= {table_pipe[TABLE_LATENCY-2:0], table_win_req};
      record_win_done <= record_pipe[RECORD_LATENCY-1];
      table_win_done <= table_pipe[TABLE_LATENCY-1];
    end
  end

  always_ff @(posedge clk) begin
    if (record_win_req) begin
      record_fail <= ctrl_record | record_busy;
      if (win_write && !(ctrl_record | record_busy)) begin
        record_memory[win_addr] <= win_wdata;
      end
      record_read <= record_memory[win_addr];
    end
    if (table_win_req) begin
      table_fail <= ctrl_cancel_en & ctrl_table_valid;
      if (win_write && !(ctrl_cancel_en & ctrl_table_valid)) begin
        table_memory[win_addr[7:0]] <= win_wdata;
      end
      table_read <= table_memory[win_addr[7:0]];
    end
  end

  assign record_win_error = record_win_done & record_fail;
  assign record_win_rdata = record_win_done ? record_read : 32'd0;
  assign table_win_error = table_win_done & table_fail;
  assign table_win_rdata = table_win_done ? table_read : 32'd0;

  // count CLK-side pulses
  always_ff @(posedge clk) begin
    if (replay_start) begin
      start_pulses <= start_pulses + 1;
    end
    if (drop_clear) begin
      drop_clears <= drop_clears + 1;
    end
    if (extra_clear) begin
      extra_clears <= extra_clears + 1;
    end
    if (nbr_drop_clear) begin
      nbr_drop_clears <= nbr_drop_clears + 1;
    end
  end

  // AHB-Lite protocol rules on every cycle
  logic last_readyout;
  logic last_resp;
  always @(posedge hclk) begin
    if (hresetn) begin
      if (!last_readyout && last_resp && !(ahb_readyout && ahb_resp)) begin
        fail("ERROR response not followed by its second cycle");
      end
      if (!ahb_readyout && ahb_resp && last_readyout && last_resp) begin
        fail("ERROR response longer than two cycles");
      end
    end else if (!ahb_readyout || ahb_resp) begin
      fail("slave not idle while hresetn is low");
    end
    last_readyout <= ahb_readyout;
    last_resp <= ahb_resp;
  end

  task automatic fail(input string message);
    errors++;
    $display("FAIL %0t: %s", $time, message);
  endtask

  // bus helpers
  task automatic bus_idle();
    ahb_sel = 1'b0;
    ahb_trans = 2'b00;
    ahb_addr = 12'h000;
    ahb_write = 1'b0;
    ahb_size = 3'b010;
  endtask

  // One transfer with its address phase in the next possible cycle. Returns
  // aborted = 1 if hresetn cut it short.
  task automatic access(input logic write, input logic [11:0] addr, input logic [2:0] size,
                        input logic [31:0] wdata, output logic resp, output logic [31:0] rdata,
                        output int waits, output logic aborted);
    int cycles;
    aborted = 1'b0;
    waits = 0;
    resp = 1'b0;
    rdata = 32'd0;
    ahb_sel = 1'b1;
    ahb_trans = 2'b10;
    ahb_addr = addr;
    ahb_write = write;
    ahb_size = size;
    cycles = 0;
    do begin
      @(posedge hclk);
      cycles++;
    end while (!(ahb_ready && hresetn) && cycles < 400);
    #1;
    bus_idle();
    ahb_wdata = wdata;
    cycles = 0;
    forever begin
      @(posedge hclk);
      if (!hresetn) begin
        aborted = 1'b1;
        break;
      end
      if (ahb_ready) begin
        resp = ahb_resp;
        rdata = ahb_rdata;
        break;
      end
      waits++;
      cycles++;
      if (cycles > 400) begin
        fail($sformatf("access to %h hangs", addr));
        break;
      end
    end
    #1;
  endtask

  task automatic write_reg(input logic [11:0] addr, input logic [31:0] data);
    logic resp;
    logic [31:0] rdata;
    int waits;
    logic aborted;
    access(1'b1, addr, 3'b010, data, resp, rdata, waits, aborted);
    if (resp !== 1'b0 || aborted) begin
      fail($sformatf("write %h: ERROR", addr));
    end
  endtask

  task automatic read_reg(input logic [11:0] addr, output logic [31:0] data);
    logic resp;
    int waits;
    logic aborted;
    access(1'b0, addr, 3'b010, 32'd0, resp, data, waits, aborted);
    if (resp !== 1'b0 || aborted) begin
      fail($sformatf("read %h: ERROR", addr));
    end
  endtask

  task automatic check_reg(input logic [11:0] addr, input logic [31:0] expected);
    logic [31:0] data;
    read_reg(addr, data);
    if (data !== expected) begin
      fail($sformatf("read %h: got %h expected %h", addr, data, expected));
    end
  endtask

  task automatic expect_error(input logic write, input logic [11:0] addr, input logic [2:0] size,
                              input int max_waits);
    logic resp;
    logic [31:0] rdata;
    int waits;
    logic aborted;
    access(write, addr, size, 32'hFFFF_FFFF, resp, rdata, waits, aborted);
    if (resp !== 1'b1) begin
      fail($sformatf("access %h size %0d: no ERROR", addr, size));
    end
    if (waits > max_waits) begin
      fail($sformatf("access %h: ERROR after %0d waits", addr, waits));
    end
  endtask

  task automatic clk_reset_pulse(input int cycles);
    rst_n = 1'b0;
    repeat (cycles) @(posedge clk);
    #1;
    rst_n = 1'b1;
  endtask

  // Initial reset: start high so that the asynchronous reset sees a falling edge.
  task automatic power_up();
    bus_idle();
    ahb_wdata = '0;
    foreign_ready = 1'b1;
    tb_replay_done = 1'b0;
    tb_overflow = 1'b0;
    collide_status = 1'b0;
    replay_busy = 1'b0;
    record_busy = 1'b0;
    desired_lock = 1'b0;
    neighbor_lock = 1'b0;
    misr_signature = 32'h1234_5678;
    drop_count = 16'h0011;
    extra_count = 16'h0022;
    nbr_drop_count = 16'h0033;
    write_ptr = 12'h345;
    start_pulses = 0;
    drop_clears = 0;
    extra_clears = 0;
    nbr_drop_clears = 0;
    rst_n = 1'b1;
    hresetn = 1'b1;
    #1;
    rst_n = 1'b0;
    hresetn = 1'b0;
    repeat (4) @(posedge hclk);
    #1;
    rst_n = 1'b1;
    hresetn = 1'b1;
    repeat (8) @(posedge hclk);
    #1;
  endtask

  // reset values of every register
  task automatic test_reset_values();
    check_reg(ID, ID_VALUE);
    check_reg(CTRL, 32'h0);
    check_reg(REPLAY_CMD, 32'h0);
    check_reg(REPLAY_ADDR, 32'h0);
    check_reg(REPLAY_LEN, 32'h1000);
    check_reg(REPLAY_WORDS, 32'h0);
    check_reg(STATUS, 32'h0);
    check_reg(MISR, 32'h1234_5678);
    check_reg(DROP_COUNT, 32'h11);
    check_reg(EXTRA_COUNT, 32'h22);
    check_reg(NEIGHBOR_DROP, 32'h33);
    check_reg(WRITE_PTR, 32'h345);
    check_reg(MEM_ADDR, 32'h0);
    if (ctrl_run || ctrl_record || ctrl_cancel_en || ctrl_table_valid || replay_signature) begin
      fail("control outputs not at reset values");
    end
  endtask

  // fields, read-only registers and pulses
  task automatic test_read_write();
    write_reg(CTRL, 32'hFFFF_FFFF);
    check_reg(CTRL, 32'hF);
    if (!(ctrl_run && ctrl_record && ctrl_cancel_en && ctrl_table_valid)) begin
      fail("CTRL outputs");
    end
    write_reg(CTRL, 32'h0000_0005);
    check_reg(CTRL, 32'h5);
    write_reg(REPLAY_ADDR, 32'hFFFF_FABC);
    check_reg(REPLAY_ADDR, 32'hABC);
    write_reg(REPLAY_LEN, 32'hFFFF_F123);
    check_reg(REPLAY_LEN, 32'h1123);
    write_reg(REPLAY_WORDS, 32'h5555_AAAA);
    check_reg(REPLAY_WORDS, 32'hAAAA);
    if (replay_addr !== 12'hABC || replay_len !== 13'h1123 || replay_words !== 16'hAAAA) begin
      fail("replay outputs");
    end
    write_reg(MEM_ADDR, 32'hFFFF_FFFF);
    check_reg(MEM_ADDR, 32'h1FFF);

    // read-only registers ignore writes
    write_reg(ID, 32'h0);
    write_reg(MISR, 32'h0);
    write_reg(WRITE_PTR, 32'h0);
    check_reg(ID, ID_VALUE);
    check_reg(MISR, 32'h1234_5678);
    check_reg(WRITE_PTR, 32'h345);

    // counters clear on any write
    write_reg(DROP_COUNT, 32'h0);
    write_reg(EXTRA_COUNT, 32'hFFFF_FFFF);
    write_reg(EXTRA_COUNT, 32'h0);
    write_reg(NEIGHBOR_DROP, 32'h8000_0001);
    check_reg(NEIGHBOR_DROP, 32'h33);
    if (drop_clears != 1 || extra_clears != 2 || nbr_drop_clears != 1) begin
      fail($sformatf("clear pulses %0d %0d %0d", drop_clears, extra_clears, nbr_drop_clears));
    end

    // start pulse, signature flag and busy
    write_reg(REPLAY_CMD, 32'h3);
    if (start_pulses != 1 || !replay_signature || signature_mode) begin
      fail("replay start with signature");
    end
    replay_busy = 1'b1;
    #1;
    if (!signature_mode) begin
      fail("signature_mode while busy");
    end
    write_reg(REPLAY_CMD, 32'h1);
    if (start_pulses != 1 || !replay_signature) begin
      fail("START taken while busy");
    end
    check_reg(STATUS, 32'h1);
    replay_busy = 1'b0;
    write_reg(REPLAY_CMD, 32'h2);
    if (start_pulses != 1) begin
      fail("START without its bit");
    end
    write_reg(REPLAY_CMD, 32'h1);
    if (start_pulses != 2 || replay_signature) begin
      fail("plain replay start");
    end

    // sticky status and write-one-to-clear
    desired_lock = 1'b1;
    @(posedge clk);
    #1;
    tb_replay_done = 1'b1;
    tb_overflow = 1'b1;
    @(posedge clk);
    #1;
    tb_replay_done = 1'b0;
    tb_overflow = 1'b0;
    check_reg(STATUS, 32'h0E);
    write_reg(STATUS, 32'h4);
    check_reg(STATUS, 32'h0A);
    neighbor_lock = 1'b1;
    write_reg(STATUS, 32'hFFFF_FFFF);
    check_reg(STATUS, 32'h18);

    // an event in the cycle of the clearing write wins
    collide_status = 1'b1;
    write_reg(STATUS, 32'h6);
    collide_status = 1'b0;
    check_reg(STATUS, 32'h1E);
    write_reg(STATUS, 32'h6);
    check_reg(STATUS, 32'h18);
  endtask

  // wait states and back-to-back transfers
  task automatic test_wait_states();
    logic resp;
    logic [31:0] rdata;
    int waits;
    int low;
    int high;
    logic aborted;
    low = 1000;
    high = 0;
    for (int i = 0; i < 40; i++) begin
      access(i[0], REPLAY_WORDS, 3'b010, 32'(i * 3), resp, rdata, waits, aborted);
      if (resp !== 1'b0) begin
        fail("wait test ERROR");
      end
      if (!i[0] && i > 0 && rdata !== 32'((i - 1) * 3)) begin
        fail($sformatf("read back %h", rdata));
      end
      low = waits < low ? waits : low;
      high = waits > high ? waits : high;
      repeat (i % 7) @(posedge hclk);
      #1;
    end
    $display("wait states per register access: %0d to %0d", low, high);
    if (low < 1 || high > 14) begin
      fail("wait states out of range");
    end

    // memory window, answered 4 CLK cycles after the request
    low = 1000;
    high = 0;
    for (int i = 0; i < 40; i++) begin
      access(i[0], MEM_DATA, 3'b010, 32'(i), resp, rdata, waits, aborted);
      if (resp !== 1'b0) begin
        fail("window wait test ERROR");
      end
      low = waits < low ? waits : low;
      high = waits > high ? waits : high;
      repeat (i % 5) @(posedge hclk);
      #1;
    end
    $display("wait states per window access: %0d to %0d", low, high);
    if (low < 1 || high > 16) begin
      fail("window wait states out of range");
    end

    // pipelined: the next address phase rides on the last data-phase cycle
    low = 1000;
    high = 0;
    for (int i = 0; i < 8; i++) begin
      access(1'b1, REPLAY_ADDR, 3'b010, 32'(i), resp, rdata, waits, aborted);
      access(1'b0, REPLAY_ADDR, 3'b010, 32'd0, resp, rdata, waits, aborted);
      if (rdata !== 32'(i) || resp !== 1'b0) begin
        fail($sformatf("back-to-back read %h", rdata));
      end
      low = waits < low ? waits : low;
      high = waits > high ? waits : high;
    end
    $display("wait states back to back: %0d to %0d", low, high);

    // an address phase held by another slave's wait state is taken once
    ahb_sel = 1'b1;
    ahb_trans = 2'b10;
    ahb_addr = REPLAY_CMD;
    ahb_write = 1'b1;
    foreign_ready = 1'b0;
    repeat (5) @(posedge hclk);
    #1;
    if (!ahb_readyout) begin
      fail("address phase taken while ahb_ready is low");
    end
    foreign_ready = 1'b1;
    @(posedge hclk);
    #1;
    bus_idle();
    ahb_wdata = 32'h1;
    while (!ahb_readyout) begin
      @(posedge hclk);
      #1;
    end
    repeat (4) @(posedge clk);
    if (start_pulses != 1) begin
      fail($sformatf("held address phase gave %0d starts", start_pulses));
    end
  endtask

  // responses that fail
  task automatic test_errors();
    write_reg(CTRL, 32'h1);
    expect_error(1'b1, CTRL, 3'b000, 1);
    expect_error(1'b1, CTRL, 3'b001, 1);
    expect_error(1'b1, CTRL, 3'b011, 1);
    expect_error(1'b0, 12'h005, 3'b010, 1);
    expect_error(1'b1, 12'h006, 3'b010, 1);
    expect_error(1'b0, 12'h030, 3'b010, 1);
    expect_error(1'b1, 12'h034, 3'b010, 1);
    expect_error(1'b0, 12'h03C, 3'b010, 1);
    expect_error(1'b1, 12'h0F8, 3'b010, 1);
    expect_error(1'b0, 12'h0FC, 3'b010, 1);
    expect_error(1'b0, 12'h100, 3'b010, 1);
    expect_error(1'b1, 12'hFFC, 3'b010, 1);
    check_reg(CTRL, 32'h1);

    // the window refuses a busy memory and keeps its address
    write_reg(MEM_ADDR, 32'h0000_0100);
    write_reg(CTRL, 32'h2);
    expect_error(1'b1, MEM_DATA, 3'b010, 9);
    expect_error(1'b0, MEM_DATA, 3'b010, 9);
    check_reg(MEM_ADDR, 32'h100);
    write_reg(CTRL, 32'h0);
    record_busy = 1'b1;
    expect_error(1'b1, MEM_DATA, 3'b010, 30);
    record_busy = 1'b0;
    write_reg(MEM_ADDR, 32'h0000_1010);
    write_reg(CTRL, 32'hC);
    expect_error(1'b1, MEM_DATA, 3'b010, 30);
    check_reg(MEM_ADDR, 32'h1010);
    write_reg(CTRL, 32'h8);
    write_reg(MEM_DATA, 32'hCAFE_0001);
    check_reg(MEM_ADDR, 32'h1011);
  endtask

  // window routing and increment
  task automatic test_window();
    logic [31:0] data;
    write_reg(MEM_ADDR, 32'h0000_0FFD);
    for (int i = 0; i < 6; i++) begin
      write_reg(MEM_DATA, 32'hA000_0000 + 32'(i));
    end
    check_reg(MEM_ADDR, 32'h0000_0003);
    write_reg(MEM_ADDR, 32'h0000_10FE);
    for (int i = 0; i < 4; i++) begin
      write_reg(MEM_DATA, 32'hB000_0000 + 32'(i));
    end
    check_reg(MEM_ADDR, 32'h0000_1102);
    write_reg(MEM_ADDR, 32'h0000_0FFD);
    for (int i = 0; i < 6; i++) begin
      check_reg(MEM_DATA, 32'hA000_0000 + 32'(i));
    end
    write_reg(MEM_ADDR, 32'h0000_10FE);
    for (int i = 0; i < 4; i++) begin
      check_reg(MEM_DATA, 32'hB000_0000 + 32'(i));
    end
    if (table_memory[8'hFF] !== 32'hB000_0001 || table_memory[8'h01] !== 32'hB000_0003
        || record_memory[12'h000] !== 32'hA000_0003) begin
      fail("window reached the wrong word");
    end
    read_reg(MEM_ADDR, data);
    if (data !== 32'h0000_1102) begin
      fail("MEM_ADDR after reads");
    end
  endtask

  // CLK reset alone: at rest, in mid-traffic and the first access after it
  task automatic test_clk_reset();
    logic resp;
    logic [31:0] rdata;
    int waits;
    logic aborted;
    int offset;
    int okay;
    int failed;
    realtime released;
    realtime taken;

    // in reset: every access fails, the slave keeps answering
    write_reg(CTRL, 32'h5);
    rst_n = 1'b0;
    repeat (6) @(posedge hclk);
    #1;
    expect_error(1'b0, CTRL, 3'b010, 1);
    expect_error(1'b1, CTRL, 3'b010, 1);
    expect_error(1'b0, ID, 3'b010, 1);

    // the first access after the reset ends still sees the reset
    @(negedge hclk);
    rst_n = 1'b1;
    released = $realtime;
    expect_error(1'b1, CTRL, 3'b010, 1);
    do begin
      taken = $realtime;
      access(1'b0, CTRL, 3'b010, 32'd0, resp, rdata, waits, aborted);
    end while (resp && $realtime - released < 400.0);
    // the address phase is taken at the first hclk edge after the access starts
    $display("first OKAY address phase %0.0f hclk cycles after rst_n rises", (taken - released + 19.0) / 20.0);
    if (resp || taken - released > 6 * 20.0) begin
      fail("CLK domain not back within 6 hclk cycles");
    end
    if (rdata !== 32'h0) begin
      fail("CTRL not reset");
    end
    write_reg(CTRL, 32'h5);
    check_reg(CTRL, 32'h5);

    // reset during an access, at every phase of it
    okay = 0;
    failed = 0;
    for (int i = 0; i < 48; i++) begin
      offset = i;
      write_reg(REPLAY_WORDS, 32'h0000_0077);
      fork
        begin
          access(1'b1, REPLAY_WORDS, 3'b010, 32'h0000_5A5A, resp, rdata, waits, aborted);
        end
        begin
          #(offset * 3.7);
          rst_n = 1'b0;
          #(20 + (offset % 5) * 9);
          rst_n = 1'b1;
        end
      join
      if (resp) begin
        failed++;
      end else begin
        okay++;
      end
      repeat (8) @(posedge hclk);
      #1;
      // nothing written previous or during the reset survives it
      check_reg(REPLAY_WORDS, 32'h0);
    end
    $display("writes cut by a CLK reset: %0d OKAY, %0d ERROR", okay, failed);
    if (failed == 0) begin
      fail("no access met the CLK reset");
    end

    // a short reset pulse cannot leave a stale request behind
    failed = 0;
    for (int i = 0; i < 24; i++) begin
      offset = i;
      fork
        begin
          access(1'b1, REPLAY_ADDR, 3'b010, 32'h0000_0123, resp, rdata, waits, aborted);
        end
        begin
          #(offset * 5.3);
          rst_n = 1'b0;
          #1;
          rst_n = 1'b1;
        end
      join
      repeat (8) @(posedge hclk);
      #1;
      read_reg(REPLAY_ADDR, rdata);
      // An ERROR never takes effect. An OKAY write may have been served before the reset.
      if (resp === 1'b1 && rdata !== 32'h0 || resp === 1'b0 && rdata !== 32'h123 && rdata !== 32'h0) begin
        fail($sformatf("short reset %0d: response %b, REPLAY_ADDR %h", i, resp, rdata));
      end
      if (resp === 1'b1) begin
        failed++;
      end
    end
    $display("writes met by a 1 ns CLK reset: %0d ERROR of 24", failed);
  endtask

  // HCLK reset alone: at rest, in mid-traffic and the first access after it
  task automatic test_hclk_reset();
    logic resp;
    logic [31:0] rdata;
    int waits;
    logic aborted;
    int offset;
    int landed;
    int lost;
    logic [31:0] previous;

    write_reg(CTRL, 32'h5);
    write_reg(REPLAY_LEN, 32'h0321);
    landed = 0;
    lost = 0;
    for (int i = 0; i < 120; i++) begin
      offset = i;
      previous = 32'(i);
      write_reg(REPLAY_ADDR, previous);
      fork
        begin
          access(1'b1, REPLAY_ADDR, 3'b010, 32'h0000_0F00 + 32'(i), resp, rdata, waits, aborted);
        end
        begin
          #(offset * 4.1);
          @(negedge hclk);
          hresetn = 1'b0;
          repeat (1 + offset % 4) @(posedge hclk);
          #1;
          hresetn = 1'b1;
        end
      join
      if (!aborted && !resp) begin
        landed++;
      end
      bus_idle();
      // first cycle after the reset: the access is taken and served
      read_reg(REPLAY_ADDR, rdata);
      if (rdata === 32'h0000_0F00 + 32'(i)) begin
        landed += aborted ? 1 : 0;
      end else if (rdata === previous) begin
        lost++;
        if (!aborted) begin
          fail("write answered OKAY previous the reset but lost");
        end
      end else begin
        fail($sformatf("hresetn %0d: REPLAY_ADDR %h", i, rdata));
      end
    end
    $display("writes cut by an HCLK reset: %0d landed, %0d lost", landed, lost);
    check_reg(CTRL, 32'h5);
    check_reg(REPLAY_LEN, 32'h321);
    if (!ctrl_run || !ctrl_cancel_en) begin
      fail("CLK configuration disturbed by hresetn");
    end
  endtask

  // unit configuration blocks: offset, defined bits, reset value
  task automatic check_config(input logic [11:0] addr, input logic [31:0] mask, input logic [31:0] reset_value);
    logic [31:0] pattern;
    check_reg(addr, reset_value);
    write_reg(addr, 32'hFFFF_FFFF);
    check_reg(addr, mask);
    write_reg(addr, 32'h0);
    check_reg(addr, 32'h0);
    pattern = $urandom();
    write_reg(addr, pattern);
    check_reg(addr, pattern & mask);
  endtask

  task automatic test_config();
    for (int unit = 0; unit < 2; unit++) begin
      logic [11:0] base;
      base = unit == 0 ? 12'h040 : 12'h060;
      check_config(base + 12'h00, 32'h00FF_FFFF, 32'h0000_0000);
      check_config(base + 12'h04, 32'h0FFF_FFFF, 32'h0080_C462);
      check_config(base + 12'h08, 32'h0077_07FF, 32'h0041_0200);
      check_config(base + 12'h0C, 32'h0000_FFFF, 32'h0000_1000);
      check_config(base + 12'h10, 32'h0FFF_7FFF, 32'h06A4_2867);
      check_config(base + 12'h14, 32'h07FF_07FF, 32'h0080_0100);
      check_config(base + 12'h18, 32'h0000_000F, 32'h0000_000F);
      expect_error(1'b0, base + 12'h1C, 3'b010, 1);
    end
    check_config(12'h080, 32'h0FFF_0FFF, 32'h0000_0200);
    check_config(12'h084, 32'h0FFF_0FFF, 32'h0000_0000);
    check_config(12'h088, 32'h0FFF_0FFF, 32'h0000_0200);
    check_config(12'h08C, 32'h0FFF_0FFF, 32'h0000_0000);
    check_config(12'h090, 32'h0000_0077, 32'h0000_0032);
    expect_error(1'b0, 12'h094, 3'b010, 1);
    check_config(12'h0A0, 32'h0000_03FF, 32'h0000_001B);
    check_config(12'h0A4, 32'h0000_FFFF, 32'h0000_1000);
    check_config(12'h0A8, 32'h0000_FFFF, 32'h0000_0000);
    expect_error(1'b1, 12'h0AC, 3'b010, 1);
    expect_error(1'b0, 12'h09C, 3'b010, 1);

    // fields reach their ports
    write_reg(12'h044, 32'h0123_4567);
    write_reg(12'h070, 32'h0FED_CBA9);
    write_reg(12'h08C, 32'h0ABC_0DEF);
    write_reg(12'h0A8, 32'h0000_8421);
    if (u_regs.desired_half_period !== 28'h123_4567 || u_regs.neighbor_lock_shift !== 4'hF
        || u_regs.neighbor_phase_shift !== 4'h9 || u_regs.det_neighbor_tap2 !== 12'hDEF
        || u_regs.det_neighbor_cross !== 12'hABC || u_regs.cancel_phase !== 16'h8421) begin
      fail("configuration ports");
    end
  endtask

  // watchdog
  initial begin
    repeat (250000) @(posedge hclk);
    $display("FAIL watchdog");
    $display("TEST FAIL");
    $finish;
  end

  initial begin
    errors = 0;
    if (!$value$plusargs("test=%s", test)) begin
      test = "reset_values";
    end
    power_up();
    case (test)
      "reset_values": test_reset_values();
      "read_write": test_read_write();
      "wait_states": test_wait_states();
      "errors": test_errors();
      "window": test_window();
      "config": test_config();
      "clk_reset": test_clk_reset();
      "hclk_reset": test_hclk_reset();
      default: fail({"unknown test ", test});
    endcase
    $display("regs %s: %0d errors", test, errors);
    if (errors == 0) begin
      $display("TEST PASS");
    end else begin
      $display("TEST FAIL");
    end
    $finish;
  end

endmodule
