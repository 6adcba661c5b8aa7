// MPCP time counter on the reference clock and its interpolated copy for the core.
module fec_time_base #(
  parameter LEAD_CYCLES = 4         // core cycles from time_lead to the staging's intake
) (
  input clk_ref,
  input rst_ref_n,
  input clk_core,
  input tref_load,
  input [31:0] tref_time,
  output [31:0] time_core,
  output [31:0] time_lead
);

  // PIN REGISTERS
  reg load_q;
  reg [31:0] load_time_q;

  always @(posedge clk_ref) begin
    if (!rst_ref_n)
      load_q <= 1'b0;
    else
      load_q <= tref_load;
    load_time_q <= tref_time;
  end

  // COUNTER
  // Two quanta of 16 ns every five cycles of 6.4 ns. The phase counts fifths
  // of a quantum. A load is taken one cycle after the pin, so it also takes
  // the step of that cycle (phase 2, no carry).
  reg [31:0] time_count;
  reg [2:0] phase;

  always @(posedge clk_ref) begin
    if (!rst_ref_n) begin
      time_count <= 32'd0;
      phase <= 3'd0;
    end
    else if (load_q) begin
      time_count <= load_time_q;
      phase <= 3'd2;
    end
    else if (phase >= 3'd3) begin
      time_count <= time_count + 32'd1;
      phase <= phase - 3'd3;
    end
    else begin
      phase <= phase + 3'd2;
    end
  end

  // HELD COPY
  // The count and its phase in 256ths of a quantum are held every reference
  // cycle. The core takes the word two to three of its cycles after the
  // toggle, long before the next one, so no acknowledge is needed. The lag of
  // 0.4 quanta and two core cycles is added here.
  localparam [39:0] CAPTURE_OFFSET = 40'd126;

  reg [7:0] phase_fraction;

  always @(*) begin
    case (phase)
      3'd1: phase_fraction = 8'd51;
      3'd2: phase_fraction = 8'd102;
      3'd3: phase_fraction = 8'd154;
      3'd4: phase_fraction = 8'd205;
      default: phase_fraction = 8'd0;
    endcase
  end

  reg [39:0] time_held;
  reg time_toggle;

  always @(posedge clk_ref) begin
    if (!rst_ref_n) begin
      time_held <= 40'd0;
      time_toggle <= 1'b0;
    end
    else begin
      time_held <= {time_count, phase_fraction} + CAPTURE_OFFSET;
      time_toggle <= ~time_toggle;
    end
  end

  // CORE TIME
  // Between captures the time gains 10/256 of a quantum a cycle against 11.85
  // for a 740.7 ps cycle. As it runs slow by more than the capture's one
  // cycle of doubt, a capture never steps it back, which the staging needs
  // because it rebuilds stamps from time differences.
  //
  // The fraction may pass 256 for a cycle, and the count then takes its
  // carry from core_count_next, the count plus one of the cycle before. The
  // count has changed in that cycle only after a capture or a carry, and
  // neither leaves the fraction at 256 or more.
  localparam [8:0] CORE_STEP = 9'd10;

  wire toggle_core;
  reg toggle_seen;
  reg [31:0] core_count;
  reg [31:0] core_count_next;
  reg [8:0] core_fraction;          // 256ths of a quantum

  fec_sync_bit u_toggle_sync (
    .clk(clk_core),
    .data_in(time_toggle),
    .data_out(toggle_core)
  );

  // The core side keeps its time through a core reset, so that the first
  // words after the release are stamped with the present time.
  always @(posedge clk_core) begin
    toggle_seen <= toggle_core;
    core_count_next <= core_count + 32'd1;
    if (toggle_core != toggle_seen) begin
      core_count <= time_held[39:8];
      core_fraction <= {1'b0, time_held[7:0]};
    end
    else begin
      if (core_fraction[8])
        core_count <= core_count_next;
      core_fraction <= {1'b0, core_fraction[7:0]} + CORE_STEP;
    end
  end

  // REGISTER COPY
  reg [31:0] time_present;

  always @(posedge clk_core) begin
    time_present <= core_count + {31'd0, core_fraction[8]};
  end

  assign time_core = time_present;

  // STAGING COPY
  // The staging samples this word with a PHY word LEAD_CYCLES cycles after
  // the top's register that takes time_lead. The copy runs that far ahead and
  // one cycle more for lead_count, plus the mean lag of the core time (0.055
  // quanta) and half a quantum, so that the stamp is rounded to the nearest
  // quantum. The offset is below 246, so that it adds at most one to the
  // count.
  localparam integer LEAD_STEPS = ((LEAD_CYCLES + 1) * 1185 + 50) / 100 + 14 + 128;
  localparam [8:0] LEAD_OFFSET = LEAD_STEPS[8:0];

  wire [9:0] lead_fraction = {1'b0, core_fraction} + {1'b0, LEAD_OFFSET};
  reg [31:0] lead_count;
  reg lead_carry;

  always @(posedge clk_core) begin
    lead_count <= core_count;
    lead_carry <= lead_fraction[8];
  end

  assign time_lead = lead_count + {31'd0, lead_carry};

endmodule
