// Decision word formatter and output FIFO

module output_formatter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        dp_en,
  input  logic        dp_clear,

  input  logic        word_valid,
  input  logic        word_dbit,
  input  logic [5:0]  word_dsoft,
  input  logic        word_nbit,
  input  logic [5:0]  word_nsoft,
  input  logic        nbr_dropped,
  input  logic        desired_lock,
  input  logic        neighbor_lock,

  input  logic        replay_busy,
  input  logic [15:0] replay_words,
  input  logic        signature_mode,
  output logic [31:0] misr_signature,
  output logic        misr_stop,

  output logic        dec_valid,
  output logic [15:0] dec_data,
  input  logic        dec_ready,
  output logic        fifo_almost_full,

  input  logic        drop_clear,
  input  logic        extra_clear,
  input  logic        nbr_drop_clear,
  output logic        overflow,
  output logic [15:0] drop_count,
  output logic [15:0] extra_count,
  output logic [15:0] nbr_drop_count
);

  localparam int DEPTH = 32;

  logic gclk;
  logic [15:0] word;
  logic produced;
  logic arm;
  logic fold;
  logic last_fold;
  logic armed;
  logic misr_done;
  logic [15:0] fold_count;
  logic signature_step;

  logic offered;
  logic push;
  logic drop;
  logic extra;
  logic neighbor_drop;
  logic pop;
  logic refill;
  logic from_store;
  logic bypass;
  logic store_push;
  logic [15:0] store [DEPTH];
  logic [4:0] write_ptr;
  logic [4:0] read_ptr;
  logic [5:0] store_count;
  logic [5:0] store_count_next;
  logic fifo_full;
  logic valid_next;

  // build the word
  assign word = {desired_lock, neighbor_lock, word_dbit, word_dsoft, word_nbit, word_nsoft};

  // The word of a clearing cycle comes from the state before the clear.
  assign produced = word_valid && !dp_clear;

  // gate the producing side with dp_en
  clock_gate u_gate (
    .clk         (clk),
    .enable      (dp_en),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  // The clear that starts a replay arms the MISR. The clear that ends it comes
  // with misr_done set and leaves the signature alone.
  assign arm = dp_clear && replay_busy && !misr_done;
  assign fold = armed && produced;
  assign last_fold = fold && fold_count + 16'd1 == replay_words;

  misr32 u_misr (
    .clk       (gclk),
    .rst_n     (rst_n),
    .seed      (arm),
    .fold      (fold),
    .word      (word),
    .signature (misr_signature)
  );

  // count folded words
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      armed <= 1'b0;
      misr_done <= 1'b0;
      fold_count <= '0;
    end else if (arm) begin
      armed <= replay_words != 16'd0;
      misr_done <= replay_words == 16'd0;
      fold_count <= '0;
    end else if (dp_clear) begin
      armed <= 1'b0;
      misr_done <= 1'b0;
    end else if (fold) begin
      armed <= !last_fold;
      misr_done <= last_fold;
      fold_count <= fold_count + 16'd1;
    end
  end

  // Report the last fold in its own cycle, so that the replay control
  // decides no step after it
  assign misr_stop = misr_done || (dp_en && last_fold);

  // The producing side runs one cycle behind the replay control, so it takes
  // the signature mode of the cycle that decided its step.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      signature_step <= 1'b0;
    end else begin
      signature_step <= signature_mode;
    end
  end

  // offer the word to the FIFO
  assign offered = dp_en && produced && !signature_step;
  assign push = offered && !fifo_full;
  assign drop = offered && fifo_full;
  assign extra = dp_en && produced && word_dsoft == 6'd0;

  // A drop flagged before a clear is still counted, because the bit was lost before it.
  assign neighbor_drop = dp_en && nbr_dropped;

  // The output register is the FIFO head and refills in the cycle it is taken.
  assign pop = dec_valid && dec_ready;
  assign refill = pop || !dec_valid;
  assign from_store = refill && store_count != 6'd0;
  assign bypass = refill && store_count == 6'd0 && push;
  assign store_push = push && !bypass;
  assign store_count_next = store_count + {5'd0, store_push} - {5'd0, from_store};
  assign valid_next = dec_valid && !refill || from_store || bypass;

  // write the store
  always_ff @(posedge clk) begin
    if (store_push) begin
      store[write_ptr] <= word;
    end
  end

  // A replay step is decided one cycle before it pushes, so the replay
  // control stops on fifo_almost_full: the store is full, or one short of
  // full and takes a word now. A push in cycle t then comes from a step
  // decided in cycle t - 1 with store_count + push at most DEPTH - 1, which
  // bounds store_count in cycle t by DEPTH - 1. The push always finds room,
  // fifo_full stays 0, and a replay never drops a word. Without dec_ready
  // the replay still stops with all DEPTH + 1 places taken, as fifo_full
  // would stop it.
  assign fifo_almost_full = store_count == 6'(DEPTH) || (store_count == 6'(DEPTH - 1) && push);

  // move the pointers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr <= '0;
      store_count <= '0;
      fifo_full <= 1'b0;
      dec_valid <= 1'b0;
      dec_data <= '0;
    end else begin
      write_ptr <= write_ptr + {4'd0, store_push};
      read_ptr <= read_ptr + {4'd0, from_store};
      store_count <= store_count_next;
      fifo_full <= valid_next && store_count_next == 6'(DEPTH);
      dec_valid <= valid_next;
      if (from_store) begin
        dec_data <= store[read_ptr];
      end else if (bypass) begin
        dec_data <= word;
      end
    end
  end

  // count drops, extra words and dropped neighbor bits
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overflow <= 1'b0;
      drop_count <= '0;
      extra_count <= '0;
      nbr_drop_count <= '0;
    end else begin
      overflow <= drop;
      if (drop_clear) begin
        drop_count <= {15'd0, drop};
      end else if (drop && drop_count != 16'hFFFF) begin
        drop_count <= drop_count + 16'd1;
      end
      if (extra_clear) begin
        extra_count <= {15'd0, extra};
      end else if (extra && extra_count != 16'hFFFF) begin
        extra_count <= extra_count + 16'd1;
      end
      if (nbr_drop_clear) begin
        nbr_drop_count <= {15'd0, neighbor_drop};
      end else if (neighbor_drop && nbr_drop_count != 16'hFFFF) begin
        nbr_drop_count <= nbr_drop_count + 16'd1;
      end
    end
  end

endmodule
