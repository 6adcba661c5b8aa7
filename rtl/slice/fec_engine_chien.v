// Chien search and Forney evaluator, eight positions a cycle in transmission order.
module fec_engine_chien (
    input              clk_core,
    input              rst_core_n,

    output             free,
    output             free_next,
    input              load,
    input      [263:0] load_locator,
    input      [255:0] load_evaluator,
    input        [1:0] load_list,
    input        [4:0] load_blocks,

    output             write_enable,
    output       [1:0] write_list,
    output       [4:0] write_word,
    output       [7:0] write_lanes,
    output      [47:0] write_slots,
    output       [5:0] write_count,
    output      [63:0] write_values,

    output             verdict_valid,
    output       [1:0] verdict_list,
    output       [5:0] root_total,
    output       [5:0] symbol_total
);

// Group c covers positions k = 8c..8c+7, evaluated at x = alpha^(k+1) = X^-1. The
// registers hold Lambda_j * alpha^(8cj) and Omega_i * alpha^(8c(i+32)), and each
// lane applies its own constant alpha^((m+1)j). The factor X^-32 of the error value
// is folded into the evaluator exponents, so value = Omega~(x) / Lambda_odd(x).

// SEARCH CONTROL
// A shortened codeword of k data blocks holds its data in groups 0 to k and
// zeros from there to its parity, which starts in lane 7 of group 27. The
// search jumps from group k to group 27, from a copy of the polynomials
// stepped to group 27 at the load. Group k counts only its first ceil(k/8)
// lanes and group 27 only lane 7, so a root at a zero position is never
// found and leaves the codeword uncorrectable.
reg       active;
reg [4:0] group;
reg [1:0] list;
reg       shortened;
reg [4:0] last_data_group;
reg [7:0] last_lanes;            // lanes of the last data group that hold data

wire [2:0] data_lanes = {1'b0, load_blocks[4:3]} + {2'b00, load_blocks[2:0] != 3'd0};
wire       jump = active && shortened && group == last_data_group;
wire [7:0] lanes_searched = jump ? last_lanes : (shortened && group == 5'd27) ? 8'h80 : 8'hFF;

assign free = !active || (group == 5'd31);
assign free_next = !load && (!active || group[4:1] == 4'hF);

always @(posedge clk_core) begin
    if (!rst_core_n)
        active <= 1'b0;
    else if (load)
        active <= 1'b1;
    else if (group == 5'd31)
        active <= 1'b0;
end

always @(posedge clk_core) begin
    if (load) begin
        group <= 5'd0;
        list <= load_list;
        shortened <= load_blocks < 5'd27;
        last_data_group <= load_blocks;
        last_lanes <= ~(8'hFF << data_lanes);
    end else if (jump) begin
        group <= 5'd27;
    end else if (active) begin
        group <= group + 5'd1;
    end
end

// POLYNOMIAL REGISTERS
// They are cleared once the search is over, so an idle engine does not toggle.
reg [263:0] locator;
reg [255:0] evaluator;
reg [263:0] parity_locator;
reg [255:0] parity_evaluator;

genvar term;
genvar lane;
genvar bit_index;
generate
    for (term = 0; term < 33; term = term + 1) begin : g_locator_step
        wire [7:0] stepped;

        wire [7:0] parity_start;

        fec_gf_power_multiply #(.EXPONENT(8 * term)) u_step (
            .value   (locator[8*term +: 8]),
            .product (stepped)
        );

        fec_gf_power_multiply #(.EXPONENT(216 * term)) u_parity (
            .value   (load_locator[8*term +: 8]),
            .product (parity_start)
        );

        always @(posedge clk_core) begin
            if (load)
                locator[8*term +: 8] <= load_locator[8*term +: 8];
            else if (jump)
                locator[8*term +: 8] <= parity_locator[8*term +: 8];
            else
                locator[8*term +: 8] <= stepped & {8{active}};
        end

        always @(posedge clk_core) begin
            if (load)
                parity_locator[8*term +: 8] <= parity_start;
        end
    end

    for (term = 0; term < 32; term = term + 1) begin : g_evaluator_step
        wire [7:0] stepped;

        wire [7:0] parity_start;

        fec_gf_power_multiply #(.EXPONENT(8 * (term + 32))) u_step (
            .value   (evaluator[8*term +: 8]),
            .product (stepped)
        );

        fec_gf_power_multiply #(.EXPONENT(216 * (term + 32))) u_parity (
            .value   (load_evaluator[8*term +: 8]),
            .product (parity_start)
        );

        always @(posedge clk_core) begin
            if (load)
                evaluator[8*term +: 8] <= load_evaluator[8*term +: 8];
            else if (jump)
                evaluator[8*term +: 8] <= parity_evaluator[8*term +: 8];
            else
                evaluator[8*term +: 8] <= stepped & {8{active}};
        end

        always @(posedge clk_core) begin
            if (load)
                parity_evaluator[8*term +: 8] <= parity_start;
        end
    end
endgenerate

// LANE EVALUATION
wire [63:0] odd_value;
wire [63:0] evaluator_value;
wire  [7:0] lane_root;

generate
    for (lane = 0; lane < 8; lane = lane + 1) begin : g_lane
        wire [263:0] locator_terms;
        wire [255:0] evaluator_terms;
        wire [135:0] even_columns;    // bit b of term 2n at 17b+n
        wire [127:0] odd_columns;     // bit b of term 2n+1 at 16b+n
        wire [255:0] evaluator_columns;
        wire   [7:0] even_sum;
        wire   [7:0] odd_sum;

        for (term = 0; term < 33; term = term + 1) begin : g_locator_term
            fec_gf_power_multiply #(.EXPONENT(term * (lane + 1))) u_term (
                .value   (locator[8*term +: 8]),
                .product (locator_terms[8*term +: 8])
            );
        end

        for (term = 0; term < 32; term = term + 1) begin : g_evaluator_term
            fec_gf_power_multiply #(.EXPONENT((term + 32) * (lane + 1))) u_term (
                .value   (evaluator[8*term +: 8]),
                .product (evaluator_terms[8*term +: 8])
            );
        end

        for (bit_index = 0; bit_index < 8; bit_index = bit_index + 1) begin : g_bit
            for (term = 0; term < 17; term = term + 1) begin : g_even
                assign even_columns[17*bit_index + term] = locator_terms[16*term + bit_index];
            end
            for (term = 0; term < 16; term = term + 1) begin : g_odd
                assign odd_columns[16*bit_index + term] = locator_terms[16*term + 8 + bit_index];
            end
            for (term = 0; term < 32; term = term + 1) begin : g_evaluator
                assign evaluator_columns[32*bit_index + term] = evaluator_terms[8*term + bit_index];
            end
            assign even_sum[bit_index] = ^even_columns[17*bit_index +: 17];
            assign odd_sum[bit_index] = ^odd_columns[16*bit_index +: 16];
            assign evaluator_value[8*lane + bit_index] = ^evaluator_columns[32*bit_index +: 32];
        end

        assign odd_value[8*lane +: 8] = odd_sum;

        // position 255 does not exist
        if (lane == 7) begin : g_last
            assign lane_root[lane] = (even_sum == odd_sum) && (group != 5'd31) && lanes_searched[lane];
        end else begin : g_other
            assign lane_root[lane] = (even_sum == odd_sum) && lanes_searched[lane];
        end
    end
endgenerate

// STAGE 1: ROOTS AND VALUES
reg        first_valid;
reg  [4:0] first_group;
reg  [1:0] first_list;
reg  [7:0] first_root;
reg [63:0] first_odd;
reg [63:0] first_evaluator;

always @(posedge clk_core) begin
    if (!rst_core_n)
        first_valid <= 1'b0;
    else
        first_valid <= active;
end

always @(posedge clk_core) begin
    first_group <= group;
    first_list <= list;
    first_root <= lane_root;
    first_odd <= odd_value;
    first_evaluator <= evaluator_value;
end

// STAGE 2: INVERSE, COUNTS AND LIST SLOTS
reg        second_valid;
reg  [4:0] second_group;
reg  [1:0] second_list;
reg  [7:0] second_entry;
reg [47:0] second_slot;
reg  [5:0] second_count;
reg [63:0] second_inverse;
reg [63:0] second_evaluator;

wire [63:0] odd_inverse;

generate
    for (lane = 0; lane < 8; lane = lane + 1) begin : g_inverse
        fec_gf_inverse u_inverse (
            .value   (first_odd[8*lane +: 8]),
            .inverse (odd_inverse[8*lane +: 8])
        );
    end
endgenerate

// A root with a zero evaluator is an erased symbol that was right. Data symbols
// with a non-zero value take consecutive list entries.
integer index;
reg [7:0] symbol_flag;
reg [7:0] entry_flag;
reg [3:0] new_roots;
reg [3:0] new_symbols;
reg [3:0] lane_offset [0:7];
reg [3:0] new_entries;

always @* begin
    new_roots = 4'd0;
    new_symbols = 4'd0;
    new_entries = 4'd0;
    for (index = 0; index < 8; index = index + 1) begin
        symbol_flag[index] = first_root[index] && (first_evaluator[8*index +: 8] != 8'h00);
        entry_flag[index] = symbol_flag[index] && ({first_group, index[2:0]} < 8'd223);
        lane_offset[index] = new_entries;
        new_roots = new_roots + {3'd0, first_root[index]};
        new_symbols = new_symbols + {3'd0, symbol_flag[index]};
        new_entries = new_entries + {3'd0, entry_flag[index]};
    end
end

// Counts never pass 32 because Lambda has degree 32 at most and is not zero.
reg  [5:0] root_count;
reg  [5:0] symbol_count;
reg  [5:0] entry_count;
wire [5:0] entry_base = (first_group == 5'd0) ? 6'd0 : entry_count;

always @(posedge clk_core) begin
    if (first_valid && first_group == 5'd0) begin
        root_count <= {2'b00, new_roots};
        symbol_count <= {2'b00, new_symbols};
    end else if (first_valid) begin
        root_count <= root_count + {2'b00, new_roots};
        symbol_count <= symbol_count + {2'b00, new_symbols};
    end
end

always @(posedge clk_core) begin
    if (first_valid)
        entry_count <= entry_base + {2'b00, new_entries};
end

always @(posedge clk_core) begin
    if (!rst_core_n)
        second_valid <= 1'b0;
    else
        second_valid <= first_valid;
end

always @(posedge clk_core) begin
    second_group <= first_group;
    second_list <= first_list;
    second_entry <= entry_flag;
    second_count <= entry_base + {2'b00, new_entries};
    second_inverse <= odd_inverse;
    second_evaluator <= first_evaluator;
    for (index = 0; index < 8; index = index + 1)
        second_slot[6*index +: 6] <= entry_base + {2'b00, lane_offset[index]};
end

// STAGE 3: ERROR VALUES TO THE LIST
generate
    for (lane = 0; lane < 8; lane = lane + 1) begin : g_value
        fec_gf_multiply u_forney (
            .multiplicand (second_evaluator[8*lane +: 8]),
            .multiplier   (second_inverse[8*lane +: 8]),
            .product      (write_values[8*lane +: 8])
        );
    end
endgenerate

assign write_enable = second_valid && (second_group < 5'd28);
assign write_list = second_list;
assign write_word = second_group;
assign write_lanes = second_entry;
assign write_slots = second_slot;
assign write_count = second_count;

// VERDICT
// The last group's roots are added on the way out, so the verdict leaves in the
// cycle after the last evaluation.
assign verdict_valid = first_valid && (first_group == 5'd31);
assign verdict_list = first_list;
assign root_total = root_count + {2'b00, new_roots};
assign symbol_total = symbol_count + {2'b00, new_symbols};

endmodule
