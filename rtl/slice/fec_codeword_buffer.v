// Codeword buffer on two word-interleaved SRAMs with a three-word write queue each.
module fec_codeword_buffer (
    input             clk,
    input             rst_n,

    input             pay_valid,
    input       [4:0] pay_slot,
    input       [4:0] pay_index,
    input       [7:0] pay_base,     // row of the word's half, less 7 for words 14 to 27
    input      [63:0] pay_data,

    input             read_even,
    input             read_odd,
    input       [7:0] read_address,
    output reg [63:0] read_even_data,
    output reg [63:0] read_odd_data,

    output      [1:0] queue_busy,
    output      [1:0] queue_full,
    output reg [23:0] write_pending,
    output            active
);

integer m;
integer k;

// A codeword's words 0 to 13 and 14 to 27 each take a half slot of 7 rows
// in both macros, so word j sits in macro j[0] at its half's base row plus
// j[4:1] (the upper half's base is kept 7 rows low). A read always
// wins its macro, and a write that meets one waits in the macro's queue of
// three words. Reads are registered here and reach the macros one cycle
// after the request. A stream read is asked for only when its macro's queue
// will be empty then, so stream reads keep a queue at one word. A first
// block reads both macros and is asked for while neither queue will hold
// three words, so two first blocks in a row always fit.

// READ REQUEST REGISTER
reg        request_even;
reg        request_odd;
reg  [7:0] request_address;

always @(posedge clk) begin
    if (!rst_n) begin
        request_even <= 1'b0;
        request_odd <= 1'b0;
    end else begin
        request_even <= read_even;
        request_odd <= read_odd;
    end
    request_address <= read_address;
end

// INPUT REGISTER
reg        pay_hold;
reg  [4:0] pay_hold_slot;
reg  [7:0] pay_address;
reg        pay_macro;
reg [63:0] pay_word;

always @(posedge clk) begin
    if (!rst_n)
        pay_hold <= 1'b0;
    else
        pay_hold <= pay_valid;
    pay_hold_slot <= pay_slot;
    pay_address <= pay_base + {4'd0, pay_index[4:1]};
    pay_macro <= pay_index[0];
    pay_word <= pay_data;
end

// WRITE QUEUES
reg  [1:0] queue_count [0:1];
reg  [1:0] queue_head [0:1];
reg  [7:0] queue_address [0:1][0:2];
reg  [4:0] queue_slot [0:1][0:2];
reg [63:0] queue_word [0:1][0:2];
reg  [1:0] queue_count_next [0:1];
reg  [1:0] queue_tail [0:1];
reg  [2:0] queue_sum [0:1];

reg        ram_enable [0:1];
reg        ram_write [0:1];
reg  [7:0] ram_address [0:1];
reg [63:0] ram_write_data [0:1];
reg        enqueue [0:1];
reg        dequeue [0:1];

wire [1:0] read_macro = {request_odd, request_even};
wire [1:0] pay_macro_onehot = pay_hold ? {pay_macro, !pay_macro} : 2'b00;
wire [63:0] ram_read_data [0:1];

always @* begin
    for (m = 0; m < 2; m = m + 1) begin
        ram_enable[m] = 1'b0;
        ram_write[m] = 1'b0;
        ram_address[m] = request_address;
        ram_write_data[m] = pay_word;
        enqueue[m] = 1'b0;
        dequeue[m] = 1'b0;
        queue_sum[m] = {1'b0, queue_head[m]} + {1'b0, queue_count[m]};
        queue_tail[m] = queue_sum[m] >= 3'd3 ? queue_sum[m][1:0] - 2'd3 : queue_sum[m][1:0];
        if (read_macro[m]) begin
            ram_enable[m] = 1'b1;
            enqueue[m] = pay_macro_onehot[m];
        end else if (queue_count[m] != 2'd0) begin
            ram_enable[m] = 1'b1;
            ram_write[m] = 1'b1;
            ram_address[m] = queue_address[m][0];
            ram_write_data[m] = queue_word[m][0];
            if (queue_head[m] == 2'd1) begin
                ram_address[m] = queue_address[m][1];
                ram_write_data[m] = queue_word[m][1];
            end else if (queue_head[m] == 2'd2) begin
                ram_address[m] = queue_address[m][2];
                ram_write_data[m] = queue_word[m][2];
            end
            dequeue[m] = 1'b1;
            enqueue[m] = pay_macro_onehot[m];
        end else if (pay_macro_onehot[m]) begin
            ram_enable[m] = 1'b1;
            ram_write[m] = 1'b1;
            ram_address[m] = pay_address;
        end
        queue_count_next[m] = queue_count[m] + {1'b0, enqueue[m]} - {1'b0, dequeue[m]};
    end
end

always @(posedge clk) begin
    for (m = 0; m < 2; m = m + 1) begin
        if (!rst_n) begin
            queue_count[m] <= 2'd0;
            queue_head[m] <= 2'd0;
        end else begin
            queue_count[m] <= queue_count_next[m];
            if (dequeue[m])
                queue_head[m] <= queue_head[m] == 2'd2 ? 2'd0 : queue_head[m] + 2'd1;
        end
        if (enqueue[m]) begin
            queue_address[m][queue_tail[m]] <= pay_address;
            queue_slot[m][queue_tail[m]] <= pay_hold_slot;
            queue_word[m][queue_tail[m]] <= pay_word;
        end
    end
end

// Entry k holds a word when it lies within count entries of the head.
reg [2:0] entry_used [0:1];

always @* begin
    for (m = 0; m < 2; m = m + 1) begin
        for (k = 0; k < 3; k = k + 1)
            entry_used[m][k] = (k >= queue_head[m] ? k - queue_head[m] : k + 3 - queue_head[m]) < queue_count[m];
    end
end

// Queue state in the cycle the next request reaches the macros. The count
// is registered for both cases of the next cycle, a read of the macro or
// none, and the read request picks one, to keep the adder off the arbiter's
// path.
reg [2:0] queue_sum_next [0:1];   // count with the next write, if any
reg [1:0] busy_reading;
reg [1:0] busy_idle;
reg [1:0] full_reading;
reg [1:0] full_idle;

always @* begin
    for (m = 0; m < 2; m = m + 1)
        queue_sum_next[m] = {1'b0, queue_count_next[m]} + {2'd0, pay_valid && pay_index[0] == m[0]};
end

always @(posedge clk) begin
    for (m = 0; m < 2; m = m + 1) begin
        if (!rst_n) begin
            busy_reading[m] <= 1'b0;
            busy_idle[m] <= 1'b0;
            full_reading[m] <= 1'b0;
            full_idle[m] <= 1'b0;
        end else begin
            busy_reading[m] <= queue_sum_next[m] != 3'd0;
            busy_idle[m] <= queue_sum_next[m] >= 3'd2;
            full_reading[m] <= queue_sum_next[m] == 3'd3;
            full_idle[m] <= queue_sum_next[m] == 3'd4;
        end
    end
end

assign queue_busy = (read_macro & busy_reading) | (~read_macro & busy_idle);
assign queue_full = (read_macro & full_reading) | (~read_macro & full_idle);

// RECORDS WITH A WRITE IN FLIGHT
// Registered, and so a superset: a record stays marked one cycle after its
// last write reached its macro.
always @(posedge clk) begin
    if (!rst_n) begin
        write_pending <= 24'd0;
    end else begin
        write_pending <= 24'd0;
        if (pay_valid)
            write_pending[pay_slot] <= 1'b1;
        if (pay_hold)
            write_pending[pay_hold_slot] <= 1'b1;
        for (m = 0; m < 2; m = m + 1) begin
            for (k = 0; k < 3; k = k + 1) begin
                if (entry_used[m][k])
                    write_pending[queue_slot[m][k]] <= 1'b1;
            end
        end
    end
end

// MACROS
fec_ram_256x64 u_even_ram (
    .clk        (clk),
    .enable     (ram_enable[0]),
    .write      (ram_write[0]),
    .address    (ram_address[0]),
    .write_data (ram_write_data[0]),
    .read_data  (ram_read_data[0])
);

fec_ram_256x64 u_odd_ram (
    .clk        (clk),
    .enable     (ram_enable[1]),
    .write      (ram_write[1]),
    .address    (ram_address[1]),
    .write_data (ram_write_data[1]),
    .read_data  (ram_read_data[1])
);

// READ REGISTERS
reg [1:0] read_issued;

always @(posedge clk) begin
    if (!rst_n)
        read_issued <= 2'b00;
    else
        read_issued <= read_macro;
    if (read_issued[0])
        read_even_data <= ram_read_data[0];
    if (read_issued[1])
        read_odd_data <= ram_read_data[1];
end

assign active = pay_hold || queue_count[0] != 2'd0 || queue_count[1] != 2'd0 || read_macro != 2'b00 || read_issued != 2'b00;

endmodule
