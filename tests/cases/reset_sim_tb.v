// Reset harness that expects every control output of the lomond_dpdo netlist to be known once the resets have acted.
`timescale 1ns/1ps

module reset_sim_tb;

  localparam real CORE_HALF = 0.5;
  localparam real FB_HALF = 2.0;
  localparam real APB_HALF = 5.0;
  localparam real SCAN_HALF = 5.0;
  localparam integer RESET_CYCLES = 8;
  localparam integer SETTLE_CYCLES = 20;    // of apb_clk, the slowest clock
  localparam integer WATCH_CYCLES = 20;     // of apb_clk

  // CLOCKS
  reg core_clk = 1'b0;
  reg fb_clk = 1'b0;
  reg apb_clk = 1'b0;
  reg scan_clk = 1'b0;

  // The domains start apart so that no two clocks share an edge.
  initial forever #(CORE_HALF) core_clk = ~core_clk;
  initial #0.3 forever #(FB_HALF) fb_clk = ~fb_clk;
  initial #1.7 forever #(APB_HALF) apb_clk = ~apb_clk;
  initial #2.9 forever #(SCAN_HALF) scan_clk = ~scan_clk;

  // RESETS
  reg core_rst_n = 1'b0;
  reg fb_rst_n = 1'b0;
  reg apb_rst_n = 1'b0;

  // DATA INPUTS
  reg ref_valid = 1'b0;
  reg [47:0] ref_data = 48'd0;
  reg obs_valid = 1'b0;
  reg [55:0] obs_data = 56'd0;
  reg apb_psel = 1'b0;
  reg apb_penable = 1'b0;
  reg apb_pwrite = 1'b0;
  reg [13:0] apb_paddr = 14'd0;
  reg [31:0] apb_pwdata = 32'd0;
  reg [3:0] apb_pstrb = 4'd0;
  reg [2:0] apb_pprot = 3'd0;
  reg test_mode = 1'b0;
  reg scan_en = 1'b0;
  reg [15:0] scan_in = 16'd0;

  // CONTROL OUTPUTS
  wire cap_trigger;
  wire [1:0] cap_phase;
  wire apb_pready;
  wire [31:0] apb_prdata;
  wire apb_pslverr;
  wire irq;
  wire [15:0] scan_out;

  lomond_dpdo dut (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .ref_valid   (ref_valid),
    .ref_data    (ref_data),
    .cap_trigger (cap_trigger),
    .cap_phase   (cap_phase),
    .fb_clk      (fb_clk),
    .fb_rst_n    (fb_rst_n),
    .obs_valid   (obs_valid),
    .obs_data    (obs_data),
    .apb_clk     (apb_clk),
    .apb_rst_n   (apb_rst_n),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_pstrb   (apb_pstrb),
    .apb_pprot   (apb_pprot),
    .apb_pready  (apb_pready),
    .apb_prdata  (apb_prdata),
    .apb_pslverr (apb_pslverr),
    .irq         (irq),
    .scan_clk    (scan_clk),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // RESET RELEASE
  // Each reset is released on a falling edge of its own clock, after RESET_CYCLES rising edges: of its own clock by
  // default, and of apb_clk, the slowest, for all three when RESET_TOGETHER is defined (the power-up sequence).
`ifdef RESET_TOGETHER
  initial begin
    repeat (RESET_CYCLES) @(posedge apb_clk);
    @(negedge core_clk) core_rst_n = 1'b1;
  end
  initial begin
    repeat (RESET_CYCLES) @(posedge apb_clk);
    @(negedge fb_clk) fb_rst_n = 1'b1;
  end
`else
  initial begin
    repeat (RESET_CYCLES) @(posedge core_clk);
    @(negedge core_clk) core_rst_n = 1'b1;
  end
  initial begin
    repeat (RESET_CYCLES) @(posedge fb_clk);
    @(negedge fb_clk) fb_rst_n = 1'b1;
  end
`endif
  initial begin
    repeat (RESET_CYCLES) @(posedge apb_clk);
    @(negedge apb_clk) apb_rst_n = 1'b1;
  end

  // CHECK
  integer unknown = 0;
  integer samples = 0;

  task note(input [8*12-1:0] name);
    begin
      if (unknown < 20) begin
        $display("reset_sim: %0s unknown at %0.3f ns", name, $realtime);
      end
      unknown = unknown + 1;
    end
  endtask

  initial begin
    wait (core_rst_n && fb_rst_n && apb_rst_n);
    repeat (SETTLE_CYCLES) @(posedge apb_clk);
    $display("reset_sim: resets released, watching from %0.3f ns", $realtime);
    repeat (WATCH_CYCLES * 10) begin
      @(negedge core_clk);
      samples = samples + 1;
      if (^cap_trigger === 1'bx) note("cap_trigger");
      if (^cap_phase === 1'bx) note("cap_phase");
      if (^apb_pready === 1'bx) note("apb_pready");
      if (^apb_pslverr === 1'bx) note("apb_pslverr");
      if (^irq === 1'bx) note("irq");
      if (^scan_out === 1'bx) note("scan_out");
    end
    $display("reset_sim: cap_trigger=%b cap_phase=%b apb_pready=%b apb_pslverr=%b irq=%b scan_out=%b",
             cap_trigger, cap_phase, apb_pready, apb_pslverr, irq, scan_out);
    if (unknown == 0) begin
      $display("RESET_SIM PASS %0d samples", samples);
    end else begin
      $display("RESET_SIM FAIL %0d unknown readings in %0d samples", unknown, samples);
    end
    $finish;
  end

endmodule
