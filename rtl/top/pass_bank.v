// ============================================================================
// pass_bank.v  one pass-buffer bank with its port registers
// ============================================================================

module pass_bank (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         read_enable,
    input  wire [7:0]   read_row,
    input  wire         write_enable,
    input  wire [7:0]   write_row,
    input  wire [127:0] write_share,
    output reg          read_pending,
    output wire [127:0] read_data
);

    // ========================================================================
    // Bank port and write registers
    // ========================================================================

    // A read (loaded at E1) and a write (loaded at E3) never meet in one bank,
    // because a write of column c only meets the read of column c+1 or c+2.
    reg         port_enable;
    reg         port_write;
    reg [7:0]   port_address;
    reg [127:0] write_data;
    wire        write_clk;

    always @(posedge clk) begin
        if (!rst_n) begin
            port_enable  <= 1'b0;
            port_write   <= 1'b0;
            read_pending <= 1'b0;
        end else begin
            port_enable  <= read_enable | write_enable;
            port_write   <= write_enable;
            read_pending <= port_enable & ~port_write;
        end
    end

    always @(posedge clk) begin
        port_address <= write_enable ? write_row : read_row;
    end

    clock_gate u_write_gate (
        .clk         (clk),
        .enable      (write_enable),
        .test_enable (scan_en),
        .gated_clk   (write_clk)
    );

    always @(posedge write_clk) begin
        write_data <= write_share;
    end

    // ========================================================================
    // Macro
    // ========================================================================

    sram_256x128 u_sram (
        .clk          (clk),
        .chip_enable  (port_enable),
        .write_enable (port_write),
        .address      (port_address),
        .write_data   (write_data),
        .read_data    (read_data)
    );

endmodule
