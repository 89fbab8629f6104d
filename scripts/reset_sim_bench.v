// Four-state reset bench of tcp_splice, run with +mode=func or +mode=bypass
`timescale 1ns / 1ps

module reset_sim_bench;

    localparam real    RESET_NS = 200.25;
    localparam real    CORE_RELEASE_DELAY_NS = 50.0;
    localparam real    HELD_SETTLE_NS = 20.0;
    localparam integer READY_CYCLES = 64;
    localparam real    READY_TIMEOUT_NS = 5000.0;

    reg pll_ref_clk = 1'b0;
    reg fabric_clk = 1'b0;
    reg test_clk = 1'b0;
    reg core_rst_n;
    reg fabric_rst_n;
    reg test_pll_bypass;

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
        .in_tdata        (512'd0),
        .in_tkeep        (64'd0),
        .in_tuser        (12'd0),
        .in_tvalid       (1'b0),
        .in_tlast        (1'b0),
        .in_tready       (in_tready),
        .in_core_reset   (in_core_reset),
        .out_tdata       (out_tdata),
        .out_tkeep       (out_tkeep),
        .out_tuser       (out_tuser),
        .out_tvalid      (out_tvalid),
        .out_tlast       (out_tlast),
        .out_core_reset  (out_core_reset),
        .ahb_hsel        (1'b0),
        .ahb_haddr       (12'd0),
        .ahb_htrans      (2'd0),
        .ahb_hwrite      (1'b0),
        .ahb_hsize       (3'd2),
        .ahb_hwdata      (32'd0),
        .ahb_hready      (1'b1),
        .ahb_hrdata      (ahb_hrdata),
        .ahb_hreadyout   (ahb_hreadyout),
        .ahb_hresp       (ahb_hresp),
        .fabric_clk      (fabric_clk),
        .fabric_rst_n    (fabric_rst_n),
        .pll_ref_clk     (pll_ref_clk),
        .test_clk        (test_clk),
        .core_rst_n      (core_rst_n),
        .core_clk_out    (core_clk_out),
        .test_mode       (1'b0),
        .test_pll_bypass (test_pll_bypass),
        .scan_en         (1'b0),
        .scan_in         (17'd0),
        .scan_out        (scan_out)
    );

    // Clocks
    always #5.0 pll_ref_clk = !pll_ref_clk;
    always #1.0 fabric_clk = !fabric_clk;
    always #0.5 test_clk = !test_clk;

    wire [4:0]  core_outputs = {in_tready, in_core_reset, out_tvalid, out_tlast, out_core_reset};
    wire [18:0] fabric_outputs = {ahb_hreadyout, ahb_hresp, scan_out};

    // Sample windows and tallies
    // Index 0 counts while the resets are held, index 1 after their release.
    reg         held_window = 1'b0;
    reg         fabric_released = 1'b0;
    reg         core_released = 1'b0;
    integer     core_samples [0:1];
    integer     core_unknown [0:1];
    real        core_first [0:1];
    reg  [4:0]  core_seen [0:1];
    integer     fabric_samples [0:1];
    integer     fabric_unknown [0:1];
    real        fabric_first [0:1];
    reg  [18:0] fabric_seen [0:1];
    integer     clock_samples = 0;
    integer     clock_unknown = 0;
    integer     clock_edges = 0;
    real        clock_first = -1.0;
    reg  [4:0]  held_core_outputs;
    reg         ready_seen = 1'b0;
    reg         reset_left = 1'b0;
    real        reset_left_time = -1.0;
    real        ready_time = -1.0;
    integer     i;

    initial begin
        for (i = 0; i < 2; i = i + 1) begin
            core_samples[i] = 0;
            core_unknown[i] = 0;
            core_first[i] = -1.0;
            fabric_samples[i] = 0;
            fabric_unknown[i] = 0;
            fabric_first[i] = -1.0;
        end
    end

    // Registered outputs are sampled at the falling edge of their own clock, away from updates
    always @(negedge core_clk_out) begin
        if (held_window || core_released) begin
            i = core_released;
            core_samples[i] = core_samples[i] + 1;
            if (^core_outputs === 1'bx) begin
                core_unknown[i] = core_unknown[i] + 1;
                if (core_first[i] < 0.0) begin
                    core_first[i] = $realtime;
                    core_seen[i] = core_outputs;
                end
            end
        end
        if (core_released && in_core_reset === 1'b0 && !reset_left) begin
            reset_left = 1'b1;
            reset_left_time = $realtime;
        end
        if (core_released && in_tready === 1'b1 && !ready_seen) begin
            ready_seen = 1'b1;
            ready_time = $realtime;
        end
    end

    always @(negedge fabric_clk) begin
        if (held_window || fabric_released) begin
            i = fabric_released;
            fabric_samples[i] = fabric_samples[i] + 1;
            if (^fabric_outputs === 1'bx) begin
                fabric_unknown[i] = fabric_unknown[i] + 1;
                if (fabric_first[i] < 0.0) begin
                    fabric_first[i] = $realtime;
                    fabric_seen[i] = fabric_outputs;
                end
            end
        end
    end

    // The clock output is checked on the test clock grid, and its edges are counted
    always @(negedge test_clk) begin
        if (core_released) begin
            clock_samples = clock_samples + 1;
            if (core_clk_out !== 1'b0 && core_clk_out !== 1'b1) begin
                clock_unknown = clock_unknown + 1;
                if (clock_first < 0.0) begin
                    clock_first = $realtime;
                end
            end
        end
    end

    always @(posedge core_clk_out) begin
        if (core_released) begin
            clock_edges = clock_edges + 1;
        end
    end

    task report(input string item, input integer samples, input integer unknown, input real first,
                input string names, input string seen);
        begin
            if (samples == 0) begin
                $display("FAIL  %0s no samples", item);
            end else if (unknown == 0) begin
                $display("PASS  %0s %0d samples, none unknown", item, samples);
            end else begin
                $display("FAIL  %0s %0d of %0d samples unknown, first at %0.3f ns, {%0s} = %0s", item, unknown,
                         samples, first, names, seen);
            end
        end
    endtask

    localparam string CORE_NAMES = "in_tready, in_core_reset, out_tvalid, out_tlast, out_core_reset";
    localparam string FABRIC_NAMES = "ahb_hreadyout, ahb_hresp, scan_out[16:0]";

    string mode;

    initial begin
        if ($test$plusargs("mode=bypass")) begin
            mode = "bypass";
            test_pll_bypass = 1'b1;
        end else if ($test$plusargs("mode=func")) begin
            mode = "func";
            test_pll_bypass = 1'b0;
        end else begin
            $display("FAIL  bench no +mode=func or +mode=bypass given");
            $finish;
        end

        // Both resets from time zero, clocks running
        // The resets start unknown and fall at time zero, so the reset synchronizers see a
        // falling edge and clear at once.
        core_rst_n = 1'b0;
        fabric_rst_n = 1'b0;
        #(HELD_SETTLE_NS);
        held_window = 1'b1;
        #(RESET_NS - HELD_SETTLE_NS);
        held_window = 1'b0;

        // Release, fabric first
        fabric_rst_n = 1'b1;
        fabric_released = 1'b1;
        #(CORE_RELEASE_DELAY_NS);
        held_core_outputs = core_outputs;
        core_rst_n = 1'b1;
        core_released = 1'b1;

        fork
            begin
                wait (ready_seen);
                repeat (READY_CYCLES) @(posedge core_clk_out);
            end
            #(READY_TIMEOUT_NS);
        join_any
        disable fork;

        if (!reset_left) begin
            $display("FAIL  %0s_ready in_core_reset never fell within %0.0f ns of the core reset release", mode,
                     READY_TIMEOUT_NS);
        end else if (!ready_seen) begin
            $display("FAIL  %0s_ready in_tready never rose within %0.0f ns of the core reset release", mode,
                     READY_TIMEOUT_NS);
        end else begin
            $display("PASS  %0s_ready in_core_reset low %0.1f ns and in_tready high %0.1f ns after release", mode,
                     reset_left_time - RESET_NS - CORE_RELEASE_DELAY_NS, ready_time - RESET_NS - CORE_RELEASE_DELAY_NS);
        end

        // In func mode the PLL is held in reset while core_rst_n is low, so the core clock is
        // stopped and the core outputs are not sampled until the release.
        if (mode == "func" && core_samples[0] == 0) begin
            $display("INFO  %0s_held_core no core clock edge while core_rst_n is low, {%0s} = %b at its release",
                     mode, CORE_NAMES, held_core_outputs);
        end else begin
            report({mode, "_held_core"}, core_samples[0], core_unknown[0], core_first[0], CORE_NAMES,
                   $sformatf("%b", core_seen[0]));
        end
        report({mode, "_held_fabric"}, fabric_samples[0], fabric_unknown[0], fabric_first[0], FABRIC_NAMES,
               $sformatf("%b", fabric_seen[0]));
        report({mode, "_released_core"}, core_samples[1], core_unknown[1], core_first[1], CORE_NAMES,
               $sformatf("%b", core_seen[1]));
        report({mode, "_released_fabric"}, fabric_samples[1], fabric_unknown[1], fabric_first[1], FABRIC_NAMES,
               $sformatf("%b", fabric_seen[1]));
        if (clock_edges == 0) begin
            $display("FAIL  %0s_core_clk_out no rising edge after release", mode);
        end else begin
            report({mode, "_core_clk_out"}, clock_samples, clock_unknown, clock_first, "core_clk_out", "x or z");
        end
        $display("DONE  %0s", mode);
        $finish;
    end

endmodule
