`timescale 1ns/1ps

module sky130_sram_2kbyte_1rw1r_32x512_8 (
`ifdef USE_POWER_PINS
  vccd1,
  vssd1,
`endif
  clk0,
  csb0,
  web0,
  wmask0,
  addr0,
  din0,
  dout0,
  clk1,
  csb1,
  addr1,
  dout1
);

  import cci_tb_pkg::*;

  parameter NUM_WMASKS = 4;
  parameter DATA_WIDTH = 32;
  parameter ADDR_WIDTH = 9;
  parameter RAM_DEPTH = 1 << ADDR_WIDTH;
  parameter DELAY = 3;
  parameter T_HOLD = 1;

  localparam LAST_WORD = 507;

`ifdef USE_POWER_PINS
  inout vccd1;
  inout vssd1;
`endif
  input clk0;
  input csb0;
  input web0;
  input [NUM_WMASKS-1:0] wmask0;
  input [ADDR_WIDTH-1:0] addr0;
  input [DATA_WIDTH-1:0] din0;
  output reg [DATA_WIDTH-1:0] dout0;
  input clk1;
  input csb1;
  input [ADDR_WIDTH-1:0] addr1;
  output reg [DATA_WIDTH-1:0] dout1;

  reg csb0_reg;
  reg web0_reg;
  reg [NUM_WMASKS-1:0] wmask0_reg;
  reg [ADDR_WIDTH-1:0] addr0_reg;
  reg [DATA_WIDTH-1:0] din0_reg;
  reg csb1_reg;
  reg [ADDR_WIDTH-1:0] addr1_reg;

  reg [DATA_WIDTH-1:0] mem [0:RAM_DEPTH-1];

  int macro;

  initial macro = register_macro($sformatf("%m"));

  initial begin
    bit [31:0] state;
    #1;
    if (memory_fill_seed != 0) begin
      state = memory_fill_seed ^ (32'h9E3779B9 * (macro + 1));
      for (int address = 0; address < RAM_DEPTH; address++) begin
        state = next_random(state);
        mem[address] = state;
      end
    end
  end

  // port 0 inputs
  always @(posedge clk0) begin
    csb0_reg = csb0;
    web0_reg = web0;
    wmask0_reg = wmask0;
    addr0_reg = addr0;
    din0_reg = din0;
    if (memory_checks_armed && csb0_reg !== 1'b1) begin
      if (csb0_reg !== 1'b0 || $isunknown(web0_reg) || $isunknown(addr0_reg))
        $error("port 0 access with unknown select, write enable or address at %0t", $realtime);
      else if (addr0_reg > LAST_WORD)
        $error("port 0 %s of address %0d, above word %0d, at %0t", web0_reg ? "read" : "write", addr0_reg, LAST_WORD, $realtime);
    end
    #(T_HOLD) dout0 = {DATA_WIDTH{1'bx}};
  end

  // port 1 inputs
  always @(posedge clk1) begin
    csb1_reg = csb1;
    addr1_reg = addr1;
    if (memory_checks_armed && csb1_reg === 1'b0) begin
      if (csb0 === 1'b0 && web0 === 1'b0 && addr0 == addr1)
        $error("port 0 writes and port 1 reads address %0d in one cycle at %0t", addr1, $realtime);
      if (addr1_reg > LAST_WORD)
        $error("port 1 read of address %0d, above word %0d, at %0t", addr1_reg, LAST_WORD, $realtime);
    end
    #(T_HOLD) dout1 = {DATA_WIDTH{1'bx}};
  end

  // port 0 write
  always @(negedge clk0) begin
    if (!csb0_reg && !web0_reg) begin
      if (wmask0_reg[0])
        mem[addr0_reg][7:0] = din0_reg[7:0];
      if (wmask0_reg[1])
        mem[addr0_reg][15:8] = din0_reg[15:8];
      if (wmask0_reg[2])
        mem[addr0_reg][23:16] = din0_reg[23:16];
      if (wmask0_reg[3])
        mem[addr0_reg][31:24] = din0_reg[31:24];
      if (memory_checks_armed)
        record_write(macro, {23'd0, addr0_reg}, mem[addr0_reg], $realtime);
    end
  end

  // port 0 read
  always @(negedge clk0) begin
    if (!csb0_reg && web0_reg)
      dout0 <= #(DELAY) mem[addr0_reg];
  end

  // port 1 read
  always @(negedge clk1) begin
    if (!csb1_reg)
      dout1 <= #(DELAY) mem[addr1_reg];
  end

endmodule
