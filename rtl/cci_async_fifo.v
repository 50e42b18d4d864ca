module cci_async_fifo #(
    parameter WIDTH        = 8,
    parameter ADDRESS_BITS = 3
) (
    input                  write_clk,
    input                  write_rst_n,
    input                  write_enable,
    input      [WIDTH-1:0] write_data,
    output reg             write_full,

    input                  read_clk,
    input                  read_rst_n,
    input                  read_enable,
    output     [WIDTH-1:0] read_data,
    output reg             read_empty
);

    localparam DEPTH = 1 << ADDRESS_BITS;

    reg [WIDTH-1:0] storage [0:DEPTH-1];

    reg  [ADDRESS_BITS:0] write_binary;
    reg  [ADDRESS_BITS:0] write_gray;
    reg  [ADDRESS_BITS:0] read_binary;
    reg  [ADDRESS_BITS:0] read_gray;
    wire [ADDRESS_BITS:0] read_gray_synced;
    wire [ADDRESS_BITS:0] write_gray_synced;

    // write side
    wire                  write_accept      = write_enable & ~write_full;
    wire [ADDRESS_BITS:0] write_binary_next = write_binary + {{ADDRESS_BITS{1'b0}}, write_accept};
    wire [ADDRESS_BITS:0] write_gray_next   = write_binary_next ^ (write_binary_next >> 1);
    wire [ADDRESS_BITS:0] read_gray_wrapped = {~read_gray_synced[ADDRESS_BITS:ADDRESS_BITS-1],
                                               read_gray_synced[ADDRESS_BITS-2:0]};

    always @(posedge write_clk) begin
        if (write_accept) begin
            storage[write_binary[ADDRESS_BITS-1:0]] <= write_data;
        end
    end

    // full reads 1 in reset so that no writer pushes into a side that is being cleared
    always @(posedge write_clk or negedge write_rst_n) begin
        if (!write_rst_n) begin
            write_binary <= {(ADDRESS_BITS+1){1'b0}};
            write_gray   <= {(ADDRESS_BITS+1){1'b0}};
            write_full   <= 1'b1;
        end else begin
            write_binary <= write_binary_next;
            write_gray   <= write_gray_next;
            write_full   <= (write_gray_next == read_gray_wrapped);
        end
    end

    cci_sync #(
        .WIDTH (ADDRESS_BITS + 1)
    ) u_read_pointer_sync (
        .clk   (write_clk),
        .rst_n (write_rst_n),
        .d     (read_gray),
        .q     (read_gray_synced)
    );

    // read side
    wire                  read_accept      = read_enable & ~read_empty;
    wire [ADDRESS_BITS:0] read_binary_next = read_binary + {{ADDRESS_BITS{1'b0}}, read_accept};
    wire [ADDRESS_BITS:0] read_gray_next   = read_binary_next ^ (read_binary_next >> 1);

    always @(posedge read_clk or negedge read_rst_n) begin
        if (!read_rst_n) begin
            read_binary <= {(ADDRESS_BITS+1){1'b0}};
            read_gray   <= {(ADDRESS_BITS+1){1'b0}};
            read_empty  <= 1'b1;
        end else begin
            read_binary <= read_binary_next;
            read_gray   <= read_gray_next;
            read_empty  <= (read_gray_next == write_gray_synced);
        end
    end

    cci_sync #(
        .WIDTH (ADDRESS_BITS + 1)
    ) u_write_pointer_sync (
        .clk   (read_clk),
        .rst_n (read_rst_n),
        .d     (write_gray),
        .q     (write_gray_synced)
    );

    // a word is read only after its pointer has passed the synchronizer, so it is stable here
    assign read_data = storage[read_binary[ADDRESS_BITS-1:0]];

endmodule
