// Core-side register file, memory readback and interrupt status.
module lomond_csr
  import lomond_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,

  // REQUEST FROM THE BRIDGE (req synchronized, payload held while req is high)
  input  logic                 req,
  input  logic                 req_write,
  input  logic [13:0]          req_addr,
  input  logic [31:0]          req_wdata,
  input  logic [3:0]           req_strb,
  output logic                 ack,
  output logic [31:0]          ack_rdata,
  output logic                 ack_error,

  // CONFIGURATION
  output logic                 start,
  output logic [3:0]           cfg_shift,
  output logic signed [10:0]   cfg_align,
  output logic [15:0]          cfg_timeout,
  output logic [127:0]         cfg_taps,
  output logic                 cfg_coef_bank,

  // STATUS
  input  logic                 busy,
  input  logic [1:0]           phase,
  input  logic                 fit_done,
  input  logic                 fit_error,
  input  logic [3:0]           error_code,
  input  logic [31:0]          fit_cycles,
  input  logic [31:0]          compute_cycles,
  input  logic [LANES-1:0]     lane_saturated,
  input  logic [4*48-1:0]      residual_power,
  output logic                 irq_core,

  // COEFFICIENTS
  output logic                 coef_req,
  output logic                 coef_write,
  output logic [5:0]           coef_addr,
  output logic [27:0]          coef_wdata,
  input  logic                 coef_ack,
  input  logic [27:0]          coef_rdata,

  // ACCUMULATOR READBACK
  output logic [LANES-1:0]     acc_rd_en,
  output logic [SLOT_W-1:0]    acc_rd_addr,
  input  logic [LANES*64-1:0]  acc_rd_data,

  // CAPTURE READBACK
  output logic                 cap_rd_en,
  output logic [1:0]           cap_rd_phase,
  output logic [6:0]           cap_rd_addr,
  input  logic [63:0]          cap_rd_data
);

  localparam int REMAINDER_W = $clog2(LANES) + 1;
  localparam int WORDS = 24;              // register words 0x00..0x5C

  typedef enum logic [3:0] {
    ST_RELEASE,                           // waiting for req to fall
    ST_IDLE,
    ST_DECODE,
    ST_REGISTER,
    ST_COEF,
    ST_DIVIDE,
    ST_ACC_ISSUE,
    ST_ACC_WAIT,
    ST_ACC_DATA,
    ST_CAP_WAIT,
    ST_CAP_DATA
  } state_t;

  state_t state;

  // ACCESS PAYLOAD
  // Copied when the request is taken, so that a bridge reset cannot change an access in progress.
  logic        access_write;
  logic [13:0] access_addr;
  logic [31:0] access_wdata;
  logic [3:0]  access_strb;

  always_ff @(posedge clk) begin
    if (state == ST_IDLE && req) begin
      access_write <= req_write;
      access_addr  <= req_addr;
      access_wdata <= req_wdata;
      access_strb  <= req_strb;
    end
  end

  // DECODE
  logic [5:0]  word_index;
  logic        in_registers;
  logic        in_coef;
  logic        in_acc;
  logic        in_cap;
  logic        register_mapped;
  logic        register_read_only;
  logic        register_locked;
  logic        coef_mapped;
  logic        coef_locked;
  logic        acc_mapped;
  logic        strobe_error;
  logic        decode_error;

  assign word_index   = access_addr[7:2];
  assign in_registers = access_addr[13:8] == 6'h00;
  assign in_coef      = access_addr[13:8] == 6'h01;
  assign in_acc       = access_addr[13:12] == 2'b01;
  assign in_cap       = access_addr[13:12] == 2'b10;

  always_comb begin
    case (word_index)
      6'd0, 6'd8, 6'd11, 6'd12, 6'd16, 6'd17, 6'd18, 6'd19, 6'd20, 6'd21, 6'd22, 6'd23: begin
        register_mapped    = 1'b1;
        register_read_only = 1'b1;
      end
      6'd1, 6'd2, 6'd3, 6'd4, 6'd5, 6'd6, 6'd7, 6'd9, 6'd10: begin
        register_mapped    = 1'b1;
        register_read_only = 1'b0;
      end
      default: begin
        register_mapped    = 1'b0;
        register_read_only = 1'b0;
      end
    endcase
  end

  assign register_locked = busy && word_index >= 6'd1 && word_index <= 6'd7;
  assign coef_mapped     = word_index[4:0] < 5'd28;
  assign coef_locked     = busy && access_write && word_index[5] == cfg_coef_bank;
  assign acc_mapped      = access_addr[11:3] < 9'(ENTRIES);
  assign strobe_error    = access_write && access_strb != 4'hF;

  always_comb begin
    if (strobe_error) begin
      decode_error = 1'b1;
    end else if (in_registers) begin
      decode_error = !register_mapped || (access_write && (register_read_only || register_locked));
    end else if (in_coef) begin
      decode_error = !coef_mapped || coef_locked;
    end else if (in_acc) begin
      decode_error = !acc_mapped || access_write || busy;
    end else if (in_cap) begin
      decode_error = access_write || busy;
    end else begin
      decode_error = 1'b1;
    end
  end

  // ACCESS SEQUENCE
  // Reset leaves the sequence in ST_RELEASE, so a request that was already high is never served, because the bridge
  // has answered it with an error. The bridge holds every other request until its acknowledge.
  logic                   access_error;
  logic [10:0]            write_select;   // one per register word 0..10, for one cycle in ST_REGISTER
  logic [WORDS-1:0]       read_select;    // one-hot, held through the access
  logic                   read_coef;
  logic [1:0]             read_cap;       // low and high half
  logic [2*LANES-1:0]     read_acc;       // low and high half of each lane
  logic                   finish;
  logic [8:0]             divide_dividend;
  logic [SLOT_W-1:0]      divide_quotient;
  logic [REMAINDER_W-1:0] divide_remainder;
  logic [REMAINDER_W-1:0] divide_trial;
  logic [3:0]             divide_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      state        <= ST_RELEASE;
      write_select <= '0;
      coef_req     <= 1'b0;
      acc_rd_en    <= '0;
      cap_rd_en    <= 1'b0;
      access_error <= 1'b0;
    end else begin
      write_select <= '0;
      acc_rd_en    <= '0;
      cap_rd_en    <= 1'b0;
      case (state)
        ST_RELEASE: begin
          if (!req) begin
            state <= ST_IDLE;
          end
        end
        ST_IDLE: begin
          if (req) begin
            state <= ST_DECODE;
          end
        end
        ST_DECODE: begin
          access_error <= decode_error;
          if (decode_error || in_registers) begin
            if (!decode_error && access_write) begin
              write_select <= 11'(1) << word_index[3:0];
            end
            state <= ST_REGISTER;
          end else if (in_coef) begin
            coef_req <= 1'b1;
            state    <= ST_COEF;
          end else if (in_acc) begin
            state <= ST_DIVIDE;
          end else begin
            cap_rd_en <= 1'b1;
            state     <= ST_CAP_WAIT;
          end
        end
        ST_COEF: begin
          if (coef_ack) begin
            coef_req <= 1'b0;
          end
        end
        ST_DIVIDE: begin
          if (divide_count == 4'd8) begin
            state <= ST_ACC_ISSUE;
          end
        end
        ST_ACC_ISSUE: begin
          acc_rd_en <= LANES'(1) << divide_remainder;
          state     <= ST_ACC_WAIT;
        end
        ST_ACC_WAIT: begin
          state <= ST_ACC_DATA;
        end
        ST_CAP_WAIT: begin
          state <= ST_CAP_DATA;
        end
        default: begin
        end
      endcase
      if (finish) begin
        state <= ST_RELEASE;
      end
    end
  end

  always_comb begin
    case (state)
      ST_REGISTER: finish = 1'b1;
      ST_COEF:     finish = coef_ack;
      ST_ACC_DATA: finish = 1'b1;
      ST_CAP_DATA: finish = 1'b1;
      default:     finish = 1'b0;
    endcase
  end

  // READ SELECTS
  // Decoded to one-hot registers ahead of the data cycle, so that the read multiplexer is a single AND-OR level.
  always_ff @(posedge clk) begin
    if (state == ST_DECODE) begin
      read_select <= '0;
      read_coef   <= in_coef && !access_write && !decode_error;
      read_cap    <= '0;
      read_acc    <= '0;
      if (in_registers && !access_write && !decode_error) begin
        read_select <= WORDS'(1) << word_index[4:0];
      end
      if (in_cap && !decode_error) begin
        read_cap <= access_addr[2] ? 2'b10 : 2'b01;
      end
    end else if (state == ST_ACC_ISSUE) begin
      read_acc <= (2*LANES)'(1) << {divide_remainder, access_addr[2]};
    end
  end

  // ENTRY TO LANE AND WORD
  // Restoring division by LANES, one quotient bit a cycle, keeps the entry decode short.
  assign divide_trial = {divide_remainder[REMAINDER_W-2:0], divide_dividend[8]};

  always_ff @(posedge clk) begin
    if (state == ST_DECODE) begin
      divide_dividend  <= access_addr[11:3];
      divide_quotient  <= '0;
      divide_remainder <= '0;
      divide_count     <= '0;
    end else if (state == ST_DIVIDE) begin
      divide_dividend <= {divide_dividend[7:0], 1'b0};
      divide_count    <= divide_count + 4'd1;
      if (divide_trial >= REMAINDER_W'(LANES)) begin
        divide_remainder <= divide_trial - REMAINDER_W'(LANES);
        divide_quotient  <= {divide_quotient[SLOT_W-2:0], 1'b1};
      end else begin
        divide_remainder <= divide_trial;
        divide_quotient  <= {divide_quotient[SLOT_W-2:0], 1'b0};
      end
    end
  end

  assign acc_rd_addr = divide_quotient;

  // MEMORY PORTS
  assign coef_write   = access_write;
  assign coef_addr    = word_index;
  assign coef_wdata   = access_wdata[27:0];
  assign cap_rd_phase = access_addr[11:10];
  assign cap_rd_addr  = access_addr[9:3];

  // CONFIGURATION REGISTERS
  logic        gclk;
  logic        coef_bank;
  logic [3:0]  shift;
  logic [10:0] align;
  logic [15:0] timeout;
  logic [15:0] taps [8];
  logic [2:0]  irq_enable;

  lomond_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      ((|write_select) | rst),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  always_ff @(posedge gclk) begin
    if (rst) begin
      coef_bank  <= 1'b0;
      shift      <= '0;
      align      <= '0;
      timeout    <= 16'd4096;
      taps[0]    <= 16'h7FFF;
      for (int tap = 1; tap < 8; tap++) begin
        taps[tap] <= '0;
      end
      irq_enable <= '0;
    end else begin
      if (write_select[1]) begin
        coef_bank <= access_wdata[4];
      end
      if (write_select[2]) begin
        shift <= access_wdata[3:0];
        align <= access_wdata[26:16];
      end
      if (write_select[3]) begin
        timeout <= access_wdata[15:0];
      end
      for (int pair = 0; pair < 4; pair++) begin
        if (write_select[4 + pair]) begin
          taps[2*pair]     <= access_wdata[15:0];
          taps[2*pair + 1] <= access_wdata[31:16];
        end
      end
      if (write_select[10]) begin
        irq_enable <= access_wdata[2:0];
      end
    end
  end

  assign cfg_coef_bank = coef_bank;
  assign cfg_shift     = shift;
  assign cfg_align     = align;
  assign cfg_timeout   = timeout;

  for (genvar tap = 0; tap < 8; tap++) begin : gen_tap
    assign cfg_taps[16*tap +: 16] = taps[tap];
  end

  // START
  always_ff @(posedge clk) begin
    if (rst) begin
      start <= 1'b0;
    end else begin
      start <= write_select[1] && access_wdata[0] && !busy;
    end
  end

  // STATUS AND INTERRUPTS
  logic [LANES-1:0] saturation_lanes;
  logic             saturation_any;
  logic             saturated;
  logic [2:0]       irq_status;
  logic [2:0]       irq_set;
  logic [2:0]       irq_clear;

  always_ff @(posedge clk) begin
    if (rst) begin
      saturation_lanes <= '0;
    end else begin
      saturation_lanes <= lane_saturated;
    end
  end

  assign saturation_any = |saturation_lanes;
  assign irq_set        = {saturation_any && !saturated, fit_error, fit_done};
  assign irq_clear      = write_select[9] ? access_wdata[2:0] : 3'd0;

  // An event in the cycle of its clear wins, so no status is lost.
  always_ff @(posedge clk) begin
    if (rst) begin
      saturated  <= 1'b0;
      irq_status <= '0;
      irq_core   <= 1'b0;
    end else begin
      saturated  <= (saturated && !start) || saturation_any;
      irq_status <= (irq_status & ~irq_clear) | irq_set;
      irq_core   <= |(irq_status & irq_enable);
    end
  end

  // READ DATA
  logic [31:0] register_words [WORDS];
  logic [31:0] read_data;

  always_comb begin
    for (int word = 0; word < WORDS; word++) begin
      register_words[word] = '0;
    end
    register_words[0]  = ID_VALUE;
    register_words[1]  = {27'd0, coef_bank, 4'd0};
    register_words[2]  = {5'd0, align, 12'd0, shift};
    register_words[3]  = {16'd0, timeout};
    register_words[4]  = {taps[1], taps[0]};
    register_words[5]  = {taps[3], taps[2]};
    register_words[6]  = {taps[5], taps[4]};
    register_words[7]  = {taps[7], taps[6]};
    register_words[8]  = {19'd0, saturated, error_code, 2'd0, phase, 3'd0, busy};
    register_words[9]  = {29'd0, irq_status};
    register_words[10] = {29'd0, irq_enable};
    register_words[11] = fit_cycles;
    register_words[12] = compute_cycles;
    for (int p = 0; p < 4; p++) begin
      register_words[16 + 2*p] = residual_power[48*p +: 32];
      register_words[17 + 2*p] = {16'd0, residual_power[48*p + 32 +: 16]};
    end
  end

  always_comb begin
    read_data = {4'd0, coef_rdata & {28{read_coef}}};
    for (int word = 0; word < WORDS; word++) begin
      read_data = read_data | (register_words[word] & {32{read_select[word]}});
    end
    for (int lane = 0; lane < LANES; lane++) begin
      read_data = read_data | (acc_rd_data[64*lane +: 32] & {32{read_acc[2*lane]}});
      read_data = read_data | (acc_rd_data[64*lane + 32 +: 32] & {32{read_acc[2*lane + 1]}});
    end
    read_data = read_data | (cap_rd_data[31:0] & {32{read_cap[0]}});
    read_data = read_data | ({8'd0, cap_rd_data[55:32]} & {32{read_cap[1]}});
  end

  // ACKNOWLEDGE
  // The acknowledge payload is never reset, so a core reset cannot change it under an acknowledge already taken.
  always_ff @(posedge clk) begin
    if (finish) begin
      ack_rdata <= read_data;
      ack_error <= access_error;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ack <= 1'b0;
    end else if (finish) begin
      ack <= 1'b1;
    end else if (!req) begin
      ack <= 1'b0;
    end
  end

endmodule
