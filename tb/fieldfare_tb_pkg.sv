// Fieldfare testbench definitions

`timescale 1ns / 1ps

package fieldfare_tb_pkg;

  // SPI commands
  localparam logic [7:0] SPI_WRITE = 8'h02;
  localparam logic [7:0] SPI_READ = 8'h03;

  // Register map
  localparam logic [7:0] REG_CHIP_ID = 8'h00;
  localparam logic [7:0] REG_REVISION = 8'h01;
  localparam logic [7:0] REG_CONTROL = 8'h02;
  localparam logic [7:0] REG_COMMAND = 8'h03;
  localparam logic [7:0] REG_STATUS = 8'h04;
  localparam logic [7:0] REG_BUFFERS = 8'h05;
  localparam logic [7:0] REG_ERROR = 8'h06;
  localparam logic [7:0] REG_ROI_X = 8'h08;
  localparam logic [7:0] REG_ROI_Y = 8'h0A;
  localparam logic [7:0] REG_X_FIRST = 8'h0C;
  localparam logic [7:0] REG_X_LAST = 8'h0D;
  localparam logic [7:0] REG_Y_FIRST = 8'h0E;
  localparam logic [7:0] REG_Y_LAST = 8'h0F;
  localparam logic [7:0] REG_T_FIRST = 8'h10;
  localparam logic [7:0] REG_T_LAST = 8'h11;
  localparam logic [7:0] REG_MATCH_LEVEL = 8'h12;
  localparam logic [7:0] REG_TMPL_ADDR = 8'h14;
  localparam logic [7:0] REG_TMPL_DATA = 8'h16;
  localparam logic [7:0] REG_STAT_INDEX = 8'h17;
  localparam logic [7:0] REG_STAT_SUM = 8'h18;
  localparam logic [7:0] REG_STAT_ENERGY = 8'h1B;
  localparam logic [7:0] REG_RES_X = 8'h20;
  localparam logic [7:0] REG_RES_COUNT = 8'h2D;
  localparam logic [7:0] REG_FRAMES_CAPTURED = 8'h30;
  localparam logic [7:0] REG_RES_CYCLES = 8'h33;
  localparam logic [7:0] REG_BIST_STATE = 8'h38;
  localparam logic [7:0] REG_BIST_FAILS = 8'h39;

  // Register fields
  localparam logic [7:0] CONTROL_AUTO_START = 8'h01;
  localparam logic [7:0] CONTROL_CAPTURE_EN = 8'h02;
  localparam logic [7:0] CONTROL_PRUNE_EN = 8'h04;

  localparam logic [7:0] COMMAND_START = 8'h01;
  localparam logic [7:0] COMMAND_TMPL_VALID = 8'h02;
  localparam logic [7:0] COMMAND_TMPL_INVALID = 8'h04;
  localparam logic [7:0] COMMAND_RANGE_COMMIT = 8'h08;
  localparam logic [7:0] COMMAND_ROI_COMMIT = 8'h10;

  localparam logic [7:0] STATUS_BUSY = 8'h01;
  localparam logic [7:0] STATUS_RESULT_NEW = 8'h02;
  localparam logic [7:0] STATUS_TMPL_OK = 8'h04;
  localparam logic [7:0] STATUS_BIST_BUSY = 8'h08;
  localparam logic [7:0] STATUS_FRAME_WAITING = 8'h10;
  localparam logic [7:0] STATUS_CAPTURING = 8'h20;
  localparam logic [7:0] STATUS_RESULT_ANY = 8'h40;
  localparam logic [7:0] STATUS_ROI_PENDING = 8'h80;

  localparam logic [7:0] ERROR_NO_FRAME = 8'h01;
  localparam logic [7:0] ERROR_NO_TEMPLATES = 8'h02;
  localparam logic [7:0] ERROR_WRITE_BUSY = 8'h04;
  localparam logic [7:0] ERROR_ABORTED = 8'h08;
  localparam logic [7:0] ERROR_DISCARDED = 8'h10;
  localparam logic [7:0] ERROR_SKIPPED = 8'h20;
  localparam logic [7:0] ERROR_START_BUSY = 8'h40;
  localparam logic [7:0] ERROR_BAD_RANGE = 8'h80;

  localparam logic [7:0] BIST_DONE = 8'h01;
  localparam logic [7:0] BIST_FAIL = 8'h02;
  localparam logic [7:0] BIST_RUNNING = 8'h04;

  localparam int BUFFER_EMPTY = 0;
  localparam int BUFFER_FILLING = 1;
  localparam int BUFFER_FULL = 2;
  localparam int BUFFER_SEARCHING = 3;

  // TAP instructions and identity
  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_MBIST_START = 4'b1000;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b1001;
  localparam logic [3:0] IR_BYPASS = 4'b1111;
  localparam logic [31:0] IDCODE_VALUE = 32'h1F1E0001;
  localparam int MBIST_STATUS_BITS = 103;

  // Complete March C- runs that the SRAM model saw at each self-test port, by SRAM index
  int march_runs[10] = '{default: 0};

  // Lanes of a group, as the cases assume
  localparam int LANES = 16;

  // Refinement flags in RES_FLAGS
  localparam logic [7:0] FLAG_DX_EDGE = 8'h01;
  localparam logic [7:0] FLAG_DX_CLAMP = 8'h02;
  localparam logic [7:0] FLAG_DY_EDGE = 8'h04;
  localparam logic [7:0] FLAG_DY_CLAMP = 8'h08;
  localparam logic [7:0] FLAG_DA_EDGE = 8'h10;
  localparam logic [7:0] FLAG_DA_CLAMP = 8'h20;
  localparam logic [7:0] FLAG_MATCH = 8'h40;

  // Reset value of each readable address, with the bits that are implemented
  function automatic logic [7:0] reset_value(input int address);
    case (address)
      8'h00: return 8'hF5;
      8'h01: return 8'h01;
      8'h02: return 8'h04;
      8'h0D: return 8'h1F;
      8'h0F: return 8'h1F;
      8'h11: return 8'h1F;
      8'h13: return 8'h80;
      default: return 8'h00;
    endcase
  endfunction

  function automatic logic [7:0] writable_mask(input int address);
    case (address)
      8'h02: return 8'h07;
      8'h08, 8'h0A: return 8'hFF;
      8'h09, 8'h0B: return 8'h0F;
      8'h0C, 8'h0D, 8'h0E, 8'h0F, 8'h10, 8'h11: return 8'h1F;
      8'h12, 8'h13: return 8'hFF;
      8'h14: return 8'hFF;
      8'h15: return 8'h7F;
      8'h17: return 8'h1F;
      8'h18, 8'h19: return 8'hFF;
      8'h1A: return 8'h03;
      8'h1B, 8'h1C, 8'h1D: return 8'hFF;
      8'h1E: return 8'h03;
      default: return 8'h00;
    endcase
  endfunction

  // One result set as read from RES_X to RES_CYCLES
  typedef struct {
    int x;
    int y;
    int tmpl;
    int score;
    logic [15:0] dx;
    logic [15:0] dy;
    logic [15:0] da;
    int flags;
    int frame;
    int count;
    int passes;
    int cycles;
  } result_t;

  // Template index of an angle neighbour, same scale
  function automatic int angle_neighbour(input int template_index, input int step);
    int scale;
    int angle;
    scale = template_index / 16;
    angle = template_index % 16;
    return scale * 16 + (angle + 16 + step) % 16;
  endfunction

  // Coarse passes of a working range
  function automatic int coarse_passes(input int x_first, input int x_last, input int y_first,
                                       input int y_last, input int t_first, input int t_last);
    int groups;
    groups = (x_last - x_first + LANES) / LANES;
    return groups * (y_last - y_first + 1) * (t_last - t_first + 1);
  endfunction

  // Result of a search in which every candidate scores 0 (flat window or flat templates)
  function automatic result_t zero_score_result(input int x_first, input int x_last, input int y_first,
                                                input int y_last, input int t_first, input int t_last);
    result_t result;
    int minus;
    int plus;
    result = '{default: 0};
    result.x = x_first;
    result.y = y_first;
    result.tmpl = t_first;
    result.passes = coarse_passes(x_first, x_last, y_first, y_last, t_first, t_last);

    // Equal scores clamp to 0, a neighbour outside the ROI gives an edge
    result.flags = (x_first == 0) ? int'(FLAG_DX_EDGE) : int'(FLAG_DX_CLAMP);
    result.flags |= (y_first == 0) ? int'(FLAG_DY_EDGE) : int'(FLAG_DY_CLAMP);
    minus = angle_neighbour(t_first, -1);
    plus = angle_neighbour(t_first, 1);
    if (minus < t_first || minus > t_last || plus < t_first || plus > t_last) begin
      result.flags |= int'(FLAG_DA_EDGE);
    end else begin
      result.flags |= int'(FLAG_DA_CLAMP);
    end
    return result;
  endfunction

endpackage
