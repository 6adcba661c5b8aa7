// Ports of the slots that the staging has announced and not yet streamed.
module fec_slot_queue (
  input clk_core,
  input rst_core_n,
  input next_valid,                 // registered copy of stg_next_valid
  input [2:0] next_port,
  input word_valid,                 // input register holds a word
  input word_first,
  input [2:0] word_port,
  output reg pending_valid,         // oldest announced slot without a first word
  output reg [2:0] pending_port,
  output reg [2:0] arrived_port     // port of the last slot whose first word came
);

  // An announcement comes four cycles ahead of its slot's first word, and
  // slots start at least two cycles apart, so two entries are enough.
  reg queued_valid;
  reg [2:0] queued_port;

  wire first_arrives = word_valid & word_first;
  wire pending_stays = pending_valid & ~first_arrives;

  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      pending_valid <= 1'b0;
      pending_port <= 3'd0;
      queued_valid <= 1'b0;
      queued_port <= 3'd0;
      arrived_port <= 3'd0;
    end
    else begin
      if (pending_stays) begin
        if (next_valid) begin
          queued_valid <= 1'b1;
          queued_port <= next_port;
        end
      end
      else if (queued_valid) begin
        pending_valid <= 1'b1;
        pending_port <= queued_port;
        queued_valid <= next_valid;
        queued_port <= next_port;
      end
      else begin
        pending_valid <= next_valid;
        pending_port <= next_valid ? next_port : pending_port;
      end
      if (first_arrives)
        arrived_port <= word_port;
    end
  end

endmodule
