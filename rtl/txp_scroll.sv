// Scroll estimator: histogram of text-like horizontal vectors and candidate pick.
module txp_scroll #(
  parameter int SCROLL_CANDIDATES = 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        vec_valid,
  input  logic [31:0] vec_data,
  output logic        vec_ready,
  output logic        lookup_valid,
  output logic [6:0]  lookup_row,
  output logic [6:0]  lookup_col,
  input  logic        lookup_done,
  input  logic [7:0]  lookup_byte,
  input  logic        lookup_written,
  input  logic [2:0]  cfg_dens_t,
  input  logic [15:0] cfg_min_bin,
  input  logic        pick_start,
  output logic        pick_busy,
  input  logic        frame_start,
  output logic [15:0] stat_vectors,
  output logic [1:0]  stat_valid,
  output logic [1:0]  stat_changed,
  output logic [15:0] blend_vectors,
  output logic [1:0]  blend_valid
);

  // A bin with its count, valid when eligible.
  typedef struct packed {
    logic        valid;
    logic [15:0] count;
    logic [7:0]  bin;
  } entry_t;

  // An entry with a higher index wins only with a strictly higher count, so
  // ties go to the lower bin when the lower one is given first.
  function automatic logic beats(input entry_t higher, input entry_t lower);
    return higher.valid && (!lower.valid || higher.count > lower.count);
  endfunction

  typedef enum logic [2:0] {
    CLEAR,
    IDLE,
    LOOKUP,
    COUNT,
    PICK,
    ASSIGN
  } state_t;

  state_t      state;
  logic [6:0]  step;             // clear address, count step or pick address
  logic        pick_requested;
  logic        vector_accept;
  logic        vector_relevant;
  logic [7:0]  vector_bin;
  logic        text_like;

  // HISTOGRAM MEMORY
  logic        histogram_select;
  logic        histogram_write;
  logic        histogram_read;   // read issued on the last edge
  logic [5:0]  histogram_address;
  logic [63:0] histogram_data;
  logic [63:0] histogram_read_data;
  logic [63:0] histogram_capture;

  txp_sram_sp #(.WORDS(64), .WIDTH(64)) u_histogram (
    .clk        (clk),
    .select     (histogram_select),
    .write      (histogram_write),
    .address    (histogram_address),
    .write_data (histogram_data),
    .read_data  (histogram_read_data)
  );

  // CLOCK GATES
  // Every gate is also open in reset. The reset is asynchronous, but a
  // two-state simulator whose reset starts low applies it only on a clock
  // edge, and the registers must come out of reset as they did ungated.

  // The capture register is clocked only on the edge after a read, the one
  // edge on which the macro's output is used.
  logic        capture_enable;
  logic        capture_clk;
  logic [5:0]  pick_access_word;
  logic [5:0]  pick_capture_word;

  assign capture_enable = histogram_read || !rst_n;

  txp_clock_gate u_capture_gate (
    .clk       (clk),
    .enable    (capture_enable),
    .scan_en   (scan_en),
    .gated_clk (capture_clk)
  );

  always_ff @(posedge capture_clk or negedge rst_n) begin
    if (!rst_n) begin
      histogram_capture <= '0;
      pick_capture_word <= '0;
    end else begin
      histogram_capture <= histogram_read_data;
      pick_capture_word <= pick_access_word;
    end
  end

  // VECTOR INTAKE
  assign vec_ready = state == IDLE && !pick_requested;
  assign vector_accept = vec_valid && vec_ready;
  assign vector_relevant = vec_data[7:0] == 8'd0 && vec_data[29:23] <= 7'd67 && vec_data[22:16] <= 7'd119;
  assign text_like = lookup_written && lookup_byte[2:0] >= cfg_dens_t;
  assign lookup_valid = state == LOOKUP;

  logic        intake_enable;
  logic        intake_clk;

  assign intake_enable = vector_accept || !rst_n;

  txp_clock_gate u_intake_gate (
    .clk       (clk),
    .enable    (intake_enable),
    .scan_en   (scan_en),
    .gated_clk (intake_clk)
  );

  always_ff @(posedge intake_clk or negedge rst_n) begin
    if (!rst_n) begin
      lookup_row <= '0;
      lookup_col <= '0;
      vector_bin <= '0;
    end else begin
      lookup_row <= vec_data[29:23];
      lookup_col <= vec_data[22:16];
      vector_bin <= {~vec_data[15], vec_data[14:8]};
    end
  end

  // PICK READ PIPELINE
  // The pick reads words 0 to 63 on steps 0 to 63. A word's count reaches
  // the best-two registers 6 clocks after its read, so step 69 sees them all.
  localparam logic [6:0] PICK_DONE = 7'd69;

  logic        pick_access;
  logic        pick_capture;
  logic        pair_valid;
  logic        word_valid;

  // CONTROL GATE
  // Open outside IDLE, on the IDLE clock that zeroes the step, and for a pick
  // request or a waiting vector. In the rest of IDLE every register on this
  // clock holds its value, and the pick pipeline has long drained.
  logic        control_enable;
  logic        control_clk;

  assign control_enable = state != IDLE || step != 7'd0 || pick_requested || pick_start || vec_valid || !rst_n;

  txp_clock_gate u_control_gate (
    .clk       (clk),
    .enable    (control_enable),
    .scan_en   (scan_en),
    .gated_clk (control_clk)
  );

  // CONTROL
  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= CLEAR;
      step <= '0;
      pick_requested <= 1'b0;
    end else begin
      if (pick_start)
        pick_requested <= 1'b1;
      case (state)
        CLEAR: begin
          step <= step + 7'd1;
          if (step == 7'd63)
            state <= IDLE;
        end
        IDLE: begin
          step <= '0;
          if (pick_requested)
            state <= PICK;
          else if (vector_accept && vector_relevant)
            state <= LOOKUP;
        end
        LOOKUP: begin
          if (lookup_done)
            state <= text_like ? COUNT : IDLE;
        end
        COUNT: begin
          step <= step + 7'd1;
          if (step == 7'd2)
            state <= IDLE;
        end
        PICK: begin
          step <= step + 7'd1;
          if (step == PICK_DONE) begin
            state <= ASSIGN;
            pick_requested <= 1'b0;
          end
        end
        default: begin
          step <= '0;
          state <= CLEAR;
        end
      endcase
    end
  end

  assign pick_busy = pick_requested || state == PICK || state == ASSIGN || state == CLEAR;

  // MEMORY ACCESS
  logic [15:0] bin_count;
  logic [15:0] bin_next;

  assign bin_count = histogram_capture[16*vector_bin[1:0] +: 16];
  assign bin_next = bin_count == 16'hFFFF ? bin_count : bin_count + 16'd1;

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      histogram_select <= 1'b0;
      histogram_write <= 1'b0;
      histogram_read <= 1'b0;
      histogram_address <= '0;
    end else begin
      histogram_select <= 1'b0;
      histogram_write <= 1'b0;
      histogram_read <= histogram_select && !histogram_write;
      case (state)
        CLEAR: begin
          histogram_select <= 1'b1;
          histogram_write <= 1'b1;
          histogram_address <= step[5:0];
        end
        LOOKUP: begin
          histogram_select <= lookup_done && text_like;
          histogram_address <= vector_bin[7:2];
        end
        COUNT: begin
          // The read issued on lookup_done is in the capture register at step 2.
          if (step == 7'd2) begin
            histogram_select <= 1'b1;
            histogram_write <= 1'b1;
          end
        end
        PICK: begin
          histogram_select <= !step[6];
          histogram_address <= step[5:0];
        end
        default: begin
        end
      endcase
    end
  end

  // Write data
  logic        data_enable;
  logic        data_clk;

  assign data_enable = state == CLEAR || (state == COUNT && step == 7'd2) || !rst_n;

  txp_clock_gate u_data_gate (
    .clk       (clk),
    .enable    (data_enable),
    .scan_en   (scan_en),
    .gated_clk (data_clk)
  );

  always_ff @(posedge data_clk or negedge rst_n) begin
    if (!rst_n) begin
      histogram_data <= '0;
    end else if (state == CLEAR) begin
      histogram_data <= '0;
    end else begin
      // Lanes by a compare each, so that no variable part-select is written.
      for (int lane = 0; lane < 4; lane++)
        histogram_data[16*lane +: 16] <= vector_bin[1:0] == 2'(lane) ? bin_next : histogram_capture[16*lane +: 16];
    end
  end

  // The read of a bin completes before the next vector's lookup returns, so
  // consecutive vectors of one bin each see the other's count.

  // PICK RANKING
  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      pick_access <= 1'b0;
      pick_capture <= 1'b0;
      pick_access_word <= '0;
      pair_valid <= 1'b0;
      word_valid <= 1'b0;
    end else begin
      pick_access <= histogram_select && !histogram_write && state == PICK;
      pick_access_word <= histogram_address;
      pick_capture <= pick_access;
      pair_valid <= pick_capture;
      word_valid <= pair_valid;
    end
  end

  entry_t      word_bins [4];
  entry_t      pair_winner [2];
  entry_t      pair_loser [2];
  entry_t      word_first;
  entry_t      word_second;
  entry_t      best_first;
  entry_t      best_second;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      word_bins[i].count = histogram_capture[16*i +: 16];
      word_bins[i].bin = {pick_capture_word, 2'(i)};
      word_bins[i].valid = word_bins[i].count >= cfg_min_bin && word_bins[i].bin != 8'd128;
    end
  end

  // Pairs of neighbouring word_bins, then the best two of the word, then the best
  // two so far, one register stage each. Each stage is clocked only when the
  // stage before it holds a valid word.
  logic        pair_enable;
  logic        pair_clk;
  logic        word_enable;
  logic        word_clk;
  logic        best_enable;
  logic        best_clk;

  assign pair_enable = pick_capture || !rst_n;

  txp_clock_gate u_pair_gate (
    .clk       (clk),
    .enable    (pair_enable),
    .scan_en   (scan_en),
    .gated_clk (pair_clk)
  );

  always_ff @(posedge pair_clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_winner <= '{default: '0};
      pair_loser <= '{default: '0};
    end else begin
      for (int p = 0; p < 2; p++) begin
        if (beats(word_bins[2*p+1], word_bins[2*p])) begin
          pair_winner[p] <= word_bins[2*p+1];
          pair_loser[p] <= word_bins[2*p];
        end else begin
          pair_winner[p] <= word_bins[2*p];
          pair_loser[p] <= word_bins[2*p+1];
        end
      end
    end
  end

  assign word_enable = pair_valid || !rst_n;

  txp_clock_gate u_word_gate (
    .clk       (clk),
    .enable    (word_enable),
    .scan_en   (scan_en),
    .gated_clk (word_clk)
  );

  always_ff @(posedge word_clk or negedge rst_n) begin
    if (!rst_n) begin
      word_first <= '0;
      word_second <= '0;
    end else begin
      if (beats(pair_winner[1], pair_winner[0])) begin
        word_first <= pair_winner[1];
        word_second <= beats(pair_loser[1], pair_winner[0]) ? pair_loser[1] : pair_winner[0];
      end else begin
        word_first <= pair_winner[0];
        word_second <= beats(pair_winner[1], pair_loser[0]) ? pair_winner[1] : pair_loser[0];
      end
    end
  end

  // The best two are cleared on the clock that leaves IDLE for PICK and
  // otherwise hold, since they are read only in PICK and ASSIGN.
  assign best_enable = word_valid || (state == IDLE && pick_requested) || !rst_n;

  txp_clock_gate u_best_gate (
    .clk       (clk),
    .enable    (best_enable),
    .scan_en   (scan_en),
    .gated_clk (best_clk)
  );

  always_ff @(posedge best_clk or negedge rst_n) begin
    if (!rst_n) begin
      best_first <= '0;
      best_second <= '0;
    end else if (state == IDLE) begin
      best_first <= '0;
      best_second <= '0;
    end else if (beats(word_first, best_first)) begin
      best_first <= word_first;
      best_second <= beats(word_second, best_first) ? word_second : best_first;
    end else begin
      best_second <= beats(word_first, best_second) ? word_first : best_second;
    end
  end

  // SLOT ASSIGNMENT
  logic [7:0]  stat_vector [2];
  logic [7:0]  blend_vector [2];
  logic        picked [2];
  logic [7:0]  picked_vector [2];
  logic        placed [2];
  logic        filled [2];
  logic [7:0]  assign_vector [2];
  logic        assign_changed [2];
  logic        pick_ready;
  logic [7:0]  ready_vector [2];
  logic        ready_valid [2];
  logic        ready_changed [2];

  always_comb begin
    picked[0] = best_first.valid;
    picked[1] = best_second.valid && SCROLL_CANDIDATES == 2;
    picked_vector[0] = {~best_first.bin[7], best_first.bin[6:0]};
    picked_vector[1] = {~best_second.bin[7], best_second.bin[6:0]};
    for (int k = 0; k < 2; k++) begin
      filled[k] = 1'b0;
      assign_vector[k] = 8'd0;
    end
    for (int n = 0; n < 2; n++)
      placed[n] = 1'b0;

    // vectors that stay in their slot
    for (int n = 0; n < 2; n++) begin
      for (int k = 0; k < SCROLL_CANDIDATES; k++) begin
        if (picked[n] && !placed[n] && !filled[k] && stat_valid[k] && stat_vector[k] == picked_vector[n]) begin
          placed[n] = 1'b1;
          filled[k] = 1'b1;
          assign_vector[k] = picked_vector[n];
        end
      end
    end

    // other vectors in slot order
    for (int n = 0; n < 2; n++) begin
      for (int k = 0; k < SCROLL_CANDIDATES; k++) begin
        if (picked[n] && !placed[n] && !filled[k]) begin
          placed[n] = 1'b1;
          filled[k] = 1'b1;
          assign_vector[k] = picked_vector[n];
        end
      end
    end

    for (int k = 0; k < 2; k++)
      assign_changed[k] = filled[k] && (!stat_valid[k] || stat_vector[k] != assign_vector[k]);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pick_ready <= 1'b0;
    end else if (state == ASSIGN) begin
      pick_ready <= 1'b1;
    end else if (frame_start) begin
      pick_ready <= 1'b0;
    end
  end

  logic        ready_enable;
  logic        ready_clk;

  assign ready_enable = state == ASSIGN || !rst_n;

  txp_clock_gate u_ready_gate (
    .clk       (clk),
    .enable    (ready_enable),
    .scan_en   (scan_en),
    .gated_clk (ready_clk)
  );

  always_ff @(posedge ready_clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_vector <= '{default: '0};
      ready_valid <= '{default: '0};
      ready_changed <= '{default: '0};
    end else begin
      ready_vector <= assign_vector;
      ready_valid <= filled;
      ready_changed <= assign_changed;
    end
  end

  // CANDIDATE SETS
  logic        candidate_enable;
  logic        candidate_clk;

  assign candidate_enable = (frame_start && pick_ready) || !rst_n;

  txp_clock_gate u_candidate_gate (
    .clk       (clk),
    .enable    (candidate_enable),
    .scan_en   (scan_en),
    .gated_clk (candidate_clk)
  );

  always_ff @(posedge candidate_clk or negedge rst_n) begin
    if (!rst_n) begin
      stat_vector <= '{default: '0};
      stat_valid <= '0;
      stat_changed <= '0;
      blend_vector <= '{default: '0};
      blend_valid <= '0;
    end else begin
      blend_vector <= stat_vector;
      blend_valid <= stat_valid;
      stat_vector <= ready_vector;
      stat_valid <= {ready_valid[1], ready_valid[0]};
      stat_changed <= {ready_changed[1], ready_changed[0]};
    end
  end

  assign stat_vectors = {stat_vector[1], stat_vector[0]};
  assign blend_vectors = {blend_vector[1], blend_vector[0]};

endmodule
