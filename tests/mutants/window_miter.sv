// ============================================================================
// window_miter.sv  partition miter for top 109
// ============================================================================

module window_miter (
    input  wire         clk,
    input  wire         rst_n_in,
    input  wire [63:0]  grp_data,
    input  wire         grp_valid,
    input  wire         grp_first,
    input  wire         grp_seam,
    input  wire [11:0]  fct_gain,
    input  wire         fct_load,
    input  wire [7:0]   cfg_addr,
    input  wire [15:0]  cfg_wdata,
    input  wire         cfg_write,
    input  wire         cfg_read,
    input  wire [511:0] ram_rdata,
    output wire         bad
);

    // Reset rule
    // A core reset holds its pin low for 40 ns or more, so the synchronized
    // reset at the partition stays low for more than one cycle. The bad
    // input OPEN_RESET also lets resets of a single cycle through.
    wire rst_n;

`ifdef OPEN_RESET
    assign rst_n = rst_n_in;
`else
    reg reset_before;
    reg reset_started;

    assign rst_n = rst_n_in & ~reset_started;

    always @(posedge clk) begin
        reset_before  <= ~rst_n;
        reset_started <= ~rst_n & ~reset_before;
    end
`endif

    wire [15:0]  gold_rdata,  gate_rdata;
    wire [79:0]  gold_code,   gate_code;
    wire         gold_strobe, gate_strobe;
    wire [1:0]   gold_scan,   gate_scan;
    wire [7:0]   gold_ram_enable,  gate_ram_enable;
    wire [7:0]   gold_ram_write,   gate_ram_write;
    wire [63:0]  gold_ram_address, gate_ram_address;
    wire [511:0] gold_ram_wdata,   gate_ram_wdata;

    beam_group_gold gold (
        .clk (clk), .rst_n (rst_n), .grp_data (grp_data), .grp_valid (grp_valid),
        .grp_first (grp_first), .grp_seam (grp_seam), .fct_gain (fct_gain), .fct_load (fct_load),
        .cfg_addr (cfg_addr), .cfg_wdata (cfg_wdata), .cfg_write (cfg_write), .cfg_read (cfg_read),
        .cfg_rdata (gold_rdata), .code_data (gold_code), .code_strobe (gold_strobe),
        .scan_en (1'b0), .scan_in (2'b00), .scan_out (gold_scan),
        .ram_enable_pins (gold_ram_enable), .ram_write_pins (gold_ram_write),
        .ram_address_pins (gold_ram_address), .ram_wdata_pins (gold_ram_wdata), .ram_rdata_pins (ram_rdata)
    );

    beam_group_gate #(.GROUP(2)) gate (
        .clk (clk), .rst_n (rst_n), .grp_data (grp_data), .grp_valid (grp_valid),
        .grp_first (grp_first), .grp_seam (grp_seam), .fct_gain (fct_gain), .fct_load (fct_load),
        .cfg_addr (cfg_addr), .cfg_wdata (cfg_wdata), .cfg_write (cfg_write), .cfg_read (cfg_read),
        .cfg_rdata (gate_rdata), .code_data (gate_code), .code_strobe (gate_strobe),
        .scan_en (1'b0), .scan_in (2'b00), .scan_out (gate_scan),
        .ram_enable_pins (gate_ram_enable), .ram_write_pins (gate_ram_write),
        .ram_address_pins (gate_ram_address), .ram_wdata_pins (gate_ram_wdata), .ram_rdata_pins (ram_rdata)
    );

    // Outputs and SRAM pins
    assign bad = (gold_rdata != gate_rdata) | (gold_code != gate_code) | (gold_strobe != gate_strobe)
               | (gold_scan != gate_scan) | (gold_ram_enable != gate_ram_enable)
               | (gold_ram_write != gate_ram_write) | (gold_ram_address != gate_ram_address)
               | (gold_ram_wdata != gate_ram_wdata);

endmodule
