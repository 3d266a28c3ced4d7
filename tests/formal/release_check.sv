module release_check (
  input         clk,
  input         rst,
  input         scan_en,
  input  [1:0]  half_full,
  input  [14:0] half_count0,
  input  [14:0] half_count1,
  input  [38:0] gbr_rdata,
  input         cfg_we,
  input         cfg_re,
  input  [15:0] cfg_addr,
  input  [31:0] cfg_wdata,
  input  [63:0] at0_rdata,
  input  [63:0] at1_rdata,
  input  [38:0] ws_rdata0,
  input  [38:0] ws_rdata1,
  input  [38:0] ws_rdata2,
  input  [12:0] stack_words,
  input  [5:0]  stack_last_bits,
  input         stack_overflow,
  input         coder_uncodable,
  input  [31:0] coder_state,
  input  [31:0] pop_high,
  input  [31:0] pop_low,
  input         m_axis_tready
);

  // DESIGN
  // The packer's group summary, coder state and popped words are left free, since the release
  // does not depend on their values.
  wire        gbr_re;
  wire        gbr_half;
  wire [12:0] gbr_addr;
  wire [1:0]  half_release;
  wire        sample_valid;
  wire        sample_first;
  wire        sample_last;
  wire [3:0]  sample_cluster;
  wire [14:0] sample_value;
  wire        stack_release;
  wire        reader_busy;

  group_reader u_group_reader (
    .clk            (clk),
    .rst            (rst),
    .half_full      (half_full),
    .half_count0    (half_count0),
    .half_count1    (half_count1),
    .gbr_re         (gbr_re),
    .gbr_half       (gbr_half),
    .gbr_addr       (gbr_addr),
    .gbr_rdata      (gbr_rdata),
    .half_release   (half_release),
    .sample_valid   (sample_valid),
    .sample_first   (sample_first),
    .sample_last    (sample_last),
    .sample_cluster (sample_cluster),
    .sample_value   (sample_value),
    .stack_release  (stack_release),
    .reader_busy    (reader_busy)
  );

  wire [31:0] cluster_rdata;
  wire        token_valid;
  wire        token_first;
  wire        token_last;
  wire [3:0]  token_cluster;
  wire [4:0]  token_symbol;
  wire [3:0]  token_nbits;
  wire [13:0] token_bits;

  tokenizer u_tokenizer (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .cfg_we         (cfg_we),
    .cfg_re         (cfg_re),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_rdata      (cluster_rdata),
    .sample_valid   (sample_valid),
    .sample_first   (sample_first),
    .sample_last    (sample_last),
    .sample_cluster (sample_cluster),
    .sample_value   (sample_value),
    .token_valid    (token_valid),
    .token_first    (token_first),
    .token_last     (token_last),
    .token_cluster  (token_cluster),
    .token_symbol   (token_symbol),
    .token_nbits    (token_nbits),
    .token_bits     (token_bits)
  );

  wire [31:0] coder_rdata;
  wire        at0_ce;
  wire        at0_we;
  wire [7:0]  at0_addr;
  wire [63:0] at0_wdata;
  wire        at1_ce;
  wire        at1_we;
  wire [7:0]  at1_addr;
  wire [63:0] at1_wdata;
  wire        push_valid;
  wire        push_first;
  wire        push_error;
  wire        push_renorm;
  wire [15:0] push_word;
  wire [3:0]  push_nbits;
  wire [13:0] push_bits;
  wire        coder_end;
  wire [31:0] coder_state_out;
  wire        coder_uncodable_out;

  rans_coder u_rans_coder (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .cfg_we          (cfg_we),
    .cfg_re          (cfg_re),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_rdata       (coder_rdata),
    .token_valid     (token_valid),
    .token_first     (token_first),
    .token_last      (token_last),
    .token_cluster   (token_cluster),
    .token_symbol    (token_symbol),
    .token_nbits     (token_nbits),
    .token_bits      (token_bits),
    .at0_ce          (at0_ce),
    .at0_we          (at0_we),
    .at0_addr        (at0_addr),
    .at0_wdata       (at0_wdata),
    .at0_rdata       (at0_rdata),
    .at1_ce          (at1_ce),
    .at1_we          (at1_we),
    .at1_addr        (at1_addr),
    .at1_wdata       (at1_wdata),
    .at1_rdata       (at1_rdata),
    .push_valid      (push_valid),
    .push_first      (push_first),
    .push_error      (push_error),
    .push_renorm     (push_renorm),
    .push_word       (push_word),
    .push_nbits      (push_nbits),
    .push_bits       (push_bits),
    .coder_end       (coder_end),
    .coder_state     (coder_state_out),
    .coder_uncodable (coder_uncodable_out)
  );

  wire        stack_ready;
  wire [12:0] stack_words_out;
  wire [5:0]  stack_last_bits_out;
  wire        stack_overflow_out;
  wire        stack_take;
  wire        pop_re;
  wire        pop_two;
  wire [31:0] pop_high_out;
  wire [31:0] pop_low_out;
  wire [2:0]  ws_ce;
  wire [2:0]  ws_we;
  wire [10:0] ws_addr0;
  wire [10:0] ws_addr1;
  wire [10:0] ws_addr2;
  wire [38:0] ws_wdata0;
  wire [38:0] ws_wdata1;
  wire [38:0] ws_wdata2;

  word_stack u_word_stack (
    .clk             (clk),
    .rst             (rst),
    .push_valid      (push_valid),
    .push_first      (push_first),
    .push_error      (push_error),
    .push_renorm     (push_renorm),
    .push_word       (push_word),
    .push_nbits      (push_nbits),
    .push_bits       (push_bits),
    .stack_end       (coder_end),
    .stack_ready     (stack_ready),
    .stack_words     (stack_words_out),
    .stack_last_bits (stack_last_bits_out),
    .stack_overflow  (stack_overflow_out),
    .stack_take      (stack_take),
    .pop_re          (pop_re),
    .pop_two         (pop_two),
    .pop_high        (pop_high_out),
    .pop_low         (pop_low_out),
    .ws_ce           (ws_ce),
    .ws_we           (ws_we),
    .ws_addr0        (ws_addr0),
    .ws_addr1        (ws_addr1),
    .ws_addr2        (ws_addr2),
    .ws_wdata0       (ws_wdata0),
    .ws_wdata1       (ws_wdata1),
    .ws_wdata2       (ws_wdata2),
    .ws_rdata0       (ws_rdata0),
    .ws_rdata1       (ws_rdata1),
    .ws_rdata2       (ws_rdata2)
  );

  wire [63:0] m_axis_tdata;
  wire [7:0]  m_axis_tkeep;
  wire        m_axis_tlast;
  wire        m_axis_tuser;
  wire        m_axis_tvalid;
  wire        back_idle;
  wire        group_done;
  wire        overflow_event;
  wire        uncodable_event;

  packer u_packer (
    .clk             (clk),
    .rst             (rst),
    .stack_ready     (stack_ready),
    .stack_words     (stack_words),
    .stack_last_bits (stack_last_bits),
    .stack_overflow  (stack_overflow),
    .coder_uncodable (coder_uncodable),
    .coder_state     (coder_state),
    .stack_take      (stack_take),
    .stack_release   (stack_release),
    .pop_re          (pop_re),
    .pop_two         (pop_two),
    .pop_high        (pop_high),
    .pop_low         (pop_low),
    .reader_busy     (reader_busy),
    .m_axis_tdata    (m_axis_tdata),
    .m_axis_tkeep    (m_axis_tkeep),
    .m_axis_tlast    (m_axis_tlast),
    .m_axis_tuser    (m_axis_tuser),
    .m_axis_tvalid   (m_axis_tvalid),
    .m_axis_tready   (m_axis_tready),
    .back_idle       (back_idle),
    .group_done      (group_done),
    .overflow_event  (overflow_event),
    .uncodable_event (uncodable_event)
  );

  // ENVIRONMENT
  reg initial_cycle = 1'b1;

  always @(posedge clk)
    initial_cycle <= 1'b0;

  always @(posedge clk) begin
    if (initial_cycle)
      assume (rst);
  end

  // doc/interface.rst, Ports: scan_en is held low in mission mode.
  always @*
    assume (!scan_en);

  wire release_allowed;

  release_rule u_release_rule (
    .clk           (clk),
    .rst           (rst),
    .sample_valid  (sample_valid),
    .sample_last   (sample_last),
    .stack_release (stack_release),
    .allowed       (release_allowed)
  );

  // CADENCE
  // Follows the reader's phase from each group start, and keeps counting after the group's
  // last sample so that the tokens still in flight keep their five-cycle spacing.
  reg [2:0] cadence;

  always @(posedge clk) begin
    if (rst || u_group_reader.start)
      cadence <= 3'd0;
    else
      cadence <= cadence == 3'd4 ? 3'd0 : cadence + 3'd1;
  end

  // PIPELINE
  wire [9:0] chain = {u_rans_coder.stage5_valid, u_rans_coder.stage4_valid, u_rans_coder.stage3_valid,
                      u_rans_coder.stage2_valid, u_rans_coder.stage1_valid, u_rans_coder.load_valid,
                      token_valid, u_tokenizer.b_valid, u_tokenizer.a_valid, sample_valid};
  wire [9:0] flag  = {{5{u_rans_coder.token_last_q}}, token_last, token_last, u_tokenizer.b_last,
                      u_tokenizer.a_last, sample_last};
  wire [9:0] marker = chain & flag;

  wire [2:0] state        = u_packer.state;
  wire       packer_group = state == 3'd2 || state == 3'd3 || state == 3'd4 || state == 3'd5;
  wire       reading      = u_group_reader.reading;
  wire       active       = u_group_reader.active;
  wire [13:0] index       = u_group_reader.index;
  wire [2:0] phase        = u_group_reader.phase;
  wire       pending      = u_release_rule.pending;
  wire [1:0] age          = u_release_rule.age;
  wire       group_after  = coder_end || stack_ready || packer_group;

  // PROPERTIES
  // Checked in every solver step, not on clk edges: with multiclock on, a clocked check leaves
  // the steps between edges unchecked, and induction then starts from states it never tests.
  always @* begin
    if (!initial_cycle) begin
      assert (!stack_release || release_allowed);
`ifndef PROPERTY_ONLY

      // strengthening: reader
      assert (!reading || active);
      assert (!reading || (phase <= 3'd4 && cadence == phase));
      assert (!sample_valid || (reading && phase == 3'd2 && sample_last == (index == 14'd0)));
      assert (!active || reading || pending);
      assert (!(reading && phase == 3'd2) || sample_valid);
      assert (!(reading && index == 14'd0 && phase >= 3'd3) || pending);
      assert (!pending || active);
      assert (!(pending && reading) ||
              (index == 14'd0 && ((phase == 3'd3 && age == 2'd0) || (phase == 3'd4 && age == 2'd1))));
      assert (cadence <= 3'd4);
      assert (state <= 3'd6);

      // strengthening: pipeline spacing and markers
      assert (!chain[0] || cadence == 3'd2);
      assert (!chain[1] || cadence == 3'd3);
      assert (!chain[2] || cadence == 3'd4);
      assert (!chain[3] || cadence == 3'd0);
      assert (!chain[4] || cadence == 3'd1);
      assert (!chain[5] || cadence == 3'd2);
      assert (!chain[6] || cadence == 3'd3);
      assert (!chain[7] || cadence == 3'd4);
      assert (!chain[8] || cadence == 3'd0);
      assert (!chain[9] || cadence == 3'd1);
      assert (!marker[0] || !pending);
      assert (!marker[1] || (pending && age == 2'd0 && chain[0] == 1'b0));
      assert (!marker[2] || (pending && age == 2'd1 && chain[1:0] == 2'd0));
      assert (!marker[3] || (pending && age == 2'd2 && chain[2:0] == 3'd0));
      assert (!marker[4] || (pending && age == 2'd3 && chain[3:0] == 4'd0));
      assert (!marker[5] || (pending && age == 2'd3 && chain[4:0] == 5'd0));
      assert (!marker[6] || (pending && age == 2'd3 && chain[5:0] == 6'd0));
      assert (!marker[7] || (pending && age == 2'd3 && chain[6:0] == 7'd0));
      assert (!marker[8] || (pending && age == 2'd3 && chain[7:0] == 8'd0));
      assert (!marker[9] || (pending && age == 2'd3 && chain[8:0] == 9'd0));
      assert (!(marker[9:1] != 9'd0 && reading) || index == 14'd0);
      assert (!(pending && age == 2'd0) || marker[1]);
      assert (!(pending && age == 2'd1) || marker[2]);
      assert (!(pending && age == 2'd2) || marker[3]);
      assert (!pending || reading || marker[9:1] != 9'd0 || group_after || stack_release);
      assert (!(active && !pending) || group_after == 1'b0);
      assert (!(marker[9:1] != 9'd0) || !group_after);
      assert (!group_after || (pending && age == 2'd3 && chain == 10'd0));
      assert ((coder_end + stack_ready + packer_group) <= 2'd1);
      assert (!stack_release || !group_after);
      assert (!stack_release || ((state == 3'd1 || state == 3'd6) && chain == 10'd0 && pending && age == 2'd3));
      assert (!(!active) || (chain == 10'd0 && !group_after));
`endif
    end
  end

  // REACH
  always @(posedge clk) begin
    if (!initial_cycle)
      cover (stack_release);
  end

endmodule
