// Candidate scorer

module scorer #(
  parameter int LANES = 16
) (
  input  logic                  clk,
  input  logic                  rst_n,

  // Pass boundary
  input  logic                  boundary,
  output logic                  ready,
  input  logic                  snap_present,
  input  logic [LANES*26-1:0]   snap_acc,
  input  logic [LANES-1:0]      snap_live,
  input  logic [4:0]            snap_tmpl,
  input  logic [5:0]            snap_x0,
  input  logic [5:0]            snap_y,
  input  logic                  snap_refine,
  input  logic                  snap_first,
  input  logic [LANES*18-1:0]   stats_sum,
  input  logic [LANES*26-1:0]   stats_energy,
  input  logic                  next_present,
  input  logic [4:0]            next_tmpl,
  input  logic                  next_prunable,
  output logic [LANES*27-1:0]   thr,
  output logic [LANES-1:0]      thr_valid,

  // Template statistics
  output logic [4:0]            tstat_index_a,
  input  logic [17:0]           tstat_sum_a,
  input  logic [25:0]           tstat_energy_a,
  output logic [4:0]            tstat_index_b,
  input  logic [17:0]           tstat_sum_b,
  input  logic [25:0]           tstat_energy_b,

  // Best candidate
  input  logic                  search_start,
  input  logic [4:0]            init_x,
  input  logic [4:0]            init_y,
  input  logic [4:0]            init_tmpl,
  output logic [15:0]           best_q,
  output logic [5:0]            best_x,
  output logic [5:0]            best_y,
  output logic [4:0]            best_tmpl,

  // Refinement scores and shared divider
  output logic                  refine_score_valid,
  output logic [15:0]           refine_score_q,
  output logic [5:0]            refine_score_x,
  output logic [5:0]            refine_score_y,
  output logic [4:0]            refine_score_tmpl,
  input  logic                  refine_div_request,
  input  logic [16:0]           refine_div_dividend,
  input  logic [16:0]           refine_div_divisor,
  output logic                  refine_div_done,
  output logic [6:0]            refine_div_quotient
);

  // Four threshold slots and one scoring slot share the multiplier in a
  // five-cycle frame. A slot's product returns four cycles after its operands
  // are prepared, so each slot prepares its next operation in the following
  // cycle and the multiplier stays full.
  localparam int SLOTS = 4;
  localparam int PHASES = SLOTS + 1;
  localparam int BATCHES = (LANES + SLOTS - 1) / SLOTS;
  localparam int LANE_BITS = $clog2(LANES);
  localparam int BATCH_BITS = $clog2(BATCHES);
  localparam int LAST_ROUND = 30;
  localparam logic [26:0] NO_THRESHOLD = 27'd1 << 26;

  typedef enum logic [2:0] {
    KIND_JOB_VARIANCE,
    KIND_JOB_SCALE,
    KIND_STEP,
    KIND_SCORE_VARIANCE,
    KIND_SCORE_CROSS,
    KIND_SCORE_SQUARE,
    KIND_SCORE_NUMERATOR,
    KIND_SCORE_DENOMINATOR
  } kind_t;

  typedef struct packed {
    kind_t      kind;
    logic       epoch;
    logic [1:0] slot;
    logic [4:0] lane;
    logic [4:0] round;
    logic       positive;
  } tag_t;

  typedef enum logic [2:0] {
    THR_IDLE,
    THR_VARIANCE_ISSUE,
    THR_VARIANCE_WAIT,
    THR_SCALE_ISSUE,
    THR_SCALE_WAIT,
    THR_RUN
  } thr_state_t;

  typedef enum logic [3:0] {
    SCORE_IDLE,
    SCORE_VARIANCE_ISSUE,
    SCORE_VARIANCE_WAIT,
    SCORE_NEXT,
    SCORE_CROSS_ISSUE,
    SCORE_SQUARE_ISSUE,
    SCORE_SQUARE_WAIT,
    SCORE_CHECK,
    SCORE_NUMERATOR_ISSUE,
    SCORE_DENOMINATOR_ISSUE,
    SCORE_DENOMINATOR_WAIT,
    SCORE_HAND,
    SCORE_DRAIN
  } score_state_t;

  typedef enum logic [1:0] {
    OWNER_NONE,
    OWNER_SCORE,
    OWNER_REFINE
  } owner_t;

  // Group statistics, copied after the first pass of a group
  logic [17:0] group_sum [LANES];
  logic [25:0] group_energy [LANES];

  always_ff @(posedge clk) begin
    if (boundary && snap_first) begin
      for (int lane = 0; lane < LANES; lane++) begin
        group_sum[lane] <= stats_sum[18*lane +: 18];
        group_energy[lane] <= stats_energy[26*lane +: 26];
      end
    end
  end

  // Multiplier frame phase
  logic [2:0] prepare_phase;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prepare_phase <= '0;
    end else if (prepare_phase == 3'(PHASES - 1)) begin
      prepare_phase <= '0;
    end else begin
      prepare_phase <= prepare_phase + 1'b1;
    end
  end

  // Shared multiplier
  logic               issue_valid;
  tag_t               issue_tag;
  logic signed [36:0] issue_multiplicand;
  logic signed [36:0] issue_multiplier;
  logic               result_valid;
  logic [$bits(tag_t)-1:0] result_tag_bits;
  tag_t               result_tag;
  logic signed [73:0] product;

  booth_mult #(
    .TAG_WIDTH($bits(tag_t))
  ) u_multiplier (
    .clk         (clk),
    .rst_n       (rst_n),
    .in_valid    (issue_valid),
    .in_tag      (issue_tag),
    .multiplicand(issue_multiplicand),
    .multiplier  (issue_multiplier),
    .out_valid   (result_valid),
    .out_tag     (result_tag_bits),
    .product     (product)
  );

  assign result_tag = tag_t'(result_tag_bits);

  // Threshold job registers
  thr_state_t            thr_state;
  logic                  thr_epoch;
  logic [4:0]            job_tmpl;
  logic [15:0]           job_best;
  logic [52:0]           job_scale;
  logic [BATCH_BITS-1:0] batch;
  logic [4:0]            round;
  logic [25:0]           round_mask;
  logic [26:0]           thr_value [LANES];

  // Threshold slot registers. The bound register first parks the window
  // energy and the candidate register first holds the window sum and then
  // the window variance, to avoid a second lane multiplexer.
  logic [35:0] slot_cross [SLOTS];
  logic [73:0] slot_bound [SLOTS];
  logic [35:0] slot_low [SLOTS];
  logic        slot_none [SLOTS];

  // Scoring registers
  score_state_t         score_state;
  logic                 score_epoch;
  logic [LANES-1:0]     score_pending;
  logic [LANE_BITS-1:0] score_lane;
  logic [4:0]           score_tmpl;
  logic [5:0]           score_x0;
  logic [5:0]           score_y;
  logic                 score_refine;
  logic                 score_zero;
  logic signed [36:0]   score_template_variance;
  logic signed [36:0]   score_numerator;
  logic signed [36:0]   score_window_variance;
  logic [71:0]          score_dividend;
  logic [71:0]          score_divisor;

  assign tstat_index_a = score_tmpl;
  assign tstat_index_b = job_tmpl;

  // Select the threshold slot and lane of this phase
  logic [1:0]           step_slot;
  logic [LANE_BITS-1:0] step_lane;
  logic                 step_issue;
  logic                 job_issue;
  logic [17:0]          step_sum;
  logic [25:0]          step_energy;
  logic [25:0]          step_test;
  logic signed [36:0]   step_numerator;

  assign step_slot = prepare_phase[1:0];
  assign step_lane = LANE_BITS'({batch, step_slot});
  assign step_issue = (thr_state == THR_RUN) && (prepare_phase != 3'(PHASES - 1)) && (32'(step_lane) < LANES);
  assign job_issue = ((thr_state == THR_VARIANCE_ISSUE) || (thr_state == THR_SCALE_ISSUE)) && (prepare_phase == 3'd0);
  assign step_sum = group_sum[step_lane];
  assign step_energy = group_energy[step_lane];

  // Form the bisection candidate with every bit below the tested bit set.
  // A candidate already at 2^26 gives a meaningless product that the return
  // ignores.
  assign step_test = slot_low[step_slot][25:0] | round_mask;
  assign step_numerator = {1'b0, step_test, 10'd0} - {1'b0, slot_cross[step_slot]};

  // Select the scoring lane
  logic [17:0] score_sum;
  logic [25:0] score_energy;
  logic [25:0] score_acc;
  logic        score_wants_issue;
  logic        score_issue;

  assign score_sum = group_sum[score_lane];
  assign score_energy = group_energy[score_lane];
  assign score_acc = snap_acc[26*score_lane +: 26];
  assign score_wants_issue = (score_state == SCORE_VARIANCE_ISSUE) || (score_state == SCORE_CROSS_ISSUE) || (score_state == SCORE_SQUARE_ISSUE) || (score_state == SCORE_NUMERATOR_ISSUE) || (score_state == SCORE_DENOMINATOR_ISSUE);
  assign score_issue = score_wants_issue && !step_issue && !job_issue;

  // Prepare the next multiplier operation
  tag_t               prepare_tag;
  logic               prepare_valid;
  logic signed [36:0] prepare_multiplicand;
  logic signed [36:0] prepare_multiplier;

  always_comb begin
    prepare_valid = step_issue || job_issue || score_issue;
    prepare_tag = '0;
    prepare_multiplicand = '0;
    prepare_multiplier = '0;
    if (job_issue) begin
      prepare_tag.epoch = thr_epoch;
      if (thr_state == THR_VARIANCE_ISSUE) begin
        prepare_tag.kind = KIND_JOB_VARIANCE;
        prepare_multiplicand = 37'(tstat_sum_b);
        prepare_multiplier = 37'(tstat_sum_b);
      end else begin
        prepare_tag.kind = KIND_JOB_SCALE;
        prepare_multiplicand = 37'(job_best) + 37'd1;
        prepare_multiplier = job_scale[36:0];
      end
    end else if (step_issue) begin
      prepare_tag.kind = KIND_STEP;
      prepare_tag.epoch = thr_epoch;
      prepare_tag.slot = step_slot;
      prepare_tag.lane = 5'(step_lane);
      prepare_tag.round = round;

      // Rounds 0 to 3 form ST * SI, the window variance and the two halves of
      // (B + 1) * vT * vI. Rounds 4 to 30 test threshold bits 26 down to 0.
      case (round)
        5'd0: begin
          prepare_multiplicand = 37'(tstat_sum_b);
          prepare_multiplier = 37'(step_sum);
        end
        5'd1: begin
          prepare_multiplicand = 37'(slot_low[step_slot][17:0]);
          prepare_multiplier = 37'(slot_low[step_slot][17:0]);
        end
        5'd2: begin
          prepare_multiplicand = 37'(job_scale[25:0]);
          prepare_multiplier = 37'(slot_low[step_slot]);
        end
        5'd3: begin
          prepare_multiplicand = 37'(job_scale[52:26]);
          prepare_multiplier = 37'(slot_low[step_slot]);
        end
        default: begin
          // Only the sign is flagged. A zero numerator squares to 0, which
          // never reaches the bound of a lane with both variances nonzero.
          prepare_tag.positive = !step_numerator[36];
          prepare_multiplicand = step_numerator;
          prepare_multiplier = step_numerator;
        end
      endcase
    end else if (score_issue) begin
      prepare_tag.epoch = score_epoch;
      case (score_state)
        SCORE_VARIANCE_ISSUE: begin
          prepare_tag.kind = KIND_SCORE_VARIANCE;
          prepare_multiplicand = 37'(tstat_sum_a);
          prepare_multiplier = 37'(tstat_sum_a);
        end
        SCORE_CROSS_ISSUE: begin
          prepare_tag.kind = KIND_SCORE_CROSS;
          prepare_multiplicand = 37'(tstat_sum_a);
          prepare_multiplier = 37'(score_sum);
        end
        SCORE_SQUARE_ISSUE: begin
          prepare_tag.kind = KIND_SCORE_SQUARE;
          prepare_multiplicand = 37'(score_sum);
          prepare_multiplier = 37'(score_sum);
        end
        SCORE_NUMERATOR_ISSUE: begin
          prepare_tag.kind = KIND_SCORE_NUMERATOR;
          prepare_multiplicand = score_numerator;
          prepare_multiplier = score_numerator;
        end
        default: begin
          prepare_tag.kind = KIND_SCORE_DENOMINATOR;
          prepare_multiplicand = score_template_variance;
          prepare_multiplier = score_window_variance;
        end
      endcase
    end
  end

  // Register the multiplier operands
  always_ff @(posedge clk) begin
    issue_tag <= prepare_tag;
    issue_multiplicand <= prepare_multiplicand;
    issue_multiplier <= prepare_multiplier;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
    end else begin
      issue_valid <= prepare_valid;
    end
  end

  // Decode returning products
  logic        job_return;
  logic        step_return;
  logic        score_return;
  logic [1:0]  return_slot;
  logic [73:0] return_bound;
  logic [26:0] return_low;
  logic        step_keep;
  logic [4:0]  return_bit;
  logic [26:0] step_result;
  logic        step_last;

  logic job_kind;
  logic score_kind;

  assign job_kind = (result_tag.kind == KIND_JOB_VARIANCE) || (result_tag.kind == KIND_JOB_SCALE);
  assign score_kind = !job_kind && (result_tag.kind != KIND_STEP);
  assign job_return = result_valid && (result_tag.epoch == thr_epoch) && job_kind;
  assign step_return = result_valid && (result_tag.epoch == thr_epoch) && (result_tag.kind == KIND_STEP);
  assign score_return = result_valid && (result_tag.epoch == score_epoch) && score_kind;
  assign return_slot = result_tag.slot;
  assign return_bound = slot_bound[return_slot];
  assign return_low = slot_low[return_slot][26:0];
  assign step_last = result_tag.round == 5'(LAST_ROUND);

  // Keep the candidate when its score beats the bound, else set the tested bit
  assign step_keep = return_low[26] || (result_tag.positive && ($unsigned(product) >= return_bound));
  assign return_bit = 5'(LAST_ROUND) - result_tag.round;
  assign step_result = step_keep ? return_low : (return_low | (27'd1 << return_bit));

  // Template variance of the job, with no threshold unless it is positive
  logic signed [36:0] job_variance;
  logic               job_hopeless;

  assign job_variance = {1'b0, tstat_energy_b, 10'd0} - product[36:0];
  assign job_hopeless = (job_best == 16'hFFFF) || job_variance[36] || (job_variance == '0);

  // Window variance from the energy parked in the bound register
  logic signed [36:0] step_variance;

  assign step_variance = {1'b0, return_bound[25:0], 10'd0} - product[36:0];

  // Threshold slots
  always_ff @(posedge clk) begin
    if (step_issue && (round == 5'd0)) begin
      slot_low[step_slot] <= 36'(step_sum);
      slot_bound[step_slot] <= 74'(step_energy);
    end

    if (step_return) begin
      case (result_tag.round)
        5'd0: begin
          slot_cross[return_slot] <= product[35:0];
        end
        5'd1: begin
          slot_low[return_slot] <= step_variance[35:0];
          slot_none[return_slot] <= step_variance[36] || (step_variance == '0);
        end
        // Add the halves into ceil((B + 1) * vT * vI / 2^16), the least
        // num * num that beats the best
        5'd2: begin
          slot_bound[return_slot] <= 74'(product[61:0]) + 74'd65535;
        end
        5'd3: begin
          slot_bound[return_slot] <= {64'(product[62:0]) + 64'(return_bound[62:26]), return_bound[25:16]};
          slot_low[return_slot] <= '0;
        end
        default: begin
          slot_low[return_slot] <= 36'(step_result);
        end
      endcase
    end
  end

  // Hold a finished threshold for one cycle before it fans out to the lanes
  logic                 thr_write;
  logic [LANE_BITS-1:0] thr_write_lane;
  logic [26:0]          thr_write_value;

  always_ff @(posedge clk) begin
    thr_write_lane <= result_tag.lane[LANE_BITS-1:0];
    thr_write_value <= slot_none[return_slot] ? NO_THRESHOLD : step_result;
  end

  // Threshold values
  always_ff @(posedge clk) begin
    if (job_return && (result_tag.kind == KIND_JOB_VARIANCE) && job_hopeless) begin
      for (int lane = 0; lane < LANES; lane++) begin
        thr_value[lane] <= NO_THRESHOLD;
      end
    end

    if (thr_write) begin
      thr_value[thr_write_lane] <= thr_write_value;
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_thr
    assign thr[27*lane +: 27] = thr_value[lane];
  end

  // Job operands
  always_ff @(posedge clk) begin
    if (boundary) begin
      job_best <= search_start ? 16'd0 : best_q;
    end

    if (job_return && (result_tag.kind == KIND_JOB_VARIANCE)) begin
      job_scale <= 53'(job_variance[35:0]);
    end else if (job_return) begin
      job_scale <= product[52:0];
    end
  end

  // Threshold job control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      thr_state <= THR_IDLE;
      thr_epoch <= 1'b0;
      thr_valid <= '0;
      thr_write <= 1'b0;
      batch <= '0;
      round <= '0;
      round_mask <= '0;
    end else begin
      case (thr_state)
        THR_VARIANCE_ISSUE: begin
          if (job_issue) begin
            thr_state <= THR_VARIANCE_WAIT;
          end
        end
        THR_VARIANCE_WAIT: begin
          if (job_return && job_hopeless) begin
            thr_state <= THR_IDLE;
            thr_valid <= '1;
          end else if (job_return) begin
            thr_state <= THR_SCALE_ISSUE;
          end
        end
        THR_SCALE_ISSUE: begin
          if (job_issue) begin
            thr_state <= THR_SCALE_WAIT;
          end
        end
        THR_SCALE_WAIT: begin
          if (job_return) begin
            thr_state <= THR_RUN;
            batch <= '0;
            round <= '0;
            round_mask <= '1;
          end
        end
        THR_RUN: begin
          if (prepare_phase == 3'(SLOTS - 1)) begin
            if (round != 5'(LAST_ROUND)) begin
              round <= round + 1'b1;
              if (round > 5'd3) begin
                round_mask <= round_mask >> 1;
              end
            end else if (32'(batch) != BATCHES - 1) begin
              round <= '0;
              round_mask <= '1;
              batch <= batch + 1'b1;
            end else begin
              thr_state <= THR_IDLE;
            end
          end
        end
        default: begin
        end
      endcase

      thr_write <= step_return && step_last;
      if (thr_write) begin
        thr_valid[thr_write_lane] <= 1'b1;
      end

      // Restart at a boundary or a new search, dropping products in flight
      if (boundary || search_start) begin
        thr_epoch <= ~thr_epoch;
        thr_valid <= '0;
        thr_write <= 1'b0;
        thr_state <= THR_IDLE;
      end
      if (boundary && next_present && next_prunable) begin
        thr_state <= THR_VARIANCE_ISSUE;
      end
    end
  end

  // Lowest pending lane
  logic [LANE_BITS-1:0] next_lane;

  always_comb begin
    next_lane = '0;
    for (int lane = LANES - 1; lane >= 0; lane--) begin
      if (score_pending[lane]) begin
        next_lane = LANE_BITS'(lane);
      end
    end
  end

  // Shared divider
  logic        divider_start;
  logic [71:0] divider_dividend;
  logic [71:0] divider_divisor;
  logic        divider_busy;
  logic        divider_done;
  logic        divider_overflow;
  logic [15:0] divider_quotient;
  owner_t      divider_owner;
  logic        score_hand;
  logic        score_hand_zero;
  logic        refine_grant;

  assign score_hand = (score_state == SCORE_HAND) && !score_zero && !divider_busy && !search_start;
  assign score_hand_zero = (score_state == SCORE_HAND) && score_zero && !divider_busy && !divider_done && !search_start;
  assign refine_grant = refine_div_request && !divider_busy && !divider_done && (score_state != SCORE_HAND);
  assign divider_start = score_hand || refine_grant;
  assign divider_dividend = score_hand ? score_dividend : 72'(refine_div_dividend);
  assign divider_divisor = score_hand ? score_divisor : 72'(refine_div_divisor);

  seq_divider #(
    .WIDTH        (72),
    .QUOTIENT_BITS(16)
  ) u_divider (
    .clk     (clk),
    .rst_n   (rst_n),
    .start   (divider_start),
    .dividend(divider_dividend),
    .divisor (divider_divisor),
    .busy    (divider_busy),
    .done    (divider_done),
    .overflow(divider_overflow),
    .quotient(divider_quotient)
  );

  assign refine_div_done = divider_done && (divider_owner == OWNER_REFINE);
  // Refinement divisions return floor(128 * dividend / divisor)
  assign refine_div_quotient = divider_quotient[15:9];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      divider_owner <= OWNER_NONE;
    end else if (score_hand) begin
      divider_owner <= OWNER_SCORE;
    end else if (refine_grant) begin
      divider_owner <= OWNER_REFINE;
    end else if (divider_done || (search_start && (divider_owner == OWNER_SCORE))) begin
      divider_owner <= OWNER_NONE;
    end
  end

  // Scores leave in lane order, from the divider or directly when zero
  logic                 score_result;
  logic [15:0]          score_q;
  logic [LANE_BITS-1:0] result_lane;
  logic [LANE_BITS-1:0] divider_lane;
  logic [5:0]           result_x;

  assign score_result = score_hand_zero || (divider_done && (divider_owner == OWNER_SCORE));
  assign score_q = score_hand_zero ? 16'd0 : (divider_overflow ? 16'hFFFF : divider_quotient);
  assign result_lane = score_hand_zero ? score_lane : divider_lane;
  assign result_x = score_x0 + 6'(result_lane);

  always_ff @(posedge clk) begin
    if (score_hand) begin
      divider_lane <= score_lane;
    end
  end

  // Template statistics indices, reset because they leave the unit
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      score_tmpl <= '0;
      job_tmpl <= '0;
    end else if (boundary) begin
      job_tmpl <= next_tmpl;
      if (snap_present) begin
        score_tmpl <= snap_tmpl;
      end
    end
  end

  // Scoring datapath
  always_ff @(posedge clk) begin
    if (boundary && snap_present) begin
      score_x0 <= snap_x0;
      score_y <= snap_y;
      score_refine <= snap_refine;
    end

    if (score_state == SCORE_NEXT) begin
      score_lane <= next_lane;
    end

    if (score_return) begin
      case (result_tag.kind)
        KIND_SCORE_VARIANCE: begin
          score_template_variance <= {1'b0, tstat_energy_a, 10'd0} - product[36:0];
        end
        KIND_SCORE_CROSS: begin
          score_numerator <= {1'b0, score_acc, 10'd0} - product[36:0];
        end
        KIND_SCORE_SQUARE: begin
          score_window_variance <= {1'b0, score_energy, 10'd0} - product[36:0];
        end
        KIND_SCORE_NUMERATOR: begin
          score_dividend <= product[71:0];
        end
        default: begin
          score_divisor <= product[71:0];
        end
      endcase
    end
  end

  // Scoring control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      score_state <= SCORE_IDLE;
      score_epoch <= 1'b0;
      score_pending <= '0;
      score_zero <= 1'b0;
      ready <= 1'b1;
    end else begin
      case (score_state)
        SCORE_VARIANCE_ISSUE: begin
          if (score_issue) begin
            score_state <= SCORE_VARIANCE_WAIT;
          end
        end
        SCORE_VARIANCE_WAIT: begin
          if (score_return) begin
            score_state <= SCORE_NEXT;
          end
        end
        SCORE_NEXT: begin
          score_zero <= 1'b0;
          if (score_pending == '0) begin
            score_state <= SCORE_DRAIN;
          end else begin
            score_pending[next_lane] <= 1'b0;
            score_state <= SCORE_CROSS_ISSUE;
          end
        end
        SCORE_CROSS_ISSUE: begin
          if (score_issue) begin
            score_state <= SCORE_SQUARE_ISSUE;
          end
        end
        SCORE_SQUARE_ISSUE: begin
          if (score_issue) begin
            score_state <= SCORE_SQUARE_WAIT;
          end
        end
        SCORE_SQUARE_WAIT: begin
          if (score_return && (result_tag.kind == KIND_SCORE_SQUARE)) begin
            score_state <= SCORE_CHECK;
          end
        end
        SCORE_CHECK: begin
          if (score_numerator <= 0 || score_template_variance <= 0 || score_window_variance <= 0) begin
            score_zero <= 1'b1;
            score_state <= SCORE_HAND;
          end else begin
            score_state <= SCORE_NUMERATOR_ISSUE;
          end
        end
        SCORE_NUMERATOR_ISSUE: begin
          if (score_issue) begin
            score_state <= SCORE_DENOMINATOR_ISSUE;
          end
        end
        SCORE_DENOMINATOR_ISSUE: begin
          if (score_issue) begin
            score_state <= SCORE_DENOMINATOR_WAIT;
          end
        end
        SCORE_DENOMINATOR_WAIT: begin
          if (score_return && (result_tag.kind == KIND_SCORE_DENOMINATOR)) begin
            score_state <= SCORE_HAND;
          end
        end
        SCORE_HAND: begin
          if (score_hand || score_hand_zero) begin
            score_state <= SCORE_NEXT;
          end
        end
        SCORE_DRAIN: begin
          if (divider_owner != OWNER_SCORE) begin
            score_state <= SCORE_IDLE;
            ready <= 1'b1;
          end
        end
        default: begin
        end
      endcase

      // Abandon scoring at a new search
      if (search_start) begin
        score_epoch <= ~score_epoch;
        score_state <= SCORE_IDLE;
        score_pending <= '0;
        ready <= 1'b1;
      end

      // Take a snapshot at the boundary
      if (boundary && snap_present) begin
        score_state <= SCORE_VARIANCE_ISSUE;
        score_pending <= snap_live;
        ready <= 1'b0;
      end
    end
  end

  // Best candidate and refinement scores
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      best_q <= '0;
      best_x <= '0;
      best_y <= '0;
      best_tmpl <= '0;
      refine_score_valid <= 1'b0;
      refine_score_q <= '0;
      refine_score_x <= '0;
      refine_score_y <= '0;
      refine_score_tmpl <= '0;
    end else begin
      refine_score_valid <= 1'b0;
      if (score_result && score_refine) begin
        refine_score_valid <= 1'b1;
        refine_score_q <= score_q;
        refine_score_x <= result_x;
        refine_score_y <= score_y;
        refine_score_tmpl <= score_tmpl;
      end else if (score_result && (score_q > best_q)) begin
        best_q <= score_q;
        best_x <= result_x;
        best_y <= score_y;
        best_tmpl <= score_tmpl;
      end

      if (search_start) begin
        best_q <= '0;
        best_x <= {1'b0, init_x};
        best_y <= {1'b0, init_y};
        best_tmpl <= init_tmpl;
      end
    end
  end

  // Check the boundary handshake, so that no snapshot is overwritten unread
  always_ff @(posedge clk) begin
    if (rst_n && boundary) begin
      assert (ready);
    end
  end

  // Check that a threshold never lies where the numerator is not positive
  always_ff @(posedge clk) begin
    if (rst_n && step_return && step_last && !slot_none[return_slot] && (step_result != NO_THRESHOLD)) begin
      assert ({1'b0, step_result[25:0], 10'd0} > {1'b0, slot_cross[return_slot]});
    end
  end

  // Check that the bits at and below the tested bit are still clear, and
  // that a candidate past the range is exactly 2^26
  always_ff @(posedge clk) begin
    if (rst_n && step_return && (result_tag.round > 5'd3)) begin
      assert ((return_low & ((27'd2 << return_bit) - 27'd1)) == '0 || return_low == NO_THRESHOLD);
      assert (!step_result[26] || (step_result == NO_THRESHOLD));
    end
  end

endmodule
