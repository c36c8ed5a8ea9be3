// Shift harness that drives a pattern into every scan input of the lomond_dpdo netlist and prints the scan outputs.
`timescale 1ns/1ps

module scan_shift_tb;

  localparam real SCAN_HALF = 5.0;
  localparam integer MAX_CYCLES = 4096;

  // CLOCKS
  // Test mode selects scan_clk at every clock mux, so the functional clocks stay low.
  reg core_clk = 1'b0;
  reg fb_clk = 1'b0;
  reg apb_clk = 1'b0;
  reg scan_clk = 1'b0;

  // MODE
  reg test_mode = 1'b1;
  reg scan_en = 1'b1;
  reg core_rst_n = 1'b1;
  reg fb_rst_n = 1'b1;
  reg apb_rst_n = 1'b1;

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
  reg [15:0] scan_in = 16'd0;

  // OUTPUTS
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

  // PATTERN
  reg [15:0] pattern [0:MAX_CYCLES-1];
  integer cycles;
  integer cycle;
  reg [8*256-1:0] pattern_file;

  // SHIFT
  // scan_in changes on the falling edge, and scan_out is sampled there, half a period after the edge that moved it.
  initial begin
    if (!$value$plusargs("cycles=%d", cycles) || !$value$plusargs("pattern=%s", pattern_file)) begin
      $display("SCAN_SHIFT ERROR needs +cycles=N and +pattern=FILE");
      $finish;
    end
    if (cycles > MAX_CYCLES) begin
      $display("SCAN_SHIFT ERROR %0d cycles, at most %0d", cycles, MAX_CYCLES);
      $finish;
    end
    $readmemh(pattern_file, pattern, 0, cycles - 1);
    scan_in = pattern[0];
    #(SCAN_HALF);
    for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
      #(SCAN_HALF) scan_clk = 1'b1;
      #(SCAN_HALF) scan_clk = 1'b0;
      $display("SHIFT %0d %b %b", cycle, scan_in, scan_out);
      if (cycle + 1 < cycles) begin
        scan_in = pattern[cycle + 1];
      end
    end
    $display("SCAN_SHIFT DONE %0d", cycles);
    $finish;
  end

endmodule
