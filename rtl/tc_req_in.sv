module tc_req_in
  import tc_pkg::*;
  import tc_front_pkg::*;
(
  input logic clk,
  input logic reset,
  input logic scan_en,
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
  input logic accept_enable,
  input logic slot_available,
  input logic [SLOT_BITS-1:0] slot_free_id,
  output logic slot_take,
  output logic [7:0] slot_tag,
  output logic slot_feedback,
  output logic [PIXELS-1:0] slot_mask,
  output logic zero_done_valid,
  output logic [SLOT_BITS-1:0] zero_done_slot,
  output logic feedback_valid,
  input logic feedback_ready,
  output feedback_quad_t feedback_quad,
  output logic request_load,
  output texture_quad_t request_next,
  output logic request_feedback,
  output logic texture_valid,
  output logic [SLOT_BITS-1:0] texture_slot,
  input logic texture_accept,
  output logic idle,
  output logic event_quad_in,
  output logic event_feedback_quad,
  output logic event_stall_cycle
);

  quad_t incoming;

  assign incoming.tag = tau_tag;
  assign incoming.feedback = tau_feedback;
  assign incoming.base = tau_base;
  assign incoming.pitch = tau_pitch;
  assign incoming.mask = tau_mask;
  assign incoming.u = tau_u;
  assign incoming.v = tau_v;
  assign incoming.comp = tau_comp;
  assign incoming.region = tau_region;
  assign incoming.mip = tau_mip;

  // request and skid registers
  logic take;
  logic main_valid;
  logic skid_valid;
  logic main_has_slot;
  logic [SLOT_BITS-1:0] main_slot;
  quad_t main_quad;
  quad_t skid_quad;

  assign take = tau_valid & tau_ready;

  // slot taken while the quad waits at T0
  logic slot_known;
  logic [SLOT_BITS-1:0] slot;

  assign slot_take = main_valid & ~main_has_slot & slot_available;
  assign slot_tag = main_quad.tag;
  assign slot_feedback = main_quad.feedback;
  assign slot_mask = main_quad.mask;
  assign slot_known = main_has_slot | slot_available;
  assign slot = main_has_slot ? main_slot : slot_free_id;

  // destination at T1
  logic active;
  logic feedback_free;
  logic move;

  assign active = |main_quad.mask;
  assign feedback_free = ~feedback_valid | feedback_ready;
  assign texture_valid = main_valid & slot_known & active & ~main_quad.feedback;
  assign texture_slot = slot;

  always_comb begin
    move = 1'b0;
    if (main_valid && slot_known) begin
      if (!active) begin
        move = 1'b1;
      end else if (main_quad.feedback) begin
        move = feedback_free;
      end else begin
        move = texture_accept;
      end
    end
  end

  // register moves
  logic main_free;
  logic main_load;
  logic skid_load;
  logic main_valid_next;
  logic skid_valid_next;

  assign main_free = ~main_valid | move;
  assign main_load = main_free & (skid_valid | take);
  assign skid_load = take & ~main_free;

  assign main_valid_next = main_free ? (skid_valid | take) : 1'b1;
  assign skid_valid_next = ~main_free & (skid_valid | take);

  logic ready_next;

  assign ready_next = accept_enable & ~skid_valid_next;

  logic main_clk;
  logic skid_clk;

  tc_icg u_main_gate (
    .clk(clk),
    .enable(main_load | reset),
    .test_enable(scan_en),
    .gated_clk(main_clk)
  );

  tc_icg u_skid_gate (
    .clk(clk),
    .enable(skid_load | reset),
    .test_enable(scan_en),
    .gated_clk(skid_clk)
  );

  // the footprint stage keeps its own copy of the texture fields
  quad_t next_quad;

  assign next_quad = skid_valid ? skid_quad : incoming;
  assign request_load = main_load;
  assign request_next.base = next_quad.base;
  assign request_next.pitch = next_quad.pitch;
  assign request_next.mask = next_quad.mask;
  assign request_next.u = next_quad.u;
  assign request_next.v = next_quad.v;
  assign request_next.comp = next_quad.comp;
  assign request_feedback = next_quad.feedback;

  always_ff @(posedge main_clk) begin
    main_quad <= next_quad;
  end

  always_ff @(posedge skid_clk) begin
    skid_quad <= incoming;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      main_valid <= 1'b0;
      skid_valid <= 1'b0;
      main_has_slot <= 1'b0;
      tau_ready <= 1'b0;
    end else begin
      main_valid <= main_valid_next;
      skid_valid <= skid_valid_next;
      main_has_slot <= ~main_free & (main_has_slot | slot_take);
      tau_ready <= ready_next;
    end
  end

  always_ff @(posedge clk) begin
    if (slot_take) begin
      main_slot <= slot_free_id;
    end
  end

  // zero-mask quads complete at T1
  always_ff @(posedge clk) begin
    if (reset) begin
      zero_done_valid <= 1'b0;
    end else begin
      zero_done_valid <= move & ~active;
    end
  end

  always_ff @(posedge clk) begin
    zero_done_slot <= slot;
  end

  // feedback quads at T1
  logic feedback_load;
  logic feedback_clk;

  assign feedback_load = move & active & main_quad.feedback;

  tc_icg u_feedback_gate (
    .clk(clk),
    .enable(feedback_load | reset),
    .test_enable(scan_en),
    .gated_clk(feedback_clk)
  );

  always_ff @(posedge feedback_clk) begin
    feedback_quad.slot <= slot;
    feedback_quad.mask <= main_quad.mask;
    feedback_quad.region <= main_quad.region;
    feedback_quad.mip <= main_quad.mip;
  end

  logic feedback_valid_next;

  assign feedback_valid_next = feedback_load | (feedback_valid & ~feedback_ready);

  always_ff @(posedge clk) begin
    if (reset) begin
      feedback_valid <= 1'b0;
    end else begin
      feedback_valid <= feedback_valid_next;
    end
  end

  // state and counter events
  always_ff @(posedge clk) begin
    if (reset) begin
      idle <= 1'b0;
      event_quad_in <= 1'b0;
      event_feedback_quad <= 1'b0;
      event_stall_cycle <= 1'b0;
    end else begin
      idle <= ~main_valid_next & ~skid_valid_next & ~feedback_valid_next & ~ready_next;
      event_quad_in <= take;
      event_feedback_quad <= take & tau_feedback;
      event_stall_cycle <= tau_valid & ~tau_ready;
    end
  end

endmodule
