// Merge of the rewritten fields into the delayed beats, and the egress register. Cycle 8 lays the
// new seq, ack, window, SACK edges and timestamps out as a 60-byte TCP header image with a byte
// mask, cycle 9 moves the image to its place in the 128 header bytes, and cycles 10 and 11 merge
// it and the new checksum into beat 0 and beat 1. The image is held for both beats, so the next
// header's image replaces it only after the merge of beat 1.
module header_merge (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         test_enable,
    input  wire         rewrite_valid,
    input  wire [31:0]  merge_seq,
    input  wire [31:0]  merge_ack,
    input  wire [15:0]  merge_window,
    input  wire [5:0]   merge_sack_position,
    input  wire [7:0]   merge_sack_length,
    input  wire         merge_sack_present,
    input  wire [5:0]   merge_ts_position,
    input  wire         merge_ts_present,
    input  wire [3:0]   merge_offset_code,
    input  wire         merge_enable,
    input  wire [255:0] sack_new,
    input  wire [63:0]  ts_new,
    input  wire [15:0]  checksum_new,
    input  wire [3:0]   status,
    input  wire [511:0] beat_data,
    input  wire [63:0]  beat_keep,
    input  wire [11:0]  beat_user,
    input  wire         beat_first,
    input  wire         beat_valid,
    input  wire         next_valid,
    output wire [511:0] out_tdata,
    output wire [63:0]  out_tkeep,
    output wire [15:0]  out_tuser,
    output reg          out_tvalid,
    output reg          out_tlast
);

    // stage pulses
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
        .test_enable (test_enable),
        .gated_clk   (clock_8)
    );

    clock_gate u_gate_9 (
        .clk         (clk),
        .enable      (valid_9),
        .test_enable (test_enable),
        .gated_clk   (clock_9)
    );

    // SACK edges and timestamps as option bytes
    reg [319:0] sack_bytes;
    reg [39:0]  sack_mask;
    reg [319:0] ts_bytes;
    reg [39:0]  ts_mask;

    always @* begin : option_fields
        integer j;
        sack_bytes = 320'd0;
        sack_mask = 40'd0;
        ts_bytes = 320'd0;
        ts_mask = 40'd0;
        for (j = 0; j < 32; j = j + 1) begin
            sack_bytes[8*j +: 8] = sack_new[32*(j/4) + 8*(3 - j%4) +: 8];
            sack_mask[j] = merge_sack_present && ({1'b0, merge_sack_length} >= 9'd4 * (j/4) + 9'd6);
        end
        for (j = 0; j < 8; j = j + 1) begin
            ts_bytes[8*j +: 8] = ts_new[32*(j/4) + 8*(3 - j%4) +: 8];
            ts_mask[j] = merge_ts_present;
        end
    end

    wire [6:0]   sack_shift = {1'b0, merge_sack_position} + 7'd2;
    wire [6:0]   ts_shift = {1'b0, merge_ts_position} + 7'd2;
    wire [319:0] sack_placed = sack_bytes << {sack_shift, 3'b000};
    wire [39:0]  sack_mask_placed = sack_mask << sack_shift;
    wire [319:0] ts_placed = ts_bytes << {ts_shift, 3'b000};
    wire [39:0]  ts_mask_placed = ts_mask << ts_shift;

    // TCP header image, cycle 8
    reg [479:0] image;
    reg [59:0]  image_mask;

    always @* begin : image_fields
        integer k;
        image = 480'd0;
        image_mask = 60'd0;
        image[4*8 +: 32] = {merge_seq[7:0], merge_seq[15:8], merge_seq[23:16], merge_seq[31:24]};
        image[8*8 +: 32] = {merge_ack[7:0], merge_ack[15:8], merge_ack[23:16], merge_ack[31:24]};
        image[14*8 +: 16] = {merge_window[7:0], merge_window[15:8]};
        image_mask[11:4] = {8{merge_enable}};
        image_mask[15:14] = {2{merge_enable}};
        for (k = 0; k < 40; k = k + 1) begin
            if (sack_mask_placed[k]) begin
                image[8*(20+k) +: 8] = sack_placed[8*k +: 8];
                image_mask[20+k] = 1'b1;
            end else if (ts_mask_placed[k]) begin
                image[8*(20+k) +: 8] = ts_placed[8*k +: 8];
                image_mask[20+k] = 1'b1;
            end
        end
    end

    reg [479:0] image_q;
    reg [59:0]  image_mask_q;
    reg [3:0]   offset_code_q;
    reg         checksum_enable_q;

    always @(posedge clock_8) begin
        image_q <= image;
        image_mask_q <= image_mask;
        offset_code_q <= merge_offset_code;
        checksum_enable_q <= merge_enable;
    end

    // image in the 128 header bytes, cycle 9
    // The TCP header starts at byte 34 + 4 x offset code.
    wire [1023:0] image_moved = {544'd0, image_q} << {offset_code_q, 5'b00000};
    wire [127:0]  mask_moved = {68'd0, image_mask_q} << {offset_code_q, 2'b00};

    reg [1023:0] frame_q;
    reg [127:0]  frame_mask_q;
    reg [12:0]   checksum_place_q;

    always @(posedge clock_9) begin : frame_stage
        integer code;
        frame_q <= {image_moved[751:0], 272'd0};
        frame_mask_q <= {mask_moved[93:0], 34'd0};
        for (code = 0; code < 13; code = code + 1)
            checksum_place_q[code] <= checksum_enable_q && (offset_code_q == code);
    end

    // merge, cycles 10 and 11
    wire [511:0] frame_data = beat_first ? frame_q[511:0] : frame_q[1023:512];
    wire [63:0]  frame_mask = beat_first ? frame_mask_q[63:0] : frame_mask_q[127:64];
    reg  [511:0] merged;

    always @* begin : merge_bytes
        integer b;
        integer code;
        for (b = 0; b < 64; b = b + 1)
            merged[8*b +: 8] = frame_mask[b] ? frame_data[8*b +: 8] : beat_data[8*b +: 8];
        for (code = 0; code < 13; code = code + 1) begin
            if (checksum_place_q[code]) begin
                if (beat_first == (50 + 4 * code < 64))
                    merged[8*((50 + 4*code) % 64) +: 8] = checksum_new[15:8];
                if (beat_first == (51 + 4 * code < 64))
                    merged[8*((51 + 4*code) % 64) +: 8] = checksum_new[7:0];
            end
        end
    end

    // header sideband
    // Both beats carry the first beat's tuser and the status. A first beat is the last one when no
    // second beat follows it, and a second beat always ends the header.
    reg [15:0] first_user_q;
    wire       clock_10;

    clock_gate u_gate_10 (
        .clk         (clk),
        .enable      (beat_valid & beat_first),
        .test_enable (test_enable),
        .gated_clk   (clock_10)
    );

    always @(posedge clock_10)
        first_user_q <= {status, beat_user};

    // merge register
    reg         merged_valid_q;
    reg         merged_last_q;
    reg [511:0] merged_data_q;
    reg [63:0]  merged_keep_q;
    reg [15:0]  merged_user_q;
    wire        merge_clk;

    always @(posedge clk) begin
        if (!rst_n) begin
            merged_valid_q <= 1'b0;
            merged_last_q <= 1'b0;
        end else begin
            merged_valid_q <= beat_valid;
            merged_last_q <= beat_valid & (!beat_first | !next_valid);
        end
    end

    clock_gate u_merge_gate (
        .clk         (clk),
        .enable      (beat_valid),
        .test_enable (test_enable),
        .gated_clk   (merge_clk)
    );

    always @(posedge merge_clk) begin
        merged_data_q <= merged;
        merged_keep_q <= beat_keep;
        merged_user_q <= beat_first ? {status, beat_user} : first_user_q;
    end

    // egress register
    // Data, keep and tuser are held as complements, so the ports take the flops' inverted
    // outputs directly.
    reg  [511:0] egress_data_n_q;
    reg  [63:0]  egress_keep_n_q;
    reg  [15:0]  egress_user_n_q;
    wire         egress_clk;

    always @(posedge clk) begin
        if (!rst_n) begin
            out_tvalid <= 1'b0;
            out_tlast <= 1'b0;
        end else begin
            out_tvalid <= merged_valid_q;
            out_tlast <= merged_last_q;
        end
    end

    clock_gate u_egress_gate (
        .clk         (clk),
        .enable      (merged_valid_q),
        .test_enable (test_enable),
        .gated_clk   (egress_clk)
    );

    always @(posedge egress_clk) begin
        egress_data_n_q <= ~merged_data_q;
        egress_keep_n_q <= ~merged_keep_q;
        egress_user_n_q <= ~merged_user_q;
    end

    assign out_tdata = ~egress_data_n_q;
    assign out_tkeep = ~egress_keep_n_q;
    assign out_tuser = ~egress_user_n_q;

endmodule
