// Replay and datapath enable control

module replay_control (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        run,
  input  logic        sample_valid,
  input  logic        replay_start,
  input  logic        replay_signature,
  input  logic [11:0] replay_addr,
  input  logic [12:0] replay_len,
  input  logic        fifo_almost_full,
  input  logic        misr_stop,

  output logic        step,
  output logic        step_clear,
  output logic        busy,
  output logic        done,

  output logic        advance,
  output logic        read_enable,
  output logic [11:0] read_addr,
  output logic        sample_ready,
  output logic [2:0]  sample_bank
);

  logic        run_held;
  logic        clearing;
  logic        starting;
  logic        ending;
  logic [1:0]  priming;
  logic        streaming;
  logic        signature;
  logic [12:0] remaining;
  logic        read_ready;
  logic [2:0]  read_bank;

  logic        start_accept;
  logic        run_rise;
  logic        stream_step;
  logic        live_step;

  // request decode
  assign start_accept = replay_start & ~busy;
  assign run_rise = run & ~run_held;

  // Freeze the replay on an almost full output FIFO unless the words are not
  // sent. The flag counts the word that the current datapath cycle may still
  // push, because a step decided now runs in the next cycle.
  assign stream_step = streaming & ~misr_stop & (signature | ~fifo_almost_full);
  assign live_step = run_held & ~busy & sample_valid;

  // datapath step and clear of the next cycle
  assign step = clearing | live_step | stream_step;
  assign step_clear = clearing;

  // read pipeline step
  assign advance = (priming != 2'd0) | stream_step;
  assign read_enable = advance & (remaining != 13'd0);

  // replay sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_held <= 1'b0;
      busy <= 1'b0;
      done <= 1'b0;
      clearing <= 1'b0;
      starting <= 1'b0;
      ending <= 1'b0;
      priming <= 2'd0;
      streaming <= 1'b0;
      signature <= 1'b0;
    end else begin
      run_held <= run;
      done <= 1'b0;
      if (start_accept) begin
        busy <= 1'b1;
        clearing <= 1'b1;
        starting <= 1'b1;
        ending <= 1'b0;
        priming <= 2'd0;
        streaming <= 1'b0;
        signature <= replay_signature;
      end else if (clearing) begin
        clearing <= 1'b0;
        starting <= 1'b0;
        ending <= 1'b0;
        if (starting) begin
          priming <= 2'd2;
        end
        if (ending) begin
          busy <= 1'b0;
          done <= 1'b1;
        end
      end else if (priming != 2'd0) begin
        priming <= priming - 2'd1;
        streaming <= priming == 2'd1;
      end else if (streaming & misr_stop) begin
        streaming <= 1'b0;
        clearing <= 1'b1;
        ending <= 1'b1;
      end else if (run_rise & ~busy) begin
        clearing <= 1'b1;
      end
    end
  end

  // read address and count
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_addr <= 12'd0;
      remaining <= 13'd0;
    end else if (start_accept) begin
      read_addr <= replay_addr;
      remaining <= replay_len;
    end else if (read_enable) begin
      read_addr <= read_addr + 12'd1;
      remaining <= remaining - 13'd1;
    end
  end

  // track which bank holds the next sample
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_ready <= 1'b0;
      read_bank <= 3'd0;
      sample_ready <= 1'b0;
      sample_bank <= 3'd0;
    end else if (start_accept) begin
      read_ready <= 1'b0;
      sample_ready <= 1'b0;
    end else if (advance) begin
      read_ready <= read_enable;
      read_bank <= read_addr[11:9];
      sample_ready <= read_ready;
      sample_bank <= read_bank;
    end
  end

endmodule
