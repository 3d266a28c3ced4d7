// Pukaki-ANS lossless JPEG XL modular-mode entropy encoder.
module pukaki_ans #(
  parameter TREE_NODES = 31
) (
  input         clk,
  input         rst_n,
  input         pclk,
  input         presetn,

  input  [11:0] s_axis_tdata,
  input         s_axis_tvalid,
  input         s_axis_tuser,
  input         s_axis_tlast,
  output        s_axis_tready,

  output [63:0] m_axis_tdata,
  output [7:0]  m_axis_tkeep,
  output        m_axis_tlast,
  output        m_axis_tuser,
  output        m_axis_tvalid,
  input         m_axis_tready,

  input  [15:0] paddr,
  input         psel,
  input         penable,
  input         pwrite,
  input  [31:0] pwdata,
  output [31:0] prdata,
  output        pready,
  output        pslverr,
  output        irq,

  input         test_mode,
  input         scan_en,
  input  [15:0] scan_in,
  output [15:0] scan_out,

  input         tck,
  input         trst_n,
  input         tms,
  input         tdi,
  output        tdo
);

  // chains are stitched by the flow
  assign scan_out = 16'd0;

  // RESETS
  wire rst;
  wire prst;
  wire reset_extend;

  reset_sync u_reset_sync (
    .clk       (clk),
    .reset_n   (rst_n),
    .test_mode (test_mode),
    .extend    (reset_extend),
    .rst       (rst)
  );

  reset_sync u_preset_sync (
    .clk       (pclk),
    .reset_n   (presetn),
    .test_mode (test_mode),
    .extend    (1'b0),
    .rst       (prst)
  );

  // APB AND CONFIGURATION
  wire        req;
  wire [15:0] req_addr;
  wire        req_write;
  wire [31:0] req_wdata;
  wire        ack;
  wire [31:0] ack_rdata;
  wire        ack_error;
  wire        clk_reset;
  wire        irq_level;
  wire        reset_ack;

  wire        cfg_we;
  wire        cfg_re;
  wire [15:0] cfg_addr;
  wire [31:0] cfg_wdata;
  wire [31:0] tree_rdata;
  wire [31:0] context_rdata;
  wire [31:0] cluster_rdata;
  wire [31:0] coder_rdata;
  wire [31:0] cfg_rdata = tree_rdata | context_rdata | cluster_rdata | coder_rdata;

  wire        enable;
  wire [15:0] frame_width;
  wire [15:0] frame_height;
  wire [15:0] group_first;
  wire [7:0]  group_step;
  wire [14:0] stream_first;

  wire        in_group;
  wire        fwd_idle;
  wire        align_event;
  wire        buffer_empty;
  wire        back_idle;
  wire        group_done;
  wire        overflow_event;
  wire        uncodable_event;

  apb_regs u_apb_regs (
    .pclk      (pclk),
    .prst      (prst),
    .paddr     (paddr),
    .psel      (psel),
    .penable   (penable),
    .pwrite    (pwrite),
    .pwdata    (pwdata),
    .prdata    (prdata),
    .pready    (pready),
    .pslverr   (pslverr),
    .irq       (irq),
    .req       (req),
    .req_addr  (req_addr),
    .req_write (req_write),
    .req_wdata (req_wdata),
    .ack       (ack),
    .ack_rdata (ack_rdata),
    .ack_error (ack_error),
    .clk_reset (clk_reset),
    .irq_level (irq_level),
    .reset_ack (reset_ack)
  );

  config_bridge #(
    .TREE_NODES (TREE_NODES)
  ) u_config_bridge (
    .clk             (clk),
    .rst             (rst),
    .req             (req),
    .req_addr        (req_addr),
    .req_write       (req_write),
    .req_wdata       (req_wdata),
    .ack             (ack),
    .ack_rdata       (ack_rdata),
    .ack_error       (ack_error),
    .clk_reset       (clk_reset),
    .irq_level       (irq_level),
    .reset_ack       (reset_ack),
    .reset_extend    (reset_extend),
    .cfg_we          (cfg_we),
    .cfg_re          (cfg_re),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_rdata       (cfg_rdata),
    .enable          (enable),
    .frame_width     (frame_width),
    .frame_height    (frame_height),
    .group_first     (group_first),
    .group_step      (group_step),
    .stream_first    (stream_first),
    .in_group        (in_group),
    .fwd_idle        (fwd_idle),
    .align_event     (align_event),
    .buffer_empty    (buffer_empty),
    .back_idle       (back_idle),
    .group_done      (group_done),
    .overflow_event  (overflow_event),
    .uncodable_event (uncodable_event)
  );

  // TEST ACCESS AND BIST
  wire        bist_start;
  wire        bist_done;
  wire        bist_running;
  wire [13:0] bist_pass;
  wire        collar_select;
  wire [2:0]  bist_clear;      // 0 northwest arm (GB0-GB3, LB), 1 southeast arm (GB4-GB7, WS0-WS2), 2 AT0 and AT1
  wire [2:0]  bist_valid;
  wire [2:0]  bist_write;
  wire [2:0]  bist_data;
  wire [32:0] bist_addr;
  wire [13:0] bist_fail;       // GB0-GB7, WS0-WS2, AT0, AT1, LB

  tap u_tap (
    .tck          (tck),
    .trst_n       (trst_n),
    .test_mode    (test_mode),
    .tms          (tms),
    .tdi          (tdi),
    .tdo          (tdo),
    .bist_start   (bist_start),
    .bist_done    (bist_done),
    .bist_running (bist_running),
    .bist_pass    (bist_pass)
  );

  mbist u_mbist (
    .clk           (clk),
    .rst           (rst),
    .test_mode     (test_mode),
    .start         (bist_start),
    .collar_select (collar_select),
    .bist_clear    (bist_clear),
    .bist_valid    (bist_valid),
    .bist_write    (bist_write),
    .bist_data     (bist_data),
    .bist_addr     (bist_addr),
    .fail          (bist_fail),
    .done          (bist_done),
    .running       (bist_running),
    .pass          (bist_pass)
  );

  // FORWARD HALF
  wire [1:0]  half_release;
  wire        group_written;

  wire        smp_valid;
  wire [11:0] smp_data;
  wire [6:0]  smp_x;
  wire [6:0]  smp_y;
  wire [7:0]  smp_width;
  wire [6:0]  smp_ahead;
  wire [15:0] smp_stream;
  wire        smp_first;
  wire        smp_last;

  ingest u_ingest (
    .clk           (clk),
    .rst           (rst),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tready (s_axis_tready),
    .enable        (enable),
    .frame_width   (frame_width),
    .frame_height  (frame_height),
    .group_first   (group_first),
    .group_step    (group_step),
    .stream_first  (stream_first),
    .half_release  (half_release),
    .group_written (group_written),
    .in_group      (in_group),
    .fwd_idle      (fwd_idle),
    .align_event   (align_event),
    .smp_valid     (smp_valid),
    .smp_data      (smp_data),
    .smp_x         (smp_x),
    .smp_y         (smp_y),
    .smp_width     (smp_width),
    .smp_ahead     (smp_ahead),
    .smp_stream    (smp_stream),
    .smp_first     (smp_first),
    .smp_last      (smp_last)
  );

  wire        lb_re;
  wire [6:0]  lb_raddr;
  wire [63:0] lb_rdata;
  wire        lb_we;
  wire [6:0]  lb_waddr;
  wire [63:0] lb_wdata;

  wire        nb_valid;
  wire [11:0] nb_sample;
  wire [6:0]  nb_x;
  wire [6:0]  nb_y;
  wire [7:0]  nb_width;
  wire [15:0] nb_stream;
  wire        nb_first;
  wire        nb_last;
  wire [11:0] nb_w;
  wire [11:0] nb_ww;
  wire [11:0] nb_n;
  wire [11:0] nb_nw;
  wire [11:0] nb_ne;
  wire [11:0] nb_nee;
  wire [11:0] nb_nn;

  line_buffer u_line_buffer (
    .clk        (clk),
    .rst        (rst),
    .smp_valid  (smp_valid),
    .smp_data   (smp_data),
    .smp_x      (smp_x),
    .smp_y      (smp_y),
    .smp_width  (smp_width),
    .smp_ahead  (smp_ahead),
    .smp_stream (smp_stream),
    .smp_first  (smp_first),
    .smp_last   (smp_last),
    .lb_re      (lb_re),
    .lb_raddr   (lb_raddr),
    .lb_rdata   (lb_rdata),
    .lb_we      (lb_we),
    .lb_waddr   (lb_waddr),
    .lb_wdata   (lb_wdata),
    .nb_valid   (nb_valid),
    .nb_sample  (nb_sample),
    .nb_x       (nb_x),
    .nb_y       (nb_y),
    .nb_width   (nb_width),
    .nb_stream  (nb_stream),
    .nb_first   (nb_first),
    .nb_last    (nb_last),
    .nb_w       (nb_w),
    .nb_ww      (nb_ww),
    .nb_n       (nb_n),
    .nb_nw      (nb_nw),
    .nb_ne      (nb_ne),
    .nb_nee     (nb_nee),
    .nb_nn      (nb_nn)
  );

  wire         prop_valid;
  wire [148:0] properties;
  wire         pr_valid;
  wire [11:0]  pr_sample;
  wire         pr_first;
  wire         pr_last;
  wire [195:0] pr_all;

  predictor #(
    .TREE_NODES (TREE_NODES)
  ) u_predictor (
    .clk        (clk),
    .rst        (rst),
    .nb_valid   (nb_valid),
    .nb_sample  (nb_sample),
    .nb_x       (nb_x),
    .nb_y       (nb_y),
    .nb_width   (nb_width),
    .nb_stream  (nb_stream),
    .nb_first   (nb_first),
    .nb_last    (nb_last),
    .nb_w       (nb_w),
    .nb_ww      (nb_ww),
    .nb_n       (nb_n),
    .nb_nw      (nb_nw),
    .nb_ne      (nb_ne),
    .nb_nee     (nb_nee),
    .nb_nn      (nb_nn),
    .prop_valid (prop_valid),
    .properties (properties),
    .pr_valid   (pr_valid),
    .pr_sample  (pr_sample),
    .pr_first   (pr_first),
    .pr_last    (pr_last),
    .pr_all     (pr_all)
  );

  wire        leaf_valid;
  wire [3:0]  leaf_predictor;
  wire [4:0]  leaf_context;
  wire [15:0] leaf_offset;

  ma_tree #(
    .TREE_NODES (TREE_NODES)
  ) u_ma_tree (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .cfg_we         (cfg_we),
    .cfg_re         (cfg_re),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_rdata      (tree_rdata),
    .prop_valid     (prop_valid),
    .properties     (properties),
    .leaf_valid     (leaf_valid),
    .leaf_predictor (leaf_predictor),
    .leaf_context   (leaf_context),
    .leaf_offset    (leaf_offset)
  );

  wire        res_valid;
  wire [14:0] res_packed;
  wire [3:0]  res_cluster;
  wire        res_first;
  wire        res_last;

  residual u_residual (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .cfg_we         (cfg_we),
    .cfg_re         (cfg_re),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_rdata      (context_rdata),
    .leaf_valid     (leaf_valid),
    .leaf_predictor (leaf_predictor),
    .leaf_context   (leaf_context),
    .leaf_offset    (leaf_offset),
    .pr_valid       (pr_valid),
    .pr_sample      (pr_sample),
    .pr_first       (pr_first),
    .pr_last        (pr_last),
    .pr_all         (pr_all),
    .res_valid      (res_valid),
    .res_packed     (res_packed),
    .res_cluster    (res_cluster),
    .res_first      (res_first),
    .res_last       (res_last)
  );

  // GROUP BUFFER
  wire        gbw_we;
  wire        gbw_half;
  wire [12:0] gbw_addr;
  wire [38:0] gbw_wdata;
  wire [1:0]  half_full;
  wire [14:0] half_count0;
  wire [14:0] half_count1;

  group_writer u_group_writer (
    .clk           (clk),
    .rst           (rst),
    .res_valid     (res_valid),
    .res_packed    (res_packed),
    .res_cluster   (res_cluster),
    .res_first     (res_first),
    .res_last      (res_last),
    .gbw_we        (gbw_we),
    .gbw_half      (gbw_half),
    .gbw_addr      (gbw_addr),
    .gbw_wdata     (gbw_wdata),
    .half_full     (half_full),
    .half_count0   (half_count0),
    .half_count1   (half_count1),
    .buffer_empty  (buffer_empty),
    .half_release  (half_release),
    .group_written (group_written)
  );

  wire        gbr_re;
  wire        gbr_half;
  wire [12:0] gbr_addr;
  wire [38:0] gbr_rdata;
  wire        stack_release;
  wire        reader_busy;

  wire        sample_valid;
  wire        sample_first;
  wire        sample_last;
  wire [3:0]  sample_cluster;
  wire [14:0] sample_value;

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

  // Each half's four macros go to the writer while the half is not full and to the reader while
  // it is full.
  wire [7:0]  gb_ce;
  wire [7:0]  gb_we;
  wire [87:0] gb_addr;
  wire [38:0] gb_rdata [0:7];

  genvar macro;
  generate
    for (macro = 0; macro < 8; macro = macro + 1) begin : gb_port
      localparam       HALF    = macro / 4;
      localparam [1:0] QUARTER = macro[1:0];
      wire full      = half_full[HALF];
      wire write_hit = gbw_we && (gbw_half == HALF[0]) && (gbw_addr[12:11] == QUARTER);
      wire read_hit  = gbr_re && (gbr_half == HALF[0]) && (gbr_addr[12:11] == QUARTER);
      assign gb_ce[macro] = full ? read_hit : write_hit;
      assign gb_we[macro] = ~full;
      assign gb_addr[11 * macro +: 11] = full ? gbr_addr[10:0] : gbw_addr[10:0];
    end
  endgenerate

  reg [2:0] read_macro;   // macro read in the previous cycle

  always @(posedge clk) begin
    if (gbr_re)
      read_macro <= {gbr_half, gbr_addr[12:11]};
  end

  assign gbr_rdata = gb_rdata[read_macro];

  sram_2048x39 u_gb0 (
    .clk         (clk),
    .ce          (gb_ce[0]),
    .we          (gb_we[0]),
    .addr        (gb_addr[10:0]),
    .wdata       (gbw_wdata),
    .rdata       (gb_rdata[0]),
    .bist_select (collar_select),
    .bist_clear  (bist_clear[0]),
    .bist_valid  (bist_valid[0]),
    .bist_write  (bist_write[0]),
    .bist_data   (bist_data[0]),
    .bist_addr   (bist_addr[10:0]),
    .bist_fail   (bist_fail[0])
  );

  sram_2048x39 u_gb1 (
    .clk         (clk),
    .ce          (gb_ce[1]),
    .we          (gb_we[1]),
    .addr        (gb_addr[21:11]),
    .wdata       (gbw_wdata),
    .rdata       (gb_rdata[1]),
    .bist_select (collar_select),
    .bist_clear  (bist_clear[0]),
    .bist_valid  (bist_valid[0]),
    .bist_write  (bist_write[0]),
    .bist_data   (bist_data[0]),
    .bist_addr   (bist_addr[10:0]),
    .bist_fail   (bist_fail[1])
  );

  sram_2048x39 u_gb2 (
    .clk         (clk),
    .ce          (gb_ce[2]),
    .we          (gb_we[2]),
    .addr        (gb_addr[32:22]),
    .wdata       (gbw_wdata),
    .rdata       (gb_rdata[2]),
    .bist_select (collar_select),
    .bist_clear  (bist_clear[0]),
    .bist_valid  (bist_valid[0]),
    .bist_write  (bist_write[0]),
    .bist_data   (bist_data[0]),
    .bist_addr   (bist_addr[10:0]),
    .bist_fail   (bist_fail[2])
  );

  sram_2048x39 u_gb3 (
    .clk         (clk),
    .ce          (gb_ce[3]),
    .we          (gb_we[3]),
    .addr        (gb_addr[43:33]),
    .wdata       (gbw_wdata),
    .rdata       (gb_rdata[3]),
    .bist_select (collar_select),
    .bist_clear  (bist_clear[0]),
    .bist_valid  (bist_valid[0]),
    .bist_write  (bist_write[0]),
    .bist_data   (bist_data[0]),
    .bist_addr   (bist_addr[10:0]),
    .bist_fail   (bist_fail[3])
  );

  sram_2048x39 u_gb4 (
    .clk         (clk),
    .ce          (gb_ce[4]),
    .we          (gb_we[4]),
    .addr        (gb_addr[54:44]),
    .wdata       (gbw_wdata),
    .rdata       (gb_rdata[4]),
    .bist_select (collar_select),
    .bist_clear  (bist_clear[1]),
    .bist_valid  (bist_valid[1]),
    .bist_write  (bist_write[1]),
    .bist_data   (bist_data[1]),
    .bist_addr   (bist_addr[21:11]),
    .bist_fail   (bist_fail[4])
  );

  sram_2048x39 u_gb5 (
    .clk         (clk),
    .ce          (gb_ce[5]),
    .we          (gb_we[5]),
    .addr        (gb_addr[65:55]),
    .wdata       (gbw_wdata),
    .rdata       (gb_rdata[5]),
    .bist_select (collar_select),
    .bist_clear  (bist_clear[1]),
    .bist_valid  (bist_valid[1]),
    .bist_write  (bist_write[1]),
    .bist_data   (bist_data[1]),
    .bist_addr   (bist_addr[21:11]),
    .bist_fail   (bist_fail[5])
  );

  sram_2048x39 u_gb6 (
    .clk         (clk),
    .ce          (gb_ce[6]),
    .we          (gb_we[6]),
    .addr        (gb_addr[76:66]),
    .wdata       (gbw_wdata),
    .rdata       (gb_rdata[6]),
    .bist_select (collar_select),
    .bist_clear  (bist_clear[1]),
    .bist_valid  (bist_valid[1]),
    .bist_write  (bist_write[1]),
    .bist_data   (bist_data[1]),
    .bist_addr   (bist_addr[21:11]),
    .bist_fail   (bist_fail[6])
  );

  sram_2048x39 u_gb7 (
    .clk         (clk),
    .ce          (gb_ce[7]),
    .we          (gb_we[7]),
    .addr        (gb_addr[87:77]),
    .wdata       (gbw_wdata),
    .rdata       (gb_rdata[7]),
    .bist_select (collar_select),
    .bist_clear  (bist_clear[1]),
    .bist_valid  (bist_valid[1]),
    .bist_write  (bist_write[1]),
    .bist_data   (bist_data[1]),
    .bist_addr   (bist_addr[21:11]),
    .bist_fail   (bist_fail[7])
  );

  // BACK HALF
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

  wire        at0_ce;
  wire        at0_we;
  wire [7:0]  at0_addr;
  wire [63:0] at0_wdata;
  wire [63:0] at0_rdata;
  wire        at1_ce;
  wire        at1_we;
  wire [7:0]  at1_addr;
  wire [63:0] at1_wdata;
  wire [63:0] at1_rdata;

  wire        push_valid;
  wire        push_first;
  wire        push_error;
  wire        push_renorm;
  wire [15:0] push_word;
  wire [3:0]  push_nbits;
  wire [13:0] push_bits;
  wire        coder_end;
  wire [31:0] coder_state;
  wire        coder_uncodable;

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
    .coder_state     (coder_state),
    .coder_uncodable (coder_uncodable)
  );

  sram_256x64 u_at0 (
    .clk         (clk),
    .ce          (at0_ce),
    .we          (at0_we),
    .addr        (at0_addr),
    .wdata       (at0_wdata),
    .rdata       (at0_rdata),
    .bist_select (collar_select),
    .bist_clear  (bist_clear[2]),
    .bist_valid  (bist_valid[2]),
    .bist_write  (bist_write[2]),
    .bist_data   (bist_data[2]),
    .bist_addr   (bist_addr[32:22]),
    .bist_fail   (bist_fail[11])
  );

  sram_256x64 u_at1 (
    .clk         (clk),
    .ce          (at1_ce),
    .we          (at1_we),
    .addr        (at1_addr),
    .wdata       (at1_wdata),
    .rdata       (at1_rdata),
    .bist_select (collar_select),
    .bist_clear  (bist_clear[2]),
    .bist_valid  (bist_valid[2]),
    .bist_write  (bist_write[2]),
    .bist_data   (bist_data[2]),
    .bist_addr   (bist_addr[32:22]),
    .bist_fail   (bist_fail[12])
  );

  wire        stack_ready;
  wire [12:0] stack_words;
  wire [5:0]  stack_last_bits;
  wire        stack_overflow;
  wire        stack_take;
  wire        pop_re;
  wire        pop_two;
  wire [31:0] pop_high;
  wire [31:0] pop_low;

  wire [2:0]  ws_ce;
  wire [2:0]  ws_we;
  wire [10:0] ws_addr0;
  wire [10:0] ws_addr1;
  wire [10:0] ws_addr2;
  wire [38:0] ws_wdata0;
  wire [38:0] ws_wdata1;
  wire [38:0] ws_wdata2;
  wire [38:0] ws_rdata0;
  wire [38:0] ws_rdata1;
  wire [38:0] ws_rdata2;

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
    .stack_words     (stack_words),
    .stack_last_bits (stack_last_bits),
    .stack_overflow  (stack_overflow),
    .stack_take      (stack_take),
    .pop_re          (pop_re),
    .pop_two         (pop_two),
    .pop_high        (pop_high),
    .pop_low         (pop_low),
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

  sram_2048x39 u_ws0 (
    .clk         (clk),
    .ce          (ws_ce[0]),
    .we          (ws_we[0]),
    .addr        (ws_addr0),
    .wdata       (ws_wdata0),
    .rdata       (ws_rdata0),
    .bist_select (collar_select),
    .bist_clear  (bist_clear[1]),
    .bist_valid  (bist_valid[1]),
    .bist_write  (bist_write[1]),
    .bist_data   (bist_data[1]),
    .bist_addr   (bist_addr[21:11]),
    .bist_fail   (bist_fail[8])
  );

  sram_2048x39 u_ws1 (
    .clk         (clk),
    .ce          (ws_ce[1]),
    .we          (ws_we[1]),
    .addr        (ws_addr1),
    .wdata       (ws_wdata1),
    .rdata       (ws_rdata1),
    .bist_select (collar_select),
    .bist_clear  (bist_clear[1]),
    .bist_valid  (bist_valid[1]),
    .bist_write  (bist_write[1]),
    .bist_data   (bist_data[1]),
    .bist_addr   (bist_addr[21:11]),
    .bist_fail   (bist_fail[9])
  );

  sram_2048x39 u_ws2 (
    .clk         (clk),
    .ce          (ws_ce[2]),
    .we          (ws_we[2]),
    .addr        (ws_addr2),
    .wdata       (ws_wdata2),
    .rdata       (ws_rdata2),
    .bist_select (collar_select),
    .bist_clear  (bist_clear[1]),
    .bist_valid  (bist_valid[1]),
    .bist_write  (bist_write[1]),
    .bist_data   (bist_data[1]),
    .bist_addr   (bist_addr[21:11]),
    .bist_fail   (bist_fail[10])
  );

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

  // LINE BUFFER MACRO
  regfile_128x64 u_lb (
    .clk         (clk),
    .re          (lb_re),
    .raddr       (lb_raddr),
    .rdata       (lb_rdata),
    .we          (lb_we),
    .waddr       (lb_waddr),
    .wdata       (lb_wdata),
    .bist_select (collar_select),
    .bist_clear  (bist_clear[0]),
    .bist_valid  (bist_valid[0]),
    .bist_write  (bist_write[0]),
    .bist_data   (bist_data[0]),
    .bist_addr   (bist_addr[10:0]),
    .bist_fail   (bist_fail[13])
  );

endmodule
