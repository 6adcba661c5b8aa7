// Decode engine: key-equation solver, Chien search and Forney evaluator, correction lists.
module fec_engine (
    input          clk_core,
    input          rst_core_n,

    input          start_valid,
    output         start_ready,
    output         start_ready_next,
    input    [4:0] start_tag,
    input    [4:0] start_blocks,
    input  [255:0] start_syndromes,
    input    [4:0] start_erasure_count,
    input  [215:0] start_erasures,

    output         result_valid,
    input          result_ready,
    output   [4:0] result_tag,
    output         result_uncorrectable,
    output   [5:0] result_symbols,
    output   [1:0] result_list,
    output  [63:0] result_first_mask,
    input    [1:0] mask_list,
    input    [4:0] mask_index,
    output  [63:0] mask_data,
    input    [3:0] result_release
);

// SOLVER
wire         solution_valid;
wire   [4:0] solution_tag;
wire [263:0] solution_locator;
wire [255:0] solution_evaluator;
wire   [5:0] solution_length;
wire         solution_excess;
wire         handoff;
wire         handoff_next;

fec_engine_solver u_solver (
    .clk_core            (clk_core),
    .rst_core_n          (rst_core_n),
    .start_valid         (start_valid),
    .start_ready         (start_ready),
    .start_ready_next    (start_ready_next),
    .start_tag           (start_tag),
    .start_syndromes     (start_syndromes),
    .start_erasure_count (start_erasure_count),
    .start_erasures      (start_erasures),
    .solution_valid      (solution_valid),
    .solution_taken      (handoff),
    .solution_taken_next (handoff_next),
    .solution_tag        (solution_tag),
    .solution_locator    (solution_locator),
    .solution_evaluator  (solution_evaluator),
    .solution_length     (solution_length),
    .solution_excess     (solution_excess)
);

// The solver takes a new codeword at the hand-off at the earliest, so its
// block count waits here beside it.
reg [4:0] solver_blocks;

always @(posedge clk_core) begin
    if (start_valid && start_ready)
        solver_blocks <= start_blocks;
end

// HAND-OFF
// The solution moves on once the search registers and a list are both free.
// Whether they will be free in the next cycle is known a cycle ahead, which
// lets the solver raise start_ready from a register in the hand-off cycle.
wire search_free;
wire search_free_next;
wire list_free;
wire list_free_next;
assign handoff_next = search_free_next && list_free_next;
wire [1:0] list;

assign handoff = solution_valid && search_free && list_free;

// CHIEN SEARCH AND FORNEY
wire        write_enable;
wire  [1:0] write_list;
wire  [4:0] write_word;
wire  [7:0] write_lanes;
wire [47:0] write_slots;
wire  [5:0] write_count;
wire [63:0] write_values;
wire        verdict_valid;
wire  [1:0] verdict_list;
wire  [5:0] root_total;
wire  [5:0] symbol_total;

fec_engine_chien u_chien (
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_n),
    .free           (search_free),
    .free_next      (search_free_next),
    .load           (handoff),
    .load_locator   (solution_locator),
    .load_evaluator (solution_evaluator),
    .load_list      (list),
    .load_blocks    (solver_blocks),
    .write_enable   (write_enable),
    .write_list     (write_list),
    .write_word     (write_word),
    .write_lanes    (write_lanes),
    .write_slots    (write_slots),
    .write_count    (write_count),
    .write_values   (write_values),
    .verdict_valid  (verdict_valid),
    .verdict_list   (verdict_list),
    .root_total     (root_total),
    .symbol_total   (symbol_total)
);

// CORRECTION LISTS
fec_engine_lists u_lists (
    .clk_core             (clk_core),
    .rst_core_n           (rst_core_n),
    .allocate_ready       (list_free),
    .allocate_ready_next  (list_free_next),
    .allocate             (handoff),
    .allocate_tag         (solution_tag),
    .allocate_length      (solution_length),
    .allocate_excess      (solution_excess),
    .allocate_list        (list),
    .write_enable         (write_enable),
    .write_list           (write_list),
    .write_word           (write_word),
    .write_lanes          (write_lanes),
    .write_slots          (write_slots),
    .write_count          (write_count),
    .write_values         (write_values),
    .verdict_valid        (verdict_valid),
    .verdict_list         (verdict_list),
    .root_total           (root_total),
    .symbol_total         (symbol_total),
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
    .result_release       (result_release)
);

endmodule
