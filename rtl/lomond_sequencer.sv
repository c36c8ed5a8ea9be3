// Fit and phase state machine, slot timing and error handling.
module lomond_sequencer
  import lomond_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 apb_rst_seen,   // apb domain in reset, carried
  input  logic                 fb_rst_seen,    // fb domain in reset, carried

  // CONFIGURATION
  input  logic                 start,
  input  logic signed [10:0]   cfg_align,
  input  logic [15:0]          cfg_timeout,

  // STATUS
  output logic                 busy,
  output logic [1:0]           phase,
  output logic                 fit_done,       // pulse
  output logic                 fit_error,      // pulse, with error_code
  output logic [3:0]           error_code,
  output logic [31:0]          fit_cycles,
  output logic [31:0]          compute_cycles,

  // REFERENCE CAPTURE
  output logic                 launch,
  output logic [1:0]           launch_phase,
  output logic                 capture_abort,
  input  logic [1:0]           ref_phase,
  input  logic [9:0]           ref_words,
  input  logic                 ref_gap,

  // FEEDBACK HANDSHAKE (core side, synchronized)
  output logic                 arm,
  output logic [1:0]           arm_tag,
  input  logic                 fb_ack,
  input  logic                 fb_done,
  input  logic [1:0]           fb_tag,
  input  logic [1:0]           fb_status,

  // SLOT TIMING
  output logic                 slot_run,
  output logic [SLOT_W-1:0]    slot_cycle,
  output logic [BANK_COPIES-1:0] bank,         // bank written by the basis in this slot, in equal copies
  output logic                 basis_valid,
  output logic [1:0]           basis_phase,
  output logic [INSTANT_W-1:0] basis_instant,
  output logic                 lane_valid,     // lane instant of this slot is accumulated
  output logic                 lane_first,
  output logic [1:0]           lane_phase
);

  localparam int POS_W       = 15;
  localparam int INDEX_W     = 11;
  localparam int WATCH_W     = 17;
  localparam int DRAIN_W     = $clog2(DRAIN + 2);
  localparam int LAUNCH_BASE = (INSTANTS - 1) * SLOT - INSTANTS;

  // The marks sit two cycles ahead of the target position, because the compare and the
  // action on it are each registered.
  localparam logic [POS_W-1:0] LAUNCH_MARK_BASE = POS_W'(LAUNCH_BASE - 2);
  localparam logic [POS_W-1:0] ARM_MARK_BASE    = POS_W'(LAUNCH_BASE - ARM_LEAD - 2);

  // ALIGNMENT TERMS
  logic signed [10:0] align_half;   // k0 = floor(ALIGN / 2)
  logic [9:0]         align_ahead;  // max(k0, 0)
  logic [9:0]         align_behind; // max(-k0, 0)

  assign align_half   = cfg_align >>> 1;
  assign align_ahead  = align_half[10] ? 10'd0 : align_half[9:0];
  assign align_behind = align_half[10] ? (~align_half[9:0] + 10'd1) : 10'd0;

  // FIT TARGETS
  logic                 start_fit;
  logic [POS_W-1:0]     launch_mark;
  logic [POS_W-1:0]     arm_mark;
  logic [WATCH_W-1:0]   timeout_load;
  logic                 timeout_load_zero;

  assign start_fit = start & ~busy;

  always_ff @(posedge clk) begin
    if (rst) begin
      launch_mark       <= '0;
      arm_mark          <= '0;
      timeout_load      <= '0;
      timeout_load_zero <= 1'b1;
    end else if (start_fit) begin
      launch_mark       <= LAUNCH_MARK_BASE - POS_W'(align_ahead);
      arm_mark          <= ARM_MARK_BASE - POS_W'(align_ahead);
      timeout_load      <= WATCH_W'(cfg_timeout) + WATCH_W'(align_behind);
      timeout_load_zero <= (cfg_timeout == 16'd0) & (align_behind == 10'd0);
    end
  end

  // SLOT STATE
  logic                 slot_last;
  logic                 slot_start;
  logic                 ready;
  logic                 ready_q;
  logic [INDEX_W-1:0]   slot_index;
  logic [INDEX_W-1:0]   next_index;
  logic [POS_W-1:0]     position;
  logic [1:0]           next_phase;
  logic [7:0]           next_instant;

  assign next_phase    = next_index[9:8];
  assign next_instant  = next_index[7:0];
  assign basis_phase   = slot_index[9:8];
  assign basis_instant = slot_index[7:0];

  // HANDSHAKE AND PHASE STATE
  logic                 error_pending;
  logic [3:0]           pending_code;
  logic                 quiet;
  logic [WATCH_W-1:0]   watch;
  logic                 watch_zero;
  logic                 arm_due;
  logic                 launch_due;
  logic                 ack_seen;
  logic [1:0]           arm_next;
  logic [1:0]           launch_next;
  logic [3:0]           launched;
  logic [3:0]           done_seen;
  logic                 draining;
  logic [DRAIN_W-1:0]   drain;

  // Readiness of the next slot. A capture that has moved on to a later phase has finished this one.
  logic words_ready;
  logic feedback_ready;

  assign words_ready    = (ref_phase != next_phase) | (ref_words >= 10'd512) | ((ref_words >= 10'd256) & ~next_instant[7]);
  assign feedback_ready = (next_instant[7:2] == 6'd0) | done_seen[next_phase];
  assign ready          = next_index[10] ? ~next_index[0] : (launched[next_phase] & words_ready & feedback_ready);

  // Done and acknowledge from the writer
  logic take_done;
  logic take_ok;
  logic awaiting;

  assign take_done  = arm & fb_done & (fb_tag == arm_tag);
  assign take_ok    = take_done & (fb_status == FB_OK);
  assign awaiting   = launched[launch_phase] & ~done_seen[launch_phase];

  // ERROR DETECTION
  logic       error_hit;
  logic [3:0] error_cause;

  always_comb begin
    error_hit   = 1'b1;
    error_cause = ERR_NONE;
    if (fb_rst_seen) begin
      error_cause = ERR_FB_RESET;
    end else if (apb_rst_seen) begin
      error_cause = ERR_APB_RESET;
    end else if (ref_gap) begin
      error_cause = ERR_REF_GAP;
    end else if (take_done & (fb_status == FB_EARLY_BURST)) begin
      error_cause = ERR_EARLY_BURST;
    end else if (take_done & ~take_ok) begin
      error_cause = ERR_BURST_GAP;
    end else if (awaiting & watch_zero & ~take_ok) begin
      error_cause = ERR_TIMEOUT;
    end else begin
      error_hit = 1'b0;
    end
  end

  logic end_error;
  logic end_normal;
  logic end_fit;
  logic active;

  // An error lets the running slot finish and the lanes drain, so no unit is cut off in the middle of an instant.
  assign end_error  = error_pending & draining & (drain == DRAIN_W'(1));
  assign end_normal = ~error_pending & draining & (drain == DRAIN_W'(1));
  assign end_fit    = busy & (end_error | end_normal);
  assign active     = busy & ~error_pending;

  always_ff @(posedge clk) begin
    if (rst) begin
      error_pending <= 1'b0;
      pending_code  <= ERR_NONE;
    end else if (start_fit | end_fit) begin
      error_pending <= 1'b0;
    end else if (busy & ~error_pending & error_hit) begin
      error_pending <= 1'b1;
      pending_code  <= error_cause;
    end
  end

  // FIT STATE
  always_ff @(posedge clk) begin
    if (rst) begin
      busy          <= 1'b0;
      fit_done      <= 1'b0;
      fit_error     <= 1'b0;
      error_code    <= ERR_NONE;
      capture_abort <= 1'b0;
    end else begin
      fit_done      <= 1'b0;
      fit_error     <= 1'b0;
      capture_abort <= 1'b0;
      if (start_fit) begin
        busy       <= 1'b1;
        error_code <= ERR_NONE;
      end else if (end_fit) begin
        busy          <= 1'b0;
        fit_done      <= ~end_error;
        fit_error     <= end_error;
        capture_abort <= end_error;
        error_code    <= end_error ? pending_code : ERR_NONE;
      end
    end
  end

  // QUIET TIME AND TIME-OUT
  // The watch counts down to TIMEOUT cycles after the last trigger. During a fit it is the
  // time-out of the launched phase, afterwards it is the wait before the next arm. Its zero
  // flag is kept in a register, one cycle ahead of the count.
  // A reset loads the longest wait that any fit can leave (TIMEOUT 65535 and k0 = -512), because the
  // reset also clears TIMEOUT and the fit it cut may have run with a longer one. A late burst of that
  // fit has then risen before the first arm.
  localparam logic [WATCH_W-1:0] WATCH_RESET = WATCH_W'(65535 + 512);

  logic [7:0]         watch_low;
  logic [WATCH_W-9:0] watch_high;     // WATCH_W - 8 bits
  logic               watch_low_zero;

  assign watch = {watch_high, watch_low};

  always_ff @(posedge clk) begin
    if (rst) begin
      watch_high     <= WATCH_RESET[WATCH_W-1:8];
      watch_low      <= WATCH_RESET[7:0];
      watch_low_zero <= (WATCH_RESET[7:0] == 8'd0);
      watch_zero     <= 1'b0;
    end else if (launch) begin
      watch_high     <= timeout_load[WATCH_W-1:8];
      watch_low      <= timeout_load[7:0];
      watch_low_zero <= (timeout_load[7:0] == 8'd0);
      watch_zero     <= timeout_load_zero;
    end else if (!watch_zero) begin
      watch_low      <= watch_low - 8'd1;
      watch_low_zero <= (watch_low == 8'd1);
      watch_zero     <= (watch == WATCH_W'(1));
      if (watch_low_zero) begin
        watch_high <= watch_high - (WATCH_W-8)'(1);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      quiet <= 1'b1;
    end else if (end_fit & end_error) begin
      quiet <= 1'b1;
    end else if (watch_zero) begin
      quiet <= 1'b0;
    end
  end

  // ARM HANDSHAKE
  logic arm_raise;
  logic arm_point;

  assign arm_point = slot_run & basis_valid & (basis_phase != 2'd3) & (position == arm_mark);
  assign arm_raise = active & arm_due & ~arm & ~fb_ack & ~fb_done & ~quiet;

  always_ff @(posedge clk) begin
    if (rst) begin
      arm      <= 1'b0;
      arm_tag  <= 2'd0;
      arm_next <= 2'd0;
      arm_due  <= 1'b0;
    end else if (start_fit) begin
      arm_next <= 2'd0;
      arm_due  <= 1'b1;
    end else if (end_fit) begin
      arm     <= 1'b0;
      arm_due <= 1'b0;
    end else begin
      if (arm_raise) begin
        arm      <= 1'b1;
        arm_tag  <= arm_next;
        arm_next <= arm_next + 2'd1;
        arm_due  <= 1'b0;
      end else if (take_done) begin
        arm <= 1'b0;
      end
      if (arm_point) begin
        arm_due <= 1'b1;
      end
    end
  end

  // PHASE LAUNCH
  // A phase counts as launched from the cycle after its pulse, when the capture has taken
  // the new phase and cleared its word count.
  logic launch_go;
  logic launch_point;

  assign launch_point = slot_run & basis_valid & (basis_phase != 2'd3) & (position == launch_mark);
  assign launch_go    = active & launch_due & ack_seen;

  always_ff @(posedge clk) begin
    if (rst) begin
      launch       <= 1'b0;
      launch_phase <= 2'd0;
      launch_next  <= 2'd0;
      launch_due   <= 1'b0;
      ack_seen     <= 1'b0;
      launched     <= 4'd0;
    end else if (start_fit) begin
      launch      <= 1'b0;
      launch_next <= 2'd0;
      launch_due  <= 1'b1;
      ack_seen    <= 1'b0;
      launched    <= 4'd0;
    end else begin
      launch <= launch_go;
      if (launch) begin
        launched[launch_phase] <= 1'b1;
      end
      if (launch_go) begin
        launch_phase <= launch_next;
        launch_next  <= launch_next + 2'd1;
        launch_due   <= 1'b0;
        ack_seen     <= 1'b0;
      end else begin
        if (launch_point) begin
          launch_due <= 1'b1;
        end
        if (arm & fb_ack & (arm_tag == launch_next)) begin
          ack_seen <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      done_seen <= 4'd0;
    end else if (start_fit) begin
      done_seen <= 4'd0;
    end else if (take_ok) begin
      done_seen[arm_tag] <= 1'b1;
    end
  end

  // SLOT COUNTER
  assign slot_start = active & (~slot_run | slot_last) & ready_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= busy & ready;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_run   <= 1'b0;
      slot_cycle <= '0;
      slot_last  <= 1'b0;
    end else if (end_fit) begin
      slot_run   <= 1'b0;
      slot_cycle <= '0;
      slot_last  <= 1'b0;
    end else if (slot_start) begin
      slot_run   <= 1'b1;
      slot_cycle <= '0;
      slot_last  <= 1'b0;
    end else if (slot_run & slot_last) begin
      slot_run   <= 1'b0;
      slot_cycle <= '0;
      slot_last  <= 1'b0;
    end else if (slot_run) begin
      slot_cycle <= slot_cycle + SLOT_W'(1);
      slot_last  <= (slot_cycle == SLOT_W'(SLOT - 2));
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_index  <= '0;
      next_index  <= '0;
      basis_valid <= 1'b0;
      lane_valid  <= 1'b0;
      lane_first  <= 1'b0;
      lane_phase  <= 2'd0;
      phase       <= 2'd0;
    end else if (start_fit) begin
      next_index  <= '0;
      basis_valid <= 1'b0;
      lane_valid  <= 1'b0;
      lane_first  <= 1'b0;
      phase       <= 2'd0;
    end else if (end_fit) begin
      basis_valid <= 1'b0;
      lane_valid  <= 1'b0;
      lane_first  <= 1'b0;
    end else if (slot_start) begin
      slot_index  <= next_index;
      next_index  <= next_index + INDEX_W'(1);
      basis_valid <= ~next_index[10];
      lane_valid  <= (next_index != '0) & (slot_index[7:2] != 6'd0);
      lane_first  <= (next_index != '0) & (slot_index == INDEX_W'(PRIME));
      lane_phase  <= slot_index[9:8];
      if (!next_index[10]) begin
        phase <= next_phase;
      end
    end
  end

  // BANK SELECT COPIES
  // From one register, the bank select reached the regressor bank's 58 entry gate enables and 29 read multiplexers
  // through a buffer tree of seven levels and missed setup by 105 ps (signoff-2). Each copy loads with slot_index, and
  // keep stops synthesis from merging them.
  (* keep *)
  always_ff @(posedge clk) begin
    if (rst) begin
      bank <= '0;
    end else if (start_fit || end_fit) begin
      bank <= bank;
    end else if (slot_start) begin
      bank <= {BANK_COPIES{next_index[0]}};
    end
  end

  always @(posedge clk) begin
    assert (bank == {BANK_COPIES{slot_index[0]}})
      else $error("bank select copies %b differ from slot_index[0] %b", bank, slot_index[0]);
  end

  // Position n*SLOT + c of the basis inside its phase, with a registered carry into the high part
  logic       position_step;
  logic       position_clear;
  logic [7:0] position_low;
  logic [6:0] position_high;
  logic       position_low_full;

  assign position_step  = slot_start | (slot_run & ~slot_last);
  assign position_clear = slot_start & (next_instant == 8'd0);
  assign position       = {position_high, position_low};

  always_ff @(posedge clk) begin
    if (rst) begin
      position_low      <= '0;
      position_high     <= '0;
      position_low_full <= 1'b0;
    end else if (position_clear) begin
      position_low      <= '0;
      position_high     <= '0;
      position_low_full <= 1'b0;
    end else if (position_step) begin
      position_low      <= position_low + 8'd1;
      position_low_full <= (position_low == 8'hFE);
      if (position_low_full) begin
        position_high <= position_high + 7'd1;
      end
    end
  end

  // DRAIN
  always_ff @(posedge clk) begin
    if (rst) begin
      draining <= 1'b0;
      drain    <= '0;
    end else if (start_fit | end_fit) begin
      draining <= 1'b0;
      drain    <= '0;
    end else if (slot_run & slot_last & (slot_index[10] | error_pending)) begin
      draining <= 1'b1;
      drain    <= DRAIN_W'(DRAIN + 1);
    end else if (error_pending & ~slot_run & ~draining) begin
      draining <= 1'b1;
      drain    <= DRAIN_W'(DRAIN + 1);
    end else if (draining) begin
      drain <= drain - DRAIN_W'(1);
    end
  end

  // CYCLE COUNTS
  // Each count is split into bytes. A registered flag says that a byte is all ones, so the
  // carry into a byte is an AND of flags and never ripples through a 32-bit adder.
  logic [1:0]  count_step;
  logic [31:0] count_value [2];
  logic [3:0]  count_full [2];
  logic [3:0]  count_carry [2];

  assign count_step[0] = busy;
  assign count_step[1] = slot_run;

  for (genvar k = 0; k < 2; k++) begin : gen_count
    assign count_carry[k][0] = count_step[k];

    for (genvar b = 0; b < 4; b++) begin : gen_byte
      if (b < 3) begin : gen_carry
        assign count_carry[k][b + 1] = count_carry[k][b] & count_full[k][b];
      end

      // fit_cycles counts from the start cycle, so it is loaded with one
      always_ff @(posedge clk) begin
        if (rst) begin
          count_value[k][8*b +: 8] <= 8'd0;
          count_full[k][b]         <= 1'b0;
        end else if (start_fit) begin
          count_value[k][8*b +: 8] <= ((k == 0) && (b == 0)) ? 8'd1 : 8'd0;
          count_full[k][b]         <= 1'b0;
        end else if (count_carry[k][b]) begin
          count_value[k][8*b +: 8] <= count_value[k][8*b +: 8] + 8'd1;
          count_full[k][b]         <= (count_value[k][8*b +: 8] == 8'hFE);
        end
      end
    end
  end

  assign fit_cycles     = count_value[0];
  assign compute_cycles = count_value[1];

endmodule
