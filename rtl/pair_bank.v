// One bank channel of the pair table: access and write-data registers next to the bank's macros.
// The row and write data are held as complements, so the macro pins take the flops' inverted
// outputs directly and need no inverter per bit.
module pair_bank (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         enable_a,
    input  wire         enable_b,
    input  wire         enable_c,
    input  wire         write,
    input  wire [7:0]   row,
    input  wire         data_load,
    input  wire [127:0] data_a,
    input  wire [127:0] data_b,
    input  wire [31:0]  data_c,
    output wire [127:0] read_a,
    output wire [127:0] read_b,
    output wire [31:0]  read_c
);

    reg         enable_a_q;
    reg         enable_b_q;
    reg         enable_c_q;
    reg         write_q;
    reg [7:0]   row_n_q;
    reg [127:0] data_a_n_q;
    reg [127:0] data_b_n_q;
    reg [31:0]  data_c_n_q;
    wire        data_clk;

    // access registers
    always @(posedge clk) begin
        if (!rst_n) begin
            enable_a_q <= 1'b0;
            enable_b_q <= 1'b0;
            enable_c_q <= 1'b0;
            write_q <= 1'b0;
        end else begin
            enable_a_q <= enable_a;
            enable_b_q <= enable_b;
            enable_c_q <= enable_c;
            write_q <= write;
        end
    end

    always @(posedge clk) begin
        row_n_q <= ~row;
    end

    // write data
    clock_gate u_data_gate (
        .clk         (clk),
        .enable      (data_load),
        .test_enable (scan_en),
        .gated_clk   (data_clk)
    );

    always @(posedge data_clk) begin
        data_a_n_q <= ~data_a;
        data_b_n_q <= ~data_b;
        data_c_n_q <= ~data_c;
    end

    // macros
    sram_256x128 u_a (
        .clk   (clk),
        .ce    (enable_a_q),
        .we    (write_q),
        .addr  (~row_n_q),
        .wdata (~data_a_n_q),
        .rdata (read_a)
    );

    sram_256x128 u_b (
        .clk   (clk),
        .ce    (enable_b_q),
        .we    (write_q),
        .addr  (~row_n_q),
        .wdata (~data_b_n_q),
        .rdata (read_b)
    );

    sram_256x32 u_c (
        .clk   (clk),
        .ce    (enable_c_q),
        .we    (write_q),
        .addr  (~row_n_q),
        .wdata (~data_c_n_q),
        .rdata (read_c)
    );

endmodule
