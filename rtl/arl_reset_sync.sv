// Reset synchronizer with a separate early output for port readies, and the
// early reset held one cycle longer for a domain that samples it at every
// second edge
module arl_reset_sync #(
    parameter int EXTRA_STAGES = 4
) (
    input  logic clk,
    input  logic reset_n_in,
    output logic early_reset,
    output logic early_reset_held,
    output logic reset
);

    logic [1:0]              synchronizer;
    logic [EXTRA_STAGES-1:0] delay;

    // two-flop synchronizer
    always_ff @(posedge clk) begin
        synchronizer[0] <= reset_n_in;
        synchronizer[1] <= synchronizer[0];
    end

    assign early_reset = ~synchronizer[1];

    // logic reset delay
    always_ff @(posedge clk) begin
        delay <= EXTRA_STAGES'({delay, synchronizer[1]});
    end

    assign reset = ~delay[EXTRA_STAGES-1];

    // The first delay flop holds the early reset of the previous cycle, so an
    // early reset of one cycle lasts two here and meets an edge of a clock of
    // half the rate.
    assign early_reset_held = early_reset | ~delay[0];

endmodule
