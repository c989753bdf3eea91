// ============================================================================
// sram_model.v  single-port SRAM behaviour shared by macro models
// ============================================================================

// A write replaces the word. A read returns the word stored before the edge.
// The output is unknown after a write or an idle cycle, so the design must
// take read data only in the cycle after a read.
module sram_model #(
    parameter BITS  = 64,
    parameter WORDS = 256
) (
    input  wire                     clk,
    input  wire                     ce_in,
    input  wire                     we_in,
    input  wire [$clog2(WORDS)-1:0] addr_in,
    input  wire [BITS-1:0]          wd_in,
    output reg  [BITS-1:0]          rd_out
);

    reg [BITS-1:0] mem [0:WORDS-1];

    always @(posedge clk) begin
        if (ce_in && we_in) begin
            mem[addr_in] <= wd_in;
            rd_out <= {BITS{1'bx}};
        end else if (ce_in) begin
            rd_out <= mem[addr_in];
        end else begin
            rd_out <= {BITS{1'bx}};
        end
    end

endmodule
