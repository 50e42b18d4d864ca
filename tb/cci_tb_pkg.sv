`timescale 1ns/1ps

package cci_tb_pkg;

  // template write log
  realtime write_time[$];
  int write_macro[$];
  int write_address[$];
  bit [31:0] write_data[$];

  string macro_names[$];

  // a case may ask for random macro contents, which the macro models load before the first clock edge
  int memory_fill_seed = 0;

  // the bench sets this once the adc_clk reset has acted, so that the
  // memory model does not judge addresses driven from a random start
  bit memory_checks_armed = 1'b0;

  function automatic int register_macro(string name);
    macro_names.push_back(name);
    return macro_names.size() - 1;
  endfunction

  function automatic void record_write(int macro, int address, bit [31:0] data, realtime at);
    write_time.push_back(at);
    write_macro.push_back(macro);
    write_address.push_back(address);
    write_data.push_back(data);
  endfunction

  // xorshift32
  function automatic bit [31:0] next_random(bit [31:0] state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  // crc-32, reflected polynomial
  function automatic bit [31:0] crc_byte(bit [31:0] crc, bit [7:0] data);
    bit [31:0] value;
    value = crc ^ {24'd0, data};
    for (int i = 0; i < 8; i++)
      value = value[0] ? (value >> 1) ^ 32'hEDB88320 : value >> 1;
    return value;
  endfunction

endpackage
