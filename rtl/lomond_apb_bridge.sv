// APB4 slave on apb_clk with the four-phase request into core_clk and the reset status register.
module lomond_apb_bridge
  import lomond_pkg::*;
(
  input  logic        scan_en,

  // APB_CLK SIDE
  input  logic        apb_clk,
  input  logic        apb_rst,
  input  logic        core_rst_seen_apb,  // core domain in reset, carried into apb_clk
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

  // CORE_CLK SIDE
  input  logic        core_clk,
  input  logic        core_rst,
  output logic        req,
  output logic        req_write,
  output logic [13:0] req_addr,
  output logic [31:0] req_wdata,
  output logic [3:0]  req_strb,
  input  logic        ack,
  input  logic [31:0] ack_rdata,
  input  logic        ack_error,
  input  logic        irq_core,
  input  logic        busy
);

  localparam logic [11:0] RESET_STATUS_WORD = 12'h020;   // byte address 0x0080

  logic        gclk;
  logic        ack_seen;
  logic        irq_core_seen;
  logic        busy_seen;
  logic        busy_prev;
  logic        core_reset_prev;
  logic        request;
  logic        request_cut;    // the access that issued the request has left the bus
  logic        held_done;      // request finished in reset, its access still held
  logic        held_error;
  logic        ready;
  logic        ready_core;     // ready carries the core's answer
  logic        error;
  logic [31:0] read_data;
  logic        core_reset_flag;
  logic        core_reset_enable;
  logic        irq_flag;

  // CROSSINGS
  lomond_sync u_req_sync (
    .clk (core_clk),
    .d   (request),
    .q   (req)
  );

  lomond_sync u_ack_sync (
    .clk (apb_clk),
    .d   (ack),
    .q   (ack_seen)
  );

  lomond_sync u_irq_sync (
    .clk (apb_clk),
    .d   (irq_core),
    .q   (irq_core_seen)
  );

  lomond_sync u_busy_sync (
    .clk (apb_clk),
    .d   (busy),
    .q   (busy_seen)
  );

  // CLOCK GATE
  lomond_clock_gate u_clock_gate (
    .clk         (apb_clk),
    .enable      (apb_psel | apb_rst),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  // DECODE
  logic local_select;
  logic write_allowed;
  logic start;
  logic access_held;
  logic local_access;
  logic local_error;
  logic local_write;
  logic core_access;
  logic core_refused;
  logic core_issue;
  logic core_abort;
  logic core_done;
  logic core_finish;
  logic answer;
  logic held_answer;
  logic held_finish;
  logic held_masked;

  assign local_select  = apb_paddr[13:2] == RESET_STATUS_WORD;
  assign write_allowed = apb_pstrb == 4'hF;
  assign start         = apb_psel && !apb_rst && !ready && !request && !held_done;
  assign access_held   = apb_psel && apb_penable;

  assign local_access  = start && local_select;
  assign local_error   = local_access && apb_pwrite && !write_allowed;

  // Local writes take effect in the last cycle of the access phase.
  assign local_write   = apb_psel && apb_penable && ready && local_select && apb_pwrite && write_allowed;

  assign core_access   = start && !local_select;
  assign core_refused  = core_access && core_rst_seen_apb;
  assign core_issue    = core_access && !core_rst_seen_apb && !ack_seen;

  // A core reset wins over an acknowledge seen in the same cycle, because the reset may already have ended the access.
  assign core_abort    = request && core_rst_seen_apb;
  assign core_done     = request && !core_rst_seen_apb && ack_seen;
  assign core_finish   = core_abort || core_done;

  // An apb reset never cuts the request, so the core performs every access it has taken exactly once and always
  // acknowledges it. The answer goes to the access that issued the request only while that access is still on the
  // bus, and waits for the end of the reset when the request finishes inside it.
  assign answer        = core_finish && !apb_rst && !request_cut && access_held;
  assign held_answer   = held_done && !apb_rst && access_held;

  // An answer registered in the edge that raises apb_rst never reaches the port, so it is held like one that
  // arrives in the reset. Without this the access would be issued to the core a second time after the reset.
  assign held_finish   = apb_rst && access_held && core_finish && !request_cut;
  assign held_masked   = apb_rst && access_held && ready && ready_core;

  // TRANSFER CONTROL
  // The request clears whenever the core domain is in reset, which also defines it from power-up.
  always_ff @(posedge apb_clk) begin
    request     <= !core_rst_seen_apb && (core_issue || (request && !ack_seen));
    request_cut <= request && !core_finish && (request_cut || !access_held);
    held_done   <= held_finish || held_masked || (apb_rst && access_held && held_done && !core_rst_seen_apb);
  end

  always_ff @(posedge apb_clk) begin
    if (held_finish) begin
      held_error <= core_abort || ack_error;
    end else if (held_masked) begin
      held_error <= error;
    end
  end

  always_ff @(posedge apb_clk) begin
    if (apb_rst) begin
      ready      <= 1'b0;
      ready_core <= 1'b0;
      error      <= 1'b0;
    end else begin
      ready      <= local_access || core_refused || answer || held_answer;
      ready_core <= answer || held_answer;
      error      <= local_error || core_refused || (answer && (core_abort || ack_error)) || (held_answer && held_error);
    end
  end

  // REQUEST PAYLOAD
  // Never reset, so an apb_clk reset cannot change an access that the core is still performing.
  always_ff @(posedge gclk) begin
    if (core_issue) begin
      req_write <= apb_pwrite;
      req_addr  <= apb_paddr;
      req_wdata <= apb_pwdata;
      req_strb  <= apb_pstrb;
    end
  end

  // READ DATA
  always_ff @(posedge gclk) begin
    if (apb_rst) begin
      read_data <= '0;
    end else if (local_access && !apb_pwrite) begin
      read_data <= {15'd0, core_rst_seen_apb, 7'd0, core_reset_enable, 7'd0, core_reset_flag};
    end else if ((answer && core_done) || held_answer) begin
      read_data <= ack_rdata;
    end else if (local_access || core_refused || answer) begin
      read_data <= '0;
    end
  end

  // RESET STATUS
  logic core_reset_set;
  logic core_reset_clear;

  always_ff @(posedge apb_clk) begin
    core_reset_prev <= core_rst_seen_apb;
    busy_prev       <= busy_seen;
  end

  // The busy sample before the carried reset rises is used too, since the reset clears busy within one core_clk cycle.
  assign core_reset_set   = core_rst_seen_apb && !core_reset_prev && (busy_seen || busy_prev);
  assign core_reset_clear = local_write && apb_pwdata[0];

  always_ff @(posedge apb_clk) begin
    if (apb_rst) begin
      core_reset_flag <= 1'b0;
    end else if (core_reset_set) begin
      core_reset_flag <= 1'b1;
    end else if (core_reset_clear) begin
      core_reset_flag <= 1'b0;
    end
  end

  always_ff @(posedge gclk) begin
    if (apb_rst) begin
      core_reset_enable <= 1'b0;
    end else if (local_write) begin
      core_reset_enable <= apb_pwdata[8];
    end
  end

  // INTERRUPT
  always_ff @(posedge apb_clk) begin
    if (apb_rst) begin
      irq_flag <= 1'b0;
    end else begin
      irq_flag <= irq_core_seen || (core_reset_flag && core_reset_enable);
    end
  end

  // OUTPUTS
  // The ready register can be set in the same edge that raises apb_rst, so the reset masks it.
  assign apb_pready  = ready && !apb_rst;
  assign apb_pslverr = error;
  assign apb_prdata  = read_data;
  assign irq         = irq_flag;

endmodule
