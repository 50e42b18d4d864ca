`timescale 1ns/1ps

module silba_cci_tb;

  import cci_tb_pkg::*;

  localparam int MAX_EDGES = 1 << 21;
  localparam int MAX_BLOCKS = MAX_EDGES / 256;
  localparam int MAX_REPORTS = 12;
  localparam int LATENCY_SEARCH = 16;
  localparam int LAST_WORD = 507;
  localparam int MAX_MACROS = 64;
  localparam int MAX_WRITE_DELAY = 40;
  localparam realtime MSG_FIRST_RISE = 13.0;
  localparam realtime MSG_HALF_PERIOD = 10.0;

  // design ports
  // idle levels set before any process runs, so that a random power-up value adds no clock edge at time 0 and the first reset falls from high
  logic adc_clk = 1'b0;
  logic adc_rst_n = 1'b1;
  logic [9:0] adc_data;
  logic adc_ovr;
  wire [11:0] out_data;
  wire out_lock;
  logic msg_clk = 1'b0;
  logic msg_rst_n = 1'b1;
  logic [7:0] msg_in_data;
  logic msg_in_valid;
  wire msg_in_ready;
  wire [7:0] msg_out_data;
  wire msg_out_valid;
  logic msg_out_ready;
  logic scan_en;
  logic test_mode;
  logic [15:0] scan_in;
  wire [15:0] scan_out;

  silba_cci dut (
    .adc_clk(adc_clk),
    .adc_rst_n(adc_rst_n),
    .adc_data(adc_data),
    .adc_ovr(adc_ovr),
    .out_data(out_data),
    .out_lock(out_lock),
    .msg_clk(msg_clk),
    .msg_rst_n(msg_rst_n),
    .msg_in_data(msg_in_data),
    .msg_in_valid(msg_in_valid),
    .msg_in_ready(msg_in_ready),
    .msg_out_data(msg_out_data),
    .msg_out_valid(msg_out_valid),
    .msg_out_ready(msg_out_ready),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // case data
  string test_name;
  string case_path;
  logic [15:0] stimulus [0:MAX_EDGES-1];
  logic [32:0] expected [0:MAX_BLOCKS-1];
  int stimulus_length;
  int expected_length;
  int end_edge;
  int block_count;
  realtime adc_period;
  string revision;
  string case_revision;
  bit raw_on_overrange;
  bit setup_done;
  bit finished;
  bit verbose;

  // script contents
  int adc_reset_start[$];
  int adc_reset_end[$];
  int msg_reset_start[$];
  int msg_reset_end[$];
  int host_byte[$];
  int host_edge[$];
  int gap_edge[$];
  int gap_cycles[$];
  int stall_start[$];
  int stall_end[$];
  int quiet_start[$];
  int quiet_end[$];
  int item_value[$];
  int item_group_end[$];
  int item_line[$];
  string figure_name[$];
  real figure_min[$];
  real figure_max[$];
  string tokens[$];
  int parsed_bytes[$];
  int listed_write_edge[$];
  int listed_write_bank[$];
  int listed_write_first[$];
  int listed_write_last[$];
  bit [31:0] listed_write_crc[$];
  bit writes_listed;

  // run state
  int last_edge;
  int error_count;
  int block_mismatches;
  int link_errors;
  int protocol_errors;
  int unknown_errors;
  bit [31:0] crc_table [0:255];
  bit [31:0] block_crc;
  bit block_masked [0:255];
  int adc_reset_next;
  int msg_reset_next;
  int mask_next;
  bit checks_armed;
  int arm_edge;
  int data_arm_edge;

  // figures
  int latency_sample_edge;
  int latency_value;
  int latency_expected_data;
  bit latency_searching;
  int last_confirmed_edge;
  int sample_interval;
  int confirmed_edges;
  longint residual_in_sum;
  longint residual_out_sum;
  int residual_edges;
  int update_interval;
  int update_pairs;
  int complete_passes;
  int raw_checked;
  int raw_errors;
  int writes_checked;
  int write_errors;

  // link state
  int host_next;
  bit host_offering;
  int gap_next;
  int gap_pending;
  int gap_left;
  int stall_next;
  bit link_closed;
  bit reset_since_edge;
  bit out_held;
  logic [7:0] out_held_data;
  int bytes_received;
  int bytes_sent;
  int candidates[$];
  int next_candidates[$];

  task automatic report_error(string message);
    error_count++;
    if (error_count <= MAX_REPORTS)
      $display("ERROR %s", message);
    else if (error_count == MAX_REPORTS + 1)
      $display("ERROR further errors are counted but not printed");
  endtask

  // script parsing
  task automatic split_line(string line);
    byte character;
    int start;
    tokens.delete();
    start = -1;
    for (int i = 0; i <= line.len(); i++) begin
      character = i < line.len() ? line[i] : " ";
      if (character == " " || character == 8'd9 || character == 8'd10 || character == 8'd13) begin
        if (start >= 0)
          tokens.push_back(line.substr(start, i - 1));
        start = -1;
      end else if (start < 0) begin
        start = i;
      end
    end
  endtask

  task automatic parse_decimal(string text, output int value, output bit good);
    byte character;
    value = 0;
    good = text.len() > 0 && text.len() < 10;
    for (int i = 0; i < text.len() && good; i++) begin
      character = text[i];
      if (character < "0" || character > "9")
        good = 1'b0;
      else
        value = value * 10 + int'(character) - int'("0");
    end
  endtask

  function automatic int hex_digit(byte character);
    if (character >= "0" && character <= "9")
      return int'(character) - int'("0");
    if (character >= "a" && character <= "f")
      return int'(character) - int'("a") + 10;
    if (character >= "A" && character <= "F")
      return int'(character) - int'("A") + 10;
    return -1;
  endfunction

  // a byte field is two hex digits, or XX for any byte (-1)
  task automatic parse_byte(string text, output int value, output bit good);
    int high;
    int low;
    value = -1;
    good = text.len() == 2;
    if (good && text != "XX" && text != "xx") begin
      high = hex_digit(text[0]);
      low = hex_digit(text[1]);
      good = high >= 0 && low >= 0;
      value = high * 16 + low;
    end
  endtask

  task automatic parse_real(string text, output real value, output bit good);
    good = $sscanf(text, "%f", value) == 1;
  endtask

  task automatic script_error(int line_number, string message);
    report_error($sformatf("script line %0d: %s", line_number, message));
  endtask

  task automatic parse_pair(int line_number, string command, output int first, output int second, output bit good);
    bit first_good;
    bit second_good;
    first = 0;
    second = 0;
    good = 1'b0;
    if (tokens.size() == 3) begin
      parse_decimal(tokens[1], first, first_good);
      parse_decimal(tokens[2], second, second_good);
      good = first_good && second_good;
    end
    if (!good)
      script_error(line_number, {command, " needs two edge numbers"});
  endtask

  task automatic parse_bytes(int line_number, int start, output bit good);
    int value;
    bit byte_good;
    string text;
    parsed_bytes.delete();
    good = tokens.size() > start;
    for (int i = start; i < tokens.size(); i++) begin
      text = tokens[i];
      parse_byte(text, value, byte_good);
      if (!byte_good) begin
        script_error(line_number, {"bad byte ", text});
        good = 1'b0;
      end
      parsed_bytes.push_back(value);
    end
  endtask

  // writes G BANK FIRST LAST CRC
  task automatic parse_writes(int line_number);
    int edge_number;
    int bank;
    int first;
    int last;
    int digit;
    bit good;
    bit [31:0] crc;
    good = tokens.size() == 6 && tokens[5].len() == 8;
    if (good)
      parse_decimal(tokens[1], edge_number, good);
    if (good)
      parse_decimal(tokens[2], bank, good);
    if (good)
      parse_decimal(tokens[3], first, good);
    if (good)
      parse_decimal(tokens[4], last, good);
    crc = 32'd0;
    for (int i = 0; good && i < 8; i++) begin
      digit = hex_digit(tokens[5][i]);
      good = digit >= 0;
      crc = {crc[27:0], digit[3:0]};
    end
    if (!good || first > last || last > LAST_WORD) begin
      script_error(line_number, "writes needs an edge, a bank, a first and a last word, and a crc");
      return;
    end
    if (listed_write_edge.size() > 0 && edge_number <= listed_write_edge[listed_write_edge.size() - 1])
      script_error(line_number, "writes is out of time order");
    writes_listed = 1'b1;
    listed_write_edge.push_back(edge_number);
    listed_write_bank.push_back(bank);
    listed_write_first.push_back(first);
    listed_write_last.push_back(last);
    listed_write_crc.push_back(crc);
  endtask

  task automatic load_script(string path);
    int file;
    int line_number;
    int first;
    int second;
    int group_start;
    bit good;
    bit low_good;
    bit high_good;
    real low;
    real high;
    string line;
    string command;
    file = $fopen(path, "r");
    if (file == 0) begin
      report_error({"cannot open ", path});
      return;
    end
    line_number = 0;
    end_edge = -1;
    while ($fgets(line, file) > 0) begin
      line_number++;
      split_line(line);
      if (tokens.size() == 0)
        continue;
      command = tokens[0];
      if (command[0] == "#")
        continue;

      if (command == "reset_adc" || command == "reset_msg") begin
        parse_pair(line_number, command, first, second, good);
        if (good && first >= second)
          script_error(line_number, "reset ends before it starts");
        else if (good && command == "reset_adc") begin
          if (adc_reset_end.size() > 0 && first <= adc_reset_end[adc_reset_end.size() - 1])
            script_error(line_number, "adc_clk resets overlap or are out of order");
          adc_reset_start.push_back(first);
          adc_reset_end.push_back(second);
        end else if (good) begin
          if (msg_reset_end.size() > 0 && first <= msg_reset_end[msg_reset_end.size() - 1])
            script_error(line_number, "msg_clk resets overlap or are out of order");
          msg_reset_start.push_back(first);
          msg_reset_end.push_back(second);
        end

      end else if (command == "send") begin
        good = tokens.size() >= 3;
        if (good)
          parse_decimal(tokens[1], first, good);
        if (!good)
          script_error(line_number, "send needs an edge and bytes");
        else begin
          if (host_edge.size() > 0 && first < host_edge[host_edge.size() - 1])
            script_error(line_number, "send is out of time order");
          parse_bytes(line_number, 2, good);
          foreach (parsed_bytes[i]) begin
            if (parsed_bytes[i] < 0)
              script_error(line_number, "send cannot hold XX");
            host_byte.push_back(parsed_bytes[i]);
            host_edge.push_back(first);
          end
        end

      end else if (command == "gap") begin
        parse_pair(line_number, command, first, second, good);
        if (good) begin
          if (gap_edge.size() > 0 && first < gap_edge[gap_edge.size() - 1])
            script_error(line_number, "gap is out of time order");
          gap_edge.push_back(first);
          gap_cycles.push_back(second);
        end

      end else if (command == "stall") begin
        parse_pair(line_number, command, first, second, good);
        if (good && (first >= second || (stall_end.size() > 0 && first < stall_end[stall_end.size() - 1])))
          script_error(line_number, "stall is empty, overlaps or is out of order");
        else if (good) begin
          stall_start.push_back(first);
          stall_end.push_back(second);
        end

      end else if (command == "quiet") begin
        parse_pair(line_number, command, first, second, good);
        if (good) begin
          quiet_start.push_back(first);
          quiet_end.push_back(second);
        end

      end else if (command == "expect" || command == "maybe") begin
        parse_bytes(line_number, 1, good);
        if (!good)
          script_error(line_number, {command, " needs bytes"});
        group_start = item_value.size();
        foreach (parsed_bytes[i]) begin
          item_value.push_back(parsed_bytes[i]);
          item_group_end.push_back(-1);
          item_line.push_back(line_number);
        end
        if (command == "maybe" && parsed_bytes.size() > 0)
          item_group_end[group_start] = item_value.size();

      end else if (command == "figure") begin
        good = tokens.size() == 4;
        if (good) begin
          parse_real(tokens[2], low, low_good);
          parse_real(tokens[3], high, high_good);
          good = low_good && high_good;
        end
        if (!good)
          script_error(line_number, "figure needs a name, a minimum and a maximum");
        else begin
          figure_name.push_back(tokens[1]);
          figure_min.push_back(low);
          figure_max.push_back(high);
        end

      end else if (command == "revision") begin
        good = tokens.size() == 2 && (tokens[1] == "A0" || tokens[1] == "A1");
        if (!good)
          script_error(line_number, "revision needs A0 or A1");
        else
          case_revision = tokens[1];

      end else if (command == "memory_fill") begin
        good = tokens.size() == 2;
        if (good)
          parse_decimal(tokens[1], first, good);
        if (!good || first == 0)
          script_error(line_number, "memory_fill needs a seed above 0");
        else
          memory_fill_seed = first;

      end else if (command == "writes") begin
        parse_writes(line_number);

      end else if (command == "end") begin
        good = tokens.size() == 2;
        if (good)
          parse_decimal(tokens[1], end_edge, good);
        if (!good)
          script_error(line_number, "end needs an edge number");

      end else begin
        script_error(line_number, {"unknown command ", command});
      end
    end
    $fclose(file);
  endtask

  // case files
  task automatic load_case();
    for (int i = 0; i < MAX_EDGES; i++)
      stimulus[i] = 16'hFFFF;
    for (int i = 0; i < MAX_BLOCKS; i++)
      expected[i] = 33'h1_0000_0000;

    $readmemh({case_path, "/stimulus.hex"}, stimulus);
    stimulus_length = 0;
    while (stimulus_length < MAX_EDGES && stimulus[stimulus_length] !== 16'hFFFF)
      stimulus_length++;
    if (stimulus_length == 0)
      report_error($sformatf("no stimulus in %s/stimulus.hex", case_path));
    if (stimulus_length == MAX_EDGES)
      report_error($sformatf("the stimulus may be longer than the %0d edges that the bench holds", MAX_EDGES));

    $readmemh({case_path, "/expected.hex"}, expected);
    expected_length = 0;
    while (expected_length < MAX_BLOCKS && expected[expected_length] !== 33'h1_0000_0000)
      expected_length++;

    load_script({case_path, "/script.txt"});

    if (end_edge < 0)
      end_edge = stimulus_length - 1;
    if (end_edge > stimulus_length - 1)
      report_error($sformatf("end %0d lies beyond the stimulus of %0d edges", end_edge, stimulus_length));
    block_count = (end_edge + 256) / 256;
    if (expected_length < block_count)
      report_error($sformatf("expected.hex holds %0d blocks, the run needs %0d", expected_length, block_count));
    if (adc_reset_start.size() == 0)
      report_error("the script has no reset_adc, so no output can be judged");
    if (msg_reset_start.size() == 0)
      $display("NOTE the script has no reset_msg");
  endtask

  initial begin
    setup_done = 1'b0;
    finished = 1'b0;
    error_count = 0;
    block_mismatches = 0;
    link_errors = 0;
    protocol_errors = 0;
    unknown_errors = 0;
    last_edge = -1;
    verbose = $test$plusargs("verbose");
    if (!$value$plusargs("revision=%s", revision))
      revision = "A0";
    raw_on_overrange = revision == "A1";
    case_revision = "A0";
    writes_listed = 1'b0;
    adc_period = 12.5;
    void'($value$plusargs("period_ns=%f", adc_period));

    // pins at time 0
    adc_rst_n = 1'b1;
    msg_rst_n = 1'b1;
    adc_data = 10'd0;
    adc_ovr = 1'b0;
    msg_in_data = 8'd0;
    msg_in_valid = 1'b0;
    msg_out_ready = 1'b1;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = 16'd0;

    for (int i = 0; i < 256; i++)
      crc_table[i] = crc_byte(32'd0, i[7:0]);

    if ($value$plusargs("test=%s", test_name)) begin
      case_path = {"tests/cases/", test_name};
      $display("NOTE case %s, adc_clk period %0.3f ns, revision %s", test_name, adc_period, revision);
      load_case();
    end else begin
      report_error("no +test=NAME given");
    end
    if (revision != "A0" && revision != "A1")
      report_error({"+revision must be A0 or A1, not ", revision});
    else if (case_revision == "A1" && revision != "A1")
      report_error({"the case is written for revision A1, and the run is for revision ", revision});
    else if (case_revision != revision)
      $display("NOTE a case of revision %s, run on revision %s", case_revision, revision);

    if (error_count > 0)
      finish_run();
    else
      start_run();
  end

  task automatic start_run();
    // run state
    block_crc = 32'hFFFF_FFFF;
    adc_reset_next = 0;
    msg_reset_next = 0;
    mask_next = 0;
    checks_armed = 1'b0;
    memory_checks_armed = 1'b0;
    arm_edge = adc_reset_start[0] + 3;
    data_arm_edge = adc_reset_end[0] + 5;
    host_next = 0;
    host_offering = 1'b0;
    gap_next = 0;
    gap_pending = 0;
    gap_left = 0;
    stall_next = 0;
    link_closed = 1'b0;
    reset_since_edge = 1'b0;
    out_held = 1'b0;
    out_held_data = 8'd0;
    bytes_received = 0;
    bytes_sent = 0;
    candidates.delete();
    next_candidates.delete();
    add_candidate(0);
    candidates = next_candidates;

    // figures
    latency_value = -1;
    latency_searching = 1'b0;
    latency_sample_edge = -1;
    for (int g = adc_reset_end[0] + 2; g <= end_edge && latency_sample_edge < 0; g++)
      if (stimulus[g][9:0] != 10'd0)
        latency_sample_edge = g;
    if (latency_sample_edge >= 0) begin
      latency_searching = 1'b1;
      latency_expected_data = {20'd0, stimulus[latency_sample_edge][9:0], 2'b00};
    end
    last_confirmed_edge = -1;
    sample_interval = 0;
    confirmed_edges = 0;
    residual_in_sum = 0;
    residual_out_sum = 0;
    residual_edges = 0;
    raw_checked = 0;
    raw_errors = 0;
    writes_checked = 0;
    write_errors = 0;

    drive_edge(0);
    setup_done = 1'b1;
  endtask

  // clocks
  initial begin
    realtime half;
    half = 6.25;
    if ($value$plusargs("period_ns=%f", half))
      half = half / 2.0;
    adc_clk = 1'b0;
    forever begin
      #(half);
      adc_clk = ~adc_clk;
    end
  end

  initial begin
    msg_clk = 1'b0;
    #(MSG_FIRST_RISE);
    forever begin
      msg_clk = 1'b1;
      #(MSG_HALF_PERIOD);
      msg_clk = 1'b0;
      #(MSG_HALF_PERIOD);
    end
  end

  // watchdog
  initial begin
    realtime limit;
    wait (setup_done);
    limit = 2.0 * adc_period * (end_edge + 1) + 1000.0;
    #(limit);
    report_error($sformatf("watchdog: the run did not end by %0.1f ns", limit));
    finish_run();
  end

  // drive the inputs seen at edge g
  task automatic drive_edge(int g);
    bit [15:0] line;
    if (adc_reset_next < adc_reset_start.size()) begin
      if (g == adc_reset_start[adc_reset_next]) begin
        adc_rst_n <= 1'b0;
        link_closed = 1'b1;
        reset_since_edge = 1'b1;
      end
      if (g == adc_reset_end[adc_reset_next]) begin
        adc_rst_n <= 1'b1;
        adc_reset_next++;
      end
    end
    if (msg_reset_next < msg_reset_start.size()) begin
      if (g == msg_reset_start[msg_reset_next]) begin
        msg_rst_n <= 1'b0;
        link_closed = 1'b1;
        reset_since_edge = 1'b1;
      end
      if (g == msg_reset_end[msg_reset_next]) begin
        msg_rst_n <= 1'b1;
        msg_reset_next++;
      end
    end
    line = g < stimulus_length ? stimulus[g] : 16'd0;
    adc_data <= line[9:0];
    adc_ovr <= line[10];
  endtask

  // the ports are undefined from an adc_clk reset until sample 0 of its release
  // leaves the output register at edge B + 4, so those edges are compared as zero
  function automatic bit edge_masked(int g);
    if (g < adc_reset_start[0])
      return 1'b1;
    while (mask_next < adc_reset_start.size() && g > adc_reset_end[mask_next] + 3)
      mask_next++;
    return mask_next < adc_reset_start.size() && g >= adc_reset_start[mask_next];
  endfunction

  always @(posedge adc_clk)
    last_edge = last_edge + 1;

  always @(negedge adc_clk) begin
    if (setup_done && !finished) begin
      sample_edge(last_edge);
      if (last_edge >= end_edge)
        finish_run();
      else
        drive_edge(last_edge + 1);
    end
  end

  // output sampling after each rising edge
  task automatic sample_edge(int g);
    bit masked;
    bit [15:0] value;
    int slot;
    int sample;
    int data;

    if (g == arm_edge) begin
      checks_armed = 1'b1;
      memory_checks_armed = 1'b1;
    end

    if (checks_armed && $isunknown(out_lock)) begin
      unknown_errors++;
      report_error($sformatf("out_lock is unknown at edge %0d", g));
    end
    if (g >= data_arm_edge && $isunknown(out_data)) begin
      unknown_errors++;
      report_error($sformatf("out_data is unknown at edge %0d", g));
    end

    masked = edge_masked(g);
    if (raw_on_overrange && !masked && g >= 2 && g - 2 < stimulus_length && stimulus[g - 2][10])
      check_raw(g);
    slot = g % 256;
    block_masked[slot] = masked;
    value = masked ? 16'd0 : {3'd0, out_lock, out_data};
    block_crc = crc_table[block_crc[7:0] ^ value[7:0]] ^ (block_crc >> 8);
    block_crc = crc_table[block_crc[7:0] ^ value[15:8]] ^ (block_crc >> 8);
    if (slot == 255 || g == end_edge)
      compare_block(g / 256, g - slot, g);

    data = {{20{out_data[11]}}, out_data};
    if (latency_searching && g >= latency_sample_edge) begin
      if (out_data == latency_expected_data[11:0]) begin
        latency_value = g - latency_sample_edge + 1;
        latency_searching = 1'b0;
      end else if (g - latency_sample_edge >= LATENCY_SEARCH) begin
        latency_searching = 1'b0;
      end
    end

    if (!masked && out_lock === 1'b1) begin
      sample = g - (latency_value > 0 ? latency_value - 1 : 2);
      if (sample >= 0) begin
        int raw;
        raw = 4 * $signed(stimulus[sample][9:0]);
        residual_in_sum += raw * raw;
        residual_out_sum += data * data;
        residual_edges++;
      end
    end
  endtask

  // revision A1 passes the scaled raw sample of every overranged sample
  task automatic check_raw(int g);
    logic [11:0] raw;
    raw = {stimulus[g - 2][9:0], 2'b00};
    raw_checked++;
    if (out_data !== raw) begin
      raw_errors++;
      report_error($sformatf("edge %0d: out_data %03x for the overranged sample of edge %0d, expected the raw %03x", g, out_data, g - 2, raw));
    end
  endtask

  task automatic compare_block(int block, int first, int last);
    bit [31:0] crc;
    bit matched;
    crc = ~block_crc;
    block_crc = 32'hFFFF_FFFF;
    matched = crc == expected[block][31:0];
    if (!matched) begin
      block_mismatches++;
      report_error($sformatf("block %0d (edges %0d to %0d): crc %08x, expected %08x", block, first, last, crc, expected[block][31:0]));
    end
    if (verbose)
      $display("NOTE block %0d crc %08x %s", block, crc, matched ? "matches" : "differs");

    // cleaned samples confirmed by the comparison
    for (int g = first; g <= last; g++) begin
      if (block_masked[g % 256])
        last_confirmed_edge = -1;
      else if (matched) begin
        if (last_confirmed_edge >= 0 && g - last_confirmed_edge > sample_interval)
          sample_interval = g - last_confirmed_edge;
        last_confirmed_edge = g;
        confirmed_edges++;
      end
    end
  endtask

  // expected link bytes, as a set of positions in the item list
  task automatic add_candidate(int position);
    forever begin
      foreach (next_candidates[i])
        if (next_candidates[i] == position)
          return;
      next_candidates.push_back(position);
      if (position < item_value.size() && item_group_end[position] >= 0)
        position = item_group_end[position];
      else
        return;
    end
  endtask

  function automatic int first_pending();
    int lowest;
    lowest = item_value.size();
    foreach (candidates[i])
      if (candidates[i] < lowest)
        lowest = candidates[i];
    return lowest;
  endfunction

  function automatic string item_text(int position);
    if (position >= item_value.size())
      return "no further byte";
    if (item_value[position] < 0)
      return $sformatf("any byte (script line %0d)", item_line[position]);
    return $sformatf("%02x (script line %0d)", item_value[position], item_line[position]);
  endfunction

  task automatic receive_byte(int value, int g);
    int position;
    bytes_received++;
    if (verbose)
      $display("NOTE byte %0d from the block: %02x after edge %0d", bytes_received, value, g);

    foreach (quiet_start[i])
      if (g >= quiet_start[i] && g <= quiet_end[i]) begin
        link_errors++;
        report_error($sformatf("byte %02x sent after edge %0d, inside quiet %0d %0d", value, g, quiet_start[i], quiet_end[i]));
      end

    next_candidates.delete();
    foreach (candidates[i]) begin
      position = candidates[i];
      if (position < item_value.size() && (item_value[position] < 0 || item_value[position] == value))
        add_candidate(position + 1);
    end
    if (next_candidates.size() == 0) begin
      link_errors++;
      report_error($sformatf("link byte %0d is %02x after edge %0d, expected %s", bytes_received, value, g, item_text(first_pending())));

      // take the wrong byte in place of the expected one, so that one bad byte is reported once
      foreach (candidates[i])
        if (candidates[i] < item_value.size())
          add_candidate(candidates[i] + 1);
    end
    if (next_candidates.size() > 0)
      candidates = next_candidates;
  endtask

  // link side, at every msg_clk rising edge
  always @(posedge msg_clk) begin
    if (setup_done && !finished)
      link_edge();
  end

  task automatic link_edge();
    bit in_reset;
    bit stalled;
    int offered;
    int g;
    g = last_edge;
    in_reset = adc_rst_n !== 1'b1 || msg_rst_n !== 1'b1;

    // nothing on the link is judged before the reset has acted
    if (checks_armed) begin
      if ($isunknown(msg_in_ready) || $isunknown(msg_out_valid) || (msg_out_valid === 1'b1 && $isunknown(msg_out_data))) begin
        unknown_errors++;
        report_error($sformatf("link output unknown after edge %0d: ready %b valid %b data %b", g, msg_in_ready, msg_out_valid, msg_out_data));
      end
      if (in_reset && msg_in_ready !== 1'b0) begin
        protocol_errors++;
        report_error($sformatf("msg_in_ready high while a reset pin is low, after edge %0d", g));
      end
      if (in_reset && msg_out_valid !== 1'b0) begin
        protocol_errors++;
        report_error($sformatf("msg_out_valid high while a reset pin is low, after edge %0d", g));
      end
      if (out_held && !reset_since_edge && !in_reset && (msg_out_valid !== 1'b1 || msg_out_data !== out_held_data)) begin
        protocol_errors++;
        report_error($sformatf("msg_out byte %02x withdrawn or changed to %b %02x before it was taken, after edge %0d", out_held_data, msg_out_valid, msg_out_data, g));
      end

      if (link_closed && !in_reset && msg_in_ready === 1'b1)
        link_closed = 1'b0;

      // host bytes
      if (msg_in_valid === 1'b1 && msg_in_ready === 1'b1) begin
        if (link_closed) begin
          protocol_errors++;
          report_error($sformatf("byte %02x accepted while the link is in reset, after edge %0d", msg_in_data, g));
        end
        host_next++;
        bytes_sent++;
        host_offering = 1'b0;
      end

      // block bytes
      if (msg_out_valid === 1'b1 && msg_out_ready === 1'b1)
        receive_byte({24'd0, msg_out_data}, g);
      out_held = msg_out_valid === 1'b1 && msg_out_ready !== 1'b1;
      out_held_data = msg_out_data;
    end
    reset_since_edge = in_reset;

    // gaps start between bytes
    while (gap_next < gap_edge.size() && g >= gap_edge[gap_next]) begin
      gap_pending += gap_cycles[gap_next];
      gap_next++;
    end
    if (gap_left > 0)
      gap_left--;
    if (!host_offering && gap_left == 0 && gap_pending > 0) begin
      gap_left = gap_pending;
      gap_pending = 0;
    end
    if (!host_offering && gap_left == 0 && host_next < host_byte.size() && g >= host_edge[host_next]) begin
      host_offering = 1'b1;
      offered = host_byte[host_next];
      msg_in_data <= offered[7:0];
    end
    msg_in_valid <= host_offering;

    // back-pressure
    while (stall_next < stall_start.size() && g >= stall_end[stall_next])
      stall_next++;
    stalled = stall_next < stall_start.size() && g >= stall_start[stall_next];
    msg_out_ready <= !stalled;
  endtask

  // figures from the memory model's write log
  task automatic measure_updates();
    int last_address [0:MAX_MACROS-1];
    int first_address [0:MAX_MACROS-1];
    realtime last_time [0:MAX_MACROS-1];
    int macro;
    int gap;
    update_interval = 0;
    update_pairs = 0;
    complete_passes = 0;
    for (int m = 0; m < MAX_MACROS; m++) begin
      last_address[m] = -2;
      first_address[m] = -1;
      last_time[m] = 0.0;
    end
    for (int i = 0; i < write_time.size(); i++) begin
      macro = write_macro[i];
      if (macro >= MAX_MACROS) begin
        report_error($sformatf("more than %0d memory macros", MAX_MACROS));
        break;
      end
      if (write_address[i] == last_address[macro] + 1) begin
        gap = int'((write_time[i] - last_time[macro]) / adc_period);
        if (gap > update_interval)
          update_interval = gap;
        update_pairs++;
        if (write_address[i] == LAST_WORD && first_address[macro] == 0)
          complete_passes++;
      end else begin
        first_address[macro] = write_address[i];
      end
      last_address[macro] = write_address[i];
      last_time[macro] = write_time[i];
    end
  endtask

  // bank number from the macro's instance name (u_store/u_bank_N)
  function automatic int bank_of(int macro);
    string name;
    int position;
    int bank;
    name = macro_names[macro];
    position = -1;
    for (int i = 0; i + 7 <= name.len(); i++)
      if (name.substr(i, i + 6) == "u_bank_")
        position = i + 7;
    if (position < 0 || position >= name.len() || name[position] < "0" || name[position] > "9")
      return -1;
    bank = 0;
    for (int i = position; i < name.len() && name[i] >= "0" && name[i] <= "9"; i++)
      bank = bank * 10 + int'(name[i]) - int'("0");
    return bank;
  endfunction

  // every macro write against the listed runs, at one delay from the frame that decides it
  task automatic compare_writes();
    int listed;
    int run;
    int word;
    int delay;
    int recorded_edge;
    int expected_edge;
    int bank;
    bit [31:0] crc;
    bit [31:0] data;
    listed = 0;
    foreach (listed_write_first[i])
      listed += listed_write_last[i] - listed_write_first[i] + 1;
    writes_checked = 0;
    run = 0;
    word = listed_write_first.size() > 0 ? listed_write_first[0] : 0;
    crc = 32'hFFFF_FFFF;
    delay = -1;
    for (int i = 0; i < write_time.size() && run < listed_write_edge.size(); i++) begin
      recorded_edge = $rtoi((write_time[i] - adc_period / 2.0) / adc_period);
      expected_edge = listed_write_edge[run] + 10 * (word - listed_write_first[run]);
      bank = bank_of(write_macro[i]);
      if (delay < 0) begin
        delay = recorded_edge - expected_edge;
        $display("NOTE template writes reach the macro %0d edges after the last sample of their frame", delay);
        if (delay < 1 || delay > MAX_WRITE_DELAY) begin
          write_errors++;
          report_error($sformatf("first template write at edge %0d, %0d edges from its frame, outside 1 to %0d", recorded_edge, delay, MAX_WRITE_DELAY));
        end
      end
      if (bank != listed_write_bank[run] || write_address[i] != word || recorded_edge != expected_edge + delay) begin
        write_errors++;
        report_error($sformatf("template write %0d: bank %0d word %0d at edge %0d, expected bank %0d word %0d at edge %0d",
                               i, bank, write_address[i], recorded_edge, listed_write_bank[run], word, expected_edge + delay));
        break;
      end
      data = write_data[i];
      for (int b = 0; b < 4; b++)
        crc = crc_table[crc[7:0] ^ data[8 * b +: 8]] ^ (crc >> 8);
      writes_checked++;
      if (word == listed_write_last[run]) begin
        if (~crc != listed_write_crc[run]) begin
          write_errors++;
          report_error($sformatf("words %0d to %0d of bank %0d from edge %0d: data crc %08x, expected %08x",
                                 listed_write_first[run], word, bank, listed_write_edge[run], ~crc, listed_write_crc[run]));
        end
        crc = 32'hFFFF_FFFF;
        run++;
        if (run < listed_write_first.size())
          word = listed_write_first[run];
      end else begin
        word++;
      end
    end
    if (write_errors == 0 && writes_checked != listed) begin
      write_errors++;
      report_error($sformatf("%0d template writes, the case lists %0d", writes_checked, listed));
    end

    // writes after the listed ones may only come from frames too close to the end of the run
    for (int i = writes_checked; write_errors == 0 && i < write_time.size(); i++) begin
      recorded_edge = $rtoi((write_time[i] - adc_period / 2.0) / adc_period);
      if (recorded_edge - delay <= end_edge - MAX_WRITE_DELAY) begin
        write_errors++;
        report_error($sformatf("template write to word %0d of bank %0d at edge %0d is not in the case's list",
                               write_address[i], bank_of(write_macro[i]), recorded_edge));
      end
    end
  endtask

  task automatic check_figure(string name, bit measured, real value);
    foreach (figure_name[i])
      if (figure_name[i] == name) begin
        if (!measured)
          report_error($sformatf("figure %s was not measured", name));
        else if (value < figure_min[i] || value > figure_max[i])
          report_error($sformatf("figure %s is %0.3f, outside %0.3f to %0.3f", name, value, figure_min[i], figure_max[i]));
      end
  endtask

  task automatic finish_run();
    bit accepted;
    real residual_db;
    bit known;

    if (finished)
      return;
    if (setup_done) begin
      // link expectations
      accepted = 1'b0;
      foreach (candidates[i])
        if (candidates[i] == item_value.size())
          accepted = 1'b1;
      if (!accepted) begin
        link_errors++;
        report_error($sformatf("the run ended before the block sent %s", item_text(first_pending())));
      end
      if (host_next < host_byte.size())
        $display("NOTE %0d host bytes were never taken", host_byte.size() - host_next);

      measure_updates();
      if (writes_listed)
        compare_writes();
      if (latency_value > 0)
        $display("FIGURE latency_cycles %0d", latency_value);
      else
        $display("NOTE latency_cycles not measured");
      if (sample_interval > 0)
        $display("FIGURE sample_interval_clocks %0d", sample_interval);
      else
        $display("NOTE sample_interval_clocks not measured");
      if (update_pairs > 0)
        $display("FIGURE update_interval_clocks %0d", update_interval);
      else
        $display("NOTE update_interval_clocks not measured, no template writes");

      known = residual_edges > 0;
      residual_db = 0.0;
      if (known && residual_out_sum == 0)
        residual_db = 999.0;
      else if (known)
        residual_db = 10.0 * $log10(real'(residual_in_sum) / real'(residual_out_sum));
      if (known)
        $display("MEASURE residual_db %0.2f over %0d locked edges", residual_db, residual_edges);

      foreach (figure_name[i])
        if (figure_name[i] != "latency_cycles" && figure_name[i] != "sample_interval_clocks"
            && figure_name[i] != "update_interval_clocks" && figure_name[i] != "residual_db")
          report_error($sformatf("figure %s is not measured by this bench", figure_name[i]));
      check_figure("latency_cycles", latency_value > 0, latency_value);
      check_figure("sample_interval_clocks", sample_interval > 0, sample_interval);
      check_figure("update_interval_clocks", update_pairs > 0, update_interval);
      check_figure("residual_db", known, residual_db);

      $display("SUMMARY case %s: %0d edges, %0d blocks compared, %0d mismatched", test_name, end_edge + 1, block_count, block_mismatches);
      $display("SUMMARY link: %0d bytes received against %0d expected items, %0d host bytes sent of %0d, %0d link errors, %0d protocol errors",
               bytes_received, item_value.size(), bytes_sent, host_byte.size(), link_errors, protocol_errors);
      $display("SUMMARY %0d cleaned samples confirmed, %0d template writes, %0d complete passes, %0d unknown-value errors",
               confirmed_edges, write_time.size(), complete_passes, unknown_errors);
      if (raw_on_overrange)
        $display("SUMMARY revision %s: %0d overranged samples checked for the raw sample, %0d wrong", revision, raw_checked, raw_errors);
      if (writes_listed)
        $display("SUMMARY %0d template writes matched to the case's list in bank, word, edge and data, %0d write errors", writes_checked, write_errors);
    end

    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    finished = 1'b1;
    $finish;
  endtask

endmodule
