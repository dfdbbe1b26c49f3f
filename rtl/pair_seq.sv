module pair_seq
#(
  parameter int TESTERS = dtt_pkg::TESTERS,
  parameter int POSITIONS = 2 * TESTERS
)
(
  input  logic                 clk,
  input  logic                 rst_sync_n,

  input  logic                 xend,
  input  logic [7:0]           xend_xnum,
  input  logic                 xend_cfg_sel,
  input  logic [7:0]           cand_count,

  output logic [3:0]           store_rd_en,
  output logic [3:0][5:0]      store_rd_addr,

  output logic [3:0]           shadow_wr_en,
  output logic [3:0][4:0]      shadow_wr_position,

  output logic [TESTERS-1:0]   load_stage,
  output logic [TESTERS-1:0]   load_shadow,
  output logic [TESTERS-1:0]   rotate,
  output logic                 rotate_circle,
  output logic [POSITIONS-1:0] load_mask,

  output logic                 slot_start,
  output logic                 slot_start_cfg_sel,
  output logic                 slot_first,
  output logic                 slot_last,
  output logic [7:0]           slot_xnum,
  output logic [7:0]           slot_cands
);

  localparam int TASKS = 6;
  localparam int LATER = TASKS - 1;
  localparam int SLOT_MAX = dtt_pkg::FRAME_MAX;
  localparam int CIRCLE_LENGTH = 2 * TESTERS - 1;
  localparam int CROSS_LENGTH = TESTERS;
  localparam int START_DELAY = 5;

  // canonical task list: circle(G0,G1), circle(G2,G3), cross(G0,G2), cross(G0,G3), cross(G1,G2), cross(G1,G3)
  localparam int GROUP_A [TASKS] = '{0, 2, 0, 0, 1, 1};
  localparam int GROUP_B [TASKS] = '{1, 3, 2, 3, 2, 3};

  function automatic bit is_circle(int task_id);
    return task_id < 2;
  endfunction

  function automatic int position_cand(int task_id, int position);
    if (is_circle(task_id)) begin
      if (position < TESTERS) begin
        return GROUP_A[task_id] * TESTERS + position;
      end
      return GROUP_B[task_id] * TESTERS + position - TESTERS;
    end
    if (position % 2 == 0) begin
      return GROUP_A[task_id] * TESTERS + position / 2;
    end
    return GROUP_B[task_id] * TESTERS + position / 2;
  endfunction

  // position filled by the n-th read of a store, or -1
  function automatic int read_position(int task_id, int store, int read);
    int found;
    found = 0;
    for (int p = 0; p < POSITIONS; p++) begin
      if (position_cand(task_id, p) % 4 == store) begin
        if (found == read) begin
          return p;
        end
        found++;
      end
    end
    return -1;
  endfunction

  function automatic int reads_per_task();
    int most;
    most = 1;
    for (int i = 0; i < TASKS; i++) begin
      for (int s = 0; s < 4; s++) begin
        for (int r = 0; r < POSITIONS; r++) begin
          if (read_position(i, s, r) >= 0 && r + 1 > most) begin
            most = r + 1;
          end
        end
      end
    end
    return most;
  endfunction

  // shadow positions that some read of a store can fill, as a mask of position bits
  function automatic logic [4:0] target_bits(int store);
    logic [4:0] bits;
    bits = '0;
    for (int i = 0; i < TASKS; i++) begin
      for (int r = 0; r < POSITIONS; r++) begin
        if (read_position(i, store, r) >= 0) begin
          bits = bits | 5'(read_position(i, store, r));
        end
      end
    end
    return bits;
  endfunction

  localparam int READS = reads_per_task();
  localparam int READ_BITS = READS > 1 ? $clog2(READS) : 1;
  localparam int READ_SLOTS = 1 << READ_BITS;

  // the second task is read from E+8 and must be in the shadow one clock before the first task ends
  if (READS > 2 * TESTERS - 4 || READS > TESTERS) begin : g_reads_fit
    $error("pair_seq: %0d reads per store do not fit the task schedule", READS);
  end

  // Tables cover every code of the task number and the read index, so that no read leaves them.
  // Task codes 6 and 7 and the reads from READS on are never used and hold no read.
  logic [TASKS-1:1][7:0]                full_from;
  logic [TASKS-1:1][7:0]                useful_from;
  logic [7:0][POSITIONS-1:0][7:0]       cand_number;
  logic [7:0][3:0][READ_SLOTS-1:0]      read_used;
  logic [7:0][3:0][READ_SLOTS-1:0][5:0] read_cand;
  logic [7:0][3:0][READ_SLOTS-1:0][4:0] read_target;

  assign cand_number[7:TASKS] = '1;
  assign read_used[7:TASKS] = '0;
  assign read_cand[7:TASKS] = '0;
  assign read_target[7:TASKS] = '0;

  // candidate counts from which a task is full and from which it tests a pair
  for (genvar i = 0; i < TASKS; i++) begin : g_task
    if (i > 0) begin : g_later
      localparam int FULL = (GROUP_B[i] + 1) * TESTERS;
      localparam int USEFUL = i < 2 ? GROUP_A[i] * TESTERS + 2 : GROUP_B[i] * TESTERS + 1;
      assign full_from[i] = 8'(FULL);
      assign useful_from[i] = 8'(USEFUL);
    end
    for (genvar p = 0; p < POSITIONS; p++) begin : g_position
      assign cand_number[i][p] = 8'(position_cand(i, p));
    end
    for (genvar s = 0; s < 4; s++) begin : g_store
      for (genvar r = 0; r < READ_SLOTS; r++) begin : g_read
        localparam int TARGET = read_position(i, s, r);
        localparam int CAND = TARGET >= 0 ? position_cand(i, TARGET) : 0;
        assign read_used[i][s][r] = TARGET >= 0;
        assign read_cand[i][s][r] = 6'(CAND);
        assign read_target[i][s][r] = 5'(TARGET >= 0 ? TARGET : 0);
      end
    end
  end

  logic [START_DELAY-1:0] start_delay;
  logic [7:0]             start_xnum;
  logic                   start_cfg_sel;
  logic                   start;

  logic                 slot_active;
  logic [5:0]           slot_count;
  logic                 run_valid;
  logic                 run_circle;
  logic [4:0]           run_left;
  logic                 next_valid;
  logic [2:0]           next_task;
  logic                 later_valid;
  logic [2:0]           later_task;
  logic                 read_active;
  logic [2:0]           read_task;
  logic [READ_BITS-1:0] read_index;
  logic [2*LATER-1:1]   pending;

  logic               cap_end;
  logic [2*LATER-1:0] start_pending;
  logic [2*LATER-1:0] pop_source;
  logic               pop_found;
  logic [2:0]         pop_task;
  logic [2*LATER-1:0] pop_rest;
  logic               pop_now;

  logic                 slot_active_next;
  logic [5:0]           slot_count_next;
  logic                 run_valid_next;
  logic                 run_circle_next;
  logic [4:0]           run_left_next;
  logic                 next_valid_next;
  logic [2:0]           next_task_next;
  logic                 later_valid_next;
  logic [2:0]           later_task_next;
  logic                 read_active_next;
  logic [2:0]           read_task_next;
  logic [READ_BITS-1:0] read_index_next;
  logic [2*LATER-1:1]   pending_next;
  logic [7:0]           slot_xnum_next;
  logic                 ring_busy_next;

  logic [3:0] read_en_delay [2];

  // slot start at E+8, the ring loads the staging buffer at the end of E+7
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      start_delay <= '0;
    end else begin
      start_delay <= {start_delay[START_DELAY-2:0], xend};
    end
  end

  always_ff @(posedge clk) begin
    if (xend) begin
      start_xnum <= xend_xnum;
      start_cfg_sel <= xend_cfg_sel;
    end
  end

  assign start = start_delay[START_DELAY-1];
  assign cap_end = slot_active && slot_count == 6'(SLOT_MAX - 1);

  // tasks between full groups first, then the rest, each part in canonical order
  // circle(G0,G1) is never pending because it always runs first, from the staging buffer.
  // A full circle(G2,G3) comes first at the slot start and leaves at once, so bit 0 is never held.
  always_comb begin
    for (int i = 1; i < TASKS; i++) begin
      start_pending[i-1] = cand_count >= full_from[i];
      start_pending[LATER+i-1] = cand_count >= useful_from[i] && cand_count < full_from[i];
    end
  end

  assign pop_source = start ? start_pending : {pending, 1'b0};

  always_comb begin
    pop_found = 1'b0;
    pop_task = '0;
    pop_rest = pop_source;
    for (int b = 2 * LATER - 1; b >= 0; b--) begin
      if (pop_source[b]) begin
        pop_found = 1'b1;
        pop_task = 3'(b % LATER + 1);
      end
    end
    for (int b = 0; b < 2 * LATER; b++) begin
      if (pop_task == 3'(b % LATER + 1)) begin
        pop_rest[b] = 1'b0;
      end
    end
  end

  // reads for a task start three clocks before the task ahead of it enters the ring
  assign pop_now = slot_active && !cap_end && run_valid && run_left == 5'd3 && pop_found;

  always_comb begin
    slot_active_next = slot_active;
    slot_count_next = slot_count;
    run_valid_next = run_valid;
    run_circle_next = run_circle;
    run_left_next = run_left;
    next_valid_next = next_valid;
    next_task_next = next_task;
    later_valid_next = later_valid;
    later_task_next = later_task;
    read_active_next = read_active;
    read_task_next = read_task;
    read_index_next = read_index;
    pending_next = pending;

    if (start) begin
      slot_active_next = 1'b1;
      slot_count_next = '0;
      run_valid_next = cand_count >= 8'd2;
      run_circle_next = 1'b1;
      run_left_next = 5'(CIRCLE_LENGTH);
      next_valid_next = pop_found;
      next_task_next = pop_task;
      later_valid_next = 1'b0;
      read_active_next = pop_found;
      read_task_next = pop_task;
      read_index_next = '0;
      pending_next = pop_rest[2*LATER-1:1];
    end else if (cap_end || !slot_active) begin
      slot_active_next = 1'b0;
      run_valid_next = 1'b0;
      next_valid_next = 1'b0;
      later_valid_next = 1'b0;
      read_active_next = 1'b0;
      pending_next = '0;
    end else begin
      slot_count_next = slot_count + 6'd1;

      if (read_active && read_index == READ_BITS'(READS - 1)) begin
        read_active_next = 1'b0;
      end else if (read_active) begin
        read_index_next = read_index + 1'b1;
      end

      if (pop_now) begin
        later_valid_next = 1'b1;
        later_task_next = pop_task;
        read_active_next = 1'b1;
        read_task_next = pop_task;
        read_index_next = '0;
        pending_next = pop_rest[2*LATER-1:1];
      end

      if (run_valid && run_left == 5'd1) begin
        run_valid_next = next_valid;
        run_circle_next = next_task < 3'd2;
        run_left_next = next_task < 3'd2 ? 5'(CIRCLE_LENGTH) : 5'(CROSS_LENGTH);
        next_valid_next = later_valid;
        next_task_next = later_task;
        later_valid_next = 1'b0;
      end else if (run_valid) begin
        run_left_next = run_left - 5'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      slot_active <= 1'b0;
      slot_count <= '0;
      run_valid <= 1'b0;
      run_circle <= 1'b0;
      run_left <= '0;
      next_valid <= 1'b0;
      next_task <= '0;
      later_valid <= 1'b0;
      later_task <= '0;
      read_active <= 1'b0;
      read_task <= '0;
      read_index <= '0;
      pending <= '0;
    end else begin
      slot_active <= slot_active_next;
      slot_count <= slot_count_next;
      run_valid <= run_valid_next;
      run_circle <= run_circle_next;
      run_left <= run_left_next;
      next_valid <= next_valid_next;
      next_task <= next_task_next;
      later_valid <= later_valid_next;
      later_task <= later_task_next;
      read_active <= read_active_next;
      read_task <= read_task_next;
      read_index <= read_index_next;
      pending <= pending_next;
    end
  end

  // slot record
  assign slot_xnum_next = start ? start_xnum : slot_xnum;

  always_ff @(posedge clk) begin
    slot_xnum <= slot_xnum_next;
    if (start) begin
      slot_cands <= cand_count;
    end
  end

  assign slot_start = start;
  assign slot_start_cfg_sel = start_cfg_sel;

  assign slot_first = slot_active && slot_count == '0;
  assign slot_last = slot_active && (start || cap_end);

  // ring moves for the end of the next clock
  // Each column of the ring gets its own copy of the moves, because every copy selects 120 bits.
  assign ring_busy_next = !start_delay[START_DELAY-2] && slot_active_next && slot_count_next != 6'(SLOT_MAX - 1) && run_valid_next;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      load_stage <= '0;
      load_shadow <= '0;
      rotate <= '0;
    end else begin
      load_stage <= {TESTERS{start_delay[START_DELAY-2]}};
      load_shadow <= {TESTERS{ring_busy_next && run_left_next == 5'd1 && next_valid_next}};
      rotate <= {TESTERS{ring_busy_next && run_left_next != 5'd1}};
    end
  end

  always_ff @(posedge clk) begin
    rotate_circle <= run_circle_next;
  end

  // occupied positions of the task entering the ring
  always_comb begin
    for (int p = 0; p < POSITIONS; p++) begin
      if (load_stage[p < TESTERS ? p : POSITIONS - 1 - p]) begin
        load_mask[p] = cand_count > 8'(p);
      end else begin
        load_mask[p] = slot_cands > cand_number[next_task][p];
      end
    end
  end

  // store reads, registered from the next state so that the macro pins see flop outputs
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      store_rd_en <= '0;
    end else begin
      for (int s = 0; s < 4; s++) begin
        store_rd_en[s] <= read_active_next && read_used[read_task_next][s][read_index_next];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      store_rd_addr[s] <= {slot_xnum_next[1:0], read_cand[read_task_next][s][read_index_next][5:2]};
    end
  end

  // read data reaches the shadow two clocks after the read, through the store's output register
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      read_en_delay[0] <= '0;
      read_en_delay[1] <= '0;
    end else begin
      read_en_delay[0] <= store_rd_en;
      read_en_delay[1] <= read_en_delay[0];
    end
  end

  assign shadow_wr_en = read_en_delay[1];

  // shadow position of each read, delayed alike
  // A position bit that no read of the store can set is tied to 0 instead of being carried.
  for (genvar s = 0; s < 4; s++) begin : g_target
    localparam logic [4:0] USED_BITS = target_bits(s);

    for (genvar b = 0; b < 5; b++) begin : g_bit
      if (USED_BITS[b]) begin : g_delay
        logic [2:0] target_delay;

        always_ff @(posedge clk) begin
          target_delay <= {target_delay[1:0], read_target[read_task_next][s][read_index_next][b]};
        end

        assign shadow_wr_position[s][b] = target_delay[2];
      end else begin : g_unused
        assign shadow_wr_position[s][b] = 1'b0;
      end
    end
  end

endmodule
