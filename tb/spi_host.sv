// SPI host, mode 0

`timescale 1ns / 1ps

interface spi_host (
  input logic clk,
  input logic rst_n
);

  import fieldfare_tb_pkg::*;

  typedef enum int {
    SELECT,
    SHIFT,
    DESELECT
  } operation_t;

  logic sclk;
  logic cs_n;
  logic mosi;
  logic miso;

  realtime half_period = 34.0;
  int bit_count;
  int errors;

  // Time of each rising edge of spi_sclk since spi_cs_n fell, for runs that time a write
  realtime rise_time[64];

  // The tasks below queue bus operations for one process, so that the bit loop is compiled once and
  // not inlined at every call
  operation_t operations[$];
  logic [7:0] operation_data[$];
  int operation_bits[$];
  logic [7:0] returned[$];
  int requests;
  int served;

  // A whole transfer, expanded into operations by the same process
  bit transfer_pending = 1'b0;
  logic [7:0] transfer_command;
  logic [7:0] transfer_address;
  logic [7:0] transfer_data[$];
  int transfer_reads;

  initial begin
    sclk = 1'b0;
    cs_n = 1'b1;
    mosi = 1'b0;
    bit_count = 0;
    errors = 0;
    requests = 0;
    served = 0;
  end

  // Drive the queued operations; spi_miso is sampled at each rising edge of spi_sclk
  initial begin
    operation_t operation;
    logic [7:0] data;
    logic [7:0] sample;
    int bits;
    forever begin
      wait (requests != served);
      if (transfer_pending) begin
        add_header(transfer_command, transfer_address);
        foreach (transfer_data[i]) begin
          add(SHIFT, transfer_data[i], 8);
        end
        for (int i = 0; i < transfer_reads; i++) begin
          add(SHIFT, 8'h00, 8);
        end
        add(DESELECT, 8'h00, 0);
      end
      while (operations.size() > 0) begin
        operation = operations.pop_front();
        data = operation_data.pop_front();
        bits = operation_bits.pop_front();
        case (operation)
          SELECT: begin
            cs_n = 1'b0;
            bit_count = 0;
            #(half_period);
          end
          SHIFT: begin
            sample = 8'h00;
            for (int i = 7; i > 7 - bits; i--) begin
              mosi = data[i];
              #(half_period);
              sample[i] = miso;
              sclk = 1'b1;
              if (bit_count < 64) begin
                rise_time[bit_count] = $realtime;
              end
              bit_count++;
              #(half_period);
              sclk = 1'b0;
            end
            returned.push_back(sample);
          end
          default: begin
            #(half_period);
            cs_n = 1'b1;
            #(2 * half_period);
          end
        endcase
      end
      if (transfer_pending) begin
        check_header();
        transfer_pending = 1'b0;
      end
      served = requests;
    end
  end

  task automatic run();
    requests++;
    wait (served == requests);
  endtask

  function automatic void add(input operation_t operation, input logic [7:0] data, input int bits);
    operations.push_back(operation);
    operation_data.push_back(data);
    operation_bits.push_back(bits);
  endfunction

  // Check spi_miso low while spi_cs_n has been high for four cycles
  int cycles_deselected;
  logic armed = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      armed <= 1'b1;
    end
    if (cs_n) begin
      cycles_deselected <= cycles_deselected + 1;
    end else begin
      cycles_deselected <= 0;
    end
    if (armed && rst_n && cs_n && cycles_deselected >= 4 && miso !== 1'b0 && errors < 5) begin
      $display("[%0t] SPI ERROR: spi_miso is %b while spi_cs_n is high", $time, miso);
      errors <= errors + 1;
    end
  end

  task automatic select();
    add(SELECT, 8'h00, 0);
    run();
  endtask

  task automatic deselect();
    add(DESELECT, 8'h00, 0);
    run();
  endtask

  // Shift the top bits of a byte, MSB first, and return what spi_miso gave
  task automatic shift_bits(input logic [7:0] out_byte, input int count, output logic [7:0] in_byte);
    add(SHIFT, out_byte, count);
    run();
    in_byte = returned.pop_front();
  endtask

  task automatic shift_byte(input logic [7:0] out_byte, output logic [7:0] in_byte);
    shift_bits(out_byte, 8, in_byte);
  endtask

  // spi_miso must stay low during the command and address bytes
  function automatic void add_header(input logic [7:0] command, input logic [7:0] address);
    add(SELECT, 8'h00, 0);
    add(SHIFT, command, 8);
    add(SHIFT, address, 8);
  endfunction

  function automatic void check_header();
    logic [7:0] during_command;
    logic [7:0] during_address;
    during_command = returned.pop_front();
    during_address = returned.pop_front();
    if (during_command !== 8'h00 || during_address !== 8'h00) begin
      $display("[%0t] SPI ERROR: spi_miso gave %h and %h during the command and address", $time, during_command,
               during_address);
      errors++;
    end
  endfunction

  task automatic header(input logic [7:0] command, input logic [7:0] address);
    add_header(command, address);
    run();
    check_header();
  endtask

  task automatic transfer(input logic [7:0] command, input logic [7:0] address, input logic [7:0] data[$],
                          input int reads, output logic [7:0] received[$]);
    transfer_command = command;
    transfer_address = address;
    transfer_data = data;
    transfer_reads = reads;
    transfer_pending = 1'b1;
    run();
    received = returned;
    returned = {};
  endtask

  task automatic write_bytes(input logic [7:0] address, input logic [7:0] data[$]);
    logic [7:0] received[$];
    transfer(SPI_WRITE, address, data, 0, received);
  endtask

  task automatic read_bytes(input logic [7:0] address, input int count, output logic [7:0] data[$]);
    logic [7:0] nothing[$];
    transfer(SPI_READ, address, nothing, count, data);
  endtask

  task automatic write_reg(input logic [7:0] address, input logic [7:0] value);
    write_bytes(address, '{value});
  endtask

  task automatic read_reg(input logic [7:0] address, output logic [7:0] value);
    logic [7:0] data[$];
    read_bytes(address, 1, data);
    value = data[0];
  endtask

endinterface
