// Three correction lists of the decode engine and its result interface.
module fec_engine_lists (
    input             clk_core,
    input             rst_core_n,

    output            allocate_ready,
    output            allocate_ready_next,
    input             allocate,
    input       [3:0] allocate_tag,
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
    output reg  [3:0] result_tag,
    output reg        result_uncorrectable,
    output reg  [5:0] result_symbols,
    input       [4:0] mask_index,
    output reg [63:0] mask_data,
    input             result_done
);

// Lists are used in turn. The head list is the one the result interface shows
// and the masks are read from, until result_done frees it. The output keeps a
// list until its codeword's last block has left, which can take two solver
// turns when the stream is shared, so a third list keeps the search going.
localparam integer LISTS = 3;

// LIST STATE
reg [LISTS-1:0] allocated;
reg [LISTS-1:0] finished;
reg             taken;
reg       [1:0] write_pointer;
reg       [1:0] read_pointer;

reg [3:0] tag [0:LISTS-1];
reg [5:0] length [0:LISTS-1];
reg       excess [0:LISTS-1];
reg       uncorrectable [0:LISTS-1];
reg [5:0] symbols [0:LISTS-1];

wire [1:0] write_pointer_after = write_pointer == 2'd2 ? 2'd0 : write_pointer + 2'd1;
wire [1:0] read_pointer_after = read_pointer == 2'd2 ? 2'd0 : read_pointer + 2'd1;

assign allocate_ready = !allocated[write_pointer];
assign allocate_list = write_pointer;

// VERDICT
wire verdict_uncorrectable = excess[verdict_list] || (root_total != length[verdict_list]);

// NEXT STATE
wire accept = result_valid && result_ready;
wire release_head = result_done && (taken || accept);

reg [LISTS-1:0] allocated_next;
reg [LISTS-1:0] finished_next;
reg             taken_next;
reg       [1:0] read_pointer_next;

always @* begin
    allocated_next = allocated;
    finished_next = finished;
    taken_next = taken || accept;
    read_pointer_next = read_pointer;
    if (allocate) begin
        allocated_next[write_pointer] = 1'b1;
        finished_next[write_pointer] = 1'b0;
    end
    if (verdict_valid)
        finished_next[verdict_list] = 1'b1;
    if (release_head) begin
        allocated_next[read_pointer] = 1'b0;
        taken_next = 1'b0;
        read_pointer_next = read_pointer_after;
    end
end

assign allocate_ready_next = !allocated_next[allocate ? write_pointer_after : write_pointer];

always @(posedge clk_core) begin
    if (!rst_core_n) begin
        allocated <= {LISTS{1'b0}};
        finished <= {LISTS{1'b0}};
        taken <= 1'b0;
        write_pointer <= 2'd0;
        read_pointer <= 2'd0;
        result_valid <= 1'b0;
    end else begin
        allocated <= allocated_next;
        finished <= finished_next;
        taken <= taken_next;
        if (allocate)
            write_pointer <= write_pointer_after;
        read_pointer <= read_pointer_next;
        result_valid <= allocated_next[read_pointer_next] && finished_next[read_pointer_next] && !taken_next;
    end
end

// LIST INFORMATION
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
end

// RESULT
// The verdict of the head list is taken straight from the search so that
// result_valid and the result rise together.
always @(posedge clk_core) begin
    result_tag <= tag[read_pointer_next];
    if (verdict_valid && verdict_list == read_pointer_next) begin
        result_uncorrectable <= verdict_uncorrectable;
        result_symbols <= verdict_uncorrectable ? 6'd0 : symbol_total;
    end else begin
        result_uncorrectable <= uncorrectable[read_pointer_next];
        result_symbols <= symbols[read_pointer_next];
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
reg [15:0] head_entry;

always @* begin
    mask_next = 64'h0;
    for (slot = 0; slot < ENTRIES; slot = slot + 1) begin
        head_entry = entry[ENTRIES * read_pointer + slot];
        if (slot[5:0] < entry_total[read_pointer] && head_entry[15:11] == mask_index) begin
            for (lane = 0; lane < 8; lane = lane + 1) begin
                if (head_entry[10:8] == lane[2:0])
                    mask_next[8*lane +: 8] = mask_next[8*lane +: 8] | head_entry[7:0];
            end
        end
    end
end

always @(posedge clk_core) begin
    mask_data <= mask_next & {64{!uncorrectable[read_pointer]}};
end

endmodule
