// Read mux of the pair table: an AND-OR of the eight bank outputs into the read mux register.
// The register loads only after a read, so it holds a header's record for its two rewrite cycles.
module bank_read_mux (
    input  wire          clk,
    input  wire          scan_en,
    input  wire [7:0]    select,
    input  wire          direction,
    input  wire          load,
    input  wire [2303:0] bank_record,
    output reg  [287:0]  record
);

    // West and east halves of the AND-OR, kept as nets so that each half is placed beside its
    // own banks and only 288 nets of each side cross the middle band to the register (DR-1).
    // West banks 0, 1, 4 and 5; east banks 2, 3, 6 and 7 (floorplan of the plan).
    (* keep *) wire [287:0] merged_west;
    (* keep *) wire [287:0] merged_east;
    wire [287:0] merged;
    wire         record_clk;

    assign merged_west = (bank_record[288 * 0 +: 288] & {288{select[0]}})
                       | (bank_record[288 * 1 +: 288] & {288{select[1]}})
                       | (bank_record[288 * 4 +: 288] & {288{select[4]}})
                       | (bank_record[288 * 5 +: 288] & {288{select[5]}});
    assign merged_east = (bank_record[288 * 2 +: 288] & {288{select[2]}})
                       | (bank_record[288 * 3 +: 288] & {288{select[3]}})
                       | (bank_record[288 * 6 +: 288] & {288{select[6]}})
                       | (bank_record[288 * 7 +: 288] & {288{select[7]}});
    // one-hot select
    assign merged = merged_west | merged_east;

    clock_gate u_record_gate (
        .clk         (clk),
        .enable      (load),
        .test_enable (scan_en),
        .gated_clk   (record_clk)
    );

    // A is stored with the header's own direction first, so the rewrite adds its deltas and
    // offsets without a direction select in front of the adders. B and C keep their order,
    // because they are written back.
    always @(posedge record_clk) begin
        record[287:128] <= merged[287:128];
        if (direction)
            record[127:0] <= {merged[95:64], merged[127:96], merged[31:0], merged[63:32]};
        else
            record[127:0] <= merged[127:0];
    end

endmodule
