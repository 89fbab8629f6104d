// Beat delay from the ingress register to the merge, nine stages of one cycle. Beat 1 follows beat
// 0 one stage behind, so one line serves both beats. Each stage is split into eight lane groups of
// 64 data and 8 keep bits with a clock gate of their own, so that placement can spread a group
// along its own byte lanes and each gate stays next to its flops. Each stage holds the complement
// of the one before, because the kit's flops have only an inverted output and a chain of plain
// copies would need an inverter on every bit.
module delay_line (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         test_enable,
    input  wire [511:0] in_data,
    input  wire [63:0]  in_keep,
    input  wire [11:0]  in_user,
    input  wire         in_first,
    input  wire         in_valid,
    output wire [511:0] out_data,
    output wire [63:0]  out_keep,
    output wire [11:0]  out_user,
    output wire         out_first,
    output wire         out_valid,
    output wire         next_valid
);

    localparam integer STAGES = 9;
    localparam integer GROUPS = 8;

    // valid chain
    reg [STAGES-1:0] valid_q;

    always @(posedge clk) begin
        if (!rst_n)
            valid_q <= {STAGES{1'b0}};
        else
            valid_q <= {valid_q[STAGES-2:0], in_valid};
    end

    wire [STAGES-1:0] stage_enable = {valid_q[STAGES-2:0], in_valid};

    // stages
    wire [511:0] data_in_stage [0:STAGES];
    wire [63:0]  keep_in_stage [0:STAGES];
    wire [12:0]  side_in_stage [0:STAGES];

    assign data_in_stage[0] = in_data;
    assign keep_in_stage[0] = in_keep;
    assign side_in_stage[0] = {in_first, in_user};

    genvar stage;
    genvar group;
    generate
        for (stage = 0; stage < STAGES; stage = stage + 1) begin : g_stage
            reg [12:0] side_q;
            wire       side_clk;

            for (group = 0; group < GROUPS; group = group + 1) begin : g_group
                reg  [63:0] data_q;
                reg  [7:0]  keep_q;
                wire        group_clk;

                clock_gate u_gate (
                    .clk         (clk),
                    .enable      (stage_enable[stage]),
                    .test_enable (test_enable),
                    .gated_clk   (group_clk)
                );

                always @(posedge group_clk) begin
                    data_q <= ~data_in_stage[stage][64*group +: 64];
                    keep_q <= ~keep_in_stage[stage][8*group +: 8];
                end

                assign data_in_stage[stage+1][64*group +: 64] = data_q;
                assign keep_in_stage[stage+1][8*group +: 8] = keep_q;
            end

            clock_gate u_side_gate (
                .clk         (clk),
                .enable      (stage_enable[stage]),
                .test_enable (test_enable),
                .gated_clk   (side_clk)
            );

            always @(posedge side_clk)
                side_q <= ~side_in_stage[stage];

            assign side_in_stage[stage+1] = side_q;
        end
    endgenerate

    // nine complements
    assign out_data = ~data_in_stage[STAGES];
    assign out_keep = ~keep_in_stage[STAGES];
    assign {out_first, out_user} = ~side_in_stage[STAGES];
    assign out_valid = valid_q[STAGES-1];
    assign next_valid = valid_q[STAGES-2];

endmodule
