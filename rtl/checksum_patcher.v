// Incremental TCP checksum (RFC 1624 equation 3) over the 25 candidate halves in cycles 8 and 9.
// The complemented old checksum and every old half complemented with its new half go into a
// carry-save tree whose carries wrap from bit 15 to bit 0, which is one's complement addition.
// Cycle 8 reduces the 51 operands to six, cycle 9 to two and adds them with an end-around carry.
// The result is zero only when every operand is zero, which matches the folded sum exactly.
// Halves at an odd byte offset from the TCP header are byte-swapped first.
module checksum_patcher (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         rewrite_valid,
    input  wire [31:0]  seq_old,
    input  wire [31:0]  seq_new,
    input  wire [31:0]  ack_old,
    input  wire [31:0]  ack_new,
    input  wire [15:0]  window_old,
    input  wire [15:0]  window_new,
    input  wire [15:0]  checksum_old,
    input  wire [255:0] sack_old,
    input  wire [255:0] sack_new,
    input  wire [63:0]  ts_old,
    input  wire [63:0]  ts_new,
    input  wire         sack_odd,
    input  wire         ts_odd,
    output reg  [15:0]  checksum_new
);

    localparam integer OPERANDS = 51;
    localparam integer STORED = 6;

    // one 3:2 level with end-around carries, for up to 54 operands
    function [863:0] compress;
        input [863:0] operands;
        input integer count;
        integer group;
        integer rest;
        reg [15:0] first;
        reg [15:0] second;
        reg [15:0] third;
        reg [15:0] carry;
        begin
            compress = 864'd0;
            for (group = 0; group < 18; group = group + 1) begin
                if (group < count / 3) begin
                    first = operands[48*group +: 16];
                    second = operands[48*group+16 +: 16];
                    third = operands[48*group+32 +: 16];
                    carry = (first & second) | (first & third) | (second & third);
                    compress[32*group +: 16] = first ^ second ^ third;
                    compress[32*group+16 +: 16] = {carry[14:0], carry[15]};
                end
            end
            for (rest = 0; rest < 2; rest = rest + 1) begin
                if (rest < count % 3)
                    compress[16*(2*(count/3)+rest) +: 16] = operands[16*(3*(count/3)+rest) +: 16];
            end
        end
    endfunction

    function [95:0] low_operands;
        input [863:0] operands;
        begin
            low_operands = operands[95:0];
        end
    endfunction

    function [15:0] swap;
        input [15:0] half;
        input        odd;
        begin
            swap = odd ? {half[7:0], half[15:8]} : half;
        end
    endfunction

    // stage pulse
    reg valid_9;

    always @(posedge clk) begin
        if (!rst_n)
            valid_9 <= 1'b0;
        else
            valid_9 <= rewrite_valid;
    end

    wire clock_8;
    wire clock_9;

    clock_gate u_gate_8 (
        .clk         (clk),
        .enable      (rewrite_valid),
        .test_enable (scan_en),
        .gated_clk   (clock_8)
    );

    clock_gate u_gate_9 (
        .clk         (clk),
        .enable      (valid_9),
        .test_enable (scan_en),
        .gated_clk   (clock_9)
    );

    // operands
    reg [863:0] operands;

    always @* begin : gather
        integer half;
        operands = 864'd0;
        operands[0 +: 16] = ~checksum_old;
        operands[16 +: 16] = ~seq_old[31:16];
        operands[32 +: 16] = seq_new[31:16];
        operands[48 +: 16] = ~seq_old[15:0];
        operands[64 +: 16] = seq_new[15:0];
        operands[80 +: 16] = ~ack_old[31:16];
        operands[96 +: 16] = ack_new[31:16];
        operands[112 +: 16] = ~ack_old[15:0];
        operands[128 +: 16] = ack_new[15:0];
        operands[144 +: 16] = ~window_old;
        operands[160 +: 16] = window_new;
        for (half = 0; half < 16; half = half + 1) begin
            operands[176+32*half +: 16] = swap(~sack_old[16*half +: 16], sack_odd);
            operands[192+32*half +: 16] = swap(sack_new[16*half +: 16], sack_odd);
        end
        for (half = 0; half < 4; half = half + 1) begin
            operands[688+32*half +: 16] = swap(~ts_old[16*half +: 16], ts_odd);
            operands[704+32*half +: 16] = swap(ts_new[16*half +: 16], ts_odd);
        end
    end

    // carry-save levels, cycle 8
    wire [863:0] level_1 = compress(operands, OPERANDS);
    wire [863:0] level_2 = compress(level_1, 34);
    wire [863:0] level_3 = compress(level_2, 23);
    wire [863:0] level_4 = compress(level_3, 16);
    wire [863:0] level_5 = compress(level_4, 11);
    wire [95:0]  level_6 = low_operands(compress(level_5, 8));

    reg [16*STORED-1:0] partial;

    always @(posedge clock_8)
        partial <= level_6;

    // last levels and end-around carry add, cycle 9
    wire [863:0] level_7 = compress({768'd0, partial}, 6);
    wire [863:0] level_8 = compress(level_7, 4);
    wire [95:0]  level_9 = low_operands(compress(level_8, 3));
    wire [16:0]  sum = {1'b0, level_9[15:0]} + {1'b0, level_9[31:16]};
    wire [15:0]  folded = sum[15:0] + {15'd0, sum[16]};

    always @(posedge clock_9)
        checksum_new <= ~folded;

endmodule
