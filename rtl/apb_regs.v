// APB slave that carries each access into the clk domain and returns its response.
module apb_regs (
  input             pclk,
  input             prst,
  input      [15:0] paddr,
  input             psel,
  input             penable,
  input             pwrite,
  input      [31:0] pwdata,
  output reg [31:0] prdata,
  output reg        pready,
  output reg        pslverr,
  output            irq,
  output reg        req,
  output reg [15:0] req_addr,
  output reg        req_write,
  output reg [31:0] req_wdata,
  input             ack,         // from clk
  input      [31:0] ack_rdata,   // from clk, stable while ack is high
  input             ack_error,   // from clk, stable while ack is high
  input             clk_reset,   // from clk
  input             irq_level,   // from clk
  output reg        reset_ack    // to clk
);

  localparam IDLE    = 2'd0;
  localparam REQUEST = 2'd1;
  localparam RELEASE = 2'd2;

  // SYNCHRONIZERS
  wire ack_seen;
  wire reset_seen;

  sync_2ff #(.WIDTH(3)) u_sync (
    .clk (pclk),
    .d   ({irq_level, clk_reset, ack}),
    .q   ({irq, reset_seen, ack_seen})
  );

  // ACCESS CONTROL
  reg [1:0] state;

  wire access_open = psel & penable & ~pready;
  wire start_request = (state == IDLE) & access_open & ~reset_seen & ~reset_ack & ~ack_seen;

  // The clk domain's acknowledge is taken ahead of its reset, so that an access it has applied is
  // answered with its own response.
  always @(posedge pclk) begin
    if (prst) begin
      state   <= IDLE;
      req     <= 1'b0;
      pready  <= 1'b0;
      pslverr <= 1'b0;
      prdata  <= 32'd0;
    end else begin
      pready  <= 1'b0;
      pslverr <= 1'b0;
      prdata  <= 32'd0;
      case (state)
        IDLE: begin
          if (start_request) begin
            req   <= 1'b1;
            state <= REQUEST;
          end else if (access_open && reset_seen) begin
            pready  <= 1'b1;
            pslverr <= 1'b1;
          end
        end
        REQUEST: begin
          if (ack_seen) begin
            req     <= 1'b0;
            pready  <= 1'b1;
            pslverr <= ack_error;
            prdata  <= ack_error ? 32'd0 : ack_rdata;
            state   <= RELEASE;
          end else if (reset_seen) begin
            req     <= 1'b0;
            pready  <= 1'b1;
            pslverr <= 1'b1;
            state   <= RELEASE;
          end
        end
        default: begin
          if (access_open && reset_seen) begin
            pready  <= 1'b1;
            pslverr <= 1'b1;
          end
          state <= IDLE;
        end
      endcase
    end
  end

  // held stable while req is high, and kept through prst so that a request cut by it never changes under the clk side
  always @(posedge pclk) begin
    if (start_request) begin
      req_addr  <= paddr;
      req_write <= pwrite;
      req_wdata <= pwdata;
    end
  end

  // RESET HANDSHAKE
  always @(posedge pclk) begin
    if (prst)
      reset_ack <= 1'b1;
    else
      reset_ack <= reset_seen & ~req;
  end

endmodule
