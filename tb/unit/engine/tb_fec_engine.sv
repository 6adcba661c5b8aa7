module tb_fec_engine;

localparam integer RECORD_BITS = 2348;
localparam integer MAX_VECTORS = 2048;
localparam integer LATENCY_LIMIT = 67;
localparam integer INTERVAL_LIMIT = 36;
localparam integer RESET_VECTOR = 40;   // ten errors

// RECORD FIELDS (from bit 0)
localparam integer MASKS_AT = 0;
localparam integer SYNDROMES_AT = 1792;
localparam integer ERASURES_AT = 2048;
localparam integer COUNT_AT = 2264;
localparam integer SYMBOLS_AT = 2272;
localparam integer UNCORRECTABLE_AT = 2280;
localparam integer TAG_AT = 2284;
localparam integer DONE_AT = 2288;
localparam integer HOLD_AT = 2304;
localparam integer GAP_AT = 2320;
localparam integer CHECKS_AT = 2336;
localparam integer BLOCKS_AT = 2340;

reg clk_core = 1'b0;
reg rst_core_n = 1'b0;

always #370 clk_core = !clk_core;

// ENGINE
reg          start_valid = 1'b0;
wire         start_ready;
wire         start_ready_next;
reg    [4:0] start_tag = 5'd0;
reg    [4:0] start_blocks = 5'd27;
reg  [255:0] start_syndromes = 256'd0;
reg    [4:0] start_erasure_count = 5'd0;
reg  [215:0] start_erasures = 216'd0;
wire         result_valid;
reg          result_ready = 1'b0;
wire   [4:0] result_tag;
wire         result_uncorrectable;
wire   [5:0] result_symbols;
wire   [1:0] result_list;
wire  [63:0] result_first_mask;
reg    [1:0] mask_list = 2'd0;
reg    [4:0] mask_index = 5'd0;
wire  [63:0] mask_data;
reg    [3:0] result_release = 4'd0;

fec_engine u_engine (
    .clk_core             (clk_core),
    .rst_core_n           (rst_core_n),
    .start_valid          (start_valid),
    .start_ready          (start_ready),
    .start_ready_next     (start_ready_next),
    .start_tag            (start_tag),
    .start_blocks         (start_blocks),
    .start_syndromes      (start_syndromes),
    .start_erasure_count  (start_erasure_count),
    .start_erasures       (start_erasures),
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

// VECTORS
reg [RECORD_BITS-1:0] vectors [0:MAX_VECTORS-1];
integer vector_count;
string vector_file;

integer cycle = 0;
integer failures = 0;
integer failed_vectors = 0;
integer start_cycle [0:MAX_VECTORS-1];
integer latency_min = 1000000;
integer latency_max = 0;
integer shortened_latency_min = 1000000;
integer shortened_latency_max = 0;
integer shortened_count = 0;
integer latency_checked = 0;
integer interval_min = 1000000;
integer interval_max = 0;
integer tests_run = 0;

always @(posedge clk_core) cycle <= cycle + 1;

// COVERAGE
integer solver_waits = 0;
integer results_held = 0;
integer verdicts_at_release = 0;
integer handoffs_past_held = 0;

always @(posedge clk_core) begin
    if (u_engine.u_solver.solution_valid && !u_engine.handoff)
        solver_waits <= solver_waits + 1;
    if (result_valid && !result_ready)
        results_held <= results_held + 1;
    if (u_engine.verdict_valid && result_release != 4'd0)
        verdicts_at_release <= verdicts_at_release + 1;
end

// LIST MODEL
// A list is busy from its hand-off to its release. A solution may wait with
// the search free only when all four are busy.
reg [3:0] list_busy = 4'd0;
reg [1:0] last_list = 2'd3;

always @(posedge clk_core) begin
    if (!rst_core_n) begin
        list_busy <= 4'd0;
        last_list <= 2'd3;
    end else begin
        if (u_engine.handoff) begin
            if (list_busy[u_engine.list])
                fail(-1, $sformatf("hand-off into list %0d, which is held", u_engine.list));
            if (list_busy[last_list + 2'd1])
                handoffs_past_held <= handoffs_past_held + 1;
            last_list <= u_engine.list;
        end
        if (u_engine.u_solver.solution_valid && u_engine.search_free && !u_engine.handoff
                && list_busy != 4'hF)
            fail(-1, $sformatf("a solution waits with lists %b held", list_busy));
        list_busy <= (list_busy & ~result_release)
                     | ({3'd0, u_engine.handoff} << u_engine.list);
    end
end

task automatic fail(input integer vector, input string what);
    failures = failures + 1;
    if (failures <= 20)
        $display("FAIL vector %0d cycle %0d: %s", vector, cycle, what);
endtask

// Reads all 28 masks of the taken list and compares them with the record.
task automatic check_masks(input integer vector);
    reg [RECORD_BITS-1:0] record;
    integer word;
    reg mismatch;
    record = vectors[vector];
    mismatch = 1'b0;
    for (word = 0; word < 28; word = word + 1) begin
        mask_index = word[4:0];
        @(negedge clk_core);
        if (mask_data !== record[MASKS_AT + 64*word +: 64]) begin
            if (!mismatch)
                fail(vector, $sformatf("mask word %0d is %h, expected %h", word, mask_data,
                                       record[MASKS_AT + 64*word +: 64]));
            mismatch = 1'b1;
        end
    end
endtask

// STIMULUS
initial begin : driver
    integer vector;
    integer gap;
    reg [RECORD_BITS-1:0] record;
    if (!$value$plusargs("vectors=%s", vector_file))
        vector_file = "build/unit_engine/vectors.hex";
    if (!$value$plusargs("count=%d", vector_count))
        vector_count = 0;
    $readmemh(vector_file, vectors, 0, vector_count - 1);
    repeat (4) @(negedge clk_core);
    rst_core_n = 1'b1;
    repeat (2) @(negedge clk_core);
    for (vector = 0; vector < vector_count; vector = vector + 1) begin
        record = vectors[vector];
        gap = {16'd0, record[GAP_AT +: 16]};
        repeat (gap) @(negedge clk_core);
        start_valid = 1'b1;
        start_tag = {1'b0, record[TAG_AT +: 4]};
        start_blocks = record[BLOCKS_AT +: 5];
        start_syndromes = record[SYNDROMES_AT +: 256];
        start_erasure_count = record[COUNT_AT +: 5];
        start_erasures = record[ERASURES_AT +: 216];
        while (!start_ready)
            @(negedge clk_core);
        start_cycle[vector] = cycle;
        if (vector > 0 && gap == 0) begin
            if (cycle - start_cycle[vector-1] < interval_min)
                interval_min = cycle - start_cycle[vector-1];
            if (cycle - start_cycle[vector-1] > interval_max)
                interval_max = cycle - start_cycle[vector-1];
            if (record[CHECKS_AT + 1] && cycle - start_cycle[vector-1] > INTERVAL_LIMIT)
                fail(vector, $sformatf("start %0d cycles after the previous one",
                                       cycle - start_cycle[vector-1]));
        end
        @(negedge clk_core);
        start_valid = 1'b0;
        start_blocks = 5'bx;
        start_syndromes = {256{1'bx}};
        start_erasures = {216{1'bx}};
    end
end

// RESULTS
initial begin : receiver
    integer vector;
    integer latency;
    integer hold;
    integer done;
    reg [RECORD_BITS-1:0] record;
    reg expected_uncorrectable;
    reg [5:0] expected_symbols;
    integer failures_before;
    reg [527:0] idle_delta;
    reg [263:0] idle_locator;
    reg [255:0] idle_evaluator;
    integer kept_vector;
    reg [1:0] kept_list;
    kept_vector = -1;
    @(posedge rst_core_n);
    for (vector = 0; vector < vector_count; vector = vector + 1) begin
        record = vectors[vector];
        expected_uncorrectable = record[UNCORRECTABLE_AT];
        expected_symbols = record[SYMBOLS_AT +: 6];
        hold = {16'd0, record[HOLD_AT +: 16]};
        done = {16'd0, record[DONE_AT +: 16]};
        failures_before = failures;
        @(negedge clk_core);
        while (result_valid !== 1'b1)
            @(negedge clk_core);
        latency = cycle - start_cycle[vector];
        if (record[BLOCKS_AT +: 8] == 8'd27) begin
            if (latency < latency_min)
                latency_min = latency;
            if (latency > latency_max)
                latency_max = latency;
        end else begin
            shortened_count = shortened_count + 1;
            if (latency < shortened_latency_min)
                shortened_latency_min = latency;
            if (latency > shortened_latency_max)
                shortened_latency_max = latency;
        end
        if (record[CHECKS_AT]) begin
            latency_checked = latency_checked + 1;
            if (latency > LATENCY_LIMIT)
                fail(vector, $sformatf("latency %0d cycles", latency));
        end

        // held back: the shown list stays readable
        if (hold >= 28) begin
            mask_list = result_list;
            check_masks(vector);
            hold = hold - 28;
        end
        repeat (hold) @(negedge clk_core);
        if (result_valid !== 1'b1)
            fail(vector, "result_valid dropped before result_ready");

        result_ready = 1'b1;
        mask_list = result_list;
        if (!expected_uncorrectable && result_first_mask !== record[MASKS_AT +: 64])
            fail(vector, $sformatf("first mask %h, expected %h", result_first_mask, record[MASKS_AT +: 64]));
        if (result_tag !== {1'b0, record[TAG_AT +: 4]})
            fail(vector, $sformatf("tag %0d, expected %0d", result_tag, record[TAG_AT +: 4]));
        if (result_uncorrectable !== expected_uncorrectable)
            fail(vector, $sformatf("uncorrectable %b, expected %b", result_uncorrectable,
                                   expected_uncorrectable));
        if (result_symbols !== expected_symbols)
            fail(vector, $sformatf("symbols %0d, expected %0d", result_symbols, expected_symbols));
        if (expected_uncorrectable && done == 0)
            result_release[mask_list] = 1'b1;
        @(negedge clk_core);
        result_ready = 1'b0;
        if (result_release != 4'd0) begin
            result_release = 4'd0;
        end else begin
            // The next finished list may be shown at once, never the taken one.
            if (result_valid !== 1'b0 && result_list === mask_list)
                fail(vector, "the taken list is still shown after the handshake");
            check_masks(vector);
            repeat (done) @(negedge clk_core);
            if (record[CHECKS_AT + 2] && kept_vector < 0) begin
                kept_vector = vector;
                kept_list = mask_list;
            end else begin
                result_release[mask_list] = 1'b1;
                @(negedge clk_core);
                result_release = 4'd0;
            end
        end

        // kept list: its masks must be intact when it is freed after the next one
        if (kept_vector >= 0 && kept_vector != vector) begin
            mask_list = kept_list;
            check_masks(kept_vector);
            result_release[kept_list] = 1'b1;
            @(negedge clk_core);
            result_release = 4'd0;
            kept_vector = -1;
        end
        tests_run = tests_run + 1;
        if (failures != failures_before)
            failed_vectors = failed_vectors + 1;
    end
    if (kept_vector >= 0) begin
        result_release[kept_list] = 1'b1;
        @(negedge clk_core);
        result_release = 4'd0;
    end

    // RESET DURING A DECODE
    // The driver has finished, so this block drives start itself.
    failures_before = failures;
    repeat (100) @(negedge clk_core);
    if (result_valid !== 1'b0)
        fail(vector_count, "result_valid set with no codeword left");
    record = vectors[RESET_VECTOR];
    start_tag = {1'b0, record[TAG_AT +: 4]};
    start_blocks = record[BLOCKS_AT +: 5];
    start_syndromes = record[SYNDROMES_AT +: 256];
    start_erasure_count = record[COUNT_AT +: 5];
    start_erasures = record[ERASURES_AT +: 216];
    start_valid = 1'b1;
    while (!start_ready)
        @(negedge clk_core);
    @(negedge clk_core);
    start_valid = 1'b0;
    repeat (50) @(negedge clk_core);
    rst_core_n = 1'b0;
    repeat (2) @(negedge clk_core);
    rst_core_n = 1'b1;
    repeat (80) @(negedge clk_core);
    if (result_valid !== 1'b0)
        fail(vector_count, "result after a reset in the middle of a decode");
    start_valid = 1'b1;
    while (!start_ready)
        @(negedge clk_core);
    start_cycle[RESET_VECTOR] = cycle;
    @(negedge clk_core);
    start_valid = 1'b0;
    while (result_valid !== 1'b1)
        @(negedge clk_core);
    if (cycle - start_cycle[RESET_VECTOR] != LATENCY_LIMIT)
        fail(vector_count, $sformatf("latency %0d cycles after reset", cycle - start_cycle[RESET_VECTOR]));
    result_ready = 1'b1;
    mask_list = result_list;
    if (result_tag !== {1'b0, record[TAG_AT +: 4]} || result_uncorrectable !== record[UNCORRECTABLE_AT]
            || result_symbols !== record[SYMBOLS_AT +: 6])
        fail(vector_count, "wrong result after reset");
    @(negedge clk_core);
    result_ready = 1'b0;
    check_masks(RESET_VECTOR);
    result_release[mask_list] = 1'b1;
    @(negedge clk_core);
    result_release = 4'd0;

    if (failures != failures_before)
        failed_vectors = failed_vectors + 1;
    tests_run = tests_run + 1;

    // IDLE
    // With no codeword, the solver elements and the search registers must hold.
    failures_before = failures;
    repeat (60) @(negedge clk_core);
    idle_delta = u_engine.u_solver.delta;
    idle_locator = u_engine.u_chien.locator;
    idle_evaluator = u_engine.u_chien.evaluator;
    repeat (50) @(negedge clk_core);
    if (u_engine.u_solver.delta !== idle_delta)
        fail(vector_count, "solver elements toggle while idle");
    if (u_engine.u_chien.locator !== idle_locator || u_engine.u_chien.evaluator !== idle_evaluator)
        fail(vector_count, "search registers toggle while idle");
    if (failures != failures_before)
        failed_vectors = failed_vectors + 1;
    tests_run = tests_run + 1;

    // REPORT
    failures_before = failures;
    if (solver_waits == 0)
        fail(vector_count, "no solution ever waited for a free list");
    if (verdicts_at_release == 0)
        fail(vector_count, "no verdict came as a list was freed");
    if (handoffs_past_held == 0)
        fail(vector_count, "no hand-off passed a held list that was next in turn");
    if (failures != failures_before)
        failed_vectors = failed_vectors + 1;
    tests_run = tests_run + 1;
    $display("engine: latency start to result_valid %0d..%0d cycles for full codewords, %0d..%0d for %0d shortened ones (%0d codewords timed, limit %0d)",
             latency_min, latency_max, shortened_latency_min, shortened_latency_max, shortened_count, latency_checked, LATENCY_LIMIT);
    $display("engine: start interval back to back %0d..%0d cycles (limit %0d)",
             interval_min, interval_max, INTERVAL_LIMIT);
    $display("engine: solutions waited for a list %0d cycles, results held back %0d cycles, %0d verdicts as a list was freed",
             solver_waits, results_held, verdicts_at_release);
    $display("engine: %0d hand-offs passed a held list that was next in turn", handoffs_past_held);
    $display("engine: %0d passed, %0d failed", tests_run - failed_vectors, failed_vectors);
    if (failures != 0 || tests_run != vector_count + 3 || vector_count == 0)
        $error("engine unit test failed");
    $finish;
end

// WATCHDOG
initial begin
    #(370 * 2 * 400000);
    $error("engine unit test timed out at cycle %0d", cycle);
    $finish;
end

endmodule
