// Core side of the settings crossing: toggle synchronizer and capture flops.
module fec_settings_capture #(
    parameter BACKLOG_RESET = 4
) (
    input             clk_core,
    input             rst_core_n,

    input      [46:0] settings_word,
    input             settings_toggle,

    output            set_use_hints,
    output      [3:0] set_burst_threshold,
    output      [3:0] set_end_threshold,
    output      [3:0] set_backlog_limit,
    output     [31:0] set_spare,
    output            set_clear_gap,
    output            set_clear_latency
);

localparam [3:0] BACKLOG_DEFAULT = BACKLOG_RESET;

// TOGGLE
wire toggle_synced;

fec_sync_bit u_toggle_sync (
    .clk      (clk_core),
    .data_in  (settings_toggle),
    .data_out (toggle_synced)
);

// CAPTURE
// The word is taken once right after reset as well, because the ring may hold
// settings written before the core reset and will not toggle again for them.
reg        toggle_seen;
reg        refresh;
reg [46:0] captured;

always @(posedge clk_core) begin
    toggle_seen <= toggle_synced;
    if (!rst_core_n) begin
        refresh <= 1'b1;
        captured <= {2'b00, 32'd0, BACKLOG_DEFAULT, 4'd3, 4'd6, 1'b1};
    end else begin
        refresh <= 1'b0;
        if (refresh || toggle_synced != toggle_seen)
            captured <= settings_word;
    end
end

assign set_use_hints = captured[0];
assign set_burst_threshold = captured[4:1];
assign set_end_threshold = captured[8:5];
assign set_backlog_limit = captured[12:9];
assign set_spare = captured[44:13];
assign set_clear_gap = captured[45];
assign set_clear_latency = captured[46];

endmodule
