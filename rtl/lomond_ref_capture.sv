// Reference pin registers, alignment, sample re-pairing and the 512-word window.
module lomond_ref_capture
  import lomond_pkg::*;
(
  input  logic                clk,
  input  logic                rst,
  input  logic                scan_en,

  // PORTS
  input  logic                ref_valid,
  input  logic [47:0]         ref_data,
  output logic                cap_trigger,
  output logic [1:0]          cap_phase,

  // SEQUENCER
  input  logic                launch,
  input  logic [1:0]          launch_phase,
  input  logic                capture_abort,
  input  logic signed [10:0]  cfg_align,
  output logic [1:0]          ref_phase,
  output logic [9:0]          ref_words,
  output logic                ref_gap,        // pulse

  // BASIS READ PORT (data the cycle after rd_en)
  input  logic                rd_en,
  input  logic [8:0]          rd_addr,
  output logic [63:0]         rd_data
);

  // CLOCK GATE
  logic gate_enable;
  logic gated_clk;
  logic trigger_pending;
  logic window_pending;
  logic stage_on;

  assign gate_enable = rst | launch | capture_abort | rd_en | trigger_pending | window_pending | stage_on
                     | cap_trigger | ref_gap;

  lomond_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gclk        (gated_clk)
  );

  // PIN REGISTERS
  // These run only while the gate is open. The gate opens with the launch, and the first
  // window word reaches the port a cycle later, so the registers are fresh when it counts.
  logic        pin_valid;
  logic [47:0] pin_data;
  logic [47:0] last_data;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      pin_valid <= 1'b0;
    end else begin
      pin_valid <= ref_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    pin_data  <= ref_data;
    last_data <= pin_data;
  end

  // ALIGNMENT
  // The lead counts |floor(ALIGN/2)| cycles from the launch: to the window for ALIGN >= 0,
  // to the trigger for ALIGN < 0.
  logic [9:0] align_half;
  logic [9:0] lead_load;
  logic [9:0] lead;
  logic       behind;     // ALIGN < 0, trigger after the window opens
  logic       odd;        // ALIGN odd, samples re-paired
  logic       lead_one;
  logic       lead_zero;

  assign align_half = cfg_align[10:1];
  assign lead_load  = cfg_align[10] ? (~align_half + 10'd1) : align_half;
  assign lead_one   = (lead == 10'd1);
  assign lead_zero  = (lead == 10'd0);

  // WINDOW CONTROL
  // Stage step i holds port word i of the window in the pin register and word i-1 behind it.
  // Steps 1..512 write stored words 0..511, and the last step is 512 for either parity.
  logic       stage_first;
  logic [9:0] stage_step;
  logic       check_valid;
  logic       write_now;

  assign check_valid = ~stage_step[9] | odd;
  assign write_now   = stage_on & ~stage_first;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      lead            <= '0;
      behind          <= 1'b0;
      odd             <= 1'b0;
      trigger_pending <= 1'b0;
      window_pending  <= 1'b0;
      stage_on        <= 1'b0;
      stage_first     <= 1'b0;
      stage_step      <= '0;
      cap_trigger     <= 1'b0;
      cap_phase       <= 2'd0;
      ref_gap         <= 1'b0;
    end else if (capture_abort) begin
      trigger_pending <= 1'b0;
      window_pending  <= 1'b0;
      stage_on        <= 1'b0;
      stage_first     <= 1'b0;
      cap_trigger     <= 1'b0;
      ref_gap         <= 1'b0;
    end else if (launch) begin
      lead            <= lead_load;
      behind          <= cfg_align[10];
      odd             <= cfg_align[0];
      trigger_pending <= cfg_align[10];
      window_pending  <= 1'b1;
      stage_on        <= 1'b0;
      stage_first     <= 1'b0;
      cap_trigger     <= ~cfg_align[10];
      ref_gap         <= 1'b0;
      if (!cfg_align[10]) begin
        cap_phase <= launch_phase;
      end
    end else begin
      if (!lead_zero) begin
        lead <= lead - 10'd1;
      end

      // Trigger behind the window
      cap_trigger <= trigger_pending & lead_one;
      if (trigger_pending & lead_one) begin
        trigger_pending <= 1'b0;
        cap_phase       <= ref_phase;
      end

      // Window opening
      if (window_pending & (behind | lead_zero)) begin
        window_pending <= 1'b0;
        stage_on       <= 1'b1;
        stage_first    <= 1'b1;
        stage_step     <= '0;
      end

      // Window steps
      ref_gap <= 1'b0;
      if (stage_on) begin
        stage_first <= 1'b0;
        stage_step  <= stage_step + 10'd1;
        if (stage_step[9]) begin
          stage_on <= 1'b0;
        end
        if (check_valid & ~pin_valid) begin
          stage_on <= 1'b0;
          ref_gap  <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      ref_phase <= 2'd0;
      ref_words <= '0;
    end else if (launch & ~capture_abort) begin
      ref_phase <= launch_phase;
      ref_words <= '0;
    end else if (write_now) begin
      ref_words <= ref_words + 10'd1;
    end
  end

  // MACRO ACCESS
  // For an odd ALIGN, stored word w takes the high sample of port word w and the low sample of
  // port word w+1 of the window.
  logic [63:0] write_data;
  logic        write_lo;
  logic        write_hi;
  logic        read_lo;
  logic        read_hi;
  logic        read_high_q;
  logic [63:0] rdata_lo;
  logic [63:0] rdata_hi;

  assign write_data = odd ? {16'd0, pin_data[23:0], last_data[47:24]} : {16'd0, last_data};
  assign write_lo   = write_now & ~ref_words[8];
  assign write_hi   = write_now & ref_words[8];
  assign read_lo    = rd_en & ~rd_addr[8];
  assign read_hi    = rd_en & rd_addr[8];

  lomond_ram_256x64 u_ram_lo (
    .clk   (clk),
    .ce    (write_lo | read_lo),
    .we    (write_lo),
    .addr  (write_lo ? ref_words[7:0] : rd_addr[7:0]),
    .wdata (write_data),
    .rdata (rdata_lo)
  );

  lomond_ram_256x64 u_ram_hi (
    .clk   (clk),
    .ce    (write_hi | read_hi),
    .we    (write_hi),
    .addr  (write_hi ? ref_words[7:0] : rd_addr[7:0]),
    .wdata (write_data),
    .rdata (rdata_hi)
  );

  // READ PORT
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      read_high_q <= 1'b0;
    end else if (rd_en) begin
      read_high_q <= rd_addr[8];
    end
  end

  assign rd_data = read_high_q ? rdata_hi : rdata_lo;

  // A collision gives the write priority and loses the read.
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!((write_lo & read_lo) | (write_hi & read_hi)))
        else $error("reference macro read and written in one cycle (word %0d, read address %0d)", ref_words, rd_addr);
    end
  end

endmodule
