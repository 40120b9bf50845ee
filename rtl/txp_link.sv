// Vector link: both asynchronous FIFOs and their close-and-clear sequence.
module txp_link (
  input  logic        pix_clk,
  input  logic        me_clk,
  input  logic        pix_rst_n,
  input  logic        me_rst_n,
  input  logic        pix_reset_n,
  input  logic        me_reset_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [31:0] vec_in_data,
  input  logic        vec_in_valid,
  output logic        vec_in_ready,
  output logic [31:0] vec_out_data,
  output logic        vec_out_valid,
  input  logic        vec_out_ready,
  output logic        in_valid,
  output logic [31:0] in_data,
  input  logic        in_ready,
  input  logic        out_push,
  input  logic [31:0] out_data,
  output logic        out_space,
  output logic        link_clear
);

  localparam int DEPTH = 8;

  function automatic logic [3:0] to_gray(input logic [3:0] binary);
    return binary ^ (binary >> 1);
  endfunction

  function automatic logic [3:0] to_binary(input logic [3:0] gray);
    logic [3:0] binary;
    binary[3] = gray[3];
    for (int i = 2; i >= 0; i--)
      binary[i] = binary[i+1] ^ gray[i];
    return binary;
  endfunction

  // CLOSE REQUESTS
  // Both raw resets are sampled in each domain with synchronous assertion,
  // so no pointer register ever sees an asynchronous edge.
  logic [1:0] pix_reset_seen;     // {pix_rst_n, me_rst_n} in pix_clk
  logic [1:0] me_reset_seen;      // {pix_rst_n, me_rst_n} in me_clk
  logic       pix_close_request;
  logic       me_close_request;

  txp_sync #(.WIDTH(2)) u_pix_close_sync (
    .clk   (pix_clk),
    .rst_n (1'b1),
    .d     ({pix_rst_n, me_rst_n}),
    .q     (pix_reset_seen)
  );

  txp_sync #(.WIDTH(2)) u_me_close_sync (
    .clk   (me_clk),
    .rst_n (1'b1),
    .d     ({pix_rst_n, me_rst_n}),
    .q     (me_reset_seen)
  );

  // Scan capture takes the requests straight from the pins.
  assign pix_close_request = test_mode ? !(pix_rst_n && me_rst_n) : !(&pix_reset_seen);
  assign me_close_request = test_mode ? !(pix_rst_n && me_rst_n) : !(&me_reset_seen);

  // CLOSE AND CLEAR
  // A side closes on its request, clears its pointers once it sees the other
  // side closed, and opens when its request has gone and it has cleared. It
  // moves words only while both sides are seen open. The close request acts
  // as the synchronous reset of this state, which has no asynchronous one.
  logic pix_closed;
  logic pix_cleared;
  logic pix_sees_me_closed;
  logic pix_closed_next;
  logic pix_clearing;
  logic pix_open;
  logic pix_stays_open;
  logic me_closed;
  logic me_cleared;
  logic me_sees_pix_closed;
  logic me_closed_next;
  logic me_clearing;
  logic me_open;
  logic me_stays_open;

  txp_sync u_pix_sees_me (
    .clk   (pix_clk),
    .rst_n (1'b1),
    .d     (me_closed),
    .q     (pix_sees_me_closed)
  );

  txp_sync u_me_sees_pix (
    .clk   (me_clk),
    .rst_n (1'b1),
    .d     (pix_closed),
    .q     (me_sees_pix_closed)
  );

  assign pix_closed_next = pix_close_request || (pix_closed && !pix_cleared);
  assign pix_clearing = pix_closed && pix_sees_me_closed;
  assign pix_open = !pix_closed && !pix_sees_me_closed;
  assign pix_stays_open = pix_open && !pix_closed_next;

  assign me_closed_next = me_close_request || (me_closed && !me_cleared);
  assign me_clearing = me_closed && me_sees_pix_closed;
  assign me_open = !me_closed && !me_sees_pix_closed;
  assign me_stays_open = me_open && !me_closed_next;

  always_ff @(posedge pix_clk) begin
    pix_closed <= pix_closed_next;
    pix_cleared <= pix_closed && (pix_cleared || pix_sees_me_closed);
  end

  always_ff @(posedge me_clk) begin
    me_closed <= me_closed_next;
    me_cleared <= me_closed && (me_cleared || me_sees_pix_closed);
  end

  always_ff @(posedge pix_clk or negedge pix_reset_n) begin
    if (!pix_reset_n)
      link_clear <= 1'b0;
    else
      link_clear <= pix_clearing && !pix_cleared;
  end

  // POINTERS
  // Pointers carry a wrap bit above the 3-bit address and have no reset.
  logic [3:0]  in_write_binary;
  logic [3:0]  in_write_gray;
  logic [3:0]  in_read_binary;
  logic [3:0]  in_read_gray;
  logic [3:0]  out_write_binary;
  logic [3:0]  out_write_gray;
  logic [3:0]  out_read_binary;
  logic [3:0]  out_read_gray;

  // INBOUND FIFO, ME SIDE
  logic [DEPTH-1:0][31:0] in_storage;
  logic [3:0]  in_read_gray_me;
  logic [3:0]  in_used;
  logic        port_valid;
  logic [31:0] port_data;
  logic        port_accept;
  logic [4:0]  in_claimed;
  logic        in_write;

  txp_sync #(.WIDTH(4)) u_in_read_sync (
    .clk   (me_clk),
    .rst_n (1'b1),
    .d     (in_read_gray),
    .q     (in_read_gray_me)
  );

  // The port register takes every word as it arrives, so a word accepted
  // while the FIFO can still hold it is written one clock later.
  assign port_accept = vec_in_valid && vec_in_ready;
  assign in_used = in_write_binary - to_binary(in_read_gray_me);
  assign in_claimed = {1'b0, in_used} + {4'b0000, port_valid} + {4'b0000, port_accept};
  assign in_write = port_valid && !me_closed;

  always_ff @(posedge me_clk or negedge me_reset_n) begin
    if (!me_reset_n) begin
      vec_in_ready <= 1'b0;
      port_valid <= 1'b0;
      port_data <= '0;
    end else begin
      vec_in_ready <= me_stays_open && in_claimed < 5'(DEPTH);
      port_valid <= port_accept;
      port_data <= vec_in_data;
    end
  end

  always_ff @(posedge me_clk) begin
    if (me_clearing) begin
      in_write_binary <= '0;
      in_write_gray <= '0;
    end else if (in_write) begin
      in_write_binary <= in_write_binary + 4'd1;
      in_write_gray <= to_gray(in_write_binary + 4'd1);
    end
  end

  // A word is clocked only by the edge that writes it, which is the edge that
  // moves the write pointer past it, so it holds still while the other side
  // reads it. Both FIFOs keep their words in packed arrays, because an
  // unpacked array written on several clocks is read as a memory with a
  // write port for each clock, which the equivalence provers cannot model.
  for (genvar word = 0; word < DEPTH; word++) begin : g_in_word
    logic word_clk;

    txp_clock_gate u_gate (
      .clk       (me_clk),
      .enable    (in_write && in_write_binary[2:0] == 3'(word)),
      .scan_en   (scan_en),
      .gated_clk (word_clk)
    );

    always_ff @(posedge word_clk) begin
      in_storage[word] <= port_data;
    end
  end

  // INBOUND FIFO, PIX SIDE
  logic [3:0] in_write_gray_pix;

  txp_sync #(.WIDTH(4)) u_in_write_sync (
    .clk   (pix_clk),
    .rst_n (1'b1),
    .d     (in_write_gray),
    .q     (in_write_gray_pix)
  );

  assign in_valid = pix_open && in_read_gray != in_write_gray_pix;
  assign in_data = in_storage[in_read_binary[2:0]];

  always_ff @(posedge pix_clk) begin
    if (pix_clearing) begin
      in_read_binary <= '0;
      in_read_gray <= '0;
    end else if (in_valid && in_ready) begin
      in_read_binary <= in_read_binary + 4'd1;
      in_read_gray <= to_gray(in_read_binary + 4'd1);
    end
  end

  // OUTBOUND FIFO, PIX SIDE
  // out_push comes from a register that saw out_space a clock earlier, so
  // out_space keeps one word of room for a push already on its way.
  logic [DEPTH-1:0][31:0] out_storage;
  logic [3:0]  out_read_gray_pix;
  logic [3:0]  out_used;
  logic [4:0]  out_claimed;
  logic        out_write;

  txp_sync #(.WIDTH(4)) u_out_read_sync (
    .clk   (pix_clk),
    .rst_n (1'b1),
    .d     (out_read_gray),
    .q     (out_read_gray_pix)
  );

  assign out_used = out_write_binary - to_binary(out_read_gray_pix);
  assign out_claimed = {1'b0, out_used} + {4'b0000, out_push};
  assign out_write = out_push && !pix_closed;

  always_ff @(posedge pix_clk or negedge pix_reset_n) begin
    if (!pix_reset_n)
      out_space <= 1'b0;
    else
      out_space <= pix_stays_open && out_claimed < 5'(DEPTH - 1);
  end

  always_ff @(posedge pix_clk) begin
    if (pix_clearing) begin
      out_write_binary <= '0;
      out_write_gray <= '0;
    end else if (out_write) begin
      out_write_binary <= out_write_binary + 4'd1;
      out_write_gray <= to_gray(out_write_binary + 4'd1);
    end
  end

  // Word clock gates
  for (genvar word = 0; word < DEPTH; word++) begin : g_out_word
    logic word_clk;

    txp_clock_gate u_gate (
      .clk       (pix_clk),
      .enable    (out_write && out_write_binary[2:0] == 3'(word)),
      .scan_en   (scan_en),
      .gated_clk (word_clk)
    );

    always_ff @(posedge word_clk) begin
      out_storage[word] <= out_data;
    end
  end

  // OUTBOUND FIFO, ME SIDE
  logic [3:0] out_write_gray_me;
  logic       out_waiting;
  logic       out_load;
  logic       vec_out_clk;

  txp_sync #(.WIDTH(4)) u_out_write_sync (
    .clk   (me_clk),
    .rst_n (1'b1),
    .d     (out_write_gray),
    .q     (out_write_gray_me)
  );

  assign out_waiting = out_read_gray != out_write_gray_me;
  assign out_load = me_stays_open && out_waiting && (!vec_out_valid || vec_out_ready);

  always_ff @(posedge me_clk) begin
    if (me_clearing) begin
      out_read_binary <= '0;
      out_read_gray <= '0;
    end else if (out_load) begin
      out_read_binary <= out_read_binary + 4'd1;
      out_read_gray <= to_gray(out_read_binary + 4'd1);
    end
  end

  always_ff @(posedge me_clk or negedge me_reset_n) begin
    if (!me_reset_n)
      vec_out_valid <= 1'b0;
    else
      vec_out_valid <= me_stays_open && (out_load || (vec_out_valid && !vec_out_ready));
  end

  // The gate opens while a word waits and the link is open, from registers
  // alone. The load also waits on vec_out_ready, a port that is kept off the
  // gate's enable, so the register keeps its own load enable.
  txp_clock_gate u_vec_out_gate (
    .clk       (me_clk),
    .enable    (me_open && out_waiting),
    .scan_en   (scan_en),
    .gated_clk (vec_out_clk)
  );

  always_ff @(posedge vec_out_clk or negedge me_reset_n) begin
    if (!me_reset_n)
      vec_out_data <= '0;
    else if (out_load)
      vec_out_data <= out_storage[out_read_binary[2:0]];
  end

endmodule
