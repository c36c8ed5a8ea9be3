// Reset pin synchronizer that holds its reset until every partner domain has returned it.
module lomond_reset_sync #(
  parameter int PARTNERS = 1
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic [PARTNERS-1:0] partner_rst_n,   // reset pins of the partner domains
  input  logic [PARTNERS-1:0] returned,        // this domain's reset as seen by each partner, synchronized back
  output logic                rst
);

  logic                pin_stage1;
  logic                pin_stage2;
  logic [PARTNERS-1:0] partner_released;      // partner pins high, in this clock
  logic                rst_hold;

  // PIN SYNCHRONIZER
  always_ff @(posedge clk) begin
    pin_stage1 <= rst_n;
    pin_stage2 <= pin_stage1;
  end

  // PARTNER PINS
  lomond_sync #(
    .WIDTH (PARTNERS)
  ) u_partner_sync (
    .clk (clk),
    .d   (partner_rst_n),
    .q   (partner_released)
  );

  // HOLD UNTIL RETURNED
  // A return is read only while its partner's pin is high, because at power-up the return can hold an arbitrary value
  // until the partner's clock has run through its own reset.
  always_ff @(posedge clk) begin
    if (!pin_stage2) begin
      rst_hold <= 1'b1;
    end else if (&(returned & partner_released)) begin
      rst_hold <= 1'b0;
    end
  end

  assign rst = rst_hold;

endmodule
