// Output stage: free list, verdicts, block arbitration, correction, regroup and events.
module fec_output #(
    parameter DECODE_ENGINES = 2
) (
    input                             clk,
    input                             rst_n,
    input                       [1:0] slice_id,

    output reg                        free_valid,
    output reg                  [4:0] free_slot,
    output reg                        free_few,
    input                             alloc,
    input                       [2:0] alloc_port,

    input                             pay_valid,
    input                       [4:0] pay_slot,
    input                       [4:0] pay_index,
    input                      [63:0] pay_data,

    input                             cw_tail_valid,
    input                       [4:0] cw_tail_slot,
    input                             cw_tail_eop,

    input                             record_valid,
    input                       [4:0] record_slot,
    input                       [2:0] record_port,
    input                             record_sop,
    input                      [31:0] record_time,
    input                             record_late,
    input                       [4:0] record_blocks,
    input                             record_known,
    input                             record_uncorrectable,
    input                             record_timed,
    input                             late_start_valid,
    input                       [4:0] late_start_slot,
    input                             drop_valid,
    input                       [4:0] drop_slot,
    input                             shed,
    output reg                        undecided,
    output                     [23:0] passed,

    input        [DECODE_ENGINES-1:0] result_valid,
    output reg   [DECODE_ENGINES-1:0] result_ready,
    input      [5*DECODE_ENGINES-1:0] result_tag,
    input        [DECODE_ENGINES-1:0] result_uncorrectable,
    input      [6*DECODE_ENGINES-1:0] result_symbols,
    input      [2*DECODE_ENGINES-1:0] result_list,
    input     [64*DECODE_ENGINES-1:0] result_first_mask,
    output reg [2*DECODE_ENGINES-1:0] mask_list,
    output reg [5*DECODE_ENGINES-1:0] mask_index,
    input     [64*DECODE_ENGINES-1:0] mask_data,
    output reg [4*DECODE_ENGINES-1:0] result_release,

    output reg                        mac_valid,
    output reg                  [4:0] mac_port,
    output reg                        mac_sop,
    output reg                        mac_eop,
    output reg                  [1:0] mac_header,
    output reg                 [63:0] mac_data,
    output reg                 [31:0] mac_time,

    output reg                        evt_valid,
    output reg                  [2:0] evt_port,
    output reg                        evt_corrected,
    output reg                  [5:0] evt_symbols,
    output reg                        evt_uncorrectable,
    output reg                        evt_late,

    output reg                        latency_valid,
    output reg                  [7:0] latency_cycles,

    output                            active
);

integer s;
integer t;
integer e;

localparam SLOTS = 24;            // records, each a codeword's tag
localparam HALVES = 36;           // half slots of 14 words

// SLOT STATE
reg [SLOTS-1:0] slot_known;       // verdict known, ready for output
reg [SLOTS-1:0] slot_uncorrectable;
reg [SLOTS-1:0] slot_masked;      // corrections come from an engine's list
reg [SLOTS-1:0] slot_engine;
reg [SLOTS-1:0] slot_tail;        // the 66 bits after the codeword were seen
reg [SLOTS-1:0] slot_eop;
reg [SLOTS-1:0] slot_sop;
reg [SLOTS-1:0] slot_late;
reg [SLOTS-1:0] slot_head;        // oldest codeword of its port
reg [SLOTS-1:0] slot_has_next;
reg [SLOTS-1:0] slot_started;     // first block sent
reg [SLOTS-1:0] slot_fetched;     // last block's masks are in the port's held mask
reg [SLOTS-1:0] slot_fetching;    // that copy is on its way
reg [SLOTS-1:0] slot_at_last;     // next block is the last data block
reg [SLOTS-1:0] slot_passed;      // sent ahead undecided, its result or queue drop still to come
reg [SLOTS-1:0] slot_parked;      // finished while passed, freed when that comes
reg  [4:0] slot_next [0:SLOTS-1];
reg  [1:0] slot_list [0:SLOTS-1];     // the engine's list with its masks
reg  [2:0] slot_port [0:SLOTS-1];
reg  [4:0] slot_block [0:SLOTS-1];
reg  [4:0] slot_word [0:SLOTS-1];     // word read by the next block, slot_block + 1
reg  [4:0] slot_last_block [0:SLOTS-1];
reg  [5:0] slot_symbols [0:SLOTS-1];
reg [31:0] slot_time [0:SLOTS-1];
reg [SLOTS-1:0] slot_timed;       // counted in the latency figure
reg  [7:0] slot_stamp [0:SLOTS-1];
reg  [7:0] cycle_count;

// record_older[s][t]: s was recorded before t.
// first_before[s][t]: s's first block goes ahead of t's, because s is within
// its deadline and t is not, or both are in the same group and s is older.
// shorter[s][t]: s had fewer blocks left than t in the cycle before (or as
// many, with s < t).
// Each relation is strict and total over the slots in use, so only the pairs
// with s < t are registered and the rest is their complement. The diagonal
// is 0.
reg [SLOTS-1:0] record_older [0:SLOTS-1];
reg [SLOTS-1:0] first_before [0:SLOTS-1];
reg [SLOTS-1:0] shorter [0:SLOTS-1];
reg [SLOTS-1:0] older_kept [0:SLOTS-1];
reg [SLOTS-1:0] before_kept [0:SLOTS-1];
reg [SLOTS-1:0] shorter_kept [0:SLOTS-1];

always @* begin
    for (s = 0; s < SLOTS; s = s + 1) begin
        for (t = 0; t < SLOTS; t = t + 1) begin
            if (s < t) begin
                record_older[s][t] = older_kept[s][t];
                first_before[s][t] = before_kept[s][t];
                shorter[s][t] = shorter_kept[s][t];
            end else if (s > t) begin
                record_older[s][t] = !older_kept[t][s];
                first_before[s][t] = !before_kept[t][s];
                shorter[s][t] = !shorter_kept[t][s];
            end else begin
                record_older[s][t] = 1'b0;
                first_before[s][t] = 1'b0;
                shorter[s][t] = 1'b0;
            end
        end
    end
end
reg [SLOTS-1:0] slot_overdue;     // first block past its deadline, 72 cycles after the record

reg  [4:0] port_tail_slot [0:7];
reg  [7:0] port_tail_valid;
reg [SLOTS-1:0] slot_port_tail;   // last linked codeword of its port, not finished

// CODEWORD BUFFER
reg         read_even;
reg         read_odd;
reg   [7:0] read_address;
wire [63:0] read_even_data;
wire [63:0] read_odd_data;
wire  [1:0] queue_busy;
wire  [1:0] queue_full;
wire [SLOTS-1:0] write_pending;
wire        buffer_active;
reg   [7:0] pay_base;

fec_codeword_buffer u_buffer (
    .clk            (clk),
    .rst_n          (rst_n),
    .pay_valid      (pay_valid),
    .pay_slot       (pay_slot),
    .pay_index      (pay_index),
    .pay_base       (pay_base),
    .pay_data       (pay_data),
    .read_even      (read_even),
    .read_odd       (read_odd),
    .read_address   (read_address),
    .read_even_data (read_even_data),
    .read_odd_data  (read_odd_data),
    .queue_busy     (queue_busy),
    .queue_full     (queue_full),
    .write_pending  (write_pending),
    .active         (buffer_active)
);

// FREE LIST
// A codeword takes a record and two half slots at its first word, the lower
// half for words 0 to 13 and the upper for words 14 to 27. Its halves go
// back when its last block is read. A codeword whose last word written by
// its record lies in the lower half (a shortened one that rewrote word k
// after its parity words, or a cut one) gives the upper half back a cycle
// after the record, because it reads no word above its block count and
// writes none after its record. Parity words that it left in the upper half
// are never read, and the write queues keep any still on their way ahead of
// the next owner's words. A half that comes back is offered from the cycle
// after, so the choice of the next two and the free counts start from
// registers and the alloc.
reg [SLOTS-1:0] free_mask;
reg [SLOTS-1:0] free_mask_next;
reg [SLOTS-1:0] alloc_onehot;
reg [SLOTS-1:0] finish_onehot_hold;
reg [SLOTS-1:0] finish_onehot;     // set in the arbitration
reg  [4:0] issue_slot;
reg [SLOTS-1:0] pay_onehot;        // set in the start order
reg  [4:0] first_free;
reg [SLOTS-1:0] first_free_onehot;
reg [SLOTS-1:0] record_below;      // a free record lies below
reg [SLOTS-1:0] free_onehot;       // free_slot, decoded
reg  [4:0] owner_slot;             // a copy of free_slot, spares its fan-out
reg [31:0] free_any;        // records padded to 32 for the tree
reg [31:0] free_many;
integer    width;
integer    h;

reg [HALVES-1:0] half_free;
reg [HALVES-1:0] half_free_next;
reg [HALVES-1:0] half_offered;      // free and not taken in this cycle
reg [HALVES-1:0] half_alloc;
reg [HALVES-1:0] half_release;
reg [HALVES-1:0] half_upper;        // the upper half of its record
reg  [4:0] half_owner [0:HALVES-1];
reg [HALVES-1:0] lower_choice;      // lowest offered half, taken at the next alloc
reg [HALVES-1:0] upper_choice;      // highest offered half
reg [HALVES-1:0] lower_next;
reg [HALVES-1:0] upper_next;
reg [HALVES-1:0] free_below;        // an offered half lies below
reg [HALVES-1:0] free_above;
reg  [7:0] lower_base;
reg  [7:0] upper_base;
reg  [7:0] lower_base_next;
reg  [7:0] upper_base_next;
reg  [7:0] slot_lower_base [0:SLOTS-1];
reg  [7:0] slot_upper_base [0:SLOTS-1];  // 7 rows below the upper half, modulo 256
reg [SLOTS-1:0] slot_lower_only;         // last word written lies in the lower half
reg [SLOTS-1:0] lower_only_next;
reg        finish_hold_valid;
reg  [4:0] finish_hold_slot;
reg        upper_return;
reg  [4:0] upper_return_slot;
reg [63:0] half_one;        // thermometer tree over the halves, padded to 64
reg [63:0] half_two;
reg [63:0] half_three;
reg [63:0] half_four;

always @* begin
    alloc_onehot = {SLOTS{alloc && free_valid}} & free_onehot;
    free_mask_next = (free_mask & ~alloc_onehot) | ((finish_onehot_hold | slot_parked) & ~slot_passed);
    first_free = 5'd0;
    for (s = SLOTS - 1; s >= 0; s = s - 1) begin
        if (free_mask_next[s])
            first_free = s[4:0];
    end
    record_below = free_mask_next << 1;
    for (width = 1; width < SLOTS; width = width * 2)
        record_below = record_below | (record_below << width);
    first_free_onehot = free_mask_next & ~record_below;

    // Two or more free records, counted in a tree over 2, 4, 8, 16 and 32
    free_any = {{32 - SLOTS{1'b0}}, free_mask_next};
    free_many = 32'd0;
    for (width = 1; width < 32; width = width * 2) begin
        for (s = 0; s < 32; s = s + 2 * width) begin
            free_many[s] = free_many[s] || free_many[s + width] || (free_any[s] && free_any[s + width]);
            free_any[s] = free_any[s] || free_any[s + width];
        end
    end

    // Halves back from a finished codeword and from a short one's record
    half_alloc = {HALVES{1'b0}};
    if (alloc && free_valid)
        half_alloc = lower_choice | upper_choice;
    for (h = 0; h < HALVES; h = h + 1)
        half_release[h] = (finish_hold_valid && half_owner[h] == finish_hold_slot)
                          || (upper_return && half_upper[h] && half_owner[h] == upper_return_slot);
    // A stale owner can only return a half that is free already.
    half_free_next = (half_free | half_release) & ~half_alloc;
    half_offered = half_free & ~half_alloc;

    // Lowest and highest offered half, distinct while two are offered, from
    // prefix ORs in six steps
    free_below = half_offered << 1;
    free_above = half_offered >> 1;
    for (width = 1; width < HALVES; width = width * 2) begin
        free_below = free_below | (free_below << width);
        free_above = free_above | (free_above >> width);
    end
    lower_next = half_offered & ~free_below;
    upper_next = half_offered & ~free_above;
    lower_base_next = 8'd0;
    upper_base_next = 8'd0;
    for (h = 0; h < HALVES; h = h + 1) begin
        if (lower_next[h])
            lower_base_next = lower_base_next | 8'd7 * h[7:0];
        if (upper_next[h])
            upper_base_next = upper_base_next | (8'd7 * h[7:0] - 8'd7);
    end

    // One to four or more offered halves, counted in a tree like the records
    half_one = {{64 - HALVES{1'b0}}, half_offered};
    half_two = 64'd0;
    half_three = 64'd0;
    half_four = 64'd0;
    for (width = 1; width < 64; width = width * 2) begin
        for (h = 0; h < 64; h = h + 2 * width) begin
            half_four[h] = half_four[h] || half_four[h + width] || (half_three[h] && half_one[h + width])
                           || (half_two[h] && half_two[h + width]) || (half_one[h] && half_three[h + width]);
            half_three[h] = half_three[h] || half_three[h + width] || (half_two[h] && half_one[h + width])
                            || (half_one[h] && half_two[h + width]);
            half_two[h] = half_two[h] || half_two[h + width] || (half_one[h] && half_one[h + width]);
            half_one[h] = half_one[h] || half_one[h + width];
        end
    end
end

// Kept out of the block above, on which the start order's pay_onehot
// depends, so that the two blocks form no loop.
always @* begin
    for (s = 0; s < SLOTS; s = s + 1)
        lower_only_next[s] = pay_onehot[s] ? pay_index <= 5'd13 : slot_lower_only[s] && !alloc_onehot[s];
end

// A start needs a record and two halves, and free_few counts starts.
always @(posedge clk) begin
    if (!rst_n) begin
        free_mask <= {SLOTS{1'b1}};
        half_free <= {HALVES{1'b1}};
        free_valid <= 1'b0;
        free_slot <= 5'd0;
        free_onehot <= {SLOTS{1'b0}};
        free_few <= 1'b0;
        finish_hold_valid <= 1'b0;
        upper_return <= 1'b0;
    end else begin
        free_mask <= free_mask_next;
        half_free <= half_free_next;
        free_valid <= |free_mask_next && half_two[0];
        free_slot <= first_free;
        free_onehot <= first_free_onehot;
        free_few <= !(free_many[0] && half_four[0]);
        finish_hold_valid <= finish_onehot != {SLOTS{1'b0}};
        upper_return <= record_valid && lower_only_next[record_slot];
    end
    owner_slot <= first_free;
    finish_hold_slot <= issue_slot;
    upper_return_slot <= record_slot;
    lower_choice <= lower_next;
    upper_choice <= upper_next;
    lower_base <= lower_base_next;
    upper_base <= upper_base_next;
    for (s = 0; s < SLOTS; s = s + 1) begin
        if (alloc_onehot[s]) begin
            slot_lower_base[s] <= lower_base;
            slot_upper_base[s] <= upper_base;
        end
    end
    slot_lower_only <= lower_only_next;
    for (h = 0; h < HALVES; h = h + 1) begin
        if (half_alloc[h]) begin
            half_owner[h] <= owner_slot;
            half_upper[h] <= upper_choice[h];
        end
    end
end

// Buffer row of a payload word, from its record's half. A word may come in
// its record's alloc cycle, before the record holds its bases. The record
// is taken from the start order's decode, to spare pay_slot's fan-out.
reg       pay_fresh;
reg [7:0] pay_lower_base;
reg [7:0] pay_upper_base;

always @* begin
    pay_fresh = (pay_onehot & alloc_onehot) != {SLOTS{1'b0}};
    pay_lower_base = 8'd0;
    pay_upper_base = 8'd0;
    for (s = 0; s < SLOTS; s = s + 1) begin
        if (pay_onehot[s]) begin
            pay_lower_base = pay_lower_base | slot_lower_base[s];
            pay_upper_base = pay_upper_base | slot_upper_base[s];
        end
    end
    if (pay_index >= 5'd14)
        pay_base = pay_fresh ? upper_base : pay_upper_base;
    else
        pay_base = pay_fresh ? lower_base : pay_lower_base;
end

// RESULT TAKE
// Up to three lists per engine are held, for codewords that are still
// leaving and for the next, so a result is taken as soon as it is known.
// Word 0's mask comes with the result and is kept for the first block, which
// needs masks of words 0 and 1. A list is freed when its last block has been
// read, or at once when the codeword is uncorrectable. A list whose last
// block is held back for its tail is copied out and freed, see MASK FETCH.
reg [4*DECODE_ENGINES-1:0] held;
reg   [DECODE_ENGINES-1:0] take;
reg   [DECODE_ENGINES-1:0] done_unused;
reg [2*DECODE_ENGINES-1:0] unused_list;
reg   [DECODE_ENGINES-1:0] done_streamed;
reg   [DECODE_ENGINES-1:0] fetch_read;
reg [2*DECODE_ENGINES-1:0] fetch_read_list;
reg                 [63:0] mask_first [0:4*DECODE_ENGINES-1];
reg                 [SLOTS-1:0] take_hit;
reg                 [SLOTS-1:0] take_onehot;
reg                 [SLOTS-1:0] take_correctable;
reg                 [SLOTS-1:0] take_engine;
reg                  [5:0] take_symbols [0:SLOTS-1];
reg                  [1:0] take_list [0:SLOTS-1];
reg                  [3:0] held_lists;
reg [4*DECODE_ENGINES-1:0] held_next;
reg [4*DECODE_ENGINES-1:0] release_next;
reg                  [1:0] read_list;

always @* begin
    take_hit = {SLOTS{1'b0}};
    take_correctable = {SLOTS{1'b0}};
    take_engine = {SLOTS{1'b0}};
    for (s = 0; s < SLOTS; s = s + 1) begin
        take_symbols[s] = 6'd0;
        take_list[s] = 2'd0;
    end
    if (drop_valid)
        take_hit[drop_slot] = 1'b1;
    for (e = 0; e < DECODE_ENGINES; e = e + 1) begin
        held_lists = held[4 * e +: 4];
        take[e] = result_valid[e] && held_lists != 4'b0111 && held_lists != 4'b1011 && held_lists != 4'b1101
                  && held_lists != 4'b1110 && held_lists != 4'b1111;
        result_ready[e] = take[e];
        if (take[e]) begin
            take_hit[result_tag[5 * e +: 5]] = 1'b1;
            take_correctable[result_tag[5 * e +: 5]] = !result_uncorrectable[e];
            take_engine[result_tag[5 * e +: 5]] = e != 0;
            take_symbols[result_tag[5 * e +: 5]] = result_symbols[6 * e +: 6];
            take_list[result_tag[5 * e +: 5]] = result_list[2 * e +: 2];
        end

        held_next[4 * e +: 4] = held[4 * e +: 4] & ~result_release[4 * e +: 4];
        if (take[e])
            held_next[4 * e + result_list[2 * e +: 2]] = 1'b1;
        release_next[4 * e +: 4] = 4'd0;
        if (done_unused[e])
            release_next[4 * e + unused_list[2 * e +: 2]] = 1'b1;
        if (done_streamed[e])
            release_next[4 * e + read_list] = 1'b1;
        if (fetch_read[e])
            release_next[4 * e + fetch_read_list[2 * e +: 2]] = 1'b1;
    end
end

always @(posedge clk) begin
    if (!rst_n) begin
        held <= {4*DECODE_ENGINES{1'b0}};
        result_release <= {4*DECODE_ENGINES{1'b0}};
    end else begin
        held <= held_next;
        result_release <= release_next;
    end
    for (e = 0; e < DECODE_ENGINES; e = e + 1) begin
        if (!rst_n)
            done_unused[e] <= 1'b0;
        else
            done_unused[e] <= take[e] && (result_uncorrectable[e] || slot_passed[result_tag[5 * e +: 5]]);
        unused_list[2 * e +: 2] <= result_list[2 * e +: 2];
        if (take[e] && !result_uncorrectable[e])
            mask_first[4 * e + result_list[2 * e +: 2]] <= result_first_mask[64 * e +: 64];
    end
end

// ARBITRATION
// A ready head's first block goes first: those that can still meet their
// deadline before those that cannot, each group in record order. It needs
// both macros, so the stream pauses while a first block waits for them.
// Otherwise the started codeword with the fewest blocks left sends, which
// frees its buffer slot soonest. It keeps the cycle while it waits for a
// free macro or its word.
// The hold-back mask and the first-block order over pairs of slots are
// registered from the next state, and the queue test gates only the winner,
// so the search starts from registers.
reg  [1:0] event_gap;
reg        gap_clear;       // no last block in the three cycles before
reg [SLOTS-1:0] tail_held;       // next block is the last one and its tail is not known
reg [SLOTS-1:0] held_back;       // next block is the last one and may not leave yet
reg [SLOTS-1:0] held_back_next;
reg [SLOTS-1:0] first_ready;     // head of its port, verdict known, not started, tail known if needed
reg [SLOTS-1:0] first_waiting;
reg [SLOTS-1:0] first_pick;
reg        first_any;
reg        queue_room;
reg [SLOTS-1:0] stream_candidate;
reg [SLOTS-1:0] stream_choice;
reg [SLOTS-1:0] stream_pick;
reg [SLOTS-1:0] issue_onehot;
reg        issue_valid;
reg        issue_first;
reg  [4:0] issue_block;
reg  [4:0] issue_word;
reg  [7:0] issue_address;
reg  [7:0] slot_address [0:SLOTS-1];
reg        issue_last;
reg        issue_masked;
reg        issue_engine;
reg  [1:0] issue_list;
reg        issue_stored;

always @* begin
    first_waiting = first_ready & ~held_back & ~write_pending;
    first_any = first_waiting != {SLOTS{1'b0}};
    queue_room = queue_full == 2'b00;
    stream_candidate = slot_started & ~held_back;
    for (s = 0; s < SLOTS; s = s + 1) begin
        first_pick[s] = first_waiting[s] && queue_room;
        stream_choice[s] = stream_candidate[s];
        for (t = 0; t < SLOTS; t = t + 1) begin
            if (first_waiting[t] && first_before[t][s])
                first_pick[s] = 1'b0;
            if (stream_candidate[t] && shorter[t][s])
                stream_choice[s] = 1'b0;
        end
        stream_pick[s] = stream_choice[s] && !write_pending[s] && !queue_busy[slot_word[s][0]];
    end
    issue_first = first_any && queue_room;
    issue_onehot = first_any ? first_pick : stream_pick;
    finish_onehot = issue_onehot & slot_at_last;
    issue_valid = first_any ? queue_room : stream_pick != {SLOTS{1'b0}};

    issue_slot = 5'd0;
    issue_block = 5'd0;
    issue_word = 5'd0;
    issue_address = 8'd0;
    issue_last = 1'b0;
    issue_masked = 1'b0;
    issue_engine = 1'b0;
    issue_list = 2'd0;
    issue_stored = 1'b0;
    // Each record's buffer address is summed from its registers, ahead of the choice.
    for (s = 0; s < SLOTS; s = s + 1) begin
        slot_address[s] = (slot_word[s] >= 5'd14 ? slot_upper_base[s] : slot_lower_base[s]) + {4'd0, slot_word[s][4:1]};
        if (issue_onehot[s]) begin
            issue_slot = issue_slot | s[4:0];
            issue_address = issue_address | slot_address[s];
            issue_block = issue_block | slot_block[s];
            issue_word = issue_word | slot_word[s];
            issue_last = issue_last | slot_at_last[s];
            issue_masked = issue_masked | (slot_masked[s] && !slot_fetched[s]);
            issue_engine = issue_engine | slot_engine[s];
            issue_list = issue_list | slot_list[s];
            issue_stored = issue_stored | slot_fetched[s];
        end
    end

    // The first block reads words 0 and 1, one from each macro.
    read_even = issue_valid && (issue_first || !issue_word[0]);
    read_odd = issue_valid && (issue_first || issue_word[0]);
    read_address = issue_address;

end

// MASK FETCH
// A last block held back for its tail may wait a whole rotation. Its masks
// are copied into the port's held mask and the engine's list is freed at
// once, so the engine never waits on the eop decision. The block takes bits
// 0 to b of word b + 1 (at most 27 bits), and a one-block codeword takes its
// word 0 mask as well plus bit 0 of word 1. Only the head of a port copies,
// so the port's held mask is free by then. Each engine copies one list at a
// time, the lowest slot first, and a block that reads the same engine's
// masks in that cycle goes first.
reg                [SLOTS-1:0] fetch_pick;
reg                [SLOTS-1:0] fetch_taken;
reg  [DECODE_ENGINES-1:0] fetch_valid;
reg  [5*DECODE_ENGINES-1:0] fetch_word;
reg  [5*DECODE_ENGINES-1:0] fetch_slot;
reg  [3*DECODE_ENGINES-1:0] fetch_port;
reg  [2*DECODE_ENGINES-1:0] fetch_list;
reg  [DECODE_ENGINES-1:0] fetch_single;
reg  [DECODE_ENGINES-1:0] fetch_blocked;
reg                [SLOTS-1:0] fetch_first;     // lowest slot that copies on this engine
reg                       fetch_lower;

always @* begin
    fetch_pick = tail_held & slot_head & slot_masked & ~slot_fetched;
    fetch_taken = {SLOTS{1'b0}};
    fetch_valid = {DECODE_ENGINES{1'b0}};
    fetch_word = {5*DECODE_ENGINES{1'b0}};
    fetch_slot = {5*DECODE_ENGINES{1'b0}};
    fetch_port = {3*DECODE_ENGINES{1'b0}};
    fetch_list = {2*DECODE_ENGINES{1'b0}};
    fetch_single = {DECODE_ENGINES{1'b0}};
    for (e = 0; e < DECODE_ENGINES; e = e + 1) begin
        fetch_blocked[e] = 1'b0;
        for (s = 0; s < SLOTS; s = s + 1) begin
            if (issue_onehot[s] && slot_masked[s] && !slot_fetched[s] && slot_engine[s] == (e != 0))
                fetch_blocked[e] = 1'b1;
        end
        fetch_lower = 1'b0;
        for (s = 0; s < SLOTS; s = s + 1) begin
            fetch_first[s] = fetch_pick[s] && slot_engine[s] == (e != 0) && !fetch_lower;
            fetch_lower = fetch_lower || fetch_first[s];
        end
        for (s = SLOTS - 1; s >= 0; s = s - 1) begin
            if (fetch_pick[s] && slot_engine[s] == (e != 0)) begin
                fetch_word[5 * e +: 5] = slot_word[s];
                fetch_slot[5 * e +: 5] = s[4:0];
                fetch_port[3 * e +: 3] = slot_port[s];
                fetch_list[2 * e +: 2] = slot_list[s];
                fetch_single[e] = slot_last_block[s] == 5'd0;
            end
        end
        fetch_valid[e] = fetch_lower && !fetch_blocked[e];
        if (!fetch_blocked[e])
            fetch_taken = fetch_taken | fetch_first;
    end
end

// The copy follows the mask read timing of a block, so its mask word lands
// in the third cycle after the fetch.
reg  [DECODE_ENGINES-1:0] fetch_request;
reg  [DECODE_ENGINES-1:0] fetch_land;
reg  [5*DECODE_ENGINES-1:0] fetch_request_slot;
reg  [5*DECODE_ENGINES-1:0] fetch_read_slot;
reg  [5*DECODE_ENGINES-1:0] fetch_land_slot;
reg  [3*DECODE_ENGINES-1:0] fetch_request_port;
reg  [3*DECODE_ENGINES-1:0] fetch_read_port;
reg  [3*DECODE_ENGINES-1:0] fetch_land_port;
reg  [2*DECODE_ENGINES-1:0] fetch_request_list;
reg  [2*DECODE_ENGINES-1:0] fetch_land_list;
reg  [DECODE_ENGINES-1:0] fetch_request_single;
reg  [DECODE_ENGINES-1:0] fetch_read_single;
reg  [DECODE_ENGINES-1:0] fetch_land_single;
reg                [64:0] held_mask [0:7];

always @(posedge clk) begin
    if (!rst_n) begin
        fetch_request <= {DECODE_ENGINES{1'b0}};
        fetch_read <= {DECODE_ENGINES{1'b0}};
        fetch_land <= {DECODE_ENGINES{1'b0}};
    end else begin
        fetch_request <= fetch_valid;
        fetch_read <= fetch_request;
        fetch_land <= fetch_read;
    end
    fetch_request_slot <= fetch_slot;
    fetch_read_slot <= fetch_request_slot;
    fetch_land_slot <= fetch_read_slot;
    fetch_request_port <= fetch_port;
    fetch_read_port <= fetch_request_port;
    fetch_land_port <= fetch_read_port;
    fetch_request_list <= fetch_list;
    fetch_read_list <= fetch_request_list;
    fetch_land_list <= fetch_read_list;
    fetch_request_single <= fetch_single;
    fetch_read_single <= fetch_request_single;
    fetch_land_single <= fetch_read_single;
    for (e = 0; e < DECODE_ENGINES; e = e + 1) begin
        if (fetch_land[e]) begin
            if (fetch_land_single[e])
                held_mask[fetch_land_port[3 * e +: 3]] <= {mask_data[64 * e], mask_first[4 * e + fetch_land_list[2 * e +: 2]]};
            else
                held_mask[fetch_land_port[3 * e +: 3]] <= {38'd0, mask_data[64 * e +: 27]};
        end
    end
end

// MASK READ
// mask_index passes two registers, so a mask word arrives in the regroup
// stage together with its buffer word.
reg [5*DECODE_ENGINES-1:0] mask_request;
reg [2*DECODE_ENGINES-1:0] mask_request_list;

always @(posedge clk) begin
    for (e = 0; e < DECODE_ENGINES; e = e + 1) begin
        if (!rst_n)
            mask_request[5 * e +: 5] <= 5'd0;
        else if (fetch_valid[e])
            mask_request[5 * e +: 5] <= fetch_word[5 * e +: 5];
        else if (fetch_blocked[e])
            mask_request[5 * e +: 5] <= issue_word;
        else
            mask_request[5 * e +: 5] <= 5'd0;
        mask_request_list[2 * e +: 2] <= fetch_valid[e] ? fetch_list[2 * e +: 2] : issue_list;
    end
    if (!rst_n) begin
        mask_index <= {5*DECODE_ENGINES{1'b0}};
        mask_list <= {2*DECODE_ENGINES{1'b0}};
    end else begin
        mask_index <= mask_request;
        mask_list <= mask_request_list;
    end
end

// Last blocks, and so events, are at least four cycles apart.
wire gap_clear_next = finish_onehot == {SLOTS{1'b0}} && event_gap <= 2'd1;

always @(posedge clk) begin
    if (!rst_n) begin
        event_gap <= 2'd0;
        gap_clear <= 1'b1;
        finish_onehot_hold <= {SLOTS{1'b0}};
    end else begin
        if (finish_onehot != {SLOTS{1'b0}})
            event_gap <= 2'd3;
        else if (event_gap != 2'd0)
            event_gap <= event_gap - 2'd1;
        gap_clear <= gap_clear_next;
        finish_onehot_hold <= finish_onehot;
    end
end

// START ORDER
// A shortened codeword is recorded only after its rebuild, so a later
// codeword of its port (a cut one) can be recorded first. A port's codewords
// are therefore linked in the order their slots were taken. A codeword is
// blocked while one of its port taken before it has ended and is not
// recorded, or is recorded and not linked, and its record then stays
// unlinked. That end shows when the receive side writes word k (k >= 1) of
// the shortened codeword again, after its parity blocks went in as words k
// to k + 3. The port comes with the alloc, since the record is too late.
reg [SLOTS-1:0] record_onehot;
reg [SLOTS-1:0] pay_rewrite;
reg  [4:0] slot_last_word [0:SLOTS-1];
reg  [2:0] slot_start_port [0:SLOTS-1];
reg [SLOTS-1:0] slot_unrecorded;  // taken by the receive side, not yet recorded
reg [SLOTS-1:0] slot_ended;       // unrecorded, its end seen
reg [SLOTS-1:0] ended_next;
reg [SLOTS-1:0] slot_blocked;     // a codeword of its port that started before it is ended or unlinked
reg [SLOTS-1:0] blocked_next;
reg [SLOTS-1:0] slot_unlinked;    // recorded, not yet linked to its port
reg [SLOTS-1:0] unlinked_early;   // unlinked in the next cycle if the relink links
reg [SLOTS-1:0] relink_candidate;
reg [SLOTS-1:0] relink_choice;
reg        relink_valid;
reg        relink_deferred;       // a record takes the link instead
reg  [4:0] relink_slot;
reg  [2:0] relink_port;
reg [SLOTS-1:0] relink_onehot;

// start_older[s][t]: s was taken before t. same_port[s][t]: s and t were
// taken for the same port. Both are kept above the diagonal only.
reg [SLOTS-1:0] start_older [0:SLOTS-1];
reg [SLOTS-1:0] start_kept [0:SLOTS-1];
reg [SLOTS-1:0] same_port [0:SLOTS-1];
reg [SLOTS-1:0] same_kept [0:SLOTS-1];

always @* begin
    for (s = 0; s < SLOTS; s = s + 1) begin
        pay_onehot[s] = pay_valid && pay_slot == s[4:0];
        pay_rewrite[s] = pay_onehot[s] && pay_index != 5'd0 && pay_index < slot_last_word[s];
        for (t = 0; t < SLOTS; t = t + 1) begin
            if (s < t) begin
                start_older[s][t] = start_kept[s][t];
                same_port[s][t] = same_kept[s][t];
            end else if (s > t) begin
                start_older[s][t] = !start_kept[t][s];
                same_port[s][t] = same_kept[t][s];
            end else begin
                start_older[s][t] = 1'b0;
                same_port[s][t] = 1'b1;
            end
        end
    end
    ended_next = (slot_ended | (pay_rewrite & slot_unrecorded)) & ~record_onehot & ~alloc_onehot;

    // Taken from the next state, so that a block follows the marks and links
    // without a lag. The relink is taken as done to keep the record's link
    // off the matrix. When a record defers it, the blocks of this cycle are
    // kept, so others may be released a cycle late.
    unlinked_early = (slot_unlinked & ~relink_onehot) | (record_onehot & slot_blocked);
    for (t = 0; t < SLOTS; t = t + 1) begin
        blocked_next[t] = relink_deferred && slot_blocked[t];
        for (s = 0; s < SLOTS; s = s + 1) begin
            if ((ended_next[s] || unlinked_early[s]) && start_older[s][t] && same_port[s][t])
                blocked_next[t] = 1'b1;
        end
    end
end

always @(posedge clk) begin
    if (!rst_n) begin
        slot_unrecorded <= {SLOTS{1'b0}};
        slot_ended <= {SLOTS{1'b0}};
        slot_blocked <= {SLOTS{1'b0}};
    end else begin
        slot_unrecorded <= (slot_unrecorded | alloc_onehot) & ~record_onehot;
        slot_ended <= ended_next;
        slot_blocked <= blocked_next;
    end
    for (s = 0; s < SLOTS; s = s + 1) begin
        if (pay_onehot[s])
            slot_last_word[s] <= pay_index;
        if (alloc_onehot[s])
            slot_start_port[s] <= alloc_port;
        for (t = s + 1; t < SLOTS; t = t + 1) begin
            if (alloc_onehot[t]) begin
                start_kept[s][t] <= 1'b1;
                same_kept[s][t] <= slot_start_port[s] == alloc_port;
            end else if (alloc_onehot[s]) begin
                start_kept[s][t] <= 1'b0;
                same_kept[s][t] <= slot_start_port[t] == alloc_port;
            end
        end
    end
end

// Unlinked codewords are linked one a cycle, in the order their slots were
// taken, and only the oldest unlinked one of a port can be unblocked. A
// record that may link at once goes first, and the relink then stays in its
// register for the next cycle.
always @* begin
    relink_candidate = slot_unlinked & ~slot_blocked & ~relink_onehot;
    for (s = 0; s < SLOTS; s = s + 1) begin
        relink_choice[s] = relink_candidate[s];
        for (t = 0; t < SLOTS; t = t + 1) begin
            if (relink_candidate[t] && start_older[t][s])
                relink_choice[s] = 1'b0;
        end
    end
end

always @(posedge clk) begin
    if (!rst_n) begin
        relink_valid <= 1'b0;
        relink_onehot <= {SLOTS{1'b0}};
    end else if (!relink_deferred) begin
        relink_valid <= relink_candidate != {SLOTS{1'b0}};
        relink_onehot <= relink_choice;
    end
    if (!relink_deferred) begin
        relink_slot <= 5'd0;
        relink_port <= 3'd0;
        for (s = 0; s < SLOTS; s = s + 1) begin
            if (relink_choice[s]) begin
                relink_slot <= s[4:0];
                relink_port <= slot_port[s];
            end
        end
    end
end

// DECIDED FOLLOWERS
// Decided codewords of each record's port taken after it, counted against
// the threshold and registered with the room for new codewords, so a pass
// starts from flops. The room is the number of codewords that could start,
// each with a record and two halves.
localparam FOLLOWERS_CROWDED = 2;
localparam CROWDED_FREE = 1;

reg [SLOTS-1:0] decided_after [0:SLOTS-1];
reg  [4:0] follower_count [0:SLOTS-1];
reg [SLOTS-1:0] followers_crowded;
reg  [4:0] free_count;
reg  [5:0] half_count;
reg        crowded;           // room for at most CROWDED_FREE codewords

always @* begin
    for (s = 0; s < SLOTS; s = s + 1) begin
        follower_count[s] = 5'd0;
        for (t = 0; t < SLOTS; t = t + 1) begin
            decided_after[s][t] = !free_mask[t] && slot_known[t] && start_older[s][t] && same_port[s][t];
            follower_count[s] = follower_count[s] + {4'd0, decided_after[s][t]};
        end
    end
    free_count = 5'd0;
    for (s = 0; s < SLOTS; s = s + 1)
        free_count = free_count + {4'd0, free_mask[s]};
    half_count = 6'd0;
    for (h = 0; h < HALVES; h = h + 1)
        half_count = half_count + {5'd0, half_free[h]};
end

always @(posedge clk) begin
    if (!rst_n) begin
        followers_crowded <= {SLOTS{1'b0}};
        crowded <= 1'b0;
    end else begin
        for (s = 0; s < SLOTS; s = s + 1)
            followers_crowded[s] <= follower_count[s] >= FOLLOWERS_CROWDED;
        crowded <= free_count <= CROWDED_FREE || half_count <= 2 * CROWDED_FREE + 1;
    end
end

// PASS
// While shedding, an undecided codeword is sent ahead once a later one of its
// port is linked behind it. With room for at most CROWDED_FREE new codewords
// it is also sent ahead once FOLLOWERS_CROWDED decided codewords of its port
// wait behind it, because only a pass frees their records before the
// verdict. A pass decides like an uncorrectable result, and the result or
// drop of a passed codeword changes nothing. The record is the codeword's
// engine tag, so a passed codeword that has left keeps it until that result
// or drop comes. Its halves go back when it has left.
reg [SLOTS-1:0] pass_onehot;

always @* begin
    pass_onehot = (({SLOTS{shed}} & ~slot_port_tail) | ({SLOTS{crowded}} & followers_crowded))
                  & ~free_mask & ~slot_unrecorded & ~slot_unlinked & ~slot_known & ~take_hit;
    take_onehot = (take_hit & ~slot_passed) | pass_onehot;
end

always @(posedge clk) begin
    if (!rst_n) begin
        slot_passed <= {SLOTS{1'b0}};
        slot_parked <= {SLOTS{1'b0}};
        undecided <= 1'b0;
    end else begin
        slot_passed <= (slot_passed & ~take_hit) | pass_onehot;
        slot_parked <= (slot_parked | finish_onehot_hold) & slot_passed;
        undecided <= (~free_mask & ~slot_unrecorded & ~slot_known) != {SLOTS{1'b0}};
    end
end

assign passed = slot_passed;

// SLOT AND PORT UPDATE
reg [SLOTS-1:0] record_known_onehot;
reg [SLOTS-1:0] known_now;
reg        record_linked;     // linked in its record cycle
reg        link_valid;
reg  [4:0] link_slot;
reg  [2:0] link_port;
reg [SLOTS-1:0] link_onehot;
reg  [7:0] link_port_onehot;
reg  [7:0] finish_port;
reg [SLOTS-1:0] port_tail_onehot [0:7];
reg [SLOTS-1:0] link_tail;
reg [SLOTS-1:0] port_tail_next;
reg [SLOTS-1:0] link_head;
reg [SLOTS-1:0] untimed_link;
reg [SLOTS-1:0] has_next_before;  // slot_has_next of the cycle before
reg        link_to_empty;
reg [SLOTS-1:0] known_next;
reg [SLOTS-1:0] tail_now;
reg [SLOTS-1:0] tail_next;
reg [SLOTS-1:0] head_next;
reg [SLOTS-1:0] started_next;
reg [SLOTS-1:0] at_last_next;
reg [SLOTS-1:0] tail_held_next;
reg [SLOTS-1:0] fetching_next;
reg [SLOTS-1:0] first_ready_next;
reg [SLOTS-1:0] fetch_landed;

always @* begin
    fetch_landed = {SLOTS{1'b0}};
    for (e = 0; e < DECODE_ENGINES; e = e + 1) begin
        if (fetch_land[e])
            fetch_landed[fetch_land_slot[5 * e +: 5]] = 1'b1;
    end

    record_onehot = {SLOTS{1'b0}};
    if (record_valid)
        record_onehot[record_slot] = 1'b1;
    record_linked = record_valid && (record_onehot & slot_blocked) == {SLOTS{1'b0}};
    relink_deferred = relink_valid && record_linked;
    link_valid = record_linked || relink_valid;
    link_slot = record_linked ? record_slot : relink_slot;
    link_port = record_linked ? record_port : relink_port;
    link_onehot = record_linked ? record_onehot : relink_onehot;
    link_port_onehot = 8'd0;
    if (link_valid)
        link_port_onehot[link_port] = 1'b1;
    record_known_onehot = record_known ? record_onehot : {SLOTS{1'b0}};
    known_now = record_known_onehot | take_onehot;

    // The finishing codeword is the last of its port when it is the port's tail.
    for (t = 0; t < 8; t = t + 1) begin
        port_tail_onehot[t] = {SLOTS{1'b0}};
        if (port_tail_valid[t])
            port_tail_onehot[t][port_tail_slot[t]] = 1'b1;
        finish_port[t] = (finish_onehot & port_tail_onehot[t]) != {SLOTS{1'b0}};
    end
    // The linked port is compared at every slot, rather than its tail
    // slot looked up, to keep the link off the arbiter's path.
    for (s = 0; s < SLOTS; s = s + 1)
        link_tail[s] = slot_port_tail[s] && slot_port[s] == link_port;
    link_to_empty = !port_tail_valid[link_port] || (finish_onehot & link_tail) != {SLOTS{1'b0}};

    link_head = {SLOTS{1'b0}};
    for (s = 0; s < SLOTS; s = s + 1) begin
        if (finish_onehot[s] && slot_has_next[s])
            link_head[slot_next[s]] = 1'b1;
    end

    // Taken from the finish a cycle late, to keep the arbiter off this path.
    untimed_link = {SLOTS{1'b0}};
    for (s = 0; s < SLOTS; s = s + 1) begin
        if (finish_onehot_hold[s] && has_next_before[s] && !slot_timed[s])
            untimed_link[slot_next[s]] = 1'b1;
    end
    if (link_valid && link_to_empty)
        link_head[link_slot] = 1'b1;
    port_tail_next = (slot_port_tail & ~finish_onehot & ~(link_valid ? link_tail : {SLOTS{1'b0}})) | link_onehot;

    known_next = (slot_known & ~alloc_onehot) | known_now;
    for (s = 0; s < SLOTS; s = s + 1)
        tail_now[s] = cw_tail_valid && cw_tail_slot == s[4:0];
    tail_next = (slot_tail & ~alloc_onehot) | tail_now;
    head_next = (slot_head & ~finish_onehot) | link_head;
    started_next = (slot_started | first_pick) & ~finish_onehot & ~alloc_onehot;
    for (s = 0; s < SLOTS; s = s + 1) begin
        at_last_next[s] = slot_at_last[s];
        if (record_onehot[s])
            at_last_next[s] = record_blocks == 5'd1;
        else if (issue_onehot[s])
            at_last_next[s] = slot_word[s] == slot_last_block[s];
    end
    tail_held_next = at_last_next & ~tail_next;
    fetching_next = (slot_fetching | fetch_taken) & ~fetch_landed;
    held_back_next = tail_held_next | fetching_next | (at_last_next & {SLOTS{!gap_clear_next}});

    // A codeword that becomes head behind a finishing one is left out here
    // and counted one cycle later, to keep the arbiter off this path.
    first_ready_next = slot_head & ~finish_onehot & known_next & ~started_next & ~tail_held_next;
    if (link_valid && !port_tail_valid[link_port])
        first_ready_next[link_slot] = known_next[link_slot] && !tail_held_next[link_slot];
end

always @(posedge clk) begin
    if (!rst_n) begin
        slot_known <= {SLOTS{1'b0}};
        slot_tail <= {SLOTS{1'b0}};
        slot_head <= {SLOTS{1'b0}};
        slot_has_next <= {SLOTS{1'b0}};
        slot_started <= {SLOTS{1'b0}};
        slot_at_last <= {SLOTS{1'b0}};
        tail_held <= {SLOTS{1'b0}};
        held_back <= {SLOTS{1'b0}};
        first_ready <= {SLOTS{1'b0}};
        port_tail_valid <= 8'd0;
        slot_port_tail <= {SLOTS{1'b0}};
        slot_fetched <= {SLOTS{1'b0}};
        slot_fetching <= {SLOTS{1'b0}};
        slot_unlinked <= {SLOTS{1'b0}};
    end else begin
        slot_known <= known_next;
        slot_tail <= tail_next;
        slot_head <= head_next;
        slot_port_tail <= port_tail_next;
        slot_started <= started_next;
        slot_at_last <= at_last_next;
        tail_held <= tail_held_next;
        held_back <= held_back_next;
        first_ready <= first_ready_next;
        slot_fetched <= (slot_fetched | fetch_taken) & ~alloc_onehot;
        slot_fetching <= fetching_next;
        slot_unlinked <= (slot_unlinked | record_onehot) & ~link_onehot;
        for (s = 0; s < SLOTS; s = s + 1) begin
            if (alloc_onehot[s])
                slot_has_next[s] <= 1'b0;
        end
        // A finishing tail may take the link too; it is cleared at its next alloc.
        if (link_valid && port_tail_valid[link_port])
            slot_has_next[port_tail_slot[link_port]] <= 1'b1;
        for (t = 0; t < 8; t = t + 1) begin
            if (link_port_onehot[t])
                port_tail_valid[t] <= 1'b1;
            else if (finish_port[t])
                port_tail_valid[t] <= 1'b0;
        end
    end
end

always @(posedge clk) begin
    for (s = 0; s < SLOTS; s = s + 1) begin
        if (record_onehot[s]) begin
            slot_port[s] <= record_port;
            slot_sop[s] <= record_sop;
            slot_time[s] <= record_time;
            slot_late[s] <= record_late;
            slot_last_block[s] <= record_blocks - 5'd1;
            slot_block[s] <= 5'd0;
            slot_word[s] <= 5'd1;
            slot_uncorrectable[s] <= record_uncorrectable;
            slot_masked[s] <= 1'b0;
            slot_engine[s] <= 1'b0;
            slot_symbols[s] <= 6'd0;
        end else if (take_onehot[s]) begin
            slot_uncorrectable[s] <= !take_correctable[s];
            slot_masked[s] <= take_correctable[s];
            slot_engine[s] <= take_engine[s];
            slot_list[s] <= take_list[s];
            slot_symbols[s] <= take_symbols[s];
        end else if (issue_onehot[s]) begin
            slot_block[s] <= slot_word[s];
            slot_word[s] <= slot_word[s] + 5'd1;
        end
        if (cw_tail_valid && cw_tail_slot == s[4:0])
            slot_eop[s] <= cw_tail_eop;
    end
    if (link_valid && port_tail_valid[link_port])
        slot_next[port_tail_slot[link_port]] <= link_slot;
    has_next_before <= slot_has_next;
    // A codeword that follows one of its port that waited for an engine
    // waits too, so it leaves the latency figure when that one finishes.
    for (s = 0; s < SLOTS; s = s + 1) begin
        if (record_onehot[s]) begin
            slot_timed[s] <= record_timed;
            slot_stamp[s] <= cycle_count;
        end else if ((late_start_valid && late_start_slot == s[4:0]) || (drop_valid && drop_slot == s[4:0]) || pass_onehot[s]) begin
            slot_timed[s] <= 1'b0;
        end else if (untimed_link[s]) begin
            slot_timed[s] <= 1'b0;
        end
    end
    if (link_valid)
        port_tail_slot[link_port] <= link_slot;
end

// AGE MATRICES AND DEADLINES
// first_before takes the deadline groups into the record order and is
// registered from the next state of both.
reg [SLOTS-1:0] record_older_next [0:SLOTS-1];
reg [SLOTS-1:0] overdue_next;
reg  [4:0] blocks_left [0:SLOTS-1];
reg  [7:0] since_record [0:SLOTS-1];

always @* begin
    for (s = 0; s < SLOTS; s = s + 1) begin
        blocks_left[s] = slot_last_block[s] - slot_block[s];
        since_record[s] = cycle_count - slot_stamp[s];
        // Sticky, since the stamp difference wraps after 256 cycles.
        overdue_next[s] = rst_n && !record_onehot[s] && (slot_overdue[s] || since_record[s] >= 8'd71);
        for (t = 0; t < SLOTS; t = t + 1) begin
            record_older_next[s][t] = record_older[s][t];
            if (record_onehot[s])
                record_older_next[s][t] = 1'b0;
            else if (record_onehot[t])
                record_older_next[s][t] = 1'b1;
        end
    end
end

always @(posedge clk) begin
    for (s = 0; s < SLOTS; s = s + 1) begin
        for (t = s + 1; t < SLOTS; t = t + 1) begin
            older_kept[s][t] <= record_older_next[s][t];
            before_kept[s][t] <= overdue_next[s] ? overdue_next[t] && record_older_next[s][t]
                                                 : overdue_next[t] || record_older_next[s][t];
            shorter_kept[s][t] <= blocks_left[s] <= blocks_left[t];
        end
    end
    slot_overdue <= overdue_next;
end

// REQUEST STAGE (the buffer and mask reads are on their way)
reg        request_valid;
reg        request_first;
reg        request_last;
reg  [4:0] request_slot;
reg  [4:0] request_block;
reg        request_new_odd;
reg        request_masked;
reg        request_engine;
reg  [1:0] request_list;
reg        request_stored;

always @(posedge clk) begin
    if (!rst_n)
        request_valid <= 1'b0;
    else
        request_valid <= issue_valid;
    request_first <= issue_first;
    request_last <= issue_last;
    request_slot <= issue_slot;
    request_block <= issue_block;
    request_new_odd <= issue_word[0];
    request_masked <= issue_masked;
    request_engine <= issue_engine;
    request_list <= issue_list;
    request_stored <= issue_stored;
end

// READ STAGE (the macros are read)
reg        read_valid;
reg        read_first;
reg        read_last;
reg  [4:0] read_slot;
reg  [4:0] read_block;
reg        read_new_odd;
reg        read_masked;
reg        read_engine;
reg        read_stored;

always @(posedge clk) begin
    if (!rst_n)
        read_valid <= 1'b0;
    else
        read_valid <= request_valid;
    read_first <= request_first;
    read_last <= request_last;
    read_slot <= request_slot;
    read_block <= request_block;
    read_new_odd <= request_new_odd;
    read_masked <= request_masked;
    read_engine <= request_engine;
    read_list <= request_list;
    read_stored <= request_stored;
end

always @* begin
    for (e = 0; e < DECODE_ENGINES; e = e + 1)
        done_streamed[e] = read_valid && read_last && read_masked && read_engine == (e != 0);
end

// REGROUP STAGE
reg        group_valid;
reg        group_first;
reg        group_last;
reg  [4:0] group_block;
reg  [6:0] group_rise;       // 64 - block, a second copy of the shift for the upper word
reg        group_new_odd;
reg        group_masked;
reg        group_engine;
reg  [2:0] group_port;
reg        group_uncorrectable;
reg        group_sop;
reg        group_eop;
reg        group_late;
reg  [5:0] group_symbols;
reg [31:0] group_time;
reg [63:0] group_previous;
reg [63:0] group_first_mask;
reg [26:0] group_held_mask;
reg [63:0] carry [0:7];
reg [63:0] new_word;

wire [2:0] read_port = slot_port[read_slot];

always @(posedge clk) begin
    if (!rst_n)
        group_valid <= 1'b0;
    else
        group_valid <= read_valid;
    group_first <= read_first;
    group_last <= read_last;
    group_block <= read_block;
    group_rise <= 7'd64 - {2'd0, read_block};
    group_new_odd <= read_new_odd;
    group_masked <= read_masked;
    group_engine <= read_engine;
    group_port <= read_port;
    group_uncorrectable <= slot_uncorrectable[read_slot];
    group_sop <= slot_sop[read_slot];
    group_eop <= slot_eop[read_slot];
    group_late <= slot_late[read_slot];
    group_symbols <= slot_symbols[read_slot];
    group_time <= slot_time[read_slot];
    // The previous corrected word of the port, forwarded when the block
    // ahead of this one is in the regroup stage now.
    if (group_valid && group_port == read_port)
        group_previous <= new_word;
    else
        group_previous <= carry[read_port];
    group_first_mask <= 64'd0;
    for (e = 0; e < DECODE_ENGINES; e = e + 1) begin
        if (read_masked && read_engine == (e != 0))
            group_first_mask <= mask_first[4 * e + read_list];
    end
    group_held_mask <= 27'd0;
    if (read_stored) begin
        if (read_first) begin
            group_first_mask <= held_mask[read_port][63:0];
            group_held_mask <= {26'd0, held_mask[read_port][64]};
        end else begin
            group_held_mask <= held_mask[read_port][26:0];
        end
    end
end

// CORRECTION AND REGROUP
// Block b is bits b to b+64 of the corrected words b and b+1.
reg  [63:0] word_mask;
reg  [63:0] previous_word;
reg [128:0] upper;
reg  [64:0] block;

always @* begin
    word_mask = {37'd0, group_held_mask};
    for (e = 0; e < DECODE_ENGINES; e = e + 1) begin
        if (group_masked && group_engine == (e != 0))
            word_mask = mask_data[64 * e +: 64];
    end
    new_word = (group_new_odd ? read_odd_data : read_even_data) ^ word_mask;
    previous_word = group_first ? read_even_data ^ group_first_mask : group_previous;
    upper = {65'd0, new_word} << group_rise;
    block = ({1'b0, previous_word} >> group_block) | upper[64:0];
end

always @(posedge clk) begin
    if (group_valid)
        carry[group_port] <= new_word;
end

// LATENCY FIGURE
// Cycles from a codeword's last word at the slice input to its first block in
// the MAC register. The record comes six cycles after that word for a
// codeword whose end pulse follows its last word by four cycles, and the MAC
// register is loaded one cycle after the regroup stage.
reg        group_timed;
reg  [7:0] group_stamp;

always @(posedge clk) begin
    if (!rst_n)
        cycle_count <= 8'd0;
    else
        cycle_count <= cycle_count + 8'd1;
    group_timed <= slot_timed[read_slot];
    group_stamp <= slot_stamp[read_slot];
    if (!rst_n)
        latency_valid <= 1'b0;
    else
        latency_valid <= group_valid && group_first && group_timed;
    latency_cycles <= cycle_count - group_stamp + 8'd7;
end

// MAC AND EVENT REGISTERS
always @(posedge clk) begin
    if (!rst_n) begin
        mac_valid <= 1'b0;
        evt_valid <= 1'b0;
    end else begin
        mac_valid <= group_valid;
        evt_valid <= group_valid && group_last;
    end
    mac_port <= {slice_id, group_port};
    mac_sop <= group_first && group_sop;
    mac_eop <= group_last && group_eop;
    mac_header <= group_uncorrectable ? 2'b00 : (block[0] ? 2'b10 : 2'b01);
    mac_data <= block[64:1];
    mac_time <= (group_first && group_sop) ? group_time : 32'd0;
    evt_port <= group_port;
    evt_corrected <= !group_uncorrectable && group_symbols != 6'd0;
    evt_symbols <= group_uncorrectable ? 6'd0 : group_symbols;
    evt_uncorrectable <= group_uncorrectable;
    evt_late <= group_late;
end

assign active = free_mask != {SLOTS{1'b1}} || buffer_active || request_valid || read_valid || group_valid || mac_valid || evt_valid
                || event_gap != 2'd0
                || held != {4*DECODE_ENGINES{1'b0}} || result_release != {4*DECODE_ENGINES{1'b0}};

endmodule
