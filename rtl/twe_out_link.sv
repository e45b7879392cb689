// Output link: sends list words as two DDR beats and forwards out_clk.
module twe_out_link (
  input  logic        clk_link,
  input  logic        rst_n,
  output logic        out_clk,
  output logic [31:0] out_data,
  output logic        out_valid,
  input  logic        out_ready,
  input  logic        read_valid,
  input  logic [63:0] read_data,
  input  logic        read_last,
  output logic        read_take,
  output logic        read_release,
  output logic        read_restart,
  input  logic        link_reset_req,
  output logic        link_reset_done
);

  // SEQUENCER STATE
  logic        ready_sample;                       // out_ready at the last edge
  logic        staged;
  logic [63:0] staged_word;
  logic        staged_last;
  logic        sending_last;                       // word on the pins is word 1 of its frame
  logic        stopping;                           // empty word period before the hold
  logic        holding;
  logic [1:0]  hold_count;
  logic        reset_seen;                         // wait for the request to fall again

  logic rise;
  logic start_word;
  logic reset_pending;
  logic word_leaving;

  assign rise = !out_clk && !holding;
  assign reset_pending = link_reset_req && !reset_seen && !stopping && !holding;
  assign start_word = rise && !reset_pending && staged && ready_sample;
  assign word_leaving = out_clk && out_valid;

  // The word buffer refills while the second beat of its word is on the pins.
  // Nothing is taken around the restart, when read_data may still hold a word
  // from before the rewind.
  assign read_take = read_valid && (!staged || word_leaving) && !stopping && !read_restart;

  // PINS
  // out_clk, out_valid and out_data leave straight from these registers and
  // change only at the edges where out_clk toggles.
  always_ff @(posedge clk_link or negedge rst_n) begin
    if (!rst_n) begin
      out_clk <= 1'b0;
      out_valid <= 1'b0;
      out_data <= '0;
      sending_last <= 1'b0;
    end else if (rise) begin
      out_clk <= 1'b1;
      out_valid <= start_word;
      out_data <= start_word ? staged_word[31:0] : '0;
      sending_last <= staged_last;
    end else if (out_clk) begin
      out_clk <= 1'b0;
      if (out_valid) begin
        out_data <= staged_word[63:32];
      end
    end
  end

  // WORD BUFFER
  // staged_word loads straight from the macro outputs, which settle about
  // 6.6 ns after the link edge at the slow corner, so it must be placed at
  // the list buffer pins.
  always_ff @(posedge clk_link or negedge rst_n) begin
    if (!rst_n) begin
      ready_sample <= 1'b0;
      staged <= 1'b0;
      staged_word <= '0;
      staged_last <= 1'b0;
      read_release <= 1'b0;
    end else begin
      ready_sample <= out_ready;
      read_release <= word_leaving && sending_last;
      if (read_take) begin
        staged <= 1'b1;
        staged_word <= read_data;
        staged_last <= read_last;
      end else if (word_leaving || (stopping && out_clk)) begin
        staged <= 1'b0;
      end
    end
  end

  // LINK RESET
  // The word period at the boundary stays empty, so out_valid falls with a
  // rising edge of out_clk. out_clk then stays low for 4 link cycles while the
  // read side rewinds to word 0 of the oldest frame not wholly sent.
  always_ff @(posedge clk_link or negedge rst_n) begin
    if (!rst_n) begin
      stopping <= 1'b0;
      holding <= 1'b0;
      hold_count <= '0;
      reset_seen <= 1'b0;
      read_restart <= 1'b0;
      link_reset_done <= 1'b0;
    end else begin
      read_restart <= 1'b0;
      link_reset_done <= 1'b0;
      if (rise && reset_pending) begin
        stopping <= 1'b1;
      end
      if (stopping && out_clk) begin
        stopping <= 1'b0;
        holding <= 1'b1;
        hold_count <= 2'd2;
        read_restart <= 1'b1;
      end
      if (holding) begin
        hold_count <= hold_count - 2'd1;
        if (hold_count == 2'd0) begin
          holding <= 1'b0;
          link_reset_done <= 1'b1;
          reset_seen <= 1'b1;
        end
      end
      if (reset_seen && !link_reset_req) begin
        reset_seen <= 1'b0;
      end
    end
  end

endmodule
