// Key-equation solver, reformulated inversionless Berlekamp-Massey with erasures.
module fec_engine_solver (
    input            clk_core,
    input            rst_core_n,

    input            start_valid,
    output reg       start_ready,
    output           start_ready_next,
    input    [4:0]   start_tag,
    input  [255:0]   start_syndromes,
    input    [4:0]   start_erasure_count,
    input  [215:0]   start_erasures,

    output           solution_valid,
    input            solution_taken,
    input            solution_taken_next,  // search and a list free in the next cycle
    output   [4:0]   solution_tag,
    output [263:0]   solution_locator,    // Lambda_j in bits 8j+7:8j
    output [255:0]   solution_evaluator,  // high half of Lambda*S, coefficient i in bits 8i+7:8i
    output   [5:0]   solution_length,
    output           solution_excess      // 2*errors + erasures > 32
);

localparam integer ELEMENTS = 65;
localparam integer GROUPS = 5;
localparam integer GROUP_SIZE = 13;
localparam [5:0] ITERATIONS = 6'd32;

// CONTROL
// A codeword may load in the cycle its predecessor's solution is handed
// off, because the hand-off takes the solution from the element registers
// at the same edge. start_ready is set for that cycle from the hand-off
// condition of the cycle before, and the dispatch chooses an engine by that
// next value, so a waiting codeword loads in the hand-off cycle and the turn
// is 33 cycles.
reg       busy;
reg [5:0] iteration;
reg [4:0] erasures_left;
reg       erasure_step;
reg [4:0] erasure_count;
reg [4:0] tag;

wire handoff = solution_valid && solution_taken;
wire load = start_valid && start_ready;
wire iterate = busy && (iteration != ITERATIONS);
wire finishing = iterate && (iteration == ITERATIONS - 6'd1);
wire stepping = iterate && !finishing;

assign solution_valid = busy && (iteration == ITERATIONS);

wire busy_next = load || (busy && !handoff);
wire solution_next = !load && (finishing || (solution_valid && !handoff));

assign start_ready_next = !busy_next || (solution_next && solution_taken_next);

always @(posedge clk_core) begin
    if (!rst_core_n) begin
        busy <= 1'b0;
        start_ready <= 1'b0;
    end else begin
        busy <= busy_next;
        start_ready <= start_ready_next;
    end
end

always @(posedge clk_core) begin
    if (load) begin
        iteration <= 6'd0;
        erasures_left <= start_erasure_count;
        erasure_count <= start_erasure_count;
        tag <= start_tag;
    end else if (iterate) begin
        iteration <= iteration + 6'd1;
        erasures_left <= erasure_step ? erasures_left - 5'd1 : erasures_left;
    end
end

always @(posedge clk_core) begin
    if (load)
        erasure_step <= (start_erasure_count != 5'd0);
    else if (stepping)
        erasure_step <= (erasures_left > 5'd1);
    else
        erasure_step <= 1'b1;
end

// ERASURE LOCATORS
// The locator of the next erasure is looked up one cycle ahead of its step.
reg  [207:0] erasure_queue;
wire   [7:0] next_position = load ? start_erasures[7:0] : erasure_queue[7:0];
wire   [7:0] next_locator;

fec_gf_locator u_locator (
    .position (next_position),
    .locator  (next_locator)
);

always @(posedge clk_core) begin
    if (load)
        erasure_queue <= start_erasures[215:8];
    else
        erasure_queue <= {8'h00, erasure_queue[207:8]};
end

// BROADCAST REGISTERS
// Gamma, the broadcast value and theta_is_delta reach all 65 elements. Each has
// one register copy per group of 13 elements to keep its fan-out tree short, so
// the copies must not be merged. The broadcast copies are loaded with the next
// discrepancy (element 0's next value) or the next erasure locator.
wire [8*ELEMENTS+7:0] delta;
wire            [7:0] delta_zero_next;
reg  [8*GROUPS-1:0]   gamma;
reg  [8*GROUPS-1:0]   broadcast;
reg    [GROUPS-1:0]   theta_is_delta;
reg             [6:0] k;

wire       update = !erasure_step && (delta[7:0] != 8'h00) && !k[6];
wire       erasure_step_next = load ? (start_erasure_count != 5'd0) : (erasures_left > 5'd1);
wire [7:0] discrepancy_next = load ? start_syndromes[7:0] : delta_zero_next;

// HOLD
// The elements have no enable. Outside the steps, gamma = 0, broadcast = 1 and
// theta_is_delta make every element keep its delta, which holds the solution
// until the hand-off and keeps an idle solver from toggling.
integer copy;

always @(posedge clk_core) begin
    for (copy = 0; copy < GROUPS; copy = copy + 1) begin
        if (load)
            gamma[8*copy +: 8] <= 8'h01;
        else if (!stepping)
            gamma[8*copy +: 8] <= 8'h00;
        else if (update)
            gamma[8*copy +: 8] <= delta[7:0];

        if ((load || stepping) && erasure_step_next)
            broadcast[8*copy +: 8] <= next_locator;
        else if (load || stepping)
            broadcast[8*copy +: 8] <= discrepancy_next;
        else
            broadcast[8*copy +: 8] <= 8'h01;

        if (stepping)
            theta_is_delta[copy] <= erasure_step;
        else
            theta_is_delta[copy] <= 1'b1;
    end
end

always @(posedge clk_core) begin
    if (load)
        k <= 7'd0;
    else if (iterate && update)
        k <= -k - 7'd1;
    else if (iterate && !erasure_step)
        k <= k + 7'd1;
end

// ELEMENTS
// Element i starts with S_i below 32 and with 1 at the top.
assign delta[8*ELEMENTS +: 8] = 8'h00;

genvar element;
generate
    for (element = 0; element < ELEMENTS; element = element + 1) begin : g_element
        wire [7:0] initial_value;
        if (element < 32) begin : g_syndrome
            assign initial_value = start_syndromes[8*element +: 8];
        end else if (element == ELEMENTS - 1) begin : g_one
            assign initial_value = 8'h01;
        end else begin : g_zero
            assign initial_value = 8'h00;
        end

        wire [7:0] delta_next;

        fec_engine_solver_element u_element (
            .clk_core       (clk_core),
            .load           (load),
            .initial_value  (initial_value),
            .gamma          (gamma[8*(element/GROUP_SIZE) +: 8]),
            .broadcast      (broadcast[8*(element/GROUP_SIZE) +: 8]),
            .theta_is_delta (theta_is_delta[element/GROUP_SIZE]),
            .update         (update),
            .delta_above    (delta[8*(element+1) +: 8]),
            .delta_next     (delta_next),
            .delta          (delta[8*element +: 8])
        );

        if (element == 0) begin : g_discrepancy
            assign delta_zero_next = delta_next;
        end
    end
endgenerate

// SOLUTION
// After 32 steps the locator sits in elements 32 to 64 and the evaluator below.
generate
    for (element = 0; element < 32; element = element + 1) begin : g_evaluator
        assign solution_evaluator[8*element +: 8] = delta[8*element +: 8];
    end
    for (element = 0; element < 33; element = element + 1) begin : g_locator
        assign solution_locator[8*element +: 8] = delta[8*(32+element) +: 8];
    end
endgenerate

// k = 32 + erasures - 2*length at the end
wire [6:0] doubled_length = 7'd32 + {2'b00, erasure_count} - k;

assign solution_length = doubled_length[6:1];
assign solution_excess = k[6];
assign solution_tag = tag;

endmodule
