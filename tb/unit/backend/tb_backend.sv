// Unit testbench of the slice back end, with the ring node and the settings crossing.


module tb_backend;

parameter int DECODE_ENGINES = 1;
localparam int LIMIT_MAX = 6 - 2 * DECODE_ENGINES;
localparam bit [1:0] SLICE_ID = 2'd2;
localparam bit [3:0] NODE = 4'd6;

// CLOCKS
reg clk_core = 1'b0;
reg clk_ring = 1'b0;

always #370 clk_core = !clk_core;
always #5003 clk_ring = !clk_ring;

int cycle = 0;

always @(posedge clk_core)
    cycle <= cycle + 1;

reg rst_core_n = 1'b0;
reg rst_ring_n = 1'b0;

// RING NODE AND SETTINGS CROSSING
reg         ring_in_valid = 1'b0;
reg         ring_in_write = 1'b0;
reg         ring_in_ack = 1'b0;
reg  [15:0] ring_in_addr = 16'd0;
reg  [31:0] ring_in_data = 32'd0;
wire        ring_out_valid;
wire        ring_out_write;
wire        ring_out_ack;
wire [15:0] ring_out_addr;
wire [31:0] ring_out_data;
wire [46:0] settings_word;
wire        settings_toggle;
wire [25:0] status_word;
wire        status_toggle;
wire        set_clear_gap;
wire        set_clear_latency;
wire        latency_valid;
wire  [7:0] latency_cycles;
reg         stream_word = 1'b0;
reg         stream_first = 1'b0;
reg         stream_last = 1'b0;
reg         stream_waiting = 1'b0;
wire        set_use_hints;
wire  [3:0] set_burst_threshold;
wire  [3:0] set_end_threshold;
wire  [3:0] set_backlog_limit;
wire [31:0] set_spare;

fec_ring_node #(
    .BACKLOG_RESET (LIMIT_MAX)
) u_ring_node (
    .clk_ring        (clk_ring),
    .rst_ring_n      (rst_ring_n),
    .slice_id        (SLICE_ID),
    .ring_in_valid   (ring_in_valid),
    .ring_in_write   (ring_in_write),
    .ring_in_ack     (ring_in_ack),
    .ring_in_addr    (ring_in_addr),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (ring_out_valid),
    .ring_out_write  (ring_out_write),
    .ring_out_ack    (ring_out_ack),
    .ring_out_addr   (ring_out_addr),
    .ring_out_data   (ring_out_data),
    .settings_word   (settings_word),
    .settings_toggle (settings_toggle),
    .status_word     (status_word),
    .status_toggle   (status_toggle)
);

fec_settings_capture #(
    .BACKLOG_RESET (LIMIT_MAX)
) u_settings (
    .clk_core            (clk_core),
    .rst_core_n          (rst_core_n),
    .settings_word       (settings_word),
    .settings_toggle     (settings_toggle),
    .set_use_hints       (set_use_hints),
    .set_burst_threshold (set_burst_threshold),
    .set_end_threshold   (set_end_threshold),
    .set_backlog_limit   (set_backlog_limit),
    .set_spare           (set_spare),
    .set_clear_gap       (set_clear_gap),
    .set_clear_latency   (set_clear_latency)
);

fec_status u_status (
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_n),
    .read_word      (stream_word),
    .read_first     (stream_first),
    .read_last      (stream_last),
    .slot_waiting   (stream_waiting),
    .latency_valid  (latency_valid),
    .latency_cycles (latency_cycles),
    .clear_gap      (set_clear_gap),
    .clear_latency  (set_clear_latency),
    .status_word    (status_word),
    .status_toggle  (status_toggle)
);

// BACK END
reg          alloc = 1'b0;
reg    [2:0] alloc_port = 3'd0;
reg          pay_valid = 1'b0;
reg    [4:0] pay_slot = 5'd0;
reg    [4:0] pay_index = 5'd0;
reg   [63:0] pay_data = 64'd0;
reg          era_valid = 1'b0;
reg    [4:0] era_slot = 5'd0;
reg    [1:0] era_index = 2'd0;
reg   [63:0] era_data = 64'd0;
reg          cw_valid = 1'b0;
reg    [4:0] cw_slot = 5'd0;
reg    [2:0] cw_port = 3'd0;
reg  [255:0] cw_syndromes = 256'd0;
reg          cw_zero = 1'b0;
reg    [4:0] cw_erasures = 5'd0;
reg    [4:0] cw_blocks = 5'd0;
reg          cw_sop = 1'b0;
reg   [31:0] cw_time = 32'd0;
reg          cw_late = 1'b0;
reg          cw_cut = 1'b0;
reg          cw_tail_valid = 1'b0;
reg    [4:0] cw_tail_slot = 5'd0;
reg          cw_tail_eop = 1'b0;

wire         free_valid;
wire   [4:0] free_slot;
wire         mac_valid;
wire   [4:0] mac_port;
wire         mac_sop;
wire         mac_eop;
wire   [1:0] mac_header;
wire  [63:0] mac_data;
wire  [31:0] mac_time;
wire         evt_valid;
wire   [2:0] evt_port;
wire         evt_corrected;
wire   [5:0] evt_symbols;
wire         evt_uncorrectable;
wire         evt_late;
wire [DECODE_ENGINES-1:0] engine_active;
wire         backend_active;

fec_backend #(
    .DECODE_ENGINES (DECODE_ENGINES)
) u_backend (
    .clk               (clk_core),
    .clk_engine        ({DECODE_ENGINES{clk_core}}),
    .rst_n             (rst_core_n),
    .slice_id          (SLICE_ID),
    .set_use_hints     (set_use_hints),
    .set_backlog_limit (set_backlog_limit),
    .free_valid        (free_valid),
    .free_slot         (free_slot),
    .alloc             (alloc),
    .alloc_port        (alloc_port),
    .pay_valid         (pay_valid),
    .pay_slot          (pay_slot),
    .pay_index         (pay_index),
    .pay_data          (pay_data),
    .era_valid         (era_valid),
    .era_slot          (era_slot),
    .era_index         (era_index),
    .era_data          (era_data),
    .cw_valid          (cw_valid),
    .cw_slot           (cw_slot),
    .cw_port           (cw_port),
    .cw_syndromes      (cw_syndromes),
    .cw_zero           (cw_zero),
    .cw_erasures       (cw_erasures),
    .cw_blocks         (cw_blocks),
    .cw_sop            (cw_sop),
    .cw_time           (cw_time),
    .cw_late           (cw_late),
    .cw_cut            (cw_cut),
    .cw_tail_valid     (cw_tail_valid),
    .cw_tail_slot      (cw_tail_slot),
    .cw_tail_eop       (cw_tail_eop),
    .mac_valid         (mac_valid),
    .mac_port          (mac_port),
    .mac_sop           (mac_sop),
    .mac_eop           (mac_eop),
    .mac_header        (mac_header),
    .mac_data          (mac_data),
    .mac_time          (mac_time),
    .evt_valid         (evt_valid),
    .evt_port          (evt_port),
    .evt_corrected     (evt_corrected),
    .evt_symbols       (evt_symbols),
    .evt_uncorrectable (evt_uncorrectable),
    .evt_late          (evt_late),
    .latency_valid     (latency_valid),
    .latency_cycles    (latency_cycles),
    .engine_active     (engine_active),
    .active            (backend_active)
);

// CHECK COUNTS
int checks = 0;
int failures = 0;

task automatic fail(string text);
    failures++;
    if (failures <= 30)
        $display("FAIL cycle %0d: %s", cycle, text);
endtask

task automatic check(bit condition, string text);
    checks++;
    if (!condition)
        fail(text);
endtask

// GF(2^8) TABLES
int gf_exp [0:511];
int gf_log [0:255];

function automatic int gf_mul(int a, int b);
    if (a == 0 || b == 0)
        return 0;
    return gf_exp[gf_log[a] + gf_log[b]];
endfunction

initial begin
    int x;
    x = 1;
    for (int i = 0; i < 255; i++) begin
        gf_exp[i] = x;
        gf_exp[i + 255] = x;
        gf_log[x] = i;
        x = x << 1;
        if (x & 256)
            x = x ^ 'h11D;
    end
    gf_exp[510] = gf_exp[0];
    gf_exp[511] = gf_exp[1];
end

// CODEWORDS, BY A RUNNING NUMBER
// The back end frees a buffer slot as soon as the last block is read, before
// that block is at mac_, so the testbench keeps its codewords under their own
// numbers and maps each buffer slot to the codeword that holds it.
int        codeword_of_slot [0:17];
int        slot_of_codeword [0:255];
int        next_codeword = 0;

bit [64:0] good_block [0:255][0:26];
bit [64:0] received_block [0:255][0:26];
bit [63:0] payload_word [0:255][0:27];
int        word_count [0:255];
bit  [7:0] error_value [0:255][0:254];
int        erasure_position [0:255][0:26];
int        erasure_count [0:255];
int        error_total [0:255];
int        errors_outside [0:255];
bit [255:0] syndrome_value [0:255];
int        slot_port [0:255];
int        slot_blocks [0:255];
bit        slot_sop [0:255];
bit [31:0] slot_time [0:255];
bit        slot_late [0:255];
bit        slot_cut [0:255];
bit        slot_clean [0:255];
bit        slot_eop [0:255];
int        slot_tail_cycle [0:255];
int        slot_end_cycle [0:255];
int        slot_ready_cycle [0:255];
int        slot_start_cycle [0:255];
int        slot_first_cycle [0:255];
int        slot_head_cycle [0:255];
int        slot_record_cycle [0:255];
int        slot_known_from [0:255];    // first cycle with the verdict known or no decoding needed
int        slot_passed_at [0:255];     // sent ahead without its verdict
int        slot_pass_place [0:255];
bit        slot_head_by_drop [0:255];  // reached the head of the line as the one ahead was dropped
bit        slot_known_at_record [0:255];
int        slot_order [0:255];         // order in which the codewords took their buffer slots
bit        follow_before [0:255];      // the decided-followers condition held in the cycle before
int        taken_order = 0;
int        slot_sent [0:255];
bit        slot_decided [0:255];
bit        slot_skipped [0:255];
bit        slot_hints [0:255];
bit        slot_expect_good [0:255];

int port_queue [0:7][$];
int started_order [$];

typedef struct packed {
    bit [2:0] port;
    bit       corrected;
    bit [5:0] symbols;
    bit       uncorrectable;
    bit       late;
} event_t;

event_t event_queue [$];

// STATISTICS
int codewords_out = 0;
int codewords_in = 0;
int skipped_count = 0;
int corrected_count = 0;
int uncorrectable_count = 0;
int bypass_count = 0;
int engine_latency_min = 1000;
int engine_latency_max = 0;
int bypass_latency_min = 1000;
int bypass_latency_max = 0;
int last_event_cycle = -100;
int latency_expected = 0;
int timed_count = 0;
int core_reset_active = 0;

// TRAFFIC SETTINGS
int weight_clean = 35;
int weight_correctable = 40;
int weight_heavy = 15;
int weight_hint_heavy = 0;
int cut_percent = 6;
int long_tail_percent = 10;
int swap_cycles = 1;
int held_tail_codeword = -1;
int held_tail_cycles = 250;
int burst_length_max = 6;
bit one_block = 1'b0;           // every codeword has one data block
bit traffic_on = 1'b0;
int codewords_left [0:7];

// SYNDROMES OF AN ERROR PATTERN
function automatic bit [255:0] syndromes_of(int slot);
    bit [255:0] value;
    value = '0;
    for (int i = 0; i < 32; i++) begin
        int sum;
        sum = 0;
        for (int k = 0; k < 255; k++) begin
            if (error_value[slot][k] != 0)
                sum = sum ^ gf_mul(error_value[slot][k], gf_exp[(i * (254 - k)) % 255]);
        end
        value[8 * i +: 8] = sum[7:0];
    end
    return value;
endfunction

// CODEWORD GENERATION
// Builds the payload, the received words, the error pattern, the erasure
// list and the expected verdict of a new codeword in a buffer slot.
function automatic int make_codeword(int buffer_slot, int port, int blocks, bit cut, bit sop, bit late, bit hints);
    int slot;
    bit [1791:0] payload;
    bit [1791:0] received;
    int kind;
    int draw;
    int errors;
    int erasures;
    int limit_symbol;
    int candidates [$];

    slot = next_codeword;
    next_codeword = (next_codeword + 1) % 256;
    codeword_of_slot[buffer_slot] = slot;
    slot_of_codeword[slot] = buffer_slot;
    payload = '0;
    for (int b = 0; b < blocks; b++) begin
        bit [64:0] block;
        block = {$urandom(), $urandom(), 1'b0};
        block[0] = $urandom_range(0, 1);
        payload[65 * b +: 65] = block;
        good_block[slot][b] = block;
    end
    for (int k = 0; k < 255; k++)
        error_value[slot][k] = 8'd0;
    erasure_count[slot] = 0;

    // Symbols that lie fully inside the sent data blocks, and the parity.
    limit_symbol = (65 * blocks) / 8;
    for (int k = 0; k < limit_symbol; k++)
        candidates.push_back(k);
    for (int k = 223; k < 255; k++)
        candidates.push_back(k);
    candidates.shuffle();

    draw = $urandom_range(0, weight_clean + weight_correctable + weight_heavy + weight_hint_heavy - 1);
    if (draw < weight_clean)
        kind = 0;
    else if (draw < weight_clean + weight_correctable)
        kind = 1;
    else if (draw < weight_clean + weight_correctable + weight_heavy)
        kind = 2;
    else
        kind = 3;

    errors = 0;
    erasures = 0;
    if (kind == 1)
        errors = $urandom_range(1, 16);
    else if (kind == 2)
        errors = $urandom_range(17, 24);

    // Erasure hints mark the symbol of a data block's header bit.
    if (kind == 1 || kind == 3) begin
        int hinted [$];
        for (int b = 0; b < blocks; b++)
            hinted.push_back((65 * b) / 8);
        hinted.shuffle();
        if (kind == 1)
            erasures = $urandom_range(0, 32 - 2 * errors < blocks ? 32 - 2 * errors : blocks);
        else
            erasures = blocks < 12 ? blocks : $urandom_range(12, blocks);
        if ($urandom_range(0, 2) == 0 && kind == 1)
            erasures = 0;
        for (int n = 0; n < erasures; n++) begin
            erasure_position[slot][n] = hinted[n];
            // Most hinted symbols are really wrong, and all of them in the
            // codewords that only the hints make correctable.
            if (kind == 3 || $urandom_range(0, 3) != 0)
                error_value[slot][hinted[n]] = $urandom_range(1, 255);
        end
        erasure_count[slot] = erasures;
        if (kind == 3)
            errors = (32 - erasures) / 2;
    end

    // Errors at positions not hinted.
    begin
        int placed;
        placed = 0;
        foreach (candidates[i]) begin
            bit hinted_here;
            hinted_here = 1'b0;
            for (int n = 0; n < erasures; n++)
                if (erasure_position[slot][n] == candidates[i])
                    hinted_here = 1'b1;
            if (placed < errors && !hinted_here && error_value[slot][candidates[i]] == 0) begin
                error_value[slot][candidates[i]] = $urandom_range(1, 255);
                placed++;
            end
        end
    end

    error_total[slot] = 0;
    errors_outside[slot] = 0;
    for (int k = 0; k < 255; k++) begin
        if (error_value[slot][k] != 0) begin
            bit hinted_here;
            error_total[slot]++;
            hinted_here = 1'b0;
            for (int n = 0; n < erasure_count[slot]; n++)
                if (erasure_position[slot][n] == k)
                    hinted_here = 1'b1;
            if (!hinted_here)
                errors_outside[slot]++;
        end
    end

    received = payload;
    for (int k = 0; k < 223; k++)
        received[8 * k +: 8] = received[8 * k +: 8] ^ error_value[slot][k];
    for (int b = 0; b < blocks; b++)
        received_block[slot][b] = received[65 * b +: 65];

    // Words 0 to blocks (0 to 27 when full). Bits past the data and extra words
    // of a shortened codeword carry what followed on the line.
    word_count[slot] = blocks == 27 ? 28 : blocks + 1;
    for (int j = 0; j < 28; j++) begin
        payload_word[slot][j] = received[64 * j +: 64];
        if (64 * j + 64 > 65 * blocks)
            for (int i = 0; i < 64; i++)
                if (64 * j + i >= 65 * blocks)
                    payload_word[slot][j][i] = $urandom_range(0, 1);
    end
    if (blocks < 27 && !cut)
        word_count[slot] = (blocks + 4 < 28) ? blocks + 4 : 28;

    syndrome_value[slot] = syndromes_of(slot);
    slot_port[slot] = port;
    slot_blocks[slot] = blocks;
    slot_sop[slot] = sop;
    slot_time[slot] = $urandom();
    slot_late[slot] = late;
    slot_cut[slot] = cut;
    slot_clean[slot] = syndrome_value[slot] == '0;
    slot_hints[slot] = hints;
    slot_tail_cycle[slot] = -1;
    slot_end_cycle[slot] = -1;
    slot_ready_cycle[slot] = -1;
    slot_start_cycle[slot] = -1;
    slot_first_cycle[slot] = -1;
    slot_head_cycle[slot] = -1;
    slot_sent[slot] = 0;
    slot_decided[slot] = 1'b0;
    slot_skipped[slot] = 1'b0;
    slot_record_cycle[slot] = -1;
    slot_known_from[slot] = 32'h7FFF_FFFF;
    slot_passed_at[slot] = -1;
    slot_order[slot] = taken_order++;
    slot_head_by_drop[slot] = 1'b0;
    follow_before[slot] = 1'b0;
    return slot;
endfunction

// Expected verdict of a decoded codeword.
function automatic bit correctable(int slot, bit hints);
    if (hints)
        return 2 * errors_outside[slot] + erasure_count[slot] <= 32;
    return 2 * error_total[slot] <= 32;
endfunction

// RECEIVE SIDE MODEL
// Ports are served in slots of 32 input words with one idle cycle between.
// A codeword takes 32 input words (fewer when shortened or cut); payload words
// are written one per input word, erasure words as they fill, and the
// codeword end follows one to four cycles after its last input word.
int  port_slot [0:7];
int  port_word [0:7];
int  port_length [0:7];
int  port_gap [0:7];
int  port_burst_left [0:7];
bit  port_in_burst [0:7];
int  serve_port = 0;
int  serve_left = 0;
int  serve_idle = 0;
int  held_tail_cycle = -1;
int  held_tail_slot = -1;

int  end_queue_cycle [$];
int  end_queue_slot [$];
int  tail_queue_cycle [$];
int  tail_queue_slot [$];

function automatic bit ports_busy();
    for (int p = 0; p < 8; p++)
        if (codewords_left[p] != 0 || port_slot[p] >= 0)
            return 1'b1;
    return 1'b0;
endfunction

function automatic void reset_model();
    for (int p = 0; p < 8; p++) begin
        port_slot[p] = -1;
        port_word[p] = 0;
        port_gap[p] = $urandom_range(0, 40);
        port_burst_left[p] = 0;
        port_in_burst[p] = 1'b0;
        port_queue[p].delete();
    end
    end_queue_cycle.delete();
    end_queue_slot.delete();
    tail_queue_cycle.delete();
    tail_queue_slot.delete();
    started_order.delete();
    event_queue.delete();
    serve_left = 0;
    serve_idle = 0;
    held_tail_cycle = -1;
    held_tail_slot = -1;
endfunction

task automatic drive_receive(int now);
    int p;
    alloc = 1'b0;
    pay_valid = 1'b0;
    era_valid = 1'b0;
    cw_valid = 1'b0;
    cw_tail_valid = 1'b0;
    if (core_reset_active != 0)
        return;

    // codeword end pulses, one a cycle
    if (end_queue_cycle.size() != 0 && end_queue_cycle[0] <= now) begin
        int slot;
        slot = end_queue_slot.pop_front();
        void'(end_queue_cycle.pop_front());
        cw_valid = 1'b1;
        cw_slot = slot_of_codeword[slot];
        cw_port = slot_port[slot];
        cw_syndromes = syndrome_value[slot];
        cw_zero = slot_clean[slot];
        cw_erasures = erasure_count[slot];
        cw_blocks = slot_blocks[slot];
        cw_sop = slot_sop[slot];
        cw_time = slot_sop[slot] ? slot_time[slot] : $urandom();
        cw_late = slot_late[slot];
        cw_cut = slot_cut[slot];
        slot_end_cycle[slot] = now;
        port_queue[slot_port[slot]].push_back(slot);
        codewords_in++;
    end

    // tail releases, one a cycle, a held one first
    if (held_tail_slot >= 0 && held_tail_cycle <= now) begin
        cw_tail_valid = 1'b1;
        cw_tail_slot = slot_of_codeword[held_tail_slot];
        cw_tail_eop = slot_eop[held_tail_slot];
        slot_tail_cycle[held_tail_slot] = now;
        held_tail_slot = -1;
    end else if (tail_queue_cycle.size() != 0 && tail_queue_cycle[0] <= now) begin
        int slot;
        slot = tail_queue_slot.pop_front();
        void'(tail_queue_cycle.pop_front());
        cw_tail_valid = 1'b1;
        cw_tail_slot = slot_of_codeword[slot];
        cw_tail_eop = slot_eop[slot];
        slot_tail_cycle[slot] = now;
    end

    // input word of the port being served
    if (serve_idle != 0) begin
        serve_idle--;
        return;
    end
    if (serve_left == 0) begin
        for (int i = 1; i <= 8; i++) begin
            p = (serve_port + i) % 8;
            if (codewords_left[p] != 0 || port_slot[p] >= 0)
                break;
        end
        serve_port = p;
        serve_left = 32;
    end
    p = serve_port;
    serve_left--;
    if (serve_left == 0)
        serve_idle = swap_cycles;

    if (port_slot[p] < 0) begin
        if (port_gap[p] != 0) begin
            port_gap[p]--;
            return;
        end
        if (codewords_left[p] == 0 || !free_valid)
            return;
        begin
            int slot;
            int blocks;
            bit cut;
            bit sop;
            bit last;
            sop = !port_in_burst[p];
            if (sop)
                port_burst_left[p] = $urandom_range(1, burst_length_max);
            port_in_burst[p] = 1'b1;
            port_burst_left[p]--;
            last = port_burst_left[p] == 0 || codewords_left[p] == 1;
            cut = last && $urandom_range(0, 99) < cut_percent;
            blocks = 27;
            if (one_block)
                blocks = 1;
            else if (last && (cut || $urandom_range(0, 1) == 0))
                blocks = $urandom_range(1, 27);
            slot = make_codeword(free_slot, p, blocks, cut, sop, last && $urandom_range(0, 3) == 0, set_use_hints);
            slot_eop[slot] = last;
            alloc = 1'b1;
            alloc_port = p;
            port_slot[p] = slot;
            port_word[p] = 0;
            port_length[p] = cut ? word_count[slot] : ((blocks + 4) * 66 + 63) / 64;
            if (port_length[p] < word_count[slot])
                port_length[p] = word_count[slot];
            codewords_left[p]--;
            if (last) begin
                port_in_burst[p] = 1'b0;
                port_gap[p] = one_block ? $urandom_range(1, 2) : $urandom_range(2, 20);
            end
        end
    end

    begin
        int slot;
        int w;
        slot = port_slot[p];
        w = port_word[p];
        if (w < word_count[slot]) begin
            pay_valid = 1'b1;
            pay_slot = slot_of_codeword[slot];
            pay_index = w;
            pay_data = w < 28 ? payload_word[slot][w] : 64'd0;
        end
        // Complete erasure words as they fill, the last partial one at the end.
        begin
            int full;
            int words;
            full = erasure_count[slot] / 8;
            words = (erasure_count[slot] + 7) / 8;
            for (int n = 0; n < words; n++) begin
                bit now_write;
                now_write = (n < full) ? (w == 3 + 6 * n) : (w == port_length[p] - 1);
                if (now_write) begin
                    era_valid = 1'b1;
                    era_slot = slot_of_codeword[slot];
                    era_index = n;
                    era_data = {$urandom(), $urandom()};
                    for (int i = 0; i < 8; i++)
                        if (8 * n + i < erasure_count[slot])
                            era_data[8 * i +: 8] = erasure_position[slot][8 * n + i];
                end
            end
        end
        port_word[p] = w + 1;
        if (port_word[p] == port_length[p]) begin
            int end_at;
            int tail_at;
            end_at = now + $urandom_range(1, 4);
            if (end_queue_cycle.size() != 0 && end_queue_cycle[$] >= end_at)
                end_at = end_queue_cycle[$] + 1;
            end_queue_cycle.push_back(end_at);
            end_queue_slot.push_back(slot);
            // A held tail stays out of the queue, so only its own codeword waits.
            if (slot == held_tail_codeword) begin
                held_tail_cycle = end_at + held_tail_cycles;
                held_tail_slot = slot;
                held_tail_codeword = -1;
            end else begin
                if ($urandom_range(0, 99) < long_tail_percent)
                    tail_at = end_at + $urandom_range(20, 120);
                else
                    tail_at = end_at + $urandom_range(0, 3) - 1;
                if (tail_queue_cycle.size() != 0 && tail_queue_cycle[$] >= tail_at)
                    tail_at = tail_queue_cycle[$] + 1;
                // Tail releases stay in order, so a long one delays those behind it.
                tail_queue_cycle.push_back(tail_at);
                tail_queue_slot.push_back(slot);
            end
            port_slot[p] = -1;
        end
    end
endtask

// ENGINE START AND RESULT MONITOR
// The free buffer slots are read from the output stage's free mask, since the
// interface does not fix the cycle in which a slot is freed.
bit few_before = 1'b0;

always @(negedge clk_core)
    few_before <= $countones(u_backend.u_output.free_mask) < 2;

// BACKLOG, SHEDDING AND PASS MODEL
// The waiting line holds the errored codewords that ended and did not enter
// an engine, in arrival order. The slice's shed flag is read and checked
// against the rules that start and end shedding, and every skip is checked
// against the rule that allows it. The interface leaves three times open.
// The bench allows the two cycles that it gives the skip for decided
// followers to the skip while shedding and to the end of shedding, and eight
// cycles for a syndrome save, whose four words an erasure write of the
// receive side may delay.
localparam int SAVE_CYCLES = 8;         // codeword end to the end of its syndrome save
localparam int SHED_PASS_CYCLES = 2;    // later record of the port, or the start of shedding, to the skip
localparam int SHED_END_CYCLES = 2;     // end condition to the end of shedding

int  waiting_line [$];
bit  shed_before = 1'b0;         // the slice's shed flag in the cycle before
int  shed_clear_cycles = 0;      // cycles the end condition has held
int  shed_entry = -1;            // the one codeword that may still enter an engine
bit  shed_entry_passed = 1'b0;   // a later one was dropped first, so it is in the start register
bit  shed_expected = 1'b0;       // a record of this cycle starts shedding
int  shed_since = 0;             // first cycle of the slice's shedding
int  overtakes = 0;
int  passed_starts = 0;
int  passed_head_starts = 0;
int  free_min = 18;
int  crowded_cycles = 0;          // cycles with at most one slot free
int  overtake_gap_max = 0;
int  shed_count = 0;
int  shed_pass_count = 0;
int  follow_pass_count = 0;
int  save_seen_max = 0;
int  shed_pass_delay_max = 0;
int  shed_end_delay_max = 0;

function automatic bit in_line(int slot);
    foreach (waiting_line[i])
        if (waiting_line[i] == slot)
            return 1'b1;
    return 1'b0;
endfunction

function automatic void leave_line(int slot);
    foreach (waiting_line[i])
        if (waiting_line[i] == slot) begin
            waiting_line.delete(i);
            return;
        end
endfunction

// Recorded codewords of a slot's port that took their buffer slots after it
// and hold them with a known verdict or no need of one.
function automatic int decided_followers(int slot, int now);
    int count;
    count = 0;
    for (int b = 0; b < 18; b++) begin
        int other;
        other = codeword_of_slot[b];
        if (other != slot && slot_decided[other] && slot_port[other] == slot_port[slot]
            && slot_order[other] > slot_order[slot] && slot_known_from[other] <= now
            && slot_sent[other] < slot_blocks[other])
            count++;
    end
    return count;
endfunction

// The first record of a later codeword of the slot's port, or -1.
function automatic int next_record(int slot);
    int first;
    first = -1;
    for (int b = 0; b < 18; b++) begin
        int other;
        other = codeword_of_slot[b];
        if (other != slot && slot_decided[other] && slot_port[other] == slot_port[slot]
            && slot_order[other] > slot_order[slot] && (first < 0 || slot_record_cycle[other] < first))
            first = slot_record_cycle[other];
    end
    return first;
endfunction

function automatic int free_slots();
    return $countones(u_backend.u_output.free_mask);
endfunction

// Recorded for an engine and without its verdict.
function automatic bit undecided(int slot, int now);
    return slot_decided[slot] && !slot_known_at_record[slot] && slot_known_from[slot] > now && slot_sent[slot] < slot_blocks[slot];
endfunction

// Reads the back end's own engine ports to time the verdicts and check what
// each engine was given.
always @(negedge clk_core) begin
    if (rst_core_n) begin
        int limit;
        bit shed_now;
        bit limit_drop;
        limit = set_backlog_limit > LIMIT_MAX ? LIMIT_MAX : set_backlog_limit;
        shed_now = u_backend.shed;
        limit_drop = 1'b0;
        shed_expected = 1'b0;

        // Dispatch decision, made in the cycle before the record from the
        // waiting count before that cycle's changes.
        if (u_backend.record_valid) begin
            int slot;
            int waiting;
            int line [$];
            bit errored;
            bit over;
            slot = codeword_of_slot[u_backend.record_slot];
            errored = !slot_clean[slot] && !slot_cut[slot];
            line.delete();
            slot_decided[slot] = 1'b1;
            slot_record_cycle[slot] = cycle;
            slot_skipped[slot] = errored && u_backend.record_known;
            slot_known_at_record[slot] = u_backend.record_known;
            if (u_backend.record_known) begin
                slot_ready_cycle[slot] = cycle;
                slot_expect_good[slot] = !errored && !slot_cut[slot];
                slot_known_from[slot] = cycle + 1;
            end
            check(u_backend.record_known == (!errored || slot_skipped[slot]), "record class");
            check(u_backend.record_uncorrectable == (slot_cut[slot] || slot_skipped[slot]), "record uncorrectable");
            if (errored) begin
                for (int s = 0; s < 256; s++)
                    if (s != slot && slot_decided[s] && !slot_skipped[s] && (slot_start_cycle[s] < 0 || slot_start_cycle[s] >= cycle - 1)
                        && !slot_clean[s] && !slot_cut[s] && slot_end_cycle[s] >= 0 && slot_end_cycle[s] < slot_end_cycle[slot]) begin
                        int at;
                        at = line.size();
                        while (at > 0 && slot_end_cycle[line[at - 1]] > slot_end_cycle[s])
                            at--;
                        line.insert(at, s);
                    end
                waiting = line.size();
                over = waiting >= limit || (few_before && waiting != 0);
                if (shed_before) begin
                    check(slot_skipped[slot], $sformatf("slot %0d waits for an engine while the slice sheds", slot));
                end else if (!over) begin
                    check(!slot_skipped[slot], $sformatf("slot %0d skipped with %0d waiting", slot, waiting));
                end else if (limit >= 2 && u_backend.drop_valid && (slot_passed_at[codeword_of_slot[u_backend.drop_slot]] < 0
                             || waiting >= 2 && codeword_of_slot[u_backend.drop_slot] == line[1])) begin
                    // At the limit the codeword that has waited longest behind
                    // the next in line skips, and the new one waits. That one
                    // may have been sent ahead already.
                    int dropped;
                    dropped = codeword_of_slot[u_backend.drop_slot];
                    limit_drop = 1'b1;
                    check(waiting >= 2 && dropped == line[1],
                          $sformatf("slot %0d dropped at the limit with %0d waiting, expected slot %0d", dropped, waiting,
                                    waiting >= 2 ? line[1] : -1));
                    check(!slot_skipped[slot], $sformatf("slot %0d skipped beside a drop", slot));
                end else begin
                    check(slot_skipped[slot], $sformatf("slot %0d neither skipped nor placed with %0d waiting", slot, waiting));
                    // A waiting codeword behind the next in line takes the
                    // skip instead, unless its syndromes are still being saved.
                    if (limit >= 2 && waiting >= 2) begin
                        if (cycle - slot_end_cycle[line[1]] > save_seen_max)
                            save_seen_max = cycle - slot_end_cycle[line[1]];
                        check(cycle - slot_end_cycle[line[1]] <= SAVE_CYCLES,
                              $sformatf("slot %0d skipped while slot %0d, %0d cycles past its end, could have", slot, line[1],
                                        cycle - slot_end_cycle[line[1]]));
                    end
                end
                if (limit >= 2 && waiting >= limit)
                    shed_expected = 1'b1;
                if (slot_skipped[slot])
                    skipped_count++;
                else
                    waiting_line.push_back(slot);
            end
        end

        // A codeword dropped from the line leaves uncorrectable without an
        // engine: at the limit, while shedding in arrival order behind the
        // start register's codeword, or at the head once it was sent ahead.
        if (u_backend.drop_valid) begin
            int slot;
            slot = codeword_of_slot[u_backend.drop_slot];
            check(slot_start_cycle[slot] < 0, $sformatf("dropped slot %0d had started", slot));
            check(in_line(slot), $sformatf("dropped slot %0d was not waiting", slot));
            if (slot_passed_at[slot] >= 0) begin
                check(waiting_line.size() != 0 && (waiting_line[0] == slot || waiting_line.size() > 1 && waiting_line[1] == slot),
                      $sformatf("slot %0d sent ahead left the line before its head", slot));
            end else if (shed_before) begin
                if (waiting_line.size() != 0 && waiting_line[0] == slot) begin
                    check(!(shed_entry == slot && shed_entry_passed), $sformatf("slot %0d dropped from the start register", slot));
                    if (shed_entry == slot)
                        shed_entry = -1;
                end else begin
                    check(waiting_line.size() > 1 && waiting_line[1] == slot && waiting_line[0] == shed_entry,
                          $sformatf("slot %0d dropped out of arrival order while shedding", slot));
                    shed_entry_passed = 1'b1;
                end
            end else begin
                check(limit_drop, $sformatf("slot %0d dropped below the limit", slot));
            end
            slot_skipped[slot] = 1'b1;
            if (slot_passed_at[slot] < 0) begin
                slot_ready_cycle[slot] = cycle;
                slot_expect_good[slot] = 1'b0;
                skipped_count++;
            end
            if (slot_known_from[slot] > cycle + 1)
                slot_known_from[slot] = cycle + 1;
            leave_line(slot);
            if (waiting_line.size() != 0 && slot_passed_at[waiting_line[0]] >= 0)
                slot_head_by_drop[waiting_line[0]] = 1'b1;
        end

        // Engine starts and results
        for (int e = 0; e < DECODE_ENGINES; e++) begin
            if (u_backend.start_valid[e] && u_backend.start_ready[e]) begin
                int slot;
                int count;
                slot = codeword_of_slot[u_backend.start_tag];
                count = slot_hints[slot] ? erasure_count[slot] : 0;
                slot_start_cycle[slot] = cycle;
                check(u_backend.start_syndromes == syndrome_value[slot], $sformatf("slot %0d started with wrong syndromes", slot));
                check(u_backend.start_erasure_count == count, $sformatf("slot %0d started with %0d erasures, expected %0d",
                      slot, u_backend.start_erasure_count, count));
                for (int n = 0; n < count; n++)
                    check(u_backend.start_erasures[8 * n +: 8] == erasure_position[slot][n],
                          $sformatf("slot %0d erasure %0d wrong", slot, n));
                check(!slot_skipped[slot] && !slot_clean[slot] && !slot_cut[slot], $sformatf("slot %0d should not start", slot));
                // Once sent ahead, only the next in line, which may be in the
                // start register, still enters an engine. The slice also lets
                // one in that reached the head as the one ahead of it was
                // dropped, which the interface does not allow for, so these
                // are counted apart.
                check(slot_passed_at[slot] < 0 || slot_pass_place[slot] == 0 || slot_head_by_drop[slot],
                      $sformatf("slot %0d entered an engine after it was sent ahead from place %0d of the line", slot, slot_pass_place[slot]));
                if (slot_passed_at[slot] >= 0 && slot_pass_place[slot] == 0)
                    passed_starts++;
                else if (slot_passed_at[slot] >= 0)
                    passed_head_starts++;
                // Errored codewords enter the engines in arrival order. The
                // slice lets a codeword go straight to an empty start register
                // past earlier ones whose syndromes are still being saved,
                // which is counted and bounded by SAVE_CYCLES.
                foreach (waiting_line[i]) begin
                    if (waiting_line[i] == slot)
                        break;
                    if (slot_end_cycle[slot] - slot_end_cycle[waiting_line[i]] > overtake_gap_max)
                        overtake_gap_max = slot_end_cycle[slot] - slot_end_cycle[waiting_line[i]];
                    check(slot_passed_at[waiting_line[i]] < 0 && slot_end_cycle[slot] - slot_end_cycle[waiting_line[i]] <= SAVE_CYCLES,
                          $sformatf("slot %0d entered an engine ahead of slot %0d", slot, waiting_line[i]));
                    if (i == 0)
                        overtakes++;
                end
                check(in_line(slot), $sformatf("slot %0d entered an engine without waiting", slot));
                if (shed_before) begin
                    check(slot == shed_entry, $sformatf("slot %0d entered an engine while shedding", slot));
                    shed_entry = -1;
                end
                leave_line(slot);
            end
            if (u_backend.result_valid[e] && u_backend.result_ready[e]) begin
                int slot;
                slot = codeword_of_slot[u_backend.result_tag[5 * e +: 5]];
                check(u_backend.result_uncorrectable[e] == !correctable(slot, slot_hints[slot]),
                      $sformatf("slot %0d verdict %0d, expected %0d", slot, u_backend.result_uncorrectable[e], !correctable(slot, slot_hints[slot])));
                // The verdict of a codeword sent ahead is ignored.
                if (slot_passed_at[slot] < 0 && !slot_skipped[slot]) begin
                    slot_ready_cycle[slot] = cycle;
                    slot_expect_good[slot] = !u_backend.result_uncorrectable[e];
                    if (slot_known_from[slot] > cycle + 1)
                        slot_known_from[slot] = cycle + 1;
                end
            end
        end

        if (shed_now && !shed_before)
            shed_since = cycle;
        if (free_slots() < free_min)
            free_min = free_slots();
        if (free_slots() <= 1)
            crowded_cycles++;

        // Codewords sent ahead without their verdict
        for (int b = 0; b < 18; b++) begin
            if (u_backend.u_output.pass_onehot[b]) begin
                int slot;
                int later;
                bit by_shed;
                bit by_followers;
                slot = codeword_of_slot[b];
                later = next_record(slot);
                by_shed = shed_now && later >= 0 && later < cycle;
                by_followers = follow_before[slot];
                check(undecided(slot, cycle), $sformatf("slot %0d sent ahead with its verdict known", slot));
                check(by_shed || by_followers, $sformatf("slot %0d sent ahead with %0d slots free, %0d decided followers, shed %0d, later record %0d",
                      slot, free_slots(), decided_followers(slot, cycle), shed_now, later));
                if (by_shed) begin
                    shed_pass_count++;
                    if (cycle - (later > shed_since ? later : shed_since) > shed_pass_delay_max)
                        shed_pass_delay_max = cycle - (later > shed_since ? later : shed_since);
                end else begin
                    follow_pass_count++;
                end
                slot_passed_at[slot] = cycle;
                slot_pass_place[slot] = -1;
                foreach (waiting_line[i])
                    if (waiting_line[i] == slot)
                        slot_pass_place[slot] = i;
                slot_known_from[slot] = cycle + 1;
                slot_ready_cycle[slot] = cycle;
                slot_expect_good[slot] = 1'b0;
                skipped_count++;
            end
        end

        // Codewords that had to be sent ahead. The skip for decided followers
        // takes effect two cycles after its condition, and the one while
        // shedding within SHED_PASS_CYCLES of the later record.
        for (int b = 0; b < 18; b++) begin
            int slot;
            bit follow_now;
            slot = codeword_of_slot[b];
            if (undecided(slot, cycle + 1)) begin
                int later;
                later = next_record(slot);
                check(!follow_before[slot], $sformatf("slot %0d not sent ahead with two decided followers and at most one slot free", slot));
                check(!(shed_now && shed_before && later >= 0 && cycle - (later > shed_since ? later : shed_since) > SHED_PASS_CYCLES),
                      $sformatf("slot %0d not sent ahead while shedding, %0d cycles after a later record of its port", slot, cycle - later));
            end
            follow_now = undecided(slot, cycle) && free_slots() <= 1 && decided_followers(slot, cycle) >= 2;
            follow_before[slot] = follow_now;
        end

        // Shedding starts with the record of an errored codeword that found
        // the waiting count at a limit of 2 or more, and ends once no codeword
        // waits and every recorded one has its verdict.
        if (shed_now && !shed_before) begin
            check(shed_expected, "the slice sheds with no codeword at the limit");
            shed_count++;
            shed_entry = waiting_line.size() != 0 ? waiting_line[0] : -1;
            shed_entry_passed = 1'b0;
            shed_clear_cycles = 0;
        end else if (shed_expected) begin
            check(shed_now, "a codeword found the limit and the slice does not shed");
        end
        if (shed_now) begin
            bit clear;
            clear = waiting_line.size() == 0;
            for (int b = 0; b < 18; b++)
                if (!u_backend.u_output.free_mask[b] && undecided(codeword_of_slot[b], cycle))
                    clear = 1'b0;
            shed_clear_cycles = clear ? shed_clear_cycles + 1 : 0;
            check(shed_clear_cycles <= SHED_END_CYCLES, $sformatf("the slice still sheds %0d cycles after the last verdict", shed_clear_cycles));
        end else if (shed_before) begin
            check(shed_clear_cycles > 0, "the slice stops shedding with a codeword waiting or without its verdict");
            if (shed_clear_cycles > shed_end_delay_max)
                shed_end_delay_max = shed_clear_cycles;
        end
        shed_before = shed_now;
    end
end

// FIRST BLOCKS AND THE WRITE QUEUES
// A ready first block should never find a buffer write queue full, since the
// stream keeps each queue at one word and two first blocks fit behind it.
always @(negedge clk_core) begin
    if (rst_core_n)
        check(u_backend.u_output.first_waiting == 18'd0 || u_backend.u_output.queue_full == 2'b00,
              "a ready first block waits for a full write queue");
end

// REGISTERED ARBITRATION STATE
// The output stage registers the hold-back mask, the first-block order, the
// port tails and the buffer's queue flags from the next state. Each must match
// what the state it stands for gives in the same cycle.
always @(negedge clk_core) begin
    if (rst_core_n) begin
        bit [17:0] held;
        bit [17:0] tails;
        bit [1:0] full;
        bit [1:0] busy;
        held = u_backend.u_output.tail_held | u_backend.u_output.slot_fetching
               | (u_backend.u_output.slot_at_last & {18{!u_backend.u_output.gap_clear}});
        check(u_backend.u_output.held_back == held, "registered held-back mask");
        tails = 18'd0;
        for (int p = 0; p < 8; p++)
            if (u_backend.u_output.port_tail_valid[p])
                tails[u_backend.u_output.port_tail_slot[p]] = 1'b1;
        check(u_backend.u_output.slot_port_tail == tails, "registered port tails");
        for (int t = 0; t < 18; t++) begin
            for (int s = 0; s < 18; s++) begin
                bit late_t;
                bit late_s;
                bit older;
                // A pair with a slot not yet recorded since power-up is unknown
                // in a four-state simulator, and no first block reads it.
                if ($isunknown({u_backend.u_output.first_before[t][s], u_backend.u_output.record_older[t][s],
                                u_backend.u_output.slot_overdue[t], u_backend.u_output.slot_overdue[s]}))
                    continue;
                late_t = u_backend.u_output.slot_overdue[t];
                late_s = u_backend.u_output.slot_overdue[s];
                older = u_backend.u_output.record_older[t][s];
                check(u_backend.u_output.first_before[t][s] == (late_t ? late_s && older : late_s || older),
                      $sformatf("registered first-block order of slots %0d and %0d", t, s));
            end
        end
        for (int m = 0; m < 2; m++) begin
            full[m] = u_backend.u_output.u_buffer.queue_count_next[m] == 2'd3;
            busy[m] = u_backend.u_output.u_buffer.queue_count_next[m] != 2'd0;
        end
        check(u_backend.u_output.queue_full == full && u_backend.u_output.queue_busy == busy, "registered write queue flags");
    end
end

// MAC STREAM AND EVENT MONITOR
// Outputs are checked against the reset as the back end sampled it.
bit trace = 1'b0;
bit reset_sampled_n = 1'b0;

always @(posedge clk_core)
    reset_sampled_n <= rst_core_n;

initial trace = $test$plusargs("trace");
always @(negedge clk_core) begin
    if (!reset_sampled_n) begin
        check(!mac_valid && !evt_valid, "stream valid in reset");
    end else if (rst_core_n) begin
        if (mac_valid && trace)
            $display("cycle %0d mac port %0d header %b sop %0d eop %0d data %h, head slot %0d sent %0d", cycle, mac_port[2:0], mac_header,
                     mac_sop, mac_eop, mac_data, port_queue[mac_port[2:0]].size() ? port_queue[mac_port[2:0]][0] : -1,
                     port_queue[mac_port[2:0]].size() ? slot_sent[port_queue[mac_port[2:0]][0]] : -1);
        if (evt_valid && trace)
            $display("cycle %0d event port %0d", cycle, evt_port);
        if (cw_valid && trace)
            $display("cycle %0d codeword end slot %0d port %0d blocks %0d zero %0d cut %0d", cycle, cw_slot, cw_port, cw_blocks, cw_zero, cw_cut);
        if (mac_valid) begin
            int port;
            int slot;
            int b;
            bit [64:0] expected;
            bit good;
            port = mac_port[2:0];
            check(mac_port[4:3] == SLICE_ID, "mac_port slice bits");
            if (port_queue[port].size() == 0) begin
                fail($sformatf("block on port %0d with no codeword", port));
            end else begin
                slot = port_queue[port][0];
                b = slot_sent[slot];
                good = slot_expect_good[slot];
                expected = good ? good_block[slot][b] : received_block[slot][b];
                check(slot_decided[slot], $sformatf("slot %0d block before its decision", slot));
                check(mac_data == expected[64:1], $sformatf("port %0d slot %0d block %0d data %h expected %h",
                      port, slot, b, mac_data, expected[64:1]));
                check(mac_header == (!good ? 2'b00 : (expected[0] ? 2'b10 : 2'b01)),
                      $sformatf("port %0d slot %0d block %0d header %b", port, slot, b, mac_header));
                check(mac_sop == (b == 0 && slot_sop[slot]), $sformatf("slot %0d block %0d sop", slot, b));
                check(mac_time == ((b == 0 && slot_sop[slot]) ? slot_time[slot] : 32'd0), $sformatf("slot %0d block %0d time", slot, b));
                check(mac_eop == (b == slot_blocks[slot] - 1 && slot_eop[slot]), $sformatf("slot %0d block %0d eop", slot, b));

                if (b == 0) begin
                    int since;
                    slot_first_cycle[slot] = cycle;
                    // The figure counts from four cycles before the codeword end pulse.
                    if (u_backend.u_output.slot_timed[slot_of_codeword[slot]]) begin
                        timed_count++;
                        if (cycle - slot_end_cycle[slot] + 4 > latency_expected)
                            latency_expected = cycle - slot_end_cycle[slot] + 4;
                    end
                    started_order.push_back(slot);
                    since = slot_ready_cycle[slot] > slot_head_cycle[slot] ? slot_ready_cycle[slot] : slot_head_cycle[slot];
                    // Latency counts codewords that waited for nothing but their verdict.
                    if (slot_ready_cycle[slot] >= slot_head_cycle[slot]
                        && (slot_blocks[slot] > 1 || slot_tail_cycle[slot] < slot_ready_cycle[slot])) begin
                        if (slot_start_cycle[slot] >= 0) begin
                            if (cycle - since < engine_latency_min) engine_latency_min = cycle - since;
                            if (cycle - since > engine_latency_max) engine_latency_max = cycle - since;
                        end else begin
                            if (cycle - since < bypass_latency_min) bypass_latency_min = cycle - since;
                            if (cycle - since > bypass_latency_max) bypass_latency_max = cycle - since;
                        end
                    end
                end else begin
                    // The started codeword with the fewest blocks left sends. The
                    // comparison is a cycle old, so a codeword that sent in the cycle
                    // before may be one block behind, and a last block may be held.
                    foreach (started_order[i]) begin
                        int other;
                        other = started_order[i];
                        if (other != slot && slot_sent[other] > 0 && slot_sent[other] < slot_blocks[other])
                            check(slot_blocks[other] - slot_sent[other] == 1
                                  || slot_blocks[slot] - slot_sent[slot] <= slot_blocks[other] - slot_sent[other] + 1,
                                  $sformatf("slot %0d block %0d (%0d left) went ahead of slot %0d (%0d left)", slot, b,
                                            slot_blocks[slot] - slot_sent[slot], other, slot_blocks[other] - slot_sent[other]));
                    end
                    // No ready first block waits behind a started codeword.
                    for (int q = 0; q < 8; q++) begin
                        if (port_queue[q].size() != 0) begin
                            int head;
                            int since;
                            head = port_queue[q][0];
                            since = slot_ready_cycle[head] > slot_head_cycle[head] ? slot_ready_cycle[head] : slot_head_cycle[head];
                            if (head != slot && slot_sent[head] == 0 && slot_ready_cycle[head] >= 0 && since >= 0
                                && cycle > since + 8 && (slot_blocks[head] > 1 || (slot_tail_cycle[head] >= 0 && cycle > slot_tail_cycle[head] + 8)))
                                fail($sformatf("codeword %0d (ready %0d, head %0d, blocks %0d, tail %0d) waits behind codeword %0d",
                                     head, slot_ready_cycle[head], slot_head_cycle[head], slot_blocks[head], slot_tail_cycle[head], slot));
                        end
                    end
                end

                if (b == slot_blocks[slot] - 1) begin
                    event_t expected_event;
                    check(slot_tail_cycle[slot] >= 0 && cycle > slot_tail_cycle[slot] + 2,
                          $sformatf("slot %0d last block before its tail", slot));
                    expected_event.port = port;
                    expected_event.corrected = good && slot_start_cycle[slot] >= 0 && error_total[slot] != 0;
                    expected_event.symbols = expected_event.corrected ? error_total[slot] : 0;
                    expected_event.uncorrectable = !good;
                    expected_event.late = slot_late[slot];
                    event_queue.push_back(expected_event);
                    void'(port_queue[port].pop_front());
                    if (port_queue[port].size() != 0)
                        slot_head_cycle[port_queue[port][0]] = cycle;
                    foreach (started_order[i])
                        if (started_order[i] == slot) begin
                            started_order.delete(i);
                            break;
                        end
                    codewords_out++;
                    if (!good)
                        uncorrectable_count++;
                    else if (slot_start_cycle[slot] >= 0)
                        corrected_count++;
                    else
                        bypass_count++;
                end
                slot_sent[slot] = b + 1;
            end
        end

        if (evt_valid) begin
            check(cycle - last_event_cycle >= 4, "events closer than four cycles");
            last_event_cycle = cycle;
            if (event_queue.size() == 0) begin
                fail("event without a codeword");
            end else begin
                event_t got;
                event_t want;
                got.port = evt_port;
                got.corrected = evt_corrected;
                got.symbols = evt_symbols;
                got.uncorrectable = evt_uncorrectable;
                got.late = evt_late;
                want = event_queue.pop_front();
                check(got == want, $sformatf("event %h expected %h", got, want));
            end
        end
    end
end

// DRIVER
always @(negedge clk_core) begin
    if (rst_core_n && traffic_on)
        drive_receive(cycle);
    else begin
        alloc = 1'b0;
        pay_valid = 1'b0;
        era_valid = 1'b0;
        cw_valid = 1'b0;
        cw_tail_valid = 1'b0;
    end
end

// RING ACCESS
task automatic ring_frame(input bit write, input bit [15:0] addr, input bit [31:0] data, input bit ack_in,
                          output bit ack, output bit [31:0] read_data, output bit returned);
    @(negedge clk_ring);
    ring_in_valid = 1'b1;
    ring_in_write = write;
    ring_in_ack = ack_in;
    ring_in_addr = addr;
    ring_in_data = data;
    @(negedge clk_ring);
    ring_in_valid = 1'b0;
    returned = 1'b0;
    for (int i = 0; i < 6 && !returned; i++) begin
        if (ring_out_valid) begin
            returned = 1'b1;
            ack = ring_out_ack;
            read_data = ring_out_data;
            check(ring_out_addr == addr && ring_out_write == write, "ring frame changed on its way");
        end else begin
            @(negedge clk_ring);
        end
    end
endtask

task automatic ring_write(input bit [11:0] index, input bit [31:0] data);
    bit ack;
    bit [31:0] value;
    bit returned;
    ring_frame(1'b1, {NODE, index}, data, 1'b0, ack, value, returned);
    check(returned && ack && value == data, $sformatf("ring write of 0x%03h", index));
endtask

task automatic ring_read(input bit [11:0] index, input bit [31:0] expected);
    bit ack;
    bit [31:0] value;
    bit returned;
    ring_frame(1'b0, {NODE, index}, 32'hDEAD_BEEF, 1'b0, ack, value, returned);
    check(returned && ack && value == expected, $sformatf("ring read of 0x%03h gave %h, expected %h", index, value, expected));
endtask

// Settings in clk_core, compared one ring cycle after the frame is back.
task automatic check_core_settings(bit hints, int burst, int end_threshold, int backlog, bit [31:0] spare);
    @(negedge clk_ring);
    check(set_use_hints == hints && set_burst_threshold == burst && set_end_threshold == end_threshold
          && set_backlog_limit == backlog && set_spare == spare,
          $sformatf("core settings %0d %0d %0d %0d %h", set_use_hints, set_burst_threshold, set_end_threshold,
                    set_backlog_limit, set_spare));
endtask

task automatic ring_tests();
    bit ack;
    bit [31:0] value;
    bit returned;

    // defaults
    ring_read(12'h000, 32'd1);
    ring_read(12'h001, 32'd6);
    ring_read(12'h002, 32'd3);
    ring_read(12'h003, LIMIT_MAX);
    ring_read(12'h004, 32'd0);
    check_core_settings(1'b1, 6, 3, LIMIT_MAX, 32'd0);

    // writes, read back, and the crossing
    ring_write(12'h001, 32'hFFFF_FFF9);
    ring_write(12'h002, 32'd4);
    ring_write(12'h004, 32'hA5C3_0F96);
    ring_read(12'h001, 32'd9);
    ring_read(12'h002, 32'd4);
    ring_read(12'h004, 32'hA5C3_0F96);
    check_core_settings(1'b1, 9, 4, LIMIT_MAX, 32'hA5C3_0F96);
    ring_write(12'h000, 32'd0);
    check_core_settings(1'b0, 9, 4, LIMIT_MAX, 32'hA5C3_0F96);
    ring_write(12'h000, 32'd1);
    ring_write(12'h003, 32'd11);
    check_core_settings(1'b1, 9, 4, 11, 32'hA5C3_0F96);

    // frames the node does not hold
    ring_frame(1'b0, {4'd5, 12'h000}, 32'h1234_5678, 1'b0, ack, value, returned);
    check(returned && !ack && value == 32'h1234_5678, "frame of another node changed");
    ring_frame(1'b1, {NODE, 12'h005}, 32'h0000_0007, 1'b0, ack, value, returned);
    check(returned && !ack && value == 32'h0000_0007, "unused index answered");
    ring_frame(1'b0, {NODE, 12'h012}, 32'h0000_0000, 1'b0, ack, value, returned);
    check(returned && !ack, "index 0x012 answered");
    ring_frame(1'b1, {NODE, 12'h001}, 32'd2, 1'b1, ack, value, returned);
    check(returned && ack && value == 32'd2, "answered frame changed");
    ring_read(12'h001, 32'd9);

    // back to the defaults
    ring_write(12'h001, 32'd6);
    ring_write(12'h002, 32'd3);
    ring_write(12'h003, LIMIT_MAX);
    ring_write(12'h004, 32'd0);
    check_core_settings(1'b1, 6, 3, LIMIT_MAX, 32'd0);
endtask

// STATUS REGISTERS
// A stream of slots with known gaps on the trunk's registered link signals.
task automatic stream_slot(int words, int gap, bit waiting);
    for (int i = 0; i < words; i++) begin
        @(negedge clk_core);
        stream_word = 1'b1;
        stream_first = i == 0;
        stream_last = i == words - 1;
        stream_waiting = waiting;
    end
    repeat (gap) begin
        @(negedge clk_core);
        stream_word = 1'b0;
        stream_first = 1'b0;
        stream_last = 1'b0;
    end
endtask

task automatic status_settle();
    repeat (140) @(negedge clk_core);
    repeat (4) @(negedge clk_ring);
endtask

task automatic status_tests();
    ring_read(12'h010, 32'd0);
    ring_read(12'h011, 32'd0);
    stream_slot(32, 1, 1'b1);
    stream_slot(32, 5, 1'b1);
    stream_slot(12, 30, 1'b0);
    stream_slot(32, 3, 1'b1);
    stream_slot(1, 1, 1'b1);
    stream_slot(32, 0, 1'b0);
    status_settle();
    ring_read(12'h010, 32'd5);
    ring_write(12'h010, 32'd0);
    ring_read(12'h010, 32'd0);
    status_settle();
    ring_read(12'h010, 32'd0);
    stream_slot(32, 2, 1'b1);
    stream_slot(32, 0, 1'b0);
    status_settle();
    ring_read(12'h010, 32'd2);
endtask

// TRAFFIC
task automatic run_traffic(int per_port, int timeout);
    int start;
    for (int p = 0; p < 8; p++)
        codewords_left[p] = per_port;
    traffic_on = 1'b1;
    start = cycle;
    while ((ports_busy() || end_queue_cycle.size() != 0 || tail_queue_cycle.size() != 0 || held_tail_slot >= 0 || event_queue.size() != 0
            || port_queue_total() != 0) && cycle - start < timeout)
        @(negedge clk_core);
    repeat (20) @(negedge clk_core);
    check(port_queue_total() == 0 && event_queue.size() == 0, $sformatf("traffic did not drain: %0d codewords left", port_queue_total()));
endtask

function automatic int port_queue_total();
    int total;
    total = 0;
    for (int p = 0; p < 8; p++)
        total += port_queue[p].size();
    return total;
endfunction

task automatic core_reset(int length);
    @(negedge clk_core);
    rst_core_n = 1'b0;
    core_reset_active = 1;
    traffic_on = 1'b0;
    repeat (length) begin
        @(negedge clk_core);
        check(!free_valid, "free slot offered in reset");
    end
    reset_model();
    for (int s = 0; s < 256; s++)
        slot_decided[s] = 1'b0;
    waiting_line.delete();
    shed_before = 1'b0;
    shed_clear_cycles = 0;
    shed_entry = -1;
    rst_core_n = 1'b1;
    core_reset_active = 0;
endtask

// SEQUENCE
initial begin
    int seed;
    int per_port;
    int idle_start;
    if (!$value$plusargs("codewords=%d", per_port))
        per_port = 80;
    for (int s = 0; s < 256; s++) begin
        slot_decided[s] = 1'b0;
        slot_start_cycle[s] = -1;
    end
    reset_model();
    for (int p = 0; p < 8; p++)
        codewords_left[p] = 0;

    // both resets
    repeat (64) @(negedge clk_core);
    check(!ring_out_valid, "ring output valid in reset");
    @(negedge clk_ring);
    rst_ring_n = 1'b1;
    @(negedge clk_core);
    rst_core_n = 1'b1;
    repeat (8) @(negedge clk_core);
    check(free_valid, "no free slot after reset");

    $display("ring registers and settings crossing");
    ring_tests();

    $display("status registers");
    status_tests();

    $display("mixed traffic, %0d codewords per port", per_port);
    ring_write(12'h011, 32'd0);
    latency_expected = 0;
    run_traffic(per_port, 200000);
    status_settle();
    ring_read(12'h011, latency_expected);
    $display("FIGURE latency_register_cycles %0d", latency_expected);

    // An idle back end reports no activity, so its clock gate may close.
    repeat (10) @(negedge clk_core);
    check(!backend_active && engine_active == '0, "back end busy when idle");

    // Errored codewords arrive every 36 cycles, so one engine stays busy, and
    // one last block waits 250 cycles for its tail. Slots 34 cycles apart
    // leave almost every codeword waiting for the engine. Every codeword that
    // found an engine free must still leave within 81 cycles.
    $display("full load with a held last block");
    weight_clean = 0;
    weight_correctable = 100;
    weight_heavy = 0;
    cut_percent = 0;
    long_tail_percent = 0;
    burst_length_max = 1000;
    swap_cycles = 4;
    held_tail_codeword = (next_codeword + 40) % 256;
    ring_write(12'h011, 32'd0);
    latency_expected = 0;
    timed_count = 0;
    run_traffic(per_port / 2, 200000);
    status_settle();
    ring_read(12'h011, latency_expected);
    check(latency_expected <= 81, $sformatf("latency %0d over 81 cycles with a held last block", latency_expected));
    check(timed_count >= per_port, $sformatf("only %0d codewords found the engines free", timed_count));
    $display("FIGURE latency_held_tail_cycles %0d over %0d codewords", latency_expected, timed_count);
    weight_clean = 35;
    weight_correctable = 40;
    weight_heavy = 15;
    cut_percent = 6;
    long_tail_percent = 10;
    burst_length_max = 6;
    swap_cycles = 1;

    $display("hints off");
    ring_write(12'h000, 32'd0);
    check_core_settings(1'b0, 6, 3, LIMIT_MAX, 32'd0);
    weight_clean = 10;
    weight_correctable = 40;
    weight_heavy = 10;
    weight_hint_heavy = 40;
    run_traffic(per_port / 2, 200000);
    ring_write(12'h000, 32'd1);

    $display("hints on, erasure-heavy traffic");
    check_core_settings(1'b1, 6, 3, LIMIT_MAX, 32'd0);
    run_traffic(per_port / 2, 200000);

    $display("backlog limit 0");
    ring_write(12'h003, 32'd0);
    check_core_settings(1'b1, 6, 3, 0, 32'd0);
    weight_clean = 40;
    weight_correctable = 50;
    weight_heavy = 10;
    weight_hint_heavy = 0;
    run_traffic(per_port / 4, 200000);

    $display("backlog limit 1, errored traffic");
    ring_write(12'h003, 32'd1);
    weight_clean = 0;
    weight_correctable = 90;
    weight_heavy = 10;
    run_traffic(per_port / 2, 200000);

    $display("backlog limit 3, errored traffic, the oldest waiting codeword skips");
    ring_write(12'h003, 32'd3);
    run_traffic(per_port / 2, 200000);

    $display("backlog limit 2, errored traffic, shedding");
    ring_write(12'h003, 32'd2);
    weight_clean = 20;
    weight_correctable = 70;
    weight_heavy = 10;
    run_traffic(per_port / 2, 200000);

    // Bursts of one codeword of one data block follow each other on every
    // port. With one codeword in three errored the waiting count soon
    // reaches the limit of 2, and with one in five at the highest limit
    // decided codewords wait behind undecided ones of their port and the
    // buffer slots run low.
    $display("one-block bursts back to back, backlog limit 2, one in three errored");
    weight_clean = 67;
    weight_correctable = 33;
    weight_heavy = 0;
    cut_percent = 0;
    burst_length_max = 1;
    one_block = 1'b1;
    run_traffic(per_port / 2, 200000);

    $display("one-block bursts back to back, one in five errored");
    ring_write(12'h003, LIMIT_MAX);
    weight_clean = 80;
    weight_correctable = 20;
    run_traffic(per_port, 200000);
    one_block = 1'b0;
    burst_length_max = 6;
    cut_percent = 6;

    ring_write(12'h003, 32'd6);
    weight_clean = 35;
    weight_correctable = 40;
    weight_heavy = 15;

    $display("core reset in traffic");
    ring_write(12'h001, 32'd8);
    ring_write(12'h003, 32'd9);
    for (int p = 0; p < 8; p++)
        codewords_left[p] = 1000;
    traffic_on = 1'b1;
    repeat (1500) @(negedge clk_core);
    core_reset(64);
    repeat (3) @(negedge clk_core);
    check(set_burst_threshold == 8 && set_backlog_limit == 9 && set_use_hints, "settings lost in core reset");
    repeat (5) @(negedge clk_core);
    check(free_valid, "no free slot after core reset");
    run_traffic(per_port / 2, 200000);

    $display("ring reset in traffic");
    for (int p = 0; p < 8; p++)
        codewords_left[p] = per_port / 2;
    traffic_on = 1'b1;
    repeat (800) @(negedge clk_core);
    @(negedge clk_ring);
    rst_ring_n = 1'b0;
    fork
        begin
            bit ack;
            bit [31:0] value;
            bit returned;
            ring_frame(1'b0, {NODE, 12'h001}, 32'd0, 1'b0, ack, value, returned);
            check(!returned, "ring frame returned in reset");
        end
        begin
            repeat (8) begin
                @(negedge clk_ring);
                check(!ring_out_valid, "ring output valid in reset");
            end
        end
    join
    rst_ring_n = 1'b1;
    ring_read(12'h001, 32'd6);
    check_core_settings(1'b1, 6, 3, LIMIT_MAX, 32'd0);
    run_traffic(0, 200000);

    $display("codewords in %0d, out %0d: %0d bypassed, %0d corrected, %0d uncorrectable (%0d past the engines)",
             codewords_in, codewords_out, bypass_count, corrected_count, uncorrectable_count, skipped_count);
    $display("FIGURE latency_after_verdict_engine_cycles %0d to %0d", engine_latency_min, engine_latency_max);
    $display("FIGURE latency_after_decision_bypass_cycles %0d to %0d", bypass_latency_min, bypass_latency_max);
    $display("shedding %0d times, %0d codewords sent ahead while shedding and %0d for decided followers",
             shed_count, shed_pass_count, follow_pass_count);
    $display("buffer slots free at least %0d, at most one free in %0d cycles", free_min, crowded_cycles);
    $display("%0d codewords entered an engine after they were sent ahead from the head of the line, %0d after reaching it by a drop",
             passed_starts, passed_head_starts);
    $display("%0d codewords entered an engine ahead of an earlier one, up to %0d cycles apart at their ends", overtakes, overtake_gap_max);
    $display("measured: save %0d cycles, pass while shedding %0d cycles after the later record, shedding ends %0d cycles after its condition",
             save_seen_max, shed_pass_delay_max, shed_end_delay_max);
    check(shed_count != 0 && shed_pass_count != 0 && follow_pass_count != 0,
          "the traffic never made the slice shed or send a codeword ahead of both kinds");
    $display("backend: %0d passed, %0d failed", checks - failures, failures);
    if (failures != 0)
        $error("backend testbench failed");
    $finish;
end

endmodule
