module gb_reuse (
  input        clk,
  input        rst,
  input        res_valid,
  input [14:0] res_packed,
  input [3:0]  res_cluster,
  input        res_first,
  input        res_last,
  input [38:0] gbr_rdata,
  input        stack_release
);

  // DESIGN
  wire        gbw_we;
  wire        gbw_half;
  wire [12:0] gbw_addr;
  wire [38:0] gbw_wdata;
  wire [1:0]  half_full;
  wire [14:0] half_count0;
  wire [14:0] half_count1;
  wire        buffer_empty;
  wire [1:0]  half_release;
  wire        group_written;

  wire        gbr_re;
  wire        gbr_half;
  wire [12:0] gbr_addr;
  wire        sample_valid;
  wire        sample_first;
  wire        sample_last;
  wire [3:0]  sample_cluster;
  wire [14:0] sample_value;
  wire        reader_busy;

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

  // ENVIRONMENT
  reg initial_cycle = 1'b1;

  always @(posedge clk)
    initial_cycle <= 1'b0;

  wire release_allowed;
  wire first_allowed;

  release_rule u_release_rule (
    .clk           (clk),
    .rst           (rst),
    .sample_valid  (sample_valid),
    .sample_last   (sample_last),
    .stack_release (stack_release),
    .allowed       (release_allowed)
  );

  first_rule u_first_rule (
    .clk     (clk),
    .rst     (rst),
    .valid   (res_valid),
    .first   (res_first),
    .last    (res_last),
    .allowed (first_allowed)
  );

  wire write_into_full = gbw_we && half_full[gbw_half];

  always @(posedge clk) begin
    if (initial_cycle)
      assume (rst);
    assume (!stack_release || release_allowed);
    assume (first_allowed);
    assume (!write_into_full);
  end

  // WORD UNDER WATCH
  // The watch registers have no reset and hold their first value, which the solver picks. The
  // attribute anyconst is not taken by read_slang.
  reg        watch_half;
  reg [12:0] watch_addr;

  always @(posedge clk) begin
    watch_half <= watch_half;
    watch_addr <= watch_addr;
  end

  wire read_full = gbr_re && gbr_half == watch_half && gbr_addr == watch_addr && half_full[watch_half];
  wire write_free = gbw_we && gbw_half == watch_half && gbw_addr == watch_addr && !half_full[watch_half];

  // The first cycle starts from any state, so its read is not counted.
  reg read_since_write = 1'b0;

  always @(posedge clk) begin
    if (write_free)
      read_since_write <= 1'b0;
    else if (read_full && !initial_cycle)
      read_since_write <= 1'b1;
  end

  // READER GROUP STATE
  // Set when the reader releases its half and cleared when it starts the next group, so that a
  // half filled again while the reader is still counting down is told from the one it reads.
  reg reader_released;

  always @(posedge clk) begin
    if (rst || u_group_reader.start)
      reader_released <= 1'b0;
    else if (half_release != 2'b00)
      reader_released <= 1'b1;
  end

  // PROPERTIES
  wire [14:0] watch_count = watch_half ? half_count1 : half_count0;
  wire [12:0] watch_top   = watch_count[13:1] - {12'd0, watch_count[0] == 1'b0};
  wire [14:0] read_count  = gbr_half ? half_count1 : half_count0;

  wire        reading     = u_group_reader.reading;
  wire        active      = u_group_reader.active;
  wire [13:0] index       = u_group_reader.index;
  wire [2:0]  phase       = u_group_reader.phase;
  wire        fill_half   = u_group_writer.fill_half;
  wire [13:0] fill_index  = u_group_writer.sample_index;
  wire [14:0] write_count = u_group_writer.write_count;
  wire        write_last  = u_group_writer.write_last;
  wire        after_last  = u_first_rule.after_last;
  wire        pending     = u_release_rule.pending;
  wire [1:0]  age         = u_release_rule.age;

  wire reading_watch = reading && gbr_half == watch_half && !reader_released;
  wire ahead_of_read = watch_addr > index[13:1] || (watch_addr == index[13:1] && !gbr_re);
  wire write_watch   = gbw_we && gbw_half == watch_half && gbw_addr == watch_addr;

  always @(posedge clk) begin
    if (!initial_cycle) begin
      assert (!(read_full && read_since_write));
      assert (!gbr_re || half_full[gbr_half]);
`ifndef PROPERTY_ONLY

      // strengthening: watched word
      assert (!(read_since_write && half_full[watch_half]) ||
              watch_addr > watch_top || (reading_watch && ahead_of_read));
      assert (!(read_since_write && fill_half == watch_half && !after_last) ||
              watch_addr >= fill_index[13:1] || write_watch);
      assert (!(read_since_write && write_last && gbw_half == watch_half) || watch_addr >= gbw_addr);
      assert (!(fill_half == watch_half && !after_last && half_full[watch_half]) || fill_index <= 14'd1);

      // strengthening: writer
      assert (!write_last || gbw_we);
      assert (!write_last || gbw_half != fill_half);
      assert (!gbw_we || write_last || gbw_half == fill_half);
      assert (!gbw_we || write_last || fill_index == {gbw_addr, 1'b1} + 14'd1);
      assert (write_count != 15'd0 && write_count <= 15'd16384);
      assert (gbw_addr == write_count[13:1] - {12'd0, write_count[0] == 1'b0});
      assert (!half_full[0] || (half_count0 != 15'd0 && half_count0 <= 15'd16384));
      assert (!half_full[1] || (half_count1 != 15'd0 && half_count1 <= 15'd16384));

      // strengthening: reader
      assert (!reading || active);
      assert (!active || gbr_half == u_group_reader.half);
      assert (!reading || (phase <= 3'd4 && gbr_addr == index[13:1]));
      assert (!gbr_re || (reading && phase == 3'd0));
      assert (!u_group_reader.fetched || (reading && phase == 3'd1));
      assert (!sample_valid || (reading && phase == 3'd2 && sample_last == (index == 14'd0)));
      assert (half_release == 2'b00 ||
              (reading && phase == 3'd2 && index[13:1] == 13'd0 && !reader_released &&
               half_release == (gbr_half ? 2'b10 : 2'b01)));
      assert (!(reading && !reader_released) ||
              (half_full[gbr_half] && {1'b0, index} < read_count));
      assert (!(reading && reader_released) ||
              (index[13:1] == 13'd0 && !gbr_re && !u_group_reader.fetched));

      // strengthening: release rule
      assert (!pending || (active && reader_released));
      assert (!(pending && reading) ||
              (index == 14'd0 && ((phase == 3'd3 && age == 2'd0) || (phase == 3'd4 && age == 2'd1))));
`endif
    end
  end

  // REACH
  // The watched word is read in two full periods of its half with a write between them.
  reg read_once = 1'b0;

  always @(posedge clk) begin
    if (read_full && !initial_cycle)
      read_once <= 1'b1;
  end

  always @(posedge clk) begin
    if (!initial_cycle)
      cover (read_full && read_once && !read_since_write);
  end

endmodule
