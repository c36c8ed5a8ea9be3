// Feedback writer on fb_clk with its arm and done handshake, and the four capture macros.
module lomond_obs_capture
  import lomond_pkg::*;
(
  input  logic        scan_en,

  // FB_CLK SIDE
  input  logic        fb_clk,
  input  logic        fb_rst,
  input  logic        core_rst_seen_fb,   // core domain in reset, carried into fb_clk
  input  logic        obs_valid,
  input  logic [55:0] obs_data,

  // CORE_CLK SIDE
  input  logic        core_clk,
  input  logic        core_rst,
  input  logic        arm,
  input  logic [1:0]  arm_tag,
  output logic        fb_ack,
  output logic        fb_done,
  output logic [1:0]  fb_tag,
  output logic [1:0]  fb_status,

  // CORE READ PORT (data the cycle after rd_en)
  input  logic        rd_en,
  input  logic [1:0]  rd_phase,
  input  logic [6:0]  rd_addr,
  output logic [63:0] rd_data
);

  typedef enum logic [2:0] {
    IDLE,
    SAMPLE,
    WAIT,
    WRITE,
    HOLD
  } writer_state_t;

  // ARM CROSSING
  logic writer_rst;
  logic arm_fb;

  // The carried core reset clears the writer too, so no half of the handshake outlives a
  // reset of the other domain.
  assign writer_rst = fb_rst | core_rst_seen_fb;

  lomond_sync u_arm_sync (
    .clk (fb_clk),
    .d   (arm),
    .q   (arm_fb)
  );

  // CLOCK GATE
  writer_state_t state;
  logic          gate_enable;
  logic          gated_clk;

  assign gate_enable = writer_rst | arm_fb | (state != IDLE);

  lomond_clock_gate u_clock_gate (
    .clk         (fb_clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gclk        (gated_clk)
  );

  // PIN REGISTERS
  logic        pin_valid;
  logic [55:0] pin_data;

  always_ff @(posedge gated_clk) begin
    if (writer_rst) begin
      pin_valid <= 1'b0;
    end else begin
      pin_valid <= obs_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    pin_data <= obs_data;
  end

  // WRITER
  // The first cycle with the synchronized arm only samples the tag and obs_valid, so the
  // decision in SAMPLE sees obs_valid from the cycle in which the arm arrived.
  logic       ack_level;
  logic       done_level;
  logic [1:0] tag_level;
  logic [1:0] status_level;
  logic [6:0] write_addr;
  logic       write_now;

  assign write_now = ((state == WAIT) | (state == WRITE)) & pin_valid;

  always_ff @(posedge gated_clk) begin
    if (writer_rst) begin
      state        <= IDLE;
      ack_level    <= 1'b0;
      done_level   <= 1'b0;
      tag_level    <= 2'd0;
      status_level <= FB_OK;
      write_addr   <= '0;
    end else if (!arm_fb) begin
      state      <= IDLE;
      ack_level  <= 1'b0;
      done_level <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          state     <= SAMPLE;
          tag_level <= arm_tag;
        end
        SAMPLE: begin
          ack_level  <= 1'b1;
          write_addr <= '0;
          if (pin_valid) begin
            done_level   <= 1'b1;
            status_level <= FB_EARLY_BURST;
            state        <= HOLD;
          end else begin
            state <= WAIT;
          end
        end
        WAIT: begin
          if (pin_valid) begin
            write_addr <= write_addr + 7'd1;
            state      <= WRITE;
          end
        end
        WRITE: begin
          if (!pin_valid) begin
            done_level   <= 1'b1;
            status_level <= FB_BURST_GAP;
            state        <= HOLD;
          end else begin
            write_addr <= write_addr + 7'd1;
            if (write_addr == 7'd127) begin
              done_level   <= 1'b1;
              status_level <= FB_OK;
              state        <= HOLD;
            end
          end
        end
        default: begin
          state <= HOLD;
        end
      endcase
    end
  end

  // DONE CROSSING
  // Tag and status are held while done is high, so they cross without synchronizers.
  lomond_sync u_ack_sync (
    .clk (core_clk),
    .d   (ack_level),
    .q   (fb_ack)
  );

  lomond_sync u_done_sync (
    .clk (core_clk),
    .d   (done_level),
    .q   (fb_done)
  );

  assign fb_tag    = tag_level;
  assign fb_status = status_level;

  // CAPTURE MACROS
  logic [63:0] phase_rdata [4];

  for (genvar p = 0; p < 4; p++) begin : gen_phase
    lomond_regfile_128x64 u_ram (
      .wclk  (fb_clk),
      .wen   (write_now & (tag_level == 2'(p))),
      .waddr (write_addr),
      .wdata ({8'd0, pin_data}),
      .rclk  (core_clk),
      .ren   (rd_en & (rd_phase == 2'(p))),
      .raddr (rd_addr),
      .rdata (phase_rdata[p])
    );
  end

  // READ PORT
  logic [1:0] read_phase_q;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      read_phase_q <= 2'd0;
    end else if (rd_en) begin
      read_phase_q <= rd_phase;
    end
  end

  assign rd_data = phase_rdata[read_phase_q];

endmodule
