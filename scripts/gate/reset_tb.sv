`timescale 1ns/1ps

module reset_tb;

  localparam integer CONTROLS = 8;
  localparam real    HOLD = 160.0;          // resets asserted, 16 pclk periods
  localparam real    SETTLE = 100.0;        // after the last release, before the check
  localparam real    WINDOW = 200.0;        // checked at every falling clk edge

  // CLOCKS
  reg clk = 1'b0;
  reg pclk = 1'b0;
  reg tck = 1'b0;

  always #0.625 clk = ~clk;
  initial #3.1 forever #5 pclk = ~pclk;
  initial #7.3 forever #20 tck = ~tck;

  // DESIGN
  reg rst_n;
  reg presetn;
  reg trst_n;

  wire        s_axis_tready;
  wire        m_axis_tvalid;
  wire        m_axis_tlast;
  wire        m_axis_tuser;
  wire [63:0] m_axis_tdata;
  wire [7:0]  m_axis_tkeep;
  wire        pready;
  wire        pslverr;
  wire [31:0] prdata;
  wire        irq;
  wire        tdo;
  wire [15:0] scan_out;

  pukaki_ans dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .pclk          (pclk),
    .presetn       (presetn),
    .tck           (tck),
    .trst_n        (trst_n),
    .tms           (1'b0),
    .tdi           (1'b0),
    .tdo           (tdo),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (16'd0),
    .scan_out      (scan_out),
    .s_axis_tdata  (12'd0),
    .s_axis_tvalid (1'b0),
    .s_axis_tuser  (1'b0),
    .s_axis_tlast  (1'b0),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tkeep  (m_axis_tkeep),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (1'b1),
    .paddr         (16'd0),
    .psel          (1'b0),
    .penable       (1'b0),
    .pwrite        (1'b0),
    .pwdata        (32'd0),
    .prdata        (prdata),
    .pready        (pready),
    .pslverr       (pslverr),
    .irq           (irq)
  );

  // CONTROL OUTPUTS
  // Every one must be 0 or 1 after the resets, and scan_out must be 0 in mission mode.
  wire [CONTROLS-1:0] control = {tdo, irq, pslverr, pready, m_axis_tuser, m_axis_tlast, m_axis_tvalid, s_axis_tready};
  string names [0:CONTROLS-1];

  initial begin
    names[0] = "s_axis_tready";
    names[1] = "m_axis_tvalid";
    names[2] = "m_axis_tlast";
    names[3] = "m_axis_tuser";
    names[4] = "pready";
    names[5] = "pslverr";
    names[6] = "irq";
    names[7] = "tdo";
  end

  // BAD INPUTS
  // +skip_reset=NAME leaves one reset input high, so its domain keeps the X it starts with.
  // +force_x=NAME forces one control output to X at the port.
  reg [8*16-1:0] skip_reset;
  reg [8*16-1:0] force_x;
  reg            skip_rst_n = 1'b0;
  reg            skip_presetn = 1'b0;
  reg            skip_trst_n = 1'b0;

  task read_plusargs;
  begin
    if ($value$plusargs("skip_reset=%s", skip_reset)) begin
      case (skip_reset)
        "rst_n":   skip_rst_n = 1'b1;
        "presetn": skip_presetn = 1'b1;
        "trst_n":  skip_trst_n = 1'b1;
        default: begin
          $display("reset: +skip_reset=%0s names no reset input", skip_reset);
          $display("RESULT FAIL");
          $finish;
        end
      endcase
      $display("reset: %0s is never asserted", skip_reset);
    end
    if ($value$plusargs("force_x=%s", force_x)) begin
      case (force_x)
        "s_axis_tready": force dut.s_axis_tready = 1'bx;
        "m_axis_tvalid": force dut.m_axis_tvalid = 1'bx;
        "m_axis_tlast":  force dut.m_axis_tlast = 1'bx;
        "m_axis_tuser":  force dut.m_axis_tuser = 1'bx;
        "pready":        force dut.pready = 1'bx;
        "pslverr":       force dut.pslverr = 1'bx;
        "irq":           force dut.irq = 1'bx;
        "tdo":           force dut.tdo = 1'bx;
        default: begin
          $display("reset: +force_x=%0s names no control output", force_x);
          $display("RESULT FAIL");
          $finish;
        end
      endcase
      $display("reset: %0s forced to X", force_x);
    end
  end
  endtask

  // SAMPLING
  reg       checking = 1'b0;
  integer   samples = 0;
  integer   unknown [0:CONTROLS-1];
  realtime  first_unknown [0:CONTROLS-1];
  integer   scan_out_bad = 0;
  realtime  scan_out_first;
  integer   index;

  initial
    for (index = 0; index < CONTROLS; index = index + 1)
      unknown[index] = 0;

  always @(negedge clk)
    if (checking) begin
      samples = samples + 1;
      for (index = 0; index < CONTROLS; index = index + 1)
        if (control[index] !== 1'b0 && control[index] !== 1'b1) begin
          if (unknown[index] == 0)
            first_unknown[index] = $realtime;
          unknown[index] = unknown[index] + 1;
        end
      if (scan_out !== 16'd0) begin
        if (scan_out_bad == 0)
          scan_out_first = $realtime;
        scan_out_bad = scan_out_bad + 1;
      end
    end

  // RUN
  integer errors = 0;

  initial begin
    // Every flop starts at X. The resets are asserted at time 0 with every clock running. A reset
    // that is left out is set high at once, because a pulse at time 0 would still reset the TAP.
    read_plusargs;
    rst_n = skip_rst_n;
    presetn = skip_presetn;
    trst_n = skip_trst_n;
    #(HOLD);

    // Levels that hold while a domain is in reset
    if (!skip_rst_n && (s_axis_tready !== 1'b0 || m_axis_tvalid !== 1'b0)) begin
      $display("reset: in clk reset s_axis_tready = %b, m_axis_tvalid = %b, expected 0", s_axis_tready, m_axis_tvalid);
      errors = errors + 1;
    end
    if (!skip_presetn && pready !== 1'b0) begin
      $display("reset: in pclk reset pready = %b, expected 0", pready);
      errors = errors + 1;
    end
    if (scan_out !== 16'd0) begin
      $display("reset: in reset scan_out = %b, expected 0", scan_out);
      errors = errors + 1;
    end

    presetn = 1'b1;
    #3.3 rst_n = 1'b1;
    #4.1 trst_n = 1'b1;
    #(SETTLE);
    checking = 1'b1;
    #(WINDOW);
    checking = 1'b0;

    // REPORT
    for (index = 0; index < CONTROLS; index = index + 1) begin
      if (unknown[index] == 0)
        $display("%-14s  known in %0d samples, %b at the end", names[index], samples, control[index]);
      else begin
        $display("%-14s  %0d of %0d samples X or Z, first at %0.3f ns  FAIL", names[index], unknown[index], samples,
                 first_unknown[index]);
        errors = errors + 1;
      end
    end
    if (scan_out_bad == 0)
      $display("%-14s  0 in %0d samples", "scan_out", samples);
    else begin
      $display("%-14s  not 0 in %0d of %0d samples, first at %0.3f ns  FAIL", "scan_out", scan_out_bad, samples,
               scan_out_first);
      errors = errors + 1;
    end

    $display("reset: %0d control outputs and scan_out, %0d samples from %0.1f ns to %0.1f ns", CONTROLS, samples,
             $realtime - WINDOW, $realtime);
    $display("RESULT %s", (errors == 0 && samples > 0) ? "PASS" : "FAIL");
    $finish;
  end

endmodule
