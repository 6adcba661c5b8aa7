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
  localparam [39:0] CORE_STEP = 40'd10;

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
  wire toggle_core;
  reg toggle_seen;
  reg [39:0] time_fine;             // 256ths of a quantum

  fec_sync_bit u_toggle_sync (
    .clk(clk_core),
    .data_in(time_toggle),
    .data_out(toggle_core)
  );

  // The core side keeps its time through a core reset, so that the first
  // words after the release are stamped with the present time.
  always @(posedge clk_core) begin
    toggle_seen <= toggle_core;
    if (toggle_core != toggle_seen)
      time_fine <= time_held;
    else
      time_fine <= time_fine + CORE_STEP;
  end

  assign time_core = time_fine[39:8];

  // STAGING COPY
  // The staging samples this word with a PHY word LEAD_CYCLES cycles later.
  // The copy runs that far ahead, plus the mean lag of time_fine (0.055
  // quanta) and half a quantum, so that the stamp is rounded to the nearest
  // quantum. It follows time_fine one cycle later.
  localparam [39:0] LEAD_OFFSET = ((LEAD_CYCLES + 1) * 1185 + 50) / 100 + 40'd14 + 40'd128;

  reg [39:0] time_ahead;

  always @(posedge clk_core) begin
    time_ahead <= time_fine + LEAD_OFFSET;
  end

  assign time_lead = time_ahead[39:8];

endmodule
