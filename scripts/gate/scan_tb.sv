`timescale 1ns/1ps

module scan_tb;

  localparam integer CHAINS = 16;
  localparam integer LONGEST = 4096;            // room for the shift history
  localparam integer SEARCH = 8;                // delays tried either side of a failing chain

  reg         test_clock = 1'b0;
  reg  [15:0] scan_in = 16'd0;
  wire [15:0] scan_out;

  pukaki_ans dut (
    .clk           (test_clock),
    .pclk          (test_clock),
    .rst_n         (1'b1),
    .presetn       (1'b1),
    .test_mode     (1'b1),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .tck           (1'b0),
    .trst_n        (1'b1),
    .tms           (1'b1),
    .tdi           (1'b0),
    .s_axis_tdata  (12'd0),
    .s_axis_tvalid (1'b0),
    .s_axis_tuser  (1'b0),
    .s_axis_tlast  (1'b0),
    .m_axis_tready (1'b0),
    .paddr         (16'd0),
    .psel          (1'b0),
    .penable       (1'b0),
    .pwrite        (1'b0),
    .pwdata        (32'd0)
  );

  // CHAIN TABLE
  integer flops [0:CHAINS-1];
  reg     odd   [0:CHAINS-1];

  task read_table;
    string  path;
    integer handle, index, length, parity, count;
    begin
      if (!$value$plusargs("chains=%s", path)) begin
        $display("scan: no +chains=FILE given");
        $display("RESULT FAIL");
        $finish;
      end
      handle = $fopen(path, "r");
      if (handle == 0) begin
        $display("scan: cannot open %0s", path);
        $display("RESULT FAIL");
        $finish;
      end
      for (index = 0; index < CHAINS; index = index + 1)
        flops[index] = -1;
      count = 0;
      while ($fscanf(handle, "%d %d %d\n", index, length, parity) == 3) begin
        flops[index] = length;
        odd[index] = parity[0];
        count = count + 1;
      end
      $fclose(handle);
      for (index = 0; index < CHAINS; index = index + 1)
        if (flops[index] < 1 || flops[index] > LONGEST) begin
          $display("scan: chain %0d has no usable length in %0s", index, path);
          $display("RESULT FAIL");
          $finish;
        end
      if (count != CHAINS) begin
        $display("scan: %0d chains in %0s, expected %0d", count, path, CHAINS);
        $display("RESULT FAIL");
        $finish;
      end
    end
  endtask

  // SHIFT
  reg [15:0] applied  [0:2*LONGEST+63];
  reg [15:0] observed [0:2*LONGEST+63];
  reg [31:0] lfsr = 32'hACE1_2468;
  integer    cycles, cycle, bit_index;

  function [31:0] lfsr_step(input [31:0] value);
    lfsr_step = {value[30:0], value[31] ^ value[21] ^ value[1] ^ value[0]};
  endfunction

  // Count of cycle positions where chain k disagrees with a delay and parity.
  function integer misses(input integer chain, input integer delay, input reg invert);
    integer j;
    begin
      misses = 0;
      for (j = delay; j < cycles; j = j + 1)
        if (observed[j][chain] !== (applied[j - delay][chain] ^ invert))
          misses = misses + 1;
    end
  endfunction

  integer chain, longest, compared, wrong, failed, delay, best_delay, best_misses, now_misses;
  reg     best_invert;

  initial begin
    read_table;
    longest = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1)
      if (flops[chain] > longest)
        longest = flops[chain];
    cycles = 2 * longest + 16;

    // Each cycle: sample scan_out, drive the next scan_in word, then one test clock pulse.
    #5;
    for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
      observed[cycle] = scan_out;
      for (bit_index = 0; bit_index < 16; bit_index = bit_index + 1)
        lfsr = lfsr_step(lfsr);
      applied[cycle] = lfsr[15:0];
      scan_in = lfsr[15:0];
      #2.5 test_clock = 1'b1;
      #5   test_clock = 1'b0;
      #2.5;
    end

    // CHECK
    failed = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      compared = cycles - flops[chain];
      wrong = misses(chain, flops[chain], odd[chain]);
      if (wrong == 0 && compared > flops[chain]) begin
        $display("chain %2d  %4d flops  %-4s  %4d bits compared  PASS", chain, flops[chain],
                 odd[chain] ? "odd" : "even", compared);
      end else begin
        failed = failed + 1;
        best_misses = cycles;
        best_delay = -1;
        best_invert = 1'b0;
        for (delay = flops[chain] - SEARCH; delay <= flops[chain] + SEARCH; delay = delay + 1) begin
          if (delay < 1)
            continue;
          now_misses = misses(chain, delay, 1'b0);
          if (now_misses < best_misses) begin
            best_misses = now_misses;
            best_delay = delay;
            best_invert = 1'b0;
          end
          now_misses = misses(chain, delay, 1'b1);
          if (now_misses < best_misses) begin
            best_misses = now_misses;
            best_delay = delay;
            best_invert = 1'b1;
          end
        end
        if (best_misses == 0)
          $display("chain %2d  %4d flops  %-4s  %4d of %0d bits wrong  FAIL, shifts as %0d flops %0s",
                   chain, flops[chain], odd[chain] ? "odd" : "even", wrong, compared, best_delay,
                   best_invert ? "odd" : "even");
        else
          $display("chain %2d  %4d flops  %-4s  %4d of %0d bits wrong  FAIL, no delay within %0d flops matches",
                   chain, flops[chain], odd[chain] ? "odd" : "even", wrong, compared, SEARCH);
      end
    end

    $display("scan: %0d chains, %0d shift cycles at 100 MHz, %0d failing", CHAINS, cycles, failed);
    $display("RESULT %s", failed == 0 ? "PASS" : "FAIL");
    $finish;
  end

endmodule
