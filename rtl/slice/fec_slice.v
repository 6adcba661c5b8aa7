// Slice partition: receive side, back end, ring node and root clock gates.
module fec_slice #(
    parameter DECODE_ENGINES = 1
) (
    input          clk_core,
    input          rst_core_n,
    input          clk_ring,
    input          rst_ring_n,
    input    [1:0] slice_id,

    input    [7:0] stg_slot_ready,
    input          stg_next_valid,
    input    [2:0] stg_next_port,
    input          stg_rd_valid,
    input          stg_rd_first,
    input          stg_rd_last,
    input   [63:0] stg_rd_data,
    input    [2:0] stg_rd_port,
    input          stg_rd_tail,
    input   [31:0] stg_rd_time,
    input          stg_rd_tail_end,
    input          stg_rd_rebase,

    output         mac_valid,
    output   [4:0] mac_port,
    output         mac_sop,
    output         mac_eop,
    output   [1:0] mac_header,
    output  [63:0] mac_data,
    output  [31:0] mac_time,

    output         evt_valid,
    output   [2:0] evt_port,
    output         evt_corrected,
    output   [5:0] evt_symbols,
    output         evt_uncorrectable,
    output         evt_late,

    input          ring_in_valid,
    input          ring_in_write,
    input          ring_in_ack,
    input   [15:0] ring_in_addr,
    input   [31:0] ring_in_data,
    output         ring_out_valid,
    output         ring_out_write,
    output         ring_out_ack,
    output  [15:0] ring_out_addr,
    output  [31:0] ring_out_data,

    input          scan_en,
    input   [15:0] scan_in,
    output  [15:0] scan_out
);

integer e;

// The backlog limit's reset value is what the buffer slots hold with these engines.
localparam BACKLOG_RESET = 6 - 2 * DECODE_ENGINES;

assign scan_out = 16'd0;

// RESET AND ID REGISTERS
reg       core_reset_n;
reg       ring_reset_n;
reg [1:0] core_slice_id;

always @(posedge clk_core) begin
    core_reset_n <= rst_core_n;
    core_slice_id <= slice_id;
end

always @(posedge clk_ring) begin
    ring_reset_n <= rst_ring_n;
end

// RING NODE AND SETTINGS
wire [46:0] settings_word;
wire        settings_toggle;
wire [25:0] status_word;
wire        status_toggle;
wire        set_clear_gap;
wire        set_clear_latency;
wire        set_use_hints;
wire  [3:0] set_burst_threshold;
wire  [3:0] set_end_threshold;
wire  [3:0] set_backlog_limit;
wire [31:0] set_spare;

fec_ring_node #(
    .BACKLOG_RESET (BACKLOG_RESET)
) u_ring_node (
    .clk_ring        (clk_ring),
    .rst_ring_n      (ring_reset_n),
    .slice_id        (slice_id),
    .ring_in_valid   (ring_in_valid),
    .ring_in_write   (ring_in_write),
    .ring_in_ack     (ring_in_ack),
    .ring_in_addr    (ring_in_addr),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (ring_out_valid),
    .ring_out_write  (ring_out_write),
    .ring_out_ack    (ring_out_ack),
    .ring_out_addr   (ring_out_addr),
    .ring_out_data   (ring_out_data),
    .settings_word   (settings_word),
    .settings_toggle (settings_toggle),
    .status_word     (status_word),
    .status_toggle   (status_toggle)
);

fec_settings_capture #(
    .BACKLOG_RESET (BACKLOG_RESET)
) u_settings (
    .clk_core            (clk_core),
    .rst_core_n          (core_reset_n),
    .settings_word       (settings_word),
    .settings_toggle     (settings_toggle),
    .set_use_hints       (set_use_hints),
    .set_burst_threshold (set_burst_threshold),
    .set_end_threshold   (set_end_threshold),
    .set_backlog_limit   (set_backlog_limit),
    .set_spare           (set_spare),
    .set_clear_gap       (set_clear_gap),
    .set_clear_latency   (set_clear_latency)
);

// RECEIVE TO BACK END
wire         free_valid;
wire   [4:0] free_slot;
wire         alloc;
wire   [2:0] alloc_port;
wire         pay_valid;
wire   [4:0] pay_slot;
wire   [4:0] pay_index;
wire  [63:0] pay_data;
wire         era_valid;
wire   [4:0] era_slot;
wire   [1:0] era_index;
wire  [63:0] era_data;
wire         cw_valid;
wire   [4:0] cw_slot;
wire   [2:0] cw_port;
wire [255:0] cw_syndromes;
wire         cw_zero;
wire   [4:0] cw_erasures;
wire   [4:0] cw_blocks;
wire         cw_sop;
wire  [31:0] cw_time;
wire         cw_late;
wire         cw_cut;
wire         cw_tail_valid;
wire   [4:0] cw_tail_slot;
wire         cw_tail_eop;

wire                      backend_active;
wire [DECODE_ENGINES-1:0] engine_active;
wire                      latency_valid;
wire                [7:0] latency_cycles;

// RECEIVE ACTIVITY
// An announcement that arrives while the receive clock is stopped is kept in a
// trunk register and handed over again in the next cycle, when the gate has
// opened for it. Its slot's first word follows four cycles after the pins, so
// the late copy still comes in time. While the clock runs, announcements go
// straight to the receive side's own input register.
reg [7:0] slot_ready_hold;
reg       next_hold;
reg [2:0] next_port_hold;
reg       receive_clocked;
reg       read_word_hold;
reg       read_first_hold;
reg       read_last_hold;
reg [5:0] receive_drain;

wire receive_traffic = next_hold || read_word_hold || alloc || pay_valid || era_valid || cw_valid || cw_tail_valid;

always @(posedge clk_core) begin
    if (!core_reset_n) begin
        slot_ready_hold <= 8'd0;
        next_hold <= 1'b0;
        receive_clocked <= 1'b1;
        read_word_hold <= 1'b0;
        read_first_hold <= 1'b0;
        read_last_hold <= 1'b0;
        receive_drain <= 6'd63;
    end else begin
        slot_ready_hold <= stg_slot_ready;
        next_hold <= stg_next_valid;
        receive_clocked <= receive_enable;
        read_word_hold <= stg_rd_valid;
        read_first_hold <= stg_rd_first;
        read_last_hold <= stg_rd_last;
        if (receive_traffic)
            receive_drain <= 6'd63;
        else if (receive_drain != 6'd0)
            receive_drain <= receive_drain - 6'd1;
    end
    next_port_hold <= stg_next_port;
end

// READY SLOTS
// A slot that was ready in its banks when the previous slot's last word was
// read sent its ready pulse at least four cycles before that word reaches the
// input register. The pulses are counted four cycles late, and each slot's
// first word takes its count back.
wire [3:0] ready_pulses = {3'd0, slot_ready_hold[0]} + {3'd0, slot_ready_hold[1]} + {3'd0, slot_ready_hold[2]}
                          + {3'd0, slot_ready_hold[3]} + {3'd0, slot_ready_hold[4]} + {3'd0, slot_ready_hold[5]}
                          + {3'd0, slot_ready_hold[6]} + {3'd0, slot_ready_hold[7]};
wire       slot_begins = read_word_hold && read_first_hold;

reg [3:0] ready_delay [0:2];
reg [4:0] ready_slots;

always @(posedge clk_core) begin
    if (!core_reset_n) begin
        ready_delay[0] <= 4'd0;
        ready_delay[1] <= 4'd0;
        ready_delay[2] <= 4'd0;
        ready_slots <= 5'd0;
    end else begin
        ready_delay[0] <= ready_pulses;
        ready_delay[1] <= ready_delay[0];
        ready_delay[2] <= ready_delay[1];
        if (ready_slots + {1'b0, ready_delay[2]} < {4'd0, slot_begins})
            ready_slots <= 5'd0;
        else
            ready_slots <= ready_slots + {1'b0, ready_delay[2]} - {4'd0, slot_begins};
    end
end

// STATUS FIGURES
fec_status u_status (
    .clk_core       (clk_core),
    .rst_core_n     (core_reset_n),
    .read_word      (read_word_hold),
    .read_first     (read_first_hold),
    .read_last      (read_last_hold),
    .slot_waiting   (ready_slots > {4'd0, slot_begins}),
    .latency_valid  (latency_valid),
    .latency_cycles (latency_cycles),
    .clear_gap      (set_clear_gap),
    .clear_latency  (set_clear_latency),
    .status_word    (status_word),
    .status_toggle  (status_toggle)
);

// BACK END AND ENGINE ACTIVITY
// Each gate stays open for some cycles after its unit goes idle, and after
// reset, so that pulses end and the units settle their ready flags. The back
// end's own activity reaches its gate through the drain register only, since
// every such activity starts with a receive-side pulse that opens the gate.
wire backend_wake = alloc || pay_valid || era_valid || cw_valid || cw_tail_valid;

reg [2:0] backend_drain;
reg [3:0] engine_drain [0:DECODE_ENGINES-1];

always @(posedge clk_core) begin
    if (!core_reset_n || backend_wake || backend_active)
        backend_drain <= 3'd7;
    else if (backend_drain != 3'd0)
        backend_drain <= backend_drain - 3'd1;
    for (e = 0; e < DECODE_ENGINES; e = e + 1) begin
        if (!core_reset_n || engine_active[e])
            engine_drain[e] <= 4'd15;
        else if (engine_drain[e] != 4'd0)
            engine_drain[e] <= engine_drain[e] - 4'd1;
    end
end

// ROOT CLOCK GATES
wire                      receive_enable = !core_reset_n || next_hold || read_word_hold || receive_drain != 6'd0;
wire                      next_missed = !receive_clocked && next_hold;
wire                      receive_next_valid = stg_next_valid || next_missed;
wire                [2:0] receive_next_port = next_missed ? next_port_hold : stg_next_port;
wire                      backend_enable = !core_reset_n || backend_wake || backend_drain != 3'd0;
reg  [DECODE_ENGINES-1:0] engine_enable;
wire                      clk_receive;
wire                      clk_backend;
wire [DECODE_ENGINES-1:0] clk_engine;

always @* begin
    for (e = 0; e < DECODE_ENGINES; e = e + 1)
        engine_enable[e] = !core_reset_n || engine_active[e] || engine_drain[e] != 4'd0;
end

fec_clock_gate u_receive_gate (
    .clk         (clk_core),
    .enable      (receive_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_receive)
);

fec_clock_gate u_backend_gate (
    .clk         (clk_core),
    .enable      (backend_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_backend)
);

genvar g;

generate
    for (g = 0; g < DECODE_ENGINES; g = g + 1) begin : gen_engine_gate
        fec_clock_gate u_engine_gate (
            .clk         (clk_core),
            .enable      (engine_enable[g]),
            .test_enable (scan_en),
            .gated_clk   (clk_engine[g])
        );
    end
endgenerate

// RECEIVE SIDE
fec_receive u_receive (
    .clk_core            (clk_receive),
    .rst_core_n          (core_reset_n),
    .scan_en             (scan_en),
    .stg_next_valid      (receive_next_valid),
    .stg_next_port       (receive_next_port),
    .stg_rd_valid        (stg_rd_valid),
    .stg_rd_first        (stg_rd_first),
    .stg_rd_last         (stg_rd_last),
    .stg_rd_data         (stg_rd_data),
    .stg_rd_port         (stg_rd_port),
    .stg_rd_tail         (stg_rd_tail),
    .stg_rd_time         (stg_rd_time),
    .stg_rd_tail_end     (stg_rd_tail_end),
    .stg_rd_rebase       (stg_rd_rebase),
    .set_burst_threshold (set_burst_threshold),
    .set_end_threshold   (set_end_threshold),
    .set_use_hints       (set_use_hints),
    .free_valid          (free_valid),
    .free_slot           (free_slot),
    .alloc               (alloc),
    .alloc_port          (alloc_port),
    .pay_valid           (pay_valid),
    .pay_slot            (pay_slot),
    .pay_index           (pay_index),
    .pay_data            (pay_data),
    .era_valid           (era_valid),
    .era_slot            (era_slot),
    .era_index           (era_index),
    .era_data            (era_data),
    .cw_valid            (cw_valid),
    .cw_slot             (cw_slot),
    .cw_port             (cw_port),
    .cw_syndromes        (cw_syndromes),
    .cw_zero             (cw_zero),
    .cw_erasures         (cw_erasures),
    .cw_blocks           (cw_blocks),
    .cw_sop              (cw_sop),
    .cw_time             (cw_time),
    .cw_late             (cw_late),
    .cw_cut              (cw_cut),
    .cw_tail_valid       (cw_tail_valid),
    .cw_tail_slot        (cw_tail_slot),
    .cw_tail_eop         (cw_tail_eop)
);

// BACK END
fec_backend #(
    .DECODE_ENGINES (DECODE_ENGINES)
) u_backend (
    .clk               (clk_backend),
    .clk_engine        (clk_engine),
    .rst_n             (core_reset_n),
    .slice_id          (core_slice_id),
    .set_use_hints     (set_use_hints),
    .set_backlog_limit (set_backlog_limit),
    .free_valid        (free_valid),
    .free_slot         (free_slot),
    .alloc             (alloc),
    .alloc_port        (alloc_port),
    .pay_valid         (pay_valid),
    .pay_slot          (pay_slot),
    .pay_index         (pay_index),
    .pay_data          (pay_data),
    .era_valid         (era_valid),
    .era_slot          (era_slot),
    .era_index         (era_index),
    .era_data          (era_data),
    .cw_valid          (cw_valid),
    .cw_slot           (cw_slot),
    .cw_port           (cw_port),
    .cw_syndromes      (cw_syndromes),
    .cw_zero           (cw_zero),
    .cw_erasures       (cw_erasures),
    .cw_blocks         (cw_blocks),
    .cw_sop            (cw_sop),
    .cw_time           (cw_time),
    .cw_late           (cw_late),
    .cw_cut            (cw_cut),
    .cw_tail_valid     (cw_tail_valid),
    .cw_tail_slot      (cw_tail_slot),
    .cw_tail_eop       (cw_tail_eop),
    .mac_valid         (mac_valid),
    .mac_port          (mac_port),
    .mac_sop           (mac_sop),
    .mac_eop           (mac_eop),
    .mac_header        (mac_header),
    .mac_data          (mac_data),
    .mac_time          (mac_time),
    .evt_valid         (evt_valid),
    .evt_port          (evt_port),
    .evt_corrected     (evt_corrected),
    .evt_symbols       (evt_symbols),
    .evt_uncorrectable (evt_uncorrectable),
    .evt_late          (evt_late),
    .latency_valid     (latency_valid),
    .latency_cycles    (latency_cycles),
    .engine_active     (engine_active),
    .active            (backend_active)
);

endmodule
