// Configuration packet decoder with staging, shadow and active sets, and the status word.
module txp_config (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic [31:0] in_data,
  output logic        in_ready,
  input  logic        link_clear,
  output logic        vec_valid,
  output logic [31:0] vec_data,
  input  logic        vec_ready,
  input  logic        frame_start,
  input  logic        align_error,
  input  logic        drop,
  output logic [31:0] status_word,
  output logic [10:0] cfg_height,
  output logic [7:0]  cfg_sad_t,
  output logic [9:0]  cfg_edge_t,
  output logic [2:0]  cfg_lock_count,
  output logic [2:0]  cfg_dens_t,
  output logic        cfg_enable,
  output logic [5:0]  cfg_phase,
  output logic [15:0] cfg_min_bin,
  output logic        frame_new_pair
);

  typedef struct packed {
    logic [10:0] height;
    logic [7:0]  sad_threshold;
    logic [9:0]  edge_threshold;
    logic [2:0]  lock_count;
    logic [2:0]  density_threshold;
    logic        enable;
    logic        cadence;
    logic [5:0]  phase;
    logic        new_pair;
    logic [15:0] min_bin;
  } settings_t;

  localparam settings_t DEFAULTS = '{
    height:            11'd1080,
    sad_threshold:     8'd32,
    edge_threshold:    10'd64,
    lock_count:        3'd3,
    density_threshold: 3'd2,
    enable:            1'b1,
    cadence:           1'b0,
    phase:             6'd0,
    new_pair:          1'b0,
    min_bin:           16'd8
  };

  // WORD TAGS
  localparam logic [1:0] TAG_VECTOR = 2'b00;
  localparam logic [1:0] TAG_HEADER = 2'b01;
  localparam logic [1:0] TAG_DATA = 2'b10;

  // INBOUND WORD
  // A packet word is decoded in the clock after it is taken, and a vector
  // stays until the scroll estimator takes it. No word is taken in reset.
  logic        running;
  logic        word_valid;
  logic [31:0] word;
  logic        word_is_vector;
  logic        word_take;
  logic        word_enable;
  logic        word_clk;

  assign word_is_vector = word[31:30] == TAG_VECTOR;
  assign in_ready = running && (!word_valid || !word_is_vector);
  assign vec_valid = word_valid && word_is_vector;
  assign vec_data = word;
  assign word_take = in_valid && in_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      word_valid <= 1'b0;
    end else begin
      running <= 1'b1;
      if (word_take) begin
        word_valid <= 1'b1;
      end else if (!word_is_vector || vec_ready) begin
        word_valid <= 1'b0;
      end
    end
  end

  // Every gate is also open in reset. The reset is asynchronous, but a
  // two-state simulator whose reset starts low applies it only on a clock
  // edge, and the registers must come out of reset as they did ungated.
  assign word_enable = word_take || !rst_n;

  txp_clock_gate u_word_gate (
    .clk       (clk),
    .enable    (word_enable),
    .scan_en   (scan_en),
    .gated_clk (word_clk)
  );

  always_ff @(posedge word_clk or negedge rst_n) begin
    if (!rst_n) begin
      word <= '0;
    end else begin
      word <= in_data;
    end
  end

  // DECODE
  settings_t   staging;
  settings_t   written;          // staging with this data word applied
  settings_t   shadow;
  settings_t   active;
  logic        staging_clear;
  logic        written_clear;
  logic        packet_open;
  logic [2:0]  packet_left;
  logic [5:0]  address;
  logic [23:0] value;
  logic        bad_data;
  logic        open_packet;
  logic        commit;
  logic        close_packet;
  logic        data_applied;     // data word written into the staging set
  logic        error;
  logic        shadow_pending;

  assign address = word[29:24];
  assign value = word[23:0];
  assign bad_data = address > 6'd4 || (address == 6'd0 && (value[10:0] == 11'd0 || value[10:0] > 11'd1080));

  always_comb begin
    written = staging;
    written_clear = staging_clear;
    case (address[2:0])
      3'd0: begin
        written.height = value[10:0];
      end
      3'd1: begin
        written.sad_threshold = value[7:0];
        written.edge_threshold = value[17:8];
      end
      3'd2: begin
        written.lock_count = value[2:0];
        written.density_threshold = value[5:3];
        written.enable = value[6];
        written.cadence = value[7];
      end
      3'd3: begin
        written.phase = value[5:0];
        written.new_pair = value[6];
      end
      default: begin
        written.min_bin = value[15:0];
        written_clear = value[16];
      end
    endcase
  end

  // A word other than a data word ends an open packet with an error; a bad
  // header, a bad data word and a reserved word are errors of their own.
  always_comb begin
    open_packet = 1'b0;
    commit = 1'b0;
    close_packet = 1'b0;
    error = 1'b0;
    if (word_valid) begin
      case (word[31:30])
        TAG_VECTOR: begin
          close_packet = packet_open;
          error = packet_open;
        end
        TAG_HEADER: begin
          open_packet = word[3:0] != 4'd0 && word[3:0] <= 4'd7;
          close_packet = packet_open;
          error = packet_open || !open_packet;
        end
        TAG_DATA: begin
          commit = packet_open && !bad_data && packet_left == 3'd1;
          close_packet = packet_open && (bad_data || packet_left == 3'd1);
          error = !packet_open || bad_data;
        end
        default: begin
          close_packet = packet_open;
          error = 1'b1;
        end
      endcase
    end
  end

  assign data_applied = word_valid && word[31:30] == TAG_DATA && packet_open && !close_packet;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      packet_open <= 1'b0;
      packet_left <= '0;
    end else if (link_clear) begin
      packet_open <= 1'b0;
    end else if (open_packet) begin
      packet_open <= 1'b1;
      packet_left <= word[2:0];
    end else if (close_packet) begin
      packet_open <= 1'b0;
    end else if (data_applied) begin
      packet_left <= packet_left - 3'd1;
    end
  end

  // Staging set
  logic        staging_enable;
  logic        staging_clk;

  assign staging_enable = (!link_clear && (open_packet || data_applied)) || !rst_n;

  txp_clock_gate u_staging_gate (
    .clk       (clk),
    .enable    (staging_enable),
    .scan_en   (scan_en),
    .gated_clk (staging_clk)
  );

  always_ff @(posedge staging_clk or negedge rst_n) begin
    if (!rst_n) begin
      staging <= DEFAULTS;
      staging_clear <= 1'b0;
    end else if (open_packet) begin
      staging <= shadow;
      staging_clear <= 1'b0;
    end else begin
      staging <= written;
      staging_clear <= written_clear;
    end
  end

  // SHADOW AND ACTIVE SETS
  logic        next_cadence;
  logic        shadow_enable;
  logic        shadow_clk;
  logic        active_enable;
  logic        active_clk;

  assign next_cadence = shadow_pending ? shadow.cadence : active.cadence;
  assign shadow_enable = commit || !rst_n;
  assign active_enable = frame_start || !rst_n;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shadow_pending <= 1'b0;
    end else if (commit) begin
      shadow_pending <= 1'b1;
    end else if (frame_start) begin
      shadow_pending <= 1'b0;
    end
  end

  txp_clock_gate u_shadow_gate (
    .clk       (clk),
    .enable    (shadow_enable),
    .scan_en   (scan_en),
    .gated_clk (shadow_clk)
  );

  always_ff @(posedge shadow_clk or negedge rst_n) begin
    if (!rst_n) begin
      shadow <= DEFAULTS;
    end else begin
      shadow <= written;
    end
  end

  txp_clock_gate u_active_gate (
    .clk       (clk),
    .enable    (active_enable),
    .scan_en   (scan_en),
    .gated_clk (active_clk)
  );

  always_ff @(posedge active_clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= DEFAULTS;
      frame_new_pair <= 1'b0;
    end else begin
      active <= shadow;
      frame_new_pair <= !next_cadence || (shadow_pending && shadow.new_pair);
    end
  end

  assign cfg_height = active.height;
  assign cfg_sad_t = active.sad_threshold;
  assign cfg_edge_t = active.edge_threshold;
  assign cfg_lock_count = active.lock_count;
  assign cfg_dens_t = active.density_threshold;
  assign cfg_enable = active.enable;
  assign cfg_phase = active.phase;
  assign cfg_min_bin = active.min_bin;

  // STATUS
  // An error or drop in the clock of a clearing commit is kept.
  logic        config_error;
  logic        align_error_seen;
  logic [15:0] drops;
  logic        clear_status;
  logic        drops_enable;
  logic        drops_clk;

  assign clear_status = commit && written_clear;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      config_error <= 1'b0;
      align_error_seen <= 1'b0;
    end else begin
      config_error <= (config_error && !clear_status) || error;
      align_error_seen <= (align_error_seen && !clear_status) || align_error;
    end
  end

  assign drops_enable = clear_status || (drop && drops != 16'hFFFF) || !rst_n;

  txp_clock_gate u_drops_gate (
    .clk       (clk),
    .enable    (drops_enable),
    .scan_en   (scan_en),
    .gated_clk (drops_clk)
  );

  always_ff @(posedge drops_clk or negedge rst_n) begin
    if (!rst_n) begin
      drops <= '0;
    end else if (clear_status) begin
      drops <= {15'd0, drop};
    end else begin
      drops <= drops + 16'd1;
    end
  end

  assign status_word = {2'b11, config_error, align_error_seen, 12'd0, drops};

endmodule
