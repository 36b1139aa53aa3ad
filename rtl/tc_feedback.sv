module tc_feedback
  import tc_pkg::*;
(
  input logic clk,
  input logic reset,
  input logic scan_en,
  input logic feedback_valid,
  output logic feedback_ready,
  input feedback_quad_t feedback_quad,
  input logic [BASE_BITS-1:0] base,
  input logic flush_request,
  output logic flush_done,
  output logic wb_valid,
  input logic wb_ready,
  output write_back_t wb,
  output logic done_valid,
  output logic [SLOT_BITS-1:0] done_slot,
  output logic feedback_idle
);

  localparam int LINES = 64;
  localparam int INDEX_BITS = 6;
  localparam int LINE_TAG_BITS = 14;
  localparam int REGIONS = 16;
  localparam int MAP_LINE_BITS = REGION_BITS - 4;
  localparam int WAITS = 4;
  localparam int WAIT_LOOK = 0;
  localparam int WAIT_OPERATION = 1;
  localparam int WAIT_REDUCE = 2;
  localparam int WAIT_HEAD = 3;

  typedef enum logic [1:0] {
    FLUSH_IDLE,
    FLUSH_SCAN,
    FLUSH_DRAIN
  } flush_state_t;

  // pixel pairs (p < q) are numbered 0..5
  function automatic int pair(input int p, input int q);
    int low;
    int high;
    low = (p < q) ? p : q;
    high = (p < q) ? q : p;
    return low * (7 - low) / 2 + high - low - 1;
  endfunction

  // every pixel of the mask lies in the line of its lowest pixel
  function automatic logic single_line(input logic [PIXELS-1:0] mask, input logic [PIXELS*PIXELS-1:0] same_line);
    logic single;
    logic lower;
    single = 1'b1;
    for (int p = 0; p < PIXELS; p++) begin
      lower = mask[p];
      for (int r = 0; r < PIXELS; r++) begin
        if (r < p) begin
          lower = lower & ~mask[r];
        end
      end
      for (int q = 0; q < PIXELS; q++) begin
        single = single & ~(lower & mask[q] & ~same_line[PIXELS*p + q]);
      end
    end
    return single;
  endfunction

  // input skid
  feedback_quad_t head;
  feedback_quad_t tail;
  logic head_valid;
  logic tail_valid;
  logic take;
  logic pop;
  logic head_pop;
  logic head_load;
  logic head_valid_next;
  logic tail_valid_next;

  assign feedback_ready = ~tail_valid;
  assign take = feedback_valid & feedback_ready;
  assign head_load = ~head_valid | head_pop;
  assign head_valid_next = tail_valid | take | (head_valid & ~head_pop);
  assign tail_valid_next = ~head_load & (tail_valid | take);

  always_ff @(posedge clk) begin
    if (reset) begin
      head_valid <= 1'b0;
      tail_valid <= 1'b0;
    end else begin
      head_valid <= head_valid_next;
      tail_valid <= tail_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (head_load) begin
      head <= tail_valid ? tail : feedback_quad;
    end
    if (take) begin
      tail <= feedback_quad;
    end
  end

  // pixel relations of the head quad
  logic [PIXELS-1:0][MAP_LINE_BITS-1:0] head_line;
  logic [PIXELS-1:0][3:0] head_byte;
  logic [5:0] head_same_line;
  logic [5:0] head_same_region;
  logic [5:0] head_lower_first;
  logic [PIXELS*PIXELS-1:0] head_same_matrix;
  logic [PIXELS-1:0][PIXELS-1:0] head_loses;
  logic [PIXELS-1:0] head_winner;

  for (genvar p = 0; p < PIXELS; p++) begin : head_pixel
    assign head_line[p] = head.region[p][REGION_BITS-1:4];
    assign head_byte[p] = head.region[p][3:0];
  end

  // the winner of a region holds its smallest mip, the lower pixel on a tie
  for (genvar p = 0; p < PIXELS; p++) begin : head_pair
    for (genvar q = 0; q < PIXELS; q++) begin : partner
      if (p < q) begin : lower
        assign head_same_line[pair(p, q)] = head_line[p] == head_line[q];
        assign head_same_region[pair(p, q)] = head_same_line[pair(p, q)] & (head_byte[p] == head_byte[q]);
        assign head_lower_first[pair(p, q)] = head.mip[p] <= head.mip[q];
        assign head_same_matrix[PIXELS*p + q] = head_same_line[pair(p, q)];
        assign head_loses[p][q] = head.mask[q] & head_same_region[pair(p, q)] & ~head_lower_first[pair(p, q)];
      end else if (p > q) begin : higher
        assign head_same_matrix[PIXELS*p + q] = head_same_line[pair(q, p)];
        assign head_loses[p][q] = head.mask[q] & head_same_region[pair(q, p)] & head_lower_first[pair(q, p)];
      end else begin : itself
        assign head_same_matrix[PIXELS*p + q] = 1'b1;
        assign head_loses[p][q] = 1'b0;
      end
    end
    assign head_winner[p] = head_loses[p] == '0;
  end

  // reduced quad
  logic [PIXELS-1:0] remaining;
  logic [SLOT_BITS-1:0] reduce_slot;
  logic [PIXELS-1:0][MAP_LINE_BITS-1:0] reduce_line;
  logic [PIXELS-1:0][3:0] reduce_byte;
  logic [PIXELS-1:0][7:0] reduce_mip;
  logic [5:0] reduce_same_line;
  logic [PIXELS-1:0] reduce_winner;
  logic [PIXELS-1:0] remaining_next;
  logic [PIXELS-1:0] lowest_next;
  logic remaining_any;
  logic [PIXELS-1:1] remaining_first;
  logic last_line;
  logic [PIXELS*PIXELS-1:0] reduce_same_matrix;

  for (genvar p = 0; p < PIXELS; p++) begin : reduce_pair
    for (genvar q = 0; q < PIXELS; q++) begin : partner
      if (p < q) begin : lower
        assign reduce_same_matrix[PIXELS*p + q] = reduce_same_line[pair(p, q)];
      end else if (p > q) begin : higher
        assign reduce_same_matrix[PIXELS*p + q] = reduce_same_line[pair(q, p)];
      end else begin : itself
        assign reduce_same_matrix[PIXELS*p + q] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      reduce_slot <= head.slot;
      reduce_line <= head_line;
      reduce_byte <= head_byte;
      reduce_mip <= head.mip;
      reduce_same_line <= head_same_line;
      reduce_winner <= head_winner;
    end
  end

  assign lowest_next = remaining_next & -remaining_next;

  always_ff @(posedge clk) begin
    if (reset) begin
      remaining <= '0;
      remaining_any <= 1'b0;
      remaining_first <= '0;
    end else begin
      remaining <= remaining_next;
      remaining_any <= remaining_next != '0;
      remaining_first <= lowest_next[PIXELS-1:1];
    end
  end

  // one distinct line per cycle, lowest remaining pixel first, which is
  // registered with the remaining pixels
  // Bit 0 of the lowest pixel is remaining[0] itself, so it is not registered a second time. Synthesis
  // merged such a copy into remaining[0], and the register-by-register proof against the RTL could
  // not pair the two.
  logic [PIXELS-1:0] select;
  logic [PIXELS-1:0] members;
  logic [MAP_LINE_BITS-1:0] issue_line;
  logic [PIXELS-1:0] issue_winner;
  logic issue;
  logic reduce_issue;
  logic op_free;
  flush_state_t flush_state;

  always_comb begin
    select = {remaining_first, remaining[0]};
    for (int q = 0; q < PIXELS; q++) begin
      members[q] = 1'b0;
      for (int p = 0; p < PIXELS; p++) begin
        members[q] = members[q] | (select[p] & reduce_same_matrix[PIXELS*p + q]);
      end
      members[q] = members[q] & remaining[q];
    end
    issue_line = '0;
    for (int p = 0; p < PIXELS; p++) begin
      issue_line = issue_line | (reduce_line[p] & {MAP_LINE_BITS{select[p]}});
    end
    issue_winner = members & reduce_winner;
  end

  assign issue = remaining_any & op_free & (flush_state == FLUSH_IDLE);

  // kept a cycle ahead, so the release of the reduced quad waits on no compare
  always_ff @(posedge clk) begin
    if (pop) begin
      last_line <= single_line(head.mask, head_same_matrix);
    end else if (reduce_issue) begin
      last_line <= single_line(remaining & ~members, reduce_same_matrix);
    end
  end

  always_comb begin
    remaining_next = remaining;
    if (reduce_issue) begin
      remaining_next = remaining & ~members;
    end
    if (pop) begin
      remaining_next = head.mask;
    end
  end

  // line state, one clock gate per line
  logic [LINES-1:0] line_valid;
  logic [LINES-1:0][LINE_TAG_BITS-1:0] line_tag;
  logic [LINES-1:0][REGIONS-1:0] line_touched;
  logic [LINES-1:0] line_enable;
  logic line_write;
  logic look_valid;
  logic look_flush;
  logic [INDEX_BITS-1:0] look_index;
  logic [LINE_TAG_BITS-1:0] look_tag;
  logic [REGIONS-1:0] look_new_touched;

  for (genvar i = 0; i < LINES; i++) begin : line
    logic gated_clk;
    logic valid;
    logic [LINE_TAG_BITS-1:0] tag;
    logic [REGIONS-1:0] touched;

    assign line_enable[i] = (line_write & (look_index == INDEX_BITS'(i))) | reset;

    tc_icg u_icg (
      .clk(clk),
      .enable(line_enable[i]),
      .test_enable(scan_en),
      .gated_clk(gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      if (reset) begin
        valid <= 1'b0;
      end else begin
        valid <= ~look_flush;
      end
    end

    always_ff @(posedge gated_clk) begin
      tag <= look_tag;
      touched <= look_new_touched;
    end

    assign line_valid[i] = valid;
    assign line_tag[i] = tag;
    assign line_touched[i] = touched;
  end

  // flush scan
  logic [INDEX_BITS-1:0] flush_pointer;
  logic flush_issue;
  logic flush_step;
  logic loop_empty;
  logic op_valid;
  logic merge_valid;
  logic wb_head_valid;

  assign loop_empty = ~head_valid & (remaining == '0) & ~op_valid & ~look_valid & ~merge_valid;
  assign flush_step = ~line_valid[flush_pointer] | op_free;
  assign flush_issue = (flush_state == FLUSH_SCAN) & line_valid[flush_pointer] & op_free;

  always_ff @(posedge clk) begin
    if (reset) begin
      flush_state <= FLUSH_IDLE;
      flush_pointer <= '0;
      flush_done <= 1'b0;
    end else begin
      flush_done <= 1'b0;
      case (flush_state)
        FLUSH_IDLE: begin
          if (flush_request & ~flush_done & loop_empty) begin
            flush_state <= FLUSH_SCAN;
          end
        end
        FLUSH_SCAN: begin
          if (flush_step) begin
            flush_pointer <= flush_pointer + 1'b1;
            if (flush_pointer == INDEX_BITS'(LINES - 1)) begin
              flush_state <= FLUSH_DRAIN;
            end
          end
        end
        default: begin
          if (~op_valid & ~look_valid & ~merge_valid & ~wb_head_valid) begin
            flush_done <= 1'b1;
            flush_state <= FLUSH_IDLE;
          end
        end
      endcase
    end
  end

  // operation register
  logic op_flush;
  logic [INDEX_BITS-1:0] op_index;
  logic [LINES-1:0] op_select;
  logic [LINE_TAG_BITS-1:0] op_tag;
  logic [PIXELS-1:0] op_members;
  logic [PIXELS-1:0] op_winner;
  logic [PIXELS-1:0][3:0] op_byte;
  logic [PIXELS-1:0][7:0] op_mip;
  logic op_last;
  logic [SLOT_BITS-1:0] op_slot;
  logic op_valid_next;
  logic look_hold;
  logic [WAITS-1:0] wait_hold;
  logic [INDEX_BITS-1:0] op_index_next;
  logic [LINES-1:0] op_select_next;

  assign op_free = ~op_valid | ~wait_hold[WAIT_OPERATION];
  // the index is loaded only by an issue outside a flush or by a flush
  // step, so the flush state alone picks its source
  assign op_index_next = (flush_state == FLUSH_IDLE) ? issue_line[INDEX_BITS-1:0] : flush_pointer;

  // the line is also carried one-hot to the lookup, to keep the index off the wide read fan-out
  always_comb begin
    for (int i = 0; i < LINES; i++) begin
      op_select_next[i] = op_index_next == INDEX_BITS'(i);
    end
  end

  assign op_valid_next = op_free ? (issue | flush_issue) : 1'b1;

  always_ff @(posedge clk) begin
    if (reset) begin
      op_valid <= 1'b0;
    end else begin
      op_valid <= op_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (issue | flush_issue) begin
      op_flush <= flush_issue;
      op_index <= op_index_next;
      op_select <= op_select_next;
    end
    if (issue) begin
      op_tag <= issue_line[MAP_LINE_BITS-1:INDEX_BITS];
      op_members <= members;
      op_winner <= issue_winner;
      op_byte <= reduce_byte;
      op_mip <= reduce_mip;
      op_last <= last_line;
      op_slot <= reduce_slot;
    end
  end

  // line lookup, bypassing the update of the lookup stage ahead
  logic bypass;
  logic current_valid;
  logic [LINE_TAG_BITS-1:0] current_tag;
  logic [REGIONS-1:0] current_touched;
  logic state_valid;
  logic [LINE_TAG_BITS-1:0] state_tag;
  logic [REGIONS-1:0] state_touched;

  always_comb begin
    state_valid = 1'b0;
    state_tag = '0;
    state_touched = '0;
    for (int i = 0; i < LINES; i++) begin
      state_valid = state_valid | (line_valid[i] & op_select[i]);
      state_tag = state_tag | (line_tag[i] & {LINE_TAG_BITS{op_select[i]}});
      state_touched = state_touched | (line_touched[i] & {REGIONS{op_select[i]}});
    end
  end

  assign bypass = look_valid & (look_index == op_index);
  assign current_valid = bypass ? ~look_flush : state_valid;
  assign current_tag = bypass ? look_tag : state_tag;
  assign current_touched = bypass ? look_new_touched : state_touched;

  // lookup stage: line state update and data read
  logic [PIXELS-1:0] look_members;
  logic [PIXELS-1:0] look_winner;
  logic [PIXELS-1:0][3:0] look_byte;
  logic [PIXELS-1:0][7:0] look_mip;
  logic [REGIONS-1:0][7:0] look_value;
  logic [REGIONS-1:0] look_mask;
  logic look_last;
  logic [SLOT_BITS-1:0] look_slot;
  logic look_hit;
  logic look_evict;
  logic look_match;
  logic look_old_valid;
  logic [LINE_TAG_BITS-1:0] look_old_tag;
  logic [REGIONS-1:0] look_old_touched;
  logic look_valid_next;
  logic look_advance;
  logic wb_tail_valid;
  logic merge_evict;

  assign look_match = look_old_valid & (look_old_tag == look_tag);
  assign look_hit = ~look_flush & look_match;
  assign look_evict = look_old_valid & (look_flush | ~look_match);
  // the line's regions and values are carried as the pixels' bytes and mips and spread out here
  always_comb begin
    for (int b = 0; b < REGIONS; b++) begin
      look_value[b] = 8'hff;
      look_mask[b] = 1'b0;
      for (int q = 0; q < PIXELS; q++) begin
        look_value[b] = look_value[b] & (look_mip[q] | {8{~(look_winner[q] & (look_byte[q] == 4'(b)))}});
        look_mask[b] = look_mask[b] | (look_members[q] & (look_byte[q] == 4'(b)));
      end
    end
  end

  assign look_new_touched = look_mask | (look_old_touched & {REGIONS{look_hit}});

  assign look_advance = look_valid & ~look_hold;
  assign look_valid_next = look_hold | op_valid;
  assign line_write = look_advance;

  always_ff @(posedge clk) begin
    if (reset) begin
      look_valid <= 1'b0;
    end else begin
      look_valid <= look_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (~look_hold) begin
      look_flush <= op_flush;
      look_index <= op_index;
      look_tag <= op_tag;
      look_members <= op_members;
      look_winner <= op_winner;
      look_byte <= op_byte;
      look_mip <= op_mip;
      look_last <= op_last;
      look_slot <= op_slot;
      look_old_valid <= current_valid;
      look_old_tag <= current_tag;
      look_old_touched <= current_touched;
    end
  end

  // line data
  logic [1:0][63:0] read_data;
  logic merge_write;
  logic [INDEX_BITS-1:0] merge_index;
  logic [REGIONS-1:0][7:0] merged;

  for (genvar k = 0; k < 2; k++) begin : ram
    tc_regfile_ram u_ram (
      .clk(clk),
      .read_enable(look_valid),
      .read_address(look_index),
      .read_data(read_data[k]),
      .write_enable(merge_write),
      .write_address(merge_index),
      .write_data(merged[8*k +: 8]),
      .write_mask({64{1'b1}})
    );
  end

  // merge stage
  logic merge_flush;
  logic [REGIONS-1:0][7:0] merge_value;
  logic merge_last;
  logic [SLOT_BITS-1:0] merge_slot;
  logic merge_use_read;
  logic merge_use_forward;
  logic [14:0] merge_address_low;
  logic [15:0] base_block_next;
  logic [14:0] look_address_low;
  logic [REGIONS-1:0] merge_old_touched;
  logic merge_forward;
  logic [REGIONS-1:0][7:0] last_write;
  logic [REGIONS-1:0][7:0] read_line;
  logic [REGIONS-1:0][7:0] old_line;
  logic [REGIONS-1:0][7:0] forward_minimum;
  logic [REGIONS-1:0][7:0] early_line;
  logic merge_done;
  logic forward;

  always_ff @(posedge clk) begin
    if (reset) begin
      merge_valid <= 1'b0;
    end else begin
      merge_valid <= look_advance;
    end
  end

  // write-back address, low fourteen bits and the carry a stage early
  assign look_address_low = {({1'b0, base[11:0]} + {1'b0, look_old_tag[LINE_TAG_BITS-1:2]}), look_old_tag[1:0]};

  // the base copy only changes while the cache is empty, so this register is current long before a write-back needs it
  always_ff @(posedge clk) begin
    base_block_next <= base[27:12] + 1'b1;
  end

  // the line written at the edge that ends the read is taken from the last write
  assign forward = merge_write & (merge_index == look_index);

  always_ff @(posedge clk) begin
    if (look_advance) begin
      merge_flush <= look_flush;
      merge_index <= look_index;
      merge_value <= look_value;
      merge_last <= look_last;
      merge_slot <= look_slot;
      merge_use_read <= look_hit & ~forward;
      merge_use_forward <= look_hit & forward;
      merge_evict <= look_evict;
      merge_address_low <= look_address_low;
      merge_old_touched <= look_old_touched;
      merge_forward <= forward;
    end
  end

  assign read_line = read_data;
  assign old_line = merge_forward ? last_write : read_line;
  assign merge_write = merge_valid & ~merge_flush;
  assign merge_done = merge_write & merge_last;

  // the minimum with the read byte is formed bit by bit from the top, each bit from the bits above
  // it, so no single compare result has to reach all eight bits
  logic [REGIONS-1:0][7:0] read_minimum;

  always_comb begin
    for (int b = 0; b < REGIONS; b++) begin
      for (int j = 0; j < 8; j++) begin
        logic same_above;
        logic read_below_above;
        logic value_below_above;
        same_above = 1'b1;
        read_below_above = 1'b0;
        value_below_above = 1'b0;
        for (int k = 7; k > j; k--) begin
          read_below_above = read_below_above | (same_above & ~read_line[b][k] & merge_value[b][k]);
          value_below_above = value_below_above | (same_above & read_line[b][k] & ~merge_value[b][k]);
          same_above = same_above & (read_line[b][k] == merge_value[b][k]);
        end
        read_minimum[b][j] = (read_line[b][j] & (merge_value[b][j] | read_below_above)) | (merge_value[b][j] & value_below_above);
      end
    end
  end

  // the forwarded minimum and the plain value are ready long before the macro's data
  always_comb begin
    for (int b = 0; b < REGIONS; b++) begin
      forward_minimum[b] = (last_write[b] < merge_value[b]) ? last_write[b] : merge_value[b];
      early_line[b] = merge_use_forward ? forward_minimum[b] : merge_value[b];
      merged[b] = merge_use_read ? read_minimum[b] : early_line[b];
    end
  end

  always_ff @(posedge clk) begin
    if (merge_write) begin
      last_write <= merged;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      done_valid <= 1'b0;
    end else begin
      done_valid <= merge_done;
    end
  end

  always_ff @(posedge clk) begin
    if (merge_done) begin
      done_slot <= merge_slot;
    end
  end

  // write-back queue, two entries
  // The head is the l2_wb_ port register. l2_wb_ready goes straight into a register, so a take is
  // known one cycle late, and l2_wb_valid is the head flag masked by that take. The head is empty in
  // the cycle after a take, so at most one write-back is sent every two cycles.
  write_back_t wb_push_data;
  write_back_t wb_head;
  write_back_t wb_tail;
  logic wb_push;
  logic wb_head_load;
  logic wb_held;
  logic wb_offered;
  logic wb_ready_seen;
  logic wb_taken;
  logic wb_tail_valid_next;

  assign wb_push = merge_valid & merge_evict;
  assign wb_push_data.address = {merge_address_low[14] ? base_block_next : base[27:12], merge_address_low[13:0], merge_index};
  assign wb_push_data.data = old_line;
  assign wb_push_data.mask = merge_old_touched;
  assign wb_taken = wb_offered & wb_ready_seen;
  assign wb_head_valid = wb_held & ~wb_taken;
  assign wb_head_load = ~wb_head_valid;
  assign wb_tail_valid_next = wb_head_load ? (wb_tail_valid & wb_push) : (wb_tail_valid | wb_push);

  (* keep *)
  always_ff @(posedge clk) begin
    wb_ready_seen <= wb_ready;
  end

  // An operation waits while the queue might not take one more eviction. The wait is registered
  // because it enables every stage. Its part that a take of the head at this edge would cancel is
  // kept apart and masked by the registered take.
  logic hold_full;
  logic hold_evict;

  (* keep *)
  always_ff @(posedge clk) begin
    if (reset) begin
      wb_held <= 1'b0;
      wb_offered <= 1'b0;
    end else begin
      wb_held <= wb_head_valid | wb_tail_valid | wb_push;
      wb_offered <= wb_head_valid;
    end
  end

  assign hold_full = look_valid_next & (wb_tail_valid_next | (wb_head_load & (wb_tail_valid | wb_push) & look_advance & look_evict));
  assign hold_evict = look_valid_next & wb_head_valid & look_advance & look_evict;

  always_ff @(posedge clk) begin
    if (reset) begin
      wb_tail_valid <= 1'b0;
    end else begin
      wb_tail_valid <= wb_tail_valid_next;
    end
  end

  // The wait, the last offer and the sampled ready are kept once for each
  // group of loads: the lookup stage, the operation register, the reduced
  // quad and the input skid. Each copy of the sampled ready then drives one
  // small group, and no wait passes through another group's enable.
  logic [WAITS-1:0] wait_full;
  logic [WAITS-1:0] wait_evict;
  logic [WAITS-1:0] wait_offered;
  logic [WAITS-1:0] wait_ready_seen;

  for (genvar copy = 0; copy < WAITS; copy++) begin : wait_copy
    (* keep *)
    always_ff @(posedge clk) begin
      wait_ready_seen[copy] <= wb_ready;
    end

    (* keep *)
    always_ff @(posedge clk) begin
      if (reset) begin
        wait_full[copy] <= 1'b0;
        wait_evict[copy] <= 1'b0;
        wait_offered[copy] <= 1'b0;
      end else begin
        wait_full[copy] <= hold_full;
        wait_evict[copy] <= hold_evict;
        wait_offered[copy] <= wb_head_valid;
      end
    end

    assign wait_hold[copy] = wait_full[copy] | (wait_evict[copy] & ~(wait_offered[copy] & wait_ready_seen[copy]));
  end

  assign look_hold = wait_hold[WAIT_LOOK];

  // the reduced quad and the input skid form the issue and the release again
  // from their own copies of the wait
  assign reduce_issue = (remaining != '0) & (~op_valid | ~wait_hold[WAIT_REDUCE]) & (flush_state == FLUSH_IDLE);
  assign pop = head_valid & ((remaining == '0) | (reduce_issue & last_line));
  assign head_pop = head_valid & ((remaining == '0) | ((remaining != '0) & (~op_valid | ~wait_hold[WAIT_HEAD]) & (flush_state == FLUSH_IDLE) & last_line));

  // The head drives the l2_wb_ port and nothing else. Its clock is gated,
  // so that no hold select reads it back, and it is held inverted, so that
  // the inverting outputs of the flip-flops drive the pins without a gate.
  write_back_t wb_head_inverted;
  logic wb_head_clk;

  tc_icg u_wb_head_gate (
    .clk(clk),
    .enable(wb_head_load),
    .test_enable(scan_en),
    .gated_clk(wb_head_clk)
  );

  always_ff @(posedge wb_head_clk) begin
    wb_head_inverted <= ~(wb_tail_valid ? wb_tail : wb_push_data);
  end

  assign wb_head = ~wb_head_inverted;

  always_ff @(posedge clk) begin
    if (wb_push) begin
      wb_tail <= wb_push_data;
    end
  end

  // Port copies of the head flag, the last offer and the sampled ready, so that l2_wb_valid is
  // one gate that drives only the port. All of these registers are kept, because synthesis would
  // merge each copy with its twin and hang the queue's fan-out on the port again.
  logic port_held;
  logic port_offered;
  logic port_ready_seen;

  (* keep *)
  always_ff @(posedge clk) begin
    if (reset) begin
      port_held <= 1'b0;
      port_offered <= 1'b0;
    end else begin
      port_held <= wb_head_valid | wb_tail_valid | wb_push;
      port_offered <= wb_head_valid;
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    port_ready_seen <= wb_ready;
  end

  assign wb_valid = port_held & ~(port_offered & port_ready_seen);
  assign wb = wb_head;

  // idle, with the head taken from its flag
  logic idle_ahead;

  always_ff @(posedge clk) begin
    if (reset) begin
      idle_ahead <= 1'b1;
    end else begin
      idle_ahead <= ~(head_valid_next | (remaining_next != '0) | op_valid_next | look_valid_next | look_advance | merge_done);
    end
  end

  assign feedback_idle = idle_ahead & ~wb_head_valid;

endmodule
