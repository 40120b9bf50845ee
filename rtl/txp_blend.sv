// Keys gathered pixels of protected blocks over the interpolated stream.
module txp_blend (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // interpolated stream
  input  logic [39:0] interp_data,
  input  logic        interp_valid,
  input  logic        interp_sof,
  input  logic        interp_sol,

  // protected stream
  output logic [39:0] out_data,
  output logic        out_valid,
  output logic        out_sof,
  output logic        out_sol,

  // source line timing
  input  logic [9:0]  line_clock,
  input  logic        line_active,
  input  logic        line_first,
  input  logic [6:0]  line_row,
  input  logic [3:0]  line_in_row,
  input  logic        line_row_next,

  // frame settings
  input  logic        cfg_enable,
  input  logic [1:0]  blend_valid,

  // class rows from the classifier
  input  logic        row_load_valid,
  input  logic [1:0]  row_load_index,    // row mod 4
  input  logic [3:0]  row_load_word,
  input  logic [15:0] row_load_class,

  // gather
  output logic        gather_valid,
  output logic [9:0]  gather_pair,
  output logic [1:0]  gather_class,
  input  logic [39:0] gathered_data,
  input  logic        gathered_ok,

  output logic        align_error
);

  // The block pipeline runs 8 clocks ahead of the gather request, which
  // leaves the windows 61 clocks after the source pair reached the ports.
  localparam logic [9:0] LINE_START = 10'd49;
  localparam logic [9:0] LAST_COUNT = 10'd967;
  localparam int         KEY_DELAY  = 6;    // gather request to the gathered pair
  localparam int         MARK_DELAY = 5;    // gather request to the interpolated input

  // Key codes: 0, 1, 3 or 4 quarters of the gathered pixel
  localparam logic [1:0] KEY_NONE  = 2'd0;
  localparam logic [1:0] KEY_ONE   = 2'd1;
  localparam logic [1:0] KEY_THREE = 2'd2;
  localparam logic [1:0] KEY_FULL  = 2'd3;

  // CLASS ROWS
  // Each 16-bit word has its own clock gate, which replaces 960 load
  // multiplexers. Word 15 does not exist and reads as unprotected, so the
  // fetch multiplexer has a power-of-two size.
  logic        load_valid;
  logic [1:0]  load_index;
  logic [3:0]  load_word;
  logic [15:0] load_class;
  logic [15:0] class_words [4][16];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_valid <= 1'b0;
      load_index <= '0;
      load_word  <= '0;
      load_class <= '0;
    end else begin
      load_valid <= row_load_valid;
      load_index <= row_load_index;
      load_word  <= row_load_word;
      load_class <= row_load_class;
    end
  end

  for (genvar row = 0; row < 4; row++) begin : g_row
    for (genvar word = 0; word < 15; word++) begin : g_word
      logic        word_clk;
      logic [15:0] classes;

      txp_clock_gate u_gate (
        .clk       (clk),
        .enable    (load_valid && load_index == 2'(row) && load_word == 4'(word)),
        .scan_en   (scan_en),
        .gated_clk (word_clk)
      );

      always_ff @(posedge word_clk or negedge rst_n) begin
        if (!rst_n) begin
          classes <= '0;
        end else begin
          classes <= load_class;
        end
      end

      assign class_words[row][word] = classes;
    end

    assign class_words[row][15] = '0;
  end

  // LINE COUNT
  // The count has its own copy of the line fields because the source may
  // start the next line before this one has left.
  logic       running;
  logic [9:0] lead_count;          // pair + 8
  logic       row_first_line;
  logic       frame_first_line;
  logic       active;
  logic [1:0] row_index;
  logic       row_top;
  logic [3:0] in_row;
  logic       row_next;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running          <= 1'b0;
      lead_count       <= '0;
      frame_first_line <= 1'b0;
      active           <= 1'b0;
      row_index        <= '0;
      row_top          <= 1'b0;
      in_row           <= '0;
      row_next         <= 1'b0;
    end else begin
      if (line_clock == LINE_START) begin
        running          <= 1'b1;
        lead_count       <= '0;
        frame_first_line <= line_first;
        active           <= line_active;
        row_index        <= line_row[1:0];
        row_top          <= line_row == 7'd0;
        in_row           <= line_in_row;
        row_next         <= line_row_next;
      end else if (running) begin
        running    <= lead_count != LAST_COUNT;
        lead_count <= lead_count + 10'd1;
      end
    end
  end

  assign row_first_line = in_row == 4'd0;

  // A row may only be loaded while the stream is not using it. The check
  // samples on the falling edge, so that a random start state before reset
  // is never judged.
  always @(negedge clk) begin
    if (load_valid && running && active) begin
      assert (!(load_index == row_index || (!row_top && load_index == row_index - 2'd1) || (row_next && load_index == row_index + 2'd1)));
    end
  end

  // CLASS FETCH
  // In the 8 clocks of block column b - 1, slots 0 to 2 fetch column b of
  // rows r, r - 1 and r + 1, and slots 2 to 4 take the results.
  logic [6:0] block;
  logic [2:0] slot;
  logic [1:0] fetch_index;
  logic [6:0] fetch_column;
  logic [1:0] fetched_class;
  logic [1:0] staged_center;
  logic [1:0] staged_up;
  logic [1:0] staged_down;
  logic [1:0] left_class;
  logic [1:0] center_class;
  logic [1:0] center_up;
  logic [1:0] center_down;

  assign block = lead_count[9:3];
  assign slot  = lead_count[2:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_index   <= '0;
      fetch_column  <= '0;
      fetched_class <= '0;
      staged_center <= '0;
      staged_up     <= '0;
      staged_down   <= '0;
      left_class    <= '0;
      center_class  <= '0;
      center_up     <= '0;
      center_down   <= '0;
    end else begin
      if (running && block < 7'd120 && slot < 3'd3) begin
        fetch_column <= block;
        case (slot)
          3'd0:    fetch_index <= row_index;
          3'd1:    fetch_index <= row_index - 2'd1;
          default: fetch_index <= row_index + 2'd1;
        endcase
      end
      fetched_class <= class_words[fetch_index][fetch_column[6:3]][2*fetch_column[2:0] +: 2];
      if (running) begin
        case (slot)
          3'd2: staged_center <= fetched_class;
          3'd3: staged_up     <= fetched_class;
          3'd4: staged_down   <= fetched_class;
          3'd7: begin
            left_class   <= center_class;
            center_class <= staged_center;
            center_up    <= staged_up;
            center_down  <= staged_down;
          end
          default: ;
        endcase
      end
    end
  end

  // KEY WEIGHTS
  // A neighbour that is unprotected opens a ramp of two pixels; the picture
  // edges open none.
  logic       pair_valid;
  logic       keyed;
  logic       left_open;
  logic       right_open;
  logic       up_open;
  logic       down_open;
  logic       distance_1_low;
  logic       distance_2_low;
  logic       distance_1_high;
  logic       distance_2_high;
  logic [1:0] key_low;
  logic [1:0] key_high;

  function automatic logic is_protected(input logic [1:0] class_value, input logic enable, input logic [1:0] slots_valid);
    return enable && (class_value == 2'd1 || (class_value == 2'd2 && slots_valid[0]) || (class_value == 2'd3 && slots_valid[1]));
  endfunction

  function automatic logic [1:0] key_code(input logic distance_1, input logic distance_2);
    return distance_1 ? KEY_ONE : distance_2 ? KEY_THREE : KEY_FULL;
  endfunction

  assign pair_valid = running && block != 7'd0;
  assign keyed      = pair_valid && active && is_protected(center_class, cfg_enable, blend_valid);
  assign left_open  = block != 7'd1 && !is_protected(left_class, cfg_enable, blend_valid);
  assign right_open = block != 7'd120 && !is_protected(staged_center, cfg_enable, blend_valid);
  assign up_open    = !row_top && !is_protected(center_up, cfg_enable, blend_valid);
  assign down_open  = row_next && !is_protected(center_down, cfg_enable, blend_valid);

  assign distance_1_low  = (slot == 3'd0 && left_open) || (row_first_line && up_open) || (in_row == 4'd15 && down_open);
  assign distance_2_low  = (slot == 3'd7 && right_open) || (in_row == 4'd1 && up_open) || (in_row == 4'd14 && down_open);
  assign distance_1_high = (slot == 3'd7 && right_open) || (row_first_line && up_open) || (in_row == 4'd15 && down_open);
  assign distance_2_high = (slot == 3'd0 && left_open) || (in_row == 4'd1 && up_open) || (in_row == 4'd14 && down_open);
  assign key_low         = keyed ? key_code(distance_1_low, distance_2_low) : KEY_NONE;
  assign key_high        = keyed ? key_code(distance_1_high, distance_2_high) : KEY_NONE;

  // GATHER REQUEST
  logic [3:0] key_pipe [KEY_DELAY];     // {high, low}
  logic [1:0] mark_pipe [MARK_DELAY];   // {sof, sol} expected at the interpolated input

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gather_valid <= 1'b0;
      gather_pair  <= '0;
      gather_class <= '0;
      for (int stage = 0; stage < KEY_DELAY; stage++) begin
        key_pipe[stage] <= '0;
      end
      for (int stage = 0; stage < MARK_DELAY; stage++) begin
        mark_pipe[stage] <= '0;
      end
    end else begin
      gather_valid <= keyed;
      gather_pair  <= {block - 7'd1, slot};
      gather_class <= center_class;
      key_pipe[0]  <= {key_high, key_low};
      for (int stage = 1; stage < KEY_DELAY; stage++) begin
        key_pipe[stage] <= key_pipe[stage - 1];
      end
      mark_pipe[0] <= {pair_valid && lead_count == 10'd8 && frame_first_line, pair_valid && lead_count == 10'd8};
      for (int stage = 1; stage < MARK_DELAY; stage++) begin
        mark_pipe[stage] <= mark_pipe[stage - 1];
      end
    end
  end

  // INTERPOLATED INPUT
  logic        video_enable;
  logic [39:0] input_data;
  logic        input_valid;
  logic        input_sof;
  logic        input_sol;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      video_enable <= 1'b0;
      input_data   <= '0;
      input_valid  <= 1'b0;
      input_sof    <= 1'b0;
      input_sol    <= 1'b0;
    end else begin
      video_enable <= 1'b1;
      input_data   <= interp_data;
      input_valid  <= interp_valid && video_enable;
      input_sof    <= interp_valid && interp_sof && video_enable;
      input_sol    <= interp_valid && interp_sol && video_enable;
    end
  end

  // ALIGNMENT
  // From the first expected sof on, every interpolated sol and sof must
  // meet its source marker exactly. A line that starts out of step passes
  // through to its end.
  logic armed;
  logic mismatch;
  logic line_aligned;

  assign mismatch = (armed || mark_pipe[MARK_DELAY-1][1]) && {input_sof, input_sol} != mark_pipe[MARK_DELAY-1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed        <= 1'b0;
      align_error  <= 1'b0;
      line_aligned <= 1'b0;
    end else begin
      if (mark_pipe[MARK_DELAY-1][1]) begin
        armed <= 1'b1;
      end
      align_error <= mismatch;
      if (mismatch) begin
        line_aligned <= 1'b0;
      end else if (input_sol) begin
        line_aligned <= armed || mark_pipe[MARK_DELAY-1][1];
      end
    end
  end

  // PIPELINE GATE
  // The data stages hold still in blanking; the port registers run free.
  logic stage_2_valid;
  logic stage_3_valid;
  logic stage_4_valid;
  logic stage_5_valid;
  logic pipe_enable;
  logic pipe_clk;

  assign pipe_enable = input_valid || stage_2_valid || stage_3_valid || stage_4_valid;

  txp_clock_gate u_pipe_gate (
    .clk       (clk),
    .enable    (pipe_enable),
    .scan_en   (scan_en),
    .gated_clk (pipe_clk)
  );

  // MARKERS
  logic stage_2_sof;
  logic stage_2_sol;
  logic stage_3_sof;
  logic stage_3_sol;
  logic [3:0] stage_3_key;              // {high, low}
  logic stage_4_sof;
  logic stage_4_sol;
  logic stage_5_sof;
  logic stage_5_sol;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_2_valid   <= 1'b0;
      stage_2_sof     <= 1'b0;
      stage_2_sol     <= 1'b0;
      stage_3_valid   <= 1'b0;
      stage_3_sof     <= 1'b0;
      stage_3_sol     <= 1'b0;
      stage_3_key     <= {KEY_NONE, KEY_NONE};
      stage_4_valid   <= 1'b0;
      stage_4_sof     <= 1'b0;
      stage_4_sol     <= 1'b0;
      stage_5_valid   <= 1'b0;
      stage_5_sof     <= 1'b0;
      stage_5_sol     <= 1'b0;
      out_valid       <= 1'b0;
      out_sof         <= 1'b0;
      out_sol         <= 1'b0;
    end else begin
      stage_2_valid   <= input_valid;
      stage_2_sof     <= input_sof;
      stage_2_sol     <= input_sol;
      stage_3_valid   <= stage_2_valid;
      stage_3_sof     <= stage_2_sof;
      stage_3_sol     <= stage_2_sol;
      stage_3_key     <= gathered_ok && line_aligned ? key_pipe[KEY_DELAY-1] : {KEY_NONE, KEY_NONE};
      stage_4_valid   <= stage_3_valid;
      stage_4_sof     <= stage_3_sof;
      stage_4_sol     <= stage_3_sol;
      stage_5_valid   <= stage_4_valid;
      stage_5_sof     <= stage_4_sof;
      stage_5_sol     <= stage_4_sol;
      out_valid       <= stage_5_valid;
      out_sof         <= stage_5_sof;
      out_sol         <= stage_5_sol;
    end
  end

  // DATA PIPELINE
  logic [39:0] stage_2_data;
  logic [39:0] stage_3_data;
  logic [39:0] gathered;

  always_ff @(posedge pipe_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_2_data <= '0;
      stage_3_data <= '0;
      gathered     <= '0;
    end else begin
      stage_2_data <= input_data;
      stage_3_data <= stage_2_data;
      gathered     <= gathered_data;
    end
  end

  // BLEND
  // out = (k g + (4 - k) i + 2) >> 2, taken as (3 major + minor + 2) >> 2
  // for the ramp weights and as a plain selection for 0 and 4, so that a
  // gathered value that is not keyed never enters the sum.
  logic [9:0]  stage_4_major [4];
  logic [9:0]  stage_4_minor [4];
  logic [1:0]  stage_4_mix;
  logic [39:0] stage_5_data;

  always_ff @(posedge pipe_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_4_mix <= '0;
    end else begin
      stage_4_mix[0] <= stage_3_key[1:0] == KEY_ONE || stage_3_key[1:0] == KEY_THREE;
      stage_4_mix[1] <= stage_3_key[3:2] == KEY_ONE || stage_3_key[3:2] == KEY_THREE;
    end
  end

  for (genvar component = 0; component < 4; component++) begin : g_component
    logic [1:0]  weight;
    logic [9:0]  interpolated;
    logic [9:0]  gathered_value;
    logic [11:0] major;

    assign weight         = stage_3_key[2*(component / 2) +: 2];
    assign interpolated   = stage_3_data[10*component +: 10];
    assign gathered_value = gathered[10*component +: 10];
    assign major          = {2'd0, stage_4_major[component]};

    always_ff @(posedge pipe_clk or negedge rst_n) begin
      if (!rst_n) begin
        stage_4_major[component]          <= '0;
        stage_4_minor[component]          <= '0;
        stage_5_data[10*component +: 10] <= '0;
      end else begin
        stage_4_major[component]          <= weight == KEY_THREE ? gathered_value : interpolated;
        stage_4_minor[component]          <= weight == KEY_ONE || weight == KEY_FULL ? gathered_value : interpolated;
        stage_5_data[10*component +: 10] <= stage_4_mix[component / 2] ? 10'(((major << 1) + major + {2'd0, stage_4_minor[component]} + 12'd2) >> 2) : stage_4_minor[component];
      end
    end
  end

  // OUTPUT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_data <= '0;
    end else begin
      out_data <= stage_5_data;
    end
  end

endmodule
