module tc_data
  import tc_pkg::*;
#(
  parameter int FILL_COPIES = 4
) (
  input logic clk,
  input logic reset,
  input logic scan_en,
  input logic command_valid,
  input data_command_t command,
  input logic [BANKS-1:0] command_read,
  input logic [BANKS-1:0][7:0] command_address,
  output logic data_stall,
  input logic fill_valid,
  output logic fill_ready,
  input logic [MSHR_BITS-1:0] fill_id,
  input logic [511:0] fill_data,
  input logic [MSHRS-1:0][SET_BITS-1:0] mshr_set,
  input logic [MSHRS-1:0][1:0] mshr_way,
  output logic fill_done_valid,
  output logic [MSHR_BITS-1:0] fill_done_id,
  output logic [SET_BITS-1:0] fill_done_set,
  output logic [1:0] fill_done_way,
  output logic [FILL_COPIES-1:0] fill_copy_valid,
  output logic [FILL_COPIES-1:0][SET_BITS-1:0] fill_copy_set,
  output logic [FILL_COPIES-1:0][1:0] fill_copy_way,
  output logic xbar_valid,
  output xbar_command_t xbar_command,
  output logic [BANKS-1:0][127:0] bank_data
);

  localparam int FILLS = 3;
  localparam logic [2:0] AGED = 3'd7;

  // fill buffer
  // the entries take the L2 fill port directly, and fill_ready is high only while an entry is free
  logic [FILLS-1:0] entry_valid;
  logic [FILLS-1:0] entry_ready;
  logic [FILLS-1:0][3:0] entry_written;
  logic [FILLS-1:0][2:0] entry_age;
  logic [FILLS-1:0][MSHR_BITS-1:0] entry_id;
  logic [FILLS-1:0][SET_BITS-1:0] entry_set;
  logic [FILLS-1:0][1:0] entry_way;
  logic [FILLS-1:0][3:0][127:0] entry_data;

  // allocation
  logic fill_take;
  logic [FILLS-1:0] allocate;

  assign fill_take = fill_valid & fill_ready;

  always_comb begin
    allocate = '0;
    for (int entry = FILLS - 1; entry >= 0; entry--) begin
      if (!entry_valid[entry]) begin
        allocate = '0;
        allocate[entry] = fill_take;
      end
    end
  end

  // set and way are read from the miss entry by the registered fill id in the
  // cycle after the fill arrives, so that the port drives no lookup. The
  // entry is ready to write rows from the next edge.
  logic [FILLS-1:0] looking_up;
  logic [MSHR_BITS-1:0] lookup_id;
  logic [SET_BITS-1:0] lookup_set;
  logic [1:0] lookup_way;

  always_ff @(posedge clk) begin
    if (reset) begin
      looking_up <= '0;
    end else begin
      looking_up <= allocate;
    end
  end

  always_ff @(posedge clk) begin
    lookup_id <= fill_id;
  end

  assign lookup_set = mshr_set[lookup_id];
  assign lookup_way = mshr_way[lookup_id];

  for (genvar entry = 0; entry < FILLS; entry++) begin : buffer
    logic entry_clk;
    logic line_clk;
    logic [MSHR_BITS-1:0] id;
    logic [SET_BITS-1:0] set;
    logic [1:0] way;
    logic [3:0][127:0] data;

    tc_icg u_gate (
      .clk(clk),
      .enable(allocate[entry] | reset),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      id <= fill_id;
      data <= fill_data;
    end

    tc_icg u_line_gate (
      .clk(clk),
      .enable(looking_up[entry] | reset),
      .test_enable(scan_en),
      .gated_clk(line_clk)
    );

    always_ff @(posedge line_clk) begin
      set <= lookup_set;
      way <= lookup_way;
    end

    assign entry_id[entry] = id;
    assign entry_set[entry] = set;
    assign entry_way[entry] = way;
    assign entry_data[entry] = data;
  end

  // bank use at T3, the reads and addresses taken from their own copies of
  // the command's select, so the fill writes wait on no command select
  logic command_take;
  logic [BANKS-1:0] bank_read;

  assign command_take = command_valid & ~data_stall;
  assign bank_read = command_read & {BANKS{~data_stall}};

  // row writes into idle banks, aged entries first
  // the entry for each bank is chosen from the buffer's registers alone, and the bank read of T3 only
  // decides whether that bank writes, so the late command reaches the write data through no select
  logic [FILLS-1:0] aged;
  logic [FILLS-1:0][BANKS-1:0] request;
  logic [FILLS-1:0][BANKS-1:0] choice;
  logic [BANKS-1:0] bank_wanted;
  logic [FILLS-1:0][BANKS-1:0] grant;
  logic [BANKS-1:0] bank_write;

  always_comb begin
    for (int entry = 0; entry < FILLS; entry++) begin
      aged[entry] = entry_age[entry] == AGED;
      for (int bank = 0; bank < BANKS; bank++) begin
        request[entry][bank] = entry_ready[entry] & (entry_set[entry][0] == bank[2]) & ~entry_written[entry][bank % 4];
      end
    end
  end

  always_comb begin
    choice = '0;
    bank_wanted = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int entry = 0; entry < FILLS; entry++) begin
        if (request[entry][bank] && aged[entry] && !bank_wanted[bank]) begin
          choice[entry][bank] = 1'b1;
          bank_wanted[bank] = 1'b1;
        end
      end
      for (int entry = 0; entry < FILLS; entry++) begin
        if (request[entry][bank] && !bank_wanted[bank]) begin
          choice[entry][bank] = 1'b1;
          bank_wanted[bank] = 1'b1;
        end
      end
    end
    for (int entry = 0; entry < FILLS; entry++) begin
      grant[entry] = choice[entry] & ~bank_read;
    end
    bank_write = bank_wanted & ~bank_read;
  end

  // bank ports
  logic [BANKS-1:0][7:0] bank_address;
  logic [BANKS-1:0][7:0] fill_address;
  logic [BANKS-1:0][127:0] bank_write_data;

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      fill_address[bank] = '0;
      bank_write_data[bank] = '0;
      for (int entry = 0; entry < FILLS; entry++) begin
        fill_address[bank] = fill_address[bank] | ({entry_set[entry][6:1], entry_way[entry]} & {8{choice[entry][bank]}});
        bank_write_data[bank] = bank_write_data[bank] | (entry_data[entry][bank % 4] & {128{choice[entry][bank]}});
      end
      bank_address[bank] = bank_write[bank] ? fill_address[bank] : command_address[bank];
    end
  end

  for (genvar index = 0; index < BANKS; index++) begin : bank
    tc_data_ram u_ram (
      .clk(clk),
      .chip_enable(bank_read[index] | bank_write[index]),
      .write_enable(bank_write[index]),
      .address(bank_address[index]),
      .write_data(bank_write_data[index]),
      .read_data(bank_data[index])
    );
  end

  // completion, one report per cycle
  logic [FILLS-1:0][3:0] written_next;
  logic [FILLS-1:0] complete;
  logic [FILLS-1:0] report;
  logic [MSHR_BITS-1:0] report_id;
  logic [SET_BITS-1:0] report_set;
  logic [1:0] report_way;
  logic stall_next;

  always_comb begin
    for (int entry = 0; entry < FILLS; entry++) begin
      for (int row = 0; row < 4; row++) begin
        written_next[entry][row] = entry_written[entry][row] | grant[entry][row] | grant[entry][row + 4];
      end
      complete[entry] = entry_valid[entry] & (&written_next[entry]);
    end
  end

  // entries complete since an earlier cycle go first, so none waits for ever
  logic [FILLS-1:0] waiting;

  always_comb begin
    for (int entry = 0; entry < FILLS; entry++) begin
      waiting[entry] = entry_valid[entry] & (&entry_written[entry]);
    end
  end

  always_comb begin
    report = '0;
    report_id = entry_id[0];
    report_set = entry_set[0];
    report_way = entry_way[0];
    for (int entry = FILLS - 1; entry >= 0; entry--) begin
      if (complete[entry] && (waiting[entry] || waiting == '0)) begin
        report = '0;
        report[entry] = 1'b1;
        report_id = entry_id[entry];
        report_set = entry_set[entry];
        report_way = entry_way[entry];
      end
    end
  end

  always_comb begin
    stall_next = 1'b0;
    for (int entry = 0; entry < FILLS; entry++) begin
      if (entry_valid[entry] && aged[entry] && !complete[entry]) begin
        stall_next = 1'b1;
      end
    end
  end

  // buffer state
  logic [FILLS-1:0] valid_next;

  assign valid_next = (entry_valid & ~report) | allocate;

  always_ff @(posedge clk) begin
    if (reset) begin
      entry_valid <= '0;
      entry_ready <= '0;
      fill_ready <= 1'b0;
      data_stall <= 1'b0;
    end else begin
      entry_valid <= valid_next;
      entry_ready <= (entry_ready & ~report) | looking_up;
      fill_ready <= ~&valid_next;
      data_stall <= stall_next;
    end
  end

  always_ff @(posedge clk) begin
    fill_done_id <= report_id;
    for (int entry = 0; entry < FILLS; entry++) begin
      if (allocate[entry]) begin
        entry_written[entry] <= '0;
        entry_age[entry] <= '0;
      end else begin
        entry_written[entry] <= written_next[entry];
        if (!aged[entry] && entry_ready[entry]) begin
          entry_age[entry] <= entry_age[entry] + 3'd1;
        end
      end
    end
  end

  // Completed fill, once for the miss entries and T3 and once for each part of the deferred
  // table. The copies are kept, since synthesis merges equal registers, so that no single register
  // drives all of the table's compares.
  (* keep *)
  always_ff @(posedge clk) begin
    if (reset) begin
      fill_done_valid <= 1'b0;
    end else begin
      fill_done_valid <= |report;
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    fill_done_set <= report_set;
    fill_done_way <= report_way;
  end

  for (genvar copy = 0; copy < FILL_COPIES; copy++) begin : fill_copy
    (* keep *)
    always_ff @(posedge clk) begin
      if (reset) begin
        fill_copy_valid[copy] <= 1'b0;
      end else begin
        fill_copy_valid[copy] <= |report;
      end
    end

    (* keep *)
    always_ff @(posedge clk) begin
      fill_copy_set[copy] <= report_set;
      fill_copy_way[copy] <= report_way;
    end
  end

  // command carried to T4
  always_ff @(posedge clk) begin
    if (reset) begin
      xbar_valid <= 1'b0;
    end else begin
      xbar_valid <= command_take;
    end
  end

  always_ff @(posedge clk) begin
    xbar_command.lane_valid <= command.lane_valid;
    xbar_command.lane_bank <= command.lane_bank;
    xbar_command.lane_column <= command.lane_column;
    xbar_command.comp <= command.comp;
    xbar_command.slot <= command.slot;
  end

endmodule
