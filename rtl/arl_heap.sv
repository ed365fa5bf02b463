// Timestamp tree below the head register: 1023 entries in ten levels, the
// upper FLOP_LEVELS levels (5 or 6) in flops and the rest in register-file
// macros. Insert, replace-root and delete-root run top-down, one level every
// three cycles, so operations issued four cycles apart overlap level by level,
// and the root shows each of them from the third cycle after its issue.
module arl_heap #(
    parameter int FLOP_LEVELS = 6
) (
    input  logic        clk,
    input  logic        rst,
    input  logic        clear,
    input  logic        scan_en,
    input  logic        op_valid,
    input  logic [1:0]  op_kind,
    input  logic [31:0] op_entry,
    output logic        root_valid,
    output logic [31:0] root_entry
);

    localparam int LEVELS = 10;
    localparam logic [1:0] INSERT = 2'd0;
    localparam logic [1:0] REPLACE = 2'd1;

    // operation entering each level
    logic        enter [1:LEVELS+1];
    logic        enter_load [1:LEVELS+1];
    logic [1:0]  enter_kind [1:LEVELS+1];
    logic [9:0]  enter_node [1:LEVELS+1];
    logic [31:0] enter_carry [1:LEVELS+1];
    logic [31:0] enter_value [1:LEVELS+1];
    logic        enter_empty [1:LEVELS+1];

    // pair port of each level, driven from the level above
    logic        pair_read [1:LEVELS+1];
    logic        pair_fetch [1:LEVELS+1];
    logic [8:0]  pair_index [1:LEVELS+1];
    logic [31:0] pair_left [1:LEVELS+1];
    logic [31:0] pair_right [1:LEVELS+1];
    logic        pair_left_empty [1:LEVELS+1];
    logic        pair_right_empty [1:LEVELS+1];
    logic        pair_left_space [1:LEVELS+1];
    logic        count_update [1:LEVELS+1];
    logic        count_update_direction [1:LEVELS+1];
    logic        count_update_increment [1:LEVELS+1];

    // node storage of each level
    logic [63:0] storage_word [1:LEVELS];
    logic        storage_write [1:LEVELS];
    logic [8:0]  storage_node [1:LEVELS];
    logic [31:0] storage_value [1:LEVELS];

    // issue into the root
    // The root's pair port is fetched every cycle, so an operation may start
    // in any cycle with the root value and its empty flag at hand.
    assign enter[1] = op_valid;
    assign enter_load[1] = op_valid;
    assign enter_kind[1] = op_kind;
    assign enter_node[1] = '0;
    assign enter_carry[1] = op_entry;
    assign enter_value[1] = pair_left[1];
    assign enter_empty[1] = pair_left_empty[1];

    assign pair_read[1] = 1'b0;
    assign pair_fetch[1] = 1'b1;
    assign pair_index[1] = '0;
    assign count_update[1] = op_valid && op_kind != REPLACE;
    assign count_update_direction[1] = 1'b0;
    assign count_update_increment[1] = op_kind != INSERT;

    assign root_entry = storage_word[1][31:0];
    assign root_valid = !pair_left_empty[1];

    // below the leaves
    assign pair_left[LEVELS+1] = '0;
    assign pair_right[LEVELS+1] = '0;
    assign pair_left_empty[LEVELS+1] = 1'b1;
    assign pair_right_empty[LEVELS+1] = 1'b1;
    assign pair_left_space[LEVELS+1] = 1'b0;

    // levels
    for (genvar level = 1; level <= LEVELS; level++) begin : stage
        localparam int NODE_BITS = (level > 1) ? level - 1 : 1;
        localparam int PAIR_BITS = (level > 2) ? level - 2 : 1;

        arl_heap_level #(
            .LEVEL                   (level)
        ) u_level (
            .clk                     (clk),
            .rst                     (rst),
            .clear                   (clear),
            .scan_en                 (scan_en),
            .enter                   (enter[level]),
            .enter_load              (enter_load[level]),
            .enter_kind              (enter_kind[level]),
            .enter_node              (enter_node[level][NODE_BITS-1:0]),
            .enter_carry             (enter_carry[level]),
            .enter_value             (enter_value[level]),
            .enter_empty             (enter_empty[level]),
            .leave                   (enter[level+1]),
            .leave_load              (enter_load[level+1]),
            .leave_kind              (enter_kind[level+1]),
            .leave_node              (enter_node[level+1][level-1:0]),
            .leave_carry             (enter_carry[level+1]),
            .leave_value             (enter_value[level+1]),
            .leave_empty             (enter_empty[level+1]),
            .child_read              (pair_read[level+1]),
            .child_fetch             (pair_fetch[level+1]),
            .child_pair              (pair_index[level+1][NODE_BITS-1:0]),
            .child_left              (pair_left[level+1]),
            .child_right             (pair_right[level+1]),
            .child_left_empty        (pair_left_empty[level+1]),
            .child_right_empty       (pair_right_empty[level+1]),
            .child_left_space        (pair_left_space[level+1]),
            .child_update            (count_update[level+1]),
            .child_update_direction  (count_update_direction[level+1]),
            .child_update_increment  (count_update_increment[level+1]),
            .parent_fetch            (pair_fetch[level]),
            .parent_pair             (pair_index[level][PAIR_BITS-1:0]),
            .parent_left             (pair_left[level]),
            .parent_right            (pair_right[level]),
            .parent_left_empty       (pair_left_empty[level]),
            .parent_right_empty      (pair_right_empty[level]),
            .parent_left_space       (pair_left_space[level]),
            .parent_update           (count_update[level]),
            .parent_update_direction (count_update_direction[level]),
            .parent_update_increment (count_update_increment[level]),
            .storage_word            (storage_word[level]),
            .storage_write           (storage_write[level]),
            .storage_node            (storage_node[level][NODE_BITS-1:0]),
            .storage_value           (storage_value[level])
        );

        if (level <= FLOP_LEVELS && level <= 6) begin : flops
            arl_heap_nodes #(
                .LEVEL (level)
            ) u_nodes (
                .clk         (clk),
                .scan_en     (scan_en),
                .write       (storage_write[level]),
                .write_node  (storage_node[level][NODE_BITS-1:0]),
                .write_value (storage_value[level]),
                .read_pair   (pair_index[level][PAIR_BITS-1:0]),
                .read_word   (storage_word[level])
            );
        end
    end

    // level 6 in macros, left and right siblings apart
    if (FLOP_LEVELS == 5) begin : level6
        logic [45:0] left_data;
        logic [45:0] right_data;

        arl_sram_2p #(
            .DEPTH                   (32),
            .WIDTH                   (46)
        ) u_level6l (
            .clk                     (clk),
            .read_enable             (pair_read[6]),
            .read_address            ({1'b0, pair_index[6][3:0]}),
            .read_data               (left_data),
            .write_enable            (storage_write[6] && !storage_node[6][0]),
            .write_address           ({1'b0, storage_node[6][4:1]}),
            .write_data              ({14'd0, storage_value[6]}),
            .write_mask              ('1)
        );

        arl_sram_2p #(
            .DEPTH                   (32),
            .WIDTH                   (46)
        ) u_level6r (
            .clk                     (clk),
            .read_enable             (pair_read[6]),
            .read_address            ({1'b0, pair_index[6][3:0]}),
            .read_data               (right_data),
            .write_enable            (storage_write[6] && storage_node[6][0]),
            .write_address           ({1'b0, storage_node[6][4:1]}),
            .write_data              ({14'd0, storage_value[6]}),
            .write_mask              ('1)
        );

        logic unused_data;

        assign storage_word[6] = {right_data[31:0], left_data[31:0]};
        assign unused_data = ^{right_data[45:32], left_data[45:32]};
    end

    // levels 7 to 10 in macros, one word per sibling pair
    arl_sram_2p #(
        .DEPTH (64),
        .WIDTH (64)
    ) u_level7 (
        .clk           (clk),
        .read_enable   (pair_read[7]),
        .read_address  ({1'b0, pair_index[7][4:0]}),
        .read_data     (storage_word[7]),
        .write_enable  (storage_write[7]),
        .write_address ({1'b0, storage_node[7][5:1]}),
        .write_data    ({2{storage_value[7]}}),
        .write_mask    ({{32{storage_node[7][0]}}, {32{!storage_node[7][0]}}})
    );

    arl_sram_2p #(
        .DEPTH (64),
        .WIDTH (64)
    ) u_level8 (
        .clk           (clk),
        .read_enable   (pair_read[8]),
        .read_address  (pair_index[8][5:0]),
        .read_data     (storage_word[8]),
        .write_enable  (storage_write[8]),
        .write_address (storage_node[8][6:1]),
        .write_data    ({2{storage_value[8]}}),
        .write_mask    ({{32{storage_node[8][0]}}, {32{!storage_node[8][0]}}})
    );

    arl_sram_2p #(
        .DEPTH (128),
        .WIDTH (64)
    ) u_level9 (
        .clk           (clk),
        .read_enable   (pair_read[9]),
        .read_address  (pair_index[9][6:0]),
        .read_data     (storage_word[9]),
        .write_enable  (storage_write[9]),
        .write_address (storage_node[9][7:1]),
        .write_data    ({2{storage_value[9]}}),
        .write_mask    ({{32{storage_node[9][0]}}, {32{!storage_node[9][0]}}})
    );

    // Level 10 splits on pair index bit 7. The index still holds in the cycle
    // after the read, so it also picks the read data.
    logic [63:0] level10a_data;
    logic [63:0] level10b_data;

    arl_sram_2p #(
        .DEPTH (128),
        .WIDTH (64)
    ) u_level10a (
        .clk           (clk),
        .read_enable   (pair_read[10] && !pair_index[10][7]),
        .read_address  (pair_index[10][6:0]),
        .read_data     (level10a_data),
        .write_enable  (storage_write[10] && !storage_node[10][8]),
        .write_address (storage_node[10][7:1]),
        .write_data    ({2{storage_value[10]}}),
        .write_mask    ({{32{storage_node[10][0]}}, {32{!storage_node[10][0]}}})
    );

    arl_sram_2p #(
        .DEPTH (128),
        .WIDTH (64)
    ) u_level10b (
        .clk           (clk),
        .read_enable   (pair_read[10] && pair_index[10][7]),
        .read_address  (pair_index[10][6:0]),
        .read_data     (level10b_data),
        .write_enable  (storage_write[10] && storage_node[10][8]),
        .write_address (storage_node[10][7:1]),
        .write_data    ({2{storage_value[10]}}),
        .write_mask    ({{32{storage_node[10][0]}}, {32{!storage_node[10][0]}}})
    );

    assign storage_word[10] = pair_index[10][7] ? level10b_data : level10a_data;

endmodule
