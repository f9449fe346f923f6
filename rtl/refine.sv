// Refinement fit

module refine (
  input  logic        clk,
  input  logic        rst_n,

  // Working range and centre from the search control
  input  logic        start,
  input  logic [5:0]  centre_x,
  input  logic [5:0]  centre_y,
  input  logic [4:0]  centre_tmpl,
  input  logic [4:0]  t_first,
  input  logic [4:0]  t_last,

  // Refinement scores from the scorer
  input  logic        score_valid,
  input  logic [15:0] score_q,
  input  logic [5:0]  score_x,
  input  logic [5:0]  score_y,
  input  logic [4:0]  score_tmpl,

  // Shared divider in the scorer
  output logic        div_request,
  output logic [16:0] div_dividend,
  output logic [16:0] div_divisor,
  input  logic        div_done,
  input  logic [6:0]  div_quotient,

  // Result
  input  logic        fit,
  output logic        done,
  output logic [8:0]  dx,
  output logic [8:0]  dy,
  output logic [8:0]  da,
  output logic [5:0]  flags
);

  localparam logic [1:0] AXIS_COLUMN = 2'd0;
  localparam logic [1:0] AXIS_ROW = 2'd1;
  localparam logic [1:0] AXIS_ANGLE = 2'd2;
  localparam logic [8:0] HALF_STEP = 9'd128;

  typedef enum logic [1:0] {
    FIT_IDLE,
    FIT_DECIDE,
    FIT_DIVIDE,
    FIT_FINISH
  } fit_state_t;

  // Centre and neighbour keys
  logic [5:0] key_x;
  logic [5:0] key_y;
  logic [4:0] key_tmpl;
  logic [4:0] tmpl_minus;
  logic [4:0] tmpl_plus;
  logic [2:0] edge_axis;

  // Neighbouring templates at the same scale, with the angle wrapping
  logic [4:0] start_tmpl_minus;
  logic [4:0] start_tmpl_plus;
  logic       start_edge_column;
  logic       start_edge_row;
  logic       start_edge_angle;

  assign start_tmpl_minus = {centre_tmpl[4], centre_tmpl[3:0] - 4'd1};
  assign start_tmpl_plus = {centre_tmpl[4], centre_tmpl[3:0] + 4'd1};
  assign start_edge_column = (centre_x == 6'd0) || (centre_x >= 6'd32);
  assign start_edge_row = (centre_y == 6'd0) || (centre_y >= 6'd32);
  assign start_edge_angle = (start_tmpl_minus < t_first) || (start_tmpl_minus > t_last) || (start_tmpl_plus < t_first) || (start_tmpl_plus > t_last);

  always_ff @(posedge clk) begin
    if (start) begin
      key_x <= centre_x;
      key_y <= centre_y;
      key_tmpl <= centre_tmpl;
      tmpl_minus <= start_tmpl_minus;
      tmpl_plus <= start_tmpl_plus;
    end
  end

  // Collect the seven scores
  logic [15:0] centre_score;
  logic [15:0] column_minus;
  logic [15:0] column_plus;
  logic [15:0] row_minus;
  logic [15:0] row_plus;
  logic [15:0] angle_minus;
  logic [15:0] angle_plus;
  logic        at_centre_row;
  logic        at_centre_column;

  assign at_centre_row = (score_y == key_y) && (score_tmpl == key_tmpl);
  assign at_centre_column = (score_x == key_x) && (score_tmpl == key_tmpl);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      centre_score <= '0;
      column_minus <= '0;
      column_plus <= '0;
      row_minus <= '0;
      row_plus <= '0;
      angle_minus <= '0;
      angle_plus <= '0;
      edge_axis <= '0;
    end else if (start) begin
      centre_score <= '0;
      column_minus <= '0;
      column_plus <= '0;
      row_minus <= '0;
      row_plus <= '0;
      angle_minus <= '0;
      angle_plus <= '0;
      edge_axis <= {start_edge_angle, start_edge_row, start_edge_column};
    end else if (score_valid) begin
      if (at_centre_row && (score_x == key_x)) begin
        centre_score <= score_q;
      end
      if (at_centre_row && (score_x == key_x - 6'd1)) begin
        column_minus <= score_q;
      end
      if (at_centre_row && (score_x == key_x + 6'd1)) begin
        column_plus <= score_q;
      end
      if (at_centre_column && (score_y == key_y - 6'd1)) begin
        row_minus <= score_q;
      end
      if (at_centre_column && (score_y == key_y + 6'd1)) begin
        row_plus <= score_q;
      end
      if ((score_x == key_x) && (score_y == key_y) && (score_tmpl == tmpl_minus)) begin
        angle_minus <= score_q;
      end
      if ((score_x == key_x) && (score_y == key_y) && (score_tmpl == tmpl_plus)) begin
        angle_plus <= score_q;
      end
    end
  end

  // Select the pair of the current axis
  fit_state_t  fit_state;
  logic [1:0]  axis;
  logic [15:0] minus_score;
  logic [15:0] plus_score;
  logic        axis_edge;
  logic        axis_clamp;
  logic        toward_minus;
  logic [8:0]  clamp_offset;
  logic [8:0]  divided_offset;

  always_comb begin
    case (axis)
      AXIS_COLUMN: begin
        minus_score = column_minus;
        plus_score = column_plus;
      end
      AXIS_ROW: begin
        minus_score = row_minus;
        plus_score = row_plus;
      end
      default: begin
        minus_score = angle_minus;
        plus_score = angle_plus;
      end
    endcase
  end

  assign axis_edge = edge_axis[axis];
  assign axis_clamp = (minus_score >= centre_score) || (plus_score >= centre_score);
  assign toward_minus = minus_score > plus_score;

  // Clamp half a step toward the larger neighbour, or stay for a tie
  always_comb begin
    if (toward_minus) begin
      clamp_offset = -HALF_STEP;
    end else if (plus_score > minus_score) begin
      clamp_offset = HALF_STEP;
    end else begin
      clamp_offset = '0;
    end
  end

  // Divide the magnitudes, 128 * |sp - sm| / (2 sc - sm - sp) below 128
  assign div_dividend = toward_minus ? 17'(minus_score - plus_score) : 17'(plus_score - minus_score);
  assign div_divisor = {centre_score, 1'b0} - 17'(minus_score) - 17'(plus_score);
  assign div_request = fit_state == FIT_DIVIDE;
  assign divided_offset = toward_minus ? -{2'b00, div_quotient} : {2'b00, div_quotient};

  // Step through the three axes
  logic [8:0] axis_offset;
  logic       axis_store;

  assign axis_store = ((fit_state == FIT_DECIDE) && (axis_edge || axis_clamp)) || ((fit_state == FIT_DIVIDE) && div_done);

  always_comb begin
    if (fit_state == FIT_DIVIDE) begin
      axis_offset = divided_offset;
    end else if (axis_edge) begin
      axis_offset = '0;
    end else begin
      axis_offset = clamp_offset;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fit_state <= FIT_IDLE;
      axis <= AXIS_COLUMN;
      done <= 1'b0;
      dx <= '0;
      dy <= '0;
      da <= '0;
      flags <= '0;
    end else begin
      done <= 1'b0;
      case (fit_state)
        FIT_IDLE: begin
          if (fit) begin
            fit_state <= FIT_DECIDE;
            axis <= AXIS_COLUMN;
            flags <= '0;
          end
        end
        FIT_DECIDE: begin
          if (!axis_edge && !axis_clamp) begin
            fit_state <= FIT_DIVIDE;
          end
        end
        FIT_DIVIDE: begin
          if (div_done) begin
            fit_state <= FIT_DECIDE;
          end
        end
        default: begin
          fit_state <= FIT_IDLE;
          done <= 1'b1;
        end
      endcase

      // Store the offset and flags of the axis, then move on
      if (axis_store) begin
        case (axis)
          AXIS_COLUMN: begin
            dx <= axis_offset;
          end
          AXIS_ROW: begin
            dy <= axis_offset;
          end
          default: begin
            da <= axis_offset;
          end
        endcase
        flags[2*axis] <= axis_edge;
        flags[2*axis+1] <= !axis_edge && axis_clamp;
        if (axis == AXIS_ANGLE) begin
          fit_state <= FIT_FINISH;
        end else begin
          fit_state <= FIT_DECIDE;
          axis <= axis + 2'd1;
        end
      end
    end
  end

endmodule
