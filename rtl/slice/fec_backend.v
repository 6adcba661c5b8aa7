// Back end of the slice: dispatch, decode engines and output stage.
module fec_backend #(
    parameter DECODE_ENGINES = 2
) (
    input                       clk,
    input  [DECODE_ENGINES-1:0] clk_engine,
    input                       rst_n,
    input                 [1:0] slice_id,

    input                       set_use_hints,
    input                 [3:0] set_backlog_limit,

    output                      free_valid,
    output                [4:0] free_slot,
    input                       alloc,
    input                 [2:0] alloc_port,

    input                       pay_valid,
    input                 [4:0] pay_slot,
    input                 [4:0] pay_index,
    input                [63:0] pay_data,

    input                       era_valid,
    input                 [4:0] era_slot,
    input                 [1:0] era_index,
    input                [63:0] era_data,

    input                       cw_valid,
    input                 [4:0] cw_slot,
    input                 [2:0] cw_port,
    input               [255:0] cw_syndromes,
    input                       cw_zero,
    input                 [4:0] cw_erasures,
    input                 [4:0] cw_blocks,
    input                       cw_sop,
    input                [31:0] cw_time,
    input                       cw_late,
    input                       cw_cut,

    input                       cw_tail_valid,
    input                 [4:0] cw_tail_slot,
    input                       cw_tail_eop,

    output                      mac_valid,
    output                [4:0] mac_port,
    output                      mac_sop,
    output                      mac_eop,
    output                [1:0] mac_header,
    output               [63:0] mac_data,
    output               [31:0] mac_time,

    output                      evt_valid,
    output                [2:0] evt_port,
    output                      evt_corrected,
    output                [5:0] evt_symbols,
    output                      evt_uncorrectable,
    output                      evt_late,

    output                      latency_valid,
    output                [7:0] latency_cycles,

    output [DECODE_ENGINES-1:0] engine_active,
    output                      active
);

// DISPATCH
wire                          record_valid;
wire                    [4:0] record_slot;
wire                    [2:0] record_port;
wire                          record_sop;
wire                   [31:0] record_time;
wire                          record_late;
wire                    [4:0] record_blocks;
wire                          record_known;
wire                          record_uncorrectable;
wire                          record_timed;
wire                          late_start_valid;
wire                          drop_valid;
wire                          free_few;
wire                          shed;
wire                          undecided;
wire                   [23:0] passed;
wire                    [4:0] drop_slot;
wire                    [4:0] late_start_slot;

wire     [DECODE_ENGINES-1:0] start_valid;
wire     [DECODE_ENGINES-1:0] start_ready;
wire     [DECODE_ENGINES-1:0] start_ready_next;
wire                    [4:0] start_tag;
wire                    [4:0] start_blocks;
wire                  [255:0] start_syndromes;
wire                    [4:0] start_erasure_count;
wire                  [215:0] start_erasures;

wire     [DECODE_ENGINES-1:0] result_valid;
wire     [DECODE_ENGINES-1:0] result_ready;
wire   [5*DECODE_ENGINES-1:0] result_tag;
wire     [DECODE_ENGINES-1:0] result_uncorrectable;
wire   [6*DECODE_ENGINES-1:0] result_symbols;
wire   [2*DECODE_ENGINES-1:0] result_list;
wire  [64*DECODE_ENGINES-1:0] result_first_mask;
wire   [2*DECODE_ENGINES-1:0] mask_list;
wire   [5*DECODE_ENGINES-1:0] mask_index;
wire  [64*DECODE_ENGINES-1:0] mask_data;
wire   [4*DECODE_ENGINES-1:0] result_release;

wire                          dispatch_active;
wire                          output_active;

fec_dispatch #(
    .DECODE_ENGINES (DECODE_ENGINES)
) u_dispatch (
    .clk                  (clk),
    .rst_n                (rst_n),
    .set_use_hints        (set_use_hints),
    .set_backlog_limit    (set_backlog_limit),
    .free_few             (free_few),
    .shed                 (shed),
    .undecided            (undecided),
    .passed               (passed),
    .era_valid            (era_valid),
    .era_slot             (era_slot),
    .era_index            (era_index),
    .era_data             (era_data),
    .cw_valid             (cw_valid),
    .cw_slot              (cw_slot),
    .cw_port              (cw_port),
    .cw_syndromes         (cw_syndromes),
    .cw_zero              (cw_zero),
    .cw_erasures          (cw_erasures),
    .cw_blocks            (cw_blocks),
    .cw_sop               (cw_sop),
    .cw_time              (cw_time),
    .cw_late              (cw_late),
    .cw_cut               (cw_cut),
    .record_valid         (record_valid),
    .record_slot          (record_slot),
    .record_port          (record_port),
    .record_sop           (record_sop),
    .record_time          (record_time),
    .record_late          (record_late),
    .record_blocks        (record_blocks),
    .record_known         (record_known),
    .record_uncorrectable (record_uncorrectable),
    .record_timed         (record_timed),
    .late_start_valid     (late_start_valid),
    .late_start_slot      (late_start_slot),
    .drop_valid           (drop_valid),
    .drop_slot            (drop_slot),
    .start_valid          (start_valid),
    .start_ready          (start_ready),
    .start_ready_next     (start_ready_next),
    .start_tag            (start_tag),
    .start_blocks         (start_blocks),
    .start_syndromes      (start_syndromes),
    .start_erasure_count  (start_erasure_count),
    .start_erasures       (start_erasures),
    .result_release       (result_release),
    .engine_active        (engine_active),
    .active               (dispatch_active)
);

// DECODE ENGINES
genvar g;

generate
    for (g = 0; g < DECODE_ENGINES; g = g + 1) begin : gen_engine
        fec_engine u_engine (
            .clk_core             (clk_engine[g]),
            .rst_core_n           (rst_n),
            .start_valid          (start_valid[g]),
            .start_ready          (start_ready[g]),
            .start_ready_next     (start_ready_next[g]),
            .start_tag            (start_tag),
            .start_blocks         (start_blocks),
            .start_syndromes      (start_syndromes),
            .start_erasure_count  (start_erasure_count),
            .start_erasures       (start_erasures),
            .result_valid         (result_valid[g]),
            .result_ready         (result_ready[g]),
            .result_tag           (result_tag[5 * g +: 5]),
            .result_uncorrectable (result_uncorrectable[g]),
            .result_symbols       (result_symbols[6 * g +: 6]),
            .result_list          (result_list[2 * g +: 2]),
            .result_first_mask    (result_first_mask[64 * g +: 64]),
            .mask_list            (mask_list[2 * g +: 2]),
            .mask_index           (mask_index[5 * g +: 5]),
            .mask_data            (mask_data[64 * g +: 64]),
            .result_release       (result_release[4 * g +: 4])
        );
    end
endgenerate

// OUTPUT
fec_output #(
    .DECODE_ENGINES (DECODE_ENGINES)
) u_output (
    .clk                  (clk),
    .rst_n                (rst_n),
    .slice_id             (slice_id),
    .free_valid           (free_valid),
    .free_slot            (free_slot),
    .free_few             (free_few),
    .alloc                (alloc),
    .alloc_port           (alloc_port),
    .pay_valid            (pay_valid),
    .pay_slot             (pay_slot),
    .pay_index            (pay_index),
    .pay_data             (pay_data),
    .cw_tail_valid        (cw_tail_valid),
    .cw_tail_slot         (cw_tail_slot),
    .cw_tail_eop          (cw_tail_eop),
    .record_valid         (record_valid),
    .record_slot          (record_slot),
    .record_port          (record_port),
    .record_sop           (record_sop),
    .record_time          (record_time),
    .record_late          (record_late),
    .record_blocks        (record_blocks),
    .record_known         (record_known),
    .record_uncorrectable (record_uncorrectable),
    .record_timed         (record_timed),
    .late_start_valid     (late_start_valid),
    .late_start_slot      (late_start_slot),
    .drop_valid           (drop_valid),
    .drop_slot            (drop_slot),
    .shed                 (shed),
    .undecided            (undecided),
    .passed               (passed),
    .result_valid         (result_valid),
    .result_ready         (result_ready),
    .result_tag           (result_tag),
    .result_uncorrectable (result_uncorrectable),
    .result_symbols       (result_symbols),
    .result_list          (result_list),
    .result_first_mask    (result_first_mask),
    .mask_list            (mask_list),
    .mask_index           (mask_index),
    .mask_data            (mask_data),
    .result_release       (result_release),
    .mac_valid            (mac_valid),
    .mac_port             (mac_port),
    .mac_sop              (mac_sop),
    .mac_eop              (mac_eop),
    .mac_header           (mac_header),
    .mac_data             (mac_data),
    .mac_time             (mac_time),
    .evt_valid            (evt_valid),
    .evt_port             (evt_port),
    .evt_corrected        (evt_corrected),
    .evt_symbols          (evt_symbols),
    .evt_uncorrectable    (evt_uncorrectable),
    .evt_late             (evt_late),
    .latency_valid        (latency_valid),
    .latency_cycles       (latency_cycles),
    .active               (output_active)
);

assign active = dispatch_active || output_active;

endmodule
