// Camera model for the pixel port

`timescale 1ns / 1ps

interface camera (
  input logic pix_clk
);

  logic fval;
  logic lval;
  logic [7:0] data;

  // ROI content placed at (roi_x, roi_y) of each frame
  logic [7:0] roi[4096];

  // Frame shape, set before each frame
  int roi_x = 13;
  int roi_y = 9;
  int width = 80;
  int lines = 75;
  int start = 8;
  int lead = 6;
  int hblank = 6;
  int vblank = 12;
  bit flat = 1'b0;
  logic [7:0] flat_value = 8'h80;
  int cut_line = -1;
  int cut_pixel = 0;
  int fval_end_line = -1;

  // pix_clk runs only while a frame is sent
  bit clock_on = 1'b0;

  // Progress, for tests that act in the middle of a frame
  int line = -1;
  int frames_sent = 0;
  bit in_frame = 1'b0;

  // Rise time of pix_fval and content place of every frame
  realtime rise_time[$];
  int rise_roi_x[$];
  int rise_roi_y[$];

  initial begin
    fval = 1'b0;
    lval = 1'b0;
    data = 8'h00;
  end

  function automatic logic [7:0] pixel(input int x, input int y);
    int roi_column;
    int roi_line;
    roi_column = x - roi_x;
    roi_line = y - roi_y;
    if (roi_column >= 0 && roi_column < 64 && roi_line >= 0 && roi_line < 64) begin
      return flat ? flat_value : roi[roi_line * 64 + roi_column];
    end
    return 8'(x * 37 + y * 101 + frames_sent * 13);
  endfunction

  task automatic tick(input int count);
    repeat (count) begin
      @(negedge pix_clk);
      data = data * 8'd5 + 8'd17;
    end
  endtask

  // One process drives the frames, and send_frame returns after the vertical blanking
  int requests = 0;
  int served = 0;

  initial begin
    int line_width;
    forever begin
      wait (requests != served);
      in_frame = 1'b1;
      clock_on = 1'b1;
      tick(start);
      fval = 1'b1;
      rise_time.push_back($realtime);
      rise_roi_x.push_back(roi_x);
      rise_roi_y.push_back(roi_y);
      tick(lead);
      for (int y = 0; y < lines; y++) begin
        line = y;
        line_width = width;
        if (cut_line >= 0 && y == roi_y + cut_line) begin
          line_width = roi_x + cut_pixel;
        end
        for (int x = 0; x < line_width; x++) begin
          @(negedge pix_clk);
          lval = 1'b1;
          data = pixel(x, y);
        end
        @(negedge pix_clk);
        lval = 1'b0;
        tick(hblank - 1);
        if (y == fval_end_line) begin
          break;
        end
      end
      fval = 1'b0;
      line = -1;
      frames_sent++;
      tick(vblank);
      in_frame = 1'b0;
      clock_on = 1'b0;
      served++;
    end
  end

  task automatic send_frame();
    requests++;
    wait (served == requests);
  endtask

  // Queue frames that follow each other with no gap, and return at once
  function automatic void stream(input int count);
    requests += count;
  endfunction

  // pix_clk cycles from one rise of pix_fval to the next, for a whole frame of the present shape
  function automatic int frame_cycles();
    return start + lead + lines * (width + hblank) + vblank;
  endfunction

  // Restore the default frame shape
  task automatic default_shape();
    roi_x = 13;
    roi_y = 9;
    width = 80;
    lines = 75;
    start = 8;
    lead = 6;
    hblank = 6;
    vblank = 12;
    flat = 1'b0;
    cut_line = -1;
    cut_pixel = 0;
    fval_end_line = -1;
  endtask

  // Smallest frame with blanking, for runs that send many
  task automatic compact_shape();
    default_shape();
    roi_x = 2;
    roi_y = 4;
    width = 67;
    lines = 69;
    lead = 2;
    hblank = 3;
    vblank = 6;
  endtask

endinterface
