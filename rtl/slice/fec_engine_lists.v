// Four correction lists of the decode engine and its result interface.
module fec_engine_lists (
    input             clk_core,
    input             rst_core_n,

    output            allocate_ready,
    output            allocate_ready_next,
    input             allocate,
    input       [4:0] allocate_tag,
    input       [5:0] allocate_length,
    input             allocate_excess,
    output      [1:0] allocate_list,

    input             write_enable,
    input       [1:0] write_list,
    input       [4:0] write_word,
    input       [7:0] write_lanes,
    input      [47:0] write_slots,
    input       [5:0] write_count,
    input      [63:0] write_values,

    input             verdict_valid,
    input       [1:0] verdict_list,
    input       [5:0] root_total,
    input       [5:0] symbol_total,

    output reg        result_valid,
    input             result_ready,
    output reg  [4:0] result_tag,
    output reg        result_uncorrectable,
    output reg  [5:0] result_symbols,
    output reg  [1:0] result_list,
    output reg [63:0] result_first_mask,
    input       [1:0] mask_list,
    input       [4:0] mask_index,
    output reg [63:0] mask_data,
    input       [3:0] result_release
);

// A hand-off takes the lowest free list. Results are shown from a queue of
// list numbers in hand-off order, which is the search's order, and the output
// reads masks by list number and frees lists in any order. The output keeps a
// list until its codeword's last block has left and may keep three, so the
// search waits for a list only when all four are held.
localparam integer LISTS = 4;

// LIST STATE
reg [LISTS-1:0] allocated;
reg [LISTS-1:0] finished;
reg       [1:0] order [0:LISTS-1];  // untaken lists, oldest first
reg       [2:0] queued;

reg [4:0] tag [0:LISTS-1];
reg [5:0] length [0:LISTS-1];
reg       excess [0:LISTS-1];
reg       uncorrectable [0:LISTS-1];
reg [5:0] symbols [0:LISTS-1];

// FREE LIST PICK
reg [1:0] free_list;

always @* begin
    casez (allocated)
        4'b???0: free_list = 2'd0;
        4'b??01: free_list = 2'd1;
        4'b?011: free_list = 2'd2;
        default: free_list = 2'd3;
    endcase
end

assign allocate_ready = !(&allocated);
assign allocate_list = free_list;

// VERDICT
wire verdict_uncorrectable = excess[verdict_list] || (root_total != length[verdict_list]);

// NEXT STATE
wire accept = result_valid && result_ready;
wire [2:0] queued_left = queued - {2'd0, accept};

reg [LISTS-1:0] allocated_next;
reg [LISTS-1:0] finished_next;
reg       [1:0] order_next [0:LISTS-1];
reg       [1:0] show_next;
integer         position;

always @* begin
    allocated_next = allocated & ~result_release;
    finished_next = finished;
    if (allocate) begin
        allocated_next[free_list] = 1'b1;
        finished_next[free_list] = 1'b0;
    end
    if (verdict_valid)
        finished_next[verdict_list] = 1'b1;

    for (position = 0; position < LISTS; position = position + 1) begin
        if (accept && position < LISTS - 1)
            order_next[position] = order[position + 1];
        else
            order_next[position] = order[position];
        if (allocate && queued_left == position[2:0])
            order_next[position] = free_list;
    end

    // A list handed off into an empty queue is not finished yet, so the head
    // needs no allocate term.
    show_next = accept ? order[1] : order[0];
end

assign allocate_ready_next = !(&allocated_next);

always @(posedge clk_core) begin
    if (!rst_core_n) begin
        allocated <= {LISTS{1'b0}};
        finished <= {LISTS{1'b0}};
        queued <= 3'd0;
        result_valid <= 1'b0;
    end else begin
        allocated <= allocated_next;
        finished <= finished_next;
        queued <= queued_left + {2'd0, allocate};
        result_valid <= (queued_left != 3'd0) && finished_next[show_next];
    end
    for (position = 0; position < LISTS; position = position + 1)
        order[position] <= order_next[position];
end

// LIST INFORMATION
// Word 0's mask is kept whole as group 0 is written, so that the output can
// take it with the result for a codeword's first block.
reg [63:0] first_mask [0:LISTS-1];
reg [63:0] lane_values;
integer    value_lane;

always @* begin
    for (value_lane = 0; value_lane < 8; value_lane = value_lane + 1)
        lane_values[8*value_lane +: 8] = write_lanes[value_lane] ? write_values[8*value_lane +: 8] : 8'h00;
end

always @(posedge clk_core) begin
    if (allocate) begin
        tag[free_list] <= allocate_tag;
        length[free_list] <= allocate_length;
        excess[free_list] <= allocate_excess;
    end
    if (verdict_valid) begin
        uncorrectable[verdict_list] <= verdict_uncorrectable;
        symbols[verdict_list] <= verdict_uncorrectable ? 6'd0 : symbol_total;
    end
    if (write_enable && write_word == 5'd0)
        first_mask[write_list] <= lane_values;
end

// RESULT
// The verdict of the shown list is taken straight from the search so that
// result_valid and the result rise together.
always @(posedge clk_core) begin
    result_tag <= tag[show_next];
    result_list <= show_next;
    result_first_mask <= first_mask[show_next];
    if (verdict_valid && verdict_list == show_next) begin
        result_uncorrectable <= verdict_uncorrectable;
        result_symbols <= verdict_uncorrectable ? 6'd0 : symbol_total;
    end else begin
        result_uncorrectable <= uncorrectable[show_next];
        result_symbols <= symbols[show_next];
    end
end

// ENTRIES
// An entry is {word, lane, value} of one corrected data symbol. Each list holds
// 32 entries, enough for any correctable codeword, and its entry count.
localparam integer ENTRIES = 32;

reg [15:0] entry [0:LISTS*ENTRIES-1];
reg  [5:0] entry_total [0:LISTS-1];

integer slot;
integer lane;
reg [ENTRIES-1:0] entry_hit;
reg        [15:0] entry_data [0:ENTRIES-1];

always @* begin
    for (slot = 0; slot < ENTRIES; slot = slot + 1) begin
        entry_hit[slot] = 1'b0;
        entry_data[slot] = 16'h0000;
        for (lane = 0; lane < 8; lane = lane + 1) begin
            if (write_lanes[lane] && write_slots[6*lane +: 6] == slot[5:0]) begin
                entry_hit[slot] = 1'b1;
                entry_data[slot] = entry_data[slot] | {write_word, lane[2:0], write_values[8*lane +: 8]};
            end
        end
    end
end

always @(posedge clk_core) begin
    for (slot = 0; slot < ENTRIES; slot = slot + 1) begin
        if (write_enable && entry_hit[slot])
            entry[ENTRIES * write_list + slot] <= entry_data[slot];
    end
    if (write_enable)
        entry_total[write_list] <= write_count;
end

// MASK READ
// An uncorrectable codeword reads as all-zero masks, so its data pass unchanged
// even where a mask is applied.
reg [63:0] mask_next;
reg [15:0] list_entry;

always @* begin
    mask_next = 64'h0;
    for (slot = 0; slot < ENTRIES; slot = slot + 1) begin
        list_entry = entry[ENTRIES * mask_list + slot];
        if (slot[5:0] < entry_total[mask_list] && list_entry[15:11] == mask_index) begin
            for (lane = 0; lane < 8; lane = lane + 1) begin
                if (list_entry[10:8] == lane[2:0])
                    mask_next[8*lane +: 8] = mask_next[8*lane +: 8] | list_entry[7:0];
            end
        end
    end
end

always @(posedge clk_core) begin
    mask_data <= mask_next & {64{!uncorrectable[mask_list]}};
end

endmodule
