// Reset pin synchronizer that holds its reset until every partner domain has returned it.
module lomond_reset_sync #(
  parameter int PARTNERS = 1
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic [PARTNERS-1:0] returned,   // this domain's reset as seen by each partner, synchronized back
  output logic                rst
);

  logic pin_stage1;
  logic pin_stage2;
  logic rst_hold;

  // PIN SYNCHRONIZER
  always_ff @(posedge clk) begin
    pin_stage1 <= rst_n;
    pin_stage2 <= pin_stage1;
  end

  // HOLD UNTIL RETURNED
  always_ff @(posedge clk) begin
    if (!pin_stage2) begin
      rst_hold <= 1'b1;
    end else if (&returned) begin
      rst_hold <= 1'b0;
    end
  end

  assign rst = rst_hold;

endmodule
