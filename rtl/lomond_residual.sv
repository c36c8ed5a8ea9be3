// Residual e = y - sum c_k phi_k and its power per phase, with the coefficient macro.
module lomond_residual
  import lomond_pkg::*;
(
  input  logic                clk,
  input  logic                rst,
  input  logic                scan_en,
  input  logic                cfg_coef_bank,
  input  logic                fit_start,      // clears the powers

  input  logic                slot_run,
  input  logic [SLOT_W-1:0]   slot_cycle,
  input  logic                lane_valid,
  input  logic [1:0]          lane_phase,

  // BANK OPERANDS
  output logic [4:0]          res_index,
  input  logic [31:0]         res_phi,
  input  logic [31:0]         res_y,

  // COEFFICIENT ACCESS FROM THE REGISTER FILE
  input  logic                coef_req,       // level, held until coef_ack
  input  logic                coef_write,
  input  logic [5:0]          coef_addr,
  input  logic [27:0]         coef_wdata,
  output logic                coef_ack,       // pulse
  output logic [27:0]         coef_rdata,

  output logic [4*48-1:0]     power           // phase p in bits 48p+47:48p
);

  localparam logic [SLOT_W-1:0] LAST_TERM = SLOT_W'(TERMS - 1);

  // CLOCK GATE
  logic issue;
  logic term_busy;
  logic square_busy;
  logic coef_busy;
  logic gate_enable;
  logic gclk;

  assign gate_enable = rst | fit_start | issue | term_busy | square_busy | coef_req | coef_busy;

  lomond_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  // SLOT READS
  // Coefficient k and regressor k are read in slot cycle k. The index register runs one cycle ahead of slot_cycle
  // and returns to 0 in the cycle after the last read, so it is 0 whenever the gate opens for a new slot.
  assign issue = slot_run & lane_valid & (slot_cycle <= LAST_TERM);

  always_ff @(posedge gclk) begin
    if (rst) begin
      res_index <= '0;
    end else if (issue && slot_cycle < LAST_TERM) begin
      res_index <= 5'(slot_cycle) + 5'd1;
    end else begin
      res_index <= '0;
    end
  end

  always @(posedge clk) begin
    if (!rst && issue) begin
      assert (res_index == 5'(slot_cycle))
        else $error("res_index %0d out of step with slot_cycle %0d", res_index, slot_cycle);
    end
  end

  // COEFFICIENT MACRO
  // Register file accesses take the cycles that the slot reads leave free, one access in flight at a time.
  logic        coef_grant;
  logic        coef_wait;
  logic        macro_ce;
  logic        macro_we;
  logic [5:0]  macro_addr;
  logic [27:0] macro_rdata;

  assign coef_grant = coef_req & ~issue & ~coef_busy;
  assign coef_busy  = coef_wait | coef_ack;
  assign macro_ce   = issue | coef_grant;
  assign macro_we   = coef_grant & coef_write;
  assign macro_addr = coef_grant ? coef_addr : {cfg_coef_bank, res_index};

  lomond_ram_64x28 u_coef_ram (
    .clk   (clk),
    .ce    (macro_ce),
    .we    (macro_we),
    .addr  (macro_addr),
    .wdata (coef_wdata),
    .rdata (macro_rdata)
  );

  always_ff @(posedge gclk) begin
    if (rst) begin
      coef_wait <= 1'b0;
      coef_ack  <= 1'b0;
    end else begin
      coef_wait <= coef_grant;
      coef_ack  <= coef_wait;
    end
  end

  always_ff @(posedge gclk) begin
    if (coef_wait) begin
      coef_rdata <= macro_rdata;
    end
  end

  // TERM PIPELINE CONTROL
  // Stage 1 has the read data at the macro and bank outputs, 2 holds the operands, 3 the partial products, 4 the real
  // products and 5 the complex term.
  logic       valid_1, valid_2, valid_3, valid_4, valid_5;
  logic       first_1, first_2, first_3, first_4, first_5;
  logic       last_1, last_2, last_3, last_4, last_5;
  logic       estimate_done;
  logic [1:0] slot_phase;

  assign term_busy = valid_1 | valid_2 | valid_3 | valid_4 | valid_5 | estimate_done;

  always_ff @(posedge gclk) begin
    if (rst) begin
      valid_1       <= 1'b0;
      valid_2       <= 1'b0;
      valid_3       <= 1'b0;
      valid_4       <= 1'b0;
      valid_5       <= 1'b0;
      estimate_done <= 1'b0;
    end else begin
      valid_1       <= issue;
      valid_2       <= valid_1;
      valid_3       <= valid_2;
      valid_4       <= valid_3;
      valid_5       <= valid_4;
      estimate_done <= valid_5 & last_5;
    end
  end

  always_ff @(posedge gclk) begin
    first_1 <= (slot_cycle == '0);
    first_2 <= first_1;
    first_3 <= first_2;
    first_4 <= first_3;
    first_5 <= first_4;
    last_1  <= (slot_cycle == LAST_TERM);
    last_2  <= last_1;
    last_3  <= last_2;
    last_4  <= last_3;
    last_5  <= last_4;
  end

  always_ff @(posedge gclk) begin
    if (issue && slot_cycle == '0) begin
      slot_phase <= lane_phase;
    end
  end

  // OPERANDS
  logic signed [13:0] coef_i, coef_q;
  logic signed [15:0] phi_i, phi_q;

  always_ff @(posedge gclk) begin
    coef_i <= macro_rdata[13:0];
    coef_q <= macro_rdata[27:14];
    phi_i  <= res_phi[15:0];
    phi_q  <= res_phi[31:16];
  end

  // PARTIAL PRODUCTS
  // Each product is split on the coefficient: the low byte is unsigned, the six high bits carry the sign.
  logic signed [23:0] ii_lo, qq_lo, iq_lo, qi_lo;
  logic signed [21:0] ii_hi, qq_hi, iq_hi, qi_hi;

  always_ff @(posedge gclk) begin
    ii_lo <= 24'(phi_i * $signed({1'b0, coef_i[7:0]}));
    ii_hi <= 22'(phi_i * $signed(coef_i[13:8]));
    qq_lo <= 24'(phi_q * $signed({1'b0, coef_q[7:0]}));
    qq_hi <= 22'(phi_q * $signed(coef_q[13:8]));
    iq_lo <= 24'(phi_q * $signed({1'b0, coef_i[7:0]}));
    iq_hi <= 22'(phi_q * $signed(coef_i[13:8]));
    qi_lo <= 24'(phi_i * $signed({1'b0, coef_q[7:0]}));
    qi_hi <= 22'(phi_i * $signed(coef_q[13:8]));
  end

  // REAL PRODUCTS
  // ii = cI*phiI, qq = cQ*phiQ, iq = cI*phiQ, qi = cQ*phiI
  logic signed [29:0] prod_ii, prod_qq, prod_iq, prod_qi;

  always_ff @(posedge gclk) begin
    prod_ii <= (30'(ii_hi) <<< 8) + 30'(ii_lo);
    prod_qq <= (30'(qq_hi) <<< 8) + 30'(qq_lo);
    prod_iq <= (30'(iq_hi) <<< 8) + 30'(iq_lo);
    prod_qi <= (30'(qi_hi) <<< 8) + 30'(qi_lo);
  end

  // COMPLEX TERM
  logic signed [30:0] term_i, term_q;

  always_ff @(posedge gclk) begin
    term_i <= 31'(prod_ii) - 31'(prod_qq);
    term_q <= 31'(prod_iq) + 31'(prod_qi);
  end

  // ESTIMATE AND ERROR
  // Because y - ((est + 2^11) >>> 12) equals (2^12 y + 2047 - est) >>> 12, the sum starts at 2^12 y + 2047 and takes
  // every term away, and the error is its top 24 bits with no add of its own. Y is stable from slot cycle 1, well
  // before the first term.
  logic signed [35:0] start_i, start_q;
  logic signed [35:0] estimate_i, estimate_q;
  logic signed [23:0] error_i, error_q;

  assign start_i = $signed({{8{res_y[15]}}, res_y[15:0], 12'h7FF});
  assign start_q = $signed({{8{res_y[31]}}, res_y[31:16], 12'h7FF});

  always_ff @(posedge gclk) begin
    if (valid_5) begin
      estimate_i <= (first_5 ? start_i : estimate_i) - 36'(term_i);
      estimate_q <= (first_5 ? start_q : estimate_q) - 36'(term_q);
    end
  end

  assign error_i = estimate_i[35:12];
  assign error_q = estimate_q[35:12];

  // SQUARES
  // eI^2 + eQ^2 is built from six nibble products of each part, least significant nibble first, so the multipliers
  // are 24x5. Each step adds the next product sum to the running sum shifted by 4 and sets one nibble aside. The
  // lowest two nibbles fall to the shift of 8, and the next three are kept. The nibble of each step is registered one
  // step ahead.
  logic [8:0]         square_step;              // step n runs n + 1 cycles after estimate_done
  logic signed [4:0]  nibble_i, nibble_q;
  logic signed [28:0] nibble_prod_i, nibble_prod_q;
  logic signed [29:0] nibble_sum;
  logic signed [30:0] partial;
  logic [11:0]        partial_low;

  assign square_busy = |square_step;

  always_ff @(posedge gclk) begin
    if (rst) begin
      square_step <= '0;
    end else begin
      square_step <= {square_step[7:0], estimate_done};
    end
  end

  always_ff @(posedge gclk) begin
    if (estimate_done) begin
      nibble_i <= {1'b0, error_i[3:0]};
      nibble_q <= {1'b0, error_q[3:0]};
    end else if (square_step[0]) begin
      nibble_i <= {1'b0, error_i[7:4]};
      nibble_q <= {1'b0, error_q[7:4]};
    end else if (square_step[1]) begin
      nibble_i <= {1'b0, error_i[11:8]};
      nibble_q <= {1'b0, error_q[11:8]};
    end else if (square_step[2]) begin
      nibble_i <= {1'b0, error_i[15:12]};
      nibble_q <= {1'b0, error_q[15:12]};
    end else if (square_step[3]) begin
      nibble_i <= {1'b0, error_i[19:16]};
      nibble_q <= {1'b0, error_q[19:16]};
    end else begin
      nibble_i <= {error_i[23], error_i[23:20]};
      nibble_q <= {error_q[23], error_q[23:20]};
    end
  end

  always_ff @(posedge gclk) begin
    nibble_prod_i <= 29'(error_i * nibble_i);
    nibble_prod_q <= 29'(error_q * nibble_q);
    nibble_sum    <= 30'(nibble_prod_i) + 30'(nibble_prod_q);
  end

  always_ff @(posedge gclk) begin
    if (square_step[2]) begin
      partial <= 31'(nibble_sum);
    end else begin
      partial <= (partial >>> 4) + 31'(nibble_sum);
    end
    if (square_step[5] || square_step[6] || square_step[7]) begin
      partial_low <= {partial[3:0], partial_low[11:4]};
    end
  end

  // POWER
  logic [47:0] power_reg [4];
  logic [47:0] power_add;
  logic [47:0] power_sum;

  assign power_add = {5'd0, partial, partial_low};
  assign power_sum = power_reg[slot_phase] + power_add;

  always_ff @(posedge gclk) begin
    for (int p = 0; p < 4; p++) begin
      if (rst || fit_start) begin
        power_reg[p] <= '0;
      end else if (square_step[8] && slot_phase == 2'(p)) begin
        power_reg[p] <= power_sum;
      end
    end
  end

  for (genvar p = 0; p < 4; p++) begin : gen_power
    assign power[48*p +: 48] = power_reg[p];
  end

endmodule
