`timescale 1ns/1ps

module rnm_cluster_tb;

  localparam int SCRIPT_WORDS = 1 << 18;
  localparam int STEP_RECORDS = 8192;
  localparam int ERROR_LIMIT = 20;
  localparam int SAMPLE_PS = 20;
  localparam int RESET_DRIVE_PS = 20;
  localparam int HCLK_PS = 2000;
  localparam int HCLK_DRIVE_PS = 500;
  localparam int PHASE_LIMIT = 400;
  localparam int STEP_CYCLES_LIMIT = 88;

  // the specification gives no latency for rst_n, so a step_done due in the first
  // RESET_LATENCY cycles of a reset may still appear, and bool_out may still change
  localparam int RESET_LATENCY = 4;

  // clk cycles the hclk side may take to see rst_n change through its synchronizer
  localparam int RESET_SEEN_CLK = 16;

  localparam int OKAY = 0;
  localparam int ERROR = 1;
  localparam int EITHER = 2;
  localparam int ABANDONED = 3;

  localparam int MODE_CORE = 0;
  localparam int MODE_HOST = 1;
  localparam int MODE_BOTH = 2;

  localparam logic [31:0] OP_END = 32'h00;
  localparam logic [31:0] OP_WRITE = 32'h01;
  localparam logic [31:0] OP_READ = 32'h02;
  localparam logic [31:0] OP_WRITE_ERR = 32'h03;
  localparam logic [31:0] OP_READ_ERR = 32'h04;
  localparam logic [31:0] OP_STEP = 32'h05;
  localparam logic [31:0] OP_STEPS_QUEUED = 32'h06;
  localparam logic [31:0] OP_BOOL_IN = 32'h07;
  localparam logic [31:0] OP_EXPECT_BOOL_OUT = 32'h08;
  localparam logic [31:0] OP_IDLE = 32'h09;
  localparam logic [31:0] OP_STEP_AT = 32'h0A;
  localparam logic [31:0] OP_RUN_STEP_NOWAIT = 32'h0B;
  localparam logic [31:0] OP_WAIT_DONE = 32'h0C;
  localparam logic [31:0] OP_FIGURE_MARK = 32'h0D;

  localparam logic [15:0] REG_START = 16'h9000;
  localparam logic [15:0] REG_LENGTH = 16'h9004;
  localparam logic [15:0] REG_STATUS = 16'h9008;
  localparam logic [15:0] REG_STEPS = 16'h900C;
  localparam logic [15:0] REG_XBAR = 16'h9010;

  typedef enum int {
    KIND_PMEM,
    KIND_STATE,
    KIND_WIDE,
    KIND_SLOPE,
    KIND_IMPORT,
    KIND_COMPARE,
    KIND_LANE_SPARE,
    KIND_START,
    KIND_LENGTH,
    KIND_STATUS,
    KIND_STEPS,
    KIND_XBAR,
    KIND_CLUSTER_SPARE,
    KIND_NONE
  } kind_t;

  typedef struct {
    bit write;
    logic [15:0] address;
    logic [31:0] data;
    logic [2:0] size;
    logic [1:0] trans;
    logic [2:0] burst;
    logic [3:0] prot;
    bit other;
    int other_waits;
    longint not_before_ps;
    int response;
    logic [31:0] rdata;
    longint address_ps;
    longint done_ps;
  } transfer_t;

  typedef struct {
    int accept;
    int first;
    int last;
    int length;
    int done_low;
    int done_high;
    int done_seen;
    int end_cycle;
    bit queued;
    bit may_vanish;
    bit resolved;
  } step_t;

  // ports
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;
  logic ahb_hsel = 1'b0;
  logic [15:0] ahb_haddr = 16'd0;
  logic ahb_hwrite = 1'b0;
  logic [1:0] ahb_htrans = 2'b00;
  logic [2:0] ahb_hsize = 3'b010;
  logic [2:0] ahb_hburst = 3'b000;
  logic [3:0] ahb_hprot = 4'b0011;
  logic [31:0] ahb_hwdata = 32'd0;
  wire ahb_hready;
  wire [31:0] ahb_hrdata;
  wire ahb_hreadyout;
  wire ahb_hresp;
  logic step_start = 1'b0;
  wire step_done;
  logic [63:0] bool_in = 64'd0;
  wire [63:0] bool_out;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [8:0] scan_in = 9'd0;
  wire [8:0] scan_out;

  // another slave on the same bus, used to hold hready low
  logic other_phase = 1'b0;
  logic other_ready = 1'b1;
  assign ahb_hready = other_phase ? other_ready : ahb_hreadyout;

  rnm_cluster dut (
    .clk(clk),
    .rst_n(rst_n),
    .hclk(hclk),
    .hresetn(hresetn),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_hwrite(ahb_hwrite),
    .ahb_htrans(ahb_htrans),
    .ahb_hsize(ahb_hsize),
    .ahb_hburst(ahb_hburst),
    .ahb_hprot(ahb_hprot),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .step_start(step_start),
    .step_done(step_done),
    .bool_in(bool_in),
    .bool_out(bool_out),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run control
  string test_name = "";
  int seed = 0;
  int errors = 0;
  real period_ns = 0.943;
  longint watchdog_ns = 0;
  logic [31:0] script [SCRIPT_WORDS];

  // clocks
  int clk_ps = 943;
  int clk_high_ps = 471;
  int clk_drive_ps = 236;
  int clk_first_ps = 1000;
  int hclk_first_ps = 1000;
  int clk_cycle = 0;
  int hclk_cycle = 0;
  event clk_sample;
  event hclk_sample;

  // core side model
  step_t steps [STEP_RECORDS];
  int step_total = 0;
  int step_oldest = 0;
  int step_previous = -1;
  int start_edge_last = -1000000;
  int start_index_last = -1;
  int reg_length = 1;
  int reset_assert [$];
  int reset_release [$];
  int done_cycles [$];
  int overrun_cycle [$];
  int overrun_width [$];
  bit overrun_value [$];
  bit core_checks = 1'b0;
  bit core_in_reset = 1'b0;
  int first_reset_edge = 0;
  bit mark_from = 1'b0;
  bit mark_to = 1'b0;
  bit power_marked = 1'b0;
  int power_candidate = -1;
  bit step_cycles_printed = 1'b0;

  // host side model
  transfer_t batch [16];
  transfer_t follow_done;
  bit bus_pending = 1'b0;
  int bus_settle_mode = 0;
  int batch_size = 0;
  int pmem_open = 0;
  longint pmem_tail_ps = 0;
  bit ahb_checks = 1'b0;
  int ahb_reset_edges = 0;
  bit monitor_phase = 1'b0;
  bit monitor_write = 1'b0;
  bit monitor_error_first = 1'b0;
  logic [15:0] monitor_address = 16'd0;
  logic [2:0] monitor_size = 3'd0;

  // expected register and memory contents
  logic [31:0] board_value [int];
  logic [31:0] board_other [int];
  bit board_dual [int];

  function automatic void fail(string message);
    errors++;
    if (errors <= ERROR_LIMIT)
      $display("BENCH FAIL at %0.3f ns: %s", $realtime, message);
  endfunction

  task automatic finish_run();
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  endtask

  function automatic real ns(longint ps);
    return real'(ps) / 1000.0;
  endfunction

  // $realtime goes through a real variable because Verilator 5.046 truncates it inside a cast
  function automatic longint now_ps();
    real now = $realtime;
    return longint'(now * 1000.0);
  endfunction

  function automatic longint clk_edge_ps(int edge_number);
    return longint'(clk_first_ps) + longint'(edge_number - 1) * clk_ps;
  endfunction

  function automatic int clk_edge_at(longint time_ps);
    if (time_ps < clk_first_ps)
      return 0;
    return int'((time_ps - clk_first_ps) / clk_ps) + 1;
  endfunction

  function automatic longint hclk_edge_ps(int edge_number);
    return longint'(hclk_first_ps) + longint'(edge_number - 1) * HCLK_PS;
  endfunction

  function automatic int hclk_edge_at(longint time_ps);
    if (time_ps < hclk_first_ps)
      return 0;
    return int'((time_ps - hclk_first_ps) / HCLK_PS) + 1;
  endfunction

  function automatic int name_seed(string name);
    int value = 17;
    for (int i = 0; i < name.len(); i++)
      value = value * 31 + int'(name[i]);
    return value & 32'h7FFF_FFFF;
  endfunction

  // clock generators with a sample point just before each rising edge
  task automatic run_clk();
    #(ns(clk_first_ps));
    forever begin
      clk_cycle++;
      clk = 1'b1;
      #(ns(clk_high_ps));
      clk = 1'b0;
      #(ns(clk_ps - clk_high_ps - SAMPLE_PS));
      ->clk_sample;
      #(ns(SAMPLE_PS));
    end
  endtask

  task automatic run_hclk();
    #(ns(hclk_first_ps));
    forever begin
      hclk_cycle++;
      hclk = 1'b1;
      #(ns(HCLK_PS / 2));
      hclk = 1'b0;
      #(ns(HCLK_PS / 2 - SAMPLE_PS));
      ->hclk_sample;
      #(ns(SAMPLE_PS));
    end
  endtask

  task automatic clk_next();
    @(posedge clk);
    #(ns(clk_drive_ps));
  endtask

  task automatic hclk_next();
    @(posedge hclk);
    #(ns(HCLK_DRIVE_PS));
  endtask

  task automatic clk_align();
    longint offset = now_ps() - clk_first_ps - clk_drive_ps;
    if (clk_cycle == 0 || offset % clk_ps != 0)
      clk_next();
  endtask

  task automatic hclk_align();
    longint offset = now_ps() - hclk_first_ps - HCLK_DRIVE_PS;
    if (hclk_cycle == 0 || offset % HCLK_PS != 0)
      hclk_next();
  endtask

  task automatic watchdog();
    #(real'(watchdog_ns));
    fail($sformatf("watchdog expired after %0d ns", watchdog_ns));
    finish_run();
  endtask

  always @(clk_sample)
    if (errors >= ERROR_LIMIT)
      finish_run();

  // address decode
  function automatic kind_t address_kind(logic [15:0] address);
    int number = int'(address[8:2]);
    int offset = int'(address[11:2]);
    kind_t kind = KIND_NONE;
    if (address < 16'h8000)
      kind = KIND_PMEM;
    else if (address < 16'h9000) begin
      if (number <= 32'h1F)
        kind = KIND_STATE;
      else if (number <= 32'h27)
        kind = KIND_WIDE;
      else if (number <= 32'h30)
        kind = KIND_SLOPE;
      else if (number >= 32'h38 && number <= 32'h40)
        kind = KIND_WIDE;
      else if (number >= 32'h48 && number <= 32'h57)
        kind = KIND_WIDE;
      else if (number == 32'h58 || number == 32'h59)
        kind = KIND_IMPORT;
      else if (number == 32'h5A)
        kind = KIND_COMPARE;
      else
        kind = KIND_LANE_SPARE;
    end else if (address < 16'hA000) begin
      if (offset == 0)
        kind = KIND_START;
      else if (offset == 1)
        kind = KIND_LENGTH;
      else if (offset == 2)
        kind = KIND_STATUS;
      else if (offset == 3)
        kind = KIND_STEPS;
      else if (offset <= 11)
        kind = KIND_XBAR;
      else
        kind = KIND_CLUSTER_SPARE;
    end
    return kind;
  endfunction

  function automatic logic [31:0] stored_view(logic [15:0] address, logic [31:0] data);
    kind_t kind = address_kind(address);
    logic [31:0] value = 32'd0;
    if (kind == KIND_PMEM)
      value = data;
    else if (kind == KIND_STATE || kind == KIND_WIDE)
      value = {{8{data[23]}}, data[23:0]};
    else if (kind == KIND_SLOPE)
      value = {{16{data[15]}}, data[15:0]};
    else if (kind == KIND_IMPORT)
      value = {26'd0, data[5:0]};
    else if (kind == KIND_START || kind == KIND_XBAR)
      value = {24'd0, data[7:0]};
    else if (kind == KIND_LENGTH)
      value = {23'd0, data[8:0]};
    return value;
  endfunction

  function automatic bit writable(kind_t kind);
    return kind inside {KIND_PMEM, KIND_STATE, KIND_WIDE, KIND_SLOPE, KIND_IMPORT, KIND_START, KIND_LENGTH, KIND_XBAR};
  endfunction

  function automatic bit cleared_by_reset(kind_t kind);
    return kind inside {KIND_WIDE, KIND_SLOPE, KIND_IMPORT, KIND_COMPARE, KIND_START, KIND_LENGTH, KIND_XBAR};
  endfunction

  function automatic logic [15:0] pmem_address(int lane, int line, int word);
    logic [31:0] address = lane * 4096 + line * 16 + word * 4;
    return address[15:0];
  endfunction

  function automatic logic [15:0] lane_address(int lane, int number);
    logic [31:0] address = 32'h8000 + lane * 512 + number * 4;
    return address[15:0];
  endfunction

  // sequencer model
  function automatic int step_stop(int index);
    if (steps[index].done_seen != 0)
      return steps[index].done_seen;
    if (steps[index].end_cycle != 0)
      return steps[index].end_cycle + RESET_LATENCY;
    return steps[index].done_high;
  endfunction

  function automatic bit pmem_in_progress();
    return pmem_open > 0 || now_ps() < pmem_tail_ps;
  endfunction

  function automatic void overrun_change(int cycle, bit value, int width);
    overrun_cycle.push_back(cycle);
    overrun_value.push_back(value);
    overrun_width.push_back(width);
  endfunction

  function automatic void print_power_window(int index);
    $display("FIGURE power_from_ns %0.3f", ns(clk_edge_ps(steps[index].first)));
    $display("FIGURE power_to_ns %0.3f", ns(clk_edge_ps(steps[index].last)));
    power_marked = 1'b1;
  endfunction

  function automatic void step_accept(int edge_number);
    int first;
    int widen = 0;
    bit queued = 1'b0;
    start_edge_last = edge_number;
    start_index_last = -1;

    // ignored while a queued step is still 6 or more cycles from its first issue
    for (int i = step_oldest; i < step_total; i++)
      if (!steps[i].resolved && steps[i].accept < edge_number && steps[i].first >= edge_number + 6) begin
        overrun_change(edge_number, 1'b1, 1);
        return;
      end

    if (step_total >= STEP_RECORDS) begin
      fail("step record table full");
      return;
    end
    first = edge_number + 6;
    if (step_previous >= 0) begin
      if (steps[step_previous].last + 7 > first) begin
        first = steps[step_previous].last + 7;
        widen = steps[step_previous].done_high - steps[step_previous].done_low;
      end
      queued = edge_number <= steps[step_previous].last;
    end
    if (pmem_in_progress())
      widen += 3;
    steps[step_total].accept = edge_number;
    steps[step_total].first = first;
    steps[step_total].last = first + reg_length - 1;
    steps[step_total].length = reg_length;
    steps[step_total].done_low = first + reg_length - 1 + 11;
    steps[step_total].done_high = first + reg_length - 1 + 11 + widen;
    steps[step_total].done_seen = 0;
    steps[step_total].end_cycle = 0;
    steps[step_total].queued = queued;
    steps[step_total].may_vanish = 1'b0;
    steps[step_total].resolved = 1'b0;
    start_index_last = step_total;
    step_previous = step_total;

    if (mark_from || mark_to) begin
      if (test_name == "power_virus" && reg_length != 256)
        fail($sformatf("power window marks a step of %0d instructions", reg_length));
      if (mark_from)
        $display("FIGURE power_from_ns %0.3f", ns(clk_edge_ps(first)));
      if (mark_to)
        $display("FIGURE power_to_ns %0.3f", ns(clk_edge_ps(first + reg_length - 1)));
      mark_from = 1'b0;
      mark_to = 1'b0;
      power_marked = 1'b1;
    end
    if (reg_length == 256 && (power_candidate < 0 || queued || !steps[power_candidate].queued))
      power_candidate = step_total;
    step_total++;
  endfunction

  function automatic void core_reset_begin(int edge_number);
    int keys [$];
    core_in_reset = 1'b1;
    reset_assert.push_back(edge_number);
    reset_release.push_back(0);
    for (int i = step_oldest; i < step_total; i++) begin
      if (steps[i].resolved)
        continue;
      if (steps[i].done_low >= edge_number + RESET_LATENCY) begin
        steps[i].end_cycle = edge_number;
        steps[i].resolved = 1'b1;
      end else
        steps[i].may_vanish = 1'b1;
    end
    step_previous = -1;
    reg_length = 1;
    overrun_change(edge_number, 1'b0, RESET_LATENCY);
    foreach (board_value[key])
      if (cleared_by_reset(address_kind(16'(key))))
        keys.push_back(key);
    foreach (keys[i]) begin
      board_value.delete(keys[i]);
      board_other.delete(keys[i]);
      board_dual.delete(keys[i]);
    end
  endfunction

  function automatic void step_done_check(int cycle, logic value);
    while (step_oldest < step_total) begin
      if (steps[step_oldest].resolved) begin
        step_oldest++;
        continue;
      end
      if (steps[step_oldest].done_high < cycle) begin
        if (!steps[step_oldest].may_vanish)
          fail($sformatf("step_done missing: step accepted at edge %0d, length %0d, expected in cycle %0d",
                         steps[step_oldest].accept, steps[step_oldest].length, steps[step_oldest].done_low));
        steps[step_oldest].resolved = 1'b1;
        step_oldest++;
        continue;
      end
      break;
    end
    if (value !== 1'b1)
      return;
    if (step_oldest < step_total && steps[step_oldest].done_low <= cycle) begin
      if (steps[step_oldest].done_low != cycle && !steps[step_oldest].may_vanish)
        $display("note: step accepted at edge %0d done in cycle %0d, %0d after the earliest allowed",
                 steps[step_oldest].accept, cycle, cycle - steps[step_oldest].done_low);
      steps[step_oldest].done_seen = cycle;
      steps[step_oldest].resolved = 1'b1;
      step_oldest++;
      done_cycles.push_back(cycle);
    end else if (step_oldest < step_total)
      fail($sformatf("step_done in cycle %0d, expected in cycle %0d for the step accepted at edge %0d",
                     cycle, steps[step_oldest].done_low, steps[step_oldest].accept));
    else
      fail($sformatf("step_done in cycle %0d with no step in flight", cycle));
  endfunction

  always @(clk_sample) begin : core_monitor
    int edge_number;
    int cycle;
    edge_number = clk_cycle + 1;
    cycle = clk_cycle;
    if (!core_checks && rst_n === 1'b0) begin
      core_checks = 1'b1;
      first_reset_edge = edge_number;
    end
    if (core_checks) begin
      if (rst_n === 1'b0) begin
        if (!core_in_reset)
          core_reset_begin(edge_number);
        if (cycle - reset_assert[reset_assert.size() - 1] >= RESET_LATENCY && bool_out !== 64'd0)
          fail($sformatf("bool_out is %016h in cycle %0d of rst_n", bool_out, cycle - reset_assert[reset_assert.size() - 1]));
      end else if (core_in_reset) begin
        core_in_reset = 1'b0;
        reset_release[reset_release.size() - 1] = edge_number;
      end
      if (rst_n === 1'b1 && step_start === 1'b1)
        step_accept(edge_number);
      if (cycle >= first_reset_edge + RESET_LATENCY)
        step_done_check(cycle, step_done);
    end
  end

  function automatic bit core_busy(int cycle);
    for (int i = 0; i < step_total; i++)
      if (steps[i].accept + 2 <= cycle && cycle <= step_stop(i))
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit [1:0] overrun_possible(int cycle);
    bit [1:0] result = 2'b01;
    for (int i = 0; i < overrun_cycle.size(); i++) begin
      if (cycle >= overrun_cycle[i] + overrun_width[i])
        result = overrun_value[i] ? 2'b10 : 2'b01;
      else if (cycle >= overrun_cycle[i])
        result = result | (overrun_value[i] ? 2'b10 : 2'b01);
    end
    return result;
  endfunction

  function automatic bit [7:0] status_allowed(int first_cycle, int last_cycle);
    bit [7:0] allowed = 8'd0;
    for (int cycle = first_cycle; cycle <= last_cycle; cycle++) begin
      bit running = 1'b0;
      bit waiting = 1'b0;
      bit [1:0] overrun = overrun_possible(cycle);
      for (int i = 0; i < step_total; i++) begin
        if (steps[i].accept + 2 <= cycle && cycle <= step_stop(i))
          running = 1'b1;
        if (steps[i].queued && steps[i].accept + 2 <= cycle && cycle < steps[i].first - 3 && cycle <= step_stop(i))
          waiting = 1'b1;
      end
      if (overrun[0])
        allowed[{1'b0, waiting, running}] = 1'b1;
      if (overrun[1])
        allowed[{1'b1, waiting, running}] = 1'b1;
    end
    return allowed;
  endfunction

  function automatic int steps_at(int cycle);
    int since = 0;
    int count = 0;
    for (int i = 0; i < reset_assert.size(); i++) begin
      if (reset_assert[i] > cycle)
        break;
      if (reset_release[i] == 0 || reset_release[i] > cycle)
        return 0;
      since = reset_release[i];
    end
    foreach (done_cycles[i])
      if (done_cycles[i] >= since && done_cycles[i] < cycle)
        count++;
    return count;
  endfunction

  // AHB-Lite monitor
  always @(hclk_sample) begin : ahb_monitor
    bit reset_now;
    bit completes;
    reset_now = hresetn !== 1'b1;

    // outputs are judged only once hresetn has acted
    if (!ahb_checks && reset_now) begin
      ahb_checks = 1'b1;
      ahb_reset_edges = 1;
    end else if (ahb_checks) begin
      if (ahb_reset_edges >= 2) begin
        if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0 || ahb_hrdata !== 32'd0)
          fail($sformatf("in hresetn: hreadyout %b hresp %b hrdata %08h", ahb_hreadyout, ahb_hresp, ahb_hrdata));
      end else if (ahb_reset_edges == 0) begin
        if (monitor_phase) begin
          if (monitor_error_first && !(ahb_hresp === 1'b1 && ahb_hreadyout === 1'b1))
            fail("ERROR response without its second cycle");
          if (!monitor_error_first && ahb_hresp === 1'b1 && ahb_hreadyout === 1'b1)
            fail("ERROR response without its first cycle");
          completes = ahb_hreadyout === 1'b1;
          if (!(completes && ahb_hresp === 1'b0 && !monitor_write) && ahb_hrdata !== 32'd0)
            fail($sformatf("hrdata %08h in a cycle that completes no OKAY read", ahb_hrdata));
          if (completes) begin
            if (monitor_size != 3'b010 && ahb_hresp !== 1'b1)
              fail($sformatf("hsize %0d transfer to %04h ends without ERROR", monitor_size, monitor_address));
            if (monitor_address >= 16'hA000 && ahb_hresp !== 1'b1)
              fail($sformatf("transfer to unmapped %04h ends without ERROR", monitor_address));
            if (monitor_write && monitor_address[15:2] == REG_LENGTH[15:2] && (ahb_hwdata == 32'd0 || ahb_hwdata > 32'd256) && ahb_hresp !== 1'b1)
              fail($sformatf("LENGTH write of %0d ends without ERROR", ahb_hwdata));
            monitor_phase = 1'b0;
          end
          monitor_error_first = ahb_hresp === 1'b1 && ahb_hreadyout === 1'b0;
        end else if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0 || ahb_hrdata !== 32'd0)
          fail($sformatf("slave without a transfer drives hreadyout %b hresp %b hrdata %08h", ahb_hreadyout, ahb_hresp, ahb_hrdata));
      end
    end
    if (ahb_checks) begin
      if (reset_now) begin
        ahb_reset_edges++;
        monitor_phase = 1'b0;
        monitor_error_first = 1'b0;
      end else begin
        ahb_reset_edges = 0;
        if (ahb_hsel && ahb_hready && ahb_htrans[1]) begin
          monitor_phase = 1'b1;
          monitor_write = ahb_hwrite;
          monitor_address = ahb_haddr;
          monitor_size = ahb_hsize;
          monitor_error_first = 1'b0;
        end
      end
    end
  end

  // AHB-Lite master
  function automatic transfer_t make_transfer(bit write, logic [15:0] address, logic [31:0] data, logic [2:0] size);
    transfer_t transfer;
    transfer.write = write;
    transfer.address = address;
    transfer.data = data;
    transfer.size = size;
    transfer.trans = 2'b10;
    transfer.burst = 3'($urandom);
    transfer.prot = 4'($urandom);
    transfer.other = 1'b0;
    transfer.other_waits = 0;
    transfer.not_before_ps = 0;
    transfer.response = ABANDONED;
    transfer.rdata = 32'd0;
    transfer.address_ps = 0;
    transfer.done_ps = 0;
    return transfer;
  endfunction

  task automatic bus_idle();
    ahb_hsel = 1'($urandom);
    ahb_htrans = 2'b00;
    ahb_haddr = 16'($urandom);
    ahb_hwrite = 1'($urandom);
    ahb_hsize = 3'($urandom);
    ahb_hburst = 3'($urandom);
    ahb_hprot = 4'($urandom);
  endtask

  task automatic bus_present(int index, output bit presented);
    presented = index < batch_size && now_ps() >= batch[index].not_before_ps;
    if (presented) begin
      ahb_hsel = !batch[index].other;
      ahb_haddr = batch[index].address;
      ahb_hwrite = batch[index].write;
      ahb_htrans = batch[index].trans;
      ahb_hsize = batch[index].size;
      ahb_hburst = batch[index].burst;
      ahb_hprot = batch[index].prot;
    end else
      bus_idle();
  endtask

  task automatic bus_abandon(int phase);
    if (phase >= 0 && !batch[phase].other && batch[phase].address < 16'h8000) begin
      pmem_open--;
      pmem_tail_ps = now_ps() + 40 * clk_ps;
    end
    other_phase = 1'b0;
    other_ready = 1'b1;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
  endtask

  // runs batch[0 .. batch_size-1] back to back from an hclk drive point
  task automatic bus_run();
    int next = 0;
    int phase = -1;
    int waits = 0;
    int other_count = 0;
    bit presented;
    bit ready;
    bit response;
    logic [31:0] rdata;
    for (int i = 0; i < batch_size; i++)
      batch[i].response = ABANDONED;
    if (hresetn !== 1'b1) begin
      bus_abandon(-1);
      return;
    end
    bus_present(next, presented);
    while (next < batch_size || phase >= 0) begin
      @(hclk_sample);
      ready = ahb_hready === 1'b1;
      response = ahb_hresp === 1'b1;
      rdata = ahb_hrdata;
      @(posedge hclk);
      if (ready) begin
        if (phase >= 0) begin
          batch[phase].response = (response && !batch[phase].other) ? ERROR : OKAY;
          batch[phase].rdata = rdata;
          batch[phase].done_ps = now_ps();
          if (!batch[phase].other && batch[phase].address < 16'h8000)
            pmem_open--;
          phase = -1;
        end
        if (presented) begin
          batch[next].address_ps = now_ps();
          if (batch[next].trans[1]) begin
            phase = next;
            other_count = 0;
            if (!batch[next].other && batch[next].address < 16'h8000)
              pmem_open++;
          end else begin
            batch[next].response = OKAY;
            batch[next].done_ps = now_ps();
          end
          next++;
        end
        waits = 0;
      end else if (++waits > PHASE_LIMIT) begin
        fail($sformatf("AHB transfer to %04h gets no response in %0d hclk cycles", batch[phase].address, PHASE_LIMIT));
        #(ns(HCLK_DRIVE_PS));
        bus_abandon(phase);
        return;
      end
      #(ns(HCLK_DRIVE_PS));
      if (hresetn !== 1'b1) begin
        bus_abandon(phase);
        return;
      end
      if (phase >= 0 && batch[phase].other) begin
        other_phase = 1'b1;
        other_ready = other_count >= batch[phase].other_waits;
        other_count++;
      end else begin
        other_phase = 1'b0;
        other_ready = 1'b1;
      end
      ahb_hwdata = (phase >= 0 && batch[phase].write) ? batch[phase].data : $urandom;
      bus_present(next, presented);
    end
  endtask

  // expected contents
  function automatic bit board_lookup(logic [15:0] address, output logic [31:0] value);
    int key = int'(address & 16'hFFFC);
    kind_t kind = address_kind(address);
    value = 32'd0;
    if (board_value.exists(key)) begin
      value = board_value[key];
      return 1'b1;
    end
    if (kind == KIND_PMEM || kind == KIND_STATE)
      return 1'b0;
    value = (kind == KIND_LENGTH) ? 32'd1 : 32'd0;
    return 1'b1;
  endfunction

  function automatic void board_store(logic [15:0] address, logic [31:0] value);
    int key = int'(address & 16'hFFFC);
    board_value[key] = value;
    board_dual[key] = 1'b0;
  endfunction

  function automatic void board_maybe(logic [15:0] address, logic [31:0] data);
    int key = int'(address & 16'hFFFC);
    logic [31:0] old;
    logic [31:0] value = stored_view(address, data);
    if (!writable(address_kind(address)))
      return;
    if (!board_lookup(address, old)) begin
      fail($sformatf("bench writes %04h without knowing its old value", address));
      return;
    end
    board_value[key] = value;
    board_other[key] = old;
    board_dual[key] = value != old;
  endfunction

  function automatic void board_forget(logic [15:0] address);
    int key = int'(address & 16'hFFFC);
    board_value.delete(key);
    board_other.delete(key);
    board_dual.delete(key);
  endfunction

  function automatic void note_write(logic [15:0] address, logic [31:0] data, longint address_ps, longint done_ps);
    kind_t kind = address_kind(address);
    if (kind == KIND_LENGTH)
      reg_length = int'(data[8:0]);
    if (kind == KIND_STATUS && data[2])
      overrun_change(clk_edge_at(address_ps) - 1, 1'b0, clk_edge_at(done_ps) - clk_edge_at(address_ps) + 3);
  endfunction

  function automatic void board_check(logic [15:0] address, logic [31:0] rdata, longint address_ps, longint done_ps);
    kind_t kind = address_kind(address);
    int key = int'(address & 16'hFFFC);
    int first_cycle = clk_edge_at(address_ps) - 2;
    int last_cycle = clk_edge_at(done_ps) + 1;
    logic [31:0] expected;
    if (kind == KIND_STATUS) begin
      bit [7:0] allowed = status_allowed(first_cycle, last_cycle);
      if (rdata[31:3] != 0 || !allowed[rdata[2:0]])
        fail($sformatf("STATUS reads %08h, allowed values %08b", rdata, allowed));
      return;
    end
    if (kind == KIND_STEPS) begin
      int low = steps_at(first_cycle);
      int high = steps_at(last_cycle);
      if (rdata < low || rdata > high)
        fail($sformatf("STEPS reads %0d, expected %0d to %0d", rdata, low, high));
      return;
    end
    if (!board_lookup(address, expected)) begin
      fail($sformatf("bench reads %04h without knowing its value", address));
      return;
    end
    if (board_dual.exists(key) && board_dual[key]) begin
      if (rdata !== expected && rdata !== board_other[key])
        fail($sformatf("read %04h gives %08h, neither the old %08h nor the new %08h", address, rdata, board_other[key], expected));
      else
        board_store(address, rdata);
      return;
    end
    if (rdata !== expected)
      fail($sformatf("read %04h gives %08h, expected %08h", address, rdata, expected));
  endfunction

  // expected response of a transfer from the reset and step history over its window
  function automatic int judge(transfer_t transfer, longint done_ps, output bit in_flight_reset);
    int first_cycle = clk_edge_at(transfer.address_ps) - 1;
    int last_cycle = clk_edge_at(done_ps) + 1;
    kind_t kind = address_kind(transfer.address);
    bit sure = 1'b0;
    bit maybe = 1'b0;
    in_flight_reset = 1'b0;
    if (transfer.size != 3'b010 || kind == KIND_NONE)
      return ERROR;
    if (kind == KIND_LENGTH && transfer.write && (transfer.data == 32'd0 || transfer.data > 32'd256))
      return ERROR;
    for (int i = 0; i < reset_assert.size(); i++) begin
      int assert_cycle = reset_assert[i];
      int release_cycle = reset_release[i] == 0 ? 32'h3FFF_FFFF : reset_release[i];
      if (last_cycle < assert_cycle - 1 || first_cycle > release_cycle + RESET_SEEN_CLK)
        continue;
      if (first_cycle >= assert_cycle + RESET_SEEN_CLK && last_cycle < release_cycle)
        sure = 1'b1;
      else
        maybe = 1'b1;
      if (first_cycle <= assert_cycle + RESET_LATENCY + 2)
        in_flight_reset = 1'b1;
    end
    if (kind == KIND_PMEM || kind == KIND_STATE) begin
      int busy = 0;
      for (int cycle = first_cycle; cycle <= last_cycle; cycle++)
        if (core_busy(cycle))
          busy++;
      if (busy == last_cycle - first_cycle + 1)
        sure = 1'b1;
      else if (busy > 0)
        maybe = 1'b1;
    end
    return sure ? ERROR : (maybe ? EITHER : OKAY);
  endfunction

  function automatic string response_name(int response);
    case (response)
      OKAY: return "OKAY";
      ERROR: return "ERROR";
      EITHER: return "OKAY or ERROR";
      default: return "no response";
    endcase
  endfunction

  function automatic void settle(transfer_t transfer, bit may_abandon);
    int verdict;
    bit in_flight_reset;
    longint done_ps = transfer.done_ps != 0 ? transfer.done_ps : now_ps();
    kind_t kind = address_kind(transfer.address);
    if (transfer.other || !transfer.trans[1])
      return;
    if (transfer.response == ABANDONED) begin
      if (!may_abandon)
        fail($sformatf("transfer to %04h abandoned", transfer.address));
      else if (transfer.address_ps != 0 && transfer.write) begin
        verdict = judge(transfer, done_ps, in_flight_reset);
        if (verdict != ERROR)
          board_maybe(transfer.address, transfer.data);
      end
      return;
    end
    verdict = judge(transfer, done_ps, in_flight_reset);
    if ((verdict == OKAY || verdict == ERROR) && transfer.response != verdict) begin
      fail($sformatf("%s %04h (size %0d) ends %s, expected %s", transfer.write ? "write" : "read", transfer.address,
                     transfer.size, response_name(transfer.response), response_name(verdict)));
      return;
    end
    if (transfer.write) begin
      if (transfer.response == OKAY) begin
        if (writable(kind))
          board_store(transfer.address, stored_view(transfer.address, transfer.data));
        note_write(transfer.address, transfer.data, transfer.address_ps, done_ps);
        if (in_flight_reset && cleared_by_reset(kind)) begin
          board_forget(transfer.address);
          if (kind == KIND_LENGTH)
            reg_length = 1;
        end
      end else if (in_flight_reset)
        board_maybe(transfer.address, transfer.data);
    end else if (transfer.response == OKAY)
      board_check(transfer.address, transfer.rdata, transfer.address_ps, done_ps);
  endfunction

  // one process runs every batch, because Verilator inlines a task at each of its calls
  task automatic bus_server();
    forever begin
      wait (bus_pending);
      bus_run();
      if (bus_settle_mode != 0)
        for (int i = 0; i < batch_size; i++)
          settle(batch[i], bus_settle_mode == 2);
      bus_pending = 1'b0;
    end
  endtask

  task automatic bus_transact(int settle_mode);
    bus_settle_mode = settle_mode;
    bus_pending = 1'b1;
    wait (!bus_pending);
  endtask

  task automatic bus_access(bit write, logic [15:0] address, logic [31:0] data, logic [2:0] size);
    hclk_align();
    batch_size = 1;
    batch[0] = make_transfer(write, address, data, size);
    bus_transact(1);
  endtask

  task automatic bus_write(logic [15:0] address, logic [31:0] data);
    bus_access(1'b1, address, data, 3'b010);
  endtask

  task automatic bus_read(logic [15:0] address);
    bus_access(1'b0, address, 32'd0, 3'b010);
  endtask

  // step handshake
  task automatic pulse_start();
    step_start = 1'b1;
    clk_next();
    step_start = 1'b0;
  endtask

  task automatic wait_step(int index);
    while (index >= 0 && !steps[index].resolved)
      @(clk_sample);
  endtask

  task automatic wait_all_done();
    while (step_total > 0 && !steps[step_total - 1].resolved)
      @(clk_sample);
  endtask

  task automatic start_at(int edge_number);
    clk_align();
    if (clk_cycle + 1 > edge_number) begin
      fail($sformatf("step_start for edge %0d asked at edge %0d", edge_number, clk_cycle + 1));
      return;
    end
    while (clk_cycle + 1 < edge_number)
      clk_next();
    pulse_start();
  endtask

  task automatic steps_queued(int count);
    int indices [$];
    clk_align();
    pulse_start();
    indices.push_back(start_index_last);
    for (int i = 1; i < count; i++) begin
      int previous = indices[indices.size() - 1];
      int target;
      if (previous < 0) begin
        fail("a step of the queued series was not accepted");
        return;
      end
      target = steps[previous].first + ((steps[previous].length > 2) ? 2 : steps[previous].length);
      if (target <= clk_cycle)
        target = clk_cycle + 1;
      start_at(target);
      indices.push_back(start_index_last);
    end
    wait_all_done();
    if (count >= 2) begin
      int last = indices[indices.size() - 1];
      int earlier = indices[indices.size() - 2];
      int cycles;
      if (last < 0 || earlier < 0 || steps[last].done_seen == 0 || steps[earlier].done_seen == 0) begin
        fail("queued series ended without two step_done pulses");
        return;
      end
      cycles = steps[last].done_seen - steps[earlier].done_seen;
      $display("FIGURE step_cycles %0d", cycles);
      step_cycles_printed = 1'b1;
      if (cycles > STEP_CYCLES_LIMIT)
        fail($sformatf("step_cycles %0d exceeds %0d", cycles, STEP_CYCLES_LIMIT));
    end
  endtask

  // case files from the reference model
  // runs of AHB commands go out back to back, up to one batch at a time
  task automatic case_accesses(inout int pc);
    int index [16];
    logic [31:0] opcode [16];
    logic [31:0] expected [16];
    transfer_t transfer;
    hclk_align();
    batch_size = 0;
    while (batch_size < 16 && pc + 3 <= SCRIPT_WORDS && script[pc] >= OP_WRITE && script[pc] <= OP_READ_ERR) begin
      if (script[pc + 1] > 32'hFFFF) begin
        fail($sformatf("command %0d: address %08h outside the 16-bit map", pc / 3, script[pc + 1]));
        pc += 3;
        continue;
      end
      index[batch_size] = pc / 3;
      opcode[batch_size] = script[pc];
      expected[batch_size] = script[pc + 2];
      batch[batch_size] = make_transfer(script[pc] == OP_WRITE || script[pc] == OP_WRITE_ERR, script[pc + 1][15:0],
                                        script[pc + 2], 3'b010);
      batch_size++;
      pc += 3;
    end
    bus_transact(0);
    for (int i = 0; i < batch_size; i++) begin
      bit want_error = opcode[i] == OP_WRITE_ERR || opcode[i] == OP_READ_ERR;
      transfer = batch[i];
      if (transfer.response != (want_error ? ERROR : OKAY))
        fail($sformatf("command %0d: %s %04h ends %s, expected %s", index[i], transfer.write ? "write" : "read",
                       transfer.address, response_name(transfer.response), want_error ? "ERROR" : "OKAY"));
      else if (!transfer.write && !want_error && transfer.rdata !== expected[i])
        fail($sformatf("command %0d: read %04h gives %08h, expected %08h", index[i], transfer.address, transfer.rdata,
                       expected[i]));
      else if (transfer.write && !want_error)
        note_write(transfer.address, transfer.data, transfer.address_ps, transfer.done_ps);
    end
  endtask

  task automatic run_case(string name);
    string path = $sformatf("tests/cases/%s.hex", name);
    int pc = 0;
    int executed = 0;
    logic [31:0] opcode;
    logic [31:0] a;
    logic [31:0] b;
    int index;
    foreach (script[i])
      script[i] = 32'hFFFF_FFFF;
    $readmemh(path, script);
    if (script[0] === 32'hFFFF_FFFF) begin
      fail($sformatf("case file %s is missing or holds no command", path));
      return;
    end
    forever begin
      if (pc + 3 > SCRIPT_WORDS) begin
        fail("case file runs past the script buffer without END");
        return;
      end
      opcode = script[pc];
      a = script[pc + 1];
      b = script[pc + 2];
      index = pc / 3;
      pc += 3;
      if (opcode == OP_END)
        break;
      executed++;
      case (opcode)
        OP_WRITE, OP_READ, OP_WRITE_ERR, OP_READ_ERR: begin
          pc -= 3;
          executed--;
          case_accesses(pc);
          executed += (pc / 3) - index;
        end
        OP_STEP: begin
          clk_align();
          pulse_start();
          wait_step(start_index_last);
        end
        OP_STEPS_QUEUED: steps_queued(int'(a));
        OP_BOOL_IN: begin
          clk_align();
          if (a == 0)
            bool_in[31:0] = b;
          else
            bool_in[63:32] = b;
        end
        OP_EXPECT_BOOL_OUT: begin
          @(clk_sample);
          if ((a == 0 ? bool_out[31:0] : bool_out[63:32]) !== b)
            fail($sformatf("command %0d: bool_out word %0d is %08h, expected %08h", index, a,
                           a == 0 ? bool_out[31:0] : bool_out[63:32], b));
        end
        OP_IDLE: begin
          clk_align();
          repeat (a) clk_next();
        end
        OP_STEP_AT: begin
          start_at(start_edge_last + int'(a));
          wait_all_done();
        end
        OP_RUN_STEP_NOWAIT: begin
          clk_align();
          pulse_start();
        end
        OP_WAIT_DONE: wait_all_done();
        OP_FIGURE_MARK: begin
          if (a == 1)
            mark_from = 1'b1;
          else if (a == 2)
            mark_to = 1'b1;
          else
            fail($sformatf("command %0d: FIGURE_MARK %0d", index, a));
        end
        default: begin
          fail($sformatf("command %0d: unknown opcode %08h", index, opcode));
          return;
        end
      endcase
      if (errors >= ERROR_LIMIT)
        return;
    end
    wait_all_done();
    if (executed == 0)
      fail($sformatf("case file %s holds no command", path));
    $display("case %s: %0d commands, %0d steps", name, executed, step_total);
  endtask

  // instructions for the bench's own programs
  function automatic logic [127:0] nop_instruction(bit last);
    logic [127:0] word = 128'd0;
    word[117] = last;
    return word;
  endfunction

  // the PWL with zero slopes returns offset x 2^15, which fmt 6 turns back into the offset
  function automatic logic [127:0] compare_set_instruction(int comparator, bit predicated, bit last);
    logic [127:0] word = 128'd0;
    word[94] = 1'b1;
    word[102:100] = 3'd6;
    word[105] = 1'b1;
    word[108:106] = 3'(comparator);
    word[109] = 1'b1;
    word[112] = predicated;
    word[113] = 1'b1;
    word[116:114] = 3'(comparator);
    word[117] = last;
    return word;
  endfunction

  function automatic logic [127:0] compare_clear_instruction(int comparator, bit last);
    logic [127:0] word = 128'd0;
    word[92] = 1'b1;
    word[102:100] = 3'd6;
    word[105] = 1'b1;
    word[108:106] = 3'(comparator);
    word[117] = last;
    return word;
  endfunction

  // fmt 0 passes the entry through unchanged
  function automatic logic [127:0] initialize_instruction();
    logic [127:0] word = 128'd0;
    word[15:0] = 16'd512;
    word[20:16] = 5'd20;
    word[21] = 1'b1;
    word[91:88] = 4'd1;
    word[92] = 1'b1;
    word[117] = 1'b1;
    return word;
  endfunction

  function automatic logic [127:0] writeback_instruction();
    logic [127:0] word = 128'd0;
    word[91:88] = 4'd1;
    word[93] = 1'b1;
    word[99:95] = 5'd21;
    word[117] = 1'b1;
    return word;
  endfunction

  task automatic write_line(int lane, int line, logic [127:0] instruction);
    for (int word = 0; word < 4; word++)
      bus_write(pmem_address(lane, line, word), instruction[32 * word +: 32]);
  endtask

  task automatic prepare_programs();
    for (int lane = 0; lane < 8; lane++) begin
      write_line(lane, 0, nop_instruction(1'b1));
      write_line(lane, 128, nop_instruction(1'b1));
    end
    bus_write(REG_START, 32'd0);
  endtask

  task automatic set_length(int length);
    bus_write(REG_LENGTH, length);
  endtask

  task automatic run_step();
    clk_align();
    pulse_start();
    wait_step(start_index_last);
  endtask

  task automatic test_ahb_protocol();
    logic [15:0] address;
    int wide [6] = '{32'h20, 32'h27, 32'h38, 32'h40, 32'h48, 32'h57};
    int spare [6] = '{32'h31, 32'h37, 32'h41, 32'h47, 32'h5B, 32'h7F};

    // reset values
    bus_read(REG_START);
    bus_read(REG_LENGTH);
    bus_read(REG_STATUS);
    bus_read(REG_STEPS);
    for (int i = 0; i < 8; i++)
      bus_read(REG_XBAR + 16'(4 * i));
    for (int lane = 0; lane < 8; lane++) begin
      foreach (wide[i])
        bus_read(lane_address(lane, wide[i]));
      bus_read(lane_address(lane, 32'h28));
      bus_read(lane_address(lane, 32'h30));
      bus_read(lane_address(lane, 32'h58));
      bus_read(lane_address(lane, 32'h59));
      bus_read(lane_address(lane, 32'h5A));
    end
    prepare_programs();

    // register widths and extension
    for (int lane = 1; lane < 8; lane += 5) begin
      foreach (wide[i]) begin
        address = lane_address(lane, wide[i]);
        bus_write(address, 32'hFF80_0000 | (32'd1 << lane));
        bus_read(address);
        bus_write(address, $urandom);
        bus_read(address);
      end
      bus_write(lane_address(lane, 32'h28), 32'h1234_8000);
      bus_read(lane_address(lane, 32'h28));
      bus_write(lane_address(lane, 32'h30), 32'hFFFF_7FFF);
      bus_read(lane_address(lane, 32'h30));
      bus_write(lane_address(lane, 32'h58), 32'hFFFF_FFFF);
      bus_read(lane_address(lane, 32'h58));
      bus_write(lane_address(lane, 32'h59), 32'h0000_0025);
      bus_read(lane_address(lane, 32'h59));
      bus_write(lane_address(lane, 32'h58), 32'd0);
      bus_write(lane_address(lane, 32'h59), 32'd0);
      bus_write(lane_address(lane, 32'h5A), 32'hFF);
      bus_read(lane_address(lane, 32'h5A));
      foreach (spare[i]) begin
        bus_write(lane_address(lane, spare[i]), $urandom);
        bus_read(lane_address(lane, spare[i]));
      end
      for (int entry = 0; entry < 32; entry += 7) begin
        bus_write(lane_address(lane, entry), (entry & 1) ? 32'h0080_0000 : 32'hFF7F_FFFF);
        bus_read(lane_address(lane, entry));
      end
    end
    bus_write(REG_START, 32'h1FF);
    bus_read(REG_START);
    bus_write(REG_START, 32'd0);
    for (int i = 0; i < 8; i++) begin
      bus_write(REG_XBAR + 16'(4 * i), 32'h0000_1234 + 32'(i * 17));
      bus_read(REG_XBAR + 16'(4 * i));
    end
    bus_write(16'h9030, 32'hFFFF_FFFF);
    bus_read(16'h9030);
    bus_write(16'h9FFC, 32'h1234_5678);
    bus_read(16'h9FFC);
    bus_write(REG_STATUS, 32'h3);
    bus_read(REG_STATUS);
    bus_write(REG_STEPS, 32'h55);
    bus_read(REG_STEPS);

    // LENGTH limits
    bus_write(REG_LENGTH, 32'd256);
    bus_read(REG_LENGTH);
    bus_write(REG_LENGTH, 32'd0);
    bus_write(REG_LENGTH, 32'd257);
    bus_write(REG_LENGTH, 32'hFFFF_FFFF);
    bus_read(REG_LENGTH);
    bus_write(REG_LENGTH, 32'd1);
    bus_read(REG_LENGTH);

    // sizes other than word
    address = pmem_address(3, 77, 1);
    bus_write(address, 32'hA5A5_0F0F);
    bus_write(lane_address(5, 9), 32'h0012_3456);
    for (int size = 0; size < 8; size++) begin
      if (size == 2)
        continue;
      bus_access(1'b1, address, $urandom, 3'(size));
      bus_access(1'b0, address, 32'd0, 3'(size));
      bus_access(1'b1, REG_START, 32'h55, 3'(size));
      bus_access(1'b0, REG_LENGTH, 32'd0, 3'(size));
      bus_access(1'b1, lane_address(5, 9), $urandom, 3'(size));
    end
    bus_read(address);
    bus_read(REG_START);
    bus_read(lane_address(5, 9));

    // unmapped space
    for (int i = 0; i < 8; i++) begin
      bus_write(16'hA000 + 16'($urandom_range(0, 16'h5FFF)), $urandom);
      bus_read(16'hA000 + 16'($urandom_range(0, 16'h5FFF)));
    end
    bus_read(16'hFFFC);

    // address bits 1:0 are ignored
    bus_write(pmem_address(6, 200, 2) | 16'd1, 32'h1357_9BDF);
    bus_read(pmem_address(6, 200, 2) | 16'd3);
    bus_read(pmem_address(6, 200, 2));

    // one word of a line, and the complementary rewrite
    for (int lane = 0; lane < 8; lane += 3) begin
      for (int word = 0; word < 4; word++)
        bus_write(pmem_address(lane, 255 - lane, word), $urandom);
      bus_write(pmem_address(lane, 255 - lane, lane % 4), $urandom);
      for (int word = 0; word < 4; word++)
        bus_read(pmem_address(lane, 255 - lane, word));
      for (int word = 0; word < 4; word++)
        bus_write(pmem_address(lane, 250 - lane, word), 32'hFFFF_FFFF);
      for (int word = 0; word < 4; word++)
        bus_write(pmem_address(lane, 250 - lane, word), 32'h0000_0000);
      for (int word = 0; word < 4; word++)
        bus_read(pmem_address(lane, 250 - lane, word));
      bus_write(pmem_address(lane, 250 - lane, 1), 32'hFFFF_FFFF);
      for (int word = 0; word < 4; word++)
        bus_read(pmem_address(lane, 250 - lane, word));
    end

    // back-to-back transfers
    hclk_align();
    batch_size = 8;
    for (int word = 0; word < 4; word++)
      batch[word] = make_transfer(1'b1, pmem_address(2, 140, word), $urandom, 3'b010);
    for (int word = 0; word < 4; word++)
      batch[4 + word] = make_transfer(1'b0, pmem_address(2, 140, 3 - word), 32'd0, 3'b010);
    bus_transact(1);

    hclk_align();
    batch_size = 6;
    batch[0] = make_transfer(1'b1, lane_address(1, 3), $urandom, 3'b010);
    batch[1] = make_transfer(1'b0, lane_address(1, 3), 32'd0, 3'b010);
    batch[2] = make_transfer(1'b1, REG_XBAR + 16'd8, $urandom, 3'b010);
    batch[3] = make_transfer(1'b0, REG_XBAR + 16'd8, 32'd0, 3'b010);
    batch[4] = make_transfer(1'b1, 16'hB000, $urandom, 3'b010);
    batch[5] = make_transfer(1'b0, lane_address(1, 3), 32'd0, 3'b010);
    bus_transact(1);

    // incrementing burst with a BUSY beat
    hclk_align();
    batch_size = 6;
    for (int i = 0; i < 6; i++) begin
      int word = (i < 2) ? i : i - 1;
      batch[i] = make_transfer(1'b1, pmem_address(4, 141, word), $urandom, 3'b010);
      batch[i].burst = 3'b011;
      batch[i].trans = (i == 0) ? 2'b10 : 2'b11;
    end
    batch[2].trans = 2'b01;
    batch[2].address = pmem_address(4, 141, 2);
    batch[5] = make_transfer(1'b0, pmem_address(4, 141, 1), 32'd0, 3'b010);
    bus_transact(1);
    for (int word = 0; word < 4; word++)
      bus_read(pmem_address(4, 141, word));

    // IDLE transfers selecting the slave
    hclk_align();
    batch_size = 4;
    batch[0] = make_transfer(1'b1, pmem_address(0, 142, 0), $urandom, 3'b010);
    batch[1] = make_transfer(1'b1, pmem_address(0, 142, 1), $urandom, 3'b010);
    batch[1].trans = 2'b00;
    batch[2] = make_transfer(1'b0, pmem_address(0, 142, 0), 32'd0, 3'b010);
    batch[3] = make_transfer(1'b0, pmem_address(0, 142, 0), 32'd0, 3'b000);
    batch[3].trans = 2'b01;
    bus_transact(1);

    // another slave holds hready low while this slave's address phase waits
    for (int waits = 0; waits < 4; waits++) begin
      hclk_align();
      batch_size = 5;
      batch[0] = make_transfer(1'b1, 16'h1230, $urandom, 3'b010);
      batch[0].other = 1'b1;
      batch[0].other_waits = waits + 1;
      batch[1] = make_transfer(1'b1, pmem_address(7, 143, waits), $urandom, 3'b010);
      batch[2] = make_transfer(1'b0, 16'h4560, 32'd0, 3'b010);
      batch[2].other = 1'b1;
      batch[2].other_waits = waits;
      batch[3] = make_transfer(1'b0, pmem_address(7, 143, waits), 32'd0, 3'b010);
      batch[4] = make_transfer(1'b1, pmem_address(7, 143, waits), $urandom, 3'b011);
      bus_transact(1);
    end

    // a running step refuses program memory and state file accesses
    for (int word = 0; word < 4; word++)
      bus_write(pmem_address(5, 144, word), $urandom);
    bus_write(lane_address(5, 20), $urandom);
    set_length(256);
    clk_align();
    pulse_start();
    for (int word = 0; word < 4; word++)
      bus_write(pmem_address(5, 144, word), $urandom);
    bus_read(pmem_address(5, 144, 0));
    bus_write(lane_address(5, 20), $urandom);
    bus_read(lane_address(5, 20));
    bus_write(lane_address(5, 32'h21), $urandom);
    bus_read(lane_address(5, 32'h21));
    bus_write(REG_XBAR + 16'd20, $urandom);
    bus_read(REG_XBAR + 16'd20);
    bus_read(REG_STATUS);
    bus_read(REG_STEPS);
    set_length(1);
    wait_all_done();
    for (int word = 0; word < 4; word++)
      bus_read(pmem_address(5, 144, word));
    bus_read(lane_address(5, 20));
    bus_read(REG_STATUS);
    bus_read(REG_STEPS);
  endtask

  // checks bool_out in every cycle around a step whose instruction m touches comparator m of the used lanes
  task automatic expect_bool_cycles(int first, logic [7:0] lanes, logic [63:0] initial_value, logic [63:0] final_value,
                                    bit drive_predicates);
    for (int edge_number = clk_cycle + 1; edge_number <= first + 8 + 9; edge_number++) begin
      logic [63:0] expected = 64'd0;
      int cycle = edge_number - 1;
      if (drive_predicates)
        for (int m = 0; m < 8; m++)
          for (int lane = 0; lane < 8; lane++)
            bool_in[8 * lane + m] = (edge_number == first + m) ? final_value[8 * lane + m] : !final_value[8 * lane + m];
      @(clk_sample);
      for (int lane = 0; lane < 8; lane++)
        for (int m = 0; m < 8; m++)
          if (lanes[lane])
            expected[8 * lane + m] = (cycle >= first + m + 7) ? final_value[8 * lane + m] : initial_value[8 * lane + m];
      if (bool_out !== expected)
        fail($sformatf("bool_out %016h in cycle %0d, expected %016h (first issue %0d)", bool_out, cycle, expected, first));
      clk_next();
    end
  endtask

  task automatic compare_step(int start, logic [7:0] lanes, logic [63:0] initial_value, logic [63:0] final_value,
                              bit drive_predicates);
    int first;
    bus_write(REG_START, start);
    clk_align();
    first = clk_cycle + 1 + 6;
    if (drive_predicates)
      bool_in = ~final_value;
    pulse_start();
    expect_bool_cycles(first, lanes, initial_value, final_value, drive_predicates);
    wait_all_done();
    for (int lane = 0; lane < 8; lane++)
      if (lanes[lane])
        board_store(lane_address(lane, 32'h5A), {24'd0, final_value[8 * lane +: 8]});
  endtask

  task automatic test_boolean_timing();
    logic [7:0] lanes = 8'b1000_0100;
    logic [63:0] used = 64'hFF00_0000_00FF_0000;
    logic [63:0] values = {$urandom, $urandom};

    // two lanes run the comparator programs, the others stop at once
    // Line 24 of the others initializes accumulator 1 from a positive entry 20, and line 0, which
    // runs first after rst_n, writes it back to entry 21, for the reset checks below.
    for (int lane = 0; lane < 8; lane++) begin
      if (!lanes[lane]) begin
        write_line(lane, 8, nop_instruction(1'b1));
        write_line(lane, 16, nop_instruction(1'b1));
        write_line(lane, 24, initialize_instruction());
        write_line(lane, 0, writeback_instruction());
        bus_write(lane_address(lane, 20), $urandom_range(1, 32'h7F_FFFF));
        continue;
      end
      for (int segment = 0; segment < 9; segment++) begin
        bus_write(lane_address(lane, 32'h28 + segment), 32'd0);
        bus_write(lane_address(lane, 32'h38 + segment), 32'd100);
      end
      for (int comparator = 0; comparator < 8; comparator++) begin
        bus_write(lane_address(lane, 32'h48 + comparator), 32'd50);
        bus_write(lane_address(lane, 32'h50 + comparator), 32'd20);
      end
      for (int m = 0; m < 8; m++) begin
        write_line(lane, 8 + m, compare_set_instruction(m, 1'b0, m == 7));
        write_line(lane, 16 + m, compare_clear_instruction(m, m == 7));
        write_line(lane, 24 + m, compare_set_instruction(m, 1'b1, m == 7));
      end
    end
    set_length(8);
    compare_step(8, lanes, 64'd0, used, 1'b0);
    bus_read(lane_address(2, 32'h5A));
    bus_read(lane_address(3, 32'h5A));
    compare_step(16, lanes, used, 64'd0, 1'b0);
    compare_step(24, lanes, 64'd0, values & used, 1'b1);
    bus_read(lane_address(2, 32'h5A));
    bus_read(lane_address(7, 32'h5A));

    // rst_n clears the comparators and accepts a step in its first cycle
    // The accumulator that the last instruction before rst_n initialized keeps its value.
    clk_align();
    core_reset_at(clk_cycle + 2, 8, 1'b1);
    wait_all_done();
    repeat (12) hclk_next();
    bus_read(lane_address(2, 32'h5A));
    bus_read(lane_address(7, 32'h5A));
    for (int lane = 0; lane < 8; lane++)
      if (!lanes[lane]) begin
        logic [31:0] value;
        void'(board_lookup(lane_address(lane, 20), value));
        board_store(lane_address(lane, 21), value);
        bus_read(lane_address(lane, 21));
      end
    bus_read(REG_STEPS);
    bus_read(REG_LENGTH);
    bus_read(REG_START);

    // rst_n after the write-back of a positive accumulator leaves every comparator cleared
    clk_align();
    core_reset_at(clk_cycle + 2, 8, 1'b0);
    repeat (12) hclk_next();
    for (int lane = 0; lane < 8; lane++)
      if (!lanes[lane])
        bus_read(lane_address(lane, 32'h5A));
    bus_write(REG_START, 32'd0);
  endtask

  task automatic test_step_protocol();
    int lengths [6] = '{1, 2, 3, 5, 17, 256};
    int first_index;
    prepare_programs();

    // single steps from idle
    foreach (lengths[i]) begin
      set_length(lengths[i]);
      run_step();
      repeat (3) clk_next();
    end

    // a second start at every offset around the first step
    set_length(6);
    for (int offset = 1; offset <= 26; offset++) begin
      clk_align();
      pulse_start();
      start_at(start_edge_last + offset);
      wait_all_done();
      repeat (2) clk_next();
    end
    bus_read(REG_STEPS);

    // LENGTH is captured with each accepted start
    set_length(60);
    clk_align();
    pulse_start();
    first_index = start_index_last;
    set_length(40);
    start_at(steps[first_index].last - 4);
    set_length(9);
    start_at(steps[start_index_last].first + 30);
    wait_all_done();

    // overrun while a step waits behind another, and the last cycle that still refuses a start
    set_length(64);
    clk_align();
    pulse_start();
    first_index = start_index_last;
    start_at(start_edge_last + 10);
    start_at(start_edge_last + 10);
    bus_read(REG_STATUS);
    start_at(steps[first_index].last + 1);
    wait_all_done();
    bus_read(REG_STATUS);
    bus_write(REG_STATUS, 32'h3);
    bus_read(REG_STATUS);
    bus_write(REG_STATUS, 32'h4);
    bus_read(REG_STATUS);

    // the first cycle that accepts a start behind a queued step
    clk_align();
    pulse_start();
    first_index = start_index_last;
    start_at(start_edge_last + 10);
    start_at(steps[first_index].last + 2);
    start_at(steps[first_index].last + 9);
    bus_read(REG_STATUS);
    wait_all_done();
    bus_write(REG_STATUS, 32'h4);
    bus_read(REG_STATUS);
    bus_read(REG_STEPS);

    // step_start held for three cycles
    set_length(20);
    clk_align();
    step_start = 1'b1;
    repeat (3) clk_next();
    step_start = 1'b0;
    wait_all_done();
    bus_read(REG_STATUS);
    bus_write(REG_STATUS, 32'h7);
    bus_read(REG_STATUS);

    // a start that meets a program memory write in the core
    set_length(4);
    for (int offset = -4; offset <= 22; offset++) begin
      logic [15:0] address = pmem_address($urandom_range(0, 7), $urandom_range(150, 250), $urandom_range(0, 3));
      int start_edge;
      bus_write(address, $urandom);
      hclk_align();
      start_edge = clk_edge_at(now_ps() + HCLK_PS - HCLK_DRIVE_PS) + 1 + offset;
      if (start_edge < clk_cycle + 2)
        start_edge = clk_cycle + 2;
      fork
        bus_write(address, $urandom);
        start_at(start_edge);
      join
      wait_all_done();
      bus_read(address);
    end

    test_boolean_timing();
    bus_read(REG_STEPS);
  endtask

  // reset rounds
  task automatic core_reset_at(int assert_edge, int length, bit start_after);
    while (clk_cycle < assert_edge - 1)
      @(posedge clk);
    #(ns(clk_drive_ps - RESET_DRIVE_PS));
    rst_n = 1'b0;
    repeat (length) @(posedge clk);
    #(ns(clk_drive_ps - RESET_DRIVE_PS));
    rst_n = 1'b1;
    #(ns(RESET_DRIVE_PS));
    if (start_after)
      pulse_start();
  endtask

  task automatic host_reset_at(int assert_edge, transfer_t follow, bit start_after);
    while (hclk_cycle < assert_edge - 1)
      @(posedge hclk);
    #(ns(HCLK_DRIVE_PS - RESET_DRIVE_PS));
    hresetn = 1'b0;
    repeat (2) @(posedge hclk);
    #(ns(HCLK_DRIVE_PS - RESET_DRIVE_PS));
    hresetn = 1'b1;
    #(ns(RESET_DRIVE_PS));
    fork
      begin
        batch_size = 1;
        batch[0] = follow;
        bus_transact(1);
        follow_done = batch[0];
      end
      if (start_after) begin
        clk_next();
        pulse_start();
      end
    join
  endtask

  function automatic transfer_t follow_transfer(int choice, logic [15:0] target, logic [15:0] entry);
    case (choice)
      0: return make_transfer(1'b0, REG_LENGTH, 32'd0, 3'b010);
      1: return make_transfer(1'b1, REG_XBAR + 16'(4 * $urandom_range(0, 7)), $urandom, 3'b010);
      2: return make_transfer(1'b0, target, 32'd0, 3'b010);
      3: return make_transfer(1'b1, entry, $urandom, 3'b010);
      4: return make_transfer(1'b1, lane_address($urandom_range(0, 7), 32'h20 + $urandom_range(0, 7)), $urandom, 3'b010);
      default: return make_transfer(1'b0, REG_STEPS, 32'd0, 3'b010);
    endcase
  endfunction

  task automatic reset_round(int mode, int offset, bit write_access, bit background);
    int lane = $urandom_range(0, 7);
    int line = $urandom_range(129, 136);
    int word = $urandom_range(0, 3);
    logic [15:0] target;
    logic [15:0] entry = lane_address($urandom_range(0, 7), $urandom_range(0, 7));
    logic [15:0] probe = lane_address($urandom_range(0, 7), 32'h48 + $urandom_range(0, 15));
    logic [15:0] xbar = REG_XBAR + 16'(4 * $urandom_range(0, 7));
    logic [31:0] known;
    bit probing = $urandom_range(0, 2) == 0;
    int errors_before = errors;
    transfer_t first_transfer;
    transfer_t follow;
    transfer_t follow_result;
    longint address_ps;
    int assert_edge;
    int host_edge;
    int release_edge;

    wait_all_done();
    if (mode == MODE_HOST && background)
      target = lane_address(lane, 32'h20 + $urandom_range(0, 7));
    else if ($urandom_range(0, 1))
      target = pmem_address(lane, line, word);
    else
      target = lane_address(lane, $urandom_range(0, 7));

    // start state: known contents, random registers
    if (target < 16'h8000) begin
      for (int other = 0; other < 4; other++)
        if (!board_lookup(pmem_address(lane, line, other), known))
          bus_write(pmem_address(lane, line, other), $urandom);
    end else if (!board_lookup(target, known) || $urandom_range(0, 3) == 0)
      bus_write(target, $urandom);
    if (!board_lookup(entry, known))
      bus_write(entry, $urandom);
    if (probing) begin
      bus_write(probe, $urandom);
      bus_write(xbar, $urandom);
    end
    follow = follow_transfer($urandom_range(0, 5), target, entry);

    // traffic in flight
    if (background) begin
      bus_write(REG_START, $urandom_range(0, 1) * 128);
      set_length($urandom_range(4, 48));
      clk_align();
      pulse_start();
      if ($urandom_range(0, 1))
        pulse_start();
      if ($urandom_range(0, 1))
        pulse_start();
    end
    hclk_align();
    address_ps = now_ps() + HCLK_PS - HCLK_DRIVE_PS;
    first_transfer = make_transfer(write_access, target, $urandom, 3'b010);
    assert_edge = clk_edge_at(address_ps) + 1 + offset;
    if (assert_edge < clk_cycle + 2)
      assert_edge = clk_cycle + 2;
    host_edge = (mode == MODE_BOTH) ? hclk_edge_at(clk_edge_ps(assert_edge)) + $urandom_range(0, 4) - 1
                                    : hclk_edge_at(address_ps) + offset;
    if (host_edge < hclk_cycle + 2)
      host_edge = hclk_cycle + 2;
    batch_size = 1;
    batch[0] = first_transfer;
    if (mode == MODE_CORE) begin
      release_edge = assert_edge + 8;
      follow.not_before_ps = hclk_edge_ps(hclk_edge_at(clk_edge_ps(release_edge) - 1)) + HCLK_DRIVE_PS;
      batch_size = 2;
      batch[1] = follow;
    end
    fork
      begin
        bus_transact(mode == MODE_CORE ? 1 : 2);
        first_transfer = batch[0];
        if (mode == MODE_CORE)
          follow_result = batch[1];
      end
      if (mode != MODE_HOST)
        core_reset_at(assert_edge, 8, 1'b1);
      if (mode != MODE_CORE)
        host_reset_at(host_edge, follow, mode == MODE_HOST);
    join
    if (mode != MODE_CORE)
      follow_result = follow_done;
    wait_all_done();

    // read-back once both sides have recovered
    repeat (12) hclk_next();
    bus_read(target);
    if (target < 16'h8000)
      bus_read(pmem_address(lane, line, (word + $urandom_range(1, 3)) % 4));
    if (follow_result.write)
      bus_read(follow_result.address);
    if (probing) begin
      bus_read(probe);
      bus_read(xbar);
    end
    if (mode != MODE_HOST) begin
      bus_read(REG_LENGTH);
      bus_read(REG_STEPS);
      bus_read(REG_STATUS);
    end
    if (errors > errors_before)
      $display("reset round above: mode %0d offset %0d write %0d background %0d", mode, offset, write_access, background);
  endtask

  // the write's address phase is taken on an hclk edge that falls in the given slot of the clk period
  task automatic state_write_round(int offset, int slot, int slots, int lane, int number, output int response,
                                   output bit landed);
    logic [15:0] entry = lane_address(lane, number);
    logic [31:0] old_value = $urandom;
    logic [31:0] new_value = old_value ^ {8'($urandom), 24'($urandom_range(1, 32'hFF_FFFF))};
    logic [31:0] old_view = stored_view(entry, old_value);
    logic [31:0] new_view = stored_view(entry, new_value);
    transfer_t written;
    transfer_t read;
    longint address_ps;
    longint phase;
    int assert_edge;

    wait_all_done();
    bus_write(entry, old_value);

    // address phase two hclk edges ahead, so that rst_n can fall before it
    hclk_align();
    address_ps = now_ps() + 2 * HCLK_PS - HCLK_DRIVE_PS;
    phase = (address_ps - clk_first_ps) % clk_ps;
    while (phase * slots / clk_ps != slot) begin
      hclk_next();
      address_ps = now_ps() + 2 * HCLK_PS - HCLK_DRIVE_PS;
      phase = (address_ps - clk_first_ps) % clk_ps;
    end
    assert_edge = clk_edge_at(address_ps) + 1 + offset;
    batch_size = 1;
    batch[0] = make_transfer(1'b1, entry, new_value, 3'b010);
    batch[0].not_before_ps = now_ps() + HCLK_PS / 2;
    fork
      bus_transact(1);
      core_reset_at(assert_edge, 8, 1'b0);
    join
    written = batch[0];
    response = written.response;
    landed = 1'b0;

    // read-back once both sides have recovered
    repeat (12) hclk_next();
    batch_size = 1;
    batch[0] = make_transfer(1'b0, entry, 32'd0, 3'b010);
    bus_transact(0);
    read = batch[0];
    if (read.response != OKAY) begin
      fail($sformatf("read-back of %04h ends %s", entry, response_name(read.response)));
      board_forget(entry);
    end else begin
      if (read.rdata !== new_view && !(written.response == ERROR && read.rdata === old_view))
        fail($sformatf("write of %08h to %04h ends %s with rst_n at clk offset %0d, address phase %0d ps after clk; reads %08h, old %08h",
                       new_view, entry, response_name(written.response), offset, phase, read.rdata, old_view));
      landed = read.rdata === new_view;
      board_store(entry, read.rdata);
    end
  endtask

  task automatic test_resets();
    logic [15:0] address;
    int response;
    bit landed;
    int okay_count = 0;
    int error_count = 0;
    int error_landed = 0;
    prepare_programs();

    // rst_n alone over every clk cycle of a crossing
    for (int offset = -2; offset <= 22; offset++)
      reset_round(MODE_CORE, offset, (offset + seed) % 3 != 0, (offset + seed) % 4 == 0);

    // rst_n alone on a state-entry write at six clk phases an offset, from ahead of the request synchronizer
    // to past an acknowledge of ten hclk cycles (21 clk)
    for (int offset = -2; offset <= 22; offset++)
      for (int slot = 0; slot < 6; slot++) begin
        state_write_round(offset, slot, 6, (seed + offset + 3 * slot) & 7, (5 * seed + 7 * offset + 13 * slot) & 31,
                          response, landed);
        if (response == OKAY)
          okay_count++;
        else begin
          error_count++;
          error_landed += landed;
        end
      end
    $display("state write sweep: %0d OKAY, %0d ERROR, %0d of them written", okay_count, error_count, error_landed);

    // hresetn alone over every hclk cycle of a crossing
    for (int offset = 1; offset <= 12; offset++)
      reset_round(MODE_HOST, offset, (offset + seed) % 3 != 0, (offset + seed) % 2 == 0);

    // both together
    for (int offset = -2; offset <= 22; offset++)
      reset_round(MODE_BOTH, offset, 1'b1, (offset + seed) % 4 == 1);

    // a long rst_n refuses every transfer
    wait_all_done();
    address = pmem_address($urandom_range(0, 7), 200, 1);
    bus_write(address, $urandom);
    fork
      core_reset_at(clk_cycle + 2, 60, 1'b1);
      begin
        repeat (12) hclk_next();
        bus_write(address, $urandom);
        bus_read(address);
        bus_read(REG_LENGTH);
      end
    join
    wait_all_done();
    repeat (12) hclk_next();
    bus_read(address);
    bus_read(REG_STEPS);
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    if (!$value$plusargs("seed=%d", seed))
      seed = name_seed(test_name);
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.943;
    void'($urandom(seed));
    clk_ps = int'(period_ns * 1000.0);
    clk_high_ps = clk_ps / 2;
    clk_drive_ps = clk_ps / 4;
    clk_first_ps = 1000;
    hclk_first_ps = 1000 + $urandom_range(0, HCLK_PS - 1);
    $display("test %s seed %0d clk %0d ps hclk phase %0d ps", test_name, seed, clk_ps, hclk_first_ps - 1000);
    if (test_name == "power_virus")
      watchdog_ns = 600_000;
    else if (test_name inside {"ahb_protocol", "step_protocol", "resets"})
      watchdog_ns = 100_000;
    else
      watchdog_ns = 300_000;

    fork
      run_clk();
      run_hclk();
      bus_server();
      watchdog();
    join_none

    // both resets from time zero
    repeat (16) @(posedge clk);
    #(ns(clk_drive_ps - RESET_DRIVE_PS));
    rst_n = 1'b1;
    @(posedge hclk);
    #(ns(HCLK_DRIVE_PS - RESET_DRIVE_PS));
    hresetn = 1'b1;
    repeat (24) hclk_next();

    if (test_name == "power_virus") begin
      run_case("power_virus");
      if (!power_marked) begin
        if (power_candidate >= 0)
          print_power_window(power_candidate);
        else
          fail("power_virus ran no 256-instruction step");
      end
    end else if (test_name == "sustained") begin
      run_case("sustained");
      if (!step_cycles_printed)
        fail("sustained printed no step_cycles figure");
    end else if (test_name == "ahb_memory" || test_name == "overflow" || test_name == "imports" || test_name == "pwl_compare")
      run_case(test_name);
    else if (test_name == "ahb_protocol")
      test_ahb_protocol();
    else if (test_name == "step_protocol")
      test_step_protocol();
    else if (test_name == "resets")
      test_resets();
    else
      fail($sformatf("unknown test '%s'", test_name));
    wait_all_done();
    repeat (4) clk_next();
    $display("FIGURE cycles %0d", clk_cycle);
    finish_run();
  end

endmodule
