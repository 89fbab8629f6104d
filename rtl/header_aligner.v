// Header decode and TCP header extraction for cycles 1 to 4. Cycle 1 decodes Ethernet, up to two
// VLAN tags and IPv4 or IPv6 from the first beat and keeps bytes 34 to 63, the only first-beat
// bytes a TCP header can start in. Cycle 2 shifts the 60 TCP bytes out of those bytes and the
// second beat, cycle 3 checks the TCP end against byte 128 and the valid length, and cycle 4
// stages the fixed TCP fields for the rewrite and the state update.
module header_aligner (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire [511:0] ingress_data,
    input  wire [63:0]  ingress_keep,
    input  wire         ingress_first,
    input  wire         ingress_second,
    input  wire         beat_error,
    output reg          header_valid,
    output reg  [479:0] tcp_header,
    output reg  [3:0]   tcp_offset_code,
    output reg          decode_framing_error,
    output reg          decode_non_tcp,
    output reg          decode_length_error,
    output reg          decode_ipv6,
    output reg          decode_vlan,
    output reg  [31:0]  seq,
    output reg  [31:0]  ack,
    output reg  [15:0]  window,
    output reg  [15:0]  checksum,
    output reg          flag_ack,
    output reg          flag_syn,
    output reg          flag_fin,
    output reg          flag_rst
);

    // stage pulses
    reg valid_2;
    reg valid_4;

    always @(posedge clk) begin
        if (!rst_n) begin
            valid_2 <= 1'b0;
            header_valid <= 1'b0;
            valid_4 <= 1'b0;
        end else begin
            valid_2 <= ingress_first;
            header_valid <= valid_2;
            valid_4 <= header_valid;
        end
    end

    wire clock_1;
    wire clock_2;
    wire clock_3;
    wire clock_4;

    clock_gate u_gate_1 (
        .clk         (clk),
        .enable      (ingress_first),
        .test_enable (scan_en),
        .gated_clk   (clock_1)
    );

    clock_gate u_gate_2 (
        .clk         (clk),
        .enable      (valid_2),
        .test_enable (scan_en),
        .gated_clk   (clock_2)
    );

    clock_gate u_gate_3 (
        .clk         (clk),
        .enable      (header_valid),
        .test_enable (scan_en),
        .gated_clk   (clock_3)
    );

    clock_gate u_gate_4 (
        .clk         (clk),
        .enable      (valid_4),
        .test_enable (scan_en),
        .gated_clk   (clock_4)
    );

    // Ethernet and VLAN tags
    wire [15:0] type_0 = {ingress_data[12*8 +: 8], ingress_data[13*8 +: 8]};
    wire [15:0] type_1 = {ingress_data[16*8 +: 8], ingress_data[17*8 +: 8]};
    wire [15:0] type_2 = {ingress_data[20*8 +: 8], ingress_data[21*8 +: 8]};
    wire        first_tag = (type_0 == 16'h8100) || (type_0 == 16'h88A8);
    wire        second_tag = first_tag && ((type_1 == 16'h8100) || (type_1 == 16'h88A8));
    wire [15:0] final_type = second_tag ? type_2 : (first_tag ? type_1 : type_0);

    // IP header
    reg [7:0] ip_first;
    reg [7:0] ip_protocol;
    reg [7:0] ip_next_header;

    always @* begin
        if (second_tag) begin
            ip_first = ingress_data[22*8 +: 8];
            ip_protocol = ingress_data[31*8 +: 8];
            ip_next_header = ingress_data[28*8 +: 8];
        end else if (first_tag) begin
            ip_first = ingress_data[18*8 +: 8];
            ip_protocol = ingress_data[27*8 +: 8];
            ip_next_header = ingress_data[24*8 +: 8];
        end else begin
            ip_first = ingress_data[14*8 +: 8];
            ip_protocol = ingress_data[23*8 +: 8];
            ip_next_header = ingress_data[20*8 +: 8];
        end
    end

    wire       is_ipv4 = (final_type == 16'h0800);
    wire       is_ipv6 = (final_type == 16'h86DD);
    wire       ipv4_tcp = is_ipv4 && (ip_first[7:4] == 4'd4) && (ip_first[3:0] >= 4'd5) &&
                          (ip_protocol == 8'd6);
    wire       ipv6_tcp = is_ipv6 && (ip_next_header == 8'd6);
    wire [3:0] vlan_count = {2'b00, second_tag, first_tag && !second_tag};
    wire [3:0] ip_words = is_ipv6 ? 4'd5 : ip_first[3:0] - 4'd5;

    // valid length of the first beat
    reg [6:0] first_length;

    always @* begin : first_keep
        integer i;
        first_length = 7'd64;
        for (i = 63; i >= 0; i = i - 1) begin
            if (!ingress_keep[i])
                first_length = i[6:0];
        end
    end

    reg [239:0] first_tail;
    reg [3:0]   offset_code_1;
    reg [6:0]   first_length_1;
    reg         non_tcp_1;
    reg         ipv6_1;
    reg         vlan_1;

    always @(posedge clock_1) begin
        first_tail <= ingress_data[511:272];
        offset_code_1 <= vlan_count + ip_words;
        first_length_1 <= first_length;
        non_tcp_1 <= !(ipv4_tcp || ipv6_tcp);
        ipv6_1 <= is_ipv6;
        vlan_1 <= first_tag;
    end

    // second beat, zero when it did not come
    wire [511:0] second_data = ingress_second ? ingress_data : 512'd0;
    reg  [6:0]   second_length;

    always @* begin : second_keep
        integer i;
        second_length = 7'd64;
        for (i = 63; i >= 0; i = i - 1) begin
            if (!ingress_keep[i])
                second_length = i[6:0];
        end
    end

    wire [7:0] valid_length = (first_length_1[6] && ingress_second) ?
                              {1'b0, first_length_1} + {1'b0, second_length} :
                              {1'b0, first_length_1};

    // TCP header extraction
    // Header bytes 34 to 127 are kept, and the TCP offset is 34 + 4 x code, so byte r of the TCP
    // header is kept byte 4 x code + r. Bytes past 127 read as zero.
    wire [959:0] header_bytes = {208'd0, second_data, first_tail};
    wire [703:0] shift_32 = offset_code_1[3] ? header_bytes[256 +: 704] : header_bytes[0 +: 704];
    wire [575:0] shift_16 = offset_code_1[2] ? shift_32[128 +: 576] : shift_32[0 +: 576];
    wire [511:0] shift_8 = offset_code_1[1] ? shift_16[64 +: 512] : shift_16[0 +: 512];
    wire [479:0] shift_4 = offset_code_1[0] ? shift_8[32 +: 480] : shift_8[0 +: 480];

    reg [7:0] valid_length_2;
    reg       framing_2;
    reg       non_tcp_2;
    reg       ipv6_2;
    reg       vlan_2;

    always @(posedge clock_2) begin
        tcp_header <= shift_4;
        tcp_offset_code <= offset_code_1;
        valid_length_2 <= valid_length;
        framing_2 <= beat_error;
        non_tcp_2 <= non_tcp_1;
        ipv6_2 <= ipv6_1;
        vlan_2 <= vlan_1;
    end

    // TCP end check
    wire [3:0] data_offset = tcp_header[12*8+4 +: 4];
    wire [7:0] tcp_end = 8'd34 + {2'b00, tcp_offset_code, 2'b00} + {2'b00, data_offset, 2'b00};

    always @(posedge clock_3) begin
        decode_framing_error <= framing_2;
        decode_non_tcp <= non_tcp_2;
        decode_length_error <= (data_offset < 4'd5) || (tcp_end > valid_length_2);
        decode_ipv6 <= ipv6_2;
        decode_vlan <= vlan_2;
    end

    // fields for cycles 5 and 6
    always @(posedge clock_4) begin
        seq <= {tcp_header[4*8 +: 8], tcp_header[5*8 +: 8], tcp_header[6*8 +: 8], tcp_header[7*8 +: 8]};
        ack <= {tcp_header[8*8 +: 8], tcp_header[9*8 +: 8], tcp_header[10*8 +: 8], tcp_header[11*8 +: 8]};
        window <= {tcp_header[14*8 +: 8], tcp_header[15*8 +: 8]};
        checksum <= {tcp_header[16*8 +: 8], tcp_header[17*8 +: 8]};
        flag_ack <= tcp_header[13*8 + 4];
        flag_syn <= tcp_header[13*8 + 1];
        flag_fin <= tcp_header[13*8];
        flag_rst <= tcp_header[13*8 + 2];
    end

endmodule
