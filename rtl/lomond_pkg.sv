// Sizes and constants shared by every Lomond-DPDO unit.
package lomond_pkg;

  localparam int LANES    = 4;
  localparam int TERMS    = 28;
  localparam int ENTRIES  = 434;
  localparam int TRIANGLE = 406;
  localparam int SLOT     = (ENTRIES + LANES - 1) / LANES;
  localparam int INSTANTS = 256;
  localparam int PRIME    = 4;
  localparam int DRAIN    = 16;                  // lane and residual pipeline flush after the last slot
  localparam int ARM_LEAD = 64;

  localparam int SLOT_W   = 7;

  // Equal copies of the slot's bank select: the last feeds the regressor bank's entry write decode, the others its read
  // multiplexers.
  localparam int BANK_COPIES = 5;
  localparam int INSTANT_W = 8;

  // Fit end codes (STATUS.ERROR)
  localparam logic [3:0] ERR_NONE        = 4'd0;
  localparam logic [3:0] ERR_REF_GAP     = 4'd1;
  localparam logic [3:0] ERR_EARLY_BURST = 4'd2;
  localparam logic [3:0] ERR_BURST_GAP   = 4'd3;
  localparam logic [3:0] ERR_TIMEOUT     = 4'd4;
  localparam logic [3:0] ERR_FB_RESET    = 4'd5;
  localparam logic [3:0] ERR_APB_RESET   = 4'd6;

  // Writer done status
  localparam logic [1:0] FB_OK          = 2'd0;
  localparam logic [1:0] FB_EARLY_BURST = 2'd1;
  localparam logic [1:0] FB_BURST_GAP   = 2'd2;

  localparam logic [31:0] ID_VALUE = 32'h4C44_5000 | 32'(LANES);

endpackage
