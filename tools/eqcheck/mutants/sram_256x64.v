// ============================================================================
// sram_256x64.v  line-delay macro wrapper with idle inputs masked
// ============================================================================

// Replaces the wrapper of the same name in both designs of a mutant proof.
// The macro ignores its address while chip_enable is low and its write data
// while write_enable is low, so these pins are tied to zero there, and the
// proof compares the macro's pins only where the macro reads them.
module sram_256x64 (
    input  wire        clk,
    input  wire        chip_enable,
    input  wire        write_enable,
    input  wire [7:0]  address,
    input  wire [63:0] write_data,
    output wire [63:0] read_data
);

    wire        write_cycle = chip_enable & write_enable;
    wire [7:0]  used_address = chip_enable ? address : 8'd0;
    wire [63:0] used_data = write_cycle ? write_data : 64'd0;

    fakeram_256x64 u_macro (
        .clk     (clk),
        .ce_in   (chip_enable),
        .we_in   (write_cycle),
        .addr_in (used_address),
        .wd_in   (used_data),
        .rd_out  (read_data)
    );

endmodule
