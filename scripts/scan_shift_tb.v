`timescale 1ns/1ps

module scan_shift_tb;

    localparam CHAINS = 16;
    localparam PERIOD = 40.0;

    reg         adc_clk = 1'b0;
    reg         msg_clk = 1'b0;
    reg         adc_rst_n = 1'b1;
    reg         msg_rst_n = 1'b1;
    reg  [9:0]  adc_data = 10'd0;
    reg         adc_ovr = 1'b0;
    reg  [7:0]  msg_in_data = 8'd0;
    reg         msg_in_valid = 1'b0;
    reg         msg_out_ready = 1'b0;
    reg         scan_en = 1'b1;
    reg         test_mode = 1'b1;
    reg  [15:0] scan_in = 16'd0;
    wire [11:0] out_data;
    wire        out_lock;
    wire        msg_in_ready;
    wire [7:0]  msg_out_data;
    wire        msg_out_valid;
    wire [15:0] scan_out;

    silba_cci dut (
        .adc_clk       (adc_clk),
        .adc_rst_n     (adc_rst_n),
        .adc_data      (adc_data),
        .adc_ovr       (adc_ovr),
        .out_data      (out_data),
        .out_lock      (out_lock),
        .msg_clk       (msg_clk),
        .msg_rst_n     (msg_rst_n),
        .msg_in_data   (msg_in_data),
        .msg_in_valid  (msg_in_valid),
        .msg_in_ready  (msg_in_ready),
        .msg_out_data  (msg_out_data),
        .msg_out_valid (msg_out_valid),
        .msg_out_ready (msg_out_ready),
        .scan_en       (scan_en),
        .test_mode     (test_mode),
        .scan_in       (scan_in),
        .scan_out      (scan_out)
    );

    // both clocks shift together, as the tester drives them
    always #(PERIOD / 2) adc_clk = ~adc_clk;
    always #(PERIOD / 2) msg_clk = ~msg_clk;

    integer length [0:CHAINS-1];
    reg     sent [0:CHAINS-1][0:4095];
    integer chain;
    integer cycle;
    integer cycles;
    integer errors;
    integer checked;
    integer longest;
    integer given;
    reg [31:0] lfsr [0:CHAINS-1];
    reg [8*16-1:0] name;

    initial begin
        longest = 0;
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            $sformat(name, "length_%0d=%%d", chain);
            if (!$value$plusargs(name, given)) begin
                $display("SCAN FAIL: no length given for chain %0d", chain);
                $finish;
            end
            length[chain] = given;
            if (length[chain] > longest)
                longest = length[chain];
            lfsr[chain] = 32'h1234_5678 ^ (chain * 32'h9e37_79b9);
        end
        if (longest + 256 > 4096) begin
            $display("SCAN FAIL: chains longer than the bench holds");
            $finish;
        end

        // shift a random stream through every chain and compare what leaves with what entered
        cycles = longest + 256;
        errors = 0;
        checked = 0;
        for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
            #(PERIOD / 4);
            for (chain = 0; chain < CHAINS; chain = chain + 1) begin
                if (cycle >= length[chain]) begin
                    checked = checked + 1;
                    if (scan_out[chain] !== sent[chain][cycle - length[chain]]) begin
                        errors = errors + 1;
                        if (errors <= 20)
                            $display("chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle,
                                scan_out[chain], sent[chain][cycle - length[chain]]);
                    end
                end
                lfsr[chain] = {lfsr[chain][30:0], lfsr[chain][31] ^ lfsr[chain][21] ^ lfsr[chain][1] ^ lfsr[chain][0]};
                sent[chain][cycle] = lfsr[chain][0];
                scan_in[chain] = lfsr[chain][0];
            end
            @(posedge adc_clk);
        end

        for (chain = 0; chain < CHAINS; chain = chain + 1)
            $display("chain %0d: %0d flops", chain, length[chain]);
        if (errors == 0 && checked > 0)
            $display("SCAN PASS: %0d bits compared over %0d cycles", checked, cycles);
        else
            $display("SCAN FAIL: %0d of %0d bits differ", errors, checked);
        $finish;
    end

endmodule
