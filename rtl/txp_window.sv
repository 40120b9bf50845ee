// Reference windows of both source frames with the gather and candidate reads.
module txp_window #(
  parameter int SCROLL_CANDIDATES = 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // source stream, one clock after the ports
  input  logic        stream_valid,
  input  logic [7:0]  stream_address,
  input  logic [39:0] stream_prev_data,
  input  logic [39:0] stream_next_data,

  // frame settings
  input  logic [5:0]  cfg_phase,
  input  logic [15:0] blend_vectors,
  input  logic [15:0] stat_vectors,
  input  logic [1:0]  stat_valid,

  // gather for the blend
  input  logic        gather_valid,
  input  logic [9:0]  gather_pair,
  input  logic [1:0]  gather_class,
  output logic [39:0] gathered_data,
  output logic        gathered_ok,

  // candidate luma for the statistics
  input  logic        candidate_valid,
  input  logic [9:0]  candidate_pair,
  output logic [1:0]  candidate_swap,    // low pixel's partner in the odd bank, one clock ahead
  output logic [39:0] candidate_luma,    // {slot 2 odd, slot 2 even, slot 1 odd, slot 1 even}
  output logic [3:0]  candidate_ok       // per bank as above
);

  localparam int SLOTS = 2;

  logic slot_valid [SLOTS];    // statistics set, registered here

  // WRITE REGISTERS
  // Each bank group has its own copy of the stream, placed at its banks, so
  // that the previous frame does not reach six banks as one net. Addresses
  // and data are clocked only when their banks can be written.
  logic        prev_write;
  logic [7:0]  prev_write_address;
  logic [39:0] prev_write_data;
  logic        next_write;
  logic [7:0]  next_write_address;
  logic [39:0] next_write_data;
  logic        candidate_write;
  logic        candidate_bank_write [SLOTS];
  logic [7:0]  candidate_write_address;
  logic [19:0] candidate_write_luma;    // {odd pixel, even pixel}
  logic        candidate_first_pairs;
  logic        candidate_write_enable;
  logic        prev_write_clk;
  logic        next_write_clk;
  logic        candidate_write_clk;

  // A slot's bank pair is written while the slot is valid, and in the first
  // three pairs of every line whatever the slot. A validity that changes at
  // a frame start reaches slot_valid only with pair 3 of line 0, while the
  // candidate reads of that line can reach pairs 0 to 2. The first pair of
  // a line always follows a clock without a write, and the next two follow
  // addresses 0 and 1.
  assign candidate_first_pairs  = !candidate_write || candidate_write_address[7:1] == 7'd0;
  assign candidate_write_enable = stream_valid && (slot_valid[0] || slot_valid[1] || candidate_first_pairs);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prev_write      <= 1'b0;
      next_write      <= 1'b0;
      candidate_write <= 1'b0;
    end else begin
      prev_write      <= stream_valid;
      next_write      <= stream_valid;
      candidate_write <= stream_valid;
    end
  end

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_bank_write
    if (slot < SCROLL_CANDIDATES) begin : g_used
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          candidate_bank_write[slot] <= 1'b0;
        end else begin
          candidate_bank_write[slot] <= stream_valid && (slot_valid[slot] || candidate_first_pairs);
        end
      end
    end else begin : g_unused
      assign candidate_bank_write[slot] = 1'b0;
    end
  end

  txp_clock_gate u_prev_write_gate (
    .clk       (clk),
    .enable    (stream_valid),
    .scan_en   (scan_en),
    .gated_clk (prev_write_clk)
  );

  txp_clock_gate u_next_write_gate (
    .clk       (clk),
    .enable    (stream_valid),
    .scan_en   (scan_en),
    .gated_clk (next_write_clk)
  );

  txp_clock_gate u_candidate_write_gate (
    .clk       (clk),
    .enable    (candidate_write_enable),
    .scan_en   (scan_en),
    .gated_clk (candidate_write_clk)
  );

  always_ff @(posedge prev_write_clk or negedge rst_n) begin
    if (!rst_n) begin
      prev_write_address <= '0;
      prev_write_data    <= '0;
    end else begin
      prev_write_address <= stream_address;
      prev_write_data    <= stream_prev_data;
    end
  end

  always_ff @(posedge next_write_clk or negedge rst_n) begin
    if (!rst_n) begin
      next_write_address <= '0;
      next_write_data    <= '0;
    end else begin
      next_write_address <= stream_address;
      next_write_data    <= stream_next_data;
    end
  end

  always_ff @(posedge candidate_write_clk or negedge rst_n) begin
    if (!rst_n) begin
      candidate_write_address <= '0;
      candidate_write_luma    <= '0;
    end else begin
      candidate_write_address <= stream_address;
      candidate_write_luma    <= {stream_prev_data[29:20], stream_prev_data[9:0]};
    end
  end

  // SLOT OFFSETS
  // The blend set and the phase hold for a whole frame, so the offsets of
  // each slot are computed once and kept in registers.
  logic signed [7:0] slot_prev_offset [SLOTS];
  logic signed [7:0] slot_next_offset [SLOTS];

  // The settings are registered first, so that the multiplier has a whole
  // clock to itself.
  logic [5:0] phase;
  logic       vector_changed [SLOTS];
  logic       offset_update_1;
  logic       offset_update_2;
  logic       offset_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
    end else begin
      phase <= cfg_phase;
    end
  end

  // The product and the offsets are clocked in the two clocks after a
  // setting has changed, which lets both stages settle. Otherwise their
  // inputs are unchanged, so they hold the same values as if clocked.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      offset_update_1 <= 1'b0;
      offset_update_2 <= 1'b0;
    end else begin
      offset_update_1 <= cfg_phase != phase || vector_changed[0] || vector_changed[1];
      offset_update_2 <= offset_update_1;
    end
  end

  txp_clock_gate u_offset_gate (
    .clk       (clk),
    .enable    (offset_update_1 || offset_update_2),
    .scan_en   (scan_en),
    .gated_clk (offset_clk)
  );

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot_offset
    if (slot < SCROLL_CANDIDATES) begin : g_used
      logic signed [7:0]  vector;
      logic signed [14:0] product;       // PHASE v
      logic signed [8:0]  scaled;

      assign scaled               = 9'((product + 15'sd32) >>> 6);
      assign vector_changed[slot] = blend_vectors[8*slot +: 8] != vector;

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          vector <= '0;
        end else begin
          vector <= blend_vectors[8*slot +: 8];
        end
      end

      always_ff @(posedge offset_clk or negedge rst_n) begin
        if (!rst_n) begin
          product                <= '0;
          slot_prev_offset[slot] <= '0;
          slot_next_offset[slot] <= '0;
        end else begin
          product                <= $signed({1'b0, phase}) * vector;
          slot_prev_offset[slot] <= 8'(-scaled);
          slot_next_offset[slot] <= 8'(9'(vector) - scaled);
        end
      end
    end else begin : g_unused
      assign vector_changed[slot]   = 1'b0;
      assign slot_prev_offset[slot] = '0;
      assign slot_next_offset[slot] = '0;
    end
  end

  // GATHER REQUEST
  // Requests and gather addresses are clocked only with a request. In other
  // clocks they keep stale values, which no read, check or output uses.
  logic              request_valid;
  logic [9:0]        request_pair;
  logic signed [7:0] request_offset [2];    // previous, next
  logic              request_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= gather_valid;
    end
  end

  txp_clock_gate u_request_gate (
    .clk       (clk),
    .enable    (gather_valid),
    .scan_en   (scan_en),
    .gated_clk (request_clk)
  );

  always_ff @(posedge request_clk or negedge rst_n) begin
    if (!rst_n) begin
      request_pair      <= '0;
      request_offset[0] <= '0;
      request_offset[1] <= '0;
    end else begin
      request_pair <= gather_pair;
      case (gather_class)
        2'd2: begin
          request_offset[0] <= slot_prev_offset[0];
          request_offset[1] <= slot_next_offset[0];
        end
        2'd3: begin
          request_offset[0] <= slot_prev_offset[1];
          request_offset[1] <= slot_next_offset[1];
        end
        default: begin
          request_offset[0] <= '0;
          request_offset[1] <= '0;
        end
      endcase
    end
  end

  // GATHER ADDRESSES
  // Pixel a = x + o lies in the bank of its own parity and pixel a + 1 in the
  // other one. Offsets above +96 are outside the reach and never read,
  // because from +119 on a word is written in the previous clock or later.
  // The 8-bit offsets never reach the lower bound of the reach (-368).
  logic       gather_read [2];
  logic [7:0] gather_even_address [2];
  logic [7:0] gather_odd_address [2];
  logic       gather_swap [2];
  logic       gather_usable_1 [2];
  logic       gather_swap_1 [2];
  logic       gather_usable_2 [2];
  logic       gather_swap_2 [2];
  logic       gather_address_clk;

  txp_clock_gate u_gather_address_gate (
    .clk       (clk),
    .enable    (request_valid),
    .scan_en   (scan_en),
    .gated_clk (gather_address_clk)
  );

  for (genvar source = 0; source < 2; source++) begin : g_gather_address
    logic signed [11:0] low_position;
    logic [8:0]         high_position;
    logic               usable;

    assign low_position  = $signed({1'b0, request_pair, 1'b0}) + 12'(request_offset[source]);
    assign high_position = {request_pair[7:0], 1'b1} + 9'(request_offset[source]);
    assign usable        = request_valid && request_offset[source] <= 8'sd96 && low_position >= 12'sd0 && low_position <= 12'sd1918;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        gather_read[source] <= 1'b0;
      end else begin
        gather_read[source] <= usable;
      end
    end

    always_ff @(posedge gather_address_clk or negedge rst_n) begin
      if (!rst_n) begin
        gather_even_address[source] <= '0;
        gather_odd_address[source]  <= '0;
        gather_swap[source]         <= 1'b0;
      end else begin
        gather_even_address[source] <= low_position[0] ? high_position[8:1] : low_position[8:1];
        gather_odd_address[source]  <= low_position[0] ? low_position[8:1] : high_position[8:1];
        gather_swap[source]         <= low_position[0];
      end
    end

    // One pixel per bank port
    always @(negedge clk) begin
      if (usable) begin
        assert (low_position[0] != high_position[0]);
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        gather_usable_1[source] <= 1'b0;
        gather_swap_1[source]   <= 1'b0;
        gather_usable_2[source] <= 1'b0;
        gather_swap_2[source]   <= 1'b0;
      end else begin
        gather_usable_1[source] <= gather_read[source];
        gather_swap_1[source]   <= gather_swap[source];
        gather_usable_2[source] <= gather_usable_1[source];
        gather_swap_2[source]   <= gather_swap_1[source];
      end
    end
  end

  // CANDIDATE ADDRESSES
  // Each slot of the statistics set is registered first, as it comes from
  // far away and holds for a whole frame. The addresses are clocked only
  // while a slot is valid and the statistics ask for a pair.
  logic       candidate_read_even [SLOTS];
  logic       candidate_read_odd [SLOTS];
  logic [7:0] candidate_even_address [SLOTS];
  logic [7:0] candidate_odd_address [SLOTS];
  logic       candidate_swap_1 [SLOTS];
  logic [1:0] candidate_read_2 [SLOTS];    // {odd, even}
  logic       candidate_swap_2 [SLOTS];
  logic [1:0] candidate_read_3 [SLOTS];
  logic       candidate_address_clk;

  txp_clock_gate u_candidate_address_gate (
    .clk       (clk),
    .enable    (candidate_valid && (slot_valid[0] || slot_valid[1])),
    .scan_en   (scan_en),
    .gated_clk (candidate_address_clk)
  );

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_candidate_address
    if (slot < SCROLL_CANDIDATES) begin : g_used
      logic signed [7:0]  vector;
      logic signed [11:0] low_position;    // x - v
      logic signed [11:0] high_position;   // x + 1 - v
      logic               low_ok;
      logic               high_ok;

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          vector           <= '0;
          slot_valid[slot] <= 1'b0;
        end else begin
          vector           <= stat_vectors[8*slot +: 8];
          slot_valid[slot] <= stat_valid[slot];
        end
      end

      assign low_position  = $signed({1'b0, candidate_pair, 1'b0}) - 12'(vector);
      assign high_position = $signed({1'b0, candidate_pair, 1'b1}) - 12'(vector);
      assign low_ok        = candidate_valid && slot_valid[slot] && low_position >= 12'sd0 && low_position <= 12'sd1919;
      assign high_ok       = candidate_valid && slot_valid[slot] && high_position >= 12'sd0 && high_position <= 12'sd1919;

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          candidate_read_even[slot] <= 1'b0;
          candidate_read_odd[slot]  <= 1'b0;
          candidate_swap_1[slot]    <= 1'b0;
        end else begin
          candidate_read_even[slot] <= low_position[0] ? high_ok : low_ok;
          candidate_read_odd[slot]  <= low_position[0] ? low_ok : high_ok;
          candidate_swap_1[slot]    <= low_position[0];
        end
      end

      always_ff @(posedge candidate_address_clk or negedge rst_n) begin
        if (!rst_n) begin
          candidate_even_address[slot] <= '0;
          candidate_odd_address[slot]  <= '0;
        end else begin
          candidate_even_address[slot] <= low_position[0] ? high_position[8:1] : low_position[8:1];
          candidate_odd_address[slot]  <= low_position[0] ? low_position[8:1] : high_position[8:1];
        end
      end

      // One pixel per bank port
      always @(negedge clk) begin
        if (low_ok && high_ok) begin
          assert (low_position[0] != high_position[0]);
        end
      end
    end else begin : g_unused
      assign slot_valid[slot]             = 1'b0;
      assign candidate_read_even[slot]    = 1'b0;
      assign candidate_read_odd[slot]     = 1'b0;
      assign candidate_even_address[slot] = '0;
      assign candidate_odd_address[slot]  = '0;
      assign candidate_swap_1[slot]       = 1'b0;
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        candidate_read_2[slot] <= '0;
        candidate_swap_2[slot] <= 1'b0;
        candidate_read_3[slot] <= '0;
      end else begin
        candidate_read_2[slot] <= {candidate_read_odd[slot], candidate_read_even[slot]};
        candidate_swap_2[slot] <= candidate_swap_1[slot];
        candidate_read_3[slot] <= candidate_read_2[slot];
      end
    end
  end

  // BANKS
  // Port A writes and port B reads. Words hold {chroma, luma} of one pixel
  // in their low 20 bits (gather) or the luma in their low 10 bits
  // (candidates).
  logic [31:0] prev_even_word;
  logic [31:0] prev_odd_word;
  logic [31:0] next_even_word;
  logic [31:0] next_odd_word;
  logic [15:0] candidate_even_word [SLOTS];
  logic [15:0] candidate_odd_word [SLOTS];

  txp_sram_tp #(.WORDS(256), .WIDTH(32)) u_prev_gather_even (
    .clk           (clk),
    .write         (prev_write),
    .write_address (prev_write_address),
    .write_data    ({12'd0, prev_write_data[19:0]}),
    .read          (gather_read[0]),
    .read_address  (gather_even_address[0]),
    .read_data     (prev_even_word)
  );

  txp_sram_tp #(.WORDS(256), .WIDTH(32)) u_prev_gather_odd (
    .clk           (clk),
    .write         (prev_write),
    .write_address (prev_write_address),
    .write_data    ({12'd0, prev_write_data[39:20]}),
    .read          (gather_read[0]),
    .read_address  (gather_odd_address[0]),
    .read_data     (prev_odd_word)
  );

  txp_sram_tp #(.WORDS(256), .WIDTH(32)) u_next_gather_even (
    .clk           (clk),
    .write         (next_write),
    .write_address (next_write_address),
    .write_data    ({12'd0, next_write_data[19:0]}),
    .read          (gather_read[1]),
    .read_address  (gather_even_address[1]),
    .read_data     (next_even_word)
  );

  txp_sram_tp #(.WORDS(256), .WIDTH(32)) u_next_gather_odd (
    .clk           (clk),
    .write         (next_write),
    .write_address (next_write_address),
    .write_data    ({12'd0, next_write_data[39:20]}),
    .read          (gather_read[1]),
    .read_address  (gather_odd_address[1]),
    .read_data     (next_odd_word)
  );

  txp_sram_tp #(.WORDS(256), .WIDTH(16)) u_candidate_0_even (
    .clk           (clk),
    .write         (candidate_bank_write[0]),
    .write_address (candidate_write_address),
    .write_data    ({6'd0, candidate_write_luma[9:0]}),
    .read          (candidate_read_even[0]),
    .read_address  (candidate_even_address[0]),
    .read_data     (candidate_even_word[0])
  );

  txp_sram_tp #(.WORDS(256), .WIDTH(16)) u_candidate_0_odd (
    .clk           (clk),
    .write         (candidate_bank_write[0]),
    .write_address (candidate_write_address),
    .write_data    ({6'd0, candidate_write_luma[19:10]}),
    .read          (candidate_read_odd[0]),
    .read_address  (candidate_odd_address[0]),
    .read_data     (candidate_odd_word[0])
  );

  txp_sram_tp #(.WORDS(256), .WIDTH(16)) u_candidate_1_even (
    .clk           (clk),
    .write         (candidate_bank_write[1]),
    .write_address (candidate_write_address),
    .write_data    ({6'd0, candidate_write_luma[9:0]}),
    .read          (candidate_read_even[1]),
    .read_address  (candidate_even_address[1]),
    .read_data     (candidate_even_word[1])
  );

  txp_sram_tp #(.WORDS(256), .WIDTH(16)) u_candidate_1_odd (
    .clk           (clk),
    .write         (candidate_bank_write[1]),
    .write_address (candidate_write_address),
    .write_data    ({6'd0, candidate_write_luma[19:10]}),
    .read          (candidate_read_odd[1]),
    .read_address  (candidate_odd_address[1]),
    .read_data     (candidate_odd_word[1])
  );

  // READ COLLISION CHECKS
  // A two-port read of a word written in the same or the previous clock is
  // undefined in the macro model. Like every assertion here, these sample on
  // the falling edge, when a reset has reached every register, so that a
  // random start state is never judged.
  always @(negedge clk) begin
    if (gather_read[0]) begin
      assert (!(prev_write && gather_even_address[0] == prev_write_address));
      assert (!(prev_write && gather_odd_address[0] == prev_write_address));
      assert (!($past(prev_write) && gather_even_address[0] == $past(prev_write_address)));
      assert (!($past(prev_write) && gather_odd_address[0] == $past(prev_write_address)));
    end
    if (gather_read[1]) begin
      assert (!(next_write && gather_even_address[1] == next_write_address));
      assert (!(next_write && gather_odd_address[1] == next_write_address));
      assert (!($past(next_write) && gather_even_address[1] == $past(next_write_address)));
      assert (!($past(next_write) && gather_odd_address[1] == $past(next_write_address)));
    end
  end

  // CANDIDATE WORD AGE
  // A candidate read must find a word that its slot's banks took in the same
  // line. The read of pair c comes 67 clocks after the write of pair c and
  // reaches 64 pairs back, so such a word is at most 131 clocks old. A word
  // left from an earlier line, or skipped while the slot was invalid, is at
  // least 235 clocks old at the shortest line period of 1,000 clocks.
  // Nothing here drives logic, so synthesis keeps none of it.
  localparam int WORD_AGE_LIMIT = 131;

  int clock_count;

  always @(posedge clk) begin
    clock_count <= clock_count + 1;
  end

  for (genvar slot = 0; slot < SCROLL_CANDIDATES; slot++) begin : g_candidate_check
    int written_clock [256];    // clock count of each word's last write

    always @(posedge clk) begin
      if (candidate_bank_write[slot]) begin
        written_clock[candidate_write_address] <= clock_count;
      end
    end

    always @(negedge clk) begin
      if (candidate_read_even[slot]) begin
        assert (!(candidate_write && candidate_even_address[slot] == candidate_write_address));
        assert (!($past(candidate_write) && candidate_even_address[slot] == $past(candidate_write_address)));
        assert (clock_count - written_clock[candidate_even_address[slot]] <= WORD_AGE_LIMIT)
        else $error("slot %0d reads even word %0d, written %0d clocks ago", slot, candidate_even_address[slot], clock_count - written_clock[candidate_even_address[slot]]);
      end
      if (candidate_read_odd[slot]) begin
        assert (!(candidate_write && candidate_odd_address[slot] == candidate_write_address));
        assert (!($past(candidate_write) && candidate_odd_address[slot] == $past(candidate_write_address)));
        assert (clock_count - written_clock[candidate_odd_address[slot]] <= WORD_AGE_LIMIT)
        else $error("slot %0d reads odd word %0d, written %0d clocks ago", slot, candidate_odd_address[slot], clock_count - written_clock[candidate_odd_address[slot]]);
      end
    end
  end

  // READ REGISTERS
  // Every read bit is taken straight into a register at the macro pins. A
  // register is clocked only in the clock after a read of its banks. The
  // macros hold their read data between reads, so the registers hold the
  // same values as if clocked on every edge.
  logic [19:0] prev_even_pixel;
  logic [19:0] prev_odd_pixel;
  logic [19:0] next_even_pixel;
  logic [19:0] next_odd_pixel;
  logic [9:0]  candidate_even_luma [SLOTS];
  logic [9:0]  candidate_odd_luma [SLOTS];
  logic        prev_pixel_clk;
  logic        next_pixel_clk;
  logic        candidate_luma_clk;

  txp_clock_gate u_prev_pixel_gate (
    .clk       (clk),
    .enable    (gather_usable_1[0]),
    .scan_en   (scan_en),
    .gated_clk (prev_pixel_clk)
  );

  txp_clock_gate u_next_pixel_gate (
    .clk       (clk),
    .enable    (gather_usable_1[1]),
    .scan_en   (scan_en),
    .gated_clk (next_pixel_clk)
  );

  always_ff @(posedge prev_pixel_clk or negedge rst_n) begin
    if (!rst_n) begin
      prev_even_pixel <= '0;
      prev_odd_pixel  <= '0;
    end else begin
      prev_even_pixel <= prev_even_word[19:0];
      prev_odd_pixel  <= prev_odd_word[19:0];
    end
  end

  always_ff @(posedge next_pixel_clk or negedge rst_n) begin
    if (!rst_n) begin
      next_even_pixel <= '0;
      next_odd_pixel  <= '0;
    end else begin
      next_even_pixel <= next_even_word[19:0];
      next_odd_pixel  <= next_odd_word[19:0];
    end
  end

  txp_clock_gate u_candidate_luma_gate (
    .clk       (clk),
    .enable    (candidate_read_2[0] != 2'b00 || candidate_read_2[1] != 2'b00),
    .scan_en   (scan_en),
    .gated_clk (candidate_luma_clk)
  );

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_candidate_read
    if (slot < SCROLL_CANDIDATES) begin : g_used
      always_ff @(posedge candidate_luma_clk or negedge rst_n) begin
        if (!rst_n) begin
          candidate_even_luma[slot] <= '0;
          candidate_odd_luma[slot]  <= '0;
        end else begin
          candidate_even_luma[slot] <= candidate_even_word[slot][9:0];
          candidate_odd_luma[slot]  <= candidate_odd_word[slot][9:0];
        end
      end
    end else begin : g_unused
      assign candidate_even_luma[slot] = '0;
      assign candidate_odd_luma[slot]  = '0;
    end

    assign candidate_luma[20*slot +: 10]      = candidate_even_luma[slot];
    assign candidate_luma[20*slot + 10 +: 10] = candidate_odd_luma[slot];
    assign candidate_ok[2*slot +: 2]          = candidate_read_3[slot];
    assign candidate_swap[slot]               = candidate_swap_2[slot];
  end

  // GATHERED PAIR
  // Luma follows the pixel offset and chroma keeps its sample phase: Cb
  // always comes from the even word and Cr from the odd word. Sources that
  // are not usable are selected away, so unwritten words never leave here.
  logic [39:0] prev_pair;
  logic [39:0] next_pair;
  logic [39:0] mean_pair;

  assign prev_pair[9:0]   = gather_swap_2[0] ? prev_odd_pixel[9:0] : prev_even_pixel[9:0];
  assign prev_pair[19:10] = prev_even_pixel[19:10];
  assign prev_pair[29:20] = gather_swap_2[0] ? prev_even_pixel[9:0] : prev_odd_pixel[9:0];
  assign prev_pair[39:30] = prev_odd_pixel[19:10];
  assign next_pair[9:0]   = gather_swap_2[1] ? next_odd_pixel[9:0] : next_even_pixel[9:0];
  assign next_pair[19:10] = next_even_pixel[19:10];
  assign next_pair[29:20] = gather_swap_2[1] ? next_even_pixel[9:0] : next_odd_pixel[9:0];
  assign next_pair[39:30] = next_odd_pixel[19:10];

  for (genvar component = 0; component < 4; component++) begin : g_mean
    assign mean_pair[10*component +: 10] = 10'((11'(prev_pair[10*component +: 10]) + 11'(next_pair[10*component +: 10]) + 11'd1) >> 1);
  end

  // The output is clocked while a source is usable and once more to clear
  // it, so that it reads zero between gathered pairs as before.
  logic gathered_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gathered_ok <= 1'b0;
    end else begin
      gathered_ok <= gather_usable_2[0] || gather_usable_2[1];
    end
  end

  txp_clock_gate u_gathered_gate (
    .clk       (clk),
    .enable    (gather_usable_2[0] || gather_usable_2[1] || gathered_ok),
    .scan_en   (scan_en),
    .gated_clk (gathered_clk)
  );

  always_ff @(posedge gathered_clk or negedge rst_n) begin
    if (!rst_n) begin
      gathered_data <= '0;
    end else if (gather_usable_2[0] && gather_usable_2[1]) begin
      gathered_data <= mean_pair;
    end else if (gather_usable_2[0]) begin
      gathered_data <= prev_pair;
    end else if (gather_usable_2[1]) begin
      gathered_data <= next_pair;
    end else begin
      gathered_data <= '0;
    end
  end

endmodule
