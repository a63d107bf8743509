// Etching-ACD top-level testbench
`timescale 1ns/1ps

module etching_acd_tb;

  import etching_acd_tb_pkg::*;

  localparam int MAX_REGS = 256;

  // run selection
  string test = "workload";
  string case_name = "";
  int    seed = 1;
  real   clk_period = 8.51;
  real   hclk_period = 20.0;
  real   clk_offset = 0.0;
  time   run_limit_ns = 3_000_000;

  // clocks and CLK reset
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b1;

  // ports
  logic        hresetn;
  logic        sample_valid;
  logic [31:0] sample_data;
  logic        dec_valid;
  logic [15:0] dec_data;
  logic        dec_ready;
  logic        ahb_sel;
  logic [11:0] ahb_addr;
  logic [1:0]  ahb_trans;
  logic        ahb_write;
  logic [2:0]  ahb_size;
  logic [2:0]  ahb_burst;
  logic [3:0]  ahb_prot;
  logic [31:0] ahb_wdata;
  logic        ahb_ready;
  logic        ahb_readyout;
  logic        ahb_resp;
  logic [31:0] ahb_rdata;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [7:0]  scan_in = 8'h00;
  logic [7:0]  scan_out;

  // case contents
  logic [31:0] meta [META_LINES];
  logic [31:0] reg_list [2 * MAX_REGS];
  logic [31:0] table_words [256];
  string       case_dir;
  logic [31:0] ctrl_setting = 32'h0;
  logic [31:0] replay_addr = 32'h0;
  int          sample_count = 0;
  int          word_count = 0;
  int          reg_count = 0;

  etching_acd dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .hclk         (hclk),
    .hresetn      (hresetn),
    .sample_valid (sample_valid),
    .sample_data  (sample_data),
    .dec_valid    (dec_valid),
    .dec_data     (dec_data),
    .dec_ready    (dec_ready),
    .ahb_sel      (ahb_sel),
    .ahb_addr     (ahb_addr),
    .ahb_trans    (ahb_trans),
    .ahb_write    (ahb_write),
    .ahb_size     (ahb_size),
    .ahb_burst    (ahb_burst),
    .ahb_prot     (ahb_prot),
    .ahb_wdata    (ahb_wdata),
    .ahb_ready    (ahb_ready),
    .ahb_readyout (ahb_readyout),
    .ahb_resp     (ahb_resp),
    .ahb_rdata    (ahb_rdata),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  ahb_master u_ahb (
    .hclk         (hclk),
    .hresetn      (hresetn),
    .ahb_sel      (ahb_sel),
    .ahb_addr     (ahb_addr),
    .ahb_trans    (ahb_trans),
    .ahb_write    (ahb_write),
    .ahb_size     (ahb_size),
    .ahb_burst    (ahb_burst),
    .ahb_prot     (ahb_prot),
    .ahb_wdata    (ahb_wdata),
    .ahb_ready    (ahb_ready),
    .ahb_readyout (ahb_readyout),
    .ahb_resp     (ahb_resp),
    .ahb_rdata    (ahb_rdata)
  );

  sample_source u_source (
    .clk          (clk),
    .sample_valid (sample_valid),
    .sample_data  (sample_data)
  );

  decision_sink u_sink (
    .clk          (clk),
    .rst_n        (rst_n),
    .dec_valid    (dec_valid),
    .dec_data     (dec_data),
    .dec_ready    (dec_ready)
  );

  // The slowest clk that the bridge allows is 5/7 of the hclk period. These
  // two periods are exactly 7 to 5 on the 1 ps grid, so the phases repeat.
  localparam real SLOW_HCLK_NS = 20.006;
  localparam real SLOW_CLK_NS = 14.290;

  // clock periods and generators
  initial begin
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("period_ns=%f", clk_period));
    void'($value$plusargs("hclk_period_ns=%f", hclk_period));
    if (test == "slow_clk") begin
      hclk_period = SLOW_HCLK_NS;
      clk_period = SLOW_CLK_NS;
      void'($value$plusargs("slow_period_ns=%f", clk_period));
      // place a clk edge 1 ps ahead of the hclk edge of every fifth cycle
      clk_offset = 3.301 + hclk_period / 2.0 - 0.001 - clk_period / 2.0;
    end
    $display("clk period %0.3f ns, hclk period %0.3f ns", clk_period, hclk_period);
    fork
      begin
        if (clk_offset > 0.0)
          #(clk_offset);
        forever begin
          #(clk_period / 2.0);
          clk = ~clk;
        end
      end
      begin
        // An offset of 3,301 ps keeps hclk edges off clk edges, which fall on multiples of 5 ps.
        #(3.301);
        forever begin
          #(hclk_period / 2.0);
          hclk = ~hclk;
        end
      end
    join
  end

  // last rising edges, for placing a transfer against both clocks
  realtime clk_rise = 0.0;
  realtime hclk_rise = 0.0;

  always @(posedge clk)
    clk_rise = $realtime;

  always @(posedge hclk)
    hclk_rise = $realtime;

  // ------------------------------------------------------------------
  // case files

  task automatic clk_cycles(input int number);
    repeat (number) @(posedge clk);
  endtask

  task automatic hclk_cycles(input int number);
    repeat (number) @(posedge hclk);
  endtask

  task automatic finish_bench();
    clk_cycles(4);
    $display("%0t: %0d AHB transfers, %0d words received", $time, u_ahb.transfers_done, u_sink.received);
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d failures, first: %s", failures, first_failure);
    $finish;
  endtask

  // stop at once when a case file is missing
  task automatic require_file(input string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail($sformatf("cannot read %s", path));
      finish_bench();
    end
    $fclose(fd);
  endtask

  // Count the values of a hex file. Verilator turns an X preset into a random
  // value, so a short file is found by counting, not by unknown entries.
  function automatic int count_values(input string path);
    int fd;
    int values;
    logic [31:0] value;
    fd = $fopen(path, "r");
    if (fd == 0)
      return 0;
    values = 0;
    while ($fscanf(fd, "%h", value) == 1)
      values++;
    $fclose(fd);
    return values;
  endfunction

  // stop at once when a case file holds fewer values than the bench reads
  task automatic require_values(input string path, input int wanted);
    int found;
    found = count_values(path);
    if (found < wanted) begin
      fail($sformatf("%s holds %0d values, %0d needed", path, found, wanted));
      finish_bench();
    end
  endtask

  task automatic load_case(input string name);
    case_dir = {"tests/cases/", name, "/"};
    require_file({case_dir, "meta.hex"});
    require_values({case_dir, "meta.hex"}, META_LINES);
    $readmemh({case_dir, "meta.hex"}, meta);

    sample_count = meta[META_SAMPLES];
    word_count = meta[META_WORDS];
    reg_count = meta[META_REGS];
    if (reg_count > MAX_REGS) begin
      fail($sformatf("%s has %0d register writes, more than %0d", name, reg_count, MAX_REGS));
      finish_bench();
    end
    if (reg_count > 0) begin
      require_file({case_dir, "regs.hex"});
      $readmemh({case_dir, "regs.hex"}, reg_list);
    end
    if (sample_count > 0) begin
      require_file({case_dir, "samples.hex"});
      u_source.load({case_dir, "samples.hex"}, sample_count);
    end
    if (word_count > 0) begin
      require_file({case_dir, "words.hex"});
      u_sink.load({case_dir, "words.hex"}, word_count);
    end
    if (meta[META_TABLE_WORDS] != 0) begin
      require_file({case_dir, "table.hex"});
      $readmemh({case_dir, "table.hex"}, table_words);
    end

    // CTRL and REPLAY_ADDR as the case sets them, without RUN
    ctrl_setting = (meta[META_TABLE_WORDS] != 0) ? (CTRL_CANCEL_EN | CTRL_TABLE_VALID) : 32'h0;
    replay_addr = 32'h0;
    for (int i = 0; i < reg_count; i++) begin
      if (reg_list[2 * i][11:0] == REG_CTRL)
        ctrl_setting = reg_list[2 * i + 1] & ~CTRL_RUN;
      if (reg_list[2 * i][11:0] == REG_REPLAY_ADDR)
        replay_addr = reg_list[2 * i + 1];
    end

    $display("case %s: %0d samples, %0d words (%0d main, %0d extra), %0d register writes, mode %0d, %0.3f samples a bit",
             name, sample_count, word_count, meta[META_MAIN_WORDS], meta[META_EXTRA], reg_count,
             meta[META_MODE], real'(meta[META_SPB]) / 65536.0);
    check_case_words();
  endtask

  // the counts and signature in meta.hex must agree with the words
  task automatic check_case_words();
    int main_words;
    int extra_words;
    logic [31:0] signature;
    main_words = 0;
    extra_words = 0;
    signature = 32'hFFFF_FFFF;
    for (int i = 0; i < word_count; i++) begin
      if (desired_soft(u_sink.expected[i]) != 0)
        main_words++;
      else
        extra_words++;
      if (i < meta[META_REPLAY_WORDS])
        signature = misr_step(signature, u_sink.expected[i]);
    end
    if (main_words != meta[META_MAIN_WORDS])
      fail($sformatf("case: words.hex holds %0d main words, meta.hex says %0d", main_words, meta[META_MAIN_WORDS]));
    if (meta[META_MODE] == MODE_LIVE && extra_words != meta[META_EXTRA])
      fail($sformatf("case: words.hex holds %0d extra words, meta.hex says %0d", extra_words, meta[META_EXTRA]));
    if (meta[META_MODE] != MODE_LIVE && word_count >= meta[META_REPLAY_WORDS] && signature != meta[META_SIGNATURE])
      fail($sformatf("case: signature of words.hex is 0x%08h, meta.hex says 0x%08h", signature, meta[META_SIGNATURE]));
  endtask

  function automatic int replay_extra_words();
    int extra;
    extra = 0;
    for (int i = 0; i < meta[META_REPLAY_WORDS] && i < word_count; i++)
      if (desired_soft(u_sink.expected[i]) == 0)
        extra++;
    return extra;
  endfunction

  // ------------------------------------------------------------------
  // software operations

  // reset both domains, then wait until the CLK side answers
  task automatic bring_up();
    $display("%0t: reset", $time);

    // Both resets start high, so that each has a falling edge. Simulation
    // applies an asynchronous reset on that edge, and the flops behind a clock
    // gate, which is off during the reset, see no other. hresetn falls before
    // the first hclk edge. rst_n falls after two clk edges, which clock ones
    // into the reset synchronizer, so that its output falls too.
    #(0.5ns);
    u_ahb.reset_assert();
    clk_cycles(2);
    #(1ns);
    rst_n = 1'b0;
    clk_cycles(8);
    u_ahb.reset_release();
    #(clk_period * 2.3);
    rst_n = 1'b1;
    wait_clk_domain(40);
    u_ahb.timing_check = 1;
  endtask

  task automatic wait_clk_domain(input int tries);
    logic [31:0] data;
    int resp;
    for (int i = 0; i < tries; i++) begin
      u_ahb.read(REG_ID, data, resp);
      if (resp == RESP_OKAY)
        return;
    end
    fail($sformatf("CLK domain still answers ERROR after %0d reads of ID", tries));
  endtask

  task automatic load_table(input bit junk = 0);
    u_ahb.write_ok(REG_MEM_ADDR, MEM_TABLE);
    for (int i = 0; i < 256; i++)
      u_ahb.write_ok(REG_MEM_DATA, junk ? $urandom() : table_words[i]);
  endtask

  // the case's writes, then CTRL without RUN
  task automatic write_case_registers();
    for (int i = 0; i < reg_count; i++)
      if (reg_list[2 * i][11:0] != REG_CTRL)
        u_ahb.write_ok(reg_list[2 * i][11:0], reg_list[2 * i + 1]);
    u_ahb.write_ok(REG_CTRL, ctrl_setting);
  endtask

  // stop, load the table while the canceller is off, then configure
  task automatic configure();
    $display("%0t: configure", $time);
    u_ahb.write_ok(REG_CTRL, 32'h0);
    if (meta[META_TABLE_WORDS] != 0)
      load_table();
    write_case_registers();
  endtask

  // write record words through the memory window
  task automatic load_record(input int address, input int first, input int number);
    u_ahb.write_ok(REG_MEM_ADDR, address & 32'hFFF);
    for (int i = 0; i < number; i++)
      u_ahb.write_ok(REG_MEM_DATA, u_source.samples[first + i]);
  endtask

  // random words into the record behind a region
  task automatic scramble_record(input int address, input int number);
    u_ahb.write_ok(REG_MEM_ADDR, address & 32'hFFF);
    for (int i = 0; i < number; i++)
      u_ahb.write_ok(REG_MEM_DATA, $urandom());
  endtask

  task automatic expect_counters(input int extra, input int drops, input bit overflow, input string what,
                                 input int neighbor_drops = 0);
    logic [31:0] data;
    u_ahb.read_ok(REG_NEIGHBOR_DROP, data);
    if (data != neighbor_drops)
      fail($sformatf("%s: NEIGHBOR_DROP %0d, expected %0d", what, data, neighbor_drops));
    u_ahb.read_ok(REG_EXTRA_COUNT, data);
    if (data != extra)
      fail($sformatf("%s: EXTRA_COUNT %0d, expected %0d", what, data, extra));
    u_ahb.read_ok(REG_DROP_COUNT, data);
    if (data != drops)
      fail($sformatf("%s: DROP_COUNT %0d, expected %0d", what, data, drops));
    u_ahb.read_ok(REG_STATUS, data);
    if (data[2] != overflow)
      fail($sformatf("%s: STATUS.OVERFLOW %0d, expected %0d", what, data[2], overflow));
  endtask

  task automatic clear_counters();
    u_ahb.write_ok(REG_DROP_COUNT, 32'h0);
    u_ahb.write_ok(REG_EXTRA_COUNT, 32'h0);
    u_ahb.write_ok(REG_NEIGHBOR_DROP, 32'h0);
    u_ahb.write_ok(REG_STATUS, STATUS_OVERFLOW);
  endtask

  task automatic wait_samples();
    int next_report;
    int done;
    next_report = ((u_source.position - u_source.first) / 2048 + 1) * 2048;
    while (u_source.running) begin
      @(posedge clk);
      done = u_source.position - u_source.first;
      if (done >= next_report) begin
        $display("%0t: %0d samples presented, %0d words received", $time, done, u_sink.received);
        next_report += 2048;
      end
    end
  endtask

  // raise RUN, let the clear pass, then present the whole case
  task automatic run_live(input int gaps, input int ready, input int low = 0, input int high = 0,
                          input int check = 0);
    int limit;
    u_sink.start(check, ready, low, high);
    u_ahb.write_ok(REG_CTRL, ctrl_setting | CTRL_RUN);
    clk_cycles(8);
    $display("%0t: %0d samples live, %0d%% gaps", $time, sample_count, gaps);
    u_source.start(0, sample_count, gaps);
    wait_samples();
    limit = 2000 + (low + high) * 4;
    if (check == u_sink.CHECK_EXACT)
      u_sink.wait_words(word_count, limit, "live");
    else
      clk_cycles(limit);
    clk_cycles(200);
    $display("%0t: %0d words received, %0d main", $time, u_sink.received, u_sink.main_received);
  endtask

  task automatic stop_live();
    u_ahb.write_ok(REG_CTRL, ctrl_setting);
  endtask

  task automatic start_replay(input bit signature, input int words);
    u_ahb.write_ok(REG_REPLAY_ADDR, replay_addr);
    u_ahb.write_ok(REG_REPLAY_LEN, meta[META_REPLAY_LEN]);
    u_ahb.write_ok(REG_REPLAY_WORDS, words);
    $display("%0t: %s replay of %0d samples, %0d words", $time, signature ? "signature" : "normal",
             meta[META_REPLAY_LEN], words);
    u_ahb.write_ok(REG_REPLAY_CMD, REPLAY_START | (signature ? REPLAY_SIGNATURE : 32'h0));
  endtask

  task automatic wait_replay_done(input int timeout_cycles);
    logic [31:0] status;
    int polls;
    polls = 0;
    status = 0;
    while (!status[1] && polls < timeout_cycles / 16) begin
      clk_cycles(16);
      u_ahb.read_ok(REG_STATUS, status);
      polls++;
    end
    if (!status[1])
      fail("replay does not end");
    else if (status[0])
      fail("STATUS.REPLAY_BUSY still set with REPLAY_DONE");
  endtask

  // the self-test sequence after the record is loaded: start, poll, clear, read
  task automatic replay(input bit signature, input int timeout_cycles, output logic [31:0] misr);
    logic [31:0] status;
    start_replay(signature, meta[META_REPLAY_WORDS]);
    u_ahb.read_ok(REG_STATUS, status);
    if (status[1:0] != 2'b01)
      fail($sformatf("STATUS 0x%02h right after START, expected BUSY and not DONE", status));
    wait_replay_done(timeout_cycles);
    u_ahb.write_ok(REG_STATUS, STATUS_DONE);
    u_ahb.expect_read(REG_STATUS, 32'h0, STATUS_DONE | STATUS_BUSY);
    u_ahb.read_ok(REG_MISR, misr);
    $display("%0t: replay done, MISR 0x%08h", $time, misr);
  endtask

  // live noise for a while, to leave state behind
  task automatic live_noise(input int cycles, input logic [31:0] ctrl);
    u_sink.start(u_sink.CHECK_COUNT, u_sink.READY_ALWAYS);
    u_ahb.write_ok(REG_CTRL, ctrl | CTRL_RUN);
    u_source.noise = 1;
    clk_cycles(cycles);
    u_source.noise = 0;
    u_ahb.write_ok(REG_CTRL, ctrl);
    clk_cycles(64);
    $display("%0t: %0d cycles of live noise gave %0d words", $time, cycles, u_sink.received);
  endtask

  // ------------------------------------------------------------------
  // register checks

  task automatic check_id();
    logic [31:0] data;
    u_ahb.read_ok(REG_ID, data);
    if (data[31:8] != 24'hACD1_01 || !(data[7:0] inside {8'd4, 8'd8, 8'd16}))
      fail($sformatf("ID reads 0x%08h, expected 0xACD101 with 4, 8 or 16 states", data));
  endtask

  // every register holds its specified reset value
  task automatic check_reset_values(input string what);
    logic [31:0] data;
    check_id();
    for (int i = 0; i < CONFIG_REGISTERS; i++) begin
      u_ahb.read_ok(CONFIG_MAP[i].addr, data);
      if (data !== CONFIG_MAP[i].reset)
        fail($sformatf("%s: register 0x%03h reads 0x%08h, reset value 0x%08h", what,
                       CONFIG_MAP[i].addr, data, CONFIG_MAP[i].reset));
    end
    for (int i = 0; i < STATUS_REGISTERS; i++) begin
      u_ahb.read_ok(STATUS_MAP[i].addr, data);
      if (data !== STATUS_MAP[i].reset)
        fail($sformatf("%s: register 0x%03h reads 0x%08h, reset value 0x%08h", what,
                       STATUS_MAP[i].addr, data, STATUS_MAP[i].reset));
    end
  endtask

  // every field bit holds both values, and other bits read as 0
  task automatic check_field_bits();
    logic [31:0] data;
    for (int i = 0; i < CONFIG_REGISTERS; i++) begin
      u_ahb.write_ok(CONFIG_MAP[i].addr, 32'hFFFF_FFFF);
      u_ahb.read_ok(CONFIG_MAP[i].addr, data);
      if (data !== CONFIG_MAP[i].bits)
        fail($sformatf("register 0x%03h reads 0x%08h after writing ones, expected 0x%08h",
                       CONFIG_MAP[i].addr, data, CONFIG_MAP[i].bits));
      u_ahb.write_ok(CONFIG_MAP[i].addr, 32'h0);
      u_ahb.expect_read(CONFIG_MAP[i].addr, 32'h0);
      u_ahb.write_ok(CONFIG_MAP[i].addr, CONFIG_MAP[i].reset);
    end
  endtask

  // writes to read-only registers answer OKAY and change nothing
  task automatic check_read_only();
    logic [31:0] previous [4];
    logic [11:0] addresses [4];
    addresses = '{REG_ID, REG_MISR, REG_WRITE_PTR, REG_REPLAY_CMD};
    foreach (addresses[i])
      u_ahb.read_ok(addresses[i], previous[i]);
    u_ahb.write_ok(REG_ID, 32'h0);
    u_ahb.write_ok(REG_MISR, 32'h1234_5678);
    u_ahb.write_ok(REG_WRITE_PTR, 32'h0000_0ABC);
    u_ahb.write_ok(REG_REPLAY_CMD, 32'h0000_0000);
    foreach (addresses[i])
      u_ahb.expect_read(addresses[i], previous[i]);
    u_ahb.write_ok(REG_NEIGHBOR_DROP, 32'hFFFF_FFFF);
    u_ahb.expect_read(REG_NEIGHBOR_DROP, 32'h0);
  endtask

  // register image for before-and-after comparisons
  logic [11:0] image_addr [$];
  logic [31:0] image_now [64];
  logic [31:0] image_then [64];

  task automatic build_image_list();
    bit seen;
    image_addr = '{REG_CTRL, REG_REPLAY_ADDR, REG_REPLAY_LEN, REG_REPLAY_WORDS, REG_MEM_ADDR};
    for (int i = 0; i < CONFIG_REGISTERS; i++) begin
      seen = 0;
      foreach (image_addr[j])
        if (image_addr[j] == CONFIG_MAP[i].addr)
          seen = 1;
      if (!seen)
        image_addr.push_back(CONFIG_MAP[i].addr);
    end
  endtask

  task automatic read_image(output logic [31:0] values [64]);
    foreach (image_addr[i])
      u_ahb.read_ok(image_addr[i], values[i]);
  endtask

  // compare two images, leaving out the address that the test itself changed
  task automatic compare_images(input logic [31:0] now [64], input logic [31:0] then [64],
                                input logic [11:0] skip, input string what);
    foreach (image_addr[i])
      if (image_addr[i] != skip && now[i] !== then[i])
        fail($sformatf("%s: register 0x%03h reads 0x%08h, expected 0x%08h", what, image_addr[i], now[i], then[i]));
  endtask

  // ------------------------------------------------------------------
  // AHB helpers

  // Wait until a time after the hclk edge that took the address phase. Look
  // just after each edge, so that the master has moved the slot on.
  task automatic wait_into_data_phase(input int slot, input int delay_ps);
    real left;
    while (u_ahb.data_slot != slot && !u_ahb.op_done[slot]) begin
      @(posedge hclk);
      #(1ps);
    end
    left = u_ahb.op_taken[slot] + delay_ps / 1000.0 - $realtime;
    if (left > 0.0)
      #(left);
  endtask

  task automatic wait_address_phase(input int slot);
    while (u_ahb.address_slot != slot && !u_ahb.op_done[slot])
      @(posedge hclk);
  endtask

  task automatic wait_position(input int position);
    while (u_source.running && u_source.position < position)
      @(posedge clk);
  endtask

  // transfer that must end in ERROR at once, decided in HCLK
  task automatic expect_fast_error(input logic [11:0] addr, input bit write, input logic [2:0] size,
                                   input string what);
    int slot;
    u_ahb.issue(addr, write, 32'hFFFF_FFFF, slot, size);
    u_ahb.wait_slot(slot);
    if (u_ahb.op_resp[slot] != RESP_ERROR)
      fail($sformatf("%s at 0x%03h answered %0d, expected ERROR", what, addr, u_ahb.op_resp[slot]));
    else if (u_ahb.op_waits[slot] != WAITS_ERROR)
      fail($sformatf("%s at 0x%03h: ERROR after %0d wait states, expected %0d", what, addr,
                     u_ahb.op_waits[slot], WAITS_ERROR));
  endtask

  // MEM_DATA access refused by the unit
  task automatic expect_window_error(input bit write, input string what);
    int resp;
    logic [31:0] data;
    if (write)
      u_ahb.write(REG_MEM_DATA, 32'hDEAD_BEEF, resp);
    else
      u_ahb.read(REG_MEM_DATA, data, resp);
    if (resp != RESP_ERROR)
      fail($sformatf("MEM_DATA %s %s answered %0d, expected ERROR", write ? "write" : "read", what, resp));
  endtask

  // dec_valid must stay 0 while the CLK domain is in reset
  bit reset_watch = 0;
  always @(posedge clk)
    if (reset_watch && dec_valid !== 1'b0)
      fail("dec_valid is not 0 during the CLK reset");

  // the slave shows idle while hresetn is low, from the second edge on
  bit hreset_seen = 0;
  always @(posedge hclk) begin
    if (!hresetn && hreset_seen && (ahb_readyout !== 1'b1 || ahb_resp !== 1'b0))
      fail("AHB slave not idle during hresetn");
    hreset_seen = !hresetn;
  end

  // ------------------------------------------------------------------
  // runs

  task automatic run_workload();
    real rate;
    real nominal;
    load_case(case_name == "" ? "workload" : case_name);
    bring_up();
    configure();
    run_live(0, u_sink.READY_MOSTLY);
    if (u_sink.position != word_count)
      fail($sformatf("workload: %0d of %0d words checked", u_sink.position, word_count));
    if (u_sink.main_received != meta[META_MAIN_WORDS])
      fail($sformatf("workload: %0d main words, expected %0d", u_sink.main_received, meta[META_MAIN_WORDS]));
    expect_counters(meta[META_EXTRA], 0, 0, "workload", meta[META_NEIGHBOR_DROP]);

    // main words per microsecond over the window
    rate = u_sink.desired_mbps();
    nominal = 1000.0 * 65536.0 / (clk_period * real'(meta[META_SPB]));
    $display("%0d main words in %0.2f us, nominal rate %0.3f Mbit/s",
             u_sink.window_words, real'(u_sink.window_end - u_sink.window_start) / 1000.0, nominal);
    $display("FIGURE desired_mbps %0.3f", rate);
    if (rate < 0.99 * nominal || rate > 1.01 * nominal)
      fail($sformatf("desired rate %0.3f Mbit/s is off the nominal %0.3f", rate, nominal));
  endtask

  task automatic run_replay_signature();
    logic [31:0] misr;
    logic [31:0] data;
    load_case(case_name == "" ? "replay_signature" : case_name);
    bring_up();
    configure();

    // first self-test after live noise, with dec_ready low throughout
    live_noise(3000, ctrl_setting);
    load_record(replay_addr, 0, meta[META_REPLAY_LEN]);
    clear_counters();
    u_sink.start(u_sink.CHECK_SILENT, u_sink.READY_NEVER);
    replay(1, 400_000, misr);
    if (misr != meta[META_SIGNATURE])
      fail($sformatf("first signature 0x%08h, expected 0x%08h", misr, meta[META_SIGNATURE]));
    expect_counters(replay_extra_words(), 0, 0, "signature replay", meta[META_NEIGHBOR_DROP]);

    // the signature stays while live traffic runs
    live_noise(2000, ctrl_setting);
    u_ahb.expect_read(REG_MISR, meta[META_SIGNATURE]);

    // other table, traffic and memory contents before the second self-test
    u_ahb.write_ok(REG_CTRL, 32'h0);
    load_table(1);
    scramble_record(replay_addr + meta[META_REPLAY_LEN], 256);
    live_noise(5000, CTRL_CANCEL_EN | CTRL_TABLE_VALID);
    u_ahb.write_ok(REG_CTRL, 32'h0);
    load_table();
    u_ahb.write_ok(REG_CTRL, ctrl_setting);
    load_record(replay_addr, 0, meta[META_REPLAY_LEN]);

    // RUN rises during this replay, with live samples waiting
    u_ahb.write_ok(REG_EXTRA_COUNT, 32'h0);
    u_sink.start(u_sink.CHECK_SILENT, u_sink.READY_MOSTLY);
    start_replay(1, meta[META_REPLAY_WORDS]);
    u_source.noise = 1;
    u_ahb.write_ok(REG_CTRL, ctrl_setting | CTRL_RUN);
    u_ahb.read_ok(REG_STATUS, data);
    if (!data[0])
      fail("replay not busy after RUN rose");
    wait_replay_done(400_000);
    u_sink.check_mode = u_sink.CHECK_COUNT;
    u_ahb.read_ok(REG_MISR, misr);
    if (misr != meta[META_SIGNATURE])
      fail($sformatf("second signature 0x%08h, expected 0x%08h", misr, meta[META_SIGNATURE]));
    clk_cycles(2000);
    u_source.noise = 0;
    u_ahb.write_ok(REG_CTRL, ctrl_setting);
    clk_cycles(100);
    $display("%0t: %0d live words after the replay", $time, u_sink.received);
    if (u_sink.received == 0)
      fail("no live word after a replay during which RUN rose");
    u_ahb.write_ok(REG_STATUS, STATUS_DONE | STATUS_OVERFLOW);

    // normal replay under long backpressure
    clear_counters();
    u_sink.start(u_sink.CHECK_EXACT, u_sink.READY_STRETCH, 300, 40);
    replay(0, 1_600_000, misr);
    u_sink.wait_words(meta[META_REPLAY_WORDS], 4000, "normal replay");
    clk_cycles(100);
    if (u_sink.received != meta[META_REPLAY_WORDS])
      fail($sformatf("normal replay sent %0d words, expected %0d", u_sink.received, meta[META_REPLAY_WORDS]));
    if (misr != meta[META_SIGNATURE])
      fail($sformatf("normal replay signature 0x%08h, expected 0x%08h", misr, meta[META_SIGNATURE]));
    expect_counters(replay_extra_words(), 0, 0, "normal replay", meta[META_NEIGHBOR_DROP]);

    // no words to fold ends at once with the seed
    u_sink.start(u_sink.CHECK_SILENT, u_sink.READY_ALWAYS);
    start_replay(1, 0);
    wait_replay_done(2000);
    u_ahb.expect_read(REG_MISR, 32'hFFFF_FFFF);
  endtask

  // CLK reset alone while a write to a CLK register is in flight
  task automatic clk_reset_in_traffic(input int delay_ps, input bit must_fail);
    int slot;
    int resp;
    logic [31:0] data;
    time fall;
    time rise;
    time waited;

    wait_position(u_source.position + 700);
    u_ahb.issue(REG_REPLAY_WORDS, 1'b1, 32'h0000_1357, slot);
    wait_into_data_phase(slot, delay_ps);
    $display("%0t: rst_n asserted %0d ps into a write, %0d words matched", $time, delay_ps, u_sink.position);
    u_ahb.timing_check = 0;
    u_sink.check_mode = u_sink.CHECK_COUNT;
    rst_n = 1'b0;
    fall = $time;
    clk_cycles(1);
    reset_watch = 1;

    // the write in flight ends within 3 hclk cycles of the fall
    u_ahb.wait_slot(slot);
    if (u_ahb.op_resp[slot] == RESP_ERROR) begin
      waited = u_ahb.op_error[slot] - fall;
      $display("ERROR seen at the hclk edge %0t after rst_n fell", waited);
      if (waited > time'(4 * hclk_period))
        fail($sformatf("ERROR for the write in flight began %0t after rst_n fell", waited));
    end else if (u_ahb.op_resp[slot] != RESP_OKAY || must_fail) begin
      fail($sformatf("write in flight at rst_n answered %0d, expected ERROR", u_ahb.op_resp[slot]));
    end
    $display("write in flight answered %s", u_ahb.op_resp[slot] == RESP_OKAY ? "OKAY" : "ERROR");

    // new accesses meet ERROR after one wait state
    hclk_cycles(4);
    expect_fast_error(REG_ID, 1'b0, 3'd2, "read of ID during the CLK reset");
    expect_fast_error(REG_CTRL, 1'b1, 3'd2, "write of CTRL during the CLK reset");
    expect_fast_error(REG_MEM_DATA, 1'b0, 3'd2, "read of MEM_DATA during the CLK reset");
    expect_fast_error(12'h02C, 1'b0, 3'd2, "unmapped read during the CLK reset");
    clk_cycles(20);

    // release with an access in the first hclk cycle afterwards
    u_ahb.issue(REG_REPLAY_WORDS, 1'b1, 32'h0000_2468, slot);
    wait_address_phase(slot);
    #(1ns);
    rst_n = 1'b1;
    rise = $time;
    reset_watch = 0;
    $display("%0t: rst_n released, a write in its address phase", $time);
    u_ahb.wait_slot(slot);
    if (u_ahb.op_resp[slot] != RESP_ERROR || u_ahb.op_waits[slot] != WAITS_ERROR)
      fail($sformatf("write in the first cycle after rst_n answered %0d after %0d wait states, expected ERROR at once",
                     u_ahb.op_resp[slot], u_ahb.op_waits[slot]));

    // an address phase 6 hclk cycles after the rise is served
    while ($time + time'(2 * hclk_period) < rise + time'(6 * hclk_period))
      @(posedge hclk);
    #(1ns);
    u_ahb.issue(REG_ID, 1'b0, 32'h0, slot);
    u_ahb.wait_slot(slot);
    if (u_ahb.op_resp[slot] != RESP_OKAY)
      fail($sformatf("read 6 hclk cycles after rst_n rose (at %0t) answered %0d, expected OKAY",
                     u_ahb.op_start[slot] - rise, u_ahb.op_resp[slot]));
    u_ahb.timing_check = 1;

    // registers are back at their reset values, and the first write had no effect
    check_reset_values("after rst_n");
    expect_counters(0, 0, 0, "after rst_n");

    // the table is writable at once, because TABLE_VALID was cleared
    u_ahb.write_ok(REG_CTRL, CTRL_CANCEL_EN);
    u_ahb.write_ok(REG_MEM_ADDR, MEM_TABLE);
    u_ahb.write_ok(REG_MEM_DATA, table_words[0]);
    u_ahb.write_ok(REG_CTRL, 32'h0);

    // samples go on, but RUN is 0
    u_sink.start(u_sink.CHECK_SILENT, u_sink.READY_MOSTLY);
    clk_cycles(300);
    u_source.running = 0;
  endtask

  // HCLK reset alone while a MEM_DATA write is in flight
  task automatic hclk_reset_in_traffic(input int delay_ps, input logic [11:0] address,
                                       input logic [31:0] first_value);
    int slot;
    logic [31:0] old_word;
    logic [31:0] new_word;
    logic [31:0] data;
    real no_effect_ns;
    real effect_ns;
    int effect;

    // known word at the target
    old_word = $urandom();
    new_word = ~old_word;
    u_ahb.write_ok(REG_MEM_ADDR, address);
    u_ahb.write_ok(REG_MEM_DATA, old_word);
    u_ahb.write_ok(REG_MEM_ADDR, address);
    read_image(image_then);

    u_ahb.issue(REG_MEM_DATA, 1'b1, new_word, slot);
    wait_into_data_phase(slot, delay_ps);
    $display("%0t: hresetn asserted %0d ps into a MEM_DATA write, %0d words matched", $time, delay_ps,
             u_sink.position);
    u_ahb.timing_check = 0;
    u_ahb.reset_assert();

    // The request rises at the end of the first data-phase cycle, or one cycle
    // later after an OKAY at once, and the CLK side samples it at the next clk edge.
    no_effect_ns = hclk_period;
    effect_ns = (u_ahb.op_follows[slot] ? 2.0 : 1.0) * hclk_period + clk_period;
    u_ahb.wait_slot(slot);

    // first access in the first hclk cycle after the release
    u_ahb.issue(REG_REPLAY_WORDS, 1'b1, first_value, slot);
    u_ahb.reset_release(1);
    $display("%0t: hresetn released with a write in its address phase", $time);
    u_ahb.wait_slot(slot);
    if (u_ahb.op_resp[slot] != RESP_OKAY)
      fail($sformatf("write in the first cycle after hresetn answered %0d, expected OKAY", u_ahb.op_resp[slot]));
    $display("first write after hresetn took %0d wait states", u_ahb.op_waits[slot]);
    u_ahb.timing_check = 1;
    u_ahb.expect_read(REG_REPLAY_WORDS, first_value);

    // the write in flight took effect once or not at all
    effect = -1;
    u_ahb.read_ok(REG_MEM_ADDR, data);
    if (data == address) begin
      u_ahb.read_ok(REG_MEM_DATA, data);
      if (data != old_word)
        fail($sformatf("MEM_ADDR kept but the word is 0x%08h, expected the old 0x%08h", data, old_word));
      $display("write in flight at hresetn had no effect");
      effect = 0;
    end else if (data == address + 1) begin
      u_ahb.write_ok(REG_MEM_ADDR, address);
      u_ahb.read_ok(REG_MEM_DATA, data);
      if (data != new_word)
        fail($sformatf("MEM_ADDR advanced but the word is 0x%08h, expected 0x%08h", data, new_word));
      $display("write in flight at hresetn took effect");
      effect = 1;
    end else begin
      fail($sformatf("MEM_ADDR is 0x%04h after hresetn, expected 0x%04h or one more", data, address));
    end

    // which of the two, where the time of hresetn decides it
    if (effect == 1 && delay_ps < no_effect_ns * 1000.0)
      fail($sformatf("write took effect with hresetn %0d ps into its data phase, before its request", delay_ps));
    if (effect == 0 && delay_ps > effect_ns * 1000.0)
      fail($sformatf("write had no effect with hresetn %0d ps into its data phase, after the CLK side took it",
                     delay_ps));

    // configuration kept
    u_ahb.write_ok(REG_MEM_ADDR, address);
    read_image(image_now);
    compare_images(image_now, image_then, REG_REPLAY_WORDS, "after hresetn");
  endtask

  // hresetn times into a MEM_DATA write in ps, several just after the CLK side has taken it
  int hreset_delays [16] = '{2000, 12000, 22000, 26000, 30000, 31500, 33000, 34500, 36000, 37500,
                             39000, 52000, 72000, 102000, 132000, 162000};

  task automatic run_resets();
    load_case(case_name == "" ? "workload" : case_name);
    bring_up();
    build_image_list();

    // CLK reset early, half way and late in a register write
    for (int pass = 0; pass < 3; pass++) begin
      configure();
      u_sink.start(u_sink.CHECK_EXACT, u_sink.READY_MOSTLY);
      u_ahb.write_ok(REG_CTRL, ctrl_setting | CTRL_RUN);
      clk_cycles(8);
      u_source.start(0, sample_count);
      clk_reset_in_traffic(pass == 0 ? 3000 : pass == 1 ? 31000 : 95000, pass == 0);
    end

    // the whole case with HCLK resets in the middle
    configure();
    u_sink.start(u_sink.CHECK_EXACT, u_sink.READY_MOSTLY);
    u_ahb.write_ok(REG_CTRL, ctrl_setting | CTRL_RUN);
    clk_cycles(8);
    u_source.start(0, sample_count);
    wait_position(sample_count / 4);
    foreach (hreset_delays[i])
      hclk_reset_in_traffic(hreset_delays[i], 12'h100 + 12'(i), 32'h0000_0AC0 + i);
    wait_samples();
    u_sink.wait_words(word_count, 4000, "resets");
    clk_cycles(200);
    if (u_sink.position != word_count)
      fail($sformatf("resets: %0d of %0d words checked", u_sink.position, word_count));
    expect_counters(meta[META_EXTRA], 0, 0, "after hresetn", meta[META_NEIGHBOR_DROP]);

    // in test_mode rst_n reaches the CLK flops without the synchronizer
    $display("%0t: rst_n in test_mode", $time);
    u_ahb.write_ok(REG_REPLAY_WORDS, 32'h0000_3C3C);
    test_mode = 1'b1;
    clk_cycles(4);
    u_ahb.expect_read(REG_REPLAY_WORDS, 32'h0000_3C3C);
    u_ahb.timing_check = 0;
    #(3ns);
    rst_n = 1'b0;
    clk_cycles(3);
    rst_n = 1'b1;
    clk_cycles(2);
    test_mode = 1'b0;
    wait_clk_domain(40);
    u_ahb.timing_check = 1;
    u_ahb.expect_read(REG_REPLAY_WORDS, 32'h0);
  endtask

  // pipelined transfers, some to another slave that inserts wait states
  task automatic back_to_back();
    int slots [$];
    int slot;
    logic [31:0] expected [$];
    bit          check [$];
    int          want [$];

    u_ahb.issue(REG_REPLAY_WORDS, 1, 32'h1111, slot);            slots.push_back(slot); want.push_back(RESP_OKAY);  check.push_back(0); expected.push_back(0);
    u_ahb.issue(REG_REPLAY_WORDS, 0, 0, slot);                   slots.push_back(slot); want.push_back(RESP_OKAY);  check.push_back(1); expected.push_back(32'h1111);
    u_ahb.issue(12'h000, 0, 0, slot, 3'd2, 0, 1, 3);             slots.push_back(slot); want.push_back(RESP_OKAY);  check.push_back(0); expected.push_back(0);
    u_ahb.issue(REG_REPLAY_WORDS, 1, 32'h2222, slot);            slots.push_back(slot); want.push_back(RESP_OKAY);  check.push_back(0); expected.push_back(0);
    u_ahb.issue(REG_REPLAY_WORDS, 0, 0, slot);                   slots.push_back(slot); want.push_back(RESP_OKAY);  check.push_back(1); expected.push_back(32'h2222);
    u_ahb.issue(12'h0FC, 0, 0, slot);                            slots.push_back(slot); want.push_back(RESP_ERROR); check.push_back(0); expected.push_back(0);
    u_ahb.issue(REG_REPLAY_WORDS, 1, 32'h3333, slot, 3'd1);      slots.push_back(slot); want.push_back(RESP_ERROR); check.push_back(0); expected.push_back(0);
    u_ahb.issue(REG_REPLAY_WORDS, 0, 0, slot);                   slots.push_back(slot); want.push_back(RESP_OKAY);  check.push_back(1); expected.push_back(32'h2222);
    u_ahb.issue(REG_REPLAY_LEN, 1, 32'h0123, slot, 3'd2, 0, 0, 0, 2'b01);
                                                                 slots.push_back(slot); want.push_back(RESP_OKAY);  check.push_back(0); expected.push_back(0);
    u_ahb.issue(REG_REPLAY_LEN, 1, 32'h0456, slot);              slots.push_back(slot); want.push_back(RESP_OKAY);  check.push_back(0); expected.push_back(0);
    u_ahb.issue(12'h7F0, 1, 0, slot, 3'd2, 0, 1, 5);             slots.push_back(slot); want.push_back(RESP_OKAY);  check.push_back(0); expected.push_back(0);
    u_ahb.issue(REG_REPLAY_LEN, 0, 0, slot);                     slots.push_back(slot); want.push_back(RESP_OKAY);  check.push_back(1); expected.push_back(32'h0456);
    u_ahb.issue(REG_REPLAY_LEN, 1, 32'h0789, slot, 3'd2, 2);     slots.push_back(slot); want.push_back(RESP_OKAY);  check.push_back(0); expected.push_back(0);
    u_ahb.issue(REG_REPLAY_LEN, 0, 0, slot, 3'd2, 0, 0, 0, 2'b00);
                                                                 slots.push_back(slot); want.push_back(RESP_OKAY);  check.push_back(0); expected.push_back(0);
    u_ahb.issue(REG_REPLAY_LEN, 0, 0, slot);                     slots.push_back(slot); want.push_back(RESP_OKAY);  check.push_back(1); expected.push_back(32'h0789);
    u_ahb.issue(REG_MEM_ADDR, 1, 32'h0000_0123, slot);           slots.push_back(slot); want.push_back(RESP_OKAY);  check.push_back(0); expected.push_back(0);
    u_ahb.issue(REG_MEM_DATA, 1, 32'hCAFE_0001, slot);           slots.push_back(slot); want.push_back(RESP_OKAY);  check.push_back(0); expected.push_back(0);
    u_ahb.issue(REG_MEM_DATA, 1, 32'hCAFE_0002, slot);           slots.push_back(slot); want.push_back(RESP_OKAY);  check.push_back(0); expected.push_back(0);
    u_ahb.issue(REG_MEM_ADDR, 0, 0, slot);                       slots.push_back(slot); want.push_back(RESP_OKAY);  check.push_back(1); expected.push_back(32'h0125);
    u_ahb.issue(REG_MEM_ADDR, 1, 32'h0000_0124, slot);           slots.push_back(slot); want.push_back(RESP_OKAY);  check.push_back(0); expected.push_back(0);
    u_ahb.issue(REG_MEM_DATA, 0, 0, slot);                       slots.push_back(slot); want.push_back(RESP_OKAY);  check.push_back(1); expected.push_back(32'h0002);
    u_ahb.drain();

    foreach (slots[i]) begin
      if (u_ahb.op_resp[slots[i]] != want[i])
        fail($sformatf("back-to-back transfer %0d at 0x%03h answered %0d, expected %0d", i,
                       u_ahb.op_addr[slots[i]], u_ahb.op_resp[slots[i]], want[i]));
      else if (check[i] && (u_ahb.op_rdata[slots[i]] & 32'hFFFF) !== expected[i])
        fail($sformatf("back-to-back read %0d of 0x%03h gave 0x%08h, expected 0x%08h", i,
                       u_ahb.op_addr[slots[i]], u_ahb.op_rdata[slots[i]], expected[i]));
    end
  endtask

  // STATUS and counter clears while the hardware keeps setting them
  task automatic clears_under_traffic();
    logic [31:0] data;
    logic [31:0] count;
    int resp;

    $display("%0t: clears while words are dropped", $time);
    u_ahb.write_ok(REG_CTRL, 32'h0);
    u_sink.start(u_sink.CHECK_COUNT, u_sink.READY_NEVER);
    u_ahb.write_ok(REG_CTRL, CTRL_RUN);
    u_source.noise = 1;
    clk_cycles(1500);
    u_ahb.read_ok(REG_DROP_COUNT, count);
    if (count == 0)
      fail("no word dropped with dec_ready low for 1500 cycles");
    for (int i = 0; i < 8; i++) begin
      u_ahb.write_ok(REG_STATUS, STATUS_OVERFLOW);
      u_ahb.write_ok(REG_DROP_COUNT, 32'h0);
      clk_cycles(40 + 7 * i);
      u_ahb.read_ok(REG_STATUS, data);
      if (!data[2])
        fail("STATUS.OVERFLOW clear while words are dropped left it at 0");
      u_ahb.read_ok(REG_DROP_COUNT, data);
      if (data == 0 || data >= count)
        fail($sformatf("DROP_COUNT %0d after a clear while dropping, %0d before", data, count));
    end
    u_source.noise = 0;
    clk_cycles(100);
    clear_counters();
    expect_counters(0, 0, 0, "clears with no traffic");
    u_ahb.write_ok(REG_CTRL, 32'h0);
    u_sink.set_ready(u_sink.READY_ALWAYS);
    clk_cycles(100);
  endtask

  task automatic run_ahb();
    logic [31:0] data;
    logic [31:0] pattern [16];
    int slot;
    logic [11:0] unmapped [24];

    unmapped = '{12'h034, 12'h030, 12'h03C, 12'h05C, 12'h07C, 12'h094, 12'h098, 12'h09C,
                 12'h0AC, 12'h0B0, 12'h0BC, 12'h0C0, 12'h0E8, 12'h0EC, 12'h0F8, 12'h0FC,
                 12'h100, 12'h404, 12'h800, 12'hFFC, 12'h005, 12'h00E, 12'h017, 12'h0F6};
    load_case(case_name == "" ? "replay_signature" : case_name);
    bring_up();

    $display("%0t: reset values and field bits", $time);
    check_reset_values("after reset");
    check_field_bits();
    check_read_only();

    $display("%0t: ERROR responses decided in HCLK", $time);
    u_ahb.write_ok(REG_REPLAY_WORDS, 32'h0000_5A5A);
    foreach (unmapped[i]) begin
      expect_fast_error(unmapped[i], 1'b0, 3'd2, "unmapped read");
      expect_fast_error(unmapped[i], 1'b1, 3'd2, "unmapped write");
    end
    expect_fast_error(REG_REPLAY_WORDS, 1'b1, 3'd0, "byte write");
    expect_fast_error(REG_REPLAY_WORDS, 1'b1, 3'd1, "halfword write");
    expect_fast_error(REG_ID, 1'b0, 3'd0, "byte read");
    expect_fast_error(REG_ID, 1'b0, 3'd1, "halfword read");
    expect_fast_error(REG_MEM_DATA, 1'b1, 3'd3, "doubleword write");
    u_ahb.expect_read(REG_REPLAY_WORDS, 32'h0000_5A5A);

    $display("%0t: back-to-back transfers", $time);
    back_to_back();

    $display("%0t: memory window", $time);
    for (int i = 0; i < 16; i++)
      pattern[i] = $urandom();
    u_ahb.write_ok(REG_MEM_ADDR, 32'h0000_0FF8);
    for (int i = 0; i < 16; i++)
      u_ahb.write_ok(REG_MEM_DATA, pattern[i]);
    u_ahb.expect_read(REG_MEM_ADDR, 32'h0000_0008);
    u_ahb.write_ok(REG_MEM_ADDR, 32'h0000_0FF8);
    for (int i = 0; i < 16; i++)
      u_ahb.expect_read(REG_MEM_DATA, pattern[i]);
    load_table();
    u_ahb.expect_read(REG_MEM_ADDR, 32'h0000_1100);
    u_ahb.write_ok(REG_MEM_ADDR, MEM_TABLE | 32'hFFE);
    u_ahb.expect_read(REG_MEM_DATA, table_words[254]);
    u_ahb.expect_read(REG_MEM_DATA, table_words[255]);
    u_ahb.expect_read(REG_MEM_ADDR, MEM_TABLE);
    u_ahb.expect_read(REG_MEM_DATA, table_words[0]);

    $display("%0t: record refused while recording", $time);
    u_ahb.write_ok(REG_CTRL, CTRL_RECORD);
    u_ahb.write_ok(REG_MEM_ADDR, 32'h0000_0FFC);
    expect_window_error(1, "while recording");
    expect_window_error(0, "while recording");
    u_ahb.expect_read(REG_MEM_ADDR, 32'h0000_0FFC);
    u_ahb.write_ok(REG_MEM_ADDR, MEM_TABLE | 32'h10);
    u_ahb.expect_read(REG_MEM_DATA, table_words[16]);
    u_ahb.write_ok(REG_CTRL, 32'h0);
    u_ahb.write_ok(REG_MEM_ADDR, 32'h0000_0FFC);
    u_ahb.expect_read(REG_MEM_DATA, pattern[4]);

    $display("%0t: table refused while the canceller is on", $time);
    u_ahb.write_ok(REG_CTRL, CTRL_CANCEL_EN | CTRL_TABLE_VALID);
    u_ahb.write_ok(REG_MEM_ADDR, MEM_TABLE | 32'h20);
    expect_window_error(1, "to the table while the canceller is on");
    expect_window_error(0, "to the table while the canceller is on");
    u_ahb.expect_read(REG_MEM_ADDR, MEM_TABLE | 32'h20);
    u_ahb.write_ok(REG_MEM_ADDR, 32'h0000_0FFB);
    u_ahb.expect_read(REG_MEM_DATA, pattern[3]);
    u_ahb.write_ok(REG_MEM_ADDR, MEM_TABLE | 32'h20);
    u_ahb.write_ok(REG_CTRL, CTRL_TABLE_VALID);
    u_ahb.expect_read(REG_MEM_DATA, table_words[32]);
    u_ahb.write_ok(REG_CTRL, CTRL_CANCEL_EN);
    u_ahb.expect_read(REG_MEM_DATA, table_words[33]);
    u_ahb.write_ok(REG_CTRL, 32'h0);

    $display("%0t: record refused and START ignored during a replay", $time);
    configure();
    load_record(replay_addr, 0, meta[META_REPLAY_LEN]);
    u_sink.start(u_sink.CHECK_SILENT, u_sink.READY_ALWAYS);
    start_replay(1, meta[META_REPLAY_WORDS]);
    u_ahb.write_ok(REG_MEM_ADDR, replay_addr);
    expect_window_error(1, "to the record during a replay");
    expect_window_error(0, "to the record during a replay");
    u_ahb.expect_read(REG_MEM_ADDR, replay_addr);
    u_ahb.write_ok(REG_REPLAY_CMD, REPLAY_START);
    wait_replay_done(400_000);
    u_ahb.expect_read(REG_MISR, meta[META_SIGNATURE]);
    clk_cycles(200);
    u_ahb.expect_read(REG_STATUS, STATUS_DONE, STATUS_DONE | STATUS_BUSY);
    u_ahb.write_ok(REG_STATUS, 32'h0);
    u_ahb.expect_read(REG_STATUS, STATUS_DONE, STATUS_DONE);
    u_ahb.write_ok(REG_STATUS, STATUS_DONE);
    u_ahb.expect_read(REG_STATUS, 32'h0, STATUS_DONE);

    clears_under_traffic();

    $display("%0t: first access after hresetn", $time);
    u_ahb.timing_check = 0;
    u_ahb.reset_assert();
    hclk_cycles(3);
    u_ahb.issue(REG_REPLAY_WORDS, 1'b1, 32'h0000_7E57, slot);
    u_ahb.reset_release(1);
    u_ahb.wait_slot(slot);
    if (u_ahb.op_resp[slot] != RESP_OKAY)
      fail($sformatf("write in the first cycle after hresetn answered %0d, expected OKAY", u_ahb.op_resp[slot]));
    u_ahb.timing_check = 1;
    u_ahb.expect_read(REG_REPLAY_WORDS, 32'h0000_7E57);
    u_ahb.reset_assert();
    hclk_cycles(2);
    u_ahb.issue(12'h0FC, 1'b0, 32'h0, slot);
    u_ahb.reset_release(1);
    u_ahb.wait_slot(slot);
    if (u_ahb.op_resp[slot] != RESP_ERROR || u_ahb.op_waits[slot] != WAITS_ERROR)
      fail("unmapped read in the first cycle after hresetn not answered with ERROR at once");
    u_ahb.expect_read(REG_REPLAY_WORDS, 32'h0000_7E57);
  endtask

  // MISR read during a stalled normal replay must equal a prefix signature
  function automatic int misr_prefix(input logic [31:0] misr);
    logic [31:0] signature;
    signature = 32'hFFFF_FFFF;
    if (misr == signature)
      return 0;
    for (int i = 0; i < word_count; i++) begin
      signature = misr_step(signature, u_sink.expected[i]);
      if (signature == misr)
        return i + 1;
    end
    return -1;
  endfunction

  task automatic run_backpressure();
    logic [31:0] data;
    logic [31:0] misr;
    logic [15:0] leftover [FIFO_WORDS];
    int drops;
    int folded;

    load_case(case_name == "" ? "workload" : case_name);
    bring_up();
    configure();

    // stalls of 100 cycles at the top rate lose nothing
    run_live(0, u_sink.READY_STRETCH, 100, 100);
    if (u_sink.position != word_count)
      fail($sformatf("100-cycle stalls: %0d of %0d words checked", u_sink.position, word_count));
    expect_counters(meta[META_EXTRA], 0, 0, "100-cycle stalls", meta[META_NEIGHBOR_DROP]);

    // long stalls overflow the FIFO
    stop_live();
    clear_counters();
    run_live(0, u_sink.READY_STRETCH, 900, 300, u_sink.CHECK_SUBSEQUENCE);
    drops = word_count - u_sink.received;
    $display("%0t: %0d words received, %0d dropped", $time, u_sink.received, drops);
    if (drops <= 0)
      fail("long stalls dropped no word");
    expect_counters(meta[META_EXTRA], drops, 1, "long stalls", meta[META_NEIGHBOR_DROP]);
    u_ahb.write_ok(REG_STATUS, STATUS_OVERFLOW);
    u_ahb.expect_read(REG_STATUS, 32'h0, STATUS_OVERFLOW);
    u_ahb.write_ok(REG_DROP_COUNT, 32'hFFFF_FFFF);
    u_ahb.expect_read(REG_DROP_COUNT, 32'h0);

    // live words left in a full FIFO
    stop_live();
    u_sink.start(u_sink.CHECK_COUNT, u_sink.READY_NEVER);
    u_ahb.write_ok(REG_CTRL, ctrl_setting | CTRL_RUN);
    clk_cycles(8);
    u_source.start(0, 2000);
    wait_samples();
    stop_live();
    for (int i = 0; i < FIFO_WORDS; i++)
      leftover[i] = u_sink.expected[i];

    // a signature replay sends them first and then nothing
    load_case("replay_signature");
    configure();
    load_record(replay_addr, 0, meta[META_REPLAY_LEN]);
    clear_counters();
    start_replay(1, meta[META_REPLAY_WORDS]);
    for (int i = 0; i < FIFO_WORDS; i++)
      u_sink.expected[i] = leftover[i];
    u_sink.expected_count = FIFO_WORDS;
    u_sink.start(u_sink.CHECK_EXACT, u_sink.READY_MOSTLY);
    wait_replay_done(400_000);
    u_ahb.write_ok(REG_STATUS, STATUS_DONE);
    clk_cycles(100);
    if (u_sink.received != FIFO_WORDS)
      fail($sformatf("%0d words left the FIFO around a signature replay, expected the %0d live ones",
                     u_sink.received, FIFO_WORDS));
    u_ahb.expect_read(REG_MISR, meta[META_SIGNATURE]);
    expect_counters(replay_extra_words(), 0, 0, "signature replay", meta[META_NEIGHBOR_DROP]);

    // a stalled normal replay has folded exactly the words that the FIFO holds
    load_case("replay_signature");
    clear_counters();
    u_sink.start(u_sink.CHECK_EXACT, u_sink.READY_NEVER);
    start_replay(0, meta[META_REPLAY_WORDS]);
    clk_cycles(3 * meta[META_REPLAY_LEN] + 2000);
    u_ahb.read_ok(REG_MISR, misr);
    folded = misr_prefix(misr);
    $display("%0t: stalled replay has folded %0d words, MISR 0x%08h", $time, folded, misr);
    if (folded != FIFO_WORDS)
      fail($sformatf("stalled replay folded %0d words, expected the %0d that the FIFO holds", folded, FIFO_WORDS));
    u_ahb.read_ok(REG_STATUS, data);
    if (!data[0])
      fail("replay not busy while stalled");
    u_sink.set_ready(u_sink.READY_ALWAYS);
    wait_replay_done(400_000);
    u_sink.wait_words(meta[META_REPLAY_WORDS], 4000, "stalled replay");
    clk_cycles(100);
    if (u_sink.received != meta[META_REPLAY_WORDS])
      fail($sformatf("stalled replay sent %0d words, expected %0d", u_sink.received, meta[META_REPLAY_WORDS]));
    u_ahb.expect_read(REG_MISR, meta[META_SIGNATURE]);
    expect_counters(replay_extra_words(), 0, 0, "stalled replay", meta[META_NEIGHBOR_DROP]);
  endtask

  // check a case's words, live or replayed as its mode says
  task automatic run_case(input string name, input int gaps);
    logic [31:0] misr;
    load_case(name);
    bring_up();
    configure();
    if (meta[META_MODE] == MODE_LIVE) begin
      run_live(gaps, u_sink.READY_MOSTLY);
    end else begin
      load_record(replay_addr, 0, sample_count);
      u_sink.start(meta[META_MODE] == MODE_SIGNATURE ? u_sink.CHECK_SILENT : u_sink.CHECK_EXACT,
                   u_sink.READY_MOSTLY);
      replay(meta[META_MODE] == MODE_SIGNATURE, 1_000_000, misr);
      if (misr != meta[META_SIGNATURE])
        fail($sformatf("%s: signature 0x%08h, expected 0x%08h", name, misr, meta[META_SIGNATURE]));
      if (meta[META_MODE] == MODE_REPLAY)
        u_sink.wait_words(word_count, 4000, name);
      clk_cycles(200);
    end
    if (meta[META_MODE] != MODE_SIGNATURE) begin
      if (u_sink.position != word_count)
        fail($sformatf("%s: %0d of %0d words checked", name, u_sink.position, word_count));
      if (u_sink.main_received != meta[META_MAIN_WORDS])
        fail($sformatf("%s: %0d main words, expected %0d", name, u_sink.main_received, meta[META_MAIN_WORDS]));
    end
    expect_counters(meta[META_EXTRA], 0, 0, name, meta[META_NEIGHBOR_DROP]);
    $display("%s: %0d words, %0d extra, %0d neighbor bits dropped", name, word_count, meta[META_EXTRA],
             meta[META_NEIGHBOR_DROP]);
  endtask

  // Run the case again with gaps, from a new reset, because all twelve runs are in use.
  task automatic run_neighbor_slow();
    run_case(case_name == "" ? "neighbor_slow" : case_name, 0);
    run_case(case_name == "" ? "neighbor_slow" : case_name, 35);
  endtask

  // desired bit errors of the main words against the transmitted bits
  logic [1:0]  truth [u_sink.MAX_WORDS];
  logic [31:0] figure [3];

  // read the transmitted bits and the case's error figures
  task automatic load_figures();
    require_file({case_dir, "truth.hex"});
    require_file({case_dir, "figure.hex"});
    require_values({case_dir, "truth.hex"}, meta[META_MAIN_WORDS]);
    require_values({case_dir, "figure.hex"}, 3);
    $readmemh({case_dir, "truth.hex"}, truth);
    $readmemh({case_dir, "figure.hex"}, figure);
  endtask

  task automatic count_errors(output int errors, output int checked);
    int main_index;
    errors = 0;
    checked = 0;
    main_index = 0;
    for (int i = 0; i < u_sink.received && i < u_sink.MAX_WORDS; i++) begin
      if (desired_soft(u_sink.taken[i]) != 0) begin
        if (main_index < meta[META_MAIN_WORDS] && truth[main_index] != 2) begin
          checked++;
          if (u_sink.taken[i][13] != truth[main_index][0])
            errors++;
        end
        main_index++;
      end
    end
  endtask

  task automatic run_canceller_alignment();
    int errors;
    int checked;
    int errors_off;
    int checked_off;

    load_case(case_name == "" ? "canceller_alignment" : case_name);
    load_figures();
    bring_up();
    configure();

    // with the canceller, every word as the model gives it
    run_live(0, u_sink.READY_MOSTLY);
    if (u_sink.position != word_count)
      fail($sformatf("canceller on: %0d of %0d words checked", u_sink.position, word_count));
    expect_counters(meta[META_EXTRA], 0, 0, "canceller on", meta[META_NEIGHBOR_DROP]);
    count_errors(errors, checked);
    $display("canceller on: %0d desired bit errors in %0d main words", errors, checked);
    $display("FIGURE canceller_bit_errors %0d", errors);
    if (errors != figure[0] || checked != figure[2])
      fail($sformatf("canceller on: %0d errors in %0d words, the case gives %0d in %0d",
                     errors, checked, figure[0], figure[2]));

    // the same samples without it
    stop_live();
    ctrl_setting = ctrl_setting & ~CTRL_CANCEL_EN;
    run_live(0, u_sink.READY_MOSTLY, 0, 0, u_sink.CHECK_COUNT);
    count_errors(errors_off, checked_off);
    $display("canceller off: %0d desired bit errors in %0d main words, the case gives %0d",
             errors_off, checked_off, figure[1]);
    $display("FIGURE canceller_off_bit_errors %0d", errors_off);
    if (errors_off != figure[1])
      fail($sformatf("canceller off: %0d errors, the case gives %0d", errors_off, figure[1]));
    if (errors_off <= errors)
      fail($sformatf("the canceller removes nothing: %0d errors without it, %0d with it", errors_off, errors));
  endtask

  // With the neighbor tracker disabled no word may carry a neighbor field or the neighbor lock flag.
  task automatic check_unlocked_words(input string what);
    int flagged;
    flagged = 0;
    for (int i = 0; i < u_sink.received && i < u_sink.MAX_WORDS; i++)
      if (u_sink.taken[i][14] || neighbor_soft(u_sink.taken[i]) != 0 || desired_soft(u_sink.taken[i]) == 0)
        flagged++;
    if (flagged != 0)
      fail($sformatf("%s: %0d words carry a neighbor field or lock flag with the tracker disabled", what, flagged));
  endtask

  function automatic int locked_words();
    int locked;
    locked = 0;
    for (int i = 0; i < u_sink.received && i < u_sink.MAX_WORDS; i++)
      if (u_sink.taken[i][14])
        locked++;
    return locked;
  endfunction

  // The specification lets a case with a neighbor that leaves or arrives give
  // up to 8 desired bit errors more than with the neighbor tracker disabled.
  localparam int LOCK_ALLOWANCE = 8;

  // desired bit errors as designed and with the neighbor tracker disabled, from a new reset
  task automatic run_lock_case(input string name, input int allowance);
    int errors;
    int checked;
    int errors_off;
    int checked_off;
    int locked;

    load_case(name);
    load_figures();
    bring_up();
    configure();

    // as designed, every word as the model gives it
    run_live(0, u_sink.READY_MOSTLY);
    if (u_sink.position != word_count)
      fail($sformatf("%s: %0d of %0d words checked", name, u_sink.position, word_count));
    if (u_sink.main_received != meta[META_MAIN_WORDS])
      fail($sformatf("%s: %0d main words, expected %0d", name, u_sink.main_received, meta[META_MAIN_WORDS]));
    expect_counters(meta[META_EXTRA], 0, 0, name, meta[META_NEIGHBOR_DROP]);
    count_errors(errors, checked);
    locked = locked_words();
    $display("%s: %0d desired bit errors in %0d main words, %0d words with the neighbor lock flag",
             name, errors, checked, locked);
    $display("FIGURE %s_bit_errors %0d", name, errors);
    if (errors != figure[0] || checked != figure[2])
      fail($sformatf("%s: %0d errors in %0d words, the case gives %0d in %0d", name, errors, checked,
                     figure[0], figure[2]));

    // Run the samples again with the neighbor tracker disabled. Where its lock
    // flag never rises, the words must be those of the case.
    stop_live();
    clear_counters();
    u_ahb.write_ok(REG_NEIGHBOR_LOCK, LOCK_DISABLED);
    run_live(0, u_sink.READY_MOSTLY, 0, 0, locked == 0 ? u_sink.CHECK_EXACT : u_sink.CHECK_COUNT);
    check_unlocked_words(name);
    expect_counters(0, 0, 0, {name, " disabled"}, meta[META_NEIGHBOR_DROP]);
    count_errors(errors_off, checked_off);
    $display("%s disabled: %0d desired bit errors in %0d main words, the case gives %0d", name, errors_off,
             checked_off, figure[1]);
    $display("FIGURE %s_disabled_bit_errors %0d", name, errors_off);
    if (errors_off != figure[1] || checked_off != figure[2])
      fail($sformatf("%s disabled: %0d errors in %0d words, the case gives %0d in %0d", name, errors_off,
                     checked_off, figure[1], figure[2]));

    // the acceptance rule of the specification
    $display("%s: %0d errors as designed against %0d disabled, at most %0d more allowed", name, errors,
             errors_off, allowance);
    if (errors > errors_off + allowance)
      fail($sformatf("%s: %0d desired bit errors as designed, more than %0d disabled plus %0d", name, errors,
                     errors_off, allowance));
  endtask

  // Run the lock cases after the main case, each from a new reset, because all twelve runs are in use.
  task automatic run_canceller_cases();
    run_canceller_alignment();
    if (case_name == "") begin
      run_lock_case("neighbor_leaves", LOCK_ALLOWANCE);
      run_lock_case("neighbor_arrives", LOCK_ALLOWANCE);
    end
  endtask

  // Run the limits cases after the main case, each from a new reset.
  task automatic run_neighbor_absent();
    run_case(case_name == "" ? "neighbor_absent" : case_name, 0);
    if (case_name == "") begin
      run_lock_case("limits", 0);
      run_case("limits_forced_lock", 0);
    end
  endtask

  // samples recorded live, with RUN at 0, replayed as the case's record
  task automatic run_record_replay();
    logic [31:0] misr;
    logic [31:0] data;
    int junk;

    load_case(case_name == "" ? "neighbor_fast" : case_name);
    if (meta[META_MODE] != MODE_REPLAY)
      fail("record_replay needs a case of a normal replay");
    bring_up();
    configure();

    // live samples with RUN at 0 are dropped
    u_sink.start(u_sink.CHECK_SILENT, u_sink.READY_MOSTLY);
    u_source.noise = 1;
    clk_cycles(400);
    u_ahb.expect_read(REG_WRITE_PTR, 32'h0);

    // random samples up to the case's address, then the case's own, with gaps
    junk = replay_addr;
    u_source.noise = 0;
    u_ahb.write_ok(REG_CTRL, ctrl_setting | CTRL_RECORD);
    for (int i = 0; i < junk; i++)
      u_source.samples[sample_count + i] = $urandom();
    u_source.start(sample_count, junk, 20);
    wait_samples();
    u_ahb.expect_read(REG_WRITE_PTR, replay_addr);
    u_source.start(0, sample_count, 20);
    wait_samples();
    clk_cycles(4);
    u_ahb.write_ok(REG_CTRL, ctrl_setting);
    u_ahb.expect_read(REG_WRITE_PTR, (replay_addr + sample_count) % 4096);
    u_ahb.write_ok(REG_MEM_ADDR, replay_addr);
    u_ahb.expect_read(REG_MEM_DATA, u_source.samples[0]);
    u_ahb.write_ok(REG_MEM_ADDR, (replay_addr + sample_count - 1) % 4096);
    u_ahb.expect_read(REG_MEM_DATA, u_source.samples[sample_count - 1]);

    // replay it while recording is on: nothing is recorded during the replay
    u_ahb.write_ok(REG_CTRL, ctrl_setting | CTRL_RECORD);
    u_sink.start(u_sink.CHECK_EXACT, u_sink.READY_MOSTLY);
    start_replay(0, meta[META_REPLAY_WORDS]);
    u_source.noise = 1;
    u_ahb.expect_read(REG_WRITE_PTR, (replay_addr + sample_count) % 4096);
    wait_replay_done(1_000_000);
    clk_cycles(50);
    u_source.noise = 0;
    u_ahb.write_ok(REG_CTRL, ctrl_setting);
    u_ahb.read_ok(REG_MISR, misr);
    if (misr != meta[META_SIGNATURE])
      fail($sformatf("recorded replay signature 0x%08h, expected 0x%08h", misr, meta[META_SIGNATURE]));
    u_sink.wait_words(word_count, 4000, "recorded replay");
    clk_cycles(200);
    if (u_sink.position != word_count)
      fail($sformatf("recorded replay: %0d of %0d words checked", u_sink.position, word_count));
    expect_counters(meta[META_EXTRA], 0, 0, "recorded replay", meta[META_NEIGHBOR_DROP]);

    // recording went on after the replay
    u_ahb.read_ok(REG_WRITE_PTR, data);
    if (((data - replay_addr - sample_count) & 32'hFFF) < 50)
      fail($sformatf("WRITE_PTR is 0x%03h, recording did not go on after the replay", data));
  endtask

  // ------------------------------------------------------------------
  // the slowest clk against hclk

  // hclk edge among the next ones that the following clk edge trails most
  task automatic pick_request_edge(input int from, input int number, output realtime request_edge,
                                   output realtime first_clk);
    realtime candidate;
    realtime next_clk;
    request_edge = 0.0;
    first_clk = 0.0;
    for (int k = from; k < from + number; k++) begin
      candidate = hclk_rise + k * hclk_period;
      next_clk = clk_rise + ($floor((candidate - clk_rise) / clk_period) + 1.0) * clk_period;
      if (next_clk - candidate < 0.0005)
        next_clk += clk_period;
      if (next_clk - candidate > first_clk - request_edge) begin
        request_edge = candidate;
        first_clk = next_clk;
      end
    end
  endtask

  // A MEM_DATA write whose request the CLK side took at the last clk edge
  // before hresetn falls is still served, 6 clk cycles long, when the next
  // request arrives. Its acknowledge must come before the CLK side sees that
  // request, or the next write gets it and is lost.
  task automatic slow_hclk_reset(input int trial, input int position);
    int slot;
    logic [11:0] address;
    logic [31:0] old_word;
    logic [31:0] new_word;
    logic [31:0] data;
    realtime request_edge;
    realtime first_clk;
    realtime fall;

    address = 12'h200 + 12'(trial);
    old_word = $urandom();
    new_word = ~old_word;
    u_ahb.write_ok(REG_MEM_ADDR, address);
    u_ahb.write_ok(REG_MEM_DATA, old_word);
    u_ahb.write_ok(REG_MEM_ADDR, address);
    u_ahb.drain();

    // The request rises two hclk edges after the master drives the address.
    @(posedge hclk);
    #(1ps);
    pick_request_edge(8, 10, request_edge, first_clk);
    while ($realtime < request_edge - 3.0 * hclk_period - 0.0005)
      @(posedge hclk);
    #(1ps);
    u_ahb.issue(REG_MEM_DATA, 1'b1, new_word, slot);

    // hresetn between the clk edge that takes the request and the next hclk edge
    case (position)
      0:       fall = first_clk + 0.001;
      1:       fall = (first_clk + request_edge + hclk_period) / 2.0;
      default: fall = request_edge + hclk_period - 0.001;
    endcase
    #(fall - $realtime);
    if (u_ahb.data_slot != slot)
      fail($sformatf("slow_clk trial %0d: the write is not in its data phase at %0t", trial, $time));
    $display("%0t: hresetn falls %0.3f ns after the request, %0.3f ns after the clk edge that took it",
             $time, fall - request_edge, fall - first_clk);
    u_ahb.reset_assert();

    // release at the next hclk edge but one, with a write in its address phase
    @(posedge hclk);
    #(1ps);
    u_ahb.issue(REG_REPLAY_WORDS, 1'b1, 32'h0000_5100 + trial, slot);
    u_ahb.reset_release(1);
    u_ahb.wait_slot(slot);
    if (u_ahb.op_resp[slot] != RESP_OKAY)
      fail($sformatf("slow_clk trial %0d: write in the first cycle after hresetn answered %0d", trial,
                     u_ahb.op_resp[slot]));
    u_ahb.expect_read(REG_REPLAY_WORDS, 32'h0000_5100 + trial);

    // the write in flight took effect once
    u_ahb.expect_read(REG_MEM_ADDR, address + 1);
    u_ahb.write_ok(REG_MEM_ADDR, address);
    u_ahb.read_ok(REG_MEM_DATA, data);
    if (data != new_word)
      fail($sformatf("slow_clk trial %0d: word 0x%08h after the write in flight, expected 0x%08h", trial, data,
                     new_word));
  endtask

  task automatic run_slow_clk();
    logic [31:0] pattern [16];

    load_case(case_name == "" ? "replay_signature" : case_name);
    bring_up();

    // the specification gives wait states only at 117.5 and 50 MHz
    u_ahb.timing_check = 0;
    $display("%0t: clk at %0.4f of the hclk period", $time, clk_period / hclk_period);

    $display("%0t: registers", $time);
    check_reset_values("after reset");
    check_field_bits();
    check_read_only();
    back_to_back();
    expect_fast_error(12'h0FC, 1'b0, 3'd2, "unmapped read");

    $display("%0t: memory window", $time);
    for (int i = 0; i < 16; i++)
      pattern[i] = $urandom();
    u_ahb.write_ok(REG_MEM_ADDR, 32'h0000_0FF8);
    for (int i = 0; i < 16; i++)
      u_ahb.write_ok(REG_MEM_DATA, pattern[i]);
    u_ahb.expect_read(REG_MEM_ADDR, 32'h0000_0008);
    u_ahb.write_ok(REG_MEM_ADDR, 32'h0000_0FF8);
    for (int i = 0; i < 16; i++)
      u_ahb.expect_read(REG_MEM_DATA, pattern[i]);
    load_table();
    u_ahb.write_ok(REG_MEM_ADDR, MEM_TABLE | 32'h080);
    u_ahb.expect_read(REG_MEM_DATA, table_words[128]);
    u_ahb.expect_read(REG_MEM_DATA, table_words[129]);

    $display("%0t: hresetn with a MEM_DATA write in flight", $time);
    for (int trial = 0; trial < 9; trial++)
      slow_hclk_reset(trial, trial % 3);
    u_ahb.expect_read(REG_MEM_ADDR, 32'h0000_0209);
    check_id();
  endtask

  // ------------------------------------------------------------------
  // run selection and watchdog

  initial begin
    $timeformat(-9, 0, " ns", 0);
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $display("run %s, seed %0d", test, seed);

    fork
      begin
        #(run_limit_ns * 1ns);
        fail($sformatf("watchdog: run %s still going at %0t", test, $time));
        finish_bench();
      end
    join_none

    case (test)
      "workload":         run_workload();
      "replay_signature": run_replay_signature();
      "resets":           run_resets();
      "ahb":              run_ahb();
      "backpressure":     run_backpressure();
      "neighbor_fast",
      "top_rate_offset":  run_case(case_name == "" ? test : case_name, 0);
      "neighbor_slow":    run_neighbor_slow();
      "sample_gaps":      run_case(case_name == "" ? "neighbor_slow" : case_name, 35);
      "slow_clk":         run_slow_clk();
      "neighbor_absent":  run_neighbor_absent();
      "canceller_alignment": run_canceller_cases();
      "limits":           run_lock_case("limits", 0);
      "neighbor_leaves",
      "neighbor_arrives": run_lock_case(test, LOCK_ALLOWANCE);
      "limits_forced_lock": run_case("limits_forced_lock", 0);
      "record_replay":    run_record_replay();
      default:            fail($sformatf("unknown run %s", test));
    endcase
    finish_bench();
  end

endmodule
