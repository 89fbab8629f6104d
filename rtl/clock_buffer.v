// Clock buffer cell for a clock leaving the block
module clock_buffer (
    input  wire clk_in,
    output wire clk_out
);

    BUFx4_ASAP7_75t_R u_buffer (
        .A (clk_in),
        .Y (clk_out)
    );

endmodule
