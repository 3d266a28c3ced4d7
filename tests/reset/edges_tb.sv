// Counts the clock edges from a reset's fall to the ports that the reset must hold low.
`timescale 1ns/1ps
module edges_tb;

  logic        clk = 1'b0;
  logic        pclk = 1'b0;
  logic        rst_n = 1'b0;
  logic        presetn = 1'b0;
  logic [15:0] paddr = 16'h0;
  logic        psel = 1'b0;
  logic        penable = 1'b0;
  logic        pwrite = 1'b0;
  logic [31:0] pwdata = 32'h0;
  wire  [31:0] prdata;
  wire         pready;
  wire         pslverr;
  wire         s_axis_tready;
  wire         m_axis_tvalid;
  int          failures = 0;

  always #0.625 clk = ~clk;
  always #5 pclk = ~pclk;

  pukaki_ans dut (
    .clk (clk), .rst_n (rst_n), .pclk (pclk), .presetn (presetn),
    .s_axis_tdata (12'h0), .s_axis_tvalid (1'b0), .s_axis_tuser (1'b0), .s_axis_tlast (1'b0),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata (), .m_axis_tkeep (), .m_axis_tlast (), .m_axis_tuser (), .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (1'b0),
    .paddr (paddr), .psel (psel), .penable (penable), .pwrite (pwrite), .pwdata (pwdata),
    .prdata (prdata), .pready (pready), .pslverr (pslverr), .irq (),
    .test_mode (1'b0), .scan_en (1'b0), .scan_in (16'h0), .scan_out (),
    .tck (1'b0), .trst_n (1'b0), .tms (1'b1), .tdi (1'b0), .tdo ()
  );

  // APB
  // Returns the number of pclk edges from the setup phase's edge to the one that samples pready high,
  // or stops after limit edges.
  task automatic apb_access(input logic write, input logic [15:0] address, input logic [31:0] data,
                            input int limit, output int edges);
    @(posedge pclk);
    psel <= 1'b1;
    penable <= 1'b0;
    pwrite <= write;
    paddr <= address;
    pwdata <= data;
    edges = 0;
    @(posedge pclk);
    penable <= 1'b1;
    edges = 1;
    do begin
      @(posedge pclk);
      edges++;
    end while (pready !== 1'b1 && edges < limit);
    psel <= 1'b0;
    penable <= 1'b0;
  endtask

  task automatic check(input string what, input int seen, input int expected);
    $display("%s: %0d", what, seen);
    if (seen != expected) begin
      $display("FAIL %s: expected %0d", what, expected);
      failures++;
    end
  endtask

  // Rising edges of a clock after now, up to and including the first one after which the signal reads
  // low half a period later.
  task automatic edges_to_low(input logic is_pclk, input string name, output int edges);
    edges = 0;
    forever begin
      if (is_pclk) @(posedge pclk); else @(posedge clk);
      edges++;
      #0.3;
      if ((name == "s_axis_tready" ? s_axis_tready : name == "m_axis_tvalid" ? m_axis_tvalid : pready) === 1'b0)
        break;
      if (edges > 20) break;
    end
  endtask

  initial begin
    int edges;
    int ready_edges;
    int tvalid_edges;
    int open_edges;

    // START
    repeat (4) @(posedge pclk);
    rst_n = 1'b1;
    presetn = 1'b1;
    repeat (4) @(posedge pclk);
    apb_access(1'b1, 16'h0004, 32'h1, 100, edges);
    repeat (20) @(posedge clk);
    if (s_axis_tready !== 1'b1 || m_axis_tvalid !== 1'b1) begin
      $display("FAIL setup: s_axis_tready %b, m_axis_tvalid %b before the rst_n pulse", s_axis_tready, m_axis_tvalid);
      failures++;
    end

    // RST_N
    // Falls 125 ps after a rising clk edge, as in the bench's short pulses.
    @(posedge clk);
    #0.125 rst_n = 1'b0;
    fork
      edges_to_low(1'b0, "s_axis_tready", ready_edges);
      edges_to_low(1'b0, "m_axis_tvalid", tvalid_edges);
    join
    check("rising clk edges after the fall of rst_n until s_axis_tready is low", ready_edges, 1);
    check("rising clk edges after the fall of rst_n until m_axis_tvalid is low", tvalid_edges, 1);
    #100 rst_n = 1'b1;
    repeat (10) @(posedge pclk);

    // PRESETN
    // An undisturbed read of ID gives the edge that samples pready high, so pready rises on the edge before.
    // In a second read presetn falls 1 ns ahead of that rise.
    apb_access(1'b0, 16'h0000, 32'h0, 100, open_edges);
    $display("pclk edges from the setup phase to pready in a read of ID: %0d", open_edges);
    repeat (4) @(posedge pclk);
    fork
      apb_access(1'b0, 16'h0000, 32'h0, open_edges, edges);
      begin
        @(posedge pclk);
        repeat (open_edges - 2) @(posedge pclk);
        #1 presetn = 1'b0;
        edges_to_low(1'b1, "pready", ready_edges);
      end
    join
    $display("pclk edges from the setup phase to the end of the read that presetn cut: %0d", edges);
    check("rising pclk edges after the fall of presetn until pready is low", ready_edges, 1);
    presetn = 1'b1;

    if (failures == 0)
      $display("RESULT PASS");
    else
      $display("RESULT FAIL");
    $finish;
  end

endmodule
