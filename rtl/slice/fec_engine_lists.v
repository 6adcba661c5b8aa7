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

// Lists are filled and shown in turn. A shown list is taken by the output,
// which reads its masks by list number and frees it with result_release, in
// any order. The output keeps a list until its codeword's last block has
// left, which can take two solver turns when the stream is shared, and may
// keep three, so that the search never waits for a list in steady state.
localparam integer LISTS = 4;

// LIST STATE
reg [LISTS-1:0] allocated;
reg [LISTS-1:0] finished;
reg [LISTS-1:0] taken;
reg       [1:0] write_pointer;
reg       [1:0] show_pointer;

reg [4:0] tag [0:LISTS-1];
reg [5:0] length [0:LISTS-1];
reg       excess [0:LISTS-1];
reg       uncorrectable [0:LISTS-1];
reg [5:0] symbols [0:LISTS-1];

wire [1:0] write_pointer_after = write_pointer + 2'd1;
wire [1:0] show_pointer_after = show_pointer + 2'd1;

assign allocate_ready = !allocated[write_pointer];
assign allocate_list = write_pointer;

// VERDICT
wire verdict_uncorrectable = excess[verdict_list] || (root_total != length[verdict_list]);

// NEXT STATE
wire accept = result_valid && result_ready;

reg [LISTS-1:0] allocated_next;
reg [LISTS-1:0] finished_next;
reg [LISTS-1:0] taken_next;
reg       [1:0] show_pointer_next;

always @* begin
    allocated_next = allocated & ~result_release;
    finished_next = finished;
    taken_next = taken & ~result_release;
    show_pointer_next = show_pointer;
    if (allocate) begin
        allocated_next[write_pointer] = 1'b1;
        finished_next[write_pointer] = 1'b0;
        taken_next[write_pointer] = 1'b0;
    end
    if (verdict_valid)
        finished_next[verdict_list] = 1'b1;
    if (accept) begin
        taken_next[show_pointer] = 1'b1;
        show_pointer_next = show_pointer_after;
    end
end

assign allocate_ready_next = !allocated_next[allocate ? write_pointer_after : write_pointer];

always @(posedge clk_core) begin
    if (!rst_core_n) begin
        allocated <= {LISTS{1'b0}};
        finished <= {LISTS{1'b0}};
        taken <= {LISTS{1'b0}};
        write_pointer <= 2'd0;
        show_pointer <= 2'd0;
        result_valid <= 1'b0;
    end else begin
        allocated <= allocated_next;
        finished <= finished_next;
        taken <= taken_next;
        if (allocate)
            write_pointer <= write_pointer_after;
        show_pointer <= show_pointer_next;
        result_valid <= allocated_next[show_pointer_next] && finished_next[show_pointer_next] && !taken_next[show_pointer_next];
    end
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
        tag[write_pointer] <= allocate_tag;
        length[write_pointer] <= allocate_length;
        excess[write_pointer] <= allocate_excess;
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
    result_tag <= tag[show_pointer_next];
    result_list <= show_pointer_next;
    result_first_mask <= first_mask[show_pointer_next];
    if (verdict_valid && verdict_list == show_pointer_next) begin
        result_uncorrectable <= verdict_uncorrectable;
        result_symbols <= verdict_uncorrectable ? 6'd0 : symbol_total;
    end else begin
        result_uncorrectable <= uncorrectable[show_pointer_next];
        result_symbols <= symbols[show_pointer_next];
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
