// Eight-tap band-limiting filter shared by all 28 terms, with its history macro.
module lomond_bl_filter
  import lomond_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,
  input  logic [127:0]         cfg_taps,       // tap t in bits 16t+15:16t

  input  logic                 slot_run,
  input  logic                 basis_valid,
  input  logic [INSTANT_W-1:0] basis_instant,

  input  logic                 term_valid,
  input  logic [4:0]           term_index,
  input  logic [127:0]         term_values,

  output logic                 phi_valid,
  output logic [4:0]           phi_index,
  output logic [31:0]          phi_value
);

  localparam logic signed [31:0] ROUND = 32'sd16384;

  function automatic logic [15:0] saturate(input logic signed [34:0] sum);
    logic signed [19:0] shifted;
    shifted = 20'(sum >>> 15);
    if (shifted > 20'sd32767) begin
      return 16'h7FFF;
    end
    if (shifted < -20'sd32768) begin
      return 16'h8000;
    end
    return shifted[15:0];
  endfunction

  // A term that arrives in cycle t reads its old values in cycles t and t+1, writes its new ones in t+1 and t+2,
  // multiplies its I parts in t+3 and its Q parts in t+4, and leaves as phi in cycle t+9.
  logic [7:0] live;                            // live[d]: a term arrived d+1 cycles ago

  // CLOCK GATE
  logic gclk;

  lomond_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (term_valid | (|live) | phi_valid | rst),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  // TERM INTAKE
  logic [127:0] fresh;                         // b_k(m-3..m)
  logic [4:0]   index;

  always_ff @(posedge gclk) begin
    if (rst) begin
      live <= '0;
    end else begin
      live <= {live[6:0], term_valid};
    end
  end

  always_ff @(posedge gclk) begin
    if (term_valid) begin
      fresh <= term_values;
      index <= term_index;
    end
  end

  // HISTORY
  // Term k keeps b_k(m-7..m-4) in words 4k+2h and 4k+2h+1. The halves swap every instant, so the new values go to
  // half 1-h and are read back as the old ones of the next instant.
  logic        half;
  logic        history_ren;
  logic [6:0]  history_raddr;
  logic        history_wen;
  logic [6:0]  history_waddr;
  logic [63:0] history_wdata;
  logic [63:0] history_rdata;
  logic [63:0] history;

  assign half          = basis_instant[0];
  assign history_ren   = term_valid | live[0];
  assign history_raddr = live[0] ? {index, half, 1'b1} : {term_index, half, 1'b0};
  assign history_wen   = live[0] | live[1];
  assign history_waddr = {index, ~half, live[1]};
  assign history_wdata = live[1] ? fresh[127:64] : fresh[63:0];

  lomond_regfile_128x64 u_history (
    .wclk  (clk),
    .wen   (history_wen),
    .waddr (history_waddr),
    .wdata (history_wdata),
    .rclk  (clk),
    .ren   (history_ren),
    .raddr (history_raddr),
    .rdata (history_rdata)
  );

  // Instant 0 of a phase reads what the previous phase left, which stands for samples before the window and must
  // read as zero.
  assign history = (basis_instant == '0) ? '0 : history_rdata;

  // TAPS
  // The taps are copied next to the multipliers, because the register file sits at the far edge of the block. A TAPS
  // write is refused while a fit runs, and the gate opens with the first term, so the copy is current before the
  // first multiply.
  logic [15:0] tap [8];

  always_ff @(posedge gclk) begin
    for (int t = 0; t < 8; t++) begin
      tap[t] <= cfg_taps[16*t +: 16];
    end
  end

  // OPERANDS
  // Tap t multiplies b_k(m-t). The I parts are loaded first and the Q parts one cycle later.
  logic [63:0]  older;                         // b_k(m-7), b_k(m-6)
  logic [31:0]  sample [8];
  logic [15:0]  value [8];
  logic [15:0]  value_q [8];

  always_ff @(posedge gclk) begin
    if (live[0]) begin
      older <= history;
    end
  end

  assign sample[0] = fresh[127:96];
  assign sample[1] = fresh[95:64];
  assign sample[2] = fresh[63:32];
  assign sample[3] = fresh[31:0];
  assign sample[4] = history[63:32];
  assign sample[5] = history[31:0];
  assign sample[6] = older[63:32];
  assign sample[7] = older[31:0];

  always_ff @(posedge gclk) begin
    for (int t = 0; t < 8; t++) begin
      if (live[1]) begin
        value[t] <= sample[t][15:0];
        value_q[t] <= sample[t][31:16];
      end else if (live[2]) begin
        value[t] <= value_q[t];
      end
    end
  end

  // 16x8 HALVES
  logic signed [23:0] high [8];
  logic signed [23:0] low [8];

  always_ff @(posedge gclk) begin
    for (int t = 0; t < 8; t++) begin
      high[t] <= 24'($signed(value[t]) * $signed(tap[t][15:8]));
      low[t] <= 24'($signed(value[t]) * $signed({1'b0, tap[t][7:0]}));
    end
  end

  // HALF SUMS
  // The rounding constant rides on tap 0.
  logic signed [31:0] product [8];

  always_ff @(posedge gclk) begin
    for (int t = 0; t < 8; t++) begin
      product[t] <= (32'(high[t]) <<< 8) + 32'(low[t]) + ((t == 0) ? ROUND : 32'sd0);
    end
  end

  // ADDER TREE
  // Two-input adds only, one carry-propagate add a stage.
  logic signed [32:0] sum_pair [4];            // taps 2i and 2i+1
  logic signed [33:0] sum_near;                // taps 0 to 3
  logic signed [33:0] sum_far;                 // taps 4 to 7

  always_ff @(posedge gclk) begin
    for (int i = 0; i < 4; i++) begin
      sum_pair[i] <= 33'(product[2*i]) + 33'(product[2*i + 1]);
    end
  end

  always_ff @(posedge gclk) begin
    sum_near <= 34'(sum_pair[0]) + 34'(sum_pair[1]);
    sum_far <= 34'(sum_pair[2]) + 34'(sum_pair[3]);
  end

  // OUTPUT
  logic [15:0] total;
  logic [4:0]  index_read;
  logic [4:0]  index_product;
  logic [4:0]  index_sum;

  assign total = saturate(35'(sum_near) + 35'(sum_far));

  always_ff @(posedge gclk) begin
    if (live[1]) begin
      index_read <= index;
    end
    if (live[3]) begin
      index_product <= index_read;
    end
    if (live[5]) begin
      index_sum <= index_product;
    end
    if (live[6]) begin
      phi_value[15:0] <= total;
    end
    if (live[7]) begin
      phi_index <= index_sum;
      phi_value[31:16] <= total;
    end
  end

  always_ff @(posedge gclk) begin
    if (rst) begin
      phi_valid <= 1'b0;
    end else begin
      phi_valid <= live[7];
    end
  end

  // CHECKS
  always @(posedge clk) begin
    if (!rst) begin
      assert (!(term_valid && live[0])) else $error("terms less than two cycles apart");
      assert (!term_valid || (slot_run && basis_valid)) else $error("term outside a basis slot");
      assert (!phi_valid || slot_run) else $error("regressor written after its slot");
    end
  end

endmodule
