// Sample window, pair products, envelope chain and the 28 raw basis terms.
module lomond_basis
  import lomond_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,

  // SLOT TIMING
  input  logic                 slot_run,
  input  logic [SLOT_W-1:0]    slot_cycle,
  input  logic                 basis_valid,
  input  logic [1:0]           basis_phase,
  input  logic [INSTANT_W-1:0] basis_instant,

  // REFERENCE AND FEEDBACK READS (data the cycle after the enable)
  output logic                 ref_rd_en,
  output logic [8:0]           ref_rd_addr,
  input  logic [63:0]          ref_rd_data,
  output logic                 obs_rd_en,
  output logic [1:0]           obs_rd_phase,
  output logic [6:0]           obs_rd_addr,
  input  logic [63:0]          obs_rd_data,

  // RAW TERMS TO THE FILTER
  output logic                 term_valid,     // at most every second cycle
  output logic [4:0]           term_index,
  output logic [127:0]         term_values,    // b_k(m-3) in bits 31:0 .. b_k(m) in bits 127:96

  // FEEDBACK VALUE TO THE BANK
  output logic                 y_valid,
  output logic [31:0]          y_value
);

  // Word 2n arrives in slot cycle 1 and word 2n+1 in cycle 2. The 52 product steps issue in cycles 3 to 54, four
  // cycles from operand select to stored result, and term k is loaded in cycle 3 + 2k, the last one in cycle 57.
  localparam int ISSUE_FIRST = 3;
  localparam int ISSUE_LAST  = ISSUE_FIRST + 51;
  localparam int TERM_LAST   = ISSUE_FIRST + 2 * (TERMS - 1);

  // Result destinations
  localparam int TO_ENV1  = 0;
  localparam int TO_ENV2  = 1;
  localparam int TO_PAIR0 = 2;
  localparam int TO_PAIR1 = 3;
  localparam int TO_PAIR2 = 4;
  localparam int TO_TERM  = 5;

  // Operand codes, relative to the samples of multiplier j
  localparam int A_X     = 0;                  // X(s), offset p + half
  localparam int A_ENV1  = 5;
  localparam int A_ENV2  = 7;
  localparam int A_PAIR0 = 9;                  // P0(m-5+2j .. m-2+2j)
  localparam int A_PAIR1 = 13;                 // P1(m-4+2j .. m-2+2j)
  localparam int A_PAIR2 = 16;                 // P2(m-3+2j .. m-2+2j)
  localparam int A_CODES = 18;
  localparam int B_X     = 0;                  // X(s-l), offset p + half + 2 - l
  localparam int B_ENV1  = 7;
  localparam int B_ENV2  = 9;
  localparam int B_CODES = 11;

  // Real products of a complex multiply
  localparam int II = 0;
  localparam int QQ = 1;
  localparam int IQ = 2;
  localparam int QI = 3;

  localparam logic signed [31:0] ROUND = 32'sd16384;

  function automatic logic [31:0] scale_ref(input logic [23:0] sample);
    return {sample[23:12], 4'b0000, sample[11:0], 4'b0000};
  endfunction

  function automatic logic [31:0] scale_obs(input logic [27:0] sample);
    return {sample[27:14], 2'b00, sample[13:0], 2'b00};
  endfunction

  function automatic logic [15:0] saturate(input logic signed [32:0] sum);
    logic signed [17:0] shifted;
    shifted = 18'(sum >>> 15);
    if (shifted > 18'sd32767) begin
      return 16'h7FFF;
    end
    if (shifted < -18'sd32768) begin
      return 16'h8000;
    end
    return shifted[15:0];
  endfunction

  // CLOCK GATE
  logic slot_active;
  logic gclk;

  assign slot_active = slot_run & basis_valid;

  // The last term leaves in cycle 58, inside the shortest slot (73 cycles at 6 lanes), so the running slot covers
  // the whole pipeline.
  lomond_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (slot_active | rst),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  // MEMORY READS
  // The enables come straight from the sequencer's slot registers, so the reads fall exactly in slot cycles 0 and 1.
  // The feedback of instants 0 to 3 may still be in flight, so it is not read and their Y is zero.
  logic priming;

  assign priming      = basis_instant < INSTANT_W'(PRIME);
  assign ref_rd_en    = slot_active & (slot_cycle < SLOT_W'(2));
  assign ref_rd_addr  = {basis_instant, slot_cycle[0]};
  assign obs_rd_en    = slot_active & (slot_cycle == '0) & ~priming;
  assign obs_rd_phase = basis_phase;
  assign obs_rd_addr  = basis_instant[INSTANT_W-1:1];

  // SLOT CONTROL
  logic window_load;                           // cycles 1 and 2
  logic window_first;                          // cycle 1
  logic window_clear;                          // cycle 1 of instant 0
  logic term_load;

  assign term_load = slot_active & slot_cycle[0] & (slot_cycle >= SLOT_W'(ISSUE_FIRST))
                   & (slot_cycle <= SLOT_W'(TERM_LAST));

  always_ff @(posedge gclk) begin
    if (rst) begin
      window_load <= 1'b0;
      window_first <= 1'b0;
      window_clear <= 1'b0;
      y_valid <= 1'b0;
      term_valid <= 1'b0;
    end else begin
      window_load <= slot_active & (slot_cycle < SLOT_W'(2));
      window_first <= slot_active & (slot_cycle == '0);
      window_clear <= slot_active & (slot_cycle == '0) & (basis_instant == '0);
      y_valid <= slot_active & (slot_cycle == SLOT_W'(1));
      term_valid <= term_load;
    end
  end

  always_ff @(posedge gclk) begin
    if (term_load) begin
      term_index <= 5'((slot_cycle - SLOT_W'(ISSUE_FIRST)) >> 1);
    end
  end

  // FEEDBACK VALUE
  always_ff @(posedge gclk) begin
    if (slot_active && slot_cycle == SLOT_W'(1)) begin
      if (priming) begin
        y_value <= '0;
      end else if (basis_instant[0]) begin
        y_value <= scale_obs(obs_rd_data[55:28]);
      end else begin
        y_value <= scale_obs(obs_rd_data[27:0]);
      end
    end
  end

  // SAMPLE WINDOW
  // window[13] holds sample 4n+3 and window[10] sample 4n, so X(m-l) sits in window[10+p-l]. The first word of
  // instant 0 clears the older samples, which makes every negative sample index read as zero.
  logic [23:0] window [14];

  always_ff @(posedge gclk) begin
    if (window_load) begin
      for (int i = 0; i < 12; i++) begin
        window[i] <= window_clear ? '0 : window[i + 2];
      end
      window[12] <= ref_rd_data[23:0];
      window[13] <= ref_rd_data[47:24];
    end
  end

  // ISSUE DECODE
  // Decoded one cycle ahead of the operand registers. Step s issues in cycle 3 + s. Group s/2 makes one kind of
  // product for four samples, and in half s%2 multiplier j takes sample m-3+2j+half.
  logic [5:0]  step;
  logic [4:0]  group;
  logic        half;
  logic [2:0]  here;                           // offset of X(s) in the multiplier's window view
  logic        issue;
  logic [4:0]  cubic;
  logic [2:0]  pair;                           // q, the (l1, l2) pair of a cubic term
  logic [1:0]  lag;                            // l3
  logic [4:0]  a_code;
  logic [3:0]  b_code;
  logic        conj;
  logic [5:0]  dest;
  logic [3:0]  linear_base;

  always_comb begin
    step = 6'(slot_cycle - SLOT_W'(ISSUE_FIRST - 1));
    group = step[5:1];
    half = step[0];
    here = 3'(basis_phase) + 3'(half);
    issue = slot_active & (slot_cycle >= SLOT_W'(ISSUE_FIRST - 1)) & (slot_cycle <= SLOT_W'(ISSUE_LAST - 1));
    cubic = group - 5'd6;
    pair = 3'(cubic / 5'd3);
    lag = 2'(cubic % 5'd3);
    linear_base = 4'd7 + 4'(basis_phase) - 4'(group);

    a_code = 5'(A_X) + 5'(here);
    b_code = 4'(B_X) + 4'(here) + 4'd2;
    conj = 1'b0;
    dest = '0;
    case (group)
      // A1 = X conj(X)
      5'd0: begin
        conj = 1'b1;
        dest[TO_ENV1] = 1'b1;
      end
      // P0 = X(s) X(s)
      5'd1: begin
        dest[TO_PAIR0] = 1'b1;
      end
      // A2 = A1 A1
      5'd2: begin
        a_code = 5'(A_ENV1) + 5'(half);
        b_code = 4'(B_ENV1) + 4'(half);
        dest[TO_ENV2] = 1'b1;
      end
      // P1 = X(s) X(s-1)
      5'd3: begin
        b_code = 4'(B_X) + 4'(here) + 4'd1;
        dest[TO_PAIR1] = 1'b1;
      end
      // A3 = A2 A1, kept in place of A1 after its last use
      5'd4: begin
        a_code = 5'(A_ENV2) + 5'(half);
        b_code = 4'(B_ENV1) + 4'(half);
        dest[TO_ENV1] = 1'b1;
      end
      // P2 = X(s) X(s-2)
      5'd5: begin
        b_code = 4'(B_X) + 4'(here);
        dest[TO_PAIR2] = 1'b1;
      end
      // term 26 = X A2
      5'd24: begin
        b_code = 4'(B_ENV2) + 4'(half);
        dest[TO_TERM] = 1'b1;
      end
      // term 27 = X A3
      5'd25: begin
        b_code = 4'(B_ENV1) + 4'(half);
        dest[TO_TERM] = 1'b1;
      end
      // cubic term 8 + 3q + l3 = P(s-l1) conj(X(s-l3))
      default: begin
        conj = 1'b1;
        b_code = 4'(B_X) + 4'(here) + 4'd2 - 4'(lag);
        dest[TO_TERM] = 1'b1;
        case (pair)
          3'd0: a_code = 5'(A_PAIR0) + 5'd2 + 5'(half);
          3'd1: a_code = 5'(A_PAIR1) + 5'd1 + 5'(half);
          3'd2: a_code = 5'(A_PAIR2) + 5'(half);
          3'd3: a_code = 5'(A_PAIR0) + 5'd1 + 5'(half);
          3'd4: a_code = 5'(A_PAIR1) + 5'(half);
          default: a_code = 5'(A_PAIR0) + 5'(half);
        endcase
      end
    endcase
  end

  // OPERAND SELECT DECODE
  logic [A_CODES-1:0] a_next;
  logic [B_CODES-1:0] b_next;
  logic [10:0]        linear_next;
  logic               linear_next_load;

  assign a_next           = issue ? A_CODES'(1) << a_code : '0;
  assign b_next           = issue ? B_CODES'(1) << b_code : '0;
  assign linear_next_load = issue & (group < 5'd8) & ~half;
  assign linear_next      = linear_next_load ? 11'(1) << linear_base : '0;

  // CONTROL PIPELINE
  logic [5:0]  issue_dest;
  logic [5:0]  operand_dest;
  logic [5:0]  partial_dest;
  logic        issue_half;
  logic        operand_half;
  logic        partial_half;
  logic [11:0] write_next;                     // store write of half h to destination d in bit 6h+d

  always_ff @(posedge gclk) begin
    if (rst) begin
      issue_dest <= '0;
      operand_dest <= '0;
      partial_dest <= '0;
    end else begin
      issue_dest <= issue ? dest : '0;
      operand_dest <= issue_dest;
      partial_dest <= operand_dest;
    end
  end

  always_ff @(posedge gclk) begin
    issue_half <= half;
    operand_half <= issue_half;
    partial_half <= operand_half;
  end

  assign write_next = partial_half ? {partial_dest, 6'b000000} : {6'b000000, partial_dest};

  // PRODUCT STORES
  logic [31:0] pair0 [0:5];                    // P0(m-5..m)
  logic [31:0] pair1 [1:5];                    // P1(m-4..m)
  logic [31:0] pair2 [2:5];                    // P2(m-3..m)
  logic [31:0] env1 [0:3];                     // A1(m-3..m), then A3
  logic [31:0] env2 [0:3];                     // A2(m-3..m)
  logic [31:0] term [0:3];
  logic [31:0] result [0:1];
  logic [23:0] store_write [0:1];              // bit 12g+6h+d for the 16-bit part g

  // COMPLEX MULTIPLIERS
  // Every multiplier keeps its own select, conjugate and store-write registers, one copy for each 16-bit part where
  // they steer data. The keeps stop synthesis from merging the copies back into one flop with a large fanout. The
  // copies are packed vectors, because yosys drops the keep of a process that writes an unpacked array.
  for (genvar j = 0; j < 2; j++) begin : gen_multiplier
    logic [31:0]        a_choice [A_CODES];
    logic [31:0]        b_choice [B_CODES];
    logic [1:0][A_CODES-1:0] a_select;         // one copy for each 16-bit part
    logic [1:0][B_CODES-1:0] b_select;
    logic [1:0][11:0]        write_enable;
    logic                    conjugate;
    logic [31:0]        a_pick;
    logic [31:0]        b_pick;
    logic signed [16:0] b_q;
    logic signed [16:0] b_q_conj;
    logic [3:0][15:0]   factor_a;
    logic [3:0][16:0]   factor_b;
    logic signed [23:0] high [4];
    logic signed [23:0] low [4];
    logic signed [32:0] sum_i;
    logic signed [32:0] sum_q;

    // Control copies
    (* keep *)
    always_ff @(posedge gclk) begin
      for (int g = 0; g < 2; g++) begin
        if (rst) begin
          a_select[g] <= '0;
          b_select[g] <= '0;
          write_enable[g] <= '0;
        end else begin
          a_select[g] <= a_next;
          b_select[g] <= b_next;
          write_enable[g] <= write_next;
        end
      end
    end

    (* keep *)
    always_ff @(posedge gclk) begin
      conjugate <= conj;
    end

    // Operand choices
    for (genvar o = 0; o < 5; o++) begin : gen_a_window
      assign a_choice[A_X + o] = scale_ref(window[7 + 2*j + o]);
    end
    for (genvar o = 0; o < 7; o++) begin : gen_b_window
      assign b_choice[B_X + o] = scale_ref(window[5 + 2*j + o]);
    end
    for (genvar o = 0; o < 2; o++) begin : gen_envelope
      assign a_choice[A_ENV1 + o] = env1[2*j + o];
      assign a_choice[A_ENV2 + o] = env2[2*j + o];
      assign b_choice[B_ENV1 + o] = env1[2*j + o];
      assign b_choice[B_ENV2 + o] = env2[2*j + o];
      assign a_choice[A_PAIR2 + o] = pair2[2*j + 2 + o];
    end
    for (genvar o = 0; o < 4; o++) begin : gen_pair0
      assign a_choice[A_PAIR0 + o] = pair0[2*j + o];
    end
    for (genvar o = 0; o < 3; o++) begin : gen_pair1
      assign a_choice[A_PAIR1 + o] = pair1[2*j + 1 + o];
    end

    always_comb begin
      a_pick = '0;
      b_pick = '0;
      for (int c = 0; c < A_CODES; c++) begin
        a_pick[15:0] = a_pick[15:0] | (a_choice[c][15:0] & {16{a_select[0][c]}});
        a_pick[31:16] = a_pick[31:16] | (a_choice[c][31:16] & {16{a_select[1][c]}});
      end
      for (int c = 0; c < B_CODES; c++) begin
        b_pick[15:0] = b_pick[15:0] | (b_choice[c][15:0] & {16{b_select[0][c]}});
        b_pick[31:16] = b_pick[31:16] | (b_choice[c][31:16] & {16{b_select[1][c]}});
      end
    end

    // Conjugate of b
    // mulc(a, b) is mul(a, conj(b)), so the conjugate is taken here and the products below always form mul. The
    // negated Q part has 17 bits, because -(-32768) occurs.
    assign b_q      = 17'($signed(b_pick[31:16]));
    assign b_q_conj = conjugate ? -b_q : b_q;

    // Factor registers
    // Each real product has its own pair of factors, so an operand bit drives one 16x8 pair only.
    (* keep *)
    always_ff @(posedge gclk) begin
      factor_a[II] <= a_pick[15:0];
      factor_b[II] <= 17'($signed(b_pick[15:0]));
      factor_a[QQ] <= a_pick[31:16];
      factor_b[QQ] <= b_q_conj;
      factor_a[IQ] <= a_pick[15:0];
      factor_b[IQ] <= b_q_conj;
      factor_a[QI] <= a_pick[31:16];
      factor_b[QI] <= 17'($signed(b_pick[15:0]));
    end

    // 16x8 halves, the low byte of b unsigned and the high part signed with nine bits
    always_ff @(posedge gclk) begin
      for (int r = 0; r < 4; r++) begin
        high[r] <= 24'($signed(factor_a[r]) * $signed(factor_b[r][16:8]));
        low[r] <= 24'($signed(factor_a[r]) * $signed({1'b0, factor_b[r][7:0]}));
      end
    end

    // Complex sums
    // Four halves and the rounding constant in one carry-save add with one carry-propagate add. QQ is always
    // subtracted, because the conjugate was taken on the operand.
    always_ff @(posedge gclk) begin
      sum_i <= (33'(high[II]) <<< 8) + 33'(low[II]) + 33'(ROUND) - (33'(high[QQ]) <<< 8) - 33'(low[QQ]);
      sum_q <= (33'(high[QI]) <<< 8) + 33'(low[QI]) + 33'(ROUND) + (33'(high[IQ]) <<< 8) + 33'(low[IQ]);
    end

    // Shift and saturation
    assign result[j]      = {saturate(sum_q), saturate(sum_i)};
    assign store_write[j] = {write_enable[1], write_enable[0]};
  end

  // STORE WRITES
  // Multiplier j writes sample m-3+2j+h. The pair products of the two newest samples move down at the start of an
  // instant, because the cubic terms of the next instant reach back to them.
  always_ff @(posedge gclk) begin
    if (window_first) begin
      pair0[0] <= window_clear ? '0 : pair0[4];
      pair0[1] <= window_clear ? '0 : pair0[5];
      pair1[1] <= window_clear ? '0 : pair1[5];
    end
    for (int j = 0; j < 2; j++) begin
      for (int h = 0; h < 2; h++) begin
        for (int g = 0; g < 2; g++) begin
          if (store_write[j][12*g + 6*h + TO_PAIR0]) begin
            pair0[2 + 2*j + h][16*g +: 16] <= result[j][16*g +: 16];
          end
          if (store_write[j][12*g + 6*h + TO_PAIR1]) begin
            pair1[2 + 2*j + h][16*g +: 16] <= result[j][16*g +: 16];
          end
          if (store_write[j][12*g + 6*h + TO_PAIR2]) begin
            pair2[2 + 2*j + h][16*g +: 16] <= result[j][16*g +: 16];
          end
          if (store_write[j][12*g + 6*h + TO_ENV1]) begin
            env1[2*j + h][16*g +: 16] <= result[j][16*g +: 16];
          end
          if (store_write[j][12*g + 6*h + TO_ENV2]) begin
            env2[2*j + h][16*g +: 16] <= result[j][16*g +: 16];
          end
        end
      end
    end
  end

  // TERM REGISTER
  // Terms 0 to 7 are copied from the window, the others are written half by half by the multipliers. Every entry
  // keeps its own linear select for each 16-bit part.
  logic [31:0] linear_pick [4];
  logic [1:0]  linear_load [4];

  for (genvar i = 0; i < 4; i++) begin : gen_term
    logic [1:0][10:0] linear_select;           // one copy for each 16-bit part
    logic [1:0]       load;

    (* keep *)
    always_ff @(posedge gclk) begin
      for (int g = 0; g < 2; g++) begin
        if (rst) begin
          linear_select[g] <= '0;
          load[g] <= 1'b0;
        end else begin
          linear_select[g] <= linear_next;
          load[g] <= linear_next_load;
        end
      end
    end

    always_comb begin
      linear_pick[i] = '0;
      for (int b = 0; b < 11; b++) begin
        linear_pick[i] = linear_pick[i] | (scale_ref(window[b + i]) & {{16{linear_select[1][b]}}, {16{linear_select[0][b]}}});
      end
    end

    assign linear_load[i] = load;
  end

  always_ff @(posedge gclk) begin
    for (int i = 0; i < 4; i++) begin
      for (int g = 0; g < 2; g++) begin
        if (linear_load[i][g]) begin
          term[i][16*g +: 16] <= linear_pick[i][16*g +: 16];
        end
        if (store_write[i / 2][12*g + 6*(i % 2) + TO_TERM]) begin
          term[i][16*g +: 16] <= result[i / 2][16*g +: 16];
        end
      end
    end
  end

  assign term_values = {term[3], term[2], term[1], term[0]};

endmodule
