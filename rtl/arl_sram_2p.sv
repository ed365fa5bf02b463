// One-read one-write register file macro, chosen by depth and width
module arl_sram_2p #(
    parameter int DEPTH = 64,
    parameter int WIDTH = 64,
    localparam int ADDRESS_BITS = (DEPTH > 64) ? 7 : (DEPTH > 32) ? 6 : 5
) (
    input  logic                    clk,
    input  logic                    read_enable,
    input  logic [ADDRESS_BITS-1:0] read_address,
    output logic [WIDTH-1:0]        read_data,
    input  logic                    write_enable,
    input  logic [ADDRESS_BITS-1:0] write_address,
    input  logic [WIDTH-1:0]        write_data,
    input  logic [WIDTH-1:0]        write_mask
);

    // The alternatives share one block name, so the macro is always regfile.u_macro.
    if (DEPTH == 128 && WIDTH == 64) begin : regfile
        fakeregfile_128x64 u_macro (
            .rclk      (clk),
            .ren_in    (read_enable),
            .raddr_in  (read_address),
            .rdata_out (read_data),
            .wclk      (clk),
            .wen_in    (write_enable),
            .waddr_in  (write_address),
            .wdata_in  (write_data),
            .wmask_in  (write_mask)
        );
    end else if (DEPTH == 64 && WIDTH == 64) begin : regfile
        fakeregfile_64x64 u_macro (
            .rclk      (clk),
            .ren_in    (read_enable),
            .raddr_in  (read_address),
            .rdata_out (read_data),
            .wclk      (clk),
            .wen_in    (write_enable),
            .waddr_in  (write_address),
            .wdata_in  (write_data),
            .wmask_in  (write_mask)
        );
    end else begin : regfile
        fakeregfile_32x46 u_macro (
            .rclk      (clk),
            .ren_in    (read_enable),
            .raddr_in  (read_address),
            .rdata_out (read_data),
            .wclk      (clk),
            .wen_in    (write_enable),
            .waddr_in  (write_address),
            .wdata_in  (write_data),
            .wmask_in  (write_mask)
        );
    end

endmodule
