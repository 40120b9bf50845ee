// Block statistics: zero-offset and candidate luma SADs and the stroke-edge count.
module txp_stats #(
  parameter int SCROLL_CANDIDATES = 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // source stream, one clock after the ports
  input  logic        stream_valid,
  input  logic [9:0]  stream_pair,
  input  logic [19:0] stream_prev_luma,    // {odd pixel, even pixel}
  input  logic [19:0] stream_next_luma,

  // line timing
  input  logic [9:0]  line_clock,
  input  logic        line_active,
  input  logic [6:0]  line_row,
  input  logic [3:0]  line_in_row,
  input  logic        line_row_last,
  input  logic [4:0]  line_row_lines,

  input  logic [9:0]  cfg_edge_t,

  // candidate luma from the windows
  output logic        candidate_valid,
  output logic [9:0]  candidate_pair,
  input  logic [1:0]  candidate_swap,    // low pixel's partner in the odd bank
  input  logic [39:0] candidate_luma,    // {slot 2 odd, slot 2 even, slot 1 odd, slot 1 even}
  input  logic [3:0]  candidate_ok,

  // final statistics of a block row
  output logic        blk_valid,
  output logic [6:0]  blk_row,
  output logic [6:0]  blk_col,
  output logic [4:0]  blk_lines,
  output logic [15:0] blk_sad0,
  output logic [8:0]  blk_dens,
  output logic [15:0] blk_sad1,
  output logic [15:0] blk_sad2
);

  localparam int SLOTS = 2;

  // The candidate request leaves 68 clocks after the source pair reached
  // the ports, so the pair 64 to the right was written three clocks before
  // its read.
  localparam logic [9:0] LATE_START = 10'd65;
  localparam int         DELAY      = 68;    // and one stage per slot

  // INPUT REGISTERS
  logic        early_valid;
  logic [9:0]  early_pair;
  logic [19:0] early_prev;
  logic [19:0] early_next;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      early_valid <= 1'b0;
      early_pair  <= '0;
      early_prev  <= '0;
      early_next  <= '0;
    end else begin
      early_valid <= stream_valid;
      early_pair  <= stream_pair;
      early_prev  <= stream_prev_luma;
      early_next  <= stream_next_luma;
    end
  end

  // PIXEL TERMS
  // Edge signs are held as {negative, positive}, low pixel in bits 1:0.
  logic       terms_valid;
  logic [9:0] terms_pair;
  logic [7:0] terms_sad_low;
  logic [7:0] terms_sad_high;
  logic [3:0] terms_edge;
  logic [9:0] terms_next_high;

  logic [7:0] sad_low;
  logic [7:0] sad_high;
  logic [1:0] edge_low;
  logic [1:0] edge_high;

  function automatic logic [7:0] scaled_difference(input logic [9:0] first, input logic [9:0] second);
    return 8'((first > second ? first - second : second - first) >> 2);
  endfunction

  // Each step is compared as one sum, d - EDGE_T - 1 >= 0, rather than a
  // difference followed by a comparison.
  function automatic logic [1:0] edge_sign(input logic [9:0] current, input logic [9:0] previous, input logic [9:0] threshold);
    logic [11:0] rise;
    logic [11:0] fall;
    rise = {2'b0, current} - {2'b0, previous} - {2'b0, threshold} - 12'd1;
    fall = {2'b0, previous} - {2'b0, current} - {2'b0, threshold} - 12'd1;
    return {$signed(fall) >= 12'sd0, $signed(rise) >= 12'sd0};
  endfunction

  assign sad_low   = scaled_difference(early_next[9:0], early_prev[9:0]);
  assign sad_high  = scaled_difference(early_next[19:10], early_prev[19:10]);
  assign edge_low  = early_pair == 10'd0 ? 2'b00 : edge_sign(early_next[9:0], terms_next_high, cfg_edge_t);
  assign edge_high = edge_sign(early_next[19:10], early_next[9:0], cfg_edge_t);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      terms_valid     <= 1'b0;
      terms_pair      <= '0;
      terms_sad_low   <= '0;
      terms_sad_high  <= '0;
      terms_edge      <= '0;
      terms_next_high <= '0;
    end else begin
      terms_valid     <= early_valid;
      terms_pair      <= early_pair;
      terms_sad_low   <= sad_low;
      terms_sad_high  <= sad_high;
      terms_edge      <= {edge_high, edge_low};
      terms_next_high <= early_next[19:10];
    end
  end

  // STROKE EVENTS
  // A sign counts when one of the three signs before it is the opposite;
  // the history is cleared at the first pair of a line.
  logic       pair_valid;
  logic [9:0] pair_index;
  logic [8:0] pair_sad;
  logic [1:0] pair_events;
  logic [3:0] pair_edge;
  logic [1:0] pair_before_high;

  logic [3:0] history_edge;
  logic [1:0] history_before_high;
  logic       event_low;
  logic       event_high;

  function automatic logic opposite(input logic [1:0] sign, input logic [1:0] other);
    return (sign[0] && other[1]) || (sign[1] && other[0]);
  endfunction

  assign history_edge        = terms_pair == 10'd0 ? 4'd0 : pair_edge;
  assign history_before_high = terms_pair == 10'd0 ? 2'd0 : pair_before_high;
  assign event_low           = opposite(terms_edge[1:0], history_edge[3:2]) || opposite(terms_edge[1:0], history_edge[1:0]) || opposite(terms_edge[1:0], history_before_high);
  assign event_high          = opposite(terms_edge[3:2], terms_edge[1:0]) || opposite(terms_edge[3:2], history_edge[3:2]) || opposite(terms_edge[3:2], history_edge[1:0]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_valid       <= 1'b0;
      pair_index       <= '0;
      pair_sad         <= '0;
      pair_events      <= '0;
      pair_edge        <= '0;
      pair_before_high <= '0;
    end else begin
      pair_valid       <= terms_valid;
      pair_index       <= terms_pair;
      pair_sad         <= {1'b0, terms_sad_low} + {1'b0, terms_sad_high};
      pair_events      <= {1'b0, event_low} + {1'b0, event_high};
      pair_edge        <= terms_edge;
      pair_before_high <= history_edge[3:2];
    end
  end

  // LINE SUMS OF A BLOCK
  logic        block_done;
  logic [6:0]  block_column;
  logic [11:0] block_sad;
  logic [4:0]  block_dens;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      block_done   <= 1'b0;
      block_column <= '0;
      block_sad    <= '0;
      block_dens   <= '0;
    end else begin
      block_done   <= pair_valid && pair_index[2:0] == 3'd7;
      block_column <= pair_index[9:3];
      if (pair_index[2:0] == 3'd0) begin
        block_sad  <= {3'd0, pair_sad};
        block_dens <= {3'd0, pair_events};
      end else begin
        block_sad  <= block_sad + {3'd0, pair_sad};
        block_dens <= block_dens + {3'd0, pair_events};
      end
    end
  end

  // CANDIDATE TIMING
  // The candidate pipeline runs on its own count because a line may end
  // after the next one has started. The row fields are kept for that line.
  logic       late_start;
  logic       row_clk;
  logic       late_first;
  logic       late_last;
  logic [6:0] late_row;
  logic [4:0] late_lines;

  assign late_start = line_clock == LATE_START && line_active;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      candidate_valid <= 1'b0;
      candidate_pair  <= '0;
    end else begin
      if (late_start) begin
        candidate_valid <= 1'b1;
        candidate_pair  <= '0;
      end else if (candidate_valid) begin
        candidate_valid <= candidate_pair != 10'd959;
        candidate_pair  <= candidate_pair + 10'd1;
      end
    end
  end

  txp_clock_gate u_row_gate (
    .clk       (clk),
    .enable    (late_start),
    .scan_en   (scan_en),
    .gated_clk (row_clk)
  );

  always_ff @(posedge row_clk or negedge rst_n) begin
    if (!rst_n) begin
      late_first <= 1'b0;
      late_last  <= 1'b0;
      late_row   <= '0;
      late_lines <= '0;
    end else begin
      late_first <= line_in_row == 4'd0;
      late_last  <= line_row_last;
      late_row   <= line_row;
      late_lines <= line_row_lines;
    end
  end

  logic       read_valid;
  logic [9:0] read_pair;
  logic       read_valid_1;
  logic [9:0] read_pair_1;
  logic       late_valid;
  logic [9:0] late_pair;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid   <= 1'b0;
      read_pair    <= '0;
      read_valid_1 <= 1'b0;
      read_pair_1  <= '0;
      late_valid   <= 1'b0;
      late_pair    <= '0;
    end else begin
      read_valid   <= candidate_valid;
      read_pair    <= candidate_pair;
      read_valid_1 <= read_valid;
      read_pair_1  <= read_pair;
      late_valid   <= read_valid_1;
      late_pair    <= read_pair_1;
    end
  end

  // NEXT LUMA DELAY LINE
  // A ring of DELAY stages, each behind its own clock gate. The stage at the
  // pointer was written DELAY enabled clocks before, so it is read into
  // slot_next on the edge that overwrites it, which matches a shift line of
  // DELAY stages from reset on. The ring stops in vertical blanking.
  //
  // The pointer is a binary group count and a one-hot stage within the
  // group, so that no decode lies before the fan-out of the stage selects to
  // 340 read gates. The stage ring resets to a nonzero value, so it runs on
  // the free clock, because a gated clock does not run in reset and a
  // simulation that starts in reset gives no reset edge.
  localparam int GROUP_SIZE = 4;
  localparam int GROUPS     = DELAY / GROUP_SIZE;
  localparam int GROUP_BITS = $clog2(GROUPS);

  logic                  delay_enable;
  logic                  delay_clk;
  logic                  group_clk;
  logic [GROUP_SIZE-1:0] delay_index;    // one-hot stage within the group
  logic [GROUP_BITS-1:0] delay_group;
  logic [GROUPS-1:0]     group_select;
  logic [19:0]           group_next [GROUPS];
  logic [19:0]           group_read [GROUPS];
  logic [19:0]           delay_line [DELAY];
  logic [19:0]           delay_read;
  logic [19:0]           slot_next [SLOTS];

  assign delay_enable = early_valid || candidate_valid || read_valid || read_valid_1;

  txp_clock_gate u_delay_gate (
    .clk       (clk),
    .enable    (delay_enable),
    .scan_en   (scan_en),
    .gated_clk (delay_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delay_index <= GROUP_SIZE'(1);
    end else if (delay_enable) begin
      delay_index <= {delay_index[GROUP_SIZE-2:0], delay_index[GROUP_SIZE-1]};
    end
  end

  // Group count, moved on the last stage of each group
  txp_clock_gate u_group_gate (
    .clk       (clk),
    .enable    (delay_enable && delay_index[GROUP_SIZE-1]),
    .scan_en   (scan_en),
    .gated_clk (group_clk)
  );

  always_ff @(posedge group_clk or negedge rst_n) begin
    if (!rst_n) begin
      delay_group <= '0;
    end else if (delay_group == GROUP_BITS'(GROUPS - 1)) begin
      delay_group <= '0;
    end else begin
      delay_group <= delay_group + 1'b1;
    end
  end

  // A stopped stage still spends power on every change at its data input,
  // so each group sees the new luma only while the pointer is in it.
  for (genvar group = 0; group < GROUPS; group++) begin : g_group
    assign group_select[group] = delay_group == GROUP_BITS'(group);
    assign group_next[group]   = early_next & {20{group_select[group]}};

    always_comb begin
      group_read[group] = '0;
      for (int index = 0; index < GROUP_SIZE; index++) begin
        group_read[group] = group_read[group] | (delay_line[GROUP_SIZE*group + index] & {20{delay_index[index]}});
      end
    end
  end

  for (genvar stage = 0; stage < DELAY; stage++) begin : g_stage
    logic        stage_clk;
    logic [19:0] luma;

    txp_clock_gate u_gate (
      .clk       (clk),
      .enable    (delay_enable && group_select[stage / GROUP_SIZE] && delay_index[stage % GROUP_SIZE]),
      .scan_en   (scan_en),
      .gated_clk (stage_clk)
    );

    always_ff @(posedge stage_clk or negedge rst_n) begin
      if (!rst_n) begin
        luma <= '0;
      end else begin
        luma <= group_next[stage / GROUP_SIZE];
      end
    end

    assign delay_line[stage] = luma;
  end

  // The read is an AND-OR on the selects rather than a tree on pointer bits,
  // so that only the stages whose select changes reach the output.
  always_comb begin
    delay_read = '0;
    for (int group = 0; group < GROUPS; group++) begin
      delay_read = delay_read | (group_read[group] & {20{group_select[group]}});
    end
  end

  // Read registers per slot in bank order, {odd, even}, so that no select
  // lies between them and the differences
  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot_next
    if (slot < SCROLL_CANDIDATES) begin : g_used
      always_ff @(posedge delay_clk or negedge rst_n) begin
        if (!rst_n) begin
          slot_next[slot] <= '0;
        end else if (candidate_swap[slot]) begin
          slot_next[slot] <= {delay_read[9:0], delay_read[19:10]};
        end else begin
          slot_next[slot] <= delay_read;
        end
      end
    end else begin : g_unused
      assign slot_next[slot] = '0;
    end
  end

  // Ring check
  // A shift line of DELAY stages stands in for the ring in simulation, and
  // every enabled read must equal its last stage. It is judged only after a
  // reset, since a random start state need not hold the ring's invariant.
  logic [19:0] shift_model [DELAY];
  bit          shift_model_reset = 1'b0;

  always @(negedge clk) begin
    if (!rst_n) begin
      shift_model_reset = 1'b1;
      for (int stage = 0; stage < DELAY; stage++) begin
        shift_model[stage] = '0;
      end
    end else if (shift_model_reset) begin
      assert (delay_group < GROUPS && $onehot(delay_index))
      else $error("delay pointer at group %0d, stage %b", delay_group, delay_index);
      if (delay_enable) begin
        assert (delay_read == shift_model[DELAY-1])
        else $error("delay group %0d, stage %b reads %h, written %0d enabled clocks before as %h", delay_group, delay_index, delay_read, DELAY, shift_model[DELAY-1]);
        for (int stage = DELAY - 1; stage > 0; stage--) begin
          shift_model[stage] = shift_model[stage - 1];
        end
        shift_model[0] = early_next;
      end
    end
  end

  // CANDIDATE TERMS
  // Pixels whose partner lies outside the line, or whose slot is invalid,
  // are selected away before any register.
  logic       late_terms_valid;
  logic [9:0] late_terms_pair;
  logic [7:0] late_terms [2*SLOTS];
  logic       late_pair_valid;
  logic [9:0] late_pair_index;
  logic [8:0] late_pair_sad [SLOTS];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      late_terms_valid <= 1'b0;
      late_terms_pair  <= '0;
      late_pair_valid  <= 1'b0;
      late_pair_index  <= '0;
    end else begin
      late_terms_valid <= late_valid;
      late_terms_pair  <= late_pair;
      late_pair_valid  <= late_terms_valid;
      late_pair_index  <= late_terms_pair;
    end
  end

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot_terms
    if (slot < SCROLL_CANDIDATES) begin : g_used
      for (genvar bank = 0; bank < 2; bank++) begin : g_bank
        logic [7:0] term;

        assign term = candidate_ok[2*slot + bank] ? scaled_difference(slot_next[slot][10*bank +: 10], candidate_luma[20*slot + 10*bank +: 10]) : 8'd0;

        always_ff @(posedge clk or negedge rst_n) begin
          if (!rst_n) begin
            late_terms[2*slot + bank] <= '0;
          end else begin
            late_terms[2*slot + bank] <= term;
          end
        end
      end

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          late_pair_sad[slot] <= '0;
        end else begin
          late_pair_sad[slot] <= {1'b0, late_terms[2*slot]} + {1'b0, late_terms[2*slot + 1]};
        end
      end
    end else begin : g_unused
      assign late_terms[2*slot]     = '0;
      assign late_terms[2*slot + 1] = '0;
      assign late_pair_sad[slot]    = '0;
    end
  end

  // CANDIDATE LINE SUMS OF A BLOCK
  logic        late_block_done;
  logic [6:0]  late_block_column;
  logic [11:0] late_block_sad [SLOTS];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      late_block_done   <= 1'b0;
      late_block_column <= '0;
    end else begin
      late_block_done   <= late_pair_valid && late_pair_index[2:0] == 3'd7;
      late_block_column <= late_pair_index[9:3];
    end
  end

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot_sum
    if (slot < SCROLL_CANDIDATES) begin : g_used
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          late_block_sad[slot] <= '0;
        end else if (late_pair_index[2:0] == 3'd0) begin
          late_block_sad[slot] <= {3'd0, late_pair_sad[slot]};
        end else begin
          late_block_sad[slot] <= late_block_sad[slot] + {3'd0, late_pair_sad[slot]};
        end
      end
    end else begin : g_unused
      assign late_block_sad[slot] = '0;
    end
  end

  // PARTIAL STATISTICS 0
  // SAD0 and DENS per block column. The zero-offset path reads a block's
  // word 3 clocks and writes it 6 clocks after the block's last pair reached
  // the ports. On a row's last line the candidate path reads the final word
  // 72 clocks after, which never meets those accesses within a line. A line
  // period under 1,019 clocks can put that read on a write of the next
  // line's first blocks, so the read goes first and the write waits one
  // clock.
  logic        early_read;
  logic        early_write;
  logic        final_read;
  logic        zero_access;
  logic        write_clk;
  logic        zero_address_clk;
  logic        write_pending;
  logic [6:0]  write_column;
  logic        zero_select;
  logic        zero_write;
  logic [7:0]  zero_address;
  logic [24:0] zero_data;
  logic [47:0] zero_word;
  logic [24:0] zero_read;

  assign early_read  = early_valid && early_pair[2:0] == 3'd7 && line_active && line_in_row != 4'd0;
  assign early_write = block_done && line_active;
  assign final_read  = late_valid && late_pair[2:0] == 3'd7 && late_last;
  assign zero_access = final_read || early_write || write_pending || early_read;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pending <= 1'b0;
      zero_select   <= 1'b0;
      zero_write    <= 1'b0;
    end else begin
      write_pending <= (early_write || write_pending) && final_read;
      zero_select   <= zero_access;
      zero_write    <= (early_write || write_pending) && !final_read;
    end
  end

  // Write data
  txp_clock_gate u_write_gate (
    .clk       (clk),
    .enable    (early_write),
    .scan_en   (scan_en),
    .gated_clk (write_clk)
  );

  always_ff @(posedge write_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_column <= '0;
      zero_data    <= '0;
    end else begin
      write_column <= block_column;
      zero_data    <= line_in_row == 4'd0 ? {4'd0, block_dens, 4'd0, block_sad} : {zero_read[24:16] + {4'd0, block_dens}, zero_read[15:0] + {4'd0, block_sad}};
    end
  end

  // Address
  txp_clock_gate u_zero_address_gate (
    .clk       (clk),
    .enable    (zero_access),
    .scan_en   (scan_en),
    .gated_clk (zero_address_clk)
  );

  always_ff @(posedge zero_address_clk or negedge rst_n) begin
    if (!rst_n) begin
      zero_address <= '0;
    end else if (final_read) begin
      zero_address <= {1'b0, late_pair[9:3]};
    end else if (early_write) begin
      zero_address <= {1'b0, block_column};
    end else if (write_pending) begin
      zero_address <= {1'b0, write_column};
    end else begin
      zero_address <= {1'b0, early_pair[9:3]};
    end
  end

  // Port conflicts, sampled on the falling edge so that a random start
  // state before reset is never judged
  always @(negedge clk) begin
    if (early_read) begin
      assert (!(final_read || early_write || write_pending));
    end
    if (early_write) begin
      assert (!write_pending);
    end
  end

  txp_sram_sp #(.WORDS(256), .WIDTH(48)) u_partial_0 (
    .clk        (clk),
    .select     (zero_select),
    .write      (zero_write),
    .address    (zero_address),
    .write_data ({23'd0, zero_data}),
    .read_data  (zero_word)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      zero_read <= '0;
    end else begin
      zero_read <= zero_word[24:0];
    end
  end

  // PARTIAL STATISTICS 1
  // SAD1 and SAD2 per block column, one read-modify-write per block.
  logic        slot_access;
  logic        slot_address_clk;
  logic        slot_data_clk;
  logic        slot_select;
  logic        slot_write;
  logic [7:0]  slot_address;
  logic [15:0] slot_data [SLOTS];
  logic [47:0] slot_word;
  logic [15:0] slot_read [SLOTS];

  assign slot_access = late_block_done || (late_valid && late_pair[2:0] == 3'd7 && !late_first);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_select <= 1'b0;
      slot_write  <= 1'b0;
    end else begin
      slot_select <= slot_access;
      slot_write  <= late_block_done;
    end
  end

  txp_clock_gate u_slot_address_gate (
    .clk       (clk),
    .enable    (slot_access),
    .scan_en   (scan_en),
    .gated_clk (slot_address_clk)
  );

  always_ff @(posedge slot_address_clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_address <= '0;
    end else if (late_block_done) begin
      slot_address <= {1'b0, late_block_column};
    end else begin
      slot_address <= {1'b0, late_pair[9:3]};
    end
  end

  txp_clock_gate u_slot_data_gate (
    .clk       (clk),
    .enable    (late_block_done),
    .scan_en   (scan_en),
    .gated_clk (slot_data_clk)
  );

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot_word
    if (slot < SCROLL_CANDIDATES) begin : g_used
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          slot_read[slot] <= '0;
        end else begin
          slot_read[slot] <= slot_word[16*slot +: 16];
        end
      end

      always_ff @(posedge slot_data_clk or negedge rst_n) begin
        if (!rst_n) begin
          slot_data[slot] <= '0;
        end else begin
          slot_data[slot] <= late_first ? {4'd0, late_block_sad[slot]} : slot_read[slot] + {4'd0, late_block_sad[slot]};
        end
      end
    end else begin : g_unused
      assign slot_data[slot] = '0;
      assign slot_read[slot] = '0;
    end
  end

  txp_sram_sp #(.WORDS(256), .WIDTH(48)) u_partial_1 (
    .clk        (clk),
    .select     (slot_select),
    .write      (slot_write),
    .address    (slot_address),
    .write_data ({16'd0, slot_data[1], slot_data[0]}),
    .read_data  (slot_word)
  );

  // BLOCK OUTPUT
  // On a row's last line each block leaves with its final sums, SAD1 and
  // SAD2 straight from the write register of partial statistics 1.
  logic block_last;
  logic block_clk;

  assign block_last = late_block_done && late_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      blk_valid <= 1'b0;
    end else begin
      blk_valid <= block_last;
    end
  end

  txp_clock_gate u_block_gate (
    .clk       (clk),
    .enable    (block_last),
    .scan_en   (scan_en),
    .gated_clk (block_clk)
  );

  always_ff @(posedge block_clk or negedge rst_n) begin
    if (!rst_n) begin
      blk_col  <= '0;
      blk_sad0 <= '0;
      blk_dens <= '0;
    end else begin
      blk_col  <= late_block_column;
      blk_sad0 <= zero_read[15:0];
      blk_dens <= zero_read[24:16];
    end
  end

  assign blk_row   = late_row;
  assign blk_lines = late_lines;
  assign blk_sad1  = slot_data[0];
  assign blk_sad2  = slot_data[1];

endmodule
