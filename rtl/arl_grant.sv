// Grant FIFO: an output register and three entries behind it
module arl_grant (
    input  logic        clk,
    input  logic        rst,
    input  logic        reset_next,

    // loop
    input  logic        push,
    input  logic [10:0] push_member,

    // queue manager
    output logic        gnt_valid,
    input  logic        gnt_ready,
    output logic [10:0] gnt_member,

    // state for the event unit and the registers
    output logic [2:0]  count,
    output logic [3:0]  entry_valid,
    output logic [43:0] entry_member
);

    // The output register is emptied from the first cycle of the core reset,
    // so it is cleared one cycle ahead of that reset.
    logic clear;

    assign clear = rst | reset_next;

    logic [2:0]  queued;
    logic [10:0] queue_member [3];

    // gnt_ready reaches the shared load enable through one gate
    logic waiting;
    logic advance;

    assign waiting = queued[0] | push;
    assign advance = waiting & (~gnt_valid | gnt_ready);

    // output register
    always_ff @(posedge clk) begin
        if (clear) begin
            gnt_valid <= 1'b0;
        end else begin
            gnt_valid <= waiting | (gnt_valid & ~gnt_ready);
        end
    end

    always_ff @(posedge clk) begin
        if (advance) begin
            gnt_member <= queued[0] ? queue_member[0] : push_member;
        end
    end

    // entries behind it, oldest first
    // Both next states are formed from registers alone, so gnt_ready only
    // selects between them. A push fills the first free entry. On a move the
    // entries shift toward the output first, and a push into an empty queue
    // goes straight out.
    logic [2:0]  hold_fill;
    logic [2:0]  move_fill;
    logic [2:0]  hold_queued;
    logic [2:0]  move_queued;
    logic [10:0] hold_member [3];
    logic [10:0] move_member [3];

    assign hold_fill = {3{push}} & {queued[1] & ~queued[2], queued[0] & ~queued[1], ~queued[0]};
    assign move_fill = {3{push & queued[0]}} & {queued[2], queued[1] & ~queued[2], ~queued[1]};
    assign hold_queued = queued | hold_fill;
    assign move_queued = ({3{queued[0]}} & {1'b0, queued[2:1]}) | move_fill;

    always_comb begin
        for (int i = 0; i < 3; i++) begin
            hold_member[i] = hold_fill[i] ? push_member : queue_member[i];
        end
        move_member[0] = move_fill[0] ? push_member : queue_member[1];
        move_member[1] = move_fill[1] ? push_member : queue_member[2];
        move_member[2] = move_fill[2] ? push_member : queue_member[2];
    end

    always_ff @(posedge clk) begin
        if (clear) begin
            queued <= '0;
        end else begin
            queued <= advance ? move_queued : hold_queued;
        end
    end

    always_ff @(posedge clk) begin
        for (int i = 0; i < 3; i++) begin
            queue_member[i] <= advance ? move_member[i] : hold_member[i];
        end
    end

    assign count = 3'(gnt_valid) + 3'(queued[0]) + 3'(queued[1]) + 3'(queued[2]);
    assign entry_valid = {queued, gnt_valid};
    assign entry_member = {queue_member[2], queue_member[1], queue_member[0], gnt_member};

endmodule
