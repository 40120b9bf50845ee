// Source stream input registers and the frame, line and pair timing.
module txp_source (
  input  logic        clk,
  input  logic        rst_n,

  // source ports
  input  logic [39:0] src_prev_data,
  input  logic        src_prev_valid,
  input  logic        src_prev_sof,
  input  logic        src_prev_sol,
  input  logic [39:0] src_next_data,
  input  logic        src_next_valid,
  input  logic        src_next_sof,
  input  logic        src_next_sol,

  input  logic [10:0] cfg_height,

  // stream toward the windows and the statistics
  output logic        stream_valid,
  output logic [9:0]  stream_pair,
  output logic [39:0] stream_prev_data,
  output logic [39:0] stream_next_data,

  // line timing, one clock behind the stream
  output logic [9:0]  line_clock,        // clocks since the line's first pair, 1023 when idle
  output logic        line_active,
  output logic        line_first,        // line 0 of the frame
  output logic [6:0]  line_row,
  output logic [3:0]  line_in_row,
  output logic        line_row_last,
  output logic [4:0]  line_row_lines,    // L
  output logic        line_row_next,     // row r + 1 exists

  // frame events
  output logic        frame_start,
  output logic        frame_end,
  output logic        row_start,
  output logic [6:0]  src_row,
  output logic        align_error
);

  localparam logic [9:0] CLOCK_IDLE = 10'd1023;

  // VIDEO ENABLE
  // Pairs on the ports are ignored while in reset and for 3 clocks after
  // the pin is released; the synchronizer accounts for the first two.
  logic video_enable;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      video_enable <= 1'b0;
    end else begin
      video_enable <= 1'b1;
    end
  end

  // PORT REGISTERS
  logic [39:0] prev_data;
  logic        prev_valid;
  logic        prev_sof;
  logic        prev_sol;
  logic [39:0] next_data;
  logic        next_valid;
  logic        next_sof;
  logic        next_sol;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prev_data  <= '0;
      prev_valid <= 1'b0;
      prev_sof   <= 1'b0;
      prev_sol   <= 1'b0;
      next_data  <= '0;
      next_valid <= 1'b0;
      next_sof   <= 1'b0;
      next_sol   <= 1'b0;
    end else begin
      prev_data  <= src_prev_data;
      prev_valid <= src_prev_valid && video_enable;
      prev_sof   <= src_prev_sof && video_enable;
      prev_sol   <= src_prev_sol && video_enable;
      next_data  <= src_next_data;
      next_valid <= src_next_valid && video_enable;
      next_sof   <= src_next_sof && video_enable;
      next_sol   <= src_next_sol && video_enable;
    end
  end

  // MARKER CHECK
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      align_error <= 1'b0;
    end else begin
      align_error <= {prev_valid, prev_sof, prev_sol} != {next_valid, next_sof, next_sol};
    end
  end

  // FRAME AND LINE COUNTING
  // The timing starts at the first sof after reset. Lines are counted from
  // the next stream's markers.
  logic        started;
  logic        frame_pair;
  logic        line_pair;
  logic        counted_line;
  logic [10:0] line;

  assign frame_pair   = next_valid && next_sof;
  assign line_pair    = next_valid && (next_sol || next_sof);
  assign counted_line = line_pair && (started || next_sof);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      started     <= 1'b0;
      line        <= '0;
      line_clock  <= CLOCK_IDLE;
      frame_start <= 1'b0;
    end else begin
      frame_start <= frame_pair;
      if (frame_pair) begin
        started <= 1'b1;
      end
      if (frame_pair) begin
        line <= '0;
      end else if (counted_line && line != 11'd2047) begin
        line <= line + 11'd1;
      end
      line_clock <= stream_pair;
    end
  end

  // The pair index of the registered port pair is the next value of the
  // line clock, so the stream needs no flight register of its own.
  always_comb begin
    if (counted_line) begin
      stream_pair = '0;
    end else if (line_clock != CLOCK_IDLE) begin
      stream_pair = line_clock + 10'd1;
    end else begin
      stream_pair = CLOCK_IDLE;
    end
  end

  assign stream_valid     = next_valid && (started || next_sof);
  assign stream_prev_data = prev_data;
  assign stream_next_data = next_data;

  // LINE INFORMATION
  logic [10:0] row_top;
  logic [10:0] row_remaining;
  logic [11:0] next_row_top;

  assign row_top       = {line[10:4], 4'd0};
  assign row_remaining = cfg_height - row_top;
  assign next_row_top  = {1'b0, row_top} + 12'd16;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_active    <= 1'b0;
      line_first     <= 1'b0;
      line_row       <= '0;
      line_in_row    <= '0;
      line_row_last  <= 1'b0;
      line_row_lines <= '0;
      line_row_next  <= 1'b0;
    end else begin
      line_active    <= started && line < cfg_height;
      line_first     <= line == 11'd0;
      line_row       <= line[10:4];
      line_in_row    <= line[3:0];
      line_row_last  <= line[3:0] == 4'd15 || line == cfg_height - 11'd1;
      line_row_lines <= row_remaining >= 11'd16 ? 5'd16 : row_remaining[4:0];
      line_row_next  <= next_row_top < {1'b0, cfg_height};
    end
  end

  // FRAME EVENTS
  // row_start marks pair 128 of a row's first line, and src_row is the row
  // held in line_row at that moment.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_end <= 1'b0;
      row_start <= 1'b0;
    end else begin
      frame_end <= stream_valid && stream_pair == 10'd959 && line == cfg_height - 11'd1;
      row_start <= stream_valid && stream_pair == 10'd128 && line_active && line_in_row == 4'd0;
    end
  end

  assign src_row = line_row;

endmodule
