// Block classifier with history, class-row loads, locked vectors and status.
module txp_classify (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        blk_valid,
  input  logic [6:0]  blk_row,
  input  logic [6:0]  blk_col,
  input  logic [4:0]  blk_lines,
  input  logic [15:0] blk_sad0,
  input  logic [8:0]  blk_dens,
  input  logic [15:0] blk_sad1,
  input  logic [15:0] blk_sad2,
  input  logic        frame_start,
  input  logic        frame_end,
  input  logic        row_start,
  input  logic [6:0]  src_row,
  input  logic        frame_new_pair,
  input  logic [10:0] cfg_height,
  input  logic [7:0]  cfg_sad_t,
  input  logic [2:0]  cfg_lock_count,
  input  logic [2:0]  cfg_dens_t,
  input  logic [15:0] stat_vectors,
  input  logic [1:0]  stat_valid,
  input  logic [1:0]  stat_changed,
  input  logic        lookup_valid,
  input  logic [6:0]  lookup_row,
  input  logic [6:0]  lookup_col,
  output logic        lookup_done,
  output logic [7:0]  lookup_byte,
  output logic        lookup_written,
  output logic        pick_start,
  input  logic        pick_busy,
  output logic        row_load_valid,
  output logic [6:0]  row_load_row,
  output logic [3:0]  row_load_word,
  output logic [15:0] row_load_class,
  output logic        out_push,
  output logic [31:0] out_data,
  input  logic        out_space,
  input  logic [31:0] status_word,
  output logic        drop
);

  // HISTORY PORT SLOTS
  localparam logic [1:0] SLOT_READ = 2'd0;
  localparam logic [1:0] SLOT_WRITE = 2'd1;
  localparam logic [1:0] SLOT_LOAD = 2'd2;
  localparam logic [1:0] SLOT_LOOKUP = 2'd3;

  // READ KINDS
  localparam logic [1:0] KIND_OLD = 2'd0;
  localparam logic [1:0] KIND_UPPER = 2'd1;
  localparam logic [1:0] KIND_LOAD = 2'd2;
  localparam logic [1:0] KIND_LOOKUP = 2'd3;

  localparam logic [3:0] LAST_WORD = 4'd14;

  // HELPERS
  function automatic logic [9:0] word_address(input logic [6:0] row, input logic [3:0] word);
    return 10'({row, 4'b0000} - {4'b0000, row} + {7'b0000000, word});
  endfunction

  function automatic logic [1:0] locked_class(input logic [7:0] value, input logic [2:0] lock_count, input logic [2:0] density_threshold);
    if (value[5:3] >= lock_count && value[2:0] >= density_threshold)
      return value[7:6];
    return 2'd0;
  endfunction

  function automatic logic [15:0] word_classes(input logic [63:0] word, input logic [2:0] lock_count, input logic [2:0] density_threshold);
    logic [15:0] classes;
    for (int i = 0; i < 8; i++)
      classes[2*i +: 2] = locked_class(word[8*i +: 8], lock_count, density_threshold);
    return classes;
  endfunction

  // Pixels x of the block column with 0 <= x - vector <= 1919, from 0 to 16.
  function automatic logic [4:0] covered_width(input logic [6:0] column, input logic [7:0] vector);
    logic signed [12:0] left_edge;
    logic signed [12:0] shift;
    logic signed [12:0] span;
    left_edge = signed'({2'b00, column, 4'b0000});
    shift = signed'({{5{vector[7]}}, vector});
    if (vector[7])
      span = 13'sd1920 + shift - left_edge;
    else
      span = left_edge + 13'sd16 - shift;
    if (span <= 13'sd0)
      return 5'd0;
    if (span >= 13'sd16)
      return 5'd16;
    return span[4:0];
  endfunction

  // Density of one frame, min(7, density / lines), by comparison with multiples of lines.
  function automatic logic [2:0] frame_density(input logic [8:0] density, input logic [4:0] lines);
    logic [2:0] result;
    result = 3'd0;
    for (int j = 1; j < 8; j++) begin
      if (density >= 9'(j) * {4'b0000, lines})
        result = 3'(j);
    end
    return result;
  endfunction

  // FRAME GEOMETRY
  logic [6:0] last_row;

  assign last_row = 7'((cfg_height - 11'd1) >> 4);

  // HISTORY MEMORIES
  logic [1:0]  slot;
  logic [3:0]  history_select;
  logic        history_write;
  logic [7:0]  history_address;
  logic [63:0] history_data;      // new word, assembled block by block
  logic [63:0] history_read_data [4];
  logic [63:0] history_capture [4];
  logic [3:0]  history_clk;

  txp_sram_sp #(.WORDS(256), .WIDTH(64)) u_history_0 (
    .clk        (history_clk[0]),
    .select     (history_select[0]),
    .write      (history_write),
    .address    (history_address),
    .write_data (history_data),
    .read_data  (history_read_data[0])
  );

  txp_sram_sp #(.WORDS(256), .WIDTH(64)) u_history_1 (
    .clk        (history_clk[1]),
    .select     (history_select[1]),
    .write      (history_write),
    .address    (history_address),
    .write_data (history_data),
    .read_data  (history_read_data[1])
  );

  txp_sram_sp #(.WORDS(256), .WIDTH(64)) u_history_2 (
    .clk        (history_clk[2]),
    .select     (history_select[2]),
    .write      (history_write),
    .address    (history_address),
    .write_data (history_data),
    .read_data  (history_read_data[2])
  );

  txp_sram_sp #(.WORDS(256), .WIDTH(64)) u_history_3 (
    .clk        (history_clk[3]),
    .select     (history_select[3]),
    .write      (history_write),
    .address    (history_address),
    .write_data (history_data),
    .read_data  (history_read_data[3])
  );

  // REQUESTERS
  logic        fetch_old_needed;
  logic        fetch_upper_needed;
  logic [6:0]  fetch_row;
  logic [3:0]  fetch_word;
  logic        write_pending;
  logic [6:0]  write_row;
  logic [3:0]  write_word;
  logic        load_active;
  logic        load_second;
  logic [6:0]  load_row;
  logic [3:0]  load_word;
  logic        lookup_busy;
  logic [67:0] row_written;

  // SLOT SCHEDULE
  logic        request_valid;
  logic        request_write;
  logic [1:0]  request_kind;
  logic [6:0]  request_row;
  logic [3:0]  request_word;
  logic [3:0]  request_index;
  logic [9:0]  request_address;
  logic        write_issue;
  logic        row_complete;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      slot <= SLOT_READ;
    else
      slot <= slot + 2'd1;
  end

  always_comb begin
    request_valid = 1'b0;
    request_write = 1'b0;
    request_kind = KIND_OLD;
    request_row = fetch_row;
    request_word = fetch_word;
    request_index = load_word;
    case (slot)
      SLOT_READ: begin
        request_valid = fetch_old_needed | fetch_upper_needed;
        if (!fetch_old_needed) begin
          request_kind = KIND_UPPER;
          request_row = fetch_row - 7'd1;
        end
      end
      SLOT_WRITE: begin
        request_valid = write_pending;
        request_write = 1'b1;
        request_row = write_row;
        request_word = write_word;
      end
      SLOT_LOAD: begin
        request_valid = load_active;
        request_kind = KIND_LOAD;
        request_row = load_row;
        request_word = load_word;
      end
      default: begin
        request_valid = lookup_valid & ~lookup_busy;
        request_kind = KIND_LOOKUP;
        request_row = lookup_row;
        request_word = lookup_col[6:3];
        request_index = {1'b0, lookup_col[2:0]};
      end
    endcase
  end

  assign request_address = word_address(request_row, request_word);
  assign write_issue = slot == SLOT_WRITE && write_pending;
  assign row_complete = write_issue && write_word == LAST_WORD;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      history_select <= '0;
      history_write <= 1'b0;
      history_address <= '0;
    end else begin
      history_select <= request_valid ? 4'b0001 << request_address[9:8] : 4'b0000;
      history_write <= request_write;
      history_address <= request_address[7:0];
    end
  end

  // ROWS WRITTEN SINCE RESET
  // A row is marked once its last word is written, so a marked row never
  // reads a word that the macro has not been given since power-up.
  logic written_clk;

  txp_clock_gate u_written_gate (
    .clk       (clk),
    .enable    (row_complete),
    .scan_en   (scan_en),
    .gated_clk (written_clk)
  );

  always_ff @(posedge written_clk or negedge rst_n) begin
    if (!rst_n)
      row_written <= '0;
    else
      for (int row = 0; row < 68; row++)
        if (write_row == 7'(row))
          row_written[row] <= 1'b1;
  end

  // Rows 68 to 127, and the row above row 0, read as never written.
  logic [127:0] row_written_padded;

  assign row_written_padded = {60'd0, row_written};

  // READ PIPELINE
  logic        issue_valid;
  logic [1:0]  issue_kind;
  logic [1:0]  issue_bank;
  logic        issue_written;
  logic [6:0]  issue_row;
  logic [3:0]  issue_index;
  logic        access_valid;
  logic [1:0]  access_kind;
  logic [1:0]  access_bank;
  logic        access_written;
  logic [6:0]  access_row;
  logic [3:0]  access_index;
  logic        capture_valid;
  logic [1:0]  capture_kind;
  logic [1:0]  capture_bank;
  logic        capture_written;
  logic [6:0]  capture_row;
  logic [3:0]  capture_index;
  logic [63:0] read_word;
  logic [15:0] read_classes;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
      issue_kind <= KIND_OLD;
      issue_bank <= '0;
      issue_written <= 1'b0;
      issue_row <= '0;
      issue_index <= '0;
      access_valid <= 1'b0;
      access_kind <= KIND_OLD;
      access_bank <= '0;
      access_written <= 1'b0;
      access_row <= '0;
      access_index <= '0;
      capture_valid <= 1'b0;
      capture_kind <= KIND_OLD;
      capture_bank <= '0;
      capture_written <= 1'b0;
      capture_row <= '0;
      capture_index <= '0;
    end else begin
      issue_valid <= request_valid & ~request_write;
      issue_kind <= request_kind;
      issue_bank <= request_address[9:8];
      issue_written <= request_valid & row_written_padded[request_row];
      issue_row <= request_row;
      issue_index <= request_index;
      access_valid <= issue_valid;
      access_kind <= issue_kind;
      access_bank <= issue_bank;
      access_written <= issue_written;
      access_row <= issue_row;
      access_index <= issue_index;
      capture_valid <= access_valid;
      capture_kind <= access_kind;
      capture_bank <= access_bank;
      capture_written <= access_written;
      capture_row <= access_row;
      capture_index <= access_index;
    end
  end

  // HISTORY CLOCKS
  // Each memory is clocked through the same gate as its capture registers,
  // because the tree takes the macro's clock from their leaf to balance the
  // two. The gate therefore opens for every access of that memory and in the
  // clock after a read, when the new read data is taken. Every read data bit
  // goes straight into its own register, because the macro's clock-to-output
  // leaves only about 1 ns of the cycle.
  logic [3:0] history_enable;

  for (genvar bank = 0; bank < 4; bank++) begin : g_history_clock
    assign history_enable[bank] = history_select[bank] || (access_valid && access_bank == 2'(bank));

    txp_clock_gate u_gate (
      .clk       (clk),
      .enable    (history_enable[bank]),
      .scan_en   (scan_en),
      .gated_clk (history_clk[bank])
    );

    always_ff @(posedge history_clk[bank] or negedge rst_n) begin
      if (!rst_n)
        history_capture[bank] <= '0;
      else
        history_capture[bank] <= history_read_data[bank];
    end
  end

  // An unwritten row is selected away here, never masked arithmetically, so
  // unknown macro contents stop at the capture registers.
  assign read_word = capture_written ? history_capture[capture_bank] : 64'd0;
  assign read_classes = word_classes(read_word, cfg_lock_count, cfg_dens_t);

  // STAGE 1: STATISTICS IN
  logic        stage1_valid;
  logic [6:0]  stage1_row;
  logic [6:0]  stage1_col;
  logic [4:0]  stage1_lines;
  logic [15:0] stage1_sad0;
  logic [8:0]  stage1_dens;
  logic [15:0] stage1_sad1;
  logic [15:0] stage1_sad2;
  logic        stage1_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      stage1_valid <= 1'b0;
    else
      stage1_valid <= blk_valid & frame_new_pair;
  end

  txp_clock_gate u_stage1_gate (
    .clk       (clk),
    .enable    (blk_valid),
    .scan_en   (scan_en),
    .gated_clk (stage1_clk)
  );

  always_ff @(posedge stage1_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_row <= '0;
      stage1_col <= '0;
      stage1_lines <= '0;
      stage1_sad0 <= '0;
      stage1_dens <= '0;
      stage1_sad1 <= '0;
      stage1_sad2 <= '0;
    end else begin
      stage1_row <= blk_row;
      stage1_col <= blk_col;
      stage1_lines <= blk_lines;
      stage1_sad0 <= blk_sad0;
      stage1_dens <= blk_dens;
      stage1_sad1 <= blk_sad1;
      stage1_sad2 <= blk_sad2;
    end
  end

  // STAGE 2: LIMITS, WIDTHS AND DENSITY
  logic        stage2_valid;
  logic [6:0]  stage2_row;
  logic [6:0]  stage2_col;
  logic [15:0] stage2_sad0;
  logic [15:0] stage2_sad1;
  logic [15:0] stage2_sad2;
  logic [12:0] stage2_limit;      // SAD_T L
  logic [4:0]  stage2_width1;
  logic [4:0]  stage2_width2;
  logic [2:0]  stage2_density;
  logic        stage2_clk;

  // The data of stages 2 to 5 load only with a valid block, because nothing
  // reads them while their stage is not valid.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      stage2_valid <= 1'b0;
    else
      stage2_valid <= stage1_valid;
  end

  txp_clock_gate u_stage2_gate (
    .clk       (clk),
    .enable    (stage1_valid),
    .scan_en   (scan_en),
    .gated_clk (stage2_clk)
  );

  always_ff @(posedge stage2_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage2_row <= '0;
      stage2_col <= '0;
      stage2_sad0 <= '0;
      stage2_sad1 <= '0;
      stage2_sad2 <= '0;
      stage2_limit <= '0;
      stage2_width1 <= '0;
      stage2_width2 <= '0;
      stage2_density <= '0;
    end else begin
      stage2_row <= stage1_row;
      stage2_col <= stage1_col;
      stage2_sad0 <= stage1_sad0;
      stage2_sad1 <= stage1_sad1;
      stage2_sad2 <= stage1_sad2;
      stage2_limit <= cfg_sad_t * stage1_lines;
      stage2_width1 <= covered_width(stage1_col, stat_vectors[7:0]);
      stage2_width2 <= covered_width(stage1_col, stat_vectors[15:8]);
      stage2_density <= frame_density(stage1_dens, stage1_lines);
    end
  end

  // STAGE 3: SCALED LIMITS
  logic        stage3_valid;
  logic [6:0]  stage3_row;
  logic [6:0]  stage3_col;
  logic [2:0]  stage3_density;
  logic [15:0] stage3_sad1;
  logic [15:0] stage3_sad2;
  logic [17:0] stage3_product1;   // SAD_T L w[1]
  logic [17:0] stage3_product2;   // SAD_T L w[2]
  logic        stage3_covered1;
  logic        stage3_covered2;
  logic        stage3_stable_zero;
  logic        stage3_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      stage3_valid <= 1'b0;
    else
      stage3_valid <= stage2_valid;
  end

  txp_clock_gate u_stage3_gate (
    .clk       (clk),
    .enable    (stage2_valid),
    .scan_en   (scan_en),
    .gated_clk (stage3_clk)
  );

  always_ff @(posedge stage3_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage3_row <= '0;
      stage3_col <= '0;
      stage3_density <= '0;
      stage3_sad1 <= '0;
      stage3_sad2 <= '0;
      stage3_product1 <= '0;
      stage3_product2 <= '0;
      stage3_covered1 <= 1'b0;
      stage3_covered2 <= 1'b0;
      stage3_stable_zero <= 1'b0;
    end else begin
      stage3_row <= stage2_row;
      stage3_col <= stage2_col;
      stage3_density <= stage2_density;
      stage3_sad1 <= stage2_sad1;
      stage3_sad2 <= stage2_sad2;
      stage3_product1 <= stage2_limit * stage2_width1;
      stage3_product2 <= stage2_limit * stage2_width2;
      stage3_covered1 <= stage2_width1 != 5'd0;
      stage3_covered2 <= stage2_width2 != 5'd0;
      stage3_stable_zero <= stage2_sad0 <= {3'b000, stage2_limit};
    end
  end

  // PREFETCH OF OLD AND UPPER WORDS
  // Blocks arrive in column order, so the next word's old and upper words are
  // read while the current word is in use. The first word of a row is read
  // once the row above is complete and marked written.
  logic        word_advance;
  logic        fetch_begin;
  logic [6:0]  begin_row;
  logic [3:0]  begin_word;
  logic        row_done;
  logic [6:0]  row_done_row;
  logic [63:0] next_old;
  logic [15:0] next_upper;
  logic [63:0] current_old;
  logic [15:0] current_upper;
  logic        next_old_clk;
  logic        current_clk;

  assign word_advance = stage3_valid && stage3_col[2:0] == 3'd0;

  always_comb begin
    fetch_begin = 1'b0;
    begin_row = stage3_row;
    begin_word = stage3_col[6:3] + 4'd1;
    if (frame_start) begin
      fetch_begin = 1'b1;
      begin_row = '0;
      begin_word = '0;
    end else if (row_done && row_done_row < last_row) begin
      fetch_begin = 1'b1;
      begin_row = row_done_row + 7'd1;
      begin_word = '0;
    end else if (word_advance && stage3_col[6:3] != LAST_WORD) begin
      fetch_begin = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_old_needed <= 1'b0;
      fetch_upper_needed <= 1'b0;
      fetch_row <= '0;
      fetch_word <= '0;
    end else if (fetch_begin) begin
      fetch_old_needed <= 1'b1;
      fetch_upper_needed <= begin_row != 7'd0;
      fetch_row <= begin_row;
      fetch_word <= begin_word;
    end else if (slot == SLOT_READ) begin
      fetch_old_needed <= 1'b0;
      fetch_upper_needed <= fetch_old_needed & fetch_upper_needed;
    end
  end

  txp_clock_gate u_next_old_gate (
    .clk       (clk),
    .enable    (capture_valid && capture_kind == KIND_OLD),
    .scan_en   (scan_en),
    .gated_clk (next_old_clk)
  );

  always_ff @(posedge next_old_clk or negedge rst_n) begin
    if (!rst_n)
      next_old <= '0;
    else
      next_old <= read_word;
  end

  // Row 0 has no upper neighbour, so its upper word is never read. The clear
  // depends on the row-end compare with the configured height, which is too
  // deep for a gate enable, so these registers stay on the free clock.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      next_upper <= '0;
    else if (fetch_begin && begin_row == 7'd0)
      next_upper <= '0;
    else if (capture_valid && capture_kind == KIND_UPPER)
      next_upper <= read_classes;
  end

  txp_clock_gate u_current_gate (
    .clk       (clk),
    .enable    (word_advance),
    .scan_en   (scan_en),
    .gated_clk (current_clk)
  );

  always_ff @(posedge current_clk or negedge rst_n) begin
    if (!rst_n) begin
      current_old <= '0;
      current_upper <= '0;
    end else begin
      current_old <= next_old;
      current_upper <= next_upper;
    end
  end

  // STAGE 4: STABILITY AND MATCH
  logic        stable1;
  logic        stable2;
  logic [1:0]  match;
  logic        stage4_valid;
  logic [6:0]  stage4_row;
  logic [6:0]  stage4_col;
  logic [1:0]  stage4_match;
  logic [2:0]  stage4_density;
  logic        stage4_clk;

  // 16 SADk <= SAD_T L w[k] is compared with the SAD shifted up, exactly.
  assign stable1 = stat_valid[0] && stage3_covered1 && {stage3_sad1, 4'b0000} <= {2'b00, stage3_product1};
  assign stable2 = stat_valid[1] && stage3_covered2 && {stage3_sad2, 4'b0000} <= {2'b00, stage3_product2};

  always_comb begin
    if (stage3_stable_zero)
      match = 2'd1;
    else if (stable1)
      match = 2'd2;
    else if (stable2)
      match = 2'd3;
    else
      match = 2'd0;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      stage4_valid <= 1'b0;
    else
      stage4_valid <= stage3_valid;
  end

  txp_clock_gate u_stage4_gate (
    .clk       (clk),
    .enable    (stage3_valid),
    .scan_en   (scan_en),
    .gated_clk (stage4_clk)
  );

  always_ff @(posedge stage4_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage4_row <= '0;
      stage4_col <= '0;
      stage4_match <= '0;
      stage4_density <= '0;
    end else begin
      stage4_row <= stage3_row;
      stage4_col <= stage3_col;
      stage4_match <= match;
      stage4_density <= stage3_density;
    end
  end

  // STAGE 5: AVERAGE, CLASS AND COUNT
  logic [7:0]  old_byte;
  logic [1:0]  old_class;
  logic [2:0]  old_count;
  logic [2:0]  old_average;
  logic [2:0]  new_average;
  logic        slot_changed;
  logic [1:0]  new_class;
  logic [2:0]  new_count;
  logic        stage5_valid;
  logic [6:0]  stage5_row;
  logic [6:0]  stage5_col;
  logic [1:0]  stage5_class;
  logic [2:0]  stage5_count;
  logic [2:0]  stage5_average;
  logic        stage5_clk;

  assign old_byte = current_old[8*stage4_col[2:0] +: 8];
  assign old_class = old_byte[7:6];
  assign old_count = old_byte[5:3];
  assign old_average = old_byte[2:0];
  assign new_average = 3'(({1'b0, old_average} + {1'b0, stage4_density} + {3'b000, stage4_density > old_average}) >> 1);
  assign slot_changed = (stage4_match == 2'd2 && stat_changed[0]) || (stage4_match == 2'd3 && stat_changed[1]);

  always_comb begin
    if (stage4_match != 2'd0) begin
      new_class = stage4_match;
      if (stage4_match == old_class && !slot_changed)
        new_count = old_count == 3'd7 ? 3'd7 : old_count + 3'd1;
      else
        new_count = 3'd1;
    end else begin
      new_count = {1'b0, old_count[2:1]};
      new_class = old_count[2:1] == 2'd0 ? 2'd0 : old_class;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      stage5_valid <= 1'b0;
    else
      stage5_valid <= stage4_valid;
  end

  txp_clock_gate u_stage5_gate (
    .clk       (clk),
    .enable    (stage4_valid),
    .scan_en   (scan_en),
    .gated_clk (stage5_clk)
  );

  always_ff @(posedge stage5_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage5_row <= '0;
      stage5_col <= '0;
      stage5_class <= '0;
      stage5_count <= '0;
      stage5_average <= '0;
    end else begin
      stage5_row <= stage4_row;
      stage5_col <= stage4_col;
      stage5_class <= new_class;
      stage5_count <= new_count;
      stage5_average <= new_average;
    end
  end

  // STAGE 6: NEIGHBOUR SPREAD
  // Only this step waits on the left neighbour, whose final byte is held in
  // final_byte from the block before.
  logic [7:0]  final_byte;
  logic        final_valid;
  logic [6:0]  final_row;
  logic [6:0]  final_col;
  logic [1:0]  left_class;
  logic [1:0]  upper_class;
  logic        new_locked;
  logic        spread;
  logic [2:0]  spread_count;
  logic [2:0]  spread_average;
  logic [7:0]  decided_byte;
  logic        decided_clk;

  assign left_class = stage5_col == 7'd0 ? 2'd0 : locked_class(final_byte, cfg_lock_count, cfg_dens_t);
  assign upper_class = current_upper[2*stage5_col[2:0] +: 2];
  assign new_locked = stage5_count >= cfg_lock_count && stage5_average >= cfg_dens_t;
  assign spread = stage5_class != 2'd0 && stage5_average != 3'd0 && !new_locked && (left_class == stage5_class || upper_class == stage5_class);
  assign spread_count = spread && stage5_count < cfg_lock_count ? cfg_lock_count : stage5_count;
  assign spread_average = spread && stage5_average < cfg_dens_t ? cfg_dens_t : stage5_average;
  assign decided_byte = {stage5_class, spread_count, spread_average};

  // Every register that takes a decided block shares one gate, the history
  // word and its write address included.
  txp_clock_gate u_decided_gate (
    .clk       (clk),
    .enable    (stage5_valid),
    .scan_en   (scan_en),
    .gated_clk (decided_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      final_valid <= 1'b0;
    else
      final_valid <= stage5_valid;
  end

  always_ff @(posedge decided_clk or negedge rst_n) begin
    if (!rst_n) begin
      final_byte <= '0;
      final_row <= '0;
      final_col <= '0;
    end else begin
      final_byte <= decided_byte;
      final_row <= stage5_row;
      final_col <= stage5_col;
    end
  end

  // HISTORY WRITE
  always_ff @(posedge decided_clk or negedge rst_n) begin
    if (!rst_n)
      history_data <= '0;
    else
      for (int block = 0; block < 8; block++)
        if (stage5_col[2:0] == 3'(block))
          history_data[8*block +: 8] <= decided_byte;
  end

  always_ff @(posedge decided_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_row <= '0;
      write_word <= '0;
    end else if (stage5_col[2:0] == 3'd7) begin
      write_row <= stage5_row;
      write_word <= stage5_col[6:3];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      write_pending <= 1'b0;
    else if (stage5_valid && stage5_col[2:0] == 3'd7)
      write_pending <= 1'b1;
    else if (write_issue)
      write_pending <= 1'b0;
  end

  // FRAME COMPLETION
  logic       frame_finished;
  logic       pick_pending;
  logic [6:0] repeat_wait;    // clocks until a repeated frame counts as finished

  // A repeated frame has no last row to wait for, but the blend reads its class
  // rows until the interpolated stream ends 64 clocks after the source, so the
  // loads of rows 0 and 1 are held back 80 clocks.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      repeat_wait <= '0;
    end else if (frame_end && !frame_new_pair) begin
      repeat_wait <= 7'd80;
    end else if (repeat_wait != 7'd0) begin
      repeat_wait <= repeat_wait - 7'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_done <= 1'b0;
      row_done_row <= '0;
      frame_finished <= 1'b0;
    end else begin
      row_done <= row_complete;
      row_done_row <= write_row;
      frame_finished <= (row_done && row_done_row == last_row) || repeat_wait == 7'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pick_pending <= 1'b0;
      pick_start <= 1'b0;
    end else begin
      pick_start <= pick_pending & ~pick_busy;
      if (row_done && row_done_row == last_row)
        pick_pending <= 1'b1;
      else if (!pick_busy)
        pick_pending <= 1'b0;
    end
  end

  // CLASS ROW LOADS
  logic [7:0] load_target;
  logic       row_load_clk;

  assign load_target = {1'b0, src_row} + 8'd2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_active <= 1'b0;
      load_second <= 1'b0;
      load_row <= '0;
      load_word <= '0;
    end else if (frame_finished) begin
      load_active <= 1'b1;
      load_second <= 1'b1;
      load_row <= 7'd0;
      load_word <= '0;
    end else if (row_start && load_target <= {1'b0, last_row}) begin
      load_active <= 1'b1;
      load_second <= 1'b0;
      load_row <= load_target[6:0];
      load_word <= '0;
    end else if (load_active && slot == SLOT_LOAD) begin
      if (load_word != LAST_WORD) begin
        load_word <= load_word + 4'd1;
      end else if (load_second) begin
        load_second <= 1'b0;
        load_row <= 7'd1;
        load_word <= '0;
      end else begin
        load_active <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      row_load_valid <= 1'b0;
    else
      row_load_valid <= capture_valid && capture_kind == KIND_LOAD;
  end

  txp_clock_gate u_row_load_gate (
    .clk       (clk),
    .enable    (capture_valid && capture_kind == KIND_LOAD),
    .scan_en   (scan_en),
    .gated_clk (row_load_clk)
  );

  always_ff @(posedge row_load_clk or negedge rst_n) begin
    if (!rst_n) begin
      row_load_row <= '0;
      row_load_word <= '0;
      row_load_class <= '0;
    end else begin
      row_load_row <= capture_row;
      row_load_word <= capture_index;
      row_load_class <= read_classes;
    end
  end

  // SCROLL LOOKUP
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lookup_busy <= 1'b0;
      lookup_done <= 1'b0;
      lookup_byte <= '0;
      lookup_written <= 1'b0;
    end else begin
      if (slot == SLOT_LOOKUP && request_valid)
        lookup_busy <= 1'b1;
      else if (lookup_done)
        lookup_busy <= 1'b0;
      lookup_done <= capture_valid && capture_kind == KIND_LOOKUP;
      if (capture_valid && capture_kind == KIND_LOOKUP) begin
        lookup_byte <= read_word[8*capture_index[2:0] +: 8];
        lookup_written <= capture_written;
      end
    end
  end

  // OUTBOUND WORDS
  // The status word goes before a locked vector of the same clock, which then
  // waits one clock. A locked vector that finds no space is dropped.
  logic        locked_valid;
  logic [31:0] locked_word;
  logic        status_pending;
  logic [7:0]  locked_vector;
  logic        locked_new;
  logic        status_send;
  logic        locked_clk;
  logic        out_clk;

  always_comb begin
    case (final_byte[7:6])
      2'd2: locked_vector = stat_vectors[7:0];
      2'd3: locked_vector = stat_vectors[15:8];
      default: locked_vector = 8'd0;
    endcase
  end

  assign locked_new = final_valid && locked_class(final_byte, cfg_lock_count, cfg_dens_t) != 2'd0;
  assign status_send = status_pending && out_space;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      locked_valid <= 1'b0;
    else if (locked_new)
      locked_valid <= 1'b1;
    else if (!status_send)
      locked_valid <= 1'b0;
  end

  txp_clock_gate u_locked_gate (
    .clk       (clk),
    .enable    (locked_new),
    .scan_en   (scan_en),
    .gated_clk (locked_clk)
  );

  always_ff @(posedge locked_clk or negedge rst_n) begin
    if (!rst_n)
      locked_word <= '0;
    else
      locked_word <= {2'b10, final_row, final_col, locked_vector, final_byte};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_pending <= 1'b0;
      out_push <= 1'b0;
      drop <= 1'b0;
    end else begin
      out_push <= (status_pending || locked_valid) && out_space;
      drop <= locked_valid & ~out_space;
      if (frame_finished)
        status_pending <= 1'b1;
      else if (out_space)
        status_pending <= 1'b0;
    end
  end

  txp_clock_gate u_out_gate (
    .clk       (clk),
    .enable    (status_send || locked_valid),
    .scan_en   (scan_en),
    .gated_clk (out_clk)
  );

  always_ff @(posedge out_clk or negedge rst_n) begin
    if (!rst_n)
      out_data <= '0;
    else
      out_data <= status_send ? status_word : locked_word;
  end

  // CLASS UPDATE CHECK
  // The bench sees only the ports, so each block's update is timed here and
  // the longest time is printed for sign-off, one line each time it grows.
  // Nothing here drives logic, so synthesis keeps none of it.
  default clocking @(posedge clk); endclocking

  let started(back) = $past({blk_valid & frame_new_pair, blk_row, blk_col}, back) == {1'b1, stage5_row, stage5_col};
  // At most one of the last 7 clocks presented the block, and 9 stands for
  // any longer time.
  let update_clocks = 9 - 7 * started(1) - 6 * started(2) - 5 * started(3) - 4 * started(4) - 3 * started(5) - 2 * started(6) - started(7);

  int update_clocks_longest = 0;

  always_ff @(posedge clk) begin
    if (word_advance)
      assert (fetch_row == stage3_row && fetch_word == stage3_col[6:3] && !fetch_old_needed && !fetch_upper_needed
              && !(issue_valid && !issue_kind[1]) && !(access_valid && !access_kind[1]) && !(capture_valid && !capture_kind[1]))
      else $error("history of row %0d word %0d not captured before its first block", stage3_row, stage3_col[6:3]);
    if (stage5_valid)
      assert (update_clocks <= 8)
      else $error("class update of row %0d column %0d over 8 clocks", stage5_row, stage5_col);
    if (stage5_valid && update_clocks > update_clocks_longest) begin
      update_clocks_longest <= update_clocks;
      assert (update_clocks <= 8) $display("FIGURE class_update_clocks %0d", update_clocks);
    end
  end

endmodule
