// Field rewrite in cycles 6 and 7. Cycle 6 adds the sequence delta, subtracts the opposite delta
// from the acknowledgment and rescales the window from the record in the read mux register. It
// also shifts the first SACK option and the TS option out of the option bytes, so that cycle 7
// only has to rewrite the edges and timestamps. Old and new values go to the checksum and the new
// ones to the merge. A field that is not rewritten keeps its old value.
module rewrite_adders (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         scan_valid,
    input  wire [31:0]  seq,
    input  wire [31:0]  ack,
    input  wire [15:0]  window,
    input  wire [15:0]  checksum,
    input  wire         flag_ack,
    input  wire         flag_syn,
    input  wire         direction,
    input  wire [127:0] record_a,
    input  wire [15:0]  record_wscale,
    input  wire         record_sack_enable,
    input  wire         record_ts_enable,
    input  wire         record_valid,
    input  wire         header_error,
    input  wire         sack_present,
    input  wire [5:0]   sack_position,
    input  wire         ts_present,
    input  wire [5:0]   ts_position,
    input  wire [319:8] option_bytes,
    input  wire [3:0]   offset_code,
    output reg          rewrite_valid,
    output reg  [31:0]  seq_old,
    output reg  [31:0]  seq_new,
    output reg  [31:0]  ack_old,
    output reg  [31:0]  ack_new,
    output reg  [15:0]  window_old,
    output reg  [15:0]  window_new,
    output reg  [15:0]  checksum_old,
    output reg          window_saturated,
    output reg  [255:0] sack_old,
    output reg  [255:0] sack_new,
    output reg  [63:0]  ts_old,
    output reg  [63:0]  ts_new,
    output reg          sack_odd,
    output reg          ts_odd,
    output reg  [31:0]  merge_seq,
    output reg  [31:0]  merge_ack,
    output reg  [15:0]  merge_window,
    output reg  [5:0]   merge_sack_position,
    output reg  [7:0]   merge_sack_length,
    output reg          merge_sack_present,
    output reg  [5:0]   merge_ts_position,
    output reg          merge_ts_present,
    output reg  [3:0]   merge_offset_code,
    output reg          merge_enable
);

    // stage pulses
    reg valid_7;

    always @(posedge clk) begin
        if (!rst_n) begin
            valid_7 <= 1'b0;
            rewrite_valid <= 1'b0;
        end else begin
            valid_7 <= scan_valid;
            rewrite_valid <= valid_7;
        end
    end

    // The direction comes from the record path a cycle before the rewrite, and picks the window
    // scales.
    reg direction_6;

    always @(posedge clk)
        direction_6 <= direction;

    wire clock_6;
    wire clock_7;

    clock_gate u_gate_6 (
        .clk         (clk),
        .enable      (scan_valid),
        .test_enable (scan_en),
        .gated_clk   (clock_6)
    );

    clock_gate u_gate_7 (
        .clk         (clk),
        .enable      (valid_7),
        .test_enable (scan_en),
        .gated_clk   (clock_7)
    );

    // record fields for this direction
    wire        rewrite = record_valid && !header_error;
    // The read mux register holds A with this header's own direction first.
    wire [31:0] delta_own = record_a[31:0];
    wire [31:0] delta_other = record_a[63:32];
    wire [3:0]  scale_in = direction_6 ? record_wscale[11:8] : record_wscale[3:0];
    wire [3:0]  scale_out = direction_6 ? record_wscale[15:12] : record_wscale[7:4];
    wire [3:0]  shift_in = (scale_in > 4'd14) ? 4'd14 : scale_in;
    wire [3:0]  shift_out = (scale_out > 4'd14) ? 4'd14 : scale_out;

    // window rescale
    wire [29:0] window_wide = {14'd0, window} << shift_in;
    wire [29:0] window_scaled = window_wide >> shift_out;
    wire        saturated = (window_scaled[29:16] != 14'd0);

    // The window of a segment with SYN set is never scaled (RFC 7323, section 2.2), so it keeps
    // its old value and counts no saturation.
    wire        window_rescale = rewrite && !flag_syn;

    // seq, ack and window, cycle 6
    reg flag_ack_7;
    reg rewrite_7;

    always @(posedge clock_6) begin
        seq_old <= seq;
        seq_new <= rewrite ? seq + delta_own : seq;
        ack_old <= ack;
        ack_new <= (rewrite && flag_ack) ? ack - delta_other : ack;
        window_old <= window;
        if (!window_rescale)
            window_new <= window;
        else if (saturated)
            window_new <= 16'hFFFF;
        else
            window_new <= window_scaled[15:0];
        checksum_old <= checksum;
        window_saturated <= window_rescale && saturated;
        flag_ack_7 <= flag_ack;
        rewrite_7 <= rewrite;
    end

    // SACK and TS extraction, cycle 6
    // The SACK shift starts at the length byte, which tells how many edges there are. Option
    // bytes past byte 39 read as zero.
    wire [511:0] sack_source = {200'd0, option_bytes[319:8]};
    wire [383:0] sack_16 = sack_position[4] ? sack_source[128 +: 384] : sack_source[0 +: 384];
    wire [319:0] sack_8 = sack_position[3] ? sack_16[64 +: 320] : sack_16[0 +: 320];
    wire [287:0] sack_4 = sack_position[2] ? sack_8[32 +: 288] : sack_8[0 +: 288];
    wire [271:0] sack_2 = sack_position[1] ? sack_4[16 +: 272] : sack_4[0 +: 272];
    wire [263:0] sack_1 = sack_position[0] ? sack_2[8 +: 264] : sack_2[0 +: 264];
    wire [7:0]   sack_length = sack_1[7:0];
    wire [255:0] sack_bytes = sack_1[263:8];

    wire [311:0] ts_source = {8'd0, option_bytes[319:16]};
    wire [183:0] ts_16 = ts_position[4] ? ts_source[128 +: 184] : ts_source[0 +: 184];
    wire [119:0] ts_8 = ts_position[3] ? ts_16[64 +: 120] : ts_16[0 +: 120];
    wire [87:0]  ts_4 = ts_position[2] ? ts_8[32 +: 88] : ts_8[0 +: 88];
    wire [71:0]  ts_2 = ts_position[1] ? ts_4[16 +: 72] : ts_4[0 +: 72];
    wire [63:0]  ts_bytes = ts_position[0] ? ts_2[8 +: 64] : ts_2[0 +: 64];

    // edges big-endian from their four bytes
    reg [255:0] sack_edges;
    reg [7:0]   edge_present;
    reg [63:0]  ts_values;

    always @* begin : edges
        integer e;
        // Edges past the option length stay zero in both copies, so the checksum sees no change.
        for (e = 0; e < 8; e = e + 1) begin
            edge_present[e] = sack_present && ({1'b0, sack_length} >= {e[6:0], 2'b00} + 9'd6);
            if (edge_present[e])
                sack_edges[32*e +: 32] = {sack_bytes[32*e +: 8], sack_bytes[32*e+8 +: 8],
                                          sack_bytes[32*e+16 +: 8], sack_bytes[32*e+24 +: 8]};
            else
                sack_edges[32*e +: 32] = 32'd0;
        end
        for (e = 0; e < 2; e = e + 1) begin
            if (ts_present)
                ts_values[32*e +: 32] = {ts_bytes[32*e +: 8], ts_bytes[32*e+8 +: 8],
                                         ts_bytes[32*e+16 +: 8], ts_bytes[32*e+24 +: 8]};
            else
                ts_values[32*e +: 32] = 32'd0;
        end
    end

    // SACK and TS fields for cycle 7
    // sack_old and ts_old are loaded here rather than in cycle 7. Headers are at least two cycles
    // apart, so they still hold in cycle 8, when the checksum reads them.
    wire        sack_rewrite = rewrite && record_sack_enable && sack_present;
    wire        ts_rewrite = rewrite && record_ts_enable && ts_present;
    reg [7:0]   edge_rewrite_7;
    reg [31:0]  sack_delta_7;
    reg [7:0]   sack_length_7;
    reg [5:0]   sack_position_7;
    reg         sack_rewrite_7;
    reg [5:0]   ts_position_7;
    reg         ts_rewrite_7;
    reg [3:0]   offset_code_7;

    always @(posedge clock_6) begin
        sack_old <= sack_edges;
        ts_old <= ts_values;
        edge_rewrite_7 <= sack_rewrite ? edge_present : 8'd0;
        sack_delta_7 <= delta_other;
        sack_length_7 <= sack_length;
        sack_position_7 <= sack_position;
        sack_rewrite_7 <= sack_rewrite;
        ts_position_7 <= ts_position;
        ts_rewrite_7 <= ts_rewrite;
        offset_code_7 <= offset_code;
    end

    // offsets for cycle 7 from the held read mux register
    wire [31:0] ts_own = record_a[95:64];
    wire [31:0] ts_other = record_a[127:96];

    // SACK, TS and merge fields, cycle 7
    always @(posedge clock_7) begin : rewrite_7_fields
        integer e;
        for (e = 0; e < 8; e = e + 1) begin
            sack_new[32*e +: 32] <= edge_rewrite_7[e] ? sack_old[32*e +: 32] - sack_delta_7 : sack_old[32*e +: 32];
        end
        ts_new[31:0] <= ts_rewrite_7 ? ts_old[31:0] + ts_own : ts_old[31:0];
        ts_new[63:32] <= (ts_rewrite_7 && flag_ack_7) ? ts_old[63:32] - ts_other : ts_old[63:32];
        sack_odd <= sack_position_7[0];
        ts_odd <= ts_position_7[0];
        merge_seq <= seq_new;
        merge_ack <= ack_new;
        merge_window <= window_new;
        merge_sack_position <= sack_position_7;
        merge_sack_length <= sack_length_7;
        merge_sack_present <= sack_rewrite_7;
        merge_ts_position <= ts_position_7;
        merge_ts_present <= ts_rewrite_7;
        merge_offset_code <= offset_code_7;
        merge_enable <= rewrite_7;
    end

endmodule
