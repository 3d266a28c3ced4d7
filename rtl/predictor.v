// Edge rules, tree properties and all predictions of each sample.
module predictor #(
  parameter TREE_NODES = 63
) (
  input              clk,
  input              rst,

  input              nb_valid,
  input      [11:0]  nb_sample,
  input      [6:0]   nb_x,
  input      [6:0]   nb_y,
  input      [7:0]   nb_width,
  input      [15:0]  nb_stream,
  input              nb_first,
  input              nb_last,
  input      [11:0]  nb_w,
  input      [11:0]  nb_ww,
  input      [11:0]  nb_n,
  input      [11:0]  nb_nw,
  input      [11:0]  nb_ne,
  input      [11:0]  nb_nee,
  input      [11:0]  nb_nn,

  output reg         prop_valid,
  output     [148:0] properties,   // compact, see ma_tree

  output             pr_valid,
  output     [11:0]  pr_sample,
  output             pr_first,
  output             pr_last,
  output     [195:0] pr_all        // prediction p in [14p+13:14p], signed
);

  localparam LEVELS = (TREE_NODES > 31) ? 6 : 5;
  localparam DELAY  = LEVELS - 2;

  // EDGE RULES
  wire x_any  = |nb_x;
  wire y_any  = |nb_y;
  wire x_two  = |nb_x[6:1];
  wire y_two  = |nb_y[6:1];
  wire x_ne   = ({1'b0, nb_x} + 8'd1) < nb_width;
  wire x_nee  = ({1'b0, nb_x} + 8'd2) < nb_width;

  wire [11:0] edge_w   = x_any ? nb_w : (y_any ? nb_n : 12'd0);
  wire [11:0] edge_n   = y_any ? nb_n : edge_w;
  wire [11:0] edge_nw  = (x_any & y_any) ? nb_nw : edge_w;
  wire [11:0] edge_ne  = (x_ne & y_any) ? nb_ne : edge_n;
  wire [11:0] edge_ww  = x_two ? nb_ww : edge_w;
  wire [11:0] edge_nn  = y_two ? nb_nn : edge_n;
  wire [11:0] edge_nee = (x_nee & y_any) ? nb_nee : edge_ne;

  reg         e_valid;
  reg [11:0]  e_sample;
  reg [6:0]   e_x;
  reg [6:0]   e_y;
  reg [15:0]  e_stream;
  reg         e_first;
  reg         e_last;
  reg [11:0]  e_w;
  reg [11:0]  e_n;
  reg [11:0]  e_nw;
  reg [11:0]  e_ne;
  reg [11:0]  e_ww;
  reg [11:0]  e_nn;
  reg [11:0]  e_nee;

  always @(posedge clk) begin
    if (rst)
      e_valid <= 1'b0;
    else
      e_valid <= nb_valid;
    e_sample <= nb_sample;
    e_x      <= nb_x;
    e_y      <= nb_y;
    e_stream <= nb_stream;
    e_first  <= nb_first;
    e_last   <= nb_last;
    e_w      <= edge_w;
    e_n      <= edge_n;
    e_nw     <= edge_nw;
    e_ne     <= edge_ne;
    e_ww     <= edge_ww;
    e_nn     <= edge_nn;
    e_nee    <= edge_nee;
  end

  // PROPERTIES
  // Property 8 uses property 9 of the previous sample of the row, as the decoder does.
  wire signed [14:0] w_s  = {3'd0, e_w};
  wire signed [14:0] n_s  = {3'd0, e_n};
  wire signed [14:0] nw_s = {3'd0, e_nw};
  wire signed [14:0] ne_s = {3'd0, e_ne};
  wire signed [14:0] ww_s = {3'd0, e_ww};
  wire signed [14:0] nn_s = {3'd0, e_nn};

  reg  signed [14:0] last_gradient;

  wire signed [14:0] gradient   = w_s + n_s - nw_s;
  wire signed [14:0] local_grad = w_s - ((e_x == 7'd0) ? 15'sd0 : last_gradient);
  wire signed [14:0] diff_w_nw  = w_s - nw_s;
  wire signed [14:0] diff_nw_n  = nw_s - n_s;
  wire signed [14:0] diff_n_ne  = n_s - ne_s;
  wire signed [14:0] diff_n_nn  = n_s - nn_s;
  wire signed [14:0] diff_w_ww  = w_s - ww_s;

  reg  [15:0] prop_stream;
  reg  [6:0]  prop_y;
  reg  [6:0]  prop_x;
  reg  [11:0] prop_n;
  reg  [11:0] prop_w;
  reg  [14:0] prop_local;
  reg  [14:0] prop_gradient;
  reg  [12:0] prop_w_nw;
  reg  [12:0] prop_nw_n;
  reg  [12:0] prop_n_ne;
  reg  [12:0] prop_n_nn;
  reg  [12:0] prop_w_ww;

  always @(posedge clk) begin
    if (rst)
      prop_valid <= 1'b0;
    else
      prop_valid <= e_valid;
    if (e_valid)
      last_gradient <= gradient;
    prop_stream   <= e_stream;
    prop_y        <= e_y;
    prop_x        <= e_x;
    prop_n        <= e_n;
    prop_w        <= e_w;
    prop_local    <= local_grad;
    prop_gradient <= gradient;
    prop_w_nw     <= diff_w_nw[12:0];
    prop_nw_n     <= diff_nw_n[12:0];
    prop_n_ne     <= diff_n_ne[12:0];
    prop_n_nn     <= diff_n_nn[12:0];
    prop_w_ww     <= diff_w_ww[12:0];
  end

  assign properties = {prop_w_ww, prop_n_nn, prop_n_ne, prop_nw_n, prop_w_nw, prop_gradient, prop_local,
                       prop_w, prop_n, prop_x, prop_y, prop_stream};

  // DELAY TO THE TREE OUTPUT
  // Neighbors are delayed rather than predictions, because they are fewer bits.
  localparam BUNDLE = 12 + 2 + 7 * 12;

  reg  [DELAY:1]    delay_valid;
  reg  [DELAY*BUNDLE-1:0] delay_data;  // stage 1 in the low bits

  always @(posedge clk) begin
    if (rst)
      delay_valid <= {DELAY{1'b0}};
    else
      delay_valid <= {delay_valid[DELAY-1:1], e_valid};
    delay_data <= {delay_data[(DELAY-1)*BUNDLE-1:0], e_sample, e_first, e_last, e_w, e_n, e_nw, e_ne, e_ww, e_nn, e_nee};
  end

  wire        d_valid;
  wire [11:0] d_sample;
  wire        d_first;
  wire        d_last;
  wire [11:0] d_w;
  wire [11:0] d_n;
  wire [11:0] d_nw;
  wire [11:0] d_ne;
  wire [11:0] d_ww;
  wire [11:0] d_nn;
  wire [11:0] d_nee;

  assign d_valid = delay_valid[DELAY];
  assign {d_sample, d_first, d_last, d_w, d_n, d_nw, d_ne, d_ww, d_nn, d_nee} = delay_data[DELAY*BUNDLE-1:(DELAY-1)*BUNDLE];

  // PREDICTION STAGE 1
  reg         q1_valid;
  reg [11:0]  q1_sample;
  reg         q1_first;
  reg         q1_last;
  reg [11:0]  q1_w;
  reg [11:0]  q1_n;
  reg [11:0]  q1_nw;
  reg [11:0]  q1_ne;
  reg [11:0]  q1_ww;
  reg [12:0]  q1_sum_wn;
  reg [12:0]  q1_sum_wnw;
  reg [12:0]  q1_sum_nnw;
  reg [12:0]  q1_sum_nne;
  reg signed [14:0] q1_gradient;
  reg [11:0]  q1_low;
  reg [11:0]  q1_high;
  reg signed [12:0] q1_diff_n;
  reg signed [12:0] q1_diff_w;
  reg [16:0]  q1_part_a;       // 6N + 7W
  reg signed [16:0] q1_part_b; // WW + NEE + 3NE - 2NN + 8

  always @(posedge clk) begin
    if (rst)
      q1_valid <= 1'b0;
    else
      q1_valid <= d_valid;
    q1_sample   <= d_sample;
    q1_first    <= d_first;
    q1_last     <= d_last;
    q1_w        <= d_w;
    q1_n        <= d_n;
    q1_nw       <= d_nw;
    q1_ne       <= d_ne;
    q1_ww       <= d_ww;
    q1_sum_wn   <= {1'b0, d_w} + {1'b0, d_n};
    q1_sum_wnw  <= {1'b0, d_w} + {1'b0, d_nw};
    q1_sum_nnw  <= {1'b0, d_n} + {1'b0, d_nw};
    q1_sum_nne  <= {1'b0, d_n} + {1'b0, d_ne};
    q1_gradient <= $signed({3'd0, d_w}) + $signed({3'd0, d_n}) - $signed({3'd0, d_nw});
    q1_low      <= (d_w < d_n) ? d_w : d_n;
    q1_high     <= (d_w < d_n) ? d_n : d_w;
    q1_diff_n   <= $signed({1'b0, d_n}) - $signed({1'b0, d_nw});
    q1_diff_w   <= $signed({1'b0, d_w}) - $signed({1'b0, d_nw});
    q1_part_a   <= {3'd0, d_n, 2'd0} + {4'd0, d_n, 1'b0} + {2'd0, d_w, 3'd0} - {5'd0, d_w};
    q1_part_b   <= $signed({5'd0, d_ww}) + $signed({5'd0, d_nee}) + $signed({4'd0, d_ne, 1'b0}) +
                   $signed({5'd0, d_ne}) - $signed({4'd0, d_nn, 1'b0}) + 17'sd8;
  end

  // PREDICTION STAGE 2
  reg         q2_valid;
  reg [11:0]  q2_sample;
  reg         q2_first;
  reg         q2_last;
  reg [11:0]  q2_w;
  reg [11:0]  q2_n;
  reg [11:0]  q2_nw;
  reg [11:0]  q2_ne;
  reg [11:0]  q2_ww;
  reg [11:0]  q2_avg_wn;
  reg [11:0]  q2_avg_wnw;
  reg [11:0]  q2_avg_nnw;
  reg [11:0]  q2_avg_nne;
  reg [11:0]  q2_clamped;
  reg [12:0]  q2_abs_n;
  reg [12:0]  q2_abs_w;
  reg signed [17:0] q2_weighted;

  wire signed [14:0] low_s  = {3'd0, q1_low};
  wire signed [14:0] high_s = {3'd0, q1_high};

  always @(posedge clk) begin
    if (rst)
      q2_valid <= 1'b0;
    else
      q2_valid <= q1_valid;
    q2_sample   <= q1_sample;
    q2_first    <= q1_first;
    q2_last     <= q1_last;
    q2_w        <= q1_w;
    q2_n        <= q1_n;
    q2_nw       <= q1_nw;
    q2_ne       <= q1_ne;
    q2_ww       <= q1_ww;
    q2_avg_wn   <= q1_sum_wn[12:1];
    q2_avg_wnw  <= q1_sum_wnw[12:1];
    q2_avg_nnw  <= q1_sum_nnw[12:1];
    q2_avg_nne  <= q1_sum_nne[12:1];
    q2_clamped  <= (q1_gradient < low_s) ? q1_low :
                   (q1_gradient > high_s) ? q1_high : q1_gradient[11:0];
    q2_abs_n    <= q1_diff_n[12] ? -q1_diff_n : q1_diff_n;
    q2_abs_w    <= q1_diff_w[12] ? -q1_diff_w : q1_diff_w;
    q2_weighted <= $signed({1'b0, q1_part_a}) + q1_part_b;
  end

  // PREDICTION STAGE 3
  // Predictor 13 divides by 16 toward zero, so a negative sum with a remainder rounds up.
  reg         q3_valid;
  reg [11:0]  q3_sample;
  reg         q3_first;
  reg         q3_last;
  reg [11:0]  q3_w;
  reg [11:0]  q3_n;
  reg [11:0]  q3_nw;
  reg [11:0]  q3_ne;
  reg [11:0]  q3_ww;
  reg [11:0]  q3_avg_wn;
  reg [11:0]  q3_avg_wnw;
  reg [11:0]  q3_avg_nnw;
  reg [11:0]  q3_avg_nne;
  reg [11:0]  q3_clamped;
  reg [11:0]  q3_select;
  reg signed [13:0] q3_weighted;

  wire signed [13:0] weighted_floor = q2_weighted[17:4];
  wire               weighted_up    = q2_weighted[17] & (|q2_weighted[3:0]);

  always @(posedge clk) begin
    if (rst)
      q3_valid <= 1'b0;
    else
      q3_valid <= q2_valid;
    q3_sample   <= q2_sample;
    q3_first    <= q2_first;
    q3_last     <= q2_last;
    q3_w        <= q2_w;
    q3_n        <= q2_n;
    q3_nw       <= q2_nw;
    q3_ne       <= q2_ne;
    q3_ww       <= q2_ww;
    q3_avg_wn   <= q2_avg_wn;
    q3_avg_wnw  <= q2_avg_wnw;
    q3_avg_nnw  <= q2_avg_nnw;
    q3_avg_nne  <= q2_avg_nne;
    q3_clamped  <= q2_clamped;
    q3_select   <= (q2_abs_n < q2_abs_w) ? q2_w : q2_n;
    q3_weighted <= weighted_floor + {13'd0, weighted_up};
  end

  // PREDICTIONS OUT
  assign pr_valid  = q3_valid;
  assign pr_sample = q3_sample;
  assign pr_first  = q3_first;
  assign pr_last   = q3_last;

  assign pr_all[14*0  +: 14] = 14'd0;
  assign pr_all[14*1  +: 14] = {2'd0, q3_w};
  assign pr_all[14*2  +: 14] = {2'd0, q3_n};
  assign pr_all[14*3  +: 14] = {2'd0, q3_avg_wn};
  assign pr_all[14*4  +: 14] = {2'd0, q3_select};
  assign pr_all[14*5  +: 14] = {2'd0, q3_clamped};
  assign pr_all[14*6  +: 14] = 14'd0;
  assign pr_all[14*7  +: 14] = {2'd0, q3_ne};
  assign pr_all[14*8  +: 14] = {2'd0, q3_nw};
  assign pr_all[14*9  +: 14] = {2'd0, q3_ww};
  assign pr_all[14*10 +: 14] = {2'd0, q3_avg_wnw};
  assign pr_all[14*11 +: 14] = {2'd0, q3_avg_nnw};
  assign pr_all[14*12 +: 14] = {2'd0, q3_avg_nne};
  assign pr_all[14*13 +: 14] = q3_weighted;

endmodule
