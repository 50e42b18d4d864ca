module cci_template_store (
    input         clk,
    input         rst_n,
    input         upd_read_valid,
    input  [2:0]  upd_read_class,
    input  [8:0]  upd_read_word,
    input         upd_write_valid,
    input  [2:0]  upd_write_class,
    input  [8:0]  upd_write_word,
    input  [31:0] upd_write_data,
    input         cancel_read_valid,
    input  [2:0]  cancel_read_class,
    input  [8:0]  cancel_read_word,
    output        cancel_read_grant,
    output [31:0] read_data
);

    // port 0 schedule, updater first
    assign cancel_read_grant = ~(upd_read_valid | upd_write_valid);

    wire cancel_read = cancel_read_valid & cancel_read_grant;
    wire update_read = upd_read_valid & ~upd_write_valid;

    wire [7:0] bank_write = upd_write_valid ? (8'd1 << upd_write_class) : 8'd0;
    wire [7:0] bank_update_read = update_read ? (8'd1 << upd_read_class) : 8'd0;
    wire [7:0] bank_cancel_read = cancel_read ? (8'd1 << cancel_read_class) : 8'd0;
    wire [7:0] bank_read = bank_update_read | bank_cancel_read;
    wire [7:0] bank_select = bank_write | bank_read;

    wire [8:0] address = upd_write_valid ? upd_write_word : (upd_read_valid ? upd_read_word : cancel_read_word);

    // macros
    wire [255:0] bank_data;

    cci_sram_512x32 u_bank_0 (
        .clk(clk),
        .select(bank_select[0]),
        .write_enable(bank_write[0]),
        .address(address),
        .write_data(upd_write_data),
        .read_data(bank_data[31:0])
    );

    cci_sram_512x32 u_bank_1 (
        .clk(clk),
        .select(bank_select[1]),
        .write_enable(bank_write[1]),
        .address(address),
        .write_data(upd_write_data),
        .read_data(bank_data[63:32])
    );

    cci_sram_512x32 u_bank_2 (
        .clk(clk),
        .select(bank_select[2]),
        .write_enable(bank_write[2]),
        .address(address),
        .write_data(upd_write_data),
        .read_data(bank_data[95:64])
    );

    cci_sram_512x32 u_bank_3 (
        .clk(clk),
        .select(bank_select[3]),
        .write_enable(bank_write[3]),
        .address(address),
        .write_data(upd_write_data),
        .read_data(bank_data[127:96])
    );

    cci_sram_512x32 u_bank_4 (
        .clk(clk),
        .select(bank_select[4]),
        .write_enable(bank_write[4]),
        .address(address),
        .write_data(upd_write_data),
        .read_data(bank_data[159:128])
    );

    cci_sram_512x32 u_bank_5 (
        .clk(clk),
        .select(bank_select[5]),
        .write_enable(bank_write[5]),
        .address(address),
        .write_data(upd_write_data),
        .read_data(bank_data[191:160])
    );

    cci_sram_512x32 u_bank_6 (
        .clk(clk),
        .select(bank_select[6]),
        .write_enable(bank_write[6]),
        .address(address),
        .write_data(upd_write_data),
        .read_data(bank_data[223:192])
    );

    cci_sram_512x32 u_bank_7 (
        .clk(clk),
        .select(bank_select[7]),
        .write_enable(bank_write[7]),
        .address(address),
        .write_data(upd_write_data),
        .read_data(bank_data[255:224])
    );

    // read capture beside the macros
    // dout0 is only valid from the falling edge to just after the next rising edge, so every bank is captured at that edge and the select picks the one that was read.
    reg [255:0] captured;

    always @(posedge clk)
        captured <= bank_data;

    reg [7:0] read_select_1;
    reg [7:0] read_select_2;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_select_1 <= 8'd0;
            read_select_2 <= 8'd0;
        end else begin
            read_select_1 <= bank_read;
            read_select_2 <= read_select_1;
        end
    end

    // one-hot combine
    reg [31:0] combined;
    integer b;

    always @* begin
        combined = 32'd0;
        for (b = 0; b < 8; b = b + 1)
            combined = combined | (captured[b*32 +: 32] & {32{read_select_2[b]}});
    end

    assign read_data = combined;

    // addresses 508 to 511 hold no template word
    always @(posedge clk)
        if (bank_select != 8'd0)
            assert (address <= 9'd507);

    always @(posedge clk)
        if (upd_write_valid)
            assert (!upd_read_valid);

endmodule
