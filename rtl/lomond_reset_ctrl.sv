// Reset synchronizers of the three domains, their carries and the hold until every partner has seen a reset.
module lomond_reset_ctrl (
  input  logic core_clk,
  input  logic fb_clk,
  input  logic apb_clk,
  input  logic core_rst_n,
  input  logic fb_rst_n,
  input  logic apb_rst_n,

  output logic core_rst,
  output logic fb_rst,
  output logic apb_rst,
  output logic core_rst_seen_fb,    // in fb_clk
  output logic core_rst_seen_apb,   // in apb_clk
  output logic fb_rst_seen_core,    // in core_clk
  output logic apb_rst_seen_core    // in core_clk
);

  logic [1:0] core_returned;   // bit 0 from fb, bit 1 from apb
  logic       fb_returned;
  logic       apb_returned;

  // DOMAIN RESETS
  lomond_reset_sync #(
    .PARTNERS (2)
  ) u_core_reset_sync (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .partner_rst_n ({apb_rst_n, fb_rst_n}),
    .returned      (core_returned),
    .rst           (core_rst)
  );

  lomond_reset_sync #(
    .PARTNERS (1)
  ) u_fb_reset_sync (
    .clk           (fb_clk),
    .rst_n         (fb_rst_n),
    .partner_rst_n (core_rst_n),
    .returned      (fb_returned),
    .rst           (fb_rst)
  );

  lomond_reset_sync #(
    .PARTNERS (1)
  ) u_apb_reset_sync (
    .clk           (apb_clk),
    .rst_n         (apb_rst_n),
    .partner_rst_n (core_rst_n),
    .returned      (apb_returned),
    .rst           (apb_rst)
  );

  // CARRIES
  lomond_sync u_core_to_fb (
    .clk (fb_clk),
    .d   (core_rst),
    .q   (core_rst_seen_fb)
  );

  lomond_sync u_core_to_apb (
    .clk (apb_clk),
    .d   (core_rst),
    .q   (core_rst_seen_apb)
  );

  lomond_sync u_fb_to_core (
    .clk (core_clk),
    .d   (fb_rst),
    .q   (fb_rst_seen_core)
  );

  lomond_sync u_apb_to_core (
    .clk (core_clk),
    .d   (apb_rst),
    .q   (apb_rst_seen_core)
  );

  // RETURNS
  lomond_sync u_core_return_fb (
    .clk (core_clk),
    .d   (core_rst_seen_fb),
    .q   (core_returned[0])
  );

  lomond_sync u_core_return_apb (
    .clk (core_clk),
    .d   (core_rst_seen_apb),
    .q   (core_returned[1])
  );

  lomond_sync u_fb_return (
    .clk (fb_clk),
    .d   (fb_rst_seen_core),
    .q   (fb_returned)
  );

  lomond_sync u_apb_return (
    .clk (apb_clk),
    .d   (apb_rst_seen_core),
    .q   (apb_returned)
  );

endmodule
