// Status pin monitor

`timescale 1ns / 1ps

module status_monitor (
  input logic clk,
  input logic rst_n,
  input logic st_ready,
  input logic st_busy,
  input logic st_match,
  input logic st_error
);

  localparam int HOLD_CYCLES = 8;

  logic armed = 1'b0;
  logic [3:0] previous;
  int held[4];

  // Edge counts and times that tests wait on
  int ready_rises = 0;
  int busy_rises = 0;
  longint cycle = 0;
  longint busy_rise_cycle = 0;
  longint busy_fall_cycle = 0;
  longint match_rise_cycle = 0;
  longint match_fall_cycle = 0;

  wire [3:0] pins = {st_error, st_match, st_busy, st_ready};

  // Note a reset pulse that falls and rises between two clock edges
  bit reset_pulse = 1'b0;

  always @(negedge rst_n) begin
    reset_pulse = 1'b1;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst_n || reset_pulse) begin
      armed <= 1'b1;
    end

    // Restart the hold count while rst_n is low, since reset clears the pins at once
    if (!rst_n || reset_pulse || !armed) begin
      for (int i = 0; i < 4; i++) begin
        held[i] <= HOLD_CYCLES;
      end
    end else begin
      for (int i = 0; i < 4; i++) begin
        if (pins[i] !== previous[i]) begin
          assert (held[i] >= HOLD_CYCLES)
          else $error("status pin %0d changed after %0d cycles, hold is %0d", i, held[i], HOLD_CYCLES);
          assert (pins[i] === 1'b0 || pins[i] === 1'b1)
          else $error("status pin %0d is %b", i, pins[i]);
          held[i] <= 1;
        end else if (held[i] < HOLD_CYCLES) begin
          held[i] <= held[i] + 1;
        end
      end

      if (st_ready && !previous[0]) begin
        ready_rises <= ready_rises + 1;
      end
      if (st_busy && !previous[1]) begin
        busy_rises <= busy_rises + 1;
        busy_rise_cycle <= cycle;
      end
      if (!st_busy && previous[1]) begin
        busy_fall_cycle <= cycle;
      end
      if (st_match && !previous[2]) begin
        match_rise_cycle <= cycle;
      end
      if (!st_match && previous[2]) begin
        match_fall_cycle <= cycle;
      end
    end
    previous <= pins;
    reset_pulse = 1'b0;
  end

endmodule
