// AHB-Lite register port with the fabric and core halves of its clock crossings.
// The fabric half decodes 32-bit accesses, holds the staging and read-back records, the PLL
// controls and the status bits, and answers from flops. Install and read-back commands and
// counter snapshots cross to the core through request and acknowledge handshakes. The core half
// copies the request's data, runs the command or selects the counter, and holds the result
// while its acknowledge is high.
module register_port #(
    parameter STAT_COUNTERS = 16
) (
    input  wire         fabric_clk,
    input  wire         fabric_rst_n,
    input  wire         ctl_rst_n,
    input  wire         func_mode,
    input  wire         test_mode,
    input  wire         pll_lock_fabric,

    input  wire         ahb_hsel,
    input  wire [11:0]  ahb_haddr,
    input  wire [1:0]   ahb_htrans,
    input  wire         ahb_hwrite,
    input  wire [2:0]   ahb_hsize,
    input  wire [31:0]  ahb_hwdata,
    input  wire         ahb_hready,
    output reg  [31:0]  ahb_hrdata,
    output reg          ahb_hreadyout,
    output reg          ahb_hresp,

    output reg          pll_reset_bit,
    output reg  [5:0]   pll_div,
    output reg  [2:0]   pll_bw,

    input  wire         core_clk,
    input  wire         core_rst_n,
    input  wire         clear_done,
    output wire         command_valid,
    output reg          command_readback,
    output reg  [10:0]  command_pair,
    output reg  [287:0] command_record,
    input  wire         install_done,
    input  wire         readback_valid,
    input  wire [287:0] readback_record,
    output reg  [4:0]   stat_select,
    input  wire [47:0]  stat_value
);

    localparam [31:0] IDENTIFIER = 32'h5443_5053;

    localparam [1:0] OP_INSTALL  = 2'd1;
    localparam [1:0] OP_READBACK = 2'd2;

    localparam [1:0] BUS_IDLE     = 2'd0;
    localparam [1:0] BUS_ERROR    = 2'd1;
    localparam [1:0] BUS_COMMAND  = 2'd2;
    localparam [1:0] BUS_SNAPSHOT = 2'd3;

    localparam [5:0] WORD_ID       = 6'h00;
    localparam [5:0] WORD_STATUS   = 6'h01;
    localparam [5:0] WORD_PLL_CTRL = 6'h02;
    localparam [5:0] WORD_CMD      = 6'h03;
    localparam [5:0] WORD_STAGE    = 6'h04;
    localparam [5:0] WORD_READBACK = 6'h10;

    localparam [5:0] COUNTER_COUNT = STAT_COUNTERS;

    integer k;
    integer j;

    // Fabric state
    reg [1:0]   bus_state;
    reg         write_pending;
    reg [5:0]   write_word;
    reg  [4:0]   startup_count;
    reg         hold_down;
    reg         core_ready_fabric;
    reg         table_cleared;
    reg         ready_low_seen;
    reg         pll_write_ignored;
    reg         command_request;
    reg         command_rerun;
    reg         command_owned;
    reg         command_shown;
    reg [1:0]   command_op;
    reg [10:0]  command_pair_fabric;
    reg [287:0] staging;
    reg [287:0] readback;
    reg         snapshot_request;
    reg [4:0]   snapshot_index;
    reg [15:0]  snapshot_high;

    // Core state
    reg         command_busy;
    reg         command_ack;
    reg         snapshot_selected;
    reg         snapshot_ack;
    reg [47:0]  snapshot_value;

    // Synchronized signals
    wire ready_sync;
    wire command_busy_sync;
    wire command_ack_sync;
    wire snapshot_ack_sync;
    wire command_request_core;
    wire snapshot_request_core;

    sync_2ff u_ready_sync (
        .clk       (fabric_clk),
        .rst_n     (fabric_rst_n),
        .test_mode (test_mode),
        .d         (clear_done),
        .q         (ready_sync)
    );

    sync_2ff u_command_busy_sync (
        .clk       (fabric_clk),
        .rst_n     (fabric_rst_n),
        .test_mode (test_mode),
        .d         (command_busy),
        .q         (command_busy_sync)
    );

    sync_2ff u_command_ack_sync (
        .clk       (fabric_clk),
        .rst_n     (fabric_rst_n),
        .test_mode (test_mode),
        .d         (command_ack),
        .q         (command_ack_sync)
    );

    sync_2ff u_snapshot_ack_sync (
        .clk       (fabric_clk),
        .rst_n     (fabric_rst_n),
        .test_mode (test_mode),
        .d         (snapshot_ack),
        .q         (snapshot_ack_sync)
    );

    sync_2ff u_command_request_sync (
        .clk       (core_clk),
        .rst_n     (core_rst_n),
        .test_mode (test_mode),
        .d         (command_request),
        .q         (command_request_core)
    );

    sync_2ff u_snapshot_request_sync (
        .clk       (core_clk),
        .rst_n     (core_rst_n),
        .test_mode (test_mode),
        .d         (snapshot_request),
        .q         (snapshot_request_core)
    );

    // PLL_CTRL write
    wire write_pll_ctrl = write_pending && (write_word == WORD_PLL_CTRL);

    wire pll_take_write    = pll_reset_bit && ahb_hwdata[0];
    wire pll_write_differs = (ahb_hwdata[13:8] != pll_div) || (ahb_hwdata[18:16] != pll_bw);

    wire       pll_reset_bit_next = write_pll_ctrl ? ahb_hwdata[0] : pll_reset_bit;
    wire [5:0] pll_div_next       = (write_pll_ctrl && pll_take_write) ? ahb_hwdata[13:8] : pll_div;
    wire [2:0] pll_bw_next        = (write_pll_ctrl && pll_take_write) ? ahb_hwdata[18:16] : pll_bw;

    // Startup wait
    // The synchronizers restart from zero with a fabric reset, so their outputs are not trusted
    // until the core's own levels have had time to pass through them. 16 fabric cycles cover a
    // request that a core at 100 MHz (div = 1) still takes after the reset, and the crossing of
    // its busy level back.
    wire startup_done = startup_count[4];

    always @(posedge fabric_clk) begin
        if (!fabric_rst_n) begin
            startup_count <= 5'd0;
        end else if (!startup_done) begin
            startup_count <= startup_count + 5'd1;
        end
    end

    // Core ready with hold-down
    // While a cause for a core reset is present, a ready flag of 1 may be stale from a stopped
    // core clock. The hold-down keeps it masked until the flag has been seen low. The cause takes
    // a PLL_CTRL write in its data phase, so the next transfer already sees the core not ready.
    wire hold_down_cause = !ctl_rst_n || (func_mode && (pll_reset_bit_next || !pll_lock_fabric));
    wire hold_down_next  = hold_down_cause || (hold_down && ready_sync);
    wire core_ready_next = startup_done && ready_sync && !hold_down_next;

    always @(posedge fabric_clk) begin
        if (!fabric_rst_n) begin
            hold_down         <= 1'b0;
            core_ready_fabric <= 1'b0;
        end else begin
            hold_down         <= startup_done && hold_down_next;
            core_ready_fabric <= core_ready_next;
        end
    end

    // Command ownership
    // The core's busy and acknowledge flops take their reset only at a core clock edge, and in
    // functional mode the core clock does not run while core_rst_n is low, so after a power-up
    // their synchronized levels may show a command that was never written. They count only while
    // command_owned is set: from the edge that starts a request until the request has ended and
    // both levels read 0 past the startup wait. command_owned is reset with the PLL controls, by
    // core_rst_n alone, and keeps its value over a fabric reset, like the operation, pair and
    // staging record that it vouches for.
    wire command_in_progress = command_request || (command_owned && (command_ack_sync || command_busy_sync));
    wire command_busy_fabric = command_in_progress || !startup_done;

    // Address phase decode
    wire       access        = ahb_hsel && ahb_htrans[1] && ahb_hready;
    wire       size_ok       = (ahb_hsize == 3'b010) && (ahb_haddr[1:0] == 2'b00);
    wire [5:0] address_word  = ahb_haddr[7:2];
    wire       low_page      = (ahb_haddr[11:8] == 4'h0);
    wire       counter_page  = (ahb_haddr[11:8] == 4'h1);
    wire       counter_exists = ({1'b0, ahb_haddr[7:3]} < COUNTER_COUNT);

    wire is_identifier = low_page && (address_word == WORD_ID);
    wire is_status     = low_page && (address_word == WORD_STATUS);
    wire is_pll_ctrl   = low_page && (address_word == WORD_PLL_CTRL);
    wire is_command    = low_page && (address_word == WORD_CMD);
    wire is_stage      = low_page && (address_word >= WORD_STAGE) && (address_word <= WORD_STAGE + 6'd8);
    wire is_readback   = low_page && (address_word >= WORD_READBACK) && (address_word <= WORD_READBACK + 6'd8);
    wire is_counter_low  = counter_page && counter_exists && !ahb_haddr[2];
    wire is_counter_high = counter_page && counter_exists && ahb_haddr[2];

    wire mapped = is_identifier || is_status || is_pll_ctrl || is_command || is_stage ||
                  is_readback || is_counter_low || is_counter_high;

    wire address_error = !size_ok || !mapped ||
                         (ahb_hwrite && is_stage && command_busy_fabric) ||
                         (!ahb_hwrite && is_counter_low && !core_ready_next);

    wire register_write = ahb_hwrite && (is_status || is_pll_ctrl || is_stage);

    // Data phase writes
    wire write_status = write_pending && (write_word == WORD_STATUS);

    // The ready flag also rises at the end of the wait after a fabric reset alone. That rise is
    // not a table clear, so the flag is set only after the ready flag was seen low past the wait.
    wire table_cleared_set = core_ready_next && !core_ready_fabric && ready_low_seen;
    wire table_cleared_next = table_cleared_set ||
                              (table_cleared && !(write_status && ahb_hwdata[2]));
    wire pll_write_ignored_next = (write_pll_ctrl && !pll_take_write && pll_write_differs) ||
                                  (pll_write_ignored && !(write_status && ahb_hwdata[4]));

    reg [287:0] staging_next;

    always @(*) begin
        staging_next = staging;
        for (k = 0; k < 9; k = k + 1) begin
            if (write_pending && (write_word == WORD_STAGE + k[5:0])) begin
                staging_next[32*k +: 32] = ahb_hwdata;
            end
        end
    end

    // Read data
    // The read mux takes the next-state values, so a read right after a write to the same
    // register returns the written data.
    wire [31:0] status_word = {18'd0, COUNTER_COUNT, 3'd0, pll_write_ignored_next,
                               command_busy_fabric, table_cleared_next, pll_lock_fabric,
                               core_ready_next};
    wire [31:0] pll_ctrl_word = {13'd0, pll_bw_next, 2'd0, pll_div_next, 7'd0, pll_reset_bit_next};
    wire [31:0] command_word  = {32{command_shown}} & {14'd0, command_op, 5'd0, command_pair_fabric};

    reg [31:0] read_data;

    always @(*) begin
        read_data = ({32{is_identifier}} & IDENTIFIER) |
                    ({32{is_status}} & status_word) |
                    ({32{is_pll_ctrl}} & pll_ctrl_word) |
                    ({32{is_command}} & command_word) |
                    ({32{is_counter_high}} & {16'd0, snapshot_high});
        for (j = 0; j < 9; j = j + 1) begin
            read_data = read_data |
                        ({32{low_page && (address_word == WORD_STAGE + j[5:0])}} & staging_next[32*j +: 32]) |
                        ({32{low_page && (address_word == WORD_READBACK + j[5:0])}} & readback[32*j +: 32]);
        end
    end

    // Command check, one wait state after the address phase
    wire command_op_ok = (ahb_hwdata[17:16] == OP_INSTALL) || (ahb_hwdata[17:16] == OP_READBACK);
    wire command_error = command_busy_fabric || !core_ready_next || !command_op_ok;

    // Bus response
    always @(posedge fabric_clk) begin
        if (!fabric_rst_n) begin
            bus_state      <= BUS_IDLE;
            ahb_hreadyout  <= 1'b1;
            ahb_hresp      <= 1'b0;
            ahb_hrdata     <= 32'd0;
            write_pending  <= 1'b0;
            write_word     <= 6'd0;
            snapshot_index <= 5'd0;
            snapshot_high  <= 16'd0;
        end else begin
            write_pending <= 1'b0;
            case (bus_state)
                BUS_IDLE: begin
                    ahb_hreadyout <= 1'b1;
                    ahb_hresp     <= 1'b0;
                    if (access) begin
                        if (address_error) begin
                            ahb_hreadyout <= 1'b0;
                            ahb_hresp     <= 1'b1;
                            ahb_hrdata    <= 32'd0;
                            bus_state     <= BUS_ERROR;
                        end else if (ahb_hwrite && is_command) begin
                            ahb_hreadyout <= 1'b0;
                            bus_state     <= BUS_COMMAND;
                        end else if (!ahb_hwrite && is_counter_low) begin
                            ahb_hreadyout  <= 1'b0;
                            snapshot_index <= ahb_haddr[7:3];
                            bus_state      <= BUS_SNAPSHOT;
                        end else if (register_write) begin
                            write_pending <= 1'b1;
                            write_word    <= address_word;
                        end else if (!ahb_hwrite) begin
                            ahb_hrdata <= read_data;
                        end
                    end
                end

                BUS_ERROR: begin
                    ahb_hreadyout <= 1'b1;
                    bus_state     <= BUS_IDLE;
                end

                BUS_COMMAND: begin
                    if (command_error) begin
                        ahb_hresp  <= 1'b1;
                        ahb_hrdata <= 32'd0;
                        bus_state  <= BUS_ERROR;
                    end else begin
                        ahb_hreadyout <= 1'b1;
                        bus_state     <= BUS_IDLE;
                    end
                end

                BUS_SNAPSHOT: begin
                    if (!core_ready_next) begin
                        ahb_hresp  <= 1'b1;
                        ahb_hrdata <= 32'd0;
                        bus_state  <= BUS_ERROR;
                    end else if (snapshot_request && snapshot_ack_sync) begin
                        ahb_hrdata    <= snapshot_value[31:0];
                        snapshot_high <= snapshot_value[47:32];
                        ahb_hreadyout <= 1'b1;
                        bus_state     <= BUS_IDLE;
                    end
                end

                default: begin
                    bus_state <= BUS_IDLE;
                end
            endcase
        end
    end

    // Snapshot request
    // A new request waits for the previous acknowledge to fall, so an old answer is never
    // taken for the new counter.
    always @(posedge fabric_clk) begin
        if (!fabric_rst_n) begin
            snapshot_request <= 1'b0;
        end else if (bus_state != BUS_SNAPSHOT || !core_ready_next) begin
            snapshot_request <= 1'b0;
        end else if (snapshot_request && snapshot_ack_sync) begin
            snapshot_request <= 1'b0;
        end else if (!snapshot_ack_sync) begin
            snapshot_request <= 1'b1;
        end
    end

    // Command request
    // A command that STATUS shows busy when a core reset cause appears is run again after the
    // table clear. The request is held, or raised again, and no acknowledge ends it until
    // core_ready returns, since an acknowledge from before the reset may still be crossing.
    // The decision uses the same cause and busy terms as the STATUS read at that edge.
    wire command_start     = (bus_state == BUS_COMMAND) && !command_error;
    wire command_rerun_set = startup_done && hold_down_cause && command_in_progress;
    wire command_hold      = command_rerun_set || command_rerun;
    wire command_end       = command_request && command_ack_sync && !command_hold;

    always @(posedge fabric_clk) begin
        if (!fabric_rst_n) begin
            command_rerun <= 1'b0;
        end else begin
            command_rerun <= command_rerun_set || (command_rerun && !core_ready_next);
        end
    end

    always @(posedge fabric_clk) begin
        if (!fabric_rst_n) begin
            command_request <= 1'b0;
            command_shown   <= 1'b0;
        end else begin
            if (command_start || command_hold) begin
                command_request <= 1'b1;
            end else if (command_end) begin
                command_request <= 1'b0;
            end
            if (command_start) begin
                command_shown <= 1'b1;
            end
        end
    end

    always @(posedge fabric_clk) begin
        if (!ctl_rst_n) begin
            command_owned <= 1'b0;
        end else if (command_start || command_request) begin
            command_owned <= 1'b1;
        end else if (startup_done && !command_ack_sync && !command_busy_sync) begin
            command_owned <= 1'b0;
        end
    end

    // Operation and pair keep their values over a fabric reset, like the staging record, because
    // the core may still take a request that was open when the reset came.
    always @(posedge fabric_clk) begin
        if (command_start) begin
            command_op          <= ahb_hwdata[17:16];
            command_pair_fabric <= ahb_hwdata[10:0];
        end
    end

    // Staging and read-back records
    // Staging keeps its contents over a fabric reset, so a command can be repeated after it.
    always @(posedge fabric_clk)
        staging <= staging_next;

    always @(posedge fabric_clk) begin
        if (!fabric_rst_n)
            readback <= 288'd0;
        else if (command_end && (command_op == OP_READBACK))
            readback <= command_record;
    end

    // Status bits
    always @(posedge fabric_clk) begin
        if (!fabric_rst_n)
            ready_low_seen <= 1'b0;
        else if (startup_done && !core_ready_next)
            ready_low_seen <= 1'b1;
        else if (core_ready_next)
            ready_low_seen <= 1'b0;
    end

    always @(posedge fabric_clk) begin
        if (!fabric_rst_n) begin
            table_cleared     <= 1'b0;
            pll_write_ignored <= 1'b0;
        end else begin
            table_cleared     <= table_cleared_next;
            pll_write_ignored <= pll_write_ignored_next;
        end
    end

    // PLL controls, reset by core_rst_n only
    always @(posedge fabric_clk) begin
        if (!ctl_rst_n) begin
            pll_reset_bit <= 1'b0;
            pll_div       <= 6'd10;
            pll_bw        <= 3'd3;
        end else begin
            pll_reset_bit <= pll_reset_bit_next;
            pll_div       <= pll_div_next;
            pll_bw        <= pll_bw_next;
        end
    end

    // Core command
    wire command_accept = !command_busy && command_request_core && clear_done;
    wire command_done   = command_readback ? readback_valid : install_done;

    assign command_valid = command_busy && !command_ack;

    always @(posedge core_clk) begin
        if (!core_rst_n) begin
            command_busy <= 1'b0;
            command_ack  <= 1'b0;
        end else if (command_accept) begin
            command_busy <= 1'b1;
        end else if (command_valid && command_done) begin
            command_ack <= 1'b1;
        end else if (command_ack && !command_request_core) begin
            command_busy <= 1'b0;
            command_ack  <= 1'b0;
        end
    end

    // The copy register takes the staging record on accept and the result of a read-back,
    // which it holds while the acknowledge is high.
    always @(posedge core_clk) begin
        if (command_accept) begin
            command_readback <= (command_op == OP_READBACK);
            command_pair     <= command_pair_fabric;
            command_record   <= staging;
        end else if (command_valid && command_readback && readback_valid) begin
            command_record <= readback_record;
        end
    end

    // Core snapshot
    always @(posedge core_clk) begin
        if (!core_rst_n) begin
            snapshot_selected <= 1'b0;
            snapshot_ack      <= 1'b0;
        end else if (!snapshot_selected && snapshot_request_core) begin
            snapshot_selected <= 1'b1;
        end else if (snapshot_selected && !snapshot_ack) begin
            snapshot_ack <= 1'b1;
        end else if (snapshot_ack && !snapshot_request_core) begin
            snapshot_selected <= 1'b0;
            snapshot_ack      <= 1'b0;
        end
    end

    always @(posedge core_clk) begin
        if (!snapshot_selected && snapshot_request_core) begin
            stat_select <= snapshot_index;
        end
        if (snapshot_selected && !snapshot_ack) begin
            snapshot_value <= stat_value;
        end
    end

endmodule
