// Behavioural PLL model for simulation
`timescale 1ns / 1ps

module pll_core (
    input  wire       ref_clk,
    input  wire       reset,
    input  wire [5:0] div,
    input  wire [2:0] bw,
    output wire       clk_out,
    output reg        lock
);

    localparam integer LOCK_EDGES = 100;

    real    ref_period;
    real    last_ref_edge;
    real    half_period;
    reg     oscillator;
    integer lock_count;

    initial begin
        oscillator    = 1'b0;
        lock          = 1'b0;
        ref_period    = 10.0;
        last_ref_edge = -1.0;
        lock_count    = 0;
    end

    // Reference period
    always @(posedge ref_clk) begin
        if (last_ref_edge >= 0.0) begin
            ref_period <= $realtime - last_ref_edge;
        end
        last_ref_edge <= $realtime;
    end

    // Lock after 100 reference edges out of reset
    always @(posedge ref_clk or posedge reset) begin
        if (reset !== 1'b0) begin
            lock_count <= 0;
            lock       <= 1'b0;
        end else if (lock_count < LOCK_EDGES) begin
            lock_count <= lock_count + 1;
            if (lock_count == LOCK_EDGES - 1) begin
                lock <= 1'b1;
            end
        end
    end

    // Output clock, held low in reset
    // An unknown reset or divider counts as reset, so a four-state simulation never runs the
    // oscillator with an undefined period.
    wire stopped = (reset !== 1'b0) || (div == 6'd0) || (^div === 1'bx);

    always begin
        if (stopped) begin
            oscillator = 1'b0;
            wait (!stopped);
        end
        half_period = ref_period / div / 2.0;
        #(half_period);
        oscillator = !oscillator;
    end

    assign clk_out = oscillator && !stopped;

endmodule
