// Grant FIFO: an output register and three entries behind it
module arl_grant (
    input  logic        clk,
    input  logic        rst,
    input  logic        early_reset,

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
    // so it is cleared one cycle ahead of that reset, by the early reset three
    // cycles late.
    logic [2:0] early_delay;
    logic       clear;

    always_ff @(posedge clk) begin
        early_delay <= {early_delay[1:0], early_reset};
    end

    assign clear = rst | early_delay[2];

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
    logic        shift;
    logic        bypass;
    logic [2:0]  moved;
    logic [10:0] moved_member [3];

    assign shift = advance & queued[0];
    assign bypass = advance & ~queued[0];
    assign moved = shift ? {1'b0, queued[2:1]} : queued;

    always_comb begin
        moved_member[0] = shift ? queue_member[1] : queue_member[0];
        moved_member[1] = shift ? queue_member[2] : queue_member[1];
        moved_member[2] = queue_member[2];
    end

    // a push that does not go straight out fills the first free entry
    logic [2:0] fill;

    assign fill = {3{push & ~bypass}} & {moved[1] & ~moved[2], moved[0] & ~moved[1], ~moved[0]};

    always_ff @(posedge clk) begin
        if (clear) begin
            queued <= '0;
        end else begin
            queued <= moved | fill;
        end
    end

    always_ff @(posedge clk) begin
        for (int i = 0; i < 3; i++) begin
            queue_member[i] <= fill[i] ? push_member : moved_member[i];
        end
    end

    assign count = 3'(gnt_valid) + 3'(queued[0]) + 3'(queued[1]) + 3'(queued[2]);
    assign entry_valid = {queued, gnt_valid};
    assign entry_member = {queue_member[2], queue_member[1], queue_member[0], gnt_member};

endmodule
