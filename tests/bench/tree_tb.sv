`timescale 1ns/1ps

module pukaki_ans_tree_tb;

  // REGISTER MAP
  localparam logic [15:0] ID_ADDR = 16'h0000;
  localparam logic [15:0] CTRL_ADDR = 16'h0004;
  localparam logic [15:0] STATUS_ADDR = 16'h0008;
  localparam logic [15:0] TREE_ADDR = 16'h1000;

  localparam logic [31:0] ID_VALUE = 32'h5041_0001;

  localparam int TREE_NODES = 31;
  localparam int TREE_DEPTHS = 5;
  localparam int DEPTH_ORDER[TREE_DEPTHS] = '{0, 4, 1, 3, 2};
  localparam int REGISTER_WAITS = 4;             // any write, refused access or register read
  localparam int TABLE_READ_WAITS_MOST = 5;
  localparam real WATCHDOG_NS = 200000.0;

  // CLOCKS AND RESETS
  real clk_period = 1.25;
  real pclk_period = 10.0;
  real tck_period = 40.0;
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic tck = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  logic trst_n = 1'b0;

  // The three clocks start at odd offsets so that their edges never coincide.
  initial begin
    #0.37;
    forever begin
      clk = 1'b1;
      #(clk_period / 2.0);
      clk = 1'b0;
      #(clk_period / 2.0);
    end
  end

  initial begin
    #3.3;
    forever begin
      pclk = 1'b1;
      #(pclk_period / 2.0);
      pclk = 1'b0;
      #(pclk_period / 2.0);
    end
  end

  initial begin
    #7.7;
    forever begin
      #(tck_period / 2.0) tck = 1'b1;
      #(tck_period / 2.0) tck = 1'b0;
    end
  end

  // DESIGN
  logic [11:0] s_axis_tdata = 12'h000;
  logic s_axis_tvalid = 1'b0;
  logic s_axis_tuser = 1'b0;
  logic s_axis_tlast = 1'b0;
  wire s_axis_tready;
  wire [63:0] m_axis_tdata;
  wire [7:0] m_axis_tkeep;
  wire m_axis_tlast;
  wire m_axis_tuser;
  wire m_axis_tvalid;
  logic m_axis_tready = 1'b1;
  logic [15:0] paddr = 16'h0000;
  logic psel = 1'b0;
  logic penable = 1'b0;
  logic pwrite = 1'b0;
  logic [31:0] pwdata = 32'h0;
  wire [31:0] prdata;
  wire pready;
  wire pslverr;
  wire irq;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = 16'h0000;
  wire [15:0] scan_out;
  logic tms = 1'b1;                              // TAP stays in Test-Logic-Reset
  logic tdi = 1'b0;
  wire tdo;

  pukaki_ans dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tuser(s_axis_tuser),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tready(s_axis_tready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tkeep(m_axis_tkeep),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tuser(m_axis_tuser),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .paddr(paddr),
    .psel(psel),
    .penable(penable),
    .pwrite(pwrite),
    .pwdata(pwdata),
    .prdata(prdata),
    .pready(pready),
    .pslverr(pslverr),
    .irq(irq),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .tck(tck),
    .trst_n(trst_n),
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo)
  );

  // VERDICT
  int errors = 0;
  int errors_before_group = 0;

  task automatic finish_run();
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish(0);
    // keep the caller from running on in this time step
    forever
      #1000.0;
  endtask

  task automatic fail(input string message);
    errors++;
    $display("[%0.1f ns] ERROR %s", $realtime, message);
  endtask

  // the last access's wait states are noted on the falling edge after it completes
  task automatic check_group(input string name);
    @(negedge pclk);
    #0.2;
    $display("CHECK %-82s %s", name, errors == errors_before_group ? "ok" : "FAILED");
    errors_before_group = errors;
  endtask

  // TREE WORDS
  function automatic int node_depth(input int node);
    int depth = 0;
    while (node >= (2 << depth) - 1)
      depth++;
    return depth;
  endfunction

  function automatic logic [15:0] node_address(input int node);
    return TREE_ADDR + 16'(4 * node);
  endfunction

  // predictor 6 is refused, so the list skips it
  function automatic logic [31:0] leaf_word(input int node);
    int predictors[13] = '{0, 1, 2, 3, 4, 5, 7, 8, 9, 10, 11, 12, 13};
    logic [3:0] predictor;
    logic [4:0] leaf_context;
    logic [15:0] offset;
    predictor = 4'(predictors[node % 13]);
    leaf_context = 5'(31 - node);
    offset = node % 2 == 0 ? 16'(4095 - 131 * node) : 16'(-4096 + 127 * (node - 1));
    return {1'b1, predictor, leaf_context, 6'd0, offset};
  endfunction

  function automatic logic [31:0] decision_word(input int node);
    logic [4:0] decision_property;
    logic [15:0] split;
    decision_property = 5'(14 - node);
    split = 16'h7FFF ^ 16'(node * 16'h1111);
    return {1'b0, 10'd0, decision_property, split};
  endfunction

  // second pass covers depths 0 to 3 and leaves one leaf at each of depths 1 to 3
  function automatic logic takes_decision(input int node);
    return node < 15 && node % 3 != 1;
  endfunction

  logic [31:0] tree_expected[TREE_NODES];

  // BUS MONITOR
  // Sampled on the falling edge of pclk, where the bus is settled, to count the wait states of each access.
  int pclk_edge = 0;
  logic monitor_on = 1'b0;
  logic monitor_active = 1'b0;
  int monitor_setup_edge = 0;
  int monitor_waits = 0;
  int complete_edge = -1000;
  logic last_following = 1'b0;                   // of the last completed access
  int last_waits = 0;

  always @(negedge pclk) begin
    pclk_edge++;
    if (psel && !penable) begin
      monitor_active = 1'b1;
      monitor_setup_edge = pclk_edge;
      monitor_waits = 0;
    end else if (psel && penable && monitor_active) begin
      if (pready === 1'b1) begin
        monitor_active = 1'b0;
        last_following = monitor_setup_edge == complete_edge + 1;
        last_waits = monitor_waits;
        complete_edge = pclk_edge;
      end else begin
        monitor_waits++;
      end
    end else begin
      monitor_active = 1'b0;
    end
  end

  int wait_accesses = 0;
  int wait_following = 0;
  int wait_outside = 0;
  int table_read_waits_lowest = 1000;
  int table_read_waits_highest = 0;

  task automatic note_waits(input logic write, input logic [15:0] address, input logic error);
    logic table_read;
    int most;
    table_read = !write && !error && address[15:12] == 4'h1;
    most = table_read ? TABLE_READ_WAITS_MOST : REGISTER_WAITS;
    wait_accesses++;
    if (last_following)
      wait_following++;
    if (table_read) begin
      if (last_waits < table_read_waits_lowest)
        table_read_waits_lowest = last_waits;
      if (last_waits > table_read_waits_highest)
        table_read_waits_highest = last_waits;
    end
    if (last_waits < REGISTER_WAITS || last_waits > most) begin
      wait_outside++;
      fail($sformatf("%s of %h (pslverr %b) took %0d wait states, expected %0d to %0d",
                     write ? "write" : "read", address, error, last_waits, REGISTER_WAITS, most));
    end
  endtask

  // APB MASTER
  realtime apb_done_time = -1.0;

  // A call in the time step of the previous completion puts its setup phase on the completing edge.
  task automatic apb_access(input logic write, input logic [15:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output logic error);
    int waits;
    logic noted;
    noted = monitor_on;
    if ($realtime != apb_done_time)
      @(posedge pclk);
    psel <= 1'b1;
    penable <= 1'b0;
    pwrite <= write;
    paddr <= address;
    pwdata <= write ? data : 32'h0;
    @(posedge pclk);
    penable <= 1'b1;
    waits = 0;
    forever begin
      @(posedge pclk);
      if (pready === 1'b1)
        break;
      waits++;
      if (waits > 1000) begin
        fail($sformatf("APB %s of %h got no pready in 1000 pclk cycles", write ? "write" : "read", address));
        finish_run();
      end
    end
    read_data = prdata;
    error = pslverr;
    psel <= 1'b0;
    penable <= 1'b0;
    apb_done_time = $realtime;

    // the monitor takes the completing edge half a period later
    fork
      begin
        @(negedge pclk);
        #0.1;
        if (noted)
          note_waits(write, address, error);
      end
    join_none
  endtask

  task automatic read_expect(input logic [15:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    logic error;
    apb_access(1'b0, address, 32'h0, data, error);
    if (error !== 1'b0 || data !== expected)
      fail($sformatf("%s: read of %h expected %h, got %h with pslverr %b", what, address, expected, data, error));
  endtask

  // TREE ACCESSES
  task automatic tree_write(input int node, input logic [31:0] word);
    logic [31:0] ignored;
    logic error;
    apb_access(1'b1, node_address(node), word, ignored, error);
    if (error !== 1'b0) begin
      fail($sformatf("write of node %0d, address %h, word %h: pslverr %b", node, node_address(node), word, error));
    end else begin
      tree_expected[node] = word;
    end
  endtask

  task automatic tree_read(input int node);
    logic [31:0] data;
    logic error;
    apb_access(1'b0, node_address(node), 32'h0, data, error);
    if (error !== 1'b0 || data !== tree_expected[node])
      fail($sformatf("MISMATCH node %0d (depth %0d), address %h: expected %h, got %h, pslverr %b", node,
                     node_depth(node), node_address(node), tree_expected[node], data, error));
  endtask

  // Each order is read with no idle cycle between accesses, and the first access follows a pclk of idle.
  task automatic read_order(input string name, input int order[$]);
    int following_before;
    @(posedge pclk);
    #0.1;
    following_before = wait_following;
    foreach (order[k])
      tree_read(order[k]);
    @(negedge pclk);
    #0.2;
    if (wait_following - following_before != order.size() - 1)
      fail($sformatf("%s: %0d of %0d reads followed the previous access at once, expected %0d", name,
                     wait_following - following_before, order.size(), order.size() - 1));
    check_group($sformatf("%s, %0d reads back-to-back", name, order.size()));
  endtask

  task automatic refused_address(input int node, input logic [31:0] word);
    logic [15:0] address;
    logic [31:0] data;
    logic error;
    address = node_address(node);

    apb_access(1'b0, address, 32'h0, data, error);
    if (error !== 1'b1 || data !== 32'h0)
      fail($sformatf("read of node %0d, address %h: expected pslverr and zero, got pslverr %b data %h", node,
                     address, error, data));

    apb_access(1'b1, address, word, data, error);
    if (error !== 1'b1)
      fail($sformatf("write of %h to node %0d, address %h: expected pslverr, got %b", word, node, address, error));

    apb_access(1'b0, address, 32'h0, data, error);
    if (error !== 1'b1 || data !== 32'h0)
      fail($sformatf("read of node %0d, address %h after the write: expected pslverr and zero, got pslverr %b data %h",
                     node, address, error, data));
    check_group($sformatf("address %h (node %0d) refused, read zero, write ignored", address, node));
  endtask

  // POWER-ON RESET
  task automatic power_on_reset();
    logic [31:0] data;
    logic error;
    int reads = 0;
    rst_n = 1'b0;
    presetn = 1'b0;
    trst_n = 1'b0;
    repeat (8) @(posedge pclk);
    #2.1;
    presetn = 1'b1;
    trst_n = 1'b1;
    repeat (2) @(posedge pclk);
    #3.7;
    rst_n = 1'b1;

    // every access is refused until the clk domain leaves reset
    do begin
      apb_access(1'b0, ID_ADDR, 32'h0, data, error);
      reads++;
      if (reads > 50) begin
        fail("the clk domain still refuses APB accesses after 50 reads of ID");
        finish_run();
      end
    end while (error !== 1'b0);
    if (data !== ID_VALUE)
      fail($sformatf("ID read %h, expected %h", data, ID_VALUE));

    monitor_on = 1'b1;
    read_expect(CTRL_ADDR, 32'h0, "CTRL after reset");
    read_expect(STATUS_ADDR, 32'h2, "STATUS after reset (disabled, idle, not receiving)");
    $display("clk domain out of reset at %0.1f ns after %0d reads of ID", $realtime, reads);
    check_group("reset released, block disabled and idle");
  endtask

  // MAIN
  initial begin
    string test_name;
    int order[$];
    int decisions;
    int depth_count[TREE_DEPTHS];
    logic [31:0] stray_word;

    if (!$value$plusargs("period_ns=%f", clk_period))
      clk_period = 1.25;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "tree";
    $display("run %s, clk period %.3f ns", test_name, clk_period);

    fork
      begin
        #(WATCHDOG_NS);
        fail($sformatf("watchdog: run %s still going after %.0f ns", test_name, WATCHDOG_NS));
        finish_run();
      end
    join_none

    if (test_name != "tree") begin
      fail({"unknown test ", test_name});
      finish_run();
    end

    // word plan
    stray_word = leaf_word(TREE_NODES);
    foreach (depth_count[depth])
      depth_count[depth] = 0;
    for (int node = 0; node < TREE_NODES; node++) begin
      depth_count[node_depth(node)]++;
      tree_expected[node] = 32'h0;
      if (leaf_word(node) == stray_word)
        fail($sformatf("word plan: node %0d has the word written past the table", node));
      for (int other = 0; other < node; other++)
        if (leaf_word(node) == leaf_word(other) ||
            (takes_decision(node) && takes_decision(other) && decision_word(node) == decision_word(other)))
          fail($sformatf("word plan: nodes %0d and %0d share a word", node, other));
    end
    foreach (depth_count[depth])
      if (depth_count[depth] != 1 << depth)
        fail($sformatf("word plan: %0d nodes at depth %0d", depth_count[depth], depth));

    power_on_reset();

    // leaf pass
    for (int node = 0; node < TREE_NODES; node++)
      tree_write(node, leaf_word(node));
    check_group($sformatf("leaf words written to nodes 0 to %0d", TREE_NODES - 1));

    order.delete();
    for (int node = 0; node < TREE_NODES; node++)
      order.push_back(node);
    read_order("leaf words read back, ascending", order);

    // decision pass
    decisions = 0;
    for (int node = TREE_NODES - 1; node >= 0; node--)
      if (takes_decision(node)) begin
        tree_write(node, decision_word(node));
        decisions++;
      end
    check_group($sformatf("decision words written to %0d nodes of depths 0 to 3", decisions));

    // read-back orders
    read_order("mixed words read back, ascending", order);

    order.reverse();
    read_order("mixed words read back, descending", order);

    order.delete();
    for (int node = 0; node < TREE_NODES / 2; node++) begin
      order.push_back(node);
      order.push_back(TREE_NODES - 1 - node);
    end
    order.push_back(TREE_NODES / 2);
    read_order("mixed words read back, ends inward (0, 30, 1, 29, ...)", order);

    order.delete();
    for (int round = 0; round < 16; round++)
      foreach (DEPTH_ORDER[k])
        if (round < 1 << DEPTH_ORDER[k])
          order.push_back((1 << DEPTH_ORDER[k]) - 1 + round);
    read_order("mixed words read back, depths 0, 4, 1, 3, 2 in turn", order);

    // addresses past the table
    refused_address(TREE_NODES, stray_word);
    refused_address(32, stray_word);
    refused_address(63, stray_word);

    order.delete();
    for (int node = 0; node < TREE_NODES; node++)
      order.push_back(node);
    read_order("nodes 0 to 30 unchanged after the refused writes", order);

    // wait states
    $display("APB wait states: %0d accesses, %0d back-to-back, %0d outside bounds, table reads %0d to %0d",
             wait_accesses, wait_following, wait_outside, table_read_waits_lowest, table_read_waits_highest);
    check_group("APB wait states 4, or 4 to 5 for an accepted table read");

    $display("run done at %0.1f ns, %0d errors", $realtime, errors);
    finish_run();
  end

endmodule
