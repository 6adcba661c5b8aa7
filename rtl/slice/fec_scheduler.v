// Slot credits and round-robin slot requests of the slice's eight ports.
module fec_scheduler (
  input clk_core,
  input rst_core_n,
  input [7:0] slot_ready,      // registered copy of stg_slot_ready
  input word_valid,            // input register holds a word
  input word_first,
  input [5:0] word_count,      // valid with word_first
  output reg request_valid,    // stg_req_valid
  output reg [2:0] request_port,
  output reg pending_valid,    // oldest request whose first word has not arrived
  output reg [2:0] pending_port
);

  // Staging latency from request register to first word at the input register.
  localparam integer REQUEST_LATENCY = 6;

  reg [1:0] credit [0:7];
  reg [2:0] last_granted;
  reg [5:0] free_in;           // cycles until the stream can take a first word
  reg queued_valid;            // second request without a first word
  reg [2:0] queued_port;

  // STREAM TIMING
  // A request is issued as if every slot still on its way had one word, so
  // that the next request is out in time even when a short slot comes. The
  // true count moves the free time on when the first word arrives. The
  // staging leaves two idle cycles after a slot of one word and one after
  // any other.
  wire first_arrives = word_valid & word_first;
  wire single = word_count == 6'd1;
  wire [5:0] free_shift = single ? free_in : free_in + word_count - 6'd2;
  wire [5:0] free_slot = single ? 6'd3 : word_count + 6'd1;
  wire [5:0] free_now = ~first_arrives ? free_in : (queued_valid ? free_shift : free_slot);
  wire full = pending_valid & queued_valid & ~first_arrives;
  wire stream_ready = free_now <= REQUEST_LATENCY + 1;

  // ROUND ROBIN
  reg [2:0] choice;
  reg choice_valid;
  integer offset;
  always @(*) begin
    choice = last_granted;
    choice_valid = 1'b0;
    for (offset = 8; offset >= 1; offset = offset - 1) begin
      if (credit[(last_granted + offset) % 8] != 2'd0) begin
        choice = (last_granted + offset) % 8;
        choice_valid = 1'b1;
      end
    end
  end

  wire issue = choice_valid & ~full & stream_ready;

  // CREDITS AND REQUEST
  integer port;
  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      for (port = 0; port < 8; port = port + 1)
        credit[port] <= 2'd0;
      last_granted <= 3'd7;
      free_in <= 6'd0;
      request_valid <= 1'b0;
      request_port <= 3'd0;
    end
    else begin
      for (port = 0; port < 8; port = port + 1) begin
        if (slot_ready[port] & ~(issue & (choice == port)) & (credit[port] != 2'd2))
          credit[port] <= credit[port] + 2'd1;
        else if (~slot_ready[port] & issue & (choice == port))
          credit[port] <= credit[port] - 2'd1;
      end
      if (issue)
        free_in <= REQUEST_LATENCY + 3;
      else
        free_in <= (free_now == 6'd0) ? 6'd0 : free_now - 6'd1;
      request_valid <= issue;
      request_port <= choice;
      if (issue)
        last_granted <= choice;
    end
  end

  // OUTSTANDING REQUESTS
  // Two requests may wait for their first word. The older one is the next
  // slot that the receive units prepare for.
  wire pending_stays = pending_valid & ~first_arrives;

  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      pending_valid <= 1'b0;
      pending_port <= 3'd0;
      queued_valid <= 1'b0;
      queued_port <= 3'd0;
    end
    else if (pending_stays) begin
      if (issue) begin
        queued_valid <= 1'b1;
        queued_port <= choice;
      end
    end
    else if (queued_valid) begin
      pending_valid <= 1'b1;
      pending_port <= queued_port;
      queued_valid <= issue;
      queued_port <= choice;
    end
    else begin
      pending_valid <= issue;
      pending_port <= issue ? choice : pending_port;
    end
  end

endmodule
