// Text and overlay protection stage of the frame-rate converter.
module txp #(
  parameter int SCROLL_CANDIDATES = 2
) (
  input  logic        pix_clk,
  input  logic        pix_rst_n,

  input  logic [39:0] src_prev_data,
  input  logic        src_prev_valid,
  input  logic        src_prev_sof,
  input  logic        src_prev_sol,
  input  logic [39:0] src_next_data,
  input  logic        src_next_valid,
  input  logic        src_next_sof,
  input  logic        src_next_sol,

  input  logic [39:0] interp_data,
  input  logic        interp_valid,
  input  logic        interp_sof,
  input  logic        interp_sol,

  output logic [39:0] out_data,
  output logic        out_valid,
  output logic        out_sof,
  output logic        out_sol,

  input  logic        me_clk,
  input  logic        me_rst_n,
  input  logic [31:0] vec_in_data,
  input  logic        vec_in_valid,
  output logic        vec_in_ready,
  output logic [31:0] vec_out_data,
  output logic        vec_out_valid,
  input  logic        vec_out_ready,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // RESETS
  logic pix_reset_n;
  logic me_reset_n;

  txp_reset_sync u_pix_reset (
    .clk       (pix_clk),
    .rst_in_n  (pix_rst_n),
    .test_mode (test_mode),
    .rst_out_n (pix_reset_n)
  );

  txp_reset_sync u_me_reset (
    .clk       (me_clk),
    .rst_in_n  (me_rst_n),
    .test_mode (test_mode),
    .rst_out_n (me_reset_n)
  );

  // SOURCE
  logic        stream_valid;
  logic [9:0]  stream_pair;
  logic [39:0] stream_prev_data;
  logic [39:0] stream_next_data;
  logic [9:0]  line_clock;
  logic        line_active;
  logic        line_first;
  logic [6:0]  line_row;
  logic [3:0]  line_in_row;
  logic        line_row_last;
  logic [4:0]  line_row_lines;
  logic        line_row_next;
  logic        frame_start;
  logic        frame_end;
  logic        row_start;
  logic [6:0]  src_row;
  logic        source_align_error;
  logic [10:0] cfg_height;

  txp_source u_source (
    .clk              (pix_clk),
    .rst_n            (pix_reset_n),
    .src_prev_data    (src_prev_data),
    .src_prev_valid   (src_prev_valid),
    .src_prev_sof     (src_prev_sof),
    .src_prev_sol     (src_prev_sol),
    .src_next_data    (src_next_data),
    .src_next_valid   (src_next_valid),
    .src_next_sof     (src_next_sof),
    .src_next_sol     (src_next_sol),
    .cfg_height       (cfg_height),
    .stream_valid     (stream_valid),
    .stream_pair      (stream_pair),
    .stream_prev_data (stream_prev_data),
    .stream_next_data (stream_next_data),
    .line_clock       (line_clock),
    .line_active      (line_active),
    .line_first       (line_first),
    .line_row         (line_row),
    .line_in_row      (line_in_row),
    .line_row_last    (line_row_last),
    .line_row_lines   (line_row_lines),
    .line_row_next    (line_row_next),
    .frame_start      (frame_start),
    .frame_end        (frame_end),
    .row_start        (row_start),
    .src_row          (src_row),
    .align_error      (source_align_error)
  );

  // REFERENCE WINDOWS
  logic [5:0]  cfg_phase;
  logic [15:0] blend_vectors;
  logic [1:0]  blend_valid;
  logic [15:0] stat_vectors;
  logic [1:0]  stat_valid;
  logic [1:0]  stat_changed;
  logic        gather_valid;
  logic [9:0]  gather_pair;
  logic [1:0]  gather_class;
  logic [39:0] gathered_data;
  logic        gathered_ok;
  logic        candidate_valid;
  logic [9:0]  candidate_pair;
  logic [1:0]  candidate_swap;
  logic [39:0] candidate_luma;
  logic [3:0]  candidate_ok;

  txp_window #(.SCROLL_CANDIDATES(SCROLL_CANDIDATES)) u_window (
    .clk              (pix_clk),
    .rst_n            (pix_reset_n),
    .scan_en          (scan_en),
    .stream_valid     (stream_valid),
    .stream_address   (stream_pair[7:0]),
    .stream_prev_data (stream_prev_data),
    .stream_next_data (stream_next_data),
    .cfg_phase        (cfg_phase),
    .blend_vectors    (blend_vectors),
    .stat_vectors     (stat_vectors),
    .stat_valid       (stat_valid),
    .gather_valid     (gather_valid),
    .gather_pair      (gather_pair),
    .gather_class     (gather_class),
    .gathered_data    (gathered_data),
    .gathered_ok      (gathered_ok),
    .candidate_valid  (candidate_valid),
    .candidate_pair   (candidate_pair),
    .candidate_swap   (candidate_swap),
    .candidate_luma   (candidate_luma),
    .candidate_ok     (candidate_ok)
  );

  // STATISTICS
  logic [9:0]  cfg_edge_t;
  logic        blk_valid;
  logic [6:0]  blk_row;
  logic [6:0]  blk_col;
  logic [4:0]  blk_lines;
  logic [15:0] blk_sad0;
  logic [8:0]  blk_dens;
  logic [15:0] blk_sad1;
  logic [15:0] blk_sad2;

  txp_stats #(.SCROLL_CANDIDATES(SCROLL_CANDIDATES)) u_stats (
    .clk              (pix_clk),
    .rst_n            (pix_reset_n),
    .scan_en          (scan_en),
    .stream_valid     (stream_valid),
    .stream_pair      (stream_pair),
    .stream_prev_luma ({stream_prev_data[29:20], stream_prev_data[9:0]}),
    .stream_next_luma ({stream_next_data[29:20], stream_next_data[9:0]}),
    .line_clock       (line_clock),
    .line_active      (line_active),
    .line_row         (line_row),
    .line_in_row      (line_in_row),
    .line_row_last    (line_row_last),
    .line_row_lines   (line_row_lines),
    .cfg_edge_t       (cfg_edge_t),
    .candidate_valid  (candidate_valid),
    .candidate_pair   (candidate_pair),
    .candidate_swap   (candidate_swap),
    .candidate_luma   (candidate_luma),
    .candidate_ok     (candidate_ok),
    .blk_valid        (blk_valid),
    .blk_row          (blk_row),
    .blk_col          (blk_col),
    .blk_lines        (blk_lines),
    .blk_sad0         (blk_sad0),
    .blk_dens         (blk_dens),
    .blk_sad1         (blk_sad1),
    .blk_sad2         (blk_sad2)
  );

  // CLASSIFIER
  logic [7:0]  cfg_sad_t;
  logic [2:0]  cfg_lock_count;
  logic [2:0]  cfg_dens_t;
  logic        frame_new_pair;
  logic        lookup_valid;
  logic [6:0]  lookup_row;
  logic [6:0]  lookup_col;
  logic        lookup_done;
  logic [7:0]  lookup_byte;
  logic        lookup_written;
  logic        pick_start;
  logic        pick_busy;
  logic        row_load_valid;
  logic [6:0]  row_load_row;
  logic [3:0]  row_load_word;
  logic [15:0] row_load_class;
  logic        link_out_push;
  logic [31:0] link_out_data;
  logic        link_out_space;
  logic [31:0] status_word;
  logic        drop;

  txp_classify u_classify (
    .clk            (pix_clk),
    .rst_n          (pix_reset_n),
    .scan_en        (scan_en),
    .blk_valid      (blk_valid),
    .blk_row        (blk_row),
    .blk_col        (blk_col),
    .blk_lines      (blk_lines),
    .blk_sad0       (blk_sad0),
    .blk_dens       (blk_dens),
    .blk_sad1       (blk_sad1),
    .blk_sad2       (blk_sad2),
    .frame_start    (frame_start),
    .frame_end      (frame_end),
    .row_start      (row_start),
    .src_row        (src_row),
    .frame_new_pair (frame_new_pair),
    .cfg_height     (cfg_height),
    .cfg_sad_t      (cfg_sad_t),
    .cfg_lock_count (cfg_lock_count),
    .cfg_dens_t     (cfg_dens_t),
    .stat_vectors   (stat_vectors),
    .stat_valid     (stat_valid),
    .stat_changed   (stat_changed),
    .lookup_valid   (lookup_valid),
    .lookup_row     (lookup_row),
    .lookup_col     (lookup_col),
    .lookup_done    (lookup_done),
    .lookup_byte    (lookup_byte),
    .lookup_written (lookup_written),
    .pick_start     (pick_start),
    .pick_busy      (pick_busy),
    .row_load_valid (row_load_valid),
    .row_load_row   (row_load_row),
    .row_load_word  (row_load_word),
    .row_load_class (row_load_class),
    .out_push       (link_out_push),
    .out_data       (link_out_data),
    .out_space      (link_out_space),
    .status_word    (status_word),
    .drop           (drop)
  );

  // SCROLL ESTIMATOR
  logic        vec_valid;
  logic [31:0] vec_data;
  logic        vec_ready;
  logic [15:0] cfg_min_bin;

  txp_scroll #(.SCROLL_CANDIDATES(SCROLL_CANDIDATES)) u_scroll (
    .clk            (pix_clk),
    .rst_n          (pix_reset_n),
    .scan_en        (scan_en),
    .vec_valid      (vec_valid),
    .vec_data       (vec_data),
    .vec_ready      (vec_ready),
    .lookup_valid   (lookup_valid),
    .lookup_row     (lookup_row),
    .lookup_col     (lookup_col),
    .lookup_done    (lookup_done),
    .lookup_byte    (lookup_byte),
    .lookup_written (lookup_written),
    .cfg_dens_t     (cfg_dens_t),
    .cfg_min_bin    (cfg_min_bin),
    .pick_start     (pick_start),
    .pick_busy      (pick_busy),
    .frame_start    (frame_start),
    .stat_vectors   (stat_vectors),
    .stat_valid     (stat_valid),
    .stat_changed   (stat_changed),
    .blend_vectors  (blend_vectors),
    .blend_valid    (blend_valid)
  );

  // BLEND
  logic cfg_enable;
  logic blend_align_error;

  txp_blend u_blend (
    .clk            (pix_clk),
    .rst_n          (pix_reset_n),
    .scan_en        (scan_en),
    .interp_data    (interp_data),
    .interp_valid   (interp_valid),
    .interp_sof     (interp_sof),
    .interp_sol     (interp_sol),
    .out_data       (out_data),
    .out_valid      (out_valid),
    .out_sof        (out_sof),
    .out_sol        (out_sol),
    .line_clock     (line_clock),
    .line_active    (line_active),
    .line_first     (line_first),
    .line_row       (line_row),
    .line_in_row    (line_in_row),
    .line_row_next  (line_row_next),
    .cfg_enable     (cfg_enable),
    .blend_valid    (blend_valid),
    .row_load_valid (row_load_valid),
    .row_load_index (row_load_row[1:0]),
    .row_load_word  (row_load_word),
    .row_load_class (row_load_class),
    .gather_valid   (gather_valid),
    .gather_pair    (gather_pair),
    .gather_class   (gather_class),
    .gathered_data  (gathered_data),
    .gathered_ok    (gathered_ok),
    .align_error    (blend_align_error)
  );

  // CONFIGURATION
  logic        link_in_valid;
  logic [31:0] link_in_data;
  logic        link_in_ready;
  logic        link_clear;

  txp_config u_config (
    .clk            (pix_clk),
    .rst_n          (pix_reset_n),
    .scan_en        (scan_en),
    .in_valid       (link_in_valid),
    .in_data        (link_in_data),
    .in_ready       (link_in_ready),
    .link_clear     (link_clear),
    .vec_valid      (vec_valid),
    .vec_data       (vec_data),
    .vec_ready      (vec_ready),
    .frame_start    (frame_start),
    .align_error    (source_align_error || blend_align_error),
    .drop           (drop),
    .status_word    (status_word),
    .cfg_height     (cfg_height),
    .cfg_sad_t      (cfg_sad_t),
    .cfg_edge_t     (cfg_edge_t),
    .cfg_lock_count (cfg_lock_count),
    .cfg_dens_t     (cfg_dens_t),
    .cfg_enable     (cfg_enable),
    .cfg_phase      (cfg_phase),
    .cfg_min_bin    (cfg_min_bin),
    .frame_new_pair (frame_new_pair)
  );

  // VECTOR LINK
  txp_link u_link (
    .pix_clk       (pix_clk),
    .me_clk        (me_clk),
    .pix_rst_n     (pix_rst_n),
    .me_rst_n      (me_rst_n),
    .pix_reset_n   (pix_reset_n),
    .me_reset_n    (me_reset_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .vec_in_data   (vec_in_data),
    .vec_in_valid  (vec_in_valid),
    .vec_in_ready  (vec_in_ready),
    .vec_out_data  (vec_out_data),
    .vec_out_valid (vec_out_valid),
    .vec_out_ready (vec_out_ready),
    .in_valid      (link_in_valid),
    .in_data       (link_in_data),
    .in_ready      (link_in_ready),
    .out_push      (link_out_push),
    .out_data      (link_out_data),
    .out_space     (link_out_space),
    .link_clear    (link_clear)
  );

  // SCAN
  // The chains are stitched after placement; until then the outputs are
  // held low.
  assign scan_out = '0;

endmodule
