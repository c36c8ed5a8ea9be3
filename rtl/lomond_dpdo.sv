// Lomond-DPDO top: band-limited Volterra covariance engine.
module lomond_dpdo
  import lomond_pkg::*;
(
  // TRANSMIT REFERENCE
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        ref_valid,
  input  logic [47:0] ref_data,
  output logic        cap_trigger,
  output logic [1:0]  cap_phase,

  // FEEDBACK RECEIVER
  input  logic        fb_clk,
  input  logic        fb_rst_n,
  input  logic        obs_valid,
  input  logic [55:0] obs_data,

  // APB4
  input  logic        apb_clk,
  input  logic        apb_rst_n,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [13:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  input  logic [3:0]  apb_pstrb,
  input  logic [2:0]  apb_pprot,
  output logic        apb_pready,
  output logic [31:0] apb_prdata,
  output logic        apb_pslverr,
  output logic        irq,

  // SCAN
  input  logic        scan_clk,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // CLOCKS
  logic core_tree_clk;
  logic fb_tree_clk;
  logic apb_tree_clk;

  lomond_clock_mux u_core_clock_mux (
    .clk_func  (core_clk),
    .clk_test  (scan_clk),
    .test_mode (test_mode),
    .clk       (core_tree_clk)
  );

  lomond_clock_mux u_fb_clock_mux (
    .clk_func  (fb_clk),
    .clk_test  (scan_clk),
    .test_mode (test_mode),
    .clk       (fb_tree_clk)
  );

  lomond_clock_mux u_apb_clock_mux (
    .clk_func  (apb_clk),
    .clk_test  (scan_clk),
    .test_mode (test_mode),
    .clk       (apb_tree_clk)
  );

  // RESETS
  logic core_rst;
  logic fb_rst;
  logic apb_rst;
  logic core_rst_seen_fb;
  logic core_rst_seen_apb;
  logic fb_rst_seen_core;
  logic apb_rst_seen_core;

  lomond_reset_ctrl u_reset_ctrl (
    .core_clk          (core_tree_clk),
    .fb_clk            (fb_tree_clk),
    .apb_clk           (apb_tree_clk),
    .core_rst_n        (core_rst_n),
    .fb_rst_n          (fb_rst_n),
    .apb_rst_n         (apb_rst_n),
    .core_rst          (core_rst),
    .fb_rst            (fb_rst),
    .apb_rst           (apb_rst),
    .core_rst_seen_fb  (core_rst_seen_fb),
    .core_rst_seen_apb (core_rst_seen_apb),
    .fb_rst_seen_core  (fb_rst_seen_core),
    .apb_rst_seen_core (apb_rst_seen_core)
  );

  // REGISTER BUS
  logic        req;
  logic        req_write;
  logic [13:0] req_addr;
  logic [31:0] req_wdata;
  logic [3:0]  req_strb;
  logic        ack;
  logic [31:0] ack_rdata;
  logic        ack_error;
  logic        irq_core;
  logic        busy;

  lomond_apb_bridge u_apb_bridge (
    .scan_en           (scan_en),
    .apb_clk           (apb_tree_clk),
    .apb_rst           (apb_rst),
    .core_rst_seen_apb (core_rst_seen_apb),
    .apb_psel          (apb_psel),
    .apb_penable       (apb_penable),
    .apb_pwrite        (apb_pwrite),
    .apb_paddr         (apb_paddr),
    .apb_pwdata        (apb_pwdata),
    .apb_pstrb         (apb_pstrb),
    .apb_pprot         (apb_pprot),
    .apb_pready        (apb_pready),
    .apb_prdata        (apb_prdata),
    .apb_pslverr       (apb_pslverr),
    .irq               (irq),
    .core_clk          (core_tree_clk),
    .core_rst          (core_rst),
    .req               (req),
    .req_write         (req_write),
    .req_addr          (req_addr),
    .req_wdata         (req_wdata),
    .req_strb          (req_strb),
    .ack               (ack),
    .ack_rdata         (ack_rdata),
    .ack_error         (ack_error),
    .irq_core          (irq_core),
    .busy              (busy)
  );

  logic                 start;
  logic [3:0]           cfg_shift;
  logic signed [10:0]   cfg_align;
  logic [15:0]          cfg_timeout;
  logic [127:0]         cfg_taps;
  logic                 cfg_coef_bank;
  logic [1:0]           phase;
  logic                 fit_done;
  logic                 fit_error;
  logic [3:0]           error_code;
  logic [31:0]          fit_cycles;
  logic [31:0]          compute_cycles;
  logic [LANES-1:0]     lane_saturated;
  logic [4*48-1:0]      residual_power;
  logic                 coef_req;
  logic                 coef_write;
  logic [5:0]           coef_addr;
  logic [27:0]          coef_wdata;
  logic                 coef_ack;
  logic [27:0]          coef_rdata;
  logic [LANES-1:0]     acc_rd_en;
  logic [SLOT_W-1:0]    acc_rd_addr;
  logic [LANES*64-1:0]  acc_rd_data;
  logic                 cap_rd_en;
  logic [1:0]           cap_rd_phase;
  logic [6:0]           cap_rd_addr;
  logic [63:0]          obs_rd_data;

  lomond_csr u_csr (
    .clk             (core_tree_clk),
    .rst             (core_rst),
    .scan_en         (scan_en),
    .req             (req),
    .req_write       (req_write),
    .req_addr        (req_addr),
    .req_wdata       (req_wdata),
    .req_strb        (req_strb),
    .ack             (ack),
    .ack_rdata       (ack_rdata),
    .ack_error       (ack_error),
    .start           (start),
    .cfg_shift       (cfg_shift),
    .cfg_align       (cfg_align),
    .cfg_timeout     (cfg_timeout),
    .cfg_taps        (cfg_taps),
    .cfg_coef_bank   (cfg_coef_bank),
    .busy            (busy),
    .phase           (phase),
    .fit_done        (fit_done),
    .fit_error       (fit_error),
    .error_code      (error_code),
    .fit_cycles      (fit_cycles),
    .compute_cycles  (compute_cycles),
    .lane_saturated  (lane_saturated),
    .residual_power  (residual_power),
    .irq_core        (irq_core),
    .coef_req        (coef_req),
    .coef_write      (coef_write),
    .coef_addr       (coef_addr),
    .coef_wdata      (coef_wdata),
    .coef_ack        (coef_ack),
    .coef_rdata      (coef_rdata),
    .acc_rd_en       (acc_rd_en),
    .acc_rd_addr     (acc_rd_addr),
    .acc_rd_data     (acc_rd_data),
    .cap_rd_en       (cap_rd_en),
    .cap_rd_phase    (cap_rd_phase),
    .cap_rd_addr     (cap_rd_addr),
    .cap_rd_data     (obs_rd_data)
  );

  // SEQUENCER
  logic                 launch;
  logic [1:0]           launch_phase;
  logic                 capture_abort;
  logic [1:0]           ref_phase;
  logic [9:0]           ref_words;
  logic                 ref_gap;
  logic                 arm;
  logic [1:0]           arm_tag;
  logic                 fb_ack;
  logic                 fb_done;
  logic [1:0]           fb_tag;
  logic [1:0]           fb_status;
  logic                 slot_run;
  logic [SLOT_W-1:0]    slot_cycle;
  logic [BANK_COPIES-1:0] bank;
  logic                 basis_valid;
  logic [1:0]           basis_phase;
  logic [INSTANT_W-1:0] basis_instant;
  logic                 lane_valid;
  logic                 lane_first;
  logic [1:0]           lane_phase;

  lomond_sequencer u_sequencer (
    .clk            (core_tree_clk),
    .rst            (core_rst),
    .apb_rst_seen   (apb_rst_seen_core),
    .fb_rst_seen    (fb_rst_seen_core),
    .start          (start),
    .cfg_align      (cfg_align),
    .cfg_timeout    (cfg_timeout),
    .busy           (busy),
    .phase          (phase),
    .fit_done       (fit_done),
    .fit_error      (fit_error),
    .error_code     (error_code),
    .fit_cycles     (fit_cycles),
    .compute_cycles (compute_cycles),
    .launch         (launch),
    .launch_phase   (launch_phase),
    .capture_abort  (capture_abort),
    .ref_phase      (ref_phase),
    .ref_words      (ref_words),
    .ref_gap        (ref_gap),
    .arm            (arm),
    .arm_tag        (arm_tag),
    .fb_ack         (fb_ack),
    .fb_done        (fb_done),
    .fb_tag         (fb_tag),
    .fb_status      (fb_status),
    .slot_run       (slot_run),
    .slot_cycle     (slot_cycle),
    .bank           (bank),
    .basis_valid    (basis_valid),
    .basis_phase    (basis_phase),
    .basis_instant  (basis_instant),
    .lane_valid     (lane_valid),
    .lane_first     (lane_first),
    .lane_phase     (lane_phase)
  );

  // CAPTURE
  logic                 ref_rd_en;
  logic [8:0]           ref_rd_addr;
  logic [63:0]          ref_rd_data;
  logic                 basis_obs_rd_en;
  logic [1:0]           basis_obs_rd_phase;
  logic [6:0]           basis_obs_rd_addr;

  lomond_ref_capture u_ref_capture (
    .clk           (core_tree_clk),
    .rst           (core_rst),
    .scan_en       (scan_en),
    .ref_valid     (ref_valid),
    .ref_data      (ref_data),
    .cap_trigger   (cap_trigger),
    .cap_phase     (cap_phase),
    .launch        (launch),
    .launch_phase  (launch_phase),
    .capture_abort (capture_abort),
    .cfg_align     (cfg_align),
    .ref_phase     (ref_phase),
    .ref_words     (ref_words),
    .ref_gap       (ref_gap),
    .rd_en         (ref_rd_en),
    .rd_addr       (ref_rd_addr),
    .rd_data       (ref_rd_data)
  );

  // The register file reads the captures only while no fit runs, so the basis owns the port during a fit.
  logic       obs_rd_en;
  logic [1:0] obs_rd_phase;
  logic [6:0] obs_rd_addr;

  assign obs_rd_en    = busy ? basis_obs_rd_en    : cap_rd_en;
  assign obs_rd_phase = busy ? basis_obs_rd_phase : cap_rd_phase;
  assign obs_rd_addr  = busy ? basis_obs_rd_addr  : cap_rd_addr;

  lomond_obs_capture u_obs_capture (
    .scan_en          (scan_en),
    .fb_clk           (fb_tree_clk),
    .fb_rst           (fb_rst),
    .core_rst_seen_fb (core_rst_seen_fb),
    .obs_valid        (obs_valid),
    .obs_data         (obs_data),
    .core_clk         (core_tree_clk),
    .core_rst         (core_rst),
    .arm              (arm),
    .arm_tag          (arm_tag),
    .fb_ack           (fb_ack),
    .fb_done          (fb_done),
    .fb_tag           (fb_tag),
    .fb_status        (fb_status),
    .rd_en            (obs_rd_en),
    .rd_phase         (obs_rd_phase),
    .rd_addr          (obs_rd_addr),
    .rd_data          (obs_rd_data)
  );

  // BASIS AND FILTER
  logic         term_valid;
  logic [4:0]   term_index;
  logic [127:0] term_values;
  logic         y_valid;
  logic [31:0]  y_value;
  logic         phi_valid;
  logic [4:0]   phi_index;
  logic [31:0]  phi_value;

  lomond_basis u_basis (
    .clk           (core_tree_clk),
    .rst           (core_rst),
    .scan_en       (scan_en),
    .slot_run      (slot_run),
    .slot_cycle    (slot_cycle),
    .basis_valid   (basis_valid),
    .basis_phase   (basis_phase),
    .basis_instant (basis_instant),
    .ref_rd_en     (ref_rd_en),
    .ref_rd_addr   (ref_rd_addr),
    .ref_rd_data   (ref_rd_data),
    .obs_rd_en     (basis_obs_rd_en),
    .obs_rd_phase  (basis_obs_rd_phase),
    .obs_rd_addr   (basis_obs_rd_addr),
    .obs_rd_data   (obs_rd_data),
    .term_valid    (term_valid),
    .term_index    (term_index),
    .term_values   (term_values),
    .y_valid       (y_valid),
    .y_value       (y_value)
  );

  lomond_bl_filter u_bl_filter (
    .clk           (core_tree_clk),
    .rst           (core_rst),
    .scan_en       (scan_en),
    .cfg_taps      (cfg_taps),
    .slot_run      (slot_run),
    .basis_valid   (basis_valid),
    .basis_instant (basis_instant),
    .term_valid    (term_valid),
    .term_index    (term_index),
    .term_values   (term_values),
    .phi_valid     (phi_valid),
    .phi_index     (phi_index),
    .phi_value     (phi_value)
  );

  // REGRESSORS
  logic [LANES-1:0]    op_valid;
  logic                op_first;
  logic [SLOT_W-1:0]   op_word;
  logic [LANES*32-1:0] op_a;
  logic [LANES*32-1:0] op_b;
  logic [4:0]          res_index;
  logic [31:0]         res_phi;
  logic [31:0]         res_y;

  lomond_regressor_bank u_regressor_bank (
    .clk        (core_tree_clk),
    .rst        (core_rst),
    .scan_en    (scan_en),
    .slot_run   (slot_run),
    .slot_cycle (slot_cycle),
    .bank       (bank),
    .lane_valid (lane_valid),
    .lane_first (lane_first),
    .phi_valid  (phi_valid),
    .phi_index  (phi_index),
    .phi_value  (phi_value),
    .y_valid    (y_valid),
    .y_value    (y_value),
    .op_valid   (op_valid),
    .op_first   (op_first),
    .op_word    (op_word),
    .op_a       (op_a),
    .op_b       (op_b),
    .res_index  (res_index),
    .res_phi    (res_phi),
    .res_y      (res_y)
  );

  // LANES
  for (genvar lane = 0; lane < LANES; lane++) begin : gen_lane
    lomond_lane u_lane (
      .clk       (core_tree_clk),
      .rst       (core_rst),
      .scan_en   (scan_en),
      .cfg_shift (cfg_shift),
      .op_valid  (op_valid[lane]),
      .op_first  (op_first),
      .op_word   (op_word),
      .op_a      (op_a[lane*32 +: 32]),
      .op_b      (op_b[lane*32 +: 32]),
      .saturated (lane_saturated[lane]),
      .rd_en     (acc_rd_en[lane]),
      .rd_addr   (acc_rd_addr),
      .rd_data   (acc_rd_data[lane*64 +: 64])
    );
  end

  // RESIDUAL
  lomond_residual u_residual (
    .clk           (core_tree_clk),
    .rst           (core_rst),
    .scan_en       (scan_en),
    .cfg_coef_bank (cfg_coef_bank),
    .fit_start     (start),
    .slot_run      (slot_run),
    .slot_cycle    (slot_cycle),
    .lane_valid    (lane_valid),
    .lane_phase    (lane_phase),
    .res_index     (res_index),
    .res_phi       (res_phi),
    .res_y         (res_y),
    .coef_req      (coef_req),
    .coef_write    (coef_write),
    .coef_addr     (coef_addr),
    .coef_wdata    (coef_wdata),
    .coef_ack      (coef_ack),
    .coef_rdata    (coef_rdata),
    .power         (residual_power)
  );

  // Chains are stitched by the flow; until then the scan outputs are held low.
  assign scan_out = '0;

endmodule
