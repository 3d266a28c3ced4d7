// March C- engine that tests all 14 macros at once through their collars.
module mbist (
  input             clk,
  input             rst,
  input             test_mode,
  input             start,          // from tck, level
  output            collar_select,  // every collar's mux select
  output reg [2:0]  bist_clear,     // one broadcast per arm
  output reg [2:0]  bist_valid,
  output reg [2:0]  bist_write,
  output reg [2:0]  bist_data,
  output reg [32:0] bist_addr,
  input      [13:0] fail,
  output reg        done,           // to tck
  output reg        running,        // to tck
  output reg [13:0] pass            // to tck
);

  localparam IDLE  = 3'd0;
  localparam CLEAR = 3'd1;
  localparam RUN   = 3'd2;
  localparam FLUSH = 3'd3;
  localparam DONE  = 3'd4;

  localparam [3:0] FLUSH_CYCLES = 4'd15;

  // START SYNCHRONIZER
  wire start_sync;

  sync_2ff u_start_sync (
    .clk (clk),
    .d   (start),
    .q   (start_sync)
  );

  // SEQUENCE
  // Elements: 0 up w0, 1 up r0 w1, 2 up r1 w0, 3 down r0 w1, 4 down r1 w0, 5 up r0.
  reg [2:0]  state;
  reg [2:0]  element;
  reg [10:0] address;
  reg        second;          // write half of a read-write element
  reg [3:0]  flush_count;
  reg        bist_select;     // mux select of every collar, static in each mode

  wire two_ops      = (element != 3'd0) && (element != 3'd5);
  wire down         = (element == 3'd3) || (element == 3'd4);
  wire address_last = down ? (address == 11'd0) : (address == 11'd2047);
  wire step_address = ~two_ops | second;

  always @(posedge clk) begin
    if (rst || !start_sync) begin
      state       <= IDLE;
      bist_select <= 1'b0;
      element     <= 3'd0;
      address     <= 11'd0;
      second      <= 1'b0;
      flush_count <= 4'd0;
    end else begin
      case (state)
        IDLE: begin
          state       <= CLEAR;
          bist_select <= 1'b1;
        end
        CLEAR: begin
          state <= RUN;
        end
        RUN: begin
          second <= two_ops & ~second;
          if (step_address) begin
            if (address_last) begin
              if (element == 3'd5) begin
                state <= FLUSH;
              end else begin
                element <= element + 3'd1;
                address <= ((element == 3'd2) || (element == 3'd3)) ? 11'd2047 : 11'd0;
              end
            end else if (down) begin
              address <= address - 11'd1;
            end else begin
              address <= address + 11'd1;
            end
          end
        end
        FLUSH: begin
          flush_count <= flush_count + 4'd1;
          if (flush_count == FLUSH_CYCLES)
            state <= DONE;
        end
        default: begin
          state <= DONE;
        end
      endcase
    end
  end

  assign collar_select = bist_select & ~test_mode;

  // OPERATION
  wire operation_valid = (state == RUN);
  wire operation_write = ~two_ops ? (element == 3'd0) : second;
  wire written_value   = (element == 3'd1) || (element == 3'd3);
  wire read_value      = (element == 3'd2) || (element == 3'd4);
  wire operation_data  = ~two_ops ? 1'b0 : (second ? written_value : read_value);
  wire operation_clear = (state == CLEAR);

  // BROADCAST PIPELINE
  // Two stages and a copy for each arm, so that each chain can be placed along the way to its macros.
  reg [2:0]  stage_clear;
  reg [2:0]  stage_valid;
  reg [2:0]  stage_write;
  reg [2:0]  stage_data;
  reg [32:0] stage_addr;

  always @(posedge clk) begin
    if (rst) begin
      stage_clear <= 3'd0;
      stage_valid <= 3'd0;
      bist_clear  <= 3'd0;
      bist_valid  <= 3'd0;
    end else begin
      stage_clear <= {3{operation_clear}};
      stage_valid <= {3{operation_valid}};
      bist_clear  <= stage_clear;
      bist_valid  <= stage_valid;
    end
  end

  always @(posedge clk) begin
    stage_write <= {3{operation_write}};
    stage_data  <= {3{operation_data}};
    stage_addr  <= {3{address}};
    bist_write  <= stage_write;
    bist_data   <= stage_data;
    bist_addr   <= stage_addr;
  end

  // RESULT
  reg [13:0] fail_stage1;
  reg [13:0] fail_stage2;

  always @(posedge clk) begin
    fail_stage1 <= fail;
    fail_stage2 <= fail_stage1;
  end

  always @(posedge clk) begin
    if (rst || !start_sync) begin
      done    <= 1'b0;
      running <= 1'b0;
      pass    <= 14'd0;
    end else begin
      // pass is loaded on the last flush cycle, done rises one clk cycle later and running falls one more
      // cycle later. Only one status bit changes on any clk edge, so a tck capture never reads a status
      // between two of the described ones (review finding R3-1).
      done    <= (state == DONE);
      running <= (state == CLEAR) || (state == RUN) || (state == FLUSH) || ((state == DONE) && !done);
      if ((state == FLUSH) && (flush_count == FLUSH_CYCLES))
        pass <= ~fail_stage2;
    end
  end

endmodule
