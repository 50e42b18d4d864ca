`timescale 1ns/1ps

module reset_tb;

    reg         adc_clk = 1'b0;
    reg         msg_clk = 1'b0;
    reg         adc_rst_n = 1'b0;
    reg         msg_rst_n = 1'b0;
    reg  [9:0]  adc_data = 10'd0;
    reg         adc_ovr = 1'b0;
    reg  [7:0]  msg_in_data = 8'd0;
    reg         msg_in_valid = 1'b0;
    reg         msg_out_ready = 1'b0;
    reg         scan_en = 1'b0;
    reg         test_mode = 1'b0;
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

    always #6.25 adc_clk = ~adc_clk;
    always #10.0 msg_clk = ~msg_clk;

    integer cycle;
    integer unknown;
    integer data_unknown;

    // control outputs are sampled at every adc_clk edge from the last reset cycles on
    task check_controls;
        begin
            if ((^{out_lock, msg_in_ready, msg_out_valid}) === 1'bx) begin
                unknown = unknown + 1;
                if (unknown <= 10)
                    $display("%0.1f ns: out_lock %b msg_in_ready %b msg_out_valid %b", $realtime, out_lock, msg_in_ready,
                        msg_out_valid);
            end
            if ((^out_data) === 1'bx)
                data_unknown = data_unknown + 1;
        end
    endtask

    initial begin
        unknown = 0;
        data_unknown = 0;

        // both resets held for twice the specified minimum, with every flop and memory word unknown
        repeat (13) @(posedge adc_clk);
        repeat (2) begin
            @(negedge adc_clk);
            check_controls;
        end
        adc_rst_n = 1'b1;
        msg_rst_n = 1'b1;

        // idle inputs after the release
        for (cycle = 0; cycle < 400; cycle = cycle + 1) begin
            @(negedge adc_clk);
            check_controls;
        end

        $display("out_data unknown in %0d of %0d sampled cycles", data_unknown, cycle + 2);
        if (unknown == 0)
            $display("RESET PASS: out_lock, msg_in_ready and msg_out_valid known through reset and %0d cycles after", cycle);
        else
            $display("RESET FAIL: control outputs unknown in %0d sampled cycles", unknown);
        $finish;
    end

endmodule
