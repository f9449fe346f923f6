// Scorer and refinement testbench

module scorer_tb;

  parameter int LANES = 16;

  localparam int READY_TIMEOUT = 5000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  // Pass side
  logic                boundary = 1'b0;
  logic                ready;
  logic                snap_present = 1'b0;
  logic [LANES*26-1:0] snap_acc = '0;
  logic [LANES-1:0]    snap_live = '0;
  logic [4:0]          snap_tmpl = '0;
  logic [5:0]          snap_x0 = '0;
  logic [5:0]          snap_y = '0;
  logic                snap_refine = 1'b0;
  logic                snap_first = 1'b0;
  logic [LANES*18-1:0] stats_sum = '0;
  logic [LANES*26-1:0] stats_energy = '0;
  logic                next_present = 1'b0;
  logic [4:0]          next_tmpl = '0;
  logic                next_prunable = 1'b0;
  logic [LANES*27-1:0] thr;
  logic [LANES-1:0]    thr_valid;

  // Template statistics, read without a clock like the register bank
  logic [17:0] tmpl_sum [32];
  logic [25:0] tmpl_energy [32];
  logic [4:0]  tstat_index_a;
  logic [4:0]  tstat_index_b;
  logic [17:0] tstat_sum_a;
  logic [25:0] tstat_energy_a;
  logic [17:0] tstat_sum_b;
  logic [25:0] tstat_energy_b;

  assign tstat_sum_a = tmpl_sum[tstat_index_a];
  assign tstat_energy_a = tmpl_energy[tstat_index_a];
  assign tstat_sum_b = tmpl_sum[tstat_index_b];
  assign tstat_energy_b = tmpl_energy[tstat_index_b];

  // Best
  logic        search_start = 1'b0;
  logic [4:0]  init_x = '0;
  logic [4:0]  init_y = '0;
  logic [4:0]  init_tmpl = '0;
  logic [15:0] best_q;
  logic [5:0]  best_x;
  logic [5:0]  best_y;
  logic [4:0]  best_tmpl;

  // Scorer to refinement
  logic        stream_valid;
  logic [15:0] stream_q;
  logic [5:0]  stream_x;
  logic [5:0]  stream_y;
  logic [4:0]  stream_tmpl;
  logic        div_request;
  logic [16:0] div_dividend;
  logic [16:0] div_divisor;
  logic        div_done;
  logic [6:0]  div_quotient;

  // Refinement control, and scores injected in place of the stream
  logic        refine_start = 1'b0;
  logic [5:0]  centre_x = '0;
  logic [5:0]  centre_y = '0;
  logic [4:0]  centre_tmpl = '0;
  logic [4:0]  t_first = '0;
  logic [4:0]  t_last = '0;
  logic        fit = 1'b0;
  logic        fit_done;
  logic [8:0]  dx;
  logic [8:0]  dy;
  logic [8:0]  da;
  logic [5:0]  flags;
  logic        inject_mode = 1'b0;
  logic        inject_valid = 1'b0;
  logic [15:0] inject_q = '0;
  logic [5:0]  inject_x = '0;
  logic [5:0]  inject_y = '0;
  logic [4:0]  inject_tmpl = '0;

  scorer #(
    .LANES(LANES)
  ) dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .boundary           (boundary),
    .ready              (ready),
    .snap_present       (snap_present),
    .snap_acc           (snap_acc),
    .snap_live          (snap_live),
    .snap_tmpl          (snap_tmpl),
    .snap_x0            (snap_x0),
    .snap_y             (snap_y),
    .snap_refine        (snap_refine),
    .snap_first         (snap_first),
    .stats_sum          (stats_sum),
    .stats_energy       (stats_energy),
    .next_present       (next_present),
    .next_tmpl          (next_tmpl),
    .next_prunable      (next_prunable),
    .thr                (thr),
    .thr_valid          (thr_valid),
    .tstat_index_a      (tstat_index_a),
    .tstat_sum_a        (tstat_sum_a),
    .tstat_energy_a     (tstat_energy_a),
    .tstat_index_b      (tstat_index_b),
    .tstat_sum_b        (tstat_sum_b),
    .tstat_energy_b     (tstat_energy_b),
    .search_start       (search_start),
    .init_x             (init_x),
    .init_y             (init_y),
    .init_tmpl          (init_tmpl),
    .best_q             (best_q),
    .best_x             (best_x),
    .best_y             (best_y),
    .best_tmpl          (best_tmpl),
    .refine_score_valid (stream_valid),
    .refine_score_q     (stream_q),
    .refine_score_x     (stream_x),
    .refine_score_y     (stream_y),
    .refine_score_tmpl  (stream_tmpl),
    .refine_div_request (div_request),
    .refine_div_dividend(div_dividend),
    .refine_div_divisor (div_divisor),
    .refine_div_done    (div_done),
    .refine_div_quotient(div_quotient)
  );

  refine u_refine (
    .clk         (clk),
    .rst_n       (rst_n),
    .start       (refine_start),
    .centre_x    (centre_x),
    .centre_y    (centre_y),
    .centre_tmpl (centre_tmpl),
    .t_first     (t_first),
    .t_last      (t_last),
    .score_valid (inject_mode ? inject_valid : stream_valid),
    .score_q     (inject_mode ? inject_q : stream_q),
    .score_x     (inject_mode ? inject_x : stream_x),
    .score_y     (inject_mode ? inject_y : stream_y),
    .score_tmpl  (inject_mode ? inject_tmpl : stream_tmpl),
    .div_request (div_request),
    .div_dividend(div_dividend),
    .div_divisor (div_divisor),
    .div_done    (div_done),
    .div_quotient(div_quotient),
    .fit         (fit),
    .done        (fit_done),
    .dx          (dx),
    .dy          (dy),
    .da          (da),
    .flags       (flags)
  );

  int errors = 0;

  task automatic fail(input string message);
    if (errors < 20) begin
      $display("ERROR %0t: %s", $time, message);
    end
    errors++;
  endtask

  // Refinement scores as the scorer streams them
  logic [32:0] stream_queue [$];

  always @(posedge clk) begin
    if (stream_valid) begin
      stream_queue.push_back({stream_q, stream_x, stream_y, stream_tmpl});
    end
  end

  // Measure cycles from a boundary to ready and to a full set of thresholds
  int since_boundary = 0;
  bit measuring_score = 0;
  bit measuring_thresholds = 0;
  bit job_running = 0;
  int score_cycles_max = 0;
  int score_cycles_alone_max = 0;
  int threshold_cycles_max = 0;
  int threshold_sets = 0;

  always @(posedge clk) begin
    if (boundary) begin
      since_boundary = 1;
      measuring_score = snap_present;
      measuring_thresholds = next_present && next_prunable;
      job_running = next_present && next_prunable;
    end else begin
      since_boundary++;
      if (measuring_score && ready) begin
        measuring_score = 0;
        score_cycles_max = since_boundary > score_cycles_max ? since_boundary : score_cycles_max;
        if (!job_running) begin
          score_cycles_alone_max = since_boundary > score_cycles_alone_max ? since_boundary : score_cycles_alone_max;
        end
      end
      if (measuring_thresholds && (&thr_valid)) begin
        measuring_thresholds = 0;
        threshold_sets++;
        threshold_cycles_max = since_boundary > threshold_cycles_max ? since_boundary : threshold_cycles_max;
      end
    end
  end

  task automatic wait_ready();
    int cycles = 0;
    while (!ready) begin
      @(negedge clk);
      cycles++;
      if (cycles > READY_TIMEOUT) begin
        $fatal(1, "scorer: ready stuck low");
      end
    end
  endtask

  // Expected thresholds of the job started at the last boundary
  int expected_thresholds [$];
  int checked_thresholds = 0;
  int missed_thresholds = 0;
  int checked_scores = 0;
  int passes = 0;

  task automatic check_thresholds(input bit require_all);
    if (expected_thresholds.size() == 0) begin
      return;
    end
    for (int lane = 0; lane < LANES; lane++) begin
      if (thr_valid[lane]) begin
        checked_thresholds++;
        if (int'(thr[27*lane +: 27]) != expected_thresholds[lane]) begin
          fail($sformatf("threshold lane %0d: %0d, expected %0d", lane, thr[27*lane +: 27], expected_thresholds[lane]));
        end
      end else begin
        missed_thresholds++;
        if (require_all) begin
          fail($sformatf("threshold lane %0d not valid after a long pass", lane));
        end
      end
    end
  endtask

  // One boundary, handing over a snapshot and naming the pass after next
  task automatic run_pass(input int fd);
    int present;
    int first;
    int refine_pass;
    int tmpl;
    int x0;
    int y;
    longint live;
    int upcoming;
    int upcoming_tmpl;
    int prunable;
    int hold;
    int require_all;
    int acc;
    int sum;
    int energy;
    int count;
    int value;
    int score_x;
    int score_y;
    int score_tmpl;
    int expected_q;
    int expected_x;
    int expected_y;
    int expected_tmpl;
    string word;
    logic [32:0] streamed;

    void'($fscanf(fd, "%d %d %d %d %d %d %d %d %d %d %d %d", present, first, refine_pass, tmpl, x0, y, live, upcoming, upcoming_tmpl, prunable, hold, require_all));
    wait_ready();
    repeat (hold) @(negedge clk);
    check_thresholds(require_all != 0);

    // Raise the boundary for one cycle
    boundary = 1'b1;
    snap_present = present != 0;
    snap_first = first != 0;
    snap_refine = refine_pass != 0;
    snap_tmpl = 5'(tmpl);
    snap_x0 = 6'(x0);
    snap_y = 6'(y);
    snap_live = LANES'(live);
    next_present = upcoming != 0;
    next_tmpl = 5'(upcoming_tmpl);
    next_prunable = prunable != 0;
    if (present != 0) begin
      for (int lane = 0; lane < LANES; lane++) begin
        void'($fscanf(fd, "%d %d %d", acc, sum, energy));
        snap_acc[26*lane +: 26] = 26'(acc);
        stats_sum[18*lane +: 18] = 18'(sum);
        stats_energy[26*lane +: 26] = 26'(energy);
      end
    end
    stream_queue.delete();
    @(negedge clk);

    // Statistics and the next pass are valid in the boundary cycle only
    boundary = 1'b0;
    stats_sum = {LANES{18'h2AAAA}};
    stats_energy = {LANES{26'h2AAAAAA}};
    next_tmpl = ~next_tmpl;
    next_present = 1'b0;
    next_prunable = 1'b0;
    snap_present = 1'b0;
    snap_first = 1'b0;
    passes++;

    // Compare the best and the refinement scores once scored
    wait_ready();
    @(negedge clk);
    void'($fscanf(fd, "%s %d %d %d %d %d", word, expected_q, expected_x, expected_y, expected_tmpl, count));
    if (word != "expect") begin
      $fatal(1, "scorer: vector file out of step at pass %0d", passes);
    end
    if (best_q != 16'(expected_q) || best_x != 6'(expected_x) || best_y != 6'(expected_y) || best_tmpl != 5'(expected_tmpl)) begin
      fail($sformatf("pass %0d: best %0d at (%0d, %0d, %0d), expected %0d at (%0d, %0d, %0d)", passes, best_q, best_x, best_y, best_tmpl, expected_q, expected_x, expected_y, expected_tmpl));
    end
    if (stream_queue.size() != count) begin
      fail($sformatf("pass %0d: %0d refinement scores, expected %0d", passes, stream_queue.size(), count));
    end
    for (int index = 0; index < count; index++) begin
      void'($fscanf(fd, "%d %d %d %d", value, score_x, score_y, score_tmpl));
      checked_scores++;
      if (index < stream_queue.size()) begin
        streamed = stream_queue[index];
        if (streamed != {16'(value), 6'(score_x), 6'(score_y), 5'(score_tmpl)}) begin
          fail($sformatf("pass %0d: score %0d at (%0d, %0d, %0d), expected %0d at (%0d, %0d, %0d)", passes, streamed[32:17], streamed[16:11], streamed[10:5], streamed[4:0], value, score_x, score_y, score_tmpl));
        end
      end
    end

    // Keep the thresholds expected at the next boundary
    void'($fscanf(fd, "%s %d", word, count));
    expected_thresholds.delete();
    for (int index = 0; index < count; index++) begin
      void'($fscanf(fd, "%d", value));
      expected_thresholds.push_back(value);
    end
  endtask

  // Run the three fits and compare the result
  task automatic check_fit(input int expected_dx, input int expected_dy, input int expected_da, input int expected_flags);
    int cycles = 0;
    fit = 1'b1;
    @(negedge clk);
    fit = 1'b0;
    while (!fit_done) begin
      @(negedge clk);
      cycles++;
      if (cycles > 500) begin
        $fatal(1, "refine: no done after fit");
      end
    end
    if (dx != 9'(expected_dx) || dy != 9'(expected_dy) || da != 9'(expected_da) || flags != 6'(expected_flags)) begin
      fail($sformatf("fit: dx %0d dy %0d da %0d flags %b, expected %0d %0d %0d %b", $signed(dx), $signed(dy), $signed(da), flags, expected_dx, expected_dy, expected_da, 6'(expected_flags)));
    end
    @(negedge clk);
    if (fit_done) begin
      fail("refine: done longer than one cycle");
    end
  endtask

  task automatic start_refine(input int x, input int y, input int tmpl, input int first_tmpl, input int last_tmpl);
    refine_start = 1'b1;
    centre_x = 6'(x);
    centre_y = 6'(y);
    centre_tmpl = 5'(tmpl);
    t_first = 5'(first_tmpl);
    t_last = 5'(last_tmpl);
    @(negedge clk);
    refine_start = 1'b0;
  endtask

  task automatic inject(input int x, input int y, input int tmpl, input int q);
    inject_valid = 1'b1;
    inject_x = 6'(x);
    inject_y = 6'(y);
    inject_tmpl = 5'(tmpl);
    inject_q = 16'(q);
    @(negedge clk);
    inject_valid = 1'b0;
  endtask

  // Start a new search while a snapshot and a threshold job are in flight,
  // then watch that nothing of them arrives later
  task automatic abort_search(input int x, input int y, input int tmpl, input int delay);
    wait_ready();
    boundary = 1'b1;
    snap_present = 1'b1;
    snap_refine = 1'b0;
    snap_live = '1;
    next_present = 1'b1;
    next_prunable = 1'b1;
    next_tmpl = 5'(tmpl);
    @(negedge clk);
    boundary = 1'b0;
    snap_present = 1'b0;
    next_present = 1'b0;
    next_prunable = 1'b0;
    repeat (delay) @(negedge clk);
    search_start = 1'b1;
    init_x = 5'(x);
    init_y = 5'(y);
    init_tmpl = 5'(tmpl);
    @(negedge clk);
    search_start = 1'b0;
    stream_queue.delete();
    expected_thresholds.delete();
    for (int cycle = 0; cycle < 1000; cycle++) begin
      if (!ready || thr_valid != '0 || best_q != '0 || best_x != 6'(x) || best_y != 6'(y) || best_tmpl != 5'(tmpl)) begin
        fail($sformatf("abort after %0d cycles: ready %0d, thresholds %0h, best %0d at (%0d, %0d, %0d) %0d cycles later", delay, ready, thr_valid, best_q, best_x, best_y, best_tmpl, cycle));
        break;
      end
      @(negedge clk);
    end
    if (stream_queue.size() != 0) begin
      fail("abort: refinement scores after a new search");
    end
  endtask

  initial begin
    string path;
    string word;
    int fd;
    int values [16];
    int fits;
    int injections;
    int searches;
    int aborts;

    fits = 0;
    injections = 0;
    searches = 0;
    aborts = 0;
    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "scorer: give +vectors=FILE");
    end
    fd = $fopen(path, "r");
    if (fd == 0) begin
      $fatal(1, "scorer: cannot open %s", path);
    end
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);

    while ($fscanf(fd, "%s", word) == 1) begin
      case (word)
        "stats": begin
          for (int index = 0; index < 32; index++) begin
            void'($fscanf(fd, "%d %d", values[0], values[1]));
            tmpl_sum[index] = 18'(values[0]);
            tmpl_energy[index] = 26'(values[1]);
          end
        end
        "start": begin
          void'($fscanf(fd, "%d %d %d", values[0], values[1], values[2]));
          wait_ready();
          search_start = 1'b1;
          init_x = 5'(values[0]);
          init_y = 5'(values[1]);
          init_tmpl = 5'(values[2]);
          expected_thresholds.delete();
          @(negedge clk);
          search_start = 1'b0;
          searches++;
          $display("scorer: search %0d from (%0d, %0d, %0d), %0d errors so far", searches, values[0], values[1], values[2], errors);
        end
        "pass": begin
          run_pass(fd);
        end
        "refine": begin
          void'($fscanf(fd, "%d %d %d %d %d", values[0], values[1], values[2], values[3], values[4]));
          wait_ready();
          if (best_x != 6'(values[0]) || best_y != 6'(values[1]) || best_tmpl != 5'(values[2])) begin
            fail("refine: centre is not the best");
          end
          start_refine(values[0], values[1], values[2], values[3], values[4]);
        end
        "fit": begin
          void'($fscanf(fd, "%d %d %d %d", values[0], values[1], values[2], values[3]));
          wait_ready();
          check_fit(values[0], values[1], values[2], values[3]);
          fits++;
        end
        "inject": begin
          for (int index = 0; index < 16; index++) begin
            void'($fscanf(fd, "%d", values[index]));
          end
          inject_mode = 1'b1;
          start_refine(values[0], values[1], values[2], values[3], values[4]);
          inject(values[0], values[1], values[2], values[5]);
          inject(values[0] - 1, values[1], values[2], values[6]);
          inject(values[0] + 1, values[1], values[2], values[7]);
          inject(values[0], values[1] - 1, values[2], values[8]);
          inject(values[0], values[1] + 1, values[2], values[9]);
          inject(values[0], values[1], 32'({values[2][4], 4'(values[2][3:0] - 1)}), values[10]);
          inject(values[0], values[1], 32'({values[2][4], 4'(values[2][3:0] + 1)}), values[11]);
          check_fit(values[12], values[13], values[14], values[15]);
          inject_mode = 1'b0;
          injections++;
        end
        "abort": begin
          void'($fscanf(fd, "%d %d %d %d %d", values[0], values[1], values[2], values[3], values[4]));
          for (int lane = 0; lane < LANES; lane++) begin
            void'($fscanf(fd, "%d", values[5]));
            snap_acc[26*lane +: 26] = 26'(values[5]);
          end
          snap_tmpl = 5'(values[4]);
          abort_search(values[0], values[1], values[2], values[3]);
          aborts++;
        end
        "end": begin
          break;
        end
        default: begin
          $fatal(1, "scorer: unknown record %s", word);
        end
      endcase
    end
    $fclose(fd);

    $display("scorer: %0d passes, %0d refinement scores, %0d thresholds checked (%0d not ready at their boundary), %0d fits, %0d injected fits, %0d aborts", passes, checked_scores, checked_thresholds, missed_thresholds, fits, injections, aborts);
    $display("scorer: at most %0d cycles from boundary to ready, %0d without a threshold job, %0d cycles to a full set of thresholds (%0d sets)", score_cycles_max, score_cycles_alone_max, threshold_cycles_max, threshold_sets);
    if (errors != 0) begin
      $fatal(1, "scorer: FAIL, %0d errors", errors);
    end
    $display("scorer: PASS");
    $finish;
  end

endmodule
