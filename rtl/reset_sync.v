// Reset synchronizer giving an active-high reset, asserted at once and released on the clock.
module reset_sync (
  input  clk,
  input  reset_n,    // asynchronous, active low
  input  test_mode,  // scan takes the pin straight to the domain's reset
  input  extend,     // keeps the reset after release while high
  output rst
);

  // SYNCHRONIZER
  // Both stages clear from the pin, so a pulse between two clock edges still resets the domain. These
  // are the only flops outside the TAP without a scan twin, because the kit has no scan flop with an
  // asynchronous clear.
  reg stage1;
  reg stage2;

  always @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // RELEASE
  reg  rst_hold;
  wire rst_sync = ~stage2 | rst_hold;

  always @(posedge clk) begin
    rst_hold <= rst_sync & extend;
  end

  assign rst = test_mode ? ~reset_n : rst_sync;

endmodule
