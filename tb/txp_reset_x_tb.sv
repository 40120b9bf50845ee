`timescale 1ns/1ps

module txp_reset_x_tb;

  localparam real PIX_PERIOD = 7.212;
  localparam real ME_PERIOD = 8.0;
  localparam real ME_PHASE = 2.9;          // me_clk edges away from pix_clk edges
  localparam real RESET_NS = 128.0;        // specified minimum, 16 me_clk cycles
  localparam int  SETTLE = 3;              // clocks after release before outputs are judged
  localparam int  FRAMES = 4;
  localparam int  HEIGHT = 32;
  localparam int  PAIRS = 960;
  localparam int  LINE_CLOCKS = 1040;
  localparam int  BLANK_CLOCKS = 2600;     // vertical blanking after the frame
  localparam int  SOURCE_LEAD = 64;
  localparam int  LATENCY_LIMIT = 10;
  localparam real WATCHDOG_NS = 2000000.0;

  // PORTS
  logic        pix_clk = 1'b0;
  logic        pix_rst_n = 1'b1;
  logic [39:0] src_prev_data = '0;
  logic        src_prev_valid = 1'b0;
  logic        src_prev_sof = 1'b0;
  logic        src_prev_sol = 1'b0;
  logic [39:0] src_next_data = '0;
  logic        src_next_valid = 1'b0;
  logic        src_next_sof = 1'b0;
  logic        src_next_sol = 1'b0;
  logic [39:0] interp_data = '0;
  logic        interp_valid = 1'b0;
  logic        interp_sof = 1'b0;
  logic        interp_sol = 1'b0;
  logic [39:0] out_data;
  logic        out_valid;
  logic        out_sof;
  logic        out_sol;
  logic        me_clk = 1'b0;
  logic        me_rst_n = 1'b1;
  logic [31:0] vec_in_data = '0;
  logic        vec_in_valid = 1'b0;
  logic        vec_in_ready;
  logic [31:0] vec_out_data;
  logic        vec_out_valid;
  logic        vec_out_ready = 1'b1;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  txp dut (.*);

  // CLOCKS
  always #(PIX_PERIOD / 2) pix_clk = ~pix_clk;

  initial begin
    #(ME_PHASE);
    forever #(ME_PERIOD / 2) me_clk = ~me_clk;
  end

  // FAILURES
  int failures;

  function automatic void fail(string message);
    failures++;
    if (failures <= 20)
      $display("[%0.3f ns] FAIL %s", $realtime, message);
  endfunction

  // RESETS
  // Both pins start high with every register unknown, then drop together for
  // exactly the minimum length. The release falls between clock edges.
  bit pix_released;
  bit me_released;

  // The run proves nothing unless the registers and the SRAM words really
  // start unknown, so that is checked before the reset and at the end.
  bit power_up_unknown;

  initial begin
    repeat (2) @(posedge pix_clk);
    power_up_unknown = $isunknown({out_valid, out_data});
    #1.1;
    pix_rst_n = 1'b0;
    me_rst_n = 1'b0;
    #(RESET_NS);
    pix_rst_n = 1'b1;
    me_rst_n = 1'b1;
  end

  initial begin
    @(negedge pix_rst_n);
    @(posedge pix_rst_n);
    repeat (SETTLE) @(posedge pix_clk);
    pix_released = 1'b1;
  end

  initial begin
    @(negedge me_rst_n);
    @(posedge me_rst_n);
    repeat (SETTLE) @(posedge me_clk);
    me_released = 1'b1;
  end

  // PIX CHECKS
  // Outputs are sampled on the falling edge, half a cycle after they change.
  // A valid pair that equals none of the recent interpolated pairs was keyed.
  bit [LATENCY_LIMIT-1:0] interp_unknown;
  logic [39:0] interp_recent [LATENCY_LIMIT];
  int out_pairs;
  int out_frames;
  int keyed_pairs;

  always @(posedge pix_clk) begin
    interp_unknown <= {interp_unknown[LATENCY_LIMIT-2:0], $isunknown({interp_valid, interp_data})};
    interp_recent[0] <= interp_data;
    for (int index = 1; index < LATENCY_LIMIT; index++)
      interp_recent[index] <= interp_recent[index - 1];
  end

  function automatic bit recent_pair(input logic [39:0] data);
    foreach (interp_recent[index])
      if (interp_recent[index] === data)
        return 1'b1;
    return 1'b0;
  endfunction

  always @(negedge pix_clk) begin
    if (pix_released) begin
      if ($isunknown({out_valid, out_sof, out_sol}))
        fail($sformatf("video markers unknown: valid %b sof %b sol %b", out_valid, out_sof, out_sol));
      if ($isunknown(scan_out))
        fail($sformatf("scan_out unknown: %b", scan_out));
      if (out_valid === 1'b1 && interp_unknown == '0 && $isunknown(out_data))
        fail($sformatf("out_data unknown on a valid pair: %h", out_data));
      if (out_valid === 1'b1)
        out_pairs++;
      if (out_valid === 1'b1 && !recent_pair(out_data))
        keyed_pairs++;
      if (out_valid === 1'b1 && out_sof === 1'b1)
        out_frames++;
    end
  end

  // ME CHECKS
  int status_words;
  int vectors_out;

  always @(negedge me_clk) begin
    if (me_released) begin
      if ($isunknown({vec_in_ready, vec_out_valid}))
        fail($sformatf("link handshake unknown: vec_in_ready %b vec_out_valid %b", vec_in_ready, vec_out_valid));
      if (vec_out_valid === 1'b1 && $isunknown(vec_out_data))
        fail($sformatf("vec_out_data unknown on a valid word: %h", vec_out_data));
      if (vec_out_valid === 1'b1 && vec_out_ready && !$isunknown(vec_out_data)) begin
        if (vec_out_data[31:30] == 2'b11)
          status_words++;
        else
          vectors_out++;
      end
    end
  end

  // VIDEO TIMING
  int source_frame;
  int source_line;
  int source_clock;

  // LINK
  // One packet sets HEIGHT, and a few vectors follow, some while rows are
  // still unwritten and some after row 0 has been classified.
  int words_sent;

  task automatic send_word(input logic [31:0] word);
    @(posedge me_clk);
    #0.5;
    vec_in_data = word;
    vec_in_valid = 1'b1;
    do @(posedge me_clk); while (vec_in_ready !== 1'b1);
    #0.5;
    vec_in_valid = 1'b0;
    vec_in_data = '0;
    words_sent++;
  endtask

  function automatic logic [31:0] vector_word(input int row, input int column, input int vx);
    return {2'b00, 7'(row), 7'(column), 8'(vx), 8'd0};
  endfunction

  bit packet_done;

  initial begin
    wait (me_released);
    send_word({2'b01, 26'd0, 4'd1});
    send_word({2'b10, 6'd0, 24'(HEIGHT)});
    send_word(vector_word(0, 3, -4));
    send_word(vector_word(1, 7, 5));
    packet_done = 1'b1;
    wait (source_line == HEIGHT / 2 + 1);
    send_word(vector_word(0, 3, -4));
    send_word(vector_word(0, 4, -4));
  end

  // VIDEO
  // Previous and next source frames are equal and static, with close luma
  // strokes so that every block becomes text-like, locks in the third frame
  // and is keyed in the fourth. The interpolated stream has its own pattern.
  function automatic logic [39:0] source_pair(input int line, input int pair);
    logic [9:0] luma_even;
    logic [9:0] luma_odd;
    luma_even = (pair % 4 == 1) ? 10'd60 : 10'd900;
    luma_odd = (pair % 4 == 1) ? 10'd900 : 10'd60;
    return {10'd512, luma_odd, 10'd512, luma_even} ^ {30'd0, 10'(line & 3)};
  endfunction

  function automatic logic [39:0] interp_pair(input int line, input int pair);
    return {10'(pair), 10'(line * 7), 10'(pair + 300), 10'(line + pair)};
  endfunction

  logic [39:0] interp_next = '0;
  bit frames_done;

  initial begin
    wait (packet_done);
    repeat (400) @(posedge pix_clk);
    for (source_frame = 0; source_frame < FRAMES; source_frame++) begin
      for (source_line = 0; source_line < HEIGHT; source_line++) begin
        for (source_clock = 0; source_clock < LINE_CLOCKS; source_clock++) begin
          @(posedge pix_clk);
          #0.5;
          src_next_valid = source_clock < PAIRS;
          src_next_sof = source_clock == 0 && source_line == 0;
          src_next_sol = source_clock == 0;
          src_next_data = source_clock < PAIRS ? source_pair(source_line, source_clock) : '0;
          src_prev_valid = src_next_valid;
          src_prev_sof = src_next_sof;
          src_prev_sol = src_next_sol;
          src_prev_data = src_next_data;
          interp_next = source_clock < PAIRS ? interp_pair(source_line, source_clock) : '0;
        end
      end
      repeat (BLANK_CLOCKS) @(posedge pix_clk);
    end
    frames_done = 1'b1;
  end

  // The interpolated stream is the source timing delayed by the lead. The
  // delay line samples at the rising edge, as the design does.
  logic [42:0] lead [SOURCE_LEAD] = '{default: '0};   // {valid, sof, sol, data}

  always @(posedge pix_clk) begin
    for (int index = SOURCE_LEAD - 1; index > 0; index--)
      lead[index] <= lead[index - 1];
    lead[0] <= {src_next_valid, src_next_sof, src_next_sol, interp_next};
  end

  always @(posedge pix_clk) begin
    #0.5;
    {interp_valid, interp_sof, interp_sol} = lead[SOURCE_LEAD-1][42:40];
    interp_data = interp_valid ? lead[SOURCE_LEAD-1][39:0] : '0;
  end

  // END OF RUN
  // The run also fails when the frames, the locks or the keyed pairs never
  // came, so that a run that reaches nothing cannot pass.
  initial begin
    wait (frames_done);
    $display("pairs out %0d, frames out %0d, link words sent %0d, status words %0d, locked vectors %0d, keyed pairs %0d",
             out_pairs, out_frames, words_sent, status_words, vectors_out, keyed_pairs);
    if (out_pairs != FRAMES * HEIGHT * PAIRS)
      fail($sformatf("%0d valid pairs out, expected %0d", out_pairs, FRAMES * HEIGHT * PAIRS));
    if (out_frames != FRAMES)
      fail($sformatf("%0d frame starts out, expected %0d", out_frames, FRAMES));
    if (vectors_out < 1)
      fail("no locked vector, so history was never read back as locked");
    if (keyed_pairs < 1)
      fail("no keyed pair, so the gather path never reached the output");
    if (words_sent != 6)
      fail($sformatf("%0d link words taken, expected 6", words_sent));
    if (!power_up_unknown)
      fail("outputs were known before the reset, so the run did not start from unknown registers");
`ifdef NETLIST
    if (!$isunknown(dut.\u_classify.u_history_3.g_256x64.u_macro .i_SRAM_1P_behavioral_bm_bist.memory[251]))
`else
    if (!$isunknown(dut.u_classify.u_history_3.g_256x64.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[251]))
`endif
      fail("an unwritten history word is known, so the SRAM models did not start unknown");
    if (status_words < FRAMES)
      fail($sformatf("%0d status words, expected one a frame, so a frame end was missed", status_words));
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

  initial begin
    #(WATCHDOG_NS);
    $display("watchdog: run did not finish in %0.0f ns", WATCHDOG_NS);
    $display("BENCH FAIL");
    $finish;
  end

endmodule
