// SRAM model with stuck-bit faults

`timescale 1ns / 1ps

module RM_IHPSG13_1P_512x64_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [8:0]  A_ADDR,
  input  logic [63:0] A_DIN,
  input  logic        A_DLY,
  output logic [63:0] A_DOUT,
  input  logic [63:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [8:0]  A_BIST_ADDR,
  input  logic [63:0] A_BIST_DIN,
  input  logic [63:0] A_BIST_BM
);

  logic [63:0] memory[512];
  logic [63:0] read_data;

  // Up to two stuck bits, each given by +sram_fault=NAME +fault_addr=N +fault_bit=N +fault_stuck=V
  // and the same plusargs ending in 2. NAME is an instance on this model's path, such as u_tmpl3.
  logic [63:0] stuck_mask[512];
  logic [63:0] stuck_value[512];

  function automatic bit is_name_character(input byte character);
    return (character >= "0" && character <= "9") || (character >= "a" && character <= "z")
           || (character >= "A" && character <= "Z") || character == "_";
  endfunction

  // True when name appears in the path as a whole instance name
  function automatic bit path_names(input string path, input string name);
    int length;
    length = name.len();
    if (length == 0) begin
      return 1'b0;
    end
    for (int i = 0; i + length <= path.len(); i++) begin
      if (path.substr(i, i + length - 1) == name && (i == 0 || !is_name_character(path[i - 1]))) begin
        if (i + length == path.len()) begin
          return 1'b1;
        end
        if (!is_name_character(path[i + length])) begin
          return 1'b1;
        end
      end
    end
    return 1'b0;
  endfunction

  task automatic take_fault(input bit second);
    string name;
    string path;
    int address;
    int position;
    int value;
    bit named;
    address = 0;
    position = 0;
    value = 0;
    if (second) begin
      named = $value$plusargs("sram_fault2=%s", name);
      void'($value$plusargs("fault_addr2=%d", address));
      void'($value$plusargs("fault_bit2=%d", position));
      void'($value$plusargs("fault_stuck2=%d", value));
    end else begin
      named = $value$plusargs("sram_fault=%s", name);
      void'($value$plusargs("fault_addr=%d", address));
      void'($value$plusargs("fault_bit=%d", position));
      void'($value$plusargs("fault_stuck=%d", value));
    end
    path = $sformatf("%m");
    if (!named || !path_names(path, name)) begin
      return;
    end
    stuck_mask[address[8:0]][position[5:0]] = 1'b1;
    stuck_value[address[8:0]][position[5:0]] = value[0];
    $display("SRAM fault: %s word %0d bit %0d stuck at %0d", path, address, position, value);
  endtask

  // Fill a template SRAM during the power-on reset with the templates of each case named by +preload=CASE,..., placed
  // as the interface describes, so that runs that do not test the SPI path skip the template bursts.
  // CASE@16 places them one scale higher, CASE/N only those from template N on and CASE~R only their rows
  // above R, as the bench does.
  task automatic preload();
    string text;
    string names[$];
    string folder;
    int start;
    int index;
    int handle;
    logic [7:0] config_bytes[8];
    logic [7:0] pixels[32768];
    if (!$value$plusargs("preload=%s", text)) begin
      return;
    end
    index = -1;
    for (int k = 0; k < 8; k++) begin
      if (path_names($sformatf("%m"), $sformatf("u_tmpl%0d", k))) begin
        index = k;
      end
    end
    if (index < 0) begin
      return;
    end
    start = 0;
    for (int i = 0; i <= text.len(); i++) begin
      if (i == text.len() || text[i] == ",") begin
        if (i > start) begin
          names.push_back(text.substr(start, i - 1));
        end
        start = i + 1;
      end
    end
    foreach (names[n]) begin
      int shift;
      int from;
      int rows;
      shift = 0;
      from = 0;
      rows = 32;
      for (int i = names[n].len() - 1; i > 0; i--) begin
        if (names[n][i] == "@" || names[n][i] == ":" || names[n][i] == "+" || names[n][i] == "/"
            || names[n][i] == "~") begin
          if (names[n][i] == "@") begin
            shift = names[n].substr(i + 1, names[n].len() - 1).atoi();
          end else if (names[n][i] == "/") begin
            from = names[n].substr(i + 1, names[n].len() - 1).atoi();
          end else if (names[n][i] == "~") begin
            rows = names[n].substr(i + 1, names[n].len() - 1).atoi();
          end
          names[n] = names[n].substr(0, i - 1);
        end
      end
      folder = {"tests/cases/", names[n], "/"};
      handle = $fopen({folder, "config.hex"}, "r");
      if (handle == 0) begin
        continue;
      end
      $fclose(handle);
      $readmemh({folder, "config.hex"}, config_bytes);
      if ((config_bytes[5] + shift) / 4 < index || (config_bytes[4] + shift) / 4 > index) begin
        continue;
      end
      $readmemh({folder, "tmpl.hex"}, pixels);
      for (int t = int'(config_bytes[4]); t <= int'(config_bytes[5]); t++) begin
        if ((t + shift) / 4 == index && t + shift >= from) begin
          for (int pixel = 0; pixel < rows * 32; pixel++) begin
            memory[((t + shift) % 4) * 128 + pixel / 8][8 * (pixel % 8) +: 8] = pixels[t * 1024 + pixel];
          end
        end
      end
    end
  endtask

  initial begin
    for (int i = 0; i < 512; i++) begin
      stuck_mask[i] = '0;
      stuck_value[i] = '0;
    end
    take_fault(1'b0);
    take_fault(1'b1);

    // Preload once the power-on reset has met a clock edge. A simulator resets a flop only on an edge,
    // so a random start can present a request at the first clock edge that would overwrite a template.
    #(100.0);
    preload();
  end

  // The BIST port takes over every input while A_BIST_EN is high
  wire        clock = A_BIST_EN ? A_BIST_CLK : A_CLK;
  wire        enable = A_BIST_EN ? A_BIST_MEN : A_MEN;
  wire        write = A_BIST_EN ? A_BIST_WEN : A_WEN;
  wire        read = A_BIST_EN ? A_BIST_REN : A_REN;
  wire [8:0]  address = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  wire [63:0] data_in = A_BIST_EN ? A_BIST_DIN : A_DIN;
  wire [63:0] bit_mask = A_BIST_EN ? A_BIST_BM : A_BM;

  wire [63:0] mask = stuck_mask[address];
  wire [63:0] stuck = stuck_value[address];
  wire [63:0] written = (memory[address] & ~bit_mask) | (data_in & bit_mask);
  wire [63:0] stored = (written & ~mask) | (stuck & mask);

  // Write with bit mask, read into the output register; a write with read enabled writes through
  always @(posedge clock) begin
    if (enable && write) begin
      memory[address] <= stored;
      if (read) begin
        read_data <= stored;
      end
    end else if (enable && read) begin
      read_data <= (memory[address] & ~mask) | (stuck & mask);
    end
  end

  assign A_DOUT = read_data;

  // Self-test index of this instance, 0 for u_roi0 to 9 for u_tmpl7
  int sram_number = -1;

  initial begin
    if (path_names($sformatf("%m"), "u_roi0")) sram_number = 0;
    if (path_names($sformatf("%m"), "u_roi1")) sram_number = 1;
    for (int k = 0; k < 8; k++) begin
      if (path_names($sformatf("%m"), $sformatf("u_tmpl%0d", k))) begin
        sram_number = 2 + k;
      end
    end
  end

  // Access number step of March C-: up w0; up r0 w1; up r1 w0; down r0 w1; down r1 w0; down r0
  function automatic void march_access(input int step, output bit is_write, output int word, output bit value);
    int element;
    int offset;
    if (step < 512) begin
      is_write = 1'b1;
      word = step;
      value = 1'b0;
    end else if (step < 4608) begin
      element = 1 + (step - 512) / 1024;
      offset = (step - 512) % 1024;
      is_write = offset % 2 == 1;
      word = element <= 2 ? offset / 2 : 511 - offset / 2;
      value = (element % 2 == 1) == is_write;
    end else begin
      is_write = 1'b0;
      word = 511 - (step - 4608);
      value = 1'b0;
    end
  endfunction

  // Check the pins only once the power-on reset has met a clock edge
  bit armed = 1'b0;

  initial begin
    #(100.0);
    armed = 1'b1;
  end

  // Follow the self-test port through March C-, and count each complete run for the bench
  int march_step = 0;
  bit march_good = 1'b0;
  bit bist_en_seen = 1'b0;

  // Keep functional accesses two idle edges away from every edge that sees A_BIST_EN change
  longint edge_count = 0;
  longint last_change = -100;
  longint last_functional = -100;

  always @(posedge A_CLK) begin
    bit is_write;
    int word;
    bit value;
    edge_count++;
    if (armed && A_BIST_EN !== bist_en_seen) begin
      last_change = edge_count;
      if (edge_count - last_functional < 3) begin
        $error("A_BIST_EN changes %0d clock edges after a functional access", edge_count - last_functional);
      end
    end
    if (armed && !A_BIST_EN && A_MEN) begin
      last_functional = edge_count;
      if (edge_count - last_change < 3) begin
        $error("functional access %0d clock edges after A_BIST_EN changed", edge_count - last_change);
      end
    end

    if (A_BIST_EN && !bist_en_seen) begin
      march_step = 0;
      march_good = 1'b1;
    end
    if (armed && !A_BIST_EN && bist_en_seen && march_good && march_step == 5120 && sram_number >= 0) begin
      fieldfare_tb_pkg::march_runs[sram_number]++;
    end
    bist_en_seen = A_BIST_EN;

    if (armed && A_BIST_EN && A_BIST_MEN && march_good) begin
      march_access(march_step, is_write, word, value);
      if (march_step >= 5120 || A_BIST_WEN !== is_write || A_BIST_REN !== !is_write || A_BIST_ADDR !== 9'(word)
          || (is_write && (A_BIST_DIN !== {64{value}} || A_BIST_BM !== '1))) begin
        $error("self-test access %0d is %s at word %0d with data %h, March C- expects %s %0d at word %0d",
               march_step, A_BIST_WEN ? "a write" : "a read", A_BIST_ADDR, A_BIST_DIN, is_write ? "w" : "r",
               value, word);
        march_good = 1'b0;
      end
      march_step++;
    end
  end

endmodule
