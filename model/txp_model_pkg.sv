// Behavioural reference model of txp at the level of frames, lines and link words.
package txp_model_pkg;

  localparam int PAIRS = 960;
  localparam int PIXELS = 1920;
  localparam int COLUMNS = 120;
  localparam int ROWS = 68;
  localparam int LINES = 1080;
  localparam int BINS = 256;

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
    logic        clear_status;
  } txp_config_t;

  class txp_model;

    int candidates;

    // CONFIGURATION
    txp_config_t active;
    txp_config_t shadow;
    txp_config_t staging;
    bit shadow_pending;                    // committed since the last sof
    bit activated;                         // a packet became active at this frame's sof
    bit packet_open;
    int packet_left;

    // STATUS
    bit config_error;
    bit align_error;
    int drops;

    // HISTORY
    bit [7:0] history [ROWS][COLUMNS];
    bit row_written [ROWS];

    // SCROLL ESTIMATOR
    int histogram [BINS];
    bit stats_valid [2];
    int stats_vector [2];
    bit stats_changed [2];
    bit blend_valid [2];
    int blend_vector [2];
    bit pick_pending;
    bit pick_valid [2];
    int pick_vector [2];
    bit pick_changed [2];

    // OUTBOUND WORDS
    logic [31:0] outbound [$];

    // FRAME STATE
    bit frame_open;
    bit frame_new_pair;
    int frame_height;

    // PARTIAL STATISTICS
    int sad_zero [COLUMNS];
    int density [COLUMNS];
    int sad_candidate [2][COLUMNS];

    // BLEND VIEW
    bit protect [ROWS][COLUMNS];
    bit [7:0] protect_byte [ROWS][COLUMNS];
    bit top_locked [2][COLUMNS];           // rows 0 and 1 judged at frame_end
    bit [7:0] top_byte [2][COLUMNS];
    bit [39:0] prev_store [];
    bit [39:0] next_store [];
    bit line_stored [LINES];

    function new(int scroll_candidates = 2);
      if (scroll_candidates < 1 || scroll_candidates > 2)
        $error("txp_model: SCROLL_CANDIDATES must be 1 or 2, not %0d", scroll_candidates);
      candidates = scroll_candidates < 2 ? 1 : 2;
      prev_store = new[LINES * PAIRS];
      next_store = new[LINES * PAIRS];
      foreach (history[r, c])
        history[r][c] = '0;
      reset();
    endfunction

    // DEFAULTS
    function txp_config_t default_config();
      txp_config_t value;
      value = '0;
      value.height = 11'd1080;
      value.sad_threshold = 8'd32;
      value.edge_threshold = 10'd64;
      value.lock_count = 3'd3;
      value.density_threshold = 3'd2;
      value.enable = 1'b1;
      value.min_bin = 16'd8;
      return value;
    endfunction

    function void reset();
      active = default_config();
      shadow = active;
      staging = active;
      shadow_pending = 0;
      activated = 0;
      packet_open = 0;
      packet_left = 0;
      config_error = 0;
      align_error = 0;
      drops = 0;
      foreach (row_written[r])
        row_written[r] = 0;
      foreach (histogram[b])
        histogram[b] = 0;
      for (int k = 0; k < 2; k++) begin
        stats_valid[k] = 0;
        stats_vector[k] = 0;
        stats_changed[k] = 0;
        blend_valid[k] = 0;
        blend_vector[k] = 0;
        pick_valid[k] = 0;
        pick_vector[k] = 0;
        pick_changed[k] = 0;
      end
      pick_pending = 0;
      outbound.delete();
      frame_open = 0;
      frame_new_pair = 0;
      frame_height = LINES;
      foreach (protect[r, c]) begin
        protect[r][c] = 0;
        protect_byte[r][c] = '0;
      end
      foreach (top_locked[r, c]) begin
        top_locked[r][c] = 0;
        top_byte[r][c] = '0;
      end
      foreach (line_stored[y])
        line_stored[y] = 0;
    endfunction

    // The link alone is reset. A partial packet is lost without an error, and the
    // outbound words still expected are lost with the FIFO that holds them.
    function void link_clear();
      packet_open = 0;
      packet_left = 0;
      outbound.delete();
    endfunction

    // HELPERS
    function bit is_locked(bit [7:0] value, txp_config_t settings);
      return value[7:6] != 0 && value[5:3] >= settings.lock_count && value[2:0] >= settings.density_threshold;
    endfunction

    function bit [7:0] stored_byte(int r, int c);
      if (r < 0 || r >= ROWS || c < 0 || c >= COLUMNS || !row_written[r])
        return '0;
      return history[r][c];
    endfunction

    function int rows_of(int height);
      return (height - 1) / 16 + 1;
    endfunction

    function int vector_of(logic [7:0] field);
      return int'(signed'(field));
    endfunction

    function int absolute(int value);
      return value < 0 ? -value : value;
    endfunction

    function void raise_config_error();
      config_error = 1;
    endfunction

    // INBOUND LINK
    function void link_word(logic [31:0] word);
      case (word[31:30])
        2'b00: begin
          if (packet_open)
            drop_packet();
          scroll_vector(word);
        end
        2'b01: begin
          if (packet_open)
            drop_packet();
          if (word[3:0] == 0 || word[3:0] > 7) begin
            raise_config_error();
          end else begin
            staging = shadow;
            staging.clear_status = 0;
            packet_open = 1;
            packet_left = word[3:0];
          end
        end
        2'b10: begin
          if (!packet_open)
            raise_config_error();
          else
            packet_data(word[29:24], word[23:0]);
        end
        default: begin
          if (packet_open)
            drop_packet();
          raise_config_error();
        end
      endcase
    endfunction

    function void drop_packet();
      packet_open = 0;
      packet_left = 0;
      raise_config_error();
    endfunction

    // A bad data word ends its packet at once. The rest of its data words then
    // count as words without a header, which gives the same error and no commit.
    function void packet_data(logic [5:0] address, logic [23:0] value);
      case (address)
        6'd0: begin
          if (value[10:0] == 0 || value[10:0] > 1080) begin
            drop_packet();
            return;
          end
          staging.height = value[10:0];
        end
        6'd1: begin
          staging.sad_threshold = value[7:0];
          staging.edge_threshold = value[17:8];
        end
        6'd2: begin
          staging.lock_count = value[2:0];
          staging.density_threshold = value[5:3];
          staging.enable = value[6];
          staging.cadence = value[7];
        end
        6'd3: begin
          staging.phase = value[5:0];
          staging.new_pair = value[6];
        end
        6'd4: begin
          staging.min_bin = value[15:0];
          staging.clear_status = value[16];
        end
        default: begin
          drop_packet();
          return;
        end
      endcase
      packet_left--;
      if (packet_left == 0) begin
        packet_open = 0;
        if (staging.clear_status) begin
          config_error = 0;
          align_error = 0;
          drops = 0;
        end
        shadow = staging;
        shadow.clear_status = 0;
        shadow_pending = 1;
      end
    endfunction

    // SCROLL HISTOGRAM
    function void scroll_vector(logic [31:0] word);
      int r;
      int c;
      int bin;
      bit [7:0] value;
      r = word[29:23];
      c = word[22:16];
      if (word[7:0] != 0 || r >= ROWS || c >= COLUMNS)
        return;
      value = stored_byte(r, c);
      if (!row_written[r] || value[2:0] < active.density_threshold)
        return;
      bin = vector_of(word[15:8]) + 128;
      if (histogram[bin] < 65535)
        histogram[bin]++;
    endfunction

    // FRAME START
    function void frame_begin();
      bit [7:0] value;
      bit locked;
      int slot;
      activated = 0;
      if (shadow_pending) begin
        active = shadow;
        shadow_pending = 0;
        activated = 1;
      end

      if (pick_pending) begin
        for (int k = 0; k < 2; k++) begin
          blend_valid[k] = stats_valid[k];
          blend_vector[k] = stats_vector[k];
          stats_valid[k] = pick_valid[k];
          stats_vector[k] = pick_vector[k];
          stats_changed[k] = pick_changed[k];
        end
        pick_pending = 0;
      end

      // NEW_PAIR is read from the set that became active, so a packet that does
      // not write FRAME still carries the bit from the shadow set it was staged from.
      frame_new_pair = !active.cadence || (activated && active.new_pair);
      frame_height = active.height;
      frame_open = 1;
      foreach (line_stored[y])
        line_stored[y] = 0;

      // Class rows as they stood at the sof. Slot validity comes from this frame's
      // blend set for every row, rows 0 and 1 included.
      for (int r = 0; r < ROWS; r++) begin
        for (int c = 0; c < COLUMNS; c++) begin
          if (r < 2) begin
            value = top_byte[r][c];
            locked = top_locked[r][c];
          end else begin
            value = stored_byte(r, c);
            locked = is_locked(value, active);
          end
          slot = value[7:6] - 2;
          protect_byte[r][c] = value;
          protect[r][c] = active.enable && locked && (value[7:6] == 1 || blend_valid[slot]);
        end
      end
    endfunction

    // SOURCE LINE
    function void source_line(int line, logic [39:0] prev_pairs[PAIRS], logic [39:0] next_pairs[PAIRS]);
      int previous_luma [PIXELS];
      int next_luma [PIXELS];
      int edge_sign [PIXELS];
      int difference;
      int c;
      int position;
      bit first;
      bit event_found;

      if (!frame_open || line < 0 || line >= frame_height)
        return;

      for (int i = 0; i < PAIRS; i++) begin
        prev_store[line * PAIRS + i] = prev_pairs[i];
        next_store[line * PAIRS + i] = next_pairs[i];
        previous_luma[2 * i] = prev_pairs[i][9:0];
        previous_luma[2 * i + 1] = prev_pairs[i][29:20];
        next_luma[2 * i] = next_pairs[i][9:0];
        next_luma[2 * i + 1] = next_pairs[i][29:20];
      end
      line_stored[line] = 1;

      // first line of a row overwrites
      first = (line % 16) == 0;
      if (first) begin
        for (int i = 0; i < COLUMNS; i++) begin
          sad_zero[i] = 0;
          density[i] = 0;
          sad_candidate[0][i] = 0;
          sad_candidate[1][i] = 0;
        end
      end

      // stroke edges
      edge_sign[0] = 0;
      for (int x = 1; x < PIXELS; x++) begin
        difference = next_luma[x] - next_luma[x - 1];
        if (difference > int'(active.edge_threshold))
          edge_sign[x] = 1;
        else if (difference < -int'(active.edge_threshold))
          edge_sign[x] = -1;
        else
          edge_sign[x] = 0;
      end

      for (int x = 0; x < PIXELS; x++) begin
        c = x / 16;
        sad_zero[c] += absolute(next_luma[x] - previous_luma[x]) >> 2;

        event_found = 0;
        if (edge_sign[x] != 0) begin
          for (int back = 1; back <= 3; back++) begin
            if (x - back >= 1 && edge_sign[x - back] == -edge_sign[x])
              event_found = 1;
          end
        end
        if (event_found)
          density[c]++;

        for (int k = 0; k < candidates; k++) begin
          if (stats_valid[k]) begin
            position = x - stats_vector[k];
            if (position >= 0 && position < PIXELS)
              sad_candidate[k][c] += absolute(next_luma[x] - previous_luma[position]) >> 2;
          end
        end
      end

      // last line of a row
      if (frame_new_pair && ((line % 16) == 15 || line == frame_height - 1))
        classify_row(line / 16, line - 16 * (line / 16) + 1);
    endfunction

    // CLASSIFIER
    function int covered(int c, int vector);
      int count;
      count = 0;
      for (int x = 16 * c; x < 16 * c + 16; x++) begin
        if (x - vector >= 0 && x - vector < PIXELS)
          count++;
      end
      return count;
    endfunction

    function void classify_row(int r, int lines);
      bit [7:0] left;
      bit [7:0] up;
      bit [7:0] old;
      bit [7:0] result;
      bit stable_zero;
      bit stable [2];
      int match;
      int average;
      int count;
      int class_now;
      int frame_density;
      int new_class;
      int new_count;
      int new_average;
      int width;
      bit spread;
      int vector;

      left = '0;
      for (int c = 0; c < COLUMNS; c++) begin
        old = stored_byte(r, c);
        up = (r == 0) ? 8'h00 : stored_byte(r - 1, c);
        class_now = old[7:6];
        count = old[5:3];
        average = old[2:0];

        // stability
        stable_zero = sad_zero[c] <= int'(active.sad_threshold) * lines;
        for (int k = 0; k < 2; k++) begin
          stable[k] = 0;
          if (k < candidates && stats_valid[k]) begin
            width = covered(c, stats_vector[k]);
            stable[k] = width > 0 && 16 * sad_candidate[k][c] <= int'(active.sad_threshold) * lines * width;
          end
        end
        match = stable_zero ? 1 : stable[0] ? 2 : stable[1] ? 3 : 0;

        // density average
        frame_density = density[c] / lines;
        if (frame_density > 7)
          frame_density = 7;
        new_average = (average + frame_density + (frame_density > average ? 1 : 0)) >> 1;

        // class and count
        if (match != 0 && match == class_now && (match == 1 || !stats_changed[match - 2])) begin
          new_class = match;
          new_count = count < 7 ? count + 1 : 7;
        end else if (match != 0) begin
          new_class = match;
          new_count = 1;
        end else begin
          new_count = count >> 1;
          new_class = new_count == 0 ? 0 : class_now;
        end

        // neighbour spread
        result = {new_class[1:0], new_count[2:0], new_average[2:0]};
        spread = new_class != 0 && new_average >= 1 && !is_locked(result, active) &&
                 ((is_locked(left, active) && left[7:6] == new_class[1:0]) ||
                  (is_locked(up, active) && up[7:6] == new_class[1:0]));
        if (spread) begin
          if (new_count < active.lock_count)
            new_count = active.lock_count;
          if (new_average < active.density_threshold)
            new_average = active.density_threshold;
          result = {new_class[1:0], new_count[2:0], new_average[2:0]};
        end

        history[r][c] = result;
        left = result;

        // locked vector
        if (is_locked(result, active)) begin
          vector = (new_class >= 2) ? stats_vector[new_class - 2] : 0;
          outbound.push_back({2'b10, 7'(r), 7'(c), 8'(vector), result});
        end
      end
      row_written[r] = 1;
    endfunction

    // FRAME END
    function void frame_end();
      if (!frame_open)
        return;
      frame_open = 0;

      if (frame_new_pair)
        pick();

      // rows 0 and 1 for the next frame
      for (int r = 0; r < 2; r++) begin
        for (int c = 0; c < COLUMNS; c++) begin
          top_byte[r][c] = stored_byte(r, c);
          top_locked[r][c] = is_locked(top_byte[r][c], active);
        end
      end

      outbound.push_back(status_word());
    endfunction

    function logic [31:0] status_word();
      return {2'b11, config_error, align_error, 12'h000, 16'(drops)};
    endfunction

    // PICK
    function void pick();
      int chosen [2];
      int chosen_count;
      int best;
      bit taken [BINS];
      bit placed [2];
      bit filled [2];

      foreach (taken[b])
        taken[b] = 0;
      chosen_count = 0;
      for (int n = 0; n < candidates; n++) begin
        best = -1;
        for (int b = 0; b < BINS; b++) begin
          if (b != 128 && !taken[b] && histogram[b] >= int'(active.min_bin)) begin
            if (best < 0 || histogram[b] > histogram[best])
              best = b;
          end
        end
        if (best >= 0) begin
          taken[best] = 1;
          chosen[chosen_count] = best - 128;
          chosen_count++;
        end
      end

      // An unfilled slot reads as vector 0, which a locked word of a class still
      // naming that slot then carries.
      for (int k = 0; k < 2; k++) begin
        filled[k] = 0;
        pick_valid[k] = 0;
        pick_vector[k] = 0;
      end

      // keep slots of vectors picked again
      for (int n = 0; n < chosen_count; n++) begin
        placed[n] = 0;
        for (int k = 0; k < candidates; k++) begin
          if (!placed[n] && !filled[k] && stats_valid[k] && stats_vector[k] == chosen[n]) begin
            filled[k] = 1;
            pick_valid[k] = 1;
            pick_vector[k] = chosen[n];
            placed[n] = 1;
          end
        end
      end
      for (int n = 0; n < chosen_count; n++) begin
        for (int k = 0; k < candidates; k++) begin
          if (!placed[n] && !filled[k]) begin
            filled[k] = 1;
            pick_valid[k] = 1;
            pick_vector[k] = chosen[n];
            placed[n] = 1;
          end
        end
      end

      for (int k = 0; k < 2; k++)
        pick_changed[k] = pick_valid[k] && (!stats_valid[k] || stats_vector[k] != pick_vector[k]);
      pick_pending = 1;

      foreach (histogram[b])
        histogram[b] = 0;
    endfunction

    // GATHER
    function int previous_offset_of(int vector, int phase);
      return -((phase * vector + 32) >>> 6);
    endfunction

    function int source_pixel(bit from_next, int line, int position, int field);
      bit [39:0] pair;
      pair = from_next ? next_store[line * PAIRS + position / 2] : prev_store[line * PAIRS + position / 2];
      case (field)
        0: return (position % 2 == 0) ? pair[9:0] : pair[29:20];
        1: return pair[19:10];
        default: return pair[39:30];
      endcase
    endfunction

    // Components in the order Y low, Cb, Y high, Cr.
    function bit gather(bit from_next, int line, int x, int offset, output int value [4]);
      int a;
      int b;
      int even;
      int odd;
      a = x + offset;
      b = a + 1;
      for (int i = 0; i < 4; i++)
        value[i] = 0;
      if (offset < -368 || offset > 96 || a < 0 || b > PIXELS - 1)
        return 0;
      even = (a % 2 == 0) ? a : b;
      odd = (a % 2 == 0) ? b : a;
      value[0] = source_pixel(from_next, line, a, 0);
      value[1] = source_pixel(from_next, line, even, 1);
      value[2] = source_pixel(from_next, line, b, 0);
      value[3] = source_pixel(from_next, line, odd, 2);
      return 1;
    endfunction

    function int key_weight(int line, int x, int r, int c);
      int distance;
      int last_line;
      distance = 1 << 20;
      last_line = 16 * r + 15;
      if (last_line > frame_height - 1)
        last_line = frame_height - 1;
      if (c > 0 && !protect[r][c - 1] && x - 16 * c + 1 < distance)
        distance = x - 16 * c + 1;
      if (c < COLUMNS - 1 && !protect[r][c + 1] && 16 * c + 16 - x < distance)
        distance = 16 * c + 16 - x;
      if (r > 0 && !protect[r - 1][c] && line - 16 * r + 1 < distance)
        distance = line - 16 * r + 1;
      if (r + 1 < rows_of(frame_height) && !protect[r + 1][c] && last_line - line + 1 < distance)
        distance = last_line - line + 1;
      return distance == 1 ? 1 : distance == 2 ? 3 : 4;
    endfunction

    // BLEND
    function logic [39:0] blend_pair(int line, int pair, logic [39:0] interp);
      int r;
      int c;
      int x;
      int vector;
      int previous_offset;
      int next_offset;
      int previous_value [4];
      int next_value [4];
      int gathered [4];
      int weight;
      int interpolated;
      bit previous_usable;
      bit next_usable;
      logic [39:0] result;

      if (line < 0 || line >= frame_height || pair < 0 || pair >= PAIRS)
        return interp;
      x = 2 * pair;
      r = line / 16;
      c = x / 16;
      if (!protect[r][c])
        return interp;
      if (!line_stored[line]) begin
        $error("txp_model: blend of line %0d before its source line", line);
        return interp;
      end

      vector = protect_byte[r][c][7:6] == 1 ? 0 : blend_vector[protect_byte[r][c][7:6] - 2];
      previous_offset = previous_offset_of(vector, active.phase);
      next_offset = previous_offset + vector;
      previous_usable = gather(0, line, x, previous_offset, previous_value);
      next_usable = gather(1, line, x, next_offset, next_value);
      if (!previous_usable && !next_usable)
        return interp;
      for (int i = 0; i < 4; i++) begin
        if (previous_usable && next_usable)
          gathered[i] = (previous_value[i] + next_value[i] + 1) >> 1;
        else if (previous_usable)
          gathered[i] = previous_value[i];
        else
          gathered[i] = next_value[i];
      end

      result = interp;
      for (int i = 0; i < 4; i++) begin
        weight = key_weight(line, x + i / 2, r, c);
        interpolated = interp[10 * i +: 10];
        result[10 * i +: 10] = 10'((weight * gathered[i] + (4 - weight) * interpolated + 2) >> 2);
      end
      return result;
    endfunction

    // OUTBOUND LINK
    function int outbound_size();
      return outbound.size();
    endfunction

    function logic [31:0] outbound_pop();
      if (outbound.size() == 0) begin
        $error("txp_model: no outbound word expected");
        return 'x;
      end
      return outbound.pop_front();
    endfunction

    // Only DROPS follows. The dropped words stay in the expected queue for the
    // testbench to pop, since it alone knows which ones were lost.
    function void drop_locked(int count);
      drops += count;
      if (drops > 65535)
        drops = 65535;
    endfunction

    // ACCESSORS
    function void set_align_error();
      align_error = 1;
    endfunction

    function bit [7:0] history_byte(int r, int c);
      return stored_byte(r, c);
    endfunction

    function bit row_is_written(int r);
      return row_written[r];
    endfunction

    function int histogram_bin(int bin);
      return histogram[bin];
    endfunction

    function bit statistics_slot_valid(int slot);
      return stats_valid[slot - 1];
    endfunction

    function int statistics_slot_vector(int slot);
      return stats_vector[slot - 1];
    endfunction

    function bit statistics_slot_changed(int slot);
      return stats_changed[slot - 1];
    endfunction

    function bit blend_slot_valid(int slot);
      return blend_valid[slot - 1];
    endfunction

    function int blend_slot_vector(int slot);
      return blend_vector[slot - 1];
    endfunction

    function int block_sad_zero(int c);
      return sad_zero[c];
    endfunction

    function int block_density(int c);
      return density[c];
    endfunction

    function int block_sad_candidate(int slot, int c);
      return sad_candidate[slot - 1][c];
    endfunction

    function bit picked_slot_valid(int slot);
      return pick_pending && pick_valid[slot - 1];
    endfunction

    function int picked_slot_vector(int slot);
      return pick_vector[slot - 1];
    endfunction

    function bit block_protected(int r, int c);
      return protect[r][c];
    endfunction

    function txp_config_t active_config();
      return active;
    endfunction

    function txp_config_t shadow_config();
      return shadow;
    endfunction

    function bit new_pair_frame();
      return frame_new_pair;
    endfunction

    function bit status_config_error();
      return config_error;
    endfunction

    function bit status_align_error();
      return align_error;
    endfunction

    function int status_drops();
      return drops;
    endfunction

  endclass

endpackage
