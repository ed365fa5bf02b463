// Heap node values of one level kept in flops, read as sibling pairs
module arl_heap_nodes #(
    parameter int LEVEL = 2,
    localparam int NODES = 1 << (LEVEL - 1),
    localparam int NODE_BITS = (LEVEL > 1) ? LEVEL - 1 : 1,
    localparam int PAIR_BITS = (LEVEL > 2) ? LEVEL - 2 : 1
) (
    input  logic                 clk,
    input  logic                 scan_en,
    input  logic                 write,
    input  logic [NODE_BITS-1:0] write_node,
    input  logic [31:0]          write_value,
    input  logic [PAIR_BITS-1:0] read_pair,
    output logic [63:0]          read_word
);

    logic [31:0] value [NODES];

    // one clock gate per node
    for (genvar node = 0; node < NODES; node++) begin : slot
        logic        node_clk;
        logic [31:0] stored;

        arl_clock_gate u_gate (
            .clk         (clk),
            .enable      (write && write_node == NODE_BITS'(node)),
            .test_enable (scan_en),
            .gated_clk   (node_clk)
        );

        always_ff @(posedge node_clk) begin
            stored <= write_value;
        end

        assign value[node] = stored;
    end

    // pair read
    if (LEVEL == 1) begin : pair
        logic unused_pair;
        assign unused_pair = ^read_pair;
        assign read_word = {32'd0, value[0]};
    end else if (LEVEL == 2) begin : pair
        logic unused_pair;
        assign unused_pair = ^read_pair;
        assign read_word = {value[1], value[0]};
    end else begin : pair
        assign read_word = {value[{read_pair, 1'b1}], value[{read_pair, 1'b0}]};
    end

endmodule
