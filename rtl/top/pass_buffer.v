// ============================================================================
// pass_buffer.v  eight interleaved banks of second-pass shares
// ============================================================================

module pass_buffer (
    input  wire          clk,
    input  wire          rst_n,
    input  wire          scan_en,
    input  wire [10:0]   read_column,
    input  wire          beat_read,
    input  wire          beat_store,
    input  wire [127:0]  second_share,
    output wire [511:0]  pair_data,
    output reg           select_read,
    output reg  [1:0]    select_pair
);

    // ========================================================================
    // Column pipeline, E1 to E3
    // ========================================================================

    reg [10:0] column_e1;
    reg [10:0] column_e2;
    reg        store_e1;
    reg        store_e2;
    reg        read_e1;
    reg        read_e2;

    always @(posedge clk) begin
        if (!rst_n) begin
            store_e1    <= 1'b0;
            store_e2    <= 1'b0;
            read_e1     <= 1'b0;
            read_e2     <= 1'b0;
            select_read <= 1'b0;
        end else begin
            store_e1    <= beat_store;
            store_e2    <= store_e1;
            read_e1     <= beat_read;
            read_e2     <= read_e1;
            select_read <= read_e2;
        end
    end

    always @(posedge clk) begin
        column_e1   <= read_column;
        column_e2   <= column_e1;
        select_pair <= column_e2[2:1];
    end

    // ========================================================================
    // Banks, column c in bank c mod 8 at row c div 8
    // ========================================================================

    wire [1023:0] macro_data;
    wire [7:0]    read_pending;

    genvar bank;

    generate
        for (bank = 0; bank < 8; bank = bank + 1) begin : gen_bank
            localparam [2:0] INDEX = bank;

            pass_bank u_bank (
                .clk          (clk),
                .rst_n        (rst_n),
                .scan_en      (scan_en),
                .read_enable  (beat_read & (read_column[2:0] == INDEX)),
                .read_row     (read_column[10:3]),
                .write_enable (store_e2 & (column_e2[2:0] == INDEX)),
                .write_row    (column_e2[10:3]),
                .write_share  (second_share),
                .read_pending (read_pending[bank]),
                .read_data    (macro_data[128*bank +: 128])
            );
        end
    endgenerate

    // ========================================================================
    // Pair read registers, E3
    // ========================================================================

    // Banks 2p and 2p+1 face one pin channel and are never read in one
    // cycle, so they share a read register there and the channel sends
    // one word to the bank select. A macro output is valid only in the
    // cycle after its read.
    genvar pair;

    generate
        for (pair = 0; pair < 4; pair = pair + 1) begin : gen_pair
            wire        read_clk;
            reg [127:0] read_data;

            clock_gate u_read_gate (
                .clk         (clk),
                .enable      (read_pending[2*pair] | read_pending[2*pair+1]),
                .test_enable (scan_en),
                .gated_clk   (read_clk)
            );

            always @(posedge read_clk) begin
                read_data <= read_pending[2*pair+1] ? macro_data[128*(2*pair+1) +: 128] : macro_data[128*(2*pair) +: 128];
            end

            assign pair_data[128*pair +: 128] = read_data;
        end
    endgenerate

endmodule
