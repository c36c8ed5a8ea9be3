`timescale 1ns/1ps
// Self-checking top-level testbench of Lomond-DPDO, with a bit-exact scoreboard of the fit.
module lomond_dpdo_tb;

  // REGISTER MAP
  localparam logic [13:0] ADDR_ID             = 14'h0000;
  localparam logic [13:0] ADDR_CTRL           = 14'h0004;
  localparam logic [13:0] ADDR_CONFIG         = 14'h0008;
  localparam logic [13:0] ADDR_TIMEOUT        = 14'h000C;
  localparam logic [13:0] ADDR_TAPS           = 14'h0010;
  localparam logic [13:0] ADDR_STATUS         = 14'h0020;
  localparam logic [13:0] ADDR_IRQ_STATUS     = 14'h0024;
  localparam logic [13:0] ADDR_IRQ_ENABLE     = 14'h0028;
  localparam logic [13:0] ADDR_FIT_CYCLES     = 14'h002C;
  localparam logic [13:0] ADDR_COMPUTE_CYCLES = 14'h0030;
  localparam logic [13:0] ADDR_RESIDUAL       = 14'h0040;
  localparam logic [13:0] ADDR_RESET_STATUS   = 14'h0080;
  localparam logic [13:0] ADDR_COEF           = 14'h0100;
  localparam logic [13:0] ADDR_ACC            = 14'h1000;
  localparam logic [13:0] ADDR_CAP            = 14'h2000;

  localparam logic [31:0] ID_BASE             = 32'h4C44_5000;
  localparam logic [31:0] IRQ_DONE            = 32'h0000_0001;
  localparam logic [31:0] IRQ_ERROR           = 32'h0000_0002;
  localparam logic [31:0] IRQ_SATURATION      = 32'h0000_0004;
  localparam logic [31:0] RESET_CORE          = 32'h0000_0001;
  localparam logic [31:0] RESET_CORE_ENABLE   = 32'h0000_0100;
  localparam logic [31:0] RESET_CORE_IN_RESET = 32'h0001_0000;
  localparam logic [31:0] STATUS_CHECKED      = 32'h0000_1F01;  // BUSY, ERROR and SATURATED
  localparam logic [31:0] STATUS_PHASE        = 32'h0000_0030;

  // SIZES
  localparam int TERMS     = 28;
  localparam int ENTRIES   = 434;
  localparam int TRIANGLE  = 406;
  localparam int INSTANTS  = 256;
  localparam int SAMPLES   = 1024;
  localparam int WORDS     = 128;
  localparam int PRIME     = 4;
  localparam int HISTORY   = 16;                    // zero samples ahead of a stored window
  localparam int BANK_WORDS = 32;

  // END CODES
  localparam int CODE_NONE        = 0;
  localparam int CODE_REF_GAP     = 1;
  localparam int CODE_EARLY_BURST = 2;
  localparam int CODE_BURST_GAP   = 3;
  localparam int CODE_TIMEOUT     = 4;
  localparam int CODE_FB_RESET    = 5;
  localparam int CODE_APB_RESET   = 6;

  // RESET DOMAINS
  localparam int DOMAIN_CORE = 0;
  localparam int DOMAIN_FB   = 1;
  localparam int DOMAIN_APB  = 2;

  // RECEIVER BURST KINDS
  localparam int BURST_NORMAL = 0;
  localparam int BURST_DROP   = 1;
  localparam int BURST_NONE   = 2;

  // RANDOM STREAMS
  localparam int STREAM_REFERENCE = 1;
  localparam int STREAM_FEEDBACK  = 2;
  localparam int STREAM_VALID     = 3;
  localparam int STREAM_CHOICE    = 4;
  localparam int STREAM_BUS       = 5;
  localparam int STREAM_CLOCK     = 6;

  localparam int APB_WAIT_LIMIT = 1000;             // apb_clk cycles an access may take
  localparam int RESET_WAIT     = 66047;            // no arm for this long after a core reset, 65,535 + 512
  localparam int VECTOR_WORDS   = 6033;
  localparam int VECTOR_COEF    = 8;
  localparam int VECTOR_REF     = 36;
  localparam int VECTOR_OBS     = 4132;
  localparam int VECTOR_ACC     = 5156;
  localparam int VECTOR_POWER   = 6024;
  localparam int VECTOR_FLAGS   = 6032;

  // PORTS
  logic        core_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        ref_valid = 1'b0;
  logic [47:0] ref_data = '0;
  logic        cap_trigger;
  logic [1:0]  cap_phase;
  logic        fb_clk = 1'b0;
  logic        fb_rst_n = 1'b0;
  logic        obs_valid = 1'b0;
  logic [55:0] obs_data = '0;
  logic        apb_clk = 1'b0;
  logic        apb_rst_n = 1'b0;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [13:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [3:0]  apb_pstrb = '0;
  logic [2:0]  apb_pprot = '0;
  logic        apb_pready;
  logic [31:0] apb_prdata;
  logic        apb_pslverr;
  logic        irq;
  logic        scan_clk = 1'b0;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  // PIN DRIVERS
  // The simulator (Verilator 5.046) evaluates logic that depends only on a variable written by a class method once,
  // at settle time, and logic that also depends on registers one clock edge late. A module process therefore copies
  // the variables onto the pins whenever one of them changes.
  logic core_rst_n_pin;
  logic ref_valid_pin;
  logic [47:0] ref_data_pin;
  logic fb_rst_n_pin;
  logic obs_valid_pin;
  logic [55:0] obs_data_pin;
  logic apb_rst_n_pin;
  logic apb_psel_pin;
  logic apb_penable_pin;
  logic apb_pwrite_pin;
  logic [13:0] apb_paddr_pin;
  logic [31:0] apb_pwdata_pin;
  logic [3:0] apb_pstrb_pin;
  logic [2:0] apb_pprot_pin;

  initial begin : pin_drivers
    forever begin
      core_rst_n_pin = core_rst_n;
      ref_valid_pin = ref_valid;
      ref_data_pin = ref_data;
      fb_rst_n_pin = fb_rst_n;
      obs_valid_pin = obs_valid;
      obs_data_pin = obs_data;
      apb_rst_n_pin = apb_rst_n;
      apb_psel_pin = apb_psel;
      apb_penable_pin = apb_penable;
      apb_pwrite_pin = apb_pwrite;
      apb_paddr_pin = apb_paddr;
      apb_pwdata_pin = apb_pwdata;
      apb_pstrb_pin = apb_pstrb;
      apb_pprot_pin = apb_pprot;
      @(core_rst_n or ref_valid or ref_data or fb_rst_n or obs_valid or obs_data or apb_rst_n or apb_psel or
        apb_penable or apb_pwrite or apb_paddr or apb_pwdata or apb_pstrb or apb_pprot);
    end
  end

  lomond_dpdo dut (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n_pin),
    .ref_valid   (ref_valid_pin),
    .ref_data    (ref_data_pin),
    .cap_trigger (cap_trigger),
    .cap_phase   (cap_phase),
    .fb_clk      (fb_clk),
    .fb_rst_n    (fb_rst_n_pin),
    .obs_valid   (obs_valid_pin),
    .obs_data    (obs_data_pin),
    .apb_clk     (apb_clk),
    .apb_rst_n   (apb_rst_n_pin),
    .apb_psel    (apb_psel_pin),
    .apb_penable (apb_penable_pin),
    .apb_pwrite  (apb_pwrite_pin),
    .apb_paddr   (apb_paddr_pin),
    .apb_pwdata  (apb_pwdata_pin),
    .apb_pstrb   (apb_pstrb_pin),
    .apb_pprot   (apb_pprot_pin),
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

  // RUN SETTINGS
  string test_name = "";
  string case_name = "seed1";
  int    seed = 1;
  real   core_period = 1.0;
  real   fb_period = 4.0;
  real   apb_period = 10.0;
  real   scan_period = 10.0;
  real   fb_phase = 0.0;
  real   apb_phase = 0.0;
  real   apb_slip = 0.0;                            // phase still to be added to apb_clk
  real   watchdog_ns = 2.0e6;
  bit    bench_ready = 1'b0;
  bit    outputs_live = 1'b0;                       // set once the power-up reset has acted
  int    lanes = 5;
  int    slot = 87;
  string alone_label = "core";
  int    alone_domain = DOMAIN_CORE;

  // FAILURES
  int    failures = 0;
  string first_failure = "";

  // RANDOM NUMBERS
  // Every value is a hash of the seed, a stream and an index, so a stream does not depend on how the others are used.
  longint unsigned choice_index = 0;
  longint unsigned bus_index = 0;
  longint unsigned feedback_index = 0;

  // COUNTERS AND LOGS
  longint      core_cycle = 0;
  realtime     core_edge_time = 0;
  longint      fb_edge = 0;
  logic [47:0] ref_log[$];                          // word at the port in each core cycle
  int          core_reset_cycles = 0;
  bit          core_pin_risen = 1'b0;
  bit          core_reset_open = 1'b1;              // core_rst_n has been low since the pins were last all high
  longint      core_release_cycle = 0;              // cycle in which the pins were all high again after it
  int          apb_reset_cycles = 0;
  bit          trigger_last = 1'b0;
  int          irq_rises = 0;
  bit          irq_last = 1'b0;
  realtime     irq_rise_time = 0;
  realtime     apb_setup_time = 0;
  realtime     apb_setup_phase = 0;                 // time from the last core_clk edge to the setup edge
  int          zero_triggers = 0;                   // phase 0 triggers of the run
  int          zero_triggers_at_release = 0;        // the same when apb_rst_n last rose
  longint      apb_edge = 0;                        // apb_clk rising edges
  int          held_reset_edge = 0;                 // apb_clk edge of the apb reset's rise, from the setup edge
  int          held_answer_edge = 0;                // apb_clk edge that completes the held access, from the setup edge
  longint      held_setup_cycle = 0;                // core cycle of the held access's setup edge
  longint      held_reset_cycle = 0;                // core cycle of that reset edge
  longint      held_release_cycle = 0;              // core cycle in which apb_rst_n rose
  longint      apb_setup_cycle = 0;                 // last core_clk edge at or before the setup edge
  realtime     apb_aligned_time = -1.0;             // time just past an apb_clk edge, where an access may start at once

  // FIT RECORD
  int          fit_number = 0;
  bit          fit_open = 1'b0;
  int          fit_align = 0;
  int          fit_shift = 0;
  int          fit_bank = 0;
  int          fit_taps[8];
  int          fit_coef_i[TERMS];
  int          fit_coef_q[TERMS];
  longint      fit_trigger[4];
  int          trigger_count = 0;
  logic [55:0] fit_burst[4][WORDS];
  int          burst_words[4];
  longint      burst_end[4];                        // core cycle of the last word of each burst
  logic [55:0] saved_burst[4][WORDS];                 // the last whole fit's bursts
  realtime     fit_start_time = 0;
  longint      fit_start_cycle = 0;
  int          fit_pause_phase = -1;
  int          irq_rises_at_start = 0;
  int          fit_length_checks = 0;

  // REGISTER SHADOWS
  logic [27:0] shadow_coef[64];
  logic [31:0] shadow_taps[4];
  int          shadow_align = 0;
  int          shadow_shift = 0;
  int          shadow_timeout = 4096;
  logic [31:0] shadow_irq_enable = '0;

  // STIMULUS CONTROLS
  int          ref_amplitude = 700;
  int          obs_amplitude = 3000;
  bit          ref_full_scale = 1'b0;
  bit          obs_full_scale = 1'b0;
  bit          ref_drop_enable = 1'b0;
  int          ref_gap_phase = -1;
  int          ref_gap_offset = 0;
  longint      ref_gap_cycle = -1;
  bit          vector_mode = 1'b0;
  logic [31:0] vector_words[VECTOR_WORDS];

  // RECEIVER PLAN AND STATE
  typedef struct packed {
    longint start_edge;
    int     phase;
    int     fit;
    int     kind;
    int     length;
    int     drop_word;
    int     drop_length;
  } burst_t;

  int          plan_latency[4];
  int          plan_kind[4];
  int          plan_length[4];
  int          plan_drop_word[4];
  int          plan_drop_length[4];
  burst_t      rx_queue[$];
  burst_t      rx_burst;
  bit          rx_active = 1'b0;
  int          rx_word = 0;
  int          rx_drop_left = 0;
  bit          rx_drop_taken = 1'b0;
  longint      rx_end_edge = -10;
  bit          rx_force_high = 1'b0;
  int          fb_pause_phase = -1;               // fb_clk held across the arm of the phase after this one
  longint      fb_pause_from = 0;                 // core cycles after the trigger of fb_pause_phase
  longint      fb_pause_until = 0;
  bit          fb_stopped = 1'b0;

  // MODEL STATE
  int          entry_row[ENTRIES];
  int          entry_col[ENTRIES];                  // TERMS stands for Y
  int          pair_first[6] = '{0, 0, 0, 1, 1, 2};
  int          pair_second[6] = '{0, 1, 2, 1, 2, 2};
  int          x_i[HISTORY + SAMPLES];
  int          x_q[HISTORY + SAMPLES];
  int          pair_i[3][HISTORY + SAMPLES];
  int          pair_q[3][HISTORY + SAMPLES];
  int          env2_i[HISTORY + SAMPLES];
  int          env2_q[HISTORY + SAMPLES];
  int          env3_i[HISTORY + SAMPLES];
  int          env3_q[HISTORY + SAMPLES];
  int          raw_i[TERMS][HISTORY + SAMPLES];
  int          raw_q[TERMS][HISTORY + SAMPLES];
  int          phi_i[INSTANTS][TERMS + 1];
  int          phi_q[INSTANTS][TERMS + 1];
  longint      expect_acc_i[ENTRIES];
  longint      expect_acc_q[ENTRIES];
  longint      expect_power[4];
  bit          expect_saturated = 1'b0;

  // TASKS
  // Every task is a static method of one class, because Verilator inlines module tasks at each call and the bench
  // then grows past what a compiler takes.
  class Bench;

    // FAILURES
    static function automatic void fail(input string text);
      failures++;
      if (failures == 1) begin
        first_failure = text;
      end
      if (failures <= 40) begin
        $display("%0.3f ns: check failed: %s", $realtime, text);
      end
    endfunction

    static function automatic void note(input string text);
      $display("%0.3f ns: %s", $realtime, text);
    endfunction

    // RANDOM NUMBERS
    static function automatic longint unsigned mix(input longint unsigned value);
      longint unsigned result;
      result = value + 64'h9E37_79B9_7F4A_7C15;
      result = (result ^ (result >> 30)) * 64'hBF58_476D_1CE4_E5B9;
      result = (result ^ (result >> 27)) * 64'h94D0_49BB_1331_11EB;
      return result ^ (result >> 31);
    endfunction

    static function automatic longint unsigned draw(input int stream, input longint unsigned index);
      longint unsigned key;
      key = mix({32'(seed), 32'(stream)});
      return mix(key ^ index);
    endfunction

    static function automatic int pick(input int low, input int high);
      longint unsigned value;
      value = draw(STREAM_CHOICE, choice_index);
      choice_index++;
      return low + int'(value % 64'(high - low + 1));
    endfunction

    // SAMPLE GENERATORS
    static function automatic int signed_part(input longint unsigned value, input int amplitude, input int bits,
                                              input bit full);
      int top;
      top = (1 << (bits - 1)) - 1;
      if (full) begin
        return value[40] ? top - int'(value[5:0]) : -top - 1 + int'(value[5:0]);
      end
      return int'(value % 64'(2 * amplitude + 1)) - amplitude;
    endfunction

    static function automatic logic [47:0] make_ref_word(input longint cycle);
      logic [47:0] word;
      bit          full;
      full = ref_full_scale && ((cycle >> 7) % 6 == 2);
      for (int part = 0; part < 4; part++) begin
        word[12 * part +: 12] = 12'(signed_part(draw(STREAM_REFERENCE, 4 * cycle + part), ref_amplitude, 12, full));
      end
      return word;
    endfunction

    static function automatic logic [55:0] make_obs_word(input int word_number);
      logic [55:0] word;
      bit          full;
      full = obs_full_scale && (((word_number >> 4) & 3) == 1);
      for (int part = 0; part < 4; part++) begin
        word[14 * part +: 14] = 14'(signed_part(draw(STREAM_FEEDBACK, feedback_index), obs_amplitude, 14, full));
        feedback_index++;
      end
      return word;
    endfunction

    // Vector mode drives the file's stored samples around each trigger and zero elsewhere, as the case file assumes.
    static function automatic logic [23:0] vector_sample(input longint cycle, input int half);
      int stored;
      int phase;
      if (trigger_count == 0) begin
        return '0;
      end
      phase = trigger_count - 1;
      stored = 2 * int'(cycle - fit_trigger[phase]) + half - fit_align;
      if (stored < 0 || stored >= SAMPLES) begin
        return '0;
      end
      return vector_words[VECTOR_REF + SAMPLES * phase + stored][23:0];
    endfunction

    static function automatic logic [55:0] vector_obs_word(input int phase, input int word);
      if (word >= WORDS) begin
        return '0;
      end
      return {vector_words[VECTOR_OBS + INSTANTS * phase + 2 * word + 1][27:0],
              vector_words[VECTOR_OBS + INSTANTS * phase + 2 * word][27:0]};
    endfunction

    // REFERENCE DRIVER AND TRIGGER MONITOR
    // This runs just after each core_clk edge, so the trigger seen then is the one of this cycle, and the word driven
    // now is the word at the port in this cycle.
    static function automatic bit outside_windows(input longint cycle);
      int     first_word;
      longint first;
      if (!fit_open) begin
        return 1'b1;
      end
      first_word = fit_align >>> 1;
      if (first_word < 0) begin
        return 1'b0;
      end
      if (trigger_count == 0) begin
        return 1'b1;
      end
      first = fit_trigger[trigger_count - 1] + first_word;
      return cycle < first || cycle > first + 512;
    endfunction

    static function automatic void take_trigger();
      int     phase;
      burst_t burst;
      phase = int'(cap_phase);
      if (phase == 0) begin
        zero_triggers++;
      end
      if (trigger_last) begin
        fail($sformatf("cap_trigger high for more than one cycle at cycle %0d", core_cycle));
      end
      if (core_reset_cycles > 4) begin
        fail($sformatf("cap_trigger high while core_rst_n is low, cycle %0d", core_cycle));
      end
      if (core_cycle < core_release_cycle + RESET_WAIT) begin
        fail($sformatf("cap_trigger at cycle %0d, %0d cycles after the core reset pins were all high at cycle %0d",
                       core_cycle, core_cycle - core_release_cycle, core_release_cycle));
      end
      if (!fit_open) begin
        fail($sformatf("cap_trigger outside a fit at cycle %0d (phase %0d)", core_cycle, phase));
      end else if (trigger_count > 3 || phase != trigger_count) begin
        fail($sformatf("trigger %0d of fit %0d has cap_phase %0d", trigger_count, fit_number, phase));
      end else begin
        fit_trigger[phase] = core_cycle;
        trigger_count++;
        if (phase == ref_gap_phase) begin
          ref_gap_cycle = core_cycle + ref_gap_offset;
        end
      end
      burst.start_edge  = fb_edge + plan_latency[phase];
      burst.phase       = phase;
      burst.fit         = fit_number;
      burst.kind        = plan_kind[phase];
      burst.length      = plan_length[phase];
      burst.drop_word   = plan_drop_word[phase];
      burst.drop_length = plan_drop_length[phase];
      rx_queue.push_back(burst);
    endfunction

    static function automatic void core_cycle_step();
      logic [47:0] word;
      bit          valid;
      if (!core_rst_n) begin
        core_reset_cycles++;
        core_reset_open = 1'b1;
      end else begin
        core_reset_cycles = 0;
        core_pin_risen = 1'b1;
      end
      if (core_reset_open && core_rst_n && fb_rst_n && apb_rst_n) begin
        core_reset_open = 1'b0;
        core_release_cycle = core_cycle;
      end
      if (outputs_live && cap_trigger) begin
        take_trigger();
      end
      if (outputs_live && scan_out !== 16'h0) begin
        fail($sformatf("scan_out is %04h in functional mode", scan_out));
      end
      trigger_last = outputs_live && cap_trigger;
      receiver_clock_pause();

      word = make_ref_word(core_cycle);
      if (vector_mode) begin
        word = {vector_sample(core_cycle, 1), vector_sample(core_cycle, 0)};
      end
      valid = 1'b1;
      if (core_cycle == ref_gap_cycle) begin
        valid = 1'b0;
      end else if (ref_drop_enable && outside_windows(core_cycle) && draw(STREAM_VALID, core_cycle)[2:0] == 3'd0) begin
        valid = 1'b0;
      end
      ref_valid = valid;
      ref_data = word;
      ref_log.push_back(word);
    endfunction

    // RECEIVER CLOCK PAUSE
    // fb_clk stops after the handshake of phase fb_pause_phase has closed and before the arm of the next phase, and
    // restarts well after that phase would have been launched. The acknowledge then comes late, so the first slot of
    // the next phase waits for its reference after the last slot of this one.
    static function automatic void receiver_clock_pause();
      longint elapsed;
      fb_stopped = 1'b0;
      if (fb_pause_phase >= 0 && trigger_count > fb_pause_phase) begin
        elapsed = core_cycle - fit_trigger[fb_pause_phase];
        fb_stopped = elapsed >= fb_pause_from && elapsed < fb_pause_until;
      end
    endfunction

    // FEEDBACK RECEIVER
    static function automatic void feedback_step();
      logic [55:0] word;
      if (!rx_active && rx_queue.size() > 0 && fb_edge >= rx_queue[0].start_edge && fb_edge >= rx_end_edge + 2) begin
        rx_burst = rx_queue.pop_front();
        rx_word = 0;
        rx_drop_left = 0;
        rx_drop_taken = 1'b0;
        rx_active = rx_burst.kind != BURST_NONE;
      end

      if (rx_active && rx_drop_left > 0) begin
        obs_valid = 1'b0;
        obs_data = make_obs_word(0);
        rx_drop_left--;
      end else if (rx_active && rx_burst.kind == BURST_DROP && rx_word == rx_burst.drop_word && !rx_drop_taken) begin
        obs_valid = 1'b0;
        obs_data = make_obs_word(0);
        rx_drop_taken = 1'b1;
        rx_drop_left = rx_burst.drop_length - 1;
      end else if (rx_active) begin
        word = vector_mode ? vector_obs_word(rx_burst.phase, rx_word) : make_obs_word(rx_word);
        obs_valid = 1'b1;
        obs_data = word;
        if (rx_burst.fit == fit_number && rx_word < WORDS) begin
          fit_burst[rx_burst.phase][rx_word] = word;
          burst_words[rx_burst.phase]++;
          burst_end[rx_burst.phase] = core_cycle;
        end
        rx_word++;
        if (rx_word == rx_burst.length) begin
          rx_active = 1'b0;
          rx_end_edge = fb_edge;
        end
      end else if (rx_force_high) begin
        obs_valid = 1'b1;
        obs_data = make_obs_word(0);
      end else begin
        obs_valid = 1'b0;
        obs_data = make_obs_word(0);
      end
    endfunction

    // APB AND INTERRUPT MONITOR
    static function automatic void apb_monitor_step();
      if (outputs_live) begin
        if (irq && !irq_last) begin
          irq_rises++;
          irq_rise_time = $realtime - apb_period / 2.0;
        end
        if (apb_reset_cycles > 3 && apb_pready !== 1'b0) begin
          fail("apb_pready high while apb_rst_n is low");
        end
        if (!core_pin_risen && apb_pready !== 1'b0) begin
          fail("apb_pready high before core_rst_n has risen since power-up");
        end
      end
      irq_last = irq;
    endfunction

    // APB MASTER
    static task automatic apb_transfer(input bit write, input logic [13:0] address, input logic [31:0] data,
                                       input logic [3:0] strobe, output logic [31:0] read_data, output bit error);
      int waits;
      if ($realtime != apb_aligned_time) begin
        @(posedge apb_clk);
        #1;
      end
      apb_psel = 1'b1;
      apb_penable = 1'b0;
      apb_pwrite = write;
      apb_paddr = address;
      apb_pwdata = write ? data : 32'(draw(STREAM_BUS, bus_index));
      apb_pstrb = write ? strobe : 4'h0;
      apb_pprot = 3'(draw(STREAM_BUS, bus_index + 1));
      bus_index += 2;
      @(posedge apb_clk);
      apb_setup_time = $realtime;
      apb_setup_cycle = core_cycle;
      #1;
      apb_penable = 1'b1;
      waits = 0;
      forever begin
        @(negedge apb_clk);
        if (apb_pready) begin
          break;
        end
        waits++;
        if (waits == APB_WAIT_LIMIT) begin
          break;
        end
      end
      read_data = apb_prdata;
      error = apb_pslverr;
      if (!apb_pready) begin
        fail($sformatf("no apb_pready within %0d cycles for an access to %04h", APB_WAIT_LIMIT, address));
        read_data = '0;
        error = 1'b1;
      end
      @(posedge apb_clk);
      #1;
      apb_psel = 1'b0;
      apb_penable = 1'b0;
      apb_paddr = 14'(draw(STREAM_BUS, bus_index));
      bus_index++;
    endtask

    static task automatic apb_write(input logic [13:0] address, input logic [31:0] data);
      logic [31:0] unused;
      bit          error;
      apb_transfer(1'b1, address, data, 4'hF, unused, error);
      if (error) begin
        fail($sformatf("write of %08h to %04h returned apb_pslverr", data, address));
      end
    endtask

    static task automatic apb_read(input logic [13:0] address, output logic [31:0] data);
      bit error;
      apb_transfer(1'b0, address, '0, 4'h0, data, error);
      if (error) begin
        fail($sformatf("read of %04h returned apb_pslverr", address));
      end
    endtask

    static task automatic expect_read(input logic [13:0] address, input logic [31:0] expected, input logic [31:0] mask,
                                      input string what);
      logic [31:0] data;
      apb_read(address, data);
      if ((data & mask) !== (expected & mask)) begin
        fail($sformatf("%s: address %04h expected %08h got %08h (mask %08h)", what, address, expected & mask,
                       data & mask, mask));
      end
    endtask

    static task automatic expect_error_read(input logic [13:0] address, input string what);
      logic [31:0] data;
      bit          error;
      apb_transfer(1'b0, address, '0, 4'h0, data, error);
      if (!error) begin
        fail($sformatf("%s: read of %04h expected apb_pslverr, got data %08h", what, address, data));
      end else if (data !== '0) begin
        fail($sformatf("%s: read of %04h with apb_pslverr expected zero, got %08h", what, address, data));
      end
    endtask

    static task automatic expect_error_write(input logic [13:0] address, input logic [31:0] data,
                                             input logic [3:0] strobe, input string what);
      logic [31:0] unused;
      bit          error;
      apb_transfer(1'b1, address, data, strobe, unused, error);
      if (!error) begin
        fail($sformatf("%s: write of %08h to %04h (strobe %h) expected apb_pslverr", what, data, address, strobe));
      end
    endtask

    // WAITS
    static task automatic wait_core(input int cycles);
      repeat (cycles) @(posedge core_clk);
    endtask

    // A limit for an arm or trigger runs from the end of the wait after the last core reset, because no writer is
    // armed before it. While the core pin is low the wait has not begun, and the limit runs from now.
    static function automatic longint deadline_after_wait(input longint limit);
      longint first_arm;
      first_arm = core_release_cycle + RESET_WAIT;
      if (core_reset_open || first_arm < core_cycle) begin
        first_arm = core_cycle;
      end
      return first_arm + limit;
    endfunction

    // The core domain leaves reset a few cycles after its pins are all high, which the 64 cycles cover.
    static task automatic wait_reset_wait_over();
      while (core_reset_open || core_cycle < core_release_cycle + RESET_WAIT + 64) begin
        @(posedge core_clk);
      end
    endtask

    // A fit started in the wait after a core reset is still waiting for its first arm shortly before the wait ends.
    static task automatic expect_busy_in_wait(input string what);
      while (core_reset_open || core_cycle < core_release_cycle + RESET_WAIT - 300) begin
        @(posedge apb_clk);
      end
      expect_read(ADDR_STATUS, 32'h1, STATUS_CHECKED, $sformatf("%s: STATUS 300 cycles before the wait ends", what));
    endtask

    static task automatic wait_apb(input int cycles);
      repeat (cycles) @(posedge apb_clk);
    endtask

    static task automatic wait_trigger(input int count, input longint limit, input string what);
      longint deadline;
      deadline = deadline_after_wait(limit);
      while (trigger_count < count && core_cycle < deadline) begin
        @(posedge apb_clk);
      end
      if (trigger_count < count) begin
        fail($sformatf("%s: only %0d triggers within %0d cycles, expected %0d", what, trigger_count, limit, count));
      end
    endtask

    static task automatic wait_burst(input int phase, input int words, input longint limit, input string what);
      longint deadline;
      deadline = deadline_after_wait(limit);
      while (burst_words[phase] < words && core_cycle < deadline) begin
        @(posedge fb_clk);
      end
      if (burst_words[phase] < words) begin
        fail($sformatf("%s: burst of phase %0d reached only %0d words", what, phase, burst_words[phase]));
      end
    endtask

    // The end of a fit is seen by polling STATUS, sooner when irq rises.
    static task automatic wait_fit_end(input longint limit, output logic [31:0] status);
      longint deadline;
      int     rises;
      int     polls;
      int     phase;
      deadline = deadline_after_wait(limit);
      status = 32'h1;
      phase = 0;
      while (status[0] && core_cycle < deadline) begin
        rises = irq_rises;
        polls = 0;
        while (irq_rises == rises && polls < 200 && core_cycle < deadline) begin
          @(posedge apb_clk);
          polls++;
        end
        apb_read(ADDR_STATUS, status);
        if (status[0] && int'(status[5:4]) < phase) begin
          fail($sformatf("STATUS.PHASE went back from %0d to %0d during fit %0d", phase, status[5:4], fit_number));
        end
        phase = int'(status[5:4]);
      end
      if (status[0]) begin
        fail($sformatf("fit %0d still busy after %0d cycles", fit_number, limit));
      end
      fit_open = 1'b0;
    endtask

    static task automatic wait_core_ready(input string what);
      logic [31:0] data;
      int          polls;
      data = RESET_CORE_IN_RESET;
      polls = 0;
      while (data[16] && polls < 100) begin
        apb_read(ADDR_RESET_STATUS, data);
        polls++;
      end
      if (data[16]) begin
        fail($sformatf("%s: RESET_STATUS.CORE_IN_RESET still set", what));
      end
    endtask

    // RESET PULSES
    static task automatic pulse_core_reset(input int cycles);
      @(posedge core_clk);
      #(core_period * 0.1);
      core_rst_n = 1'b0;
      repeat (cycles) @(posedge core_clk);
      #(core_period * 0.1);
      core_rst_n = 1'b1;
    endtask

    static task automatic pulse_fb_reset(input int cycles);
      @(posedge fb_clk);
      #(0.5);
      fb_rst_n = 1'b0;
      repeat (cycles) @(posedge fb_clk);
      #(0.5);
      fb_rst_n = 1'b1;
    endtask

    static task automatic pulse_apb_reset(input int cycles);
      @(posedge apb_clk);
      #1;
      apb_rst_n = 1'b0;
      repeat (cycles) @(posedge apb_clk);
      #1;
      apb_rst_n = 1'b1;
      apb_aligned_time = $realtime;
    endtask

    // The write is held through the reset, as by a requester on another reset, and the next access may start at once.
    static task automatic apb_reset_during_write(input logic [13:0] address, input logic [31:0] data, input real delay,
                                                 input int cycles);
      @(posedge apb_clk);
      #1;
      apb_psel = 1'b1;
      apb_penable = 1'b0;
      apb_pwrite = 1'b1;
      apb_paddr = address;
      apb_pwdata = data;
      apb_pstrb = 4'hF;
      @(posedge apb_clk);
      #1;
      apb_penable = 1'b1;
      #(delay);
      apb_rst_n = 1'b0;
      repeat (cycles) @(posedge apb_clk);
      #1;
      apb_rst_n = 1'b1;
      apb_penable = 1'b0;
      apb_aligned_time = $realtime;
    endtask

    // A write cut by a reset is done with its own address and data or not at all.
    static task automatic check_coefficients_after(input int word, input logic [27:0] value, input string what);
      logic [31:0] data;
      for (int w = 0; w < 64; w++) begin
        if (w % BANK_WORDS < TERMS) begin
          apb_read(ADDR_COEF + 14'(4 * w), data);
          if (w == word && data[27:0] === value) begin
            shadow_coef[w] = value;
          end else if (data !== {4'h0, shadow_coef[w]}) begin
            fail($sformatf("%s: coefficient word %0d expected %07h got %08h", what, w, shadow_coef[w], data));
            shadow_coef[w] = data[27:0];
          end
        end
      end
    endtask

    // A core reset clears every core register, so the shadows return to their reset values.
    static function automatic void core_registers_reset();
      shadow_taps[0] = 32'h0000_7FFF;
      shadow_taps[1] = '0;
      shadow_taps[2] = '0;
      shadow_taps[3] = '0;
      shadow_align = 0;
      shadow_shift = 0;
      shadow_timeout = 4096;
      shadow_irq_enable = '0;
    endfunction

    static task automatic check_irq(input string what);
      logic [31:0] status;
      logic [31:0] enable;
      logic [31:0] reset_status;
      bit          expected;
      wait_apb(6);
      apb_read(ADDR_IRQ_STATUS, status);
      apb_read(ADDR_IRQ_ENABLE, enable);
      apb_read(ADDR_RESET_STATUS, reset_status);
      expected = |(status[2:0] & enable[2:0]) || (reset_status[0] && reset_status[8]);
      if (enable[2:0] !== shadow_irq_enable[2:0]) begin
        fail($sformatf("%s: IRQ_ENABLE expected %0h got %0h", what, shadow_irq_enable[2:0], enable[2:0]));
      end
      if (irq !== expected) begin
        fail($sformatf("%s: irq expected %0d got %0d (IRQ_STATUS %0h, IRQ_ENABLE %0h, RESET_STATUS %05h)", what,
                       expected, irq, status[2:0], enable[2:0], reset_status));
      end
    endtask

    // POWER-UP
    static task automatic power_up();
      logic [31:0] data;
      int          order;
      core_rst_n = 1'b0;
      fb_rst_n = 1'b0;
      apb_rst_n = 1'b0;
      wait_apb(6);
      order = pick(0, 2);
      for (int count = 0; count < 3; count++) begin
        case ((order + count) % 3)
          0: begin
            @(posedge core_clk);
            #(core_period * 0.1);
            core_rst_n = 1'b1;
          end
          1: begin
            @(posedge fb_clk);
            #(0.5);
            fb_rst_n = 1'b1;
          end
          default: begin
            @(posedge apb_clk);
            #1;
            apb_rst_n = 1'b1;
          end
        endcase
        wait_core(pick(0, 40));
      end
      outputs_live = 1'b1;
      wait_core_ready("power-up");

      // R5: irq and cap_trigger low once reset has acted
      if (irq !== 1'b0 || cap_trigger !== 1'b0) begin
        fail($sformatf("after reset irq is %0d and cap_trigger is %0d", irq, cap_trigger));
      end
      apb_read(ADDR_ID, data);
      lanes = int'(data[7:0]);
      slot = (ENTRIES + lanes - 1) / lanes;
      if (data[31:8] !== ID_BASE[31:8] || lanes < 4 || lanes > 6) begin
        fail($sformatf("ID reads %08h", data));
      end
      core_registers_reset();
    endtask

    // CONFIGURATION
    static task automatic write_taps(input int taps[8]);
      for (int w = 0; w < 4; w++) begin
        shadow_taps[w] = {16'(taps[2 * w + 1]), 16'(taps[2 * w])};
        apb_write(ADDR_TAPS + 14'(4 * w), shadow_taps[w]);
      end
    endtask

    static task automatic program_taps_random();
      int taps[8];
      taps[0] = pick(12000, 20000);
      for (int t = 1; t < 8; t++) begin
        taps[t] = pick(-3000, 3000);
      end
      write_taps(taps);
    endtask

    static task automatic write_coef(input int word, input logic [27:0] value);
      apb_write(ADDR_COEF + 14'(4 * word), {4'h0, value});
      shadow_coef[word] = value;
    endtask

    static function automatic logic [27:0] random_coef(input int amplitude);
      logic [13:0] part_i;
      logic [13:0] part_q;
      part_i = 14'(pick(-amplitude, amplitude));
      part_q = 14'(pick(-amplitude, amplitude));
      return {part_q, part_i};
    endfunction

    static task automatic program_coefficients_random();
      for (int bank = 0; bank < 2; bank++) begin
        for (int k = 0; k < TERMS; k++) begin
          write_coef(BANK_WORDS * bank + k, random_coef(2000));
        end
      end
    endtask

    static task automatic program_config(input int align, input int shift, input int timeout);
      shadow_align = align;
      shadow_shift = shift;
      shadow_timeout = timeout;
      apb_write(ADDR_CONFIG, {5'h0, 11'(align), 12'h0, 4'(shift)});
      apb_write(ADDR_TIMEOUT, 32'(timeout));
    endtask

    static task automatic set_irq_enable(input logic [31:0] enable);
      shadow_irq_enable = enable;
      apb_write(ADDR_IRQ_ENABLE, enable);
    endtask

    static task automatic clear_irq_status();
      apb_write(ADDR_IRQ_STATUS, IRQ_DONE | IRQ_ERROR | IRQ_SATURATION);
    endtask

    static task automatic plan_bursts(input int latency_low, input int latency_high);
      for (int p = 0; p < 4; p++) begin
        plan_latency[p] = pick(latency_low, latency_high);
        plan_kind[p] = BURST_NORMAL;
        plan_length[p] = WORDS;
        plan_drop_word[p] = 0;
        plan_drop_length[p] = 0;
      end
    endtask

    // START
    static task automatic open_fit_record(input int bank);
      fit_number++;
      trigger_count = 0;
      ref_gap_cycle = -1;
      for (int p = 0; p < 4; p++) begin
        burst_words[p] = 0;
        burst_end[p] = -1;
        fit_trigger[p] = -1;
      end
      fit_pause_phase = fb_pause_phase;
      fit_align = shadow_align;
      fit_shift = shadow_shift;
      fit_bank = bank;
      for (int t = 0; t < 8; t++) begin
        fit_taps[t] = int'($signed(shadow_taps[t / 2][16 * (t % 2) +: 16]));
      end
      for (int k = 0; k < TERMS; k++) begin
        fit_coef_i[k] = int'($signed(shadow_coef[BANK_WORDS * bank + k][13:0]));
        fit_coef_q[k] = int'($signed(shadow_coef[BANK_WORDS * bank + k][27:14]));
      end
      fit_open = 1'b1;
      irq_rises_at_start = irq_rises;
    endtask

    static task automatic start_fit(input int bank);
      open_fit_record(bank);
      apb_write(ADDR_CTRL, {27'h0, 1'(bank), 3'h0, 1'b1});
      fit_start_time = apb_setup_time;
      fit_start_cycle = apb_setup_cycle;
      note($sformatf("fit %0d started: ALIGN %0d, SHIFT %0d, bank %0d, TIMEOUT %0d", fit_number, fit_align, fit_shift,
                     bank, shadow_timeout));
    endtask

    static task automatic start_accepted(input int bank, input string what);
      logic [31:0] status;
      start_fit(bank);
      apb_read(ADDR_STATUS, status);
      // a fit that fails early may already be over, which still shows that the start was taken
      if (!status[0] && status[11:8] == 0 && trigger_count == 0) begin
        fail($sformatf("%s: START not accepted, STATUS %08h", what, status));
      end
      if (status[0] && (status[11:8] != 0 || status[12])) begin
        fail($sformatf("%s: START did not clear STATUS.ERROR and SATURATED, STATUS %08h", what, status));
      end
    endtask

    // MODEL
    static function automatic int clip16(input longint value);
      if (value > 32767) begin
        return 32767;
      end
      if (value < -32768) begin
        return -32768;
      end
      return int'(value);
    endfunction

    static function automatic longint clip32(input longint value);
      if (value > 64'sh7FFF_FFFF) begin
        expect_saturated = 1'b1;
        return 64'sh7FFF_FFFF;
      end
      if (value < -64'sh8000_0000) begin
        expect_saturated = 1'b1;
        return -64'sh8000_0000;
      end
      return value;
    endfunction

    static function automatic int round15(input longint value);
      return clip16((value + 16384) >>> 15);
    endfunction

    static function automatic void entry_table();
      int e;
      e = 0;
      for (int i = 0; i < TERMS; i++) begin
        for (int j = i; j < TERMS; j++) begin
          entry_row[e] = i;
          entry_col[e] = j;
          e++;
        end
      end
      for (int i = 0; i < TERMS; i++) begin
        entry_row[TRIANGLE + i] = i;
        entry_col[TRIANGLE + i] = TERMS;
      end
    endfunction

    // Stored windows come from the recorded port words, so the model sees exactly what the DUT was offered.
    static function automatic void model_phase(input int phase);
      int          base;
      logic [47:0] word;
      logic [23:0] sample;
      logic [55:0] obs_word;
      logic [27:0] obs_sample;
      int          index;
      int          l1;
      int          distance;
      int          l3;
      int          k;
      int          a1_i;
      int          a1_q;
      longint      sum_i;
      longint      sum_q;
      longint      cycle;

      // samples, pair products and envelope chain
      for (index = 0; index < HISTORY + SAMPLES; index++) begin
        if (index < HISTORY) begin
          x_i[index] = 0;
          x_q[index] = 0;
          for (int d = 0; d < 3; d++) begin
            pair_i[d][index] = 0;
            pair_q[d][index] = 0;
          end
          env2_i[index] = 0;
          env2_q[index] = 0;
          env3_i[index] = 0;
          env3_q[index] = 0;
          continue;
        end
        base = fit_align + index - HISTORY;
        cycle = fit_trigger[phase] + base / 2 - (base < 0 && base % 2 != 0 ? 1 : 0);
        word = ref_log[cycle];
        sample = base[0] ? word[47:24] : word[23:0];
        x_i[index] = 16 * int'($signed(sample[11:0]));
        x_q[index] = 16 * int'($signed(sample[23:12]));
        for (int d = 0; d < 3; d++) begin
          pair_i[d][index] = round15(longint'(x_i[index]) * x_i[index - d] - longint'(x_q[index]) * x_q[index - d]);
          pair_q[d][index] = round15(longint'(x_i[index]) * x_q[index - d] + longint'(x_q[index]) * x_i[index - d]);
        end
        a1_i = round15(longint'(x_i[index]) * x_i[index] + longint'(x_q[index]) * x_q[index]);
        a1_q = round15(longint'(x_q[index]) * x_i[index] - longint'(x_i[index]) * x_q[index]);
        env2_i[index] = round15(longint'(a1_i) * a1_i - longint'(a1_q) * a1_q);
        env2_q[index] = round15(longint'(a1_i) * a1_q + longint'(a1_q) * a1_i);
        env3_i[index] = round15(longint'(env2_i[index]) * a1_i - longint'(env2_q[index]) * a1_q);
        env3_q[index] = round15(longint'(env2_i[index]) * a1_q + longint'(env2_q[index]) * a1_i);
      end

      // raw terms
      for (index = 0; index < HISTORY + SAMPLES; index++) begin
        if (index < HISTORY) begin
          for (k = 0; k < TERMS; k++) begin
            raw_i[k][index] = 0;
            raw_q[k][index] = 0;
          end
          continue;
        end
        for (k = 0; k < 8; k++) begin
          raw_i[k][index] = x_i[index - k];
          raw_q[k][index] = x_q[index - k];
        end
        for (int q = 0; q < 6; q++) begin
          l1 = pair_first[q];
          distance = pair_second[q] - l1;
          for (l3 = 0; l3 < 3; l3++) begin
            k = 8 + 3 * q + l3;
            raw_i[k][index] = round15(longint'(pair_i[distance][index - l1]) * x_i[index - l3]
                                      + longint'(pair_q[distance][index - l1]) * x_q[index - l3]);
            raw_q[k][index] = round15(longint'(pair_q[distance][index - l1]) * x_i[index - l3]
                                      - longint'(pair_i[distance][index - l1]) * x_q[index - l3]);
          end
        end
        raw_i[26][index] = round15(longint'(x_i[index]) * env2_i[index] - longint'(x_q[index]) * env2_q[index]);
        raw_q[26][index] = round15(longint'(x_i[index]) * env2_q[index] + longint'(x_q[index]) * env2_i[index]);
        raw_i[27][index] = round15(longint'(x_i[index]) * env3_i[index] - longint'(x_q[index]) * env3_q[index]);
        raw_q[27][index] = round15(longint'(x_i[index]) * env3_q[index] + longint'(x_q[index]) * env3_i[index]);
      end

      // regressors and feedback of every instant
      for (int n = 0; n < INSTANTS; n++) begin
        index = HISTORY + 4 * n + phase;
        for (k = 0; k < TERMS; k++) begin
          sum_i = 0;
          sum_q = 0;
          for (int t = 0; t < 8; t++) begin
            sum_i += longint'(fit_taps[t]) * raw_i[k][index - t];
            sum_q += longint'(fit_taps[t]) * raw_q[k][index - t];
          end
          phi_i[n][k] = round15(sum_i);
          phi_q[n][k] = round15(sum_q);
        end
        obs_word = fit_burst[phase][n >> 1];
        obs_sample = n[0] ? obs_word[55:28] : obs_word[27:0];
        phi_i[n][TERMS] = 4 * int'($signed(obs_sample[13:0]));
        phi_q[n][TERMS] = 4 * int'($signed(obs_sample[27:14]));
      end
    endfunction

    static function automatic void model_fit();
      bit     first;
      longint product_i;
      longint product_q;
      longint estimate_i;
      longint estimate_q;
      longint error_i;
      longint error_q;
      int     a_i;
      int     a_q;
      int     b_i;
      int     b_q;
      expect_saturated = 1'b0;
      first = 1'b1;
      for (int phase = 0; phase < 4; phase++) begin
        model_phase(phase);
        expect_power[phase] = 0;
        for (int n = PRIME; n < INSTANTS; n++) begin
          for (int e = 0; e < ENTRIES; e++) begin
            a_i = phi_i[n][entry_row[e]];
            a_q = phi_q[n][entry_row[e]];
            b_i = phi_i[n][entry_col[e]];
            b_q = phi_q[n][entry_col[e]];
            product_i = (longint'(a_i) * b_i + longint'(a_q) * b_q) >>> fit_shift;
            product_q = (longint'(a_q) * b_i - longint'(a_i) * b_q) >>> fit_shift;
            expect_acc_i[e] = clip32(first ? product_i : expect_acc_i[e] + product_i);
            expect_acc_q[e] = clip32(first ? product_q : expect_acc_q[e] + product_q);
          end
          first = 1'b0;

          // residual power
          estimate_i = 0;
          estimate_q = 0;
          for (int k = 0; k < TERMS; k++) begin
            estimate_i += longint'(fit_coef_i[k]) * phi_i[n][k] - longint'(fit_coef_q[k]) * phi_q[n][k];
            estimate_q += longint'(fit_coef_i[k]) * phi_q[n][k] + longint'(fit_coef_q[k]) * phi_i[n][k];
          end
          error_i = longint'(phi_i[n][TERMS]) - ((estimate_i + 2048) >>> 12);
          error_q = longint'(phi_q[n][TERMS]) - ((estimate_q + 2048) >>> 12);
          expect_power[phase] += (error_i * error_i + error_q * error_q) >>> 8;
        end
      end
    endfunction

    static function automatic string entry_name(input int e);
      if (entry_col[e] == TERMS) begin
        return $sformatf("phi_%0d conj(y)", entry_row[e]);
      end
      return $sformatf("phi_%0d conj(phi_%0d)", entry_row[e], entry_col[e]);
    endfunction

    // RESULT CHECKS
    static task automatic check_results(input string what);
      logic [31:0] data_i;
      logic [31:0] data_q;
      logic [31:0] low;
      logic [31:0] high;
      int          wrong;
      wrong = 0;
      for (int p = 0; p < 4; p++) begin
        apb_read(ADDR_RESIDUAL + 14'(8 * p), low);
        apb_read(ADDR_RESIDUAL + 14'(8 * p + 4), high);
        if ({high, low} !== {16'h0, 48'(expect_power[p])}) begin
          fail($sformatf("%s: residual power of phase %0d expected %0d got %0d (RESIDUAL_HI %08h)", what, p,
                         expect_power[p], {high[15:0], low}, high));
        end
      end
      for (int e = 0; e < ENTRIES; e++) begin
        apb_read(ADDR_ACC + 14'(8 * e), data_i);
        apb_read(ADDR_ACC + 14'(8 * e + 4), data_q);
        if (data_i !== 32'(expect_acc_i[e]) || data_q !== 32'(expect_acc_q[e])) begin
          wrong++;
          if (wrong <= 8) begin
            fail($sformatf("%s: entry %0d, %s, expected (%0d, %0d) got (%0d, %0d)", what, e, entry_name(e),
                           expect_acc_i[e], expect_acc_q[e], $signed(data_i), $signed(data_q)));
          end
        end
      end
      if (wrong > 0) begin
        fail($sformatf("%s: %0d of %0d entries differ", what, wrong, ENTRIES));
      end else begin
        note($sformatf("%s: 434 entries and 4 residual powers match", what));
      end
    endtask

    static task automatic check_capture_words(input int phase, input int first, input int count, input string what);
      logic [13:0] address;
      for (int w = first; w < first + count; w++) begin
        address = ADDR_CAP + 14'(1024 * phase + 8 * w);
        expect_read(address, fit_burst[phase][w][31:0], 32'hFFFF_FFFF,
                    $sformatf("%s: CAP_LO(%0d,%0d)", what, phase, w));
        expect_read(address + 14'd4, {8'h0, fit_burst[phase][w][55:32]}, 32'hF0FF_FFFF,
                    $sformatf("%s: CAP_HI(%0d,%0d)", what, phase, w));
      end
    endtask

    // FIT LENGTH
    // The rule holds only when nothing after the last trigger waits: the receiver must not have been paused across the
    // arm of phase 3, and the last word of its burst must be at the port 32 cycles or more before the burst is needed,
    // which covers the writer's done and its synchronizer (9 to 10 cycles in bench-4). One cycle either way is allowed,
    // because the START request's synchronizer may resolve an edge late and an apb_clk edge that falls on a core_clk
    // edge may be counted on either side of it.
    static function automatic void check_fit_length(input logic [31:0] fit_cycles, input string what);
      longint half_align;
      longint expected;
      longint needed;
      half_align = longint'(fit_align >>> 1);
      expected = fit_trigger[3] - fit_start_cycle + longint'((INSTANTS + 2) * slot + INSTANTS + 11) + half_align;
      needed = fit_trigger[3] + longint'((PRIME + 1) * slot + INSTANTS - 4) + half_align;
      if (fit_pause_phase == 2) begin
        note($sformatf("%s: fit length not checked, the receiver was paused across the arm of phase 3", what));
      end else if (burst_end[3] < 0 || burst_end[3] > needed - 32) begin
        note($sformatf("%s: fit length not checked, the burst of phase 3 ended at cycle %0d, needed by %0d", what,
                       burst_end[3], needed));
      end else begin
        fit_length_checks++;
        note($sformatf("%s: FIT_CYCLES %0d, the fit length rule gives %0d", what, fit_cycles, expected));
        if (longint'(fit_cycles) > expected + 1 || longint'(fit_cycles) < expected - 1) begin
          fail($sformatf("%s: FIT_CYCLES %0d, the length rule gives %0d from START at cycle %0d and trigger 3 at %0d",
                         what, fit_cycles, expected, fit_start_cycle, fit_trigger[3]));
        end
      end
    endfunction

    // A completed fit: status, interrupt, counters, then every result against the model.
    static task automatic check_fit_success(input logic [31:0] irq_status_mask, input string what);
      logic [31:0] data;
      if (trigger_count != 4) begin
        fail($sformatf("%s: %0d triggers in a completed fit", what, trigger_count));
      end
      for (int p = 0; p < 4; p++) begin
        if (burst_words[p] < WORDS) begin
          fail($sformatf("%s: the burst of phase %0d was %0d words", what, p, burst_words[p]));
        end
      end
      model_fit();
      expect_read(ADDR_STATUS, {19'h0, expect_saturated, 4'(CODE_NONE), 2'h0, 2'd3, 4'h0},
                  STATUS_CHECKED | STATUS_PHASE, $sformatf("%s: STATUS", what));
      expect_read(ADDR_IRQ_STATUS, IRQ_DONE | (expect_saturated ? IRQ_SATURATION : 32'h0), irq_status_mask,
                  $sformatf("%s: IRQ_STATUS", what));
      check_irq(what);
      expect_read(ADDR_COMPUTE_CYCLES, 32'(1025 * slot), 32'hFFFF_FFFF, $sformatf("%s: COMPUTE_CYCLES", what));
      apb_read(ADDR_FIT_CYCLES, data);
      if (data < 32'(1025 * slot)) begin
        fail($sformatf("%s: FIT_CYCLES %0d below the compute cycles", what, data));
      end
      check_fit_length(data, what);
      check_results(what);
    endtask

    static task automatic check_fit_error(input int code, input string what);
      logic [31:0] status;
      logic [31:0] fit_cycles;
      logic [31:0] compute_cycles;
      wait_fit_end(200000, status);
      if (int'(status[11:8]) != code) begin
        fail($sformatf("%s: STATUS.ERROR expected %0d got %0d", what, code, status[11:8]));
      end

      // a slot that has started runs all its cycles, also when an error ends the fit
      apb_read(ADDR_COMPUTE_CYCLES, compute_cycles);
      apb_read(ADDR_FIT_CYCLES, fit_cycles);
      if (compute_cycles % 32'(slot) != 0 || compute_cycles > 32'(1025 * slot) || fit_cycles < compute_cycles) begin
        fail($sformatf("%s: COMPUTE_CYCLES %0d is not a whole number of %0d-cycle slots, FIT_CYCLES %0d", what,
                       compute_cycles, slot, fit_cycles));
      end
      expect_read(ADDR_IRQ_STATUS, IRQ_ERROR, IRQ_DONE | IRQ_ERROR, $sformatf("%s: IRQ_STATUS", what));
      check_irq(what);
      note($sformatf("%s: fit %0d ended with code %0d", what, fit_number, status[11:8]));
    endtask

    // WORKLOAD
    static task automatic test_workload();
      logic [31:0] status;
      logic [31:0] fit_cycles;
      logic [31:0] compute_cycles;
      real         measured;
      int          phase;
      plan_bursts(2, 10);
      ref_drop_enable = 1'b1;
      program_taps_random();
      program_coefficients_random();
      program_config(pick(0, 40), pick(5, 7), 4096);
      set_irq_enable(IRQ_DONE | IRQ_ERROR);
      clear_irq_status();

      // START once the wait after the power-up reset is over, so FIT_CYCLES is the fit's own length
      wait_reset_wait_over();
      start_accepted(0, "workload");
      wait_fit_end(300000, status);
      check_fit_success(32'h7, "workload");
      if (fit_length_checks == 0) begin
        fail("workload: the fit length rule was not applied");
      end

      // R1: figures at the chosen LANES
      apb_read(ADDR_FIT_CYCLES, fit_cycles);
      apb_read(ADDR_COMPUTE_CYCLES, compute_cycles);
      $display("FIGURE lanes %0d", lanes);
      $display("FIGURE cycles_per_sample %0.2f", real'(compute_cycles) / 1024.0);
      $display("FIGURE fit_cycles %0d", fit_cycles);

      // R8: FIT_CYCLES against the fit seen from the START write's setup edge to the rise of irq
      if (irq_rises == irq_rises_at_start) begin
        fail("workload: irq did not rise at the end of the fit");
      end else begin
        measured = (irq_rise_time - fit_start_time) / core_period;
        note($sformatf("workload: fit measured at the ports %0.1f core cycles, FIT_CYCLES %0d", measured, fit_cycles));
        if (measured < real'(fit_cycles) || measured > real'(fit_cycles) + 8.0 * apb_period / core_period) begin
          fail($sformatf("workload: FIT_CYCLES %0d against %0.1f measured at the ports", fit_cycles, measured));
        end
      end

      // feedback captures
      phase = pick(0, 3);
      check_capture_words(phase, 0, WORDS, "workload");
      for (int p = 0; p < 4; p++) begin
        check_capture_words(p, 0, 1, "workload");
        check_capture_words(p, WORDS - 1, 1, "workload");
      end
    endtask

    // VECTORS
    static task automatic test_vectors();
      string       path;
      logic [31:0] status;
      int          taps[8];
      int          bank;
      int          wrong;
      logic [23:0] sample;
      logic [47:0] word;
      logic [47:0] power;
      int          base;
      longint      cycle;
      path = {"tests/cases/fit_", case_name, ".hex"};
      for (int w = 0; w < VECTOR_WORDS; w++) begin
        vector_words[w] = 32'hDEAD_BEEF;
      end
      $readmemh(path, vector_words);
      if (vector_words[VECTOR_FLAGS] === 32'hDEAD_BEEF || vector_words[VECTOR_FLAGS][31:1] !== '0) begin
        fail($sformatf("vectors: %s did not load", path));
        return;
      end
      note($sformatf("vectors: %s, ALIGN %0d, SHIFT %0d", path, $signed(vector_words[0]), vector_words[1]));

      // configuration from the file
      for (int t = 0; t < 8; t++) begin
        taps[t] = int'($signed(vector_words[3 + t / 2][16 * (t % 2) +: 16]));
      end
      write_taps(taps);
      bank = int'(vector_words[7][0]);
      for (int k = 0; k < TERMS; k++) begin
        write_coef(BANK_WORDS * bank + k, vector_words[VECTOR_COEF + k][27:0]);
        write_coef(BANK_WORDS * (1 - bank) + k, random_coef(2000));
      end
      program_config(int'($signed(vector_words[0])), int'(vector_words[1]), int'(vector_words[2]));
      set_irq_enable(IRQ_DONE | IRQ_ERROR);
      clear_irq_status();

      // one fit on the file's windows and feedback
      plan_bursts(1, 12);
      vector_mode = 1'b1;
      start_accepted(bank, "vectors");
      wait_fit_end(300000, status);
      vector_mode = 1'b0;

      // recorded windows against the file
      wrong = 0;
      for (int p = 0; p < 4 && trigger_count == 4; p++) begin
        for (int s = 0; s < SAMPLES; s++) begin
          base = fit_align + s;
          cycle = fit_trigger[p] + base / 2 - (base < 0 && base % 2 != 0 ? 1 : 0);
          word = ref_log[cycle];
          sample = base[0] ? word[47:24] : word[23:0];
          if (sample !== vector_words[VECTOR_REF + SAMPLES * p + s][23:0]) begin
            wrong++;
          end
        end
      end
      if (wrong > 0) begin
        fail($sformatf("vectors: %0d stored samples as driven differ from the file", wrong));
      end

      // scoreboard against the file
      model_fit();
      wrong = 0;
      for (int e = 0; e < ENTRIES; e++) begin
        if (32'(expect_acc_i[e]) !== vector_words[VECTOR_ACC + 2 * e] ||
            32'(expect_acc_q[e]) !== vector_words[VECTOR_ACC + 2 * e + 1]) begin
          wrong++;
          if (wrong <= 4) begin
            fail($sformatf("vectors: scoreboard entry %0d expected by the file (%0d, %0d), scoreboard (%0d, %0d)", e,
                           $signed(vector_words[VECTOR_ACC + 2 * e]), $signed(vector_words[VECTOR_ACC + 2 * e + 1]),
                           expect_acc_i[e], expect_acc_q[e]));
          end
        end
      end
      for (int p = 0; p < 4; p++) begin
        power = {vector_words[VECTOR_POWER + 2 * p + 1][15:0], vector_words[VECTOR_POWER + 2 * p]};
        if (48'(expect_power[p]) !== power) begin
          wrong++;
          fail($sformatf("vectors: scoreboard residual power %0d is %0d, the file has %0d", p, expect_power[p], power));
        end
      end
      if (expect_saturated !== vector_words[VECTOR_FLAGS][0]) begin
        wrong++;
        fail("vectors: scoreboard saturation flag differs from the file");
      end
      if (wrong == 0) begin
        note("vectors: scoreboard agrees with the file");
      end

      // DUT against the file
      for (int e = 0; e < ENTRIES; e++) begin
        expect_acc_i[e] = longint'($signed(vector_words[VECTOR_ACC + 2 * e]));
        expect_acc_q[e] = longint'($signed(vector_words[VECTOR_ACC + 2 * e + 1]));
      end
      for (int p = 0; p < 4; p++) begin
        expect_power[p] = longint'({vector_words[VECTOR_POWER + 2 * p + 1][15:0], vector_words[VECTOR_POWER + 2 * p]});
      end
      expect_saturated = vector_words[VECTOR_FLAGS][0];
      expect_read(ADDR_STATUS, {19'h0, expect_saturated, 4'(CODE_NONE), 2'h0, 2'd3, 4'h0},
                  STATUS_CHECKED | STATUS_PHASE, "vectors: STATUS");
      expect_read(ADDR_IRQ_STATUS, IRQ_DONE | (expect_saturated ? IRQ_SATURATION : 32'h0), 32'h7,
                  "vectors: IRQ_STATUS");
      expect_read(ADDR_COMPUTE_CYCLES, 32'(1025 * slot), 32'hFFFF_FFFF, "vectors: COMPUTE_CYCLES");
      check_irq("vectors");
      check_results("vectors");
    endtask

    // ALIGNMENT
    // R3: odd, even and negative ALIGN, R10: ALIGN 1023 and -1024, R2: random clock phase and several latencies.
    // The second fit pauses fb_clk across one arm, so that phase is launched late and its first slot waits.
    static task automatic test_align();
      int          aligns[2];
      logic [31:0] status;
      case (seed)
        2: aligns = '{1, -301};
        3: aligns = '{2, -1};
        4: aligns = '{1023, -1024};
        default: begin
          aligns[0] = pick(-1024, 1023);
          aligns[1] = pick(-1024, 1023);
        end
      endcase
      set_irq_enable(IRQ_DONE | IRQ_ERROR);
      for (int f = 0; f < 2; f++) begin
        note($sformatf("align: fit with ALIGN %0d", aligns[f]));
        if (f == 0) begin
          plan_bursts(1, 6);
        end else begin
          plan_bursts(30, 110);
        end
        ref_drop_enable = aligns[f] >= 0;
        program_taps_random();
        program_coefficients_random();
        program_config(aligns[f], pick(5, 7), 4096);
        clear_irq_status();
        if (f == 1) begin
          fb_pause_phase = pick(0, 2);
          fb_pause_from = 250 * slot - 600;
          fb_pause_until = 258 * slot + 1000;
        end
        start_accepted(pick(0, 1), "align");
        wait_fit_end(300000, status);

        // late acknowledge
        if (fb_pause_phase >= 0 && trigger_count == 4) begin
          note($sformatf("align: fb_clk held across the arm of phase %0d, triggers %0d cycles apart",
                         fb_pause_phase + 1, fit_trigger[fb_pause_phase + 1] - fit_trigger[fb_pause_phase]));
          if (fit_trigger[fb_pause_phase + 1] < fit_trigger[fb_pause_phase] + fb_pause_until) begin
            fail($sformatf("align: phase %0d triggered before its writer could acknowledge", fb_pause_phase + 1));
          end
        end
        fb_pause_phase = -1;
        check_fit_success(32'h7, $sformatf("align %0d", aligns[f]));
      end
    endtask

    // TIME-OUT THEN IMMEDIATE RESTART
    // R4, R11: the late burst of a timed-out fit must never become the next fit's feedback.
    static task automatic restart_after_timeout();
      logic [31:0] status;
      int          lead[2] = '{300, 450};
      for (int v = 0; v < 2; v++) begin
        program_config(pick(0, 20), 6, 1200);
        clear_irq_status();
        plan_bursts(2, 8);
        plan_latency[0] = (1200 - lead[v]) / 4;
        start_accepted(0, "restart");
        wait_fit_end(20000, status);
        if (int'(status[11:8]) != CODE_TIMEOUT) begin
          fail($sformatf("restart: late burst gave code %0d, expected TIMEOUT", status[11:8]));
        end

        // new start at once, while the late burst is still on its way
        plan_bursts(2, 8);
        start_fit(0);
        wait_fit_end(300000, status);
        if (int'(status[11:8]) == CODE_EARLY_BURST) begin
          note($sformatf("restart: burst %0d cycles before the time-out gave EARLY_BURST", lead[v]));
          expect_read(ADDR_IRQ_STATUS, IRQ_ERROR, IRQ_ERROR, "restart: IRQ_STATUS");
          while (rx_active || rx_queue.size() > 0) begin
            @(posedge fb_clk);
          end
        end else if (int'(status[11:8]) == CODE_NONE) begin
          note($sformatf("restart: burst %0d cycles before the time-out was ignored, new fit completed", lead[v]));
          check_fit_success(IRQ_DONE | IRQ_SATURATION, "restart");
        end else begin
          fail($sformatf("restart: new fit ended with code %0d", status[11:8]));
        end
      end
    endtask

    // ERRORS
    // R2: early burst and gap; R4: every end code followed by a start that is accepted. Seed 5 injects every error in
    // phase 0, other seeds in a later phase, so the fit is ended with the datapath in full flow.
    static function automatic int error_phase(input int low);
      return seed == 5 ? low : pick(low > 1 ? low : 1, 3);
    endfunction

    static task automatic test_errors();
      logic [31:0] status;
      int          phase;
      plan_bursts(2, 12);
      program_taps_random();
      program_coefficients_random();
      program_config(-200, 6, 1500);
      set_irq_enable(IRQ_DONE | IRQ_ERROR);
      clear_irq_status();
      restart_after_timeout();
      program_config(-200, 6, 1500);
      clear_irq_status();

      // REF_GAP inside a window that opened before the trigger
      ref_gap_phase = error_phase(0);
      ref_gap_offset = 50;
      start_accepted(0, "REF_GAP");
      check_fit_error(CODE_REF_GAP, "REF_GAP");
      if (trigger_count != ref_gap_phase + 1) begin
        fail($sformatf("REF_GAP: %0d triggers, expected %0d", trigger_count, ref_gap_phase + 1));
      end
      ref_gap_phase = -1;
      clear_irq_status();
      check_irq("REF_GAP cleared");

      // BURST_GAP with the error interrupt disabled
      set_irq_enable(IRQ_DONE);
      phase = error_phase(0);
      plan_kind[phase] = BURST_DROP;
      plan_drop_word[phase] = pick(1, WORDS - 1);
      plan_drop_length[phase] = pick(1, 3);
      start_accepted(0, "BURST_GAP");
      wait_trigger(1, 4000, "BURST_GAP");
      check_fit_error(CODE_BURST_GAP, "BURST_GAP");
      set_irq_enable(IRQ_DONE | IRQ_ERROR);
      check_irq("BURST_GAP enabled");
      clear_irq_status();
      check_irq("BURST_GAP cleared");
      plan_kind[phase] = BURST_NORMAL;

      // EARLY_BURST at the arm of a later phase
      phase = error_phase(1);
      start_accepted(1, "EARLY_BURST mid-fit");
      wait_burst(phase - 1, WORDS, 1100 * slot, "EARLY_BURST mid-fit");
      repeat (40) @(posedge fb_clk);
      rx_force_high = 1'b1;
      check_fit_error(CODE_EARLY_BURST, "EARLY_BURST mid-fit");
      rx_force_high = 1'b0;
      if (trigger_count != phase) begin
        fail($sformatf("EARLY_BURST mid-fit: %0d triggers, expected %0d", trigger_count, phase));
      end
      clear_irq_status();

      // TIMEOUT with no burst
      phase = error_phase(0);
      plan_kind[phase] = BURST_NONE;
      start_accepted(0, "TIMEOUT");
      check_fit_error(CODE_TIMEOUT, "TIMEOUT");
      plan_kind[phase] = BURST_NORMAL;
      clear_irq_status();

      // FB_RESET in the middle of a burst
      phase = error_phase(0);
      start_accepted(0, "FB_RESET");
      wait_burst(phase, 40, 1100 * slot, "FB_RESET");
      pulse_fb_reset(4);
      check_fit_error(CODE_FB_RESET, "FB_RESET");
      clear_irq_status();

      // APB_RESET, which also clears RESET_STATUS
      phase = error_phase(0);
      apb_write(ADDR_RESET_STATUS, RESET_CORE_ENABLE);
      start_accepted(0, "APB_RESET");
      wait_trigger(phase + 1, 1100 * slot, "APB_RESET");
      wait_core(300);
      pulse_apb_reset(4);
      expect_read(ADDR_RESET_STATUS, 32'h0, 32'h0001_0101, "APB_RESET: RESET_STATUS");
      check_fit_error(CODE_APB_RESET, "APB_RESET");
      clear_irq_status();

      // core reset, recorded in RESET_STATUS
      phase = error_phase(0);
      apb_write(ADDR_RESET_STATUS, RESET_CORE_ENABLE);
      start_accepted(0, "core reset");
      wait_trigger(phase + 1, 1100 * slot, "core reset");
      wait_core(200);
      pulse_core_reset(5);
      fit_open = 1'b0;
      core_registers_reset();
      wait_core_ready("core reset");
      expect_read(ADDR_RESET_STATUS, RESET_CORE | RESET_CORE_ENABLE, 32'h0001_0101, "core reset: RESET_STATUS");
      expect_read(ADDR_STATUS, 32'h0, STATUS_CHECKED, "core reset: STATUS");
      expect_read(ADDR_IRQ_STATUS, 32'h0, 32'h7, "core reset: IRQ_STATUS");
      check_irq("core reset");
      apb_write(ADDR_RESET_STATUS, RESET_CORE | RESET_CORE_ENABLE);
      expect_read(ADDR_RESET_STATUS, RESET_CORE_ENABLE, 32'h0001_0101, "core reset cleared: RESET_STATUS");
      check_irq("core reset cleared");
      program_taps_random();
      program_config(-200, 6, 1500);
      set_irq_enable(IRQ_DONE | IRQ_ERROR);

      // EARLY_BURST at the first arm, which comes only after the wait
      rx_force_high = 1'b1;
      start_fit(0);
      expect_busy_in_wait("EARLY_BURST phase 0");
      check_fit_error(CODE_EARLY_BURST, "EARLY_BURST phase 0");
      rx_force_high = 1'b0;
      if (trigger_count != 0) begin
        fail($sformatf("EARLY_BURST phase 0: %0d triggers, expected none", trigger_count));
      end
      clear_irq_status();

      // a good start after the errors runs a whole fit
      plan_bursts(2, 12);
      program_config(pick(2, 30), 6, 4096);
      start_accepted(0, "after errors");
      wait_fit_end(300000, status);
      check_fit_success(32'h7, "after errors");
    endtask

    // RESETS
    // R4: each reset alone in mid-fit and mid-handshake, and an access in the first cycle after each reset.
    // R5: irq and cap_trigger low after reset.
    static task automatic test_resets();
      logic [31:0] data;
      logic [27:0] value;
      bit          error;
      int          delays[4] = '{1, 4, 12, 35};
      real         apb_delays[3] = '{1.0, 11.0, 21.0};

      // reset values
      expect_read(ADDR_ID, ID_BASE + 32'(lanes), 32'hFFFF_FFFF, "reset value ID");
      expect_read(ADDR_CTRL, 32'h0, 32'hFFFF_FFFF, "reset value CTRL");
      expect_read(ADDR_CONFIG, 32'h0, 32'hFFFF_FFFF, "reset value CONFIG");
      expect_read(ADDR_TIMEOUT, 32'd4096, 32'hFFFF_FFFF, "reset value TIMEOUT");
      expect_read(ADDR_TAPS, 32'h0000_7FFF, 32'hFFFF_FFFF, "reset value TAPS01");
      for (int w = 1; w < 4; w++) begin
        expect_read(ADDR_TAPS + 14'(4 * w), 32'h0, 32'hFFFF_FFFF, "reset value TAPS");
      end
      expect_read(ADDR_STATUS, 32'h0, 32'hFFFF_FFFF, "reset value STATUS");
      expect_read(ADDR_IRQ_STATUS, 32'h0, 32'hFFFF_FFFF, "reset value IRQ_STATUS");
      expect_read(ADDR_IRQ_ENABLE, 32'h0, 32'hFFFF_FFFF, "reset value IRQ_ENABLE");
      expect_read(ADDR_FIT_CYCLES, 32'h0, 32'hFFFF_FFFF, "reset value FIT_CYCLES");
      expect_read(ADDR_COMPUTE_CYCLES, 32'h0, 32'hFFFF_FFFF, "reset value COMPUTE_CYCLES");
      for (int r = 0; r < 8; r++) begin
        expect_read(ADDR_RESIDUAL + 14'(4 * r), 32'h0, 32'hFFFF_FFFF, "reset value RESIDUAL");
      end
      expect_read(ADDR_RESET_STATUS, 32'h0, 32'hFFFF_FFFF, "reset value RESET_STATUS");

      // bus rules
      expect_error_read(14'h0034, "unlisted register");
      expect_error_read(14'h0084, "unlisted register");
      expect_error_read(ADDR_COEF + 14'(4 * 28), "unlisted coefficient word");
      expect_error_read(ADDR_COEF + 14'(4 * 63), "unlisted coefficient word");
      expect_error_read(ADDR_ACC + 14'(8 * ENTRIES), "entry past the last");
      expect_error_read(14'h3000, "unlisted region");
      expect_error_write(ADDR_ID, 32'h1234_5678, 4'hF, "read-only ID");
      expect_error_write(ADDR_STATUS, 32'h1, 4'hF, "read-only STATUS");
      expect_error_write(ADDR_FIT_CYCLES, 32'h1, 4'hF, "read-only FIT_CYCLES");
      expect_error_write(ADDR_ACC, 32'h1, 4'hF, "read-only accumulator");
      expect_error_write(ADDR_CAP + 14'h404, 32'h1, 4'hF, "read-only capture");
      expect_error_write(ADDR_CONFIG, 32'h0005_0003, 4'h7, "partial strobe");
      expect_error_write(ADDR_TIMEOUT, 32'h0000_0100, 4'h1, "partial strobe");
      expect_read(ADDR_CONFIG, 32'h0, 32'hFFFF_FFFF, "partial strobe wrote nothing");
      expect_read(ADDR_TIMEOUT, 32'd4096, 32'hFFFF_FFFF, "partial strobe wrote nothing");
      apb_write(ADDR_CONFIG + 14'd3, 32'h0002_0005);
      expect_read(ADDR_CONFIG + 14'd1, 32'h0002_0005, 32'hFFFF_FFFF, "apb_paddr[1:0] ignored");
      apb_write(ADDR_CONFIG, 32'hF800_FFF0);
      expect_read(ADDR_CONFIG, 32'h0, 32'hFFFF_FFFF, "unlisted CONFIG bits");
      apb_write(ADDR_TIMEOUT, 32'h5A5A_0FA0);
      expect_read(ADDR_TIMEOUT, 32'h0000_0FA0, 32'hFFFF_FFFF, "unlisted TIMEOUT bits");
      apb_write(ADDR_TIMEOUT, 32'd4096);
      apb_write(ADDR_IRQ_ENABLE, 32'hFFFF_FFF8);
      expect_read(ADDR_IRQ_ENABLE, 32'h0, 32'hFFFF_FFFF, "unlisted IRQ_ENABLE bits");
      apb_write(ADDR_CTRL, 32'hFFFF_FFFE);
      expect_read(ADDR_CTRL, 32'h0000_0010, 32'hFFFF_FFFF, "CTRL without START");
      expect_read(ADDR_STATUS, 32'h0, 32'hFFFF_FFFF, "CTRL without START starts nothing");
      apb_write(ADDR_CTRL, 32'h0);
      apb_write(ADDR_RESET_STATUS, 32'hFFFF_FFFE);
      expect_read(ADDR_RESET_STATUS, RESET_CORE_ENABLE, 32'hFFFF_FFFF, "unlisted RESET_STATUS bits");
      apb_write(ADDR_RESET_STATUS, 32'h0);
      program_coefficients_random();
      for (int w = 0; w < 64; w++) begin
        if (w % BANK_WORDS < TERMS) begin
          expect_read(ADDR_COEF + 14'(4 * w), {4'h0, shadow_coef[w]}, 32'hFFFF_FFFF, "coefficient readback");
        end
      end

      // CORE RESET IN MID-FIT, DURING AN ACCESS
      plan_bursts(2, 10);
      program_taps_random();
      program_config(4, 6, 1500);
      set_irq_enable(IRQ_DONE | IRQ_ERROR);
      apb_write(ADDR_RESET_STATUS, RESET_CORE_ENABLE);
      start_accepted(0, "core reset mid-fit");
      wait_trigger(1, 8000, "core reset mid-fit");
      wait_core(150);
      value = ~shadow_coef[BANK_WORDS + 5];
      fork
        apb_transfer(1'b1, ADDR_COEF + 14'(4 * (BANK_WORDS + 5)), {4'h0, value}, 4'hF, data, error);
        begin
          @(posedge apb_clk);
          #2;
          core_rst_n = 1'b0;
        end
      join
      fit_open = 1'b0;
      if (!error) begin
        fail("core reset mid-fit: an access pending when the core entered reset completed without apb_pslverr");
        shadow_coef[BANK_WORDS + 5] = value;
      end

      // accesses while the core is in reset
      wait_core(20);
      expect_error_read(ADDR_CONFIG, "core in reset");
      expect_error_read(ADDR_ID, "core in reset");
      expect_error_read(ADDR_ACC + 14'd16, "core in reset");
      expect_error_write(ADDR_COEF + 14'd12, {4'h0, ~shadow_coef[3]}, 4'hF, "core in reset");
      expect_error_write(ADDR_TIMEOUT, 32'd100, 4'hF, "core in reset");
      expect_read(ADDR_RESET_STATUS, RESET_CORE | RESET_CORE_ENABLE | RESET_CORE_IN_RESET, 32'h0001_0101,
                  "core in reset: RESET_STATUS");
      wait_apb(4);
      if (irq !== 1'b1) begin
        fail("core in reset: irq low with RESET_STATUS.CORE_RESET and its enable set");
      end

      // release, with an access in the first apb_clk cycle after
      @(posedge core_clk);
      #(core_period * 0.1);
      core_rst_n = 1'b1;
      core_registers_reset();
      apb_transfer(1'b0, ADDR_TIMEOUT, '0, 4'h0, data, error);
      if (error ? data !== 32'h0 : data !== 32'd4096) begin
        fail($sformatf("first access after core reset: apb_pslverr %0d with data %08h", error, data));
      end
      wait_core_ready("core reset mid-fit");
      expect_read(ADDR_STATUS, 32'h0, STATUS_CHECKED, "after core reset: STATUS");
      expect_read(ADDR_IRQ_STATUS, 32'h0, 32'h7, "after core reset: IRQ_STATUS");
      expect_read(ADDR_CONFIG, 32'h0, 32'hFFFF_FFFF, "after core reset: CONFIG");
      expect_read(ADDR_TIMEOUT, 32'd4096, 32'hFFFF_FFFF, "after core reset: TIMEOUT");
      expect_read(ADDR_TAPS, 32'h0000_7FFF, 32'hFFFF_FFFF, "after core reset: TAPS01");
      expect_read(ADDR_COEF + 14'd12, {4'h0, shadow_coef[3]}, 32'hFFFF_FFFF, "coefficient written in core reset");
      expect_read(ADDR_COEF + 14'(4 * (BANK_WORDS + 5)), {4'h0, shadow_coef[BANK_WORDS + 5]}, 32'hFFFF_FFFF,
                  "coefficient written as the core entered reset");
      check_irq("after core reset");
      apb_write(ADDR_RESET_STATUS, RESET_CORE | RESET_CORE_ENABLE);
      check_irq("after core reset, status cleared");
      if (irq !== 1'b0 || cap_trigger !== 1'b0) begin
        fail("after core reset: irq or cap_trigger high");
      end

      // core reset at several points of an access already in the core
      foreach (delays[i]) begin
        value = ~shadow_coef[7];
        fork
          apb_transfer(1'b1, ADDR_COEF + 14'd28, {4'h0, value}, 4'hF, data, error);
          begin
            @(posedge apb_clk);
            @(posedge apb_clk);
            #(real'(delays[i]));
            core_rst_n = 1'b0;
            wait_core(5);
            #(core_period * 0.1);
            core_rst_n = 1'b1;
          end
        join
        wait_core_ready("core reset mid-handshake");
        apb_read(ADDR_COEF + 14'd28, data);
        if (!error && data[27:0] !== value) begin
          fail($sformatf("core reset mid-handshake %0d ns: write completed but the word reads %07h", delays[i], data));
        end else if (error && data[27:0] !== value && data[27:0] !== shadow_coef[7]) begin
          fail($sformatf("core reset mid-handshake %0d ns: word reads %07h", delays[i], data));
        end
        shadow_coef[7] = data[27:0];
        note($sformatf("core reset %0d ns into the access phase: apb_pslverr %0d, written %0d", delays[i], error,
                       data[27:0] === value));
      end
      apb_write(ADDR_RESET_STATUS, RESET_CORE | RESET_CORE_ENABLE);

      // R12: SHORT CORE RESET OF THREE CYCLES
      program_taps_random();
      program_config(4, 6, 1500);
      set_irq_enable(IRQ_DONE | IRQ_ERROR);
      start_accepted(0, "short core reset");
      wait_trigger(1, 8000, "short core reset");
      wait_core(100);
      pulse_core_reset(3);
      fit_open = 1'b0;
      core_registers_reset();
      wait_core_ready("short core reset");
      expect_read(ADDR_RESET_STATUS, RESET_CORE | RESET_CORE_ENABLE, 32'h0001_0101, "short core reset: RESET_STATUS");
      expect_read(ADDR_STATUS, 32'h0, STATUS_CHECKED, "short core reset: STATUS");
      check_irq("short core reset");
      apb_write(ADDR_RESET_STATUS, RESET_CORE);
      check_irq("short core reset cleared");

      // FB RESET IN MID-FIT, DURING A BURST AND AN ACCESS
      program_taps_random();
      program_config(4, 6, 1500);
      set_irq_enable(IRQ_DONE);
      start_accepted(0, "fb reset mid-fit");
      wait_burst(1, 30, 60000, "fb reset mid-fit");
      fork
        apb_transfer(1'b0, ADDR_CONFIG, '0, 4'h0, data, error);
        begin
          @(posedge apb_clk);
          #2;
          fb_rst_n = 1'b0;
          repeat (30) @(posedge fb_clk);
          #(0.5);
          fb_rst_n = 1'b1;
        end
      join
      if (error || data !== {5'h0, 11'd4, 12'h0, 4'd6}) begin
        fail($sformatf("access during fb reset: apb_pslverr %0d data %08h", error, data));
      end
      apb_transfer(1'b0, ADDR_STATUS, '0, 4'h0, data, error);
      if (error) begin
        fail("first access after fb reset returned apb_pslverr");
      end
      check_fit_error(CODE_FB_RESET, "fb reset mid-fit");
      check_capture_words(0, 0, 4, "captured words after fb reset");
      check_capture_words(0, WORDS - 4, 4, "captured words after fb reset");
      clear_irq_status();

      // APB RESET IN MID-FIT, DURING A COEFFICIENT WRITE
      apb_write(ADDR_RESET_STATUS, RESET_CORE_ENABLE);
      set_irq_enable(IRQ_DONE);
      start_accepted(0, "apb reset mid-fit");
      wait_trigger(1, 8000, "apb reset mid-fit");
      wait_core(200);
      value = ~shadow_coef[BANK_WORDS + 9];
      apb_reset_during_write(ADDR_COEF + 14'(4 * (BANK_WORDS + 9)), {4'h0, value}, 1.0, 6);
      apb_transfer(1'b0, ADDR_ID, '0, 4'h0, data, error);
      if (error || data !== ID_BASE + 32'(lanes)) begin
        fail($sformatf("first access after apb reset: apb_pslverr %0d data %08h", error, data));
      end
      check_coefficients_after(BANK_WORDS + 9, value, "apb reset mid-fit");
      expect_read(ADDR_RESET_STATUS, 32'h0, 32'h0001_0101, "after apb reset: RESET_STATUS");
      check_fit_error(CODE_APB_RESET, "apb reset mid-fit");
      if (irq !== 1'b0) begin
        fail("after apb reset: irq high with the error interrupt disabled");
      end
      clear_irq_status();

      // R13: apb reset at several points of an idle coefficient write
      foreach (apb_delays[i]) begin
        value = ~shadow_coef[11];
        apb_reset_during_write(ADDR_COEF + 14'd44, {4'h0, value}, apb_delays[i], 5);
        apb_transfer(1'b0, ADDR_COEF + 14'd44, '0, 4'h0, data, error);
        if (error) begin
          fail("first access after an idle apb reset returned apb_pslverr");
        end
        check_coefficients_after(11, value, $sformatf("apb reset %0.0f ns into a write", apb_delays[i]));
        if (irq !== 1'b0 || cap_trigger !== 1'b0) begin
          fail("after idle apb reset: irq or cap_trigger high");
        end
      end

      // IDLE RESETS, EACH WITH AN ACCESS IN THE FIRST CYCLE AFTER
      pulse_apb_reset(3);
      apb_write(ADDR_TIMEOUT, 32'd1500);
      expect_read(ADDR_TIMEOUT, 32'd1500, 32'hFFFF_FFFF, "first access after idle apb reset");
      if (irq !== 1'b0 || cap_trigger !== 1'b0) begin
        fail("after idle apb reset: irq or cap_trigger high");
      end
      pulse_fb_reset(4);
      apb_transfer(1'b0, ADDR_TIMEOUT, '0, 4'h0, data, error);
      if (error || data !== 32'd1500) begin
        fail($sformatf("first access after idle fb reset: apb_pslverr %0d data %08h", error, data));
      end
      pulse_core_reset(4);
      core_registers_reset();
      apb_transfer(1'b0, ADDR_TIMEOUT, '0, 4'h0, data, error);
      if (error ? data !== 32'h0 : data !== 32'd4096) begin
        fail($sformatf("first access after idle core reset: apb_pslverr %0d with data %08h", error, data));
      end
      wait_core_ready("idle core reset");
      check_irq("after idle core reset");
      if (irq !== 1'b0 || cap_trigger !== 1'b0) begin
        fail("after idle core reset: irq or cap_trigger high");
      end

      // a start after all resets runs a whole fit
      plan_bursts(2, 12);
      program_taps_random();
      program_config(pick(-20, 20), 6, 4096);
      set_irq_enable(IRQ_DONE | IRQ_ERROR);
      clear_irq_status();
      start_accepted(0, "after resets");
      wait_fit_end(300000, data);
      check_fit_success(32'h7, "after resets");
    endtask

    // EACH RESET ALONE
    // R4: one reset pin from power-up and in mid-traffic, while the other two are released once at power-up and never
    // asserted again, with an access at the ports in the first cycle after each reset ends.
    static task automatic release_pin(input int domain);
      case (domain)
        DOMAIN_CORE: begin
          @(posedge core_clk);
          #(core_period * 0.1);
          core_rst_n = 1'b1;
        end
        DOMAIN_FB: begin
          @(posedge fb_clk);
          #(0.5);
          fb_rst_n = 1'b1;
        end
        default: begin
          @(posedge apb_clk);
          #1;
          apb_rst_n = 1'b1;
          apb_aligned_time = $realtime;
        end
      endcase
    endtask

    static task automatic read_capture(input int phase, input int word, output logic [55:0] value);
      logic [31:0] low;
      logic [31:0] high;
      apb_read(ADDR_CAP + 14'(1024 * phase + 8 * word), low);
      apb_read(ADDR_CAP + 14'(1024 * phase + 8 * word + 4), high);
      if (high[31:24] !== 8'h0) begin
        fail($sformatf("CAP_HI(%0d,%0d) reads %08h, bits 31:24 set", phase, word, high));
      end
      value = {high[23:0], low};
    endtask

    // Phases below first_saved hold the running fit's bursts, the others the bursts saved from the last whole fit.
    static task automatic check_captures_kept(input int first_saved, input int skip, input string what);
      logic [55:0] value;
      int          wrong;
      wrong = 0;
      for (int p = 0; p < 4; p++) begin
        for (int w = 0; w < WORDS && p != skip; w++) begin
          read_capture(p, w, value);
          if (value !== (p < first_saved ? fit_burst[p][w] : saved_burst[p][w])) begin
            wrong++;
            if (wrong <= 4) begin
              fail($sformatf("%s: CAP(%0d,%0d) reads %014h, expected %014h", what, p, w, value,
                             p < first_saved ? fit_burst[p][w] : saved_burst[p][w]));
            end
          end
        end
      end
      if (wrong > 0) begin
        fail($sformatf("%s: %0d capture words differ", what, wrong));
      end
    endtask

    static task automatic save_bursts();
      for (int p = 0; p < 4; p++) begin
        for (int w = 0; w < WORDS; w++) begin
          saved_burst[p][w] = fit_burst[p][w];
        end
      end
    endtask

    static task automatic whole_fit(input int bank, input string what);
      logic [31:0] status;
      plan_bursts(2, 12);
      program_taps_random();
      program_config(pick(-30, 30), 6, 4096);
      set_irq_enable(IRQ_DONE | IRQ_ERROR);
      clear_irq_status();
      start_accepted(bank, what);
      wait_fit_end(300000, status);
      check_fit_success(32'h7, what);
    endtask

    static task automatic wait_trigger_exact(input int count, input string what);
      longint deadline;
      deadline = deadline_after_wait(1100 * slot);
      while (trigger_count < count && core_cycle < deadline) begin
        @(posedge core_clk);
      end
      if (trigger_count < count) begin
        fail($sformatf("%s: only %0d triggers, expected %0d", what, trigger_count, count));
      end
    endtask

    // POWER-UP WITH ONE PIN ALONE
    // Every pin is low from time zero. The pin under test is released after three cycles of its own clock, the
    // shortest pulse that the interface allows; the other two are held for at least eight apb_clk cycles.
    // From power-up the apb_clk domain also waits for core_rst_n, so an access that starts in the first apb_clk cycle
    // after apb_rst_n rises is held until both pins are high. The core domain waits for all three pins. With the other
    // two already high it leaves reset within three core_clk cycles of apb_rst_n, before the apb_clk domain, and the
    // access is performed; otherwise the access may meet the core still in reset.
    static task automatic power_up_access();
      logic [31:0] data;
      bit          error;
      bit          others_high;
      string       pins;
      if (apb_rst_n !== 1'b1) begin
        @(posedge apb_rst_n);
      end
      others_high = core_rst_n && fb_rst_n;
      pins = others_high ? "already high" : "not both high";
      apb_transfer(1'b0, ADDR_TIMEOUT, '0, 4'h0, data, error);
      note($sformatf("power-up, %s alone: first access after apb_rst_n, core_rst_n and fb_rst_n %s, apb_pslverr %0d",
                     alone_label, pins, error));
      if (others_high ? error || data !== 32'd4096 : error ? data !== '0 : data !== 32'd4096) begin
        fail($sformatf("power-up, %s alone: first access after apb_rst_n gave apb_pslverr %0d data %08h", alone_label,
                       error, data));
      end
      if (irq !== 1'b0 || cap_trigger !== 1'b0) begin
        fail($sformatf("power-up, %s alone: irq %0d and cap_trigger %0d", alone_label, irq, cap_trigger));
      end
    endtask

    static task automatic power_up_alone();
      logic [31:0] data;
      int          order;
      case (alone_domain)
        DOMAIN_CORE: repeat (3) @(posedge core_clk);
        DOMAIN_FB: repeat (3) @(posedge fb_clk);
        default: repeat (3) @(posedge apb_clk);
      endcase
      // the receiver raises obs_valid in the first fb_clk cycle after its reset, unarmed
      if (alone_domain == DOMAIN_FB) begin
        rx_force_high = 1'b1;
        fork
          begin
            repeat (WORDS + 16) @(posedge fb_clk);
            rx_force_high = 1'b0;
          end
        join_none
      end
      release_pin(alone_domain);
      outputs_live = 1'b1;
      note($sformatf("power-up: %s released alone", alone_label));

      // the other two, each released once, while the access in the first apb_clk cycle is held
      order = pick(0, 1);
      fork
        power_up_access();
        begin
          wait_apb(8);
          for (int count = 0; count < 2; count++) begin
            case ((alone_domain + 1 + ((order + count) % 2)) % 3)
              DOMAIN_CORE: release_pin(DOMAIN_CORE);
              DOMAIN_FB: release_pin(DOMAIN_FB);
              default: release_pin(DOMAIN_APB);
            endcase
            wait_core(pick(0, 40));
          end
        end
      join
      wait_core_ready("power-up alone");

      // reset values at the ports and registers
      if (irq !== 1'b0 || cap_trigger !== 1'b0) begin
        fail($sformatf("power-up alone: irq %0d and cap_trigger %0d after reset", irq, cap_trigger));
      end
      apb_read(ADDR_ID, data);
      lanes = int'(data[7:0]);
      slot = (ENTRIES + lanes - 1) / lanes;
      if (data[31:8] !== ID_BASE[31:8] || lanes < 4 || lanes > 6) begin
        fail($sformatf("ID reads %08h", data));
      end
      expect_read(ADDR_STATUS, 32'h0, 32'hFFFF_FFFF, "power-up alone: STATUS");
      expect_read(ADDR_IRQ_STATUS, 32'h0, 32'hFFFF_FFFF, "power-up alone: IRQ_STATUS");
      expect_read(ADDR_TIMEOUT, 32'd4096, 32'hFFFF_FFFF, "power-up alone: TIMEOUT");
      expect_read(ADDR_RESET_STATUS, 32'h0, 32'hFFFF_FFFF, "power-up alone: RESET_STATUS");
      core_registers_reset();
    endtask

    // CORE ALONE
    // The core reset falls at a trigger, before the burst of that phase arrives, so the carried reset must clear the
    // armed writer and the burst is written nowhere.
    static task automatic core_alone();
      logic [31:0] data;
      bit          error;
      int          phase;
      phase = pick(0, 3);
      plan_bursts(2, 12);
      plan_latency[phase] = pick(40, 80);
      program_taps_random();
      program_config(pick(-30, 30), 6, 1500);
      set_irq_enable(IRQ_DONE | IRQ_ERROR);
      clear_irq_status();
      apb_write(ADDR_RESET_STATUS, RESET_CORE_ENABLE);
      start_accepted(0, "core alone");
      wait_trigger_exact(phase + 1, "core alone");

      // a pending access when the pin falls ends with apb_pslverr
      fork
        apb_transfer(1'b0, ADDR_STATUS, '0, 4'h0, data, error);
        begin
          @(posedge apb_clk);
          #2;
          core_rst_n = 1'b0;
        end
      join
      fit_open = 1'b0;
      if (!error || data !== '0) begin
        fail($sformatf("core alone: access pending at the core reset gave apb_pslverr %0d data %08h", error, data));
      end

      // nothing is accepted while the core is in reset
      expect_error_read(ADDR_TIMEOUT, "core alone, in reset");
      expect_error_write(ADDR_COEF + 14'd8, {4'h0, ~shadow_coef[2]}, 4'hF, "core alone, in reset");
      expect_error_write(ADDR_CTRL, 32'h1, 4'hF, "core alone, START in reset");
      expect_read(ADDR_RESET_STATUS, RESET_CORE | RESET_CORE_ENABLE | RESET_CORE_IN_RESET, 32'hFFFF_FFFF,
                  "core alone, in reset: RESET_STATUS");
      wait_apb(4);
      if (irq !== 1'b1) begin
        fail("core alone, in reset: irq low with RESET_STATUS.CORE_RESET and its enable set");
      end
      wait_burst(phase, WORDS, 4000, "core alone");

      // a capture read in the first apb_clk cycle after the pin rises
      release_pin(DOMAIN_CORE);
      core_registers_reset();
      apb_transfer(1'b0, ADDR_CAP + 14'(1024 * phase), '0, 4'h0, data, error);
      note($sformatf("core alone: first access after the reset, apb_pslverr %0d", error));
      if (error ? data !== '0 : data !== saved_burst[phase][0][31:0]) begin
        fail($sformatf("core alone: first access after the reset gave apb_pslverr %0d data %08h", error, data));
      end
      wait_core_ready("core alone");
      expect_read(ADDR_STATUS, 32'h0, STATUS_CHECKED, "core alone: STATUS after the reset");
      expect_read(ADDR_RESET_STATUS, RESET_CORE | RESET_CORE_ENABLE, 32'hFFFF_FFFF, "core alone: RESET_STATUS");
      check_irq("core alone, after the reset");
      check_captures_kept(phase, -1, "core alone, burst in reset");
      apb_write(ADDR_RESET_STATUS, RESET_CORE);
      check_irq("core alone, status cleared");
    endtask

    // FB ALONE
    // The receiver goes on with its burst through the reset, and raises obs_valid again in the first fb_clk cycle
    // after it. Words sent in reset or unarmed must not reach a capture macro.
    static task automatic fb_alone();
      logic [31:0] data;
      logic [55:0] value;
      bit          error;
      int          phase;
      int          sent;
      int          kept;
      int          wrong;
      phase = pick(0, 3);
      plan_bursts(2, 12);
      program_taps_random();
      program_config(pick(-30, 30), 6, 1500);
      set_irq_enable(IRQ_DONE | IRQ_ERROR);
      clear_irq_status();
      start_accepted(0, "fb alone");
      wait_burst(phase, pick(8, WORDS - 24), 1100 * slot, "fb alone");
      @(posedge fb_clk);
      #(0.5);
      sent = burst_words[phase];
      fb_rst_n = 1'b0;
      repeat (pick(3, 30)) @(posedge fb_clk);
      fork
        begin
          rx_force_high = 1'b1;
          release_pin(DOMAIN_FB);
          repeat (WORDS + 16) @(posedge fb_clk);
          rx_force_high = 1'b0;
        end
        begin
          @(posedge fb_rst_n);
          apb_transfer(1'b0, ADDR_STATUS, '0, 4'h0, data, error);
          if (error) begin
            fail("fb alone: first access after the fb reset returned apb_pslverr");
          end
        end
      join
      check_fit_error(CODE_FB_RESET, "fb alone");

      // words before the reset are the running fit's, words from the reset on are still the last fit's
      kept = 0;
      wrong = 0;
      for (int w = 0; w < WORDS; w++) begin
        read_capture(phase, w, value);
        if (w == kept && value === fit_burst[phase][w]) begin
          kept++;
        end else if (value !== saved_burst[phase][w]) begin
          wrong++;
        end
      end
      note($sformatf("fb alone: reset at word %0d of phase %0d, %0d words written", sent, phase, kept));
      if (wrong > 0 || kept < sent - 1 || kept > sent + 5) begin
        fail($sformatf("fb alone: phase %0d capture has %0d words of the cut burst (reset at word %0d) %s %0d %s",
                       phase, kept, sent, "and", wrong, "words that are neither burst's"));
      end
      check_captures_kept(phase, phase, "fb alone, other phases");
      clear_irq_status();
    endtask

    // APB ALONE
    // The pin falls so that the bridge issues a request on the last edge before its reset acts: the core then sees a
    // request that falls during its access, which it must drop without an acknowledge.
    static task automatic apb_pulse_at_issue(input bit hold, input logic [13:0] address, output logic [31:0] data,
                                             output bit error);
      @(posedge apb_clk);
      #1;
      apb_rst_n = 1'b0;
      @(posedge apb_clk);
      @(posedge apb_clk);
      #1;
      apb_psel = 1'b1;
      apb_penable = 1'b0;
      apb_pwrite = 1'b0;
      apb_paddr = address;
      apb_pstrb = 4'h0;
      @(posedge apb_clk);
      #1;
      apb_penable = 1'b1;
      repeat (pick(3, 6)) @(posedge apb_clk);
      if (!hold) begin
        apb_psel = 1'b0;
        apb_penable = 1'b0;
      end
      release_pin(DOMAIN_APB);
      error = 1'b0;
      data = '0;
      if (hold) begin
        for (int waits = 0; !apb_pready && waits < APB_WAIT_LIMIT; waits++) begin
          @(negedge apb_clk);
        end
        if (!apb_pready) begin
          fail($sformatf("no apb_pready for the access to %04h held through an apb reset", address));
        end
        data = apb_prdata;
        error = apb_pslverr;
        @(posedge apb_clk);
        #1;
        apb_psel = 1'b0;
        apb_penable = 1'b0;
        apb_aligned_time = $realtime;
      end
    endtask

    static task automatic apb_alone();
      logic [31:0] data;
      bit          error;
      int          e;
      int          other;
      int          word;

      // idle: the request dies in the core, a different access follows in the first cycle after the reset
      e = pick(0, ENTRIES - 1);
      other = (e + pick(1, ENTRIES - 1)) % ENTRIES;
      apb_pulse_at_issue(1'b0, ADDR_ACC + 14'(8 * e), data, error);
      apb_transfer(1'b0, ADDR_ACC + 14'(8 * other + 4), '0, 4'h0, data, error);
      if (error || data !== 32'(expect_acc_q[other])) begin
        fail($sformatf("apb alone: first access after the reset read entry %0d as %08h (apb_pslverr %0d), %s %08h",
                       other, data, error, "expected", 32'(expect_acc_q[other])));
      end
      expect_read(ADDR_ACC + 14'(8 * e), 32'(expect_acc_i[e]), 32'hFFFF_FFFF, "apb alone: entry of the lost request");

      // mid-fit, with a held coefficient read that the reset cuts
      plan_bursts(2, 12);
      program_taps_random();
      program_config(pick(-30, 30), 6, 1500);
      set_irq_enable(IRQ_DONE | IRQ_ERROR);
      clear_irq_status();
      apb_write(ADDR_RESET_STATUS, RESET_CORE_ENABLE);
      start_accepted(0, "apb alone");
      wait_trigger(pick(1, 4), 1100 * slot, "apb alone");
      wait_core(pick(0, 20000));
      word = BANK_WORDS + pick(0, TERMS - 1);
      apb_pulse_at_issue(1'b1, ADDR_COEF + 14'(4 * word), data, error);
      if (error || data !== {4'h0, shadow_coef[word]}) begin
        fail($sformatf("apb alone: coefficient read held through the reset gave apb_pslverr %0d data %08h", error,
                       data));
      end
      expect_read(ADDR_RESET_STATUS, 32'h0, 32'hFFFF_FFFF, "apb alone: RESET_STATUS after the reset");
      check_fit_error(CODE_APB_RESET, "apb alone");
      clear_irq_status();
    endtask

    static task automatic test_alone();
      program_coefficients_random();
      case (alone_domain)
        DOMAIN_CORE: begin
          whole_fit(0, "alone, first fit");
          save_bursts();
          core_alone();
          save_bursts();
        end
        DOMAIN_FB: begin
          whole_fit(0, "alone, first fit");
          save_bursts();
          fb_alone();
          whole_fit(1, "alone, fit after the fb reset");
          check_capture_words(pick(0, 3), 0, WORDS, "alone, fit after the fb reset");
        end
        default: begin
          whole_fit(1, "alone, first fit");
          apb_alone();
          whole_fit(0, "alone, fit after the apb reset");
        end
      endcase
    endtask

    // LATE BURST AFTER A CORE RESET
    // R4: a core reset cuts a fit or the wait after an error fit while a burst that TIMEOUT 8000 allows is still on
    // its way, 6,000 cycles after its trigger. The reset sets TIMEOUT to 4096, and firmware restarts at once with a
    // receiver that answers in 3,000 cycles. The new fit must not arm before the wait ends, and must take its own
    // bursts.
    static task automatic restart_after_core_reset(input string what, input int failures_before);
      logic [31:0] status;
      fit_open = 1'b0;
      core_registers_reset();
      wait_core_ready(what);
      expect_read(ADDR_RESET_STATUS, RESET_CORE | RESET_CORE_ENABLE, 32'h0001_0101,
                  $sformatf("%s: RESET_STATUS", what));
      apb_write(ADDR_RESET_STATUS, RESET_CORE | RESET_CORE_ENABLE);

      plan_bursts(745, 755);
      program_taps_random();
      program_config(10, 6, 4096);
      set_irq_enable(IRQ_DONE | IRQ_ERROR);
      clear_irq_status();
      start_accepted(0, what);
      note($sformatf("%s: START %0d cycles after the core reset pins were all high", what,
                     fit_start_cycle - core_release_cycle));
      expect_busy_in_wait(what);
      wait_trigger(1, 8000, what);
      note($sformatf("%s: phase 0 trigger %0d cycles after the core reset pins were all high", what,
                     fit_trigger[0] - core_release_cycle));
      wait_fit_end(300000, status);
      check_fit_success(32'h7, what);
      check_capture_words(0, 0, WORDS, what);
      note($sformatf("%s: %0d failed checks", what, failures - failures_before));
    endtask

    static task automatic test_late_burst();
      logic [31:0] status;
      longint      last_trigger;
      int          failures_before;
      program_coefficients_random();
      program_taps_random();
      program_config(10, 6, 8000);
      set_irq_enable(IRQ_DONE | IRQ_ERROR);
      apb_write(ADDR_RESET_STATUS, RESET_CORE_ENABLE);
      clear_irq_status();

      // a core reset 84 cycles after the phase 2 trigger, with a START written in the wait after power-up
      plan_bursts(1495, 1505);
      failures_before = failures;
      start_accepted(0, "late burst");
      wait_trigger_exact(3, "late burst");
      last_trigger = fit_trigger[2];
      while (core_cycle < last_trigger + 83) begin
        @(posedge core_clk);
      end
      pulse_core_reset(10);
      note($sformatf("late burst: core reset from cycle %0d, the burst of phase 2 is due at cycle %0d",
                     last_trigger + 84, last_trigger + 4 * plan_latency[2]));
      restart_after_core_reset("late burst", failures_before);

      // a core reset in the wait after an error fit, with a START written in that wait
      plan_bursts(1495, 1505);
      program_config(10, 6, 8000);
      clear_irq_status();
      failures_before = failures;
      ref_gap_phase = 0;
      ref_gap_offset = 8;
      start_accepted(0, "late burst after REF_GAP");
      status = 32'h1;
      for (int polls = 0; status[0] && polls < 100; polls++) begin
        apb_read(ADDR_STATUS, status);
      end
      if (status[0] || int'(status[11:8]) != CODE_REF_GAP) begin
        fail($sformatf("late burst after REF_GAP: STATUS expected %0d in ERROR, read %08h", CODE_REF_GAP, status));
      end
      ref_gap_phase = -1;
      last_trigger = fit_trigger[0];
      start_fit(0);
      wait_core(pick(300, 1500));
      pulse_core_reset(10);
      note($sformatf("late burst after REF_GAP: core reset %0d cycles after the last trigger, its burst is due %0d %s",
                     core_cycle - last_trigger, 4 * plan_latency[0], "cycles after it"));
      restart_after_core_reset("late burst after REF_GAP", failures_before);
    endtask

    // HELD ACCESS THROUGH AN APB RESET
    // R4: apb_rst_n falls at the given time from the apb_clk edge that samples the setup phase (negative before it)
    // and rises 50.7 ns after its fall. The apb domain's reset rises on the third apb_clk edge after the fall, and
    // held_reset_edge gives that edge counted from the setup edge. The requester holds the access until apb_pready,
    // through the reset if it comes first, or drops it in the reset two cycles after the setup edge if cut is set.
    static task automatic apb_held_access(input bit write, input logic [13:0] address, input logic [31:0] data,
                                          input real fall, input bit cut, output logic [31:0] read_data,
                                          output bit error);
      longint  setup_edge;
      realtime bus_free;
      int      waits;
      @(posedge apb_clk);
      setup_edge = apb_edge + 4;
      read_data = '0;
      error = 1'b0;
      held_answer_edge = APB_WAIT_LIMIT;
      bus_free = 0;
      fork
        begin
          #(4.0 * apb_period + fall);
          apb_rst_n = 1'b0;
          #(50.7);
          apb_rst_n = 1'b1;
          held_release_cycle = core_cycle;
          zero_triggers_at_release = zero_triggers;
        end
        begin
          #(4.0 * apb_period + fall);
          repeat (3) @(posedge apb_clk);
          held_reset_edge = int'(apb_edge - setup_edge);
          held_reset_cycle = core_cycle;
        end
        begin
          wait_apb(3);
          #1;
          apb_psel = 1'b1;
          apb_penable = 1'b0;
          apb_pwrite = write;
          apb_paddr = address;
          apb_pwdata = data;
          apb_pstrb = write ? 4'hF : 4'h0;
          @(posedge apb_clk);
          held_setup_cycle = core_cycle;
          apb_setup_phase = $realtime - core_edge_time;
          #1;
          apb_penable = 1'b1;
          if (cut) begin
            wait_apb(2);
            #1;
          end else begin
            waits = 0;
            forever begin
              @(negedge apb_clk);
              if (apb_pready || waits == APB_WAIT_LIMIT) begin
                break;
              end
              waits++;
            end
            if (!apb_pready) begin
              fail($sformatf("no apb_pready for the access to %04h held through an apb reset", address));
            end
            read_data = apb_prdata;
            error = apb_pslverr;
            @(posedge apb_clk);
            held_answer_edge = int'(apb_edge - setup_edge);
            #1;
          end
          apb_psel = 1'b0;
          apb_penable = 1'b0;
          bus_free = $realtime;
        end
      join
      apb_aligned_time = $realtime == bus_free ? $realtime : -1.0;
    endtask

    // Outcome of one held write, for the summary of a sweep
    static function automatic string held_outcome(input bit after, input int failures_before);
      if (failures != failures_before) begin
        return "failed";
      end else if (after) begin
        return "after the reset";
      end else if (held_answer_edge <= held_reset_edge) begin
        return "completed before the reset";
      end
      return "before the reset";
    endfunction

    static function automatic string outcome_ranges(input real falls[$], input string outcomes[$]);
      string text;
      int    first;
      text = "";
      first = 0;
      for (int i = 1; i <= outcomes.size(); i++) begin
        if (i == outcomes.size() || outcomes[i] != outcomes[first]) begin
          text = {text, text == "" ? "" : ", ", $sformatf("%s at %0.2f to %0.2f ns", outcomes[first], falls[first],
                                                          falls[i - 1])};
          first = i;
        end
      end
      return text;
    endfunction

    // START held through the reset. Taken before the reset, its fit is ended by the reset and no other follows.
    // Taken after it, the fit runs to TIMEOUT with one phase 0 trigger, and the reset ended no fit. The reset must
    // rise after the setup edge for the first and before it for the second; in the setup edge either may happen.
    static task automatic held_start(input real fall, input string what, output string outcome);
      logic [31:0] data;
      logic [31:0] status;
      logic [31:0] irq_status;
      logic [31:0] fit_cycles;
      bit          error;
      int          failures_before;
      longint      first_start;
      longint      latest;
      bit          after;
      int          zero_first;
      int          before_release;
      int          fits;
      failures_before = failures;
      clear_irq_status();
      open_fit_record(0);
      zero_first = zero_triggers;
      apb_held_access(1'b1, ADDR_CTRL, 32'h1, fall, 1'b0, data, error);
      if (error) begin
        fail($sformatf("%s: apb_pslverr", what));
      end
      apb_read(ADDR_STATUS, status);
      apb_read(ADDR_IRQ_STATUS, irq_status);
      apb_read(ADDR_FIT_CYCLES, fit_cycles);
      first_start = apb_setup_cycle - longint'(fit_cycles) + 1;
      expect_read(ADDR_CONFIG, {5'h0, 11'(shadow_align), 12'h0, 4'(shadow_shift)}, 32'hFFFF_FFFF, what);

      // taken after the reset
      after = status[0];
      if (after) begin
        if (irq_status[1] || status[11:8] != 0) begin
          fail($sformatf("%s: a fit ended by the reset and another busy after it, STATUS %08h, IRQ_STATUS %0h", what,
                         status, irq_status[2:0]));
        end
        if (held_reset_edge > 0) begin
          fail($sformatf("%s: START taken only after a reset that rose %0d apb_clk edges after the setup edge", what,
                         held_reset_edge));
        end
        // FIT_CYCLES counts the running fit and the core reads it after the read's setup edge, which bounds the
        // START cycle from below
        if (first_start <= held_release_cycle) begin
          fail($sformatf("%s: FIT_CYCLES %0d allows a START from cycle %0d, not after apb_rst_n rose at %0d", what,
                         fit_cycles, first_start, held_release_cycle));
        end
        wait_fit_end(5000, status);
        if (int'(status[11:8]) != CODE_TIMEOUT) begin
          fail($sformatf("%s: the fit after the reset ended with code %0d", what, status[11:8]));
        end
        fits = zero_triggers - zero_first;
        before_release = zero_triggers_at_release - zero_first;
        if (fits != 1 || before_release != 0) begin
          fail($sformatf("%s: %0d phase 0 triggers, %0d of them before apb_rst_n rose", what, fits, before_release));
        end
        expect_read(ADDR_IRQ_STATUS, IRQ_ERROR, IRQ_DONE | IRQ_ERROR, $sformatf("%s: IRQ_STATUS at the end", what));

      // taken before the reset, which ends its fit
      end else begin
        if (int'(status[11:8]) != CODE_APB_RESET || !irq_status[1]) begin
          fail($sformatf("%s: no fit ended by the reset, STATUS %08h, IRQ_STATUS %0h", what, status,
                         irq_status[2:0]));
        end
        if (held_reset_edge < 0) begin
          fail($sformatf("%s: START performed before a reset that rose %0d apb_clk edges before the setup edge", what,
                         -held_reset_edge));
        end
        latest = held_reset_cycle - held_setup_cycle + 30;
        if (longint'(fit_cycles) > latest) begin
          fail($sformatf("%s: FIT_CYCLES %0d, more than the fit of a START taken before the reset (%0d)", what,
                         fit_cycles, latest));
        end
        expect_read(ADDR_STATUS, 32'(CODE_APB_RESET) << 8, STATUS_CHECKED, $sformatf("%s: STATUS later", what));
        fits = zero_triggers - zero_first;
        before_release = zero_triggers_at_release - zero_first;
        if (fits != before_release || fits > 1) begin
          fail($sformatf("%s: %0d phase 0 triggers, %0d of them after apb_rst_n rose", what, fits,
                         fits - before_release));
        end
      end
      fit_open = 1'b0;
      outcome = held_outcome(after, failures_before);
    endtask

    // W1C of IRQ_STATUS.ERROR held through a reset that ends a running fit with APB_RESET. Performed before the
    // reset, the clear comes before the end, so ERROR reads 1. Performed after it, the clear takes the ERROR that
    // the end set, which then reads 0 while STATUS.ERROR keeps APB_RESET.
    static task automatic held_clear(input real fall, input string what, output string outcome);
      logic [31:0] data;
      logic [31:0] status;
      logic [31:0] irq_status;
      bit          error;
      int          failures_before;
      failures_before = failures;
      start_accepted(0, what);
      apb_held_access(1'b1, ADDR_IRQ_STATUS, IRQ_ERROR, fall, 1'b0, data, error);
      if (error) begin
        fail($sformatf("%s: apb_pslverr", what));
      end
      apb_read(ADDR_IRQ_STATUS, irq_status);
      apb_read(ADDR_STATUS, status);
      if ((status & STATUS_CHECKED) != 32'(CODE_APB_RESET) << 8) begin
        fail($sformatf("%s: STATUS %08h, the running fit not ended by the reset", what, status));
      end
      if (irq !== irq_status[1]) begin
        fail($sformatf("%s: irq %0d with IRQ_STATUS %0h", what, irq, irq_status[2:0]));
      end
      if (held_reset_edge > 0 && !irq_status[1]) begin
        fail($sformatf("%s: ERROR of the ended fit cleared, by a clear performed again after the reset", what));
      end
      if (held_reset_edge < 0 && irq_status[1]) begin
        fail($sformatf("%s: ERROR still set after a reset that rose %0d apb_clk edges before the setup edge", what,
                       -held_reset_edge));
      end
      fit_open = 1'b0;
      outcome = held_outcome(!irq_status[1], failures_before);
    endtask

    // A read and a refused write held through the reset, each completed with its own data or error
    static task automatic held_answers(input real fall, input string where);
      logic [31:0] data;
      bit          error;
      apb_held_access(1'b0, ADDR_TIMEOUT, '0, fall, 1'b0, data, error);
      if (error || data !== 32'(shadow_timeout)) begin
        fail($sformatf("TIMEOUT read held, %s: apb_pslverr %0d, data %08h", where, error, data));
      end
      apb_held_access(1'b1, ADDR_STATUS, 32'(draw(STREAM_BUS, bus_index)), fall, 1'b0, data, error);
      bus_index++;
      if (!error) begin
        fail($sformatf("STATUS write held, %s: no apb_pslverr", where));
      end
    endtask

    // A read cut in the reset gives nothing to the access after it
    static task automatic held_read_cut(input real fall, input string what);
      logic [31:0] data;
      bit          error;
      apb_held_access(1'b0, ADDR_TIMEOUT, '0, fall, 1'b1, data, error);
      expect_read(ADDR_CONFIG, {5'h0, 11'(shadow_align), 12'h0, 4'(shadow_shift)}, 32'hFFFF_FFFF, what);
    endtask

    static task automatic test_apb_held();
      real   falls[$];
      string start_outcomes[$];
      string clear_outcomes[$];
      string outcome;
      string where;
      real   fall;
      int    failures_before;
      program_coefficients_random();
      program_taps_random();
      program_config(pick(0, 40), 6, 300);
      set_irq_enable(IRQ_DONE | IRQ_ERROR);
      for (int p = 0; p < 4; p++) begin
        plan_kind[p] = BURST_NONE;
      end
      wait_reset_wait_over();

      // fall times every 0.5 ns from 39.75 ns before the setup edge to 39.75 ns after it, clear of the apb_clk
      // edges, and every 0.25 ns from 9.5 to 6.5 ns before it
      for (int quarter = 0; quarter <= 318; quarter++) begin
        fall = -39.75 + 0.25 * real'(quarter);
        if (quarter % 2 == 0 || (fall >= -9.5 && fall <= -6.5)) begin
          falls.push_back(fall);
        end
      end

      // four phases of apb_clk against core_clk
      for (int group = 0; group < 4; group++) begin
        if (group > 0) begin
          apb_slip = core_period / 4.0;
          wait_apb(12);
        end
        failures_before = failures;
        start_outcomes.delete();
        clear_outcomes.delete();
        foreach (falls[i]) begin
          where = $sformatf("apb_rst_n falls %0.2f ns from the setup edge", falls[i]);
          held_start(falls[i], {"START held, ", where}, outcome);
          start_outcomes.push_back(outcome);
          held_clear(falls[i], {"IRQ_STATUS clear held, ", where}, outcome);
          clear_outcomes.push_back(outcome);
          held_answers(falls[i], where);
          if (falls[i] >= -9.5 && falls[i] <= -6.5) begin
            held_read_cut(falls[i], {"TIMEOUT read cut, ", where});
          end
        end
        note($sformatf("apb held, setup edge %0.3f ns after core_clk: START %s", apb_setup_phase,
                       outcome_ranges(falls, start_outcomes)));
        note($sformatf("apb held, setup edge %0.3f ns after core_clk: IRQ_STATUS clear %s", apb_setup_phase,
                       outcome_ranges(falls, clear_outcomes)));
        note($sformatf("apb held, setup edge %0.3f ns after core_clk: %0d falls, %0d failed checks", apb_setup_phase,
                       falls.size(), failures - failures_before));
      end
    endtask

    // COLLISIONS
    // R9: coefficient writes to the inactive bank during a fit, with the stored words and the residual powers checked.
    static task automatic collision_batch(input int round);
      logic [31:0] data;
      logic [27:0] value;
      int          word;
      int          e;

      // accumulator and capture reads
      e = pick(0, ENTRIES - 1);
      expect_error_read(ADDR_ACC + 14'(8 * e + 4 * pick(0, 1)), "accumulator read while BUSY");
      expect_error_read(ADDR_CAP + 14'(1024 * pick(0, 3) + 8 * pick(0, WORDS - 1) + 4 * pick(0, 1)),
                        "capture read while BUSY");

      // coefficient reads of both banks
      word = pick(0, TERMS - 1);
      expect_read(ADDR_COEF + 14'(4 * word), {4'h0, shadow_coef[word]}, 32'hFFFF_FFFF, "bank 0 read while BUSY");
      word = pick(0, TERMS - 1);
      expect_read(ADDR_COEF + 14'(4 * (BANK_WORDS + word)), {4'h0, shadow_coef[BANK_WORDS + word]}, 32'hFFFF_FFFF,
                  "bank 1 read while BUSY");

      // inactive bank write is performed
      word = pick(0, TERMS - 1);
      value = random_coef(8191);
      write_coef(word, value);
      expect_read(ADDR_COEF + 14'(4 * word), {4'h0, value}, 32'hFFFF_FFFF, "inactive bank written while BUSY");

      // active bank write is refused
      word = pick(0, TERMS - 1);
      expect_error_write(ADDR_COEF + 14'(4 * (BANK_WORDS + word)), {4'h0, ~shadow_coef[BANK_WORDS + word]}, 4'hF,
                         "active bank write while BUSY");
      expect_read(ADDR_COEF + 14'(4 * (BANK_WORDS + word)), {4'h0, shadow_coef[BANK_WORDS + word]}, 32'hFFFF_FFFF,
                  "active bank after a refused write");

      // configuration writes and a second START are refused
      case (round % 6)
        0: expect_error_write(ADDR_CTRL, 32'h0000_0011, 4'hF, "second START while BUSY");
        1: expect_error_write(ADDR_CTRL, 32'h0000_0001, 4'hF, "START with the other bank while BUSY");
        2: expect_error_write(ADDR_CTRL, 32'h0000_0000, 4'hF, "COEF_BANK change while BUSY");
        3: expect_error_write(ADDR_CONFIG, {5'h0, 11'(shadow_align + 1), 12'h0, 4'(shadow_shift + 1)}, 4'hF,
                              "CONFIG write while BUSY");
        4: expect_error_write(ADDR_TIMEOUT, 32'd7, 4'hF, "TIMEOUT write while BUSY");
        default: expect_error_write(ADDR_TAPS + 14'(4 * pick(0, 3)), 32'h1234_4321, 4'hF, "TAPS write while BUSY");
      endcase
      apb_read(ADDR_STATUS, data);
      if (!data[0]) begin
        fail($sformatf("collisions: fit ended during batch %0d", round));
      end
    endtask

    static task automatic test_collisions();
      logic [31:0] status;
      int          round;
      plan_bursts(2, 20);
      program_taps_random();
      program_coefficients_random();
      program_config(pick(0, 30), 6, 4096);
      set_irq_enable(IRQ_DONE | IRQ_ERROR);
      clear_irq_status();

      // a fit refused at its first arm leaves IRQ_STATUS.ERROR set
      rx_force_high = 1'b1;
      start_fit(0);
      check_fit_error(CODE_EARLY_BURST, "collisions setup");
      rx_force_high = 1'b0;

      // the fit under test uses bank 1
      set_irq_enable(IRQ_DONE);
      start_accepted(1, "collisions");
      apb_write(ADDR_IRQ_STATUS, IRQ_ERROR);
      expect_read(ADDR_IRQ_STATUS, 32'h0, 32'h7, "IRQ_STATUS cleared while BUSY");
      set_irq_enable(IRQ_DONE | IRQ_ERROR);
      expect_read(ADDR_IRQ_ENABLE, IRQ_DONE | IRQ_ERROR, 32'hFFFF_FFFF, "IRQ_ENABLE written while BUSY");

      round = 0;
      while (!(trigger_count == 4 && core_cycle > fit_trigger[3] + 200 * slot) && round < 60) begin
        collision_batch(round);
        round++;
        wait_core(pick(200, 2500));
      end
      note($sformatf("collisions: %0d batches of colliding accesses", round));
      wait_fit_end(300000, status);
      check_fit_success(32'h7, "collisions");

      // refused writes changed nothing
      expect_read(ADDR_CTRL, 32'h0000_0010, 32'hFFFF_FFFF, "CTRL after the fit");
      expect_read(ADDR_CONFIG, {5'h0, 11'(shadow_align), 12'h0, 4'(shadow_shift)}, 32'hFFFF_FFFF,
                  "CONFIG after the fit");
      expect_read(ADDR_TIMEOUT, 32'(shadow_timeout), 32'hFFFF_FFFF, "TIMEOUT after the fit");
      for (int w = 0; w < 4; w++) begin
        expect_read(ADDR_TAPS + 14'(4 * w), shadow_taps[w], 32'hFFFF_FFFF, "TAPS after the fit");
      end
      for (int w = 0; w < 64; w++) begin
        if (w % BANK_WORDS < TERMS) begin
          expect_read(ADDR_COEF + 14'(4 * w), {4'h0, shadow_coef[w]}, 32'hFFFF_FFFF, "coefficient after the fit");
        end
      end
    endtask

    // SATURATION AND SHIFT RANGE
    static task automatic test_saturation();
      logic [31:0] status;
      logic [31:0] data;
      int          rises;
      longint      deadline;
      int          e;

      // SHIFT 0 with full-scale stretches
      ref_full_scale = 1'b1;
      obs_full_scale = 1'b1;
      plan_bursts(2, 12);
      program_taps_random();
      program_coefficients_random();
      program_config(pick(-40, 40), 0, 4096);
      set_irq_enable(IRQ_SATURATION | IRQ_ERROR);
      clear_irq_status();
      rises = irq_rises;
      start_accepted(0, "saturation");
      deadline = deadline_after_wait(200000);
      while (irq_rises == rises && core_cycle < deadline) begin
        @(posedge apb_clk);
      end
      apb_read(ADDR_STATUS, status);
      apb_read(ADDR_IRQ_STATUS, data);
      if (!status[0] || !status[12] || data[2:0] !== 3'(IRQ_SATURATION)) begin
        fail($sformatf("saturation: at the rise of irq STATUS %08h, IRQ_STATUS %0h", status, data[2:0]));
      end

      // SATURATION is set on the first clipping only, so clearing it mid-fit leaves it clear
      apb_write(ADDR_IRQ_STATUS, IRQ_SATURATION);
      set_irq_enable(IRQ_DONE | IRQ_ERROR | IRQ_SATURATION);
      wait_fit_end(300000, status);
      check_fit_success(IRQ_DONE | IRQ_ERROR, "saturation");
      if (!expect_saturated) begin
        fail("saturation: the stimulus did not saturate the model");
      end
      expect_read(ADDR_IRQ_STATUS, 32'h0, IRQ_SATURATION, "SATURATION after a mid-fit clear");

      // SHIFT 15 with bursts longer than the window
      for (int p = 0; p < 4; p++) begin
        plan_length[p] = WORDS + 32;
      end
      program_taps_random();
      program_config(pick(-40, 40), 15, 4096);
      clear_irq_status();
      start_accepted(1, "shift 15");
      wait_fit_end(300000, status);
      check_fit_success(32'h7, "shift 15");

      // results stay through idle resets
      pulse_core_reset(5);
      core_registers_reset();
      wait_core_ready("idle core reset");
      apb_write(ADDR_RESET_STATUS, RESET_CORE);
      for (int i = 0; i < 16; i++) begin
        e = pick(0, ENTRIES - 1);
        expect_read(ADDR_ACC + 14'(8 * e), 32'(expect_acc_i[e]), 32'hFFFF_FFFF, "entry after an idle core reset");
        expect_read(ADDR_ACC + 14'(8 * e + 4), 32'(expect_acc_q[e]), 32'hFFFF_FFFF, "entry after an idle core reset");
      end
      for (int w = 0; w < 64; w++) begin
        if (w % BANK_WORDS < TERMS) begin
          expect_read(ADDR_COEF + 14'(4 * w), {4'h0, shadow_coef[w]}, 32'hFFFF_FFFF, "coefficient after a core reset");
        end
      end
      pulse_fb_reset(4);
      check_capture_words(2, 0, 4, "captured words after an idle fb reset");
    endtask

  endclass

  // CLOCKS
  initial begin : core_clock
    wait (bench_ready);
    forever begin
      #(core_period / 2.0);
      core_clk = 1'b1;
      core_cycle++;
      core_edge_time = $realtime;
      #(core_period * 0.1);
      Bench::core_cycle_step();
      #(core_period * 0.4);
      core_clk = 1'b0;
    end
  end

  initial begin : fb_clock
    wait (bench_ready);
    #(fb_phase);
    forever begin
      wait (!fb_stopped);
      fb_clk = 1'b1;
      fb_edge++;
      #(0.5);
      Bench::feedback_step();
      #(fb_period / 2.0 - 0.5);
      fb_clk = 1'b0;
      #(fb_period / 2.0);
    end
  end

  // A slip delays the phase of apb_clk over several cycles, each at most 0.5% longer than the period.
  initial begin : apb_clock
    real slip;
    wait (bench_ready);
    #(apb_phase);
    forever begin
      apb_clk = 1'b1;
      apb_edge++;
      if (!apb_rst_n) begin
        apb_reset_cycles++;
      end else begin
        apb_reset_cycles = 0;
      end
      #(apb_period / 2.0);
      apb_clk = 1'b0;
      Bench::apb_monitor_step();
      slip = apb_slip > apb_period / 200.0 ? apb_period / 200.0 : apb_slip;
      apb_slip -= slip;
      #(apb_period / 2.0 + slip);
    end
  end

  initial begin : scan_clock
    wait (bench_ready);
    forever begin
      #(scan_period / 2.0);
      scan_clk = ~scan_clk;
    end
  end

  // MAIN
  initial begin : watchdog
    wait (bench_ready);
    #(watchdog_ns);
    $display("BENCH FAIL: watchdog at %0.0f ns in test %s", $realtime, test_name);
    $finish;
  end

  initial begin : main
    real period;
    ref_log.push_back('0);
    for (int p = 0; p < 4; p++) begin
      burst_words[p] = 0;
      burst_end[p] = -1;
      fit_trigger[p] = -1;
    end
    for (int w = 0; w < 64; w++) begin
      shadow_coef[w] = '0;
    end
    Bench::plan_bursts(2, 8);
    Bench::entry_table();
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("case=%s", case_name)) begin
      case_name = "seed1";
    end
    if ($value$plusargs("reset=%s", alone_label)) begin
      alone_domain = alone_label == "fb" ? DOMAIN_FB : alone_label == "apb" ? DOMAIN_APB : DOMAIN_CORE;
    end
    if ($value$plusargs("period_ns=%f", period)) begin
      core_period = period;
    end
    fb_phase = real'(Bench::draw(STREAM_CLOCK, 0) % 64'd4000) / 1000.0;
    apb_phase = real'(Bench::draw(STREAM_CLOCK, 1) % 64'd10000) / 1000.0;
    $display("test %s, seed %0d, core_clk %0.3f ns, fb_clk phase %0.3f ns, apb_clk phase %0.3f ns", test_name, seed,
             core_period, fb_phase, apb_phase);
    bench_ready = 1'b1;

    if (test_name == "alone") begin
      Bench::power_up_alone();
    end else begin
      Bench::power_up();
    end
    case (test_name)
      "workload": Bench::test_workload();
      "vectors": Bench::test_vectors();
      "align": Bench::test_align();
      "errors": Bench::test_errors();
      "resets": Bench::test_resets();
      "collisions": Bench::test_collisions();
      "saturation": Bench::test_saturation();
      "alone": Bench::test_alone();
      "late_burst": Bench::test_late_burst();
      "apb_held": Bench::test_apb_held();
      default: Bench::fail($sformatf("unknown test %s", test_name));
    endcase

    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d failed checks in test %s, first: %s", failures, test_name, first_failure);
    end
    $finish;
  end

endmodule
