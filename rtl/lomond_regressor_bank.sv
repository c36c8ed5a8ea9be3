// Two banks of 28 regressors and y(n), with the operand pairs for every lane and for the residual.
module lomond_regressor_bank
  import lomond_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,

  input  logic                   slot_run,
  input  logic [SLOT_W-1:0]      slot_cycle,
  input  logic [BANK_COPIES-1:0] bank,       // equal copies of the bank select
  input  logic                   lane_valid,
  input  logic                   lane_first,

  // WRITES FROM THE FILTER AND THE BASIS (bank 'bank')
  input  logic                   phi_valid,
  input  logic [4:0]             phi_index,
  input  logic [31:0]            phi_value,
  input  logic                   y_valid,
  input  logic [31:0]            y_value,

  // LANE OPERANDS (from registers, bank '~bank')
  output logic [LANES-1:0]       op_valid,
  output logic                   op_first,
  output logic [SLOT_W-1:0]      op_word,
  output logic [LANES*32-1:0]    op_a,
  output logic [LANES*32-1:0]    op_b,

  // RESIDUAL OPERANDS (registered, the cycle after res_index)
  input  logic [4:0]             res_index,
  output logic [31:0]            res_phi,
  output logic [31:0]            res_y
);

  // OPERAND TABLE
  // Entry codes: term index 0..27, or Y_CODE for the feedback value in place of phi_j.
  localparam int          CYCLES = 2 ** SLOT_W;
  localparam logic [4:0]  Y_CODE = 5'(TERMS);

  typedef logic [10:0] pair_t;              // live, i, j
  typedef pair_t [CYCLES-1:0] pair_table_t;

  function automatic pair_t entry_pair(int entry);
    int row_start;
    row_start = 0;
    if (entry >= ENTRIES) begin
      return '0;
    end
    if (entry >= TRIANGLE) begin
      return {1'b1, 5'(entry - TRIANGLE), Y_CODE};
    end
    for (int i = 0; i < TERMS; i++) begin
      if (entry < row_start + TERMS - i) begin
        return {1'b1, 5'(i), 5'(i + entry - row_start)};
      end
      row_start += TERMS - i;
    end
    return '0;
  endfunction

  // Row c of a lane's table holds the pair that the lane needs in slot cycle c + 1, and the last row wraps to cycle 0.
  function automatic pair_table_t next_pair_table(int lane);
    pair_table_t table_rows;
    for (int c = 0; c < CYCLES; c++) begin
      if (c < SLOT - 1) begin
        table_rows[c] = entry_pair((c + 1) * LANES + lane);
      end else begin
        table_rows[c] = entry_pair(lane);
      end
    end
    return table_rows;
  endfunction

  // ENTRY STORAGE
  // Index TERMS of each bank holds Y.
  logic [31:0] stored [2][TERMS+1];

  for (genvar b = 0; b < 2; b++) begin : gen_bank
    for (genvar k = 0; k <= TERMS; k++) begin : gen_entry
      logic        entry_write;
      logic [31:0] entry_data;
      logic        entry_clk;
      logic [31:0] entry_value;

      if (k < TERMS) begin : gen_phi
        assign entry_write = phi_valid & (bank[BANK_COPIES-1] == 1'(b)) & (phi_index == 5'(k));
        assign entry_data  = phi_value;
      end else begin : gen_y
        assign entry_write = y_valid & (bank[BANK_COPIES-1] == 1'(b));
        assign entry_data  = y_value;
      end

      lomond_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (entry_write | rst),
        .test_enable (scan_en),
        .gclk        (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        entry_value <= entry_data;
      end

      assign stored[b][k] = entry_value;
    end
  end

  // READ BANK
  // Entries are shared out over the read copies of the bank select in runs of neighbouring indices.
  logic [31:0] readable [TERMS+1];

  always_comb begin
    for (int k = 0; k <= TERMS; k++) begin
      readable[k] = bank[k * (BANK_COPIES - 1) / (TERMS + 1)] ? stored[0][k] : stored[1][k];
    end
  end

  // LANE OPERANDS
  // Each lane keeps its own pair register and operand registers, so no two lanes share a register.
  for (genvar l = 0; l < LANES; l++) begin : gen_lane
    localparam pair_table_t NEXT_PAIR = next_pair_table(l);

    pair_t       pair;
    logic [31:0] a_value;
    logic [31:0] b_value;
    logic        valid;

    always_ff @(posedge clk) begin
      if (rst || !slot_run) begin
        pair <= NEXT_PAIR[CYCLES-1];
      end else begin
        pair <= NEXT_PAIR[slot_cycle];
      end
    end

    // A slot starts at cycle 0 and runs to its end, so the pair register steps with slot_cycle.
    always @(posedge clk) begin
      if (!rst && slot_run) begin
        assert (pair == ((slot_cycle == '0) ? NEXT_PAIR[CYCLES-1] : NEXT_PAIR[slot_cycle - 1'b1]))
          else $error("lane %0d operand pair out of step with slot_cycle %0d", l, slot_cycle);
      end
    end

    // The keeps stop synthesis from merging operand flops of different lanes with equal inputs (the valid flops of
    // lanes 0 to 3 have them), which would leave one flop driving lanes on both arms of the L.
    (* keep *)
    always_ff @(posedge clk) begin
      a_value <= readable[pair[9:5]];
      b_value <= readable[pair[4:0]];
    end

    (* keep *)
    always_ff @(posedge clk) begin
      if (rst) begin
        valid <= 1'b0;
      end else begin
        valid <= slot_run & lane_valid & pair[10];
      end
    end

    assign op_a[l*32 +: 32] = a_value;
    assign op_b[l*32 +: 32] = b_value;
    assign op_valid[l]      = valid;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      op_first <= 1'b0;
      op_word  <= '0;
    end else begin
      op_first <= lane_first;
      op_word  <= slot_cycle;
    end
  end

  // RESIDUAL OPERANDS
  always @(posedge clk) begin
    if (!rst) begin
      assert (res_index < 5'(TERMS))
        else $error("res_index %0d outside the bank", res_index);
    end
  end

  always_ff @(posedge clk) begin
    res_phi <= readable[res_index];
    res_y   <= readable[TERMS];
  end

endmodule
