module tc_l2
  import tc_pkg::*;
(
  input logic clk,
  input logic reset,
  input logic scan_en,
  input logic rd_valid,
  output logic rd_ready,
  input logic [LINE_BITS-1:0] rd_address,
  input logic [MSHR_BITS-1:0] rd_id,
  output logic l2_rd_valid,
  input logic l2_rd_ready,
  output logic [LINE_BITS-1:0] l2_rd_addr,
  output logic [MSHR_BITS-1:0] l2_rd_id,
  input logic wb_valid,
  output logic wb_ready,
  input write_back_t wb,
  output logic l2_wb_valid,
  input logic l2_wb_ready,
  output logic [35:0] l2_wb_addr,
  output logic [127:0] l2_wb_data,
  output logic [15:0] l2_wb_mask,
  output logic write_backs_idle,
  output logic event_l2_read,
  output logic event_write_back
);

  // Read requests wait in a queue of two entries whose head is the l2_rd_ port.
  // l2_rd_ready goes straight into registers, so a take is known one cycle
  // late, and the head and its valid bit are chosen by that registered take.
  // The port has its own copies of the choice, and the entries keep their
  // valid bits until the take is known.
  logic [1:0] read_valid;
  logic [1:0][LINE_BITS-1:0] read_address;
  logic [1:0][MSHR_BITS-1:0] read_id;
  logic read_last;
  logic read_offered;
  logic read_ready_seen;
  logic read_taken;
  logic read_head;
  logic [1:0] read_left;
  logic read_take;
  logic read_target;

  assign read_taken = read_offered & read_ready_seen;
  assign read_head = read_last ^ read_taken;
  assign read_left[0] = read_valid[0] & ~(read_taken & ~read_last);
  assign read_left[1] = read_valid[1] & ~(read_taken & read_last);
  assign rd_ready = ~&read_left;
  assign read_take = rd_valid & rd_ready;
  assign read_target = read_head ^ read_left[read_head];

  (* keep *)
  always_ff @(posedge clk) begin
    read_ready_seen <= l2_rd_ready;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    if (reset) begin
      read_valid <= '0;
      read_last <= 1'b0;
      read_offered <= 1'b0;
    end else begin
      read_valid <= read_left | ({1'b0, read_take} << read_target);
      read_last <= read_head;
      read_offered <= read_left[read_head];
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < 2; entry++) begin
      if (read_take && (read_target == 1'(entry))) begin
        read_address[entry] <= rd_address;
        read_id[entry] <= rd_id;
      end
    end
  end

  // port copies; a take at the last edge always moves the head to the other
  // entry, whose valid bit is still current
  logic [1:0] port_valid;
  logic port_last;
  logic port_offered;
  logic port_ready_seen;
  logic port_head;

  (* keep *)
  always_ff @(posedge clk) begin
    port_ready_seen <= l2_rd_ready;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    if (reset) begin
      port_valid <= '0;
      port_last <= 1'b0;
      port_offered <= 1'b0;
    end else begin
      port_valid <= read_left | ({1'b0, read_take} << read_target);
      port_last <= read_head;
      port_offered <= read_left[read_head];
    end
  end

  assign port_head = port_last ^ (port_offered & port_ready_seen);
  assign l2_rd_valid = port_valid[port_head];
  assign l2_rd_addr = read_address[port_head];
  assign l2_rd_id = read_id[port_head];

  // write-backs leave from the head register of the feedback queue
  logic back_offered;
  logic back_ready_seen;

  assign l2_wb_valid = wb_valid;
  assign wb_ready = l2_wb_ready;
  assign l2_wb_addr = wb.address;
  assign l2_wb_data = wb.data;
  assign l2_wb_mask = wb.mask;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_backs_idle <= 1'b0;
      back_offered <= 1'b0;
    end else begin
      write_backs_idle <= ~wb_valid;
      back_offered <= wb_valid;
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    back_ready_seen <= l2_wb_ready;
  end

  // counter events, each a take of the last edge
  assign event_l2_read = read_taken;
  assign event_write_back = back_offered & back_ready_seen;

endmodule
