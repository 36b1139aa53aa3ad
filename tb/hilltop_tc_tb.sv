module hilltop_tc_tb;
  import tb_pkg::*;

  // clocks
  real clk_period = 0.9375;
  logic clk = 0;
  logic ctl_clk = 0;
  longint cycle = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period));
    forever begin
      #(clk_period / 2.0) clk = 1;
      #(clk_period / 2.0) clk = 0;
    end
  end

  // ctl_clk starts at an odd offset so that its edges walk across the clk cycle
  initial begin
    #1.37;
    forever #2.5 ctl_clk = ~ctl_clk;
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  // resets, asserted from time zero
  logic rst_n = 0;
  logic ctl_rst_n = 0;

  // block ports
  logic [15:0] scan_out;
  logic tau_valid;
  logic tau_ready;
  logic [7:0] tau_tag;
  logic tau_feedback;
  logic [27:0] tau_base;
  logic [3:0] tau_pitch;
  logic [3:0] tau_mask;
  logic [55:0] tau_u;
  logic [55:0] tau_v;
  logic [11:0] tau_comp;
  logic [95:0] tau_region;
  logic [31:0] tau_mip;
  logic flt_valid;
  logic flt_ready;
  logic [7:0] flt_tag;
  logic flt_feedback;
  logic [3:0] flt_mask;
  logic [511:0] flt_data;
  logic l2_rd_valid;
  logic l2_rd_ready;
  logic [33:0] l2_rd_addr;
  logic [4:0] l2_rd_id;
  logic l2_fill_valid;
  logic l2_fill_ready;
  logic [4:0] l2_fill_id;
  logic [511:0] l2_fill_data;
  logic l2_wb_valid;
  logic l2_wb_ready;
  logic [35:0] l2_wb_addr;
  logic [127:0] l2_wb_data;
  logic [15:0] l2_wb_mask;
  logic ctl_req;
  logic ctl_we;
  logic [15:0] ctl_addr;
  logic [31:0] ctl_wdata;
  logic ctl_ack;
  logic [31:0] ctl_rdata;

  hilltop_tc dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .scan_in(16'b0),
    .scan_out(scan_out),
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
    .flt_valid(flt_valid),
    .flt_ready(flt_ready),
    .flt_tag(flt_tag),
    .flt_feedback(flt_feedback),
    .flt_mask(flt_mask),
    .flt_data(flt_data),
    .l2_rd_valid(l2_rd_valid),
    .l2_rd_ready(l2_rd_ready),
    .l2_rd_addr(l2_rd_addr),
    .l2_rd_id(l2_rd_id),
    .l2_fill_valid(l2_fill_valid),
    .l2_fill_ready(l2_fill_ready),
    .l2_fill_id(l2_fill_id),
    .l2_fill_data(l2_fill_data),
    .l2_wb_valid(l2_wb_valid),
    .l2_wb_ready(l2_wb_ready),
    .l2_wb_addr(l2_wb_addr),
    .l2_wb_data(l2_wb_data),
    .l2_wb_mask(l2_wb_mask),
    .ctl_clk(ctl_clk),
    .ctl_rst_n(ctl_rst_n),
    .ctl_req(ctl_req),
    .ctl_we(ctl_we),
    .ctl_addr(ctl_addr),
    .ctl_wdata(ctl_wdata),
    .ctl_ack(ctl_ack),
    .ctl_rdata(ctl_rdata)
  );

  tb_quad_port u_quads (
    .clk(clk),
    .rst_n(rst_n),
    .cycle(cycle),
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
    .flt_valid(flt_valid),
    .flt_ready(flt_ready),
    .flt_tag(flt_tag),
    .flt_feedback(flt_feedback),
    .flt_mask(flt_mask),
    .flt_data(flt_data)
  );

  tb_l2_model u_l2 (
    .clk(clk),
    .rst_n(rst_n),
    .cycle(cycle),
    .l2_rd_valid(l2_rd_valid),
    .l2_rd_ready(l2_rd_ready),
    .l2_rd_addr(l2_rd_addr),
    .l2_rd_id(l2_rd_id),
    .l2_fill_valid(l2_fill_valid),
    .l2_fill_ready(l2_fill_ready),
    .l2_fill_id(l2_fill_id),
    .l2_fill_data(l2_fill_data),
    .l2_wb_valid(l2_wb_valid),
    .l2_wb_ready(l2_wb_ready),
    .l2_wb_addr(l2_wb_addr),
    .l2_wb_data(l2_wb_data),
    .l2_wb_mask(l2_wb_mask)
  );

  tb_ctl_master u_ctl (
    .ctl_clk(ctl_clk),
    .ctl_rst_n(ctl_rst_n),
    .ctl_req(ctl_req),
    .ctl_we(ctl_we),
    .ctl_addr(ctl_addr),
    .ctl_wdata(ctl_wdata),
    .ctl_ack(ctl_ack),
    .ctl_rdata(ctl_rdata)
  );

  tb_reset_monitor u_monitor (
    .clk(clk),
    .rst_n(rst_n),
    .cycle(cycle),
    .tau_valid(tau_valid),
    .tau_ready(tau_ready),
    .flt_valid(flt_valid),
    .flt_tag(flt_tag),
    .flt_feedback(flt_feedback),
    .flt_mask(flt_mask),
    .l2_rd_valid(l2_rd_valid),
    .l2_rd_addr(l2_rd_addr),
    .l2_rd_id(l2_rd_id),
    .l2_fill_ready(l2_fill_ready),
    .l2_wb_valid(l2_wb_valid),
    .l2_wb_addr(l2_wb_addr),
    .l2_wb_mask(l2_wb_mask)
  );

  // run settings
  string test = "workload";
  int seed = 1;
  logic [63:0] random_state = 64'h1;

  // results
  int errors = 0;
  int cases_failed = 0;
  string case_name = "";
  int case_start_errors = 0;
  bit hung = 0;

  // register model: the ctl_clk registers and the clk-domain working copies
  bit ctl_enable = 0;
  logic [27:0] ctl_base = '0;
  bit clk_enable = 0;
  logic [27:0] clk_base = '0;
  bit write_active = 0;
  logic [27:0] default_base = 28'h0ABCDE0;

  // traffic generator settings
  bit traffic_on = 0;
  int feedback_percent = 12;
  int zero_percent = 2;
  int partial_percent = 12;
  int scatter_percent = 15;
  int jump_percent = 8;
  int region_spread = 64;
  int walk_texture = 0;
  logic [13:0] walk_x = '0;
  logic [13:0] walk_y = '0;
  logic [26:0] next_k = 27'h0100000;

  logic [15:0] traffic_counters[6] = '{QUADS_IN, QUADS_OUT, L2_READS, WRITE_BACKS, FEEDBACK_QUADS, STALL_CYCLES};

  localparam int TEXTURES = 4;
  logic [27:0] texture_base[TEXTURES] = '{28'h0345670, 28'hFFFFFFD, 28'h1000000, 28'h0A5A5A4};
  logic [3:0] texture_pitch[TEXTURES] = '{4'd2, 4'd1, 4'd5, 4'd0};
  logic [13:0] region_high[3] = '{14'h0000, 14'h1555, 14'h3FFF};

  function automatic int total_errors();
    return errors + u_quads.errors + u_l2.errors + u_ctl.errors + u_monitor.errors;
  endfunction

  function automatic void fail(string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
  endfunction

  function automatic int unsigned random(int unsigned range);
    return next_random(random_state) % range;
  endfunction

  function automatic logic [26:0] fresh_k(int count);
    logic [26:0] k;
    k = next_k;
    next_k += 27'(count);
    return k;
  endfunction

  // run control
  task automatic finish_bench();
    if (case_name != "") begin
      $display("CASE %s FAIL", case_name);
      cases_failed++;
    end
    $display("FIGURE cycles %0d", cycle);
    if (total_errors() == 0 && cases_failed == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors, %0d cases failed)", total_errors(), cases_failed);
    $finish;
  endtask

  task automatic begin_case(string name);
    case_name = name;
    case_start_errors = total_errors();
    hung = 0;
    $display("cycle %0d: %s", cycle, name);
  endtask

  task automatic end_case();
    stop_traffic();
    wait_idle(40000);
    if (hung)
      recover();
    if (total_errors() == case_start_errors) begin
      $display("CASE %s PASS", case_name);
    end else begin
      $display("CASE %s FAIL", case_name);
      cases_failed++;
    end
    case_name = "";
  endtask

  // a watchdog for the whole run, besides the time limits of each wait
  longint limit_us = 2000;

  initial begin
    void'($value$plusargs("limit_us=%d", limit_us));
    #(limit_us * 1000.0);
    fail("watchdog expired");
    finish_bench();
  end

  task automatic clk_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic ctl_cycles(int count);
    repeat (count) @(posedge ctl_clk);
  endtask

  function automatic bit quiet();
    return u_quads.idle() && u_l2.pending_reads() == 0 && !l2_wb_valid;
  endfunction

  task automatic serve_idle(int limit);
    int waited = 0;
    while (!quiet() && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (!quiet()) begin
      fail($sformatf("not idle after %0d cycles: %0d quads queued, %0d outstanding, %0d reads outstanding",
                     limit, u_quads.queue.size(), u_quads.outstanding.size(), u_l2.pending_reads()));
      foreach (u_quads.outstanding[tag]) begin
        $display("  outstanding tag %0d accepted at cycle %0d, feedback %b, mask %b", tag,
                 u_quads.outstanding[tag].accepted, u_quads.outstanding[tag].quad.feedback, u_quads.outstanding[tag].quad.mask);
        break;
      end
      hung = 1;
    end
    clk_cycles(8);
  endtask

  task automatic wait_accepted(int limit);
    int waited = 0;
    while (!u_quads.source_empty() && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (!u_quads.source_empty())
      fail($sformatf("quad not accepted within %0d cycles", limit));
  endtask

  // register access
  task automatic serve_read(input logic [15:0] address, output logic [31:0] value);
    bit acked;
    int waited;
    @(posedge ctl_clk);
    u_ctl.access(0, address, '0, value, acked, waited);
    if (!acked)
      fail($sformatf("read of %h not acknowledged", address));
  endtask

  task automatic serve_expect(input logic [15:0] address, input logic [31:0] expected);
    logic [31:0] value;
    serve_read(address, value);
    if (value !== expected)
      fail($sformatf("register %h read %h, expected %h", address, value, expected));
  endtask

  task automatic serve_hold();
    int waited = 0;
    u_quads.hold_feedback = 1;
    while (u_quads.feedback_waiting() && waited < 20000) begin
      @(posedge clk);
      waited++;
    end
    if (u_quads.feedback_waiting())
      fail("a feedback quad was not accepted before a base change");
  endtask

  // a write; for CONTROL and FEEDBACK_BASE the model follows the copies that the acknowledge implies
  task automatic serve_write(input logic [15:0] address, input logic [31:0] data);
    bit acked;
    int waited;
    logic [31:0] unused;
    bit configuring;
    bit next_enable;
    logic [27:0] next_base;
    bit flush;
    bit base_change;
    longint request_cycle;

    configuring = address == CONTROL || address == FEEDBACK_BASE;
    next_enable = address == CONTROL ? data[0] : ctl_enable;
    next_base = address == FEEDBACK_BASE ? data[27:0] : ctl_base;
    flush = address == CONTROL && data[1];
    base_change = configuring && next_base != clk_base;

    // no feedback quad may be accepted while the base that it merges under is changing
    if (base_change)
      serve_hold();
    if (configuring && next_enable)
      u_quads.expect_no_accept = 0;

    @(posedge ctl_clk);
    request_cycle = cycle;
    write_active = configuring;
    u_ctl.access(1, address, data, unused, acked, waited);
    write_active = 0;
    if (!acked) begin
      fail($sformatf("write of %h to %h not acknowledged", data, address));
      u_quads.hold_feedback = 0;
      return;
    end

    if (configuring) begin
      ctl_enable = next_enable;
      ctl_base = next_base;
      clk_enable = next_enable;
      clk_base = next_base;
      u_quads.feedback_base = next_base;
      if (!next_enable)
        u_quads.expect_no_accept = 1;
      if (flush || base_change) begin
        if (u_quads.outstanding_before(request_cycle) != 0)
          fail($sformatf("flush acknowledged with %0d earlier quads still in flight", u_quads.outstanding_before(request_cycle)));
        u_quads.commit_merges(request_cycle);
        serve_map_check();
      end
    end
    u_quads.hold_feedback = 0;
  endtask

  // STATUS bit 0 falls shortly after the acknowledge of a write
  task automatic wait_status_idle();
    logic [31:0] value;
    for (int i = 0; i < 20; i++) begin
      reg_read(STATUS, value);
      if (value == 0)
        return;
    end
    fail($sformatf("STATUS still %h after 20 reads", value));
  endtask

  task automatic configure(bit enable, logic [27:0] base);
    reg_write(CONTROL, {31'b0, enable});
    reg_write(FEEDBACK_BASE, {4'b0, base});
  endtask

  task automatic flush();
    reg_write(CONTROL, {30'b0, 1'b1, ctl_enable});
  endtask

  // feedback map against the merges: floor <= value <= committed for every byte
  function automatic void serve_map_check();
    int bad = 0;
    logic [7:0] value;
    foreach (u_quads.floor_map[address]) begin
      value = u_l2.map_value(address);
      if (value < u_quads.floor_value(address) || value > u_quads.committed_value(address)) begin
        if (bad < 8)
          fail($sformatf("feedback map byte %h is %h, expected %h..%h", address, value,
                         u_quads.floor_value(address), u_quads.committed_value(address)));
        bad++;
      end
    end
    foreach (u_l2.feedback_map[address]) begin
      if (!u_quads.floor_map.exists(address) && u_l2.feedback_map[address] != 8'hFF) begin
        if (bad < 8)
          fail($sformatf("feedback map byte %h written with %h, but no quad merged there", address, u_l2.feedback_map[address]));
        bad++;
      end
    end
    if (bad > 8)
      fail($sformatf("%0d feedback map bytes wrong in all", bad));
  endfunction

  // resets; each is asserted for the given number of rising edges of its clock
  task automatic clk_reset(int length);
    @(posedge clk);
    #(clk_period * (0.1 + 0.8 * real'(random(1000)) / 1000.0));
    rst_n = 0;
    clk_cycles(length);
    #0.1;
    rst_n = 1;
    if (!write_active) begin
      clk_enable = ctl_enable;
      clk_base = ctl_base;
      u_quads.feedback_base = ctl_base;
      u_quads.expect_no_accept = !ctl_enable;
    end
  endtask

  task automatic ctl_reset(int length);
    @(posedge ctl_clk);
    #(5.0 * (0.1 + 0.8 * real'(random(1000)) / 1000.0));
    ctl_rst_n = 0;
    ctl_enable = 0;
    ctl_base = '0;
    ctl_cycles(length);
    #0.1;
    ctl_rst_n = 1;
  endtask

  task automatic wait_ready(int limit);
    int waited = 0;
    while (!tau_ready && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (!tau_ready)
      fail($sformatf("tau_ready still 0 %0d cycles after reset", limit));
  endtask

  // a hung case leaves the block in an unknown state, so both domains are reset before the next
  task automatic recover();
    $display("cycle %0d: resetting after a hang", cycle);
    stop_traffic();
    u_quads.queue.delete();
    fork
      clk_reset(16);
      ctl_reset(8);
    join
    clk_cycles(8);
    u_quads.clear_feedback_expectation();
    u_l2.clear_feedback_map();
    ctl_cycles(4);
    configure(1, default_base);
    hung = 0;
  endtask

  // counters
  task automatic serve_counters();
    logic [31:0] value;
    logic [31:0] misses;
    serve_idle(40000);
    serve_expect(QUADS_IN, u_quads.quads_in);
    serve_expect(QUADS_OUT, u_quads.quads_out);
    serve_expect(L2_READS, u_l2.reads);
    serve_expect(WRITE_BACKS, u_l2.write_backs);
    serve_expect(FEEDBACK_QUADS, u_quads.feedback_quads);
    serve_expect(STALL_CYCLES, u_quads.stall_cycles);
    serve_read(TAG_MISSES, misses);
    if (misses !== u_l2.reads)
      fail($sformatf("TAG_MISSES %0d differs from the %0d reads that the L2 took", misses, u_l2.reads));
    serve_read(TAG_LOOKUPS, value);
    if (value < misses)
      fail($sformatf("TAG_LOOKUPS %0d below TAG_MISSES %0d", value, misses));
  endtask

  // a counter read in traffic lies between the count a few cycles before the request and the count at the ack
  task automatic serve_counter_range(input logic [15:0] address);
    logic [31:0] value;
    int low;
    int high;
    low = counter_model(address) - 4;
    serve_read(address, value);
    high = counter_model(address);
    if (int'(value) < low || int'(value) > high)
      fail($sformatf("counter %h read %0d in traffic, expected %0d..%0d", address, value, low, high));
  endtask

  // register accesses, waits and map checks are each carried out by one process, because the
  // simulator inlines a task at every call, and hundreds of calls made the bench slow to compile
  typedef enum int {
    NO_SERVICE,
    SERVE_ACCESS,
    SERVE_READ,
    SERVE_EXPECT,
    SERVE_WRITE,
    SERVE_IDLE,
    SERVE_COUNTERS,
    SERVE_COUNTER_RANGE,
    SERVE_MAP,
    SERVE_HOLD
  } service_t;

  service_t service = NO_SERVICE;
  bit service_we = 0;
  logic [15:0] service_address = '0;
  logic [31:0] service_data = '0;
  int service_limit = 0;
  logic [31:0] service_value = '0;
  bit service_acked = 0;
  int service_waited = 0;

  initial begin
    forever begin
      wait (service != NO_SERVICE);
      case (service)
        SERVE_ACCESS: u_ctl.access(service_we, service_address, service_data, service_value, service_acked, service_waited);
        SERVE_READ: serve_read(service_address, service_value);
        SERVE_EXPECT: serve_expect(service_address, service_data);
        SERVE_WRITE: serve_write(service_address, service_data);
        SERVE_IDLE: serve_idle(service_limit);
        SERVE_COUNTERS: serve_counters();
        SERVE_COUNTER_RANGE: serve_counter_range(service_address);
        SERVE_MAP: serve_map_check();
        SERVE_HOLD: serve_hold();
        default: ;
      endcase
      service = NO_SERVICE;
    end
  end

  task automatic call(service_t command, bit we, logic [15:0] address, logic [31:0] data, int limit);
    wait (service == NO_SERVICE);
    service_we = we;
    service_address = address;
    service_data = data;
    service_limit = limit;
    service = command;
    wait (service == NO_SERVICE);
  endtask

  // an access in the cycle of the call, as the master sees it
  task automatic ctl_access(input bit we, input logic [15:0] address, input logic [31:0] data,
                            output logic [31:0] value, output bit acked, output int waited);
    call(SERVE_ACCESS, we, address, data, 0);
    value = service_value;
    acked = service_acked;
    waited = service_waited;
  endtask

  task automatic reg_read(input logic [15:0] address, output logic [31:0] value);
    call(SERVE_READ, 0, address, '0, 0);
    value = service_value;
  endtask

  task automatic reg_expect(input logic [15:0] address, input logic [31:0] expected);
    call(SERVE_EXPECT, 0, address, expected, 0);
  endtask

  task automatic reg_write(input logic [15:0] address, input logic [31:0] data);
    call(SERVE_WRITE, 1, address, data, 0);
  endtask

  task automatic wait_idle(int limit);
    call(SERVE_IDLE, 0, '0, '0, limit);
  endtask

  task automatic check_counters_exact();
    call(SERVE_COUNTERS, 0, '0, '0, 0);
  endtask

  task automatic check_counter_in_traffic(input logic [15:0] address);
    call(SERVE_COUNTER_RANGE, 0, address, '0, 0);
  endtask

  task automatic check_feedback_map();
    call(SERVE_MAP, 0, '0, '0, 0);
  endtask

  task automatic hold_feedback_quads();
    call(SERVE_HOLD, 0, '0, '0, 0);
  endtask

  function automatic int counter_model(logic [15:0] address);
    case (address)
      QUADS_IN: return u_quads.quads_in;
      QUADS_OUT: return u_quads.quads_out;
      L2_READS: return u_l2.reads;
      WRITE_BACKS: return u_l2.write_backs;
      FEEDBACK_QUADS: return u_quads.feedback_quads;
      STALL_CYCLES: return u_quads.stall_cycles;
      default: return 0;
    endcase
  endfunction

  // quad construction
  function automatic quad_t new_quad(logic [27:0] base, logic [3:0] pitch);
    quad_t quad;
    quad = '0;
    quad.base = base;
    quad.pitch = pitch;
    quad.mask = 4'hF;
    for (int p = 0; p < 4; p++)
      quad.comp[p] = 3'(random(8));
    return quad;
  endfunction

  function automatic int distinct_lines(quad_t quad);
    logic [33:0] lines[$];
    logic [33:0] line;
    bit seen;
    for (int p = 0; p < 4; p++) begin
      for (int t = 0; t < 4 && quad.mask[p]; t++) begin
        line = texel_line(quad.base, quad.pitch, quad.u[p] + 14'(t & 1), quad.v[p] + 14'(t >> 1));
        seen = 0;
        foreach (lines[i])
          seen |= lines[i] == line;
        if (!seen)
          lines.push_back(line);
      end
    end
    return lines.size();
  endfunction

  // pixel p reads a 2x2 footprint whose top-left texel is at row and column of a line;
  // the line's block must lie up to 511 blocks above the quad's base
  function automatic void aim_pixel(ref quad_t quad, input int p, input logic [33:0] line, input int row, input int column);
    int offset;
    offset = int'(28'(line[33:6] - quad.base));
    quad.u[p] = line_x(line, offset, column);
    quad.v[p] = line_y(line, row);
  endfunction

  // four pixels inside one line, rows row..row+2
  function automatic quad_t line_quad(logic [33:0] line, int row, int column);
    quad_t quad;
    quad = new_quad(line[33:6], 0);
    for (int p = 0; p < 4; p++)
      aim_pixel(quad, p, line, row + (p >> 1), column + (p & 1));
    return quad;
  endfunction

  // pixels 0 and 1 read rows first_row..+1 of the first line, pixels 2 and 3 rows second_row..+1 of the second
  function automatic quad_t pair_quad(logic [33:0] first, int first_row, logic [33:0] second, int second_row);
    quad_t quad;
    quad = new_quad(first[33:6] < second[33:6] ? first[33:6] : second[33:6], 0);
    aim_pixel(quad, 0, first, first_row, 0);
    aim_pixel(quad, 1, first, first_row, 2);
    aim_pixel(quad, 2, second, second_row, 0);
    aim_pixel(quad, 3, second, second_row, 2);
    return quad;
  endfunction

  function automatic quad_t feedback_quad(logic [3:0] mask);
    quad_t quad;
    quad = '0;
    quad.feedback = 1;
    quad.mask = mask;
    quad.base = 28'(random(1 << 28));
    quad.u = 56'({random(1 << 28), random(1 << 28)});
    quad.v = 56'({random(1 << 28), random(1 << 28)});
    quad.comp = 12'(random(4096));
    return quad;
  endfunction

  function automatic logic [23:0] random_region();
    logic [5:0] index;
    index = 6'(random(region_spread));
    return {region_high[random(3)], index, 4'(random(16))};
  endfunction

  function automatic logic [7:0] random_mip();
    if (random(4) == 0)
      return 8'(random(16));
    return 8'(random(256));
  endfunction

  function automatic logic [3:0] random_mask();
    int pick;
    pick = random(100);
    if (pick < zero_percent)
      return 4'h0;
    if (pick < zero_percent + partial_percent)
      return 4'(random(16));
    return 4'hF;
  endfunction

  function automatic quad_t random_feedback_quad();
    quad_t quad;
    quad = feedback_quad(random_mask());
    quad.region[0] = random_region();
    for (int p = 0; p < 4; p++) begin
      quad.mip[p] = random_mip();
      if (p > 0)
        quad.region[p] = random(100) < 40 ? quad.region[0] : random_region();
    end
    return quad;
  endfunction

  function automatic quad_t random_texture_quad();
    quad_t quad;
    int layout;
    int step;
    if (random(100) < jump_percent) begin
      walk_texture = random(TEXTURES);
      walk_x = 14'(random(256));
      walk_y = 14'(random(256));
    end else begin
      walk_x += 2;
      if (walk_x[7:0] == 0) begin
        walk_x -= 256;
        walk_y += 2;
      end
    end
    quad = new_quad(texture_base[walk_texture], texture_pitch[walk_texture]);
    quad.mask = random_mask();
    layout = random(100);
    step = 1 + random(2);
    for (int p = 0; p < 4; p++) begin
      if (layout < scatter_percent) begin
        quad.u[p] = walk_x + 14'(random(48));
        quad.v[p] = walk_y + 14'(random(48));
      end else if (layout < scatter_percent + 8) begin
        quad.u[p] = walk_x;
        quad.v[p] = walk_y;
      end else begin
        quad.u[p] = walk_x + 14'(step * (p & 1));
        quad.v[p] = walk_y + 14'(step * (p >> 1));
      end
    end
    return quad;
  endfunction

  function automatic quad_t random_quad();
    if (!u_quads.hold_feedback && random(100) < feedback_percent)
      return random_feedback_quad();
    return random_texture_quad();
  endfunction

  // background traffic, a few quads ahead of the port
  initial begin
    forever begin
      @(posedge clk);
      if (traffic_on && u_quads.queue.size() < 3)
        u_quads.send(random_quad());
    end
  end

  task automatic start_traffic();
    traffic_on = 1;
  endtask

  task automatic stop_traffic();
    traffic_on = 0;
  endtask

  task automatic traffic_for(int count);
    start_traffic();
    clk_cycles(count);
    stop_traffic();
  endtask

  task automatic set_l2(int latency_min, int latency_max, bit reorder);
    u_l2.latency_min = latency_min;
    u_l2.latency_max = latency_max;
    u_l2.reorder = reorder;
  endtask

  task automatic set_backpressure(int flt_percent, int rd_percent, int wb_percent, int gap_percent);
    u_quads.flt_ready_percent = flt_percent;
    u_l2.rd_ready_percent = rd_percent;
    u_l2.wb_ready_percent = wb_percent;
    u_quads.gap_percent = gap_percent;
  endtask

  task automatic restore_defaults();
    set_l2(1, 20, 0);
    set_backpressure(100, 100, 100, 0);
    feedback_percent = 12;
    zero_percent = 2;
    partial_percent = 12;
    scatter_percent = 15;
    jump_percent = 8;
    region_spread = 64;
  endtask

  // loads lines one after the other, so that the set's replacement order follows the list
  task automatic load_lines(logic [33:0] lines[$]);
    foreach (lines[i]) begin
      u_quads.send(line_quad(lines[i], 0, 0));
      wait_idle(4000);
    end
  endtask

  // workload run

  task automatic run_workload();
    quad_t quad;
    int index = 0;
    int px;
    int py;
    logic [11:0] offset_u[2] = '{12'h04D, 12'h19A};
    logic [11:0] offset_v[2] = '{12'h033, 12'h166};
    logic [27:0] base = 28'h0345670;
    int latency_min = 40;
    int latency_max = 60;
    real rate;

    begin_case("workload");
    void'($value$plusargs("workload_latency_min=%d", latency_min));
    void'($value$plusargs("workload_latency_max=%d", latency_max));
    set_l2(latency_min, latency_max, 0);

    // 64x64 pixels in 8x8-quad tiles, twice over one texture, one quad in eight for feedback
    for (int draw = 0; draw < 2; draw++) begin
      for (int tile = 0; tile < 16; tile++) begin
        for (int q = 0; q < 64; q++) begin
          px = ((tile % 4) * 8 + q % 8) * 2;
          py = ((tile / 4) * 8 + q / 8) * 2;
          if (index % 8 == 7) begin
            quad = feedback_quad(4'hF);
            for (int p = 0; p < 4; p++) begin
              quad.region[p] = 24'h000400 + 24'(((py + (p >> 1)) / 8) * 8 + (px + (p & 1)) / 8);
              quad.mip[p] = 8'((px * 7 + py * 3 + draw * 5 + p) % 13);
            end
          end else begin
            quad = new_quad(base, 2);
            for (int p = 0; p < 4; p++) begin
              quad.u[p] = 14'((((px + (p & 1)) << 8) + offset_u[draw]) >> 8);
              quad.v[p] = 14'((((py + (p >> 1)) << 8) + offset_v[draw]) >> 8);
              quad.comp[p] = 3'd4;
            end
          end
          u_quads.send(quad);
          index++;
        end
      end
    end

    u_quads.restart_measure();
    wait_idle(100000);
    rate = real'(u_quads.accepted_total) / real'(u_quads.last_accept - u_quads.first_accept + 1);
    $display("workload: %0d quads accepted in %0d cycles, last returned at +%0d", u_quads.accepted_total,
             u_quads.last_accept - u_quads.first_accept + 1, u_quads.last_return - u_quads.first_accept + 1);
    $display("FIGURE quads_per_clock %0.3f", rate);
    flush();
    check_counters_exact();
    end_case();
  endtask

  // hazards run

  task automatic same_set_two_misses();
    logic [26:0] k;
    logic [6:0] set;
    logic [33:0] lines[$];
    begin_case("same_set_two_misses");
    for (int rep = 0; rep < 8; rep++) begin
      set = 7'(rep * 37 + 5);
      k = fresh_k(8);
      set_l2(rep < 4 ? 20 : 1, rep < 4 ? 20 : 30, rep >= 4);

      // odd repetitions fill the set first, so both victims come from valid ways
      if (rep % 2 == 1) begin
        lines = '{set_line(set, k), set_line(set, k + 1), set_line(set, k + 2), set_line(set, k + 3)};
        load_lines(lines);
      end

      u_quads.send(pair_quad(set_line(set, k + 4), 0, set_line(set, k + 5), 2));
      wait_idle(4000);
      u_quads.send(line_quad(set_line(set, k + 4), 1, 1));
      u_quads.send(line_quad(set_line(set, k + 5), 0, 0));
      wait_idle(4000);
    end
    end_case();
  endtask

  task automatic same_set_hit_and_miss(bit miss_first, string name);
    logic [26:0] k;
    logic [6:0] set;
    logic [33:0] hit_line;
    logic [33:0] miss_line;
    logic [33:0] lines[$];
    begin_case(name);
    for (int rep = 0; rep < 8; rep++) begin
      set = 7'(rep * 53 + 17);
      k = fresh_k(8);
      set_l2(10, 30, rep % 2 == 1);

      // the hit line is loaded first, so it is the replacement choice when the miss looks up
      hit_line = set_line(set, k);
      miss_line = set_line(set, k + 4);
      lines = '{hit_line, set_line(set, k + 1), set_line(set, k + 2), set_line(set, k + 3)};
      load_lines(lines);

      if (miss_first)
        u_quads.send(pair_quad(miss_line, rep >= 4 ? 2 : 0, hit_line, rep >= 4 ? 0 : 2));
      else
        u_quads.send(pair_quad(hit_line, rep >= 4 ? 2 : 0, miss_line, rep >= 4 ? 0 : 2));
      wait_idle(4000);
      u_quads.send(line_quad(hit_line, 0, 1));
      u_quads.send(line_quad(miss_line, 1, 0));
      wait_idle(4000);
    end

    // the hit comes through the line-reuse filter from the quad one cycle ahead
    if (miss_first) begin
      for (int rep = 0; rep < 4; rep++) begin
        set = 7'(rep * 29 + 3);
        k = fresh_k(8);
        hit_line = set_line(set, k);
        miss_line = set_line(set, k + 4);
        lines = '{hit_line, set_line(set, k + 1), set_line(set, k + 2), set_line(set, k + 3)};
        load_lines(lines);
        u_quads.send(pair_quad(hit_line, 0, set_line(set, k + 1), 2));
        u_quads.send(pair_quad(hit_line, 0, miss_line, 2));
        wait_idle(4000);
        u_quads.send(line_quad(hit_line, 1, 1));
        u_quads.send(line_quad(miss_line, 0, 1));
        wait_idle(4000);
      end
    end
    end_case();
  endtask

  task automatic stalled_lookup_refill();
    logic [26:0] k;
    logic [6:0] set;
    logic [33:0] lines[$];
    begin_case("stalled_lookup_refill");
    for (int rep = 0; rep < 4; rep++) begin
      set = 7'(rep * 41 + 9);
      k = fresh_k(8);
      set_l2(60, 60, 0);
      lines = '{set_line(set, k), set_line(set, k + 1), set_line(set, k + 2), set_line(set, k + 3)};
      load_lines(lines);

      // four misses pin every way, then lookups of the lines that they evict stall at T2
      if (rep >= 2)
        set_l2(30, 90, 1);
      for (int i = 0; i < 4; i++)
        u_quads.send(line_quad(set_line(set, k + 4 + i), i % 2, 0));
      u_quads.send(line_quad(set_line(set, k), 0, 1));
      u_quads.send(line_quad(set_line(set, k + 1), 1, 1));
      u_quads.send(line_quad(set_line(set, k + 4), 1, 0));
      u_quads.send(line_quad(set_line(set, k + 3), 0, 0));
      wait_idle(6000);
      for (int i = 0; i < 8; i++)
        u_quads.send(line_quad(set_line(set, k + i), 0, i % 2));
      wait_idle(6000);
    end
    end_case();
  endtask

  task automatic fill_at_secondary_lookup();
    int latencies[6] = '{1, 2, 3, 4, 6, 8};
    logic [33:0] line;
    begin_case("fill_at_secondary_lookup");

    // the fill of the first quad's line lands at every offset from the second and third quads' lookups
    foreach (latencies[i]) begin
      set_l2(latencies[i], latencies[i], 0);
      for (int gap = 0; gap < 14; gap++) begin
        line = set_line(7'(i * 14 + gap), fresh_k(1));
        u_quads.send(line_quad(line, 0, 0));
        wait_accepted(1000);
        clk_cycles(gap);
        u_quads.send(line_quad(line, 1, 1));
        u_quads.send(line_quad(line, 1, 0));
        wait_idle(3000);
        if (hung)
          break;
      end
    end
    end_case();
  endtask

  task automatic zero_mask_quads();
    quad_t quad;
    begin_case("zero_mask_quads");
    set_l2(20, 40, 1);

    // more zero-mask quads than slots in one stream
    for (int i = 0; i < 100; i++) begin
      quad = i % 3 == 2 ? feedback_quad(4'h0) : random_texture_quad();
      quad.mask = 4'h0;
      u_quads.send(quad);
    end
    wait_idle(4000);

    // mixed into traffic with misses
    zero_percent = 30;
    traffic_for(1500);
    wait_idle(10000);
    zero_percent = 2;
    flush();
    end_case();
  endtask

  task automatic measure_stream(string label, int latency, int quads_per_line, output real rate);
    logic [26:0] k;
    logic [33:0] line;
    set_l2(latency, latency, 0);
    k = fresh_k(4);
    for (int i = 0; i < 256; i++) begin
      line = {k, 7'b0} + 34'(i / quads_per_line);
      u_quads.send(line_quad(line, i % 2, (i / 2) % 2));
    end
    u_quads.restart_measure();
    wait_idle(10000);
    rate = real'(u_quads.accepted_total) / real'(u_quads.last_accept - u_quads.first_accept + 1);
    $display("%s: %0d quads in %0d cycles, %0.3f quads per clock", label, u_quads.accepted_total,
             u_quads.last_accept - u_quads.first_accept + 1, rate);
  endtask

  task automatic replay_single_data_cycle();
    real rate;
    begin_case("replay_single_data_cycle");

    // eight quads share each missing line, so every pass is deferred and only one in eight
    // allocates; a pass that took the data stage on entry and again on replay would cap this at 0.5
    measure_stream("deferred stream, one new line per eight quads", 30, 8, rate);
    if (rate < 0.6)
      fail($sformatf("a stream of deferred quads ran at %0.3f quads per clock", rate));

    // every quad allocates a new line, for information
    measure_stream("miss stream, one new line per quad", 1, 1, rate);
    end_case();
  endtask

  // quads sweep one row of tiles of a cold texture, half a texel per quad, so each reads one or two
  // neighbouring lines (one pass) and a new line starts every eight quads
  task automatic sweep_tile_row(int latency_min, int latency_max, output longint cycles);
    logic [27:0] base;
    quad_t quad;
    real rate;
    real in_flight = 0;

    set_l2(latency_min, latency_max, 0);
    base = {fresh_k(17), 1'b0};
    for (int k = 0; k < 2048; k++) begin
      quad = '0;
      quad.base = base;
      quad.pitch = 4;
      quad.mask = 4'hF;
      for (int p = 0; p < 4; p++) begin
        quad.u[p] = 14'(k / 2 + (p & 1));
        quad.v[p] = 14'(1 + (p >> 1));
        quad.comp[p] = 3'd4;
      end
      u_quads.send(quad);
    end
    u_quads.restart_measure();
    wait_idle(20000);

    cycles = u_quads.last_accept - u_quads.first_accept + 1;
    rate = real'(u_quads.accepted_total) / real'(cycles);
    foreach (u_quads.latencies[i])
      in_flight += real'(u_quads.latencies[i]) / real'(u_quads.latencies.size());
    $display("  round trip %s: %0d quads in %0d cycles, %0.3f quads per clock, %0.1f cycles in flight",
             latency_min == latency_max ? $sformatf("%0d", latency_min) : $sformatf("%0d to %0d", latency_min, latency_max),
             u_quads.accepted_total, cycles, rate, in_flight);
    if (u_quads.accepted_total != 2048 || u_quads.returned_total != 2048)
      fail($sformatf("sweep took %0d quads and returned %0d of 2048", u_quads.accepted_total, u_quads.returned_total));
  endtask

  task automatic round_trip_sweep();
    int round_trips[7] = '{4, 12, 20, 28, 33, 40, 48};
    longint cycles;
    begin_case("round_trip_sweep");

    // only round trips up to 12 are held to one quad per clock; the longer ones are printed for information
    foreach (round_trips[i]) begin
      sweep_tile_row(round_trips[i], round_trips[i], cycles);
      if (hung)
        break;
      if (round_trips[i] <= 12 && cycles > u_quads.accepted_total)
        fail($sformatf("sweep at a round trip of %0d took %0d quads in %0d cycles", round_trips[i], u_quads.accepted_total, cycles));
    end
    if (!hung)
      sweep_tile_row(40, 60, cycles);
    end_case();
  endtask

  task automatic hit_latency();
    logic [33:0] line;
    logic [33:0] other;
    begin_case("hit_latency");
    set_l2(5, 5, 0);
    line = set_line(7'd90, fresh_k(1));
    u_quads.send(line_quad(line, 0, 0));
    wait_idle(4000);

    other = line ^ 34'd1;
    u_quads.send(line_quad(other, 0, 0));
    wait_idle(4000);

    // single-pass hits, alone and back to back: flt_valid rises at the ninth edge after the one that
    // took the quad, so the filter takes it at the tenth; the last group reads two lines per quad
    for (int count = 1; count <= 23; count += 11) begin
      u_quads.restart_measure();
      for (int i = 0; i < count; i++)
        u_quads.send(count > 12 ? pair_quad(line, i % 3, other, (i + 1) % 3) : line_quad(line, i % 2, (i / 2) % 2));
      wait_idle(4000);
      foreach (u_quads.latencies[i])
        if (u_quads.latencies[i] != 10)
          fail($sformatf("hit %0d of %0d returned %0d cycles after it was taken", i, count, u_quads.latencies[i]));
      if (u_quads.last_return - u_quads.last_accept != 10)
        fail("back-to-back hits not returned in order");
    end
    end_case();
  endtask

  // a deferred quad meets a stream of hits that read every bank in every cycle, so its fill rows
  // must take their banks after 8 cycles and its replay must go ahead after 16
  task automatic replay_under_hits();
    logic [33:0] left;
    logic [33:0] right;
    logic [33:0] pair[$];
    quad_t quad;
    int position;
    begin_case("replay_under_hits");
    for (int rep = 0; rep < 4; rep++) begin
      left = set_line(7'(rep * 8 + 20), fresh_k(2));
      right = left ^ 34'd1;
      set_l2(5, 5, 0);
      pair = '{left, right};
      load_lines(pair);
      set_l2(1 + 6 * rep, 1 + 6 * rep, 0);
      u_quads.restart_measure();
      u_quads.send(line_quad(set_line(7'(rep * 8 + 90), fresh_k(1)), rep % 2, 0));
      for (int i = 0; i < 100; i++) begin
        quad = new_quad(left[33:6], 0);
        aim_pixel(quad, 0, left, 0, i % 3);
        aim_pixel(quad, 1, left, 2, (i + 1) % 3);
        aim_pixel(quad, 2, right, 0, (i + 2) % 3);
        aim_pixel(quad, 3, right, 2, i % 3);
        u_quads.send(quad);
      end
      wait_idle(4000);
      position = -1;
      foreach (u_quads.accept_order[i])
        if (u_quads.accept_order[i] == u_quads.first_accept)
          position = i;
      if (position < 0 || u_quads.latencies[position] > 50 + 6 * rep)
        fail($sformatf("deferred quad returned %0d cycles after it was taken, behind %0d hits",
                       position < 0 ? -1 : u_quads.latencies[position], position));
      else
        $display("  deferred quad returned after %0d cycles, behind %0d hits", u_quads.latencies[position], position);
    end
    end_case();
  endtask

  // two or three fills of one bank group arrive together under hits that read every bank in every
  // cycle, so the rows of each fill buffer entry wait for their age and every deferred quad must come
  // back while the hits still flow; a fill starved until the stream ends would take over 200 cycles
  task automatic fills_starved_by_hits();
    logic [33:0] left;
    logic [33:0] right;
    logic [33:0] pair[$];
    logic [33:0] missing;
    logic [6:0] set;
    quad_t quad;
    int fills;
    int deferred;
    int longest;
    longint accepted[$];
    begin_case("fills_starved_by_hits");
    for (int rep = 0; rep < 4; rep++) begin
      fills = 2 + rep % 2;
      left = set_line(7'(rep * 8 + 52), fresh_k(2));
      right = left ^ 34'd1;
      set_l2(5, 5, 0);
      pair = '{left, right};
      load_lines(pair);
      u_quads.restart_measure();

      // misses in group rep / 2 that read all four rows, then the hits
      for (int i = 0; i < fills; i++) begin
        set = {6'(rep * 4 + i + 40), 1'(rep / 2)};
        missing = set_line(set, fresh_k(1));
        quad = new_quad(missing[33:6], 0);
        for (int p = 0; p < 4; p++)
          aim_pixel(quad, p, missing, 2 * (p >> 1), p & 1);
        u_quads.send(quad);
      end
      for (int i = 0; i < 250; i++) begin
        quad = new_quad(left[33:6], 0);
        aim_pixel(quad, 0, left, 0, i % 3);
        aim_pixel(quad, 1, left, 2, (i + 1) % 3);
        aim_pixel(quad, 2, right, 0, (i + 2) % 3);
        aim_pixel(quad, 3, right, 2, i % 3);
        u_quads.send(quad);
      end
      wait_idle(4000);

      // the misses are the first quads taken
      accepted = u_quads.accept_order;
      accepted.sort();
      deferred = 0;
      longest = 0;
      foreach (u_quads.latencies[i]) begin
        if (u_quads.accept_order[i] <= accepted[fills - 1])
          deferred++;
        if (u_quads.latencies[i] > longest)
          longest = u_quads.latencies[i];
      end
      if (u_quads.latencies.size() != fills + 250 || deferred != fills || longest > 100)
        fail($sformatf("%0d fills under hits: %0d quads returned, the slowest after %0d cycles", fills,
                       u_quads.latencies.size(), longest));
      else
        $display("  %0d fills under hits: slowest quad returned after %0d cycles", fills, longest);
    end
    end_case();
  endtask

  // a quad over the given lines of one texture, pixels 0 and 1 on the first line and 2 and 3 on the second
  function automatic quad_t lines_quad(logic [27:0] base, logic [33:0] first, int first_row, logic [33:0] second, int second_row);
    quad_t quad;
    quad = new_quad(base, 0);
    aim_pixel(quad, 0, first, first_row, 0);
    aim_pixel(quad, 1, first, first_row, 2);
    aim_pixel(quad, 2, second, second_row, 0);
    aim_pixel(quad, 3, second, second_row, 2);
    return quad;
  endfunction

  // the same pixels with the second line dropped
  function automatic quad_t first_line_only(quad_t quad);
    quad_t result;
    result = quad;
    result.mask = 4'b0011;
    return result;
  endfunction

  task automatic wait_reads(int count, int limit);
    int waited = 0;
    while (u_l2.pending_reads() < count && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (u_l2.pending_reads() < count)
      fail($sformatf("%0d reads outstanding, expected %0d", u_l2.pending_reads(), count));
  endtask

  // a pass reuses a missing line from the pass ahead while a lookup of the same set waits for a way; the
  // reused line's fill completes during the wait, and its way must still not be given to the lookup, on
  // either port (a hit in another set takes port A in odd repetitions)
  task automatic stalled_reuse_of_miss();
    logic [26:0] k;
    logic [6:0] set;
    logic [33:0] kept[$];
    logic [33:0] reused;
    logic [33:0] waiting;
    logic [33:0] beside;
    logic [27:0] base;
    int row;
    quad_t quad;
    begin_case("stalled_reuse_of_miss");
    flush();
    for (int rep = 0; rep < 12; rep++) begin
      set = 7'(rep * 19 + 11);
      k = fresh_k(8);

      // two valid lines, then misses and a deferred hit that pin the other three ways for a long time
      set_l2(5, 5, 0);
      beside = set_line(set ^ 7'd1, k + 7);
      kept = '{set_line(set, k), set_line(set, k + 1), beside};
      load_lines(kept);
      set_l2(300, 300, 0);
      u_quads.send(line_quad(set_line(set, k + 2), 0, 0));
      u_quads.send(line_quad(set_line(set, k + 3), 1, 1));
      u_quads.send(pair_quad(kept[rep % 2], 0, set_line(7'(set + 64), k + 4), 2));
      wait_reads(3, 1000);

      // the reused line takes the last way; the lookup behind it finds every way pinned or reused
      set_l2(10 + 10 * (rep / 4), 10 + 10 * (rep / 4), 0);
      reused = set_line(set, k + 5);
      waiting = set_line(set, k + 6);
      row = 2 * ((rep / 2) % 2);
      base = reused[33:6] < beside[33:6] ? reused[33:6] : beside[33:6];
      base = waiting[33:6] < base ? waiting[33:6] : base;
      quad = new_quad(base, 0);
      aim_pixel(quad, 0, reused, row, 0);
      aim_pixel(quad, 1, reused, row, 2);
      aim_pixel(quad, 2, rep % 2 == 1 ? beside : waiting, 2 - row, 0);
      aim_pixel(quad, 3, waiting, 2 - row, 2);
      u_quads.send(first_line_only(quad));
      u_quads.send(quad);
      wait_idle(4000);

      // both lines are cached now
      u_quads.send(line_quad(reused, 1, 1));
      u_quads.send(line_quad(waiting, 1, 0));
      wait_idle(4000);
    end
    end_case();
  endtask

  // port B misses in a full set whose ways 2 and 3 are pinned by deferred passes, so its victim must
  // come from ways 0 and 1 whatever port A does in the same pass
  task automatic port_b_victim_in_free_half();
    logic [26:0] k;
    logic [6:0] set;
    logic [33:0] lines[$];
    logic [33:0] other;
    logic [33:0] fresh;
    begin_case("port_b_victim_in_free_half");
    flush();
    for (int rep = 0; rep < 12; rep++) begin
      set = 7'(rep * 23 + 6);
      k = fresh_k(8);
      set_l2(5, 5, 0);
      lines = '{set_line(set, k), set_line(set, k + 1), set_line(set, k + 2), set_line(set, k + 3)};
      load_lines(lines);

      // hits on ways 2 and 3 that wait for misses elsewhere
      set_l2(200, 200, 0);
      u_quads.send(pair_quad(lines[2], 0, set_line(7'(set + 64), k + 4), 2));
      u_quads.send(pair_quad(lines[3], 2, set_line(7'(set + 65), k + 5), 0));
      wait_reads(2, 1000);
      clk_cycles(10);

      // port A hits a way, misses in the same set, or looks up another set
      set_l2(10, 10, 0);
      fresh = set_line(set, k + 6);
      case (rep % 6)
        0, 1, 2, 3: other = lines[rep % 6];
        4: other = set_line(set, k + 7);
        default: other = set_line(7'(set + 1), k + 7);
      endcase
      if (rep < 6)
        u_quads.send(pair_quad(other, 0, fresh, 2));
      else
        u_quads.send(pair_quad(fresh, 0, other, 2));
      wait_idle(4000);
      u_quads.send(line_quad(lines[2], 1, 1));
      u_quads.send(line_quad(lines[3], 1, 0));
      wait_idle(4000);
    end
    end_case();
  endtask

  // a pass whose lines share a bank with lines reused from the pass ahead; the conflicting lines must go
  // to a later pass, for every pair of pixels and for tiles two apart in x, in y and diagonally
  task automatic bank_conflict_passes();
    quad_t quad;
    logic [27:0] base;
    int offset_x[3] = '{8, 0, 4};
    int offset_y[3] = '{0, 8, 4};
    int u;
    int v;
    begin_case("bank_conflict_passes");
    set_l2(1, 12, 1);
    for (int first = 0; first < 3; first++) begin
      for (int second = first + 1; second < 4; second++) begin
        for (int layout = 0; layout < 6; layout++) begin
          base = 28'h0B00000 + 28'(fresh_k(4));
          u = 4 * (layout % 3) + (layout < 3 ? 1 : 3);
          v = 8 * (first + second) + 3;
          quad = new_quad(base, 0);
          quad.mask = '0;
          quad.mask[first] = 1'b1;
          quad.u[first] = 14'(u);
          quad.v[first] = 14'(v);

          // cold, then cached
          for (int again = 0; again < 2; again++) begin
            u_quads.send(quad);
            quad.mask[second] = 1'b1;
            quad.u[second] = 14'(u + offset_x[layout % 3]);
            quad.v[second] = 14'(v + offset_y[layout % 3]);
            u_quads.send(quad);
            quad.mask[second] = 1'b0;
            wait_idle(4000);
          end
        end
      end
    end
    end_case();
  endtask

  // two lines looked up in one pass must not share a bank. The first pixel crosses a tile edge in x and y,
  // and its two upper lines are reused from the pass ahead. The second pixel's upper texels repeat the
  // first pixel's lower right line, and its lower line shares a bank with the first pixel's lower left line
  // and with the line of no other earlier texel. Every pair of pixels is tried
  task automatic lookup_conflict_passes();
    quad_t ahead;
    quad_t quad;
    int offset_x[3] = '{0, 8, 16};
    int offset_y[3] = '{0, 8, 16};
    begin_case("lookup_conflict_passes");
    set_l2(1, 12, 1);
    for (int first = 0; first < 3; first++) begin
      for (int second = first + 1; second < 4; second++) begin
        for (int layout = 0; layout < 3; layout++) begin
          ahead = new_quad(28'h0C00000 + 28'(fresh_k(4)), 0);
          ahead.mask = '0;
          ahead.mask[first] = 1'b1;
          ahead.u[first] = 14'(offset_x[layout] + 3);
          ahead.v[first] = 14'(offset_y[(layout + 1) % 3] + 2);

          quad = ahead;
          quad.v[first] = ahead.v[first] + 14'd1;
          quad.mask[second] = 1'b1;
          quad.u[second] = ahead.u[first] + 14'd1;
          quad.v[second] = ahead.v[first] + 14'd5;

          // cold, then cached
          for (int again = 0; again < 2; again++) begin
            u_quads.send(ahead);
            u_quads.send(quad);
            wait_idle(4000);
          end
        end
      end
    end
    end_case();
  endtask

  // the line hit last in a full set survives the next miss in that set, whatever another set sees in between
  task automatic recent_line_survives();
    logic [26:0] k;
    logic [6:0] partner;
    logic [33:0] partner_lines[$];
    logic [33:0] lines[$];
    logic [33:0] recent;
    int reads;
    begin_case("recent_line_survives");
    set_l2(1, 1, 0);
    for (int half = 0; half < 2; half++) begin
      flush();
      partner = 7'(half);
      k = fresh_k(4);
      partner_lines = '{set_line(partner, k), set_line(partner, k + 1), set_line(partner, k + 2), set_line(partner, k + 3)};
      load_lines(partner_lines);
      u_quads.send(line_quad(partner_lines[1], 1, 1));
      wait_idle(1000);
      for (int set_index = 0; set_index < 128; set_index++) begin
        if ((half == 0) == (set_index == 0) || set_index == int'(partner))
          continue;
        k = fresh_k(8);
        lines = '{set_line(7'(set_index), k), set_line(7'(set_index), k + 1), set_line(7'(set_index), k + 2), set_line(7'(set_index), k + 3)};
        foreach (lines[i])
          u_quads.send(line_quad(lines[i], 0, 0));
        wait_idle(1000);

        // each round touches a line of another way, then the partner set, then misses
        for (int round = 0; round < 4; round++) begin
          recent = round < 2 ? lines[round] : set_line(7'(set_index), k + 2 + round);
          u_quads.send(line_quad(recent, 1, 1));
          wait_idle(1000);
          u_quads.send(line_quad(partner_lines[3], 0, 1));
          wait_idle(1000);
          u_quads.send(line_quad(set_line(7'(set_index), k + 4 + round), 1, 0));
          wait_idle(1000);
          reads = u_l2.line_reads[recent];
          u_quads.send(line_quad(recent, 0, 1));
          wait_idle(1000);
          if (u_l2.line_reads[recent] != reads)
            fail($sformatf("set %0d: line %h, hit just before a miss in its set, was replaced by it", set_index, recent));
        end
      end
    end
    end_case();
  endtask

  // a hit on port B makes its line the most recent of its set, as a hit on port A does; port A looks up
  // another set in the same pass, and the next miss in the set must take another line
  task automatic port_b_hit_survives();
    logic [26:0] k;
    logic [6:0] set;
    logic [33:0] lines[$];
    logic [33:0] other;
    int reads;
    begin_case("port_b_hit_survives");
    set_l2(1, 1, 0);
    flush();
    for (int rep = 0; rep < 16; rep++) begin
      set = 7'(rep * 9 + 3);
      k = fresh_k(8);
      other = set_line(set ^ 7'h40, k + 7);
      lines = '{set_line(set, k), set_line(set, k + 1), set_line(set, k + 2), set_line(set, k + 3), other};
      load_lines(lines);

      // the oldest line of the set, hit on port B, then a miss in its set
      u_quads.send(pair_quad(other, 0, lines[0], 2));
      wait_idle(1000);
      u_quads.send(line_quad(set_line(set, k + 4), 1, 0));
      wait_idle(1000);
      reads = u_l2.line_reads[lines[0]];
      u_quads.send(line_quad(lines[0], 0, 1));
      wait_idle(1000);
      if (u_l2.line_reads[lines[0]] != reads)
        fail($sformatf("set %0d: line %h, hit on port B just before a miss in its set, was replaced by it", set, lines[0]));
    end
    end_case();
  endtask

  // a pass that waits in the deferred table for its own misses keeps the lines that it reused from the
  // pass ahead pinned; both reused lines read row 3 alone, the other ways of the right line's set are
  // pinned by earlier deferred passes, and a miss in that set must wait rather than take the way; the
  // fillers move the pass through the entries of the table
  task automatic reused_lines_pinned();
    logic [26:0] k;
    logic [6:0] set;
    logic [33:0] held[$];
    logic [33:0] lines[$];
    logic [33:0] left;
    logic [33:0] right;
    logic [33:0] missing;
    quad_t quad;
    int sweep;
    int fillers;
    begin_case("reused_lines_pinned");
    for (int step = 0; step < 3 * (SLOTS - 6); step++) begin
      sweep = step / (SLOTS - 6);
      fillers = step % (SLOTS - 6);
      set = {5'(fillers), 2'b01};
      k = fresh_k(8);
      set_l2(5, 5, 0);
      flush();

      // the right line is a tile with x bit 0 set, so the left line and both lines below share its block;
      // it is loaded into its empty set last in the first sweep and first in the others
      right = set_line(set, k);
      left = right ^ 34'd1;
      held = '{set_line(set, k + 1), set_line(set, k + 2), set_line(set, k + 3)};
      if (sweep == 0)
        lines = '{held[0], held[1], held[2], left, right};
      else
        lines = '{right, held[0], held[1], held[2], left};
      load_lines(lines);

      // deferred passes pin the other three ways and fill the table below the pass under test. In the
      // third sweep the fillers go first, so the held lines are pinned by the three entries just below it
      set_l2(300, 300, 0);
      missing = set_line(set ^ 7'h40, k + 4);
      if (sweep == 2)
        repeat (fillers)
          u_quads.send(line_quad(missing, 0, 0));
      foreach (held[i])
        u_quads.send(pair_quad(held[i], 0, missing, 2));
      if (sweep < 2)
        repeat (fillers)
          u_quads.send(line_quad(missing, 0, 0));

      // a hit on both lines, then a quad that reuses them at row 3 and misses on the two lines below
      u_quads.send(pair_quad(left, 0, right, 0));
      quad = new_quad(left[33:6], 0);
      aim_pixel(quad, 0, left, 3, 0);
      aim_pixel(quad, 1, right, 3, 0);
      quad.mask = 4'b0011;
      u_quads.send(quad);
      wait_reads(3, 2000);
      clk_cycles(20);

      // after the first sweep the miss follows a hit on the left line, which puts it on port B
      set_l2(5, 5, 0);
      if (sweep == 0)
        u_quads.send(line_quad(set_line(set, k + 5), 0, 0));
      else
        u_quads.send(pair_quad(left, 0, set_line(set, k + 5), 2));
      wait_idle(4000);
      if (hung)
        break;
    end
    end_case();
  endtask

  // two-lookup passes over a small pool of lines in eight sets keep both tag ports busy, so new tag words
  // meet earlier words of their set in the pending write table; lines evicted meanwhile are read again and
  // must not hit under a stale tag
  task automatic tag_write_pressure();
    logic [26:0] k;
    logic [33:0] pool[$];
    int first;
    int second;
    begin_case("tag_write_pressure");
    set_l2(1, 6, 1);
    for (int rep = 0; rep < 4; rep++) begin
      k = fresh_k(64);
      pool.delete();
      for (int i = 0; i < 48; i++)
        pool.push_back(set_line(7'(rep * 8 + (i % 8) * 13), k + 27'(i)));
      for (int i = 0; i < 800; i++) begin
        first = random(48);
        second = (first + 1 + random(47)) % 48;
        u_quads.send(pair_quad(pool[first], 0, pool[second], 2));
        while (u_quads.queue.size() > 4)
          @(posedge clk);
      end
      wait_idle(10000);
    end
    end_case();
  endtask

  // four back-to-back passes of two misses each fill the pending tag write table, the last of them
  // allocates in the tag word that the pass before it queued last, and passes of hits behind them keep the
  // tag ports reading; a line that the set held before a flush must then miss, and the new lines must hit
  task automatic queued_tag_words();
    logic [26:0] k;
    logic [6:0] first_set;
    logic [33:0] cached[$];
    logic [33:0] hits[$];
    logic [33:0] lines[8];
    int reads;
    begin_case("queued_tag_words");
    for (int rep = 0; rep < 8; rep++) begin
      first_set = 7'(rep * 16 + 1);
      k = fresh_k(24);
      set_l2(5, 5, 0);
      flush();
      cached = '{set_line(first_set + 5, k + 8), set_line(first_set + 5, k + 9)};
      load_lines(cached);
      flush();
      hits.delete();
      for (int i = 0; i < 6; i++)
        hits.push_back(set_line(first_set + 7'(7 + i), k + 27'(10 + i)));
      load_lines(hits);

      set_l2(20 + rep, 20 + rep, 0);
      for (int i = 0; i < 8; i++)
        lines[i] = set_line(first_set + 7'(i - i / 6), k + 27'(i));
      for (int i = 0; i < 8; i += 2)
        u_quads.send(pair_quad(lines[i], 0, lines[i + 1], 2));
      for (int i = 0; i < 6; i += 2)
        u_quads.send(pair_quad(hits[i], 0, hits[i + 1], 2));
      wait_idle(4000);

      foreach (cached[i]) begin
        reads = u_l2.reads;
        u_quads.send(line_quad(cached[i], 1, 1));
        wait_idle(4000);
        if (u_l2.reads != reads + 1)
          fail($sformatf("line %h, cached before a flush, was not read again after it", cached[i]));
      end
      reads = u_l2.reads;
      for (int i = 0; i < 8; i++)
        u_quads.send(line_quad(lines[i], 1, 1));
      wait_idle(4000);
      if (u_l2.reads != reads)
        fail($sformatf("%0d of the lines just allocated were read again", u_l2.reads - reads));
    end
    end_case();
  endtask

  // two misses of one pass that land in one tag word are written with both tags whole; the pass's lines
  // lie 2**(bit+1) blocks apart, so their tags differ in that bit alone, and the word held tags with the
  // bit at 0; either line may take port A
  task automatic same_word_allocations();
    logic [27:0] base = 28'h4000000;
    logic [3:0] pitch;
    int rise;
    logic [33:0] older[$];
    logic [33:0] first;
    quad_t quad;
    int reads;
    begin_case("same_word_allocations");
    set_l2(5, 5, 0);
    for (int bit_index = 0; bit_index < 23; bit_index++) begin
      for (int order = 0; order < 2; order++) begin
        pitch = 4'(bit_index < 15 ? bit_index + 1 : 15);
        rise = 1 << (bit_index + 1 - int'(pitch));
        flush();
        older = '{{base + 28'h2000000, 6'(bit_index)}, {base ^ 28'h8000000, 6'(bit_index)}};
        load_lines(older);
        flush();

        first = {base, 6'(bit_index)};
        quad = new_quad(base, pitch);
        for (int p = 0; p < 4; p++) begin
          quad.u[p] = line_x(first, 0, 2 * (p & 1));
          quad.v[p] = line_y(first, 2 * (p >> 1)) + 14'((p >> 1) == order ? 32 * rise : 0);
        end
        u_quads.send(quad);
        wait_idle(4000);
        reads = u_l2.reads;
        u_quads.send(quad);
        wait_idle(4000);
        if (u_l2.reads != reads)
          fail($sformatf("two lines allocated by one pass, tags apart in bit %0d, were read again", bit_index));
      end
    end
    end_case();
  endtask

  // two misses in one empty set, in passes up to five clocks apart, take two ways of one tag word, and
  // zero to two passes of two misses in other sets ahead of them put the first word deeper in the pending
  // write table, so that the second meets it there. The set's line takes either port in each pass, the
  // second pass has a miss or a hit beside it, and passes of hits may follow it, zero to two clocks
  // later, to keep both tag ports reading. Every line allocated must then hit on both ports
  task automatic pending_words_one_half();
    logic [26:0] k;
    logic [6:0] set;
    logic [33:0] lines[$];
    logic [33:0] hits[$];
    logic [33:0] line;
    logic [33:0] other;
    int fillers;
    int sides;
    int gap;
    int trail;
    int reads;
    begin_case("pending_words_one_half");
    for (int rep = 0; rep < 576; rep++) begin
      set = 7'(rep * 29 + 3);
      k = fresh_k(10);
      fillers = rep % 3;
      sides = (rep / 3) % 4;
      gap = (rep / 12) % 6;
      trail = (rep / 72) % 4 - 1;
      set_l2(5, 5, 0);
      flush();
      hits = '{set_line(set + 7'd48, k + 8), set_line(set + 7'd49, k + 9)};
      load_lines(hits);
      set_l2(30, 30, 0);

      lines.delete();
      for (int i = 0; i < fillers; i++) begin
        lines.push_back(set_line(set + 7'(16 + 2 * i), k + 27'(2 * i)));
        lines.push_back(set_line(set + 7'(17 + 2 * i), k + 27'(2 * i + 1)));
        u_quads.send(pair_quad(lines[2 * i], 0, lines[2 * i + 1], 2));
      end
      for (int i = 0; i < 2; i++) begin
        line = set_line(set, k + 27'(4 + i));
        other = set_line(set + 7'(32 + i), k + 27'(6 + i));
        if (i == 1 && rep >= 288)
          other = hits[0];
        lines.push_back(line);
        lines.push_back(other);
        if (sides[i])
          u_quads.send(pair_quad(other, 0, line, 2));
        else
          u_quads.send(pair_quad(line, 0, other, 2));
        if (i == 0 && gap > 0) begin
          wait_accepted(100);
          clk_cycles(gap);
        end
      end
      if (trail >= 0) begin
        wait_accepted(100);
        clk_cycles(trail);
      end
      for (int i = 0; i < 4 && trail >= 0; i++)
        u_quads.send(pair_quad(hits[i % 2], 0, hits[1 - i % 2], 2));
      wait_idle(4000);

      // each line looked up on both ports
      reads = u_l2.reads;
      foreach (lines[i]) begin
        u_quads.send(pair_quad(lines[i], 0, lines[(i + 1) % lines.size()], 2));
        u_quads.send(pair_quad(lines[(i + 1) % lines.size()], 0, lines[i], 2));
      end
      wait_idle(4000);
      if (u_l2.reads != reads)
        fail($sformatf("rep %0d: %0d of the lines just allocated were read again", rep, u_l2.reads - reads));
    end
    end_case();
  endtask

  // fills that arrive back to back while hits read every bank fill the fill buffer, so the L2 port must
  // keep the fills that follow in its skid register and stop taking more
  task automatic fills_while_banks_busy();
    logic [33:0] left;
    logic [33:0] right;
    logic [33:0] pair[$];
    quad_t quad;
    begin_case("fills_while_banks_busy");
    for (int rep = 0; rep < 2; rep++) begin
      left = set_line(7'(rep * 8 + 40), fresh_k(2));
      right = left ^ 34'd1;
      set_l2(5, 5, 0);
      pair = '{left, right};
      load_lines(pair);
      set_l2(30, 30, 0);
      for (int i = 0; i < 12; i++)
        u_quads.send(line_quad(set_line(7'(rep * 16 + 64 + i), fresh_k(1)), i % 2, 0));
      for (int i = 0; i < 150; i++) begin
        quad = new_quad(left[33:6], 0);
        aim_pixel(quad, 0, left, 0, i % 3);
        aim_pixel(quad, 1, left, 2, (i + 1) % 3);
        aim_pixel(quad, 2, right, 0, (i + 2) % 3);
        aim_pixel(quad, 3, right, 2, i % 3);
        u_quads.send(quad);
      end
      wait_idle(6000);
    end
    end_case();
  endtask

  task automatic run_hazards();
    hit_latency();
    same_set_two_misses();
    same_set_hit_and_miss(0, "same_set_hit_and_miss");
    same_set_hit_and_miss(1, "port_a_evicts_port_b_hit");
    stalled_lookup_refill();
    fill_at_secondary_lookup();
    zero_mask_quads();
    replay_single_data_cycle();
    replay_under_hits();
    fills_starved_by_hits();
    stalled_reuse_of_miss();
    port_b_victim_in_free_half();
    bank_conflict_passes();
    lookup_conflict_passes();
    recent_line_survives();
    port_b_hit_survives();
    reused_lines_pinned();
    tag_write_pressure();
    queued_tag_words();
    same_word_allocations();
    pending_words_one_half();
    fills_while_banks_busy();

    // last, so that the random draws and lines of the cases above stay as they were
    round_trip_sweep();
  endtask

  // clk reset run

  task automatic clk_reset_mid_traffic();
    begin_case("clk_reset_mid_traffic");
    for (int rep = 0; rep < 3; rep++) begin
      set_l2(20 + 20 * rep, 60 + 40 * rep, 1);
      set_backpressure(rep == 1 ? 60 : 100, rep == 2 ? 60 : 100, rep == 2 ? 50 : 100, 0);
      u_quads.drop_on_reset = rep == 2;
      start_traffic();
      clk_cycles(300 + random(400));
      clk_reset(16);
      u_quads.drop_on_reset = 0;
      wait_ready(400);
      clk_cycles(400);
      stop_traffic();
      wait_idle(20000);
      flush();
    end
    set_backpressure(100, 100, 100, 0);
    check_counters_exact();
    end_case();
  endtask

  task automatic clk_reset_pinned_set();
    logic [26:0] k;
    logic [6:0] set;
    begin_case("clk_reset_pinned_set");
    for (int rep = 0; rep < 2; rep++) begin
      set = 7'(rep * 64 + 21);
      k = fresh_k(16);

      // six misses in one set: four pin every way and two wait for a victim
      set_l2(300, 300, 0);
      for (int i = 0; i < 6; i++)
        u_quads.send(line_quad(set_line(set, k + i), 0, i % 2));
      clk_cycles(100);
      clk_reset(16);
      wait_ready(400);
      set_l2(5, 20, 0);

      // misses in the same set after the reset
      for (int i = 8; i < 14; i++)
        u_quads.send(line_quad(set_line(set, k + i), i % 2, 0));
      wait_idle(6000);
      for (int i = 8; i < 14; i++)
        u_quads.send(line_quad(set_line(set, k + i), 1, 1));
      wait_idle(6000);
    end
    end_case();
  endtask

  task automatic clk_reset_reads_outstanding();
    logic [26:0] k;
    int waited;
    begin_case("clk_reset_reads_outstanding");
    for (int rep = 0; rep < 2; rep++) begin
      k = fresh_k(64);
      set_l2(200, 300, 1);
      for (int i = 0; i < 24; i++)
        u_quads.send(line_quad(set_line(7'(i * 5), k + i), 0, 0));
      waited = 0;
      while (u_l2.pending_reads() < 20 && waited < 2000) begin
        @(posedge clk);
        waited++;
      end
      if (u_l2.pending_reads() < 20)
        fail($sformatf("only %0d reads outstanding", u_l2.pending_reads()));

      // the second time a fill is being offered when the reset comes
      if (rep == 1) begin
        set_l2(1, 400, 1);
        waited = 0;
        while (!l2_fill_valid && waited < 2000) begin
          @(posedge clk);
          waited++;
        end
      end
      clk_reset(16);
      wait_ready(400);

      // new misses reuse the entries whose fills were dropped
      set_l2(1, 8, 1);
      for (int i = 0; i < 32; i++)
        u_quads.send(line_quad(set_line(7'(i * 5 + 1), k + 32 + i), 1, 0));
      wait_idle(6000);
      for (int i = 0; i < 24; i++)
        u_quads.send(line_quad(set_line(7'(i * 5), k + i), 1, 1));
      wait_idle(6000);
    end
    end_case();
  endtask

  task automatic clk_reset_reload_copies();
    logic [27:0] other_base = 28'h5555000;
    logic [31:0] value;
    bit acked;
    int waited;
    begin_case("clk_reset_reload_copies");
    set_l2(5, 20, 0);

    // enable and base reload from the registers with no write
    feedback_percent = 40;
    traffic_for(400);
    wait_idle(10000);
    clk_reset(16);
    wait_ready(400);
    traffic_for(400);
    wait_idle(10000);
    flush();

    // a disabled block stays disabled through a reset
    reg_write(CONTROL, 0);
    start_traffic();
    clk_reset(16);
    clk_cycles(300);
    if (u_quads.quads_in != 0)
      fail("quads accepted after a reset with enable 0");
    reg_write(CONTROL, 1);
    clk_cycles(300);
    stop_traffic();
    wait_idle(10000);

    // a reset during a base change: the write-backs stall, so the transfer is in progress when the reset comes
    traffic_for(300);
    wait_idle(10000);
    hold_feedback_quads();
    u_l2.wb_ready_percent = 0;
    fork
      reg_write(FEEDBACK_BASE, {4'b0, other_base});
      begin
        clk_cycles(200);
        clk_reset(16);
        u_l2.wb_ready_percent = 100;
      end
    join
    reg_expect(FEEDBACK_BASE, {4'b0, other_base});
    if (clk_base != other_base)
      fail("base model not updated");
    traffic_for(400);
    wait_idle(10000);
    flush();

    // and during a flush
    traffic_for(300);
    wait_idle(10000);
    u_l2.wb_ready_percent = 0;
    fork
      flush();
      begin
        clk_cycles(150);
        clk_reset(16);
        u_l2.wb_ready_percent = 100;
      end
    join
    traffic_for(300);
    wait_idle(10000);
    flush();
    feedback_percent = 12;
    end_case();
  endtask

  task automatic first_cycle_after_clk_reset();
    quad_t quad;
    begin_case("first_cycle_after_clk_reset");
    set_l2(1, 1, 0);
    for (int rep = 0; rep < 4; rep++) begin
      // a quad presented through the reset is taken in the first cycle that tau_ready allows
      case (rep)
        0: quad = line_quad(set_line(7'(rep), fresh_k(1)), 0, 0);
        1: begin
          quad = feedback_quad(4'hF);
          for (int p = 0; p < 4; p++) begin
            quad.region[p] = random_region();
            quad.mip[p] = random_mip();
          end
        end
        2: begin
          quad = random_texture_quad();
          quad.mask = 4'h0;
        end
        default: quad = random_texture_quad();
      endcase
      wait_idle(4000);
      u_quads.restart_measure();
      fork
        clk_reset(16);
        begin
          clk_cycles(6);
          u_quads.send(quad);
        end
      join
      wait_ready(400);
      @(posedge clk);
      if (u_quads.quads_in != 1 || u_quads.first_accept != u_monitor.first_ready_cycle)
        fail($sformatf("quad held through reset taken at cycle %0d (%0d taken), tau_ready rose at %0d",
                       u_quads.first_accept, u_quads.quads_in, u_monitor.first_ready_cycle));
      $display("  reset released at cycle %0d, quad taken at %0d", u_monitor.release_cycle, u_quads.first_accept);
      wait_idle(4000);
      check_counters_exact();
    end
    flush();
    end_case();
  endtask

  // a clk reset while the L2 port holds a fill that the full fill buffer cannot take; the held fill is
  // dropped with the rest, so misses after the reset that reuse its identifier get their own lines
  task automatic clk_reset_fill_held();
    logic [33:0] left;
    logic [33:0] right;
    logic [33:0] pair[$];
    quad_t quad;
    int waited;
    begin_case("clk_reset_fill_held");
    for (int rep = 0; rep < 8; rep++) begin
      left = set_line(7'(rep * 2 + 40), fresh_k(2));
      right = left ^ 34'd1;
      set_l2(5, 5, 0);
      pair = '{left, right};
      load_lines(pair);

      // fills back to back while hits read every bank
      set_l2(30, 30, 0);
      for (int i = 0; i < 24; i++)
        u_quads.send(line_quad(set_line(7'(rep * 8 + 64 + i), fresh_k(1)), i % 2, 0));
      for (int i = 0; i < 150; i++) begin
        quad = new_quad(left[33:6], 0);
        aim_pixel(quad, 0, left, 0, i % 3);
        aim_pixel(quad, 1, left, 2, (i + 1) % 3);
        aim_pixel(quad, 2, right, 0, (i + 2) % 3);
        aim_pixel(quad, 3, right, 2, i % 3);
        u_quads.send(quad);
      end
      waited = 0;
      while (!(l2_fill_valid && !l2_fill_ready) && waited < 2000) begin
        @(posedge clk);
        waited++;
      end
      if (waited >= 2000)
        fail("no fill was held at the L2 port");
      repeat (rep)
        @(posedge clk);
      clk_reset(16);
      wait_ready(400);

      // new misses reuse the identifiers of the dropped fills
      set_l2(1, 8, 1);
      for (int i = 0; i < 32; i++)
        u_quads.send(line_quad(set_line(7'(i * 3 + rep), fresh_k(1)), 1, 0));
      wait_idle(6000);
    end
    end_case();
  endtask

  task automatic run_reset_clk();
    clk_reset_mid_traffic();
    clk_reset_pinned_set();
    clk_reset_reads_outstanding();
    clk_reset_reload_copies();
    first_cycle_after_clk_reset();
    clk_reset_fill_held();
  endtask

  // ctl_clk reset run

  task automatic ctl_reset_mid_traffic();
    int writes_before;
    int taken_before;
    logic [31:0] value;
    bit acked;
    int waited;
    begin_case("ctl_reset_mid_traffic");
    set_l2(20, 60, 1);
    for (int rep = 0; rep < 3; rep++) begin
      start_traffic();
      clk_cycles(200);
      taken_before = u_quads.accepted_total;

      // a counter read is in progress when the reset comes in the second repetition
      fork
        if (rep == 1) begin
          @(posedge ctl_clk);
          ctl_access(0, QUADS_IN, '0, value, acked, waited);
          if (acked && int'(value) > u_quads.quads_in)
            fail($sformatf("QUADS_IN read %0d, above the %0d quads taken", value, u_quads.quads_in));
        end
        begin
          ctl_cycles(rep == 1 ? 2 : 0);
          ctl_reset(8);
        end
      join
      if (u_quads.accepted_total == taken_before)
        fail("no quad accepted across a ctl_clk reset");
      clk_cycles(200);
      check_counter_in_traffic(QUADS_IN);
      stop_traffic();
      wait_idle(10000);

      // registers return to 0 while the copies keep working
      reg_expect(CONTROL, 0);
      reg_expect(FEEDBACK_BASE, 0);
      reg_expect(STATUS, 0);
      check_counters_exact();

      // a rewrite of the same base transfers but writes nothing back
      writes_before = u_l2.write_backs;
      reg_write(FEEDBACK_BASE, {4'b0, clk_base});
      if (u_l2.write_backs != writes_before)
        fail("a write of the same base wrote back feedback lines");
      reg_write(CONTROL, 1);
      flush();
    end
    end_case();
  endtask

  task automatic ctl_reset_feedback_base();
    logic [27:0] base;
    begin_case("ctl_reset_feedback_base");
    set_l2(10, 30, 1);
    feedback_percent = 60;
    region_spread = 16;
    for (int rep = 0; rep < 2; rep++) begin
      base = rep == 0 ? 28'h0777000 : 28'hFFFFF00;
      configure(1, base);
      start_traffic();
      clk_cycles(300);
      ctl_reset(8);

      // dirty lines evicted after the reset still go to the working base
      clk_cycles(600);
      stop_traffic();
      wait_idle(10000);

      // the first repetition restores the base before the enable, the second after
      if (rep == 0) begin
        reg_write(FEEDBACK_BASE, {4'b0, base});
        reg_write(CONTROL, 1);
      end else begin
        reg_write(CONTROL, 1);
        traffic_for(300);
        wait_idle(10000);
        reg_write(FEEDBACK_BASE, {4'b0, base});
      end
      flush();
    end
    feedback_percent = 12;
    region_spread = 64;
    configure(1, default_base);
    end_case();
  endtask

  // the ctl_clk reset is asserted in each cycle of a write's handshake in turn
  task automatic ctl_reset_each_transfer_cycle();
    logic [27:0] bases[2] = '{28'h0123000, 28'h0456000};
    logic [27:0] next_base;
    logic [31:0] value;
    logic [31:0] unused;
    bit acked;
    int waited;
    int span;
    longint request_cycle;
    quad_t quad;

    begin_case("ctl_reset_each_transfer_cycle");
    set_l2(5, 10, 0);
    configure(1, bases[0]);

    // length of an undisturbed base change with dirty lines
    span = 0;
    for (int step = -1; step <= span + 2; step++) begin
      next_base = bases[(step + 2) % 2];
      for (int i = 0; i < 4; i++) begin
        quad = feedback_quad(4'hF);
        for (int p = 0; p < 4; p++) begin
          quad.region[p] = 24'(i * 64 + p * 16 + step + 1);
          quad.mip[p] = 8'(random(256));
        end
        u_quads.send(quad);
      end
      wait_idle(4000);

      @(posedge ctl_clk);
      request_cycle = cycle;
      if (step < 0) begin
        ctl_access(1, FEEDBACK_BASE, {4'b0, next_base}, unused, acked, waited);
        ctl_base = next_base;
        span = waited;
        $display("  base change acknowledged after %0d ctl_clk cycles", span);
        if (span > 40) begin
          fail("base change took too long to sweep");
          span = 40;
        end
      end else begin
        fork
          ctl_access(1, FEEDBACK_BASE, {4'b0, next_base}, unused, acked, waited);
          begin
            ctl_cycles(step);
            #(0.1 + 4.8 * real'(random(1000)) / 1000.0);
            ctl_rst_n = 0;
            ctl_cycles(8);
            #0.1;
            ctl_rst_n = 1;
          end
        join

        // an access in the first cycle after the reset
        ctl_access(0, CONTROL, '0, value, acked, waited);
        if (!acked || value != 0)
          fail($sformatf("CONTROL read %h (ack %b) in the first cycle after a ctl_clk reset", value, acked));
        if (waited > 4)
          fail($sformatf("CONTROL read in the first cycle after reset took %0d cycles", waited));

        // software rewrites both registers; the dirty lines went out under the old base either way
        ctl_enable = 0;
        ctl_base = '0;
        ctl_access(1, FEEDBACK_BASE, {4'b0, next_base}, unused, acked, waited);
        if (!acked)
          fail("FEEDBACK_BASE rewrite not acknowledged");
        ctl_base = next_base;
        reg_write(CONTROL, 1);
      end
      clk_base = next_base;
      u_quads.feedback_base = next_base;
      u_quads.commit_merges(request_cycle);
      check_feedback_map();
      reg_expect(FEEDBACK_BASE, {4'b0, next_base});
    end

    // the same sweep over a flush
    for (int step = 0; step <= span + 2; step++) begin
      traffic_for(100);
      wait_idle(4000);
      @(posedge ctl_clk);
      request_cycle = cycle;
      fork
        ctl_access(1, CONTROL, 32'h3, unused, acked, waited);
        begin
          ctl_cycles(step);
          #(0.1 + 4.8 * real'(random(1000)) / 1000.0);
          ctl_rst_n = 0;
          ctl_cycles(8);
          #0.1;
          ctl_rst_n = 1;
        end
      join
      ctl_access(0, FEEDBACK_BASE, '0, value, acked, waited);
      if (!acked || value != 0)
        fail($sformatf("FEEDBACK_BASE read %h (ack %b) in the first cycle after a ctl_clk reset", value, acked));
      ctl_enable = 0;
      ctl_base = '0;
      reg_write(FEEDBACK_BASE, {4'b0, clk_base});
      reg_write(CONTROL, 1);
      flush();
    end
    configure(1, default_base);
    end_case();
  endtask

  task automatic first_cycle_after_ctl_reset();
    logic [31:0] value;
    logic [31:0] unused;
    bit acked;
    int waited;
    longint request_cycle;
    logic [27:0] working_base;
    begin_case("first_cycle_after_ctl_reset");
    set_l2(5, 20, 0);
    traffic_for(300);
    wait_idle(10000);

    for (int rep = 0; rep < 6; rep++) begin
      working_base = clk_base;
      ctl_reset(8);
      case (rep)
        0: begin
          ctl_access(0, CONTROL, '0, value, acked, waited);
          if (!acked || value != 0 || waited > 4)
            fail($sformatf("CONTROL read %h after %0d cycles (ack %b)", value, waited, acked));
        end
        1: begin
          ctl_access(0, QUADS_IN, '0, value, acked, waited);
          if (!acked || value != u_quads.quads_in)
            fail($sformatf("QUADS_IN read %0d (ack %b), expected %0d", value, acked, u_quads.quads_in));
        end
        2: begin
          // the register base is 0 now, so this write also changes the working base
          request_cycle = cycle;
          ctl_access(1, CONTROL, 32'h1, unused, acked, waited);
          if (!acked)
            fail("CONTROL write not acknowledged");
          ctl_enable = 1;
          clk_base = '0;
          u_quads.feedback_base = '0;
          u_quads.commit_merges(request_cycle);
          check_feedback_map();
          reg_write(FEEDBACK_BASE, {4'b0, working_base});
        end
        3: begin
          // the register enable is 0 now, so this write disables the block
          ctl_access(1, FEEDBACK_BASE, {4'b0, clk_base}, unused, acked, waited);
          if (!acked)
            fail("FEEDBACK_BASE write not acknowledged");
          ctl_base = clk_base;
          clk_enable = 0;
          u_quads.expect_no_accept = 1;
          reg_write(CONTROL, 1);
        end
        4: begin
          ctl_access(0, STATUS, '0, value, acked, waited);
          if (!acked || value[31:1] != 0 || waited > 4)
            fail($sformatf("STATUS read %h after %0d cycles (ack %b)", value, waited, acked));
        end
        default: begin
          ctl_access(0, FEEDBACK_BASE, '0, value, acked, waited);
          if (!acked || value != 0 || waited > 4)
            fail($sformatf("FEEDBACK_BASE read %h after %0d cycles (ack %b)", value, waited, acked));
        end
      endcase

      // the block carries on with its copies; restore the registers and run traffic
      if (!(rep inside {2, 3})) begin
        reg_write(FEEDBACK_BASE, {4'b0, working_base});
        reg_write(CONTROL, 1);
      end
      reg_expect(CONTROL, 1);
      reg_expect(FEEDBACK_BASE, {4'b0, working_base});
      traffic_for(200);
      wait_idle(10000);
    end
    flush();
    check_counters_exact();
    end_case();
  endtask

  task automatic run_reset_ctl();
    ctl_reset_mid_traffic();
    ctl_reset_feedback_base();
    ctl_reset_each_transfer_cycle();
    first_cycle_after_ctl_reset();
  endtask

  // both resets run

  // after both resets every register and counter is 0 and the block stays disabled
  task automatic check_cleared();
    reg_expect(CONTROL, 0);
    reg_expect(FEEDBACK_BASE, 0);
    reg_expect(QUADS_IN, 0);
    reg_expect(QUADS_OUT, 0);
    reg_expect(TAG_LOOKUPS, 0);
    reg_expect(TAG_MISSES, 0);
    reg_expect(L2_READS, 0);
    reg_expect(WRITE_BACKS, 0);
    reg_expect(FEEDBACK_QUADS, 0);
    ctl_cycles(40);
    reg_expect(STATUS, 0);
  endtask

  task automatic resets_random_start();
    begin_case("resets_random_start");

    // the run starts from whatever the simulator gives, so this checks the first reset alone
    check_cleared();
    u_quads.expect_no_accept = 1;
    u_quads.send(random_texture_quad());
    clk_cycles(300);
    if (u_quads.quads_in != 0 || tau_ready)
      fail("quad accepted before the block was enabled");
    check_counter_in_traffic(STALL_CYCLES);
    configure(1, default_base);
    traffic_for(1000);
    wait_idle(10000);
    flush();
    check_counters_exact();
    end_case();
  endtask

  task automatic resets_together();
    begin_case("resets_together");
    set_l2(20, 60, 1);
    for (int rep = 0; rep < 3; rep++) begin
      start_traffic();
      clk_cycles(400);
      case (rep)
        0: fork
          clk_reset(16);
          ctl_reset(8);
        join
        1: fork
          clk_reset(16);
          begin
            clk_cycles(5);
            ctl_reset(8);
          end
        join
        default: fork
          ctl_reset(8);
          begin
            ctl_cycles(3);
            clk_reset(16);
          end
        join
      endcase
      clk_enable = 0;
      clk_base = '0;
      u_quads.feedback_base = '0;
      u_quads.expect_no_accept = 1;
      clk_cycles(300);
      stop_traffic();
      ctl_cycles(4);
      check_cleared();
      configure(1, default_base);
      traffic_for(400);
      wait_idle(10000);
      flush();
    end
    check_counters_exact();
    end_case();
  endtask

  task automatic run_reset_both();
    resets_random_start();
    resets_together();
  endtask

  // flush, enable and base change run

  task automatic flush_with_traffic();
    logic [33:0] line;
    int reads;
    begin_case("flush_with_traffic");
    set_l2(40, 60, 0);
    feedback_percent = 25;
    start_traffic();
    for (int rep = 0; rep < 5; rep++) begin
      clk_cycles(200 + random(300));
      flush();
    end
    stop_traffic();
    wait_idle(10000);

    // a line that hits before a flush misses after it
    line = set_line(7'd77, fresh_k(1));
    u_quads.send(line_quad(line, 0, 0));
    u_quads.send(line_quad(line, 1, 1));
    wait_idle(4000);
    reads = u_l2.line_reads[line];
    u_quads.send(line_quad(line, 0, 1));
    wait_idle(4000);
    if (u_l2.line_reads[line] != reads)
      fail("a cached line was read again without a flush");
    flush();
    u_quads.send(line_quad(line, 1, 0));
    wait_idle(4000);
    if (u_l2.line_reads[line] != reads + 1)
      fail("a line cached before a flush was not read again after it");
    feedback_percent = 12;
    check_counters_exact();
    end_case();
  endtask

  task automatic enable_with_traffic();
    int stalls;
    begin_case("enable_with_traffic");
    set_l2(20, 60, 1);
    start_traffic();
    for (int rep = 0; rep < 4; rep++) begin
      clk_cycles(200 + random(300));
      reg_write(CONTROL, 0);

      // quads in flight still return while nothing new is taken
      clk_cycles(300);
      if (u_quads.outstanding.size() != 0)
        fail("quads in flight not returned while disabled");
      reg_write(CONTROL, 1);
    end
    stop_traffic();
    wait_idle(10000);
    check_counters_exact();
    end_case();
  endtask

  task automatic base_change_with_traffic();
    logic [27:0] bases[4] = '{28'h0200000, 28'h0300000, 28'hFFFFFFF, 28'h0200000};
    logic [33:0] line;
    int reads;
    begin_case("base_change_with_traffic");
    set_l2(20, 60, 1);
    feedback_percent = 30;
    region_spread = 24;
    start_traffic();
    foreach (bases[i]) begin
      clk_cycles(300 + random(300));
      reg_write(FEEDBACK_BASE, {4'b0, bases[i]});
    end
    clk_cycles(300);
    stop_traffic();
    wait_idle(10000);
    flush();

    // a base change keeps the texture lines
    line = set_line(7'd55, fresh_k(1));
    u_quads.send(line_quad(line, 0, 0));
    wait_idle(4000);
    reads = u_l2.reads;
    reg_write(FEEDBACK_BASE, {4'b0, default_base ^ 28'h0000100});
    u_quads.send(line_quad(line, 1, 1));
    wait_idle(4000);
    if (u_l2.reads != reads)
      fail("a line cached before a base change was read again after it");
    feedback_percent = 12;
    region_spread = 64;
    configure(1, default_base);
    end_case();
  endtask

  // the last write-back of a flush is held at the port, so the flush must wait for the L2 to take it
  task automatic flush_write_back_held();
    quad_t quad;
    bit acknowledged;
    int writes;
    begin_case("flush_write_back_held");
    set_l2(5, 20, 0);
    for (int rep = 0; rep < 4; rep++) begin
      // dirty lines at the top of the cache index, so their write-backs end the sweep
      for (int i = 0; i <= rep; i++) begin
        quad = feedback_quad(4'hF);
        for (int p = 0; p < 4; p++) begin
          quad.region[p] = {region_high[(rep + i) % 3], 6'(63 - i), 4'(random(16))};
          quad.mip[p] = random_mip();
        end
        u_quads.send(quad);
      end
      wait_idle(4000);

      writes = u_l2.write_backs;
      u_l2.wb_ready_percent = 0;
      acknowledged = 0;
      fork
        begin
          flush();
          acknowledged = 1;
        end
        begin
          clk_cycles(300 + 40 * rep);
          if (acknowledged)
            fail("flush acknowledged while a write-back was held at the port");
          if (!l2_wb_valid)
            fail("no write-back offered while the flush waited");
          u_l2.wb_ready_percent = 100;
        end
      join
      if (u_l2.write_backs - writes != rep + 1)
        fail($sformatf("%0d write-backs for %0d dirty lines", u_l2.write_backs - writes, rep + 1));
    end
    end_case();
  endtask

  task automatic run_flush();
    flush_with_traffic();
    enable_with_traffic();
    base_change_with_traffic();
    flush_write_back_held();
  endtask

  // backpressure run

  task automatic backpressure_case(string name, int latency_min, int latency_max, int cycles);
    begin_case(name);
    set_l2(latency_min, latency_max, 1);
    set_backpressure(40, 50, 30, 25);
    feedback_percent = 20;
    start_traffic();
    for (int i = 0; i < cycles / 500; i++) begin
      clk_cycles(500);
      check_counter_in_traffic(QUADS_OUT);
    end
    stop_traffic();
    wait_idle(40000);
    flush();
    set_backpressure(100, 100, 100, 0);
    check_counters_exact();
    feedback_percent = 12;
    end_case();
  endtask

  // quads that wait for a few long fills take every slot in turn from an empty table; each slot must
  // be given once, to one quad
  task automatic all_slots_waiting();
    logic [33:0] lines[4];
    int stalls;
    begin_case("all_slots_waiting");
    for (int rep = 0; rep < 2; rep++) begin
      set_l2(400, 400, 0);
      u_quads.flt_ready_percent = rep == 0 ? 100 : 30;
      foreach (lines[i])
        lines[i] = set_line(7'(rep * 32 + i * 7 + 3), fresh_k(1));
      stalls = u_quads.stall_cycles;
      for (int i = 0; i < 80; i++)
        u_quads.send(line_quad(lines[i % 4], (i / 4) % 2, (i / 8) % 2));
      clk_cycles(300);
      // every slot, the request register and its skid register
      if (u_quads.outstanding.size() < SLOTS + 2)
        fail($sformatf("only %0d quads taken while every slot waits for a fill", u_quads.outstanding.size()));
      if (u_quads.stall_cycles - stalls < 100)
        fail("tau_ready stayed high with every slot taken");
      wait_idle(10000);
    end
    u_quads.flt_ready_percent = 100;
    check_counters_exact();
    end_case();
  endtask

  // with flt_ready low, one quad fills the return register and three hits taken later wait behind it, while
  // a quad taken ahead of the hits completes from a fill about 80 cycles after the first of them. One to
  // three quads missing on a slow line are taken first, and zero to three more sit between the late quad
  // and the hits. flt_ready rises in turn at each cycle around the fill. Every quad must be returned once
  task automatic late_quad_among_waiting();
    logic [33:0] cached[$];
    logic [33:0] slow;
    logic [33:0] late;
    begin_case("late_quad_among_waiting");
    set_l2(5, 5, 0);
    cached = '{set_line(7'd37, fresh_k(1))};
    load_lines(cached);
    for (int ahead = 1; ahead < 4 && !hung; ahead++) begin
      for (int between = 0; between < 4 && !hung; between++) begin
        for (int hold = 78; hold < 87 && !hung; hold++) begin
          slow = set_line(7'(2 * (4 * ahead + between)), fresh_k(1));
          late = set_line(7'(2 * (4 * ahead + between) + 64), fresh_k(1));
          u_quads.flt_ready_percent = 0;
          set_l2(110, 110, 0);
          for (int i = 0; i < ahead; i++)
            u_quads.send(line_quad(slow, i % 2, 0));
          wait_reads(1, 200);
          set_l2(60, 60, 0);
          u_quads.send(line_quad(cached[0], 0, 0));
          u_quads.send(line_quad(late, 0, 1));
          for (int i = 0; i < between; i++)
            u_quads.send(line_quad(slow, 1, i % 2));
          for (int i = 0; i < 3; i++)
            u_quads.send(line_quad(cached[0], 1, i % 2));
          clk_cycles(hold);
          u_quads.flt_ready_percent = 100;
          wait_idle(2000);
        end
      end
    end
    end_case();
  endtask

  task automatic run_backpressure();
    backpressure_case("backpressure_fill_latency_1", 1, 1, 4000);
    backpressure_case("backpressure_fill_latency_long", 100, 400, 4000);
    all_slots_waiting();
    late_quad_among_waiting();
  endtask

  // address edge run

  task automatic send_texture(logic [27:0] base, logic [3:0] pitch, int x, int y, int step);
    quad_t quad;
    quad = new_quad(base, pitch);
    for (int p = 0; p < 4; p++) begin
      quad.u[p] = 14'(x + step * (p & 1));
      quad.v[p] = 14'(y + step * (p >> 1));
    end
    u_quads.send(quad);
  endtask

  task automatic texture_edges();
    begin_case("texture_edges");
    set_l2(1, 10, 1);

    // tile edges inside a block, each component select
    for (int x = 0; x < 8; x++)
      for (int y = 0; y < 8; y++)
        send_texture(28'h0100000, 3, 4 * x + 3, 4 * y + (x % 4), 1 + (x + y) % 2);

    // coordinate wrap at 2^14
    send_texture(28'h0100000, 3, 16383, 0, 1);
    send_texture(28'h0100000, 3, 0, 16383, 1);
    send_texture(28'h0100000, 3, 16383, 16383, 1);
    send_texture(28'h0100000, 3, 16382, 16382, 1);
    send_texture(28'h0100000, 15, 16383, 16383, 2);
    wait_idle(10000);
    end_case();
  endtask

  task automatic block_edges();
    begin_case("block_edges");
    set_l2(1, 10, 1);

    // 4 KB block edges across x, y and both
    for (int i = 0; i < 16; i++) begin
      send_texture(28'h0200000 + 28'(i), 2, 32 * i + 31, 0, 1);
      send_texture(28'h0200000 + 28'(i), 2, 0, 32 * (i % 8) + 31, 1);
      send_texture(28'h0200000 + 28'(i), 2, 32 * (i % 8) + 31, 32 * (i / 2) + 31, 1);
    end
    wait_idle(10000);
    end_case();
  endtask

  task automatic pitch_edges();
    begin_case("pitch_edges");
    set_l2(1, 10, 1);

    // every pitch across a block row, and at the last block row and column
    for (int pitch = 0; pitch < 16; pitch++) begin
      send_texture(28'h0400000, 4'(pitch), 5, 31, 1);
      send_texture(28'h0400000, 4'(pitch), 16383 - 32 - 1, 16383 - 32 - 1, 2);
      send_texture(28'h0400000, 4'(pitch), 16351, 16383, 1);
    end
    wait_idle(10000);
    end_case();
  endtask

  task automatic address_top();
    quad_t quad;
    begin_case("address_top");
    set_l2(1, 10, 1);

    // blocks wrap at the top of the address space
    send_texture(28'hFFFFFFF, 0, 31, 0, 1);
    send_texture(28'hFFFFFFF, 0, 30, 31, 2);
    send_texture(28'hFFFFFF0, 4, 16383, 32 * 5 + 31, 1);
    send_texture(28'hFFFFFFF, 15, 16383, 16383, 1);
    send_texture(28'hFFFFFC0, 6, 0, 31, 1);
    wait_idle(4000);

    // feedback map addresses wrap at 2^40
    reg_write(FEEDBACK_BASE, 32'h0FFFFFFF);
    for (int i = 0; i < 16; i++) begin
      quad = feedback_quad(4'hF);
      for (int p = 0; p < 4; p++) begin
        quad.region[p] = 24'hFFFFFF - 24'(i * 4 + p) * 24'h0F;
        quad.mip[p] = 8'(i * 16 + p);
      end
      u_quads.send(quad);
    end
    wait_idle(4000);
    flush();
    configure(1, default_base);
    end_case();
  endtask

  // with a pitch narrower than the texture, different (bx, by) reach one block, so two pixels can read
  // one line under different coordinates; the line must still be looked up and read once
  task automatic block_aliasing();
    quad_t quad;
    logic [27:0] base;
    int shift;
    int reads;
    begin_case("block_aliasing");
    for (int rep = 0; rep < 16; rep++) begin
      set_l2(rep % 2 == 0 ? 1 : 30, rep % 2 == 0 ? 1 : 30, 0);
      base = rep < 12 ? 28'h0800000 + 28'(fresh_k(16)) : 28'hFFFFFFF - 28'(rep);
      shift = rep % 4;
      quad = new_quad(base, 4'(shift));

      // block base + 2^shift reached as (bx, by) = (2^shift, 0) and (0, 1), and at another tile row
      quad.u[0] = 14'(32 * (1 << shift) + 4 * (rep % 8) + 1);
      quad.v[0] = 14'(4 * (rep % 8));
      quad.u[1] = 14'(4 * (rep % 8) + 2);
      quad.v[1] = 14'(32 + 4 * (rep % 8) + 2);
      quad.u[2] = 14'(32 * (1 << shift) + 4 * (rep % 8));
      quad.v[2] = 14'(4 * ((rep + 1) % 8) + 1);
      quad.u[3] = 14'(4 * (rep % 8));
      quad.v[3] = 14'(32 + 4 * ((rep + 1) % 8) + 3);
      reads = u_l2.reads;
      u_quads.send(quad);
      wait_idle(4000);
      if (u_l2.reads - reads != distinct_lines(quad))
        fail($sformatf("a quad over %0d distinct cold lines caused %0d L2 reads", distinct_lines(quad), u_l2.reads - reads));
      reads = u_l2.reads;
      u_quads.send(quad);
      wait_idle(4000);
      if (u_l2.reads != reads)
        fail($sformatf("the same quad again caused %0d L2 reads", u_l2.reads - reads));
    end
    end_case();
  endtask

  // back-to-back quads at the same coordinates on textures that differ in one bit of the pitch or the base
  // read different lines, so the second must not take the first's lines through the reuse filter
  task automatic reuse_across_textures();
    quad_t quad;
    logic [27:0] base;
    logic [3:0] pitch;
    begin_case("reuse_across_textures");
    set_l2(1, 10, 1);
    for (int rep = 0; rep < 24; rep++) begin
      base = 28'h0C00000 + 28'(fresh_k(64));
      pitch = 4'(rep % 16);
      quad = new_quad(base, pitch);
      for (int p = 0; p < 4; p++) begin
        quad.u[p] = 14'(4 * (rep % 8) + 1 + (p & 1));
        quad.v[p] = 14'(32 * (1 + rep % 3) + 4 * (rep % 4) + (p >> 1));
      end

      // cold, then cached
      for (int again = 0; again < 2; again++) begin
        for (int changed = 0; changed < 6; changed++) begin
          u_quads.send(quad);
          if (changed < 4)
            quad.pitch[changed] = ~quad.pitch[changed];
          else
            quad.base[changed == 4 ? 0 : 7] = ~quad.base[changed == 4 ? 0 : 7];
          u_quads.send(quad);
          wait_idle(4000);
          quad.pitch = pitch;
          quad.base = base;
        end
      end
    end
    end_case();
  endtask

  // a quad right behind another, with one active pixel each, reads lines one bit away in tile column or
  // tile row from the first quad's lines, so none of them may be taken from the pass ahead
  task automatic reuse_near_lines();
    quad_t first;
    quad_t second;
    begin_case("reuse_near_lines");
    set_l2(1, 10, 1);
    for (int p = 0; p < 4; p++) begin
      for (int axis = 0; axis < 2; axis++) begin
        for (int shift = 0; shift < 12; shift++) begin
          first = new_quad(28'h0D00000 + 28'(fresh_k(1)), 2);
          first.mask = 4'(1 << p);
          for (int q = 0; q < 4; q++) begin
            first.u[q] = 14'(1024 + 68 * q + 4 * shift + 3);
            first.v[q] = 14'(2048 + 68 * q + 3);
          end
          second = first;
          if (axis == 0)
            second.u[p] = second.u[p] ^ 14'(4 << shift);
          else
            second.v[p] = second.v[p] ^ 14'(4 << shift);
          u_quads.send(first);
          u_quads.send(second);
          wait_idle(4000);
        end
      end
    end
    end_case();
  endtask

  function automatic int reads_of(logic [33:0] line);
    return u_l2.line_reads.exists(line) ? u_l2.line_reads[line] : 0;
  endfunction

  // A quad right behind another, with one active pixel each, in the same tile row (or column) of the
  // same texture. In each pair exactly one of the two footprints crosses into the next tile along the
  // other axis, and the quad behind shares that crossing footprint's first or second line or lies one
  // tile past it. Every pair of pixels is tried on a fresh block, so each line of the two quads is read
  // from the L2 exactly once, and lines one tile apart are never taken from the pass ahead.
  task automatic reuse_beside_crossing();
    quad_t ahead;
    quad_t behind;
    logic [33:0] lines[$];
    logic [33:0] line;
    int reads;
    int tile;
    int row;
    begin_case("reuse_beside_crossing");
    set_l2(1, 10, 1);
    for (int axis = 0; axis < 2; axis++) begin
      for (int order = 0; order < 2; order++) begin
        for (int p = 0; p < 4; p++) begin
          for (int q = 0; q < 4; q++) begin
            for (int step = 0; step < 3; step++) begin
              ahead = new_quad(28'h0E00000 + 28'(fresh_k(8)), 2);
              behind = new_quad(ahead.base, 2);
              ahead.mask = 4'(1 << q);
              behind.mask = 4'(1 << p);

              // tiles 5 to 8, so some crossings are also block edges
              tile = 5 + (p + 2 * q) % 4;
              row = 4 * (1 + (p + q) % 4);
              if (order == 0) begin
                ahead.u[q] = 14'(4 * tile + 3);
                behind.u[p] = 14'(4 * (tile + step) + step);
              end else begin
                behind.u[p] = 14'(4 * tile + 3);
                ahead.u[q] = 14'(4 * (tile + step) + 2 - step);
              end
              ahead.v[q] = 14'(row + q % 3);
              behind.v[p] = 14'(row + p % 3);
              if (axis == 1) begin
                {ahead.u[q], ahead.v[q]} = {ahead.v[q], ahead.u[q]};
                {behind.u[p], behind.v[p]} = {behind.v[p], behind.u[p]};
              end

              lines.delete();
              for (int pixel = 0; pixel < 4; pixel++) begin
                for (int texel = 0; texel < 4; texel++) begin
                  if (ahead.mask[pixel]) begin
                    line = texel_line(ahead.base, 2, ahead.u[pixel] + 14'(texel % 2), ahead.v[pixel] + 14'(texel / 2));
                    if (!(line inside {lines}))
                      lines.push_back(line);
                  end
                  if (behind.mask[pixel]) begin
                    line = texel_line(behind.base, 2, behind.u[pixel] + 14'(texel % 2), behind.v[pixel] + 14'(texel / 2));
                    if (!(line inside {lines}))
                      lines.push_back(line);
                  end
                end
              end

              reads = u_l2.reads;
              u_quads.send(ahead);
              u_quads.send(behind);
              wait_idle(4000);
              if (u_l2.reads - reads != lines.size())
                fail($sformatf("axis %0d order %0d, pixel %0d behind pixel %0d, step %0d: %0d L2 reads for %0d cold lines",
                  axis, order, p, q, step, u_l2.reads - reads, lines.size()));
              foreach (lines[i])
                if (reads_of(lines[i]) != 1)
                  fail($sformatf("axis %0d order %0d, pixel %0d behind pixel %0d, step %0d: line %h read %0d times",
                    axis, order, p, q, step, lines[i], reads_of(lines[i])));
            end
          end
        end
      end
    end
    end_case();
  endtask

  // each line of a quad takes block 0 and block 2^28 - 1 in turn, with one pixel's footprint across a
  // block edge or the texture edge in x, y or both. The other pixels read the first or the last line of
  // that footprint, or two lines of another tile ahead of it, or a quad reading the upper half of the
  // footprint goes just ahead, so that every texel of every pixel is the first of its line in some quad,
  // as the first or a later lookup. The first send may read only the quads' own lines, each at most
  // once and exactly once if new since the flush, and the repeat must hit
  task automatic block_number_bits();
    quad_t quad;
    quad_t group[$];
    logic [13:0] x;
    logic [13:0] y;
    logic [13:0] corner_x;
    logic [13:0] corner_y;
    logic [13:0] texel_x;
    logic [13:0] texel_y;
    logic [8:0] column;
    logic [8:0] row;
    logic [3:0] pitch;
    logic [3:0] pitches[3] = '{4'd0, 4'd8, 4'd15};
    logic [27:0] target;
    logic [27:0] targets[$];
    logic [27:0] row_part;
    logic [33:0] line;
    logic [33:0] lines[$];
    logic [33:0] quad_lines[$];
    int earlier[$];
    int count;
    int variant;
    bit listed[logic [27:0]];
    bit loaded[logic [33:0]];
    bit seen_block[16][28][2];
    bit seen_row[16][24][2];
    bit seen_column[16][9][2];
    int reads;
    int read_lines;
    int missing;
    bit known;
    begin_case("block_number_bits");
    set_l2(1, 6, 1);
    for (int pixel = 0; pixel < 4; pixel++) begin
      for (int edge_kind = 1; edge_kind < 4; edge_kind++) begin
        for (int others = 0; others < 4; others++) begin
          if ((others == 2 && pixel == 0) || (others == 3 && edge_kind != 3))
            continue;
          flush();
          loaded.delete();
          variant = others < 2 ? others : others - 1;
          for (int placement = 0; placement < 3; placement++) begin

            // block column and row, pitch, and the edge pixel's top-left texel
            column = placement == 0 ? 9'h1FE : placement == 1 ? 9'h1FF : 9'h000;
            row = column;
            pitch = placement < 2 ? pitches[(variant + edge_kind + placement) % 3] : 4'((5 * pixel + 3 * edge_kind + 7 * others) % 16);
            x = {column, edge_kind[0] ? 5'd31 : 5'(4 * ((pixel + placement) % 8) + placement)};
            y = {row, edge_kind[1] ? 5'd31 : 5'(4 * ((edge_kind + placement) % 8) + 2 - placement)};

            // the other pixels: inside the tile of texel 0 or texel 3 of the edge pixel, ahead of it
            // across two tiles of its block, or ahead of it over rows 2 and 3 of the upper lines
            corner_x = others == 1 ? (x + 14'd1) & 14'h3FFC : x & 14'h3FFC;
            corner_y = others == 1 ? (y + 14'd1) & 14'h3FFC : y & 14'h3FFC;
            quad = new_quad(28'h0, pitch);
            for (int p = 0; p < 4; p++) begin
              quad.u[p] = corner_x + 14'((p + placement) % 3);
              quad.v[p] = corner_y + 14'((2 * p + placement) % 3);
              if (p == pixel || (others >= 2 && p > pixel)) begin
                quad.u[p] = x;
                quad.v[p] = y;
              end else if (others == 2) begin
                quad.u[p] = {column, 5'd11};
                quad.v[p] = {row, 5'd13};
              end else if (others == 3) begin
                quad.u[p] = x;
                quad.v[p] = y - 14'd1;
              end
            end
            group.delete();
            if (others == 3) begin
              group.push_back(quad);
              for (int p = 0; p < 4; p++)
                group[0].v[p] = y - 14'd1;
            end
            group.push_back(quad);

            // distinct lines of the group, with base 0
            lines.delete();
            foreach (group[g]) begin
              for (int texel = 0; texel < 16; texel++) begin
                line = texel_line(28'h0, pitch, group[g].u[texel / 4] + 14'(texel % 2), group[g].v[texel / 4] + 14'(texel % 4 / 2));
                known = 0;
                foreach (lines[i])
                  known |= lines[i] == line;
                if (!known)
                  lines.push_back(line);
              end
            end

            // bases that give each line block 0 and block 2^28 - 1
            targets.delete();
            listed.delete();
            foreach (lines[i]) begin
              for (int ones = 0; ones < 2; ones++) begin
                target = (ones ? 28'hFFFFFFF : 28'h0) - lines[i][33:6];
                if (!listed.exists(target)) begin
                  listed[target] = 1;
                  targets.push_back(target);
                end
              end
            end

            foreach (targets[t]) begin
              earlier.delete();
              foreach (lines[i]) begin
                line = {lines[i][33:6] + targets[t], lines[i][5:0]};
                earlier.push_back(reads_of(line));
              end

              // block number, block row times pitch and block column of the first texel of each line
              foreach (group[g]) begin
                group[g].base = targets[t];
                quad_lines.delete();
                for (int texel = 0; texel < 16; texel++) begin
                  texel_x = group[g].u[texel / 4] + 14'(texel % 2);
                  texel_y = group[g].v[texel / 4] + 14'(texel % 4 / 2);
                  line = texel_line(targets[t], pitch, texel_x, texel_y);
                  known = 0;
                  foreach (quad_lines[i])
                    known |= quad_lines[i] == line;
                  if (known)
                    continue;
                  quad_lines.push_back(line);
                  row_part = 28'(texel_y[13:5]) << pitch;
                  for (int b = 0; b < 28; b++)
                    seen_block[texel][b][line[6 + b]] = 1;
                  for (int b = 0; b < 24; b++)
                    seen_row[texel][b][row_part[b]] = 1;
                  for (int b = 0; b < 9; b++)
                    seen_column[texel][b][texel_x[5 + b]] = 1;
                end
              end

              // cold
              reads = u_l2.reads;
              foreach (group[g])
                u_quads.send(group[g]);
              wait_idle(4000);
              read_lines = 0;
              foreach (lines[i]) begin
                line = {lines[i][33:6] + targets[t], lines[i][5:0]};
                count = reads_of(line) - earlier[i];
                read_lines += count;
                if (count > 1 || (!loaded.exists(line) && count != 1))
                  fail($sformatf("line %h read %0d times by its first quad (pixel %0d at edge %0d, others %0d, base %h, pitch %0d)",
                                 line, count, pixel, edge_kind, others, targets[t], pitch));
                loaded[line] = 1;
              end
              if (u_l2.reads - reads != read_lines)
                fail($sformatf("%0d L2 reads of other lines (pixel %0d at edge %0d, others %0d, base %h, pitch %0d)",
                               u_l2.reads - reads - read_lines, pixel, edge_kind, others, targets[t], pitch));

              // again, all hits
              reads = u_l2.reads;
              foreach (group[g])
                u_quads.send(group[g]);
              wait_idle(4000);
              if (u_l2.reads != reads)
                fail($sformatf("repeated quads caused %0d L2 reads (pixel %0d at edge %0d, others %0d, base %h, pitch %0d)",
                               u_l2.reads - reads, pixel, edge_kind, others, targets[t], pitch));
            end
          end
        end
      end
    end

    // both values of every bit at every texel
    missing = 0;
    for (int texel = 0; texel < 16; texel++) begin
      for (int value = 0; value < 2; value++) begin
        for (int b = 0; b < 28; b++)
          missing += !seen_block[texel][b][value];
        for (int b = 0; b < 24; b++)
          missing += !seen_row[texel][b][value];
        for (int b = 0; b < 9; b++)
          missing += !seen_column[texel][b][value];
      end
    end
    if (missing != 0)
      fail($sformatf("%0d values of a texel's block number, block row times pitch or block column bits never sent", missing));
    end_case();
  endtask

  task automatic run_edges();
    texture_edges();
    block_edges();
    pitch_edges();
    block_aliasing();
    reuse_across_textures();
    reuse_near_lines();
    reuse_beside_crossing();
    block_number_bits();
    address_top();
  endtask

  // feedback run

  task automatic feedback_four_lines();
    quad_t quad;
    begin_case("feedback_four_lines");
    set_l2(5, 20, 0);
    for (int i = 0; i < 64; i++) begin
      quad = feedback_quad(4'hF);
      for (int p = 0; p < 4; p++) begin
        quad.region[p] = 24'(p * 16 + i % 16 + 64 * (i / 16));
        quad.mip[p] = 8'(random(256));
      end
      u_quads.send(quad);
    end
    wait_idle(4000);
    flush();
    end_case();
  endtask

  task automatic feedback_merge_eviction();
    quad_t quad;
    begin_case("feedback_merge_eviction");
    set_l2(5, 20, 0);

    // regions that share a cache index alternate, so every quad evicts the line before it
    for (int i = 0; i < 200; i++) begin
      quad = feedback_quad(4'hF);
      for (int p = 0; p < 4; p++) begin
        quad.region[p] = {region_high[i % 3], 6'd9, 4'(random(16))};
        quad.mip[p] = 8'(200 - i);
      end
      u_quads.send(quad);
    end
    wait_idle(4000);

    // the same under write-back backpressure, back to back with merges to one line
    u_l2.wb_ready_percent = 20;
    for (int i = 0; i < 200; i++) begin
      quad = feedback_quad(4'hF);
      for (int p = 0; p < 4; p++) begin
        quad.region[p] = {region_high[(i / 4) % 3], 6'(i % 2), 4'(random(16))};
        quad.mip[p] = random_mip();
      end
      u_quads.send(quad);
    end
    wait_idle(10000);
    u_l2.wb_ready_percent = 100;
    flush();
    end_case();
  endtask

  task automatic feedback_region_reduction();
    quad_t quad;
    begin_case("feedback_region_reduction");
    set_l2(5, 20, 0);

    // four pixels on one region reduce to their minimum; inactive pixels carry lower values that must not merge
    for (int i = 0; i < 64; i++) begin
      quad = feedback_quad(i < 32 ? 4'hF : 4'(random(16)));
      for (int p = 0; p < 4; p++) begin
        quad.region[p] = 24'h00A000 + 24'(i % 8);
        quad.mip[p] = quad.mask[p] ? 8'(100 + random(100)) : 8'(random(16));
      end
      if (i % 4 == 3) begin
        quad.mip[0] = 8'h00;
        quad.mip[1] = 8'hFF;
      end
      u_quads.send(quad);
    end
    wait_idle(4000);
    flush();
    end_case();
  endtask

  task automatic run_feedback();
    feedback_four_lines();
    feedback_merge_eviction();
    feedback_region_reduction();
  endtask

  // register run

  task automatic register_access();
    logic [15:0] unmapped[8] = '{16'h000C, 16'h0030, 16'h0100, 16'h8000, 16'hFFFC, 16'h0001, 16'h0006, 16'h0013};
    begin_case("register_access");

    // reset values, before the first configuration
    check_cleared();

    // read back, with the top bits of the base reading 0 and flush reading 0
    reg_write(FEEDBACK_BASE, 32'hFFFFFFFF);
    reg_expect(FEEDBACK_BASE, 32'h0FFFFFFF);
    reg_write(FEEDBACK_BASE, 32'h05A5A5A5);
    reg_expect(FEEDBACK_BASE, 32'h05A5A5A5);
    reg_write(CONTROL, 32'h3);
    reg_expect(CONTROL, 32'h1);
    reg_write(CONTROL, 32'h2);
    reg_expect(CONTROL, 32'h0);
    reg_write(CONTROL, 32'hFFFFFFFD);
    reg_expect(CONTROL, 32'h1);
    wait_status_idle();

    // unmapped addresses read 0 and ignore writes, read-only registers ignore writes
    foreach (unmapped[i]) begin
      reg_write(unmapped[i], 32'hFFFFFFFF);
      reg_expect(unmapped[i], 0);
    end
    reg_write(STATUS, 32'hFFFFFFFF);
    reg_write(QUADS_IN, 32'h12345);
    reg_write(L2_READS, 32'h12345);
    reg_expect(CONTROL, 32'h1);
    reg_expect(FEEDBACK_BASE, 32'h05A5A5A5);
    check_counters_exact();
    configure(1, default_base);
    end_case();
  endtask

  task automatic counter_reads();
    logic [31:0] lookups;
    logic [31:0] value;
    logic [33:0] line;
    quad_t quad;
    int stalls;
    begin_case("counter_reads");
    set_l2(10, 40, 1);

    // after a burst of traffic
    feedback_percent = 20;
    traffic_for(3000);
    check_counters_exact();
    flush();
    check_counters_exact();

    // lookups of isolated quads: one line cold, the same line again, then two new lines
    reg_read(TAG_LOOKUPS, lookups);
    line = set_line(7'd33, fresh_k(1));
    u_quads.send(line_quad(line, 0, 0));
    wait_idle(4000);
    reg_expect(TAG_LOOKUPS, lookups + 1);
    u_quads.send(line_quad(line, 1, 1));
    wait_idle(4000);
    reg_expect(TAG_LOOKUPS, lookups + 2);
    quad = new_quad(28'h0600000 + 28'(fresh_k(1)), 0);
    for (int p = 0; p < 4; p++) begin
      quad.u[p] = 14'(3);
      quad.v[p] = 14'(p % 3);
    end
    u_quads.send(quad);
    wait_idle(4000);
    reg_expect(TAG_LOOKUPS, lookups + 4);
    u_quads.send(feedback_quad(4'hF));
    quad = random_texture_quad();
    quad.mask = 0;
    u_quads.send(quad);
    wait_idle(4000);
    reg_expect(TAG_LOOKUPS, lookups + 4);
    check_counters_exact();

    // stall cycles while disabled
    reg_write(CONTROL, 0);
    stalls = u_quads.stall_cycles;
    u_quads.send(random_texture_quad());
    clk_cycles(500);
    check_counter_in_traffic(STALL_CYCLES);
    if (u_quads.stall_cycles - stalls < 450)
      fail("stall cycles not counted by the bench");
    reg_write(CONTROL, 1);
    wait_idle(4000);
    check_counters_exact();

    // reads in traffic
    start_traffic();
    for (int i = 0; i < 6; i++) begin
      clk_cycles(200);
      check_counter_in_traffic(QUADS_IN);
      check_counter_in_traffic(QUADS_OUT);
      check_counter_in_traffic(L2_READS);
      check_counter_in_traffic(FEEDBACK_QUADS);
    end
    stop_traffic();
    feedback_percent = 12;
    check_counters_exact();
    end_case();
  endtask

  task automatic counter_read_in_clk_reset();
    logic [31:0] value;
    begin_case("counter_read_in_clk_reset");
    traffic_for(500);
    wait_idle(10000);

    // a counter read waits while clk is in reset and returns the cleared count
    fork
      clk_reset(400);
      begin
        clk_cycles(40);
        reg_read(QUADS_IN, value);
        if (value != 0)
          fail($sformatf("QUADS_IN read %0d across a clk reset", value));
        if (rst_n !== 1)
          fail("counter read acknowledged while clk was in reset");
      end
    join
    wait_ready(400);
    traffic_for(300);
    wait_idle(10000);
    flush();
    check_counters_exact();
    end_case();
  endtask

  task automatic run_registers();
    register_access();
    counter_reads();
    counter_read_in_clk_reset();
  endtask

  // random run

  task automatic run_random();
    int action;
    begin_case("random_mix");
    for (int step = 0; step < 60; step++) begin
      set_l2(1 + random(60), 61 + random(200), random(2) == 1);
      if (random(3) == 0)
        set_backpressure(30 + random(70), 30 + random(70), 20 + random(80), random(40));
      else
        set_backpressure(100, 100, 100, 0);
      feedback_percent = random(40);
      zero_percent = random(10);
      scatter_percent = random(40);
      jump_percent = 2 + random(20);
      region_spread = 1 + random(64);
      start_traffic();
      clk_cycles(100 + random(400));
      action = random(100);
      if (action < 15) begin
        flush();
      end else if (action < 25) begin
        reg_write(FEEDBACK_BASE, {4'b0, 28'(random(1 << 28))});
      end else if (action < 33) begin
        reg_write(CONTROL, 0);
        clk_cycles(random(200));
        reg_write(CONTROL, 1);
      end else if (action < 40) begin
        clk_reset(16 + random(8));
        wait_ready(400);
      end else if (action < 47) begin
        ctl_reset(8 + random(4));
        reg_write(FEEDBACK_BASE, {4'b0, clk_base});
        reg_write(CONTROL, 1);
      end else if (action < 70) begin
        check_counter_in_traffic(traffic_counters[random(6)]);
      end else if (action < 80) begin
        stop_traffic();
        check_counters_exact();
      end
      if (hung)
        break;
    end
    stop_traffic();
    set_backpressure(100, 100, 100, 0);
    wait_idle(40000);
    flush();
    check_counters_exact();
    end_case();
  endtask

  // run sequence

  // each test runs in its own process, so that each compiles as a separate function
  bit started = 0;
  bit finished = 0;

  initial begin
    wait (started);
    if (test == "workload") begin
      run_workload();
      finished = 1;
    end
  end

  initial begin
    wait (started);
    if (test == "hazards") begin
      run_hazards();
      finished = 1;
    end
  end

  initial begin
    wait (started);
    if (test == "reset_clk") begin
      run_reset_clk();
      finished = 1;
    end
  end

  initial begin
    wait (started);
    if (test == "reset_ctl") begin
      run_reset_ctl();
      finished = 1;
    end
  end

  initial begin
    wait (started);
    if (test == "reset_both") begin
      run_reset_both();
      finished = 1;
    end
  end

  initial begin
    wait (started);
    if (test == "flush") begin
      run_flush();
      finished = 1;
    end
  end

  initial begin
    wait (started);
    if (test == "backpressure") begin
      run_backpressure();
      finished = 1;
    end
  end

  initial begin
    wait (started);
    if (test == "edges") begin
      run_edges();
      finished = 1;
    end
  end

  initial begin
    wait (started);
    if (test == "feedback") begin
      run_feedback();
      finished = 1;
    end
  end

  initial begin
    wait (started);
    if (test == "registers") begin
      run_registers();
      finished = 1;
    end
  end

  initial begin
    wait (started);
    if (test == "random") begin
      run_random();
      finished = 1;
    end
  end

  initial begin
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    random_state = seed_state(seed, 1);
    u_quads.reseed(seed);
    u_l2.reseed(seed);
    restore_defaults();

    // both resets from time zero at their minimum lengths
    fork
      begin
        clk_cycles(16);
        #0.1;
        rst_n = 1;
      end
      begin
        ctl_cycles(8);
        #0.1;
        ctl_rst_n = 1;
      end
    join
    ctl_cycles(4);
    $display("test %s, seed %0d, clk period %0.4f ns", test, seed, clk_period);

    if (!(test inside {"reset_both", "registers"}))
      configure(1, default_base);

    if (!(test inside {"workload", "hazards", "reset_clk", "reset_ctl", "reset_both", "flush", "backpressure", "edges", "feedback", "registers", "random"}))
      fail($sformatf("unknown test %s", test));
    started = 1;
    wait (finished);

    // the feedback map matches every merge once the cache is flushed
    flush();
    check_feedback_map();
    finish_bench();
  end

endmodule
