module hilltop_tc
  import tc_pkg::*;
  import tc_front_pkg::*;
(
  input logic clk,
  input logic rst_n,
  input logic scan_en,
  input logic [15:0] scan_in,
  output logic [15:0] scan_out,

  input logic tau_valid,
  output logic tau_ready,
  input logic [7:0] tau_tag,
  input logic tau_feedback,
  input logic [BASE_BITS-1:0] tau_base,
  input logic [3:0] tau_pitch,
  input logic [PIXELS-1:0] tau_mask,
  input logic [PIXELS*14-1:0] tau_u,
  input logic [PIXELS*14-1:0] tau_v,
  input logic [PIXELS*3-1:0] tau_comp,
  input logic [PIXELS*REGION_BITS-1:0] tau_region,
  input logic [PIXELS*8-1:0] tau_mip,

  output logic flt_valid,
  input logic flt_ready,
  output logic [7:0] flt_tag,
  output logic flt_feedback,
  output logic [PIXELS-1:0] flt_mask,
  output logic [511:0] flt_data,

  output logic l2_rd_valid,
  input logic l2_rd_ready,
  output logic [LINE_BITS-1:0] l2_rd_addr,
  output logic [MSHR_BITS-1:0] l2_rd_id,
  input logic l2_fill_valid,
  output logic l2_fill_ready,
  input logic [MSHR_BITS-1:0] l2_fill_id,
  input logic [511:0] l2_fill_data,
  output logic l2_wb_valid,
  input logic l2_wb_ready,
  output logic [35:0] l2_wb_addr,
  output logic [127:0] l2_wb_data,
  output logic [15:0] l2_wb_mask,

  input logic ctl_clk,
  input logic ctl_rst_n,
  input logic ctl_req,
  input logic ctl_we,
  input logic [15:0] ctl_addr,
  input logic [31:0] ctl_wdata,
  output logic ctl_ack,
  output logic [31:0] ctl_rdata
);

  // chains are stitched after placement
  assign scan_out = '0;

  // reset synchronizers
  // One second stage feeds the reset registers of all units. Copies of it would each sample the
  // first stage, which the crossing rule for a synchronizer forbids (every stage but the last feeds
  // only the next flip-flop).
  localparam int UNITS = 10;

  logic reset_n_synced;
  logic ctl_reset_n_synced;
  logic [UNITS-1:0] reset;
  logic ctl_reset;

  tc_sync u_reset_sync (
    .clk(clk),
    .reset(1'b0),
    .d(rst_n),
    .q(reset_n_synced)
  );

  tc_sync u_ctl_reset_sync (
    .clk(ctl_clk),
    .reset(1'b0),
    .d(ctl_rst_n),
    .q(ctl_reset_n_synced)
  );

  // reset distribution
  // The second stage drives one register per unit, and each unit's flip-flops and clock gates take
  // their reset from their own register. A single tree from the second stage spanned the whole L
  // and began the most failing setup paths once the clock tree was built; a unit's register is
  // placed among its own loads. Each register is kept, so that synthesis does not merge them. Three
  // units take the second stage directly: the request unit and the control unit, so that the stall
  // count and the other counters start on the same clock as the ports that they count, and the
  // feedback unit, whose l2_wb_valid is one gate at its pin from registers that drive only that
  // gate, which a gate for the reset would break.
  localparam logic [UNITS-1:0] DIRECT_UNITS = UNITS'(1 << 0) | UNITS'(1 << 7) | UNITS'(1 << 9);

  for (genvar u = 0; u < UNITS; u++) begin : g_reset
    if (DIRECT_UNITS[u]) begin : g_direct
      assign reset[u] = ~reset_n_synced;
    end else begin : g_register
      logic unit_reset;

      (* keep *)
      always_ff @(posedge clk) begin
        unit_reset <= ~reset_n_synced;
      end

      assign reset[u] = unit_reset;
    end
  end

  // handshake outputs in reset
  // The units behind a reset register enter and leave reset one clock after the second stage, so
  // their handshake ports that the interface holds at 0 during the reset are held by the unit's own
  // reset register as soon as it asserts, which is the clock at which a direct reset had cleared
  // them. The register lies among the unit's loads, near its port. Held by the second stage, which
  // lies among the loads of the units that it resets directly, l2_rd_valid missed its budget by
  // 57.5 ps after placement.
  logic flt_valid_unit;
  logic l2_rd_valid_unit;
  logic l2_fill_ready_unit;

  assign flt_valid = flt_valid_unit & ~reset[6];
  assign l2_rd_valid = l2_rd_valid_unit & ~reset[8];
  assign l2_fill_ready = l2_fill_ready_unit & ~reset[4];
  assign ctl_reset = ~ctl_reset_n_synced;

  // ctl_rst_n is also seen on clk, a few clk cycles after the pin and before ctl_clk's own
  // synchronizer acts, so that the clk side can refuse a reload started just ahead of that reset
  logic ctl_reset_n_seen;

  tc_sync u_ctl_reset_seen_sync (
    .clk(clk),
    .reset(1'b0),
    .d(ctl_rst_n),
    .q(ctl_reset_n_seen)
  );

  // control
  logic accept_enable;
  logic [BASE_BITS-1:0] base;
  logic invalidate;
  logic feedback_flush;
  logic feedback_flush_done;
  logic pipeline_idle;
  logic write_backs_idle;
  count_events_t events;

  // slot allocation and completion
  logic slot_available;
  logic [SLOT_BITS-1:0] slot_free_id;
  logic slot_take;
  logic [7:0] slot_tag;
  logic slot_feedback;
  logic [PIXELS-1:0] slot_mask;
  logic zero_done_valid;
  logic [SLOT_BITS-1:0] zero_done_slot;
  logic feedback_done_valid;
  logic [SLOT_BITS-1:0] feedback_done_slot;
  logic slots_idle;

  // feedback handoff
  logic feedback_valid;
  logic feedback_ready;
  feedback_quad_t feedback_quad;
  logic feedback_idle;
  logic wb_valid;
  logic wb_ready;
  write_back_t wb;

  // front internals
  logic request_load;
  texture_quad_t request_next;
  logic request_feedback;
  logic texture_valid;
  logic [SLOT_BITS-1:0] texture_slot;
  logic texture_accept;
  logic request_idle;
  logic pass_valid;
  pass_t pass;
  logic pass_ready;
  logic first_port;
  logic footprint_idle;
  localparam int QUERY_COPIES = 5;
  localparam int QUERY_GROUPS = 10;

  logic [QUERY_COPIES:0][1:0][SET_BITS-1:0] lookup_set;
  logic [QUERY_GROUPS-1:0][1:0][SET_BITS-1:0] query_set;
  logic [1:0][WAYS-1:0] query_pinned;
  logic [1:0][WAYS-1:0] query_pending;
  logic [1:0][WAYS-1:0][MSHR_BITS-1:0] query_entry;
  logic [MSHRS-1:0] entry_busy;
  logic [MSHRS-1:0] entry_done;
  logic [1:0] entry_free;
  logic [1:0][MSHR_BITS-1:0] free_entry;
  logic tag_fill_valid;
  logic [SET_BITS-1:0] tag_fill_set;
  logic [1:0] tag_fill_way;
  logic t3_free;
  logic t3_occupied;
  pass_line_t [PASS_LINES-1:0] t3_line;
  line_status_t [PASS_LINES-1:0] t3_status;
  logic commit;
  logic t3_all_hit;
  data_command_t t3_command;
  logic [1:0] allocate;
  logic [1:0][MSHR_BITS-1:0] allocate_entry;
  logic [1:0][TAG_BITS-1:0] allocate_tag;
  logic [1:0][SET_BITS-1:0] allocate_set;
  logic [1:0][1:0] allocate_way;
  logic tag_idle;
  logic front_idle;

  // data path
  localparam int FILL_COPIES = 4;

  logic command_valid;
  logic [BANKS-1:0] command_read;
  logic [BANKS-1:0][7:0] command_address;
  data_command_t command;
  logic data_stall;
  logic rd_valid;
  logic rd_ready;
  logic [LINE_BITS-1:0] rd_address;
  logic [MSHR_BITS-1:0] rd_id;
  logic [MSHRS-1:0][SET_BITS-1:0] mshr_set;
  logic [MSHRS-1:0][1:0] mshr_way;
  logic fill_done_valid;
  logic [MSHR_BITS-1:0] fill_done_id;
  logic [SET_BITS-1:0] fill_done_set;
  logic [1:0] fill_done_way;
  logic [FILL_COPIES-1:0] fill_copy_valid;
  logic [FILL_COPIES-1:0][SET_BITS-1:0] fill_copy_set;
  logic [FILL_COPIES-1:0][1:0] fill_copy_way;
  logic xbar_valid;
  xbar_command_t xbar_command;
  logic [BANKS-1:0][127:0] bank_data;
  logic [SLOT_BITS-1:0] early_slot;
  logic write_valid;
  slot_write_t write;
  logic [4:0] write_lanes;

  // T0 and T1
  tc_req_in u_req_in (
    .clk(clk),
    .reset(reset[0]),
    .scan_en(scan_en),
    .tau_valid(tau_valid),
    .tau_ready(tau_ready),
    .tau_tag(tau_tag),
    .tau_feedback(tau_feedback),
    .tau_base(tau_base),
    .tau_pitch(tau_pitch),
    .tau_mask(tau_mask),
    .tau_u(tau_u),
    .tau_v(tau_v),
    .tau_comp(tau_comp),
    .tau_region(tau_region),
    .tau_mip(tau_mip),
    .accept_enable(accept_enable),
    .slot_available(slot_available),
    .slot_free_id(slot_free_id),
    .slot_take(slot_take),
    .slot_tag(slot_tag),
    .slot_feedback(slot_feedback),
    .slot_mask(slot_mask),
    .zero_done_valid(zero_done_valid),
    .zero_done_slot(zero_done_slot),
    .feedback_valid(feedback_valid),
    .feedback_ready(feedback_ready),
    .feedback_quad(feedback_quad),
    .request_load(request_load),
    .request_next(request_next),
    .request_feedback(request_feedback),
    .texture_valid(texture_valid),
    .texture_slot(texture_slot),
    .texture_accept(texture_accept),
    .idle(request_idle),
    .event_quad_in(events.quad_in),
    .event_feedback_quad(events.feedback_quad),
    .event_stall_cycle(events.stall_cycle)
  );

  tc_footprint #(
    .SET_COPIES(QUERY_COPIES + 1)
  ) u_footprint (
    .clk(clk),
    .reset(reset[1]),
    .scan_en(scan_en),
    .request_load(request_load),
    .request_next(request_next),
    .request_feedback(request_feedback),
    .texture_valid(texture_valid),
    .texture_slot(texture_slot),
    .texture_accept(texture_accept),
    .pass_valid(pass_valid),
    .pass(pass),
    .pass_ready(pass_ready),
    .first_port(first_port),
    .lookup_set(lookup_set),
    .idle(footprint_idle)
  );

  // T2
  tc_tag #(
    .QUERY_COPIES(QUERY_COPIES),
    .QUERY_GROUPS(QUERY_GROUPS)
  ) u_tag (
    .clk(clk),
    .reset(reset[2]),
    .scan_en(scan_en),
    .pass_valid(pass_valid),
    .pass(pass),
    .pass_ready(pass_ready),
    .first_port(first_port),
    .lookup_set(lookup_set),
    .query_set(query_set),
    .query_pinned(query_pinned),
    .query_pending(query_pending),
    .query_entry(query_entry),
    .entry_busy(entry_busy),
    .entry_done(entry_done),
    .entry_free(entry_free),
    .free_entry(free_entry),
    .fill_valid(tag_fill_valid),
    .fill_set(tag_fill_set),
    .fill_way(tag_fill_way),
    .t3_free(t3_free),
    .t3_occupied(t3_occupied),
    .t3_line(t3_line),
    .t3_status(t3_status),
    .commit(commit),
    .t3_all_hit(t3_all_hit),
    .t3_command(t3_command),
    .allocate(allocate),
    .allocate_entry(allocate_entry),
    .allocate_tag(allocate_tag),
    .allocate_set(allocate_set),
    .allocate_way(allocate_way),
    .invalidate(invalidate),
    .idle(tag_idle),
    .event_lookup(events.tag_lookup),
    .event_miss(events.tag_miss)
  );

  // miss entries, deferred passes and T3
  tc_miss #(
    .FILL_COPIES(FILL_COPIES),
    .QUERY_COPIES(QUERY_GROUPS)
  ) u_miss (
    .clk(clk),
    .reset(reset[3]),
    .scan_en(scan_en),
    .query_set(query_set),
    .query_pinned(query_pinned),
    .query_pending(query_pending),
    .query_entry(query_entry),
    .entry_busy(entry_busy),
    .entry_done(entry_done),
    .entry_free(entry_free),
    .free_entry(free_entry),
    .fill_valid(tag_fill_valid),
    .fill_set(tag_fill_set),
    .fill_way(tag_fill_way),
    .t3_free(t3_free),
    .t3_occupied(t3_occupied),
    .t3_line(t3_line),
    .t3_status(t3_status),
    .commit(commit),
    .t3_all_hit(t3_all_hit),
    .t3_command(t3_command),
    .allocate(allocate),
    .allocate_entry(allocate_entry),
    .allocate_tag(allocate_tag),
    .allocate_set(allocate_set),
    .allocate_way(allocate_way),
    .command_valid(command_valid),
    .command(command),
    .command_read(command_read),
    .command_address(command_address),
    .data_stall(data_stall),
    .rd_valid(rd_valid),
    .rd_ready(rd_ready),
    .rd_address(rd_address),
    .rd_id(rd_id),
    .mshr_set(mshr_set),
    .mshr_way(mshr_way),
    .fill_done_valid(fill_done_valid),
    .fill_done_id(fill_done_id),
    .fill_done_set(fill_done_set),
    .fill_done_way(fill_done_way),
    .fill_copy_valid(fill_copy_valid),
    .fill_copy_set(fill_copy_set),
    .fill_copy_way(fill_copy_way),
    .request_idle(request_idle),
    .footprint_idle(footprint_idle),
    .tag_idle(tag_idle),
    .front_idle(front_idle)
  );

  // banks and fills, T3 and T4
  tc_data #(
    .FILL_COPIES(FILL_COPIES)
  ) u_data (
    .clk(clk),
    .reset(reset[4]),
    .scan_en(scan_en),
    .command_valid(command_valid),
    .command(command),
    .command_read(command_read),
    .command_address(command_address),
    .data_stall(data_stall),
    .fill_valid(l2_fill_valid),
    .fill_ready(l2_fill_ready_unit),
    .fill_id(l2_fill_id),
    .fill_data(l2_fill_data),
    .mshr_set(mshr_set),
    .mshr_way(mshr_way),
    .fill_done_valid(fill_done_valid),
    .fill_done_id(fill_done_id),
    .fill_done_set(fill_done_set),
    .fill_done_way(fill_done_way),
    .fill_copy_valid(fill_copy_valid),
    .fill_copy_set(fill_copy_set),
    .fill_copy_way(fill_copy_way),
    .xbar_valid(xbar_valid),
    .xbar_command(xbar_command),
    .bank_data(bank_data)
  );

  // T4 and T5
  tc_xbar u_xbar (
    .clk(clk),
    .reset(reset[5]),
    .scan_en(scan_en),
    .xbar_valid(xbar_valid),
    .xbar_command(xbar_command),
    .bank_data(bank_data),
    .early_slot(early_slot),
    .write_valid(write_valid),
    .write(write),
    .write_lanes(write_lanes)
  );

  // T6 to T9
  tc_slot u_slot (
    .clk(clk),
    .reset(reset[6]),
    .scan_en(scan_en),
    .slot_available(slot_available),
    .slot_free_id(slot_free_id),
    .slot_take(slot_take),
    .slot_tag(slot_tag),
    .slot_feedback(slot_feedback),
    .slot_mask(slot_mask),
    .early_slot(early_slot),
    .write_valid(write_valid),
    .write(write),
    .write_lanes(write_lanes),
    .zero_done_valid(zero_done_valid),
    .zero_done_slot(zero_done_slot),
    .feedback_done_valid(feedback_done_valid),
    .feedback_done_slot(feedback_done_slot),
    .flt_valid(flt_valid_unit),
    .flt_ready(flt_ready),
    .flt_tag(flt_tag),
    .flt_feedback(flt_feedback),
    .flt_mask(flt_mask),
    .flt_data(flt_data),
    .slots_idle(slots_idle),
    .event_quad_out(events.quad_out)
  );

  // feedback write cache
  tc_feedback u_feedback (
    .clk(clk),
    .reset(reset[7]),
    .scan_en(scan_en),
    .feedback_valid(feedback_valid),
    .feedback_ready(feedback_ready),
    .feedback_quad(feedback_quad),
    .base(base),
    .flush_request(feedback_flush),
    .flush_done(feedback_flush_done),
    .wb_valid(wb_valid),
    .wb_ready(wb_ready),
    .wb(wb),
    .done_valid(feedback_done_valid),
    .done_slot(feedback_done_slot),
    .feedback_idle(feedback_idle)
  );

  // L2 port
  tc_l2 u_l2 (
    .clk(clk),
    .reset(reset[8]),
    .scan_en(scan_en),
    .rd_valid(rd_valid),
    .rd_ready(rd_ready),
    .rd_address(rd_address),
    .rd_id(rd_id),
    .l2_rd_valid(l2_rd_valid_unit),
    .l2_rd_ready(l2_rd_ready),
    .l2_rd_addr(l2_rd_addr),
    .l2_rd_id(l2_rd_id),
    .wb_valid(wb_valid),
    .wb_ready(wb_ready),
    .wb(wb),
    .l2_wb_valid(l2_wb_valid),
    .l2_wb_ready(l2_wb_ready),
    .l2_wb_addr(l2_wb_addr),
    .l2_wb_data(l2_wb_data),
    .l2_wb_mask(l2_wb_mask),
    .write_backs_idle(write_backs_idle),
    .event_l2_read(events.l2_read),
    .event_write_back(events.write_back)
  );

  // registers and crossings
  assign pipeline_idle = front_idle & slots_idle & feedback_idle;

  tc_ctl u_ctl (
    .clk(clk),
    .reset(reset[9]),
    .scan_en(scan_en),
    .ctl_clk(ctl_clk),
    .ctl_reset(ctl_reset),
    .ctl_reset_seen(~ctl_reset_n_seen),
    .ctl_req(ctl_req),
    .ctl_we(ctl_we),
    .ctl_addr(ctl_addr),
    .ctl_wdata(ctl_wdata),
    .ctl_ack(ctl_ack),
    .ctl_rdata(ctl_rdata),
    .accept_enable(accept_enable),
    .base(base),
    .invalidate(invalidate),
    .feedback_flush(feedback_flush),
    .feedback_flush_done(feedback_flush_done),
    .pipeline_idle(pipeline_idle),
    .write_backs_idle(write_backs_idle),
    .events(events)
  );

endmodule
