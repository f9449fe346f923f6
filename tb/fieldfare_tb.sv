// Fieldfare chip testbench

`timescale 1ns / 1ps

module fieldfare_tb;

  import fieldfare_tb_pkg::*;

  // Clocks
  localparam realtime PIX_PERIOD = 20.0;
  localparam realtime TCK_PERIOD = 100.0;
  realtime clk_period = 8.333;
  logic clk = 1'b0;
  logic pix_clk = 1'b0;
  logic jtag_tck = 1'b0;
  bit pix_clk_run = 1'b1;
  bit pix_clk_reset = 1'b1;
  bit tck_run = 1'b1;
  logic rst_n = 1'b1;
  logic test_mode = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period));
  end

  always #(clk_period / 2) clk = ~clk;

  // Run pix_clk only while the camera sends and jtag_tck only in runs that use the TAP, because
  // every idle edge costs simulation time. pix_clk also runs during the power-on reset, because a
  // simulator resets a flop only on an edge, and a random start may already hold the pix_clk reset low.
  always begin
    wait ((pix_clk_run && cam.clock_on) || pix_clk_reset);
    #(PIX_PERIOD / 2) pix_clk = 1'b1;
    #(PIX_PERIOD / 2) pix_clk = 1'b0;
  end

  always begin
    wait (tck_run);
    #(TCK_PERIOD / 2) jtag_tck = 1'b1;
    #(TCK_PERIOD / 2) jtag_tck = 1'b0;
  end

  // Time of the last rising pix_clk edge with pix_lval high in ROI line 63
  realtime line_end_time = 0.0;

  always @(posedge pix_clk) begin
    if (cam.lval === 1'b1 && cam.line == cam.roi_y + 63) begin
      line_end_time = $realtime;
    end
  end

  // Hosts, camera and monitors
  spi_host spi (
    .clk(clk),
    .rst_n(rst_n)
  );

  camera cam (.pix_clk(pix_clk));

  jtag_host jtag (.tck(jtag_tck));

  logic st_ready;
  logic st_busy;
  logic st_match;
  logic st_error;
  logic [7:0] scan_out;

  status_monitor monitor (
    .clk(clk),
    .rst_n(rst_n),
    .st_ready(st_ready),
    .st_busy(st_busy),
    .st_match(st_match),
    .st_error(st_error)
  );

  fieldfare_chip dut (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .scan_en(1'b0),
    .scan_in(8'h00),
    .scan_out(scan_out),
    .pix_clk(pix_clk),
    .pix_data(cam.data),
    .pix_lval(cam.lval),
    .pix_fval(cam.fval),
    .spi_sclk(spi.sclk),
    .spi_cs_n(spi.cs_n),
    .spi_mosi(spi.mosi),
    .spi_miso(spi.miso),
    .jtag_tck(jtag_tck),
    .jtag_tms(jtag.tms),
    .jtag_tdi(jtag.tdi),
    .jtag_tdo(jtag.tdo),
    .jtag_trst_n(jtag.trst_n),
    .st_ready(st_ready),
    .st_busy(st_busy),
    .st_match(st_match),
    .st_error(st_error)
  );

  // Bookkeeping
  string test_name = "";
  string run_name = "";
  int errors = 0;
  int scan_errors = 0;
  longint cycle = 0;
  logic reset_seen = 1'b0;

  // Check that the scan outputs stay low outside test mode. In a netlist with stitched chains they
  // show the chain ends while test_mode is high, and up to the clock edge at which it falls.
  logic test_mode_before = 1'b0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    test_mode_before <= test_mode;
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
    if (reset_seen && rst_n && !test_mode && !test_mode_before && scan_out !== 8'h00 && scan_errors < 5) begin
      $display("[%0t] ERROR: scan_out is %h in functional mode", $time, scan_out);
      scan_errors <= scan_errors + 1;
    end
  end

  function automatic void fail(input string message);
    $display("[%0t] ERROR: %s", $time, message);
    errors++;
  endfunction

  // Checks that return their error count
  function automatic int unmet(input bit condition, input string message);
    if (condition) begin
      return 0;
    end
    $display("[%0t] ERROR: %s", $time, message);
    return 1;
  endfunction

  function automatic int differs(input string what, input longint got, input longint want);
    if (got == want) begin
      return 0;
    end
    $display("[%0t] ERROR: %s is %0d (0x%0h), expected %0d (0x%0h)", $time, what, got, got, want, want);
    return 1;
  endfunction

  function automatic void note(input string message);
    $display("[%0t] %s: %s", $time, test_name, message);
  endfunction

  // The run ends in one place, after a test completes or stops
  bit done = 1'b0;
  bit aborted = 1'b0;

  initial begin
    int total;
    wait (done || aborted);
    if (!aborted) begin
      repeat (20) @(posedge clk);
    end
    total = errors + spi.errors + jtag.errors + scan_errors;
    if (total == 0) begin
      $display("[%0t] %s: %0d clk cycles", $time, run_name, cycle);
      $display("BENCH PASS");
    end else begin
      $display("[%0t] %s: %0d errors", $time, run_name, total);
      $display("BENCH FAIL");
    end
    $finish;
  end

  // Stop a test that cannot go on
  task automatic abort(input string message);
    fail(message);
    aborted = 1'b1;
    wait (!aborted);
  endtask

  task automatic cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  // Watchdog
  realtime watchdog_us = 12000.0;

  initial begin
    void'($value$plusargs("watchdog_us=%f", watchdog_us));
    #(watchdog_us * 1000.0);
    abort($sformatf("watchdog expired after %0.0f us", watchdog_us));
  end

  // Case files
  logic [7:0] case_roi[4096];
  logic [7:0] case_tmpl[32768];
  logic [43:0] case_stats[32];
  logic [7:0] case_config[8];
  logic [15:0] case_expect[9];
  string case_name = "";
  string case_names[$];

  // What the chip holds, so that a run loads each template once
  logic [7:0] chip_tmpl[32768];
  bit chip_tmpl_loaded[32] = '{default: 1'b0};
  int chip_tmpl_rows[32] = '{default: 0};
  bit chip_stats_loaded[32] = '{default: 1'b0};
  logic [43:0] chip_stats[32];
  int match_level = 32768;

  task automatic open_check(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      abort($sformatf("cannot open %s", path));
    end
    $fclose(handle);
  endtask

  // A case is named NAME, with @SHIFT, :LANE, +P, /FROM and ~ROW added as needed. SHIFT moves its
  // templates up by 16, into the other scale, which only adds 16 to RES_TEMPLATE. LANE starts the
  // rectangle at the best column minus LANE, so that the best sits in that lane, since a smaller
  // rectangle that still holds the best gives the same result with fewer passes. +P searches with
  // pruning, which must not change the result. /FROM preloads only the templates from FROM on, and
  // ~ROW only their rows above ROW.
  int preload_from;
  int preload_rows;

  task automatic load_case(input string spec);
    string folder;
    string name;
    int shift;
    int lane;
    bit prune;
    name = spec;
    shift = 0;
    lane = -1;
    prune = 1'b0;
    preload_from = 0;
    preload_rows = 32;
    for (int i = spec.len() - 1; i > 0; i--) begin
      if (spec[i] == "@" || spec[i] == ":" || spec[i] == "+" || spec[i] == "/" || spec[i] == "~") begin
        if (spec[i] == "@") begin
          shift = spec.substr(i + 1, spec.len() - 1).atoi();
        end else if (spec[i] == ":") begin
          lane = spec.substr(i + 1, spec.len() - 1).atoi();
        end else if (spec[i] == "/") begin
          preload_from = spec.substr(i + 1, spec.len() - 1).atoi();
        end else if (spec[i] == "~") begin
          preload_rows = spec.substr(i + 1, spec.len() - 1).atoi();
        end else begin
          prune = 1'b1;
        end
        name = spec.substr(0, i - 1);
      end
    end
    folder = {"tests/cases/", name, "/"};
    open_check({folder, "roi.hex"});
    open_check({folder, "tmpl.hex"});
    open_check({folder, "stats.hex"});
    open_check({folder, "config.hex"});
    open_check({folder, "expect.hex"});
    $readmemh({folder, "roi.hex"}, case_roi);
    $readmemh({folder, "tmpl.hex"}, case_tmpl);
    $readmemh({folder, "stats.hex"}, case_stats);
    $readmemh({folder, "config.hex"}, case_config);
    $readmemh({folder, "expect.hex"}, case_expect);
    case_name = spec;
    if (prune) begin
      case_config[6] = 8'h01;
    end
    if (shift != 0) begin
      if (shift != 16 || case_config[5] > 15) begin
        abort($sformatf("case %s cannot move its templates by %0d", spec, shift));
      end
      for (int t = int'(case_config[5]); t >= int'(case_config[4]); t--) begin
        for (int i = 0; i < 1024; i++) begin
          case_tmpl[(t + shift) * 1024 + i] = case_tmpl[t * 1024 + i];
        end
        case_stats[t + shift] = case_stats[t];
      end
      case_config[4] += 8'(shift);
      case_config[5] += 8'(shift);
      case_expect[2] += 16'(shift);
    end
    if (lane >= 0) begin
      if (case_expect[0] < case_config[0] + lane) begin
        abort($sformatf("case %s has its best at column %0d, too near its first column for lane %0d", spec,
                        case_expect[0], lane));
      end
      case_config[0] = 8'(case_expect[0] - lane);
      case_expect[8] = 16'(coarse_passes(case_config[0], case_config[1], case_config[2], case_config[3],
                                         case_config[4], case_config[5]));
    end
    if (case_config[0] > case_config[1] || case_config[2] > case_config[3] || case_config[4] > case_config[5]
        || case_config[1] > 31 || case_config[3] > 31 || case_config[5] > 31) begin
      abort($sformatf("case %s has a bad range", spec));
    end
    foreach (case_roi[i]) begin
      cam.roi[i] = case_roi[i];
    end
    note($sformatf("case %s: x %0d..%0d y %0d..%0d t %0d..%0d prune %0d, expect (%0d, %0d) t %0d q %0d",
                   spec, case_config[0], case_config[1], case_config[2], case_config[3], case_config[4],
                   case_config[5], case_config[6], case_expect[0], case_expect[1], case_expect[2],
                   case_expect[3]));
  endtask

  function automatic result_t case_result();
    result_t result;
    result = '{default: 0};
    result.x = case_expect[0];
    result.y = case_expect[1];
    result.tmpl = case_expect[2];
    result.score = case_expect[3];
    result.dx = case_expect[4];
    result.dy = case_expect[5];
    result.da = case_expect[6];
    result.flags = case_expect[7] & 16'h3F;
    result.passes = case_expect[8];
    return result;
  endfunction

  // Names from a plusarg, separated by commas
  function automatic void split_list(input string text, output string items[$]);
    int start;
    items = {};
    start = 0;
    for (int i = 0; i <= text.len(); i++) begin
      if (i == text.len() || text[i] == ",") begin
        if (i > start) begin
          items.push_back(text.substr(start, i - 1));
        end
        start = i + 1;
      end
    end
  endfunction

  task automatic take_cases(input int least);
    string text;
    text = "";
    void'($value$plusargs("case=%s", text));
    split_list(text, case_names);
    if (case_names.size() < least) begin
      abort($sformatf("+case= names %0d cases, this run needs %0d", case_names.size(), least));
    end
  endtask

  // Templates that the SRAM model placed during the power-on reset (+preload=)
  task automatic take_preload();
    string text;
    string names[$];
    text = "";
    void'($value$plusargs("preload=%s", text));
    split_list(text, names);
    foreach (names[n]) begin
      load_case(names[n]);
      for (int t = case_config[4]; t <= case_config[5]; t++) begin
        if (t < preload_from) begin
          continue;
        end
        for (int i = 0; i < preload_rows * 32; i++) begin
          chip_tmpl[t * 1024 + i] = case_tmpl[t * 1024 + i];
        end
        chip_tmpl_loaded[t] = 1'b1;
        chip_tmpl_rows[t] = preload_rows;
      end
    end
  endtask

  // Frame and result numbers that the next search should report
  int frame_number = 0;
  int result_number = 0;

  // Reset, with the release away from any clk edge
  task automatic pulse_reset(input real periods);
    rst_n = 1'b0;
    #(clk_period * periods);
    rst_n = 1'b1;
    foreach (chip_stats_loaded[i]) begin
      chip_stats_loaded[i] = 1'b0;
    end
    match_level = 32768;
    frame_number = 0;
    result_number = 0;
  endtask

  // The interface allows the first transfer 4 cycles after the release
  task automatic reset_chip();
    pulse_reset(2.6);
    #(34.0);
  endtask

  // Register access
  task automatic write_reg(input logic [7:0] address, input logic [7:0] value);
    spi.write_reg(address, value);
  endtask

  task automatic read_reg(input logic [7:0] address, output logic [7:0] value);
    spi.read_reg(address, value);
  endtask

  task automatic expect_reg(input logic [7:0] address, input logic [7:0] want, input string what);
    logic [7:0] value;
    spi.read_reg(address, value);
    if (value !== want) begin
      fail($sformatf("%s (0x%02h) is 0x%02h, expected 0x%02h", what, address, value, want));
    end
  endtask

  task automatic expect_error(input logic [7:0] want, input string what);
    expect_reg(REG_ERROR, want, {"ERROR after ", what});
  endtask

  task automatic clear_errors();
    write_reg(REG_ERROR, 8'hFF);
  endtask

  task automatic command(input logic [7:0] bits);
    write_reg(REG_COMMAND, bits);
  endtask

  // A read burst stays at TMPL_DATA, so the map is read in two bursts around it
  task automatic read_map(input int last, output logic [7:0] map[64]);
    logic [7:0] data[$];
    spi.read_bytes(8'h00, 22, data);
    for (int i = 0; i < 22; i++) begin
      map[i] = data[i];
    end
    map[22] = 8'h00;
    spi.read_bytes(8'h17, last - 22, data);
    for (int i = 23; i <= last; i++) begin
      map[i] = data[i - 23];
    end
  endtask

  task automatic expect_reset_map(input int last, input string what);
    logic [7:0] map[64];
    read_map(last, map);
    for (int address = 0; address <= last; address++) begin
      if (address != int'(REG_TMPL_DATA) && map[address] !== reset_value(address)) begin
        fail($sformatf("register 0x%02h is 0x%02h after %s, reset value 0x%02h", address, map[address], what,
                       reset_value(address)));
      end
    end
  endtask

  task automatic set_range(input int x_first, input int x_last, input int y_first, input int y_last,
                           input int t_first, input int t_last);
    spi.write_bytes(REG_X_FIRST, '{8'(x_first), 8'(x_last), 8'(y_first), 8'(y_last), 8'(t_first), 8'(t_last)});
  endtask

  task automatic commit_range(input int x_first, input int x_last, input int y_first, input int y_last,
                              input int t_first, input int t_last);
    set_range(x_first, x_last, y_first, y_last, t_first, t_last);
    command(COMMAND_RANGE_COMMIT);
  endtask

  task automatic commit_case_range();
    commit_range(case_config[0], case_config[1], case_config[2], case_config[3], case_config[4], case_config[5]);
  endtask

  task automatic set_roi_origin(input int x, input int y);
    spi.write_bytes(REG_ROI_X, '{8'(x), 8'(x >> 8), 8'(y), 8'(y >> 8)});
    command(COMMAND_ROI_COMMIT);
    cam.roi_x = x;
    cam.roi_y = y;
  endtask

  // One burst writes TMPL_ADDR and then streams the template from pixel first through TMPL_DATA
  task automatic load_template(input int index, input int first);
    logic [7:0] data[$];
    logic [14:0] pointer;
    pointer = 15'(index * 1024 + first);
    data = {pointer[7:0], 8'(pointer[14:8])};
    for (int i = first; i < 1024; i++) begin
      data.push_back(case_tmpl[index * 1024 + i]);
      chip_tmpl[index * 1024 + i] = case_tmpl[index * 1024 + i];
    end
    spi.write_bytes(REG_TMPL_ADDR, data);
    chip_tmpl_loaded[index] = 1'b1;
    chip_tmpl_rows[index] = 32;
  endtask

  task automatic load_stats(input int index);
    logic [43:0] stats;
    stats = case_stats[index];
    spi.write_bytes(REG_STAT_INDEX, '{8'(index), stats[7:0], stats[15:8], 8'(stats[17:16]), stats[25:18],
                                      stats[33:26], stats[41:34], 8'(stats[43:42])});
    chip_stats[index] = stats;
    chip_stats_loaded[index] = 1'b1;
  endtask

  // Load what differs from the chip's copy, then mark the templates valid
  task automatic load_case_templates(input int t_first, input int t_last);
    int loaded;
    loaded = 0;
    for (int t = t_first; t <= t_last; t++) begin
      int first;
      first = 0;
      if (chip_tmpl_loaded[t]) begin
        while (first < chip_tmpl_rows[t] * 32 && chip_tmpl[t * 1024 + first] == case_tmpl[t * 1024 + first]) begin
          first++;
        end
      end
      if (first < 1024) begin
        load_template(t, first);
        loaded++;
      end
      if (!chip_stats_loaded[t] || chip_stats[t] != case_stats[t]) begin
        load_stats(t);
      end
    end
    command(COMMAND_TMPL_VALID);
    note($sformatf("templates %0d..%0d valid, %0d loaded", t_first, t_last, loaded));
  endtask

  // BIST leaves every template word 0
  function automatic void forget_templates();
    foreach (chip_tmpl_loaded[i]) begin
      chip_tmpl_loaded[i] = 1'b0;
    end
  endfunction

  // Results
  function automatic result_t parse_result(input logic [7:0] data[$]);
    result_t result;
    result.x = data[0];
    result.y = data[1];
    result.tmpl = data[2];
    result.score = {data[4], data[3]};
    result.dx = {data[6], data[5]};
    result.dy = {data[8], data[7]};
    result.da = {data[10], data[9]};
    result.flags = data[11];
    result.frame = data[12];
    result.count = data[13];
    result.passes = {data[15], data[14]};
    result.cycles = {data[21], data[20], data[19]};
    return result;
  endfunction

  task automatic read_result(output result_t result);
    logic [7:0] data[$];
    spi.read_bytes(REG_RES_X, 22, data);
    result = parse_result(data);
  endtask

  function automatic string result_text(input result_t result);
    return $sformatf("(%0d, %0d) t %0d q %0d dx %0d dy %0d da %0d flags %02h frame %0d count %0d passes %0d cycles %0d",
                     result.x, result.y, result.tmpl, result.score, $signed(result.dx), $signed(result.dy),
                     $signed(result.da), result.flags, result.frame, result.count, result.passes, result.cycles);
  endfunction

  // Compare the search fields. MATCH follows the score and MATCH_LEVEL.
  function automatic int result_errors(input string label, input result_t got, input result_t want,
                                       input int level);
    int count;
    int want_flags;
    want_flags = want.flags | ((want.score >= level) ? int'(FLAG_MATCH) : 0);
    count = differs({label, " RES_X"}, got.x, want.x);
    count += differs({label, " RES_Y"}, got.y, want.y);
    count += differs({label, " RES_TEMPLATE"}, got.tmpl, want.tmpl);
    count += differs({label, " RES_SCORE"}, got.score, want.score);
    count += differs({label, " RES_DX"}, $signed(got.dx), $signed(want.dx));
    count += differs({label, " RES_DY"}, $signed(got.dy), $signed(want.dy));
    count += differs({label, " RES_DA"}, $signed(got.da), $signed(want.da));
    count += differs({label, " RES_FLAGS"}, got.flags, want_flags);
    count += differs({label, " RES_PASSES"}, got.passes, want.passes);
    return count;
  endfunction

  function automatic void compare_result(input string label, input result_t got, input result_t want);
    errors += result_errors(label, got, want, match_level);
  endfunction

  // Offsets stay within half a step and agree with their flags
  function automatic int offset_errors(input string label, input result_t got);
    int count;
    logic [15:0] offsets[3];
    count = 0;
    offsets = '{got.dx, got.dy, got.da};
    for (int i = 0; i < 3; i++) begin
      count += unmet($signed(offsets[i]) >= -128 && $signed(offsets[i]) <= 128,
                     $sformatf("%s offset %0d is %0d, outside -128..128", label, i, $signed(offsets[i])));
      if (got.flags & (1 << (2 * i))) begin
        count += unmet(offsets[i] == 0,
                       $sformatf("%s offset %0d is %0d with its EDGE flag", label, i, $signed(offsets[i])));
      end
      count += unmet((got.flags & (3 << (2 * i))) != (3 << (2 * i)),
                     $sformatf("%s offset %0d has EDGE and CLAMP", label, i));
    end
    return count;
  endfunction

  // Waits on the status pins, each with a limit
  task automatic wait_ready(input int rises_before, input int timeout_cycles, input string what);
    int waited;
    waited = 0;
    while (monitor.ready_rises == rises_before && waited < timeout_cycles) begin
      @(posedge clk);
      waited++;
    end
    if (monitor.ready_rises == rises_before) begin
      abort($sformatf("no result for %s within %0d cycles", what, timeout_cycles));
    end
  endtask

  task automatic wait_busy(input int rises_before, input int timeout_cycles, input string what);
    int waited;
    waited = 0;
    while (monitor.busy_rises == rises_before && waited < timeout_cycles) begin
      @(posedge clk);
      waited++;
    end
    if (monitor.busy_rises == rises_before) begin
      abort($sformatf("st_busy did not rise for %s within %0d cycles", what, timeout_cycles));
    end
  endtask

  task automatic wait_idle(input int timeout_cycles, input string what);
    int waited;
    waited = 0;
    while (st_busy !== 1'b0 && waited < timeout_cycles) begin
      @(posedge clk);
      waited++;
    end
    if (st_busy !== 1'b0) begin
      abort($sformatf("st_busy still high after %s, %0d cycles", what, timeout_cycles));
    end
    cycles(2);
  endtask

  function automatic int search_timeout(input int passes);
    return (passes + 9) * 1400 + 20000;
  endfunction

  task automatic expect_frame_waiting(input bit waiting, input string what);
    logic [7:0] status;
    cycles(8);
    read_reg(REG_STATUS, status);
    errors += unmet(((status & STATUS_FRAME_WAITING) != 0) == waiting,
                    $sformatf("STATUS 0x%02h after %s, FRAME_WAITING should be %0d", status, what, waiting));
  endtask

  // Buffer states, compared as a pair
  task automatic expect_buffers(input int first, input int second, input string what);
    logic [7:0] value;
    int low;
    int high;
    read_reg(REG_BUFFERS, value);
    low = value[1:0];
    high = value[3:2];
    if (!((low == first && high == second) || (low == second && high == first))) begin
      fail($sformatf("BUFFERS 0x%02h after %s, expected states %0d and %0d", value, what, first, second));
    end
  endtask

  task automatic expect_counters(input int captured, input int skipped, input int discarded, input string what);
    logic [7:0] data[$];
    spi.read_bytes(REG_FRAMES_CAPTURED, 3, data);
    errors += differs({"FRAMES_CAPTURED after ", what}, data[0], captured);
    errors += differs({"FRAMES_SKIPPED after ", what}, data[1], skipped);
    errors += differs({"FRAMES_DISCARDED after ", what}, data[2], discarded);
  endtask

  // Search the loaded case on a new frame and check every result register
  realtime search_start_time;
  realtime search_end_time;

  // The frame of the next case can be captured while a search runs, into the other buffer
  bit frame_ahead = 1'b0;
  logic [7:0] next_roi[4096];

  task automatic send_frame_ahead(input string spec);
    string name;
    name = spec;
    for (int i = 1; i < spec.len(); i++) begin
      if (spec[i] inside {"@", ":", "+", "/", "~"}) begin
        name = spec.substr(0, i - 1);
        break;
      end
    end
    $readmemh({"tests/cases/", name, "/roi.hex"}, next_roi);
    foreach (next_roi[i]) begin
      cam.roi[i] = next_roi[i];
    end
    fork
      cam.send_frame();
    join_none
    frame_ahead = 1'b1;
  endtask

  task automatic search_case(input bit prune, output result_t result, input string next_spec = "");
    int rises;
    int busy_before;
    logic [7:0] status;
    frame_number++;
    result_number++;
    write_reg(REG_CONTROL, CONTROL_CAPTURE_EN | (prune ? CONTROL_PRUNE_EN : 8'h00));
    if (frame_ahead) begin
      wait (cam.served == cam.requests);
      frame_ahead = 1'b0;
    end else begin
      cam.send_frame();
    end
    expect_frame_waiting(1'b1, "a frame");
    rises = monitor.ready_rises;
    busy_before = monitor.busy_rises;
    search_start_time = $realtime;
    command(COMMAND_START);
    wait_busy(busy_before, 200, "a start");
    if (next_spec != "") begin
      send_frame_ahead(next_spec);
    end
    wait_ready(rises, search_timeout(case_expect[8]), case_name);
    search_end_time = $realtime;
    cycles(8);
    errors += unmet(st_busy === 1'b0, "st_busy still high with the result");
    errors += unmet(st_ready === 1'b1, "st_ready low with a new result");
    read_reg(REG_STATUS, status);
    errors += unmet((status & (STATUS_RESULT_NEW | STATUS_BUSY)) == STATUS_RESULT_NEW,
                    $sformatf("STATUS 0x%02h with a new result", status));
    read_result(result);
    note($sformatf("%s prune %0d: %s", case_name, prune, result_text(result)));
    compare_result($sformatf("%s prune %0d", case_name, prune), result, case_result());
    errors += offset_errors(case_name, result);
    errors += differs("RES_FRAME", result.frame, frame_number);
    errors += differs("RES_COUNT", result.count, result_number);
    errors += unmet(result.cycles >= 1, "RES_CYCLES is 0");
    if (!prune) begin
      errors += unmet(result.cycles >= 1024 * result.passes,
                      $sformatf("RES_CYCLES %0d is below 1,024 cycles for each of %0d unpruned passes",
                                result.cycles, result.passes));
    end

    // Reading RES_X cleared RESULT_NEW, and the pins follow within the hold time
    cycles(24);
    read_reg(REG_STATUS, status);
    errors += unmet((status & (STATUS_RESULT_NEW | STATUS_BUSY)) == 0,
                    $sformatf("STATUS 0x%02h after the result was read", status));
    errors += unmet((status & STATUS_RESULT_ANY) != 0,
                    $sformatf("STATUS 0x%02h has no RESULT_ANY after a result", status));
    errors += unmet(st_ready === 1'b0, "st_ready still high after RES_X was read");
    errors += unmet(st_match === (result.score >= match_level),
                    $sformatf("st_match is %b for score %0d", st_match, result.score));
    expect_error(8'h00, "a search");
    errors += unmet(st_error === 1'b0, "st_error high after a clean search");
  endtask

  task automatic set_match_level(input int level);
    spi.write_bytes(REG_MATCH_LEVEL, '{8'(level), 8'(level >> 8)});
    match_level = level;
  endtask

  task automatic prepare_case(input string name);
    load_case(name);
    load_case_templates(case_config[4], case_config[5]);
    commit_case_range();
  endtask

  // Further cases of a run, each checked against the model on its own frame
  task automatic check_cases(input int first);
    result_t result;
    for (int i = first; i < case_names.size(); i++) begin
      prepare_case(case_names[i]);
      search_case(case_config[6][0], result, i + 1 < case_names.size() ? case_names[i + 1] : "");
    end
  endtask

  // Sustained unpruned search; its mean pass length is the throughput figure
  task automatic test_workload();
    result_t result;
    longint busy_cycles;
    take_cases(1);
    set_roi_origin(cam.roi_x, cam.roi_y);
    prepare_case(case_names[0]);
    search_case(1'b0, result);
    busy_cycles = monitor.busy_fall_cycle - monitor.busy_rise_cycle;
    note($sformatf("%0d passes in %0d cycles, st_busy high for %0d cycles", result.passes, result.cycles,
                   busy_cycles));
    errors += unmet(busy_cycles + 16 >= result.cycles,
                    $sformatf("RES_CYCLES %0d exceeds the st_busy time %0d", result.cycles, busy_cycles));
    if (result.passes > 0) begin
      $display("FIGURE pass_cycles %0d", (result.cycles + result.passes - 1) / result.passes);
      $display("FIGURE search_start_ns %0d", longint'(search_start_time));
      $display("FIGURE search_end_ns %0d", longint'(search_end_time));
    end else begin
      fail("RES_PASSES is 0, no pass length to report");
    end
    check_cases(1);
  endtask

  // Pruned and unpruned searches of one case agree with each other and with the model
  task automatic test_pruned();
    result_t result;
    result_t pruned;
    result_t unpruned;
    bit have_pruned;
    bit have_unpruned;
    bit prune;
    have_pruned = 1'b0;
    have_unpruned = 1'b0;
    take_cases(1);
    cam.compact_shape();
    set_roi_origin(cam.roi_x, cam.roi_y);
    foreach (case_names[i]) begin
      prepare_case(case_names[i]);
      prune = case_config[6][0];
      for (int run = 0; run < (case_names.size() == 1 ? 2 : 1); run++) begin
        string next;
        next = "";
        if (case_names.size() == 1 && run == 0) begin
          next = case_names[0];
        end else if (i + 1 < case_names.size()) begin
          next = case_names[i + 1];
        end
        search_case(prune, result, next);
        if (prune) begin
          pruned = result;
          have_pruned = 1'b1;
        end else begin
          unpruned = result;
          have_unpruned = 1'b1;
        end
        prune = !prune;
      end
    end
    if (!have_pruned || !have_unpruned) begin
      abort("the cases give no pair of pruned and unpruned searches");
    end
    compare_result("pruned against unpruned", pruned, unpruned);
    note($sformatf("cycles pruned %0d, unpruned %0d", pruned.cycles, unpruned.cycles));
    errors += unmet(pruned.cycles < unpruned.cycles,
                    $sformatf("pruning saved no cycles (%0d pruned, %0d unpruned)", pruned.cycles,
                              unpruned.cycles));
  endtask

  // Refinement cases, each as the model gives it
  task automatic test_refine();
    take_cases(1);
    cam.compact_shape();
    set_roi_origin(cam.roi_x, cam.roi_y);
    check_cases(0);
  endtask

  // Frames faster than the search, skipped and discarded frames, and which frame each search took
  task automatic test_buffers();
    result_t first;
    result_t result;
    int template_index;
    int rises;
    int busy_before;
    logic [7:0] status;

    note("start right after reset");
    command(COMMAND_TMPL_VALID);
    command(COMMAND_START);
    expect_error(ERROR_NO_FRAME, "a start with no frame");
    expect_buffers(BUFFER_EMPTY, BUFFER_EMPTY, "a refused start");
    expect_reg(REG_STATUS, STATUS_TMPL_OK, "STATUS after a refused start");
    expect_reg(REG_RES_COUNT, 8'h00, "RES_COUNT after a refused start");
    cycles(16);
    errors += unmet(st_error === 1'b1, "st_error low with ERROR set");
    errors += unmet(st_busy === 1'b0, "st_busy high after a refused start");
    write_reg(REG_ERROR, ERROR_NO_FRAME);
    expect_error(8'h00, "clearing NO_FRAME");
    cycles(16);
    errors += unmet(st_error === 1'b0, "st_error high with ERROR clear");

    // The case itself, then its first template over 28 passes, longer than two frames
    take_cases(1);
    cam.compact_shape();
    set_roi_origin(cam.roi_x, cam.roi_y);
    prepare_case(case_names[0]);
    search_case(case_config[6][0], result);
    template_index = case_config[4];
    commit_range(0, 31, 0, 13, template_index, template_index);
    write_reg(REG_CONTROL, CONTROL_AUTO_START | CONTROL_CAPTURE_EN);
    clear_errors();

    note("frames 2 to 4 arrive while search 2 runs, frame 4 replacing frame 3");
    busy_before = monitor.busy_rises;
    rises = monitor.ready_rises;
    cam.flat = 1'b0;
    cam.send_frame();
    wait_busy(busy_before, 400, "frame 2");
    cam.flat = 1'b1;
    cam.send_frame();
    cycles(8);
    expect_buffers(BUFFER_SEARCHING, BUFFER_FULL, "frame 3 during search 2");
    read_reg(REG_STATUS, status);
    errors += unmet((status & (STATUS_BUSY | STATUS_FRAME_WAITING)) == (STATUS_BUSY | STATUS_FRAME_WAITING),
                    $sformatf("STATUS 0x%02h with a frame waiting during a search", status));
    cam.flat = 1'b0;
    cam.send_frame();
    if (st_busy !== 1'b1) begin
      abort("search 2 ended before frame 4 completed, so the frames are too slow for this run");
    end
    expect_buffers(BUFFER_SEARCHING, BUFFER_FULL, "frame 4 during search 2");
    expect_counters(4, 1, 0, "frame 4 replaced frame 3");
    command(COMMAND_START);
    expect_error(ERROR_SKIPPED | ERROR_START_BUSY, "a start during a search");
    write_reg(REG_ERROR, ERROR_START_BUSY);
    wait_ready(rises, search_timeout(30), "search 2");
    rises = monitor.ready_rises;
    read_result(first);
    note($sformatf("search 2 %s", result_text(first)));
    errors += differs("search 2 RES_FRAME", first.frame, 2);
    errors += differs("search 2 RES_COUNT", first.count, 2);
    errors += differs("search 2 RES_PASSES", first.passes, 28);
    errors += unmet(first.score > 0, "search 2 scored 0 on a frame with content");
    errors += offset_errors("search 2", first);

    note("frames 5 and 6 arrive while search 3 runs on frame 4 in the other buffer");
    commit_range(first.x, first.x, first.y, first.y, template_index, template_index);
    cam.flat = 1'b1;
    cam.send_frame();
    cam.flat = 1'b0;
    cam.send_frame();
    if (st_busy !== 1'b1) begin
      abort("search 3 ended before frame 6 completed");
    end
    expect_counters(6, 2, 0, "frame 6 replaced frame 5");
    wait_ready(rises, search_timeout(30), "search 3");
    rises = monitor.ready_rises;
    read_result(result);
    note($sformatf("search 3 %s", result_text(result)));
    compare_result("search 3", result, first);
    errors += differs("search 3 RES_FRAME", result.frame, 4);
    errors += differs("search 3 RES_COUNT", result.count, 3);
    wait_ready(rises, search_timeout(1), "search 4");
    read_result(result);
    note($sformatf("search 4 %s", result_text(result)));
    first.passes = 1;
    compare_result("search 4 at the best position of search 2", result, first);
    errors += differs("search 4 RES_FRAME", result.frame, 6);
    errors += differs("search 4 RES_COUNT", result.count, 4);
    wait_idle(400, "search 4");
    expect_buffers(BUFFER_EMPTY, BUFFER_EMPTY, "search 4");
    expect_counters(6, 2, 0, "search 4");
    expect_error(ERROR_SKIPPED, "search 4");
    clear_errors();

    note("frame 8 falls short while frame 7 waits, and frame 9 then replaces frame 7");
    write_reg(REG_CONTROL, CONTROL_CAPTURE_EN);
    cam.send_frame();
    expect_buffers(BUFFER_FULL, BUFFER_EMPTY, "frame 7");
    cam.fval_end_line = cam.roi_y + 30;
    cam.send_frame();
    cam.fval_end_line = -1;
    expect_buffers(BUFFER_FULL, BUFFER_EMPTY, "frame 8");
    expect_counters(7, 2, 1, "frame 8");
    expect_error(ERROR_DISCARDED, "frame 8");
    clear_errors();
    cam.flat = 1'b1;
    cam.send_frame();
    cam.flat = 1'b0;
    expect_buffers(BUFFER_FULL, BUFFER_EMPTY, "frame 9");
    expect_counters(8, 3, 1, "frame 9");
    expect_error(ERROR_SKIPPED, "frame 9");
    clear_errors();
    rises = monitor.ready_rises;
    command(COMMAND_START);
    wait_ready(rises, search_timeout(1), "search 5");
    read_result(result);
    note($sformatf("search 5 %s", result_text(result)));
    compare_result("search 5", result, zero_score_result(first.x, first.x, first.y, first.y, template_index,
                                                         template_index));
    errors += differs("search 5 RES_FRAME", result.frame, 8);
    errors += differs("search 5 RES_COUNT", result.count, 5);

    // A window at column 160, 192 or 96 would fit these lines, so a stuck bit of ROI_X shows
    note("280-pixel lines end inside an ROI at column 224");
    set_roi_origin(224, 0);
    cam.width = 280;
    cam.lines = 64;
    cam.send_frame();
    expect_frame_waiting(1'b0, "lines ending inside the ROI");
    expect_buffers(BUFFER_EMPTY, BUFFER_EMPTY, "lines ending inside the ROI");
    expect_counters(8, 3, 2, "lines ending inside the ROI");
    expect_error(ERROR_DISCARDED, "lines ending inside the ROI");
    clear_errors();

    note("ROI line 30 cut short by pix_lval");
    cam.compact_shape();
    set_roi_origin(cam.roi_x, cam.roi_y);
    cam.cut_line = 30;
    cam.cut_pixel = 40;
    cam.send_frame();
    cam.cut_line = -1;
    expect_frame_waiting(1'b0, "a cut line");
    expect_buffers(BUFFER_EMPTY, BUFFER_EMPTY, "a cut line");
    expect_counters(8, 3, 3, "a cut line");

    note("CAPTURE_EN cleared during a frame");
    fork
      cam.send_frame();
    join_none
    wait (cam.line == cam.roi_y + 20);
    read_reg(REG_STATUS, status);
    errors += unmet((status & STATUS_CAPTURING) != 0, $sformatf("STATUS 0x%02h during a frame", status));
    expect_buffers(BUFFER_FILLING, BUFFER_EMPTY, "20 ROI lines");
    write_reg(REG_CONTROL, 8'h00);
    wait (!cam.in_frame);
    write_reg(REG_CONTROL, CONTROL_CAPTURE_EN);
    expect_buffers(BUFFER_EMPTY, BUFFER_EMPTY, "CAPTURE_EN cleared");
    expect_counters(8, 3, 4, "CAPTURE_EN cleared");

    note("a whole frame after the discarded ones, with another origin committed during it");
    fork
      cam.send_frame();
    join_none
    wait (cam.line == cam.roi_y + 5);
    spi.write_bytes(REG_ROI_X, '{8'h07, 8'h00});
    command(COMMAND_ROI_COMMIT);
    wait (!cam.in_frame);
    spi.write_bytes(REG_ROI_X, '{8'(cam.roi_x), 8'h00});
    command(COMMAND_ROI_COMMIT);
    rises = monitor.ready_rises;
    command(COMMAND_START);
    wait_ready(rises, search_timeout(1), "search 6");
    read_result(result);
    note($sformatf("search 6 %s", result_text(result)));
    compare_result("search 6", result, first);
    errors += differs("search 6 RES_FRAME", result.frame, 9);
    errors += differs("search 6 RES_COUNT", result.count, 6);
    expect_counters(9, 3, 4, "search 6");
  endtask

  // Result sets stay whole during a transfer, and range changes wait for the next start
  task automatic test_results();
    result_t want;
    result_t point;
    result_t second;
    result_t result;
    result_t timed;
    logic [7:0] data[$];
    logic [7:0] value;
    int rises;
    int busy_before;
    bit prune;
    longint duration;
    longint target;

    take_cases(1);
    cam.compact_shape();
    set_roi_origin(cam.roi_x, cam.roi_y);
    load_case({case_names[0], ":3"});
    load_case_templates(case_config[4], case_config[5]);
    commit_case_range();
    prune = case_config[6][0];
    want = case_result();
    point = want;
    point.passes = case_config[5] - case_config[4] + 1;
    if (want.x < 8) begin
      abort($sformatf("case %s has its best at column %0d, below 8", case_names[0], want.x));
    end
    write_reg(REG_CONTROL, CONTROL_AUTO_START | CONTROL_CAPTURE_EN | (prune ? CONTROL_PRUNE_EN : 8'h00));

    note("range committed during search 1, then a refused commit");
    busy_before = monitor.busy_rises;
    rises = monitor.ready_rises;
    cam.send_frame();
    wait_busy(busy_before, 400, "frame 1");
    commit_range(want.x - 8, want.x, want.y, want.y, case_config[4], case_config[5]);
    set_range(5, 3, 0, 31, 0, 31);
    command(COMMAND_RANGE_COMMIT);
    // A statistics store for the best template while the search runs: every staged byte zero, then 0x1E.
    // It must be refused, so searches 1 and 2 still score that template with its own statistics.
    spi.write_bytes(REG_STAT_INDEX, '{8'(want.tmpl), 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00});
    if (st_busy !== 1'b1) begin
      abort("search 1 ended before the range commits and the statistics store, so the case is too short for this run");
    end
    wait_ready(rises, search_timeout(want.passes), "search 1");
    rises = monitor.ready_rises;
    read_result(result);
    note($sformatf("search 1 %s", result_text(result)));
    compare_result("search 1", result, want);
    errors += differs("search 1 RES_FRAME", result.frame, 1);
    errors += differs("search 1 RES_COUNT", result.count, 1);
    expect_error(ERROR_BAD_RANGE | ERROR_WRITE_BUSY,
                 "a commit with X_FIRST above X_LAST and a statistics store during the search");
    clear_errors();

    // STAT_INDEX and the staging bytes 0x18 to 0x1D written with no store, between searches: nothing is stored
    spi.write_bytes(REG_STAT_INDEX, '{8'(want.tmpl), 8'hFF, 8'hFF, 8'hFF, 8'hFF, 8'hFF, 8'hFF});
    expect_error(8'h00, "staging writes with no store");

    note("search 2 uses the single row committed before the refused commit, and the best template's statistics");
    cam.send_frame();
    wait_ready(rises, search_timeout(point.passes), "search 2");
    read_result(second);
    note($sformatf("search 2 %s", result_text(second)));
    compare_result("search 2", second, point);
    errors += differs("search 2 RES_FRAME", second.frame, 2);
    errors += differs("search 2 RES_COUNT", second.count, 2);
    wait_idle(400, "search 2");

    note("a read burst stays open while search 3 delivers its result");
    load_case(case_names[0]);
    commit_case_range();
    busy_before = monitor.busy_rises;
    rises = monitor.ready_rises;
    cam.flat = 1'b1;
    cam.send_frame();
    cam.flat = 1'b0;
    wait_busy(busy_before, 400, "frame 3");
    spi.header(SPI_READ, REG_RES_X);
    data = {};
    for (int i = 0; i < 7; i++) begin
      spi.shift_byte(8'h00, value);
      data.push_back(value);
    end
    if (st_busy !== 1'b1) begin
      abort("search 3 ended before the burst paused, so the case is too short for this run");
    end
    wait (st_busy === 1'b0);
    cycles(200);
    errors += unmet(st_ready === 1'b0, "st_ready rose while spi_cs_n was low");
    for (int i = 7; i < 22; i++) begin
      spi.shift_byte(8'h00, value);
      data.push_back(value);
    end
    spi.deselect();
    result = parse_result(data);
    note($sformatf("burst %s", result_text(result)));
    compare_result("burst", result, second);
    errors += differs("burst RES_FRAME", result.frame, second.frame);
    errors += differs("burst RES_COUNT", result.count, second.count);
    errors += differs("burst RES_CYCLES", result.cycles, second.cycles);
    wait_ready(rises, 200, "search 3 after spi_cs_n rose");
    read_result(result);
    note($sformatf("search 3 %s", result_text(result)));
    compare_result("search 3", result, zero_score_result(case_config[0], case_config[1], case_config[2],
                                                         case_config[3], case_config[4], case_config[5]));
    errors += differs("search 3 RES_FRAME", result.frame, 3);
    errors += differs("search 3 RES_COUNT", result.count, 3);
    frame_number = 3;
    result_number = 3;

    note("MATCH_LEVEL equal to the score, then one above it");
    write_reg(REG_CONTROL, 8'h00);
    for (int i = 1; i < case_names.size(); i++) begin
      prepare_case(case_names[i]);
      set_match_level(case_expect[3] < 65535 ? case_expect[3] + (i + 1) % 2 : 65535);
      search_case(case_config[6][0], result, i + 1 < case_names.size() ? case_names[i + 1] : "");
    end

    note("a search at the best position alone, timed from st_busy");
    load_case(case_names[0]);
    load_case_templates(case_config[4], case_config[5]);
    want = case_result();
    commit_range(want.x, want.x, want.y, want.y, want.tmpl, want.tmpl);
    set_match_level(1);
    write_reg(REG_CONTROL, CONTROL_CAPTURE_EN);
    cam.send_frame();
    rises = monitor.ready_rises;
    command(COMMAND_START);
    wait_ready(rises, search_timeout(1), "the timed search");
    duration = monitor.busy_fall_cycle - monitor.busy_rise_cycle;
    read_result(timed);
    note($sformatf("timed search %s, st_busy high for %0d cycles", result_text(timed), duration));
    errors += unmet(timed.score > 0 && st_match === 1'b1, "the timed search gives no match at MATCH_LEVEL 1");

    // Keep a transfer open over the end of a search on a flat frame, then start the timed search again
    // inside it and end the transfer shortly before that search ends. The two result sets are then
    // written a few cycles apart, and st_match must hold the first one for eight cycles.
    note("two result sets a few cycles apart, st_match held for eight cycles");
    cam.flat = 1'b1;
    cam.send_frame();
    cam.flat = 1'b0;
    busy_before = monitor.busy_rises;
    command(COMMAND_START);
    wait_busy(busy_before, 200, "the search on a flat frame");
    fork
      cam.send_frame();
    join_none
    spi.header(SPI_WRITE, REG_COMMAND);
    wait (st_busy === 1'b0 && !cam.in_frame);
    cycles(20);
    busy_before = monitor.busy_rises;
    spi.shift_byte(COMMAND_START, value);
    wait_busy(busy_before, 200, "the start inside an open transfer");

    // End the transfer 13 cycles before the search ends. spi_cs_n rises half an SPI period after the
    // call and its synchronizer adds three cycles, so the first set is written about five cycles ahead.
    target = monitor.busy_rise_cycle + duration - 13;
    while (monitor.cycle < target) begin
      @(posedge clk);
    end
    spi.deselect();
    wait_idle(search_timeout(1), "the search started inside the transfer");
    cycles(20);
    note($sformatf("st_match fell at cycle %0d and rose at %0d, st_busy fell at %0d", monitor.match_fall_cycle,
                   monitor.match_rise_cycle, monitor.busy_fall_cycle));
    errors += differs("cycles from the fall of st_match to its rise", monitor.match_rise_cycle
                      - monitor.match_fall_cycle, 8);
    read_result(result);
    errors += differs("RES_COUNT after two result sets in one transfer end", result.count, timed.count + 2);
    errors += differs("RES_FRAME of the second set", result.frame, timed.frame + 2);
    result.frame = timed.frame;
    result.count = timed.count;
    compare_result("second set", result, timed);
  endtask

  // MBIST_STATUS fields
  typedef struct {
    bit done;
    bit running;
    bit fail;
    logic [9:0] fails;
    logic [8:0] address[10];
  } bist_status_t;

  task automatic read_bist_status(output bist_status_t status);
    logic [127:0] bits;
    logic [3:0] captured;
    jtag.scan_ir(IR_MBIST_STATUS, captured);
    errors += differs("IR capture", captured, 4'b0001);
    jtag.scan_dr('1, MBIST_STATUS_BITS + 5, bits);
    status.done = bits[0];
    status.running = bits[1];
    status.fail = bits[2];
    status.fails = bits[12:3];
    for (int i = 0; i < 10; i++) begin
      status.address[i] = bits[13 + 9 * i +: 9];
    end
    errors += unmet(bits[MBIST_STATUS_BITS +: 5] == 5'h1F,
                    $sformatf("MBIST_STATUS is not %0d bits long: %h", MBIST_STATUS_BITS, bits));
    note($sformatf("MBIST_STATUS done %0d running %0d fail %0d fails %03h", status.done, status.running,
                   status.fail, status.fails));
  endtask

  task automatic request_bist();
    logic [3:0] captured;
    jtag.scan_ir(IR_MBIST_START, captured);
  endtask

  // Each SRAM model counts the complete March C- runs at its self-test port
  int marches = 0;

  task automatic expect_marches(input string what);
    for (int i = 0; i < 10; i++) begin
      errors += differs($sformatf("complete March C- runs at SRAM %0d after %s", i, what), march_runs[i], marches);
    end
  endtask

  // Run one self-test and return the cycles from Update-IR to the fall of st_busy
  task automatic run_bist(output longint duration);
    int busy_before;
    longint requested;
    busy_before = monitor.busy_rises;
    request_bist();
    requested = monitor.cycle;
    wait_busy(busy_before, 200, "a self-test request");
    wait_idle(12000, "a self-test");
    duration = monitor.busy_fall_cycle - requested;
    note($sformatf("self-test done %0d cycles after Update-IR", duration));
    errors += unmet(duration <= 10000, $sformatf("self-test took %0d cycles", duration));
    marches++;
    expect_marches("a self-test");
  endtask

  task automatic test_bist();
    bist_status_t status;
    longint requested;
    longint duration;
    int busy_before;
    int rises;
    logic [7:0] value;
    result_t result;

    note("status before any self-test");
    read_bist_status(status);
    errors += unmet(!status.done && !status.running && !status.fail && status.fails == 0,
                    "MBIST_STATUS not clear after reset");
    expect_reg(REG_BIST_STATE, 8'h00, "BIST_STATE after reset");

    note("one run with a TAP reset and a second request in the middle");
    busy_before = monitor.busy_rises;
    request_bist();
    requested = monitor.cycle;
    wait_busy(busy_before, 200, "the first self-test request");
    read_reg(REG_STATUS, value);
    errors += unmet((value & STATUS_BIST_BUSY) != 0,
                    $sformatf("STATUS 0x%02h has no BIST_BUSY during a self-test", value));
    expect_reg(REG_BIST_STATE, BIST_RUNNING, "BIST_STATE during a self-test");
    spi.write_bytes(REG_TMPL_ADDR, '{8'h00, 8'h00, 8'h5A});
    spi.write_bytes(REG_STAT_INDEX, '{8'h00, 8'h01, 8'h00, 8'h00, 8'h01, 8'h00, 8'h00, 8'h00});
    command(COMMAND_TMPL_VALID | COMMAND_START);
    expect_error(ERROR_WRITE_BUSY | ERROR_START_BUSY, "writes and a start during a self-test");
    expect_reg(REG_TMPL_ADDR, 8'h01, "TMPL_ADDR after an ignored template write");
    expect_reg(REG_STATUS, STATUS_BIST_BUSY, "STATUS after TMPL_VALID during a self-test");
    jtag.pulse_trst();
    read_bist_status(status);
    errors += unmet(status.running && !status.done, "MBIST_STATUS does not show a running self-test");
    request_bist();
    wait_idle(12000, "the first self-test");
    duration = monitor.busy_fall_cycle - requested;
    note($sformatf("self-test done %0d cycles after Update-IR", duration));
    errors += unmet(duration >= 5120 && duration <= 10000,
                    $sformatf("self-test took %0d cycles, one March C- takes 5,120", duration));
    cycles(3000);
    errors += differs("st_busy rises for one request", monitor.busy_rises, busy_before + 1);
    marches++;
    expect_marches("a self-test with a TAP reset and a second request");
    read_bist_status(status);
    errors += unmet(status.done && !status.running && !status.fail && status.fails == 0, "MBIST_STATUS is not a pass");
    for (int i = 0; i < 10; i++) begin
      errors += differs($sformatf("first failing address of passing SRAM %0d", i), status.address[i], 0);
    end
    expect_reg(REG_BIST_STATE, BIST_DONE, "BIST_STATE after a pass");
    expect_reg(REG_BIST_FAILS, 8'h00, "BIST_FAILS after a pass");
    expect_reg(REG_BIST_FAILS + 1, 8'h00, "BIST_FAILS high byte after a pass");
    expect_buffers(BUFFER_EMPTY, BUFFER_EMPTY, "a self-test");
    read_reg(REG_STATUS, value);
    errors += unmet((value & STATUS_TMPL_OK) == 0,
                    $sformatf("STATUS 0x%02h keeps TMPL_OK after a self-test", value));
    forget_templates();
    clear_errors();

    note("a request during capture discards the frame");
    cam.compact_shape();
    set_roi_origin(cam.roi_x, cam.roi_y);
    write_reg(REG_CONTROL, CONTROL_CAPTURE_EN);
    fork
      cam.send_frame();
    join_none
    wait (cam.line == cam.roi_y + 10);
    run_bist(duration);
    wait (!cam.in_frame);
    expect_counters(0, 0, 1, "a self-test during capture");
    expect_error(ERROR_DISCARDED, "a self-test during capture");
    expect_buffers(BUFFER_EMPTY, BUFFER_EMPTY, "a self-test during capture");
    clear_errors();

    note("a request during a search aborts it");
    command(COMMAND_TMPL_VALID);
    commit_range(0, 31, 0, 3, 0, 0);
    cam.send_frame();
    busy_before = monitor.busy_rises;
    command(COMMAND_START);
    wait_busy(busy_before, 200, "a start");
    cycles(2000);
    rises = monitor.ready_rises;
    request_bist();
    wait_idle(12000, "an aborted search and its self-test");
    cycles(100);
    errors += differs("st_ready rises after an aborted search", monitor.ready_rises, rises);
    marches++;
    expect_marches("a self-test that aborted a search");
    expect_error(ERROR_ABORTED, "a self-test during a search");
    expect_reg(REG_RES_COUNT, 8'h00, "RES_COUNT after an aborted search");
    expect_buffers(BUFFER_EMPTY, BUFFER_EMPTY, "an aborted search");
    clear_errors();

    note("a search after the self-test waits for valid templates");
    cam.send_frame();
    command(COMMAND_START);
    expect_error(ERROR_NO_TEMPLATES, "a start before TMPL_VALID");
    expect_buffers(BUFFER_FULL, BUFFER_EMPTY, "a start before TMPL_VALID");
    clear_errors();
    command(COMMAND_TMPL_VALID);
    rises = monitor.ready_rises;
    command(COMMAND_START);
    wait_ready(rises, search_timeout(8), "a search on cleared templates");
    read_result(result);
    note($sformatf("result %s", result_text(result)));
    compare_result("cleared templates", result, zero_score_result(0, 31, 0, 3, 0, 0));
    errors += differs("RES_FRAME", result.frame, 2);
    errors += differs("RES_COUNT", result.count, 1);

    note("rst_n stops a running self-test");
    busy_before = monitor.busy_rises;
    request_bist();
    wait_busy(busy_before, 200, "a self-test request");
    cycles(1000);
    reset_chip();
    cycles(20);
    errors += unmet(st_busy === 1'b0, "st_busy high after rst_n");
    expect_reg(REG_BIST_STATE, 8'h00, "BIST_STATE after rst_n");
    read_bist_status(status);
    errors += unmet(!status.done && !status.running && !status.fail && status.fails == 0,
                    "MBIST_STATUS keeps a result after rst_n");
    expect_marches("a self-test cut by rst_n");

    note("a request after rst_n runs");
    run_bist(duration);
    read_bist_status(status);
    errors += unmet(status.done && !status.running && !status.fail, "the self-test after rst_n did not pass");
    expect_reg(REG_BIST_STATE, BIST_DONE, "BIST_STATE after rst_n and a new run");

    check_bist_tck_stopped();
    check_bist_at_frame_end();
  endtask

  // A pass with no failing SRAM and every first failing address 0
  function automatic int pass_errors(input string what, input bist_status_t status);
    int count;
    count = unmet(status.done && !status.running && !status.fail && status.fails == 0,
                  $sformatf("MBIST_STATUS %s is done %0d running %0d fail %0d fails %03h, not a pass", what,
                            status.done, status.running, status.fail, status.fails));
    for (int i = 0; i < 10; i++) begin
      count += differs($sformatf("first failing address of SRAM %0d %s", i, what), status.address[i], 0);
    end
    return count;
  endfunction

  // IEEE 1149.1 allows TCK to stop in Run-Test/Idle. A run made while TCK is stopped must read as done
  // once TCK runs again.
  task automatic check_bist_tck_stopped();
    bist_status_t status;
    longint duration;
    int busy_before;

    note("a self-test run with jtag_tck stopped in Run-Test/Idle");
    jtag.pulse_trst();
    reset_chip();
    run_bist(duration);
    read_bist_status(status);
    errors += pass_errors("after a run with jtag_tck running", status);

    // Stop jtag_tck low after the rising edge into Run-Test/Idle
    busy_before = monitor.busy_rises;
    request_bist();
    tck_run = 1'b0;
    wait_busy(busy_before, 200, "a self-test request with jtag_tck stopped");
    expect_reg(REG_BIST_STATE, BIST_RUNNING, "BIST_STATE during a run with jtag_tck stopped");
    wait_idle(12000, "a self-test with jtag_tck stopped");
    errors += unmet(jtag_tck === 1'b0, "jtag_tck did not stay low during the run");
    marches++;
    expect_marches("a self-test with jtag_tck stopped");

    // Read the status twice with jtag_tck running
    tck_run = 1'b1;
    read_bist_status(status);
    errors += pass_errors("once jtag_tck runs again", status);
    cycles(3000);
    read_bist_status(status);
    errors += pass_errors("3,000 cycles later", status);
    expect_reg(REG_BIST_STATE, BIST_DONE, "BIST_STATE after a run with jtag_tck stopped");
  endtask

  // Restart the stopped jtag_tck so that its falling edge in Update-IR of an MBIST_START scan comes at
  // the given time. That edge is the tenth falling edge after the restart.
  task automatic request_bist_at(input realtime update_time);
    realtime restart;
    restart = update_time - 10 * TCK_PERIOD;
    if (tck_run || jtag_tck !== 1'b0 || restart < $realtime) begin
      abort($sformatf("jtag_tck cannot restart at %0t for an Update-IR at %0t", restart, update_time));
    end
    #(restart - $realtime);
    tck_run = 1'b1;
    request_bist();
    tck_run = 1'b0;
    errors += unmet(near(jtag.update_ir_time, update_time),
                    $sformatf("Update-IR fell at %0t, planned %0t", jtag.update_ir_time, update_time));
  endtask

  // Offsets of the request from the last ROI pixel, 2 ns apart and two clk cycles either side
  localparam int SWEEP_STEPS = 8;

  // Every frame ends as captured, skipped or discarded, whichever side of its last ROI pixel the request
  // falls on
  task automatic check_bist_at_frame_end();
    logic [7:0] counters[$];
    logic [7:0] previous[$];
    logic [7:0] error_flags;
    realtime last_pixel;
    realtime offset;
    int busy_before;
    int captured;
    int skipped;
    int discarded;
    int discards_seen;
    int skips_seen;
    string label;

    note("self-test requests around the last ROI pixel of a frame");
    cam.compact_shape();
    cam.width = 64;
    cam.lines = 64;
    set_roi_origin(0, 0);
    write_reg(REG_CONTROL, CONTROL_CAPTURE_EN);
    clear_errors();
    spi.read_bytes(REG_FRAMES_CAPTURED, 3, previous);
    tck_run = 1'b0;
    discards_seen = 0;
    skips_seen = 0;

    for (int step = -SWEEP_STEPS; step <= SWEEP_STEPS; step++) begin
      offset = step * 2.0;
      label = $sformatf("a request %0.1f ns from the last ROI pixel", offset);
      fork
        cam.send_frame();
      join_none
      wait (cam.fval === 1'b1);

      // The last ROI pixel is driven on a falling pix_clk edge and sampled half a period later
      last_pixel = cam.rise_time[$] + (cam.lead + 63 * (cam.width + cam.hblank) + 64.5) * PIX_PERIOD;

      // Request the self-test at the offset
      busy_before = monitor.busy_rises;
      request_bist_at(last_pixel + offset);
      wait_busy(busy_before, 200, label);
      wait_idle(12000, {"the self-test of ", label});
      marches++;
      expect_marches(label);
      wait (!cam.in_frame);
      errors += unmet(near(line_end_time, last_pixel),
                      $sformatf("the last ROI pixel was sampled at %0t, planned %0t", line_end_time, last_pixel));

      // Count the outcome
      read_reg(REG_ERROR, error_flags);
      clear_errors();
      spi.read_bytes(REG_FRAMES_CAPTURED, 3, counters);
      captured = 8'(counters[0] - previous[0]);
      skipped = 8'(counters[1] - previous[1]);
      discarded = 8'(counters[2] - previous[2]);
      previous = counters;
      note($sformatf("%s: captured +%0d, skipped +%0d, discarded +%0d, ERROR 0x%02h", label, captured, skipped,
                     discarded, error_flags));
      if (captured == 0 && skipped == 0 && discarded == 1 && error_flags == ERROR_DISCARDED) begin
        discards_seen++;
      end else if (captured == 1 && skipped == 1 && discarded == 0 && error_flags == ERROR_SKIPPED) begin
        skips_seen++;
      end else begin
        fail($sformatf("%s left captured +%0d, skipped +%0d, discarded +%0d and ERROR 0x%02h, %s", label,
                       captured, skipped, discarded, error_flags, "neither a discard nor a skip"));
      end
      expect_buffers(BUFFER_EMPTY, BUFFER_EMPTY, {"the self-test of ", label});
    end

    note($sformatf("%0d frames discarded, %0d captured and skipped", discards_seen, skips_seen));
    errors += unmet(discards_seen > 0 && skips_seen > 0,
                    "the sweep did not cross from discarded frames to skipped ones");
    tck_run = 1'b1;
  endtask

  // Self-test with stuck bits injected by the SRAM model
  function automatic int sram_index(input string name);
    if (name == "u_roi0") return 0;
    if (name == "u_roi1") return 1;
    for (int i = 0; i < 8; i++) begin
      if (name == $sformatf("u_tmpl%0d", i)) return 2 + i;
    end
    return -1;
  endfunction

  task automatic test_bist_fault();
    bist_status_t status;
    longint duration;
    logic [9:0] want_fails;
    int want_address[10];
    string names[2];
    int addresses[2];
    int index;
    logic [7:0] value;

    want_fails = '0;
    foreach (want_address[i]) begin
      want_address[i] = -1;
    end
    names = '{"", ""};
    addresses = '{0, 0};
    void'($value$plusargs("sram_fault=%s", names[0]));
    void'($value$plusargs("fault_addr=%d", addresses[0]));
    void'($value$plusargs("sram_fault2=%s", names[1]));
    void'($value$plusargs("fault_addr2=%d", addresses[1]));
    for (int fault = 0; fault < 2; fault++) begin
      if (names[fault] != "") begin
        index = sram_index(names[fault]);
        if (index < 0) begin
          abort($sformatf("fault %0d names no SRAM: %s", fault + 1, names[fault]));
        end
        if (want_address[index] < 0 || addresses[fault] < want_address[index]) begin
          want_address[index] = addresses[fault];
        end
        want_fails[index] = 1'b1;
        note($sformatf("fault in %s (SRAM %0d) at word %0d", names[fault], index, addresses[fault]));
      end
    end
    if (want_fails == 0) begin
      abort("+sram_fault= is missing");
    end

    run_bist(duration);
    read_bist_status(status);
    errors += unmet(status.done && !status.running && status.fail, "MBIST_STATUS does not report a failure");
    errors += differs("MBIST_STATUS fail bits", status.fails, want_fails);
    for (int i = 0; i < 10; i++) begin
      errors += differs($sformatf("first failing address of SRAM %0d", i), status.address[i],
                        want_fails[i] ? want_address[i] : 0);
    end
    expect_reg(REG_BIST_STATE, BIST_DONE | BIST_FAIL, "BIST_STATE after a failing run");
    read_reg(REG_BIST_FAILS, value);
    errors += differs("BIST_FAILS low byte", value, want_fails[7:0]);
    read_reg(REG_BIST_FAILS + 1, value);
    errors += differs("BIST_FAILS high byte", value, want_fails[9:8]);
  endtask

  // Resets alone in mid-traffic, each followed at once by an access
  task automatic setup_after_reset();
    load_case_templates(case_config[4], case_config[5]);
    commit_case_range();
    set_roi_origin(cam.roi_x, cam.roi_y);
    write_reg(REG_CONTROL, CONTROL_CAPTURE_EN | (case_config[6][0] ? CONTROL_PRUNE_EN : 8'h00));
  endtask

  task automatic test_reset();
    int positions[$] = '{1, 3, 8, 11, 16, 19, 29, 47};
    logic [7:0] data[$];
    logic [7:0] value;
    logic [3:0] captured;
    logic [127:0] bits;
    result_t result;
    int rises;
    int busy_before;

    note("rst_n at bit positions of an SPI write");
    foreach (positions[i]) begin
      fork
        spi.write_bytes(REG_X_FIRST, '{8'h05, 8'h02, 8'h0D, 8'h1B, 8'h02, 8'h0C, 8'h15});
        begin
          wait (spi.bit_count == positions[i]);
          #(spi.half_period / 2);
          pulse_reset(2.6);
        end
      join
      expect_reset_map(30, $sformatf("rst_n at bit %0d", positions[i]));
      write_reg(REG_X_FIRST, 8'h05);
      expect_reg(REG_X_FIRST, 8'h05, "X_FIRST written after the interrupted transfer");
    end

    note("a transfer during rst_n is ignored, and one right after it works");
    rst_n = 1'b0;
    spi.write_reg(REG_X_LAST, 8'h07);
    reset_chip();
    spi.read_bytes(REG_CHIP_ID, 2, data);
    errors += differs("CHIP_ID right after reset", data[0], 8'hF5);
    errors += differs("REVISION right after reset", data[1], 8'h01);
    expect_reg(REG_X_LAST, 8'h1F, "X_LAST after a write during reset");
    reset_chip();
    write_reg(REG_Y_LAST, 8'h09);
    expect_reg(REG_Y_LAST, 8'h09, "Y_LAST written right after reset");

    take_cases(1);
    cam.compact_shape();
    load_case(case_names[0]);

    note("rst_n at ROI line 20, with capture enabled again in the same frame");
    setup_after_reset();
    fork
      cam.send_frame();
    join_none
    wait (cam.line == cam.roi_y + 20);
    reset_chip();
    setup_after_reset();
    wait (!cam.in_frame);
    expect_frame_waiting(1'b0, "the frame cut by rst_n");
    expect_buffers(BUFFER_EMPTY, BUFFER_EMPTY, "the frame cut by rst_n");
    read_reg(REG_FRAMES_CAPTURED, value);
    errors += differs("FRAMES_CAPTURED after the frame cut by rst_n", value, 0);
    search_case(case_config[6][0], result);

    note("rst_n released with pix_clk stopped, pix_clk restarting mid-frame");
    fork
      cam.send_frame();
    join_none
    wait (cam.line == cam.roi_y + 30);
    repeat (20) @(negedge pix_clk);
    pix_clk_run = 1'b0;
    #(200.0);
    reset_chip();
    setup_after_reset();
    pix_clk_run = 1'b1;
    wait (!cam.in_frame);
    expect_frame_waiting(1'b0, "the frame after pix_clk restarted");
    expect_buffers(BUFFER_EMPTY, BUFFER_EMPTY, "the frame after pix_clk restarted");
    read_reg(REG_FRAMES_CAPTURED, value);
    errors += differs("FRAMES_CAPTURED after pix_clk restarted", value, 0);
    search_case(case_config[6][0], result);

    note("a short rst_n pulse during a search, after a discarded frame");
    cam.fval_end_line = cam.roi_y + 1;
    cam.send_frame();
    cam.fval_end_line = -1;
    expect_counters(1, 0, 1, "a short frame");
    clear_errors();
    cam.send_frame();
    busy_before = monitor.busy_rises;
    rises = monitor.ready_rises;
    command(COMMAND_START);
    wait_busy(busy_before, 200, "a start");
    cycles(300);

    // Pulse rst_n between two rising edges of clk, so that no clocked stage sees it low
    #(clk_period * 0.3);
    pulse_reset(0.4);
    #(34.0);
    cycles(30);
    errors += unmet(st_busy === 1'b0 && st_ready === 1'b0 && st_error === 1'b0 && st_match === 1'b0,
                    $sformatf("status pins %b%b%b%b after rst_n", st_ready, st_busy, st_match, st_error));
    expect_reset_map(63, "rst_n during a search");
    cycles(2000);
    errors += differs("st_ready rises after a search cut by rst_n", monitor.ready_rises, rises);

    note("jtag_trst_n during a search, an SPI burst and a TAP scan");
    setup_after_reset();
    cam.send_frame();
    expect_frame_waiting(1'b1, "a frame");
    busy_before = monitor.busy_rises;
    rises = monitor.ready_rises;
    command(COMMAND_START);
    wait_busy(busy_before, 200, "a start");
    fork
      begin
        spi.read_bytes(8'h00, 18, data);
        errors += differs("CHIP_ID read across jtag_trst_n", data[0], 8'hF5);
        errors += differs("CONTROL read across jtag_trst_n", data[2],
                          CONTROL_CAPTURE_EN | (case_config[6][0] ? CONTROL_PRUNE_EN : 8'h00));
        for (int i = 0; i < 6; i++) begin
          errors += differs($sformatf("range register 0x%02h read across jtag_trst_n", 12 + i), data[12 + i],
                            case_config[i]);
        end
      end
      begin
        jtag.scan_ir(IR_BYPASS, captured);
        jtag.goto_idle();
        jtag.step(1'b1);
        jtag.step(1'b0);
        jtag.step(1'b0);
        repeat (6) begin
          jtag.step(1'b0);
        end
        jtag.pulse_trst();
        jtag.scan_dr('0, 32, bits);
        errors += differs("IDCODE in the first cycles after jtag_trst_n", bits[31:0], IDCODE_VALUE);
      end
    join
    frame_number++;
    result_number++;
    wait_ready(rises, search_timeout(case_expect[8]), "a search across jtag_trst_n");
    read_result(result);
    note($sformatf("result %s", result_text(result)));
    compare_result("search across jtag_trst_n", result, case_result());
    errors += differs("RES_FRAME", result.frame, frame_number);
    errors += differs("RES_COUNT", result.count, result_number);

    // pix_clk is stopped at the release, so its domain leaves reset only at the second edge of the next
    // frame, and a pix_fval already high at that edge is not a new frame
    note("a frame whose pix_fval rises before the pix_clk reset releases is ignored");
    reset_chip();
    setup_after_reset();
    cam.start = 1;
    cam.fval_end_line = cam.roi_y + 1;
    cam.send_frame();
    cam.start = 8;
    expect_counters(0, 0, 0, "a frame begun in the pix_clk reset");
    expect_buffers(BUFFER_EMPTY, BUFFER_EMPTY, "a frame begun in the pix_clk reset");
    expect_error(8'h00, "a frame begun in the pix_clk reset");
    cam.send_frame();
    cam.fval_end_line = -1;
    expect_counters(0, 0, 1, "a short frame after the ignored one");
    expect_error(ERROR_DISCARDED, "a short frame after the ignored one");

    // The short frame leaves the abort toggle set, so a synchronizer stage that kept it through the
    // reset would show as one more discarded frame
    note("rst_n in test mode resets every register without a clock edge, and holds the TAP in reset");
    jtag.scan_ir(IR_BYPASS, captured);
    cycles(1);
    #(clk_period * 0.3);
    test_mode = 1'b1;
    pulse_reset(0.4);
    cycles(4);
    test_mode = 1'b0;
    #(34.0);
    errors += unmet(st_busy === 1'b0 && st_ready === 1'b0 && st_error === 1'b0 && st_match === 1'b0,
                    $sformatf("status pins %b%b%b%b after rst_n in test mode", st_ready, st_busy, st_match,
                              st_error));
    expect_reset_map(63, "rst_n in test mode");
    jtag.scan_dr('0, 32, bits);
    errors += differs("IDCODE after test mode", bits[31:0], IDCODE_VALUE);
  endtask

  // TAP instructions
  task automatic test_tap();
    logic [127:0] bits;
    logic [3:0] captured;
    logic capture_exits[$] = '{1'b1, 1'b0, 1'b1, 1'b1, 1'b0, 1'b1, 1'b1, 1'b0, 1'b1, 1'b0, 1'b1, 1'b1, 1'b0};

    note("IDCODE after jtag_trst_n");
    jtag.scan_dr('0, 32, bits);
    errors += differs("IDCODE after jtag_trst_n", bits[31:0], IDCODE_VALUE);

    note("IDCODE is 32 bits, loaded and read across Pause-DR");
    jtag.scan_ir(IR_IDCODE, captured);
    errors += differs("IR capture", captured, 4'b0001);
    jtag.shift_register(1'b0, 128'hA5, 40, 0, bits);
    errors += differs("IDCODE", bits[31:0], IDCODE_VALUE);
    errors += differs("bits after IDCODE", bits[39:32], 8'hA5);
    jtag.shift_register(1'b0, '0, 32, 13, bits);
    errors += differs("IDCODE across Pause-DR", bits[31:0], IDCODE_VALUE);

    note("BYPASS is one bit, and so is an unused code");
    jtag.scan_ir(IR_BYPASS, captured);
    errors += differs("IR capture", captured, 4'b0001);
    jtag.scan_dr(128'hC3A5, 17, bits);
    errors += differs("BYPASS", bits[16:0], {16'hC3A5, 1'b0});
    jtag.scan_ir(4'b0101, captured);
    jtag.scan_dr(128'h96, 9, bits);
    errors += differs("code 0101", bits[8:0], {8'h96, 1'b0});

    note("an eight-bit IR scan shifts the instruction through");
    jtag.shift_register(1'b1, 128'h1F, 8, 0, bits);
    errors += differs("IR scan out", bits[7:0], 8'hF1);
    jtag.scan_dr('0, 32, bits);
    errors += differs("IDCODE after the eight-bit IR scan", bits[31:0], IDCODE_VALUE);

    note("Test-Logic-Reset by TMS selects IDCODE");
    jtag.scan_ir(IR_BYPASS, captured);
    jtag.reset_by_tms();
    jtag.scan_dr('0, 32, bits);
    errors += differs("IDCODE after TMS reset", bits[31:0], IDCODE_VALUE);

    note("an IR scan paused in Pause-IR, and scans that leave Capture without shifting");
    jtag.scan_ir(IR_BYPASS, captured);
    jtag.shift_register(1'b1, 128'(IR_IDCODE), 4, 2, bits);
    errors += differs("IR scan out across Pause-IR", bits[3:0], 4'b0001);
    jtag.scan_dr('0, 32, bits);
    errors += differs("IDCODE after an IR scan across Pause-IR", bits[31:0], IDCODE_VALUE);

    // Update-IR with nothing shifted takes the captured 0b0001, which selects IDCODE again
    jtag.scan_ir(IR_BYPASS, captured);
    foreach (capture_exits[i]) begin
      jtag.step(capture_exits[i]);
    end
    jtag.scan_dr('0, 32, bits);
    errors += differs("IDCODE after Capture-IR, Pause-IR and Update-IR", bits[31:0], IDCODE_VALUE);

    note("MBIST_STATUS before any self-test");
    jtag.scan_ir(IR_MBIST_STATUS, captured);
    jtag.scan_dr('1, MBIST_STATUS_BITS + 1, bits);
    errors += differs("MBIST_STATUS before any self-test", bits[MBIST_STATUS_BITS - 1:0], 0);
    errors += differs("bit after MBIST_STATUS", bits[MBIST_STATUS_BITS], 1);

    note("jtag_trst_n alone leaves the registers");
    write_reg(REG_X_FIRST, 8'h0B);
    jtag.pulse_trst();
    jtag.scan_dr('0, 32, bits);
    errors += differs("IDCODE right after jtag_trst_n", bits[31:0], IDCODE_VALUE);
    expect_reg(REG_X_FIRST, 8'h0B, "X_FIRST after jtag_trst_n");
  endtask

  // Register map at 10 MHz
  task automatic test_spi10();
    logic [7:0] data[$];
    logic [7:0] ones[$];
    logic [7:0] map[64];
    logic [7:0] value;
    logic [7:0] returned;
    logic [7:0] codes[3];

    codes = '{8'h05, 8'h00, 8'hFF};
    spi.half_period = 50.0;
    note("reset values of the whole map");
    expect_reset_map(63, "reset");
    spi.read_bytes(8'h40, 16, data);
    foreach (data[i]) begin
      errors += differs($sformatf("unlisted register 0x%02h", 8'h40 + i), data[i], 0);
    end

    note("writable bits");
    ones = {};
    for (int i = 0; i < 32; i++) begin
      ones.push_back(8'hFF);
    end
    spi.write_bytes(8'h08, ones[0:13]);
    spi.write_bytes(8'h17, ones[0:7]);
    write_reg(REG_CONTROL, 8'hFF);
    spi.write_bytes(8'h20, ones);
    write_reg(8'h00, 8'hFF);
    write_reg(8'h01, 8'hFF);
    write_reg(8'h04, 8'hFF);
    write_reg(8'h05, 8'hFF);
    write_reg(8'h07, 8'hFF);
    write_reg(8'h1F, 8'hFF);
    write_reg(8'h41, 8'hFF);
    read_map(63, map);
    for (int address = 0; address < 64; address++) begin
      logic [7:0] want;
      want = (address == int'(REG_CONTROL) || (address >= 8 && address <= 8'h1E)) ? writable_mask(address)
                                                                                  : reset_value(address);
      if (address != int'(REG_TMPL_DATA) && map[address] !== want) begin
        fail($sformatf("register 0x%02h is 0x%02h after writing ones, expected 0x%02h", address, map[address],
                       want));
      end
    end
    expect_reg(8'h41, 8'h00, "unlisted register 0x41 after a write");

    note("restore the reset values");
    write_reg(REG_CONTROL, 8'h04);
    spi.write_bytes(8'h08, '{8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h1F, 8'h00, 8'h1F, 8'h00, 8'h1F, 8'h00,
                             8'h80, 8'h00, 8'h00});
    spi.write_bytes(8'h17, '{8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00});
    expect_reset_map(63, "restoring");

    note("TMPL_DATA keeps its address and the pointer wraps");
    spi.write_bytes(REG_TMPL_ADDR, '{8'hFE, 8'h7F, 8'h11, 8'h22, 8'h33});
    spi.read_bytes(REG_TMPL_ADDR, 2, data);
    errors += differs("TMPL_ADDR after a burst across the top", {data[1], data[0]}, 1);
    expect_reg(REG_STAT_INDEX, 8'h00, "STAT_INDEX after a TMPL_DATA burst");
    spi.write_bytes(REG_TMPL_DATA, '{8'h44, 8'h55});
    spi.read_bytes(REG_TMPL_ADDR, 2, data);
    errors += differs("TMPL_ADDR after two more pixels", {data[1], data[0]}, 3);

    note("other commands are ignored");
    for (int code = 0; code < 3; code++) begin
      spi.header(codes[code], REG_X_FIRST);
      repeat (3) begin
        spi.shift_byte(8'h07, returned);
        errors += differs($sformatf("spi_miso during command 0x%02h", codes[code]), returned, 0);
      end
      spi.deselect();
    end
    expect_reg(REG_X_FIRST, 8'h00, "X_FIRST after ignored commands");

    note("a byte cut short has no effect");
    spi.header(SPI_WRITE, REG_X_FIRST);
    spi.shift_byte(8'h07, returned);
    spi.shift_bits(8'h09, 5, returned);
    spi.deselect();
    spi.read_bytes(REG_X_FIRST, 2, data);
    errors += differs("X_FIRST before the cut byte", data[0], 7);
    errors += differs("X_LAST after a cut byte", data[1], 31);

    note("a refused commit, and flags cleared by writing one");
    spi.write_bytes(REG_X_FIRST, '{8'h09, 8'h03});
    command(COMMAND_RANGE_COMMIT);
    expect_error(ERROR_BAD_RANGE, "a commit with X_FIRST above X_LAST");
    cycles(16);
    errors += unmet(st_error === 1'b1, "st_error low with BAD_RANGE set");
    write_reg(REG_ERROR, 8'h7F);
    expect_error(ERROR_BAD_RANGE, "writing zero to BAD_RANGE");
    write_reg(REG_ERROR, ERROR_BAD_RANGE);
    expect_error(8'h00, "clearing BAD_RANGE");
    cycles(16);
    errors += unmet(st_error === 1'b0, "st_error high with ERROR clear");

    note("template valid flag and refused starts");
    command(COMMAND_START);
    expect_error(ERROR_NO_FRAME | ERROR_NO_TEMPLATES, "a start with no frame and no templates");
    clear_errors();
    command(COMMAND_TMPL_VALID);
    expect_reg(REG_STATUS, STATUS_TMPL_OK, "STATUS after TMPL_VALID");
    command(COMMAND_START);
    expect_error(ERROR_NO_FRAME, "a start with no frame");
    clear_errors();
    command(COMMAND_TMPL_INVALID);
    expect_reg(REG_STATUS, 8'h00, "STATUS after TMPL_INVALID");

    note("ROI_COMMIT reads as 0, and ROI_PENDING holds while pix_clk is stopped");
    cam.compact_shape();
    set_roi_origin(cam.roi_x, cam.roi_y);
    expect_reg(REG_COMMAND, 8'h00, "COMMAND after ROI_COMMIT");
    expect_reg(REG_STATUS, STATUS_ROI_PENDING, "STATUS after ROI_COMMIT with pix_clk stopped");
    cycles(200);
    expect_reg(REG_STATUS, STATUS_ROI_PENDING, "STATUS 200 cycles after ROI_COMMIT with pix_clk stopped");

    note("a start with a frame but no valid templates, the frame clearing ROI_PENDING");
    write_reg(REG_CONTROL, CONTROL_CAPTURE_EN);
    cam.send_frame();
    expect_reg(REG_STATUS, STATUS_FRAME_WAITING, "STATUS with a frame waiting");
    command(COMMAND_START);
    expect_error(ERROR_NO_TEMPLATES, "a start without valid templates");
    expect_buffers(BUFFER_FULL, BUFFER_EMPTY, "a refused start");
    expect_counters(1, 0, 0, "one frame");
    clear_errors();

    note("MATCH_LEVEL is little endian");
    spi.write_bytes(REG_MATCH_LEVEL, '{8'h34, 8'h12});
    read_reg(REG_MATCH_LEVEL + 1, value);
    errors += differs("MATCH_LEVEL high byte", value, 8'h12);
  endtask

  // ROI origin commits while the camera runs
  typedef struct {
    realtime written;
    int x;
    int y;
  } origin_commit_t;

  origin_commit_t origin_commits[$];
  int staged_x = 0;
  int staged_y = 0;

  // Time spi_cs_n and spi_miso at the end of each transfer
  realtime deselect_time = 0.0;
  logic miso_at_deselect = 1'b0;
  realtime miso_fall_time = 0.0;

  always @(posedge spi.cs_n) begin
    deselect_time = $realtime;
    miso_at_deselect = spi.miso;
  end

  always @(negedge spi.miso) begin
    miso_fall_time = $realtime;
  end

  // Equal times, to within the rounding of delays
  function automatic bit near(input realtime time_a, input realtime time_b);
    return time_a - time_b < 0.01 && time_b - time_a < 0.01;
  endfunction

  // A frame start after one write had taken effect and before the next was sampled
  function automatic bit between(input realtime rise, input realtime first_written, input realtime next_written);
    return first_written + 4 * clk_period < rise && rise < next_written;
  endfunction

  task automatic stage_origin(input int x, input int y);
    spi.write_bytes(REG_ROI_X, '{8'(x), 8'(x >> 8), 8'(y), 8'(y >> 8)});
    staged_x = x;
    staged_y = y;
  endtask

  // Write one byte of ROI_X and return when its last bit was sampled
  task automatic stage_x_byte(input int index, input logic [7:0] value, output realtime written);
    write_reg(REG_ROI_X + 8'(index), value);
    written = spi.rise_time[23];
    staged_x = (index == 0) ? ((staged_x & 32'hF00) | value) : ((staged_x & 32'hFF) | (int'(value[3:0]) << 8));
  endtask

  // The commit counts from the rising spi_sclk edge of the last bit of its COMMAND byte
  task automatic commit_origin();
    origin_commit_t entry;
    command(COMMAND_ROI_COMMIT);
    entry.written = spi.rise_time[23];
    entry.x = staged_x;
    entry.y = staged_y;
    origin_commits.push_back(entry);
  endtask

  // Start the COMMAND write so that its last bit is sampled at the given time, 48 half periods after
  // spi_cs_n falls
  task automatic commit_origin_at(input realtime written, input string what);
    realtime start;
    start = written - 48 * spi.half_period;
    if (start < $realtime) begin
      fail($sformatf("the host was %0.1f ns late for the commit %s", $realtime - start, what));
    end else begin
      #(start - $realtime);
    end
    commit_origin();
    note($sformatf("committed (%0d, %0d) %s, %0.1f ns from the planned time", staged_x, staged_y, what,
                   origin_commits[$].written - written));
  endtask

  // The frame takes the last commit written at least 6 pix_clk cycles before its pix_fval rise, or any
  // later one written before the rise. A write takes effect up to 4 clk cycles after its spi_sclk edge,
  // through the synchronizer.
  function automatic void allowed_origins(input realtime rise, output int xs[$], output int ys[$]);
    realtime settle;
    int last;
    settle = 4 * clk_period + 6 * PIX_PERIOD;
    last = -1;
    foreach (origin_commits[i]) begin
      if (rise - origin_commits[i].written >= settle) begin
        last = i;
      end
    end
    xs = {};
    ys = {};
    xs.push_back(last < 0 ? 0 : origin_commits[last].x);
    ys.push_back(last < 0 ? 0 : origin_commits[last].y);
    for (int i = last + 1; i < origin_commits.size(); i++) begin
      if (origin_commits[i].written < rise) begin
        xs.push_back(origin_commits[i].x);
        ys.push_back(origin_commits[i].y);
      end
    end
  endfunction

  // ROI_PENDING clears within the read that follows a commit, 60 pix_clk cycles later
  task automatic expect_origin_taken(input string what);
    logic [7:0] status;
    read_reg(REG_STATUS, status);
    errors += unmet((status & STATUS_ROI_PENDING) == 0,
                    $sformatf("STATUS 0x%02h keeps ROI_PENDING after %s with pix_clk running", status, what));
  endtask

  // Exact copy of a template inside the case's content
  int copy_x;
  int copy_y;
  int copy_template;

  // Stream start and shape change, set by the test for its forked processes
  realtime stream_start;
  int wide_after;
  int ready_seen;

  // The search finds the copy at its place in the camera image less the origin, and only an origin
  // that the frame may use puts it at the position found
  task automatic check_origin_frame(input int frame, input int camera_index, input realtime deadline);
    result_t result;
    int xs[$];
    int ys[$];
    int place_x;
    int place_y;
    int used;
    string allowed;
    string found;
    while (monitor.ready_rises == ready_seen && $realtime < deadline) begin
      @(posedge clk);
    end
    if (monitor.ready_rises == ready_seen) begin
      fail($sformatf("no result for frame %0d", frame));
      return;
    end
    ready_seen = monitor.ready_rises;
    read_result(result);
    allowed_origins(cam.rise_time[camera_index], xs, ys);
    place_x = cam.rise_roi_x[camera_index] + copy_x;
    place_y = cam.rise_roi_y[camera_index] + copy_y;
    used = -1;
    allowed = "";
    foreach (xs[i]) begin
      allowed = {allowed, i > 0 ? " or " : "", $sformatf("(%0d, %0d)", xs[i], ys[i])};
      if (result.score == 65535 && result.tmpl == copy_template && result.x == place_x - xs[i]
          && result.y == place_y - ys[i]) begin
        used = i;
      end
    end
    if (result.score == 65535 && result.tmpl == copy_template) begin
      found = $sformatf("(%0d, %0d)", place_x - result.x, place_y - result.y);
    end else begin
      found = "none, no exact match";
    end
    if (used >= 0) begin
      note($sformatf("frame %0d used origin %s, allowed %s", frame, found, allowed));
    end else begin
      fail($sformatf("frame %0d used origin %s, allowed %s; result %s", frame, found, allowed,
                     result_text(result)));
    end
    errors += differs($sformatf("frame %0d RES_FRAME", frame), result.frame, frame);
    errors += differs($sformatf("frame %0d RES_COUNT", frame), result.count, frame);
  endtask

  task automatic test_roi_commit();
    logic [7:0] data[$];
    logic [7:0] status;
    int origins_x[6] = '{8, 13, 6, 4, 10, 2};
    int origins_y[6] = '{1, 2, 1, 1, 2, 1};
    int compact_cycles;
    int wide_cycles;
    int first;
    int sent;
    realtime rise[8];
    realtime low_written;
    realtime high_written;

    // A result comes about 50 us after its frame ends
    realtime result_wait = 80000.0;

    take_cases(1);
    load_case(case_names[0]);
    if (case_expect[3] != 16'hFFFF) begin
      abort($sformatf("case %s holds no exact copy of a template", case_names[0]));
    end
    copy_x = case_expect[0];
    copy_y = case_expect[1];
    copy_template = case_expect[2];
    load_case_templates(copy_template, copy_template);
    commit_range(0, 15, 0, 1, copy_template, copy_template);

    note("spi_miso falls within 4 clk cycles of spi_cs_n after a read ending on a one");
    set_match_level(16'h8001);
    for (int phase = 0; phase < 4; phase++) begin
      @(posedge clk);
      #(clk_period * phase / 4.0);
      spi.read_bytes(REG_MATCH_LEVEL, 1, data);
      cycles(2);
      errors += differs("MATCH_LEVEL low byte", data[0], 8'h01);
      errors += unmet(miso_at_deselect === 1'b1, "spi_miso was low when spi_cs_n rose, so its fall was not timed");
      errors += unmet(miso_fall_time > deselect_time && miso_fall_time - deselect_time <= 4 * clk_period + 0.001,
                      $sformatf("spi_miso fell %0.3f ns after spi_cs_n rose", miso_fall_time - deselect_time));
      note($sformatf("spi_miso fell %0.3f ns after spi_cs_n", miso_fall_time - deselect_time));
    end

    // Frames of 80 x 66 pixels, and 320 x 65 for origins at column 248 and 256. The copy sits at
    // (16, 2) and then (262, 2), so that every origin puts it inside the search rectangle of 16 columns
    // and 2 rows, each at another position.
    cam.compact_shape();
    cam.start = 16;
    cam.width = 80;
    cam.lines = 66;
    cam.roi_x = 16 - copy_x;
    cam.roi_y = 2 - copy_y;
    compact_cycles = cam.frame_cycles();
    wide_cycles = cam.start + cam.lead + 65 * (320 + cam.hblank) + cam.vblank;
    write_reg(REG_CONTROL, CONTROL_AUTO_START | CONTROL_CAPTURE_EN);

    note("commits with pix_clk stopped stay pending, the second one is kept, and a later staged origin waits");
    stage_origin(origins_x[0], origins_y[0]);
    commit_origin();
    read_reg(REG_STATUS, status);
    errors += unmet((status & STATUS_ROI_PENDING) != 0,
                    $sformatf("STATUS 0x%02h has no ROI_PENDING after a commit with pix_clk stopped", status));
    cycles(500);
    stage_origin(origins_x[1], origins_y[1]);
    commit_origin();
    read_reg(REG_STATUS, status);
    errors += unmet((status & STATUS_ROI_PENDING) != 0,
                    $sformatf("STATUS 0x%02h has no ROI_PENDING after a second commit", status));
    stage_origin(origins_x[2], origins_y[2]);

    // Frame 1 starts between the ROI_X and ROI_Y bytes of the next origin. Its pix_clk starts 16
    // cycles ahead, enough for the two commits to pass one after the other.
    note("seven frames with no gap, frame 1 starting inside the burst that stages the next origin");
    first = cam.rise_time.size();
    sent = cam.frames_sent;
    ready_seen = monitor.ready_rises;
    rise[1] = $realtime + 72 * spi.half_period + 100.0;
    for (int frame = 2; frame <= 6; frame++) begin
      rise[frame] = rise[frame - 1] + compact_cycles * PIX_PERIOD;
    end
    rise[7] = rise[6] + wide_cycles * PIX_PERIOD;
    stream_start = rise[1] - cam.start * PIX_PERIOD;
    fork
      begin
        #(stream_start - $realtime);
        cam.stream(7);
      end
    join_none
    #(rise[1] - 72 * spi.half_period - $realtime);
    stage_origin(origins_x[3], origins_y[3]);
    if (cam.rise_time.size() <= first || !near(cam.rise_time[first], rise[1])) begin
      abort("frame 1 did not start at the planned time");
    end
    errors += unmet(between(rise[1], spi.rise_time[31], spi.rise_time[39]),
                    "frame 1 did not start between the ROI_X and ROI_Y bytes");
    expect_origin_taken("the first frame start");

    note("a commit 8 pix_clk cycles before frame 2");
    commit_origin_at(rise[2] - 8 * PIX_PERIOD, "8 cycles before frame 2");
    expect_origin_taken("a commit");
    check_origin_frame(1, first, rise[2] + result_wait);

    note("a commit 3 pix_clk cycles before frame 3");
    stage_origin(origins_x[4], origins_y[4]);
    commit_origin_at(rise[3] - 3 * PIX_PERIOD, "3 cycles before frame 3");
    expect_origin_taken("a commit");
    check_origin_frame(2, first + 1, rise[3] + result_wait);

    note("a commit with its last spi_sclk edge at the pix_fval rise of frame 4");
    stage_origin(origins_x[5], origins_y[5]);
    commit_origin_at(rise[4], "at the start of frame 4");
    expect_origin_taken("a commit");
    check_origin_frame(3, first + 2, rise[4] + result_wait);

    note("column 248 committed 3 pix_clk cycles after frame 5 starts");
    stage_origin(248, 1);
    wide_after = sent + 5;
    fork
      begin
        wait (cam.frames_sent == wide_after);
        cam.width = 320;
        cam.lines = 65;
        cam.roi_x = 262 - copy_x;
        cam.roi_y = 2 - copy_y;
      end
    join_none
    commit_origin_at(rise[5] + 3 * PIX_PERIOD, "3 cycles after frame 5 starts");
    expect_origin_taken("a commit");
    check_origin_frame(4, first + 3, rise[5] + result_wait);

    // The frame that starts between the two bytes must not take the staged 0x000
    note("ROI_X from 248 to 256 by its low byte before frame 6 and its high byte after, then a commit");
    stage_x_byte(0, 8'h00, low_written);
    #(rise[6] + 1000.0 - $realtime);
    stage_x_byte(1, 8'h01, high_written);
    errors += unmet(between(cam.rise_time[first + 5], low_written, high_written),
                    "frame 6 did not start between the two bytes of ROI_X");
    commit_origin();
    expect_origin_taken("a commit");
    check_origin_frame(5, first + 4, rise[6] + result_wait);

    // Back to 248 by the low byte first, so that frame 7 starts with 0x1F8 staged
    note("ROI_X from 256 to 248 by its low byte before frame 7 and its high byte after, then a commit");
    stage_x_byte(0, 8'hF8, low_written);
    #(rise[7] + 1000.0 - $realtime);
    stage_x_byte(1, 8'h00, high_written);
    errors += unmet(between(cam.rise_time[first + 6], low_written, high_written),
                    "frame 7 did not start between the two bytes of ROI_X");
    commit_origin();
    expect_origin_taken("a commit");
    check_origin_frame(6, first + 5, rise[7] + result_wait);
    check_origin_frame(7, first + 6, rise[7] + wide_cycles * PIX_PERIOD + result_wait);

    note("every frame captured and searched, and the last origin taken");
    wait (cam.served == cam.requests);
    for (int frame = 1; frame <= 7; frame++) begin
      errors += unmet(near(cam.rise_time[first + frame - 1], rise[frame]),
                      $sformatf("frame %0d started at %0t, planned %0t", frame, cam.rise_time[first + frame - 1],
                                rise[frame]));
    end
    expect_counters(7, 0, 0, "seven frames");
    expect_error(8'h00, "seven frames");
    read_reg(REG_STATUS, status);
    errors += unmet((status & STATUS_ROI_PENDING) == 0,
                    $sformatf("STATUS 0x%02h keeps ROI_PENDING after the stream", status));
    spi.read_bytes(REG_ROI_X, 4, data);
    errors += differs("ROI_X", {data[1], data[0]}, 248);
    errors += differs("ROI_Y", {data[3], data[2]}, 1);
  endtask

  // Reset, then run the tests named by +test=, one after the other
  typedef enum int {
    TEST_NONE,
    TEST_WORKLOAD,
    TEST_PRUNED,
    TEST_REFINE,
    TEST_BUFFERS,
    TEST_RESULTS,
    TEST_BIST,
    TEST_BIST_FAULT,
    TEST_RESET,
    TEST_TAP,
    TEST_SPI10,
    TEST_ROI_COMMIT
  } test_t;

  function automatic test_t test_of(input string name);
    if (name == "workload") return TEST_WORKLOAD;
    if (name == "pruned") return TEST_PRUNED;
    if (name == "refine") return TEST_REFINE;
    if (name == "buffers") return TEST_BUFFERS;
    if (name == "results") return TEST_RESULTS;
    if (name == "bist") return TEST_BIST;
    if (name == "bist_fault") return TEST_BIST_FAULT;
    if (name == "reset") return TEST_RESET;
    if (name == "tap") return TEST_TAP;
    if (name == "spi10") return TEST_SPI10;
    if (name == "roi_commit") return TEST_ROI_COMMIT;
    return TEST_NONE;
  endfunction

  string tests[$];
  test_t current = TEST_NONE;
  int finished = 0;
  bit started = 1'b0;

  function automatic bit listed(input test_t test);
    foreach (tests[i]) begin
      if (test_of(tests[i]) == test) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  initial begin
    $timeformat(-6, 3, " us", 0);
    if (!$value$plusargs("test=%s", run_name)) begin
      run_name = "workload";
    end
    split_list(run_name, tests);
    foreach (tests[i]) begin
      if (test_of(tests[i]) == TEST_NONE) begin
        abort($sformatf("unknown test %s", tests[i]));
      end
      for (int k = 0; k < i; k++) begin
        if (tests[k] == tests[i]) begin
          abort($sformatf("test %s named twice", tests[i]));
        end
      end
    end
    test_name = tests[0];
    spi.half_period = 4 * clk_period + 0.1;

    // Assert both resets before the first clock edge, so that no register is used before it is reset
    #(1.0);
    rst_n = 1'b0;
    jtag.trst_n = 1'b0;
    #(250.0);
    jtag.trst_n = 1'b1;
    pix_clk_reset = 1'b0;
    tck_run = 1'b0;
    foreach (tests[i]) begin
      tck_run |= tests[i] inside {"bist", "bist_fault", "reset", "tap"};
    end
    reset_chip();
    note("reset released");
    take_preload();
    started = 1'b1;
  end

  // A later test of a list starts after both resets, as the first one does
  task automatic restart();
    spi.half_period = 4 * clk_period + 0.1;
    cam.default_shape();
    if (tck_run) begin
      jtag.pulse_trst();
    end
    reset_chip();
    note("reset released");
  endtask

  initial begin
    wait (started);
    foreach (tests[i]) begin
      if (i > 0) begin
        test_name = tests[i];
        restart();
      end
      current = test_of(tests[i]);
      wait (finished == i + 1);
    end
    done = 1'b1;
  end

  // Each test runs in its own process, started when the list comes to it
  initial begin
    wait (started);
    if (listed(TEST_WORKLOAD)) begin
      wait (current == TEST_WORKLOAD);
      test_workload();
      finished++;
    end
  end

  initial begin
    wait (started);
    if (listed(TEST_PRUNED)) begin
      wait (current == TEST_PRUNED);
      test_pruned();
      finished++;
    end
  end

  initial begin
    wait (started);
    if (listed(TEST_REFINE)) begin
      wait (current == TEST_REFINE);
      test_refine();
      finished++;
    end
  end

  initial begin
    wait (started);
    if (listed(TEST_BUFFERS)) begin
      wait (current == TEST_BUFFERS);
      test_buffers();
      finished++;
    end
  end

  initial begin
    wait (started);
    if (listed(TEST_RESULTS)) begin
      wait (current == TEST_RESULTS);
      test_results();
      finished++;
    end
  end

  initial begin
    wait (started);
    if (listed(TEST_BIST)) begin
      wait (current == TEST_BIST);
      test_bist();
      finished++;
    end
  end

  initial begin
    wait (started);
    if (listed(TEST_BIST_FAULT)) begin
      wait (current == TEST_BIST_FAULT);
      test_bist_fault();
      finished++;
    end
  end

  initial begin
    wait (started);
    if (listed(TEST_RESET)) begin
      wait (current == TEST_RESET);
      test_reset();
      finished++;
    end
  end

  initial begin
    wait (started);
    if (listed(TEST_TAP)) begin
      wait (current == TEST_TAP);
      test_tap();
      finished++;
    end
  end

  initial begin
    wait (started);
    if (listed(TEST_SPI10)) begin
      wait (current == TEST_SPI10);
      test_spi10();
      finished++;
    end
  end

  initial begin
    wait (started);
    if (listed(TEST_ROI_COMMIT)) begin
      wait (current == TEST_ROI_COMMIT);
      test_roi_commit();
      finished++;
    end
  end

endmodule
