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

  // Read requests: output register and one skid entry. The skid entry takes
  // every read that arrives while the port is busy and holds it only when the
  // port did not take, so l2_rd_ready reaches the skid's valid bit and not its
  // payload.
  logic read_take;
  logic read_pop;
  logic read_load;
  logic read_skid_load;
  logic read_skid_valid;
  logic [LINE_BITS-1:0] read_skid_address;
  logic [MSHR_BITS-1:0] read_skid_id;

  assign rd_ready = ~read_skid_valid;
  assign read_take = rd_valid & rd_ready;
  assign read_pop = l2_rd_valid & l2_rd_ready;
  assign read_load = (~l2_rd_valid | read_pop) & (read_skid_valid | read_take);
  assign read_skid_load = read_take & l2_rd_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      l2_rd_valid <= 1'b0;
      read_skid_valid <= 1'b0;
    end else begin
      l2_rd_valid <= (l2_rd_valid & ~read_pop) | read_load;
      read_skid_valid <= (read_skid_valid & ~read_load) | (read_skid_load & ~read_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (read_load) begin
      l2_rd_addr <= read_skid_valid ? read_skid_address : rd_address;
      l2_rd_id <= read_skid_valid ? read_skid_id : rd_id;
    end
    if (read_skid_load) begin
      read_skid_address <= rd_address;
      read_skid_id <= rd_id;
    end
  end

  // write-backs leave from the head register of the feedback queue
  logic back_offered;
  logic read_offered;

  assign l2_wb_valid = wb_valid;
  assign wb_ready = l2_wb_ready;
  assign l2_wb_addr = wb.address;
  assign l2_wb_data = wb.data;
  assign l2_wb_mask = wb.mask;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_backs_idle <= 1'b0;
      back_offered <= 1'b0;
      read_offered <= 1'b0;
    end else begin
      write_backs_idle <= ~wb_valid;
      back_offered <= wb_valid;
      read_offered <= l2_rd_valid;
    end
  end

  // counter events, each a take of the last edge, from the offers and the
  // sampled ready bits
  logic read_ready_seen;
  logic back_ready_seen;

  (* keep *)
  always_ff @(posedge clk) begin
    read_ready_seen <= l2_rd_ready;
    back_ready_seen <= l2_wb_ready;
  end

  assign event_l2_read = read_offered & read_ready_seen;
  assign event_write_back = back_offered & back_ready_seen;

endmodule
