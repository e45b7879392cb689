module twe_tb_receiver (
  input  logic         in_clk,
  input  logic         rst_n,
  input  logic         out_clk,
  input  logic [31:0]  out_data,
  input  logic         out_valid,
  output logic         out_ready,          // at the pin
  input  logic         ready_want,         // changed by the bench at rising edges of in_clk
  input  logic         stop_allowed,       // a link reset command is under way
  input  real          half,               // half period of out_clk in ns
  output int           frames,
  output logic [127:0] frame,
  output int           words,
  output int           stops,              // out_clk stops of a link reset
  output int           stops_begun,        // stops seen as soon as out_clk stays low past its half period
  output int           resent,             // half-sent frames sent again after a stop
  output int           starts_low_most,    // most word starts after out_ready was sampled low
  output int           errors);

  localparam realtime SLACK = 0.002;

  logic sample_clk;
  logic [31:0] first_beat;
  logic first_valid;
  logic [63:0] first_word;
  logic first_word_held;
  logic [63:0] resend_word;
  logic resend_due;
  logic reset_in_phase;                    // rst_n was low during the current out_clk phase
  logic reset_in_word;
  realtime last_rise;
  realtime last_fall;
  realtime last_out_edge;
  realtime last_in_rise;
  realtime low_since;
  int starts_after_low;

  initial begin
    frames = 0;
    frame = '0;
    words = 0;
    stops = 0;
    stops_begun = 0;
    resent = 0;
    starts_low_most = 0;
    errors = 0;
    sample_clk = 1'b0;
    first_beat = '0;
    first_valid = 1'b0;
    first_word = '0;
    first_word_held = 1'b0;
    resend_word = '0;
    resend_due = 1'b0;
    reset_in_phase = 1'b1;
    reset_in_word = 1'b1;
    last_rise = 0;
    last_fall = 0;
    last_out_edge = 0;
    last_in_rise = 0;
    low_since = -1;
    starts_after_low = 0;
  end

  task automatic fail(input string text);
    $display("ERROR receiver at %0.3f ns: %s", $realtime, text);
    errors = errors + 1;
  endtask

  // BOARD AND SAMPLING CLOCK
  assign #4 out_ready = ready_want;
  always @(out_clk) sample_clk <= #5 out_clk;

  always @(negedge rst_n) begin
    reset_in_phase = 1'b1;
    reset_in_word = 1'b1;
    first_word_held = 1'b0;
    resend_due = 1'b0;
  end

  // OUT_READY AS THE CHIP SAMPLES IT
  always @(posedge in_clk) begin
    last_in_rise = $realtime;
    if (out_ready) begin
      low_since = -1;
      starts_after_low = 0;
    end else if (low_since < 0) begin
      low_since = $realtime;
    end
  end

  // OUT_CLK SHAPE
  always @(out_clk) begin
    realtime now;
    realtime length;
    logic in_reset;
    now = $realtime;
    in_reset = reset_in_phase || !rst_n;
    last_out_edge = now;
    if (out_clk) begin
      length = now - last_fall;
      if (!in_reset && (length < half - SLACK || length > half + SLACK)) begin
        if (length < 4 * half - SLACK || length > 6 * half + SLACK)
          fail($sformatf("out_clk low for %0.3f ns", length));
        else if (!stop_allowed)
          fail($sformatf("out_clk stopped for %0.3f ns with no link reset", length));
        stops = stops + 1;
        if (first_word_held) begin
          resend_word = first_word;
          resend_due = 1'b1;
          first_word_held = 1'b0;
        end
      end
      last_rise = now;
    end else begin
      length = now - last_rise;
      if (!in_reset && (length < half - SLACK || length > half + SLACK))
        fail($sformatf("out_clk high for %0.3f ns", length));
      last_fall = now;
    end
    reset_in_phase = !rst_n;
    #0.001;
    if (rst_n && !(in_clk && last_in_rise == now))
      fail("out_clk edge away from a rising edge of in_clk");
  end

  // A stop is seen as it happens, so in_ready can be checked against it.
  always @(negedge out_clk) begin
    fork
      watch_stop($realtime);
    join_none
  end

  task automatic watch_stop(input realtime fall);
    #(half + 0.5);
    if (!out_clk && last_fall == fall && rst_n && !reset_in_phase)
      stops_begun = stops_begun + 1;
  endtask

  // OUT_DATA AND OUT_VALID CHANGE ONLY AT OUT_CLK EDGES
  always @(out_data or out_valid) begin
    realtime now;
    now = $realtime;
    #0.001;
    if (rst_n && last_out_edge != now)
      fail("out_data or out_valid changed between out_clk edges");
    if (!out_valid && out_data != '0)
      fail($sformatf("out_data %08h while out_valid is low", out_data));
  end

  // WORDS AND FRAMES
  always @(posedge sample_clk) begin
    first_beat = out_data;
    first_valid = out_valid;
    reset_in_word = !rst_n;
    if (!out_valid && out_data != '0)
      fail($sformatf("out_data %08h while out_valid is low", out_data));
    if (out_valid && !reset_in_word && low_since >= 0 && low_since < $realtime - 5.0) begin
      starts_after_low = starts_after_low + 1;
      if (starts_after_low > starts_low_most)
        starts_low_most = starts_after_low;
      if (starts_after_low > 2)
        fail($sformatf("word start %0d after out_ready was sampled low", starts_after_low));
    end
  end

  always @(negedge sample_clk) begin
    logic [63:0] word;
    if (!out_valid && out_data != '0)
      fail($sformatf("out_data %08h while out_valid is low", out_data));
    if (!reset_in_word && rst_n) begin
      if (out_valid != first_valid)
        fail("out_valid differs between the two beats of a word");
      if (first_valid && out_valid) begin
        word = {out_data, first_beat};
        words = words + 1;
        if (resend_due) begin
          if (word != resend_word)
            fail($sformatf("first word after a link reset is %016h, not the half-sent header word %016h", word, resend_word));
          resend_due = 1'b0;
          resent = resent + 1;
        end
        if (first_word_held) begin
          frame = {word, first_word};
          first_word_held = 1'b0;
          frames = frames + 1;
        end else begin
          first_word = word;
          first_word_held = 1'b1;
        end
      end
    end
  end

endmodule
