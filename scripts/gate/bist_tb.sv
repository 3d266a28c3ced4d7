`timescale 1ns/1ps

module bist_tb;

  localparam integer MACROS = 14;
  localparam integer CYCLE_LIMIT = 30000;
  localparam integer GIVE_UP = 2 * CYCLE_LIMIT;     // clk cycles before polling stops

  localparam [3:0] MBIST_START  = 4'b1000;
  localparam [3:0] MBIST_STATUS = 4'b1001;
  localparam [3:0] IR_CAPTURE   = 4'b0101;

  // CLOCKS
  // Offsets keep the edges of the three clocks apart, as they are asynchronous.
  reg clk = 1'b0;
  reg pclk = 1'b0;
  reg tck = 1'b0;

  always #0.625 clk = ~clk;
  initial #3.1 forever #5 pclk = ~pclk;
  initial #7.3 forever #20 tck = ~tck;

  integer clk_cycles = 0;

  always @(posedge clk)
    clk_cycles <= clk_cycles + 1;

  // DESIGN
  reg rst_n = 1'b0;
  reg presetn = 1'b0;
  reg trst_n = 1'b0;
  reg tms = 1'b1;
  reg tdi = 1'b0;
  wire tdo;

  pukaki_ans dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .pclk          (pclk),
    .presetn       (presetn),
    .tck           (tck),
    .trst_n        (trst_n),
    .tms           (tms),
    .tdi           (tdi),
    .tdo           (tdo),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (16'd0),
    .s_axis_tdata  (12'd0),
    .s_axis_tvalid (1'b0),
    .s_axis_tuser  (1'b0),
    .s_axis_tlast  (1'b0),
    .m_axis_tready (1'b1),
    .paddr         (16'd0),
    .psel          (1'b0),
    .penable       (1'b0),
    .pwrite        (1'b0),
    .pwdata        (32'd0)
  );

  // MACRO FAULT
  // Bit 0 of one macro's read data stuck at 0 on its output pin, to see the check fail.
  reg [8*8-1:0] fault_macro;
  reg    fault_found = 1'b0;

  initial
    if ($value$plusargs("fault_macro=%s", fault_macro)) begin
      fault_found = 1'b1;
      case (fault_macro)
        "u_gb0": force dut.\u_gb0.u_macro .rd_out[0] = 1'b0;
        "u_gb1": force dut.\u_gb1.u_macro .rd_out[0] = 1'b0;
        "u_gb2": force dut.\u_gb2.u_macro .rd_out[0] = 1'b0;
        "u_gb3": force dut.\u_gb3.u_macro .rd_out[0] = 1'b0;
        "u_gb4": force dut.\u_gb4.u_macro .rd_out[0] = 1'b0;
        "u_gb5": force dut.\u_gb5.u_macro .rd_out[0] = 1'b0;
        "u_gb6": force dut.\u_gb6.u_macro .rd_out[0] = 1'b0;
        "u_gb7": force dut.\u_gb7.u_macro .rd_out[0] = 1'b0;
        "u_ws0": force dut.\u_ws0.u_macro .rd_out[0] = 1'b0;
        "u_ws1": force dut.\u_ws1.u_macro .rd_out[0] = 1'b0;
        "u_ws2": force dut.\u_ws2.u_macro .rd_out[0] = 1'b0;
        "u_at0": force dut.\u_at0.u_macro .rd_out[0] = 1'b0;
        "u_at1": force dut.\u_at1.u_macro .rd_out[0] = 1'b0;
        "u_lb":  force dut.\u_lb.u_macro .rdata_out[0] = 1'b0;
        default: fault_found = 1'b0;
      endcase
      if (fault_found)
        $display("bist: read data bit 0 of %0s.u_macro forced to 0", fault_macro);
      else begin
        $display("bist: +fault_macro=%0s names no macro", fault_macro);
        $display("RESULT FAIL");
        $finish;
      end
    end

  // TAP
  // TMS and TDI change on the falling edge of tck, TDO is sampled on the rising edge.
  reg tdo_sample;
  integer update_cycle;
  integer capture_cycle;

  task tap_step(input reg mode, input reg data);
    begin
      @(negedge tck);
      tms = mode;
      tdi = data;
      @(posedge tck);
      tdo_sample = tdo;
    end
  endtask

  // From Run-Test/Idle through Shift-IR and Update-IR back to Run-Test/Idle.
  task load_instruction(input [3:0] code, output [3:0] captured);
    integer position;
    begin
      tap_step(1'b1, 1'b0);
      tap_step(1'b1, 1'b0);
      tap_step(1'b0, 1'b0);
      tap_step(1'b0, 1'b0);
      for (position = 0; position < 4; position = position + 1) begin
        tap_step(position == 3, code[position]);
        captured[position] = tdo_sample;
      end
      tap_step(1'b1, 1'b0);
      @(negedge tck);
      update_cycle = clk_cycles;
      tms = 1'b0;
      @(posedge tck);
    end
  endtask

  // From Run-Test/Idle or Update-DR through one 16-bit scan, ending in Update-DR.
  task read_status(output [15:0] status);
    integer position;
    begin
      tap_step(1'b1, 1'b0);
      tap_step(1'b0, 1'b0);
      tap_step(1'b0, 1'b0);
      capture_cycle = clk_cycles;
      for (position = 0; position < 16; position = position + 1) begin
        tap_step(position == 15, 1'b0);
        status[position] = tdo_sample;
      end
      tap_step(1'b1, 1'b0);
    end
  endtask

  // RUN
  reg [3:0]  captured;
  reg [15:0] status;
  reg [15:0] first_status;
  integer    start_cycle, cycles, polls, failed, macro, errors;
  string     names [0:MACROS-1];

  initial begin
    names[0] = "GB0";  names[1] = "GB1";  names[2] = "GB2";  names[3]  = "GB3";
    names[4] = "GB4";  names[5] = "GB5";  names[6] = "GB6";  names[7]  = "GB7";
    names[8] = "WS0";  names[9] = "WS1";  names[10] = "WS2"; names[11] = "AT0";
    names[12] = "AT1"; names[13] = "LB";
    errors = 0;

    // Every domain in reset with its clock running, then released.
    #200;
    presetn = 1'b1;
    #10.2 rst_n = 1'b1;
    #10.7 trst_n = 1'b1;
    #200;

    tap_step(1'b0, 1'b0);
    load_instruction(MBIST_START, captured);
    start_cycle = update_cycle;
    if (captured !== IR_CAPTURE) begin
      $display("bist: instruction register captured %b, expected %b", captured, IR_CAPTURE);
      errors = errors + 1;
    end
    $display("bist: MBIST_START updated at clk cycle %0d", start_cycle);
    $fflush;
    load_instruction(MBIST_STATUS, captured);

    polls = 0;
    status = 16'd0;
    while (status[0] !== 1'b1 && ^status !== 1'bx && clk_cycles - start_cycle < GIVE_UP) begin
      read_status(status);
      polls = polls + 1;
    end
    cycles = capture_cycle - start_cycle;

    // CHECK
    if (status[0] !== 1'b1 || ^status === 1'bx) begin
      $display("bist: status %b at poll %0d, %0d clk cycles after Update-IR, not done", status, polls,
               clk_cycles - start_cycle);
      $display("RESULT FAIL");
      $finish;
    end

    // The pass bits are judged in the capture that first shows done: pass is loaded one clk cycle before
    // done rises (review finding R3-1). running clears one clk cycle after done, so that capture may still
    // show it, and the next one must show the same done and pass bits with running clear.
    first_status = status;
    read_status(status);
    if (status !== {1'b0, first_status[14:0]}) begin
      $display("bist: status %h in the capture after done, %h in the first that showed done", status, first_status);
      errors = errors + 1;
    end

    failed = 0;
    for (macro = 0; macro < MACROS; macro = macro + 1) begin
      $display("macro %2d  %-3s  %s", macro, names[macro], status[macro + 1] ? "pass" : "FAIL");
      if (!status[macro + 1])
        failed = failed + 1;
    end
    if (status[15]) begin
      $display("bist: running is still set a capture after done");
      errors = errors + 1;
    end
    $display("bist: done in poll %0d (status %h), %0d clk cycles from Update-IR to its capture (limit %0d)",
             polls, first_status, cycles, CYCLE_LIMIT);
    $display("bist: status %h in the next capture", status);
    if (cycles > CYCLE_LIMIT) begin
      $display("bist: %0d clk cycles is over the limit", cycles);
      errors = errors + 1;
    end
    $display("bist: %0d of %0d macros pass", MACROS - failed, MACROS);
    $display("RESULT %s", (failed == 0 && errors == 0) ? "PASS" : "FAIL");
    $finish;
  end

endmodule
