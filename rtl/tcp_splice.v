// TCP splice engine: rewrites one TCP header every two core cycles against a table of 2,048 pair
// records and sends it out 12 cycles after its first beat. The top holds the ingress register,
// the slot phase and in_tready, and wires the header path, the pair-record path and the control
// units. A first beat is taken only in phase 0 and a second beat only in the phase 1 after it.
module tcp_splice #(
    parameter STAT_COUNTERS = 8
) (
    input  wire [511:0] in_tdata,
    input  wire [63:0]  in_tkeep,
    input  wire [11:0]  in_tuser,
    input  wire         in_tvalid,
    input  wire         in_tlast,
    output wire         in_tready,
    output wire         in_core_reset,
    output wire [511:0] out_tdata,
    output wire [63:0]  out_tkeep,
    output wire [15:0]  out_tuser,
    output wire         out_tvalid,
    output wire         out_tlast,
    output wire         out_core_reset,
    input  wire         ahb_hsel,
    input  wire [11:0]  ahb_haddr,
    input  wire [1:0]   ahb_htrans,
    input  wire         ahb_hwrite,
    input  wire [2:0]   ahb_hsize,
    input  wire [31:0]  ahb_hwdata,
    input  wire         ahb_hready,
    output wire [31:0]  ahb_hrdata,
    output wire         ahb_hreadyout,
    output wire         ahb_hresp,
    input  wire         fabric_clk,
    input  wire         fabric_rst_n,
    input  wire         pll_ref_clk,
    input  wire         test_clk,
    input  wire         core_rst_n,
    output wire         core_clk_out,
    input  wire         test_mode,
    input  wire         test_pll_bypass,
    input  wire         scan_en,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [16:0]  scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire [16:0]  scan_out
);

    // clocks and resets
    wire         core_clk;
    wire         rst_n;
    wire         fabric_rst_n_sync;
    wire         ctl_rst_n_sync;
    wire         pll_clk;
    wire         pll_lock;
    wire         pll_lock_fabric;
    wire         pll_reset;
    wire         pll_reset_bit;
    wire [5:0]   pll_div;
    wire [2:0]   pll_bw;
    wire         func_mode;

    // ingress
    reg          slot_phase_q;
    reg          in_tready_q;
    reg          second_due_q;
    reg          owe_tlast_q;
    reg          in_core_reset_q;
    reg          out_core_reset_q;
    reg          ingress_first_q;
    reg          ingress_second_q;
    reg          ingress_valid_q;
    reg          beat_error_q;
    reg          beat_dropped_q;
    reg  [511:0] ingress_data_q;
    reg  [63:0]  ingress_keep_q;
    reg  [11:0]  ingress_user_q;
    wire         ingress_clk;
    wire         beat_accept;
    wire         first_accept;
    wire         second_accept;
    wire         beat_missing;
    wire         beat_extra;
    wire         beat_drop;
    wire         second_due_next;
    wire         owe_tlast_next;
    wire         in_tready_next;

    // header path
    wire         aligned_valid;
    wire [479:0] tcp_header;
    wire [3:0]   tcp_offset_code;
    wire         decode_framing_error;
    wire         decode_non_tcp;
    wire         decode_length_error;
    wire         decode_ipv6;
    wire         decode_vlan;
    wire [31:0]  header_seq;
    wire [31:0]  header_ack;
    wire [15:0]  header_window;
    wire [15:0]  header_checksum;
    wire         header_flag_ack;
    wire         header_flag_syn;
    wire         header_flag_fin;
    wire         header_flag_rst;
    wire         scan_valid;
    wire         header_error;
    wire         error_framing;
    wire         error_non_tcp;
    wire         error_length;
    wire         error_options;
    wire         header_ipv6;
    wire         header_vlan_tagged;
    wire         sack_present;
    wire [5:0]   sack_position;
    wire         ts_present;
    wire [5:0]   ts_position;
    wire [319:0] scan_option_bytes;
    wire [3:0]   scan_offset_code;
    wire         rewrite_valid;
    wire [31:0]  seq_old;
    wire [31:0]  seq_new;
    wire [31:0]  ack_old;
    wire [31:0]  ack_new;
    wire [15:0]  window_old;
    wire [15:0]  window_new;
    wire [15:0]  checksum_old;
    wire         window_saturated;
    wire [255:0] sack_old;
    wire [255:0] sack_new;
    wire [63:0]  ts_old;
    wire [63:0]  ts_new;
    wire         sack_odd;
    wire         ts_odd;
    wire [31:0]  merge_seq;
    wire [31:0]  merge_ack;
    wire [15:0]  merge_window;
    wire [5:0]   merge_sack_position;
    wire [7:0]   merge_sack_length;
    wire         merge_sack_present;
    wire [5:0]   merge_ts_position;
    wire         merge_ts_present;
    wire [3:0]   merge_offset_code;
    wire         merge_enable;
    wire [15:0]  checksum_new;
    wire [511:0] delayed_data;
    wire [63:0]  delayed_keep;
    wire [11:0]  delayed_user;
    wire         delayed_first;
    wire         delayed_next_valid;
    wire         delayed_valid;
    reg  [3:0]   status_8_q;
    reg  [3:0]   status_9_q;
    reg  [3:0]   status_10_q;

    // record path
    wire         slot_hold;
    wire         clear_done;
    wire         install_done;
    wire         writeback_cancel;
    wire         op_valid;
    wire         op_readback;
    wire         op_direction;
    wire [10:0]  op_pair;
    wire [287:0] table_record;
    wire         writeback_valid;
    wire [10:0]  writeback_pair;
    wire [159:0] writeback_record;
    wire         status_closed;
    wire         status_not_valid;
    wire         status_not_advanced;
    wire         readback_valid;
    wire [287:0] readback_record;
    wire         event_rewritten;
    wire         event_not_valid;
    wire         event_not_advanced;
    wire         event_fin;
    wire         event_rst;
    wire         event_forwarded;
    wire         event_closed;

    // control
    wire         command_valid;
    wire         command_readback;
    wire [10:0]  command_pair;
    wire [287:0] command_record;
    wire [4:0]   stat_select;
    wire [47:0]  stat_value;
    wire [31:0]  events;

    // PLL
    pll_core u_pll (
        .ref_clk (pll_ref_clk),
        .reset   (pll_reset),
        .div     (pll_div),
        .bw      (pll_bw),
        .clk_out (pll_clk),
        .lock    (pll_lock)
    );

    clock_reset u_clock_reset (
        .pll_clk           (pll_clk),
        .pll_lock          (pll_lock),
        .test_clk          (test_clk),
        .fabric_clk        (fabric_clk),
        .core_rst_n        (core_rst_n),
        .fabric_rst_n      (fabric_rst_n),
        .test_mode         (test_mode),
        .test_pll_bypass   (test_pll_bypass),
        .pll_reset_bit     (pll_reset_bit),
        .core_clk          (core_clk),
        .core_rst_n_sync   (rst_n),
        .fabric_rst_n_sync (fabric_rst_n_sync),
        .ctl_rst_n_sync    (ctl_rst_n_sync),
        .pll_lock_fabric   (pll_lock_fabric),
        .func_mode         (func_mode),
        .pll_reset         (pll_reset)
    );

    clock_buffer u_clock_out_buffer (
        .clk_in  (core_clk),
        .clk_out (core_clk_out)
    );

    // scan ports until stitching
    assign scan_out = 17'd0;

    // reset flags for the classifier and deparser
    always @(posedge core_clk) begin
        in_core_reset_q <= !rst_n;
        out_core_reset_q <= !rst_n;
    end

    assign in_core_reset = in_core_reset_q;
    assign out_core_reset = out_core_reset_q;

    // slot phase
    always @(posedge core_clk) begin
        if (!rst_n) begin
            slot_phase_q <= 1'b0;
        end else begin
            slot_phase_q <= !slot_phase_q;
        end
    end

    // beat handshake
    assign beat_accept = in_tvalid & in_tready_q;
    assign beat_drop = beat_accept & owe_tlast_q;
    assign first_accept = beat_accept & !slot_phase_q & !owe_tlast_q;
    assign second_accept = beat_accept & slot_phase_q & second_due_q;
    assign beat_missing = slot_phase_q & second_due_q & !in_tvalid;
    assign beat_extra = second_accept & !in_tlast;

    assign second_due_next = first_accept & !in_tlast;
    assign owe_tlast_next = (owe_tlast_q & !(beat_drop & in_tlast)) | beat_missing | beat_extra;

    // A phase-0 slot stays closed during the table clear and when the pair table holds it for a
    // command. While a tlast beat is owed, in_tready is high in both phases and beats are dropped.
    assign in_tready_next = slot_phase_q ? (owe_tlast_next | (clear_done & !slot_hold)) : (owe_tlast_next | second_due_next);

    always @(posedge core_clk) begin
        if (!rst_n) begin
            in_tready_q <= 1'b0;
            second_due_q <= 1'b0;
            owe_tlast_q <= 1'b0;
            ingress_first_q <= 1'b0;
            ingress_second_q <= 1'b0;
            ingress_valid_q <= 1'b0;
            beat_error_q <= 1'b0;
            beat_dropped_q <= 1'b0;
        end else begin
            in_tready_q <= in_tready_next;
            second_due_q <= second_due_next;
            owe_tlast_q <= owe_tlast_next;
            ingress_first_q <= first_accept;
            ingress_second_q <= second_accept;
            ingress_valid_q <= first_accept | second_accept;
            beat_error_q <= beat_missing | beat_extra;
            beat_dropped_q <= beat_drop;
        end
    end

    assign in_tready = in_tready_q;

    // ingress register
    clock_gate u_ingress_gate (
        .clk         (core_clk),
        .enable      (first_accept | second_accept),
        .test_enable (scan_en),
        .gated_clk   (ingress_clk)
    );

    always @(posedge ingress_clk) begin
        ingress_data_q <= in_tdata;
        ingress_keep_q <= in_tkeep;
        ingress_user_q <= in_tuser;
    end

    // header path
    header_aligner u_header_aligner (
        .clk                  (core_clk),
        .rst_n                (rst_n),
        .scan_en              (scan_en),
        .ingress_data         (ingress_data_q),
        .ingress_keep         (ingress_keep_q),
        .ingress_first        (ingress_first_q),
        .ingress_second       (ingress_second_q),
        .beat_error           (beat_error_q),
        .header_valid         (aligned_valid),
        .tcp_header           (tcp_header),
        .tcp_offset_code      (tcp_offset_code),
        .decode_framing_error (decode_framing_error),
        .decode_non_tcp       (decode_non_tcp),
        .decode_length_error  (decode_length_error),
        .decode_ipv6          (decode_ipv6),
        .decode_vlan          (decode_vlan),
        .seq                  (header_seq),
        .ack                  (header_ack),
        .window               (header_window),
        .checksum             (header_checksum),
        .flag_ack             (header_flag_ack),
        .flag_syn             (header_flag_syn),
        .flag_fin             (header_flag_fin),
        .flag_rst             (header_flag_rst)
    );

    option_locator u_option_locator (
        .clk                  (core_clk),
        .rst_n                (rst_n),
        .scan_en              (scan_en),
        .header_valid         (aligned_valid),
        .option_bytes         (tcp_header[479:160]),
        .data_offset          (tcp_header[103:100]),
        .tcp_offset_code      (tcp_offset_code),
        .decode_framing_error (decode_framing_error),
        .decode_non_tcp       (decode_non_tcp),
        .decode_length_error  (decode_length_error),
        .decode_ipv6          (decode_ipv6),
        .decode_vlan          (decode_vlan),
        .scan_valid           (scan_valid),
        .header_error         (header_error),
        .error_framing        (error_framing),
        .error_non_tcp        (error_non_tcp),
        .error_length         (error_length),
        .error_options        (error_options),
        .ipv6                 (header_ipv6),
        .vlan_tagged          (header_vlan_tagged),
        .sack_present         (sack_present),
        .sack_position        (sack_position),
        .ts_present           (ts_present),
        .ts_position          (ts_position),
        .scan_option_bytes    (scan_option_bytes),
        .scan_offset_code     (scan_offset_code)
    );

    rewrite_adders u_rewrite_adders (
        .clk                 (core_clk),
        .rst_n               (rst_n),
        .scan_en             (scan_en),
        .scan_valid          (scan_valid),
        .seq                 (header_seq),
        .ack                 (header_ack),
        .window              (header_window),
        .checksum            (header_checksum),
        .flag_ack            (header_flag_ack),
        .flag_syn            (header_flag_syn),
        .direction           (op_direction),
        .record_a            (table_record[127:0]),
        .record_wscale       (table_record[271:256]),
        .record_sack_enable  (table_record[272]),
        .record_ts_enable    (table_record[273]),
        .record_valid        (table_record[287]),
        .header_error        (header_error),
        .sack_present        (sack_present),
        .sack_position       (sack_position),
        .ts_present          (ts_present),
        .ts_position         (ts_position),
        .option_bytes        (scan_option_bytes[319:8]),
        .offset_code         (scan_offset_code),
        .rewrite_valid       (rewrite_valid),
        .seq_old             (seq_old),
        .seq_new             (seq_new),
        .ack_old             (ack_old),
        .ack_new             (ack_new),
        .window_old          (window_old),
        .window_new          (window_new),
        .checksum_old        (checksum_old),
        .window_saturated    (window_saturated),
        .sack_old            (sack_old),
        .sack_new            (sack_new),
        .ts_old              (ts_old),
        .ts_new              (ts_new),
        .sack_odd            (sack_odd),
        .ts_odd              (ts_odd),
        .merge_seq           (merge_seq),
        .merge_ack           (merge_ack),
        .merge_window        (merge_window),
        .merge_sack_position (merge_sack_position),
        .merge_sack_length   (merge_sack_length),
        .merge_sack_present  (merge_sack_present),
        .merge_ts_position   (merge_ts_position),
        .merge_ts_present    (merge_ts_present),
        .merge_offset_code   (merge_offset_code),
        .merge_enable        (merge_enable)
    );

    checksum_patcher u_checksum_patcher (
        .clk           (core_clk),
        .rst_n         (rst_n),
        .scan_en       (scan_en),
        .rewrite_valid (rewrite_valid),
        .seq_old       (seq_old),
        .seq_new       (seq_new),
        .ack_old       (ack_old),
        .ack_new       (ack_new),
        .window_old    (window_old),
        .window_new    (window_new),
        .checksum_old  (checksum_old),
        .sack_old      (sack_old),
        .sack_new      (sack_new),
        .ts_old        (ts_old),
        .ts_new        (ts_new),
        .sack_odd      (sack_odd),
        .ts_odd        (ts_odd),
        .checksum_new  (checksum_new)
    );

    delay_line u_delay_line (
        .clk         (core_clk),
        .rst_n       (rst_n),
        .test_enable (scan_en),
        .in_data     (ingress_data_q),
        .in_keep     (ingress_keep_q),
        .in_user     (ingress_user_q),
        .in_first    (ingress_first_q),
        .in_valid    (ingress_valid_q),
        .out_data    (delayed_data),
        .out_keep    (delayed_keep),
        .out_user    (delayed_user),
        .out_first   (delayed_first),
        .out_valid   (delayed_valid),
        .next_valid  (delayed_next_valid)
    );

    // Header status for egress. The record bits leave state_update in cycle 7 and the header
    // error is held in cycles 6 and 7, so both are taken at the end of cycle 7.
    always @(posedge core_clk) begin
        status_8_q <= {status_not_advanced, header_error, status_not_valid, status_closed};
        status_9_q <= status_8_q;
        status_10_q <= status_9_q;
    end

    header_merge u_header_merge (
        .clk                 (core_clk),
        .rst_n               (rst_n),
        .test_enable         (scan_en),
        .rewrite_valid       (rewrite_valid),
        .merge_seq           (merge_seq),
        .merge_ack           (merge_ack),
        .merge_window        (merge_window),
        .merge_sack_position (merge_sack_position),
        .merge_sack_length   (merge_sack_length),
        .merge_sack_present  (merge_sack_present),
        .merge_ts_position   (merge_ts_position),
        .merge_ts_present    (merge_ts_present),
        .merge_offset_code   (merge_offset_code),
        .merge_enable        (merge_enable),
        .sack_new            (sack_new),
        .ts_new              (ts_new),
        .checksum_new        (checksum_new),
        .status              (status_10_q),
        .beat_data           (delayed_data),
        .beat_keep           (delayed_keep),
        .beat_user           (delayed_user),
        .beat_first          (delayed_first),
        .beat_valid          (delayed_valid),
        .next_valid          (delayed_next_valid),
        .out_tdata           (out_tdata),
        .out_tkeep           (out_tkeep),
        .out_tuser           (out_tuser),
        .out_tvalid          (out_tvalid),
        .out_tlast           (out_tlast)
    );

    // pair-record path
    pair_table u_pair_table (
        .clk              (core_clk),
        .rst_n            (rst_n),
        .scan_en          (scan_en),
        .slot_phase       (slot_phase_q),
        .header_valid     (ingress_first_q),
        .header_pair      (ingress_user_q[10:0]),
        .header_direction (ingress_user_q[11]),
        .command_valid    (command_valid),
        .command_readback (command_readback),
        .command_pair     (command_pair),
        .command_record   (command_record),
        .writeback_valid  (writeback_valid),
        .writeback_pair   (writeback_pair),
        .writeback_record (writeback_record),
        .slot_hold        (slot_hold),
        .clear_done       (clear_done),
        .install_done     (install_done),
        .writeback_cancel (writeback_cancel),
        .op_valid         (op_valid),
        .op_readback      (op_readback),
        .op_direction     (op_direction),
        .op_pair          (op_pair),
        .table_record     (table_record)
    );

    state_update u_state_update (
        .clk                 (core_clk),
        .rst_n               (rst_n),
        .scan_en             (scan_en),
        .op_valid            (op_valid),
        .op_readback         (op_readback),
        .op_direction        (op_direction),
        .op_pair             (op_pair),
        .writeback_cancel    (writeback_cancel),
        .table_record        (table_record),
        .header_seq          (header_seq),
        .header_ack          (header_ack),
        .header_flag_ack     (header_flag_ack),
        .header_flag_fin     (header_flag_fin),
        .header_flag_rst     (header_flag_rst),
        .header_error        (header_error),
        .writeback_valid     (writeback_valid),
        .writeback_pair      (writeback_pair),
        .writeback_record    (writeback_record),
        .status_closed       (status_closed),
        .status_not_valid    (status_not_valid),
        .status_not_advanced (status_not_advanced),
        .readback_valid      (readback_valid),
        .readback_record     (readback_record),
        .event_rewritten     (event_rewritten),
        .event_not_valid     (event_not_valid),
        .event_not_advanced  (event_not_advanced),
        .event_fin           (event_fin),
        .event_rst           (event_rst),
        .event_forwarded     (event_forwarded),
        .event_closed        (event_closed)
    );

    // register port
    register_port #(
        .STAT_COUNTERS (STAT_COUNTERS)
    ) u_register_port (
        .fabric_clk       (fabric_clk),
        .fabric_rst_n     (fabric_rst_n_sync),
        .ctl_rst_n        (ctl_rst_n_sync),
        .func_mode        (func_mode),
        .test_mode        (test_mode),
        .pll_lock_fabric  (pll_lock_fabric),
        .ahb_hsel         (ahb_hsel),
        .ahb_haddr        (ahb_haddr),
        .ahb_htrans       (ahb_htrans),
        .ahb_hwrite       (ahb_hwrite),
        .ahb_hsize        (ahb_hsize),
        .ahb_hwdata       (ahb_hwdata),
        .ahb_hready       (ahb_hready),
        .ahb_hrdata       (ahb_hrdata),
        .ahb_hreadyout    (ahb_hreadyout),
        .ahb_hresp        (ahb_hresp),
        .pll_reset_bit    (pll_reset_bit),
        .pll_div          (pll_div),
        .pll_bw           (pll_bw),
        .core_clk         (core_clk),
        .core_rst_n       (rst_n),
        .clear_done       (clear_done),
        .command_valid    (command_valid),
        .command_readback (command_readback),
        .command_pair     (command_pair),
        .command_record   (command_record),
        .install_done     (install_done),
        .readback_valid   (readback_valid),
        .readback_record  (readback_record),
        .stat_select      (stat_select),
        .stat_value       (stat_value)
    );

    // statistics events
    assign events[0] = ingress_first_q;
    assign events[1] = event_rewritten;
    assign events[2] = event_not_valid;
    assign events[3] = scan_valid & header_error;
    assign events[4] = scan_valid & error_length;
    assign events[5] = scan_valid & error_framing;
    assign events[6] = scan_valid & error_non_tcp;
    assign events[7] = scan_valid & error_options;
    assign events[8] = rewrite_valid & merge_enable & merge_sack_present;
    assign events[9] = rewrite_valid & merge_enable & merge_ts_present;
    assign events[10] = rewrite_valid & window_saturated;
    assign events[11] = event_not_advanced;
    assign events[12] = event_fin;
    assign events[13] = event_rst;
    assign events[14] = install_done;
    assign events[15] = readback_valid;
    assign events[16] = ingress_second_q;
    assign events[17] = ingress_first_q & ingress_user_q[11];
    assign events[18] = scan_valid & header_ipv6;
    assign events[19] = scan_valid & header_vlan_tagged;
    assign events[20] = slot_hold;
    assign events[21] = event_forwarded;
    assign events[22] = event_closed;
    assign events[23] = beat_dropped_q;

    genvar bank;
    generate
        for (bank = 0; bank < 8; bank = bank + 1) begin : g_bank_event
            assign events[24 + bank] = ingress_first_q & (ingress_user_q[2:0] == bank);
        end
    endgenerate

    statistics #(
        .STAT_COUNTERS (STAT_COUNTERS)
    ) u_statistics (
        .clk         (core_clk),
        .rst_n       (rst_n),
        .events      (events),
        .read_select (stat_select),
        .read_value  (stat_value)
    );

endmodule
