// Aggregate table: four banks on one registered request and one read bus.
// Each agent owns fixed phases of the slot and presents its request in the
// cycle before; the request is registered at the banks and the read data of
// the bank that was accessed returns in the cycle after the access.
module arl_table (
    input  logic         clk,
    input  logic         rst,
    input  logic [2:0]   phase,

    // loop: read in phase 0, write in phase 6
    input  logic         loop_request,
    input  logic [9:0]   loop_aggregate,
    input  logic [127:0] loop_write_data,

    // event unit: read in phase 1, write in phase 3
    input  logic         event_request,
    input  logic [9:0]   event_aggregate,
    input  logic [127:0] event_write_data,

    // initialization and scrubber: read in phase 2, write in phase 5
    input  logic         init_request,
    input  logic [9:0]   init_aggregate,
    input  logic [127:0] init_write_data,

    // register window: read in phase 4, write in phase 7
    input  logic         window_request,
    input  logic [9:0]   window_aggregate,
    input  logic [127:0] window_write_data,

    output logic [127:0] read_data
);

    // owner of the access in the next phase
    logic loop_turn;
    logic event_turn;
    logic init_turn;
    logic window_turn;
    logic write_turn;

    assign loop_turn = (phase == 3'd7) | (phase == 3'd5);
    assign event_turn = (phase == 3'd0) | (phase == 3'd2);
    assign init_turn = (phase == 3'd1) | (phase == 3'd4);
    assign window_turn = (phase == 3'd3) | (phase == 3'd6);
    assign write_turn = (phase == 3'd2) | (phase == 3'd4) | (phase == 3'd5) | (phase == 3'd6);

    logic         request;
    logic [9:0]   aggregate;
    logic [127:0] write_data;

    always_comb begin
        request = 1'b0;
        aggregate = '0;
        write_data = '0;
        if (loop_turn) begin
            request = loop_request;
            aggregate = loop_aggregate;
            write_data = loop_write_data;
        end
        if (event_turn) begin
            request = event_request;
            aggregate = event_aggregate;
            write_data = event_write_data;
        end
        if (init_turn) begin
            request = init_request;
            aggregate = init_aggregate;
            write_data = init_write_data;
        end
        if (window_turn) begin
            request = window_request;
            aggregate = window_aggregate;
            write_data = window_write_data;
        end
    end

    // registered request at the banks
    logic [3:0]   bank_enable;
    logic         bank_write;
    logic [7:0]   bank_address;
    logic [127:0] bank_write_data;
    logic [1:0]   access_bank;
    logic [1:0]   read_bank;

    always_ff @(posedge clk) begin
        if (rst) begin
            bank_enable <= '0;
        end else begin
            for (int i = 0; i < 4; i++) begin
                bank_enable[i] <= request & (aggregate[1:0] == 2'(i));
            end
        end
    end

    always_ff @(posedge clk) begin
        bank_write <= write_turn;
        bank_address <= aggregate[9:2];
        bank_write_data <= write_data;
        access_bank <= aggregate[1:0];
        read_bank <= access_bank;
    end

    // banks
    logic [127:0] bank_read_data [4];

    arl_sram_sp u_bank0 (
        .clk        (clk),
        .enable     (bank_enable[0]),
        .write      (bank_write),
        .address    (bank_address),
        .write_data (bank_write_data),
        .read_data  (bank_read_data[0])
    );

    arl_sram_sp u_bank1 (
        .clk        (clk),
        .enable     (bank_enable[1]),
        .write      (bank_write),
        .address    (bank_address),
        .write_data (bank_write_data),
        .read_data  (bank_read_data[1])
    );

    arl_sram_sp u_bank2 (
        .clk        (clk),
        .enable     (bank_enable[2]),
        .write      (bank_write),
        .address    (bank_address),
        .write_data (bank_write_data),
        .read_data  (bank_read_data[2])
    );

    arl_sram_sp u_bank3 (
        .clk        (clk),
        .enable     (bank_enable[3]),
        .write      (bank_write),
        .address    (bank_address),
        .write_data (bank_write_data),
        .read_data  (bank_read_data[3])
    );

    assign read_data = bank_read_data[read_bank];

endmodule
