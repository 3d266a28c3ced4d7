// RELEASE RULE
// The packer may release the reader's group only from the third cycle after the reader has
// sent that group's last sample, and once for it.
module release_rule (
  input  clk,
  input  rst,
  input  sample_valid,
  input  sample_last,
  input  stack_release,
  output allowed
);

  reg       pending;
  reg [1:0] age;

  always @(posedge clk) begin
    if (rst || stack_release) begin
      pending <= 1'b0;
    end else if (sample_valid && sample_last) begin
      pending <= 1'b1;
      age     <= 2'd0;
    end else if (age != 2'd3) begin
      age <= age + 2'd1;
    end
  end

  assign allowed = pending && age >= 2'd2;

endmodule

// FIRST RULE
// A sample that follows the last sample of a group is flagged first.
module first_rule (
  input  clk,
  input  rst,
  input  valid,
  input  first,
  input  last,
  output allowed
);

  reg after_last;

  always @(posedge clk) begin
    if (rst)
      after_last <= 1'b0;
    else if (valid)
      after_last <= last;
  end

  assign allowed = !valid || !after_last || first;

endmodule
