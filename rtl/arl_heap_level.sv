// One level of the heap tree: the compare stage that operations pass through
// at this level, the free counts of the level's nodes, and the port through
// which the level above reads our sibling pairs. An operation decides here
// three cycles after its decision one level up, once the pair below it has
// been read and registered.
module arl_heap_level #(
    parameter int LEVEL = 1,
    localparam int NODES = 1 << (LEVEL - 1),
    localparam int NODE_BITS = (LEVEL > 1) ? LEVEL - 1 : 1,
    localparam int PAIR_BITS = (LEVEL > 2) ? LEVEL - 2 : 1,
    localparam int COUNT_BITS = 11 - LEVEL
) (
    input  logic                 clk,
    input  logic                 rst,
    input  logic                 clear,
    input  logic                 scan_en,

    // operation arriving from the level above
    input  logic                 enter,
    input  logic                 enter_load,
    input  logic [1:0]           enter_kind,
    input  logic [NODE_BITS-1:0] enter_node,
    input  logic [31:0]          enter_carry,
    input  logic [31:0]          enter_value,
    input  logic                 enter_empty,

    // operation moving to the level below
    output logic                 leave,
    output logic                 leave_load,
    output logic [1:0]           leave_kind,
    output logic [LEVEL-1:0]     leave_node,
    output logic [31:0]          leave_carry,
    output logic [31:0]          leave_value,
    output logic                 leave_empty,

    // children of our node, served by the level below
    output logic                 child_read,
    output logic                 child_fetch,
    output logic [NODE_BITS-1:0] child_pair,
    input  logic [31:0]          child_left,
    input  logic [31:0]          child_right,
    input  logic                 child_left_empty,
    input  logic                 child_right_empty,
    input  logic                 child_left_space,
    output logic                 child_update,
    output logic                 child_update_direction,
    output logic                 child_update_increment,

    // our sibling pairs, served to the level above
    input  logic                 parent_fetch,
    input  logic [PAIR_BITS-1:0] parent_pair,
    output logic [31:0]          parent_left,
    output logic [31:0]          parent_right,
    output logic                 parent_left_empty,
    output logic                 parent_right_empty,
    output logic                 parent_left_space,
    input  logic                 parent_update,
    input  logic                 parent_update_direction,
    input  logic                 parent_update_increment,

    // node values, in flops or a macro outside
    input  logic [63:0]          storage_word,
    output logic                 storage_write,
    output logic [NODE_BITS-1:0] storage_node,
    output logic [31:0]          storage_value
);

    localparam logic [1:0] INSERT = 2'd0;
    localparam logic [1:0] REPLACE = 2'd1;

    // Entry order: the earlier key by the wrap compare, then the lower aggregate.
    // Bit 21 of the key difference is the top bits' sum with the borrow below.
    function automatic logic precedes(input logic [31:0] first, input logic [31:0] second);
        logic behind;
        behind = first[31] ^ second[31] ^ (first[30:10] < second[30:10]);
        return behind || (first[31:10] == second[31:10] && first[9:0] < second[9:0]);
    endfunction

    // stage steps
    logic decide;

    if (LEVEL == 1) begin : steps
        always_ff @(posedge clk) begin
            if (rst || clear) begin
                decide <= 1'b0;
            end else begin
                decide <= enter;
            end
        end

        assign child_read = 1'b0;
        assign child_fetch = enter;
    end else begin : steps
        logic read;
        logic fetch;

        always_ff @(posedge clk) begin
            if (rst || clear) begin
                read <= 1'b0;
                fetch <= 1'b0;
                decide <= 1'b0;
            end else begin
                read <= enter;
                fetch <= read;
                decide <= fetch;
            end
        end

        assign child_read = read;
        assign child_fetch = fetch;
    end

    // operation registers
    // They load on every decision of the level above, taken or not, so the
    // gate enable does not wait for the compares there.
    logic                 stage_clk;
    logic [1:0]           kind;
    logic [NODE_BITS-1:0] node;
    logic [31:0]          carry;
    logic [31:0]          value;
    logic                 node_empty;

    arl_clock_gate u_stage_gate (
        .clk         (clk),
        .enable      (enter_load),
        .test_enable (scan_en),
        .gated_clk   (stage_clk)
    );

    always_ff @(posedge stage_clk) begin
        kind <= enter_kind;
        node <= enter_node;
        carry <= enter_carry;
        value <= enter_value;
        node_empty <= enter_empty;
    end

    assign child_pair = node;

    // decision
    logic        insert;
    logic        replace;
    logic        has_child;
    logic        left_before_right;
    logic        left_before_carry;
    logic        right_before_carry;
    logic        carry_before_value;
    logic        pick_right;
    logic        child_before_carry;
    logic [31:0] child_value;
    logic        direction;
    logic        descend;
    logic        write_now;
    logic [31:0] write_value;
    logic [31:0] next_carry;

    assign insert = kind == INSERT;
    assign replace = kind == REPLACE;
    assign has_child = !(child_left_empty && child_right_empty);

    always_comb begin
        left_before_right = precedes(child_left, child_right);
        left_before_carry = precedes(child_left, carry);
        right_before_carry = precedes(child_right, carry);
        carry_before_value = precedes(carry, value);

        pick_right = child_left_empty || (!child_right_empty && !left_before_right);
        child_before_carry = pick_right ? right_before_carry : left_before_carry;
        child_value = pick_right ? child_right : child_left;

        if (insert) begin
            direction = !child_left_space;
            descend = !node_empty;
            write_value = (node_empty || carry_before_value) ? carry : value;
            next_carry = carry_before_value ? value : carry;
        end else if (replace) begin
            direction = pick_right;
            descend = has_child && child_before_carry;
            write_value = descend ? child_value : carry;
            next_carry = carry;
        end else begin
            direction = pick_right;
            descend = has_child;
            write_value = child_value;
            next_carry = carry;
        end
    end

    // A delete that finds no child empties the node and writes nothing.
    assign write_now = decide && (insert || replace || has_child);

    assign leave = decide && descend;
    assign leave_load = decide;
    assign leave_kind = kind;
    assign leave_node = LEVEL'({node, direction});
    assign leave_carry = next_carry;
    assign leave_value = direction ? child_right : child_left;
    assign leave_empty = direction ? child_right_empty : child_left_empty;

    assign child_update = decide && descend && !replace;
    assign child_update_direction = direction;
    assign child_update_increment = !insert;

    // last write of this level
    // It stays after the write, as the bypass source for the level above.
    logic                 record_clk;
    logic                 written;
    logic [NODE_BITS-1:0] written_node;
    logic [31:0]          written_value;

    arl_clock_gate u_record_gate (
        .clk         (clk),
        .enable      (write_now),
        .test_enable (scan_en),
        .gated_clk   (record_clk)
    );

    always_ff @(posedge record_clk) begin
        written_node <= node;
        written_value <= write_value;
    end

    always_ff @(posedge clk) begin
        if (rst || clear) begin
            written <= 1'b0;
            storage_write <= 1'b0;
        end else begin
            written <= written || write_now;
            storage_write <= write_now;
        end
    end

    assign storage_node = written_node;
    assign storage_value = written_value;

    // sibling pair seen from above
    logic [COUNT_BITS-1:0] count [NODES];
    logic [NODE_BITS-1:0]  left_node;
    logic [NODE_BITS-1:0]  right_node;
    logic [COUNT_BITS-1:0] left_read;
    logic [COUNT_BITS-1:0] right_read;

    if (LEVEL == 1) begin : pair
        logic unused_pair;
        assign unused_pair = ^parent_pair;
        assign left_node = 1'b0;
        assign right_node = 1'b0;
        assign left_read = count[0];
        assign right_read = count[0];
    end else if (LEVEL == 2) begin : pair
        logic unused_pair;
        assign unused_pair = ^parent_pair;
        assign left_node = 1'b0;
        assign right_node = 1'b1;
        assign left_read = count[0];
        assign right_read = count[1];
    end else begin : pair
        assign left_node = {parent_pair, 1'b0};
        assign right_node = {parent_pair, 1'b1};
        assign left_read = count[left_node];
        assign right_read = count[right_node];
    end

    // pair fetch
    // The bypass is chosen here. In the decision cycle above, the write record
    // holds the write decided now if this level decides now, else the one kept.
    logic                  fetch_clk;
    logic [63:0]           pair_word;
    logic                  bypass_left;
    logic                  bypass_right;
    logic [COUNT_BITS-1:0] left_count;
    logic [COUNT_BITS-1:0] right_count;

    arl_clock_gate u_fetch_gate (
        .clk         (clk),
        .enable      (parent_fetch || rst || clear),
        .test_enable (scan_en),
        .gated_clk   (fetch_clk)
    );

    always_ff @(posedge fetch_clk) begin
        pair_word <= storage_word;
        if (rst || clear) begin
            bypass_left <= 1'b0;
            bypass_right <= 1'b0;
            left_count <= '1;
            right_count <= '1;
            parent_left_empty <= 1'b1;
            parent_right_empty <= 1'b1;
            parent_left_space <= 1'b1;
        end else begin
            bypass_left <= write_now ? node == left_node : written && written_node == left_node;
            bypass_right <= write_now ? node == right_node : written && written_node == right_node;
            left_count <= left_read;
            right_count <= right_read;
            parent_left_empty <= &left_read;
            parent_right_empty <= &right_read;
            parent_left_space <= |left_read;
        end
    end

    assign parent_left = bypass_left ? written_value : pair_word[31:0];
    assign parent_right = bypass_right ? written_value : pair_word[63:32];

    // count update
    // The level above moves into one of our nodes, where an insert takes a
    // slot and a delete frees one. The count is written in the next cycle.
    logic                  count_clk;
    logic                  count_write;
    logic [NODE_BITS-1:0]  count_node;
    logic [COUNT_BITS-1:0] count_value;
    logic [COUNT_BITS-1:0] left_next;
    logic [COUNT_BITS-1:0] right_next;

    assign left_next = parent_update_increment ? left_count + 1'b1 : left_count - 1'b1;
    assign right_next = parent_update_increment ? right_count + 1'b1 : right_count - 1'b1;

    always_ff @(posedge clk) begin
        if (rst || clear) begin
            count_write <= 1'b0;
        end else begin
            count_write <= parent_update;
        end
        if (parent_update) begin
            count_node <= parent_update_direction ? right_node : left_node;
            count_value <= parent_update_direction ? right_next : left_next;
        end
    end

    arl_clock_gate u_count_gate (
        .clk         (clk),
        .enable      (count_write || rst || clear),
        .test_enable (scan_en),
        .gated_clk   (count_clk)
    );

    always_ff @(posedge count_clk) begin
        for (int index = 0; index < NODES; index++) begin
            if (rst || clear) begin
                count[index] <= '1;
            end else if (count_node == NODE_BITS'(index)) begin
                count[index] <= count_value;
            end
        end
    end

endmodule
