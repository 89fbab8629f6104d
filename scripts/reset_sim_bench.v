// Control outputs of tcp_splice after reset, four-state, in one mode (+mode=func or +mode=bypass)
`timescale 1ns / 1ps

module reset_sim_bench;

    localparam integer SETTLE_CYCLES = 8;
    localparam integer CORE_CYCLES = 400;
    localparam integer LOCK_TIMEOUT_NS = 5000;

    reg pll_ref_clk = 1'b0;
    reg fabric_clk = 1'b0;
    reg test_clk = 1'b0;
    reg core_rst_n = 1'b0;
    reg fabric_rst_n = 1'b0;
    reg test_pll_bypass = 1'b0;

    wire         in_tready;
    wire         in_core_reset;
    wire [511:0] out_tdata;
    wire [63:0]  out_tkeep;
    wire [15:0]  out_tuser;
    wire         out_tvalid;
    wire         out_tlast;
    wire         out_core_reset;
    wire [31:0]  ahb_hrdata;
    wire         ahb_hreadyout;
    wire         ahb_hresp;
    wire         core_clk_out;
    wire [16:0]  scan_out;

    tcp_splice dut (
        .in_tdata(512'd0),
        .in_tkeep(64'd0),
        .in_tuser(12'd0),
        .in_tvalid(1'b0),
        .in_tlast(1'b0),
        .in_tready(in_tready),
        .in_core_reset(in_core_reset),
        .out_tdata(out_tdata),
        .out_tkeep(out_tkeep),
        .out_tuser(out_tuser),
        .out_tvalid(out_tvalid),
        .out_tlast(out_tlast),
        .out_core_reset(out_core_reset),
        .ahb_hsel(1'b0),
        .ahb_haddr(12'd0),
        .ahb_htrans(2'd0),
        .ahb_hwrite(1'b0),
        .ahb_hsize(3'd2),
        .ahb_hwdata(32'd0),
        .ahb_hready(1'b1),
        .ahb_hrdata(ahb_hrdata),
        .ahb_hreadyout(ahb_hreadyout),
        .ahb_hresp(ahb_hresp),
        .fabric_clk(fabric_clk),
        .fabric_rst_n(fabric_rst_n),
        .pll_ref_clk(pll_ref_clk),
        .test_clk(test_clk),
        .core_rst_n(core_rst_n),
        .core_clk_out(core_clk_out),
        .test_mode(1'b0),
        .test_pll_bypass(test_pll_bypass),
        .scan_en(1'b0),
        .scan_in(17'd0),
        .scan_out(scan_out)
    );

    always #5.0 pll_ref_clk = !pll_ref_clk;
    always #1.0 fabric_clk = !fabric_clk;
    always #0.5 test_clk = !test_clk;

    wire [4:0] core_outputs = {in_tready, in_core_reset, out_tvalid, out_tlast, out_core_reset};
    wire [1:0] fabric_outputs = {ahb_hreadyout, ahb_hresp};

    reg         bypass;
    reg         core_window;
    reg         fabric_window;
    reg         reset_window;
    integer     core_samples = 0;
    integer     core_unknown = 0;
    integer     fabric_samples = 0;
    integer     fabric_unknown = 0;
    integer     reset_samples = 0;
    integer     reset_unknown = 0;
    realtime    first_core_unknown = -1.0;
    realtime    first_fabric_unknown = -1.0;
    realtime    first_reset_unknown = -1.0;
    reg  [4:0]  core_seen;
    reg  [1:0]  fabric_seen;
    reg  [4:0]  reset_seen;
    integer     failures = 0;

    // samples at the falling edges, away from the registers' updates
    always @(negedge core_clk_out) begin
        if (core_window) begin
            core_samples = core_samples + 1;
            if (^core_outputs === 1'bx) begin
                core_unknown = core_unknown + 1;
                if (first_core_unknown < 0.0) begin
                    first_core_unknown = $realtime;
                    core_seen = core_outputs;
                end
            end
        end
        if (reset_window) begin
            reset_samples = reset_samples + 1;
            if (^core_outputs === 1'bx) begin
                reset_unknown = reset_unknown + 1;
                if (first_reset_unknown < 0.0) begin
                    first_reset_unknown = $realtime;
                    reset_seen = core_outputs;
                end
            end
        end
    end

    always @(negedge fabric_clk) begin
        if (fabric_window) begin
            fabric_samples = fabric_samples + 1;
            if (^fabric_outputs === 1'bx) begin
                fabric_unknown = fabric_unknown + 1;
                if (first_fabric_unknown < 0.0) begin
                    first_fabric_unknown = $realtime;
                    fabric_seen = fabric_outputs;
                end
            end
        end
    end

    task report(input [8*24-1:0] item, input integer samples, input integer unknown, input realtime first,
                input [4:0] seen, input [8*64-1:0] names);
        begin
            if (samples == 0) begin
                failures = failures + 1;
                $display("FAIL  %0s no samples taken", item);
            end else if (unknown == 0) begin
                $display("PASS  %0s %0d samples, none unknown", item, samples);
            end else begin
                failures = failures + 1;
                $display("FAIL  %0s %0d of %0d samples unknown, first at %0.1f ns: {%0s} = %b", item, unknown, samples,
                         first, names, seen);
            end
        end
    endtask

    initial begin
        bypass = 1'b0;
        if ($test$plusargs("mode=bypass")) begin
            bypass = 1'b1;
        end else if (!$test$plusargs("mode=func")) begin
            $display("FAIL  reset_sim no +mode=func or +mode=bypass given");
            $finish;
        end
        test_pll_bypass = bypass;
        core_window = 1'b0;
        fabric_window = 1'b0;
        reset_window = 1'b0;

        // both resets held, clocks running
        #100;
        if (bypass) begin
            reset_window = 1'b1;
        end
        fabric_window = 1'b1;
        #100;
        reset_window = 1'b0;
        fabric_window = 1'b0;

        // release, fabric first
        fabric_rst_n = 1'b1;
        #50;
        core_rst_n = 1'b1;
        fork
            begin
                repeat (SETTLE_CYCLES) @(posedge fabric_clk);
                fabric_window = 1'b1;
            end
        join_none
        fork
            begin
                if (!bypass) begin
                    wait (dut.u_pll.lock === 1'b1);
                end
                repeat (SETTLE_CYCLES) @(posedge core_clk_out);
                core_window = 1'b1;
                repeat (CORE_CYCLES) @(posedge core_clk_out);
            end
            begin
                #(LOCK_TIMEOUT_NS);
                $display("FAIL  reset_sim no %0d core clocks within %0d ns of reset", CORE_CYCLES, LOCK_TIMEOUT_NS);
                $finish;
            end
        join_any
        disable fork;

        if (bypass) begin
            report("bypass_in_reset", reset_samples, reset_unknown, first_reset_unknown, reset_seen,
                   "in_tready, in_core_reset, out_tvalid, out_tlast, out_core_reset");
            report("bypass_core_outputs", core_samples, core_unknown, first_core_unknown, core_seen,
                   "in_tready, in_core_reset, out_tvalid, out_tlast, out_core_reset");
            report("bypass_ahb_outputs", fabric_samples, fabric_unknown, first_fabric_unknown, {3'b0, fabric_seen},
                   "hreadyout, hresp");
        end else begin
            report("func_core_outputs", core_samples, core_unknown, first_core_unknown, core_seen,
                   "in_tready, in_core_reset, out_tvalid, out_tlast, out_core_reset");
            report("func_ahb_outputs", fabric_samples, fabric_unknown, first_fabric_unknown, {3'b0, fabric_seen},
                   "hreadyout, hresp");
        end
        $finish;
    end

endmodule
