// One complex multiply-accumulate lane with its accumulator macro.
module lomond_lane
  import lomond_pkg::*;
(
  input  logic                clk,
  input  logic                rst,
  input  logic                scan_en,
  input  logic [3:0]          cfg_shift,

  input  logic                op_valid,
  input  logic                op_first,
  input  logic [SLOT_W-1:0]   op_word,
  input  logic [31:0]         op_a,
  input  logic [31:0]         op_b,
  output logic                saturated,      // pulse when a part is clipped

  // READBACK (only while no fit runs; data the cycle after rd_en)
  input  logic                rd_en,
  input  logic [SLOT_W-1:0]   rd_addr,
  output logic [63:0]         rd_data
);

  // STAGE CONTROL
  // Stage 0 holds the operands, 1 the partial products, 2 the real products, 3 the complex product, 4 the scaled
  // product and 5 the unclipped sum on its way into the macro.
  logic              valid_0, valid_1, valid_2, valid_3, valid_4, valid_5;
  logic              first_0, first_1, first_2, first_3, first_4;
  logic [SLOT_W-1:0] word_0, word_1, word_2, word_3, word_4, word_5;

  // CLOCK GATE
  logic pipe_busy;
  logic gate_enable;
  logic gclk;

  assign pipe_busy   = op_valid | valid_0 | valid_1 | valid_2 | valid_3 | valid_4 | valid_5 | saturated;
  assign gate_enable = pipe_busy | rst;

  lomond_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  // VALID PIPELINE
  always_ff @(posedge gclk) begin
    if (rst) begin
      valid_0 <= 1'b0;
      valid_1 <= 1'b0;
      valid_2 <= 1'b0;
      valid_3 <= 1'b0;
      valid_4 <= 1'b0;
      valid_5 <= 1'b0;
    end else begin
      valid_0 <= op_valid;
      valid_1 <= valid_0;
      valid_2 <= valid_1;
      valid_3 <= valid_2;
      valid_4 <= valid_3;
      valid_5 <= valid_4;
    end
  end

  always_ff @(posedge gclk) begin
    first_0 <= op_first;
    first_1 <= first_0;
    first_2 <= first_1;
    first_3 <= first_2;
    first_4 <= first_3;
    word_0  <= op_word;
    word_1  <= word_0;
    word_2  <= word_1;
    word_3  <= word_2;
    word_4  <= word_3;
    word_5  <= word_4;
  end

  // OPERANDS
  logic signed [15:0] a_i, a_q, b_i, b_q;

  always_ff @(posedge gclk) begin
    a_i <= op_a[15:0];
    a_q <= op_a[31:16];
    b_i <= op_b[15:0];
    b_q <= op_b[31:16];
  end

  // PARTIAL PRODUCTS
  // Each 16x16 product is split on the bytes of b: the low byte is unsigned, the high byte carries the sign.
  logic signed [23:0] ii_lo, ii_hi, qq_lo, qq_hi, qi_lo, qi_hi, iq_lo, iq_hi;

  always_ff @(posedge gclk) begin
    ii_lo <= 24'(a_i * $signed({1'b0, b_i[7:0]}));
    ii_hi <= 24'(a_i * $signed(b_i[15:8]));
    qq_lo <= 24'(a_q * $signed({1'b0, b_q[7:0]}));
    qq_hi <= 24'(a_q * $signed(b_q[15:8]));
    qi_lo <= 24'(a_q * $signed({1'b0, b_i[7:0]}));
    qi_hi <= 24'(a_q * $signed(b_i[15:8]));
    iq_lo <= 24'(a_i * $signed({1'b0, b_q[7:0]}));
    iq_hi <= 24'(a_i * $signed(b_q[15:8]));
  end

  // REAL PRODUCTS
  logic signed [31:0] prod_ii, prod_qq, prod_qi, prod_iq;

  always_ff @(posedge gclk) begin
    prod_ii <= (32'(ii_hi) <<< 8) + 32'(ii_lo);
    prod_qq <= (32'(qq_hi) <<< 8) + 32'(qq_lo);
    prod_qi <= (32'(qi_hi) <<< 8) + 32'(qi_lo);
    prod_iq <= (32'(iq_hi) <<< 8) + 32'(iq_lo);
  end

  // COMPLEX PRODUCT A * CONJ(B)
  logic signed [32:0] cplx_i, cplx_q;

  always_ff @(posedge gclk) begin
    cplx_i <= 33'(prod_ii) + 33'(prod_qq);
    cplx_q <= 33'(prod_qi) - 33'(prod_iq);
  end

  // SCALE
  logic signed [32:0] scaled_i, scaled_q;

  always_ff @(posedge gclk) begin
    scaled_i <= cplx_i >>> cfg_shift;
    scaled_q <= cplx_q >>> cfg_shift;
  end

  // ACCUMULATE
  // The read of word_3 is issued in the cycle that scales it, so the read data and the scaled product meet in the
  // next cycle and the sum is written in the one after. The same word is not read again before the next slot. The
  // first instant of a fit takes zero in place of the read data, so no clearing pass is needed.
  logic               acc_ren;
  logic [SLOT_W-1:0]  acc_raddr;
  logic [63:0]        acc_rdata;
  logic signed [31:0] old_i, old_q;
  logic signed [32:0] total_i, total_q;

  assign acc_ren   = rd_en | (valid_3 & ~first_3);
  assign acc_raddr = rd_en ? rd_addr : word_3;
  assign old_i     = first_4 ? 32'sd0 : $signed(acc_rdata[31:0]);
  assign old_q     = first_4 ? 32'sd0 : $signed(acc_rdata[63:32]);

  always_ff @(posedge gclk) begin
    total_i <= scaled_i + 33'(old_i);
    total_q <= scaled_q + 33'(old_q);
  end

  always @(posedge clk) begin
    if (!rst) begin
      assert (!(rd_en && valid_3 && !first_3))
        else $error("readback meets an accumulator read of word %0d", word_3);
    end
  end

  // SATURATION
  // Clipping is done on the way into the macro, so the cycle behind the read holds only the add.
  logic        clip_i, clip_q;
  logic [31:0] sum_i, sum_q;

  assign clip_i = total_i[32] ^ total_i[31];
  assign clip_q = total_q[32] ^ total_q[31];
  assign sum_i  = clip_i ? {total_i[32], {31{~total_i[32]}}} : total_i[31:0];
  assign sum_q  = clip_q ? {total_q[32], {31{~total_q[32]}}} : total_q[31:0];

  always_ff @(posedge gclk) begin
    if (rst) begin
      saturated <= 1'b0;
    end else begin
      saturated <= valid_5 & (clip_i | clip_q);
    end
  end

  // MACRO
  lomond_regfile_128x64 u_acc_ram (
    .wclk  (clk),
    .wen   (valid_5),
    .waddr (word_5),
    .wdata ({sum_q, sum_i}),
    .rclk  (clk),
    .ren   (acc_ren),
    .raddr (acc_raddr),
    .rdata (acc_rdata)
  );

  assign rd_data = acc_rdata;

endmodule
