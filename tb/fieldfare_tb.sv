// Fieldfare chip testbench

`timescale 1ns / 1ps

module fieldfare_tb;

  import fieldfare_tb_pkg::*;

  // Clocks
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
    #10.0 pix_clk = 1'b1;
    #10.0 pix_clk = 1'b0;
  end

  always begin
    wait (tck_run);
    #50.0 jtag_tck = 1'b1;
    #50.0 jtag_tck = 1'b0;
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
      $display("[%0t] %s: %0d clk cycles", $time, test_name, cycle);
      $display("BENCH PASS");
    end else begin
      $display("[%0t] %s: %0d errors", $time, test_name, total);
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

    note("a whole frame after the discarded ones, with ROI_X written during it");
    fork
      cam.send_frame();
    join_none
    wait (cam.line == cam.roi_y + 5);
    spi.write_bytes(REG_ROI_X, '{8'h07, 8'h00});
    wait (!cam.in_frame);
    spi.write_bytes(REG_ROI_X, '{8'(cam.roi_x), 8'h00});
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
    if (st_busy !== 1'b1) begin
      abort("search 1 ended before the range commits, so the case is too short for this run");
    end
    wait_ready(rises, search_timeout(want.passes), "search 1");
    rises = monitor.ready_rises;
    read_result(result);
    note($sformatf("search 1 %s", result_text(result)));
    compare_result("search 1", result, want);
    errors += differs("search 1 RES_FRAME", result.frame, 1);
    errors += differs("search 1 RES_COUNT", result.count, 1);
    expect_error(ERROR_BAD_RANGE, "a commit with X_FIRST above X_LAST");
    clear_errors();

    note("search 2 uses the single row committed before the refused commit");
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

    note("a start with a frame but no valid templates");
    cam.compact_shape();
    set_roi_origin(cam.roi_x, cam.roi_y);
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

  // Reset, then run the test named by +test=
  bit started = 1'b0;

  initial begin
    $timeformat(-6, 3, " us", 0);
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!(test_name inside {"workload", "pruned", "refine", "buffers", "results", "bist", "bist_fault", "reset",
                            "tap", "spi10"})) begin
      abort($sformatf("unknown test %s", test_name));
    end
    spi.half_period = 4 * clk_period + 0.1;

    // Assert both resets before the first clock edge, so that no register is used before it is reset
    #(1.0);
    rst_n = 1'b0;
    jtag.trst_n = 1'b0;
    #(250.0);
    jtag.trst_n = 1'b1;
    pix_clk_reset = 1'b0;
    tck_run = test_name inside {"bist", "bist_fault", "reset", "tap"};
    reset_chip();
    note("reset released");
    take_preload();
    started = 1'b1;
  end

  // Each test runs in its own process
  initial begin
    wait (started);
    if (test_name == "workload") begin
      test_workload();
      done = 1'b1;
    end
  end

  initial begin
    wait (started);
    if (test_name == "pruned") begin
      test_pruned();
      done = 1'b1;
    end
  end

  initial begin
    wait (started);
    if (test_name == "refine") begin
      test_refine();
      done = 1'b1;
    end
  end

  initial begin
    wait (started);
    if (test_name == "buffers") begin
      test_buffers();
      done = 1'b1;
    end
  end

  initial begin
    wait (started);
    if (test_name == "results") begin
      test_results();
      done = 1'b1;
    end
  end

  initial begin
    wait (started);
    if (test_name == "bist") begin
      test_bist();
      done = 1'b1;
    end
  end

  initial begin
    wait (started);
    if (test_name == "bist_fault") begin
      test_bist_fault();
      done = 1'b1;
    end
  end

  initial begin
    wait (started);
    if (test_name == "reset") begin
      test_reset();
      done = 1'b1;
    end
  end

  initial begin
    wait (started);
    if (test_name == "tap") begin
      test_tap();
      done = 1'b1;
    end
  end

  initial begin
    wait (started);
    if (test_name == "spi10") begin
      test_spi10();
      done = 1'b1;
    end
  end

endmodule
