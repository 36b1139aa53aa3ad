module tc_miss
  import tc_pkg::*;
  import tc_front_pkg::*;
(
  input logic clk,
  input logic reset,
  input logic scan_en,
  input logic [1:0][SET_BITS-1:0] query_set,
  output logic [1:0][WAYS-1:0] query_pinned,
  output logic [1:0][WAYS-1:0] query_pending,
  output logic [1:0][WAYS-1:0][MSHR_BITS-1:0] query_entry,
  output logic [MSHRS-1:0] entry_busy,
  output logic [MSHRS-1:0] entry_done,
  output logic [1:0] entry_free,
  output logic [1:0][MSHR_BITS-1:0] free_entry,
  output logic fill_valid,
  output logic [SET_BITS-1:0] fill_set,
  output logic [1:0] fill_way,
  output logic t3_free,
  output logic t3_occupied,
  input logic commit,
  input pass_line_t [PASS_LINES-1:0] t3_line,
  input line_status_t [PASS_LINES-1:0] t3_status,
  input logic t3_all_hit,
  input data_command_t t3_command,
  input logic [1:0] allocate,
  input logic [1:0][MSHR_BITS-1:0] allocate_entry,
  input logic [1:0][TAG_BITS-1:0] allocate_tag,
  input logic [1:0][SET_BITS-1:0] allocate_set,
  input logic [1:0][1:0] allocate_way,
  output logic command_valid,
  output data_command_t command,
  input logic data_stall,
  output logic rd_valid,
  input logic rd_ready,
  output logic [LINE_BITS-1:0] rd_address,
  output logic [MSHR_BITS-1:0] rd_id,
  output logic [MSHRS-1:0][SET_BITS-1:0] mshr_set,
  output logic [MSHRS-1:0][1:0] mshr_way,
  input logic fill_done_valid,
  input logic [MSHR_BITS-1:0] fill_done_id,
  input logic request_idle,
  input logic footprint_idle,
  input logic tag_idle,
  output logic front_idle
);

  localparam int TABLE = SLOTS;

  // round-robin grant: the first request above the last grant, else the
  // first; the positions above the last grant are kept as a mask
  function automatic logic [63:0] pick_after(input logic [63:0] request, input logic [63:0] above);
    return lowest_request((|(request & above)) ? (request & above) : request);
  endfunction

  function automatic logic [63:0] above_grant(input logic [63:0] grant);
    logic [63:0] above;
    above = grant << 1;
    for (int shift = 1; shift < 64; shift = shift * 2) begin
      above = above | (above << shift);
    end
    return above;
  endfunction

  // miss entries; an allocation is written one edge after its commit, and
  // its entry counts as taken from the commit on
  logic [MSHRS-1:0] busy;
  logic [MSHRS-1:0] taken;
  logic [MSHRS-1:0] issued;
  logic [MSHRS-1:0] write;
  logic [MSHRS-1:0][TAG_BITS-1:0] entry_tag;

  always_comb begin
    entry_done = '0;
    if (fill_done_valid) begin
      entry_done[fill_done_id] = 1'b1;
    end
    for (int entry = 0; entry < MSHRS; entry++) begin
      write[entry] = (allocate[0] & (allocate_entry[0] == 5'(entry))) | (allocate[1] & (allocate_entry[1] == 5'(entry)));
    end
  end

  for (genvar entry = 0; entry < MSHRS; entry++) begin : miss_entry
    logic entry_clk;
    logic port;

    assign port = ~(allocate[0] & (allocate_entry[0] == 5'(entry)));

    tc_icg u_entry_gate (
      .clk(clk),
      .enable(write[entry] | reset),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    logic [TAG_BITS-1:0] stored_tag;
    logic [SET_BITS-1:0] stored_set;
    logic [1:0] stored_way;

    always_ff @(posedge entry_clk) begin
      stored_tag <= allocate_tag[port];
      stored_set <= allocate_set[port];
      stored_way <= allocate_way[port];
    end

    assign entry_tag[entry] = stored_tag;
    assign mshr_set[entry] = stored_set;
    assign mshr_way[entry] = stored_way;
  end

  assign taken = busy | write;
  assign entry_busy = taken;

  // free entries for the next allocations, chosen a cycle ahead; the two
  // entries on offer may be taken at the coming edge, so they are left out of
  // the next choice
  logic [MSHRS-1:0] offered;
  logic [MSHRS-1:0] idle_entries;
  logic [63:0] free_first;
  logic [63:0] free_second;

  assign idle_entries = ~(taken | offered);
  assign free_first = lowest_request(64'(idle_entries));
  assign free_second = lowest_request(64'(idle_entries) & ~free_first);

  always_ff @(posedge clk) begin
    if (reset) begin
      offered <= '0;
      entry_free <= '0;
      free_entry <= '0;
    end else begin
      offered <= MSHRS'(free_first | free_second);
      entry_free[0] <= |free_first;
      entry_free[1] <= |free_second;
      free_entry[0] <= 5'(one_hot_index(free_first));
      free_entry[1] <= 5'(one_hot_index(free_second));
    end
  end

  // fill written: line valid
  assign fill_valid = fill_done_valid;
  assign fill_set = mshr_set[fill_done_id];
  assign fill_way = mshr_way[fill_done_id];

  // lines that wait for a fill in the sets that T2 holds in the next cycle,
  // with the entries as they will be after this edge: the completions of
  // this cycle are removed and the allocations written at it are added
  logic [MSHRS-1:0] staying;
  logic [1:0][WAYS-1:0] pending_next;
  logic [1:0][WAYS-1:0][MSHR_BITS-1:0] entry_next;

  assign staying = busy & ~entry_done;

  always_comb begin
    for (int port = 0; port < 2; port++) begin
      pending_next[port] = '0;
      entry_next[port] = '0;
      for (int entry = 0; entry < MSHRS; entry++) begin
        if (staying[entry] && (mshr_set[entry] == query_set[port])) begin
          pending_next[port][mshr_way[entry]] = 1'b1;
          entry_next[port][mshr_way[entry]] = entry_next[port][mshr_way[entry]] | 5'(entry);
        end
      end
      for (int unit = 0; unit < 2; unit++) begin
        if (allocate[unit] && (allocate_set[unit] == query_set[port])) begin
          pending_next[port][allocate_way[unit]] = 1'b1;
          entry_next[port][allocate_way[unit]] = entry_next[port][allocate_way[unit]] | allocate_entry[unit];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      query_pending <= '0;
      query_entry <= '0;
    end else begin
      query_pending <= pending_next;
      query_entry <= entry_next;
    end
  end

  // L2 reads in turn
  logic [MSHRS-1:0] request;
  logic [MSHRS-1:0] grant;
  logic read_load;
  logic [MSHR_BITS-1:0] grant_id;
  logic [MSHRS-1:0] read_above;
  logic [MSHRS-1:0] read_grant;

  assign request = busy & ~issued;
  assign grant = MSHRS'(pick_after(64'(request), 64'(read_above)));
  assign read_load = (~rd_valid | rd_ready) & |request;
  assign grant_id = 5'(one_hot_index(64'(grant)));

  // the address is read from the granted entry in the cycle after the grant,
  // which holds still because the entry stays busy until its fill
  always_comb begin
    rd_address = '0;
    for (int entry = 0; entry < MSHRS; entry++) begin
      if (read_grant[entry]) begin
        rd_address = rd_address | {entry_tag[entry], mshr_set[entry][6:1], mshr_set[entry][1] ^ mshr_set[entry][0]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      busy <= '0;
      issued <= '0;
      rd_valid <= 1'b0;
      rd_id <= '0;
      read_grant <= '0;
      read_above <= ~MSHRS'(1);
    end else begin
      busy <= (busy & ~entry_done) | write;
      issued <= (issued | (grant & {MSHRS{read_load}})) & ~write;
      if (read_load) begin
        rd_valid <= 1'b1;
        rd_id <= grant_id;
        read_grant <= grant;
        read_above <= MSHRS'(above_grant(64'(grant)));
      end else if (rd_ready) begin
        rd_valid <= 1'b0;
      end
    end
  end


  // T3, whose pass register is the tag stage's output
  logic t3_valid;

  assign t3_occupied = t3_valid;

  // each deferred line waits for the fill of its own set and way, which one
  // miss entry at a time can hold because the line stays pinned until replay
  logic [TABLE-1:0] table_valid;
  logic [TABLE-1:0][PASS_LINES-1:0] table_pending;
  logic [TABLE-1:0] table_ready;
  stored_pass_t [TABLE-1:0] table_pass;
  stored_pass_t t3_stored;
  logic [TABLE-1:0] insert_target;
  logic [TABLE-1:0] table_free;
  logic table_has_free;
  logic insert;
  logic [PASS_LINES-1:0] pending_in;

  always_comb begin
    for (int line = 0; line < PASS_LINES; line++) begin
      pending_in[line] = t3_status[line].pending & taken[t3_status[line].entry] & ~entry_done[t3_status[line].entry];
    end
    for (int index = 0; index < TABLE; index++) begin
      table_ready[index] = ~|table_pending[index];
    end
  end

  // lane selects of the pass, read back from its bank command
  always_comb begin
    for (int line = 0; line < PASS_LINES; line++) begin
      t3_stored.line[line] = store_line(t3_line[line]);
    end
    t3_stored.lanes.slot = t3_command.slot;
    t3_stored.lanes.lane_valid = t3_command.lane_valid;
    t3_stored.lanes.comp = t3_command.comp;
    for (int pixel = 0; pixel < PIXELS; pixel++) begin
      t3_stored.lanes.group[pixel] = t3_command.lane_bank[4 * pixel][2];
      t3_stored.lanes.row[pixel] = t3_command.lane_bank[4 * pixel][1:0];
      t3_stored.lanes.column[pixel] = t3_command.lane_column[4 * pixel];
    end
  end

  logic [TABLE-1:0] free_below;

  assign table_free = ~table_valid;

  tc_priority #(
    .WIDTH(TABLE)
  ) u_insert_priority (
    .request(table_free),
    .below(free_below)
  );

  assign insert_target = table_free & ~free_below;

  assign table_has_free = ~&table_valid;
  assign insert = t3_valid & ~t3_all_hit & table_has_free;

  for (genvar index = 0; index < TABLE; index++) begin : deferred
    logic entry_clk;

    tc_icg u_entry_gate (
      .clk(clk),
      .enable((insert & insert_target[index]) | reset),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    stored_pass_t stored_pass;

    always_ff @(posedge entry_clk) begin
      stored_pass <= t3_stored;
    end

    assign table_pass[index] = stored_pass;
  end

  // replay choice, one cycle ahead of the replay register
  logic pick_valid;
  logic [TABLE-1:0] picked;
  logic [TABLE-1:0] pick_above;
  logic [TABLE-1:0] replay_request;
  logic [TABLE-1:0] replay_grant;
  logic pick_load;
  logic replay_load;

  assign replay_request = table_valid & table_ready & ~picked;
  assign replay_grant = TABLE'(pick_after(64'(replay_request), 64'(pick_above)));
  assign pick_load = ~pick_valid | replay_load;

  // replay register
  logic replay_valid;
  logic [4:0] replay_age;
  pass_line_t [PASS_LINES-1:0] replay_line;
  data_command_t replay_command;
  logic use_replay;
  logic replay_leave;
  logic t3_leave;
  stored_pass_t replay_pass;
  logic replay_clk;

  assign use_replay = replay_valid & (~t3_valid | ~t3_all_hit | replay_age[4]);
  assign command_valid = use_replay | (t3_valid & t3_all_hit);
  assign command = use_replay ? replay_command : t3_command;
  assign replay_leave = use_replay & ~data_stall;
  assign t3_leave = t3_valid & (t3_all_hit ? (~use_replay & ~data_stall) : table_has_free);
  assign t3_free = ~t3_valid | t3_leave;
  assign replay_load = (~replay_valid | replay_leave) & pick_valid;

  always_comb begin
    replay_pass = '0;
    for (int index = 0; index < TABLE; index++) begin
      if (picked[index]) begin
        replay_pass = replay_pass | table_pass[index];
      end
    end
  end

  tc_icg u_replay_gate (
    .clk(clk),
    .enable(replay_load | reset),
    .test_enable(scan_en),
    .gated_clk(replay_clk)
  );

  always_ff @(posedge replay_clk) begin
    for (int line = 0; line < PASS_LINES; line++) begin
      replay_line[line] <= restore_line(replay_pass.line[line]);
    end
    replay_command <= expand_command(restore_pass(replay_pass));
  end

  // table and T3 state
  always_ff @(posedge clk) begin
    if (reset) begin
      t3_valid <= 1'b0;
      table_valid <= '0;
      table_pending <= '0;
      pick_valid <= 1'b0;
      picked <= '0;
      pick_above <= ~TABLE'(1);
      replay_valid <= 1'b0;
      replay_age <= '0;
    end else begin
      t3_valid <= commit | (t3_valid & ~t3_leave);
      for (int index = 0; index < TABLE; index++) begin
        if (insert && insert_target[index]) begin
          table_valid[index] <= 1'b1;
          table_pending[index] <= pending_in;
        end else begin
          table_valid[index] <= table_valid[index] & ~(replay_load & picked[index]);
          for (int line = 0; line < PASS_LINES; line++) begin
            if (fill_valid && (table_pass[index].line[line].set == fill_set) && (table_pass[index].line[line].way == fill_way)) begin
              table_pending[index][line] <= 1'b0;
            end
          end
        end
      end
      if (pick_load) begin
        pick_valid <= |replay_request;
        picked <= replay_grant;
        if (|replay_request) begin
          pick_above <= TABLE'(above_grant(64'(replay_grant)));
        end
      end
      if (replay_load) begin
        replay_valid <= 1'b1;
        replay_age <= '0;
      end else begin
        replay_valid <= replay_valid & ~replay_leave;
        if (replay_valid && !replay_age[4]) begin
          replay_age <= replay_age + 5'd1;
        end
      end
    end
  end

  // pins of the sets that T2 holds in the next cycle: lines of the replay
  // register and of every deferred pass. The tag stage adds the pass at T3
  // and a pass that enters the table at this edge, and an unpin is seen a
  // cycle late.
  logic [1:0][WAYS-1:0] pinned_next;

  always_comb begin
    for (int port = 0; port < 2; port++) begin
      pinned_next[port] = '0;
      for (int line = 0; line < PASS_LINES; line++) begin
        if (replay_valid && replay_line[line].valid && (replay_line[line].set == query_set[port])) begin
          pinned_next[port][replay_line[line].way] = 1'b1;
        end
        for (int index = 0; index < TABLE; index++) begin
          if (table_valid[index] && |table_pass[index].line[line].rows && (table_pass[index].line[line].set == query_set[port])) begin
            pinned_next[port][table_pass[index].line[line].way] = 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      query_pinned <= '0;
    end else begin
      query_pinned <= pinned_next;
    end
  end

  // front empty
  always_ff @(posedge clk) begin
    if (reset) begin
      front_idle <= 1'b0;
    end else begin
      front_idle <= request_idle & footprint_idle & tag_idle & ~t3_valid & ~replay_valid & ~|table_valid & ~|taken;
    end
  end

endmodule
