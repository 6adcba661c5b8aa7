// Codeword dispatch: bypass and backlog decision, erasure store and engine start.
module fec_dispatch #(
    parameter DECODE_ENGINES = 2
) (
    input                           clk,
    input                           rst_n,

    input                           set_use_hints,
    input                     [3:0] set_backlog_limit,
    input                           free_few,
    output reg                      shed,
    input                           undecided,
    input                    [23:0] passed,

    input                           era_valid,
    input                     [4:0] era_slot,
    input                     [1:0] era_index,
    input                    [63:0] era_data,

    input                           cw_valid,
    input                     [4:0] cw_slot,
    input                     [2:0] cw_port,
    input                   [255:0] cw_syndromes,
    input                           cw_zero,
    input                     [4:0] cw_erasures,
    input                     [4:0] cw_blocks,
    input                           cw_sop,
    input                    [31:0] cw_time,
    input                           cw_late,
    input                           cw_cut,

    output reg                      record_valid,
    output reg                [4:0] record_slot,
    output reg                [2:0] record_port,
    output reg                      record_sop,
    output reg               [31:0] record_time,
    output reg                      record_late,
    output reg                [4:0] record_blocks,
    output reg                      record_known,
    output reg                      record_uncorrectable,
    output reg                      record_timed,
    output reg                      drop_valid,
    output reg                [4:0] drop_slot,
    output reg                      late_start_valid,
    output reg                [4:0] late_start_slot,

    output reg [DECODE_ENGINES-1:0] start_valid,
    input      [DECODE_ENGINES-1:0] start_ready,
    input      [DECODE_ENGINES-1:0] start_ready_next,
    output reg                [4:0] start_tag,
    output reg                [4:0] start_blocks,
    output reg              [255:0] start_syndromes,
    output reg                [4:0] start_erasure_count,
    output                  [215:0] start_erasures,
    input    [4*DECODE_ENGINES-1:0] result_release,

    output     [DECODE_ENGINES-1:0] engine_active,
    output                          active
);

integer e;
integer word;

// The backlog limit in force is at most 4 with one engine and 2 with two, what
// the buffer slots can hold. Every codeword that waits beyond the start
// register has a save entry, so a save never finds the buffer full.
localparam LIMIT_MAX = 6 - 2 * DECODE_ENGINES;
localparam SAVE_DEPTH = LIMIT_MAX > 3 ? LIMIT_MAX - 1 : 2;

// CODEWORD END REGISTER
reg         end_valid;
reg   [4:0] end_slot;
reg   [2:0] end_port;
reg         end_zero;
reg   [4:0] end_erasures;
reg   [4:0] end_blocks;
reg         end_sop;
reg  [31:0] end_time;
reg         end_late;
reg         end_cut;
reg [255:0] end_syndromes;

always @(posedge clk) begin
    if (!rst_n)
        end_valid <= 1'b0;
    else
        end_valid <= cw_valid;
    if (cw_valid) begin
        end_slot <= cw_slot;
        end_port <= cw_port;
        end_zero <= cw_zero;
        end_erasures <= cw_erasures;
        end_blocks <= cw_blocks;
        end_sop <= cw_sop;
        end_time <= cw_time;
        end_late <= cw_late;
        end_cut <= cw_cut;
        end_syndromes <= cw_syndromes;
    end
end

// ERASURE WRITE REGISTER
// It also keeps the last word written, so that the partial word written at
// a codeword's end need not be read back before the engine starts.
reg        erasure_valid;
reg        erasure_seen;
reg  [6:0] erasure_address;
reg [63:0] erasure_data;

always @(posedge clk) begin
    if (!rst_n) begin
        erasure_valid <= 1'b0;
        erasure_seen <= 1'b0;
    end else begin
        erasure_valid <= era_valid;
        erasure_seen <= erasure_seen || era_valid;
    end
    if (era_valid) begin
        erasure_address <= {era_slot, era_index};
        erasure_data <= era_data;
    end
end

// WAIT QUEUE
// Slots of errored codewords that wait for an engine, in arrival order, with
// their raw erasure counts. Their syndromes wait in the erasure store, under
// the queue entry. Eight entries hold the largest backlog limit.
reg  [4:0] queue_slot [0:7];
reg  [4:0] queue_erasures [0:7];
reg  [4:0] queue_blocks [0:7];
reg  [2:0] queue_head;
reg  [2:0] queue_tail;
reg  [4:0] queue_count;

// The head's pass flag is registered, so that the pop decision starts from
// flops. It is trusted only when the head entry has not changed since the
// flag was taken, and a pop of a passed codeword in the cycle after a change
// costs only an engine turn whose result is discarded.
wire [31:0] passed_slots = {8'd0, passed};
reg        head_passed;
reg        head_settled;
wire       head_sent_ahead = head_passed && head_settled;

// SAVE BUFFER STATE
// Codewords wait here for their syndromes to be written to the erasure store,
// since codeword ends of different ports may come in consecutive cycles.
reg  [1:0] save_count;
wire       saving = save_count != 2'd0;
wire       save_done;

// START REGISTER STATE
localparam START_EMPTY = 2'd0;
localparam START_LOAD = 2'd1;
localparam START_READY = 2'd2;

reg [1:0] start_state;

// BACKLOG DECISION
// At the limit the codeword that has waited longest behind the next in line
// leaves the queue and skips the engines, and the new one takes its place.
// The next in line is the start register's codeword, or the queue head when
// the start register is loaded from it in this cycle. With room for fewer
// than two new codewords in the buffer (free_few) the same happens below the
// limit, because the receive side cannot wait for a record or half slots and
// the waiting codewords hold the most.
// While shedding, every errored codeword skips and the queue is dropped from
// its head, one codeword a cycle. A codeword that the output stage has sent
// ahead is dropped when it reaches the head, instead of entering the start
// register.
wire       pop;
wire [3:0] limit = set_backlog_limit > LIMIT_MAX ? LIMIT_MAX : set_backlog_limit;
wire [5:0] waiting = {1'b0, queue_count} + {5'd0, start_state != START_EMPTY} + {4'd0, save_count};
wire       errored = !end_zero && !end_cut;
wire       at_limit = waiting >= {2'd0, limit};
wire       over = errored && (at_limit || (free_few && waiting != 6'd0));
wire       drop_limit = end_valid && over && limit >= 4'd2 && queue_count > {4'd0, pop};
wire       drop_shed = shed && queue_count != 5'd0;
wire       drop_passed = queue_count != 5'd0 && head_sent_ahead;
wire       drop = shed ? drop_shed : drop_limit || drop_passed;
wire [2:0] drop_index = queue_head + {2'd0, pop};
wire       skip_limit = over && !drop_limit;
wire       skip = shed ? errored : skip_limit;
wire       decode = end_valid && errored && !shed && !skip_limit;
wire       direct = decode && start_state == START_EMPTY && queue_count == 5'd0;
wire       save = decode && !direct;

// SHEDDING
// An errored codeword that finds the limit reached starts it, with a limit of
// 2 or more, and it lasts until no codeword waits and every recorded codeword
// has its verdict. No codeword enters the start register meanwhile, and the
// output sends ahead every undecided codeword that has a later one of its
// port behind it, so that no decided codeword keeps a buffer slot behind one
// that waits for an engine.
always @(posedge clk) begin
    if (!rst_n)
        shed <= 1'b0;
    else if (end_valid && errored && at_limit && limit >= 4'd2)
        shed <= 1'b1;
    else if (waiting == 6'd0 && !undecided)
        shed <= 1'b0;
end

// CODEWORD RECORD TO THE OUTPUT STAGE
always @(posedge clk) begin
    if (!rst_n)
        drop_valid <= 1'b0;
    else
        drop_valid <= drop;
    drop_slot <= queue_slot[drop_index];
end

always @(posedge clk) begin
    if (!rst_n)
        record_valid <= 1'b0;
    else
        record_valid <= end_valid;
    record_slot <= end_slot;
    record_port <= end_port;
    record_sop <= end_sop;
    record_time <= end_time;
    record_late <= end_late;
    record_blocks <= end_blocks;
    record_known <= !errored || skip;
    record_uncorrectable <= end_cut || skip;
    record_timed <= !skip && (!errored || direct);
end

// HINTS CONTROL
// Every hint reaches the solver through this one signal.
wire hints_used = set_use_hints;

// LOAD PLAN
// The start register is loaded from the codeword end register (an engine
// may start at once) or from the wait queue (syndromes come back from the
// erasure store). Reads begin in the cycle the plan is made.
wire       plan_direct = start_state == START_EMPTY && direct;
// A direct start needs an empty queue, so a pop never meets one.
assign     pop = !shed && start_state == START_EMPTY && queue_count != 5'd0 && !head_sent_ahead;
wire [4:0] direct_count = hints_used ? end_erasures : 5'd0;
wire [4:0] pop_count = hints_used ? queue_erasures[queue_head] : 5'd0;
wire [4:0] plan_count = plan_direct ? direct_count : pop_count;
wire [4:0] plan_slot = plan_direct ? end_slot : queue_slot[queue_head];
wire [4:0] plan_blocks = plan_direct ? end_blocks : queue_blocks[queue_head];
wire [5:0] plan_rounded = {1'b0, plan_count} + 6'd7;
wire [2:0] plan_words = plan_rounded[5:3];
wire [1:0] plan_last_word = plan_words[1:0] - 2'd1;
wire       plan_kept = erasure_seen && plan_words != 3'd0 && erasure_address == {plan_slot, plan_last_word};
wire [2:0] plan_reads = plan_words - {2'd0, plan_kept};

reg  [4:0] load_slot;
reg  [2:0] load_position;
reg  [2:0] load_syndrome_words;
reg  [2:0] load_erasure_words;
reg  [2:0] load_syndrome_next;
reg  [2:0] load_erasure_next;

reg  [4:0] current_slot;
reg  [2:0] current_position;
reg  [2:0] current_syndrome_words;
reg  [2:0] current_erasure_words;
reg  [2:0] current_syndrome_next;
reg  [2:0] current_erasure_next;
reg        current_active;

always @* begin
    current_active = start_state == START_LOAD || plan_direct || pop;
    current_slot = load_slot;
    current_position = load_position;
    current_syndrome_words = load_syndrome_words;
    current_erasure_words = load_erasure_words;
    current_syndrome_next = load_syndrome_next;
    current_erasure_next = load_erasure_next;
    if (start_state == START_EMPTY) begin
        current_slot = plan_slot;
        current_position = queue_head;
        current_syndrome_words = plan_direct ? 3'd0 : 3'd4;
        current_erasure_words = plan_reads;
        current_syndrome_next = 3'd0;
        current_erasure_next = 3'd0;
    end
end

// ERASURE STORE PORT
// Word {slot, n} (words 0 to 95) holds erasure word n of a record, and
// word {2'b11, entry, n} (words 96 to 127) syndrome word n of the codeword in
// queue entry entry. The 24 records leave no room for syndromes per record.
// An entry is written again only eight saves later, after its load has
// finished, because at most the backlog limit waits. Erasure writes from the
// receive side always go first.
reg  [1:0] save_index;
reg  [1:0] save_head;
reg  [1:0] save_tail;
reg  [4:0] save_slot [0:SAVE_DEPTH-1];
reg  [4:0] save_erasures [0:SAVE_DEPTH-1];
reg  [4:0] save_blocks [0:SAVE_DEPTH-1];
reg [255:0] save_syndromes [0:SAVE_DEPTH-1];

// The head never passes the last entry. The bound is spelled out so that no
// read lies outside the array.
wire [1:0] save_read = save_head < SAVE_DEPTH ? save_head : 2'd0;

reg        read_pending;
reg        read_region;
reg  [1:0] read_word;

wire       save_write = saving && !erasure_valid;
wire       syndrome_read = current_active && current_syndrome_next != current_syndrome_words;
wire       erasure_read = current_active && !syndrome_read && current_erasure_next != current_erasure_words;
wire       load_read = (syndrome_read || erasure_read) && !erasure_valid && !saving;
wire       last_read = load_read && (syndrome_read ? current_syndrome_next == 3'd3 && current_erasure_words == 3'd0
                                                   : current_erasure_next + 3'd1 == current_erasure_words);

reg        ram_enable;
reg        ram_write;
reg  [6:0] ram_address;
reg [63:0] ram_write_data;
wire [63:0] ram_read_data;

always @* begin
    ram_enable = erasure_valid || save_write || load_read;
    ram_write = erasure_valid || save_write;
    ram_address = erasure_address;
    ram_write_data = erasure_data;
    if (!erasure_valid && save_write) begin
        ram_address = {2'b11, queue_tail, save_index};
        ram_write_data = save_syndromes[save_read][64 * save_index +: 64];
    end else if (!erasure_valid) begin
        if (syndrome_read)
            ram_address = {2'b11, current_position, current_syndrome_next[1:0]};
        else
            ram_address = {current_slot, current_erasure_next[1:0]};
    end
end

fec_ram_128x64 u_erasure_ram (
    .clk        (clk),
    .enable     (ram_enable),
    .write      (ram_write),
    .address    (ram_address),
    .write_data (ram_write_data),
    .read_data  (ram_read_data)
);

// SAVE OF A WAITING CODEWORD
assign save_done = save_write && save_index == 2'd3;

always @(posedge clk) begin
    if (!rst_n) begin
        save_count <= 2'd0;
        save_index <= 2'd0;
        save_head <= 2'd0;
        save_tail <= 2'd0;
    end else begin
        save_count <= save_count + {1'b0, save} - {1'b0, save_done};
        if (save_write)
            save_index <= save_index + 2'd1;
        if (save)
            save_tail <= save_tail == SAVE_DEPTH - 1 ? 2'd0 : save_tail + 2'd1;
        if (save_done)
            save_head <= save_head == SAVE_DEPTH - 1 ? 2'd0 : save_head + 2'd1;
    end
    if (save) begin
        save_slot[save_tail] <= end_slot;
        save_erasures[save_tail] <= end_erasures;
        save_blocks[save_tail] <= end_blocks;
        save_syndromes[save_tail] <= end_syndromes;
    end
end

// QUEUE UPDATE
always @(posedge clk) begin
    if (!rst_n) begin
        queue_head <= 3'd0;
        queue_tail <= 3'd0;
        queue_count <= 5'd0;
    end else begin
        if (save_done)
            queue_tail <= queue_tail + 3'd1;
        queue_head <= queue_head + {2'd0, pop} + {2'd0, drop};
        queue_count <= queue_count + {4'd0, save_done} - {4'd0, pop} - {4'd0, drop};
    end
    if (save_done) begin
        queue_slot[queue_tail] <= save_slot[save_read];
        queue_erasures[queue_tail] <= save_erasures[save_read];
        queue_blocks[queue_tail] <= save_blocks[save_read];
    end
end

always @(posedge clk) begin
    if (!rst_n)
        head_settled <= 1'b0;
    else
        head_settled <= !pop && !drop && !(save_done && queue_tail == queue_head);
    head_passed <= passed_slots[queue_slot[queue_head]];
end

// START REGISTER
reg [255:0] erasure_words;  // positions 27 to 31 are never used
reg         load_finishing;

assign start_erasures = erasure_words[215:0];

wire       started = |(start_valid & start_ready);
wire       plan_reads_none = (plan_direct ? 3'd0 : 3'd4) == 3'd0 && plan_reads == 3'd0;
reg  [1:0] start_state_next;

always @* begin
    start_state_next = start_state;
    case (start_state)
        START_EMPTY: begin
            if (plan_direct || pop)
                start_state_next = plan_reads_none ? START_READY : START_LOAD;
        end
        START_LOAD: begin
            if (load_finishing)
                start_state_next = START_READY;
        end
        default: begin
            if (started)
                start_state_next = START_EMPTY;
        end
    endcase
end

always @(posedge clk) begin
    if (!rst_n) begin
        start_state <= START_EMPTY;
        read_pending <= 1'b0;
        load_finishing <= 1'b0;
    end else begin
        start_state <= start_state_next;
        read_pending <= load_read;
        load_finishing <= last_read;
    end
end

always @(posedge clk) begin
    if (plan_direct || pop) begin
        start_tag <= plan_slot;
        start_blocks <= plan_blocks;
        start_erasure_count <= plan_count;
        load_slot <= plan_slot;
        load_position <= queue_head;
        load_syndrome_words <= current_syndrome_words;
        load_erasure_words <= current_erasure_words;
        for (word = 0; word < 4; word = word + 1)
            if (plan_kept && plan_last_word == word)
                erasure_words[64 * word +: 64] <= erasure_data;
    end
    if (plan_direct)
        start_syndromes <= end_syndromes;
    if (current_active) begin
        load_syndrome_next <= current_syndrome_next + {2'd0, load_read && syndrome_read};
        load_erasure_next <= current_erasure_next + {2'd0, load_read && erasure_read};
    end
    if (load_read) begin
        read_region <= syndrome_read;
        read_word <= syndrome_read ? current_syndrome_next[1:0] : current_erasure_next[1:0];
    end
    // Words are written through constant selects, as in the aligner's entries.
    for (word = 0; word < 4; word = word + 1) begin
        if (read_pending && read_region && read_word == word)
            start_syndromes[64 * word +: 64] <= ram_read_data;
        if (read_pending && !read_region && read_word == word)
            erasure_words[64 * word +: 64] <= ram_read_data;
    end
end

// ENGINE CHOICE
// start_valid comes from a register, so that the engine's load fan-out starts
// at a flop. Of the engines that will be ready in the next cycle, the one with
// fewer codewords in flight is chosen, the lowest among equals. A codeword in
// flight includes a correction list the output still holds, so a new result
// seldom waits for a free list. The choice is made again while no engine
// takes the codeword.
reg [2:0] in_flight [0:DECODE_ENGINES-1];
reg [DECODE_ENGINES-1:0] engine_choice;
reg [2:0] least_flight;

always @* begin
    engine_choice = {DECODE_ENGINES{1'b0}};
    least_flight = 3'd7;
    for (e = 0; e < DECODE_ENGINES; e = e + 1) begin
        if (start_ready_next[e] && (engine_choice == {DECODE_ENGINES{1'b0}} || in_flight[e] < least_flight)) begin
            engine_choice = {DECODE_ENGINES{1'b0}};
            engine_choice[e] = 1'b1;
            least_flight = in_flight[e];
        end
    end
end

always @(posedge clk) begin
    if (!rst_n || start_state_next != START_READY)
        start_valid <= {DECODE_ENGINES{1'b0}};
    else
        start_valid <= engine_choice;
end

// LATE START
// A codeword that waits in the start register for an engine is left out of
// the latency figure.
reg waited;

always @(posedge clk) begin
    if (!rst_n) begin
        waited <= 1'b0;
        late_start_valid <= 1'b0;
    end else begin
        if (start_state == START_READY && !started)
            waited <= 1'b1;
        else if (started)
            waited <= 1'b0;
        late_start_valid <= started && waited;
    end
    late_start_slot <= start_tag;
end

// ENGINE OCCUPANCY
reg [DECODE_ENGINES-1:0] engine_busy;

always @(posedge clk) begin
    for (e = 0; e < DECODE_ENGINES; e = e + 1) begin
        if (!rst_n)
            in_flight[e] <= 3'd0;
        else
            in_flight[e] <= in_flight[e] + {2'd0, start_valid[e] && start_ready[e]}
                            - {2'd0, result_release[4 * e]} - {2'd0, result_release[4 * e + 1]}
                            - {2'd0, result_release[4 * e + 2]} - {2'd0, result_release[4 * e + 3]};
    end
end

always @* begin
    for (e = 0; e < DECODE_ENGINES; e = e + 1)
        engine_busy[e] = in_flight[e] != 3'd0 || start_state != START_EMPTY;
end

assign engine_active = engine_busy;
assign active = end_valid || record_valid || erasure_valid || saving || queue_count != 5'd0 || start_state != START_EMPTY || read_pending;

endmodule
