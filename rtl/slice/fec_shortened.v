// Syndromes of shortened codewords, rebuilt after their end delimiter.
module fec_shortened (
  input clk_core,
  input rst_core_n,

  // end delimiter after a shortened codeword, block stage
  input short_possible,          // a block where it could be, before the check
  input short_valid,
  input [2:0] short_port,
  input [4:0] short_slot,
  input [4:0] short_blocks,
  input [4:0] short_erasures,
  input short_sop,
  input [31:0] short_time,
  input short_late,
  input [255:0] recent_groups,
  input [26:0] recent_residue,

  // running syndromes of that port, one cycle later
  input [255:0] accumulator_value,

  // result
  output result_valid,
  output [2:0] result_port,
  output [4:0] result_slot,
  output [255:0] result_syndromes,
  output [4:0] result_erasures,
  output [4:0] result_blocks,
  output result_sop,
  output [31:0] result_time,
  output result_late,
  input result_accept,
  output release_valid,
  output [4:0] release_slot,
  input release_accept
);

  // JOBS
  // Waiting jobs in arrival order; the one in place 0 is worked on. End
  // delimiters come at least two cycles apart, and those of one port at
  // least seven of its words apart, against one job per six cycles here.
  // At most five jobs are held when another arrives, so there is no full
  // queue to handle.
  localparam integer JOBS = 6;
  reg [2:0] job_count;
  reg [2:0] job_port [0:JOBS-1];
  reg [4:0] job_slot [0:JOBS-1];
  reg [4:0] job_blocks [0:JOBS-1];
  reg [4:0] job_erasures [0:JOBS-1];
  reg job_sop [0:JOBS-1];
  reg [31:0] job_time [0:JOBS-1];
  reg job_late [0:JOBS-1];
  reg [255:0] job_groups [0:JOBS-1];
  reg [26:0] job_residue [0:JOBS-1];
  reg [255:0] job_running [0:JOBS-1];
  reg job_ready [0:JOBS-1];      // running syndromes taken
  reg capture_pending;
  reg [2:0] capture_place;

  wire job_done;
  wire [2:0] count_after_done = job_count - {2'b00, job_done};
  wire take = short_valid;
  wire [2:0] take_place = count_after_done;
  wire [2:0] capture_target = capture_place - {2'b00, job_done};

  integer place;
  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      job_count <= 3'd0;
      for (place = 0; place < JOBS; place = place + 1)
        job_ready[place] <= 1'b0;
      capture_pending <= 1'b0;
      capture_place <= 3'd0;
    end
    else begin
      job_count <= count_after_done + {2'b00, take};
      if (job_done) begin
        for (place = 0; place < JOBS - 1; place = place + 1)
          job_ready[place] <= job_ready[place + 1];
      end
      if (capture_pending)
        job_ready[capture_target] <= 1'b1;
      if (take)
        job_ready[take_place] <= 1'b0;
      capture_pending <= take;
      capture_place <= take_place;
    end
  end

  // REBUILD
  // The stream took every block of an open codeword by its position, so the
  // parity blocks of a shortened codeword (k data blocks) went in as blocks
  // k..k+3. Two Horner sequences run side by side over the four groups fed
  // last: R replays them from zero with the k data bits of the first group
  // cleared, so that A xor R is the data-only state after word k, three steps
  // on. P adds up the parity blocks, cut back out of the groups. The result is
  // (A xor R) times alpha^(F i) xor P, where F carries the data state over the
  // zero words and the parity steps (223 - 8k for k up to 23, then 24, 16, 8).
  // The front takes six cycles a job and the back two, and they overlap.

  // GF(2^8) CONSTANTS
  function [7:0] gf_power;
    input integer exponent;
    integer count;
    reg [7:0] value;
    begin
      value = 8'h01;
      for (count = 0; count < exponent % 255; count = count + 1)
        value = {value[6:0], 1'b0} ^ (value[7] ? 8'h1D : 8'h00);
      gf_power = value;
    end
  endfunction

  function [255:0] scale_table;
    input integer data_blocks;
    integer exponent;
    integer i;
    begin
      if (data_blocks <= 23)
        exponent = 223 - 8 * data_blocks;
      else
        exponent = 8 * (27 - data_blocks);
      for (i = 0; i < 32; i = i + 1)
        scale_table[8 * i +: 8] = gf_power(exponent * i);
    end
  endfunction

  function [7:0] gf_multiply;
    input [7:0] a;
    input [7:0] b;
    integer n;
    reg [7:0] product;
    reg [7:0] shifted;
    begin
      product = 8'd0;
      shifted = a;
      for (n = 0; n < 8; n = n + 1) begin
        if (b[n])
          product = product ^ shifted;
        shifted = {shifted[6:0], 1'b0} ^ (shifted[7] ? 8'h1D : 8'h00);
      end
      gf_multiply = product;
    end
  endfunction

  // FRONT
  // A job is started as soon as it waits in place 0. Its running syndromes
  // are needed only at the hand-off, three cycles after they are taken.
  reg front_busy;
  reg [2:0] front_step;          // next group to evaluate, 5 at the hand-off
  reg back_busy;
  reg back_result;               // 1: result waiting, 0: release waiting

  wire [4:0] blocks = job_blocks[0];
  wire start = ~front_busy & (job_count != 3'd0);
  wire evaluate = start | (front_busy & (front_step <= 3'd3));
  wire [1:0] step = start ? 2'd0 : front_step[1:0];
  wire handoff = front_busy & (front_step == 3'd5) & job_ready[0] & ~back_busy;
  assign job_done = handoff;

  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      front_busy <= 1'b0;
      front_step <= 3'd0;
    end
    else if (start) begin
      front_busy <= 1'b1;
      front_step <= 3'd1;
    end
    else if (handoff) begin
      front_busy <= 1'b0;
    end
    else if (front_busy & (front_step != 3'd5)) begin
      front_step <= front_step + 3'd1;
    end
  end

  // GROUPS OF THE STEP
  wire [255:0] groups = job_groups[0];
  wire [26:0] residue = job_residue[0];
  wire [4:0] position = blocks + {3'd0, step};
  reg [63:0] group_now;
  reg [63:0] group_after;
  always @(*) begin
    case (step)
      2'd0: group_now = groups[63:0];
      2'd1: group_now = groups[127:64];
      2'd2: group_now = groups[191:128];
      default: group_now = groups[255:192];
    endcase
    case (step)
      2'd0: group_after = groups[127:64];
      2'd1: group_after = groups[191:128];
      2'd2: group_after = groups[255:192];
      default: group_after = 64'd0;
    endcase
    if (step == 2'd3 || position == 5'd26)
      group_after = {37'd0, residue};
  end

  // Replay group: the first one without its data bits.
  wire [63:0] data_mask = {64{1'b1}} << blocks;
  wire [63:0] replay_group = (step == 2'd0) ? group_now & data_mask : group_now;
  wire [26:0] replay_remainder = (position == 5'd27) ? residue : 27'd0;

  // Parity block q: a group fed as parity, or cut out of two data groups.
  wire [127:0] joined = {group_after, group_now};
  wire [127:0] realigned = joined >> position;
  wire [63:0] parity_group = (position >= 5'd27) ? group_now : realigned[64:1];

  wire [255:0] replay_values_next;
  wire [255:0] parity_values_next;

  fec_syndrome_evaluate u_replay_evaluate (
    .group     (replay_group),
    .remainder (replay_remainder),
    .values    (replay_values_next)
  );

  fec_syndrome_evaluate u_parity_evaluate (
    .group     (parity_group),
    .remainder (27'd0),
    .values    (parity_values_next)
  );

  // STEPS
  // A step's groups are evaluated in one cycle and applied in the next, from
  // registers alone.
  reg apply;
  reg apply_first;
  reg apply_extended;            // the replay step at position 27
  reg [255:0] replay_values;
  reg [255:0] parity_values;
  reg [255:0] replay;
  reg [255:0] parity;
  reg [255:0] scale;

  always @(posedge clk_core) begin
    if (!rst_core_n)
      apply <= 1'b0;
    else
      apply <= evaluate;
    apply_first <= step == 2'd0;
    apply_extended <= position == 5'd27;
    replay_values <= replay_values_next;
    parity_values <= parity_values_next;
  end

  wire [255:0] replay_next;
  wire [255:0] parity_next;

  fec_syndrome_step u_replay_step (
    .syndromes         (apply_first ? 256'd0 : replay),
    .multiplier_select (apply_extended ? 5'b00010 : 5'b00001),
    .values            (replay_values),
    .next_syndromes    (replay_next)
  );

  fec_syndrome_step u_parity_step (
    .syndromes         (apply_first ? 256'd0 : parity),
    .multiplier_select (5'b00001),
    .values            (parity_values),
    .next_syndromes    (parity_next)
  );

  // Scale constant of the job, one entry per data block count.
  wire [255:0] scale_entry [0:31];

  genvar entry;
  generate
    for (entry = 0; entry < 32; entry = entry + 1) begin : g_scale
      if (entry >= 1 && entry <= 26) begin : g_used
        localparam [255:0] SCALE = scale_table(entry);
        assign scale_entry[entry] = SCALE;
      end
      else begin : g_unused
        assign scale_entry[entry] = 256'd0;
      end
    end
  endgenerate

  wire [255:0] scale_next = scale_entry[blocks];

  always @(posedge clk_core) begin
    if (apply) begin
      replay <= replay_next;
      parity <= parity_next;
    end
    if (start)
      scale <= scale_next;
  end

  // BACK
  wire [255:0] data_state = replay ^ job_running[0];
  reg [255:0] rebuilt;
  integer i;
  always @(*) begin
    for (i = 0; i < 32; i = i + 1)
      rebuilt[8 * i +: 8] = gf_multiply(data_state[8 * i +: 8], scale[8 * i +: 8]) ^ parity[8 * i +: 8];
  end

  reg [2:0] back_port;
  reg [4:0] back_slot;
  reg [255:0] back_syndromes;
  reg [4:0] back_erasures;
  reg [4:0] back_blocks;
  reg back_sop;
  reg [31:0] back_time;
  reg back_late;

  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      back_busy <= 1'b0;
      back_result <= 1'b0;
    end
    else if (handoff) begin
      back_busy <= 1'b1;
      back_result <= 1'b1;
    end
    else if (back_result & result_accept) begin
      back_result <= 1'b0;
    end
    else if (~back_result & release_accept) begin
      back_busy <= 1'b0;
    end
  end

  always @(posedge clk_core) begin
    if (handoff) begin
      back_port <= job_port[0];
      back_slot <= job_slot[0];
      back_syndromes <= rebuilt;
      back_erasures <= job_erasures[0];
      back_blocks <= blocks;
      back_sop <= job_sop[0];
      back_time <= job_time[0];
      back_late <= job_late[0];
    end
  end

  // JOB STORE
  always @(posedge clk_core) begin
    if (job_done) begin
      for (place = 0; place < JOBS - 1; place = place + 1) begin
        job_port[place] <= job_port[place + 1];
        job_slot[place] <= job_slot[place + 1];
        job_blocks[place] <= job_blocks[place + 1];
        job_erasures[place] <= job_erasures[place + 1];
        job_sop[place] <= job_sop[place + 1];
        job_time[place] <= job_time[place + 1];
        job_late[place] <= job_late[place + 1];
        job_groups[place] <= job_groups[place + 1];
        job_residue[place] <= job_residue[place + 1];
        job_running[place] <= job_running[place + 1];
      end
    end
    // Written for every block where the delimiter could be, so that the late
    // check only sets the job count.
    if (short_possible & (count_after_done != JOBS)) begin
      job_port[take_place] <= short_port;
      job_slot[take_place] <= short_slot;
      job_blocks[take_place] <= short_blocks;
      job_erasures[take_place] <= short_erasures;
      job_sop[take_place] <= short_sop;
      job_time[take_place] <= short_time;
      job_late[take_place] <= short_late;
      job_groups[take_place] <= recent_groups;
      job_residue[take_place] <= recent_residue;
    end
    if (capture_pending)
      job_running[capture_target] <= accumulator_value;
  end

  // RESULT
  assign result_valid = back_busy & back_result;
  assign result_port = back_port;
  assign result_slot = back_slot;
  assign result_syndromes = back_syndromes;
  assign result_erasures = back_erasures;
  assign result_blocks = back_blocks;
  assign result_sop = back_sop;
  assign result_time = back_time;
  assign result_late = back_late;
  assign release_valid = back_busy & ~back_result;
  assign release_slot = back_slot;

endmodule
