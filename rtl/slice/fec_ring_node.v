// Slice node of the register ring, holding the slice settings and status.
module fec_ring_node #(
    parameter BACKLOG_RESET = 4
) (
    input             clk_ring,
    input             rst_ring_n,
    input       [1:0] slice_id,

    input             ring_in_valid,
    input             ring_in_write,
    input             ring_in_ack,
    input      [15:0] ring_in_addr,
    input      [31:0] ring_in_data,

    output reg        ring_out_valid,
    output reg        ring_out_write,
    output reg        ring_out_ack,
    output reg [15:0] ring_out_addr,
    output reg [31:0] ring_out_data,

    output     [46:0] settings_word,
    output reg        settings_toggle,

    input      [25:0] status_word,
    input             status_toggle
);

// INPUT REGISTER
reg        in_valid;
reg        in_write;
reg        in_ack;
reg [15:0] in_addr;
reg [31:0] in_data;
reg  [1:0] node_slice;

always @(posedge clk_ring) begin
    if (!rst_ring_n)
        in_valid <= 1'b0;
    else
        in_valid <= ring_in_valid;
    in_write <= ring_in_write;
    in_ack <= ring_in_ack;
    in_addr <= ring_in_addr;
    in_data <= ring_in_data;
    node_slice <= slice_id;
end

// SETTINGS
reg        use_hints;
reg  [3:0] burst_threshold;
reg  [3:0] end_threshold;
reg  [3:0] backlog_limit;
reg [31:0] spare;
reg        clear_gap;       // toggled by a write to 0x010
reg        clear_latency;   // toggled by a write to 0x011

// The settings registers are the held word itself. A new bit for an ECO is
// one more register here and one more capture flop on the core side.
assign settings_word = {clear_latency, clear_gap, spare, backlog_limit, end_threshold, burst_threshold, use_hints};

// STATUS FROM THE CORE
// A status word is taken only when it echoes the clear toggles in force here,
// so that a value sent before a clear reached the core cannot return after it.
wire       status_synced;
reg        status_seen;
reg [15:0] slot_gap;
reg  [7:0] latency;

fec_sync_bit u_status_sync (
    .clk      (clk_ring),
    .data_in  (status_toggle),
    .data_out (status_synced)
);

wire status_current = status_word[25:24] == {clear_latency, clear_gap};
wire status_take = status_synced != status_seen && status_current;

// DECODE
wire       node_match = in_addr[15:12] == {2'b01, node_slice};
wire       setting_match = in_addr[11:3] == 9'd0 && in_addr[2:0] <= 3'd4;
wire       status_match = in_addr[11:1] == 11'h008;
wire       owned = in_valid && !in_ack && node_match && (setting_match || status_match);
wire       write_hit = owned && in_write;

reg [31:0] read_value;

always @* begin
    if (status_match) begin
        read_value = in_addr[0] ? {24'd0, latency} : {16'd0, slot_gap};
    end else begin
        case (in_addr[2:0])
            3'd0: read_value = {31'd0, use_hints};
            3'd1: read_value = {28'd0, burst_threshold};
            3'd2: read_value = {28'd0, end_threshold};
            3'd3: read_value = {28'd0, backlog_limit};
            default: read_value = spare;
        endcase
    end
end

// REGISTER WRITE
reg announce;

always @(posedge clk_ring) begin
    status_seen <= status_synced;
    if (!rst_ring_n) begin
        use_hints <= 1'b1;
        burst_threshold <= 4'd6;
        end_threshold <= 4'd3;
        backlog_limit <= BACKLOG_RESET;
        spare <= 32'd0;
        clear_gap <= 1'b0;
        clear_latency <= 1'b0;
        slot_gap <= 16'd0;
        latency <= 8'd0;
        settings_toggle <= 1'b0;
        announce <= 1'b1;
    end else begin
        if (status_take) begin
            slot_gap <= status_word[15:0];
            latency <= status_word[23:16];
        end
        if (write_hit && status_match) begin
            if (in_addr[0]) begin
                clear_latency <= !clear_latency;
                latency <= 8'd0;
            end else begin
                clear_gap <= !clear_gap;
                slot_gap <= 16'd0;
            end
        end
        if (write_hit && setting_match) begin
            case (in_addr[2:0])
                3'd0: use_hints <= in_data[0];
                3'd1: burst_threshold <= in_data[3:0];
                3'd2: end_threshold <= in_data[3:0];
                3'd3: backlog_limit <= in_data[3:0];
                default: spare <= in_data;
            endcase
        end
        // The toggle also flips once after reset, so that the core takes up
        // the defaults even when the toggle was already low.
        if (write_hit || announce)
            settings_toggle <= !settings_toggle;
        announce <= 1'b0;
    end
end

// OUTPUT REGISTER
always @(posedge clk_ring) begin
    if (!rst_ring_n)
        ring_out_valid <= 1'b0;
    else
        ring_out_valid <= in_valid;
    ring_out_write <= in_write;
    ring_out_ack <= in_ack || owned;
    ring_out_addr <= in_addr;
    ring_out_data <= (owned && !in_write) ? read_value : in_data;
end

endmodule
